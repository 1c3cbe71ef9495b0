// One node of the register ring
module pts_ring_node (
  input  logic ring_clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic in_write,
  input  logic [3:0] in_node,
  input  logic [3:0] in_addr,
  input  logic [31:0] in_data,
  input  logic in_done,

  output logic out_valid,
  output logic out_write,
  output logic [3:0] out_node,
  output logic [3:0] out_addr,
  output logic [31:0] out_data,
  output logic out_done,

  output logic [3:0] reg_addr,
  input  logic [31:0] reg_rdata,
  output logic reg_write,
  output logic [31:0] reg_wdata
);

  logic pending;
  logic execute;
  logic forward;

  assign pending = in_valid & ~in_done;
  assign execute = pending & (in_node == 4'd0);
  assign forward = pending & (in_node != 4'd0);

  assign reg_addr = in_addr;
  assign reg_write = execute & in_write;
  assign reg_wdata = in_data;

  // frame control
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_write <= 1'b0;
      out_node <= 4'd0;
      out_addr <= 4'd0;
      out_done <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_write <= in_write;
      out_node <= forward ? in_node - 4'd1 : in_node;
      out_addr <= in_addr;
      out_done <= in_done | execute;
    end
  end

  // frame data
  always_ff @(posedge ring_clk) begin
    out_data <= (execute & ~in_write) ? reg_rdata : in_data;
  end

endmodule
