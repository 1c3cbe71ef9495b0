// Record sources for the stitcher testbench
package pts_traffic;
  import pts_pkg::*;
  import pts_reference::*;

  // a dependency on stream AFTER + s waits until that record was accepted,
  // not only presented
  localparam int AFTER = 3;

  typedef struct {
    bit [127:0] data;
    int dep_stream;
    longint dep_index;
    longint not_before;
  } item_t;

  // one stream's records, in an object of its own (see expected_queue)
  class item_queue;
    item_t items[$];

    function void push(item_t item);
      items.push_back(item);
    endfunction

    function int size();
      return items.size();
    endfunction

    function item_t at(int k);
      return items[k];
    endfunction

    function void remove(int k);
      items.delete(k);
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class traffic;
    stitch_model model;
    longint unsigned rng;
    item_queue queue[3];
    longint generated[3];
    longint presented[3];
    longint accepted[3];
    int pend[SLICES][SETS];
    int pend_tag[bit [31:0]];
    bit used[bit [31:0]];
    bit blocked[SLICES][SETS];
    int valid_pct[3];

    // 0 directed, 1 workload, 2 random mix
    int mode;
    int multicast_permille;
    int max_copies;
    bit spread;
    int tm_lag;
    int egress_lag;
    longint copies_made;
    bit [31:0] spread_id[$];
    longint spread_tm[$];
    longint spread_due[$];
    bit allow_evict;
    bit allow_malformed;
    int slice_mask;
    longint packets;
    longint multicast_packets;
    longint dropped_packets;
    longint scenarios;

    function new(stitch_model model_handle, longint unsigned seed);
      model = model_handle;
      rng = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      for (int s = 0; s < 3; s++) begin
        queue[s] = new();
        generated[s] = 0;
        presented[s] = 0;
        accepted[s] = 0;
        valid_pct[s] = 100;
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int e = 0; e < SETS; e++) begin
          pend[s][e] = 0;
          blocked[s][e] = 0;
        end
      end
      mode = 0;
      multicast_permille = 15;
      max_copies = 4;
      spread = 1;
      tm_lag = 12;
      egress_lag = 10;
      copies_made = 0;
      allow_evict = 0;
      allow_malformed = 1;
      slice_mask = 8'hFF;
    endfunction

    // xorshift64*, independent of the simulator's own generator
    function longint unsigned next();
      rng ^= rng >> 12;
      rng ^= rng << 25;
      rng ^= rng >> 27;
      return rng * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int urand(int n);
      longint unsigned r;
      if (n <= 1) return 0;
      r = next();
      return int'((r >> 16) % longint'(n));
    endfunction

    function bit [63:0] fields();
      return next();
    endfunction

    function bit [31:0] raw_id();
      longint unsigned r;
      r = next();
      return r[47:16];
    endfunction

    // queues
    function longint push(int stream, bit [127:0] data, int dep_stream = -1, longint dep_index = 0,
                          longint not_before = 0);
      item_t item;
      item.data = data;
      item.dep_stream = dep_stream;
      item.dep_index = dep_index;
      item.not_before = not_before;
      queue[stream].push(item);
      return generated[stream]++;
    endfunction

    function longint send(int stream, bit [31:0] id, bit [63:0] data, int copies = 0, int dep_stream = -1,
                          longint dep_index = 0, longint not_before = 0);
      return push(stream, make_record(stream, id, data, 6'(copies)), dep_stream, dep_index, not_before);
    endfunction

    function bit ready_to_present(int stream, longint t);
      item_t head;
      if (queue[stream].size() == 0) return 0;
      head = queue[stream].at(0);
      if (t < head.not_before) return 0;
      if (head.dep_stream >= 0) begin
        int source;
        bit taken;
        source = head.dep_stream % 3;
        taken = head.dep_stream >= AFTER || source >= stream;
        if (taken && accepted[source] <= head.dep_index) return 0;
        if (!taken && presented[source] <= head.dep_index) return 0;
      end
      if (valid_pct[stream] < 100 && urand(100) >= valid_pct[stream]) return 0;
      return 1;
    endfunction

    function bit [127:0] present(int stream);
      bit [127:0] data;
      data = queue[stream].at(0).data;
      queue[stream].remove(0);
      presented[stream]++;
      return data;
    endfunction

    function void note_accept(int stream, bit [127:0] data);
      bit [31:0] id;
      accepted[stream]++;
      id = data[127:96];
      if (pend_tag.exists(id)) begin
        int s;
        int e;
        s = slice_of(id);
        e = set_of(id);
        pend[s][e] = pend[s][e] - pend_tag[id];
        pend_tag.delete(id);
      end
    endfunction

    function bit empty();
      return queue[0].size() == 0 && queue[1].size() == 0 && queue[2].size() == 0;
    endfunction

    function bit settled();
      return empty() && accepted[0] == presented[0] && accepted[1] == presented[1]
             && accepted[2] == presented[2];
    endfunction

    // identifiers
    function bit can_allocate(int s, int e, longint t);
      return model.live_count[s][e] + pend[s][e] < JOIN_WAYS && !blocked[s][e] && !model.set_avoided(s, e, t);
    endfunction

    function void reserve(bit [31:0] id);
      pend[slice_of(id)][set_of(id)]++;
      if (pend_tag.exists(id)) pend_tag[id]++;
      else pend_tag[id] = 1;
    endfunction

    function bit fresh(bit [31:0] id);
      return !used.exists(id) && !model.is_live(id) && !pend_tag.exists(id);
    endfunction

    // a new packet ID, where allocating IDs only go to sets with room
    function bit new_id(bit allocating, longint t, output bit [31:0] id);
      for (int tries = 0; tries < 4000; tries++) begin
        int s;
        id = raw_id();
        s = slice_of(id);
        if (!slice_mask[s] || !fresh(id)) continue;
        if (allocating && !can_allocate(s, set_of(id), t)) continue;
        used[id] = 1;
        if (allocating) reserve(id);
        return 1;
      end
      return 0;
    endfunction

    // an empty set of a slice that no directed sequence has used
    function int free_set(int s);
      for (int tries = 0; tries < 1000; tries++) begin
        int e;
        e = urand(SETS);
        if (model.live_count[s][e] == 0 && pend[s][e] == 0 && !blocked[s][e]) return e;
      end
      model.fail($sformatf("bench: no empty set left in slice %0d", s));
      return 0;
    endfunction

    // an unused ID of one slice and set, found by searching the hash
    function bit [31:0] id_for(int s, int e);
      bit [31:0] id;
      id = raw_id();
      forever begin
        id = id + 1;
        if (slice_of(id) == s && set_of(id) == e && fresh(id)) break;
      end
      used[id] = 1;
      blocked[s][e] = 1;
      return id;
    endfunction

    function bit [127:0] corrupt(int stream, bit [31:0] id);
      bit [127:0] record;
      int kind;
      record = make_record(stream, id, fields(), stream == 1 ? 6'(1 + urand(63)) : 6'd0);
      kind = urand(4);
      case (kind)
        0: begin
          bit [3:0] code;
          code = 4'(urand(16));
          if (code == 4'(stream + 1)) code = code + 4'd1;
          record[31:28] = code;
        end
        1: record[27:22] = (stream == 1) ? 6'd0 : 6'(1 + urand(63));
        2: record[1 + urand(21)] = 1'b1;
        default: ;
      endcase
      record[0] = ^record[127:1];
      if (kind == 3) record[0] = ~record[0];
      return record;
    endfunction

    // Workload packets. The TM record trails its ingress record by tm_lag
    // cycles and the first egress copy trails the TM record by egress_lag.
    // Dropped packets balance the extra copies of multicast ones, so that
    // each stream carries one record a cycle. With spread set, the later
    // copies of a packet leave two and four packets behind the first.
    function void workload_packet(longint t);
      bit [31:0] id;
      int copies;
      longint drift;
      longint ingress_index;
      longint tm_index;
      if (!new_id(1, t, id)) begin
        model.fail("bench: no free set for a new packet");
        return;
      end
      drift = packets - copies_made;
      if (drift >= 2) copies = 2 + urand(max_copies - 1);
      else if (drift <= -2) copies = 0;
      else if (urand(1000) < multicast_permille) copies = 2 + urand(max_copies - 1);
      else copies = 1;
      copies_made += copies;
      if (copies > 1) multicast_packets++;
      if (copies == 0) dropped_packets++;

      ingress_index = send(0, id, fields());
      tm_index = send(1, id, fields(), copies == 0 ? 1 + urand(3) : copies, 0, ingress_index,
                      packets == 0 ? t + tm_lag : 0);
      while (spread_id.size() != 0 && spread_due[0] <= packets) begin
        void'(send(2, spread_id[0], fields(), 0, 1, spread_tm[0]));
        spread_id.delete(0);
        spread_tm.delete(0);
        spread_due.delete(0);
      end
      for (int c = 0; c < copies; c++) begin
        if (c == 0 || !spread) begin
          void'(send(2, id, fields(), 0, 1, tm_index, packets == 0 ? t + tm_lag + egress_lag : 0));
        end else begin
          spread_id.push_back(id);
          spread_tm.push_back(tm_index);
          spread_due.push_back(packets + 2 * c);
        end
      end
      packets++;
    endfunction

    // a random scenario of the mixed traffic
    function void scenario(longint t);
      bit [31:0] id;
      int pick;
      longint i0;
      longint i1;
      longint i2;
      int copies;
      scenarios++;
      pick = urand(100);
      if (pick < 46) begin
        if (!new_id(1, t, id)) return;
        i0 = send(0, id, fields());
        i1 = send(1, id, fields(), 1, 0, i0);
        void'(send(2, id, fields(), 0, 1, i1));
      end else if (pick < 54) begin
        if (!new_id(1, t, id)) return;
        copies = 2 + urand(max_copies - 1);
        i0 = send(0, id, fields());
        i1 = send(1, id, fields(), copies, 0, i0);
        for (int c = 0; c < copies; c++) void'(send(2, id, fields(), 0, 1, i1));
      end else if (pick < 57) begin
        if (!new_id(1, t, id)) return;
        i0 = send(0, id, fields());
        void'(send(1, id, fields(), 1 + urand(5), 0, i0));
      end else if (pick < 63) begin
        if (!new_id(0, t, id)) return;
        void'(send(2, id, fields()));
      end else if (pick < 68) begin
        if (!new_id(1, t, id)) return;
        i0 = send(0, id, fields());
        i0 = send(0, id, fields());
        i1 = send(1, id, fields(), 1, 0, i0);
        i1 = send(1, id, fields(), 1 + urand(3));
        void'(send(2, id, fields(), 0, 1, i1));
      end else if (pick < 73) begin
        if (!new_id(1, t, id)) return;
        i0 = send(0, id, fields());
        i2 = send(2, id, fields(), 0, 0, i0);
        i1 = send(1, id, fields(), 1, 2, i2);
        void'(send(2, id, fields(), 0, 1, i1));
      end else if (pick < 78) begin
        if (!new_id(1, t, id)) return;
        i1 = send(1, id, fields(), 1);
        i0 = send(0, id, fields(), 0, 1, i1);
        void'(send(2, id, fields(), 0, 0, i0));
      end else if (pick < 83) begin
        if (!new_id(1, t, id)) return;
        i1 = send(1, id, fields(), 1);
        void'(send(2, id, fields(), 0, 1, i1));
      end else if (pick < 91) begin
        int stream;
        if (!allow_malformed) return;
        if (!new_id(0, t, id)) return;
        stream = urand(3);
        void'(push(stream, corrupt(stream, id)));
      end else if (pick < 95) begin
        if (!new_id(1, t, id)) return;
        i0 = send(0, id, fields());
        i1 = send(1, id, fields(), 1, 0, i0);
        i2 = send(2, id, fields(), 0, 1, i1);
        void'(send(2, id, fields()));
      end else if (allow_evict) begin
        crowd(t);
      end
    endfunction

    // JOIN_WAYS + 1 packets on one empty set. The last evicts the first,
    // which sits in way 0, whatever the stamps.
    function void crowd(longint t);
      int s;
      int e;
      bit [31:0] ids[JOIN_WAYS + 1];
      longint last;
      s = -1;
      e = 0;
      for (int tries = 0; tries < 50; tries++) begin
        s = urand(SLICES);
        e = urand(SETS);
        if (slice_mask[s] && model.live_count[s][e] == 0 && pend[s][e] == 0 && !blocked[s][e]
            && !model.set_avoided(s, e, t)) break;
        s = -1;
      end
      if (s < 0) return;
      for (int k = 0; k <= JOIN_WAYS; k++) begin
        ids[k] = id_for(s, e);
        reserve(ids[k]);
      end
      last = -1;
      for (int k = 0; k <= JOIN_WAYS; k++) last = send(0, ids[k], fields());
      for (int k = 1; k <= JOIN_WAYS; k++) begin
        longint tm_index;
        tm_index = send(1, ids[k], fields(), 1, 0, last);
        void'(send(2, ids[k], fields(), 0, 1, tm_index));
      end
      void'(send(2, ids[0], fields()));
    endfunction

    function void refill(longint t);
      if (mode == 1) begin
        for (int k = 0; k < 4 && queue[0].size() < 2; k++) workload_packet(t);
      end else if (mode == 2) begin
        for (int k = 0; k < 4; k++) begin
          if (queue[0].size() > 24 || queue[1].size() > 24 || queue[2].size() > 24) break;
          if (queue[0].size() > 1 && queue[1].size() > 1 && queue[2].size() > 1) break;
          scenario(t);
        end
      end
    endfunction
  endclass
endpackage
