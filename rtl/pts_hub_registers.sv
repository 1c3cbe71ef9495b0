// Hub status counters and ring node
//
// The malformed and sent counters count in the clk domain and cross to the
// ring domain together as one continuously refreshed snapshot. The hub node
// is the first node of the ring, and the frame that comes back from the last
// slice is registered once more before it leaves on ring_out.
module pts_hub_registers
  import pts_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_port_rst_n,
  input  logic snapshot_rst_n,
  input  logic scan_en,

  input  logic [2:0] malformed,
  input  logic sent,

  input  logic ring_in_valid,
  input  logic ring_in_write,
  input  logic [RING_NODE_BITS-1:0] ring_in_node,
  input  logic [RING_ADDR_BITS-1:0] ring_in_addr,
  input  logic [RING_DATA_BITS-1:0] ring_in_data,
  input  logic ring_in_done,

  output logic node_out_valid,
  output logic node_out_write,
  output logic [RING_NODE_BITS-1:0] node_out_node,
  output logic [RING_ADDR_BITS-1:0] node_out_addr,
  output logic [RING_DATA_BITS-1:0] node_out_data,
  output logic node_out_done,

  input  logic return_valid,
  input  logic return_write,
  input  logic [RING_NODE_BITS-1:0] return_node,
  input  logic [RING_ADDR_BITS-1:0] return_addr,
  input  logic [RING_DATA_BITS-1:0] return_data,
  input  logic return_done,

  output logic ring_out_valid,
  output logic ring_out_write,
  output logic [RING_NODE_BITS-1:0] ring_out_node,
  output logic [RING_ADDR_BITS-1:0] ring_out_addr,
  output logic [RING_DATA_BITS-1:0] ring_out_data,
  output logic ring_out_done
);

  logic [3:0][31:0] counter;
  logic [3:0] counter_step;
  logic [3:0][31:0] snapshot;
  logic snapshot_update;

  logic [RING_ADDR_BITS-1:0] register_address;
  logic [31:0] register_read;
  logic register_write;
  logic [31:0] register_write_data;
  logic [31:0] scratch;
  logic scratch_load;
  logic scratch_clock;
  logic return_frame_valid;

  // status counters: malformed ingress, TM, egress, then records sent
  assign counter_step = {sent, malformed};

  for (genvar index = 0; index < 4; index++) begin : g_counter
    pts_hub_counter u_counter (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .step(counter_step[index]),
      .count(counter[index])
    );
  end

  // Snapshot crossing to the ring domain. Its ring side is reset by rst_n
  // rather than by ring_rst_n, so a ring reset alone leaves the snapshot
  // running and a read right after it still returns the counters.
  pts_handshake #(.WIDTH(128)) u_snapshot (
    .src_clk(clk),
    .src_rst_n(rst_n),
    .src_data(counter),
    .dst_clk(ring_clk),
    .dst_rst_n(snapshot_rst_n),
    .dst_data(snapshot),
    .dst_update(snapshot_update)
  );

  // hub node
  pts_ring_node u_node (
    .ring_clk(ring_clk),
    .rst_n(ring_rst_n),
    .in_valid(ring_in_valid),
    .in_write(ring_in_write),
    .in_node(ring_in_node),
    .in_addr(ring_in_addr),
    .in_data(ring_in_data),
    .in_done(ring_in_done),
    .out_valid(node_out_valid),
    .out_write(node_out_write),
    .out_node(node_out_node),
    .out_addr(node_out_addr),
    .out_data(node_out_data),
    .out_done(node_out_done),
    .reg_addr(register_address),
    .reg_rdata(register_read),
    .reg_write(register_write),
    .reg_wdata(register_write_data)
  );

  always_comb begin
    case (register_address)
      4'd0: register_read = BLOCK_ID;
      4'd1: register_read = snapshot[0];
      4'd2: register_read = snapshot[1];
      4'd3: register_read = snapshot[2];
      4'd4: register_read = snapshot[3];
      4'd5: register_read = scratch;
      default: register_read = 32'd0;
    endcase
  end

  // scratch register
  assign scratch_load = (register_write & (register_address == 4'd5)) | ~ring_rst_n;

  pts_clock_gate u_scratch_gate (
    .clk(ring_clk),
    .enable(scratch_load),
    .test_enable(scan_en),
    .gclk(scratch_clock)
  );

  always_ff @(posedge scratch_clock) begin
    if (!ring_rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= register_write_data;
    end
  end

  // frame back from the last slice
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      return_frame_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_node <= '0;
      ring_out_addr <= '0;
      ring_out_done <= 1'b0;
    end else begin
      return_frame_valid <= return_valid;
      ring_out_write <= return_write;
      ring_out_node <= return_node;
      ring_out_addr <= return_addr;
      ring_out_done <= return_done;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= return_data;
  end

  // The valid port falls with the ring reset pin, ahead of the synchronous reset.
  assign ring_out_valid = return_frame_valid & ring_port_rst_n;

endmodule
