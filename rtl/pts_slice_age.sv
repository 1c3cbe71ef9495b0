// Age stamp counter, one tick every prescaler + 1 cycles
module pts_slice_age
  import pts_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] prescaler,
  output logic [STAMP_BITS-1:0] stamp
);

  logic [15:0] cycle_count;
  logic tick;

  // A prescaler lowered below the running count ticks at once rather than after a wrap.
  assign tick = cycle_count >= prescaler;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      stamp <= '0;
    end else if (tick) begin
      cycle_count <= '0;
      stamp <= stamp + 1'b1;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

endmodule
