// Madtom-PTS hub: intake, hashing, steering, merge and hub registers
//
// Records taken from the three streams in one cycle move as a group through
// the port stages, the intake buffer, the hash stage and the launch
// registers, which drive the steering buses of the two arms. The arbiter
// grants one slice per cycle, the arm merge buses are captured and the
// records leave through the output buffer. The hub also holds both reset
// synchronizers and ring node 0.
module pts_hub
  import pts_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [HUB_SCAN_CHAINS-1:0] scan_in,
  output logic [HUB_SCAN_CHAINS-1:0] scan_out,

  // input streams
  input  logic ig_valid,
  input  logic [127:0] ig_data,
  output logic ig_ready,
  input  logic tm_valid,
  input  logic [127:0] tm_data,
  output logic tm_ready,
  input  logic eg_valid,
  input  logic [127:0] eg_data,
  output logic eg_ready,

  // output stream
  output logic out_valid,
  output logic [255:0] out_data,
  input  logic out_ready,

  // register ring ports
  input  logic ring_in_valid,
  input  logic ring_in_write,
  input  logic [RING_NODE_BITS-1:0] ring_in_node,
  input  logic [RING_ADDR_BITS-1:0] ring_in_addr,
  input  logic [RING_DATA_BITS-1:0] ring_in_data,
  input  logic ring_in_done,
  output logic ring_out_valid,
  output logic ring_out_write,
  output logic [RING_NODE_BITS-1:0] ring_out_node,
  output logic [RING_ADDR_BITS-1:0] ring_out_addr,
  output logic [RING_DATA_BITS-1:0] ring_out_data,
  output logic ring_out_done,

  // ring to the first slice and back from the last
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

  // steering buses, one per arm
  output logic [SLICES-1:0] st_ig_valid,
  output logic [1:0][31:0] st_ig_id,
  output logic [1:0][63:0] st_ig_fields,
  output logic [1:0][SET_BITS-1:0] st_ig_set,
  output logic [SLICES-1:0] st_tm_valid,
  output logic [1:0][31:0] st_tm_id,
  output logic [1:0][63:0] st_tm_fields,
  output logic [1:0][5:0] st_tm_copies,
  output logic [1:0][SET_BITS-1:0] st_tm_set,
  output logic [SLICES-1:0] st_eg_valid,
  output logic [1:0][31:0] st_eg_id,
  output logic [1:0][63:0] st_eg_fields,
  output logic [1:0][SET_BITS-1:0] st_eg_set,

  // credits and clear
  input  logic [SLICES-1:0] cr_return,
  input  logic [SLICES-1:0] cr_clear_done,

  // merge
  input  logic [SLICES-1:0][1:0] mg_count,
  output logic [SLICES-1:0] mg_grant,
  input  logic [1:0] mg_arm_valid,
  input  logic [1:0][255:0] mg_arm_data
);

  logic core_rst_n;
  logic ring_core_rst_n;
  logic snapshot_rst_n;
  logic port_rst_n;
  logic ring_port_rst_n;
  logic clear_done;

  logic [2:0] in_valid;
  logic [2:0][127:0] in_data;
  logic in_ready;
  logic pop;
  logic head_valid;
  logic [2:0] head_stream_valid;
  logic [2:0][127:0] head_data;

  logic launch;
  logic stage_valid;
  logic [2:0][31:0] stage_id;
  logic [2:0][63:0] stage_fields;
  logic [5:0] stage_copies;
  logic [2:0][SLICES-1:0] stage_slice;
  logic [2:0][SET_BITS-1:0] stage_set;
  logic [2:0] malformed;

  logic [2:0][SLICES-1:0] launch_valid;
  logic [1:0][2:0][31:0] launch_id;
  logic [1:0][2:0][63:0] launch_fields;
  logic [1:0][2:0][SET_BITS-1:0] launch_set;

  logic room_if_leave;
  logic room_if_stay;
  logic leave;
  logic sent;

  assign scan_out = '0;

  // reset synchronizers
  pts_reset_sync u_reset_sync (
    .clk(clk),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  pts_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_async_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(ring_core_rst_n)
  );

  // The port gates get synchronizers of their own, so that they stay off the
  // large reset trees. The ingress and egress stages share this one, and the
  // TM stage holds its own. Either copy may release one cycle apart from the
  // logic reset, which is harmless because the gated flags are reset too.
  pts_reset_sync u_port_reset_sync (
    .clk(clk),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(port_rst_n)
  );

  pts_reset_sync u_ring_port_reset_sync (
    .clk(ring_clk),
    .rst_async_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(ring_port_rst_n)
  );

  pts_reset_sync u_snapshot_reset_sync (
    .clk(ring_clk),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(snapshot_rst_n)
  );

  // every slice has cleared its table
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= &cr_clear_done;
    end
  end

  // Port stages, one per stream. Every input that they take from the hub is
  // a register output, so that a stage may stand away from the hub's logic.
  pts_port_stage u_ig_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_async_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .intake_ready(in_ready),
    .pin_valid(ig_valid),
    .pin_data(ig_data),
    .pin_ready(ig_ready),
    .out_valid(in_valid[0]),
    .out_data(in_data[0])
  );

  pts_port_stage #(
    .OWN_PORT_RESET(1'b1)
  ) u_tm_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_async_n(rst_n),
    .port_rst_n(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .intake_ready(in_ready),
    .pin_valid(tm_valid),
    .pin_data(tm_data),
    .pin_ready(tm_ready),
    .out_valid(in_valid[1]),
    .out_data(in_data[1])
  );

  pts_port_stage u_eg_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_async_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .intake_ready(in_ready),
    .pin_valid(eg_valid),
    .pin_data(eg_data),
    .pin_ready(eg_ready),
    .out_valid(in_valid[2]),
    .out_data(in_data[2])
  );

  // intake
  pts_hub_intake u_intake (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .pop(pop),
    .head_valid(head_valid),
    .head_stream_valid(head_stream_valid),
    .head_data(head_data)
  );

  // header check and hash
  pts_hub_hash u_hash (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_stream_valid(head_stream_valid),
    .head_data(head_data),
    .pop(pop),
    .launch(launch),
    .stage_valid(stage_valid),
    .stage_slice(stage_slice),
    .stage_id(stage_id),
    .stage_fields(stage_fields),
    .stage_copies(stage_copies),
    .stage_set(stage_set),
    .malformed(malformed)
  );

  // credits and launch
  pts_hub_launch u_launch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_slice(stage_slice),
    .stage_id(stage_id),
    .stage_fields(stage_fields),
    .stage_copies(stage_copies),
    .stage_set(stage_set),
    .launch(launch),
    .credit_return(cr_return),
    .launch_valid(launch_valid),
    .launch_id(launch_id),
    .launch_fields(launch_fields),
    .launch_set(launch_set),
    .launch_copies(st_tm_copies)
  );

  assign st_ig_valid = launch_valid[0];
  assign st_tm_valid = launch_valid[1];
  assign st_eg_valid = launch_valid[2];

  for (genvar arm = 0; arm < 2; arm++) begin : g_arm
    assign st_ig_id[arm] = launch_id[arm][0];
    assign st_ig_fields[arm] = launch_fields[arm][0];
    assign st_ig_set[arm] = launch_set[arm][0];
    assign st_tm_id[arm] = launch_id[arm][1];
    assign st_tm_fields[arm] = launch_fields[arm][1];
    assign st_tm_set[arm] = launch_set[arm][1];
    assign st_eg_id[arm] = launch_id[arm][2];
    assign st_eg_fields[arm] = launch_fields[arm][2];
    assign st_eg_set[arm] = launch_set[arm][2];
  end

  // merge
  pts_hub_arbiter u_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .count(mg_count),
    .room_if_leave(room_if_leave),
    .room_if_stay(room_if_stay),
    .leave(leave),
    .grant(mg_grant)
  );

  pts_hub_output u_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .grant(mg_grant),
    .room_if_leave(room_if_leave),
    .room_if_stay(room_if_stay),
    .leave(leave),
    .merge_valid(mg_arm_valid),
    .merge_data(mg_arm_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .sent(sent)
  );

  // status counters and ring node 0
  pts_hub_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_core_rst_n),
    .ring_port_rst_n(ring_port_rst_n),
    .snapshot_rst_n(snapshot_rst_n),
    .scan_en(scan_en),
    .malformed(malformed),
    .sent(sent),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_node(ring_in_node),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_in_done(ring_in_done),
    .node_out_valid(node_out_valid),
    .node_out_write(node_out_write),
    .node_out_node(node_out_node),
    .node_out_addr(node_out_addr),
    .node_out_data(node_out_data),
    .node_out_done(node_out_done),
    .return_valid(return_valid),
    .return_write(return_write),
    .return_node(return_node),
    .return_addr(return_addr),
    .return_data(return_data),
    .return_done(return_done),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_node(ring_out_node),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .ring_out_done(ring_out_done)
  );

endmodule
