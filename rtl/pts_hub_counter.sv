// Wrapping 32-bit event counter
//
// The counter is kept in bytes, each with a registered flag that says it
// holds all ones. The carry into a byte is the AND of the flags below it, so
// no carry runs through more than eight bits within one cycle.
module pts_hub_counter (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic step,
  output logic [31:0] count
);

  logic count_clock;
  logic [2:0] full;
  logic [3:0] carry;

  pts_clock_gate u_gate (
    .clk(clk),
    .enable(step | ~rst_n),
    .test_enable(scan_en),
    .gclk(count_clock)
  );

  assign carry[0] = 1'b1;

  for (genvar index = 1; index < 4; index++) begin : g_carry
    assign carry[index] = &full[index-1:0];
  end

  for (genvar index = 0; index < 4; index++) begin : g_byte
    logic [7:0] value;

    assign value = count[8*index +: 8];

    always_ff @(posedge count_clock) begin
      if (!rst_n) begin
        count[8*index +: 8] <= 8'd0;
      end else if (carry[index]) begin
        count[8*index +: 8] <= value + 8'd1;
      end
    end

    if (index < 3) begin : g_full
      always_ff @(posedge count_clock) begin
        if (!rst_n) begin
          full[index] <= 1'b0;
        end else if (carry[index]) begin
          full[index] <= value == 8'hFE;
        end
      end
    end
  end

endmodule
