// Join table partition, one slice of the packet ID space
//
// Records from the steering bus wait in one shared queue and go through the table pipeline
// (issue, compare, write) one at a time, together with the sweep steps that time entries out.
// Output records wait in the output buffer until the hub grants them onto the merge bus. The
// configuration and status registers sit on the register ring in the ring_clk domain.
module pts_slice
  import pts_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // steering bus
  input  logic st_ig_valid,
  input  logic [31:0] st_ig_id,
  input  logic [63:0] st_ig_fields,
  input  logic [SET_BITS-1:0] st_ig_set,
  input  logic st_tm_valid,
  input  logic [31:0] st_tm_id,
  input  logic [63:0] st_tm_fields,
  input  logic [5:0] st_tm_copies,
  input  logic [SET_BITS-1:0] st_tm_set,
  input  logic st_eg_valid,
  input  logic [31:0] st_eg_id,
  input  logic [63:0] st_eg_fields,
  input  logic [SET_BITS-1:0] st_eg_set,

  // credits
  output logic cr_return,
  output logic cr_clear_done,

  // merge bus
  output logic [1:0] mg_count,
  input  logic mg_grant,
  output logic mg_valid,
  output logic [255:0] mg_data,

  // register ring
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
  output logic ring_out_done
);

  logic core_rst_n;
  logic ring_core_rst_n;

  logic head_pop;
  logic head_valid;
  logic [1:0] head_kind;
  logic [SET_BITS-1:0] head_set;
  logic [31:0] head_id;
  logic [63:0] head_fields;
  logic [5:0] head_copies;

  logic [STAMP_BITS-1:0] stamp;
  logic [STAMP_BITS-1:0] timeout;
  logic [15:0] prescaler;

  logic clearing;
  logic [SET_BITS-1:0] clear_set;
  logic read_enable;
  logic [SET_BITS-1:0] read_set;
  logic [JOIN_WAYS-1:0][127:0] read_entry;
  logic [JOIN_WAYS-1:0][63:0] read_tm;

  logic compare_valid;
  logic compare_forward;
  logic compare_ingress;
  logic compare_tm;
  logic compare_egress;
  logic compare_sweep;
  logic [SET_BITS-1:0] compare_set;
  logic [31:0] compare_id;
  logic [63:0] compare_fields;
  logic [5:0] compare_copies;
  logic [STAMP_BITS-1:0] compare_stamp;
  logic [STAMP_BITS-1:0] compare_limit;
  logic compare_limit_reached;

  logic write_busy;
  logic [SET_BITS-1:0] write_set;
  logic [JOIN_WAYS-1:0] write_entry_enable;
  logic [JOIN_WAYS-1:0] write_tm_enable;
  logic [JOIN_WAYS-1:0][127:0] write_entry;
  logic [JOIN_WAYS-1:0][63:0] write_tm;
  logic record_valid;
  logic [255:0] record;
  logic output_room;

  logic event_stitched;
  logic event_orphan;
  logic event_evicted;
  logic event_timeout;
  logic event_duplicate;
  logic event_no_tm;
  logic [5:0][31:0] counts;

  // resets
  pts_reset_sync u_core_reset (
    .clk(clk),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  pts_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_async_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(ring_core_rst_n)
  );

  // The chains are stitched in the layout.
  assign scan_out = '0;

  pts_slice_queue u_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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
    .head_pop(head_pop),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_set(head_set),
    .head_id(head_id),
    .head_fields(head_fields),
    .head_copies(head_copies)
  );

  pts_slice_age u_age (
    .clk(clk),
    .rst_n(core_rst_n),
    .prescaler(prescaler),
    .stamp(stamp)
  );

  pts_slice_issue u_issue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_set(head_set),
    .head_id(head_id),
    .head_fields(head_fields),
    .head_copies(head_copies),
    .head_pop(head_pop),
    .write_busy(write_busy),
    .output_room(output_room),
    .stamp(stamp),
    .timeout(timeout),
    .clearing(clearing),
    .clear_set(clear_set),
    .read_enable(read_enable),
    .read_set(read_set),
    .compare_valid(compare_valid),
    .compare_forward(compare_forward),
    .compare_ingress(compare_ingress),
    .compare_tm(compare_tm),
    .compare_egress(compare_egress),
    .compare_sweep(compare_sweep),
    .compare_set(compare_set),
    .compare_id(compare_id),
    .compare_fields(compare_fields),
    .compare_copies(compare_copies),
    .compare_stamp(compare_stamp),
    .compare_limit(compare_limit),
    .compare_limit_reached(compare_limit_reached),
    .cr_return(cr_return),
    .cr_clear_done(cr_clear_done)
  );

  pts_slice_table u_table (
    .clk(clk),
    .clearing(clearing),
    .clear_set(clear_set),
    .read_enable(read_enable),
    .read_set(read_set),
    .write_busy(write_busy),
    .write_set(write_set),
    .write_entry_enable(write_entry_enable),
    .write_tm_enable(write_tm_enable),
    .write_entry(write_entry),
    .write_tm(write_tm),
    .read_entry(read_entry),
    .read_tm(read_tm)
  );

  pts_slice_compare u_compare (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .compare_valid(compare_valid),
    .compare_forward(compare_forward),
    .compare_ingress(compare_ingress),
    .compare_tm(compare_tm),
    .compare_egress(compare_egress),
    .compare_sweep(compare_sweep),
    .compare_set(compare_set),
    .compare_id(compare_id),
    .compare_fields(compare_fields),
    .compare_copies(compare_copies),
    .compare_stamp(compare_stamp),
    .compare_limit(compare_limit),
    .compare_limit_reached(compare_limit_reached),
    .read_entry(read_entry),
    .read_tm(read_tm),
    .write_busy(write_busy),
    .write_set(write_set),
    .write_entry_enable(write_entry_enable),
    .write_tm_enable(write_tm_enable),
    .write_entry(write_entry),
    .write_tm(write_tm),
    .record_valid(record_valid),
    .record(record),
    .event_stitched(event_stitched),
    .event_orphan(event_orphan),
    .event_evicted(event_evicted),
    .event_timeout(event_timeout),
    .event_duplicate(event_duplicate),
    .event_no_tm(event_no_tm)
  );

  pts_slice_output u_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record(record),
    .output_room(output_room),
    .mg_count(mg_count),
    .mg_grant(mg_grant),
    .mg_valid(mg_valid),
    .mg_data(mg_data)
  );

  pts_slice_counters u_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .event_stitched(event_stitched),
    .event_orphan(event_orphan),
    .event_evicted(event_evicted),
    .event_timeout(event_timeout),
    .event_duplicate(event_duplicate),
    .event_no_tm(event_no_tm),
    .counts(counts)
  );

  pts_slice_registers u_registers (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_core_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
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
    .counts(counts),
    .timeout(timeout),
    .prescaler(prescaler)
  );

endmodule
