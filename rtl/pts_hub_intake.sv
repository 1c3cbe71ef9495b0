// Intake skid buffer for record groups
//
// The three port stages hand their oldest groups over together, so the
// records taken at the ports in one cycle enter the buffer together and leave
// it together. The buffer is a head register, which feeds the hash logic
// directly, and a spare register that takes a group while the head is held.
// Ready is a register that says the buffer will have room, and it is computed
// as if every cycle with ready high took a group, so the stages can follow it
// without seeing any valid bit.
module pts_hub_intake (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear_done,

  input  logic [2:0] in_valid,
  input  logic [2:0][127:0] in_data,
  output logic in_ready,

  input  logic pop,
  output logic head_valid,
  output logic [2:0] head_stream_valid,
  output logic [2:0][127:0] head_data
);

  logic ready_flag;
  logic ready_next;
  logic spare_valid;
  logic [2:0] spare_stream_valid;
  logic [2:0][127:0] spare_data;
  logic [2:0] head_clock;
  logic [2:0] spare_clock;
  logic [2:0] head_stream_next;
  logic head_bank_load;
  logic spare_bank_load;

  // The stages take the ready register itself, because the TM stage stands
  // far from the hub. The port reset gates are theirs.
  assign in_ready = ready_flag;

  // A register holds a group exactly when one of its stream valid bits is set.
  assign head_valid = |head_stream_valid;
  assign spare_valid = |spare_stream_valid;

  // The head loads from the spare whenever the spare holds a group, because
  // that group is older than anything in the stages. Ready is low while the
  // spare holds a group, so a cycle with ready high has an empty spare.
  assign head_stream_next = spare_valid ? spare_stream_valid : in_valid;

  // Ready stays high only if the buffer has room for a group even when this
  // cycle's ready takes one. With the head held, ready therefore falls for a
  // cycle after each ready cycle, whether or not a group came, and rises again
  // once the spare is known to be empty.
  assign ready_next = clear_done & ~(head_valid & ~pop & (spare_valid | in_ready));

  // The registers load whenever they may take a group, whether or not a
  // record is offered, so no valid bit reaches a clock gate enable or the
  // ready register. A register loaded without a record holds nothing that
  // its valid bits let through.
  assign head_bank_load = (pop | ~head_valid) & (spare_valid | in_ready);
  assign spare_bank_load = in_ready & head_valid & (spare_valid | ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_stream_valid <= 3'd0;
      spare_stream_valid <= 3'd0;
      ready_flag <= 1'b0;
    end else begin
      if (head_bank_load) begin
        head_stream_valid <= head_stream_next;
      end else if (pop) begin
        head_stream_valid <= 3'd0;
      end
      if (spare_bank_load) begin
        spare_stream_valid <= in_valid;
      end else if (pop) begin
        spare_stream_valid <= 3'd0;
      end
      ready_flag <= ready_next;
    end
  end

  // record storage, one gated bank per register and stream
  for (genvar stream = 0; stream < 3; stream++) begin : g_stream
    logic [127:0] head_record;
    logic [127:0] spare_record;

    pts_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_bank_load),
      .test_enable(scan_en),
      .gclk(head_clock[stream])
    );

    always_ff @(posedge head_clock[stream]) begin
      head_record <= spare_valid ? spare_data[stream] : in_data[stream];
    end

    pts_clock_gate u_spare_gate (
      .clk(clk),
      .enable(spare_bank_load),
      .test_enable(scan_en),
      .gclk(spare_clock[stream])
    );

    always_ff @(posedge spare_clock[stream]) begin
      spare_record <= in_data[stream];
    end

    assign head_data[stream] = head_record;
    assign spare_data[stream] = spare_record;
  end

endmodule
