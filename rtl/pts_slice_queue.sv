// Record queue of the slice, shared by the three streams
//
// The steering bus lands in one register per stream with nothing but a clock gate in front,
// because the bus takes a whole cycle of wire. In the next cycle the landed records are
// written into the queue entries at the tail, in the order ingress, TM, egress, while the
// issue stage can already take the first of them as the head. Each issue frees one entry, for
// which the hub gets its credit back. The set of the next head is registered ahead, because
// it goes straight to the macro address pins.
module pts_slice_queue
  import pts_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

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

  input  logic head_pop,
  output logic head_valid,
  output logic [1:0] head_kind,
  output logic [SET_BITS-1:0] head_set,
  output logic [31:0] head_id,
  output logic [63:0] head_fields,
  output logic [5:0] head_copies
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic [1:0] kind;
    logic [SET_BITS-1:0] set;
    logic [31:0] id;
    logic [63:0] fields;
    logic [5:0] copies;
  } queue_entry_t;

  function automatic logic [QUEUE_DEPTH-1:0] rotate(input logic [QUEUE_DEPTH-1:0] position, input int amount);
    logic [QUEUE_DEPTH-1:0] result;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      result[(i + amount) % QUEUE_DEPTH] = position[i];
    end
    return result;
  endfunction

  queue_entry_t ingress_landed;
  queue_entry_t tm_landed;
  queue_entry_t egress_landed;
  queue_entry_t first_landed;
  queue_entry_t second_landed;
  queue_entry_t entry [QUEUE_DEPTH];
  queue_entry_t entry_next [QUEUE_DEPTH];
  queue_entry_t head_stored;

  logic [SET_BITS-1:0] ingress_set;
  logic [31:0] ingress_id;
  logic [63:0] ingress_fields;
  logic [SET_BITS-1:0] tm_set;
  logic [31:0] tm_id;
  logic [63:0] tm_fields;
  logic [5:0] tm_copies;
  logic [SET_BITS-1:0] egress_set;
  logic [31:0] egress_id;
  logic [63:0] egress_fields;
  logic ingress_landing_clk;
  logic tm_landing_clk;
  logic egress_landing_clk;
  logic ingress_arrived;
  logic tm_arrived;
  logic egress_arrived;
  logic [1:0] arrived_count;
  logic landed_one;
  logic landed_two;
  logic landed_three;
  logic [COUNT_BITS-1:0] settled_count;
  logic [COUNT_BITS-1:0] settled_next;
  logic [QUEUE_DEPTH-1:0] tail;
  logic [QUEUE_DEPTH-1:0] slot_second;
  logic [QUEUE_DEPTH-1:0] slot_third;
  logic [QUEUE_DEPTH-1:0] write_entry;
  logic [QUEUE_DEPTH-1:0] entry_clk;
  logic [QUEUE_DEPTH-1:0] head;
  logic [QUEUE_DEPTH-1:0] head_next;
  logic [SET_BITS-1:0] stored_set_next;
  logic [SET_BITS-1:0] arriving_set;

  // landing registers
  pts_clock_gate u_ingress_landing_gate (
    .clk(clk),
    .enable(st_ig_valid),
    .test_enable(scan_en),
    .gclk(ingress_landing_clk)
  );

  pts_clock_gate u_tm_landing_gate (
    .clk(clk),
    .enable(st_tm_valid),
    .test_enable(scan_en),
    .gclk(tm_landing_clk)
  );

  pts_clock_gate u_egress_landing_gate (
    .clk(clk),
    .enable(st_eg_valid),
    .test_enable(scan_en),
    .gclk(egress_landing_clk)
  );

  always_ff @(posedge ingress_landing_clk) begin
    ingress_set <= st_ig_set;
    ingress_id <= st_ig_id;
    ingress_fields <= st_ig_fields;
  end

  always_ff @(posedge tm_landing_clk) begin
    tm_set <= st_tm_set;
    tm_id <= st_tm_id;
    tm_fields <= st_tm_fields;
    tm_copies <= st_tm_copies;
  end

  always_ff @(posedge egress_landing_clk) begin
    egress_set <= st_eg_set;
    egress_id <= st_eg_id;
    egress_fields <= st_eg_fields;
  end

  assign ingress_landed = '{kind: TYPE_INGRESS[1:0], set: ingress_set, id: ingress_id, fields: ingress_fields, copies: 6'd0};
  assign tm_landed = '{kind: TYPE_TM[1:0], set: tm_set, id: tm_id, fields: tm_fields, copies: tm_copies};
  assign egress_landed = '{kind: TYPE_EGRESS[1:0], set: egress_set, id: egress_id, fields: egress_fields, copies: 6'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_arrived <= 1'b0;
      tm_arrived <= 1'b0;
      egress_arrived <= 1'b0;
    end else begin
      ingress_arrived <= st_ig_valid;
      tm_arrived <= st_tm_valid;
      egress_arrived <= st_eg_valid;
    end
  end

  // landed records in port order
  assign arrived_count = 2'(ingress_arrived) + 2'(tm_arrived) + 2'(egress_arrived);
  assign landed_one = ingress_arrived | tm_arrived | egress_arrived;
  assign landed_two = (ingress_arrived & tm_arrived) | (ingress_arrived & egress_arrived) | (tm_arrived & egress_arrived);
  assign landed_three = ingress_arrived & tm_arrived & egress_arrived;
  assign first_landed = ingress_arrived ? ingress_landed : (tm_arrived ? tm_landed : egress_landed);
  assign second_landed = (ingress_arrived & tm_arrived) ? tm_landed : egress_landed;

  // entries
  assign slot_second = rotate(tail, 1);
  assign slot_third = rotate(tail, 2);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    assign write_entry[i] = (tail[i] & landed_one) | (slot_second[i] & landed_two) | (slot_third[i] & landed_three);

    always_comb begin
      if (tail[i]) begin
        entry_next[i] = first_landed;
      end else if (slot_second[i]) begin
        entry_next[i] = second_landed;
      end else begin
        entry_next[i] = egress_landed;
      end
    end

    pts_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_entry[i]),
      .test_enable(scan_en),
      .gclk(entry_clk[i])
    );

    queue_entry_t stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= entry_next[i];
    end

    assign entry[i] = stored;
  end

  // pointers and occupancy
  // settled_count leaves out the records in the landing registers.
  assign settled_next = settled_count + COUNT_BITS'(arrived_count) - COUNT_BITS'(head_pop);
  assign head_next = head_pop ? rotate(head, 1) : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= QUEUE_DEPTH'(1);
      head <= QUEUE_DEPTH'(1);
      settled_count <= '0;
    end else begin
      case (arrived_count)
        2'd0: tail <= tail;
        2'd1: tail <= slot_second;
        2'd2: tail <= slot_third;
        default: tail <= rotate(tail, 3);
      endcase
      head <= head_next;
      settled_count <= settled_next;
    end
  end

  assign head_valid = (settled_count != '0) | landed_one;

  // set of the next head
  // It is the first record on the bus when no stored or landed record is left, the only case
  // in which this register takes a bus input.
  assign arriving_set = st_ig_valid ? st_ig_set : (st_tm_valid ? st_tm_set : st_eg_set);

  always_comb begin
    stored_set_next = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      stored_set_next = stored_set_next | ((write_entry[i] ? entry_next[i].set : entry[i].set) & {SET_BITS{head_next[i]}});
    end
  end

  always_ff @(posedge clk) begin
    head_set <= (settled_next == '0) ? arriving_set : stored_set_next;
  end

  // head read
  always_comb begin
    head_stored = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_stored = head_stored | (entry[i] & {$bits(queue_entry_t){head[i]}});
    end
  end

  assign head_kind = (settled_count == '0) ? first_landed.kind : head_stored.kind;
  assign head_id = (settled_count == '0) ? first_landed.id : head_stored.id;
  assign head_fields = (settled_count == '0) ? first_landed.fields : head_stored.fields;
  assign head_copies = (settled_count == '0) ? first_landed.copies : head_stored.copies;

  // The hub's credits keep the queue from overflowing.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (settled_count + COUNT_BITS'(arrived_count) <= COUNT_BITS'(QUEUE_DEPTH));
    end
  end

endmodule
