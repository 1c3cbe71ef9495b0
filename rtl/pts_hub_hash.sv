// Header check and hash stage
//
// The group at the head of the intake buffer is checked, hashed and loaded
// into the hash stage, which holds it until the launch stage takes it. Each
// record's target is kept as a one-hot slice vector that is all zeros for a
// missing or malformed record, so the launch logic needs no valid bits. A
// malformed record is reported on a one-cycle pulse.
module pts_hub_hash
  import pts_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic head_valid,
  input  logic [2:0] head_stream_valid,
  input  logic [2:0][127:0] head_data,
  output logic pop,

  input  logic launch,
  output logic stage_valid,
  output logic [2:0][SLICES-1:0] stage_slice,
  output logic [2:0][31:0] stage_id,
  output logic [2:0][63:0] stage_fields,
  output logic [5:0] stage_copies,
  output logic [2:0][SET_BITS-1:0] stage_set,

  output logic [2:0] malformed
);

  localparam logic [2:0][3:0] TYPE_CODE = {TYPE_EGRESS, TYPE_TM, TYPE_INGRESS};

  logic [2:0] wellformed;
  logic [2:0][31:0] hash;
  logic [2:0] stage_clock;

  // A group whose records were all malformed still takes the stage for one
  // cycle and launches nothing, which keeps the parity tree off stage_valid.
  assign pop = head_valid & (~stage_valid | launch);

  // header check and hash per stream
  for (genvar stream = 0; stream < 3; stream++) begin : g_stream
    logic type_ok;
    logic copies_ok;
    logic reserved_ok;
    logic parity_ok;
    logic [SLICES-1:0] target;
    logic [31:0] id;
    logic [63:0] fields;
    logic [SET_BITS-1:0] set;

    assign type_ok = head_data[stream][31:28] == TYPE_CODE[stream];
    if (stream == 1) begin : g_tm_copies
      assign copies_ok = head_data[stream][27:22] != 6'd0;
    end else begin : g_no_copies
      assign copies_ok = head_data[stream][27:22] == 6'd0;
    end
    assign reserved_ok = head_data[stream][21:1] == 21'd0;
    assign parity_ok = ~(^head_data[stream]);
    assign wellformed[stream] = type_ok & copies_ok & reserved_ok & parity_ok;

    pts_crc32c u_crc (
      .id(head_data[stream][127:96]),
      .crc(hash[stream])
    );

    assign target = {SLICES{head_stream_valid[stream] & wellformed[stream]}} & (SLICES'(1) << hash[stream][2:0]);

    // target slice, cleared once launched
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_slice[stream] <= '0;
      end else if (pop) begin
        stage_slice[stream] <= target;
      end else if (launch) begin
        stage_slice[stream] <= '0;
      end
    end

    // record data
    pts_clock_gate u_gate (
      .clk(clk),
      .enable(pop & head_stream_valid[stream]),
      .test_enable(scan_en),
      .gclk(stage_clock[stream])
    );

    always_ff @(posedge stage_clock[stream]) begin
      id <= head_data[stream][127:96];
      fields <= head_data[stream][95:32];
      set <= hash[stream][10:3];
    end

    assign stage_id[stream] = id;
    assign stage_fields[stream] = fields;
    assign stage_set[stream] = set;

    if (stream == 1) begin : g_tm_stage
      always_ff @(posedge stage_clock[stream]) begin
        stage_copies <= head_data[stream][27:22];
      end
    end
  end

  // stage control and malformed pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      malformed <= 3'd0;
    end else begin
      stage_valid <= pop | (stage_valid & ~launch);
      malformed <= {3{pop}} & head_stream_valid & ~wellformed;
    end
  end

endmodule
