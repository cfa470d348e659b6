package fwe_model_pkg;
  import fwe_pkg::*;
  import fwe_tb_pkg::*;

  localparam logic [7:0] SEQ_AT_ALLOCATION = 8'd0;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int HISTORY = 16384;
  localparam int RECENT_WAKES = 32;

  typedef enum int {
    REG_UNRESOLVED,       // may still be refused
    REG_LINKED,           // in its line's list
    REG_REFUSE_EXPECTED,  // the refusal is certain
    REG_WOKEN,
    REG_REFUSED
  } reg_state_e;

  // STORE EVENT
  class fwe_store_event;
    longint cycle;
    longint order;         // accept order of a plain store
    bit flag;              // barrier flag store
    longint flag_seq;      // order among flag stores
    longint settled;       // a flag store is known matched before ops of a later order, 0 while unknown
    int word;
    logic [63:0] value;
    int index;             // position in its line, model order
    int plain_before;      // plain stores of its line ahead of it
  endclass

  typedef class fwe_line;

  // REGISTRATION
  class fwe_registration;
    int uid;
    longint cycle;
    longint order;
    logic [45:0] addr;
    longint key;
    int slice;
    int set;
    int word;
    logic [1:0] cond;
    logic [63:0] value;
    logic [15:0] waiter;
    reg_state_e state;
    bit may_full;
    bit must_full;
    bit may_records;
    bit must_records;
    bit possibly_unlinked;
    bit counted_min;
    int position;                 // stores of its line ahead of it
    fwe_registration epoch[$];    // registrations that may have allocated its line
    longint done_cycle;
    logic [1:0] done_reason;
    logic [7:0] done_seq;
    int done_index;               // position in the wake log
    int cause_low;
    int cause_high;
    fwe_store_event cause;        // the only store that fits the wake, if just one
    fwe_line woken_line;
    longint created_by;           // latest store that can have created its walk, -1 when unknown
    int sticky_full;              // sticky events, -1 when none
    int sticky_records;

    function string describe();
      return $sformatf("uid %0d waiter %04h addr %012h word %0d %s %016h slice %0d set %0d accepted at cycle %0d",
                       uid, waiter, addr, word, cond_name(cond), value, slice, set, cycle);
    endfunction
  endclass

  class fwe_registration_list;
    fwe_registration items[$];
  endclass

  // WATCHED LINE
  class fwe_line;
    longint key;
    int slice;
    int set;
    fwe_store_event stores[$];
    fwe_store_event flags[$];
    int plain_count;
    fwe_registration regs[$];
    fwe_registration alloc[$];
    int count_max;
    int count_min;
    int contrib_max;
    int contrib_min;
    bit ever_linked;
    fwe_registration wakes[$];
  endclass

  class fwe_line_list;
    fwe_line items[$];
  endclass

  class fwe_store_list;
    fwe_store_event items[$];
  endclass

  // STICKY BIT
  // Each event has the window in which the bit may have been set: from the
  // cycle it became possible to the cycle it is known to have happened.
  class fwe_sticky;
    longint possible[$];
    longint certain[$];      // -1 while unknown
    bit cancelled[$];
    longint clear_request;
    longint clear_ack;

    function void reset(input longint cycle);
      possible.delete();
      certain.delete();
      cancelled.delete();
      clear_request = cycle;
      clear_ack = cycle;
    endfunction

    function int add(input longint possible_cycle, input longint certain_cycle);
      possible.push_back(possible_cycle);
      certain.push_back(certain_cycle);
      cancelled.push_back(1'b0);
      return possible.size() - 1;
    endfunction

    function void confirm(input int event_index, input longint cycle);
      if (event_index >= 0 && event_index < certain.size() && certain[event_index] < 0) certain[event_index] = cycle;
    endfunction

    function void cancel(input int event_index);
      if (event_index >= 0 && event_index < cancelled.size()) cancelled[event_index] = 1'b1;
    endfunction

    function void confirm_all(input longint cycle);
      foreach (certain[i]) if (!cancelled[i] && certain[i] < 0) certain[i] = cycle;
    endfunction

    function void cleared(input longint request_cycle, input longint ack_cycle);
      clear_request = request_cycle;
      clear_ack = ack_cycle;
    endfunction

    function bit must_be_set(input longint read_request);
      foreach (possible[i])
        if (!cancelled[i] && certain[i] >= 0 && possible[i] > clear_ack && certain[i] < read_request) return 1'b1;
      return 1'b0;
    endfunction

    function bit may_be_set(input longint read_ack);
      foreach (possible[i])
        if (!cancelled[i] && (certain[i] < 0 || certain[i] >= clear_request) && possible[i] <= read_ack) return 1'b1;
      return 1'b0;
    endfunction
  endclass

  // EVENT COUNTER
  class fwe_counter;
    longint total;
    longint history[HISTORY];
    longint history_cycle[HISTORY];
    bit written;
    logic [31:0] written_value;
    longint total_at_request;   // events before the write's request
    longint total_at_ack;       // events up to the write's acknowledge

    function void reset(input longint cycle);
      total = 0;
      for (int i = 0; i < HISTORY; i++) begin
        history[i] = 0;
        history_cycle[i] = -1;
      end
      written = 1'b0;
      written_value = 0;
      total_at_request = 0;
      total_at_ack = 0;
    endfunction

    function void tick(input longint cycle);
      history[cycle % HISTORY] = total;
      history_cycle[cycle % HISTORY] = cycle;
    endfunction

    // Events at edges up to and including the given cycle.
    function longint total_at(input longint cycle);
      longint slot;
      if (cycle < 0) return 0;
      slot = cycle % HISTORY;
      if (history_cycle[slot] == cycle) return history[slot];
      return total;
    endfunction

    function void write(input logic [31:0] value, input longint request_cycle, input longint ack_cycle);
      written = 1'b1;
      written_value = value;
      total_at_request = total_at(request_cycle - 1);
      total_at_ack = total_at(ack_cycle);
    endfunction

    function bit read_fits(input logic [31:0] value, input longint request_cycle, input longint ack_cycle,
                           output logic [31:0] low, output logic [31:0] high);
      longint low_count;
      longint high_count;
      logic [31:0] offset;
      if (!written) begin
        low_count = total_at(request_cycle - 1);
        high_count = total_at(ack_cycle);
        low = low_count[31:0];
        high = high_count[31:0];
      end else begin
        low_count = total_at(request_cycle - 1) - total_at_ack;
        high_count = total_at(ack_cycle) - total_at_request;
        if (low_count < 0) low_count = 0;
        low = written_value + low_count[31:0];
        high = written_value + high_count[31:0];
      end
      offset = value - low;
      return offset <= (high - low);
    endfunction
  endclass

  // BARRIER COUNTERS
  class fwe_flag_store;
    logic [45:0] addr;
    logic [63:0] data;
    longint arrival;
    longint accept_cycle;
  endclass

  class fwe_entry_history;
    longint arrival[$];
    logic [63:0] value[$];
  endclass

  class fwe_barrier_model;
    logic [63:0] entry[BARRIERS];
    fwe_entry_history history[BARRIERS];
    longint arrivals;
    longint processed;
    fwe_flag_store expected[$];
    longint collision_arrival[$];
    int collision_event[$];
    int completions;
    int collisions;

    function new();
      foreach (history[i]) history[i] = new();
      reset();
    endfunction

    function void reset();
      foreach (entry[i]) begin
        entry[i] = 64'h0;
        history[i].arrival.delete();
        history[i].value.delete();
        history[i].arrival.push_back(0);
        history[i].value.push_back(64'h0);
      end
      arrivals = 0;
      processed = 0;
      expected.delete();
      collision_arrival.delete();
      collision_event.delete();
      completions = 0;
      collisions = 0;
    endfunction

    function void record(input int index);
      history[index].arrival.push_back(arrivals);
      history[index].value.push_back(entry[index]);
      while (history[index].arrival.size() > 64) begin
        void'(history[index].arrival.pop_front());
        void'(history[index].value.pop_front());
      end
    endfunction

    // Returns 1 and the flag store when the arrival completes its barrier,
    // and 2 when it collides.
    function int arrive(input logic [45:0] addr, input logic [63:0] data, input longint cycle, output fwe_flag_store flag);
      int index;
      logic [33:0] btag;
      logic [33:0] tag;
      logic [15:0] count;
      logic [13:0] done;
      logic [15:0] expect_count;
      int result;
      arrivals++;
      flag = null;
      result = 0;
      index = int'(barrier_index(addr));
      btag = addr[45:12];
      tag = entry[index][63:30];
      count = entry[index][29:14];
      done = entry[index][13:0];
      expect_count = data[15:0];
      if (count == 0) begin
        tag = btag;
        count = 1;
      end else if (tag == btag) begin
        count = count + 1;
      end else begin
        collisions++;
        return 2;
      end
      if (count >= expect_count) begin
        count = 0;
        done = done + 1;
        completions++;
        flag = new();
        flag.addr = {addr[45:3], 3'b000};
        flag.data = {16'h0000, data[63:16]};
        flag.arrival = arrivals;
        flag.accept_cycle = cycle;
        expected.push_back(flag);
        result = 1;
      end
      entry[index] = {tag, count, done};
      record(index);
      return result;
    endfunction

    function void write_entry(input int index, input logic [63:0] value);
      entry[index] = value;
      record(index);
    endfunction

    // Any value the entry held while arrivals up to the last accepted one
    // may or may not have been processed.
    function bit read_fits(input int index, input logic [63:0] value, input longint first, input longint last);
      fwe_entry_history entry_history;
      entry_history = history[index];
      for (int i = 0; i < entry_history.value.size(); i++) begin
        longint from;
        longint to;
        from = entry_history.arrival[i];
        to = (i + 1 < entry_history.value.size()) ? entry_history.arrival[i + 1] - 1 : last;
        if (to >= first && from <= last && entry_history.value[i] == value) return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

  // REFERENCE MODEL AND SCOREBOARD
  class fwe_model;
    longint cycle;
    longint order;
    int errors;
    int error_limit;
    int printed;
    string context_name;

    fwe_line lines[longint];
    fwe_line_list set_lines[int];
    fwe_registration_list by_waiter[int];
    fwe_registration regs[int];
    fwe_store_list loose_flags[longint];   // flag stores to lines not watched, since the last drain
    fwe_registration wake_log[$];
    fwe_registration slice_wakes[SLICES][$];   // recent walker wakes
    longint flag_cycles[$];
    int used_max[SLICES];
    int used_min[SLICES];
    longint flag_seq;
    longint last_refusal_order[SLICES];
    longint last_drain;

    fwe_barrier_model barrier;
    fwe_sticky slice_full[SLICES];
    fwe_sticky slice_records[SLICES];
    fwe_sticky top_collision;
    fwe_sticky top_bad_opcode;
    fwe_counter counters[5];

    int wakes_by_slice[SLICES];
    int refusals_full;
    int refusals_records;
    int woken;
    int walk_pairs;               // wakes of two walks whose order the model knows
    int stores_seen;
    int flag_stores_seen;

    function new();
      barrier = new();
      foreach (slice_full[i]) slice_full[i] = new();
      foreach (slice_records[i]) slice_records[i] = new();
      top_collision = new();
      top_bad_opcode = new();
      foreach (counters[i]) counters[i] = new();
      errors = 0;
      printed = 0;
      error_limit = 20;
      context_name = "";
      reset(0);
    endfunction

    // Each case prints its first errors only; all of them are counted.
    function void fail(input string message);
      errors++;
      printed++;
      if (printed <= error_limit)
        $display("ERROR cycle %0d [%s] %s", cycle, context_name, message);
    endfunction

    function void set_context(input string name);
      context_name = name;
      printed = 0;
    endfunction

    function void reset(input longint at_cycle);
      lines.delete();
      set_lines.delete();
      by_waiter.delete();
      regs.delete();
      loose_flags.delete();
      wake_log.delete();
      flag_cycles.delete();
      foreach (used_max[i]) begin
        used_max[i] = 0;
        used_min[i] = 0;
        wakes_by_slice[i] = 0;
        last_refusal_order[i] = 0;
        slice_wakes[i].delete();
        slice_full[i].reset(at_cycle);
        slice_records[i].reset(at_cycle);
      end
      top_collision.reset(at_cycle);
      top_bad_opcode.reset(at_cycle);
      foreach (counters[i]) counters[i].reset(at_cycle);
      barrier.reset();
      flag_seq = 0;
      last_drain = at_cycle;
      refusals_full = 0;
      refusals_records = 0;
      woken = 0;
      walk_pairs = 0;
      stores_seen = 0;
      flag_stores_seen = 0;
    endfunction

    function void begin_cycle(input longint now);
      cycle = now;
    endfunction

    function void end_cycle();
      foreach (counters[i]) counters[i].tick(cycle);
    endfunction

    // LINE BOOKKEEPING
    function void refresh(fwe_line line);
      int new_max;
      int new_min;
      new_max = 1 + line.count_max;
      new_min = (line.count_min > 0) ? 1 + line.count_min : 0;
      used_max[line.slice] += new_max - line.contrib_max;
      used_min[line.slice] += new_min - line.contrib_min;
      line.contrib_max = new_max;
      line.contrib_min = new_min;
    endfunction

    function fwe_line create_line(input longint key, input int slice, input int set);
      fwe_line line;
      int set_key;
      line = new();
      line.key = key;
      line.slice = slice;
      line.set = set;
      line.plain_count = 0;
      line.count_max = 0;
      line.count_min = 0;
      line.contrib_max = 0;
      line.contrib_min = 0;
      line.ever_linked = 1'b0;
      if (loose_flags.exists(key)) begin
        foreach (loose_flags[key].items[i]) begin
          fwe_store_event flag;
          flag = loose_flags[key].items[i];
          flag.index = line.stores.size();
          flag.plain_before = 0;
          line.stores.push_back(flag);
          line.flags.push_back(flag);
        end
      end
      lines[key] = line;
      set_key = slice * SETS + set;
      if (!set_lines.exists(set_key)) set_lines[set_key] = new();
      set_lines[set_key].items.push_back(line);
      refresh(line);
      return line;
    endfunction

    function void remove_line(fwe_line line);
      int set_key;
      used_max[line.slice] -= line.contrib_max;
      used_min[line.slice] -= line.contrib_min;
      set_key = line.slice * SETS + line.set;
      foreach (set_lines[set_key].items[i])
        if (set_lines[set_key].items[i] == line) begin
          set_lines[set_key].items.delete(i);
          break;
        end
      lines.delete(line.key);
    endfunction

    function void unlist(fwe_line line, fwe_registration r);
      foreach (line.regs[i])
        if (line.regs[i] == r) begin
          line.regs.delete(i);
          break;
        end
      line.count_max--;
      if (r.counted_min) begin
        line.count_min--;
        r.counted_min = 1'b0;
      end
      refresh(line);
    endfunction

    // REGISTRATION ACCEPTED
    function fwe_registration registration(input int uid, input logic [45:0] addr, input logic [1:0] cond,
                                           input logic [63:0] value, input logic [15:0] waiter);
      fwe_registration r;
      fwe_line line;
      bit certainly_live;
      bit possibly_live;
      int others_max;
      int others_min;
      int free_min;
      int free_max;
      int need_high;
      int need_low;
      int set_key;

      r = new();
      r.uid = uid;
      r.cycle = cycle;
      r.order = ++order;
      r.addr = addr;
      r.key = line_key(addr);
      r.slice = slice_of(addr);
      r.set = set_of(addr);
      r.word = int'(addr[5:3]);
      r.cond = cond;
      r.value = value;
      r.waiter = waiter;
      r.cause_low = NEVER;
      r.cause_high = -1;
      r.cause = null;
      r.sticky_full = -1;
      r.sticky_records = -1;
      counters[COUNT_WAIT].total++;

      line = lines.exists(r.key) ? lines[r.key] : null;
      possibly_live = (line != null);
      certainly_live = (line != null) && (line.count_min > 0);
      others_max = 0;
      others_min = 0;
      set_key = r.slice * SETS + r.set;
      if (set_lines.exists(set_key))
        foreach (set_lines[set_key].items[i])
          if (set_lines[set_key].items[i].key != r.key) begin
            others_max++;
            if (set_lines[set_key].items[i].count_min > 0) others_min++;
          end
      free_min = RECORDS - used_max[r.slice];
      free_max = RECORDS - used_min[r.slice];
      need_high = certainly_live ? 1 : 2;
      need_low = possibly_live ? 1 : 2;
      r.may_full = !certainly_live && (others_max >= WAYS);
      r.must_full = !possibly_live && (others_min >= WAYS);
      r.may_records = !r.must_full && (free_min < need_high);
      r.must_records = !r.may_full && (free_max < need_low);

      if (r.may_full) r.sticky_full = slice_full[r.slice].add(cycle, -1);
      if (r.may_records) r.sticky_records = slice_records[r.slice].add(cycle, -1);

      if (r.must_full || r.must_records) begin
        r.state = REG_REFUSE_EXPECTED;
      end else begin
        r.state = (r.may_full || r.may_records) ? REG_UNRESOLVED : REG_LINKED;
        if (line == null) line = create_line(r.key, r.slice, r.set);
        r.position = line.stores.size();
        foreach (line.flags[i])
          if (line.flags[i].word == r.word && condition_holds(cond, line.flags[i].value, value) && !settled_before(line.flags[i], r.order))
            r.possibly_unlinked = 1'b1;
        if (certainly_live) begin
          r.epoch = line.alloc;
        end else if (!possibly_live) begin
          line.alloc.delete();
          line.alloc.push_back(r);
          r.epoch = line.alloc;
        end else begin
          line.alloc.push_back(r);
          r.epoch = line.alloc;
        end
        line.regs.push_back(r);
        line.count_max++;
        if (r.state == REG_LINKED) begin
          line.ever_linked = 1'b1;
          if (!r.possibly_unlinked) begin
            line.count_min++;
            r.counted_min = 1'b1;
          end
        end
        refresh(line);
      end

      if (!by_waiter.exists(int'(waiter))) by_waiter[int'(waiter)] = new();
      by_waiter[int'(waiter)].items.push_back(r);
      regs[uid] = r;
      return r;
    endfunction

    // STORE MATCHED
    function void line_store(input logic [45:0] addr, input logic [63:0] data, input bit flag);
      fwe_line line;
      fwe_store_event s;
      longint key;
      key = line_key(addr);
      s = new();
      s.cycle = cycle;
      s.order = order;
      s.flag = flag;
      s.settled = 0;
      s.word = int'(addr[5:3]);
      s.value = data;
      if (flag) s.flag_seq = ++flag_seq;
      if (!lines.exists(key)) begin
        // A flag store may still be matched after registrations that come later.
        if (flag) begin
          if (!loose_flags.exists(key)) loose_flags[key] = new();
          loose_flags[key].items.push_back(s);
        end
        return;
      end
      line = lines[key];
      s.index = line.stores.size();
      s.plain_before = line.plain_count;
      if (flag) begin
        line.flags.push_back(s);
      end else begin
        line.plain_count++;
      end
      line.stores.push_back(s);
      foreach (line.regs[i]) begin
        fwe_registration r;
        r = line.regs[i];
        if (!r.possibly_unlinked && r.word == s.word && condition_holds(r.cond, data, r.value)) begin
          r.possibly_unlinked = 1'b1;
          if (r.counted_min) begin
            line.count_min--;
            r.counted_min = 1'b0;
          end
        end
      end
      refresh(line);
    endfunction

    function void store(input logic [45:0] addr, input logic [63:0] data);
      order++;
      stores_seen++;
      counters[COUNT_STORE].total++;
      line_store(addr, data, 1'b0);
    endfunction

    function void arrive(input logic [45:0] addr, input logic [63:0] data);
      fwe_flag_store flag;
      int result;
      order++;
      counters[COUNT_ARRIVE].total++;
      result = barrier.arrive(addr, data, cycle, flag);
      if (result == 1) begin
        line_store(flag.addr, flag.data, 1'b1);
      end else if (result == 2) begin
        barrier.collision_arrival.push_back(barrier.arrivals);
        barrier.collision_event.push_back(top_collision.add(cycle, -1));
      end
    endfunction

    function void bad_opcode();
      order++;
      void'(top_bad_opcode.add(cycle, -1));
    endfunction

    // FLAG STORE PORT
    function void flag_store_seen(input logic [45:0] addr, input logic [63:0] data, input logic [7:0] mask);
      fwe_flag_store head;
      counters[COUNT_FLAG].total++;
      flag_stores_seen++;
      flag_cycles.push_back(cycle);
      if (barrier.expected.size() == 0) begin
        fail($sformatf("flag store addr %012h data %016h mask %02h with no completed barrier", addr, data, mask));
        return;
      end
      head = barrier.expected.pop_front();
      if (addr !== head.addr || data !== head.data || mask !== 8'hFF)
        fail($sformatf("flag store addr %012h data %016h mask %02h, expected addr %012h data %016h mask ff (arrival %0d)",
                       addr, data, mask, head.addr, head.data, head.arrival));
      if (head.arrival > barrier.processed) barrier.processed = head.arrival;
      foreach (barrier.collision_arrival[i])
        if (barrier.collision_arrival[i] <= barrier.processed) top_collision.confirm(barrier.collision_event[i], cycle);
    endfunction

    function bit settled_before(fwe_store_event y, input longint later_order);
      return y.flag && y.settled > 0 && later_order > y.settled;
    endfunction

    // WAKE CHECKS
    // Range of stores counted between allocation candidate e and store x.
    function void count_between(fwe_line line, fwe_registration e, fwe_store_event x, output int low, output int high);
      int plain_certain;
      int plain_possible;
      int start_plain;
      if (e.position < line.stores.size()) start_plain = line.stores[e.position].plain_before;
      else start_plain = line.plain_count;
      if (!x.flag) begin
        plain_certain = x.plain_before + 1 - start_plain;
        plain_possible = plain_certain;
      end else begin
        plain_certain = x.plain_before - start_plain;
        plain_possible = line.plain_count - start_plain;
        if (plain_certain < 0) plain_certain = 0;
      end
      low = plain_certain;
      high = plain_possible;
      foreach (line.flags[i]) begin
        fwe_store_event y;
        bit after_certain;
        bit before_certain;
        bit before_possible;
        bit after_possible;
        y = line.flags[i];
        after_certain = (y.index >= e.position);
        after_possible = after_certain || !settled_before(y, e.order);
        if (y == x) begin
          before_certain = 1'b1;
          before_possible = 1'b1;
        end else if (!x.flag) begin
          before_possible = (y.index < x.index);
          before_certain = before_possible && settled_before(y, x.order);
        end else begin
          before_certain = (y.flag_seq < x.flag_seq);
          before_possible = before_certain;
        end
        if (after_certain && before_certain) low++;
        if (after_possible && before_possible) high++;
      end
    endfunction

    function bit seq_fits(input int low, input int high, input logic [7:0] seq);
      int offset;
      offset = (int'(seq) - int'(SEQ_AT_ALLOCATION) - low) % 256;
      if (offset < 0) offset += 256;
      return offset <= (high - low);
    endfunction

    function bit woken_fits(fwe_registration r, input logic [7:0] seq);
      fwe_line line;
      int found;
      line = lines[r.key];
      found = 0;
      r.cause_low = NEVER;
      r.cause_high = -1;
      r.cause = null;
      if (line.flags.size() == 0) begin
        foreach (r.epoch[k]) begin
          fwe_registration e;
          int target;
          int start;
          e = r.epoch[k];
          if (e.state == REG_REFUSED || e.state == REG_REFUSE_EXPECTED) continue;
          target = (int'(seq) - int'(SEQ_AT_ALLOCATION) - 1 + e.position) % 256;
          if (target < 0) target += 256;
          start = r.position + (((target - r.position) % 256) + 256) % 256;
          for (int i = start; i < line.stores.size(); i += 256) begin
            fwe_store_event x;
            x = line.stores[i];
            if (x.word == r.word && condition_holds(r.cond, x.value, r.value) && x != r.cause) begin
              found++;
              if (x.index < r.cause_low) r.cause_low = x.index;
              if (x.index > r.cause_high) r.cause_high = x.index;
              r.cause = x;
            end
          end
        end
      end else begin
        foreach (line.stores[i]) begin
          fwe_store_event x;
          x = line.stores[i];
          if (x.word != r.word || !condition_holds(r.cond, x.value, r.value)) continue;
          if (!x.flag && x.index < r.position) continue;
          if (x.index < r.position && settled_before(x, r.order)) continue;
          foreach (r.epoch[k]) begin
            fwe_registration e;
            int low;
            int high;
            e = r.epoch[k];
            if (e.state == REG_REFUSED || e.state == REG_REFUSE_EXPECTED) continue;
            count_between(line, e, x, low, high);
            if (seq_fits(low, high, seq)) begin
              found++;
              if (x.index < r.cause_low) r.cause_low = x.index;
              if (x.flag) r.cause_high = NEVER;
              else if (x.index > r.cause_high) r.cause_high = x.index;
              r.cause = x;
              break;
            end
          end
        end
      end
      if (found != 1) r.cause = null;
      return found > 0;
    endfunction

    function string woken_report(fwe_registration r);
      fwe_line line;
      string text;
      int shown;
      line = lines[r.key];
      text = "";
      shown = 0;
      foreach (line.stores[i]) begin
        fwe_store_event x;
        x = line.stores[i];
        if (x.word != r.word) continue;
        if (!x.flag && x.index < r.position) continue;
        if (shown < 6)
          text = {text, $sformatf(" [store %0d%s cycle %0d value %016h holds %0d]", x.index, x.flag ? " flag" : "",
                                  x.cycle, x.value, condition_holds(r.cond, x.value, r.value))};
        shown++;
      end
      if (shown == 0) text = " no store to its word after it";
      foreach (r.epoch[k]) text = {text, $sformatf(" alloc@%0d", r.epoch[k].position)};
      return text;
    endfunction

    // Two wakes of one line: when the later one's store cannot come after the
    // earlier one's, both came from one walk and must be in registration order.
    function void order_check(fwe_line line, fwe_registration b);
      foreach (line.wakes[i]) begin
        fwe_registration a;
        bit same_walk;
        a = line.wakes[i];
        same_walk = 1'b0;
        if (a.cause != null && b.cause != null && a.cause == b.cause) same_walk = 1'b1;
        if (b.cause_high >= 0 && b.cause_high < a.cause_low) same_walk = 1'b1;
        if (same_walk && b.order < a.order)
          fail($sformatf("wake order: waiter %04h (uid %0d, registered earlier) woken after waiter %04h (uid %0d) by the same walk",
                         b.waiter, b.uid, a.waiter, a.uid));
      end
      line.wakes.push_back(b);
      if (line.wakes.size() > RECENT_WAKES) void'(line.wakes.pop_front());
    endfunction

    // Wakes of two lines of one slice. The walk that woke r was created by a
    // store no later than r's latest possible cause. If every store to the
    // other line came after that, the other line's walk was created later and
    // none of its wakes may leave first.
    function void walk_order_check(fwe_line line, fwe_registration r);
      r.created_by = -1;
      if (r.cause_high >= 0 && r.cause_high < line.stores.size() && !line.stores[r.cause_high].flag)
        r.created_by = line.stores[r.cause_high].order;
      foreach (slice_wakes[r.slice][i]) begin
        fwe_registration b;
        b = slice_wakes[r.slice][i];
        if (b.key == r.key) continue;
        if (b.created_by >= 0 && line.stores[0].order > b.created_by) walk_pairs++;
        if (r.created_by >= 0 && b.woken_line.stores[0].order > r.created_by)
          fail($sformatf("wake order across walks: waiter %04h (uid %0d) of a line first stored after the store that woke waiter %04h (uid %0d) left first",
                         b.waiter, b.uid, r.waiter, r.uid));
      end
      slice_wakes[r.slice].push_back(r);
      if (slice_wakes[r.slice].size() > RECENT_WAKES) void'(slice_wakes[r.slice].pop_front());
    endfunction

    function void resolve_accepted(fwe_line line, fwe_registration r);
      if (r.state == REG_UNRESOLVED) begin
        r.state = REG_LINKED;
        line.ever_linked = 1'b1;
        if (!r.possibly_unlinked) begin
          line.count_min++;
          r.counted_min = 1'b1;
        end
        slice_full[r.slice].cancel(r.sticky_full);
        slice_records[r.slice].cancel(r.sticky_records);
        refresh(line);
      end
    endfunction

    function void wake(input int lane, input logic [15:0] waiter, input logic [1:0] reason, input logic [7:0] seq);
      fwe_registration candidates[$];
      fwe_registration chosen;
      fwe_line line;
      counters[COUNT_WAKE].total++;
      if (by_waiter.exists(int'(waiter)))
        foreach (by_waiter[int'(waiter)].items[i]) begin
          fwe_registration r;
          r = by_waiter[int'(waiter)].items[i];
          if ((r.state == REG_UNRESOLVED || r.state == REG_LINKED || r.state == REG_REFUSE_EXPECTED) && r.slice / 2 == lane)
            candidates.push_back(r);
        end
      if (candidates.size() == 0) begin
        fail($sformatf("lane %0d wake waiter %04h reason %0d seq %0d with no waiting registration", lane, waiter, reason, seq));
        return;
      end
      chosen = null;
      if (reason == REASON_WOKEN) begin
        foreach (candidates[i])
          if (candidates[i].state != REG_REFUSE_EXPECTED && woken_fits(candidates[i], seq)) begin
            chosen = candidates[i];
            break;
          end
        if (chosen == null) begin
          fwe_registration r;
          r = candidates[0];
          if (r.state == REG_REFUSE_EXPECTED)
            fail($sformatf("lane %0d woke waiter %04h seq %0d, a refusal was expected: %s", lane, waiter, seq, r.describe()));
          else
            fail($sformatf("lane %0d woke waiter %04h seq %0d without a store that justifies it: %s;%s",
                           lane, waiter, seq, r.describe(), woken_report(r)));
          return;
        end
        line = lines[chosen.key];
        resolve_accepted(line, chosen);
        chosen.state = REG_WOKEN;
        chosen.done_cycle = cycle;
        chosen.done_reason = reason;
        chosen.done_seq = seq;
        unlist(line, chosen);
        order_check(line, chosen);
        chosen.woken_line = line;
        walk_order_check(line, chosen);
        wakes_by_slice[chosen.slice]++;
        woken++;
        chosen.done_index = wake_log.size();
        wake_log.push_back(chosen);
      end else if (reason == REASON_REFUSED_FULL || reason == REASON_REFUSED_RECORDS) begin
        if (seq !== 8'h00) fail($sformatf("lane %0d refusal of waiter %04h carries seq %0d", lane, waiter, seq));
        foreach (candidates[i])
          if ((reason == REASON_REFUSED_FULL) ? candidates[i].may_full : candidates[i].may_records) begin
            chosen = candidates[i];
            break;
          end
        if (chosen == null) begin
          fwe_registration r;
          r = candidates[0];
          fail($sformatf("lane %0d refused waiter %04h with reason %0d, not possible for %s (free records %0d..%0d, may full %0d)",
                         lane, waiter, reason, r.describe(), RECORDS - used_max[r.slice], RECORDS - used_min[r.slice], r.may_full));
          return;
        end
        if (chosen.state != REG_REFUSE_EXPECTED) begin
          line = lines[chosen.key];
          unlist(line, chosen);
          if (line.count_max == 0 && !line.ever_linked) remove_line(line);
        end
        if (reason == REASON_REFUSED_FULL) begin
          slice_full[chosen.slice].confirm(chosen.sticky_full, cycle);
          slice_records[chosen.slice].cancel(chosen.sticky_records);
          refusals_full++;
        end else begin
          slice_records[chosen.slice].confirm(chosen.sticky_records, cycle);
          slice_full[chosen.slice].cancel(chosen.sticky_full);
          refusals_records++;
        end
        if (chosen.order < last_refusal_order[chosen.slice])
          fail($sformatf("refusal of waiter %04h (uid %0d) after a refusal of a later registration in slice %0d",
                         waiter, chosen.uid, chosen.slice));
        last_refusal_order[chosen.slice] = chosen.order;
        chosen.state = REG_REFUSED;
        chosen.done_cycle = cycle;
        chosen.done_reason = reason;
        chosen.done_seq = seq;
        chosen.done_index = wake_log.size();
        wake_log.push_back(chosen);
      end else begin
        fail($sformatf("lane %0d wake waiter %04h with reason %0d", lane, waiter, reason));
      end
    endfunction

    // QUIESCENCE
    // Called once traffic has stopped and every walk has finished: every
    // refusal has been delivered, every line with an empty list has been
    // freed, and every waiter whose condition holds for the last value stored
    // to its word after it must have been woken.
    function void drain();
      fwe_line empty[$];
      int missed;
      missed = 0;
      foreach (regs[uid]) begin
        fwe_registration r;
        r = regs[uid];
        if (r.state == REG_REFUSE_EXPECTED) begin
          fail($sformatf("no refusal for %s (must full %0d, must records %0d)", r.describe(), r.must_full, r.must_records));
          r.state = REG_REFUSED;
        end
      end
      foreach (lines[key]) begin
        fwe_line line;
        line = lines[key];
        foreach (line.regs[i]) begin
          fwe_registration r;
          r = line.regs[i];
          resolve_accepted(line, r);
          if (liveness(line, r)) begin
            missed++;
            if (missed <= 5)
              fail($sformatf("waiter never woken although the last value stored to its word holds: %s", r.describe()));
          end
        end
        if (line.count_max == 0) empty.push_back(line);
      end
      if (missed > 5) fail($sformatf("%0d waiters in all never woken although the last value stored to their word holds", missed));
      foreach (empty[i]) remove_line(empty[i]);
      foreach (lines[key])
        foreach (lines[key].flags[i])
          if (lines[key].flags[i].settled == 0) lines[key].flags[i].settled = order;
      loose_flags.delete();
      if (barrier.expected.size() != 0)
        fail($sformatf("%0d flag stores never left the flag store port, first addr %012h data %016h",
                       barrier.expected.size(), barrier.expected[0].addr, barrier.expected[0].data));
      barrier.expected.delete();
      barrier.processed = barrier.arrivals;
      top_collision.confirm_all(cycle);
      top_bad_opcode.confirm_all(cycle);
      last_drain = cycle;
    endfunction

    // Returns 1 when the registration must have been woken.
    function bit liveness(fwe_line line, fwe_registration r);
      fwe_store_event last;
      fwe_store_event last_flag;
      bit certain_after;
      bit must_wake;
      last = null;
      last_flag = null;
      certain_after = 1'b0;
      foreach (line.stores[i]) begin
        fwe_store_event x;
        x = line.stores[i];
        if (x.word != r.word) continue;
        if (x.index < r.position && settled_before(x, r.order)) continue;
        last = x;
        if (x.flag) last_flag = x;
        if (x.index >= r.position) certain_after = 1'b1;
      end
      if (!certain_after) return 1'b0;
      must_wake = 1'b1;
      if (last.flag) begin
        must_wake = condition_holds(r.cond, last.value, r.value);
      end else begin
        if (last.index < r.position || !condition_holds(r.cond, last.value, r.value)) must_wake = 1'b0;
        if (last_flag != null && !condition_holds(r.cond, last_flag.value, r.value)) must_wake = 1'b0;
      end
      return must_wake;
    endfunction

    // QUERIES
    function int pending_in_slice(input int slice);
      int count;
      count = 0;
      foreach (lines[key]) if (lines[key].slice == slice) count += lines[key].regs.size();
      return count;
    endfunction

    function int pending_total();
      int count;
      count = 0;
      foreach (lines[key]) count += lines[key].regs.size();
      return count;
    endfunction

    // Records that walks may still visit: the lists of lines stored to since
    // the last drain, twice for a running and a waiting walk.
    function int walk_work(input int slice);
      int count;
      count = 0;
      foreach (lines[key])
        if (lines[key].slice == slice && lines[key].stores.size() > 0 && lines[key].stores[$].cycle > last_drain)
          count += 2 * lines[key].regs.size();
      return count;
    endfunction

    function bit is_woken(input int uid);
      return regs.exists(uid) && regs[uid].state == REG_WOKEN;
    endfunction

    function bit is_refused(input int uid);
      return regs.exists(uid) && regs[uid].state == REG_REFUSED;
    endfunction

    function bit is_done(input int uid);
      return regs.exists(uid) && (regs[uid].state == REG_WOKEN || regs[uid].state == REG_REFUSED);
    endfunction

    function int records_free_low(input int slice);
      return RECORDS - used_max[slice];
    endfunction

    function int records_free_high(input int slice);
      return RECORDS - used_min[slice];
    endfunction
  endclass

  // STIMULUS
  typedef struct packed {
    logic [45:0] addr;
    logic [63:0] data;
    logic [7:0] mask;
    logic [1:0] opcode;
    int uid;
  } sn_item_t;

  typedef struct packed {
    logic [45:0] addr;
    logic [63:0] value;
    logic [1:0] cond;
    logic [15:0] waiter;
    int uid;
  } wr_item_t;

  // Ops waiting for the drivers, and the random traffic that fills them. The
  // bench calls these methods from many places, so they live in a class and
  // are not copied into every caller.
  class fwe_stimulus;
    fwe_model model;
    fwe_random rng;
    sn_item_t sn_queue[$];
    wr_item_t wr_queue[$];
    bit wr_offered;
    logic [15:0] wr_offered_waiter;
    int next_uid;
    int next_waiter_id;

    int sn_percent;
    int wr_percent;
    int arrive_percent;
    int slice0_percent;
    int lasting_percent;         // registrations no store in the pools can satisfy
    logic [45:0] pool_line[SLICES][12];
    logic [45:0] pool_flag[8];

    function new(fwe_model model_handle, input longint seed);
      model = model_handle;
      rng = new(seed);
      next_uid = 1;
      next_waiter_id = 0;
      wr_offered = 1'b0;
      sn_percent = 60;
      wr_percent = 40;
      arrive_percent = 10;
      slice0_percent = 40;
      lasting_percent = 0;
    endfunction

    function bit waiter_pending(input int id);
      if (!model.by_waiter.exists(id)) return 1'b0;
      foreach (model.by_waiter[id].items[i])
        if (model.by_waiter[id].items[i].state inside {REG_UNRESOLVED, REG_LINKED, REG_REFUSE_EXPECTED}) return 1'b1;
      return 1'b0;
    endfunction

    function bit waiter_queued(input int id);
      foreach (wr_queue[i]) if (wr_queue[i].waiter == id) return 1'b1;
      return wr_offered && wr_offered_waiter == id;
    endfunction

    function logic [15:0] new_waiter();
      for (int tries = 0; tries < 70000; tries++) begin
        next_waiter_id = (next_waiter_id + 1) & 16'hFFFF;
        if (!waiter_pending(next_waiter_id) && !waiter_queued(next_waiter_id)) return 16'(next_waiter_id);
      end
      return 16'(next_waiter_id);
    endfunction

    function int push_wait(input logic [45:0] addr, input logic [1:0] cond, input logic [63:0] value, input logic [15:0] waiter);
      wr_item_t item;
      item.addr = addr;
      item.value = value;
      item.cond = cond;
      item.waiter = waiter;
      item.uid = next_uid++;
      wr_queue.push_back(item);
      return item.uid;
    endfunction

    function int wait_on(input logic [45:0] addr, input logic [1:0] cond, input logic [63:0] value);
      return push_wait(addr, cond, value, new_waiter());
    endfunction

    function int push_sn(input logic [45:0] addr, input logic [63:0] data, input logic [7:0] mask, input logic [1:0] opcode);
      sn_item_t item;
      item.addr = addr;
      item.data = data;
      item.mask = mask;
      item.opcode = opcode;
      item.uid = next_uid++;
      sn_queue.push_back(item);
      return item.uid;
    endfunction

    function int store(input logic [45:0] addr, input logic [63:0] data);
      return push_sn(addr, data, 8'hFF, OPCODE_STORE);
    endfunction

    function int arrive(input logic [45:0] addr, input int expected, input logic [47:0] generation);
      return push_sn(addr, {generation, 16'(expected)}, 8'(rng.word64()), OPCODE_ARRIVE);
    endfunction

    // A barrier flag on a given counter whose line lies in a given slice.
    function logic [45:0] barrier_flag(input int index, input int slice, input int seed);
      logic [33:0] btag;
      logic [45:0] addr;
      for (int i = 0; i < 4096; i++) begin
        btag = 34'(seed * 4096 + i + 1);
        addr = barrier_address(index, btag);
        if (slice < 0 || slice_of(addr) == slice) return addr;
      end
      return addr;
    endfunction

    // RANDOM TRAFFIC
    function void build_pools(input int seed);
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 12; i++)
          if (i < 6) pool_line[s][i] = line_address(s, 5, 31'(16'h1000 + 64 * seed + 16 * s + i), 0);
          else pool_line[s][i] = line_address(s, rng.below(SETS), 31'(rng.word64()), 0);
      for (int i = 0; i < 8; i++) begin
        int index;
        index = (i % 2 == 1) ? int'(barrier_index(pool_flag[i - 1])) : rng.below(BARRIERS);
        pool_flag[i] = barrier_flag(index, rng.below(SLICES), 17 * seed + i);
      end
    endfunction

    function logic [63:0] pick_value();
      case (rng.below(10))
        0: return 64'h0;
        1: return 64'h1;
        2: return 64'h2;
        3: return 64'h3;
        4: return 64'h5;
        5: return 64'hFFFF_FFFF_FFFF_FFFF;
        6: return 64'h8000_0000_0000_0000;
        7: return 64'(rng.below(8));
        8: return 64'h0000_0001_0000_0005;
        default: return rng.word64();
      endcase
    endfunction

    function int pick_slice();
      if (rng.chance(slice0_percent)) return 0;
      return 1 + rng.below(3);
    endfunction

    function void generate_ops();
      if (sn_queue.size() < 2 && rng.chance(sn_percent)) begin
        int kind;
        kind = rng.below(100);
        if (kind < arrive_percent) begin
          void'(arrive(pool_flag[rng.below(8)], rng.below(4), 48'(1 + rng.below(8))));
        end else if (kind < arrive_percent + 1) begin
          void'(push_sn(pool_line[pick_slice()][rng.below(12)], rng.word64(), 8'hFF, 2'(2 + rng.below(2))));
        end else if (kind < arrive_percent + 4) begin
          void'(store(pool_flag[rng.below(8)], 64'(rng.below(10))));
        end else if (kind < arrive_percent + 7) begin
          void'(store(line_address(pick_slice(), rng.below(SETS), 31'(rng.word64()), rng.below(8)), pick_value()));
        end else begin
          logic [45:0] addr;
          logic [7:0] mask;
          addr = pool_line[pick_slice()][rng.below(12)] | (46'(rng.below(8)) << 3);
          mask = rng.chance(85) ? 8'hFF : 8'(rng.word64());
          void'(push_sn(addr, pick_value(), mask, OPCODE_STORE));
        end
      end
      if (wr_queue.size() < 2 && rng.chance(wr_percent)) begin
        if (rng.chance(15)) begin
          void'(wait_on(pool_flag[rng.below(8)], 2'(rng.below(4)), 64'(1 + rng.below(8))));
        end else begin
          logic [45:0] addr;
          addr = pool_line[pick_slice()][rng.below(12)] | (46'(rng.below(8)) << 3);
          if (rng.chance(lasting_percent)) void'(wait_on(addr, COND_EQ, {1'b1, 63'(rng.word64())}));
          else void'(wait_on(addr, 2'(rng.below(4)), pick_value()));
        end
      end
    endfunction

    // EXPECTATIONS OF DIRECTED CASES
    function void expect_woken(input int uid, input string what);
      if (!model.is_woken(uid)) model.fail($sformatf("%s: uid %0d not woken", what, uid));
    endfunction

    function void expect_woken_seq(input int uid, input logic [7:0] seq, input string what);
      if (!model.is_woken(uid)) model.fail($sformatf("%s: uid %0d not woken", what, uid));
      else if (model.regs[uid].done_seq !== seq)
        model.fail($sformatf("%s: uid %0d woken with wk_seq %0d, expected %0d", what, uid, model.regs[uid].done_seq, seq));
    endfunction

    function void expect_waiting(input int uid, input string what);
      if (!model.regs.exists(uid)) model.fail($sformatf("%s: uid %0d never accepted", what, uid));
      else if (model.regs[uid].state != REG_LINKED && model.regs[uid].state != REG_UNRESOLVED)
        model.fail($sformatf("%s: uid %0d should still wait, state %s", what, uid, model.regs[uid].state.name()));
    endfunction

    function void expect_refused(input int uid, input logic [1:0] reason, input string what);
      if (!model.is_refused(uid)) model.fail($sformatf("%s: uid %0d not refused", what, uid));
      else if (model.regs[uid].done_reason != reason)
        model.fail($sformatf("%s: uid %0d refused with reason %0d, expected %0d", what, uid, model.regs[uid].done_reason, reason));
    endfunction

    function void expect_order(input int uids[$], input string what);
      for (int i = 1; i < uids.size(); i++) begin
        if (!model.is_done(uids[i - 1]) || !model.is_done(uids[i])) continue;
        if (model.regs[uids[i - 1]].done_index > model.regs[uids[i]].done_index)
          model.fail($sformatf("%s: uid %0d woken before uid %0d", what, uids[i], uids[i - 1]));
      end
    endfunction

    // A slice with a waiter to wake and credits wakes at least once every 8
    // cycles, whatever the op stream.
    function void expect_gaps(input int uids[$], input int limit, input string what);
      longint cycles[$];
      foreach (uids[i]) if (model.is_woken(uids[i])) cycles.push_back(model.regs[uids[i]].done_cycle);
      cycles.sort();
      for (int i = 1; i < cycles.size(); i++)
        if (cycles[i] - cycles[i - 1] > limit)
          model.fail($sformatf("%s: %0d cycles between wakes at cycle %0d, at most %0d expected", what, cycles[i] - cycles[i - 1],
                               cycles[i], limit));
    endfunction

    function void expect_before(input int first[$], input int second[$], input string what);
      int latest;
      int earliest;
      latest = -1;
      earliest = 1 << 30;
      foreach (first[i]) if (model.is_done(first[i]) && model.regs[first[i]].done_index > latest) latest = model.regs[first[i]].done_index;
      foreach (second[i]) if (model.is_done(second[i]) && model.regs[second[i]].done_index < earliest) earliest = model.regs[second[i]].done_index;
      if (latest > earliest) model.fail($sformatf("%s: wakes of the later walk came before the earlier walk finished", what));
    endfunction
  endclass

endpackage
