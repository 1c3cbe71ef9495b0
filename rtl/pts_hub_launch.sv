// Credit check and launch registers
//
// Every slice queue has one credit counter here. The group in the hash stage
// launches only when each slice it targets has a credit for every record of
// the group that goes to it, and then all its records leave together. The
// launch registers drive the two arm buses, whose data is shared by the four
// slices of the arm and qualified by one valid bit per slice.
module pts_hub_launch
  import pts_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic stage_valid,
  input  logic [2:0][SLICES-1:0] stage_slice,
  input  logic [2:0][31:0] stage_id,
  input  logic [2:0][63:0] stage_fields,
  input  logic [5:0] stage_copies,
  input  logic [2:0][SET_BITS-1:0] stage_set,
  output logic launch,

  input  logic [SLICES-1:0] credit_return,

  output logic [2:0][SLICES-1:0] launch_valid,
  output logic [1:0][2:0][31:0] launch_id,
  output logic [1:0][2:0][63:0] launch_fields,
  output logic [1:0][2:0][SET_BITS-1:0] launch_set,
  output logic [1:0][5:0] launch_copies
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int ARM_SLICES = SLICES / 2;

  logic [SLICES-1:0] returned;
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit;
  logic [SLICES-1:0] enough;
  logic [1:0][2:0] arm_load;
  logic [1:0][2:0] arm_clock;

  // returned credits, registered at the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= credit_return;
    end
  end

  // Credit check and update per slice. Registered flags say whether a slice
  // holds at least one, two or three credits, so the check needs no compare.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    logic [1:0] demand;
    logic [2:0] at_least;
    logic [2:0] available;
    logic [CREDIT_BITS-1:0] credit_kept;
    logic [CREDIT_BITS-1:0] credit_spent;
    logic [2:0] at_least_kept;
    logic [2:0] at_least_spent;

    // A credit returned in this cycle counts at once, which shortens the loop
    // from issue to launch to two cycles. The flags are registers, so the
    // extra gate sits beside the demand count and not behind it.
    assign available[0] = at_least[0] | returned[slice];
    assign available[1] = at_least[1] | (at_least[0] & returned[slice]);
    assign available[2] = at_least[2] | (at_least[1] & returned[slice]);

    assign demand = 2'(stage_slice[0][slice]) + 2'(stage_slice[1][slice]) + 2'(stage_slice[2][slice]);
    assign enough[slice] = (demand == 2'd0)
                         | ((demand == 2'd1) & available[0])
                         | ((demand == 2'd2) & available[1])
                         | ((demand == 2'd3) & available[2]);

    // Both results are formed ahead of the launch decision, which only selects.
    assign credit_kept = credit[slice] + CREDIT_BITS'(returned[slice]);
    assign credit_spent = credit_kept - CREDIT_BITS'(demand);

    for (genvar level = 0; level < 3; level++) begin : g_level
      assign at_least_kept[level] = credit_kept > CREDIT_BITS'(level);
      assign at_least_spent[level] = credit_spent > CREDIT_BITS'(level);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[slice] <= CREDIT_BITS'(QUEUE_DEPTH);
        at_least <= 3'b111;
      end else begin
        credit[slice] <= launch ? credit_spent : credit_kept;
        at_least <= launch ? at_least_spent : at_least_kept;
      end
    end
  end

  assign launch = stage_valid & (&enough);

  // valid bit per stream and slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= '0;
    end else begin
      for (int stream = 0; stream < 3; stream++) begin
        launch_valid[stream] <= {SLICES{launch}} & stage_slice[stream];
      end
    end
  end

  // arm bus data, loaded only for a record that goes to the arm
  for (genvar arm = 0; arm < 2; arm++) begin : g_arm
    for (genvar stream = 0; stream < 3; stream++) begin : g_stream
      assign arm_load[arm][stream] = launch & (|stage_slice[stream][arm*ARM_SLICES +: ARM_SLICES]);

      pts_clock_gate u_gate (
        .clk(clk),
        .enable(arm_load[arm][stream]),
        .test_enable(scan_en),
        .gclk(arm_clock[arm][stream])
      );

      logic [31:0] id;
      logic [63:0] fields;
      logic [SET_BITS-1:0] set;

      always_ff @(posedge arm_clock[arm][stream]) begin
        id <= stage_id[stream];
        fields <= stage_fields[stream];
        set <= stage_set[stream];
      end

      assign launch_id[arm][stream] = id;
      assign launch_fields[arm][stream] = fields;
      assign launch_set[arm][stream] = set;

      if (stream == 1) begin : g_tm_copies
        logic [5:0] copies;

        always_ff @(posedge arm_clock[arm][stream]) begin
          copies <= stage_copies;
        end

        assign launch_copies[arm] = copies;
      end
    end
  end

  // credits never exceed the queue depth
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (credit[slice] <= CREDIT_BITS'(QUEUE_DEPTH));
      end
    end
  end

endmodule
