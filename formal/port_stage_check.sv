// Properties of the port stages and the intake, on the hub's own wiring
//
// The hash, launch, merge and ring modules are cut out, so pop and everything
// behind the intake are free. With ORDER_CHECKS the reset is released once and
// every record carries the count of clk edges, which the checks follow from
// the pins to the intake's head.
module port_stage_check
  import pts_pkg::*;
#(
  parameter bit ORDER_CHECKS = 1'b0
) (
  input logic rst_free,
  input logic ig_valid,
  input logic tm_valid,
  input logic eg_valid,
  input logic [SLICES-1:0] cr_clear_done
);

  localparam int DEPTH = 6;
  localparam int EDGE_BITS = 6;

  logic clk;
  logic first = 1'b1;
  logic [EDGE_BITS-1:0] edges = '0;
  logic rst_n;
  logic ig_ready;
  logic tm_ready;
  logic eg_ready;
  logic [127:0] ig_data;
  logic [127:0] tm_data;
  logic [127:0] eg_data;

  step_clock u_clock (
    .clk(clk)
  );

  always_ff @(posedge clk) begin
    first <= 1'b0;
    edges <= edges + 1'b1;
  end

  // Reset at the start. The order checks release it after two edges and keep
  // it released, since a reset drops the records in flight.
  if (ORDER_CHECKS) begin : g_one_reset
    assign rst_n = edges >= EDGE_BITS'(2);
  end else begin : g_free_reset
    assign rst_n = rst_free;
    always_comb if (first) assume (!rst_n);
  end

  // each record carries the edge count in its ID field
  assign ig_data = {edges, (128 - EDGE_BITS)'(0)};
  assign tm_data = {edges, (128 - EDGE_BITS)'(0)};
  assign eg_data = {edges, (128 - EDGE_BITS)'(0)};

  pts_hub u_hub (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(1'b0),
    .ring_rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .ig_valid(ig_valid),
    .ig_data(ig_data),
    .ig_ready(ig_ready),
    .tm_valid(tm_valid),
    .tm_data(tm_data),
    .tm_ready(tm_ready),
    .eg_valid(eg_valid),
    .eg_data(eg_data),
    .eg_ready(eg_ready),
    .out_valid(),
    .out_data(),
    .out_ready(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_write(1'b0),
    .ring_in_node('0),
    .ring_in_addr('0),
    .ring_in_data('0),
    .ring_in_done(1'b0),
    .ring_out_valid(),
    .ring_out_write(),
    .ring_out_node(),
    .ring_out_addr(),
    .ring_out_data(),
    .ring_out_done(),
    .node_out_valid(),
    .node_out_write(),
    .node_out_node(),
    .node_out_addr(),
    .node_out_data(),
    .node_out_done(),
    .return_valid(1'b0),
    .return_write(1'b0),
    .return_node('0),
    .return_addr('0),
    .return_data('0),
    .return_done(1'b0),
    .st_ig_valid(),
    .st_ig_id(),
    .st_ig_fields(),
    .st_ig_set(),
    .st_tm_valid(),
    .st_tm_id(),
    .st_tm_fields(),
    .st_tm_copies(),
    .st_tm_set(),
    .st_eg_valid(),
    .st_eg_id(),
    .st_eg_fields(),
    .st_eg_set(),
    .cr_return('0),
    .cr_clear_done(cr_clear_done),
    .mg_count('0),
    .mg_grant(),
    .mg_arm_valid('0),
    .mg_arm_data('0)
  );

  // the hash stage pops only a held group
  always_comb assume (!u_hub.pop || u_hub.head_valid);

  // lockstep
  always_comb if (!first) begin
    assert (u_hub.u_ig_stage.ready_flag == u_hub.u_tm_stage.ready_flag);
    assert (u_hub.u_eg_stage.ready_flag == u_hub.u_tm_stage.ready_flag);
    assert (u_hub.u_ig_stage.held == u_hub.u_tm_stage.held);
    assert (u_hub.u_eg_stage.held == u_hub.u_tm_stage.held);
    assert (u_hub.u_ig_stage.write_slot == u_hub.u_tm_stage.write_slot);
    assert (u_hub.u_eg_stage.write_slot == u_hub.u_tm_stage.write_slot);
    assert (u_hub.u_ig_stage.read_slot == u_hub.u_tm_stage.read_slot);
    assert (u_hub.u_eg_stage.read_slot == u_hub.u_tm_stage.read_slot);
    assert (u_hub.u_ig_stage.load == u_hub.u_tm_stage.load);
    assert (u_hub.u_eg_stage.load == u_hub.u_tm_stage.load);
  end

  // occupancy
  always_comb if (!first) begin
    assert (u_hub.u_tm_stage.held <= 2'd2);
    assert (!u_hub.u_tm_stage.ready_flag || u_hub.u_tm_stage.held <= 2'd1);
    assert (u_hub.u_tm_stage.load[1] == (u_hub.u_tm_stage.ready_flag & u_hub.u_tm_stage.write_slot));
    assert (u_hub.u_tm_stage.load[0] == (u_hub.u_tm_stage.ready_flag & ~u_hub.u_tm_stage.write_slot));
    assert ((u_hub.u_tm_stage.held == 2'd1) == (u_hub.u_tm_stage.write_slot != u_hub.u_tm_stage.read_slot));
  end

  // one ready on three ports
  always_comb if (!first) begin
    assert (u_hub.u_port_reset_sync.stage_first
            == u_hub.u_tm_stage.g_own_reset.u_port_reset_sync.stage_first);
    assert (u_hub.u_port_reset_sync.stage_second
            == u_hub.u_tm_stage.g_own_reset.u_port_reset_sync.stage_second);
    assert (ig_ready == tm_ready);
    assert (eg_ready == tm_ready);
  end

  // full rate: an intake that takes in every cycle keeps ready high
  logic intake_took = 1'b0;

  always_ff @(posedge clk) begin
    intake_took <= u_hub.core_rst_n & u_hub.clear_done & u_hub.in_ready;
  end

  always_comb if (!first && intake_took) assert (u_hub.u_tm_stage.ready_flag);

  // Order from the pins to the intake's head. Each stream keeps the edge
  // counts of the records it took, and every record that leaves the head
  // must be the oldest of its stream. The three records of a group carry
  // one count, and groups leave in the order taken.
  if (ORDER_CHECKS) begin : g_order
    logic [2:0] taken;
    logic [2:0] leaving;
    logic [2:0][EDGE_BITS-1:0] head_edge;
    logic [EDGE_BITS-1:0] last_left = '0;
    logic any_left = 1'b0;

    // followed from the release, once the reset has cleared the intake
    assign taken = {3{rst_n}} & {eg_valid & eg_ready, tm_valid & tm_ready, ig_valid & ig_ready};
    assign leaving = {3{rst_n & u_hub.pop}} & u_hub.head_stream_valid;

    for (genvar stream = 0; stream < 3; stream++) begin : g_edge
      assign head_edge[stream] = u_hub.head_data[stream][127 -: EDGE_BITS];
    end

    for (genvar stream = 0; stream < 3; stream++) begin : g_stream
      logic [DEPTH-1:0][EDGE_BITS-1:0] kept;
      logic [3:0] count = '0;
      logic [EDGE_BITS-1:0] oldest;

      assign oldest = kept[0];

      always_ff @(posedge clk) begin
        if (leaving[stream]) begin
          for (int index = 0; index < DEPTH - 1; index++) kept[index] <= kept[index + 1];
        end
        if (taken[stream]) kept[count - 4'(leaving[stream])] <= edges;
        count <= count + 4'(taken[stream]) - 4'(leaving[stream]);
      end

      always_comb begin
        assert (count < 4'(DEPTH));
        if (leaving[stream]) begin
          assert (count != 4'd0);
          assert (head_edge[stream] == oldest);
          assert (!any_left || EDGE_BITS'(head_edge[stream] - last_left - 1'b1) < EDGE_BITS'(2 ** (EDGE_BITS - 1)));
        end
      end
    end

    always_comb begin
      if (leaving[0] && leaving[1]) assert (head_edge[0] == head_edge[1]);
      if (leaving[1] && leaving[2]) assert (head_edge[1] == head_edge[2]);
      if (leaving[0] && leaving[2]) assert (head_edge[0] == head_edge[2]);
    end

    always_ff @(posedge clk) begin
      if (leaving[2]) last_left <= head_edge[2];
      else if (leaving[1]) last_left <= head_edge[1];
      else if (leaving[0]) last_left <= head_edge[0];
      if (|leaving) any_left <= 1'b1;
    end

    // The DR-1 case: an egress record taken one edge after its TM record,
    // with the TM stage full before both have left the head.
    logic full_seen = 1'b0;
    logic [EDGE_BITS-1:0] tm_left = '0;
    logic tm_gone = 1'b0;

    always_ff @(posedge clk) begin
      if (rst_n && u_hub.core_rst_n && u_hub.u_tm_stage.held == 2'd2) full_seen <= 1'b1;
      if (leaving[1]) begin
        tm_left <= head_edge[1];
        tm_gone <= 1'b1;
      end
    end

    always_comb begin
      cover (full_seen && u_hub.u_tm_stage.held == 2'd2 && u_hub.in_ready);
      cover (full_seen && tm_gone && leaving[2] && head_edge[2] == EDGE_BITS'(tm_left + 1'b1));
      cover (full_seen && &leaving);
    end
  end

endmodule
