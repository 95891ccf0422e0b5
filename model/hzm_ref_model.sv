// Esposende-HZM reference model

package hzm_ref_model_pkg;

  import hzm_pkg::*;

  // list result tolerances
  typedef enum int {
    TOL_EXACT,
    TOL_OFFGOING,
    TOL_ONCOMING,
    TOL_TILE
  } tolerance_t;

  // hold one expected result
  typedef struct {
    logic [15:0] value;
    tolerance_t tolerance;
    int unsigned number;
    longint unsigned accept_cycle;
    logic [255:0] packet;
    logic [3:0][63:0] entries;
    string reason;
    bit measure_latency;
  } hzm_expected_t;

  // Draw from an own xorshift64* generator, so that no run depends on the simulator's seed.
  class hzm_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      value = next() >> 20;
      if (limit == 0)
        return 0;
      return int'(value % limit);
    endfunction

    function bit percent(int unsigned chance);
      return below(100) < chance;
    endfunction
  endclass

  class hzm_ref_model;

    // track surface state
    logic [47:0] base [4];
    logic [15:0] pitch [4];
    bit enable [4];
    bit stale [4];
    bit sticky_error;
    bit banks_on;

    // keep true metadata by line address bits [47:5]
    logic [255:0] truth [longint unsigned];
    bit unknown [longint unsigned];

    // shadow the lines that the banks may hold
    int cached [longint unsigned];
    bit dirty [longint unsigned];
    bit error_line [longint unsigned];
    int set_fill [int];
    bit shadow_exact;
    bit counts_exact;

    // arm AXI errors
    logic [1:0] read_error [longint unsigned];
    logic [1:0] write_error [longint unsigned];

    // Failed write-backs whose error response has not been seen yet, with the surface of each line
    int failed_write [longint unsigned];

    // count expected AXI traffic
    int expected_reads [longint unsigned];
    int expected_writes [longint unsigned];

    // Lines that a test may have left unfetched stay uncertain until they are invalidated.
    bit uncertain [longint unsigned];
    bit unchecked [longint unsigned];

    // follow the ways and pseudo-LRU trees of every bank and set
    longint unsigned way_line [128][4];
    bit way_used [128][4];
    bit place_exact [128];
    logic [2:0] tree [128];
    logic [2:0] tree_known [128];

    // A way may be held while the line in it has a test whose result is still owed.
    int unsigned last_test [longint unsigned];
    int unsigned slot_test [longint unsigned];
    int unsigned write_back_test [longint unsigned];
    int unsigned number;
    int unsigned answered_below;
    bit lookup_uncertain;

    // report the last eviction
    int evictions;
    int uncertain_victims;
    int last_victim_way;

    string fault;
    string reason;

    function new();
      for (int s = 0; s < 4; s++) begin
        base[s] = '0;
        pitch[s] = '0;
        enable[s] = 0;
        stale[s] = 0;
      end
      sticky_error = 0;
      banks_on = 1;
      shadow_exact = 1;
      counts_exact = 1;
      fault = "";
      number = 0;
      answered_below = 0;
      lookup_uncertain = 0;
      evictions = 0;
      uncertain_victims = 0;
      last_victim_way = -1;
      reset_trees();
    endfunction

    // map tiles to lines

    function logic [47:0] line_address(int surface, int group_x, int group_y, int tile);
      longint unsigned region_x;
      longint unsigned region_y;
      longint unsigned offset;
      region_x = longint'(group_x >> 1);
      region_y = longint'(group_y >> 1);
      offset = (region_y * longint'(pitch[surface]) + region_x) * 128 + longint'(tile) * 32;
      return base[surface] + offset[47:0];
    endfunction

    static function longint unsigned key_of(logic [47:0] address);
      return longint'(address[47:5]);
    endfunction

    static function logic [47:0] address_of(longint unsigned key);
      logic [47:0] address;
      address = {key[42:0], 5'b0};
      return address;
    endfunction

    static function logic [4:0] set_of(logic [47:0] address);
      return address[11:7] ^ address[16:12];
    endfunction

    static function int entry_of(int group_x, int group_y);
      return ((group_y & 1) << 1) | (group_x & 1);
    endfunction

    function logic [63:0] entry(int surface, int group_x, int group_y, int tile);
      longint unsigned key;
      logic [255:0] line;
      key = key_of(line_address(surface, group_x, group_y, tile));
      if (!truth.exists(key))
        return '0;
      line = truth[key];
      return line[64 * entry_of(group_x, group_y) +: 64];
    endfunction

    // follow the replacement order

    static function int place_of(logic [47:0] address);
      return int'(address[6:5]) * 32 + int'(set_of(address));
    endfunction

    static function int preferred_way(logic [2:0] bits);
      return bits[0] ? 2 + int'(bits[2]) : int'(bits[1]);
    endfunction

    static function logic [2:0] turned(logic [2:0] bits, int way);
      logic [1:0] w;
      w = way[1:0];
      turned = bits;
      turned[0] = !w[1];
      if (w[1])
        turned[2] = !w[0];
      else
        turned[1] = !w[0];
    endfunction

    // Start set s with s mod 8 in its tree, so that neighbouring sets fill different ways first.
    function void reset_trees();
      for (int place = 0; place < 128; place++) begin
        tree[place] = 3'(place % 32);
        tree_known[place] = 3'b111;
        place_exact[place] = 1;
        for (int way = 0; way < 4; way++) begin
          way_used[place][way] = 0;
          way_line[place][way] = 0;
        end
      end
      last_test.delete();
      slot_test.delete();
      write_back_test.delete();
    endfunction

    function void touch(int place, int way);
      tree[place] = turned(tree[place], way);
      tree_known[place][0] = 1;
      if (way >= 2)
        tree_known[place][2] = 1;
      else
        tree_known[place][1] = 1;
    endfunction

    // A bit stays known only if the touch, made or not, leaves it as it is.
    function void touch_maybe(int place, int way);
      logic [2:0] after;
      after = turned(tree[place], way);
      for (int b = 0; b < 3; b++)
        if (after[b] != tree[place][b])
          tree_known[place][b] = 0;
    endfunction

    function int way_of(longint unsigned key);
      int place;
      place = place_of(address_of(key));
      if (!place_exact[place])
        return -1;
      for (int way = 0; way < 4; way++)
        if (way_used[place][way] && way_line[place][way] == key)
          return way;
      return -1;
    endfunction

    function bit owed(longint unsigned key);
      return last_test.exists(key) && last_test[key] >= answered_below;
    endfunction

    // Choose the victim for every tree that the known bits allow and every held state of the ways with owed
    // tests. The victim is certain only if all choices agree.
    function int choose_victim(int place);
      int outcome;
      bit held_maybe [4];
      outcome = -2;
      for (int way = 0; way < 4; way++)
        held_maybe[way] = way_used[place][way] && owed(way_line[place][way]);
      for (int bits = 0; bits < 8; bits++) begin
        logic [2:0] candidate_tree;
        candidate_tree = 3'(bits);
        if ((candidate_tree & tree_known[place]) != (tree[place] & tree_known[place]))
          continue;
        for (int pattern = 0; pattern < 16; pattern++) begin
          bit held [4];
          bit skip;
          int preferred;
          int victim;
          int empty;
          int free;
          skip = 0;
          for (int way = 0; way < 4; way++) begin
            held[way] = pattern[way];
            if (held[way] && !held_maybe[way])
              skip = 1;
          end
          if (skip)
            continue;
          preferred = preferred_way(candidate_tree);
          empty = -1;
          free = -1;
          for (int way = 3; way >= 0; way--) begin
            if (!held[way] && !way_used[place][way])
              empty = way;
            if (!held[way])
              free = way;
          end
          if (!held[preferred] && (!way_used[place][preferred] || empty < 0))
            victim = preferred;
          else if (empty >= 0)
            victim = empty;
          else
            victim = free;
          if (victim < 0)
            return -1;
          if (outcome == -2)
            outcome = victim;
          else if (outcome != victim)
            return -1;
        end
      end
      return outcome;
    endfunction

    // Look one line up in its bank as B3 would.
    local function void look_up(longint unsigned key, int surface);
      int place;
      int way;
      place = place_of(address_of(key));
      way = way_of(key);

      // hit, or a test that may wait on the line's miss
      if (cached.exists(key)) begin
        if (!place_exact[place] || way < 0) begin
          place_exact[place] = 0;
          tree_known[place] = '0;
        end else if (lookup_uncertain || (slot_test.exists(key) && slot_test[key] >= answered_below)) begin
          touch_maybe(place, way);
          slot_test[key] = number;
        end else begin
          touch(place, way);
          slot_test.delete(key);
        end
        last_test[key] = number;
        return;
      end

      // miss
      last_test[key] = number;
      slot_test[key] = number;
      if (lookup_uncertain || !place_exact[place]) begin
        place_exact[place] = 0;
        tree_known[place] = '0;
        fetch(key, surface);
        return;
      end
      way = choose_victim(place);
      if (way < 0) begin
        place_exact[place] = 0;
        tree_known[place] = '0;
        uncertain_victims++;
        fetch(key, surface);
        return;
      end
      if (way_used[place][way]) begin
        longint unsigned victim;
        victim = way_line[place][way];
        last_victim_way = way;
        evictions++;
        if (dirty.exists(victim))
          write_back(victim);
        invalidate(victim);
      end
      way_line[place][way] = key;
      way_used[place][way] = 1;
      touch(place, way);
      fetch(key, surface);
    endfunction

    // test one tile

    static function logic [1:0] depth_outcome(logic [2:0] func, logic [23:0] pmin, logic [23:0] pmax,
                                              logic [23:0] smin, logic [23:0] smax);
      bit accept;
      bit reject;
      case (func)
        FUNC_NEVER: begin
          accept = 0;
          reject = 1;
        end
        FUNC_LESS: begin
          accept = pmax < smin;
          reject = pmin >= smax;
        end
        FUNC_EQUAL: begin
          accept = 0;
          reject = (pmax < smin) || (pmin > smax);
        end
        FUNC_LEQUAL: begin
          accept = pmax <= smin;
          reject = pmin > smax;
        end
        FUNC_GREATER: begin
          accept = pmin > smax;
          reject = pmax <= smin;
        end
        FUNC_NOTEQUAL: begin
          accept = (pmax < smin) || (pmin > smax);
          reject = 0;
        end
        FUNC_GEQUAL: begin
          accept = pmin >= smax;
          reject = pmax < smin;
        end
        default: begin
          accept = 1;
          reject = 0;
        end
      endcase
      if (reject)
        return OUT_REJECT;
      if (accept)
        return OUT_ACCEPT;
      return OUT_AMBIGUOUS;
    endfunction

    static function logic [1:0] stencil_outcome(logic [2:0] func, logic [7:0] stencil_reference, logic [7:0] value, bit uniform);
      bit pass;
      if (func == FUNC_NEVER)
        return OUT_REJECT;
      if (func == FUNC_ALWAYS)
        return OUT_ACCEPT;
      if (!uniform)
        return OUT_AMBIGUOUS;
      case (func)
        FUNC_LESS: pass = stencil_reference < value;
        FUNC_EQUAL: pass = stencil_reference == value;
        FUNC_LEQUAL: pass = stencil_reference <= value;
        FUNC_GREATER: pass = stencil_reference > value;
        FUNC_NOTEQUAL: pass = stencil_reference != value;
        default: pass = stencil_reference >= value;
      endcase
      return pass ? OUT_ACCEPT : OUT_REJECT;
    endfunction

    static function logic [1:0] tile_outcome(logic [1:0] depth, logic [1:0] stencil);
      if (depth == OUT_REJECT || stencil == OUT_REJECT)
        return OUT_REJECT;
      if (depth == OUT_ACCEPT && stencil == OUT_ACCEPT)
        return OUT_ACCEPT;
      return OUT_AMBIGUOUS;
    endfunction

    static function logic [47:0] updated_range(logic [2:0] func, bit full, logic [23:0] pmin, logic [23:0] pmax,
                                               logic [23:0] smin, logic [23:0] smax);
      logic [23:0] low_min;
      logic [23:0] high_min;
      logic [23:0] low_max;
      logic [23:0] high_max;
      low_min = pmin < smin ? pmin : smin;
      high_min = pmin > smin ? pmin : smin;
      low_max = pmax < smax ? pmax : smax;
      high_max = pmax > smax ? pmax : smax;
      case (func)
        FUNC_LESS, FUNC_LEQUAL:
          return full ? {low_max, low_min} : {smax, low_min};
        FUNC_GREATER, FUNC_GEQUAL:
          return full ? {high_max, high_min} : {high_max, smin};
        FUNC_ALWAYS:
          return full ? {pmax, pmin} : {high_max, low_min};
        FUNC_NOTEQUAL:
          return {high_max, low_min};
        default:
          return {smax, smin};
      endcase
    endfunction

    // update the cache shadow

    local function void fetch(longint unsigned key, int surface);
      logic [47:0] address;
      int place;
      address = address_of(key);
      place = place_of(address);
      cached[key] = surface;
      expected_reads[key] = reads_of(key) + 1;
      if (set_fill.exists(place))
        set_fill[place] = set_fill[place] + 1;
      else
        set_fill[place] = 1;

      // Five lines in a set whose ways are not followed mean that some line was evicted, and the model cannot tell which.
      if (set_fill[place] > 4) begin
        shadow_exact = 0;
        counts_exact = 0;
      end
      if (read_error.exists(key)) begin
        error_line[key] = 1;
        sticky_error = 1;
        read_error.delete(key);
      end
    endfunction

    local function void invalidate(longint unsigned key);
      logic [47:0] address;
      int place;
      address = address_of(key);
      place = place_of(address);
      cached.delete(key);
      error_line.delete(key);
      uncertain.delete(key);
      last_test.delete(key);
      slot_test.delete(key);
      if (set_fill.exists(place) && set_fill[place] > 0)
        set_fill[place] = set_fill[place] - 1;
      for (int way = 0; way < 4; way++)
        if (way_used[place][way] && way_line[place][way] == key)
          way_used[place][way] = 0;

      // An emptied set is followed again, with whatever tree bits are still known.
      if (!place_exact[place] && (!set_fill.exists(place) || set_fill[place] == 0)) begin
        place_exact[place] = 1;
        for (int way = 0; way < 4; way++)
          way_used[place][way] = 0;
      end
    endfunction

    // The surface goes stale only when the error response arrives, see write_failed.
    local function void write_back(longint unsigned key);
      expected_writes[key] = writes_of(key) + 1;
      write_back_test[key] = number;
      dirty.delete(key);
      if (write_error.exists(key)) begin
        sticky_error = 1;
        failed_write[key] = cached.exists(key) ? cached[key] : -1;
        unknown[key] = 1;
        write_error.delete(key);
      end
    endfunction

    // Return 0 for an error response to a write-back that the model did not expect to fail.
    function bit write_failed(longint unsigned key);
      if (!failed_write.exists(key))
        return 0;
      if (failed_write[key] >= 0)
        stale[failed_write[key]] = 1;
      failed_write.delete(key);
      return 1;
    endfunction

    function bit write_failure_owed(int surface);
      foreach (failed_write[key])
        if (failed_write[key] == surface)
          return 1;
      return 0;
    endfunction

    // predict packets

    function logic [15:0] predict(logic [255:0] packet, output logic [3:0][63:0] entries);
      entries = '0;
      reason = "";
      case (packet[1:0])
        PKT_TEST:
          return predict_test(packet, entries);
        PKT_DESC:
          return predict_descriptor(packet);
        PKT_FLUSH:
          return predict_flush(packet);
        default:
          return {RES_OTHER, 14'b0};
      endcase
    endfunction

    function logic [15:0] predict_test(logic [255:0] packet, output logic [3:0][63:0] entries);
      int surface;
      logic [2:0] depth_func;
      logic [2:0] stencil_func;
      bit update;
      bit full;
      int group_x;
      int group_y;
      int index;
      bit make_stale;
      logic [7:0] outcomes;
      logic [3:0] flags;

      surface = int'(packet[HDR_SURFACE +: 2]);
      depth_func = packet[HDR_DEPTH_FUNC +: 3];
      stencil_func = packet[HDR_STENCIL_FUNC +: 3];
      update = packet[HDR_UPDATE];
      full = packet[HDR_FULL];
      group_x = int'(packet[HDR_GROUP_X +: GROUP_BITS]);
      group_y = int'(packet[HDR_GROUP_Y +: GROUP_BITS]);
      index = entry_of(group_x, group_y);
      make_stale = 0;
      outcomes = '0;
      flags = '0;
      entries = '0;

      // A test that updates may or may not be looked up before the error response makes the surface stale.
      if (update && write_failure_owed(surface)) begin
        fault = $sformatf("test with update of surface %0d sent while a failed write-back of it is owed its response",
                          surface);
        return '0;
      end

      // answer without a lookup
      if (!banks_on || !enable[surface] || stale[surface]) begin
        reason = !banks_on ? "banks off" : !enable[surface] ? "surface disabled" : "surface stale";
        if (!banks_on && update)
          stale[surface] = 1;
        return {RES_TEST, 14'b0};
      end

      for (int tile = 0; tile < 4; tile++) begin
        logic [55:0] record;
        longint unsigned key;
        logic [255:0] line;
        logic [63:0] stored;
        logic [1:0] stencil;
        logic [1:0] outcome;
        logic [47:0] range;

        record = packet[TILE_BASE + TILE_BITS * tile +: TILE_BITS];
        key = key_of(line_address(surface, group_x, group_y, tile));
        if (!truth.exists(key)) begin
          fault = $sformatf("test of surface %0d group (%0d,%0d) tile %0d reads line 0x%012h, outside the metadata in memory",
                            surface, group_x, group_y, tile, address_of(key));
          return '0;
        end
        look_up(key, surface);
        line = truth[key];
        stored = line[64 * index +: 64];
        entries[tile] = stored;

        // skip error entries
        if (error_line.exists(key)) begin
          reason = {reason, $sformatf("tile %0d error entry ", tile)};
          if (update)
            make_stale = 1;
          continue;
        end

        stencil = stencil_outcome(stencil_func, record[TILE_STENCIL_REF +: 8], stored[ENT_STENCIL +: 8], stored[ENT_UNIFORM]);
        outcome = tile_outcome(depth_outcome(depth_func, record[TILE_MIN +: 24], record[TILE_MAX +: 24],
                                             stored[ENT_MIN +: 24], stored[ENT_MAX +: 24]),
                               stencil);
        outcomes[2 * tile +: 2] = outcome;
        if (!update || outcome == OUT_REJECT)
          continue;

        // Pixels that may fail the stencil keep their depth, so full coverage counts only on a stencil accept.
        range = updated_range(depth_func, full && stencil == OUT_ACCEPT, record[TILE_MIN +: 24], record[TILE_MAX +: 24],
                              stored[ENT_MIN +: 24], stored[ENT_MAX +: 24]);
        if (range != stored[47:0]) begin
          stored[47:0] = range;
          line[64 * index +: 64] = stored;
          truth[key] = line;
          dirty[key] = 1;
          flags[tile] = 1;
        end
      end
      if (make_stale)
        stale[surface] = 1;
      return {RES_TEST, 2'b00, flags, outcomes};
    endfunction

    function logic [15:0] predict_descriptor(logic [255:0] packet);
      int surface;
      surface = int'(packet[HDR_SURFACE +: 2]);
      base[surface] = {packet[DESC_BASE + 7 +: 41], 7'b0};
      pitch[surface] = packet[DESC_PITCH +: PITCH_BITS];
      enable[surface] = packet[DESC_ENABLE];
      stale[surface] = 0;
      return {RES_DESC, 14'b0};
    endfunction

    function logic [15:0] predict_flush(logic [255:0] packet);
      logic [3:0] mask;
      longint unsigned keys [$];
      bit error;

      mask = packet[HDR_FLUSH_ALL] ? 4'b1111 : 4'b0001 << packet[HDR_SURFACE +: 2];

      // answer without the banks
      if (!banks_on) begin
        reason = "banks off";
        error = sticky_error;
        sticky_error = 0;
        return {RES_FLUSH, 13'b0, error};
      end

      foreach (cached[key])
        if (mask[cached[key]])
          keys.push_back(key);
      foreach (keys[i]) begin
        if (dirty.exists(keys[i]))
          write_back(keys[i]);
        invalidate(keys[i]);
      end
      if (cached.num() == 0)
        shadow_exact = 1;
      error = sticky_error;
      sticky_error = 0;
      return {RES_FLUSH, 13'b0, error};
    endfunction

    // apply power events and resets

    function void power_down();
      longint unsigned keys [$];
      foreach (dirty[key])
        keys.push_back(key);
      foreach (keys[i])
        write_back(keys[i]);
      cached.delete();
      error_line.delete();
      uncertain.delete();
      set_fill.delete();
      reset_trees();
      shadow_exact = 1;
      banks_on = 0;
    endfunction

    // A write-back still being assembled also makes every surface stale, which the bench avoids by resetting only while lines are held or after every write-back has finished.
    function void power_reset();
      if (cached.num() > 0)
        for (int s = 0; s < 4; s++)
          stale[s] = 1;
      foreach (dirty[key])
        unknown[key] = 1;

      // An eviction's write-back is assembled before its miss request leaves, so only the write-backs of tests
      // still owed may be lost.
      foreach (write_back_test[key])
        if (write_back_test[key] >= answered_below)
          unknown[key] = 1;
      dirty.delete();
      cached.delete();
      error_line.delete();
      uncertain.delete();
      set_fill.delete();
      reset_trees();
      shadow_exact = 1;
      counts_exact = 0;
      banks_on = 0;
    endfunction

    function void core_reset();
      for (int s = 0; s < 4; s++) begin
        enable[s] = 0;
        stale[s] = 0;
      end
      sticky_error = 0;
      failed_write.delete();
      dirty.delete();
      cached.delete();
      error_line.delete();
      uncertain.delete();
      set_fill.delete();
      reset_trees();
      shadow_exact = 1;
      counts_exact = 0;
    endfunction

    // keep metadata and traffic

    function void set_line(longint unsigned key, logic [255:0] line);
      truth[key] = line;
      unknown.delete(key);
    endfunction

    function void arm_read_error(longint unsigned key, logic [1:0] response);
      read_error[key] = response;
    endfunction

    function void arm_write_error(longint unsigned key, logic [1:0] response);
      write_error[key] = response;
    endfunction

    function void mark_uncertain(longint unsigned key);
      uncertain[key] = 1;
      unchecked[key] = 1;
    endfunction

    function void clear_traffic();
      expected_reads.delete();
      expected_writes.delete();
      unchecked = uncertain;
      counts_exact = shadow_exact;
    endfunction

    function int reads_of(longint unsigned key);
      return expected_reads.exists(key) ? expected_reads[key] : 0;
    endfunction

    function int writes_of(longint unsigned key);
      return expected_writes.exists(key) ? expected_writes[key] : 0;
    endfunction

    // describe a packet

    static function string describe(logic [255:0] packet);
      string text;
      case (packet[1:0])
        PKT_TEST: begin
          text = $sformatf("test surface %0d group (%0d,%0d) depth %0d stencil %0d update %0d full %0d",
                           packet[HDR_SURFACE +: 2], packet[HDR_GROUP_X +: GROUP_BITS], packet[HDR_GROUP_Y +: GROUP_BITS],
                           packet[HDR_DEPTH_FUNC +: 3], packet[HDR_STENCIL_FUNC +: 3], packet[HDR_UPDATE], packet[HDR_FULL]);
          for (int tile = 0; tile < 4; tile++)
            text = {text, $sformatf(" [%06h,%06h ref %02h]", packet[TILE_BASE + TILE_BITS * tile + TILE_MIN +: 24],
                                    packet[TILE_BASE + TILE_BITS * tile + TILE_MAX +: 24],
                                    packet[TILE_BASE + TILE_BITS * tile + TILE_STENCIL_REF +: 8])};
        end
        PKT_DESC:
          text = $sformatf("descriptor surface %0d base 0x%012h pitch %0d enable %0d", packet[HDR_SURFACE +: 2],
                           {packet[DESC_BASE + 7 +: 41], 7'b0}, packet[DESC_PITCH +: PITCH_BITS], packet[DESC_ENABLE]);
        PKT_FLUSH:
          text = packet[HDR_FLUSH_ALL] ? "flush of all surfaces" : $sformatf("flush of surface %0d", packet[HDR_SURFACE +: 2]);
        default:
          text = "other packet";
      endcase
      return text;
    endfunction

  endclass

endpackage
