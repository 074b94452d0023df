`timescale 1ns/1ps

module rtl_cosim_tb;

  import smmu_pkg::*;

  localparam logic [15:0] REG_IDR = 16'h000;
  localparam logic [15:0] REG_GCR = 16'h004;
  localparam logic [15:0] REG_GSR = 16'h008;
  localparam logic [15:0] REG_GFSR = 16'h00c;
  localparam logic [15:0] REG_GFAR_LO = 16'h010;
  localparam logic [15:0] REG_TLBI_ADDR_LO = 16'h020;
  localparam logic [15:0] REG_TLBI_ADDR_HI = 16'h024;
  localparam logic [15:0] REG_TLBI_CMD = 16'h028;
  localparam logic [15:0] REG_SYNC = 16'h02c;
  localparam int CTX_CR = 'h00;
  localparam int CTX_VTCR = 'h04;
  localparam int CTX_TTBR_LO = 'h08;
  localparam int CTX_TTBR_HI = 'h0c;
  localparam int CTX_FSR = 'h10;
  localparam int CTX_FAR_LO = 'h14;
  localparam int CTX_FAR_HI = 'h18;
  localparam int CTX_CMD = 'h1c;
  localparam int TRANSLATED = 6;
  localparam int POOL = 40;

  // clocks
  // aclk edges fall on even picoseconds and pclk edges on odd ones, so no edge of one clock meets an edge or a
  // sample point of the other
  logic aclk = 1'b0;
  logic pclk = 1'b0;

  always #0.578 aclk = ~aclk;

  initial begin
    #3.301;
    forever #5.0 pclk = ~pclk;
  end

  // inputs, shared by both models
  logic aresetn = 1'b0;
  logic presetn = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic [5:0] s_axi_awid = '0;
  logic [47:0] s_axi_awaddr = '0;
  logic [7:0] s_axi_awlen = '0;
  logic [2:0] s_axi_awsize = '0;
  logic [1:0] s_axi_awburst = '0;
  logic s_axi_awlock = 1'b0;
  logic [3:0] s_axi_awcache = '0;
  logic [2:0] s_axi_awprot = '0;
  logic [3:0] s_axi_awqos = '0;
  logic [15:0] s_axi_awuser = '0;
  logic s_axi_wvalid = 1'b0;
  logic [127:0] s_axi_wdata = '0;
  logic [15:0] s_axi_wstrb = '0;
  logic s_axi_wlast = 1'b0;
  logic s_axi_bready = 1'b0;
  logic s_axi_arvalid = 1'b0;
  logic [5:0] s_axi_arid = '0;
  logic [47:0] s_axi_araddr = '0;
  logic [7:0] s_axi_arlen = '0;
  logic [2:0] s_axi_arsize = '0;
  logic [1:0] s_axi_arburst = '0;
  logic s_axi_arlock = 1'b0;
  logic [3:0] s_axi_arcache = '0;
  logic [2:0] s_axi_arprot = '0;
  logic [3:0] s_axi_arqos = '0;
  logic [15:0] s_axi_aruser = '0;
  logic s_axi_rready = 1'b0;
  logic m_axi_awready = 1'b0;
  logic m_axi_wready = 1'b0;
  logic m_axi_bvalid = 1'b0;
  logic [5:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;
  logic m_axi_arready = 1'b0;
  logic m_axi_rvalid = 1'b0;
  logic [5:0] m_axi_rid = '0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  logic ptw_axi_arready = 1'b0;
  logic ptw_axi_rvalid = 1'b0;
  logic [3:0] ptw_axi_rid = '0;
  logic [63:0] ptw_axi_rdata = '0;
  logic [1:0] ptw_axi_rresp = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // outputs of each model, under its prefix
`define DECLARE_OUTPUTS(side) \
  logic side``_s_axi_awready; \
  logic side``_s_axi_wready; \
  logic side``_s_axi_bvalid; \
  logic [5:0] side``_s_axi_bid; \
  logic [1:0] side``_s_axi_bresp; \
  logic side``_s_axi_arready; \
  logic side``_s_axi_rvalid; \
  logic [5:0] side``_s_axi_rid; \
  logic [127:0] side``_s_axi_rdata; \
  logic [1:0] side``_s_axi_rresp; \
  logic side``_s_axi_rlast; \
  logic side``_m_axi_awvalid; \
  logic [5:0] side``_m_axi_awid; \
  logic [47:0] side``_m_axi_awaddr; \
  logic [7:0] side``_m_axi_awlen; \
  logic [2:0] side``_m_axi_awsize; \
  logic [1:0] side``_m_axi_awburst; \
  logic side``_m_axi_awlock; \
  logic [3:0] side``_m_axi_awcache; \
  logic [2:0] side``_m_axi_awprot; \
  logic [3:0] side``_m_axi_awqos; \
  logic [15:0] side``_m_axi_awuser; \
  logic side``_m_axi_wvalid; \
  logic [127:0] side``_m_axi_wdata; \
  logic [15:0] side``_m_axi_wstrb; \
  logic side``_m_axi_wlast; \
  logic side``_m_axi_bready; \
  logic side``_m_axi_arvalid; \
  logic [5:0] side``_m_axi_arid; \
  logic [47:0] side``_m_axi_araddr; \
  logic [7:0] side``_m_axi_arlen; \
  logic [2:0] side``_m_axi_arsize; \
  logic [1:0] side``_m_axi_arburst; \
  logic side``_m_axi_arlock; \
  logic [3:0] side``_m_axi_arcache; \
  logic [2:0] side``_m_axi_arprot; \
  logic [3:0] side``_m_axi_arqos; \
  logic [15:0] side``_m_axi_aruser; \
  logic side``_m_axi_rready; \
  logic side``_ptw_axi_arvalid; \
  logic [3:0] side``_ptw_axi_arid; \
  logic [47:0] side``_ptw_axi_araddr; \
  logic [3:0] side``_ptw_axi_arcache; \
  logic [2:0] side``_ptw_axi_arprot; \
  logic side``_ptw_axi_rready; \
  logic [31:0] side``_apb_prdata; \
  logic side``_apb_pready; \
  logic side``_apb_pslverr; \
  logic [31:0] side``_irq_context; \
  logic side``_irq_global; \
  logic [15:0] side``_scan_out;

