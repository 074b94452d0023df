module smmu_issue_queue
  import smmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic issue_valid,
  input  axi_addr_t issue,

  output logic out_valid,
  output axi_addr_t out,
  input  logic out_ready,
  output logic pop,
  output logic load,
  output logic empty
);

  logic out_valid_q;
  axi_addr_t out_q;
  axi_addr_t [3:0] queue_q;
  logic [1:0] read_q;
  logic [1:0] write_q;
  logic [2:0] count_q;
  logic open;
  logic direct;
  logic [2:0] count_next;
  logic out_valid_next;

  // the issue register takes S3 directly when nothing waits ahead of it, and
  // its selects leave out the late issue strobe
  assign pop = out_valid_q & out_ready;
  assign open = (count_q == 3'd0) & (!out_valid_q | pop);
  assign direct = issue_valid & open;

  always_comb begin
    count_next = count_q;
    out_valid_next = out_valid_q;
    if (direct) begin
      out_valid_next = 1'b1;
    end else begin
      if (issue_valid) begin
        count_next = count_next + 3'd1;
      end
      if (pop) begin
        if (count_q != 3'd0) begin
          count_next = count_next - 3'd1;
        end else begin
          out_valid_next = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      count_q <= '0;
      read_q <= '0;
      write_q <= '0;
    end else begin
      out_valid_q <= out_valid_next;
      count_q <= count_next;
      if (issue_valid & !open) begin
        write_q <= write_q + 2'd1;
      end
      if (pop & (count_q != 3'd0)) begin
        read_q <= read_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!open & (count_q != 3'd4)) begin
      queue_q[write_q] <= issue;
    end
    if (open) begin
      out_q <= issue;
    end else if (pop) begin
      out_q <= queue_q[read_q];
    end
  end

  assign load = direct | (pop & (count_q != 3'd0));
  assign out_valid = out_valid_q;
  assign out = out_q;
  assign empty = count_q == 3'd0;

endmodule
