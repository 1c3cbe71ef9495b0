// Reference model and scoreboard of the stitcher
package pts_reference;
  import pts_pkg::*;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam longint HORIZON = 10_000_000;
  localparam int HUB_NODE = 0;
  localparam int RING_HOPS = 9;

  // hash and record layouts
  function automatic logic [31:0] crc32c(logic [31:0] id);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < 4; b++) begin
      crc = crc ^ {24'd0, id[8*b +: 8]};
      for (int k = 0; k < 8; k++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic int slice_of(logic [31:0] id);
    logic [31:0] hash;
    hash = crc32c(id);
    return int'(hash[2:0]);
  endfunction

  function automatic int set_of(logic [31:0] id);
    logic [31:0] hash;
    hash = crc32c(id);
    return int'(hash[10:3]);
  endfunction

  function automatic logic [127:0] make_record(int stream, logic [31:0] id, logic [63:0] fields,
                                               logic [5:0] copies);
    logic [127:0] record;
    logic [3:0] code;
    code = 4'(stream + 1);
    record = {id, fields, code, copies, 21'd0, 1'b0};
    record[0] = ^record[127:1];
    return record;
  endfunction

  function automatic logic [31:0] status_word(bit ingress, bit tm, bit egress, logic [2:0] reason,
                                              logic [5:0] expected, logic [5:0] seen);
    return {14'd0, seen, expected, reason, egress, tm, ingress};
  endfunction

  typedef struct {
    bit valid;
    bit [31:0] tag;
    bit ingress;
    bit tm;
    bit [5:0] expected;
    bit [5:0] seen;
    bit [63:0] ingress_fields;
    bit [63:0] tm_fields;
    longint accepted;
    longint order;
    longint expire_lo;
    longint expire_hi;
    bit expiring;
    int epoch;
  } entry_t;

  typedef struct {
    bit [255:0] data;
    longint made;
    longint lo;
    longint hi;
  } expected_t;

  // Each queue sits in an object of its own, because an unpacked array of
  // queues inside a class loses entries in Verilator 5.046.
  class expected_queue;
    expected_t items[$];

    function void push(expected_t item);
      items.push_back(item);
    endfunction

    function int size();
      return items.size();
    endfunction

    function expected_t at(int k);
      return items[k];
    endfunction

    function void remove(int k);
      items.delete(k);
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // A counter's values over time, so that a ring read can be judged
  // against every value the counter held while the read was in flight.
  class counter_log;
    longint times[$];
    bit [31:0] values[$];

    function new();
      times.push_back(0);
      values.push_back(0);
    endfunction

    function bit [31:0] value();
      return values[values.size() - 1];
    endfunction

    function void set(longint t, bit [31:0] v);
      if (times[times.size() - 1] == t) begin
        values[values.size() - 1] = v;
      end else begin
        times.push_back(t);
        values.push_back(v);
      end
      if (times.size() > 200000) begin
        void'(times.pop_front());
        void'(values.pop_front());
      end
    endfunction

    function void bump(longint t);
      set(t, value() + 1);
    endfunction

    // true when the counter held v at some time in [lo, hi]
    function bit held(bit [31:0] v, longint lo, longint hi);
      for (int i = times.size() - 1; i >= 0; i--) begin
        longint start;
        longint stop;
        start = times[i];
        stop = (i == times.size() - 1) ? NEVER : times[i + 1] - 1;
        if (stop < lo) return 0;
        if (start <= hi && values[i] == v) return 1;
      end
      return 0;
    endfunction
  endclass

  class stitch_model;
    entry_t table_[SLICES][SETS][JOIN_WAYS];
    int live_count[SLICES][SETS];
    int live_tag[bit [31:0]];
    expected_queue pending[SLICES];
    expected_queue expiring[SLICES];
    longint watch_slice[$];
    longint watch_set[$];
    longint watch_order[$];
    longint order_seq;
    int errors;
    int max_errors;

    // status counters
    counter_log malformed[3];
    counter_log sent;
    counter_log made[SLICES][6];

    // configuration in force in the clk domain
    int timeout_ticks[SLICES];
    int prescaler[SLICES];
    int epoch[SLICES];
    longint tie_lo[SLICES];
    longint tie_hi[SLICES];
    longint diff_slack;
    longint avoid_margin;
    longint hi_slack;

    // ring registers
    bit [31:0] scratch;
    int ring_timeout[SLICES];
    int ring_prescaler[SLICES];

    // figures
    longint latency_min;
    longint latency_max;
    longint stitched_out;
    longint records_out;
    longint evictions_made;
    longint timeouts_seen;

    function new();
      for (int k = 0; k < 3; k++) malformed[k] = new();
      sent = new();
      for (int s = 0; s < SLICES; s++) begin
        pending[s] = new();
        expiring[s] = new();
        for (int k = 0; k < 6; k++) made[s][k] = new();
        timeout_ticks[s] = TIMEOUT_RESET;
        prescaler[s] = PRESCALER_RESET;
        ring_timeout[s] = TIMEOUT_RESET;
        ring_prescaler[s] = PRESCALER_RESET;
        epoch[s] = 0;
        tie_lo[s] = NEVER;
        tie_hi[s] = -1;
      end
      scratch = 0;
      diff_slack = NEVER;
      avoid_margin = 600;
      hi_slack = 400;
      max_errors = 12;
      errors = 0;
      order_seq = 0;
      latency_min = NEVER;
      latency_max = 0;
      stitched_out = 0;
      records_out = 0;
      evictions_made = 0;
      timeouts_seen = 0;
      clear_tables();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_errors) $display("BENCH FAIL %s", message);
    endfunction

    function void clear_tables();
      for (int s = 0; s < SLICES; s++) begin
        for (int e = 0; e < SETS; e++) begin
          live_count[s][e] = 0;
          for (int w = 0; w < JOIN_WAYS; w++) table_[s][e][w] = '{default: 0};
        end
        pending[s].clear();
        expiring[s].clear();
      end
      live_tag.delete();
      watch_slice.delete();
      watch_set.delete();
      watch_order.delete();
    endfunction

    // queries for stimulus
    function bit is_live(bit [31:0] id);
      return live_tag.exists(id);
    endfunction

    function bit set_avoided(int s, int e, longint t);
      for (int w = 0; w < JOIN_WAYS; w++) begin
        if (table_[s][e][w].valid && t >= table_[s][e][w].expire_lo - 2 * avoid_margin) return 1;
      end
      return 0;
    endfunction

    function bit idle();
      for (int s = 0; s < SLICES; s++) begin
        if (pending[s].size() != 0 || expiring[s].size() != 0) return 0;
      end
      return 1;
    endfunction

    function int outstanding();
      int n;
      n = 0;
      for (int s = 0; s < SLICES; s++) n += pending[s].size() + expiring[s].size();
      return n;
    endfunction

    function bit [255:0] partial_record(entry_t entry, logic [2:0] reason);
      return {entry.tag,
              status_word(entry.ingress, entry.tm, 1'b0, reason, entry.tm ? entry.expected : 6'd0, entry.seen),
              entry.ingress ? entry.ingress_fields : 64'd0,
              entry.tm ? entry.tm_fields : 64'd0,
              64'd0};
    endfunction

    function void emit(int s, bit [255:0] data, longint t);
      expected_t item;
      item.data = data;
      item.made = t;
      item.lo = 0;
      item.hi = NEVER;
      pending[s].push(item);
    endfunction

    // Stamp relation of two entries of one slice, a allocated before b. It is
    // 1 when equal for certain, 0 when different for certain, else 2.
    function int stamp_relation(int s, entry_t a, entry_t b);
      if (a.accepted >= tie_lo[s] && b.accepted <= tie_hi[s] && a.accepted <= tie_hi[s]) return 1;
      if (a.epoch == b.epoch) begin
        if (b.accepted - a.accepted > longint'(prescaler[s]) + 1 + diff_slack) return 0;
      end else if (b.accepted - a.accepted > 65536 + diff_slack) begin
        return 0;
      end
      return 2;
    endfunction

    // the way a miss on a full set evicts, and whether that is determined
    function int victim(int s, int e, output bit certain);
      int oldest;
      int lowest_equal;
      int lowest_unknown;
      oldest = 0;
      for (int w = 1; w < JOIN_WAYS; w++) begin
        if (table_[s][e][w].order < table_[s][e][oldest].order) oldest = w;
      end
      lowest_equal = oldest;
      lowest_unknown = JOIN_WAYS;
      for (int w = 0; w < JOIN_WAYS; w++) begin
        int relation;
        if (w == oldest) continue;
        relation = stamp_relation(s, table_[s][e][oldest], table_[s][e][w]);
        if (relation == 1 && w < lowest_equal) lowest_equal = w;
        if (relation == 2 && w < lowest_unknown) lowest_unknown = w;
      end
      certain = lowest_equal < lowest_unknown;
      return lowest_equal;
    endfunction

    function bit miss_certain(int s, int e);
      bit certain;
      if (live_count[s][e] < JOIN_WAYS) return 1;
      void'(victim(s, e, certain));
      return certain;
    endfunction

    function void free_way(int s, int e, int w);
      if (!table_[s][e][w].valid) return;
      if (live_tag.exists(table_[s][e][w].tag)) begin
        live_tag[table_[s][e][w].tag]--;
        if (live_tag[table_[s][e][w].tag] <= 0) live_tag.delete(table_[s][e][w].tag);
      end
      table_[s][e][w].valid = 0;
      live_count[s][e]--;
    endfunction

    function void watch(int s, int e, longint order);
      watch_slice.push_back(s);
      watch_set.push_back(e);
      watch_order.push_back(order);
    endfunction

    function int allocate(int s, int e, bit [31:0] id, longint t);
      int way;
      longint tick;
      way = -1;
      for (int w = JOIN_WAYS - 1; w >= 0; w--) begin
        if (!table_[s][e][w].valid) way = w;
      end
      if (way < 0) begin
        bit certain;
        way = victim(s, e, certain);
        if (!certain) fail($sformatf("bench: eviction in slice %0d set %0d at cycle %0d is not determined", s, e, t));
        emit(s, partial_record(table_[s][e][way], REASON_EVICTED), t);
        made[s][2].bump(t);
        evictions_made++;
        free_way(s, e, way);
      end
      table_[s][e][way] = '{default: 0};
      table_[s][e][way].valid = 1;
      table_[s][e][way].tag = id;
      table_[s][e][way].accepted = t;
      table_[s][e][way].order = order_seq++;
      table_[s][e][way].epoch = epoch[s];
      tick = longint'(prescaler[s]) + 1;
      table_[s][e][way].expire_lo = t + longint'(timeout_ticks[s]) * tick;
      table_[s][e][way].expire_hi = t + (longint'(timeout_ticks[s]) + 1) * tick
                                    + JOIN_WAYS * 4096 + hi_slack;
      if (table_[s][e][way].expire_lo < HORIZON) begin
        watch(s, e, table_[s][e][way].order);
      end else begin
        table_[s][e][way].expire_lo = NEVER;
        table_[s][e][way].expire_hi = NEVER;
      end
      live_count[s][e]++;
      if (live_tag.exists(id)) live_tag[id]++;
      else live_tag[id] = 1;
      return way;
    endfunction

    function bit well_formed(int stream, bit [127:0] d);
      if (d[31:28] != 4'(stream + 1)) return 0;
      if (stream == 1 && d[27:22] == 0) return 0;
      if (stream != 1 && d[27:22] != 0) return 0;
      if (d[21:1] != 0) return 0;
      if (^d != 1'b0) return 0;
      return 1;
    endfunction

    // one accepted input record, in port order
    function void apply(int stream, bit [127:0] d, longint t);
      bit [31:0] id;
      bit [63:0] fields;
      int s;
      int e;
      int hit;
      if (!well_formed(stream, d)) begin
        malformed[stream].bump(t);
        return;
      end
      id = d[127:96];
      fields = d[95:32];
      s = slice_of(id);
      e = set_of(id);
      hit = -1;
      for (int w = 0; w < JOIN_WAYS; w++) begin
        if (table_[s][e][w].valid && table_[s][e][w].tag == id) hit = w;
      end
      // an outcome that depends on whether the sweep came first is not determined
      for (int w = 0; w < JOIN_WAYS; w++) begin
        if (table_[s][e][w].valid && table_[s][e][w].expiring && (hit == w || (hit < 0 && stream != 2)))
          fail($sformatf("bench: record for slice %0d set %0d met an entry that may be swept (cycle %0d)", s, e, t));
      end
      case (stream)
        0: begin
          if (hit >= 0 && table_[s][e][hit].ingress) begin
            made[s][4].bump(t);
          end else begin
            if (hit < 0) hit = allocate(s, e, id, t);
            table_[s][e][hit].ingress = 1;
            table_[s][e][hit].ingress_fields = fields;
          end
        end
        1: begin
          if (hit >= 0 && table_[s][e][hit].tm) begin
            made[s][4].bump(t);
          end else begin
            if (hit < 0) hit = allocate(s, e, id, t);
            table_[s][e][hit].tm = 1;
            table_[s][e][hit].tm_fields = fields;
            table_[s][e][hit].expected = d[27:22];
          end
        end
        default: begin
          if (hit >= 0 && table_[s][e][hit].tm) begin
            entry_t entry;
            table_[s][e][hit].seen++;
            entry = table_[s][e][hit];
            emit(s, {id, status_word(entry.ingress, 1'b1, 1'b1, REASON_STITCHED, entry.expected, entry.seen),
                     entry.ingress ? entry.ingress_fields : 64'd0, entry.tm_fields, fields}, t);
            made[s][0].bump(t);
            if (entry.seen == entry.expected) free_way(s, e, hit);
          end else if (hit >= 0) begin
            entry_t entry;
            entry = table_[s][e][hit];
            emit(s, {id, status_word(entry.ingress, 1'b0, 1'b1, REASON_NO_TM, 6'd0, entry.seen),
                     entry.ingress ? entry.ingress_fields : 64'd0, 64'd0, fields}, t);
            made[s][5].bump(t);
          end else begin
            emit(s, {id, status_word(1'b0, 1'b0, 1'b1, REASON_ORPHAN, 6'd0, 6'd0), 64'd0, 64'd0, fields}, t);
            made[s][1].bump(t);
          end
        end
      endcase
    endfunction

    // entries whose deadline comes near leave the ordered stream and may
    // appear as timed-out records anywhere inside their window
    function void advance(longint t);
      for (int i = watch_order.size() - 1; i >= 0; i--) begin
        int s;
        int e;
        int way;
        s = int'(watch_slice[i]);
        e = int'(watch_set[i]);
        way = -1;
        for (int w = 0; w < JOIN_WAYS; w++) begin
          if (table_[s][e][w].valid && table_[s][e][w].order == watch_order[i]) way = w;
        end
        if (way < 0 || table_[s][e][way].expire_lo == NEVER) begin
          watch_slice.delete(i);
          watch_set.delete(i);
          watch_order.delete(i);
        end else if (t >= table_[s][e][way].expire_lo - avoid_margin) begin
          expected_t item;
          item.data = partial_record(table_[s][e][way], REASON_TIMEOUT);
          item.made = t;
          item.lo = table_[s][e][way].expire_lo;
          item.hi = table_[s][e][way].expire_hi;
          table_[s][e][way].expiring = 1;
          expiring[s].push(item);
          watch_slice.delete(i);
          watch_set.delete(i);
          watch_order.delete(i);
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < expiring[s].size(); k++) begin
          if (t > expiring[s].at(k).hi) begin
            fail($sformatf("slice %0d: timed-out record for ID %08h missing at cycle %0d (window %0d..%0d)",
                           s, expiring[s].at(k).data[255:224], t, expiring[s].at(k).lo, expiring[s].at(k).hi));
            expiring[s].remove(k);
            break;
          end
        end
      end
    endfunction

    function string describe(bit [255:0] r);
      return $sformatf("id %08h status %08h (reason %0d, present %0d%0d%0d, copies %0d of %0d) ingress %016h tm %016h egress %016h",
                       r[255:224], r[223:192], r[197:195], r[192], r[193], r[194], r[209:204], r[203:198],
                       r[191:128], r[127:64], r[63:0]);
    endfunction

    // One record taken by the exporter. Returns its latency for a stitched
    // record, else -1.
    function longint check_out(bit [255:0] data, longint t);
      int s;
      s = slice_of(data[255:224]);
      records_out++;
      sent.bump(t);
      if (data[197:195] == REASON_TIMEOUT) begin
        for (int k = 0; k < expiring[s].size(); k++) begin
          if (expiring[s].at(k).data == data) begin
            int e;
            if (t < expiring[s].at(k).lo)
              fail($sformatf("slice %0d: ID %08h timed out at cycle %0d, before its deadline %0d",
                             s, data[255:224], t, expiring[s].at(k).lo));
            e = set_of(data[255:224]);
            for (int w = 0; w < JOIN_WAYS; w++) begin
              if (table_[s][e][w].valid && table_[s][e][w].expiring && table_[s][e][w].tag == data[255:224])
                free_way(s, e, w);
            end
            made[s][3].bump(t);
            timeouts_seen++;
            expiring[s].remove(k);
            return -1;
          end
        end
        fail($sformatf("slice %0d: unexpected timed-out record at cycle %0d: %s", s, t, describe(data)));
        return -1;
      end
      if (pending[s].size() == 0) begin
        fail($sformatf("slice %0d: record the model did not make, at cycle %0d: %s", s, t, describe(data)));
        return -1;
      end
      if (pending[s].at(0).data != data) begin
        fail($sformatf("slice %0d: wrong record at cycle %0d\n   got      %s\n   expected %s", s, t,
                       describe(data), describe(pending[s].at(0).data)));
        pending[s].remove(0);
        return -1;
      end
      begin
        expected_t item;
        item = pending[s].at(0);
        pending[s].remove(0);
        if (data[197:195] == REASON_STITCHED) begin
          stitched_out++;
          if (t - item.made > latency_max) latency_max = t - item.made;
          if (t - item.made < latency_min) latency_min = t - item.made;
          return t - item.made;
        end
      end
      return -1;
    endfunction

    // rst_n asserted, so records in flight are lost and the counters clear
    function void core_reset(longint t);
      clear_tables();
      for (int k = 0; k < 3; k++) malformed[k].set(t, 0);
      sent.set(t, 0);
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < 6; k++) made[s][k].set(t, 0);
        epoch[s]++;
      end
    endfunction

    function void end_check(longint t);
      for (int s = 0; s < SLICES; s++) begin
        if (pending[s].size() != 0)
          fail($sformatf("slice %0d: %0d records never came out, the first %s", s, pending[s].size(),
                         describe(pending[s].at(0).data)));
        if (expiring[s].size() != 0)
          fail($sformatf("slice %0d: %0d timed-out records never came out, the first %s", s,
                         expiring[s].size(), describe(expiring[s].at(0).data)));
      end
    endfunction

    // Configuration taken by the clk domain at about cycle t. Deadlines of
    // live entries are widened to cover every stamp they may hold.
    function void set_config(int s, int ticks, int scale, longint t);
      longint tick;
      tick = longint'(scale) + 1;
      for (int e = 0; e < SETS; e++) begin
        for (int w = 0; w < JOIN_WAYS; w++) begin
          longint age;
          longint lo;
          longint hi;
          if (!table_[s][e][w].valid || table_[s][e][w].expiring) continue;
          age = (t - table_[s][e][w].accepted) / (longint'(prescaler[s]) + 1) + 2;
          lo = t - 200 + (longint'(ticks) - age) * tick;
          if (lo < t - 200) lo = t - 200;
          hi = t + 65536 + (longint'(ticks) + 1) * tick + JOIN_WAYS * 4096 + hi_slack;
          if (lo >= HORIZON) begin
            table_[s][e][w].expire_lo = NEVER;
            table_[s][e][w].expire_hi = NEVER;
          end else begin
            if (table_[s][e][w].expire_lo == NEVER) watch(s, e, table_[s][e][w].order);
            table_[s][e][w].expire_lo = lo;
            table_[s][e][w].expire_hi = hi;
          end
        end
      end
      if (scale != prescaler[s]) epoch[s]++;
      timeout_ticks[s] = ticks;
      prescaler[s] = scale;
    endfunction

    // ring registers
    function void ring_reset();
      scratch = 0;
      for (int s = 0; s < SLICES; s++) begin
        ring_timeout[s] = TIMEOUT_RESET;
        ring_prescaler[s] = PRESCALER_RESET;
      end
    endfunction

    function void ring_write(int node, int addr, bit [31:0] data);
      if (node == HUB_NODE) begin
        if (addr == 5) scratch = data;
      end else if (node <= SLICES) begin
        if (addr == 0) ring_timeout[node - 1] = (data > TIMEOUT_CAP) ? TIMEOUT_CAP : int'(data[16:0]);
        if (addr == 1) ring_prescaler[node - 1] = int'(data[15:0]);
      end
    endfunction

    // a register's fixed value, or 0 when a counter's history must judge the read
    function bit ring_read_fixed(int node, int addr, output bit [31:0] value);
      value = 0;
      if (node == HUB_NODE) begin
        if (addr >= 1 && addr <= 4) return 0;
        if (addr == 0) value = BLOCK_ID;
        if (addr == 5) value = scratch;
      end else begin
        if (addr >= 2 && addr <= 7) return 0;
        if (addr == 0) value = ring_timeout[node - 1];
        if (addr == 1) value = ring_prescaler[node - 1];
      end
      return 1;
    endfunction

    function counter_log ring_counter(int node, int addr);
      if (node == HUB_NODE) return (addr == 4) ? sent : malformed[addr - 1];
      return made[node - 1][addr - 2];
    endfunction
  endclass
endpackage