`define CONNECT_OUTPUTS(side) \
    .s_axi_awready(side``_s_axi_awready), \
    .s_axi_wready(side``_s_axi_wready), \
    .s_axi_bvalid(side``_s_axi_bvalid), \
    .s_axi_bid(side``_s_axi_bid), \
    .s_axi_bresp(side``_s_axi_bresp), \
    .s_axi_arready(side``_s_axi_arready), \
    .s_axi_rvalid(side``_s_axi_rvalid), \
    .s_axi_rid(side``_s_axi_rid), \
    .s_axi_rdata(side``_s_axi_rdata), \
    .s_axi_rresp(side``_s_axi_rresp), \
    .s_axi_rlast(side``_s_axi_rlast), \
    .m_axi_awvalid(side``_m_axi_awvalid), \
    .m_axi_awid(side``_m_axi_awid), \
    .m_axi_awaddr(side``_m_axi_awaddr), \
    .m_axi_awlen(side``_m_axi_awlen), \
    .m_axi_awsize(side``_m_axi_awsize), \
    .m_axi_awburst(side``_m_axi_awburst), \
    .m_axi_awlock(side``_m_axi_awlock), \
    .m_axi_awcache(side``_m_axi_awcache), \
    .m_axi_awprot(side``_m_axi_awprot), \
    .m_axi_awqos(side``_m_axi_awqos), \
    .m_axi_awuser(side``_m_axi_awuser), \
    .m_axi_wvalid(side``_m_axi_wvalid), \
    .m_axi_wdata(side``_m_axi_wdata), \
    .m_axi_wstrb(side``_m_axi_wstrb), \
    .m_axi_wlast(side``_m_axi_wlast), \
    .m_axi_bready(side``_m_axi_bready), \
    .m_axi_arvalid(side``_m_axi_arvalid), \
    .m_axi_arid(side``_m_axi_arid), \
    .m_axi_araddr(side``_m_axi_araddr), \
    .m_axi_arlen(side``_m_axi_arlen), \
    .m_axi_arsize(side``_m_axi_arsize), \
    .m_axi_arburst(side``_m_axi_arburst), \
    .m_axi_arlock(side``_m_axi_arlock), \
    .m_axi_arcache(side``_m_axi_arcache), \
    .m_axi_arprot(side``_m_axi_arprot), \
    .m_axi_arqos(side``_m_axi_arqos), \
    .m_axi_aruser(side``_m_axi_aruser), \
    .m_axi_rready(side``_m_axi_rready), \
    .ptw_axi_arvalid(side``_ptw_axi_arvalid), \
    .ptw_axi_arid(side``_ptw_axi_arid), \
    .ptw_axi_araddr(side``_ptw_axi_araddr), \
    .ptw_axi_arcache(side``_ptw_axi_arcache), \
    .ptw_axi_arprot(side``_ptw_axi_arprot), \
    .ptw_axi_rready(side``_ptw_axi_rready), \
    .apb_prdata(side``_apb_prdata), \
    .apb_pready(side``_apb_pready), \
    .apb_pslverr(side``_apb_pslverr), \
    .irq_context(side``_irq_context), \
    .irq_global(side``_irq_global), \
    .scan_out(side``_scan_out)

  `DECLARE_OUTPUTS(rtl)
  `DECLARE_OUTPUTS(gate)

  knitting_smmu rtl (
    .*,
    `CONNECT_OUTPUTS(rtl)
  );

  knitting_smmu_gates gates (
    .*,
    `CONNECT_OUTPUTS(gate)
  );

  // drain_start on both sides
  // The netlist flip-flop has only a QN pin, so its register value is the inverse.
  logic rtl_drain_start;
  logic gate_drain_start;

  assign rtl_drain_start = rtl.u_regs.drain_start_q;
  assign gate_drain_start = ~`GATE_DRAIN_START_QN;

  // run settings and counts
  longint cycles = 200000;
  longint cycle = 0;
  longint comparisons = 0;
  longint drains = 0;
  longint drains_waiting = 0;
  longint drain_wait_cycles = 0;
  bit drain_waited = 0;
  longint sync_writes = 0;
  longint tlbi_writes = 0;
  longint apb_accesses = 0;
  longint apb_errors = 0;
  longint reads_issued = 0;
  longint writes_issued = 0;
  longint walk_reads = 0;
  longint up_responses = 0;
  longint stalls_answered = 0;
  int unsigned seed = 1;
  bit mismatch = 0;
  string mismatch_signal;
  logic [127:0] mismatch_rtl;
  logic [127:0] mismatch_gate;
  longint mismatch_cycle;

  // comparison, every aclk cycle
  function automatic void compare(string name, logic [127:0] rtl_value, logic [127:0] gate_value);
    comparisons++;
    if (rtl_value !== gate_value && !mismatch) begin
      mismatch = 1;
      mismatch_signal = name;
      mismatch_rtl = rtl_value;
      mismatch_gate = gate_value;
      mismatch_cycle = cycle;
    end
  endfunction

`define COMPARE(name) compare(`"name`", rtl_``name, gate_``name);

  function automatic void compare_outputs();
    compare("u_regs.drain_start", rtl_drain_start, gate_drain_start);
    `COMPARE(s_axi_awready)
    `COMPARE(s_axi_wready)
    `COMPARE(s_axi_bvalid)
    `COMPARE(s_axi_bid)
    `COMPARE(s_axi_bresp)
    `COMPARE(s_axi_arready)
    `COMPARE(s_axi_rvalid)
    `COMPARE(s_axi_rid)
    `COMPARE(s_axi_rdata)
    `COMPARE(s_axi_rresp)
    `COMPARE(s_axi_rlast)
    `COMPARE(m_axi_awvalid)
    `COMPARE(m_axi_awid)
    `COMPARE(m_axi_awaddr)
    `COMPARE(m_axi_awlen)
    `COMPARE(m_axi_awsize)
    `COMPARE(m_axi_awburst)
    `COMPARE(m_axi_awlock)
    `COMPARE(m_axi_awcache)
    `COMPARE(m_axi_awprot)
    `COMPARE(m_axi_awqos)
    `COMPARE(m_axi_awuser)
    `COMPARE(m_axi_wvalid)
    `COMPARE(m_axi_wdata)
    `COMPARE(m_axi_wstrb)
    `COMPARE(m_axi_wlast)
    `COMPARE(m_axi_bready)
    `COMPARE(m_axi_arvalid)
    `COMPARE(m_axi_arid)
    `COMPARE(m_axi_araddr)
    `COMPARE(m_axi_arlen)
    `COMPARE(m_axi_arsize)
    `COMPARE(m_axi_arburst)
    `COMPARE(m_axi_arlock)
    `COMPARE(m_axi_arcache)
    `COMPARE(m_axi_arprot)
    `COMPARE(m_axi_arqos)
    `COMPARE(m_axi_aruser)
    `COMPARE(m_axi_rready)
    `COMPARE(ptw_axi_arvalid)
    `COMPARE(ptw_axi_arid)
    `COMPARE(ptw_axi_araddr)
    `COMPARE(ptw_axi_arcache)
    `COMPARE(ptw_axi_arprot)
    `COMPARE(ptw_axi_rready)
    `COMPARE(apb_prdata)
    `COMPARE(apb_pready)
    `COMPARE(apb_pslverr)
    `COMPARE(irq_context)
    `COMPARE(irq_global)
  endfunction

  // hash for tables, memory data and choices that must repeat
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] x;
    x = value * 64'h9e37_79b9_7f4a_7c15;
    x = x ^ (x >> 29);
    x = x * 64'hbf58_476d_1ce4_e5b9;
    x = x ^ (x >> 32);
    return x;
  endfunction

  // contexts: six translate, one bypass, one fault
  int t0sz [TRANSLATED] = '{16, 25, 34, 22, 30, 20};
  int sl0 [TRANSLATED] = '{2, 1, 0, 1, 0, 2};
  bit [47:0] pages [8][POOL];
  int table_epoch = 0;

  function automatic logic [15:0] stream_of(int n);
    return 16'h4005 | 16'(n << 4);
  endfunction

  function automatic int start_level(int n);
    return 2 - sl0[n];
  endfunction

  // Tables live at 4'ha in bits [47:44], with the level in bits [43:40], so a descriptor is a function of its
  // address alone. Table bases are 64 KB aligned to allow 16 concatenated start tables.
  function automatic bit [47:0] table_base(int n);
    return {4'ha, 4'(start_level(n)), 24'(n + 1), 16'h0};
  endfunction

  function automatic logic [63:0] descriptor(logic [47:0] address);
    logic [63:0] shape;
    logic [63:0] leaf;
    int level;
    logic [47:0] output_address;
    logic [63:0] value;
    level = int'(address[43:40]);
    shape = mix({16'h7ab1, address});
    leaf = mix({16'(table_epoch), address} ^ 64'h5555_0000_0000_0000);
    if (address[47:44] != 4'ha || level > 3) begin
      return '0;
    end
    if (leaf[7:0] < 8'd2) begin
      return '0;
    end
    if (level < 3 && (level == 0 || shape[10:8] != 3'd0)) begin
      value = '0;
      value[47:0] = {4'ha, 4'(level + 1), shape[63:40], 16'h0};
      value[1:0] = 2'b11;
      if (leaf[7:0] == 8'd2) begin
        value[48] = 1'b1;
      end
      return value;
    end
    output_address = {4'h8, leaf[47:20], 16'h0};
    value = '0;
    value[47:12] = output_address[47:12];
    value[1:0] = (level == 3) ? 2'b11 : 2'b01;
    value[5:2] = leaf[27:24];
    value[7:6] = (leaf[31:28] == 4'd0) ? 2'b01 : 2'b11;
    value[9:8] = leaf[35:34];
    value[10] = (leaf[15:8] > 8'd3);
    value[54] = (leaf[39:36] == 4'd0);
    value[51:48] = (leaf[15:8] == 8'd4) ? 4'h2 : 4'h0;
    return value;
  endfunction

  function automatic logic [1:0] descriptor_response(logic [47:0] address);
    logic [63:0] h;
    h = mix({16'h0e77, address} ^ 64'(table_epoch));
    return (h[9:0] == 10'd0) ? RESP_SLVERR : RESP_OKAY;
  endfunction

  function automatic void make_pages();
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < POOL; i++) begin
        bit [47:0] ipa;
        ipa = {$urandom, $urandom} & 48'hffff_ffff_f000;
        if (n < TRANSLATED) begin
          ipa = ipa & ((48'd1 << (64 - t0sz[n])) - 1);
          // a few pages share a 2 MB region, so walks end at the same tables
          if (i % 4 != 0) begin
            ipa = pages[n][i - (i % 4)] ^ (48'(i % 4) << 12);
          end
        end
        pages[n][i] = ipa;
      end
    end
  endfunction

  // traffic settings, changed every phase
  int ar_rate = 50;
  int aw_rate = 50;
  int w_rate = 90;
  int up_ready = 90;
  int down_ready = 90;
  int down_latency = 3;
  int ptw_ready = 90;
  int ptw_latency = 3;
  int unmatched_rate = 3;

  function automatic void new_phase();
    ar_rate = 10 + $urandom_range(90);
    aw_rate = 10 + $urandom_range(90);
    w_rate = 50 + $urandom_range(50);
    up_ready = 40 + $urandom_range(60);
    down_ready = 30 + $urandom_range(70);
    down_latency = 1 + $urandom_range(12);
    ptw_ready = 40 + $urandom_range(60);
    ptw_latency = 1 + $urandom_range(8);
    unmatched_rate = $urandom_range(6);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic axi_addr_t new_request();
    axi_addr_t r;
    int pick;
    int n;
    int offset;
    pick = $urandom_range(99);
    if (pick < unmatched_rate) begin
      r.stream = 16'h7a7a;
      n = 7;
    end else begin
      n = $urandom_range(7);
      r.stream = stream_of(n);
    end
    r.len = chance(20) ? 8'($urandom_range(15)) : 8'($urandom_range(3));
    offset = $urandom_range(255 - int'(r.len));
    r.addr = pages[n][$urandom_range(POOL - 1)] | (48'(offset) << 4);
    r.id = 6'($urandom_range(31));
    r.size = 3'd4;
    r.burst = 2'b01;
    r.lock = 1'b0;
    r.cache = 4'($urandom);
    r.prot = 3'($urandom_range(7));
    r.qos = 4'($urandom);
    return r;
  endfunction

  // bench queues
  typedef struct {
    logic [5:0] id;
    logic [47:0] addr;
    int beats;
    longint due;
  } burst_t;

  typedef struct {
    logic [3:0] id;
    logic [47:0] addr;
    longint due;
  } walk_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0] strb;
    logic last;
  } beat_t;

  burst_t down_reads [$];
  burst_t down_writes [$];
  burst_t down_bs [$];
  walk_t walks [$];
  beat_t up_beats [$];
  int read_beat = 0;
  int write_beat = 0;

  // handshakes seen just before a rising aclk edge
  bit ar_fire;
  bit aw_fire;
  bit w_fire;
  bit r_fire;
  bit b_fire;
  bit m_ar_fire;
  bit m_aw_fire;
  bit m_w_fire;
  bit m_r_fire;
  bit m_b_fire;
  bit ptw_ar_fire;
  bit ptw_r_fire;

  function automatic void sample_handshakes();
    ar_fire = s_axi_arvalid & rtl_s_axi_arready;
    aw_fire = s_axi_awvalid & rtl_s_axi_awready;
    w_fire = s_axi_wvalid & rtl_s_axi_wready;
    r_fire = rtl_s_axi_rvalid & s_axi_rready;
    b_fire = rtl_s_axi_bvalid & s_axi_bready;
    m_ar_fire = rtl_m_axi_arvalid & m_axi_arready;
    m_aw_fire = rtl_m_axi_awvalid & m_axi_awready;
    m_w_fire = rtl_m_axi_wvalid & m_axi_wready;
    m_r_fire = m_axi_rvalid & rtl_m_axi_rready;
    m_b_fire = m_axi_bvalid & rtl_m_axi_bready;
    ptw_ar_fire = rtl_ptw_axi_arvalid & ptw_axi_arready;
    ptw_r_fire = ptw_axi_rvalid & rtl_ptw_axi_rready;
    if (m_ar_fire) begin
      reads_issued++;
      down_reads.push_back('{id: rtl_m_axi_arid, addr: rtl_m_axi_araddr, beats: int'(rtl_m_axi_arlen) + 1,
                             due: cycle + longint'($urandom_range(down_latency))});
    end
    if (m_aw_fire) begin
      writes_issued++;
      down_writes.push_back('{id: rtl_m_axi_awid, addr: rtl_m_axi_awaddr, beats: int'(rtl_m_axi_awlen) + 1,
                              due: 0});
    end
    if (ptw_ar_fire) begin
      walk_reads++;
      walks.push_back('{id: rtl_ptw_axi_arid, addr: rtl_ptw_axi_araddr,
                        due: cycle + longint'($urandom_range(ptw_latency))});
    end
    if (r_fire && rtl_s_axi_rlast) begin
      up_responses++;
    end
    if (b_fire) begin
      up_responses++;
    end
  endfunction

  function automatic void clear_bench();
    down_reads.delete();
    down_writes.delete();
    down_bs.delete();
    walks.delete();
    up_beats.delete();
    read_beat = 0;
    write_beat = 0;
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_bvalid = 1'b0;
    ptw_axi_arready = 1'b0;
    ptw_axi_rvalid = 1'b0;
  endfunction

  // upstream masters
  function automatic void drive_upstream();
    if (!s_axi_arvalid || ar_fire) begin
      s_axi_arvalid = 1'b0;
      if (chance(ar_rate)) begin
        axi_addr_t r;
        r = new_request();
        {s_axi_araddr, s_axi_arid, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_arlock, s_axi_arcache,
         s_axi_arprot, s_axi_arqos, s_axi_aruser} = r;
        s_axi_arvalid = 1'b1;
      end
    end
    if (!s_axi_awvalid || aw_fire) begin
      s_axi_awvalid = 1'b0;
      if (up_beats.size() < 64 && chance(aw_rate)) begin
        axi_addr_t r;
        r = new_request();
        {s_axi_awaddr, s_axi_awid, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awlock, s_axi_awcache,
         s_axi_awprot, s_axi_awqos, s_axi_awuser} = r;
        s_axi_awvalid = 1'b1;
        for (int i = 0; i <= int'(r.len); i++) begin
          up_beats.push_back('{data: {$urandom, $urandom, $urandom, $urandom}, strb: 16'($urandom),
                               last: (i == int'(r.len))});
        end
      end
    end
    if (!s_axi_wvalid || w_fire) begin
      s_axi_wvalid = 1'b0;
      if (up_beats.size() > 0 && chance(w_rate)) begin
        s_axi_wdata = up_beats[0].data;
        s_axi_wstrb = up_beats[0].strb;
        s_axi_wlast = up_beats[0].last;
        s_axi_wvalid = 1'b1;
        void'(up_beats.pop_front());
      end
    end
    s_axi_rready = chance(up_ready);
    s_axi_bready = chance(up_ready);
  endfunction

  // downstream slave: responses in order, reads and writes apart
  function automatic void drive_downstream();
    if (m_r_fire) begin
      read_beat++;
      if (read_beat == down_reads[0].beats) begin
        void'(down_reads.pop_front());
        read_beat = 0;
      end
    end
    if (m_w_fire && down_writes.size() > 0) begin
      write_beat++;
      if (write_beat == down_writes[0].beats) begin
        down_bs.push_back('{id: down_writes[0].id, addr: down_writes[0].addr, beats: 1,
                            due: cycle + longint'($urandom_range(down_latency))});
        void'(down_writes.pop_front());
        write_beat = 0;
      end
    end
    if (m_b_fire) begin
      void'(down_bs.pop_front());
    end

    if (!m_axi_rvalid || m_r_fire) begin
      m_axi_rvalid = 1'b0;
      if (down_reads.size() > 0 && down_reads[0].due <= cycle) begin
        m_axi_rid = down_reads[0].id;
        m_axi_rdata = {mix({16'(read_beat), down_reads[0].addr}), mix({16'(read_beat + 100), down_reads[0].addr})};
        m_axi_rresp = (down_reads[0].addr[47:44] == 4'he) ? RESP_SLVERR : RESP_OKAY;
        m_axi_rlast = (read_beat == down_reads[0].beats - 1);
        m_axi_rvalid = 1'b1;
      end
    end
    if (!m_axi_bvalid || m_b_fire) begin
      m_axi_bvalid = 1'b0;
      if (down_bs.size() > 0 && down_bs[0].due <= cycle) begin
        m_axi_bid = down_bs[0].id;
        m_axi_bresp = (down_bs[0].addr[47:44] == 4'he) ? RESP_SLVERR : RESP_OKAY;
        m_axi_bvalid = 1'b1;
      end
    end
    m_axi_arready = chance(down_ready);
    m_axi_awready = chance(down_ready);
    m_axi_wready = chance(down_ready);
  endfunction

  // walk memory, any order between walk engines
  function automatic void drive_walks();
    if (!ptw_axi_rvalid || ptw_r_fire) begin
      ptw_axi_rvalid = 1'b0;
      for (int i = 0; i < walks.size(); i++) begin
        if (walks[i].due <= cycle) begin
          ptw_axi_rid = walks[i].id;
          ptw_axi_rdata = descriptor(walks[i].addr);
          ptw_axi_rresp = descriptor_response(walks[i].addr);
          ptw_axi_rvalid = 1'b1;
          walks.delete(i);
          break;
        end
      end
    end
    ptw_axi_arready = chance(ptw_ready);
  endfunction

  // aclk side: compare, drive, then sample before the next rising edge
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("cycles=%d", cycles));
    make_pages();
    forever begin
      @(negedge aclk);
      cycle++;
      compare_outputs();
      if (rtl_drain_start) begin
        drains++;
        drain_waited = 0;
      end
      // a drain waits on traffic once its four settling cycles are over and reads or writes are still out
      if (rtl.u_master_port.drain_active_q && rtl.u_master_port.drain_delay_q == 3'd0 &&
          (rtl.u_master_port.read_total_q != 6'd0 || rtl.u_master_port.write_total_q != 6'd0)) begin
        drain_wait_cycles++;
        if (!drain_waited) begin
          drains_waiting++;
          drain_waited = 1;
        end
      end
      if (mismatch || cycle >= cycles) begin
        finish_run();
      end
      if (cycle % 4000 == 0) begin
        new_phase();
      end
      if (!aresetn) begin
        clear_bench();
      end else begin
        drive_upstream();
        drive_downstream();
        drive_walks();
      end
      #0.4;
      sample_handshakes();
    end
  end

  // resets: both at the start, then each alone in mid-traffic
  longint areset_at;
  longint preset_at;
  bit needs_setup = 1;

  initial begin
    areset_at = cycles * 45 / 100;
    preset_at = cycles * 70 / 100;
    repeat (20) @(negedge aclk);
    aresetn = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait (cycle >= areset_at);
    @(negedge aclk);
    aresetn = 1'b0;
    needs_setup = 1;
    repeat (12) @(negedge aclk);
    aresetn = 1'b1;
    wait (cycle >= preset_at);
    #2.0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  end

  // APB master: set up on negative edges, sampled just before each rising edge
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] prot, output logic [31:0] read_data, output bit error);
    bit ready;
    int waited;
    @(negedge pclk);
    while (!presetn) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? 4'($urandom_range(15) | (chance(70) ? 15 : 0)) : 4'h0;
    apb_pprot = prot;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    error = 1'b1;
    read_data = '0;
    forever begin
      #4.0;
      ready = rtl_apb_pready;
      read_data = rtl_apb_prdata;
      error = rtl_apb_pslverr;
      @(negedge pclk);
      if (!presetn) begin
        error = 1'b1;
        break;
      end
      if (ready) begin
        break;
      end
      waited++;
      if (waited > 4000) begin
        $display("rtl_cosim: APB access to %h got no pready", address);
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_accesses++;
    if (error) begin
      apb_errors++;
    end
    if (write && address == REG_SYNC && !error) begin
      sync_writes++;
    end
    if (write && address == REG_TLBI_CMD && !error) begin
      tlbi_writes++;
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    apb_access(1, address, data, 3'b001, ignored, error);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 32'h0, 3'b001, data, error);
  endtask

  function automatic logic [15:0] ctx_reg(int n, int offset);
    return 16'h1000 + 16'(n * 32) + 16'(offset);
  endfunction

  task automatic setup();
    logic [31:0] data;
    bit error;
    int tries;
    tries = 0;
    do begin
      apb_access(0, REG_IDR, 32'h0, 3'b001, data, error);
      tries++;
    end while (error && tries < 100);
    reg_write(REG_GCR, 32'h2 | (32'($urandom_range(15)) << 2) | (32'($urandom_range(7)) << 6));
    for (int n = 0; n < 8; n++) begin
      bit [47:0] base;
      reg_write(16'h0100 + 16'(n * 8), 32'h8000_0000 | 32'(stream_of(n)));
      reg_write(16'h0104 + 16'(n * 8), 32'h0);
      if (n < TRANSLATED) begin
        base = table_base(n);
        reg_write(ctx_reg(n, CTX_VTCR), {16'(n + 1), 2'b00, 2'b11, 2'b01, 2'b01, 2'(sl0[n]), 6'(t0sz[n])});
        reg_write(ctx_reg(n, CTX_TTBR_LO), base[31:0]);
        reg_write(ctx_reg(n, CTX_TTBR_HI), 32'(base[47:32]));
        reg_write(ctx_reg(n, CTX_CR), {28'd0, 1'b1, 1'(n % 2), 2'd2});
      end else begin
        reg_write(ctx_reg(n, CTX_CR), (n == 6) ? 32'd1 : 32'd0);
      end
    end
  endtask

  // software answer to a stalled context: clear the record, then terminate, or change the tables and resume
  task automatic answer_stall(int n);
    logic [31:0] data;
    reg_read(ctx_reg(n, CTX_FSR), data);
    reg_read(ctx_reg(n, CTX_FAR_LO), data);
    reg_read(ctx_reg(n, CTX_FAR_HI), data);
    reg_write(ctx_reg(n, CTX_FSR), 32'd1);
    if (chance(50)) begin
      table_epoch++;
      reg_write(REG_TLBI_CMD, {16'(n + 1), 14'd0, 2'd1});
      reg_write(REG_SYNC, 32'd1);
      reg_write(ctx_reg(n, CTX_CMD), 32'd1);
    end else begin
      reg_write(ctx_reg(n, CTX_CMD), 32'd2);
    end
    stalls_answered++;
  endtask

  task automatic software_step();
    logic [31:0] data;
    bit error;
    int pick;
    int n;
    for (int k = 0; k < TRANSLATED; k++) begin
      if (rtl_irq_context[k]) begin
        answer_stall(k);
        return;
      end
    end
    pick = $urandom_range(99);
    n = $urandom_range(TRANSLATED - 1);
    if (pick < 30) begin
      reg_write(REG_SYNC, $urandom);
    end else if (pick < 38) begin
      reg_write(REG_SYNC, 32'd1);
      for (int polls = 0; polls < 20; polls++) begin
        reg_read(REG_SYNC, data);
        if (data[0] == 1'b0) begin
          break;
        end
      end
    end else if (pick < 42) begin
      reg_write(REG_SYNC, 32'd1);
      reg_write(REG_SYNC, 32'd0);
    end else if (pick < 50) begin
      reg_write(REG_TLBI_CMD, {16'(n + 1), 14'd0, 2'd1});
      reg_write(REG_SYNC, 32'd1);
    end else if (pick < 55) begin
      bit [47:0] ipa;
      ipa = pages[n][$urandom_range(POOL - 1)];
      reg_write(REG_TLBI_ADDR_LO, ipa[31:0]);
      reg_write(REG_TLBI_ADDR_HI, 32'(ipa[47:32]));
      reg_write(REG_TLBI_CMD, {16'(n + 1), 14'd0, 2'd2});
      if (chance(50)) begin
        reg_write(REG_SYNC, 32'd1);
      end
    end else if (pick < 58) begin
      table_epoch++;
      reg_write(REG_TLBI_CMD, 32'd0);
      reg_write(REG_SYNC, 32'd1);
    end else if (pick < 60) begin
      reg_write(REG_TLBI_CMD, 32'h3);
    end else if (pick < 68) begin
      logic [15:0] address;
      case ($urandom_range(9))
        0: address = REG_IDR;
        1: address = REG_GCR;
        2: address = REG_GSR;
        3: address = REG_GFSR;
        4: address = REG_GFAR_LO;
        5: address = 16'h0100 + 16'($urandom_range(63) * 4);
        6: address = ctx_reg($urandom_range(31), $urandom_range(7) * 4);
        7: address = 16'h0030;
        8: address = 16'h3000 + 16'($urandom_range(255) * 4);
        default: address = REG_SYNC;
      endcase
      reg_read(address, data);
    end else if (pick < 72) begin
      reg_write(REG_GFSR, 32'd1);
    end else if (pick < 76) begin
      reg_write(ctx_reg(n, CTX_CR), {28'd0, 1'b1, 1'($urandom), 2'd2});
    end else if (pick < 79) begin
      bit [47:0] base;
      base = table_base(n);
      reg_write(ctx_reg(n, CTX_VTCR), {16'(n + 1), 2'b00, 2'b11, 2'b01, 2'b01, 2'(sl0[n]), 6'(t0sz[n])});
      reg_write(ctx_reg(n, CTX_TTBR_LO), base[31:0]);
      reg_write(ctx_reg(n, CTX_TTBR_HI), 32'(base[47:32]));
    end else if (pick < 83) begin
      reg_write(ctx_reg($urandom_range(7), CTX_CMD), 32'($urandom_range(3)));
    end else if (pick < 86) begin
      apb_access($urandom_range(1), REG_SYNC, 32'd1, 3'b000, data, error);
    end else if (pick < 89) begin
      reg_write(16'h0100 + 16'(7 * 8), chance(50) ? (32'h8000_0000 | 32'(stream_of(7))) : 32'h0);
    end else if (pick < 92) begin
      reg_write(ctx_reg(6 + $urandom_range(1), CTX_CR), 32'($urandom_range(3)));
    end else if (pick < 95) begin
      reg_write(REG_GCR, 32'($urandom_range(511)));
    end else begin
      reg_write(REG_SYNC, 32'd1);
      reg_write(REG_TLBI_CMD, 32'd0);
    end
  endtask

  initial begin
    wait (aresetn && presetn);
    forever begin
      if (needs_setup && aresetn) begin
        needs_setup = 0;
        setup();
      end
      software_step();
    end
  end

  task automatic finish_run();
    $display("rtl_cosim: cycles %0d", cycle);
    $display("rtl_cosim: SYNC writes %0d", sync_writes);
    $display("rtl_cosim: drains started %0d", drains);
    $display("rtl_cosim: drains that waited on outstanding traffic %0d, for %0d cycles in all", drains_waiting,
             drain_wait_cycles);
    $display("rtl_cosim: comparisons %0d", comparisons);
    $display("rtl_cosim: TLBI writes %0d, APB accesses %0d (%0d with PSLVERR), stalls answered %0d", tlbi_writes,
             apb_accesses, apb_errors, stalls_answered);
    $display("rtl_cosim: downstream reads %0d, writes %0d, walk reads %0d, upstream responses %0d", reads_issued,
             writes_issued, walk_reads, up_responses);
    if (mismatch) begin
      $display("RTL COSIM FAIL cycle %0d %s rtl %0h netlist %0h", mismatch_cycle, mismatch_signal,
               mismatch_rtl, mismatch_gate);
      $fatal(1);
    end
    // a run that never drained or issued has shown nothing
    if (sync_writes == 0 || drains_waiting == 0 || reads_issued == 0 || writes_issued == 0 || walk_reads == 0) begin
      $display("RTL COSIM FAIL the stimulus did not reach syncs, drains, issued traffic and walks");
      $fatal(1);
    end
    $display("RTL COSIM PASS");
    $finish;
  endtask

endmodule
