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
  logic [SLICES-1:0][SLICES-1:0] ahead;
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

  // The search takes the slices after the last grant first, then all of them,
  // each part in index order. Whether one slice comes ahead of another
  // depends on registers alone, so a report that arrives late from the far
  // end of an arm passes only the eligibility compare and one AND-OR level.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_pick
    for (genvar other = 0; other < SLICES; other++) begin : g_ahead
      if (other < slice) begin : g_below
        assign ahead[slice][other] = search_mask[other] | ~search_mask[slice];
      end else if (other > slice) begin : g_above
        assign ahead[slice][other] = search_mask[other] & ~search_mask[slice];
      end else begin : g_self
        assign ahead[slice][other] = 1'b0;
      end
    end

    assign pick[slice] = eligible[slice] & ~|(eligible & ahead[slice]);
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
