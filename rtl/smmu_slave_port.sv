module smmu_slave_port
  import smmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init_busy,

  // upstream write address
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [ID_W-1:0] s_axi_awid,
  input  logic [ADDR_W-1:0] s_axi_awaddr,
  input  logic [7:0] s_axi_awlen,
  input  logic [2:0] s_axi_awsize,
  input  logic [1:0] s_axi_awburst,
  input  logic s_axi_awlock,
  input  logic [3:0] s_axi_awcache,
  input  logic [2:0] s_axi_awprot,
  input  logic [3:0] s_axi_awqos,
  input  logic [SID_W-1:0] s_axi_awuser,

  // upstream write data
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [DATA_W-1:0] s_axi_wdata,
  input  logic [STRB_W-1:0] s_axi_wstrb,
  input  logic s_axi_wlast,

  // upstream write response
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [ID_W-1:0] s_axi_bid,
  output logic [1:0] s_axi_bresp,

  // upstream read address
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [ID_W-1:0] s_axi_arid,
  input  logic [ADDR_W-1:0] s_axi_araddr,
  input  logic [7:0] s_axi_arlen,
  input  logic [2:0] s_axi_arsize,
  input  logic [1:0] s_axi_arburst,
  input  logic s_axi_arlock,
  input  logic [3:0] s_axi_arcache,
  input  logic [2:0] s_axi_arprot,
  input  logic [3:0] s_axi_arqos,
  input  logic [SID_W-1:0] s_axi_aruser,

  // upstream read data
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [ID_W-1:0] s_axi_rid,
  output logic [DATA_W-1:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rlast,

  // read addresses toward stage M
  output logic ar_accepted,
  output logic ar_waiting,
  input  logic ar_ready_next,
  output logic [1:0] ar_held,
  output logic ar_head_valid,
  output axi_addr_t ar_head,
  input  logic ar_head_pop,

  // write address buffer
  output logic aw_accepted,
  output logic aw_waiting,
  input  logic aw_ready_next,
  output logic [3:0] aw_held,
  output logic aw_present_valid,
  output axi_addr_t aw_present,
  output logic [SID_W-1:0] aw_present_stream,
  input  logic aw_present_pop,
  input  logic aw_resolve_pop,
  input  logic aw_rewind,

  // write data gate
  input  logic gate_push,
  input  logic gate_forward,
  output logic gate_room,
  output logic w_out_valid,
  output logic [DATA_W-1:0] w_out_data,
  output logic [STRB_W-1:0] w_out_strb,
  output logic w_out_last,
  input  logic w_out_ready,

  // local write answer of the held write
  input  logic write_answer_start,
  input  logic [ID_W-1:0] write_answer_id,
  input  logic write_idle,
  output logic write_answer_done,

  // local read answers, ready to send
  input  logic emit_push,
  input  logic [ID_W-1:0] emit_id,
  input  logic [7:0] emit_len,
  output logic emit_room,
  output logic [3:0] emit_live,
  output logic [3:0][ID_W-1:0] emit_ids,

  // ticketed answer queue for reads without a context
  input  logic unmatched_push,
  input  axi_addr_t unmatched_entry,
  input  logic [TICKET_W-1:0] unmatched_ticket,
  input  logic unmatched_pass,
  output logic unmatched_room,
  output logic unmatched_valid,
  output axi_addr_t unmatched_head,
  output logic [TICKET_W-1:0] unmatched_head_ticket,
  output logic unmatched_head_pass,
  input  logic unmatched_pop,

  // responses from the downstream port
  input  logic r_in_valid,
  input  logic [ID_W-1:0] r_in_id,
  input  logic [DATA_W-1:0] r_in_data,
  input  logic [1:0] r_in_resp,
  input  logic r_in_last,
  output logic r_in_ready,
  input  logic b_in_valid,
  input  logic [ID_W-1:0] b_in_id,
  input  logic [1:0] b_in_resp,
  output logic b_in_ready,

  // any response or answer passed upstream
  output logic response_event
);

  // read address slice
  axi_addr_t [1:0] ar_entry_q;
  logic [1:0] ar_count_q;
  logic ar_read_q;
  logic ar_write_q;
  logic ar_ready_q;
  logic [1:0] ar_count_next;
  logic ar_pop;

  assign ar_accepted = s_axi_arvalid & ar_ready_q;
  assign ar_waiting = s_axi_arvalid & !ar_ready_q;
  assign ar_pop = ar_head_pop & ar_head_valid;
  assign ar_count_next = ar_count_q + {1'b0, ar_accepted} - {1'b0, ar_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_count_q <= '0;
      ar_read_q <= 1'b0;
      ar_write_q <= 1'b0;
      ar_ready_q <= 1'b0;
    end else begin
      ar_count_q <= ar_count_next;
      ar_ready_q <= ar_ready_next & (ar_count_next < 2'd2) & !init_busy;
      if (ar_accepted) begin
        ar_write_q <= !ar_write_q;
      end
      if (ar_pop) begin
        ar_read_q <= !ar_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_accepted) begin
      ar_entry_q[ar_write_q] <= {s_axi_araddr, s_axi_arid, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_arlock, s_axi_arcache, s_axi_arprot, s_axi_arqos, s_axi_aruser};
    end
  end

  assign s_axi_arready = ar_ready_q & rst_n;
  assign ar_held = ar_count_q;
  assign ar_head_valid = ar_count_q != 2'd0;
  assign ar_head = ar_entry_q[ar_read_q];

  // a write stays in the buffer until S3 issues it or takes it as the held
  // write, and writes squashed behind a held write are presented again.
  axi_addr_t [7:0] aw_entry_q;
  logic [3:0] aw_head_q;
  logic [3:0] aw_present_q;
  logic [3:0] aw_tail_q;
  logic aw_ready_q;
  logic [3:0] aw_head_next;
  logic [3:0] aw_present_next;
  logic [3:0] aw_tail_next;
  logic [3:0] aw_total_next;
  logic [3:0] aw_waiting_next;

  assign aw_accepted = s_axi_awvalid & aw_ready_q;
  assign aw_waiting = s_axi_awvalid & !aw_ready_q;
  assign aw_head_next = aw_head_q + {3'd0, aw_resolve_pop};
  assign aw_tail_next = aw_tail_q + {3'd0, aw_accepted};

  always_comb begin
    if (aw_rewind) begin
      aw_present_next = aw_head_next;
    end else begin
      aw_present_next = aw_present_q + {3'd0, aw_present_pop & aw_present_valid};
    end
  end

  assign aw_total_next = aw_tail_next - aw_head_next;
  assign aw_waiting_next = aw_tail_next - aw_present_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_head_q <= '0;
      aw_present_q <= '0;
      aw_tail_q <= '0;
      aw_ready_q <= 1'b0;
    end else begin
      aw_head_q <= aw_head_next;
      aw_present_q <= aw_present_next;
      aw_tail_q <= aw_tail_next;
      aw_ready_q <= aw_ready_next & (aw_total_next < 4'd8) & (aw_waiting_next < 4'd2) & !init_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_accepted) begin
      aw_entry_q[aw_tail_q[2:0]] <= {s_axi_awaddr, s_axi_awid, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awlock, s_axi_awcache, s_axi_awprot, s_axi_awqos, s_axi_awuser};
    end
  end

  assign s_axi_awready = aw_ready_q & rst_n;
  assign aw_held = aw_tail_q - aw_head_q;
  assign aw_present_valid = aw_present_q != aw_tail_q;
  assign aw_present = aw_entry_q[aw_present_q[2:0]];

  // the stream of the next entry to present is kept in flip-flops, so the
  // match in stage M starts from a register rather than from the buffer mux.
  logic [SID_W-1:0] present_stream_q;
  logic [3:0][SID_W-1:0] stream_candidate;
  logic [3:0][3:0] candidate_index;

  assign candidate_index[0] = aw_present_q;
  assign candidate_index[1] = aw_present_q + 4'd1;
  assign candidate_index[2] = aw_head_q;
  assign candidate_index[3] = aw_head_q + 4'd1;

  for (genvar k = 0; k < 4; k++) begin : g_candidate
    axi_addr_t candidate_entry;

    assign candidate_entry = aw_entry_q[candidate_index[k][2:0]];
    assign stream_candidate[k] = (aw_accepted & (candidate_index[k] == aw_tail_q)) ? s_axi_awuser : candidate_entry.stream;
  end

  always_ff @(posedge clk) begin
    if (aw_rewind) begin
      present_stream_q <= aw_resolve_pop ? stream_candidate[3] : stream_candidate[2];
    end else begin
      present_stream_q <= (aw_present_pop & aw_present_valid) ? stream_candidate[1] : stream_candidate[0];
    end
  end

  assign aw_present_stream = present_stream_q;

  // write data slice
  logic [1:0][DATA_W+STRB_W:0] w_entry_q;
  logic [1:0] w_count_q;
  logic w_read_q;
  logic w_write_q;
  logic w_ready_q;
  logic [1:0] w_count_next;
  logic w_accepted;
  logic w_head_valid;
  logic [DATA_W+STRB_W:0] w_head;
  logic w_pop;

  assign w_accepted = s_axi_wvalid & w_ready_q;
  assign w_count_next = w_count_q + {1'b0, w_accepted} - {1'b0, w_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_count_q <= '0;
      w_read_q <= 1'b0;
      w_write_q <= 1'b0;
      w_ready_q <= 1'b0;
    end else begin
      w_count_q <= w_count_next;
      w_ready_q <= (w_count_next < 2'd2) & !init_busy;
      if (w_accepted) begin
        w_write_q <= !w_write_q;
      end
      if (w_pop) begin
        w_read_q <= !w_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_accepted) begin
      w_entry_q[w_write_q] <= {s_axi_wlast, s_axi_wstrb, s_axi_wdata};
    end
  end

  assign s_axi_wready = w_ready_q & rst_n;
  assign w_head_valid = w_count_q != 2'd0;
  assign w_head = w_entry_q[w_read_q];

  // write data gate
  logic [7:0] gate_forward_q;
  logic [3:0] gate_read_q;
  logic [3:0] gate_write_q;
  logic [3:0] gate_count_next;
  logic gate_valid;
  logic gate_head_forward;
  logic gate_pop;
  logic drop_done;

  assign gate_valid = gate_read_q != gate_write_q;
  assign gate_head_forward = gate_forward_q[gate_read_q[2:0]];
  assign w_out_valid = w_head_valid & gate_valid & gate_head_forward;
  assign w_out_data = w_head[DATA_W-1:0];
  assign w_out_strb = w_head[DATA_W+STRB_W-1:DATA_W];
  assign w_out_last = w_head[DATA_W+STRB_W];
  assign w_pop = w_head_valid & gate_valid & (gate_head_forward ? w_out_ready : 1'b1);
  assign gate_pop = w_pop & w_head[DATA_W+STRB_W];
  assign drop_done = gate_pop & !gate_head_forward;
  assign gate_count_next = (gate_write_q + {3'd0, gate_push}) - (gate_read_q + {3'd0, gate_pop});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_read_q <= '0;
      gate_write_q <= '0;
      gate_room <= 1'b0;
    end else begin
      gate_read_q <= gate_read_q + {3'd0, gate_pop};
      gate_write_q <= gate_write_q + {3'd0, gate_push};
      gate_room <= gate_count_next <= 4'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (gate_push) begin
      gate_forward_q[gate_write_q[2:0]] <= gate_forward;
    end
  end

  // the held write is answered after its last data beat is dropped and every
  // older write has had its response.
  logic answer_active_q;
  logic answer_dropped_q;
  logic [ID_W-1:0] answer_id_q;
  logic local_b_valid_q;
  logic [ID_W-1:0] local_b_id_q;
  logic answer_send;
  logic local_b_take;

  assign answer_send = answer_active_q & (answer_dropped_q | drop_done) & write_idle & !local_b_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_active_q <= 1'b0;
      answer_dropped_q <= 1'b0;
      local_b_valid_q <= 1'b0;
      write_answer_done <= 1'b0;
    end else begin
      write_answer_done <= answer_send;
      if (write_answer_start) begin
        answer_active_q <= 1'b1;
        answer_dropped_q <= 1'b0;
      end else if (answer_send) begin
        answer_active_q <= 1'b0;
      end else if (drop_done) begin
        answer_dropped_q <= 1'b1;
      end
      if (answer_send) begin
        local_b_valid_q <= 1'b1;
      end else if (local_b_take) begin
        local_b_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_answer_start) begin
      answer_id_q <= write_answer_id;
    end
    if (answer_send) begin
      local_b_id_q <= answer_id_q;
    end
  end

  // write response return, local answer first
  logic b_main_valid_q;
  logic b_skid_valid_q;
  logic [ID_W+1:0] b_main_q;
  logic [ID_W+1:0] b_skid_q;
  logic b_room;
  logic b_push;
  logic b_out_pop;
  logic [ID_W+1:0] b_push_data;

  assign b_room = !b_skid_valid_q;
  assign local_b_take = b_room & local_b_valid_q;
  assign b_in_ready = b_room & !local_b_valid_q;
  assign b_push = local_b_take | (b_in_valid & b_in_ready);
  assign b_push_data = local_b_valid_q ? {RESP_SLVERR, local_b_id_q} : {b_in_resp, b_in_id};
  assign b_out_pop = b_main_valid_q & s_axi_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_main_valid_q <= 1'b0;
      b_skid_valid_q <= 1'b0;
    end else begin
      if (!b_main_valid_q | b_out_pop) begin
        b_main_valid_q <= b_skid_valid_q | b_push;
        b_skid_valid_q <= 1'b0;
      end else if (b_push) begin
        b_skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!b_main_valid_q | b_out_pop) begin
      b_main_q <= b_skid_valid_q ? b_skid_q : b_push_data;
    end
    if (b_push & !b_skid_valid_q) begin
      b_skid_q <= b_push_data;
    end
  end

  assign s_axi_bvalid = b_main_valid_q;
  assign s_axi_bid = b_main_q[ID_W-1:0];
  assign s_axi_bresp = b_main_q[ID_W+1:ID_W];

  // local read answers ready to send
  logic [3:0][ID_W+7:0] emit_entry_q;
  logic [2:0] emit_count_q;
  logic [1:0] emit_read_q;
  logic [1:0] emit_write_q;
  logic emit_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_count_q <= '0;
      emit_read_q <= '0;
      emit_write_q <= '0;
    end else begin
      emit_count_q <= emit_count_q + {2'd0, emit_push} - {2'd0, emit_pop};
      if (emit_push) begin
        emit_write_q <= emit_write_q + 2'd1;
      end
      if (emit_pop) begin
        emit_read_q <= emit_read_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_push) begin
      emit_entry_q[emit_write_q] <= {emit_len, emit_id};
    end
  end

  assign emit_room = emit_count_q != 3'd4;

  // answers not yet in R, for the order of their IDs
  for (genvar k = 0; k < 4; k++) begin : g_emit_live
    logic [1:0] emit_age;

    assign emit_age = 2'(k) - emit_read_q;
    assign emit_live[k] = {1'b0, emit_age} < emit_count_q;
    assign emit_ids[k] = emit_entry_q[k][ID_W-1:0];
  end

  // read data return
  logic r_main_valid_q;
  logic r_skid_valid_q;
  logic [ID_W+DATA_W+2:0] r_main_q;
  logic [ID_W+DATA_W+2:0] r_skid_q;
  logic r_room;
  logic r_push;
  logic r_out_pop;
  logic [ID_W+DATA_W+2:0] r_push_data;
  logic downstream_burst_q;
  logic local_burst_q;
  logic [7:0] local_beat_q;
  logic use_local;
  logic local_last;
  logic local_take;
  logic downstream_take;
  logic [ID_W+7:0] emit_head;
  logic [ID_W-1:0] emit_head_id;
  logic [7:0] emit_head_len;

  assign emit_head = emit_entry_q[emit_read_q];
  assign emit_head_id = emit_head[ID_W-1:0];
  assign emit_head_len = emit_head[ID_W+7:ID_W];
  assign r_room = !r_skid_valid_q;
  assign use_local = local_burst_q | (!downstream_burst_q & (emit_count_q != 3'd0));
  assign local_last = local_beat_q == emit_head_len;
  assign local_take = r_room & use_local;
  assign r_in_ready = r_room & !use_local;
  assign downstream_take = r_in_valid & r_in_ready;
  assign r_push = local_take | downstream_take;
  assign emit_pop = local_take & local_last;
  assign r_push_data = use_local ? {local_last, RESP_SLVERR, emit_head_id, {DATA_W{1'b0}}} : {r_in_last, r_in_resp, r_in_id, r_in_data};
  assign r_out_pop = r_main_valid_q & s_axi_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      downstream_burst_q <= 1'b0;
      local_burst_q <= 1'b0;
      local_beat_q <= '0;
    end else begin
      if (downstream_take) begin
        downstream_burst_q <= !r_in_last;
      end
      if (local_take) begin
        local_burst_q <= !local_last;
        local_beat_q <= local_last ? 8'd0 : local_beat_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_main_valid_q <= 1'b0;
      r_skid_valid_q <= 1'b0;
    end else begin
      if (!r_main_valid_q | r_out_pop) begin
        r_main_valid_q <= r_skid_valid_q | r_push;
        r_skid_valid_q <= 1'b0;
      end else if (r_push) begin
        r_skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!r_main_valid_q | r_out_pop) begin
      r_main_q <= r_skid_valid_q ? r_skid_q : r_push_data;
    end
    if (r_push & !r_skid_valid_q) begin
      r_skid_q <= r_push_data;
    end
  end

  assign s_axi_rvalid = r_main_valid_q;
  assign s_axi_rdata = r_main_q[DATA_W-1:0];
  assign s_axi_rid = r_main_q[DATA_W+ID_W-1:DATA_W];
  assign s_axi_rresp = r_main_q[DATA_W+ID_W+1:DATA_W+ID_W];
  // last held low while idle, so it is never unknown after reset
  assign s_axi_rlast = r_main_q[DATA_W+ID_W+2] & r_main_valid_q;

  // ticketed queue of reads without a context
  axi_addr_t [3:0] unmatched_entry_q;
  logic [3:0][TICKET_W-1:0] unmatched_ticket_q;
  logic [3:0] unmatched_pass_q;
  logic [2:0] unmatched_count_q;
  logic [1:0] unmatched_read_q;
  logic [1:0] unmatched_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unmatched_count_q <= '0;
      unmatched_read_q <= '0;
      unmatched_write_q <= '0;
    end else begin
      unmatched_count_q <= unmatched_count_q + {2'd0, unmatched_push} - {2'd0, unmatched_pop};
      if (unmatched_push) begin
        unmatched_write_q <= unmatched_write_q + 2'd1;
      end
      if (unmatched_pop) begin
        unmatched_read_q <= unmatched_read_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unmatched_push) begin
      unmatched_entry_q[unmatched_write_q] <= unmatched_entry;
      unmatched_ticket_q[unmatched_write_q] <= unmatched_ticket;
      unmatched_pass_q[unmatched_write_q] <= unmatched_pass;
    end
  end

  assign unmatched_room = unmatched_count_q <= 3'd1;
  assign unmatched_valid = unmatched_count_q != 3'd0;
  assign unmatched_head = unmatched_entry_q[unmatched_read_q];
  assign unmatched_head_ticket = unmatched_ticket_q[unmatched_read_q];
  assign unmatched_head_pass = unmatched_pass_q[unmatched_read_q];

  assign response_event = (r_push & r_push_data[ID_W+DATA_W+2]) | b_push;

endmodule
