// Compare and write stages of the join table
//
// The compare stage takes every way of the set from the macros, or from the write stage when
// the operation ahead used the same set, compares the tags, picks the way and the outcome, and
// registers the ways as read together with a few decision bits. The write stage applies the
// decision to those registered ways, writes back the ways that changed and builds the output
// record from them. We keep the wide field multiplexers in the write stage so that the path
// from the macro outputs ends at the decision registers, and the set as it stands after the
// write stage is what the next operation on that set sees by forwarding.
module pts_slice_compare
  import pts_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // compare stage
  input  logic compare_valid,
  input  logic compare_forward,
  input  logic compare_ingress,
  input  logic compare_tm,
  input  logic compare_egress,
  input  logic compare_sweep,
  input  logic [SET_BITS-1:0] compare_set,
  input  logic [31:0] compare_id,
  input  logic [63:0] compare_fields,
  input  logic [5:0] compare_copies,
  input  logic [STAMP_BITS-1:0] compare_stamp,
  input  logic [STAMP_BITS-1:0] compare_limit,
  input  logic compare_limit_reached,
  input  logic [JOIN_WAYS-1:0][127:0] read_entry,
  input  logic [JOIN_WAYS-1:0][63:0] read_tm,

  // write stage
  output logic write_busy,
  output logic [SET_BITS-1:0] write_set,
  output logic [JOIN_WAYS-1:0] write_entry_enable,
  output logic [JOIN_WAYS-1:0] write_tm_enable,
  output logic [JOIN_WAYS-1:0][127:0] write_entry,
  output logic [JOIN_WAYS-1:0][63:0] write_tm,
  output logic record_valid,
  output logic [255:0] record,

  // status events
  output logic event_stitched,
  output logic event_orphan,
  output logic event_evicted,
  output logic event_timeout,
  output logic event_duplicate,
  output logic event_no_tm
);

  typedef struct packed {
    logic [31:0] tag;
    logic valid;
    logic ingress_present;
    logic tm_present;
    logic [5:0] copies_expected;
    logic [5:0] copies_seen;
    logic [STAMP_BITS-1:0] stamp;
    logic [63:0] ingress_fields;
  } entry_t;

  // compare stage
  entry_t [JOIN_WAYS-1:0] way;
  logic [JOIN_WAYS-1:0][63:0] way_tm;

  logic ingress_operation;
  logic tm_operation;
  logic egress_operation;
  logic sweep_operation;
  logic store_operation;

  logic [JOIN_WAYS-1:0] hit;
  logic [JOIN_WAYS-1:0] free;
  logic [JOIN_WAYS-1:0] first_free;
  logic [JOIN_WAYS-1:0] stamp_above_now;
  logic [JOIN_WAYS-1:0] stamp_below_limit;
  logic [JOIN_WAYS-1:0] expired;
  logic [JOIN_WAYS-1:0] candidate;
  logic [JOIN_WAYS-1:0] victim;
  logic [JOIN_WAYS-1:0][JOIN_WAYS-1:0] older;
  logic [JOIN_WAYS-1:0] last_copy;
  logic [JOIN_WAYS-1:0] duplicate;
  logic [JOIN_WAYS-1:0] merge;
  logic [JOIN_WAYS-1:0] allocate;
  logic [JOIN_WAYS-1:0] stitch;
  logic [JOIN_WAYS-1:0] release_way;
  logic [JOIN_WAYS-1:0] write_entry_next;
  logic [JOIN_WAYS-1:0] write_tm_next;
  logic [JOIN_WAYS-1:0] source;

  logic any_hit;
  logic any_free;
  logic any_expired;
  logic any_stitch;
  logic any_duplicate;
  logic evict;
  logic time_out;
  logic [2:0] reason;

  // write stage
  entry_t [JOIN_WAYS-1:0] held_way;
  logic [JOIN_WAYS-1:0][63:0] held_tm;
  logic [JOIN_WAYS-1:0] held_allocate;
  logic [JOIN_WAYS-1:0] held_merge;
  logic [JOIN_WAYS-1:0] held_stitch;
  logic [JOIN_WAYS-1:0] held_release;
  logic [JOIN_WAYS-1:0] held_source;
  logic held_ingress;
  logic held_tm_operation;
  logic held_egress;
  logic [31:0] held_id;
  logic [63:0] held_fields;
  logic [5:0] held_copies;
  logic [STAMP_BITS-1:0] held_stamp;
  logic [2:0] held_reason;
  logic write_clk;

  entry_t [JOIN_WAYS-1:0] way_next;
  logic [JOIN_WAYS-1:0][5:0] held_seen_next;
  logic [JOIN_WAYS-1:0][5:0] held_seen_reported;
  logic [5:0] new_expected;
  logic [63:0] new_ingress_fields;
  logic [31:0] source_tag;
  logic source_ingress_present;
  logic source_tm_present;
  logic [5:0] source_expected;
  logic [5:0] source_seen;
  logic [63:0] source_ingress_fields;
  logic [63:0] source_tm_fields;
  logic [31:0] status;

  // operation
  assign ingress_operation = compare_valid & compare_ingress;
  assign tm_operation = compare_valid & compare_tm;
  assign egress_operation = compare_valid & compare_egress;
  assign sweep_operation = compare_valid & compare_sweep;
  assign store_operation = ingress_operation | tm_operation;

  // ways of the set, forwarded from the write stage on a set match
  for (genvar w = 0; w < JOIN_WAYS; w++) begin : g_way
    assign way[w] = compare_forward ? write_entry[w] : read_entry[w];
    assign way_tm[w] = compare_forward ? write_tm[w] : read_tm[w];

    assign hit[w] = way[w].valid & (way[w].tag == compare_id);
    assign free[w] = ~way[w].valid;

    assign stamp_above_now[w] = way[w].stamp > compare_stamp;
    assign stamp_below_limit[w] = way[w].stamp < compare_limit;
    assign expired[w] = way[w].valid & (stamp_above_now[w] ? (compare_limit_reached | stamp_below_limit[w]) : (compare_limit_reached & stamp_below_limit[w]));

    assign last_copy[w] = (way[w].copies_seen + 6'd1) == way[w].copies_expected;

    // Way w is older than way j when its stamp comes first counting back from the current
    // stamp. A stamp above the current one was taken before the counter wrapped.
    for (genvar j = 0; j < JOIN_WAYS; j++) begin : g_order
      if (j == w) begin : g_self
        assign older[w][j] = 1'b0;
      end else begin : g_other
        assign older[w][j] = (stamp_above_now[w] & ~stamp_above_now[j]) | ((stamp_above_now[w] == stamp_above_now[j]) & (way[w].stamp < way[j].stamp));
      end
    end
  end

  assign any_hit = |hit;
  assign any_free = |free;
  assign any_expired = |expired;

  // free way and victim
  always_comb begin
    for (int w = 0; w < JOIN_WAYS; w++) begin
      first_free[w] = free[w];
      for (int j = 0; j < w; j++) begin
        first_free[w] = first_free[w] & ~free[j];
      end
    end
  end

  // A sweep picks among the expired ways, a store into a full set among all of them. Equal
  // stamps go to the lowest-numbered way.
  assign candidate = compare_sweep ? expired : '1;

  always_comb begin
    for (int w = 0; w < JOIN_WAYS; w++) begin
      victim[w] = candidate[w];
      for (int j = 0; j < JOIN_WAYS; j++) begin
        if (j < w) begin
          victim[w] = victim[w] & (~candidate[j] | older[w][j]);
        end
        if (j > w) begin
          victim[w] = victim[w] & (~candidate[j] | ~older[j][w]);
        end
      end
    end
  end

  // way decisions
  for (genvar w = 0; w < JOIN_WAYS; w++) begin : g_decide
    assign duplicate[w] = hit[w] & ((compare_ingress & way[w].ingress_present) | (compare_tm & way[w].tm_present));
    assign merge[w] = store_operation & hit[w] & ((compare_ingress & ~way[w].ingress_present) | (compare_tm & ~way[w].tm_present));
    assign allocate[w] = store_operation & ~any_hit & (any_free ? first_free[w] : victim[w]);
    assign stitch[w] = egress_operation & hit[w] & way[w].tm_present;
    assign release_way[w] = (stitch[w] & last_copy[w]) | (sweep_operation & victim[w]);
    assign write_entry_next[w] = allocate[w] | merge[w] | stitch[w] | (sweep_operation & victim[w]);
    assign write_tm_next[w] = compare_tm & (allocate[w] | merge[w]);
    assign source[w] = compare_egress ? hit[w] : victim[w];
  end

  assign any_stitch = |stitch;
  assign any_duplicate = |duplicate;
  assign evict = store_operation & ~any_hit & ~any_free;
  assign time_out = sweep_operation & any_expired;

  always_comb begin
    if (compare_egress) begin
      if (any_stitch) begin
        reason = REASON_STITCHED;
      end else if (any_hit) begin
        reason = REASON_NO_TM;
      end else begin
        reason = REASON_ORPHAN;
      end
    end else if (compare_sweep) begin
      reason = REASON_TIMEOUT;
    end else begin
      reason = REASON_EVICTED;
    end
  end

  // write stage control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
      write_entry_enable <= '0;
      write_tm_enable <= '0;
      record_valid <= 1'b0;
      event_stitched <= 1'b0;
      event_orphan <= 1'b0;
      event_evicted <= 1'b0;
      event_timeout <= 1'b0;
      event_duplicate <= 1'b0;
      event_no_tm <= 1'b0;
    end else begin
      write_busy <= |write_entry_next;
      write_entry_enable <= write_entry_next;
      write_tm_enable <= write_tm_next;
      record_valid <= egress_operation | evict | time_out;
      event_stitched <= any_stitch;
      event_orphan <= egress_operation & ~any_hit;
      event_evicted <= evict;
      event_timeout <= time_out;
      event_duplicate <= store_operation & any_duplicate;
      event_no_tm <= egress_operation & any_hit & ~any_stitch;
    end
  end

  // write stage operands
  pts_clock_gate u_write_gate (
    .clk(clk),
    .enable(compare_valid),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_set <= compare_set;
    held_way <= way;
    held_tm <= way_tm;
    held_allocate <= allocate;
    held_merge <= merge;
    held_stitch <= stitch;
    held_release <= release_way;
    held_source <= source;
    held_ingress <= compare_ingress;
    held_tm_operation <= compare_tm;
    held_egress <= compare_egress;
    held_id <= compare_id;
    held_fields <= compare_fields;
    held_copies <= compare_copies;
    held_stamp <= compare_stamp;
    held_reason <= reason;
  end

  // set after the operation
  assign new_expected = held_tm_operation ? held_copies : 6'd0;
  assign new_ingress_fields = held_ingress ? held_fields : 64'd0;

  for (genvar w = 0; w < JOIN_WAYS; w++) begin : g_apply
    assign held_seen_next[w] = held_way[w].copies_seen + 6'd1;
    assign held_seen_reported[w] = (held_egress & held_way[w].tm_present) ? held_seen_next[w] : held_way[w].copies_seen;

    assign way_next[w].tag = held_allocate[w] ? held_id : held_way[w].tag;
    assign way_next[w].valid = held_allocate[w] | (held_way[w].valid & ~held_release[w]);
    assign way_next[w].ingress_present = held_allocate[w] ? held_ingress : (held_way[w].ingress_present | (held_merge[w] & held_ingress));
    assign way_next[w].tm_present = held_allocate[w] ? held_tm_operation : (held_way[w].tm_present | (held_merge[w] & held_tm_operation));
    assign way_next[w].copies_expected = (held_allocate[w] | (held_merge[w] & held_tm_operation)) ? new_expected : held_way[w].copies_expected;
    assign way_next[w].copies_seen = held_allocate[w] ? 6'd0 : (held_stitch[w] ? held_seen_next[w] : held_way[w].copies_seen);
    assign way_next[w].stamp = held_allocate[w] ? held_stamp : held_way[w].stamp;
    assign way_next[w].ingress_fields = (held_allocate[w] | (held_merge[w] & held_ingress)) ? new_ingress_fields : held_way[w].ingress_fields;

    assign write_entry[w] = way_next[w];
    assign write_tm[w] = (held_tm_operation & (held_allocate[w] | held_merge[w])) ? held_fields : held_tm[w];
  end

  // output record
  always_comb begin
    source_tag = '0;
    source_ingress_present = 1'b0;
    source_tm_present = 1'b0;
    source_expected = '0;
    source_seen = '0;
    source_ingress_fields = '0;
    source_tm_fields = '0;
    for (int w = 0; w < JOIN_WAYS; w++) begin
      source_tag = source_tag | ({32{held_source[w]}} & held_way[w].tag);
      source_ingress_present = source_ingress_present | (held_source[w] & held_way[w].ingress_present);
      source_tm_present = source_tm_present | (held_source[w] & held_way[w].tm_present);
      source_expected = source_expected | ({6{held_source[w]}} & held_way[w].copies_expected);
      source_seen = source_seen | ({6{held_source[w]}} & held_seen_reported[w]);
      source_ingress_fields = source_ingress_fields | ({64{held_source[w]}} & held_way[w].ingress_fields);
      source_tm_fields = source_tm_fields | ({64{held_source[w] & held_way[w].tm_present}} & held_tm[w]);
    end
  end

  assign status = {14'd0, source_seen, source_expected, held_reason, held_egress, source_tm_present, source_ingress_present};
  assign record = {(held_egress ? held_id : source_tag), status, source_ingress_fields, source_tm_fields, (held_egress ? held_fields : 64'd0)};

endmodule
