// Clock for the formal checks: a rising edge every second solver step
module step_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) clk <= !clk;

endmodule
