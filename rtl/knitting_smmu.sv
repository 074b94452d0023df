module knitting_smmu
  import smmu_pkg::*;
#(
  parameter int NUM_WALKERS = 6
) (
  // clocks and resets
  input  logic aclk,
  input  logic aresetn,
  input  logic pclk,
  input  logic presetn,

  // upstream write address
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [5:0] s_axi_awid,
  input  logic [47:0] s_axi_awaddr,
  input  logic [7:0] s_axi_awlen,
  input  logic [2:0] s_axi_awsize,
  input  logic [1:0] s_axi_awburst,
  input  logic s_axi_awlock,
  input  logic [3:0] s_axi_awcache,
  input  logic [2:0] s_axi_awprot,
  input  logic [3:0] s_axi_awqos,
  input  logic [15:0] s_axi_awuser,

  // upstream write data
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [127:0] s_axi_wdata,
  input  logic [15:0] s_axi_wstrb,
  input  logic s_axi_wlast,

  // upstream write response
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [5:0] s_axi_bid,
  output logic [1:0] s_axi_bresp,

  // upstream read address
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [5:0] s_axi_arid,
  input  logic [47:0] s_axi_araddr,
  input  logic [7:0] s_axi_arlen,
  input  logic [2:0] s_axi_arsize,
  input  logic [1:0] s_axi_arburst,
  input  logic s_axi_arlock,
  input  logic [3:0] s_axi_arcache,
  input  logic [2:0] s_axi_arprot,
  input  logic [3:0] s_axi_arqos,
  input  logic [15:0] s_axi_aruser,

  // upstream read data
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [5:0] s_axi_rid,
  output logic [127:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rlast,

  // downstream write address
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [5:0] m_axi_awid,
  output logic [47:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_awlock,
  output logic [3:0] m_axi_awcache,
  output logic [2:0] m_axi_awprot,
  output logic [3:0] m_axi_awqos,
  output logic [15:0] m_axi_awuser,

  // downstream write data
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0] m_axi_wstrb,
  output logic m_axi_wlast,

  // downstream write response
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [5:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,

  // downstream read address
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [5:0] m_axi_arid,
  output logic [47:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic m_axi_arlock,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  output logic [3:0] m_axi_arqos,
  output logic [15:0] m_axi_aruser,

  // downstream read data
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [5:0] m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,

  // walk master, read only
  output logic ptw_axi_arvalid,
  input  logic ptw_axi_arready,
  output logic [3:0] ptw_axi_arid,
  output logic [47:0] ptw_axi_araddr,
  output logic [3:0] ptw_axi_arcache,
  output logic [2:0] ptw_axi_arprot,
  input  logic ptw_axi_rvalid,
  output logic ptw_axi_rready,
  input  logic [3:0] ptw_axi_rid,
  input  logic [63:0] ptw_axi_rdata,
  input  logic [1:0] ptw_axi_rresp,

  // register access
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  input  logic [2:0] apb_pprot,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // interrupts
  output logic [31:0] irq_context,
  output logic irq_global,

  // scan
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic rst_n;
  logic prst_n;

  smmu_reset_sync u_aclk_reset (
    .clk(aclk),
    .rst_n_in(aresetn),
    .rst_n(rst_n)
  );

  smmu_reset_sync u_pclk_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .rst_n(prst_n)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

  // upstream port to lookup
  logic ar_accepted;
  logic ar_waiting;
  logic ar_ready_next;
  logic ar_head_valid;
  axi_addr_t ar_head;
  logic ar_head_pop;
  logic aw_accepted;
  logic aw_waiting;
  logic aw_ready_next;
  logic aw_present_valid;
  axi_addr_t aw_present;
  logic aw_present_pop;
  logic aw_resolve_pop;
  logic aw_rewind;
  logic gate_push;
  logic gate_forward;
  logic gate_room;
  logic write_answer_start;
  logic [ID_W-1:0] write_answer_id;
  logic write_answer_done;
  logic emit_push;
  logic [ID_W-1:0] emit_id;
  logic [7:0] emit_len;
  logic emit_room;
  logic unmatched_push;
  axi_addr_t unmatched_entry;
  logic [TICKET_W-1:0] unmatched_ticket;
  logic unmatched_pass;
  logic unmatched_room;
  logic unmatched_valid;
  axi_addr_t unmatched_head;
  logic [TICKET_W-1:0] unmatched_head_ticket;
  logic unmatched_head_pass;
  logic unmatched_pop;
  logic response_event;

  // upstream and downstream ports
  logic w_out_valid;
  logic [DATA_W-1:0] w_out_data;
  logic [STRB_W-1:0] w_out_strb;
  logic w_out_last;
  logic w_out_ready;
  logic r_in_valid;
  logic [ID_W-1:0] r_in_id;
  logic [DATA_W-1:0] r_in_data;
  logic [1:0] r_in_resp;
  logic r_in_last;
  logic r_in_ready;
  logic b_in_valid;
  logic [ID_W-1:0] b_in_id;
  logic [1:0] b_in_resp;
  logic b_in_ready;
  logic issue_ar_valid;
  axi_addr_t issue_ar;
  logic issue_aw_valid;
  axi_addr_t issue_aw;
  logic ar_credit_ok;
  logic aw_credit_ok;
  logic [5:0] read_total;
  logic read_counting;
  logic [5:0] write_total;
  logic [1:0] ar_held;
  logic [3:0] aw_held;
  logic [3:0] emit_live;
  logic [3:0][ID_W-1:0] emit_ids;
  logic [NUM_IDS-1:0] read_idle;
  logic write_idle;

  // stream map
  logic [SID_W-1:0] ar_stream;
  logic [CTX_W-1:0] ar_context;
  logic ar_matched;
  logic [SID_W-1:0] aw_stream;
  logic [CTX_W-1:0] aw_context;
  logic aw_matched;
  logic smr_write_valid;
  logic [CTX_W-1:0] smr_write_index;
  logic smr_write_mask_word;
  logic [31:0] smr_write_data;
  logic [CTX_W-1:0] smr_read_index;
  logic smr_read_mask_word;
  logic [31:0] smr_read_data;

  // TLB
  logic tlb_access;
  logic [3:0] tlb_write_way;
  logic [7:0] tlb_set;
  logic [127:0] tlb_write_entry;
  logic tlb_compare_valid;
  logic [VMID_W-1:0] tlb_compare_vmid;
  logic [27:0] tlb_compare_tag;
  logic tlb_compare_write;
  logic tlb_compare_instruction;
  logic tlb_sweep_valid;
  logic [1:0] tlb_kill_kind;
  logic [VMID_W-1:0] tlb_kill_vmid;
  logic [27:0] tlb_kill_tag;
  logic tlb_hit;
  translation_t tlb_translation;
  logic tlb_permitted;
  logic [3:0] tlb_kill;

  // context table
  logic [2:0] table_enable;
  logic [2:0] table_write;
  logic [CTX_W-1:0] table_address;
  logic [TABLE_W-1:0] table_write_data;
  logic [TABLE_W-1:0] vtcr_word;
  logic [TABLE_W-1:0] base_word;
  logic [TABLE_W-1:0] fault_word;

  // stall queues
  logic queue_write;
  logic [CTX_W-1:0] queue_write_context;
  logic [2:0] queue_write_slot;
  logic [127:0] queue_write_entry;
  logic [1:0] stream_start;
  logic [1:0][3:0] stream_context;
  logic [1:0][3:0] stream_pointer;
  logic [1:0] stream_stop;
  logic [1:0][3:0] stream_tail;
  logic [1:0] stream_active;
  logic [1:0][3:0] stream_context_q;
  logic [1:0] replay_valid;
  logic [1:0][127:0] replay_entry;
  logic [1:0][3:0] replay_pointer;
  logic [1:0] replay_take;

  // walks
  logic [NUM_WALKERS-1:0] walk_start_valid;
  walk_request_t walk_start;
  logic [NUM_WALKERS-1:0] walker_busy;
  logic [NUM_WALKERS-1:0] walk_done_valid;
  walk_result_t [NUM_WALKERS-1:0] walk_done;
  logic [NUM_WALKERS-1:0] walk_done_ready;
  logic [NUM_WALKERS-1:0] walk_marked;
  logic [NUM_WALKERS-1:0] cache_request_valid;
  logic [NUM_WALKERS-1:0] cache_request_fill;
  logic [NUM_WALKERS-1:0] cache_request_level;
  logic [NUM_WALKERS-1:0][VMID_W-1:0] cache_request_vmid;
  logic [NUM_WALKERS-1:0][17:0] cache_request_prefix;
  logic [NUM_WALKERS-1:0][PAGE_W-1:0] cache_request_table;
  logic [NUM_WALKERS-1:0] cache_request_ready;
  logic [NUM_WALKERS-1:0] cache_response_valid;
  logic cache_response_hit;
  logic [PAGE_W-1:0] cache_response_table;
  logic [NUM_WALKERS-1:0] read_request_valid;
  logic [NUM_WALKERS-1:0][ADDR_W-1:0] read_request_address;
  logic [NUM_WALKERS-1:0] read_request_ready;
  logic [NUM_WALKERS-1:0] read_response_valid;
  logic read_response_error;
  logic [PTW_DATA_W-1:0] read_response_data;
  logic walk_cache_sweep_busy;
  logic walk_cache_init_busy;

  // registers
  logic bridge_req;
  logic bridge_write;
  logic [13:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic [3:0] bridge_strb;
  logic bridge_ack;
  logic bridge_busy;
  logic [31:0] bridge_rdata;
  logic bridge_error;
  logic table_req_valid;
  logic table_req_ready;
  logic table_req_write;
  logic [CTX_W-1:0] table_req_context;
  logic [1:0] table_req_word;
  logic [TABLE_W-1:0] table_req_wdata;
  logic table_rsp_valid;
  logic [TABLE_W-1:0] table_rsp_rdata;
  logic [2*NUM_CONTEXTS-1:0] context_mode;
  logic [NUM_CONTEXTS-1:0] context_stall;
  logic cmd_valid;
  logic cmd_terminate;
  logic [CTX_W-1:0] cmd_context;
  logic [NUM_CONTEXTS-1:0] context_stalled;
  logic fault_event_valid;
  logic [CTX_W-1:0] fault_event_context;
  logic unmatched_bypass;
  logic global_fault_valid;
  logic global_fault_write;
  logic [ID_W-1:0] global_fault_id;
  logic [SID_W-1:0] global_fault_stream;
  logic [ADDR_W-1:0] global_fault_addr;
  logic inval_start;
  logic [1:0] inval_kind;
  logic [VMID_W-1:0] inval_vmid;
  logic [PAGE_W-1:0] inval_ipa_page;
  logic tlb_sweep_busy;
  logic drain_start;
  logic drain_busy;
  logic [3:0] ptw_cache;
  logic [2:0] ptw_prot;
  logic lookup_init_busy;
  logic init_busy;

  // post-reset sweeps
  assign init_busy = lookup_init_busy | walk_cache_init_busy;

  // upstream port
  smmu_slave_port u_slave_port (
    .clk(aclk),
    .rst_n(rst_n),
    .init_busy(init_busy),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awid(s_axi_awid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awlen(s_axi_awlen),
    .s_axi_awsize(s_axi_awsize),
    .s_axi_awburst(s_axi_awburst),
    .s_axi_awlock(s_axi_awlock),
    .s_axi_awcache(s_axi_awcache),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awqos(s_axi_awqos),
    .s_axi_awuser(s_axi_awuser),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wlast(s_axi_wlast),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bid(s_axi_bid),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_arid(s_axi_arid),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arlen(s_axi_arlen),
    .s_axi_arsize(s_axi_arsize),
    .s_axi_arburst(s_axi_arburst),
    .s_axi_arlock(s_axi_arlock),
    .s_axi_arcache(s_axi_arcache),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arqos(s_axi_arqos),
    .s_axi_aruser(s_axi_aruser),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rid(s_axi_rid),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rlast(s_axi_rlast),
    .ar_accepted(ar_accepted),
    .ar_waiting(ar_waiting),
    .ar_ready_next(ar_ready_next),
    .ar_held(ar_held),
    .ar_head_valid(ar_head_valid),
    .ar_head(ar_head),
    .ar_head_pop(ar_head_pop),
    .aw_accepted(aw_accepted),
    .aw_waiting(aw_waiting),
    .aw_ready_next(aw_ready_next),
    .aw_held(aw_held),
    .aw_present_valid(aw_present_valid),
    .aw_present(aw_present),
    .aw_present_stream(aw_stream),
    .aw_present_pop(aw_present_pop),
    .aw_resolve_pop(aw_resolve_pop),
    .aw_rewind(aw_rewind),
    .gate_push(gate_push),
    .gate_forward(gate_forward),
    .gate_room(gate_room),
    .w_out_valid(w_out_valid),
    .w_out_data(w_out_data),
    .w_out_strb(w_out_strb),
    .w_out_last(w_out_last),
    .w_out_ready(w_out_ready),
    .write_answer_start(write_answer_start),
    .write_answer_id(write_answer_id),
    .write_idle(write_idle),
    .write_answer_done(write_answer_done),
    .emit_push(emit_push),
    .emit_id(emit_id),
    .emit_len(emit_len),
    .emit_room(emit_room),
    .emit_live(emit_live),
    .emit_ids(emit_ids),
    .unmatched_push(unmatched_push),
    .unmatched_entry(unmatched_entry),
    .unmatched_ticket(unmatched_ticket),
    .unmatched_pass(unmatched_pass),
    .unmatched_room(unmatched_room),
    .unmatched_valid(unmatched_valid),
    .unmatched_head(unmatched_head),
    .unmatched_head_ticket(unmatched_head_ticket),
    .unmatched_head_pass(unmatched_head_pass),
    .unmatched_pop(unmatched_pop),
    .r_in_valid(r_in_valid),
    .r_in_id(r_in_id),
    .r_in_data(r_in_data),
    .r_in_resp(r_in_resp),
    .r_in_last(r_in_last),
    .r_in_ready(r_in_ready),
    .b_in_valid(b_in_valid),
    .b_in_id(b_in_id),
    .b_in_resp(b_in_resp),
    .b_in_ready(b_in_ready),
    .response_event(response_event)
  );

  // stream match in stage M
  smmu_stream_map u_stream_map (
    .clk(aclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .smr_write_valid(smr_write_valid),
    .smr_write_index(smr_write_index),
    .smr_write_mask_word(smr_write_mask_word),
    .smr_write_data(smr_write_data),
    .smr_read_index(smr_read_index),
    .smr_read_mask_word(smr_read_mask_word),
    .smr_read_data(smr_read_data),
    .ar_stream(ar_stream),
    .ar_context(ar_context),
    .ar_matched(ar_matched),
    .aw_stream(aw_stream),
    .aw_context(aw_context),
    .aw_matched(aw_matched)
  );

  // lookup control
  smmu_lookup #(
    .NUM_WALKERS(NUM_WALKERS)
  ) u_lookup (
    .clk(aclk),
    .rst_n(rst_n),
    .ar_accepted(ar_accepted),
    .ar_waiting(ar_waiting),
    .ar_ready_next(ar_ready_next),
    .ar_held(ar_held),
    .ar_head_valid(ar_head_valid),
    .ar_head(ar_head),
    .ar_head_pop(ar_head_pop),
    .ar_stream(ar_stream),
    .ar_context(ar_context),
    .ar_matched(ar_matched),
    .aw_accepted(aw_accepted),
    .aw_waiting(aw_waiting),
    .aw_ready_next(aw_ready_next),
    .aw_held(aw_held),
    .aw_present_valid(aw_present_valid),
    .aw_present(aw_present),
    .aw_present_pop(aw_present_pop),
    .aw_resolve_pop(aw_resolve_pop),
    .aw_rewind(aw_rewind),
    .aw_context(aw_context),
    .aw_matched(aw_matched),
    .gate_push(gate_push),
    .gate_forward(gate_forward),
    .gate_room(gate_room),
    .write_answer_start(write_answer_start),
    .write_answer_id(write_answer_id),
    .write_answer_done(write_answer_done),
    .emit_push(emit_push),
    .emit_id(emit_id),
    .emit_len(emit_len),
    .emit_room(emit_room),
    .emit_live(emit_live),
    .emit_ids(emit_ids),
    .unmatched_push(unmatched_push),
    .unmatched_entry(unmatched_entry),
    .unmatched_ticket(unmatched_ticket),
    .unmatched_pass(unmatched_pass),
    .unmatched_room(unmatched_room),
    .unmatched_valid(unmatched_valid),
    .unmatched_head(unmatched_head),
    .unmatched_head_ticket(unmatched_head_ticket),
    .unmatched_head_pass(unmatched_head_pass),
    .unmatched_pop(unmatched_pop),
    .response_event(response_event),
    .issue_ar_valid(issue_ar_valid),
    .issue_ar(issue_ar),
    .issue_aw_valid(issue_aw_valid),
    .issue_aw(issue_aw),
    .ar_credit_ok(ar_credit_ok),
    .aw_credit_ok(aw_credit_ok),
    .read_total(read_total),
    .read_counting(read_counting),
    .write_total(write_total),
    .read_idle(read_idle),
    .tlb_access(tlb_access),
    .tlb_write_way(tlb_write_way),
    .tlb_set(tlb_set),
    .tlb_write_entry(tlb_write_entry),
    .tlb_compare_valid(tlb_compare_valid),
    .tlb_compare_vmid(tlb_compare_vmid),
    .tlb_compare_tag(tlb_compare_tag),
    .tlb_compare_write(tlb_compare_write),
    .tlb_compare_instruction(tlb_compare_instruction),
    .tlb_sweep_valid(tlb_sweep_valid),
    .tlb_kill_kind(tlb_kill_kind),
    .tlb_kill_vmid(tlb_kill_vmid),
    .tlb_kill_tag(tlb_kill_tag),
    .tlb_hit(tlb_hit),
    .tlb_translation(tlb_translation),
    .tlb_permitted(tlb_permitted),
    .tlb_kill(tlb_kill),
    .table_enable(table_enable),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .vtcr_word(vtcr_word),
    .base_word(base_word),
    .fault_word(fault_word),
    .queue_write(queue_write),
    .queue_write_context(queue_write_context),
    .queue_write_slot(queue_write_slot),
    .queue_write_entry(queue_write_entry),
    .stream_start(stream_start),
    .stream_context(stream_context),
    .stream_pointer(stream_pointer),
    .stream_stop(stream_stop),
    .stream_tail(stream_tail),
    .stream_active(stream_active),
    .stream_context_q(stream_context_q),
    .replay_valid(replay_valid),
    .replay_entry(replay_entry),
    .replay_pointer(replay_pointer),
    .replay_take(replay_take),
    .walk_start_valid(walk_start_valid),
    .walk_start(walk_start),
    .walker_busy(walker_busy),
    .walk_done_valid(walk_done_valid),
    .walk_done(walk_done),
    .walk_done_ready(walk_done_ready),
    .table_req_valid(table_req_valid),
    .table_req_ready(table_req_ready),
    .table_req_write(table_req_write),
    .table_req_context(table_req_context),
    .table_req_word(table_req_word),
    .table_req_wdata(table_req_wdata),
    .table_rsp_valid(table_rsp_valid),
    .table_rsp_rdata(table_rsp_rdata),
    .context_mode(context_mode),
    .context_stall(context_stall),
    .cmd_valid(cmd_valid),
    .cmd_terminate(cmd_terminate),
    .cmd_context(cmd_context),
    .context_stalled(context_stalled),
    .fault_event_valid(fault_event_valid),
    .fault_event_context(fault_event_context),
    .unmatched_bypass(unmatched_bypass),
    .global_fault_valid(global_fault_valid),
    .global_fault_write(global_fault_write),
    .global_fault_id(global_fault_id),
    .global_fault_stream(global_fault_stream),
    .global_fault_addr(global_fault_addr),
    .inval_start(inval_start),
    .inval_kind(inval_kind),
    .inval_vmid(inval_vmid),
    .inval_ipa_page(inval_ipa_page),
    .tlb_sweep_busy(tlb_sweep_busy),
    .lookup_init_busy(lookup_init_busy)
  );

  // TLB
  smmu_tlb u_tlb (
    .clk(aclk),
    .access_valid(tlb_access),
    .write_way(tlb_write_way),
    .set(tlb_set),
    .write_entry(tlb_write_entry),
    .compare_valid(tlb_compare_valid),
    .compare_vmid(tlb_compare_vmid),
    .compare_tag(tlb_compare_tag),
    .compare_write(tlb_compare_write),
    .compare_instruction(tlb_compare_instruction),
    .sweep_valid(tlb_sweep_valid),
    .sweep_busy(tlb_sweep_busy),
    .inval_kind(tlb_kill_kind),
    .inval_vmid(tlb_kill_vmid),
    .inval_tag(tlb_kill_tag),
    .hit(tlb_hit),
    .translation(tlb_translation),
    .permitted(tlb_permitted),
    .kill(tlb_kill)
  );

  // context table
  smmu_context_table u_context_table (
    .clk(aclk),
    .enable(table_enable),
    .write(table_write),
    .address(table_address),
    .write_data(table_write_data),
    .vtcr_word(vtcr_word),
    .base_word(base_word),
    .fault_word(fault_word)
  );

  // stall queues
  smmu_stall_queue u_stall_queue (
    .clk(aclk),
    .rst_n(rst_n),
    .write_valid(queue_write),
    .write_context(queue_write_context),
    .write_slot(queue_write_slot),
    .write_entry(queue_write_entry),
    .stream_start(stream_start),
    .stream_context(stream_context),
    .stream_pointer(stream_pointer),
    .stream_stop(stream_stop),
    .stream_tail(stream_tail),
    .stream_active(stream_active),
    .stream_context_q(stream_context_q),
    .replay_valid(replay_valid),
    .replay_entry(replay_entry),
    .replay_pointer(replay_pointer),
    .replay_take(replay_take)
  );

  // downstream port
  smmu_master_port u_master_port (
    .clk(aclk),
    .rst_n(rst_n),
    .init_busy(init_busy),
    .issue_ar_valid(issue_ar_valid),
    .issue_ar(issue_ar),
    .issue_aw_valid(issue_aw_valid),
    .issue_aw(issue_aw),
    .ar_credit_ok(ar_credit_ok),
    .aw_credit_ok(aw_credit_ok),
    .read_total(read_total),
    .read_counting(read_counting),
    .write_total(write_total),
    .w_valid(w_out_valid),
    .w_data(w_out_data),
    .w_strb(w_out_strb),
    .w_last(w_out_last),
    .w_ready(w_out_ready),
    .r_valid(r_in_valid),
    .r_id(r_in_id),
    .r_data(r_in_data),
    .r_resp(r_in_resp),
    .r_last(r_in_last),
    .r_ready(r_in_ready),
    .b_valid(b_in_valid),
    .b_id(b_in_id),
    .b_resp(b_in_resp),
    .b_ready(b_in_ready),
    .read_idle(read_idle),
    .write_idle(write_idle),
    .drain_start(drain_start),
    .drain_busy(drain_busy),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awlock(m_axi_awlock),
    .m_axi_awcache(m_axi_awcache),
    .m_axi_awprot(m_axi_awprot),
    .m_axi_awqos(m_axi_awqos),
    .m_axi_awuser(m_axi_awuser),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arlock(m_axi_arlock),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_arqos(m_axi_arqos),
    .m_axi_aruser(m_axi_aruser),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast)
  );

  // walk engines
  for (genvar i = 0; i < NUM_WALKERS; i++) begin : g_walker
    smmu_walker u_walker (
      .clk(aclk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .start_valid(walk_start_valid[i]),
      .start(walk_start),
      .busy(walker_busy[i]),
      .done_valid(walk_done_valid[i]),
      .done(walk_done[i]),
      .done_ready(walk_done_ready[i]),
      .inval_start(inval_start),
      .inval_kind(inval_kind),
      .inval_vmid(inval_vmid),
      .inval_ipa_page(inval_ipa_page),
      .tlb_sweep_busy(tlb_sweep_busy),
      .walk_cache_sweep_busy(walk_cache_sweep_busy),
      .marked(walk_marked[i]),
      .cache_request_valid(cache_request_valid[i]),
      .cache_request_fill(cache_request_fill[i]),
      .cache_request_level(cache_request_level[i]),
      .cache_request_vmid(cache_request_vmid[i]),
      .cache_request_prefix(cache_request_prefix[i]),
      .cache_request_table(cache_request_table[i]),
      .cache_request_ready(cache_request_ready[i]),
      .cache_response_valid(cache_response_valid[i]),
      .cache_response_hit(cache_response_hit),
      .cache_response_table(cache_response_table),
      .read_request_valid(read_request_valid[i]),
      .read_request_address(read_request_address[i]),
      .read_request_ready(read_request_ready[i]),
      .read_response_valid(read_response_valid[i]),
      .read_response_error(read_response_error),
      .read_response_data(read_response_data)
    );
  end

  // walk cache
  smmu_walk_cache #(
    .NUM_WALKERS(NUM_WALKERS)
  ) u_walk_cache (
    .clk(aclk),
    .rst_n(rst_n),
    .request_valid(cache_request_valid),
    .request_fill(cache_request_fill),
    .request_level(cache_request_level),
    .request_vmid(cache_request_vmid),
    .request_prefix(cache_request_prefix),
    .request_table(cache_request_table),
    .request_ready(cache_request_ready),
    .response_valid(cache_response_valid),
    .response_hit(cache_response_hit),
    .response_table(cache_response_table),
    .inval_start(inval_start),
    .inval_kind(inval_kind),
    .inval_vmid(inval_vmid),
    .inval_ipa_page(inval_ipa_page),
    .walk_cache_sweep_busy(walk_cache_sweep_busy),
    .walk_cache_init_busy(walk_cache_init_busy)
  );

  // walk master
  smmu_walk_master #(
    .NUM_WALKERS(NUM_WALKERS)
  ) u_walk_master (
    .clk(aclk),
    .rst_n(rst_n),
    .request_valid(read_request_valid),
    .request_address(read_request_address),
    .request_ready(read_request_ready),
    .response_valid(read_response_valid),
    .response_error(read_response_error),
    .response_data(read_response_data),
    .ptw_cache(ptw_cache),
    .ptw_prot(ptw_prot),
    .ptw_axi_arvalid(ptw_axi_arvalid),
    .ptw_axi_arready(ptw_axi_arready),
    .ptw_axi_arid(ptw_axi_arid),
    .ptw_axi_araddr(ptw_axi_araddr),
    .ptw_axi_arcache(ptw_axi_arcache),
    .ptw_axi_arprot(ptw_axi_arprot),
    .ptw_axi_rvalid(ptw_axi_rvalid),
    .ptw_axi_rready(ptw_axi_rready),
    .ptw_axi_rid(ptw_axi_rid),
    .ptw_axi_rdata(ptw_axi_rdata),
    .ptw_axi_rresp(ptw_axi_rresp)
  );

  // APB bridge, pclk half
  smmu_apb u_apb (
    .pclk(pclk),
    .prst_n(prst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .bridge_req(bridge_req),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_strb(bridge_strb),
    .bridge_ack(bridge_ack),
    .bridge_busy(bridge_busy),
    .bridge_rdata(bridge_rdata),
    .bridge_error(bridge_error)
  );

  // registers, aclk half
  smmu_regs #(
    .NUM_WALKERS(NUM_WALKERS)
  ) u_regs (
    .clk(aclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bridge_req(bridge_req),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_strb(bridge_strb),
    .bridge_ack(bridge_ack),
    .bridge_busy(bridge_busy),
    .bridge_rdata(bridge_rdata),
    .bridge_error(bridge_error),
    .lookup_init_busy(lookup_init_busy),
    .walk_cache_init_busy(walk_cache_init_busy),
    .table_req_valid(table_req_valid),
    .table_req_ready(table_req_ready),
    .table_req_write(table_req_write),
    .table_req_context(table_req_context),
    .table_req_word(table_req_word),
    .table_req_wdata(table_req_wdata),
    .table_rsp_valid(table_rsp_valid),
    .table_rsp_rdata(table_rsp_rdata),
    .context_mode(context_mode),
    .context_stall(context_stall),
    .cmd_valid(cmd_valid),
    .cmd_terminate(cmd_terminate),
    .cmd_context(cmd_context),
    .context_stalled(context_stalled),
    .fault_event_valid(fault_event_valid),
    .fault_event_context(fault_event_context),
    .unmatched_bypass(unmatched_bypass),
    .global_fault_valid(global_fault_valid),
    .global_fault_write(global_fault_write),
    .global_fault_id(global_fault_id),
    .global_fault_stream(global_fault_stream),
    .global_fault_addr(global_fault_addr),
    .inval_start(inval_start),
    .inval_kind(inval_kind),
    .inval_vmid(inval_vmid),
    .inval_ipa_page(inval_ipa_page),
    .tlb_sweep_busy(tlb_sweep_busy),
    .walk_cache_sweep_busy(walk_cache_sweep_busy),
    .walk_marked(walk_marked),
    .drain_start(drain_start),
    .drain_busy(drain_busy),
    .ptw_cache(ptw_cache),
    .ptw_prot(ptw_prot),
    .irq_context(irq_context),
    .irq_global(irq_global),
    .smr_write_valid(smr_write_valid),
    .smr_write_index(smr_write_index),
    .smr_write_mask_word(smr_write_mask_word),
    .smr_write_data(smr_write_data),
    .smr_read_index(smr_read_index),
    .smr_read_mask_word(smr_read_mask_word),
    .smr_read_data(smr_read_data)
  );

endmodule
