// Self-checking top-level testbench of madtom_pts
`timescale 1ns/1ps
`include "tb/pts_reference.sv"
`include "tb/pts_traffic.sv"

module madtom_pts_tb;
  import pts_pkg::*;
  import pts_reference::*;
  import pts_traffic::*;

  // a frame driven at ring edge n is sampled on ring_out at edge n + 11
  localparam int RING_LATENCY = 11;

  typedef struct {
    bit valid;
    bit write;
    bit [3:0] node;
    bit [3:0] addr;
    bit [31:0] data;
    bit done;
  } frame_t;

  typedef struct {
    frame_t frame;
    longint id;
    longint at_edge;
  } ring_item_t;

  typedef struct {
    frame_t outcome;
    longint id;
    longint due;
    longint sent_cycle;
    bit counter;
    int node;
    int addr;
  } flight_t;

  // clocks and resets
  real period_ns;
  real ring_phase_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // rst_n a moment late, to tell a fall at this very clk edge
  logic rst_n_late;
  assign #0.001 rst_n_late = rst_n;

  // ports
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
  logic [3:0] ring_in_node = '0;
  logic [3:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_in_done = 1'b0;
  logic ring_out_valid;
  logic ring_out_write;
  logic [3:0] ring_out_node;
  logic [3:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic ring_out_done;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  madtom_pts dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  stitch_model model;
  traffic source;
  string test = "workload";
  int seed = 1;
  longint cyc = 0;
  longint ring_cyc = 0;
  bit vld[3] = '{0, 0, 0};
  bit [127:0] dat[3] = '{0, 0, 0};
  bit pause_inputs = 0;
  int out_mode = 0;
  int out_pct = 100;
  int on_max = 8;
  int off_max = 8;
  int burst_left = 0;
  bit burst_level = 1;
  bit xcheck = 0;
  bit ring_xcheck = 0;
  bit core_low = 0;
  bit ring_low = 0;
  longint release_cyc = 0;
  longint ring_release_edge = -100;
  longint watchdog_cycles = 400000;
  longint core_resets = 0;
  longint ring_resets = 0;
  bit ready_since_release = 0;
  bit held_valid = 0;
  bit [255:0] held_data = '0;
  longint held_resets = 0;

  // spans from the fall of a reset until 8 ring_clk cycles after both are
  // released, in which a counter read may give 0 or the count from before
  longint window_start[$];
  longint window_end[$];
  longint ring_cycles_in_clk = 6;

  // measurement window
  bit measuring = 0;
  longint meas_cycles = 0;
  longint meas_taken[3] = '{0, 0, 0};
  longint meas_out = 0;
  longint stall_cycles = 0;
  longint stall_events = 0;
  longint stall_run = 0;
  longint stall_longest = 0;
  real meas_start_ns = 0.0;
  real meas_end_ns = 0.0;

  // ring traffic
  ring_item_t ring_q[$];
  flight_t flight[$];
  int ring_state[longint];
  bit [31:0] ring_result[longint];
  longint ring_next_id = 0;
  longint ring_slack = 64;
  longint ring_checked = 0;
  bit reader_on = 0;
  bit reader_writes = 0;

  // With test_mode set the ring reset pin acts directly, so whether a frame
  // is taken is decided by the pin at the edge that samples it.
  bit ring_bypass = 0;
  bit sampled_pending = 0;
  ring_item_t sampled_item;
  longint sampled_edge = 0;

  // directed sequences
  bit [31:0] a_ids[SLICES];
  bit [31:0] b_ids[SLICES];
  bit [31:0] c_ids[SLICES];
  bit [31:0] x_ids[SLICES];
  int chain_stream = -1;
  longint chain_index = 0;

  // transfer cycle of each record taken, and whether ready was low the cycle before
  longint accepted_at[bit [127:0]];
  bit taken_on_rise[bit [127:0]];
  bit ready_low_before = 0;
  longint posted_index = 0;
  longint last_taken_cyc = 0;
  bit took[longint];

  // ready at every clk edge, the first at index 0
  bit ready_trace[$];

  // exact timeout deadlines, by packet ID
  bit [127:0] deadline_record[bit [31:0]];
  longint deadline_ticks[bit [31:0]];
  longint deadline_scale[bit [31:0]];
  longint deadline_left[bit [31:0]];

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // clocks
  initial begin
    period_ns = 0.888;
    void'($value$plusargs("period_ns=%f", period_ns));
    ring_cycles_in_clk = longint'($ceil(5.0 / period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    ring_phase_ns = 0.731 + 0.613 * (phase_seed % 7);
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  // exporter
  function automatic bit next_out_ready();
    case (out_mode)
      0: return 1'b1;
      1: return source.urand(100) < out_pct;
      2: begin
        if (burst_left <= 0) begin
          burst_level = !burst_level;
          burst_left = 1 + source.urand(burst_level ? on_max : off_max);
        end
        burst_left--;
        return burst_level;
      end
      default: return 1'b0;
    endcase
  endfunction

  // clk domain checks, scoring and the next cycle's inputs
  always @(posedge clk) begin
    bit taken[3];
    bit ready[3];
    bit [127:0] junk;
    cyc++;
    if (rst_n !== 1'b1) begin
      core_low = 1;
    end else if (core_low) begin
      core_low = 0;
      release_cyc = cyc;
    end
    if (core_low || cyc == release_cyc) ready_since_release = 0;
    if (ig_ready === 1'b1) ready_since_release = 1;
    // Nothing is taken at an edge where rst_n is low. When the pin falls at
    // the edge itself the ports may not have followed yet in a zero-delay
    // simulation, and a record taken then is lost anyway.
    ready[0] = ig_ready === 1'b1 && rst_n === 1'b1;
    ready[1] = tm_ready === 1'b1 && rst_n === 1'b1;
    ready[2] = eg_ready === 1'b1 && rst_n === 1'b1;

    if (xcheck) begin
      if ($isunknown({ig_ready, tm_ready, eg_ready, out_valid}))
        fail($sformatf("unknown ready or out_valid at cycle %0d", cyc));
      if (out_valid === 1'b1 && $isunknown(out_data))
        fail($sformatf("unknown bits in out_data at cycle %0d", cyc));
      if (scan_out !== '0)
        fail($sformatf("scan_out not 0 at cycle %0d", cyc));
      if (rst_n !== 1'b1 && rst_n_late !== 1'b1 && (ig_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("ready or out_valid high while rst_n is low, cycle %0d at %0t", cyc, $realtime));
      if (rst_n === 1'b1 && ig_ready === 1'b1 && cyc - release_cyc < 256)
        fail($sformatf("ready rose %0d cycles after rst_n, before the table clear", cyc - release_cyc));
      if (rst_n === 1'b1 && release_cyc > 0 && cyc - release_cyc == 300 && !ready_since_release)
        fail($sformatf("ready still low 300 cycles after rst_n rose, cycle %0d", cyc));
      if (held_valid && held_resets == core_resets && (out_valid !== 1'b1 || out_data !== held_data))
        fail($sformatf("out_valid or out_data changed before the record was taken, cycle %0d", cyc));
    end
    held_valid = out_valid === 1'b1 && out_ready !== 1'b1;
    held_data = out_data;
    held_resets = core_resets;

    // transfers in port order
    for (int s = 0; s < 3; s++) begin
      taken[s] = vld[s] && ready[s];
      if (taken[s]) begin
        model.apply(s, dat[s], cyc);
        accepted_at[dat[s]] = cyc;
        taken_on_rise[dat[s]] = ready_low_before;
        last_taken_cyc = cyc;
        took[cyc] = 1;
        source.note_accept(s, dat[s]);
      end
    end
    ready_trace.push_back(ready[0]);
    if (out_valid === 1'b1 && out_ready === 1'b1 && rst_n === 1'b1) begin
      check_deadline(out_data);
      void'(model.check_out(out_data, cyc));
    end
    ready_low_before = !ready[0];
    model.advance(cyc);

    if (measuring) begin
      if (!ready[0]) begin
        stall_cycles++;
        stall_run++;
        if (stall_run == 1) stall_events++;
        if (stall_run > stall_longest) stall_longest = stall_run;
      end else begin
        stall_run = 0;
      end
      meas_cycles++;
      for (int s = 0; s < 3; s++) meas_taken[s] += taken[s];
      meas_out += (out_valid === 1'b1 && out_ready === 1'b1);
    end

    // next records
    source.refill(cyc);
    for (int s = 0; s < 3; s++) begin
      if (taken[s]) vld[s] = 0;
      if (!vld[s] && !pause_inputs && source.ready_to_present(s, cyc)) begin
        dat[s] = source.present(s);
        vld[s] = 1;
      end
    end
    junk = {cyc[31:0] * 32'h9E37_79B9, cyc[31:0] ^ 32'h5A5A_0F0F, ~cyc[31:0], cyc[31:0] * 32'h0101_0101};
    ig_valid <= vld[0];
    ig_data <= vld[0] ? dat[0] : junk;
    tm_valid <= vld[1];
    tm_data <= vld[1] ? dat[1] : {junk[63:0], junk[127:64]};
    eg_valid <= vld[2];
    eg_data <= vld[2] ? dat[2] : ~junk;
    out_ready <= next_out_ready();

    if (cyc > watchdog_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // The three ready ports are one signal. Both clock edges are sampled, so a
  // port that moves apart between edges shows too.
  assert property (@(posedge clk) disable iff (!xcheck) ig_ready === tm_ready && tm_ready === eg_ready)
    else fail($sformatf("ready ports differ at the rising edge of cycle %0d: ig %b tm %b eg %b",
                        cyc, ig_ready, tm_ready, eg_ready));
  assert property (@(negedge clk) disable iff (!xcheck) ig_ready === tm_ready && tm_ready === eg_ready)
    else fail($sformatf("ready ports differ at the falling edge of cycle %0d: ig %b tm %b eg %b",
                        cyc, ig_ready, tm_ready, eg_ready));

  // rst_n must take ready and out_valid down at once
  function automatic void open_window();
    if (window_end.size() == 0 || window_end[window_end.size() - 1] != NEVER) begin
      window_start.push_back(cyc);
      window_end.push_back(NEVER);
    end
  endfunction

  always @(posedge rst_n or posedge ring_rst_n) begin
    if (rst_n === 1'b1 && ring_rst_n === 1'b1 && window_end.size() != 0
        && window_end[window_end.size() - 1] == NEVER)
      window_end[window_end.size() - 1] = cyc + 9 * ring_cycles_in_clk;
  end

  // a counter read that met a reset may also give 0 or a count from before it
  function automatic bit read_near_reset(counter_log counter, bit [31:0] value, longint lo, longint hi);
    foreach (window_start[k]) begin
      if (lo <= window_end[k] && hi >= window_start[k]) begin
        if (value == 0) return 1;
        if (counter.held(value, window_start[k] - 9 * ring_cycles_in_clk - ring_slack, window_start[k])) return 1;
      end
    end
    return 0;
  endfunction

  always @(negedge rst_n) begin
    open_window();
    model.core_reset(cyc);
    core_resets++;
    #0.001;
    if (ig_ready !== 1'b0 || tm_ready !== 1'b0 || eg_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("ready or out_valid did not fall with rst_n at %0t", $realtime));
  end

  // ring frames in flight are lost and the configuration returns to defaults
  always @(negedge ring_rst_n) begin
    open_window();
    foreach (flight[k]) ring_state[flight[k].id] = 2;
    flight.delete();
    model.ring_reset();
    for (int s = 0; s < SLICES; s++) model.set_config(s, TIMEOUT_RESET, PRESCALER_RESET, cyc);
    ring_resets++;
    #0.001;
    if (ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid did not fall with ring_rst_n at %0t", $realtime));
  end

  // expected frame at ring_out
  function automatic flight_t expect_frame(frame_t frame, longint id);
    flight_t item;
    bit [31:0] value;
    item.outcome = frame;
    item.id = id;
    item.counter = 0;
    item.node = frame.node;
    item.addr = frame.addr;
    if (frame.valid && !frame.done) begin
      if (frame.node <= SLICES) begin
        item.outcome.node = 0;
        item.outcome.done = 1;
        if (frame.write) begin
          model.ring_write(frame.node, frame.addr, frame.data);
        end else if (model.ring_read_fixed(frame.node, frame.addr, value)) begin
          item.outcome.data = value;
        end else begin
          item.counter = 1;
        end
      end else begin
        item.outcome.node = frame.node - RING_HOPS;
      end
    end
    return item;
  endfunction

  // ring frames leaving, then the next one in
  always @(posedge ring_clk) begin
    ring_cyc++;
    if (ring_rst_n !== 1'b1) begin
      ring_low = 1;
    end else if (ring_low) begin
      ring_low = 0;
      ring_release_edge = ring_cyc;
    end
    if (sampled_pending) begin
      sampled_pending = 0;
      if (ring_rst_n !== 1'b1) begin
        ring_state[sampled_item.id] = 2;
      end else begin
        flight_t expected;
        expected = expect_frame(sampled_item.frame, sampled_item.id);
        expected.due = sampled_edge + RING_LATENCY;
        expected.sent_cycle = cyc;
        flight.push_back(expected);
      end
    end
    if (ring_xcheck) begin
      if ($isunknown(ring_out_valid))
        fail($sformatf("unknown ring_out_valid at %0t", $realtime));
      else if (ring_out_valid && $isunknown({ring_out_write, ring_out_node, ring_out_addr, ring_out_data, ring_out_done}))
        fail($sformatf("unknown ring_out frame at %0t", $realtime));
      if (ring_rst_n !== 1'b1 && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid high while ring_rst_n is low at %0t", $realtime));
    end

    if (flight.size() != 0 && flight[0].due == ring_cyc) begin
      flight_t item;
      item = flight[0];
      flight.delete(0);
      if (ring_out_valid === 1'b1) begin
        bit ok;
        ok = ring_out_write === item.outcome.write && ring_out_node === item.outcome.node
             && ring_out_addr === item.outcome.addr && ring_out_done === item.outcome.done;
        if (item.counter) begin
          longint lo;
          longint hi;
          lo = item.sent_cycle - 8 * ring_cycles_in_clk - ring_slack;
          hi = cyc + ring_slack;
          if (!model.ring_counter(item.node, item.addr).held(ring_out_data, lo, hi)
              && !read_near_reset(model.ring_counter(item.node, item.addr), ring_out_data, lo, hi)) begin
            ok = 0;
            fail($sformatf("ring read of node %0d address %0d gave %0d, which the counter did not hold in cycles %0d..%0d (now %0d)",
                           item.node, item.addr, ring_out_data, lo, hi,
                           model.ring_counter(item.node, item.addr).value()));
          end
        end else if (ring_out_data !== item.outcome.data) begin
          ok = 0;
        end
        if (!ok)
          fail($sformatf("ring frame %0d: got write %0d node %0d addr %0d data %08h done %0d, expected %0d %0d %0d %08h %0d",
                         item.id, ring_out_write, ring_out_node, ring_out_addr, ring_out_data, ring_out_done,
                         item.outcome.write, item.outcome.node, item.outcome.addr, item.outcome.data, item.outcome.done));
        ring_state[item.id] = 1;
        ring_result[item.id] = ring_out_data;
        ring_checked++;
      end else begin
        fail($sformatf("ring frame %0d (node %0d address %0d) did not come out at %0t", item.id, item.node,
                       item.addr, $realtime));
        ring_state[item.id] = 2;
      end
    end else if (ring_out_valid === 1'b1) begin
      fail($sformatf("ring frame the bench did not outcome at %0t: node %0d addr %0d data %08h", $realtime,
                     ring_out_node, ring_out_addr, ring_out_data));
    end

    if (ring_q.size() != 0 && ring_cyc >= ring_q[0].at_edge) begin
      ring_item_t item;
      item = ring_q[0];
      ring_q.delete(0);
      ring_in_valid <= item.frame.valid;
      ring_in_write <= item.frame.write;
      ring_in_node <= item.frame.node;
      ring_in_addr <= item.frame.addr;
      ring_in_data <= item.frame.data;
      ring_in_done <= item.frame.done;
      // Frames sampled at the first two edges after ring_rst_n rises are
      // dropped. With the bypass the pin at the sampling edge decides.
      if (item.frame.valid && ring_bypass) begin
        sampled_item = item;
        sampled_pending = 1;
        sampled_edge = ring_cyc;
      end else if (item.frame.valid && (ring_rst_n !== 1'b1 || ring_cyc == ring_release_edge)) begin
        ring_state[item.id] = 2;
      end else if (item.frame.valid) begin
        flight_t expected;
        expected = expect_frame(item.frame, item.id);
        expected.due = ring_cyc + RING_LATENCY;
        expected.sent_cycle = cyc;
        flight.push_back(expected);
      end else begin
        ring_state[item.id] = 1;
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_write <= ring_cyc[0];
      ring_in_node <= ring_cyc[4:1];
      ring_in_addr <= ring_cyc[8:5];
      ring_in_data <= ring_cyc[31:0] * 32'h2545_F491;
      ring_in_done <= ring_cyc[1];
    end
  end

  // helpers

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  task automatic wait_ready();
    do @(posedge clk); while (ig_ready !== 1'b1);
  endtask

  function automatic frame_t make_frame(bit write, int node, int addr, bit [31:0] data, bit done = 0);
    frame_t frame;
    frame.valid = 1;
    frame.write = write;
    frame.node = 4'(node);
    frame.addr = 4'(addr);
    frame.data = data;
    frame.done = done;
    return frame;
  endfunction

  function automatic longint ring_send(frame_t frame, longint at_edge = 0);
    ring_item_t item;
    item.frame = frame;
    item.id = ring_next_id++;
    item.at_edge = at_edge;
    ring_state[item.id] = 0;
    ring_q.push_back(item);
    return item.id;
  endfunction

  task automatic ring_wait(longint id);
    while (ring_state[id] == 0) @(posedge ring_clk);
  endtask

  task automatic ring_read(int node, int addr, output bit [31:0] value);
    longint id;
    id = ring_send(make_frame(0, node, addr, 0));
    ring_wait(id);
    value = ring_result.exists(id) ? ring_result[id] : 32'hDEAD_DEAD;
  endtask

  task automatic ring_write(int node, int addr, bit [31:0] value);
    longint id;
    id = ring_send(make_frame(1, node, addr, value));
    ring_wait(id);
  endtask

  task automatic ring_idle();
    while (ring_q.size() != 0 || flight.size() != 0) @(posedge ring_clk);
  endtask

  // write a slice's timeout and prescaler, wait for the clk domain to
  // take them, and tell the model
  task automatic configure(int mask, bit [31:0] ticks, bit [31:0] scale);
    bit shorter[SLICES];
    int stored_ticks;
    int stored_scale;
    stored_ticks = ticks > TIMEOUT_CAP ? TIMEOUT_CAP : int'(ticks[16:0]);
    stored_scale = int'(scale[15:0]);
    for (int s = 0; s < SLICES; s++) begin
      shorter[s] = 0;
      if (!mask[s]) continue;
      void'(ring_send(make_frame(1, s + 1, 0, ticks)));
      void'(ring_send(make_frame(1, s + 1, 1, scale)));
      shorter[s] = longint'(stored_ticks) * (longint'(stored_scale) + 1)
                   <= longint'(model.timeout_ticks[s]) * (longint'(model.prescaler[s]) + 1);
      if (shorter[s]) model.set_config(s, stored_ticks, stored_scale, cyc);
    end
    ring_idle();
    ring_cycles(24);
    for (int s = 0; s < SLICES; s++) begin
      if (mask[s] && !shorter[s]) model.set_config(s, model.ring_timeout[s], model.ring_prescaler[s], cyc);
    end
  endtask

  task automatic read_all_counters();
    for (int a = 1; a <= 4; a++) void'(ring_send(make_frame(0, 0, a, 0)));
    for (int s = 0; s < SLICES; s++) begin
      for (int a = 0; a < 8; a++) void'(ring_send(make_frame(0, s + 1, a, 0)));
    end
    ring_idle();
  endtask

  // reads and writes on the ring in the background
  task automatic ring_reader();
    while (reader_on) begin
      int node;
      int addr;
      int pick;
      pick = source.urand(10);
      node = source.urand(SLICES + 1);
      addr = source.urand(9);
      if (pick == 0 && reader_writes && ring_rst_n === 1'b1 && ring_cyc - ring_release_edge > 6) begin
        if (node == 0) void'(ring_send(make_frame(1, 0, 5, source.next())));
        else void'(ring_send(make_frame(1, node, source.urand(2), 50000 + source.urand(10000))));
      end else if (pick == 1) begin
        void'(ring_send(make_frame(0, 9 + source.urand(7), addr, source.next())));
      end else begin
        void'(ring_send(make_frame(0, node, addr, 0)));
      end
      ring_cycles(1 + source.urand(3));
    end
  endtask

  // records sent one after another, each waiting until the one before it
  // was accepted
  function automatic longint chain(int stream, bit [31:0] id, int copies = 0, longint not_before = 0);
    longint index;
    index = source.send(stream, id, source.fields(), copies, chain_stream < 0 ? -1 : AFTER + chain_stream,
                        chain_index, not_before);
    chain_stream = stream;
    chain_index = index;
    return index;
  endfunction

  function automatic void chain_break();
    chain_stream = -1;
  endfunction

  function automatic bit [31:0] orphan_id(int s);
    bit [31:0] id;
    forever begin
      id = source.raw_id();
      if (slice_of(id) == s && source.fresh(id)) break;
    end
    source.used[id] = 1;
    return id;
  endfunction

  // a record through the source, returned so that its transfer cycle can be looked up
  function automatic bit [127:0] post(int stream, bit [31:0] id, int copies = 0, int dep_stream = -1,
                                      longint dep_index = 0, longint not_before = 0);
    bit [127:0] record;
    record = make_record(stream, id, source.fields(), 6'(copies));
    posted_index = source.push(stream, record, dep_stream, dep_index, not_before);
    return record;
  endfunction

  function automatic longint taken_cycle(bit [127:0] record);
    return accepted_at.exists(record) ? accepted_at[record] : -1;
  endfunction

  function automatic bit ready_at(longint c);
    return c >= 1 && c <= ready_trace.size() ? ready_trace[c - 1] : 1'b0;
  endfunction

  // until the inputs have stayed stopped for 40 cycles
  task automatic wait_stopped();
    int low;
    low = 0;
    for (int k = 0; k < 1000 && low < 40; k++) begin
      @(negedge clk);
      low = (ig_ready === 1'b1) ? 0 : low + 1;
    end
    if (low < 40) fail($sformatf("bench: the inputs did not stop by cycle %0d", cyc));
  endtask

  // A timed-out record of a watched entry leaves no earlier than its
  // deadline and within one sweep pass (4,096 cycles) after it. The stamp
  // is taken a few cycles after the transfer and the record needs a few
  // more to reach the port, hence the 40 cycles of slack.
  function automatic void deadline_window(bit [31:0] id, output longint lo, output longint hi);
    longint taken;
    longint tick;
    taken = taken_cycle(deadline_record[id]);
    tick = deadline_scale[id] + 1;
    lo = taken + deadline_ticks[id] * tick;
    hi = taken + (deadline_ticks[id] + 1) * tick + 4096 + 40;
  endfunction

  function automatic void check_deadline(bit [255:0] data);
    bit [31:0] id;
    longint lo;
    longint hi;
    id = data[255:224];
    if (data[197:195] != REASON_TIMEOUT || !deadline_record.exists(id) || deadline_left.exists(id)) return;
    deadline_window(id, lo, hi);
    deadline_left[id] = cyc;
    if (taken_cycle(deadline_record[id]) < 0)
      fail($sformatf("ID %08h timed out before its ingress record was taken", id));
    else if (cyc < lo || cyc > hi)
      fail($sformatf("ID %08h with timeout %0d and prescaler %0d left at cycle %0d, outside %0d..%0d",
                     id, deadline_ticks[id], deadline_scale[id], cyc, lo, hi));
  endfunction

  task automatic drain(int limit = 30000);
    longint start;
    start = cyc;
    while (!(source.settled() && model.idle()) && cyc - start < limit) @(posedge clk);
    if (!(source.settled() && model.idle()))
      fail($sformatf("records still outstanding %0d cycles into the drain: %0d in the model, queues %0d %0d %0d",
                     limit, model.outstanding(), source.queue[0].size(), source.queue[1].size(),
                     source.queue[2].size()));
    cycles(20);
  endtask

  // rst_n falls `lead` ns ahead of a clk edge and rises `lag` ns past one
  task automatic core_reset(real lead, real length, real lag);
    @(posedge clk);
    #(period_ns - lead);
    rst_n = 1'b0;
    #(length);
    @(posedge clk);
    #(lag);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(real lead, real length, real lag);
    @(posedge ring_clk);
    #(5.0 - lead);
    ring_rst_n = 1'b0;
    #(length);
    @(posedge ring_clk);
    #(lag);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_on();
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.01;
    xcheck = 1;
    ring_xcheck = 1;
    #30.0;
    @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic finish_run();
    model.end_check(cyc);
    if (flight.size() != 0) fail($sformatf("%0d ring frames still in flight at the end", flight.size()));
    $display("summary: %0d cycles, %0d %0d %0d records taken, %0d malformed, %0d out, %0d stitched, %0d evicted, %0d timed out, %0d ring frames, %0d core and %0d ring resets",
             cyc, source.accepted[0], source.accepted[1], source.accepted[2],
             model.malformed[0].value() + model.malformed[1].value() + model.malformed[2].value(), model.records_out,
             model.stitched_out, model.evictions_made, model.timeouts_seen, ring_checked, core_resets, ring_resets);
    if (model.records_out < 10 || source.accepted[0] + source.accepted[1] + source.accepted[2] < 10)
      fail($sformatf("the run moved almost nothing: %0d records out", model.records_out));
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endtask

  // runs

  // sustained full rate with random IDs, which also gives the activity for power
  task automatic run_workload();
    real lowest;
    int measure_cycles;
    measure_cycles = 20000;
    void'($value$plusargs("measure_cycles=%d", measure_cycles));
    if (watchdog_cycles < measure_cycles + 100000) watchdog_cycles = measure_cycles + 100000;
    void'($value$plusargs("multicast_permille=%d", source.multicast_permille));
    void'($value$plusargs("spread=%d", source.spread));
    void'($value$plusargs("tm_lag=%d", source.tm_lag));
    void'($value$plusargs("egress_lag=%d", source.egress_lag));
    source.mode = 1;
    out_mode = 0;
    cycles(1500);
    measuring = 1;
    meas_start_ns = $realtime;
    cycles(measure_cycles);
    measuring = 0;
    meas_end_ns = $realtime;
    source.mode = 0;
    drain();
    lowest = meas_taken[0];
    for (int s = 1; s < 3; s++) if (meas_taken[s] < lowest) lowest = meas_taken[s];
    $display("workload: %0d packets, %0d multicast, %0d dropped; accepted %0d %0d %0d, out %0d in %0d cycles",
             source.packets, source.multicast_packets, source.dropped_packets, meas_taken[0], meas_taken[1],
             meas_taken[2], meas_out, meas_cycles);
    $display("workload: ready low in %0d cycles, %0d stalls, the longest %0d cycles", stall_cycles, stall_events,
             stall_longest);
    $display("FIGURE input_rate_pct %.3f", 100.0 * lowest / meas_cycles);
    $display("FIGURE output_rate_pct %.3f", 100.0 * meas_out / meas_cycles);
    $display("FIGURE measure_start_ns %.1f", meas_start_ns);
    $display("FIGURE measure_end_ns %.1f", meas_end_ns);
    $display("FIGURE cycles %0d", cyc);
  endtask

  // egress taken to stitched record offered, without contention
  localparam int LATENCY = 12;
  localparam int LATENCY_LIMIT = 14;

  // single packets with nothing else in flight
  task automatic run_latency();
    for (int trial = 0; trial < 5; trial++) begin
      for (int s = 0; s < SLICES; s++) begin
        bit [31:0] id;
        longint index;
        id = source.id_for(s, source.free_set(s));
        index = source.send(0, id, source.fields());
        void'(source.send(1, id, source.fields(), 1 + trial % 2, 0, index));
        cycles(30 + source.urand(17));
        void'(source.send(2, id, source.fields()));
        cycles(30 + source.urand(5));
        if (trial % 2 == 1) begin
          void'(source.send(2, id, source.fields()));
          cycles(30);
        end
      end
    end
    drain();
    if (model.latency_min != LATENCY || model.latency_max > LATENCY_LIMIT)
      fail($sformatf("latency of %0d to %0d cycles, where %0d and at most %0d are due", model.latency_min,
                     model.latency_max, LATENCY, LATENCY_LIMIT));
    $display("FIGURE latency_max_cycles %0d", model.latency_max);
  endtask

  task automatic run_multicast();
    int copies[SLICES];
    copies = '{63, 62, 2, 33, 17, 63, 5, 48};

    // one ID back to back behind a short backlog
    back_to_back(0);
    back_to_back(3);
    back_to_back(6);

    // back-to-back copies of one packet in every slice at once
    for (int s = 0; s < SLICES; s++) begin
      bit [31:0] id;
      longint first;
      longint tm_index;
      id = source.id_for(s, source.free_set(s));
      first = source.send(0, id, source.fields());
      tm_index = source.send(1, id, source.fields(), copies[s], 0, first);
      for (int c = 0; c < copies[s]; c++) void'(source.send(2, id, source.fields(), 0, 1, tm_index));
      void'(source.send(2, id, source.fields()));
    end
    drain();

    // TM and the first copy in the same cycle, then a copy per cycle
    for (int s = 0; s < SLICES; s++) begin
      bit [31:0] id;
      longint tm_index;
      id = source.id_for(s, source.free_set(s));
      tm_index = source.send(1, id, source.fields(), 63, -1, 0, cyc + 3);
      for (int c = 0; c < 63; c++) void'(source.send(2, id, source.fields(), 0, 1, tm_index));
      drain();
    end

    // packets of one set with their copies interleaved
    for (int s = 0; s < SLICES; s++) begin
      bit [31:0] ids[JOIN_WAYS];
      int left[JOIN_WAYS];
      longint tm_index[JOIN_WAYS];
      int e;
      bit any;
      e = source.free_set(s);
      for (int k = 0; k < JOIN_WAYS; k++) begin
        ids[k] = source.id_for(s, e);
        left[k] = 3 + source.urand(40);
        void'(source.send(0, ids[k], source.fields()));
      end
      for (int k = 0; k < JOIN_WAYS; k++) tm_index[k] = source.send(1, ids[k], source.fields(), left[k], 0, source.generated[0] - 1);
      do begin
        any = 0;
        for (int k = 0; k < JOIN_WAYS; k++) begin
          if (left[k] > 0) begin
            void'(source.send(2, ids[k], source.fields(), 0, 1, tm_index[JOIN_WAYS - 1]));
            left[k]--;
            any = 1;
          end
        end
      end while (any);
      for (int k = 0; k < JOIN_WAYS; k++) void'(source.send(2, ids[k], source.fields()));
    end
    drain();

    // mixed traffic with many copies
    source.max_copies = 63;
    source.mode = 2;
    cycles(3000);
    source.mode = 0;
    drain();
  endtask

  // Every way of every set of every slice holds a packet at once, so a stuck
  // or swapped address bit of a table macro mixes the fields of two sets.
  task automatic fill_every_way();
    bit [31:0] ids[SLICES][SETS][JOIN_WAYS];
    int found[SLICES][SETS];
    int missing;
    bit [31:0] id;
    longint tm_index;
    bit first;
    foreach (found[s, e]) found[s][e] = 0;
    missing = SLICES * SETS * JOIN_WAYS;
    id = source.raw_id();
    while (missing > 0) begin
      logic [31:0] hash;
      int s;
      int e;
      id = id + 1;
      if (!source.fresh(id)) continue;
      hash = crc32c(id);
      s = int'(hash[2:0]);
      e = int'(hash[10:3]);
      if (found[s][e] == JOIN_WAYS || source.blocked[s][e] || model.live_count[s][e] != 0) continue;
      ids[s][e][found[s][e]] = id;
      found[s][e]++;
      source.used[id] = 1;
      missing--;
    end

    for (int e = 0; e < SETS; e++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int w = 0; w < JOIN_WAYS; w++) begin
          void'(source.send(0, ids[s][e][w], source.fields()));
          tm_index = source.send(1, ids[s][e][w], source.fields(), 1);
        end
      end
    end
    first = 1;
    for (int e = 0; e < SETS; e++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int w = 0; w < JOIN_WAYS; w++) begin
          void'(source.send(2, ids[s][e][w], source.fields(), 0, first ? AFTER + 1 : -1, tm_index));
          first = 0;
        end
      end
    end
    drain();
  endtask

  task automatic run_eviction();
    int e;
    bit [31:0] a[SLICES];
    bit [31:0] b[SLICES];
    bit [31:0] c[SLICES];
    bit [31:0] d[SLICES];

    fill_every_way();

    // the oldest entry sits in way 0 whatever the stamps
    for (int s = 0; s < SLICES; s++) begin
      e = source.free_set(s);
      a[s] = source.id_for(s, e);
      b[s] = source.id_for(s, e);
      c[s] = source.id_for(s, e);
      chain_break();
      case (s % 4)
        0: begin
          void'(chain(0, a[s]));
          void'(chain(0, b[s]));
          void'(chain(0, c[s]));
        end
        1: begin
          void'(chain(1, a[s], 3));
          void'(chain(0, b[s]));
          void'(chain(1, b[s], 1));
          void'(chain(1, c[s], 2));
        end
        2: begin
          void'(chain(0, a[s]));
          void'(chain(1, a[s], 3));
          void'(chain(2, a[s]));
          void'(chain(0, b[s]));
          void'(chain(1, c[s], 4));
        end
        default: begin
          void'(chain(1, a[s], 2));
          void'(chain(2, a[s]));
          void'(chain(0, a[s]));
          void'(chain(1, b[s], 1));
          void'(chain(0, c[s]));
          void'(chain(2, a[s]));
        end
      endcase
      for (int k = 2; k < JOIN_WAYS; k++) void'(chain(0, source.id_for(s, e)));
    end
    drain();

    // a tick every cycle, with the older entry in way 1
    configure(8'hFF, 65536, 0);
    model.diff_slack = 64;
    for (int s = 0; s < SLICES; s++) begin
      e = source.free_set(s);
      a[s] = source.id_for(s, e);
      b[s] = source.id_for(s, e);
      c[s] = source.id_for(s, e);
      d[s] = source.id_for(s, e);
      void'(source.send(0, a[s], source.fields()));
    end
    cycles(200);
    for (int s = 0; s < SLICES; s++) void'(source.send(0, b[s], source.fields()));
    for (int k = 2; k < JOIN_WAYS; k++) begin
      cycles(200);
      for (int s = 0; s < SLICES; s++) void'(source.send(0, source.id_for(s, set_of(a[s])), source.fields()));
    end
    cycles(200);
    for (int s = 0; s < SLICES; s++) begin
      void'(source.send(1, a[s], source.fields(), 1));
      void'(source.send(2, a[s], source.fields(), 0, 1, source.generated[1] - 1));
    end
    cycles(200);
    for (int s = 0; s < SLICES; s++) void'(source.send(0, c[s], source.fields()));
    cycles(200);
    for (int s = 0; s < SLICES; s++) void'(source.send(0, d[s], source.fields()));
    drain();

    // finish the survivors so that the next prescaler meets no entry that can expire
    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < JOIN_WAYS; w++) begin
        int set_index;
        set_index = set_of(a[s]);
        if (model.table_[s][set_index][w].valid) begin
          void'(source.send(1, model.table_[s][set_index][w].tag, source.fields(), 1));
          void'(source.send(2, model.table_[s][set_index][w].tag, source.fields(), 0, 1, source.generated[1] - 1));
        end
      end
    end
    drain();
    model.diff_slack = NEVER;

    // no tick for a long while, so equal stamps evict the lowest-numbered way
    configure(8'hFF, 65536, 65535);
    cycles(64);
    for (int s = 0; s < SLICES; s++) begin
      model.tie_lo[s] = cyc;
      model.tie_hi[s] = cyc + 50000;
    end
    for (int s = 0; s < SLICES; s++) begin
      e = source.free_set(s);
      chain_break();
      for (int k = 0; k <= JOIN_WAYS; k++) void'(chain(0, source.id_for(s, e)));
      e = source.free_set(s);
      a[s] = source.id_for(s, e);
      b[s] = source.id_for(s, e);
      c[s] = source.id_for(s, e);
      d[s] = source.id_for(s, e);
      chain_break();
      void'(chain(1, a[s], 1));
      void'(chain(0, b[s]));
      for (int k = 2; k < JOIN_WAYS; k++) void'(chain(0, source.id_for(s, e)));
      void'(chain(2, a[s]));
      void'(chain(0, c[s]));
      void'(chain(1, d[s], 1));
      void'(chain(2, d[s]));
    end
    drain();
    for (int s = 0; s < SLICES; s++) model.tie_hi[s] = -1;

    // crowded sets in mixed traffic
    configure(8'hFF, 65536, 1023);
    source.allow_evict = 1;
    source.mode = 2;
    cycles(3000);
    source.mode = 0;
    drain();
  endtask

  // the largest timeout with a tick every cycle, so that stamps wrap
  task automatic run_sweep();
    bit [31:0] value;
    bit [31:0] caps[6];
    longint t_wrap;
    bit [31:0] ids[$];
    int e;
    caps = '{32'h0001_FFFF, 32'hFFFF_FFFF, 32'h0002_0000, 32'd65536, 32'd65537, 32'd65535};
    exact_timeouts();
    foreach (caps[k]) begin
      ring_write(1 + k, 0, caps[k]);
      ring_read(1 + k, 0, value);
    end
    configure(8'h7F, 32'h0001_FFFF, 0);
    configure(8'h80, 1000, 0);
    for (int s = 0; s < SLICES; s++) begin
      ring_read(s + 1, 0, value);
      ring_read(s + 1, 1, value);
    end

    // restart the stamp counters with the new prescaler
    core_reset(0.3 * period_ns, 22.0, 0.2 * period_ns);
    wait_ready();
    t_wrap = release_cyc + 131072;
    model.hi_slack = 600;

    // background traffic away from slice 7
    source.slice_mask = 8'h7F;
    source.valid_pct = '{15, 15, 15};
    source.mode = 2;
    out_mode = 1;
    out_pct = 90;

    // entries that must time out
    for (int s = 0; s < SLICES; s++) begin
      bit [31:0] id;
      longint index;
      id = source.id_for(s, source.free_set(s));
      void'(source.send(0, id, source.fields()));
      id = source.id_for(s, source.free_set(s));
      void'(source.send(1, id, source.fields(), 3));
      id = source.id_for(s, source.free_set(s));
      index = source.send(0, id, source.fields());
      index = source.send(1, id, source.fields(), 3, 0, index);
      void'(source.send(2, id, source.fields(), 0, 1, index));
      e = source.free_set(s);
      for (int k = 0; k < JOIN_WAYS; k++) void'(source.send(0, source.id_for(s, e), source.fields()));
      id = source.id_for(s, source.free_set(s));
      void'(source.send(0, id, source.fields()));
      ids.push_back(id);
    end

    // a hit does not renew the stamp
    cycles(30000);
    foreach (ids[k]) if (k < 7) void'(source.send(1, ids[k], source.fields(), 2));

    // entries that live across the wrap without timing out
    while (cyc < t_wrap - 20000) cycles(100);
    ids.delete();
    for (int s = 0; s < 7; s++) begin
      bit [31:0] id;
      longint index;
      id = source.id_for(s, source.free_set(s));
      index = source.send(0, id, source.fields());
      void'(source.send(1, id, source.fields(), 1, 0, index));
      ids.push_back(id);
    end

    // full sets across the wrap, where the entry from before the wrap is the older
    while (cyc < t_wrap - 3000) cycles(100);
    for (int s = 0; s < 4; s++) begin
      e = source.free_set(s);
      a_ids[s] = source.id_for(s, e);
      b_ids[s] = source.id_for(s, e);
      c_ids[s] = source.id_for(s, e);
      if (s >= 2) begin
        x_ids[s] = source.id_for(s, e);
        chain_break();
        void'(chain(0, x_ids[s]));
        void'(chain(0, a_ids[s]));
        for (int k = 2; k < JOIN_WAYS; k++) void'(chain(0, source.id_for(s, e)));
        void'(chain(1, x_ids[s], 1));
        void'(chain(2, x_ids[s]));
      end else begin
        chain_break();
        void'(chain(0, a_ids[s]));
        for (int k = 2; k < JOIN_WAYS; k++) void'(chain(0, source.id_for(s, e)));
      end
    end
    // a slice 7 entry made just before the wrap times out after it
    while (cyc < t_wrap - 400) cycles(10);
    void'(source.send(0, source.id_for(7, source.free_set(7)), source.fields()));
    while (cyc < t_wrap + 3000) cycles(100);
    model.diff_slack = 64;
    for (int s = 0; s < 4; s++) void'(source.send(0, b_ids[s], source.fields()));
    cycles(1000);
    for (int s = 0; s < 4; s++) void'(source.send(0, c_ids[s], source.fields()));
    cycles(1000);
    foreach (ids[k]) void'(source.send(2, ids[k], source.fields()));
    void'(source.send(0, source.id_for(7, source.free_set(7)), source.fields()));
    cycles(200);
    source.mode = 0;
    out_mode = 0;
    drain(20000);
    $display("sweep: stamps wrapped near cycle %0d", t_wrap);
  endtask

  // Timeouts with bit 9 clear, then set, one entry a slice. At a prescaler
  // of 15, 512 ticks outlast a sweep pass, so a deadline off by 512 ticks
  // falls outside the window of check_deadline.
  task automatic exact_timeouts();
    int ticks[2][SLICES];
    bit [31:0] ids[$];
    for (int s = 0; s < SLICES; s++) begin
      ticks[0][s] = 1 + s;
      ticks[1][s] = 513 + s;
    end
    for (int phase = 0; phase < 2; phase++) begin
      longint last_hi;
      for (int s = 0; s < SLICES; s++) begin
        void'(ring_send(make_frame(1, s + 1, 0, ticks[phase][s])));
        void'(ring_send(make_frame(1, s + 1, 1, 15)));
      end
      ring_idle();
      ring_cycles(24);
      for (int s = 0; s < SLICES; s++) model.set_config(s, ticks[phase][s], 15, cyc);

      // the tick in progress may still run at the old period
      if (phase == 0) cycles(1100);

      ids.delete();
      for (int s = 0; s < SLICES; s++) begin
        bit [31:0] id;
        id = source.id_for(s, source.free_set(s));
        deadline_ticks[id] = ticks[phase][s];
        deadline_scale[id] = 15;
        deadline_record[id] = post(0, id);
        ids.push_back(id);
      end
      while (!source.settled()) @(posedge clk);
      last_hi = 0;
      foreach (ids[k]) begin
        longint lo;
        longint hi;
        deadline_window(ids[k], lo, hi);
        if (hi > last_hi) last_hi = hi;
      end
      while (cyc <= last_hi + 2) begin
        int left;
        left = 0;
        foreach (ids[k]) left += deadline_left.exists(ids[k]);
        if (left == ids.size()) break;
        cycles(8);
      end
      foreach (ids[k]) begin
        if (!deadline_left.exists(ids[k]))
          fail($sformatf("ID %08h with timeout %0d and prescaler 15 had not timed out by cycle %0d",
                         ids[k], deadline_ticks[ids[k]], cyc));
      end
      drain();
    end
  endtask

  // records of one slice that the block takes with the exporter stopped
  localparam int STALL_CAPACITY = 97;

  task automatic stall_capacity(int s, output int taken);
    longint base;
    out_mode = 3;
    cycles(2);
    base = source.accepted[2];
    for (int k = 0; k < 200; k++) void'(source.send(2, orphan_id(s), source.fields()));
    wait_stopped();
    taken = int'(source.accepted[2] - base);
    out_mode = 0;
    drain();
    if (taken != STALL_CAPACITY) fail($sformatf("slice %0d took %0d records with the exporter stopped, not %0d", s, taken, STALL_CAPACITY));
  endtask

  // Order across a launch stall. A (0x16), R (0xC1D) and B (0x140B) all hash
  // to slice 0, set 17. With A and R in the set, egress A copy 2 and TM B wait
  // behind a stalled launch, one cycle apart or in one group. One cycle apart,
  // copy 2 frees A and TM B allocates. In one group TM B goes first, evicts A
  // and leaves copy 2 an orphan.
  task automatic launch_stall(int backlog, bit same_cycle);
    bit [31:0] a;
    bit [31:0] r;
    bit [31:0] b;
    bit [127:0] copy2;
    bit [127:0] tm_b;
    longint last;
    longint released;
    longint evictions;
    a = 32'h0000_0016;
    r = 32'h0000_0C1D;
    b = 32'h0000_140B;
    chain_break();
    void'(chain(0, a));
    void'(chain(1, a, 2));
    void'(chain(2, a));
    void'(chain(0, r));
    drain();

    evictions = model.evictions_made;
    out_mode = 3;
    cycles(2);
    last = 0;
    for (int k = 0; k < backlog; k++) last = source.send(2, orphan_id(0), source.fields());
    copy2 = post(2, a);
    tm_b = post(1, b, 1, AFTER + 2, same_cycle ? last : posted_index);
    cycles(backlog + 80);
    released = cyc;
    out_mode = 0;
    drain();
    if (taken_cycle(copy2) < 0 || taken_cycle(copy2) >= released
        || taken_cycle(tm_b) != taken_cycle(copy2) + (same_cycle ? 0 : 1))
      fail($sformatf("bench: launch stall with %0d ahead took copy 2 at cycle %0d and TM B at %0d, released at %0d",
                     backlog, taken_cycle(copy2), taken_cycle(tm_b), released));
    if (model.evictions_made - evictions != longint'(same_cycle))
      fail($sformatf("bench: launch stall with %0d ahead made %0d evictions", backlog, model.evictions_made - evictions));

    chain_break();
    void'(chain(1, r, 1));
    void'(chain(2, r));
    void'(chain(2, b));
    drain();
  endtask

  // Design review case DR-1 across the port stages. Packet P of slice y has
  // its ingress record in the table, and its TM record and one egress copy
  // are taken in one group or one cycle apart while the block is stalled. The
  // single stitched record that the model expects shows that the copy did not
  // pass the TM record.
  function automatic bit [31:0] table_packet(int y);
    bit [31:0] id;
    id = source.id_for(y, source.free_set(y));
    void'(source.send(0, id, source.fields()));
    return id;
  endfunction

  // With the exporter stopped, the pair is offered once the port stages are
  // full and taken as ready rises, or taken as the last groups the block
  // holds, so that it waits inside the full stages.
  task automatic pair_at_full_stages(int x, int y, bit same_cycle, bit held);
    bit [31:0] p;
    bit [127:0] tm;
    bit [127:0] eg;
    longint released;
    p = table_packet(y);
    drain();
    out_mode = 3;
    cycles(2);
    if (held) begin
      starve(x, STALL_CAPACITY - (same_cycle ? 1 : 2));
      tm = post(1, p, 1, AFTER + 2, source.generated[2] - 1);
    end else begin
      starve(x, STALL_CAPACITY);
      wait_stopped();
      tm = post(1, p, 1);
    end
    eg = post(2, p, 0, same_cycle ? 1 : AFTER + 1, posted_index);
    if (held) wait_stopped();
    else cycles(30);
    released = cyc;
    out_mode = 0;
    drain();
    if (taken_cycle(tm) < 0 || taken_cycle(eg) != taken_cycle(tm) + (same_cycle ? 0 : 1))
      fail($sformatf("bench: the TM record of ID %08h was taken at cycle %0d and the egress copy at %0d", p,
                     taken_cycle(tm), taken_cycle(eg)));
    else if (held && (taken_cycle(eg) >= released || ready_at(taken_cycle(eg) + 1)))
      fail($sformatf("bench: the egress copy of ID %08h, taken at cycle %0d, did not wait in full port stages",
                     p, taken_cycle(eg)));
    else if (!held && (taken_cycle(tm) <= released || !taken_on_rise[tm]))
      fail($sformatf("bench: the TM record of ID %08h was not taken as ready rose at cycle %0d", p, taken_cycle(tm)));
  endtask

  // Pairs riding in groups with a flood of ingress records for slice x, whose
  // queue fills at one record a cycle while the exporter takes everything.
  // Ready then falls every few cycles, and at least one pair of each kind
  // must have been taken with its exact spacing into full port stages. The
  // flood ends with its records offered in half the cycles, which keeps the
  // queue full with empty groups between the records.
  task automatic pairs_behind_full_queue(int x, int y);
    bit [31:0] ids[10];
    bit [127:0] tm[10];
    bit [127:0] eg[10];
    int met[2];
    longint start;
    foreach (ids[k]) ids[k] = table_packet(y);
    drain();
    start = cyc;
    for (int k = 0; k < 160; k++) void'(source.send(0, source.id_for(x, source.free_set(x)), source.fields()));
    foreach (ids[k]) begin
      tm[k] = post(1, ids[k], 1, -1, 0, start + 60 + 9 * k);
      eg[k] = post(2, ids[k], 0, k % 2 == 0 ? 1 : AFTER + 1, posted_index);
    end
    while (source.presented[0] < source.generated[0] - 60) @(posedge clk);
    source.valid_pct[0] = 50;
    drain();
    source.valid_pct[0] = 100;
    met = '{0, 0};
    foreach (ids[k]) begin
      longint gap;
      gap = taken_cycle(eg[k]) - taken_cycle(tm[k]);
      if (taken_cycle(tm[k]) < 0 || taken_cycle(eg[k]) < 0 || gap < 0)
        fail($sformatf("bench: TM and egress of ID %08h taken at cycles %0d and %0d", ids[k],
                       taken_cycle(tm[k]), taken_cycle(eg[k])));
      else if (gap == (k % 2 == 0 ? 0 : 1) && !ready_at(taken_cycle(eg[k]) + 1))
        met[k % 2]++;
    end
    $display("ordering: behind the full queue of slice %0d, %0d of 5 pairs in one group and %0d of 5 one cycle apart met full port stages",
             x, met[0], met[1]);
    if (met[0] == 0 || met[1] == 0) fail("bench: a kind of pair never met full port stages");
  endtask

  // Ingress, TM and egress of one packet in one group for slice s. With a
  // backlog the group waits behind the stopped exporter and goes in the
  // cycle ready rises after the release.
  task automatic whole_group(int s, int backlog);
    bit [31:0] id;
    bit [127:0] group[3];
    longint last;
    longint released;
    id = source.id_for(s, source.free_set(s));
    released = 0;
    if (backlog == 0) begin
      group[0] = post(0, id, 0, -1, 0, cyc + 3);
      group[1] = post(1, id, 1, -1, 0, cyc + 3);
      group[2] = post(2, id, 0, -1, 0, cyc + 3);
      drain();
    end else begin
      out_mode = 3;
      cycles(2);
      last = 0;
      for (int k = 0; k < backlog; k++) last = source.send(2, orphan_id(s), source.fields());
      group[0] = post(0, id, 0, AFTER + 2, last);
      group[1] = post(1, id, 1, 0, posted_index);
      group[2] = post(2, id);
      cycles(backlog + 80);
      released = cyc;
      out_mode = 0;
      drain();
    end
    if (taken_cycle(group[0]) < 0 || taken_cycle(group[1]) != taken_cycle(group[0])
        || taken_cycle(group[2]) != taken_cycle(group[0]))
      fail($sformatf("bench: the records of ID %08h were taken at cycles %0d %0d %0d", id, taken_cycle(group[0]),
                     taken_cycle(group[1]), taken_cycle(group[2])));
    else if (backlog > 0 && (taken_cycle(group[0]) <= released || !taken_on_rise[group[0]]))
      fail($sformatf("bench: the group of ID %08h was not taken as ready rose after the release", id));
  endtask

  // Back-to-back records of one ID queued behind a short backlog in slice s:
  // a duplicate ingress, then three egress records for a TM record of two
  // copies (stitched 1, stitched 2 and freed, then an orphan).
  task automatic back_to_back(int s);
    bit [31:0] id;
    bit [31:0] ingress_only[$];
    bit [31:0] tm_only[$];
    bit [31:0] value;
    for (int k = 0; k < 4; k++) begin
      ingress_only.push_back(source.id_for(s, source.free_set(s)));
      tm_only.push_back(source.id_for(s, source.free_set(s)));
      void'(source.send(0, ingress_only[k], source.fields(), 0, -1, 0, cyc + 3));
      void'(source.send(1, tm_only[k], source.fields(), 1, -1, 0, cyc + 3));
      void'(source.send(2, orphan_id(s), source.fields(), 0, -1, 0, cyc + 3));
    end
    id = source.id_for(s, source.free_set(s));
    chain_break();
    void'(chain(0, id));
    void'(chain(0, id));
    void'(chain(1, id, 2));
    for (int c = 0; c < 3; c++) void'(chain(2, id));
    drain();

    foreach (ingress_only[k]) begin
      longint tm_index;
      tm_index = source.send(1, ingress_only[k], source.fields(), 1);
      void'(source.send(2, ingress_only[k], source.fields(), 0, AFTER + 1, tm_index));
      void'(source.send(2, tm_only[k], source.fields()));
    end
    drain();
    ring_cycles(12);
    ring_read(s + 1, 6, value);
  endtask

  // Frames sampled at the first edges after ring_rst_n rises. In func mode
  // the first two are dropped. With test_mode set the pin drives the logic
  // directly, so the frame at the first edge is already taken.
  task automatic ring_release_frames(bit bypass);
    longint edge_low;
    longint id[4];
    bit [31:0] mark;
    ring_idle();
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    #1.0;
    test_mode = bypass;
    ring_bypass = bypass;
    #22.0;
    @(posedge ring_clk);
    #1.0;
    edge_low = ring_cyc + 1;
    mark = bypass ? 32'h7E57_0001 : 32'hF0C0_0002;
    id[0] = ring_send(make_frame(0, 1, 0, 0), edge_low);
    id[1] = ring_send(make_frame(1, 0, 5, mark), edge_low + 1);
    id[2] = ring_send(make_frame(0, 0, 5, 0), edge_low + 2);
    id[3] = ring_send(make_frame(0, 8, 1, 0), edge_low + 3);
    @(posedge ring_clk);
    #1.7;
    ring_rst_n = 1'b1;
    ring_idle();
    ring_cycles(2);
    for (int k = 0; k < 4; k++) begin
      bit executed;
      executed = ring_state[id[k]] == 1;
      if (executed != (bypass || k >= 2))
        fail($sformatf("ring frame at edge %0d after ring_rst_n rose was %s with test_mode %0d", k + 1,
                       executed ? "taken" : "dropped", bypass));
    end
    if (ring_result.exists(id[2]) && ring_result[id[2]] !== (bypass ? mark : 32'd0))
      fail($sformatf("scratch read %08h after the release with test_mode %0d", ring_result[id[2]], bypass));
  endtask

  // a packet of two copies in every slice
  task automatic packet_each_slice();
    for (int s = 0; s < SLICES; s++) begin
      bit [31:0] id;
      longint index;
      id = source.id_for(s, source.free_set(s));
      index = source.send(0, id, source.fields());
      index = source.send(1, id, source.fields(), 2, 0, index);
      void'(source.send(2, id, source.fields(), 0, 1, index));
      void'(source.send(2, id, source.fields(), 0, 1, index));
    end
    drain();
  endtask

  // test_mode with scan_en low, which bypasses the reset synchronizers, then
  // back to func through both resets
  task automatic test_mode_bypass();
    bit [31:0] value;
    longint test_rise;
    longint func_rise;
    ring_release_frames(0);
    ring_release_frames(1);
    core_reset(0.4 * period_ns, 22.0, 0.3 * period_ns);
    wait_ready();
    test_rise = cyc - release_cyc;
    packet_each_slice();
    ring_cycles(12);
    ring_read(0, 0, value);
    for (int s = 0; s < SLICES; s++) ring_read(s + 1, 2, value);

    @(posedge clk);
    #(0.5 * period_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1.0;
    test_mode = 1'b0;
    ring_bypass = 0;
    #24.0;
    @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_ready();
    func_rise = cyc - release_cyc;
    packet_each_slice();
    ring_cycles(12);
    read_all_counters();
    $display("test_mode: ready rose %0d cycles after rst_n with the synchronizers bypassed, %0d through them",
             test_rise, func_rise);
  endtask

  // fill a slice's output with orphans while the exporter holds off
  function automatic void starve(int s, int count);
    for (int k = 0; k < count; k++) void'(source.send(2, orphan_id(s), source.fields()));
  endfunction

  task automatic run_ordering();
    bit [31:0] p;
    bit [31:0] r;
    bit [31:0] q;
    longint index;
    longint tm_index;
    int starved;
    int room;
    starved = 5;

    // the launch stall cases of the hub model, in set 17 of slice 0
    source.used[32'h0000_0016] = 1;
    source.used[32'h0000_0C1D] = 1;
    source.used[32'h0000_140B] = 1;
    source.blocked[0][17] = 1;
    stall_capacity(0, room);
    $display("ordering: slice 0 takes %0d records with the exporter stopped", room);
    launch_stall(room - 2, 0);
    launch_stall(room - 4, 0);
    launch_stall(room - 1, 1);
    launch_stall(room - 3, 1);

    // whole groups for one slice, also in the cycle ready rises after back-pressure
    for (int s = 0; s < SLICES; s++) whole_group(s, 0);
    whole_group(0, room);
    stall_capacity(5, room);
    whole_group(5, room);

    // DR-1 across the port stages, with the exporter stopped and behind a full queue
    for (int same_cycle = 0; same_cycle < 2; same_cycle++) begin
      pair_at_full_stages(6, 2, same_cycle, 0);
      pair_at_full_stages(1, 7, same_cycle, 1);
    end
    pairs_behind_full_queue(3, 4);

    // A flood of TM records for one slice uses up its credits. TM and
    // egress pairs of other packets follow, one cycle apart and in the
    // same cycle.
    for (int k = 0; k < 60; k++) index = source.send(1, source.id_for(starved, k), source.fields(), 1);
    for (int s = 0; s < SLICES; s++) begin
      if (s == starved) continue;
      p = source.id_for(s, source.free_set(s));
      void'(source.send(0, p, source.fields()));
      tm_index = source.send(1, p, source.fields(), 2);
      void'(source.send(2, p, source.fields(), 0, AFTER + 1, tm_index));
      void'(source.send(2, p, source.fields(), 0, AFTER + 1, tm_index));
      r = source.id_for(s, source.free_set(s));
      tm_index = source.send(1, r, source.fields(), 1);
      void'(source.send(2, r, source.fields(), 0, 1, tm_index));
      q = source.id_for(s, source.free_set(s));
      index = source.send(0, q, source.fields(), 0, AFTER + 1, tm_index);
      tm_index = source.send(1, q, source.fields(), 1, 0, index);
      void'(source.send(2, q, source.fields(), 0, 1, tm_index));
    end
    drain();

    // the exporter holds off until the slice's credits are gone, then lets go
    out_mode = 3;
    starve(starved, 110);
    p = source.id_for(2, source.free_set(2));
    tm_index = source.send(1, p, source.fields(), 1, AFTER + 2, source.generated[2] - 10);
    void'(source.send(2, p, source.fields(), 0, AFTER + 1, tm_index));
    cycles(400);
    if (ig_ready === 1'b1) fail("ordering: the starved slice did not stop the inputs");
    out_mode = 0;
    drain();

    // ingress held back while TM and egress of the same packet wait behind it
    for (int k = 0; k < 80; k++) void'(source.send(0, source.id_for(starved, 100 + k), source.fields()));
    for (int s = 0; s < SLICES; s++) begin
      if (s == starved) continue;
      p = source.id_for(s, source.free_set(s));
      index = source.send(0, p, source.fields());
      tm_index = source.send(1, p, source.fields(), 1, 0, index, cyc + 50 + 3 * s);
      void'(source.send(2, p, source.fields(), 0, 1, tm_index, cyc + 52 + 3 * s));
    end
    drain();

    // an egress one cycle ahead of a TM record that would evict its entry
    for (int s = 0; s < SLICES; s++) begin
      int e;
      e = source.free_set(s);
      q = source.id_for(s, e);
      chain_break();
      void'(chain(0, q));
      void'(chain(1, q, 1));
      for (int k = 1; k < JOIN_WAYS; k++) void'(chain(0, source.id_for(s, e)));
      void'(chain(2, q));
      void'(chain(1, source.id_for(s, e), 1));
    end
    drain();

    // the same while the slice's credits are starved
    for (int s = 0; s < SLICES; s++) begin
      int e;
      e = source.free_set(s);
      q = source.id_for(s, e);
      chain_break();
      void'(chain(0, q));
      void'(chain(1, q, 1));
      for (int k = 1; k < JOIN_WAYS; k++) void'(chain(0, source.id_for(s, e)));
      drain();
      out_mode = 3;
      starve(s, 100);
      index = source.send(2, q, source.fields());
      r = source.id_for(s, e);
      void'(source.send(1, r, source.fields(), 1, AFTER + 2, index));
      starve(s, 20);
      cycles(250);
      out_mode = 0;
      drain();
    end

    // mixed traffic with bursty back-pressure
    source.mode = 2;
    out_mode = 2;
    on_max = 30;
    off_max = 60;
    cycles(3000);
    source.mode = 0;
    out_mode = 0;
    drain();
  endtask

  // lone records, so that a grant of an empty slice shows
  task automatic run_isolated();
    int gaps[8];
    gaps = '{1, 2, 3, 4, 6, 9, 14, 23};
    for (int s = 0; s < SLICES; s++) begin
      foreach (gaps[g]) begin
        void'(source.send(2, orphan_id(s), source.fields()));
        cycles(gaps[g]);
      end
      cycles(40);
    end
    for (int g = 1; g <= 12; g++) begin
      for (int s = 0; s < SLICES; s++) begin
        void'(source.send(2, orphan_id(s), source.fields()));
        cycles(g);
        void'(source.send(2, orphan_id(s), source.fields()));
        cycles(30);
        void'(source.send(2, orphan_id(s), source.fields()));
        cycles(g);
        void'(source.send(2, orphan_id((s + 1 + g) % SLICES), source.fields()));
        cycles(30);
      end
    end
    out_mode = 1;
    out_pct = 50;
    for (int k = 0; k < 200; k++) begin
      void'(source.send(2, orphan_id(source.urand(SLICES)), source.fields()));
      cycles(1 + source.urand(24));
    end
    out_mode = 0;
    drain();
    cycles(300);
  endtask

  // first edge at which ready is 1 after the last release of rst_n
  function automatic longint first_ready_cycle();
    for (longint c = release_cyc; c <= cyc; c++) if (ready_at(c)) return c;
    return -1;
  endfunction

  // A port stage counts a group at every edge at which ready is 1, so the
  // parity of this count is that of its write pointer.
  function automatic longint groups_since_release();
    longint count;
    count = 0;
    for (longint c = release_cyc; c <= cyc; c++) count += ready_at(c);
    return count;
  endfunction

  // rst_n falls while the port stages hold records: with the exporter
  // stopped and the stages full, or at full rate right after a transfer.
  // The stages' slot pointers stand at an even or odd count, as parity asks.
  // A group offered through the reset must go in at the first edge at which
  // ready is 1, and nothing from before the reset may come out.
  task automatic reset_with_held_stages(bit stopped, bit parity);
    bit [31:0] p;
    bit [127:0] held[3];
    bit [127:0] first[3];
    if (stopped) begin
      out_mode = 3;
      do @(negedge clk); while (groups_since_release() % 2 != parity);
      starve(0, STALL_CAPACITY - 2);
      p = source.id_for(4, source.free_set(4));
      held[0] = post(0, p, 0, AFTER + 2, source.generated[2] - 1);
      held[1] = post(1, p, 1, 0, posted_index);
      held[2] = post(2, p, 0, 1, posted_index);
      void'(source.send(2, orphan_id(4), source.fields(), 0, AFTER + 2, posted_index));
      wait_stopped();
      if (taken_cycle(held[0]) < 0 || taken_cycle(held[2]) != taken_cycle(held[0]))
        fail($sformatf("bench: the group of ID %08h was taken at cycles %0d and %0d before the reset", p,
                       taken_cycle(held[0]), taken_cycle(held[2])));
    end else begin
      source.mode = 2;
      cycles(400);
      do @(negedge clk); while (last_taken_cyc != cyc || groups_since_release() % 2 != parity);
    end
    #(0.1 * period_ns);
    rst_n = 1'b0;
    #22.0;
    out_mode = 0;
    source.mode = 0;
    if (stopped) begin
      p = source.id_for(4, source.free_set(4));
      first[0] = post(0, p);
      first[1] = post(1, p, 1);
      first[2] = post(2, p);
    end
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_ready();
    drain();
    if (stopped && (taken_cycle(first[0]) != first_ready_cycle() || taken_cycle(first[1]) != taken_cycle(first[0])
                    || taken_cycle(first[2]) != taken_cycle(first[0])))
      fail($sformatf("bench: after the reset the first group went in at cycles %0d %0d %0d, ready first rose at %0d",
                     taken_cycle(first[0]), taken_cycle(first[1]), taken_cycle(first[2]), first_ready_cycle()));
    if (!stopped && !took.exists(first_ready_cycle()))
      fail($sformatf("bench: the records offered through the reset were not taken at cycle %0d, where ready first rose",
                     first_ready_cycle()));
  endtask

  task automatic run_core_reset();
    real lead[6];
    real length[6];
    bit [31:0] value;
    lead = '{0.02, 0.1, 0.3, 0.5, 0.7, 0.86};
    length = '{20.0, 20.3, 23.0, 31.0, 40.0, 26.0};
    ring_slack = 300;
    reader_on = 1;
    fork
      ring_reader();
    join_none
    source.slice_mask = 8'hFB;
    source.mode = 2;
    out_mode = 2;
    on_max = 40;
    off_max = 8;
    for (int i = 0; i < 6; i++) begin
      cycles(500 + source.urand(500));
      if (i == 2) begin
        // inputs idle through the reset, and valid rises in the cycle ready does
        pause_inputs = 1;
        while (vld[0] || vld[1] || vld[2]) @(posedge clk);
        core_reset(lead[i] * period_ns, length[i], 0.1 * period_ns);
        do @(posedge clk); while (ig_ready !== 1'b1);
        pause_inputs = 0;
      end else if (i == 4) begin
        // a record offered in the first cycle after release
        pause_inputs = 1;
        core_reset(lead[i] * period_ns, length[i], 0.6 * period_ns);
        @(posedge clk);
        pause_inputs = 0;
      end else begin
        core_reset(lead[i] * period_ns, length[i], source.urand(80) * 0.01 * period_ns + 0.05);
      end
    end
    cycles(800);
    source.mode = 0;
    out_mode = 0;
    drain();
    reader_on = 0;
    ring_idle();

    // records held in the port stages at the reset
    for (int parity = 0; parity < 2; parity++) begin
      reset_with_held_stages(1, parity);
      reset_with_held_stages(0, parity);
    end

    // The counters read 0 and the configuration stays. Two rounds one write
    // apart meet both phases of the crossing's handshake.
    ring_slack = 8;
    read_all_counters();
    for (int round = 0; round < 2; round++) begin
      configure(8'h04, 200 + 100 * round, 1);
      core_reset((0.4 + 0.3 * round) * period_ns, 20.0, 0.5 * period_ns);
      cycles(40);
      read_all_counters();
      wait_ready();
      ring_read(3, 0, value);
      ring_read(3, 1, value);
      void'(source.send(0, source.id_for(2, source.free_set(2)), source.fields()));
      void'(source.send(1, source.id_for(2, source.free_set(2)), source.fields(), 2));
      drain();
      read_all_counters();
    end
  endtask

  task automatic run_ring_reset();
    real lead[5];
    real length[5];
    bit [31:0] value;
    lead = '{0.05, 1.2, 2.5, 3.7, 4.9};
    length = '{20.0, 21.0, 25.0, 33.0, 20.0};
    ring_slack = 300;
    configure(8'h0F, 50000, 1000);
    ring_write(0, 5, 32'hC0FF_EE11);
    source.slice_mask = 8'hFE;
    source.mode = 2;
    out_mode = 1;
    out_pct = 85;
    reader_on = 1;
    reader_writes = 1;
    fork
      ring_reader();
    join_none
    for (int i = 0; i < 5; i++) begin
      cycles(600 + source.urand(400));
      reader_writes = 0;
      ring_reset(lead[i], length[i], 0.3 + source.urand(40) * 0.1);
      ring_cycles(8);
      reader_writes = 1;
    end
    cycles(500);
    reader_on = 0;
    reader_writes = 0;
    ring_idle();
    source.mode = 0;
    out_mode = 0;
    drain();
    ring_slack = 8;
    ring_cycles(20);
    read_all_counters();

    // the clk domain takes the default timeout, so no entry of slice 0 times out
    configure(8'h01, 40, 0);
    ring_reset(2.0, 20.0, 1.0);
    ring_cycles(12);
    for (int s = 0; s < SLICES; s++) begin
      ring_read(s + 1, 0, value);
      ring_read(s + 1, 1, value);
    end
    ring_read(0, 5, value);
    begin
      bit [31:0] id;
      id = source.id_for(0, source.free_set(0));
      void'(source.send(0, id, source.fields()));
      cycles(9000);
      void'(source.send(1, id, source.fields(), 1));
      void'(source.send(2, id, source.fields(), 0, 1, source.generated[1] - 1));
    end
    drain();
    read_all_counters();
  endtask

  // Configuration writes cut by resets at every point of their crossing.
  // The write to slice s enters 2s - 1 + 8 * group ring cycles before the
  // reset, so the eight slices see eight different points of one crossing.
  task automatic reset_during_transfer(int variant, int group);
    longint edge_r;
    bit [31:0] value;
    real hold;
    configure(8'hFF, 16, 0);
    ring_idle();
    ring_cycles(2);
    edge_r = ring_cyc + 20;
    for (int s = SLICES - 1; s >= 0; s--) begin
      int lead;
      lead = 2 * s - 1 + 8 * group;
      // a write after the ring reset fell would be lost
      if (lead < 0 && variant != 1) continue;
      void'(ring_send(make_frame(1, s + 1, 0, 1500 + 8 * s + group), edge_r - lead));
    end
    while (ring_cyc < edge_r) @(posedge ring_clk);
    #(0.4 + 0.5 * group);
    hold = 20.0 + 1.5 * variant;
    case (variant)
      0: begin
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(hold);
        @(posedge ring_clk);
        #0.9;
        ring_rst_n = 1'b1;
        #(0.37);
        rst_n = 1'b1;
      end
      1: begin
        rst_n = 1'b0;
        #(hold);
        @(posedge clk);
        #(0.25 * period_ns);
        rst_n = 1'b1;
      end
      default: begin
        ring_rst_n = 1'b0;
        #(hold);
        @(posedge ring_clk);
        #1.7;
        ring_rst_n = 1'b1;
      end
    endcase
    ring_idle();
    ring_cycles(4);
    wait_ready();
    for (int s = 0; s < SLICES; s++) begin
      ring_read(s + 1, 0, value);
      ring_read(s + 1, 1, value);
    end
    if (variant != 1) begin
      configure(8'hFF, 3000, 0);
    end else begin
      for (int s = 0; s < SLICES; s++) model.set_config(s, model.ring_timeout[s], model.ring_prescaler[s], cyc);
    end
    for (int s = 0; s < SLICES; s++) void'(source.send(0, source.id_for(s, source.free_set(s)), source.fields()));
    drain(20000);
  endtask

  task automatic run_resets_together();
    bit [31:0] value;
    ring_slack = 300;
    // from whatever state mid-traffic leaves
    source.mode = 2;
    out_mode = 2;
    on_max = 20;
    off_max = 20;
    reader_on = 1;
    fork
      ring_reader();
    join_none
    for (int i = 0; i < 3; i++) begin
      cycles(700 + source.urand(600));
      #(source.urand(100) * 0.01 * period_ns);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(20.0 + 4.0 * i);
      @(posedge ring_clk);
      #(0.5 + 1.3 * i);
      ring_rst_n = 1'b1;
      #(0.7 * i);
      rst_n = 1'b1;
      ring_cycles(8);
      wait_ready();
      ring_read(0, 0, value);
      ring_read(0, 5, value);
      ring_read(1 + i, 0, value);
    end
    cycles(600);
    reader_on = 0;
    ring_idle();
    source.mode = 0;
    out_mode = 0;
    drain();

    // every point of a configuration crossing, for both resets and each alone
    ring_slack = 64;
    for (int variant = 0; variant < 3; variant++) begin
      for (int group = 0; group < 2; group++) reset_during_transfer(variant, group);
    end

    test_mode_bypass();
  endtask

  task automatic run_counters();
    bit [31:0] value;
    ring_slack = 8;

    // hub registers and the ring's own rules
    ring_read(0, 0, value);
    ring_write(0, 5, 32'hA5A5_5A5A);
    ring_read(0, 5, value);
    ring_write(0, 5, 32'hFFFF_FFFF);
    ring_read(0, 5, value);
    for (int a = 0; a < 5; a++) ring_write(0, a, 32'h1234_5678);
    for (int a = 0; a < 16; a++) ring_read(0, a, value);
    ring_write(0, 9, 32'h5555_AAAA);
    ring_write(3, 12, 32'h5555_AAAA);
    ring_write(4, 5, 32'h7);
    for (int a = 0; a < 16; a++) ring_read(4, a, value);
    ring_write(5, 1, 32'hABCD_0005);
    ring_read(5, 1, value);
    for (int n = 9; n < 16; n++) ring_read(n, n - 9, value);
    void'(ring_send(make_frame(0, 3, 2, 32'hFEED_F00D, 1)));
    void'(ring_send(make_frame(1, 0, 5, 32'h0BAD_CAFE, 1)));
    ring_read(0, 5, value);
    ring_write(0, 5, 32'h0);
    configure(8'hFF, 65536, 1023);

    // timeouts in slice 7
    configure(8'h80, 8, 0);
    for (int k = 0; k < 12; k++) void'(source.send(0, source.id_for(7, 20 * k + 3), source.fields()));
    drain();

    // exactly one timed-out record with timeout 0 and a tick every cycle
    begin
      longint timed_out_before;
      timed_out_before = model.timeouts_seen;
      configure(8'h40, 0, 0);
      void'(source.send(0, source.id_for(6, source.free_set(6)), source.fields()));
      drain();
      cycles(200);
      if (model.timeouts_seen != timed_out_before + 1)
        fail($sformatf("slice 6 with timeout 0 gave %0d timed-out records", model.timeouts_seen - timed_out_before));
      ring_cycles(12);
      ring_read(7, 5, value);
      configure(8'h40, 65536, 1023);
    end

    // full-rate bursts of each kind, all away from slice 7
    source.slice_mask = 8'h7F;
    for (int k = 0; k < 400; k++) begin
      bit [31:0] id;
      for (int s = 0; s < 3; s++) begin
        void'(source.new_id(0, cyc, id));
        void'(source.push(s, source.corrupt(s, id)));
      end
    end
    ring_slack = 200;
    read_all_counters();
    drain();
    for (int k = 0; k < 500; k++) void'(source.send(2, orphan_id(source.urand(7)), source.fields()));
    cycles(100);
    read_all_counters();
    ring_slack = 8;
    for (int k = 0; k < 120; k++) source.crowd(cyc);
    for (int k = 0; k < 300; k++) begin
      bit [31:0] id;
      longint index;
      void'(source.new_id(1, cyc, id));
      index = source.send(0, id, source.fields());
      void'(source.send(0, id, source.fields()));
      index = source.send(1, id, source.fields(), 2, 0, index);
      void'(source.send(1, id, source.fields(), 1));
      void'(source.send(2, id, source.fields(), 0, 1, index));
      void'(source.send(2, id, source.fields(), 0, 1, index));
    end
    for (int k = 0; k < 200; k++) begin
      bit [31:0] id;
      longint index;
      void'(source.new_id(1, cyc, id));
      index = source.send(0, id, source.fields());
      void'(source.send(2, id, source.fields(), 0, 0, index));
    end
    drain();
    ring_cycles(12);
    read_all_counters();

    // reads while rst_n is low, then every counter at 0
    source.mode = 2;
    cycles(600);
    source.mode = 0;
    drain();
    ring_cycles(12);
    read_all_counters();
    fork
      core_reset(0.45 * period_ns, 60.0, 0.3 * period_ns);
      begin
        ring_cycles(2);
        read_all_counters();
      end
    join
    wait_ready();
    ring_cycles(12);
    read_all_counters();

    // reads cut by a ring reset, after which the counters keep their counts
    source.mode = 2;
    cycles(800);
    source.mode = 0;
    drain();
    ring_cycles(12);
    for (int a = 1; a <= 4; a++) void'(ring_send(make_frame(0, 0, a, 0)));
    for (int s = 0; s < SLICES; s++) void'(ring_send(make_frame(0, s + 1, 2 + s % 6, 0)));
    ring_cycles(5);
    ring_reset(1.5, 20.0, 2.2);
    ring_q.delete();
    ring_cycles(6);
    read_all_counters();
  endtask

  task automatic run_backpressure();
    int phase_out[6];
    phase_out = '{1, 2, 1, 2, 3, 1};
    source.allow_evict = 1;
    source.max_copies = 6;
    source.mode = 2;
    ring_slack = 2000;
    reader_on = 1;
    fork
      ring_reader();
    join_none
    for (int phase = 0; phase < 6; phase++) begin
      for (int s = 0; s < 3; s++) source.valid_pct[s] = 30 + source.urand(71);
      out_mode = phase_out[phase];
      out_pct = 10 + source.urand(81);
      on_max = 4 + source.urand(60);
      off_max = 4 + source.urand(60);
      cycles(phase_out[phase] == 3 ? 900 : 2000);
    end
    out_mode = 1;
    out_pct = 97;
    cycles(1000);
    reader_on = 0;
    ring_idle();
    source.mode = 0;
    out_mode = 0;
    drain();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    model = new();
    source = new(model, longint'(seed));
    if (test == "sweep") watchdog_cycles = 240000;
    else watchdog_cycles = 120000;
    power_on();
    // Directed cases by run: ordering holds the launch stall order (one cycle
    // apart and in one group), whole groups for one slice and a packet's TM
    // and egress records around full port stages, core_reset the resets with
    // records held in the port stages, multicast the back-to-back records of
    // one ID, counters the single timeout at timeout and prescaler 0, sweep
    // the exact deadlines with timeout bit 9 clear and set, eviction every way
    // of every set filled at once, and resets the test_mode reset bypass.
    if (test == "workload") run_workload();
    else if (test == "latency") run_latency();
    else if (test == "multicast") run_multicast();
    else if (test == "eviction") run_eviction();
    else if (test == "sweep") run_sweep();
    else if (test == "ordering") run_ordering();
    else if (test == "isolated") run_isolated();
    else if (test == "core_reset") run_core_reset();
    else if (test == "ring_reset") run_ring_reset();
    else if (test == "resets") run_resets_together();
    else if (test == "counters") run_counters();
    else if (test == "backpressure") run_backpressure();
    else fail($sformatf("unknown test %s", test));
    ring_idle();
    drain();
    finish_run();
  end
endmodule
