package dsk_model_pkg;

  import dsk_pkg::*;

  // bounds on timing that the interface leaves to the implementation
  localparam int PROBE_UPDATE_MAX = 96;
  localparam int PROBE_UPDATE_ALONE = 24;
  localparam int PROBE_QUEUE_STEP = 4;
  localparam int PASS_MIN = 16;
  localparam int PASS_MAX = 1500;
  localparam int PASS_START_MAX = 8;
  localparam int SWAP_SLACK = 2;
  localparam int MARK_CYCLES = 256;
  localparam int MARK_SLACK = 16;
  localparam int COUNTER_MAX = 65535;

  // top registers
  localparam bit [15:0] REG_FABRIC_LATENCY = 16'h0000;
  localparam bit [15:0] REG_CHIP_TIME = 16'h0001;
  localparam bit [15:0] REG_EPOCH_LENGTH = 16'h0002;
  localparam bit [15:0] REG_AGE_LIMIT = 16'h0003;
  localparam bit [15:0] REG_RESTART_SHIFT = 16'h0004;
  localparam bit [15:0] REG_DEPTH = 16'h0005;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_IRQ_ENABLE = 16'h0009;
  localparam bit [15:0] REG_BUILD_STATE = 16'h000A;
  localparam bit [15:0] REG_EPOCH = 16'h000B;
  localparam bit [15:0] REG_INIT_DISCARDS = 16'h000C;
  localparam bit [15:0] REG_PATH_SELECT = 16'h0010;
  localparam bit [15:0] REG_PATH_LATENCY = 16'h0011;
  localparam bit [15:0] REG_PATH_STATE = 16'h0012;
  localparam bit [15:0] REG_SOURCE_RANGE = 16'h0020;

  // slice registers
  localparam bit [15:0] REG_SLICE_BASE = 16'h1000;
  localparam bit [7:0] OFFSET_LINK_ENABLE = 8'h00;
  localparam bit [7:0] OFFSET_DROPS = 8'h10;
  localparam bit [7:0] OFFSET_LATE = 8'h11;
  localparam bit [7:0] OFFSET_PROBE_DISCARDS = 8'h12;

  // status bits
  localparam int STATUS_DROP = 0;
  localparam int STATUS_LATE = 1;
  localparam int STATUS_PROBE_DISCARD = 2;
  localparam int STATUS_SWAP_DONE = 3;
  localparam int STATUS_BUILD_OVERRUN = 4;
  localparam int STATUS_INIT_DISCARD = 5;

  function automatic bit [15:0] slice_address(int slice, bit [7:0] offset);
    return REG_SLICE_BASE + 16'(slice * 256) + 16'(offset);
  endfunction

  function automatic bit [15:0] counter_address(int link, bit [7:0] offset);
    return slice_address(link / 4, offset + 8'((link % 4) * 4));
  endfunction

  // register read expectation: bits, a range, or up to four options (none when unknown)
  typedef struct {
    bit [31:0] value;
    bit [31:0] known;
    bit is_range;
    longint lo;
    longint hi;
    longint modulus;
    bit is_options;
    int count;
    bit [3:0][31:0] option_value;
    bit [3:0][31:0] option_known;
  } read_expect_t;

  // one-candidate-or-more expectation of a lookup response
  typedef struct {
    bit valid;
    bit known;
    int count;
    bit [63:0] candidate [3];
  } lookup_expect_t;

  typedef struct {
    bit live;
    bit [15:0] min;
    bit [15:0] max;
    bit [15:0] filter;
    bit [14:0] epoch;
    bit unknown;
    longint touch_end;
    longint stale_since;
    longint land_first;
    longint land_last;
  } record_t;

  // a state of the selected record, held in the table from some cycle in [first, last] on
  typedef struct {
    record_t state;
    longint first;
    longint last;
  } version_t;

  // what a lookup can see
  typedef struct {
    bit active;
    bit [1:0] valid;
    bit [1:0][15:0][63:0] mask;
    bit [1:0][15:0] mask_known;
    bit lost;
  } flow_state_t;

  typedef struct {
    longint first;
    longint last;
    flow_state_t earlier;
  } transition_t;

  typedef struct {
    longint cycle;
    bit [8:0] flow;
  } lookup_request_t;

  class dsk_counter;
    int lo;
    int hi;
    longint total;
    longint clear_mark;

    function new();
      reset();
    endfunction

    function void reset();
      lo = 0;
      hi = 0;
      total = 0;
      clear_mark = 0;
    endfunction

    function void count();
      if (lo < COUNTER_MAX) lo++;
      if (hi < COUNTER_MAX) hi++;
      total++;
    endfunction

    // an event that may or may not have happened
    function void maybe();
      if (hi < COUNTER_MAX) hi++;
      total++;
    endfunction

    function void clear_issue();
      clear_mark = total;
    endfunction

    // a clear lands somewhere in the write's crossing window
    function void clear_done();
      longint since;
      since = total - clear_mark;
      lo = 0;
      hi = (since > COUNTER_MAX) ? COUNTER_MAX : int'(since);
    endfunction

    function bit exact();
      return lo == hi;
    endfunction
  endclass

  class dsk_link_model;
    bit enabled;
    bit pending;
    bit lost;
    bit [99:0] line [bit [15:0]];
    dsk_counter drops;
    dsk_counter late;
    dsk_counter discards;
    bit probe_seen;
    longint last_probe;
    longint last_forward;

    function new();
      drops = new();
      late = new();
      discards = new();
      reset();
    endfunction

    function void reset();
      enabled = 0;
      pending = 0;
      lost = 0;
      line.delete();
      drops.reset();
      late.reset();
      discards.reset();
      probe_seen = 0;
      last_probe = 0;
      last_forward = -100;
    endfunction
  endclass

  class dsk_model;
    int depth;
    int d_min;
    int d_max;

    // time
    longint cycle;
    bit in_reset;
    bit [15:0] chip_time;
    bit chip_time_known;

    // registers
    bit [15:0] fabric_latency;
    bit [15:0] epoch_length;
    bit [14:0] age_limit;
    bit [3:0] restart_shift;
    bit [5:0] irq_enable;
    bit [5:0] status_value;
    bit [5:0] status_known;
    longint status_event [6];
    dsk_counter init_discards;

    // links
    dsk_link_model link [LINKS];
    bit [2:0] link_events;

    // epochs
    bit [14:0] epoch;
    longint epoch_remaining;
    longint last_boundary;
    longint epoch_write_issue;
    bit epoch_write_pending;
    bit epoch_lost;
    bit irq_write_pending;

    // path-latency table
    record_t record [1024];
    bit marking;
    longint mark_start_early;
    longint mark_start_late;
    longint table_clear_cycle;

    // path record registers, with the states that the selected record has had since the select
    record_t record_before [1024];
    bit [9:0] path_select;
    bit path_select_pending;
    bit path_selected;
    bit path_open;
    int path_index;
    longint path_issue;
    version_t path_version [$];

    // forwarded probes still on their way to the table
    longint report_cycle [$];

    // builder
    bit build_lost;
    bit pass_on;
    bit first_pass_pending;
    longint pass_start_early;
    longint pass_start_late;
    bit [14:0] pass_epoch;
    bit shadow_ready;
    bit active_known;
    bit [1:0] valid_known;
    bit [15:0][15:0] source_min;
    bit [15:0][15:0] source_max;
    bit [15:0] source_known;
    int swaps;
    longint swap_cycle [$];
    int overruns;

    // lookups
    flow_state_t flow;
    transition_t history [$];
    bit clear_pending;
    longint clear_issue;
    lookup_request_t lookups [$];

    // bench errors found while driving the model
    string complaint [$];

    function new(int delay_depth);
      depth = delay_depth;
      d_min = D_MIN;
      d_max = delay_depth - 1;
      init_discards = new();
      for (int i = 0; i < LINKS; i++) begin
        link[i] = new();
      end
      cycle = 0;
      reset_assert();
    endfunction

    function void complain(string text);
      complaint.push_back(text);
    endfunction

    // reset

    function void reset_assert();
      in_reset = 1;
      chip_time = 0;
      chip_time_known = 0;
      fabric_latency = 0;
      epoch_length = 16'd4096;
      age_limit = 15'd8;
      restart_shift = 4'd2;
      irq_enable = 0;
      status_value = 0;
      status_known = '1;
      for (int i = 0; i < 6; i++) begin
        status_event[i] = -1;
      end
      init_discards.reset();
      for (int i = 0; i < LINKS; i++) begin
        link[i].reset();
      end
      link_events = 0;
      epoch = 0;
      epoch_remaining = 4096;
      last_boundary = cycle;
      epoch_write_pending = 0;
      epoch_lost = 0;
      irq_write_pending = 0;
      for (int i = 0; i < 1024; i++) begin
        record[i] = '{default: 0};
        record[i].unknown = 1;
        record_before[i] = record[i];
      end
      path_select = 0;
      path_select_pending = 0;
      path_selected = 0;
      path_open = 0;
      path_index = 0;
      path_version.delete();
      marking = 0;
      report_cycle.delete();
      build_lost = 0;
      pass_on = 0;
      first_pass_pending = 0;
      shadow_ready = 0;
      active_known = 1;
      valid_known = '1;
      source_min = '1;
      source_max = '0;
      source_known = '1;
      swaps = 0;
      swap_cycle.delete();
      overruns = 0;
      flow = '{default: 0};
      flow.mask_known = '1;
      history.delete();
      clear_pending = 0;
      lookups.delete();
    endfunction

    // the cycle of chip time 0
    function void reset_end();
      in_reset = 0;
      chip_time = 0;
      chip_time_known = 1;
      epoch_remaining = 4096;
      last_boundary = cycle;
      start_marking(cycle, cycle);
      first_pass_pending = 1;
    endfunction

    // time

    function void advance();
      cycle++;
      link_events = 0;
      if (in_reset) begin
        return;
      end
      chip_time++;
      if (epoch_lost) begin
        maybe_status(STATUS_SWAP_DONE);
        maybe_status(STATUS_BUILD_OVERRUN);
      end else begin
        epoch_remaining--;
        if (epoch_remaining == 0) begin
          boundary();
        end
      end
      if (marking && cycle >= mark_start_late + MARK_CYCLES + MARK_SLACK) begin
        finish_marking();
      end
      if (pass_on && cycle >= pass_start_late + PASS_MAX) begin
        complete_pass();
      end
      if (build_lost && !epoch_lost) begin
        age_lost_records();
      end
      track_selection();
    endfunction

    // an EPOCH_LENGTH write that lands among one-cycle epochs leaves the boundaries to the crossing
    function void lose_epoch();
      epoch_lost = 1;
      epoch_write_pending = 0;
      if (!build_lost) begin
        lose_build("epoch boundaries unknown");
      end
    endfunction

    function void set_chip_time(bit [15:0] value);
      chip_time = value;
      chip_time_known = 1;
    endfunction

    function void boundary();
      epoch = epoch + 1;
      epoch_remaining = (epoch_length == 0) ? 65536 : longint'(epoch_length);
      last_boundary = cycle;
      if (epoch_write_pending) begin
        complain("an epoch boundary fell inside an EPOCH_LENGTH write");
      end
      if (build_lost) begin
        maybe_status(STATUS_SWAP_DONE);
        maybe_status(STATUS_BUILD_OVERRUN);
        return;
      end
      if (shadow_ready) begin
        swap();
      end else if (pass_on) begin
        if (cycle < pass_start_early + PASS_MIN) begin
          overruns++;
          set_status(STATUS_BUILD_OVERRUN);
        end else begin
          lose_build("a boundary fell where the pass may or may not have ended");
        end
      end
    endfunction

    function void lose_build(string why);
      flow_state_t earlier;
      earlier = flow;
      build_lost = 1;
      active_known = 0;
      flow.lost = 1;
      valid_known = 0;
      for (int i = 0; i < 1024; i++) begin
        record[i].stale_since = -1;
      end
      source_known = 0;
      maybe_status(STATUS_BUILD_OVERRUN);
      maybe_status(STATUS_SWAP_DONE);
      history.push_front('{first: cycle, last: cycle, earlier: earlier});
    endfunction

    function void swap();
      flow_state_t earlier;
      earlier = flow;
      flow.active = ~flow.active;
      flow.valid[~flow.active] = 0;
      valid_known[~flow.active] = active_known;
      swaps++;
      swap_cycle.push_back(cycle);
      set_status(STATUS_SWAP_DONE);
      shadow_ready = 0;
      history.push_front('{first: cycle - SWAP_SLACK, last: cycle + SWAP_SLACK, earlier: earlier});
      if (history.size() > 8) begin
        void'(history.pop_back());
      end
      start_pass(cycle, cycle + PASS_START_MAX);
    endfunction

    // path-latency table

    function void start_marking(longint early, longint late);
      marking = 1;
      mark_start_early = early;
      mark_start_late = late;
    endfunction

    function void finish_marking();
      record_t marked;
      marking = 0;
      for (int i = 0; i < 1024; i++) begin
        if (record[i].touch_end < mark_start_early + MARK_CYCLES) begin
          marked = record[i];
          marked.live = 0;
          marked.unknown = 0;
          change_record(i, marked, mark_start_early, cycle);
        end
      end
      if (first_pass_pending) begin
        first_pass_pending = 0;
        start_pass(mark_start_early + MARK_CYCLES, cycle + PASS_START_MAX);
      end
    endfunction

    function bit stale(record_t r, bit [14:0] now);
      bit [14:0] age;
      age = now - r.epoch;
      return age > age_limit;
    endfunction

    function bit restart_window_differs(bit [14:0] then_epoch, bit [14:0] now);
      if (restart_shift >= 15) begin
        return 0;
      end
      return (then_epoch >> restart_shift) != (now >> restart_shift);
    endfunction

    function record_t apply_probe(record_t r, bit [15:0] latency, bit [14:0] now);
      record_t result;
      bit [16:0] difference;
      bit signed [16:0] step;
      result = r;
      if (!r.live || restart_window_differs(r.epoch, now)) begin
        result.min = latency;
        result.max = latency;
        result.filter = latency;
      end else begin
        if (latency < r.min) result.min = latency;
        if (latency > r.max) result.max = latency;
        difference = {1'b0, latency} - {1'b0, r.filter};
        step = $signed(difference) >>> 3;
        result.filter = 16'(r.filter + 16'(step));
      end
      result.live = 1;
      result.epoch = now;
      return result;
    endfunction

    function void probe_report(int source, int path, bit [15:0] latency, bit latency_known);
      int index;
      record_t as_live;
      record_t as_dead;
      longint reach_first;
      longint reach_last;
      bit in_marking;
      bit maybe_marking;
      index = source * 64 + path;
      if (pass_on || build_lost) begin
        source_known[source] = 0;
      end

      // the queue ahead of this report bounds its wait
      while (report_cycle.size() > 0 && report_cycle[0] < cycle - PROBE_UPDATE_MAX) begin
        void'(report_cycle.pop_front());
      end
      reach_first = cycle + 1;
      reach_last = cycle + PROBE_UPDATE_ALONE + PROBE_QUEUE_STEP * report_cycle.size();
      report_cycle.push_back(cycle);

      // marking window
      in_marking = marking && reach_first >= mark_start_late && reach_last < mark_start_early + MARK_CYCLES;
      maybe_marking = marking && !in_marking && reach_first < mark_start_late + MARK_CYCLES + MARK_SLACK;
      if (in_marking) begin
        init_discards.count();
        set_status(STATUS_INIT_DISCARD);
        return;
      end
      if (maybe_marking) begin
        init_discards.maybe();
        maybe_status(STATUS_INIT_DISCARD);
        record[index].unknown = 1;
        record[index].touch_end = reach_last;
        return;
      end
      if (!latency_known) begin
        complain("a probe reached the table while chip time was unknown");
        record[index].unknown = 1;
        return;
      end

      // an epoch boundary inside the update window leaves the epoch open
      if (epoch_lost || cycle + epoch_remaining <= reach_last) begin
        record[index].unknown = 1;
        record[index].touch_end = reach_last;
        return;
      end

      // the builder may have written a stale record back before the update landed
      as_live = apply_probe(record[index], latency, epoch);
      if (record[index].live && stale(record[index], epoch) && (pass_on || build_lost)) begin
        as_dead = record[index];
        as_dead.live = 0;
        as_dead = apply_probe(as_dead, latency, epoch);
        if (as_dead.min != as_live.min || as_dead.max != as_live.max) begin
          as_live.unknown = 1;
        end
      end
      as_live.touch_end = reach_last;
      as_live.stale_since = -1;
      change_record(index, as_live, cycle + 1, reach_last);
    endfunction

    // every change of a record that can be seen passes here, with the cycles in which it can land
    function void change_record(int index, record_t next, longint first, longint last);
      record_before[index] = record[index];
      next.land_first = first;
      next.land_last = last;
      record[index] = next;
      if ((path_selected || path_select_pending) && index == path_index) begin
        track_selection();
      end
    endfunction

    function bit same_record(record_t a, record_t b);
      return a.unknown == b.unknown && a.live == b.live && a.min == b.min && a.max == b.max &&
             a.filter == b.filter && a.epoch == b.epoch;
    endfunction

    // changes made without change_record (records made unknown) are caught here
    function void track_selection();
      record_t now;
      if (!(path_selected || path_select_pending) || path_open) begin
        return;
      end
      now = record[path_index];
      if (path_version.size() > 0 && same_record(path_version[$].state, now)) begin
        return;
      end
      if (path_version.size() >= 16) begin
        path_open = 1;
        return;
      end
      path_version.push_back('{state: now, first: now.land_first, last: (now.land_last > cycle) ? now.land_last : cycle});
    endfunction

    // a write of PATH_SELECT reads the record at some cycle from here to the read that follows
    function void select_record(int index);
      record_t now;
      record_t previous;
      path_select_pending = 1;
      path_index = index;
      path_issue = cycle;
      path_open = 0;
      path_version.delete();
      now = record[index];
      previous = record_before[index];
      if (now.land_last >= cycle) begin
        if (previous.land_last >= cycle) begin
          path_open = 1;
        end
        path_version.push_back('{state: previous, first: previous.land_first, last: previous.land_last});
      end
      path_version.push_back('{state: now, first: now.land_first, last: now.land_last});
    endfunction

    // only the live flag of a record that is not live is defined
    function void record_fields(record_t r, bit [15:0] address, output bit [31:0] value, output bit [31:0] known);
      value = 0;
      known = 0;
      if (address == REG_PATH_LATENCY) begin
        if (r.live) begin
          value = {r.max, r.min};
          known = '1;
        end
      end else begin
        known[31] = 1;
        if (r.live) begin
          value = {1'b1, r.epoch, r.filter};
          known = '1;
        end
      end
    endfunction

    // returns 0 when the options run out
    function bit add_option(ref read_expect_t result, input record_t r, input bit [15:0] address);
      bit [31:0] value;
      bit [31:0] known;
      record_fields(r, address, value, known);
      for (int i = 0; i < result.count; i++) begin
        if (result.option_value[i] == value && result.option_known[i] == known) return 1;
      end
      if (result.count == 4) return 0;
      result.option_value[result.count] = value;
      result.option_known[result.count] = known;
      result.count++;
      return 1;
    endfunction

    // the record as it was at some cycle from the select to now, or zero while the table is marked
    function read_expect_t path_expect(bit [15:0] address);
      read_expect_t result;
      record_t aged;
      bit marked;
      result = '{default: 0};
      result.is_options = 1;
      if (path_select_pending || path_open) begin
        return result;
      end
      marked = path_issue <= mark_start_late + MARK_CYCLES + MARK_SLACK && cycle >= mark_start_early;
      if (!path_selected || (path_issue >= mark_start_late && cycle < mark_start_early + MARK_CYCLES)) begin
        result.count = 1;
        result.option_known[0] = '1;
        return result;
      end
      if (marked) begin
        result.count = 1;
        result.option_known[0] = '1;
      end
      track_selection();
      for (int k = 0; k < path_version.size(); k++) begin
        if (path_version[k].first > cycle) continue;
        if (k + 1 < path_version.size() && path_version[k + 1].last < path_issue) continue;
        if (path_version[k].state.unknown || !add_option(result, path_version[k].state, address)) begin
          result.count = 0;
          return result;
        end
      end

      // a running pass may write a stale record back in any of its cycles
      aged = record[path_index];
      if ((pass_on || build_lost) && aged.live && (stale(aged, epoch) || stale(aged, pass_epoch))) begin
        aged.live = 0;
        if (!add_option(result, aged, address)) result.count = 0;
      end
      return result;
    endfunction

    // builder

    // least min and greatest max of a source's live records, as a pass would find them now
    function bit source_range(int source, output bit [15:0] least, output bit [15:0] greatest);
      int index;
      least = 16'hFFFF;
      greatest = 0;
      for (int p = 0; p < 64; p++) begin
        index = source * 64 + p;
        if (record[index].unknown) return 0;
        if (!record[index].live || stale(record[index], epoch)) continue;
        if (record[index].min < least) least = record[index].min;
        if (record[index].max > greatest) greatest = record[index].max;
      end
      return 1;
    endfunction

    // the shadow flag is set at some cycle of the pass; a source range the pass will not change stays known
    function void start_pass(longint early, longint late);
      bit [15:0] least;
      bit [15:0] greatest;
      pass_on = 1;
      shadow_ready = 0;
      pass_start_early = early;
      pass_start_late = late;
      pass_epoch = epoch;
      flow.valid[~flow.active] = 0;
      valid_known[~flow.active] = 0;
      for (int src = 0; src < 16; src++) begin
        if (!source_range(src, least, greatest) || least != source_min[src] || greatest != source_max[src]) begin
          source_known[src] = 0;
        end
      end
    endfunction

    function void complete_pass();
      record_t aged;
      bit shadow;
      bit [15:0] dirty;
      bit [63:0] mask;
      bit [15:0] least;
      bit [15:0] greatest;
      int index;
      pass_on = 0;
      shadow = ~flow.active;
      dirty = 0;
      for (int s = 0; s < 16; s++) begin
        for (int p = 0; p < 64; p++) begin
          index = s * 64 + p;
          if (record[index].unknown) begin
            dirty[s] = 1;
          end else if (record[index].touch_end >= pass_start_early) begin
            dirty[s] = 1;
          end else if (record[index].live && stale(record[index], pass_epoch) != stale(record[index], epoch)) begin
            dirty[s] = 1;
            record[index].unknown = 1;
          end
        end
      end
      for (int s = 0; s < 16; s++) begin
        mask = 0;
        least = 16'hFFFF;
        greatest = 0;
        for (int p = 0; p < 64; p++) begin
          index = s * 64 + p;
          if (record[index].unknown || record[index].touch_end >= pass_start_early) begin
            continue;
          end
          if (!record[index].live) begin
            continue;
          end
          if (stale(record[index], epoch)) begin
            aged = record[index];
            aged.live = 0;
            change_record(index, aged, pass_start_early, cycle);
            continue;
          end
          if (record[index].min < least) least = record[index].min;
          if (record[index].max > greatest) greatest = record[index].max;
          if (int'(record[index].min) + d_max >= int'(fabric_latency) && int'(record[index].max) + d_min <= int'(fabric_latency)) begin
            mask[p] = 1;
          end
        end
        flow.mask[shadow][s] = mask;
        flow.mask_known[shadow][s] = !dirty[s];
        source_min[s] = least;
        source_max[s] = greatest;
        source_known[s] = !dirty[s];
      end
      flow.valid[shadow] = 1;
      valid_known[shadow] = active_known;
      shadow_ready = 1;
    endfunction

    // records left stale long enough while passes ran are written back
    function void age_lost_records();
      record_t aged;
      longint limit;
      limit = 2 * ((epoch_length == 0) ? 65536 : longint'(epoch_length)) + 2 * PASS_MAX;
      for (int i = 0; i < 1024; i++) begin
        if (!record[i].live || record[i].unknown) begin
          continue;
        end
        if (stale(record[i], epoch)) begin
          if (record[i].stale_since < 0) begin
            record[i].stale_since = cycle;
          end else if (cycle - record[i].stale_since > limit) begin
            aged = record[i];
            aged.live = 0;
            change_record(i, aged, record[i].stale_since, cycle);
          end
        end else if (record[i].stale_since >= 0) begin
          record[i].unknown = 1;
        end
      end
    endfunction

    // restart of the build by a write of FABRIC_LATENCY or CHIP_TIME
    function void restart_build(longint early, longint late);
      flow_state_t earlier;
      earlier = flow;
      flow.valid = 0;
      valid_known = '1;
      build_lost = epoch_lost;
      flow.lost = epoch_lost;
      shadow_ready = 0;
      history.push_front('{first: early, last: late, earlier: earlier});
      if (history.size() > 8) begin
        void'(history.pop_back());
      end
      start_pass(early, late + PASS_START_MAX);
      valid_known[flow.active] = active_known;
    endfunction

    // status

    function void set_status(int bit_index);
      status_value[bit_index] = 1;
      status_known[bit_index] = 1;
      status_event[bit_index] = cycle;
    endfunction

    function void maybe_status(int bit_index);
      if (!(status_known[bit_index] && status_value[bit_index])) begin
        status_known[bit_index] = 0;
      end
      status_event[bit_index] = cycle;
    endfunction

    function void irq_expect(output bit value, output bit known);
      bit [5:0] enabled_known;
      enabled_known = status_value & status_known & irq_enable;
      if (irq_write_pending) begin
        value = 0;
        known = 0;
      end else if (enabled_known != 0) begin
        value = 1;
        known = 1;
      end else if ((~status_known & irq_enable) != 0) begin
        value = 0;
        known = 0;
      end else begin
        value = 0;
        known = 1;
      end
    endfunction

    // links

    function void link_word(int index, bit [99:0] word);
      dsk_link_model target;
      bit [1:0] kind;
      bit [15:0] send;
      bit [15:0] release_time;
      int distance;
      target = link[index];
      if (in_reset) begin
        return;
      end
      if (target.pending) begin
        complain($sformatf("link %0d carried a word while its enable was being written", index));
        target.lost = 1;
        return;
      end
      if (!target.enabled) begin
        return;
      end
      kind = word[KIND_MSB:KIND_LSB];
      send = word[SEND_MSB:SEND_LSB];
      if (kind == KIND_DATA) begin
        if (!chip_time_known) begin
          complain($sformatf("link %0d carried a data word while chip time was unknown", index));
          target.lost = 1;
          return;
        end
        release_time = send + fabric_latency;
        distance = int'($signed(16'(release_time - chip_time)));
        if (distance >= d_min && distance <= d_max) begin
          if (target.line.exists(release_time)) begin
            target.drops.count();
            link_events[0] = 1;
            set_status(STATUS_DROP);
          end else begin
            target.line[release_time] = word;
          end
        end else begin
          target.late.count();
          link_events[1] = 1;
          set_status(STATUS_LATE);
        end
      end else if (kind == KIND_PROBE) begin
        if (target.probe_seen && cycle - target.last_probe < PROBE_INTERVAL) begin
          target.discards.count();
          link_events[2] = 1;
          set_status(STATUS_PROBE_DISCARD);
        end else begin
          if (cycle - target.last_forward <= 4) begin
            complain($sformatf("link %0d forwarded a probe while its buffer may be full", index));
          end
          target.probe_seen = 1;
          target.last_probe = cycle;
          target.last_forward = cycle;
          probe_report(int'(word[SOURCE_MSB:SOURCE_LSB]), int'(word[PATH_MSB:PATH_LSB]), chip_time - send, chip_time_known);
        end
      end
    endfunction

    // egress of this cycle; known is 0 where the model has lost track
    function void egress_expect(int index, output bit valid, output bit [99:0] word, output bit known);
      dsk_link_model target;
      bit [15:0] release_time;
      target = link[index];
      valid = 0;
      word = 0;
      known = 1;
      if (in_reset) begin
        return;
      end
      if (target.lost) begin
        known = 0;
        return;
      end
      if (!chip_time_known) begin
        known = (target.line.size() == 0);
        return;
      end
      release_time = chip_time - 16'(EGRESS_OFFSET);
      if (target.line.exists(release_time)) begin
        valid = 1;
        word = target.line[release_time];
        target.line.delete(release_time);
      end
    endfunction

    function bit lines_empty();
      for (int i = 0; i < LINKS; i++) begin
        if (link[i].line.size() != 0) return 0;
      end
      return 1;
    endfunction

    function int stored_words();
      int total;
      total = 0;
      for (int i = 0; i < LINKS; i++) begin
        total += link[i].line.size();
      end
      return total;
    endfunction

    // lookups

    function void lookup_request(bit [8:0] flow_number);
      if (in_reset) begin
        return;
      end
      lookups.push_back('{cycle: cycle, flow: flow_number});
    endfunction

    function bit [63:0] flow_value(flow_state_t state, int source, output bit known);
      known = 1;
      if (state.lost) begin
        known = 0;
        return 0;
      end
      if (!state.valid[state.active]) begin
        return 0;
      end
      known = state.mask_known[state.active][source];
      return state.mask[state.active][source];
    endfunction

    function void add_candidate(ref lookup_expect_t result, input bit [63:0] value, input bit known);
      if (!known) begin
        result.known = 0;
        return;
      end
      for (int i = 0; i < result.count; i++) begin
        if (result.candidate[i] == value) return;
      end
      if (result.count < 3) begin
        result.candidate[result.count] = value;
        result.count++;
      end
    endfunction

    // response of this cycle
    function lookup_expect_t lookup_expect();
      lookup_expect_t result;
      lookup_request_t request;
      flow_state_t state;
      bit known;
      bit [63:0] value;
      bit decided;
      int source;
      result.valid = 0;
      result.known = 1;
      result.count = 0;
      result.candidate[0] = 0;
      result.candidate[1] = 0;
      result.candidate[2] = 0;
      while (lookups.size() > 0 && lookups[0].cycle < cycle - LOOKUP_LATENCY) begin
        void'(lookups.pop_front());
      end
      if (in_reset || lookups.size() == 0 || lookups[0].cycle != cycle - LOOKUP_LATENCY) begin
        return result;
      end
      request = lookups.pop_front();
      result.valid = 1;
      source = int'(request.flow[8:5]);
      state = flow;
      decided = 0;
      foreach (history[i]) begin
        if (request.cycle > history[i].last) begin
          break;
        end
        if (request.cycle < history[i].first) begin
          state = history[i].earlier;
          continue;
        end
        value = flow_value(state, source, known);
        add_candidate(result, value, known);
        value = flow_value(history[i].earlier, source, known);
        add_candidate(result, value, known);
        decided = 1;
        break;
      end
      if (!decided) begin
        value = flow_value(state, source, known);
        add_candidate(result, value, known);
      end
      if (clear_pending && request.cycle >= clear_issue) begin
        add_candidate(result, 64'd0, 1'b1);
      end
      return result;
    endfunction

    // registers

    function bit [31:0] counter_value(dsk_counter c);
      return 32'(c.lo);
    endfunction

    function read_expect_t counter_expect(dsk_counter c);
      read_expect_t result;
      result = '{default: 0};
      result.is_range = 1;
      result.lo = c.lo;
      result.hi = c.hi;
      result.modulus = 0;
      return result;
    endfunction

    function read_expect_t read_expect(bit [15:0] address);
      read_expect_t result;
      int slice;
      int offset;
      int index;
      bit [1:0] kind;
      result = '{default: 0};
      result.known = '1;
      if (in_reset) begin
        result.known = 0;
        return result;
      end
      if (address >= REG_SLICE_BASE && address < REG_SLICE_BASE + 16'h0400) begin
        slice = int'((address - REG_SLICE_BASE) >> 8);
        offset = int'(address[7:0]);
        if (offset == 0) begin
          for (int j = 0; j < 4; j++) begin
            result.value[j] = link[slice * 4 + j].enabled;
            result.known[j] = !link[slice * 4 + j].pending;
          end
          return result;
        end
        if (offset >= 16'h10 && offset < 16'h20 && (offset & 3) != 3) begin
          index = slice * 4 + (offset - 16'h10) / 4;
          kind = 2'((offset - 16'h10) % 4);
          case (kind)
            2'd0: return counter_expect(link[index].drops);
            2'd1: return counter_expect(link[index].late);
            default: return counter_expect(link[index].discards);
          endcase
        end
        return result;
      end
      if (address >= REG_SOURCE_RANGE && address < REG_SOURCE_RANGE + 16) begin
        index = int'(address - REG_SOURCE_RANGE);
        result.value = {source_max[index], source_min[index]};
        if (!source_known[index]) result.known = 0;
        return result;
      end
      case (address)
        REG_FABRIC_LATENCY: result.value = 32'(fabric_latency);
        REG_CHIP_TIME: begin
          result.is_range = 1;
          result.lo = chip_time;
          result.hi = chip_time;
          result.modulus = 65536;
          if (!chip_time_known) begin
            result.is_range = 0;
            result.known = 0;
          end
        end
        REG_EPOCH_LENGTH: result.value = 32'(epoch_length);
        REG_AGE_LIMIT: result.value = 32'(age_limit);
        REG_RESTART_SHIFT: result.value = 32'(restart_shift);
        REG_DEPTH: result.value = {8'd0, 8'(d_max), 8'(d_min), 8'(depth)};
        REG_STATUS: begin
          result.value = 32'(status_value);
          result.known = {26'h3FFFFFF, status_known};
        end
        REG_IRQ_ENABLE: result.value = 32'(irq_enable);
        REG_BUILD_STATE: begin
          result.value[0] = flow.active;
          result.value[1] = flow.valid[0];
          result.value[2] = flow.valid[1];
          result.known[0] = active_known;
          result.known[1] = valid_known[0] && !build_lost;
          result.known[2] = valid_known[1] && !build_lost;
          if (build_lost) begin
            result.known[3] = 0;
          end else if (shadow_ready || first_pass_pending) begin
            result.value[3] = 0;
          end else if (pass_on && cycle >= pass_start_late && cycle < pass_start_early + PASS_MIN) begin
            result.value[3] = 1;
          end else begin
            result.known[3] = 0;
          end
          if (marking && cycle >= mark_start_late && cycle < mark_start_early + MARK_CYCLES) begin
            result.value[4] = 1;
          end else if (marking || cycle < mark_start_late + MARK_CYCLES + MARK_SLACK) begin
            result.known[4] = 0;
          end
        end
        REG_EPOCH: begin
          if (epoch_lost) begin
            result.known = 0;
            return result;
          end
          result.is_range = 1;
          result.lo = epoch;
          result.hi = epoch;
          result.modulus = 32768;
        end
        REG_INIT_DISCARDS: return counter_expect(init_discards);
        REG_PATH_SELECT: begin
          result.value = 32'(path_select);
          if (path_select_pending) result.known = 0;
        end
        REG_PATH_LATENCY, REG_PATH_STATE: return path_expect(address);
        default: ;
      endcase
      return result;
    endfunction

    // writes take effect somewhere between their issue and their response

    function void write_issue(bit [15:0] address, bit [31:0] data);
      int slice;
      int offset;
      int index;
      if (in_reset) begin
        return;
      end
      if (address >= REG_SLICE_BASE && address < REG_SLICE_BASE + 16'h0400) begin
        slice = int'((address - REG_SLICE_BASE) >> 8);
        offset = int'(address[7:0]);
        if (offset == 0) begin
          for (int j = 0; j < 4; j++) begin
            if (link[slice * 4 + j].enabled != data[j]) link[slice * 4 + j].pending = 1;
          end
        end else if (offset >= 16'h10 && offset < 16'h20 && (offset & 3) != 3) begin
          index = slice * 4 + (offset - 16'h10) / 4;
          case ((offset - 16'h10) % 4)
            0: link[index].drops.clear_issue();
            1: link[index].late.clear_issue();
            default: link[index].discards.clear_issue();
          endcase
        end
        return;
      end
      case (address)
        REG_FABRIC_LATENCY, REG_CHIP_TIME: begin
          if (!lines_empty()) begin
            complain("FABRIC_LATENCY or CHIP_TIME written while words were stored");
            for (int i = 0; i < LINKS; i++) begin
              if (link[i].line.size() != 0) link[i].lost = 1;
            end
          end
          for (int i = 0; i < LINKS; i++) begin
            if (link[i].enabled) complain("FABRIC_LATENCY or CHIP_TIME written while a link was enabled");
          end
          clear_pending = 1;
          clear_issue = cycle;
          if (address == REG_CHIP_TIME) begin
            chip_time_known = 0;
          end
        end
        REG_EPOCH_LENGTH: begin
          epoch_write_pending = !epoch_lost;
          epoch_write_issue = cycle;
        end
        REG_STATUS, REG_IRQ_ENABLE: irq_write_pending = 1;
        REG_INIT_DISCARDS: init_discards.clear_issue();
        REG_PATH_SELECT: select_record(int'(data[9:0]));
        default: ;
      endcase
    endfunction

    // issue is the cycle of write_issue
    function void write_done(bit [15:0] address, bit [31:0] data, longint issue);
      int slice;
      int offset;
      int index;
      if (in_reset) begin
        return;
      end
      if (address >= REG_SLICE_BASE && address < REG_SLICE_BASE + 16'h0400) begin
        slice = int'((address - REG_SLICE_BASE) >> 8);
        offset = int'(address[7:0]);
        if (offset == 0) begin
          for (int j = 0; j < 4; j++) begin
            index = slice * 4 + j;
            link[index].pending = 0;
            if (data[j] && !link[index].enabled) begin
              link[index].probe_seen = 0;
            end
            link[index].enabled = data[j];
          end
        end else if (offset >= 16'h10 && offset < 16'h20 && (offset & 3) != 3) begin
          index = slice * 4 + (offset - 16'h10) / 4;
          case ((offset - 16'h10) % 4)
            0: link[index].drops.clear_done();
            1: link[index].late.clear_done();
            default: link[index].discards.clear_done();
          endcase
        end
        return;
      end
      case (address)
        REG_FABRIC_LATENCY: begin
          fabric_latency = data[15:0];
          clear_pending = 0;
          restart_build(issue, cycle);
        end
        REG_CHIP_TIME: begin
          clear_pending = 0;
          for (int i = 0; i < 1024; i++) begin
            record[i].unknown = 1;
          end
          start_marking(issue, cycle);
          first_pass_pending = 0;
          restart_build(issue, cycle + MARK_CYCLES + MARK_SLACK);
        end
        REG_EPOCH_LENGTH: begin
          epoch_length = data[15:0];
          epoch_write_pending = 0;
        end
        REG_AGE_LIMIT: age_limit = data[14:0];
        REG_RESTART_SHIFT: restart_shift = data[3:0];
        REG_STATUS: begin
          irq_write_pending = 0;
          for (int i = 0; i < 6; i++) begin
            if (data[i]) begin
              if (status_event[i] >= issue) begin
                status_known[i] = 0;
              end else begin
                status_value[i] = 0;
                status_known[i] = 1;
              end
            end
          end
        end
        REG_IRQ_ENABLE: begin
          irq_enable = data[5:0];
          irq_write_pending = 0;
        end
        REG_INIT_DISCARDS: init_discards.clear_done();
        REG_PATH_SELECT: begin
          path_select = data[9:0];
          path_select_pending = 0;
          path_selected = 1;
        end
        default: ;
      endcase
    endfunction

    // a write that the node refused or that a reset ended
    function void write_dropped(bit [15:0] address);
      if (in_reset) begin
        return;
      end
      if (address >= REG_SLICE_BASE && address < REG_SLICE_BASE + 16'h0400) begin
        for (int i = 0; i < LINKS; i++) begin
          link[i].pending = 0;
        end
      end
      if (address == REG_EPOCH_LENGTH) epoch_write_pending = 0;
      if (address == REG_STATUS || address == REG_IRQ_ENABLE) irq_write_pending = 0;
      if (address == REG_FABRIC_LATENCY || address == REG_CHIP_TIME) clear_pending = 0;
      if (address == REG_PATH_SELECT) begin
        path_select_pending = 0;
        path_open = 1;
      end
    endfunction
  endclass

endpackage
