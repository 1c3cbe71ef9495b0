// Status counters of the slice, 32 bits and wrapping
module pts_slice_counters (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic event_stitched,
  input  logic event_orphan,
  input  logic event_evicted,
  input  logic event_timeout,
  input  logic event_duplicate,
  input  logic event_no_tm,

  output logic [5:0][31:0] counts
);

  logic [5:0] count_event;
  logic [5:0] count_clk;

  // in ring address order
  assign count_event = {event_no_tm, event_duplicate, event_timeout, event_evicted, event_orphan, event_stitched};

  for (genvar i = 0; i < 6; i++) begin : g_count
    pts_clock_gate u_count_gate (
      .clk(clk),
      .enable(count_event[i] | ~rst_n),
      .test_enable(scan_en),
      .gclk(count_clk[i])
    );

    logic [31:0] count;

    always_ff @(posedge count_clk[i]) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end

    assign counts[i] = count;
  end

endmodule
