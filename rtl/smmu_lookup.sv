module smmu_lookup
  import smmu_pkg::*;
#(
  parameter int NUM_WALKERS = 8
) (
  input  logic clk,
  input  logic rst_n,

  // read addresses
  input  logic ar_accepted,
  input  logic ar_waiting,
  output logic ar_ready_next,
  input  logic [1:0] ar_held,
  input  logic ar_head_valid,
  input  axi_addr_t ar_head,
  output logic ar_head_pop,
  output logic [SID_W-1:0] ar_stream,
  input  logic [CTX_W-1:0] ar_context,
  input  logic ar_matched,

  // write addresses
  input  logic aw_accepted,
  input  logic aw_waiting,
  output logic aw_ready_next,
  input  logic [3:0] aw_held,
  input  logic aw_present_valid,
  input  axi_addr_t aw_present,
  output logic aw_present_pop,
  output logic aw_resolve_pop,
  output logic aw_rewind,
  input  logic [CTX_W-1:0] aw_context,
  input  logic aw_matched,

  // upstream port returns
  output logic gate_push,
  output logic gate_forward,
  input  logic gate_room,
  output logic write_answer_start,
  output logic [ID_W-1:0] write_answer_id,
  input  logic write_answer_done,
  output logic emit_push,
  output logic [ID_W-1:0] emit_id,
  output logic [7:0] emit_len,
  input  logic emit_room,
  input  logic [3:0] emit_live,
  input  logic [3:0][ID_W-1:0] emit_ids,
  output logic unmatched_push,
  output axi_addr_t unmatched_entry,
  output logic [TICKET_W-1:0] unmatched_ticket,
  output logic unmatched_pass,
  input  logic unmatched_room,
  input  logic unmatched_valid,
  input  axi_addr_t unmatched_head,
  input  logic [TICKET_W-1:0] unmatched_head_ticket,
  input  logic unmatched_head_pass,
  output logic unmatched_pop,
  input  logic response_event,

  // downstream port
  output logic issue_ar_valid,
  output axi_addr_t issue_ar,
  output logic issue_aw_valid,
  output axi_addr_t issue_aw,
  input  logic ar_credit_ok,
  input  logic aw_credit_ok,
  input  logic [5:0] read_total,
  input  logic read_counting,
  input  logic [5:0] write_total,
  input  logic [NUM_IDS-1:0] read_idle,

  // TLB
  output logic tlb_access,
  output logic [3:0] tlb_write_way,
  output logic [7:0] tlb_set,
  output logic [127:0] tlb_write_entry,
  output logic tlb_compare_valid,
  output logic [VMID_W-1:0] tlb_compare_vmid,
  output logic [27:0] tlb_compare_tag,
  output logic tlb_compare_write,
  output logic tlb_compare_instruction,
  output logic tlb_sweep_valid,
  output logic [1:0] tlb_kill_kind,
  output logic [VMID_W-1:0] tlb_kill_vmid,
  output logic [27:0] tlb_kill_tag,
  input  logic tlb_hit,
  input  translation_t tlb_translation,
  input  logic tlb_permitted,
  input  logic [3:0] tlb_kill,

  // context table
  output logic [2:0] table_enable,
  output logic [2:0] table_write,
  output logic [CTX_W-1:0] table_address,
  output logic [TABLE_W-1:0] table_write_data,
  input  logic [TABLE_W-1:0] vtcr_word,
  input  logic [TABLE_W-1:0] base_word,
  input  logic [TABLE_W-1:0] fault_word,

  // stall queues
  output logic queue_write,
  output logic [CTX_W-1:0] queue_write_context,
  output logic [2:0] queue_write_slot,
  output logic [127:0] queue_write_entry,
  output logic [1:0] stream_start,
  output logic [1:0][3:0] stream_context,
  output logic [1:0][3:0] stream_pointer,
  output logic [1:0] stream_stop,
  output logic [1:0][3:0] stream_tail,
  input  logic [1:0] stream_active,
  input  logic [1:0][3:0] stream_context_q,
  input  logic [1:0] replay_valid,
  input  logic [1:0][127:0] replay_entry,
  input  logic [1:0][3:0] replay_pointer,
  output logic [1:0] replay_take,

  // walk engines
  output logic [NUM_WALKERS-1:0] walk_start_valid,
  output walk_request_t walk_start,
  input  logic [NUM_WALKERS-1:0] walker_busy,
  input  logic [NUM_WALKERS-1:0] walk_done_valid,
  input  walk_result_t [NUM_WALKERS-1:0] walk_done,
  output logic [NUM_WALKERS-1:0] walk_done_ready,

  // registers
  input  logic table_req_valid,
  output logic table_req_ready,
  input  logic table_req_write,
  input  logic [CTX_W-1:0] table_req_context,
  input  logic [1:0] table_req_word,
  input  logic [TABLE_W-1:0] table_req_wdata,
  output logic table_rsp_valid,
  output logic [TABLE_W-1:0] table_rsp_rdata,
  input  logic [2*NUM_CONTEXTS-1:0] context_mode,
  input  logic [NUM_CONTEXTS-1:0] context_stall,
  input  logic cmd_valid,
  input  logic cmd_terminate,
  input  logic [CTX_W-1:0] cmd_context,
  output logic [NUM_CONTEXTS-1:0] context_stalled,
  output logic fault_event_valid,
  output logic [CTX_W-1:0] fault_event_context,
  input  logic unmatched_bypass,
  output logic global_fault_valid,
  output logic global_fault_write,
  output logic [ID_W-1:0] global_fault_id,
  output logic [SID_W-1:0] global_fault_stream,
  output logic [ADDR_W-1:0] global_fault_addr,
  input  logic inval_start,
  input  logic [1:0] inval_kind,
  input  logic [VMID_W-1:0] inval_vmid,
  input  logic [PAGE_W-1:0] inval_ipa_page,
  output logic tlb_sweep_busy,
  output logic lookup_init_busy
);

  localparam logic [1:0] STATE_NORMAL = 2'd0;
  localparam logic [1:0] STATE_HOLDING = 2'd1;
  localparam logic [1:0] STATE_STALLED = 2'd2;
  localparam logic [1:0] STATE_TERMINATING = 2'd3;

  localparam logic [2:0] KIND_ARRIVAL = 3'd1;
  localparam logic [2:0] KIND_REPLAY = 3'd2;
  localparam logic [2:0] KIND_UNMATCHED = 3'd3;
  localparam logic [2:0] KIND_TABLE = 3'd4;
  localparam logic [2:0] KIND_SWEEP = 3'd5;
  localparam logic [2:0] KIND_PROBE = 3'd6;

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_AR = 2'd1;
  localparam logic [1:0] OWNER_AW = 2'd2;
  localparam logic [1:0] OWNER_OTHER = 2'd3;

  typedef struct packed {
    logic [2:0] kind;
    logic write;
    logic queue_path;
    logic matched;
    logic [CTX_W-1:0] context_index;
    axi_addr_t addr;
    logic [TICKET_W-1:0] ticket;
    logic answer;
    logic [3:0] pointer;
    logic [1:0] mode;
    logic pass;
    logic squash;
    logic covered;
    logic [1:0] word;
  } stage_t;

  typedef struct packed {
    logic [CTX_W-1:0] context_index;
    logic [2:0] fault_type;
    logic [1:0] level;
    logic write;
    logic instruction;
    logic [PAGE_W-1:0] ipa_page;
  } fault_record_t;

  // per-context state
  logic [NUM_CONTEXTS-1:0][1:0] state_q;
  logic [NUM_CONTEXTS-1:0][3:0] count_q;
  logic [NUM_CONTEXTS-1:0][3:0] head_q;
  logic [NUM_CONTEXTS-1:0][3:0] tail_q;
  logic [NUM_CONTEXTS-1:0][3:0] term_left_q;
  logic [NUM_CONTEXTS-1:0] walking_q;
  logic [NUM_CONTEXTS-1:0] wait_q;
  logic [NUM_CONTEXTS-1:0] abort_q;
  logic [NUM_CONTEXTS-1:0] walk_write_q;
  logic [NUM_CONTEXTS-1:0] walk_instruction_q;
  logic [NUM_CONTEXTS-1:0] rewalk_q;
  logic [NUM_CONTEXTS-1:0] room_vector;
  logic [NUM_CONTEXTS-1:0] normal_vector;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_vector
    assign room_vector[c] = count_q[c] < 4'(QUEUE_DEPTH);
    assign normal_vector[c] = state_q[c] == STATE_NORMAL;
    assign context_stalled[c] = state_q[c] == STATE_STALLED;
  end

  // post-reset sweep of the TLB and the context table
  logic init_active_q;
  logic [7:0] init_step_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active_q <= 1'b1;
      init_step_q <= '0;
    end else if (init_active_q) begin
      init_step_q <= init_step_q + 8'd1;
      if (init_step_q == 8'hff) begin
        init_active_q <= 1'b0;
      end
    end
  end

  assign lookup_init_busy = init_active_q;

  // stage M
  logic m_ar_valid_q;
  axi_addr_t m_ar_q;
  logic m_ar_matched_q;
  logic [CTX_W-1:0] m_ar_context_q;
  logic [NUM_CONTEXTS-1:0] m_ar_select_q;
  logic m_aw_valid_q;
  axi_addr_t m_aw_q;
  logic m_aw_matched_q;
  logic [CTX_W-1:0] m_aw_context_q;
  logic [NUM_CONTEXTS-1:0] m_aw_select_q;
  logic write_held_q;
  logic hold_event;
  logic grant_ar;
  logic grant_aw;
  logic m_ar_load;
  logic m_aw_load;
  logic m_aw_take;

  assign ar_stream = ar_head.stream;
  assign m_ar_load = ar_head_valid & (!m_ar_valid_q | grant_ar);
  assign m_aw_take = aw_present_valid & (!m_aw_valid_q | grant_aw) & !write_held_q;
  assign m_aw_load = m_aw_take & !hold_event;
  assign ar_head_pop = m_ar_load;
  assign aw_present_pop = m_aw_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_ar_valid_q <= 1'b0;
      m_aw_valid_q <= 1'b0;
    end else begin
      if (m_ar_load) begin
        m_ar_valid_q <= 1'b1;
      end else if (grant_ar) begin
        m_ar_valid_q <= 1'b0;
      end
      if (hold_event) begin
        m_aw_valid_q <= 1'b0;
      end else if (m_aw_load) begin
        m_aw_valid_q <= 1'b1;
      end else if (grant_aw) begin
        m_aw_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (m_ar_load) begin
      m_ar_q <= ar_head;
      m_ar_matched_q <= ar_matched;
      m_ar_context_q <= ar_context;
      m_ar_select_q <= ar_matched ? (NUM_CONTEXTS'(1) << ar_context) : '0;
    end
    // payload is also taken in a hold cycle, in which m_aw_valid_q clears and
    // the buffer is not popped, so nothing reads it before the next load
    if (m_aw_take) begin
      m_aw_q <= aw_present;
      m_aw_matched_q <= aw_matched;
      m_aw_context_q <= aw_context;
      m_aw_select_q <= aw_matched ? (NUM_CONTEXTS'(1) << aw_context) : '0;
    end
  end

  // walk completions, taken one at a time
  logic completion_fill;
  logic [1:0] victim_q;
  logic [NUM_CONTEXTS-1:0] record_valid_q;
  logic completion_valid_q;
  walk_result_t completion_q;
  logic grant_completion;
  logic completion_load;
  logic [NUM_WALKERS-1:0] completion_pick;
  logic [NUM_WALKERS-1:0] completion_priority_q;
  logic [NUM_WALKERS-1:0] completion_masked;
  logic [NUM_WALKERS-1:0] completion_candidates;

  // round robin from the engine after the last one taken, so a finished walk
  // waits for at most NUM_WALKERS - 1 others, whatever the other engines do
  assign completion_masked = walk_done_valid & completion_priority_q;
  assign completion_candidates = (|completion_masked) ? completion_masked : walk_done_valid;
  assign completion_pick = completion_candidates & (~completion_candidates + 1'b1);

  assign completion_load = (|walk_done_valid) & (!completion_valid_q | grant_completion);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_priority_q <= '0;
    end else if (completion_load) begin
      completion_priority_q <= ~((completion_pick << 1) - 1'b1);
    end
  end

  // a translation is filled into the way that already holds its VMID and
  // page, if any, so the set is read once before the fill is written.
  logic probe_pending_q;
  logic probe_done_q;
  logic [1:0] fill_way_q;
  logic probe_request;
  logic completion_ready;
  logic grant_probe;
  logic probe_result;
  logic [1:0] probe_way;

  // a fill waits while its set holds another fill whose head has not yet
  // looked it up, so no fill is evicted before its head's next lookup
  localparam int FENCES = 4;

  logic [FENCES-1:0] fence_valid_q;
  logic [FENCES-1:0][7:0] fence_set_q;
  logic [FENCES-1:0][CTX_W-1:0] fence_context_q;
  logic [FENCES-1:0] fence_match;
  logic [FENCES-1:0] fence_free;
  logic [FENCES-1:0] fence_clear;
  logic fence_allowed_q;
  logic fill_dropped_q;
  logic fence_take;

  for (genvar k = 0; k < FENCES; k++) begin : g_fence_match
    assign fence_match[k] = fence_valid_q[k] & (fence_set_q[k] == completion_q.ipa_page[7:0]);
  end

  always_comb begin
    fence_free = '0;
    for (int k = FENCES - 1; k >= 0; k--) begin
      if (!fence_valid_q[k]) begin
        fence_free = '0;
        fence_free[k] = 1'b1;
      end
    end
  end

  assign probe_request = completion_valid_q & completion_fill & !probe_done_q & !probe_pending_q & fence_allowed_q;
  assign fence_take = grant_completion & completion_fill;
  assign completion_ready = completion_valid_q & (!completion_fill | probe_done_q);

  always_comb begin
    probe_way = victim_q;
    for (int w = 3; w >= 0; w--) begin
      if (tlb_kill[w]) begin
        probe_way = 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_pending_q <= 1'b0;
      probe_done_q <= 1'b0;
    end else begin
      if (grant_probe) begin
        probe_pending_q <= 1'b1;
      end else if (probe_result) begin
        probe_pending_q <= 1'b0;
      end
      if (probe_result) begin
        probe_done_q <= 1'b1;
      end else if (grant_completion) begin
        probe_done_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (probe_result) begin
      fill_way_q <= probe_way;
    end
  end
  assign walk_done_ready = completion_load ? completion_pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid_q <= 1'b0;
    end else if (completion_load) begin
      completion_valid_q <= 1'b1;
    end else if (grant_completion) begin
      completion_valid_q <= 1'b0;
    end
  end

  // a fill still waiting while an invalidation covers it is dropped, so its
  // head walks again, because the sweep may already have passed its set
  logic completion_covered;

  assign completion_covered = (inval_kind == INVAL_ALL) | ((completion_q.vmid == inval_vmid) & ((inval_kind != INVAL_PAGE) | (completion_q.ipa_page == inval_ipa_page)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_valid_q <= '0;
      fence_allowed_q <= 1'b0;
      fill_dropped_q <= 1'b0;
    end else begin
      fence_valid_q <= (fence_valid_q & ~fence_clear) | (fence_take ? fence_free : '0);
      fence_allowed_q <= completion_valid_q & !completion_load & !grant_completion & !(|fence_match) & (|fence_free);
      if (completion_load) begin
        fill_dropped_q <= 1'b0;
      end else if (completion_valid_q & completion_covered & (inval_start | tlb_sweep_busy)) begin
        fill_dropped_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < FENCES; k++) begin
      if (fence_take & fence_free[k]) begin
        fence_set_q[k] <= completion_q.ipa_page[7:0];
        fence_context_q[k] <= completion_q.context_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (completion_load) begin
      for (int i = 0; i < NUM_WALKERS; i++) begin
        if (completion_pick[i]) begin
          completion_q <= walk_done[i];
        end
      end
    end
  end

  // fault records raised in S3
  fault_record_t [1:0] fault_fifo_q;
  logic [1:0] fault_count_q;
  logic fault_read_q;
  logic fault_write_q;
  logic fault_push;
  fault_record_t fault_push_record;
  logic grant_fault;
  logic fault_room;

  assign fault_room = fault_count_q != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_count_q <= '0;
      fault_read_q <= 1'b0;
      fault_write_q <= 1'b0;
    end else begin
      fault_count_q <= fault_count_q + {1'b0, fault_push} - {1'b0, grant_fault};
      if (fault_push) begin
        fault_write_q <= !fault_write_q;
      end
      if (grant_fault) begin
        fault_read_q <= !fault_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fault_push) begin
      fault_fifo_q[fault_write_q] <= fault_push_record;
    end
  end

  // invalidation sweep
  localparam logic [1:0] SWEEP_IDLE = 2'd0;
  localparam logic [1:0] SWEEP_READ = 2'd1;
  localparam logic [1:0] SWEEP_WAIT = 2'd2;
  localparam logic [1:0] SWEEP_WRITE = 2'd3;

  logic [1:0] sweep_state_q;
  logic [7:0] sweep_set_q;
  logic [3:0] sweep_kill_q;
  logic grant_sweep;
  logic sweep_request;
  logic sweep_result;
  logic sweep_last;

  assign sweep_request = (sweep_state_q == SWEEP_READ) | (sweep_state_q == SWEEP_WRITE);
  assign sweep_last = (inval_kind == INVAL_PAGE) | (sweep_set_q == 8'hff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_state_q <= SWEEP_IDLE;
      sweep_set_q <= '0;
      sweep_kill_q <= '0;
    end else begin
      case (sweep_state_q)
        SWEEP_IDLE: begin
          if (inval_start) begin
            sweep_state_q <= (inval_kind == INVAL_ALL) ? SWEEP_WRITE : SWEEP_READ;
            sweep_set_q <= (inval_kind == INVAL_PAGE) ? inval_ipa_page[7:0] : 8'd0;
            sweep_kill_q <= 4'hf;
          end
        end
        SWEEP_READ: begin
          if (grant_sweep) begin
            sweep_state_q <= SWEEP_WAIT;
          end
        end
        SWEEP_WAIT: begin
          if (sweep_result & (tlb_kill != 4'd0)) begin
            sweep_state_q <= SWEEP_WRITE;
            sweep_kill_q <= tlb_kill;
          end else if (sweep_result) begin
            sweep_set_q <= sweep_set_q + 8'd1;
            sweep_state_q <= sweep_last ? SWEEP_IDLE : SWEEP_READ;
          end
        end
        default: begin
          if (grant_sweep) begin
            sweep_set_q <= sweep_set_q + 8'd1;
            if (sweep_last) begin
              sweep_state_q <= SWEEP_IDLE;
            end else begin
              sweep_state_q <= (inval_kind == INVAL_ALL) ? SWEEP_WRITE : SWEEP_READ;
            end
          end
        end
      endcase
    end
  end

  assign tlb_sweep_busy = sweep_state_q != SWEEP_IDLE;

  // wake-ups are remembered for two cycles, because S3 decides on ticket and
  // idle state sampled in S2 and would otherwise miss an event in between.
  logic wake;
  logic [1:0] wake_q;
  logic recent_wake;
  logic s3_retire;
  logic write_held_clear;

  assign wake = s3_retire | response_event | (|walk_done_ready) | write_answer_done | write_held_clear | grant_fault;
  assign recent_wake = wake | (|wake_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_q <= '0;
    end else begin
      wake_q <= {wake_q[0], wake};
    end
  end

  // unmatched queue head
  logic unmatched_armed_q;
  logic unmatched_inflight_q;
  logic grant_unmatched;
  logic unmatched_tried;
  logic unmatched_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unmatched_armed_q <= 1'b1;
      unmatched_inflight_q <= 1'b0;
    end else begin
      if (grant_unmatched) begin
        unmatched_inflight_q <= 1'b1;
      end else if (unmatched_tried) begin
        unmatched_inflight_q <= 1'b0;
      end
      if (unmatched_tried & !unmatched_done & !recent_wake) begin
        unmatched_armed_q <= 1'b0;
      end else if (wake | unmatched_push) begin
        unmatched_armed_q <= 1'b1;
      end
    end
  end

  // candidates for the lookup slot
  logic ar_eligible;
  logic aw_eligible;
  logic [1:0] replay_eligible;
  logic unmatched_eligible;
  logic other_eligible;
  logic other_request;
  logic [1:0] replay_write;
  logic read_room_q;
  logic write_room_q;
  logic replay_turn_q;
  logic arrival_turn_q;
  logic [1:0] owner0_q;
  logic [1:0] owner1_q;
  logic [1:0] owner2_q;
  logic grant_table;
  logic grant_replay;
  logic replay_bank;
  logic grant_other;

  assign replay_write[0] = replay_entry[0][95];
  assign replay_write[1] = replay_entry[1][95];
  assign ar_eligible = m_ar_valid_q & ar_credit_ok & (m_ar_matched_q ? (|(m_ar_select_q & room_vector)) : unmatched_room);
  assign aw_eligible = m_aw_valid_q & aw_credit_ok & gate_room & (!m_aw_matched_q | (|(m_aw_select_q & room_vector)));
  assign replay_eligible[0] = replay_valid[0] & (replay_write[0] ? (aw_credit_ok & write_room_q & gate_room) : (ar_credit_ok & read_room_q));
  assign replay_eligible[1] = replay_valid[1] & (replay_write[1] ? (aw_credit_ok & write_room_q & gate_room) : (ar_credit_ok & read_room_q));
  assign unmatched_eligible = unmatched_valid & unmatched_armed_q & !unmatched_inflight_q & ar_credit_ok & read_room_q;
  assign other_eligible = probe_request | completion_ready | table_req_valid | (fault_count_q != 2'd0) | sweep_request | unmatched_eligible | (|replay_eligible);
  assign other_request = other_eligible;

  // slot arbitration
  logic arrival_eligible;
  logic pick_ar;
  logic grant_arrival;
  logic other_completion;
  logic other_probe;
  logic other_first;
  logic other_table;
  logic other_fault;
  logic other_sweep;
  logic other_unmatched;
  logic other_replay;

  assign arrival_eligible = ar_eligible | aw_eligible;
  assign pick_ar = ar_eligible & !((owner0_q == OWNER_AW) & aw_eligible) & !((owner0_q != OWNER_AR) & aw_eligible & arrival_turn_q);
  assign grant_arrival = !init_active_q & arrival_eligible & !((owner0_q == OWNER_OTHER) & other_eligible);
  assign grant_other = !init_active_q & other_eligible & !grant_arrival;
  assign grant_ar = grant_arrival & pick_ar;
  assign grant_aw = grant_arrival & !pick_ar;

  // the other users in fixed priority, from registered state only
  assign other_probe = probe_request;
  assign other_completion = !probe_request & completion_ready;
  assign other_first = probe_request | completion_ready;
  assign other_table = !other_first & table_req_valid;
  assign other_fault = !other_first & !table_req_valid & (fault_count_q != 2'd0);
  assign other_sweep = !other_first & !table_req_valid & (fault_count_q == 2'd0) & sweep_request;
  assign other_unmatched = !other_first & !table_req_valid & (fault_count_q == 2'd0) & !sweep_request & unmatched_eligible;
  assign other_replay = !other_first & !table_req_valid & (fault_count_q == 2'd0) & !sweep_request & !unmatched_eligible;
  assign replay_bank = replay_eligible[1] & (replay_turn_q | !replay_eligible[0]);

  assign grant_completion = grant_other & other_completion;
  assign grant_probe = grant_other & other_probe;
  assign grant_table = grant_other & other_table;
  assign grant_fault = grant_other & other_fault;
  assign grant_sweep = grant_other & other_sweep;
  assign grant_unmatched = grant_other & other_unmatched;
  assign grant_replay = grant_other & other_replay;

  assign table_req_ready = grant_table;
  assign replay_take[0] = grant_replay & !replay_bank;
  assign replay_take[1] = grant_replay & replay_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_turn_q <= 1'b0;
      arrival_turn_q <= 1'b0;
    end else begin
      if (grant_replay) begin
        replay_turn_q <= !replay_bank;
      end
      if ((grant_ar | grant_aw) & (owner0_q == OWNER_NONE)) begin
        arrival_turn_q <= grant_ar;
      end
    end
  end

  // every accepted address owns a lookup slot two or three cycles later, and
  // other users reserve slots by lowering the forecast, never by taking one
  logic [1:0] owner2_next;
  logic [1:0] owner3_next;
  logic tie_ar_first_q;
  logic single_ar_q;
  logic single_ar;
  logic ar_forecast;
  logic aw_forecast;

  always_comb begin
    owner2_next = owner2_q;
    owner3_next = OWNER_NONE;
    if (ar_accepted & aw_accepted) begin
      owner2_next = tie_ar_first_q ? OWNER_AR : OWNER_AW;
      owner3_next = tie_ar_first_q ? OWNER_AW : OWNER_AR;
    end else if (ar_accepted) begin
      if (owner2_q == OWNER_NONE) begin
        owner2_next = OWNER_AR;
      end else begin
        owner3_next = OWNER_AR;
      end
    end else if (aw_accepted) begin
      if (owner2_q == OWNER_NONE) begin
        owner2_next = OWNER_AW;
      end else begin
        owner3_next = OWNER_AW;
      end
    end
    if ((owner3_next == OWNER_NONE) & other_request) begin
      owner3_next = OWNER_OTHER;
    end
  end

  always_comb begin
    if (ar_waiting & !aw_waiting) begin
      single_ar = 1'b1;
    end else if (aw_waiting & !ar_waiting) begin
      single_ar = 1'b0;
    end else begin
      single_ar = single_ar_q;
    end
  end

  always_comb begin
    if (owner3_next == OWNER_NONE) begin
      ar_forecast = 1'b1;
      aw_forecast = 1'b1;
    end else if (other_request & (owner3_next != OWNER_OTHER)) begin
      ar_forecast = 1'b0;
      aw_forecast = 1'b0;
    end else begin
      ar_forecast = single_ar;
      aw_forecast = !single_ar;
    end
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner0_q <= OWNER_NONE;
      owner1_q <= OWNER_NONE;
      owner2_q <= OWNER_NONE;
      tie_ar_first_q <= 1'b1;
      single_ar_q <= 1'b1;
    end else begin
      owner0_q <= owner1_q;
      owner1_q <= owner2_next;
      owner2_q <= owner3_next;
      if (ar_accepted & aw_accepted) begin
        tie_ar_first_q <= !tie_ar_first_q;
      end
      if ((owner3_next != OWNER_NONE) & !(other_request & (owner3_next != OWNER_OTHER))) begin
        single_ar_q <= !single_ar;
      end
    end
  end

  // stage S1
  stage_t s1;
  logic s1_valid;
  logic [NUM_CONTEXTS-1:0] s1_reserve;
  logic [3:0] replay_context_low;
  logic [CTX_W-1:0] replay_context;
  logic [127:0] replay_selected;
  axi_addr_t replay_address;
  logic [TABLE_W-1:0] completion_fault_word;
  logic [TABLE_W-1:0] fault_fifo_word;
  fault_record_t fault_head;
  logic completion_fault;
  logic completion_record;
  logic fault_record;

  assign replay_context_low = replay_bank ? stream_context_q[1] : stream_context_q[0];
  assign replay_context = {replay_bank, replay_context_low};
  assign replay_selected = replay_bank ? replay_entry[1] : replay_entry[0];
  assign replay_address = replay_selected[94:0];
  assign fault_head = fault_fifo_q[fault_read_q];
  assign completion_fill = (completion_q.fault_type == FAULT_NONE) & !completion_q.retry & !fill_dropped_q;
  assign completion_fault = (completion_q.fault_type != FAULT_NONE) & !completion_q.retry;
  assign completion_record = completion_fault & !record_valid_q[completion_q.context_index];
  assign fault_record = !record_valid_q[fault_head.context_index];
  assign completion_fault_word = {2'd0, completion_q.ipa_page, walk_instruction_q[completion_q.context_index], walk_write_q[completion_q.context_index], completion_q.fault_level, completion_q.fault_type, 1'b1};
  assign fault_fifo_word = {2'd0, fault_head.ipa_page, fault_head.instruction, fault_head.write, fault_head.level, fault_head.fault_type, 1'b1};

  // arrival and other records are built in parallel and chosen last
  stage_t arrival_record;
  stage_t other_record;
  logic other_flows;

  always_comb begin
    arrival_record = '0;
    arrival_record.kind = KIND_ARRIVAL;
    if (pick_ar) begin
      arrival_record.addr = m_ar_q;
      arrival_record.matched = m_ar_matched_q;
      arrival_record.context_index = m_ar_context_q;
      arrival_record.queue_path = !(|(m_ar_select_q & normal_vector));
      arrival_record.mode = context_mode[2*m_ar_context_q +: 2];
    end else begin
      arrival_record.write = 1'b1;
      arrival_record.addr = m_aw_q;
      arrival_record.matched = m_aw_matched_q;
      arrival_record.context_index = m_aw_context_q;
      arrival_record.queue_path = !(|(m_aw_select_q & normal_vector));
      arrival_record.mode = context_mode[2*m_aw_context_q +: 2];
    end
    arrival_record.pass = unmatched_bypass;
  end

  always_comb begin
    other_record = '0;
    other_flows = 1'b0;
    if (other_replay) begin
      other_flows = 1'b1;
      other_record.kind = KIND_REPLAY;
      other_record.matched = 1'b1;
      other_record.context_index = replay_context;
      other_record.addr = replay_address;
      other_record.write = replay_selected[95];
      other_record.ticket = replay_selected[104:96];
      other_record.answer = replay_selected[105];
      other_record.pointer = replay_bank ? replay_pointer[1] : replay_pointer[0];
      other_record.mode = context_mode[2*replay_context +: 2];
    end else if (other_probe) begin
      other_flows = 1'b1;
      other_record.kind = KIND_PROBE;
    end else if (other_unmatched) begin
      other_flows = 1'b1;
      other_record.kind = KIND_UNMATCHED;
      other_record.addr = unmatched_head;
      other_record.ticket = unmatched_head_ticket;
      other_record.pass = unmatched_head_pass;
    end else if (other_table) begin
      other_flows = 1'b1;
      other_record.kind = KIND_TABLE;
      other_record.word = table_req_word;
    end else if (other_sweep & (sweep_state_q == SWEEP_READ)) begin
      other_flows = 1'b1;
      other_record.kind = KIND_SWEEP;
    end
  end

  assign s1 = grant_arrival ? arrival_record : other_record;
  assign s1_valid = grant_arrival | (grant_other & other_flows);
  assign s1_reserve = grant_ar ? m_ar_select_q : (grant_aw ? m_aw_select_q : '0);

  // macro addresses, registered into the macros at the end of S1
  logic other_tlb_access;
  logic [3:0] other_write_way;
  logic [7:0] other_set;
  logic [127:0] other_entry;
  logic [2:0] other_table_enable;
  logic [2:0] other_table_write;
  logic [CTX_W-1:0] other_table_address;
  logic [TABLE_W-1:0] other_table_data;

  always_comb begin
    other_tlb_access = 1'b0;
    other_write_way = '0;
    other_set = replay_address.addr[19:12];
    other_entry = '0;
    other_table_enable = '0;
    other_table_write = '0;
    other_table_address = replay_context;
    other_table_data = '0;
    if (other_probe) begin
      other_tlb_access = 1'b1;
      other_set = completion_q.ipa_page[7:0];
    end else if (other_completion) begin
      other_tlb_access = completion_fill;
      other_set = completion_q.ipa_page[7:0];
      other_write_way = completion_fill ? (4'b0001 << fill_way_q) : 4'b0000;
      other_entry = {36'd0, completion_q.translation, completion_q.ipa_page[35:8], completion_q.vmid, 1'b1};
      other_table_enable = {completion_record, 2'b00};
      other_table_write = {completion_record, 2'b00};
      other_table_address = completion_q.context_index;
      other_table_data = completion_fault_word;
    end else if (other_table) begin
      other_table_enable = 3'b001 << table_req_word;
      other_table_write = table_req_write ? (3'b001 << table_req_word) : 3'b000;
      other_table_address = table_req_context;
      other_table_data = table_req_wdata;
    end else if (other_fault) begin
      other_table_enable = {fault_record, 2'b00};
      other_table_write = {fault_record, 2'b00};
      other_table_address = fault_head.context_index;
      other_table_data = fault_fifo_word;
    end else if (other_sweep) begin
      other_tlb_access = 1'b1;
      other_set = sweep_set_q;
      other_write_way = (sweep_state_q == SWEEP_WRITE) ? sweep_kill_q : 4'b0000;
    end else if (other_replay) begin
      other_tlb_access = 1'b1;
      other_table_enable = 3'b011;
    end
  end

  always_comb begin
    tlb_access = 1'b0;
    tlb_write_way = '0;
    tlb_set = other_set;
    tlb_write_entry = other_entry;
    table_enable = '0;
    table_write = '0;
    table_address = other_table_address;
    table_write_data = other_table_data;
    if (init_active_q) begin
      tlb_access = 1'b1;
      tlb_write_way = 4'hf;
      tlb_set = init_step_q;
      tlb_write_entry = '0;
      table_enable = {3{init_step_q[7:5] == 3'd0}};
      table_write = 3'b111;
      table_address = init_step_q[4:0];
      table_write_data = '0;
    end else if (grant_arrival) begin
      tlb_access = 1'b1;
      tlb_set = arrival_record.addr.addr[19:12];
      table_enable = 3'b011;
      table_address = arrival_record.context_index;
    end else if (grant_other) begin
      tlb_access = other_tlb_access;
      tlb_write_way = other_write_way;
      table_enable = other_table_enable;
      table_write = other_table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_q <= '0;
      fault_event_valid <= 1'b0;
    end else begin
      if (probe_result & (tlb_kill == 4'd0)) begin
        victim_q <= victim_q + 2'd1;
      end
      fault_event_valid <= (grant_completion & completion_record) | (grant_fault & fault_record);
    end
  end

  // a copy of each record's valid bit, kept because a fault is recorded only
  // while the context's record is clear.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= '0;
    end else if (grant_completion & completion_record) begin
      record_valid_q[completion_q.context_index] <= 1'b1;
    end else if (grant_fault & fault_record) begin
      record_valid_q[fault_head.context_index] <= 1'b1;
    end else if (grant_table & table_req_write & (table_req_word == WORD_FAULT)) begin
      record_valid_q[table_req_context] <= table_req_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (grant_completion) begin
      fault_event_context <= completion_q.context_index;
    end else if (grant_fault) begin
      fault_event_context <= fault_head.context_index;
    end
  end

  // stage S2
  stage_t s2_q;
  logic s2_valid_q;
  logic [NUM_IDS-1:0][TICKET_W-1:0] next_ticket_q;
  logic [NUM_IDS-1:0][TICKET_W-1:0] serve_ticket_q;
  logic [TICKET_W-1:0] s2_next;
  logic [TICKET_W-1:0] s2_serve;
  logic s2_lookup;
  logic hold_squash_s1;
  logic hold_squash_s2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid;
    end
  end

  // transactions that passed S1 up to the cycle of a terminate command
  logic [NUM_CONTEXTS-1:0] terminate_now;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_terminate
    assign terminate_now[c] = cmd_valid & cmd_terminate & (cmd_context == CTX_W'(c)) & (state_q[c] == STATE_STALLED);
  end

  always_ff @(posedge clk) begin
    s2_q <= s1;
    s2_q.squash <= hold_squash_s1;
    s2_q.covered <= terminate_now[s1.context_index] & s1.matched;
  end

  assign hold_squash_s1 = hold_event & s1.write & (s1.kind == KIND_ARRIVAL);
  assign s2_lookup = s2_valid_q & ((s2_q.kind == KIND_ARRIVAL) | (s2_q.kind == KIND_REPLAY));
  assign tlb_compare_valid = s2_lookup;
  assign tlb_compare_vmid = vtcr_word[29:14];
  assign tlb_compare_tag = s2_q.addr.addr[47:20];
  assign tlb_compare_write = s2_q.write;
  assign tlb_compare_instruction = s2_q.addr.prot[2];
  assign tlb_sweep_valid = s2_valid_q & ((s2_q.kind == KIND_SWEEP) | (s2_q.kind == KIND_PROBE));
  assign tlb_kill_kind = (s2_q.kind == KIND_PROBE) ? INVAL_PAGE : inval_kind;
  assign tlb_kill_vmid = (s2_q.kind == KIND_PROBE) ? completion_q.vmid : inval_vmid;
  assign tlb_kill_tag = (s2_q.kind == KIND_PROBE) ? completion_q.ipa_page[35:8] : inval_ipa_page[35:8];
  assign s2_next = next_ticket_q[s2_q.addr.id];
  assign s2_serve = serve_ticket_q[s2_q.addr.id];

  // stage S3
  stage_t s3_q;
  logic s3_valid_q;
  logic [VMID_W-1:0] s3_vmid_q;
  tcr_t s3_tcr_q;
  logic [PAGE_W-1:0] s3_base_q;
  logic [TICKET_W-1:0] s3_next_q;
  logic [TICKET_W-1:0] s3_next_plus_one_q;
  logic [TICKET_W-1:0] s3_next_plus_two_q;
  logic [TICKET_W-1:0] s3_serve_plus_one_q;
  logic [TICKET_W-1:0] s3_serve_plus_two_q;
  logic s3_free_q;
  logic s3_free_after_retire_q;
  logic s3_oldest_q;
  logic s3_oldest_after_retire_q;
  logic s3_idle_q;
  logic prev_take_q;
  logic prev_retire_q;
  logic prev_issue_read_q;
  logic older_issue_read_q;
  // S3's context as a one-hot select and its ARID compared with the two
  // transactions ahead of it, all prepared in S2, off the S3 decision path
  logic [NUM_CONTEXTS-1:0] s3_onehot_q;
  logic s3_same_prev_id_q;
  logic s3_same_older_id_q;
  logic [ID_W-1:0] prev_id_q;
  logic s3_emit_waiting_q;
  logic prev_emit_q;
  logic [3:0] s2_emit_match;

  for (genvar k = 0; k < 4; k++) begin : g_emit_match
    assign s2_emit_match[k] = emit_live[k] & (emit_ids[k] == s2_q.addr.id);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
      table_rsp_valid <= 1'b0;
      sweep_result <= 1'b0;
      probe_result <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
      table_rsp_valid <= s2_valid_q & (s2_q.kind == KIND_TABLE);
      sweep_result <= s2_valid_q & (s2_q.kind == KIND_SWEEP);
      probe_result <= s2_valid_q & (s2_q.kind == KIND_PROBE);
    end
  end

  assign hold_squash_s2 = hold_event & s2_q.write & (s2_q.kind == KIND_ARRIVAL);

  always_ff @(posedge clk) begin
    s3_q <= s2_q;
    s3_q.squash <= s2_q.squash | hold_squash_s2;
    s3_q.covered <= s2_q.covered | (terminate_now[s2_q.context_index] & s2_q.matched);
    s3_vmid_q <= vtcr_word[29:14];
    s3_tcr_q <= vtcr_word[13:0];
    s3_base_q <= base_word[PAGE_W-1:0];
    s3_next_q <= s2_next;
    s3_next_plus_one_q <= s2_next + 9'd1;
    s3_next_plus_two_q <= s2_next + 9'd2;
    s3_serve_plus_one_q <= s2_serve + 9'd1;
    s3_serve_plus_two_q <= s2_serve + 9'd2;
    s3_free_q <= s2_next == s2_serve;
    s3_free_after_retire_q <= s2_next == (s2_serve + 9'd1);
    s3_oldest_q <= s2_q.ticket == s2_serve;
    s3_oldest_after_retire_q <= s2_q.ticket == (s2_serve + 9'd1);
    s3_idle_q <= read_idle[s2_q.addr.id];
    s3_onehot_q <= NUM_CONTEXTS'(1) << s2_q.context_index;
    // s3_q.addr.id becomes prev_id_q next cycle, and prev_id_q the older one
    s3_same_prev_id_q <= s2_q.addr.id == s3_q.addr.id;
    s3_same_older_id_q <= s2_q.addr.id == prev_id_q;
    s3_emit_waiting_q <= |s2_emit_match;
    case (s2_q.word)
      WORD_VTCR: table_rsp_rdata <= vtcr_word;
      WORD_BASE: table_rsp_rdata <= base_word;
      default: table_rsp_rdata <= fault_word;
    endcase
  end

  // addresses held in the block count against the 31 outstanding, from
  // acceptance on, so an accepted hit never waits for a response. Replays and
  // the unmatched-read queue take a registered credit with one more in hand.
  logic [5:0] reads_held;
  logic [5:0] writes_held;
  logic s2_read;
  logic s3_read;
  logic s2_write_replay;
  logic s3_write_replay;

  assign s2_read = s2_valid_q & !s2_q.write & ((s2_q.kind == KIND_ARRIVAL) | (s2_q.kind == KIND_REPLAY) | (s2_q.kind == KIND_UNMATCHED));
  assign s3_read = s3_valid_q & !s3_q.write & ((s3_q.kind == KIND_ARRIVAL) | (s3_q.kind == KIND_REPLAY) | (s3_q.kind == KIND_UNMATCHED));
  assign s2_write_replay = s2_valid_q & s2_q.write & (s2_q.kind == KIND_REPLAY);
  assign s3_write_replay = s3_valid_q & s3_q.write & (s3_q.kind == KIND_REPLAY);
  assign reads_held = read_total + 6'(read_counting) + 6'(ar_held) + 6'(m_ar_valid_q) + 6'(s2_read) + 6'(s3_read);
  assign writes_held = write_total + 6'(aw_held) + 6'(s2_write_replay) + 6'(s3_write_replay);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_room_q <= 1'b0;
      write_room_q <= 1'b0;
    end else begin
      read_room_q <= reads_held <= 6'd27;
      write_room_q <= writes_held <= 6'd27;
    end
  end

  // a channel whose address missed its forecast slot takes no new address
  // until the ones it holds have had the slot, so a backlog never builds up
  // behind the forecast
  logic ar_late_q;
  logic aw_late_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_late_q <= 1'b0;
      aw_late_q <= 1'b0;
    end else begin
      if ((owner0_q == OWNER_AR) & (m_ar_valid_q | ar_head_valid) & !grant_ar) begin
        ar_late_q <= 1'b1;
      end else if (!m_ar_valid_q & !ar_head_valid) begin
        ar_late_q <= 1'b0;
      end
      if (((owner0_q == OWNER_AW) & (m_aw_valid_q | aw_present_valid) & !grant_aw) | hold_event) begin
        aw_late_q <= 1'b1;
      end else if (!m_aw_valid_q & !aw_present_valid & !write_held_q) begin
        aw_late_q <= 1'b0;
      end
    end
  end

  assign ar_ready_next = ar_forecast & !ar_late_q & (reads_held <= 6'd28);
  assign aw_ready_next = aw_forecast & !aw_late_q & (writes_held <= 6'd28);

  // S3 decision
  logic same_take;
  logic same_retire;
  logic no_ticket;
  logic ticket_oldest;
  logic [TICKET_W-1:0] new_ticket;
  logic [TICKET_W-1:0] ticket_after;
  logic [TICKET_W-1:0] serve_after;
  logic idle_now;
  logic emit_clear;
  logic [1:0] c_state;
  logic [3:0] c_head;
  logic [3:0] c_tail;
  logic c_walking;
  logic c_abort;
  logic c_rewalk;
  logic tlb_usable;
  logic s3_live;
  logic s3_arrival;
  logic s3_replay;
  logic s3_unmatched;
  logic hit_path;
  logic identity;
  logic translated;
  logic permission_fault;
  logic answer_local;
  logic stall_mode;
  logic walker_free;
  logic [NUM_WALKERS-1:0] walker_pick;
  logic [PAGE_W-1:0] output_page;
  logic [3:0] output_cache;
  axi_addr_t output_addr;

  // and-or selects on the one-hot context, which load each select bit lightly
  always_comb begin
    c_state = '0;
    c_head = '0;
    c_tail = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      c_state |= state_q[c] & {2{s3_onehot_q[c]}};
      c_head |= head_q[c] & {4{s3_onehot_q[c]}};
      c_tail |= tail_q[c] & {4{s3_onehot_q[c]}};
    end
  end
  assign c_walking = |(walking_q & s3_onehot_q);
  assign c_abort = |(abort_q & s3_onehot_q);
  assign c_rewalk = |(rewalk_q & s3_onehot_q);

  // after a resume the head is walked again rather than looked up
  assign tlb_usable = tlb_hit & !(s3_replay & c_rewalk);

  assign same_take = prev_take_q & s3_same_prev_id_q;
  assign same_retire = prev_retire_q & s3_same_prev_id_q;
  assign no_ticket = same_retire ? (same_take ? s3_free_q : s3_free_after_retire_q) : (!same_take & s3_free_q);
  assign ticket_oldest = same_retire ? s3_oldest_after_retire_q : s3_oldest_q;
  assign new_ticket = same_take ? s3_next_plus_one_q : s3_next_q;
  assign ticket_after = same_take ? s3_next_plus_two_q : s3_next_plus_one_q;
  assign serve_after = same_retire ? s3_serve_plus_two_q : s3_serve_plus_one_q;
  // reads issued in the last two cycles are not yet in the per-ID counters
  assign idle_now = s3_idle_q & !(prev_issue_read_q & s3_same_prev_id_q) & !(older_issue_read_q & s3_same_older_id_q);
  // a read does not issue while a local answer of its ID waits to enter R,
  // because later downstream beats of that ID could pass it there
  assign emit_clear = !s3_emit_waiting_q & !(prev_emit_q & s3_same_prev_id_q);

  assign s3_live = s3_valid_q & !s3_q.squash;
  assign s3_arrival = s3_live & (s3_q.kind == KIND_ARRIVAL);
  assign s3_unmatched = s3_live & (s3_q.kind == KIND_UNMATCHED);
  assign s3_replay = s3_live & (s3_q.kind == KIND_REPLAY) & ((c_state == STATE_HOLDING) | (c_state == STATE_TERMINATING)) & (s3_q.pointer == c_head) & !c_walking;
  assign hit_path = s3_q.matched & !s3_q.queue_path & (c_state == STATE_NORMAL);
  assign stall_mode = |(context_stall & s3_onehot_q);

  // translation outcome
  assign identity = s3_q.matched ? (s3_q.mode == MODE_BYPASS) : s3_q.pass;
  assign translated = !identity & s3_q.matched & (s3_q.mode == MODE_TRANSLATE);
  assign permission_fault = translated & tlb_usable & !tlb_permitted;
  assign answer_local = !identity & !translated;
  assign output_page = identity ? s3_q.addr.addr[47:12] : tlb_translation.pa_page;
  // attribute merge
  always_comb begin
    output_cache = s3_q.addr.cache;
    if (!identity) begin
      if (tlb_translation.memattr[3:2] == 2'b00) begin
        output_cache = {3'b000, tlb_translation.memattr[1:0] != 2'b00};
      end else if ((tlb_translation.memattr[3:2] == 2'b01) | (tlb_translation.memattr[1:0] == 2'b01)) begin
        output_cache = {3'b001, s3_q.addr.cache[0]};
      end
    end
  end

  always_comb begin
    output_addr = s3_q.addr;
    output_addr.addr = {output_page, s3_q.addr.addr[11:0]};
    output_addr.cache = output_cache;
  end

  always_comb begin
    walker_pick = '0;
    for (int i = NUM_WALKERS - 1; i >= 0; i--) begin
      if (!walker_busy[i] & !walk_start_valid[i]) begin
        walker_pick = '0;
        walker_pick[i] = 1'b1;
      end
    end
  end

  assign walker_free = |walker_pick;

  // walk engines for the heads that can issue (plan, rule 7). A replayed head
  // that holds the oldest ticket of its ID, or is the held write, and may not
  // start its walk is marked starved and takes a place in line, one per
  // cycle at most. While any place is open, only the starved head at the
  // front of the line may start a walk: it is woken and streamed first while
  // an engine is free, and a place whose head went on without a walk is
  // passed over in one cycle.
  localparam int LINE_W = 7;
  logic [NUM_WALKERS-1:0] walker_busy_q;
  logic walker_freed;
  logic [NUM_CONTEXTS-1:0] starved_q;
  logic [LINE_W-1:0] line_next_q;
  logic [LINE_W-1:0] line_front_q;
  logic [NUM_CONTEXTS-1:0] line_holder;
  logic line_open;
  logic line_full;
  logic line_held;
  logic s3_holder;
  logic walk_room_arrival;
  logic walk_room_replay;
  logic starve_now;
  logic line_join;

  assign walker_freed = |(walker_busy_q & ~walker_busy);
  // one place register per context, in a generate scope of its own, so that
  // synthesis keeps each context's bits under their own name
  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_line
    logic [LINE_W-1:0] place_q;
    assign line_holder[c] = starved_q[c] & (place_q == line_front_q);
    always_ff @(posedge clk) begin
      if (line_join & s3_onehot_q[c]) begin
        place_q <= line_next_q;
      end
    end
  end
  assign line_open = line_front_q != line_next_q;
  assign line_full = (line_next_q - line_front_q) == {LINE_W{1'b1}};
  assign line_held = |line_holder;
  assign s3_holder = |(line_holder & s3_onehot_q);
  assign walk_room_arrival = walker_free & !line_open;
  assign walk_room_replay = walker_free & (!line_open | s3_holder);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_busy_q <= '0;
      line_next_q <= '0;
      line_front_q <= '0;
    end else begin
      walker_busy_q <= walker_busy;
      if (line_join) begin
        line_next_q <= line_next_q + LINE_W'(1);
      end
      if (line_open & !line_held) begin
        line_front_q <= line_front_q + LINE_W'(1);
      end
    end
  end

  // outcome of the transaction in S3
  logic do_issue;
  logic do_emit;
  logic do_write_answer;
  logic do_enqueue;
  logic enqueue_answer;
  logic do_unmatched_push;
  logic do_walk;
  logic do_take;
  logic do_retire;
  logic do_block;
  logic do_stall;
  logic do_hold;
  logic do_release;
  logic do_advance;
  logic do_fault;
  logic do_global_fault;
  logic do_abort;
  logic do_clear_abort;
  logic do_resolve;
  logic do_hold_write;
  logic want_walk;

  always_comb begin
    do_issue = 1'b0;
    do_emit = 1'b0;
    do_write_answer = 1'b0;
    do_enqueue = 1'b0;
    enqueue_answer = 1'b0;
    do_unmatched_push = 1'b0;
    do_walk = 1'b0;
    do_take = 1'b0;
    do_retire = 1'b0;
    do_block = 1'b0;
    do_stall = 1'b0;
    do_hold = 1'b0;
    do_release = 1'b0;
    do_advance = 1'b0;
    do_fault = 1'b0;
    do_global_fault = 1'b0;
    do_abort = 1'b0;
    do_clear_abort = 1'b0;
    do_resolve = 1'b0;
    do_hold_write = 1'b0;
    want_walk = 1'b0;
    unmatched_tried = 1'b0;
    unmatched_done = 1'b0;

    if (s3_valid_q & s3_q.squash & (s3_q.kind == KIND_ARRIVAL) & s3_q.matched) begin
      do_release = 1'b1;
    end

    if (s3_arrival & !s3_q.matched) begin
      // no context
      do_resolve = s3_q.write;
      do_global_fault = !s3_q.pass;
      if (s3_q.write) begin
        if (s3_q.pass) begin
          do_issue = 1'b1;
        end else begin
          do_write_answer = 1'b1;
          do_hold_write = 1'b1;
        end
      end else if (s3_q.pass & no_ticket & emit_clear) begin
        do_issue = 1'b1;
      end else if (!s3_q.pass & no_ticket & idle_now & emit_room) begin
        do_emit = 1'b1;
      end else begin
        do_take = 1'b1;
        do_unmatched_push = 1'b1;
      end
    end else if (s3_arrival & !hit_path) begin
      // behind a queue
      do_resolve = s3_q.write;
      do_hold_write = s3_q.write;
      do_enqueue = 1'b1;
      do_take = !s3_q.write;
    end else if (s3_arrival) begin
      do_resolve = s3_q.write;
      if (answer_local | (permission_fault & !stall_mode & fault_room)) begin
        do_fault = permission_fault;
        if (s3_q.write) begin
          do_write_answer = 1'b1;
          do_hold_write = 1'b1;
          do_release = 1'b1;
        end else if (no_ticket & idle_now & emit_room) begin
          do_emit = 1'b1;
          do_release = 1'b1;
        end else begin
          do_take = 1'b1;
          do_enqueue = 1'b1;
          enqueue_answer = 1'b1;
          do_hold = 1'b1;
          do_block = 1'b1;
        end
      end else if (permission_fault) begin
        do_fault = fault_room;
        do_stall = fault_room;
        do_hold = !fault_room;
        do_block = !fault_room;
        do_enqueue = 1'b1;
        do_take = !s3_q.write;
        do_hold_write = s3_q.write;
      end else if (identity | tlb_usable) begin
        if (s3_q.write | (no_ticket & emit_clear)) begin
          do_issue = 1'b1;
          do_release = 1'b1;
        end else begin
          do_take = 1'b1;
          do_enqueue = 1'b1;
          do_hold = 1'b1;
          do_block = 1'b1;
        end
      end else begin
        do_walk = walk_room_arrival;
        do_block = !walk_room_arrival;
        do_enqueue = 1'b1;
        do_hold = 1'b1;
        do_take = !s3_q.write;
        do_hold_write = s3_q.write;
      end
    end else if (s3_replay) begin
      if (s3_q.answer | c_abort | (c_state == STATE_TERMINATING) | answer_local | (permission_fault & !stall_mode & fault_room)) begin
        do_fault = permission_fault & !(s3_q.answer | c_abort | (c_state == STATE_TERMINATING));
        if (s3_q.write) begin
          do_write_answer = 1'b1;
          do_advance = 1'b1;
          do_clear_abort = 1'b1;
        end else if (ticket_oldest & idle_now & emit_room) begin
          do_emit = 1'b1;
          do_retire = 1'b1;
          do_advance = 1'b1;
          do_clear_abort = 1'b1;
        end else begin
          do_block = 1'b1;
          do_abort = do_fault;
        end
      end else if (permission_fault) begin
        do_fault = fault_room;
        do_stall = fault_room;
        do_block = 1'b1;
      end else if (identity | tlb_usable) begin
        if (s3_q.write | (ticket_oldest & emit_clear)) begin
          do_issue = 1'b1;
          do_retire = !s3_q.write;
          do_advance = 1'b1;
        end else begin
          do_block = 1'b1;
        end
      end else begin
        want_walk = 1'b1;
        do_walk = walk_room_replay;
        do_block = 1'b1;
      end
    end else if (s3_unmatched) begin
      unmatched_tried = 1'b1;
      if (ticket_oldest & (s3_q.pass ? emit_clear : (idle_now & emit_room))) begin
        unmatched_done = 1'b1;
        do_issue = s3_q.pass;
        do_emit = !s3_q.pass;
        do_retire = 1'b1;
      end
    end
  end

  for (genvar k = 0; k < FENCES; k++) begin : g_fence_clear
    assign fence_clear[k] = s3_replay & (s3_q.context_index == fence_context_q[k]);
  end

  assign s3_retire = do_retire;
  assign hold_event = do_hold_write;
  assign write_held_clear = do_issue & s3_q.write & s3_replay;
  assign starve_now = s3_replay & want_walk & (s3_q.write | ticket_oldest) & !do_walk;
  assign line_join = starve_now & !(|(starved_q & s3_onehot_q)) & !line_full;
  assign unmatched_pop = unmatched_done;

  // S3 outputs
  assign issue_ar_valid = do_issue & !s3_q.write;
  assign issue_aw_valid = do_issue & s3_q.write;
  assign issue_ar = output_addr;
  assign issue_aw = output_addr;
  assign gate_push = (do_issue & s3_q.write) | do_write_answer;
  assign gate_forward = do_issue;
  assign write_answer_start = do_write_answer;
  assign write_answer_id = s3_q.addr.id;
  assign emit_push = do_emit;
  assign emit_id = s3_q.addr.id;
  assign emit_len = s3_q.addr.len;
  assign unmatched_push = do_unmatched_push;
  assign unmatched_entry = s3_q.addr;
  assign unmatched_ticket = new_ticket;
  assign unmatched_pass = s3_q.pass;
  assign aw_resolve_pop = do_resolve;
  assign aw_rewind = do_hold_write & s3_arrival;
  assign queue_write = do_enqueue;
  assign queue_write_context = s3_q.context_index;
  assign queue_write_slot = c_tail[2:0];
  assign queue_write_entry = {22'd0, enqueue_answer, (s3_q.write ? 9'd0 : new_ticket), s3_q.write, s3_q.addr};
  assign fault_push = do_fault;
  assign fault_push_record.context_index = s3_q.context_index;
  assign fault_push_record.fault_type = FAULT_PERMISSION;
  assign fault_push_record.level = tlb_translation.level;
  assign fault_push_record.write = s3_q.write;
  assign fault_push_record.instruction = s3_q.addr.prot[2];
  assign fault_push_record.ipa_page = s3_q.addr.addr[47:12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      global_fault_valid <= 1'b0;
      prev_take_q <= 1'b0;
      prev_retire_q <= 1'b0;
      prev_issue_read_q <= 1'b0;
      older_issue_read_q <= 1'b0;
      prev_emit_q <= 1'b0;
      write_held_q <= 1'b0;
    end else begin
      global_fault_valid <= do_global_fault;
      prev_take_q <= do_take;
      prev_retire_q <= do_retire;
      prev_issue_read_q <= do_issue & !s3_q.write;
      older_issue_read_q <= prev_issue_read_q;
      prev_emit_q <= do_emit;
      if (do_hold_write) begin
        write_held_q <= 1'b1;
      end else if (write_held_clear | write_answer_done) begin
        write_held_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    prev_id_q <= s3_q.addr.id;
    if (do_global_fault) begin
      global_fault_write <= s3_q.write;
      global_fault_id <= s3_q.addr.id;
      global_fault_stream <= s3_q.addr.stream;
      global_fault_addr <= s3_q.addr.addr;
    end
  end

  // order tickets per ARID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < NUM_IDS; i++) begin
        next_ticket_q[i] <= '0;
        serve_ticket_q[i] <= '0;
      end
    end else begin
      if (do_take) begin
        next_ticket_q[s3_q.addr.id] <= ticket_after;
      end
      if (do_retire) begin
        serve_ticket_q[s3_q.addr.id] <= serve_after;
      end
    end
  end

  // walk start, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_start_valid <= '0;
    end else begin
      walk_start_valid <= do_walk ? walker_pick : '0;
    end
  end

  // the payload is taken every cycle: a walker reads it only with its walk_start_valid
  always_ff @(posedge clk) begin
    walk_start.context_index <= s3_q.context_index;
    walk_start.ipa_page <= s3_q.addr.addr[47:12];
    walk_start.write <= s3_q.write;
    walk_start.instruction <= s3_q.addr.prot[2];
    walk_start.vmid <= s3_vmid_q;
    walk_start.tcr <= s3_tcr_q;
    walk_start.base_page <= s3_base_q;
  end

  // replay streams, one context per bank
  logic [1:0][NUM_CONTEXTS/2-1:0] ready_to_stream;
  logic [1:0][3:0] stream_last_q;
  logic [1:0] block_stop_q;
  logic [NUM_CONTEXTS-1:0] block_select;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_ready
    assign ready_to_stream[c / 16][c % 16] = ((state_q[c] == STATE_HOLDING) | (state_q[c] == STATE_TERMINATING)) & !walking_q[c] & !wait_q[c] & (head_q[c] != tail_q[c]);
  end

  for (genvar b = 0; b < 2; b++) begin : g_stream
    logic [4:0] stream_full_context;
    logic [15:0] above_last;
    logic [15:0] candidates_high;
    logic [15:0] candidates;
    logic [15:0] first;
    logic [3:0] pick;
    logic [3:0] pick_q;
    logic found_q;

    // the next context is picked a cycle ahead, round robin from the last
    // one streamed, and checked again when its stream starts.
    assign above_last[0] = 1'b0;
    for (genvar k = 1; k < 16; k++) begin : g_above
      assign above_last[k] = stream_last_q[b] < 4'(k);
    end

    logic [15:0] holder_ready;

    // the head at the front of the walk line streams first
    assign holder_ready = ready_to_stream[b] & line_holder[16 * b +: 16];
    assign candidates_high = ready_to_stream[b] & above_last;
    assign candidates = (holder_ready != 16'd0) ? holder_ready :
                        (candidates_high != 16'd0) ? candidates_high : ready_to_stream[b];

    assign first[0] = candidates[0];
    for (genvar k = 1; k < 16; k++) begin : g_first
      assign first[k] = candidates[k] & !(|candidates[k-1:0]);
    end

    for (genvar n = 0; n < 4; n++) begin : g_encode
      logic [15:0] with_bit;
      for (genvar k = 0; k < 16; k++) begin : g_bit
        assign with_bit[k] = first[k] & k[n];
      end
      assign pick[n] = |with_bit;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        found_q <= 1'b0;
        pick_q <= '0;
      end else begin
        found_q <= |candidates;
        pick_q <= pick;
      end
    end

    assign stream_full_context = {b[0], stream_context_q[b]};
    assign stream_start[b] = !stream_active[b] & found_q & ready_to_stream[b][pick_q] & !init_active_q;
    assign stream_context[b] = pick_q;
    assign stream_pointer[b] = head_q[{b[0], pick_q}];
    assign stream_tail[b] = tail_q[stream_full_context];
    assign stream_stop[b] = stream_active[b] & (block_stop_q[b] | !ready_to_stream[b][stream_context_q[b]]);

    // a blocked replay restarts its stream from the queue head
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        block_stop_q[b] <= 1'b0;
      end else begin
        block_stop_q[b] <= do_block & s3_replay & (s3_q.context_index[4] == b[0]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stream_last_q[b] <= '0;
      end else if (stream_start[b]) begin
        stream_last_q[b] <= pick_q;
      end
    end
  end

  // per-context state update
  logic [NUM_CONTEXTS-1:0] s3_select;
  logic [NUM_CONTEXTS-1:0] completion_select;
  logic [NUM_CONTEXTS-1:0] command_select;
  logic s3_context_event;

  assign s3_context_event = s3_valid_q & s3_q.matched & ((s3_q.kind == KIND_ARRIVAL) | (s3_q.kind == KIND_REPLAY));
  assign s3_select = s3_context_event ? s3_onehot_q : '0;
  assign completion_select = grant_completion ? (NUM_CONTEXTS'(1) << completion_q.context_index) : '0;
  assign command_select = cmd_valid ? (NUM_CONTEXTS'(1) << cmd_context) : '0;
  assign block_select = (do_block & s3_context_event) ? s3_select : '0;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    logic [3:0] count_next;
    logic [3:0] count_up;
    logic [3:0] count_down;
    logic count_next_zero;
    logic [3:0] term_left_next;
    logic term_step;
    logic term_next_zero;
    logic release_one;
    logic advance;
    logic enqueue;

    assign release_one = s3_select[c] & (do_release | do_advance);
    assign advance = s3_select[c] & do_advance;
    assign enqueue = s3_select[c] & do_enqueue;
    assign count_up = count_q[c] + 4'd1;
    assign count_down = count_q[c] - 4'd1;

    // the zero tests are prepared from the registered values, off the late path
    always_comb begin
      case ({s1_reserve[c], release_one})
        2'b10: begin
          count_next = count_up;
          count_next_zero = 1'b0;
        end
        2'b01: begin
          count_next = count_down;
          count_next_zero = count_q[c] == 4'd1;
        end
        default: begin
          count_next = count_q[c];
          count_next_zero = count_q[c] == 4'd0;
        end
      endcase
    end
    // a covered write squashed behind the held write never reaches the queue
    assign term_step = (advance | (s3_select[c] & s3_q.squash & s3_q.covered)) & (state_q[c] == STATE_TERMINATING);
    assign term_left_next = term_left_q[c] - {3'd0, term_step};
    assign term_next_zero = term_step ? (term_left_q[c] == 4'd1) : (term_left_q[c] == 4'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[c] <= STATE_NORMAL;
        count_q[c] <= '0;
        head_q[c] <= '0;
        tail_q[c] <= '0;
        term_left_q[c] <= '0;
        walking_q[c] <= 1'b0;
        wait_q[c] <= 1'b0;
        starved_q[c] <= 1'b0;
        abort_q[c] <= 1'b0;
        rewalk_q[c] <= 1'b0;
      end else begin
        count_q[c] <= count_next;
        term_left_q[c] <= term_left_next;
        if (advance) begin
          head_q[c] <= head_q[c] + 4'd1;
        end
        if (enqueue) begin
          tail_q[c] <= tail_q[c] + 4'd1;
        end

        // walks
        if (s3_select[c] & do_walk) begin
          walking_q[c] <= 1'b1;
        end else if (completion_select[c]) begin
          walking_q[c] <= 1'b0;
        end

        // waiting heads; the head at the front of the line also wakes while an
        // engine is free
        if (block_select[c] & !do_walk & !recent_wake) begin
          wait_q[c] <= 1'b1;
        end else if (wake | completion_select[c] | command_select[c] | (line_holder[c] & (walker_freed | walker_free))) begin
          wait_q[c] <= 1'b0;
        end

        // heads that can issue and could not start their walk
        if (((state_q[c] != STATE_HOLDING) & (state_q[c] != STATE_TERMINATING)) | (head_q[c] == tail_q[c])) begin
          starved_q[c] <= 1'b0;
        end else if (s3_select[c] & s3_replay) begin
          starved_q[c] <= starve_now & (starved_q[c] | !line_full);
        end

        // heads walked again after a resume
        if (command_select[c] & !cmd_terminate & (state_q[c] == STATE_STALLED)) begin
          rewalk_q[c] <= 1'b1;
        end else if (s3_select[c] & do_walk) begin
          rewalk_q[c] <= 1'b0;
        end

        // heads answered locally
        if ((completion_select[c] & completion_fault & !context_stall[c]) | (s3_select[c] & do_abort)) begin
          abort_q[c] <= 1'b1;
        end else if ((s3_select[c] & do_clear_abort) | command_select[c]) begin
          abort_q[c] <= 1'b0;
        end

        // context state
        if (command_select[c] & (state_q[c] == STATE_STALLED)) begin
          state_q[c] <= cmd_terminate ? STATE_TERMINATING : STATE_HOLDING;
          term_left_q[c] <= cmd_terminate ? count_next : 4'd0;
        end else if ((completion_select[c] & completion_fault & context_stall[c]) | (s3_select[c] & do_stall)) begin
          state_q[c] <= STATE_STALLED;
        end else if (s3_select[c] & do_hold & (state_q[c] == STATE_NORMAL)) begin
          state_q[c] <= STATE_HOLDING;
        end else if ((state_q[c] == STATE_TERMINATING) & term_next_zero) begin
          state_q[c] <= STATE_HOLDING;
        end else if ((state_q[c] == STATE_HOLDING) & count_next_zero & !walking_q[c]) begin
          state_q[c] <= STATE_NORMAL;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (s3_select[c] & do_walk) begin
        walk_write_q[c] <= s3_q.write;
        walk_instruction_q[c] <= s3_q.addr.prot[2];
      end
    end
  end

endmodule
