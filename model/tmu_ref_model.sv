// Tag-matching reference model

package tmu_ref_model;

  localparam int TILE_COUNT = 8;
  localparam int TILE_SLOTS = 64;
  localparam int INDEX_COUNT = TILE_COUNT * TILE_SLOTS;

  // Edges from a matching header to the release of its entry, for placement and for post_ready
  localparam int RELEASE_LATENCY = 10;
  localparam int READY_LATENCY = 11;

  typedef struct {
    longint unsigned sequence_number;
    int              id;
    bit [61:0]       key;
    bit              any_source;
    bit              any_tag;
    bit [127:0]      descriptor;
  } receive_t;

  typedef struct {
    bit [175:0] data;
    bit         matched;
    int         receive_id;
    longint     header_edge;
  } completion_t;

  typedef struct {
    int     id;
    longint header_edge;
  } pending_t;

  function automatic int home_tile(bit [15:0] context_field, bit [15:0] source, bit any_source);
    bit [15:0] h;
    h = context_field ^ (any_source ? 16'h0 : source);
    return int'(h[2:0] ^ h[5:3] ^ h[8:6] ^ h[11:9] ^ h[14:12] ^ {2'b0, h[15]});
  endfunction

  function automatic bit key_matches(receive_t receive, bit [61:0] key);
    return (receive.key[15:0] == key[15:0])
        && (receive.any_source || receive.key[31:16] == key[31:16])
        && (receive.any_tag || receive.key[61:32] == key[61:32]);
  endfunction

  // Owner of every entry
  class placement_map;
    int owner[INDEX_COUNT];
    int index_of[int];
    int free_entries;

    function new(int tile_entries);
      clear(tile_entries);
    endfunction

    function void clear(int tile_entries);
      foreach (owner[i]) owner[i] = -1;
      index_of.delete();
      free_entries = TILE_COUNT * tile_entries;
    endfunction

    function void release_entry(int id);
      if (index_of.exists(id) && owner[index_of[id]] == id) begin
        owner[index_of[id]] = -1;
        free_entries++;
      end
    endfunction

    // Home tile first, then upwards with wrap, lowest free entry
    function int place(int home, int tile_entries, int id);
      for (int step = 0; step < TILE_COUNT; step++) begin
        int tile;
        tile = (home + step) % TILE_COUNT;
        for (int entry = 0; entry < tile_entries; entry++) begin
          if (owner[tile * TILE_SLOTS + entry] < 0) begin
            owner[tile * TILE_SLOTS + entry] = id;
            index_of[id] = tile * TILE_SLOTS + entry;
            free_entries--;
            return tile * TILE_SLOTS + entry;
          end
        end
      end
      return -1;
    endfunction
  endclass

  class reference_model;
    int               tile_entries;
    receive_t         held[$];
    completion_t      expected[$];
    pending_t         pending[$];
    pending_t         released[$];
    placement_map     placement;
    longint           current_edge;
    longint unsigned  next_sequence;
    int               next_id;
    longint           matched_total;
    longint           unmatched_total;
    string            last_error;
    bit               trace;

    // Stuck descriptor bit, macro -1 for none
    int               fault_macro = -1;
    int               fault_address;
    int               fault_bit;
    bit               fault_value;

    function new(int entries);
      tile_entries = entries;
      placement = new(entries);
      reset();
    endfunction

    function int capacity();
      return TILE_COUNT * tile_entries;
    endfunction

    // Core reset
    function void reset();
      held.delete();
      expected.delete();
      pending.delete();
      released.delete();
      placement.clear(tile_entries);
      next_sequence = 0;
      matched_total = 0;
      unmatched_total = 0;
    endfunction

    // Flush or MBIST discard, returns the number of receives discarded
    function int discard();
      int count;
      count = held.size();
      held.delete();
      pending.delete();
      released.delete();
      placement.clear(tile_entries);
      return count;
    endfunction

    // Release the entries of receives matched RELEASE_LATENCY edges ago
    function void advance(longint edge_number);
      current_edge = edge_number;
      for (int p = pending.size() - 1; p >= 0; p--) begin
        if (edge_number >= pending[p].header_edge + RELEASE_LATENCY) begin
          placement.release_entry(pending[p].id);
          released.push_back(pending[p]);
          pending.delete(p);
        end
      end
      for (int r = released.size() - 1; r >= 0; r--) begin
        if (edge_number >= released[r].header_edge + READY_LATENCY) released.delete(r);
      end
    endfunction

    // Returns 0 when no entry is free
    function bit post(longint edge_number, bit [191:0] data);
      receive_t receive;
      int home;
      int placed;
      receive.sequence_number = next_sequence;
      receive.id = next_id;
      receive.key = data[61:0];
      receive.any_source = data[62];
      receive.any_tag = data[63];
      receive.descriptor = data[191:64];
      next_sequence++;
      next_id++;
      held.push_back(receive);
      home = home_tile(data[15:0], data[31:16], data[62]);
      placed = placement.place(home, tile_entries, receive.id);
      if (trace) $display("model: post at edge %0d, id %0d, home tile %0d, index %0d", edge_number, receive.id, home, placed);
      return placed >= 0;
    endfunction

    function completion_t header(longint edge_number, bit [95:0] data);
      completion_t completion;
      completion.data = '0;
      completion.data[161:128] = data[95:62];
      completion.header_edge = edge_number;
      completion.receive_id = -1;
      completion.matched = 0;
      foreach (held[i]) begin
        if (key_matches(held[i], data[61:0])) begin
          pending_t entry;
          completion.matched = 1;
          completion.receive_id = held[i].id;
          completion.data[127:0] = held[i].descriptor;
          completion.data[162] = 1'b1;
          entry.id = held[i].id;
          entry.header_edge = edge_number;
          pending.push_back(entry);
          if (trace) $display("model: header at edge %0d takes id %0d", edge_number, entry.id);
          held.delete(i);
          break;
        end
      end
      if (!completion.matched) begin
        completion.data[61:0] = data[61:0];
      end
      if (completion.matched) begin
        matched_total++;
      end else begin
        unmatched_total++;
      end
      expected.push_back(completion);
      return completion;
    endfunction

    // Completion first presented at this edge, returns 0 on a mismatch
    function bit present(longint edge_number, bit [175:0] data);
      completion_t head;
      bit [175:0] wanted;
      int index;
      if (expected.size() == 0) begin
        last_error = "completion presented with no header outstanding";
        return 0;
      end
      head = expected[0];
      wanted = head.data;
      wanted[171:163] = data[171:163];
      if (head.matched && placement.index_of.exists(head.receive_id)) begin
        wanted[127:0] = descriptor_as_read(placement.index_of[head.receive_id], wanted[127:0]);
      end
      if (data !== wanted) begin
        $sformat(last_error, "completion for header of edge %0d: expected payload %h handle %h matched %b, seen payload %h handle %h matched %b reserved %h",
                 head.header_edge, wanted[127:0], wanted[161:128], wanted[162],
                 data[127:0], data[161:128], data[162], data[175:172]);
        return 0;
      end
      index = int'(data[171:163]);
      if (!head.matched) begin
        if (index != 0) begin
          $sformat(last_error, "unmatched completion for header of edge %0d carries index %0d", head.header_edge, index);
          return 0;
        end
        return 1;
      end
      if (!placement.index_of.exists(head.receive_id) || placement.index_of[head.receive_id] != index) begin
        $sformat(last_error, "descriptor index %0d (tile %0d entry %0d) for header of edge %0d, placement gives %0d",
                 index, index / TILE_SLOTS, index % TILE_SLOTS, head.header_edge,
                 placement.index_of.exists(head.receive_id) ? placement.index_of[head.receive_id] : -1);
        return 0;
      end
      foreach (pending[p]) begin
        if (pending[p].id == head.receive_id) return 1;
      end
      placement.index_of.delete(head.receive_id);
      return 1;
    endfunction

    // Descriptor read back from the macros, bank tile[2] and address {tile[1:0], entry}
    function bit [127:0] descriptor_as_read(int index, bit [127:0] descriptor);
      int tile;
      int address;
      tile = index / TILE_SLOTS;
      address = (tile % 4) * TILE_SLOTS + index % TILE_SLOTS;
      if (fault_macro >= 0 && fault_macro / 2 == tile / 4 && fault_address == address) begin
        descriptor[64 * (fault_macro % 2) + fault_bit] = fault_value;
      end
      return descriptor;
    endfunction

    function void take();
      void'(expected.pop_front());
    endfunction

    // Entries that post_ready counts as free at the current edge
    function int ready_free_entries();
      return capacity() - held.size() - pending.size() - released.size();
    endfunction

    // Receives that STATUS counts
    function int status_held();
      return held.size() + pending.size();
    endfunction

    function int held_count();
      return held.size();
    endfunction

    function int outstanding();
      return expected.size();
    endfunction
  endclass

endpackage
