// Output buffer of the slice and its merge register
//
// Records wait in a two-entry register stage, with the 64x256 macro behind it as a FIFO for
// the overflow. A record from the write stage goes straight to the register stage when the
// FIFO is empty and no FIFO read is on its way, and to the FIFO otherwise, so the order is
// kept. mg_count reports the register stage alone, which is what a grant can take in the
// next cycle. The single macro port gives a write priority over the refill read.
module pts_slice_output
  import pts_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic record_valid,
  input  logic [255:0] record,
  output logic output_room,

  output logic [1:0] mg_count,
  input  logic mg_grant,
  output logic mg_valid,
  output logic [255:0] mg_data
);

  localparam int POINTER_BITS = $clog2(OUT_FIFO_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  // Three records can still come after an issue decision, from the W, C and I stages. Records
  // enter the FIFO whenever it is not empty, so we count the FIFO alone as the room.
  localparam int ROOM_LIMIT = OUT_FIFO_DEPTH - 3;

  logic [POINTER_BITS-1:0] fifo_write_pointer;
  logic [POINTER_BITS-1:0] fifo_read_pointer;
  logic [COUNT_BITS-1:0] fifo_count;
  logic [COUNT_BITS-1:0] held;
  logic read_pending;
  logic grant_previous;
  logic bypass;
  logic fifo_write;
  logic fifo_read;
  logic [255:0] fifo_read_data;

  logic [1:0] stage_count;
  logic stage_head;
  logic stage_tail;
  logic stage_push;
  logic [255:0] stage_push_data;
  logic [255:0] stage_data [2];
  logic [1:0] stage_clk;
  logic [1:0] stage_next_count;
  logic merge_clk;

  // routing of a new record
  assign bypass = record_valid & (fifo_count == '0) & ~read_pending & (stage_count != 2'd2);
  assign fifo_write = record_valid & ~bypass;
  assign fifo_read = ~fifo_write & (fifo_count != '0) & ((2'(read_pending) + stage_count) <= 2'd1);

  pts_sram_out u_fifo (
    .clk(clk),
    .enable(fifo_write | fifo_read),
    .write(fifo_write),
    .address(fifo_write ? fifo_write_pointer : fifo_read_pointer),
    .write_data(record),
    .read_data(fifo_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      read_pending <= 1'b0;
    end else begin
      if (fifo_write) begin
        fifo_write_pointer <= fifo_write_pointer + 1'b1;
      end
      if (fifo_read) begin
        fifo_read_pointer <= fifo_read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_BITS'(fifo_write) - COUNT_BITS'(fifo_read);
      read_pending <= fifo_read;
    end
  end

  // register stage
  assign stage_push = bypass | read_pending;
  assign stage_push_data = read_pending ? fifo_read_data : record;
  assign stage_tail = stage_head ^ (stage_count == 2'd1);
  assign stage_next_count = stage_count + 2'(stage_push) - 2'(mg_grant);

  for (genvar i = 0; i < 2; i++) begin : g_stage
    pts_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_push & (stage_tail == 1'(i))),
      .test_enable(scan_en),
      .gclk(stage_clk[i])
    );

    logic [255:0] stored;

    always_ff @(posedge stage_clk[i]) begin
      stored <= stage_push_data;
    end

    assign stage_data[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= '0;
      stage_head <= 1'b0;
    end else begin
      stage_count <= stage_next_count;
      if (mg_grant) begin
        stage_head <= ~stage_head;
      end
    end
  end

  assign mg_count = stage_count;

  // merge register, zero unless granted
  pts_clock_gate u_merge_gate (
    .clk(clk),
    .enable(mg_grant | mg_valid | ~rst_n),
    .test_enable(scan_en),
    .gclk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (mg_grant && rst_n) begin
      mg_data <= stage_data[stage_head];
    end else begin
      mg_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mg_valid <= 1'b0;
    end else begin
      mg_valid <= mg_grant;
    end
  end

  // issue back-pressure
  // held counts every record in the buffer but takes a grant off one cycle late, which keeps
  // mg_grant out of the adder and only errs on the safe side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_previous <= 1'b0;
      held <= '0;
      output_room <= 1'b0;
    end else begin
      grant_previous <= mg_grant;
      held <= held + COUNT_BITS'(record_valid) - COUNT_BITS'(grant_previous);
      output_room <= (held + COUNT_BITS'(record_valid) - COUNT_BITS'(grant_previous)) <= COUNT_BITS'(ROOM_LIMIT);
    end
  end

  // The hub grants only what mg_count reports.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!mg_grant || stage_count != 2'd0);
    end
  end

endmodule
