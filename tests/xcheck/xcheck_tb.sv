// Four-state check: no control output of madtom_pts is unknown after reset
`timescale 1ps/1ps

module xcheck_tb;
  import pts_pkg::*;

  localparam int CLK_HALF_PS = 444;
  localparam int RING_HALF_PS = 2500;
  localparam int RESET_RING_CYCLES = 8;
  localparam int CYCLES = 1000;
  localparam int RECORDS = 40;
  localparam int READY_LIMIT = 600;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic ig_valid = 1'b0;
  logic [127:0] ig_data = '0;
  logic ig_ready;
  logic tm_valid = 1'b0;
  logic [127:0] tm_data = '0;
  logic tm_ready;
  logic eg_valid = 1'b0;
  logic [127:0] eg_data = '0;
  logic eg_ready;
  logic out_valid;
  logic [255:0] out_data;
  logic out_ready = 1'b0;

  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic [RING_NODE_BITS-1:0] ring_in_node = '0;
  logic [RING_ADDR_BITS-1:0] ring_in_addr = '0;
  logic [RING_DATA_BITS-1:0] ring_in_data = '0;
  logic ring_in_done = 1'b0;
  logic ring_out_valid;
  logic ring_out_write;
  logic [RING_NODE_BITS-1:0] ring_out_node;
  logic [RING_ADDR_BITS-1:0] ring_out_addr;
  logic [RING_DATA_BITS-1:0] ring_out_data;
  logic ring_out_done;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  always #CLK_HALF_PS clk = ~clk;
  always #RING_HALF_PS ring_clk = ~ring_clk;

  madtom_pts dut (.*);

  // results, also written by the slice probes
  logic checking = 1'b0;
  int probes = 0;
  int unknown_cycles = 0;
  int cycles = 0;
  int records_out = 0;
  int frames_sent = 0;
  int frames_back = 0;

  // top-level control outputs
  logic [5:0] top_controls;
  logic top_reported = 1'b0;
  assign top_controls = {ig_ready, tm_ready, eg_ready, out_valid, ring_out_valid, ring_out_done};

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      if ($isunknown(top_controls)) begin
        unknown_cycles++;
        if (!top_reported) begin
          $error("unknown top-level control output at %0t ps: ig_ready %b tm_ready %b eg_ready %b out_valid %b ring_out_valid %b ring_out_done %b",
            $time, ig_ready, tm_ready, eg_ready, out_valid, ring_out_valid, ring_out_done);
          top_reported = 1'b1;
        end
      end
    end
  end

  // records: packet ID, fields, type, copies, reserved bits and even parity
  function automatic logic [127:0] record(logic [31:0] id, logic [3:0] kind, logic [5:0] copy_count);
    logic [127:0] value;
    value = {id, {$urandom, $urandom}, kind, copy_count, 22'd0};
    value[0] = ^value[127:1];
    return value;
  endfunction

  logic [31:0] ids [RECORDS];
  logic [5:0] copies [RECORDS];
  int ingress_next = 0;
  int tm_next = 0;
  int egress_next = 0;
  int egress_copy = 0;

  // resets, both together, at twice the minimum length
  initial begin
    repeat (RESET_RING_CYCLES / 2) @(posedge ring_clk);
    checking = 1'b1;
    repeat (RESET_RING_CYCLES / 2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  end

  // record traffic after the table clear, with back-pressure at the output
  initial begin
    int waited;

    for (int index = 0; index < RECORDS; index++) begin
      ids[index] = $urandom;
      copies[index] = 6'($urandom_range(1, 3));
    end

    wait (rst_n);
    waited = 0;
    while (!(ig_ready === 1'b1 && tm_ready === 1'b1 && eg_ready === 1'b1)) begin
      @(negedge clk);
      waited++;
      if (waited > READY_LIMIT) begin
        $fatal(1, "inputs not ready %0d cycles after reset", READY_LIMIT);
      end
    end

    while (cycles < CYCLES) begin
      @(posedge clk);
      if (out_valid === 1'b1 && out_ready) begin
        records_out++;
      end
      if (ig_valid && ig_ready === 1'b1) begin
        ingress_next++;
      end
      if (tm_valid && tm_ready === 1'b1) begin
        tm_next++;
      end
      if (eg_valid && eg_ready === 1'b1) begin
        egress_copy++;
        if (egress_copy == copies[egress_next]) begin
          egress_next++;
          egress_copy = 0;
        end
      end

      // A record stays on offer until it is taken, and egress copies follow
      // their TM record by a few records.
      @(negedge clk);
      out_ready = $urandom_range(0, 4) != 0;
      if (!ig_valid || ig_ready === 1'b1) begin
        ig_valid = ingress_next < RECORDS && $urandom_range(0, 3) != 0;
        ig_data = ig_valid ? record(ids[ingress_next], TYPE_INGRESS, 6'd0) : '0;
      end
      if (!tm_valid || tm_ready === 1'b1) begin
        tm_valid = tm_next < RECORDS && $urandom_range(0, 3) != 0;
        tm_data = tm_valid ? record(ids[tm_next], TYPE_TM, copies[tm_next]) : '0;
      end
      if (!eg_valid || eg_ready === 1'b1) begin
        eg_valid = (egress_next + 2 < tm_next || (tm_next == RECORDS && egress_next < RECORDS)) && $urandom_range(0, 2) != 0;
        eg_data = eg_valid ? record(ids[egress_next], TYPE_EGRESS, 6'd0) : '0;
      end
    end

    ig_valid = 1'b0;
    tm_valid = 1'b0;
    eg_valid = 1'b0;
    finish_run();
  end

  // ring frames: faster ticks and a short timeout in every slice, then reads
  task automatic send_frame(logic write, int node, int address, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_node = RING_NODE_BITS'(node);
    ring_in_addr = RING_ADDR_BITS'(address);
    ring_in_data = data;
    ring_in_done = 1'b0;
    frames_sent++;
  endtask

  initial begin
    wait (rst_n && ring_rst_n);
    repeat (4) @(posedge ring_clk);
    send_frame(1'b0, 0, 0, '0);
    send_frame(1'b1, 0, 5, 32'h1234_5678);
    for (int node = 1; node <= SLICES; node++) begin
      send_frame(1'b1, node, 1, 32'd1);
      send_frame(1'b1, node, 0, 32'd120);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (60) @(posedge ring_clk);
    for (int node = 0; node <= SLICES; node++) begin
      send_frame(1'b0, node, node == 0 ? 4 : 2, '0);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_done === 1'b1) begin
      frames_back++;
    end
  end

  task automatic finish_run();
    int failures;

    failures = 0;
    if (probes != SLICES) begin
      $error("%0d slice probes bound, expected %0d", probes, SLICES);
      failures++;
    end
    if (records_out == 0) begin
      $error("no stitched record left the block");
      failures++;
    end
    if (frames_back != frames_sent) begin
      $error("%0d of %0d ring frames came back executed", frames_back, frames_sent);
      failures++;
    end
    if (unknown_cycles != 0) begin
      failures++;
    end
    $display("xcheck: %0d cycles checked, %0d with an unknown control output, %0d slice probes, %0d records in, %0d out, %0d of %0d ring frames back",
      cycles, unknown_cycles, probes, ingress_next, records_out, frames_back, frames_sent);
    if (failures != 0) begin
      $fatal(1, "xcheck: FAIL");
    end
    $display("xcheck: PASS");
    $finish;
  endtask

endmodule

// Slice outputs to the hub, checked in every pts_slice. The probe is bound
// to the module rather than reached by instance path, because a netlist of
// the top escapes the names of the slice instances.
module xcheck_slice_probe (
  input logic clk,
  input logic cr_return,
  input logic cr_clear_done,
  input logic [1:0] mg_count,
  input logic mg_valid
);

  logic reported = 1'b0;

  initial begin
    xcheck_tb.probes += 1;
  end

  always @(negedge clk) begin
    if (xcheck_tb.checking && $isunknown({cr_return, cr_clear_done, mg_count, mg_valid})) begin
      xcheck_tb.unknown_cycles++;
      if (!reported) begin
        $error("unknown slice control output in %m at %0t ps: cr_return %b cr_clear_done %b mg_count %b mg_valid %b",
          $time, cr_return, cr_clear_done, mg_count, mg_valid);
        reported = 1'b1;
      end
    end
  end

endmodule

bind pts_slice xcheck_slice_probe u_xcheck_probe (
  .clk(clk),
  .cr_return(cr_return),
  .cr_clear_done(cr_clear_done),
  .mg_count(mg_count),
  .mg_valid(mg_valid)
);
