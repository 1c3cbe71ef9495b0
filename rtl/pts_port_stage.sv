// Port register stage of one input stream
//
// The stage holds up to two groups of its stream in two slots that load
// straight from the pins, with no logic between. Like the intake, it
// counts a group in every cycle its ready is high, whether or not a record
// came, so its control sees only hub registers and its own state. The three
// stages therefore hold equal control state in every cycle, and each computes
// the shared ready for its own port.
module pts_port_stage #(
  parameter bit OWN_PORT_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_async_n,
  input  logic port_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic clear_done,
  input  logic intake_ready,

  input  logic pin_valid,
  input  logic [127:0] pin_data,
  output logic pin_ready,

  output logic out_valid,
  output logic [127:0] out_data
);

  logic gate_rst_n;
  logic ready_flag;
  logic ready_next;
  logic [1:0] held;
  logic [1:0] held_next;
  logic take;
  logic write_slot;
  logic write_next;
  logic read_slot;
  logic [1:0] load;
  logic [1:0] slot_valid;
  logic [1:0][127:0] slot_data;
  logic [1:0] slot_clock;

  // port reset gate
  if (OWN_PORT_RESET) begin : g_own_reset
    // No test-mode bypass: the copy resets no register, so the pin never
    // reaches tm_ready through a mux.
    pts_reset_sync #(
      .TEST_BYPASS(1'b0)
    ) u_port_reset_sync (
      .clk(clk),
      .rst_async_n(rst_async_n),
      .test_mode(test_mode),
      .rst_sync_n(gate_rst_n)
    );
  end else begin : g_hub_reset
    assign gate_rst_n = port_rst_n;
  end

  assign pin_ready = gate_rst_n & ready_flag;

  // occupancy and ready
  assign take = intake_ready & (held != 2'd0);
  assign held_next = held + {1'b0, ready_flag} - {1'b0, take};
  assign ready_next = clear_done & (held_next != 2'd2);
  assign write_next = write_slot ^ ready_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_flag <= 1'b0;
      held <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      load <= 2'b00;
    end else begin
      ready_flag <= ready_next;
      held <= held_next;
      write_slot <= write_next;
      read_slot <= read_slot ^ take;
      load <= {ready_next & write_next, ready_next & ~write_next};
    end
  end

  // Slots load from the pins with no logic in front, so their valid bits
  // have no reset. A slot is read only after a load since reset, and the
  // empty stage offers no group.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic slot_record_valid;
    logic [127:0] slot_record;

    pts_clock_gate u_slot_gate (
      .clk(clk),
      .enable(load[slot]),
      .test_enable(scan_en),
      .gclk(slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot]) begin
      slot_record_valid <= pin_valid;
      slot_record <= pin_data;
    end

    assign slot_valid[slot] = slot_record_valid;
    assign slot_data[slot] = slot_record;
  end

  assign out_valid = (held != 2'd0) & slot_valid[read_slot];
  assign out_data = slot_data[read_slot];

endmodule
