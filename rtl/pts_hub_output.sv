// Arm capture and output buffer
//
// Each arm's merge bus is captured in the cycle after its slice was granted,
// and a capture whose valid bit is 0 is dropped. The output buffer holds four
// records: the head register that drives out_data and three entries behind it.
// A grant is allowed only when the buffer can take every record still on its
// way, counting the head that leaves in this cycle. Both outcomes of out_ready
// are offered to the arbiter, which selects with it last.
module pts_hub_output
  import pts_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  input  logic [SLICES-1:0] grant,
  output logic room_if_leave,
  output logic room_if_stay,
  output logic leave,

  input  logic [1:0] merge_valid,
  input  logic [1:0][255:0] merge_data,

  output logic out_valid,
  output logic [255:0] out_data,
  input  logic out_ready,
  output logic sent
);

  localparam int ARM_SLICES = SLICES / 2;

  logic [1:0] granted_arm;
  logic [1:0] capture_valid;
  logic [1:0][255:0] capture_data;
  logic [1:0] capture_clock;
  logic arriving;
  logic [255:0] arriving_data;

  logic head_valid;
  logic head_free;
  logic head_load;
  logic head_clock;
  logic [1:0] stored;
  logic [1:0] store_write;
  logic [1:0] store_read;
  logic [2:0][255:0] store_data;
  logic [2:0] store_clock;
  logic [255:0] store_head;
  logic [1:0] head_valid_next;
  logic [1:0] head_load_next;
  logic [1:0][1:0] stored_next;
  logic [1:0][1:0] store_write_next;
  logic [1:0][1:0] store_read_next;

  logic [1:0] in_flight;
  logic [2:0] free_entries;

  // arm capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_arm <= 2'd0;
      capture_valid <= 2'd0;
    end else begin
      granted_arm[0] <= |grant[0 +: ARM_SLICES];
      granted_arm[1] <= |grant[ARM_SLICES +: ARM_SLICES];
      capture_valid <= merge_valid;
    end
  end

  for (genvar arm = 0; arm < 2; arm++) begin : g_capture
    pts_clock_gate u_gate (
      .clk(clk),
      .enable(granted_arm[arm]),
      .test_enable(scan_en),
      .gclk(capture_clock[arm])
    );

    logic [255:0] record;

    always_ff @(posedge capture_clock[arm]) begin
      record <= merge_data[arm];
    end

    assign capture_data[arm] = record;
  end

  // One grant is made per cycle, so at most one arm captures a record.
  assign arriving = |capture_valid;
  assign arriving_data = ({256{capture_valid[0]}} & capture_data[0]) | ({256{capture_valid[1]}} & capture_data[1]);

  // Next state for a head that stays and for a head that leaves. Both are
  // formed from registers, and out_ready only selects between them.
  assign leave = head_valid & out_ready & port_rst_n;
  assign head_free = ~head_valid | leave;
  assign store_head = store_read == 2'd2 ? store_data[2] : store_read == 2'd1 ? store_data[1] : store_data[0];

  for (genvar leaving = 0; leaving < 2; leaving++) begin : g_next
    logic free;
    logic refill;
    logic keep;

    assign free = leaving == 1 ? 1'b1 : ~head_valid;
    assign refill = free & (stored != 2'd0);
    assign keep = arriving & ~(free & (stored == 2'd0));
    assign head_valid_next[leaving] = free ? ((stored != 2'd0) | arriving) : head_valid;
    assign stored_next[leaving] = stored + 2'(keep) - 2'(refill);
    assign store_write_next[leaving] = keep ? ((store_write == 2'd2) ? 2'd0 : store_write + 2'd1) : store_write;
    assign store_read_next[leaving] = refill ? ((store_read == 2'd2) ? 2'd0 : store_read + 2'd1) : store_read;
    assign head_load_next[leaving] = free & ((stored != 2'd0) | arriving);
  end

  assign head_load = leave ? head_load_next[1] : head_load_next[0];

  // head register
  pts_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gclk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    out_data <= (stored != 2'd0) ? store_head : arriving_data;
  end

  // Entries behind the head. An arriving record is always written at the
  // write pointer, and the pointer only moves when the record stays there.
  for (genvar entry = 0; entry < 3; entry++) begin : g_store
    logic [255:0] record;

    pts_clock_gate u_gate (
      .clk(clk),
      .enable(arriving & (store_write == 2'(entry))),
      .test_enable(scan_en),
      .gclk(store_clock[entry])
    );

    always_ff @(posedge store_clock[entry]) begin
      record <= arriving_data;
    end

    assign store_data[entry] = record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      stored <= 2'd0;
      store_write <= 2'd0;
      store_read <= 2'd0;
      sent <= 1'b0;
    end else begin
      head_valid <= leave ? head_valid_next[1] : head_valid_next[0];
      stored <= leave ? stored_next[1] : stored_next[0];
      store_write <= leave ? store_write_next[1] : store_write_next[0];
      store_read <= leave ? store_read_next[1] : store_read_next[0];
      sent <= leave;
    end
  end

  // Records on their way: the grant register, the merge bus and the captures.
  assign in_flight = 2'(|grant) + 2'(|granted_arm) + 2'(arriving);
  assign free_entries = 3'd4 - 3'(head_valid) - 3'(stored);
  assign room_if_leave = free_entries + 3'd1 > 3'(in_flight);
  assign room_if_stay = free_entries > 3'(in_flight);

  // The valid port falls with the reset pin, ahead of the synchronous reset.
  assign out_valid = head_valid & port_rst_n;

  // the buffer never overflows
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(arriving && stored == 2'd3 && !head_free));
      assert (!(merge_valid != 2'd0 && granted_arm == 2'd0));
    end
  end

endmodule
