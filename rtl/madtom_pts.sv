// Madtom-PTS top level: the hub and eight slices
module madtom_pts
  import pts_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ig_valid,
  input  logic [127:0] ig_data,
  output logic ig_ready,
  input  logic tm_valid,
  input  logic [127:0] tm_data,
  output logic tm_ready,
  input  logic eg_valid,
  input  logic [127:0] eg_data,
  output logic eg_ready,

  output logic out_valid,
  output logic [255:0] out_data,
  input  logic out_ready,

  input  logic ring_clk,
  input  logic ring_rst_n,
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

  input  logic test_mode,
  input  logic scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int ARM_SLICES = SLICES / 2;

  // steering buses
  logic [SLICES-1:0] st_ig_valid;
  logic [1:0][31:0] st_ig_id;
  logic [1:0][63:0] st_ig_fields;
  logic [1:0][SET_BITS-1:0] st_ig_set;
  logic [SLICES-1:0] st_tm_valid;
  logic [1:0][31:0] st_tm_id;
  logic [1:0][63:0] st_tm_fields;
  logic [1:0][5:0] st_tm_copies;
  logic [1:0][SET_BITS-1:0] st_tm_set;
  logic [SLICES-1:0] st_eg_valid;
  logic [1:0][31:0] st_eg_id;
  logic [1:0][63:0] st_eg_fields;
  logic [1:0][SET_BITS-1:0] st_eg_set;

  // credits, clear and merge
  logic [SLICES-1:0] cr_return;
  logic [SLICES-1:0] cr_clear_done;
  logic [SLICES-1:0][1:0] mg_count;
  logic [SLICES-1:0] mg_grant;
  logic [SLICES-1:0] mg_valid;
  logic [SLICES-1:0][255:0] mg_data;
  logic [1:0] mg_arm_valid;
  logic [1:0][255:0] mg_arm_data;

  // Ring frames between nodes. Link 0 leaves the hub node, link k + 1 leaves
  // slice k, and link SLICES returns to the hub.
  logic [SLICES:0] ring_valid;
  logic [SLICES:0] ring_write;
  logic [SLICES:0][RING_NODE_BITS-1:0] ring_node;
  logic [SLICES:0][RING_ADDR_BITS-1:0] ring_addr;
  logic [SLICES:0][RING_DATA_BITS-1:0] ring_data;
  logic [SLICES:0] ring_done;

  pts_hub u_hub (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[HUB_SCAN_CHAINS-1:0]),
    .scan_out(scan_out[HUB_SCAN_CHAINS-1:0]),
    .ig_valid(ig_valid),
    .ig_data(ig_data),
    .ig_ready(ig_ready),
    .tm_valid(tm_valid),
    .tm_data(tm_data),
    .tm_ready(tm_ready),
    .eg_valid(eg_valid),
    .eg_data(eg_data),
    .eg_ready(eg_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_node(ring_in_node),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_in_done(ring_in_done),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_node(ring_out_node),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .ring_out_done(ring_out_done),
    .node_out_valid(ring_valid[0]),
    .node_out_write(ring_write[0]),
    .node_out_node(ring_node[0]),
    .node_out_addr(ring_addr[0]),
    .node_out_data(ring_data[0]),
    .node_out_done(ring_done[0]),
    .return_valid(ring_valid[SLICES]),
    .return_write(ring_write[SLICES]),
    .return_node(ring_node[SLICES]),
    .return_addr(ring_addr[SLICES]),
    .return_data(ring_data[SLICES]),
    .return_done(ring_done[SLICES]),
    .st_ig_valid(st_ig_valid),
    .st_ig_id(st_ig_id),
    .st_ig_fields(st_ig_fields),
    .st_ig_set(st_ig_set),
    .st_tm_valid(st_tm_valid),
    .st_tm_id(st_tm_id),
    .st_tm_fields(st_tm_fields),
    .st_tm_copies(st_tm_copies),
    .st_tm_set(st_tm_set),
    .st_eg_valid(st_eg_valid),
    .st_eg_id(st_eg_id),
    .st_eg_fields(st_eg_fields),
    .st_eg_set(st_eg_set),
    .cr_return(cr_return),
    .cr_clear_done(cr_clear_done),
    .mg_count(mg_count),
    .mg_grant(mg_grant),
    .mg_arm_valid(mg_arm_valid),
    .mg_arm_data(mg_arm_data)
  );

  // slices, 0 to 3 on the vertical arm and 4 to 7 on the horizontal arm
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int ARM = slice / ARM_SLICES;

    pts_slice u_slice (
      .clk(clk),
      .rst_n(rst_n),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[HUB_SCAN_CHAINS + slice * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
      .scan_out(scan_out[HUB_SCAN_CHAINS + slice * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
      .ring_in_valid(ring_valid[slice]),
      .ring_in_write(ring_write[slice]),
      .ring_in_node(ring_node[slice]),
      .ring_in_addr(ring_addr[slice]),
      .ring_in_data(ring_data[slice]),
      .ring_in_done(ring_done[slice]),
      .ring_out_valid(ring_valid[slice + 1]),
      .ring_out_write(ring_write[slice + 1]),
      .ring_out_node(ring_node[slice + 1]),
      .ring_out_addr(ring_addr[slice + 1]),
      .ring_out_data(ring_data[slice + 1]),
      .ring_out_done(ring_done[slice + 1]),
      .st_ig_valid(st_ig_valid[slice]),
      .st_ig_id(st_ig_id[ARM]),
      .st_ig_fields(st_ig_fields[ARM]),
      .st_ig_set(st_ig_set[ARM]),
      .st_tm_valid(st_tm_valid[slice]),
      .st_tm_id(st_tm_id[ARM]),
      .st_tm_fields(st_tm_fields[ARM]),
      .st_tm_copies(st_tm_copies[ARM]),
      .st_tm_set(st_tm_set[ARM]),
      .st_eg_valid(st_eg_valid[slice]),
      .st_eg_id(st_eg_id[ARM]),
      .st_eg_fields(st_eg_fields[ARM]),
      .st_eg_set(st_eg_set[ARM]),
      .cr_return(cr_return[slice]),
      .cr_clear_done(cr_clear_done[slice]),
      .mg_count(mg_count[slice]),
      .mg_grant(mg_grant[slice]),
      .mg_valid(mg_valid[slice]),
      .mg_data(mg_data[slice])
    );
  end

  // merge buses, the OR of each arm's slices
  always_comb begin
    mg_arm_valid = '0;
    mg_arm_data = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      mg_arm_valid[slice / ARM_SLICES] = mg_arm_valid[slice / ARM_SLICES] | mg_valid[slice];
      mg_arm_data[slice / ARM_SLICES] = mg_arm_data[slice / ARM_SLICES] | mg_data[slice];
    end
  end

endmodule
