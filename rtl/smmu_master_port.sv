module smmu_master_port
  import smmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init_busy,

  // issue from S3
  input  logic issue_ar_valid,
  input  axi_addr_t issue_ar,
  input  logic issue_aw_valid,
  input  axi_addr_t issue_aw,
  output logic ar_credit_ok,
  output logic aw_credit_ok,
  output logic [5:0] read_total,
  output logic read_counting,
  output logic [5:0] write_total,

  // write data from the gate
  input  logic w_valid,
  input  logic [DATA_W-1:0] w_data,
  input  logic [STRB_W-1:0] w_strb,
  input  logic w_last,
  output logic w_ready,

  // responses toward the upstream port
  output logic r_valid,
  output logic [ID_W-1:0] r_id,
  output logic [DATA_W-1:0] r_data,
  output logic [1:0] r_resp,
  output logic r_last,
  input  logic r_ready,
  output logic b_valid,
  output logic [ID_W-1:0] b_id,
  output logic [1:0] b_resp,
  input  logic b_ready,

  // per-ID outstanding
  output logic [NUM_IDS-1:0] read_idle,
  output logic write_idle,

  // sync drain
  input  logic drain_start,
  output logic drain_busy,

  // downstream write address
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [ID_W-1:0] m_axi_awid,
  output logic [ADDR_W-1:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_awlock,
  output logic [3:0] m_axi_awcache,
  output logic [2:0] m_axi_awprot,
  output logic [3:0] m_axi_awqos,
  output logic [SID_W-1:0] m_axi_awuser,

  // downstream write data
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [DATA_W-1:0] m_axi_wdata,
  output logic [STRB_W-1:0] m_axi_wstrb,
  output logic m_axi_wlast,

  // downstream write response
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [ID_W-1:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,

  // downstream read address
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [ID_W-1:0] m_axi_arid,
  output logic [ADDR_W-1:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic m_axi_arlock,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  output logic [3:0] m_axi_arqos,
  output logic [SID_W-1:0] m_axi_aruser,

  // downstream read data
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [ID_W-1:0] m_axi_rid,
  input  logic [DATA_W-1:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast
);

  // issue registers, each with a four-entry queue behind it
  logic ar_out_valid;
  axi_addr_t ar_out;
  logic ar_pop;
  logic ar_load;
  logic ar_queue_empty;
  logic aw_out_valid;
  axi_addr_t aw_out;
  logic aw_pop;
  logic aw_load;
  logic aw_queue_empty;

  smmu_issue_queue u_ar_queue (
    .clk(clk),
    .rst_n(rst_n),
    .issue_valid(issue_ar_valid),
    .issue(issue_ar),
    .out_valid(ar_out_valid),
    .out(ar_out),
    .out_ready(m_axi_arready),
    .pop(ar_pop),
    .load(ar_load),
    .empty(ar_queue_empty)
  );

  smmu_issue_queue u_aw_queue (
    .clk(clk),
    .rst_n(rst_n),
    .issue_valid(issue_aw_valid),
    .issue(issue_aw),
    .out_valid(aw_out_valid),
    .out(aw_out),
    .out_ready(m_axi_awready),
    .pop(aw_pop),
    .load(aw_load),
    .empty(aw_queue_empty)
  );

  assign m_axi_arvalid = ar_out_valid;
  assign m_axi_arid = ar_out.id;
  assign m_axi_araddr = ar_out.addr;
  assign m_axi_arlen = ar_out.len;
  assign m_axi_arsize = ar_out.size;
  assign m_axi_arburst = ar_out.burst;
  assign m_axi_arlock = ar_out.lock;
  assign m_axi_arcache = ar_out.cache;
  assign m_axi_arprot = ar_out.prot;
  assign m_axi_arqos = ar_out.qos;
  assign m_axi_aruser = ar_out.stream;

  assign m_axi_awvalid = aw_out_valid;
  assign m_axi_awid = aw_out.id;
  assign m_axi_awaddr = aw_out.addr;
  assign m_axi_awlen = aw_out.len;
  assign m_axi_awsize = aw_out.size;
  assign m_axi_awburst = aw_out.burst;
  assign m_axi_awlock = aw_out.lock;
  assign m_axi_awcache = aw_out.cache;
  assign m_axi_awprot = aw_out.prot;
  assign m_axi_awqos = aw_out.qos;
  assign m_axi_awuser = aw_out.stream;

  // write data slice
  logic w_main_valid_q;
  logic w_skid_valid_q;
  logic [DATA_W+STRB_W:0] w_main_q;
  logic [DATA_W+STRB_W:0] w_skid_q;
  logic w_push;
  logic w_pop;

  // a write's data may go once its address is driven on AW: the count opens
  // when the address enters the issue register, not at its handshake, because
  // a slave may hold AWREADY low until it sees WVALID.
  logic [3:0] w_open_q;
  logic [3:0] w_open_next;
  logic w_open_any_q;

  assign w_ready = !w_skid_valid_q;
  assign w_push = w_valid & w_ready;
  assign w_pop = w_main_valid_q & w_open_any_q & m_axi_wready;
  assign w_open_next = w_open_q + {3'd0, aw_load} - {3'd0, w_pop & w_main_q[DATA_W+STRB_W]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_open_q <= '0;
      w_open_any_q <= 1'b0;
    end else begin
      w_open_q <= w_open_next;
      w_open_any_q <= w_open_next != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_main_valid_q <= 1'b0;
      w_skid_valid_q <= 1'b0;
    end else begin
      if (!w_main_valid_q | w_pop) begin
        w_main_valid_q <= w_skid_valid_q | w_push;
        w_skid_valid_q <= 1'b0;
      end else if (w_push) begin
        w_skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!w_main_valid_q | w_pop) begin
      w_main_q <= w_skid_valid_q ? w_skid_q : {w_last, w_strb, w_data};
    end
    if (w_push & !w_skid_valid_q) begin
      w_skid_q <= {w_last, w_strb, w_data};
    end
  end

  assign m_axi_wvalid = w_main_valid_q & w_open_any_q;
  assign m_axi_wdata = w_main_q[DATA_W-1:0];
  assign m_axi_wstrb = w_main_q[DATA_W+STRB_W-1:DATA_W];
  // last held low while idle, so it is never unknown after reset
  assign m_axi_wlast = w_main_q[DATA_W+STRB_W] & w_main_valid_q;

  // read data slice
  localparam int R_W = ID_W + DATA_W + 3;
  logic [1:0][R_W-1:0] r_entry_q;
  logic [R_W-1:0] r_head;
  logic [1:0] r_count_q;
  logic r_read_q;
  logic r_write_q;
  logic r_ready_q;
  logic r_push;
  logic r_pop;
  logic [1:0] r_count_next;

  assign r_push = m_axi_rvalid & r_ready_q;
  assign r_pop = r_valid & r_ready;
  assign r_count_next = r_count_q + {1'b0, r_push} - {1'b0, r_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_count_q <= '0;
      r_read_q <= 1'b0;
      r_write_q <= 1'b0;
      r_ready_q <= 1'b0;
    end else begin
      r_count_q <= r_count_next;
      r_ready_q <= (r_count_next < 2'd2) & !init_busy;
      if (r_push) begin
        r_write_q <= !r_write_q;
      end
      if (r_pop) begin
        r_read_q <= !r_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_push) begin
      r_entry_q[r_write_q] <= {m_axi_rlast, m_axi_rresp, m_axi_rid, m_axi_rdata};
    end
  end

  assign m_axi_rready = r_ready_q & rst_n;
  assign r_valid = r_count_q != 2'd0;
  assign r_head = r_entry_q[r_read_q];
  assign r_data = r_head[DATA_W-1:0];
  assign r_id = r_head[DATA_W+ID_W-1:DATA_W];
  assign r_resp = r_head[DATA_W+ID_W+1:DATA_W+ID_W];
  assign r_last = r_head[R_W-1];

  // write response slice
  logic [1:0][ID_W+1:0] b_entry_q;
  logic [ID_W+1:0] b_head;
  logic [1:0] b_count_q;
  logic b_read_q;
  logic b_write_q;
  logic b_ready_q;
  logic b_push;
  logic b_pop;
  logic [1:0] b_count_next;

  assign b_push = m_axi_bvalid & b_ready_q;
  assign b_pop = b_valid & b_ready;
  assign b_count_next = b_count_q + {1'b0, b_push} - {1'b0, b_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_count_q <= '0;
      b_read_q <= 1'b0;
      b_write_q <= 1'b0;
      b_ready_q <= 1'b0;
    end else begin
      b_count_q <= b_count_next;
      b_ready_q <= (b_count_next < 2'd2) & !init_busy;
      if (b_push) begin
        b_write_q <= !b_write_q;
      end
      if (b_pop) begin
        b_read_q <= !b_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_push) begin
      b_entry_q[b_write_q] <= {m_axi_bresp, m_axi_bid};
    end
  end

  assign m_axi_bready = b_ready_q & rst_n;
  assign b_valid = b_count_q != 2'd0;
  assign b_head = b_entry_q[b_read_q];
  assign b_id = b_head[ID_W-1:0];
  assign b_resp = b_head[ID_W+1:ID_W];

  // reads are counted a cycle after S3 issues them, to keep the per-ID
  // counters off the S3 decision path, and S3 covers the gap itself.
  logic counted_valid_q;
  logic [ID_W-1:0] counted_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_valid_q <= 1'b0;
    end else begin
      counted_valid_q <= issue_ar_valid;
    end
  end

  always_ff @(posedge clk) begin
    counted_id_q <= issue_ar.id;
  end

  // outstanding reads per ID, writes in total
  logic drain_active_q;
  logic [2:0] drain_delay_q;
  logic read_done;
  logic write_done;
  logic [NUM_IDS-1:0][4:0] read_count_q;
  logic [NUM_IDS-1:0][4:0] read_count_next;
  logic [5:0] read_total_q;
  logic [5:0] write_total_q;
  logic [5:0] read_total_next;
  logic [5:0] write_total_next;

  assign read_done = r_pop & r_last;
  assign write_done = b_pop;

  // both neighbours are prepared ahead of the late strobes
  for (genvar i = 0; i < NUM_IDS; i++) begin : g_count
    logic read_up;
    logic read_down;

    assign read_up = counted_valid_q & (counted_id_q == ID_W'(i));
    assign read_down = read_done & (r_id == ID_W'(i));

    always_comb begin
      case ({read_up, read_down})
        2'b10: read_count_next[i] = read_count_q[i] + 5'd1;
        2'b01: read_count_next[i] = read_count_q[i] - 5'd1;
        default: read_count_next[i] = read_count_q[i];
      endcase
    end
  end

  always_comb begin
    case ({counted_valid_q, read_done})
      2'b10: read_total_next = read_total_q + 6'd1;
      2'b01: read_total_next = read_total_q - 6'd1;
      default: read_total_next = read_total_q;
    endcase
    case ({issue_aw_valid, write_done})
      2'b10: write_total_next = write_total_q + 6'd1;
      2'b01: write_total_next = write_total_q - 6'd1;
      default: write_total_next = write_total_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count_q <= '0;
      read_total_q <= '0;
      write_total_q <= '0;
      ar_credit_ok <= 1'b0;
      aw_credit_ok <= 1'b0;
    end else begin
      read_count_q <= read_count_next;
      read_total_q <= read_total_next;
      write_total_q <= write_total_next;
      ar_credit_ok <= ar_queue_empty & !drain_start & !drain_active_q;
      aw_credit_ok <= aw_queue_empty & !drain_start & !drain_active_q;
    end
  end

  assign read_total = read_total_q;
  assign read_counting = counted_valid_q;
  assign write_total = write_total_q;

  for (genvar i = 0; i < NUM_IDS; i++) begin : g_idle
    assign read_idle[i] = read_count_q[i] == 5'd0;
  end

  // writes are answered locally only while younger writes wait, so waiting
  // for every write to finish cannot starve
  assign write_idle = write_total_q == 6'd0;

  // a sync drain stops new lookups by holding both credits low, waits four
  // cycles for the lookups already granted to leave S3 and be counted, then
  // waits until nothing issued is outstanding, so later traffic cannot extend it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active_q <= 1'b0;
      drain_delay_q <= '0;
    end else if (drain_start) begin
      drain_active_q <= 1'b1;
      drain_delay_q <= 3'd4;
    end else if (drain_delay_q != 3'd0) begin
      drain_delay_q <= drain_delay_q - 3'd1;
    end else if ((read_total_q == 6'd0) & (write_total_q == 6'd0)) begin
      drain_active_q <= 1'b0;
    end
  end

  assign drain_busy = drain_start | drain_active_q;

endmodule
