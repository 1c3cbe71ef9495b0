// Round-robin merge arbiter
//
// One slice is granted per cycle, starting the search after the slice granted
// last. A slice's report of held records is reduced by the grants it has not
// yet acted on, so a slice is never granted more records than it holds. The
// grant register drives the slices' grant inputs directly.
module pts_hub_arbiter
  import pts_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [SLICES-1:0][1:0] count,
  input  logic room_if_leave,
  input  logic room_if_stay,
  input  logic leave,
  output logic [SLICES-1:0] grant
);

  logic [SLICES-1:0] grant_previous;
  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] after_last;
  logic [SLICES-1:0] eligible_after;
  logic [SLICES-1:0] pick;
  logic [SLICES-1:0] after_grant;
  logic [SLICES-1:0] search_mask;

  // A report may still include the grants of this cycle and the one before,
  // because the slice updates it one or two cycles after seeing its grant.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_eligible
    logic [1:0] in_flight;

    assign in_flight = 2'(grant[slice]) + 2'(grant_previous[slice]);
    assign eligible[slice] = count[slice] > in_flight;
  end

  // first eligible slice after the last grant, else the first overall
  assign eligible_after = eligible & search_mask;

  always_comb begin
    pick = '0;
    for (int slice = SLICES - 1; slice >= 0; slice--) begin
      if (eligible[slice]) begin
        pick = '0;
        pick[slice] = 1'b1;
      end
    end
    for (int slice = SLICES - 1; slice >= 0; slice--) begin
      if (eligible_after[slice]) begin
        pick = '0;
        pick[slice] = 1'b1;
      end
    end
  end

  // Slices above the last grant, taken from the grant register rather than
  // from the pick so that the slice reports stay out of the mask update.
  assign after_grant[0] = 1'b0;

  for (genvar slice = 1; slice < SLICES; slice++) begin : g_after_grant
    assign after_grant[slice] = |grant[slice-1:0];
  end

  assign search_mask = (|grant) ? after_grant : after_last;

  // grant register and search mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      grant_previous <= '0;
      after_last <= '0;
    end else begin
      grant <= leave ? pick & {SLICES{room_if_leave}} : pick & {SLICES{room_if_stay}};
      grant_previous <= grant;
      after_last <= search_mask;
    end
  end

endmodule
