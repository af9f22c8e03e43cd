// ============================================================================
// clock_edges.sv : gated clock edges against the reference model
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Edge logs of the clock gates
// ============================================================================

package clock_edges_logs;

  class edge_log;
    string   path;
    bit      kept;
    realtime times [$];

    function new(string path);
      this.path = path;
    endfunction

    function void add(realtime at);
      if (kept)
        times.push_back(at);
    endfunction
  endclass

  // by the instance path of the probe in its clock gate
  edge_log logs [string];

endpackage

module clock_edges_probe (
  input logic gated_clk
);
  import clock_edges_logs::*;

  edge_log log;

  initial begin
    log = new($sformatf("%m"));
    logs[log.path] = log;
  end

  always @(posedge gated_clk)
    if (log != null)
      log.add($realtime);

endmodule

bind clock_gate clock_edges_probe u_clock_edges (.gated_clk (gated_clk));

// ============================================================================
// Edge counts of the lane, timebase, engine, track and sample FIFO clocks
// ============================================================================

module clock_edges;
  import brubru_model::*;
  import brubru_scoreboard::*;
  import clock_edges_logs::*;

  // The core reset leaves its synchronizer on the second edge after rst_n,
  // and the engine is busy from a dump's request to stage 9 of its grant.
  localparam int SYNC_STAGES   = 2;
  localparam int ENGINE_STAGES = 9;
  localparam int MIDDLE_STEP   = 16;
  localparam int COMBINATIONS  = 64;

  // A pop on edge k is seen at the lanes in cycle k + 4, after the FIFO's
  // valid flop, the detector's two and the broadcast's capture.
  localparam int STROBE_STAGES = 4;

  // The core clock hold of +edges_hold_core starts on this edge after the
  // first release, between the first two rises of meas_clk (edges 6 and
  // 14). The testbench checks meas_clk's period only from a rise more than
  // 100 ns after the release, so the stretched cycle is not judged.
  localparam int HOLD_AFTER    = 12;

  // ==========================================================================
  // Records of the run
  // ==========================================================================

  typedef struct {
    longint g;
    int     edge_index;
  } strobe_t;

  typedef struct {
    int      lane;
    lane_run run;
    int      frame_edge;
    realtime park_time;
    int      park_edge;
  } start_t;

  typedef struct {
    int lane;
    int request;
  } dump_request_t;

  typedef struct {
    int low;
    int high;
  } window_t;

  // core edges from a lane's start window to its park, or to the period's end
  typedef struct {
    window_t window;
    int      last;
    int      reach;
  } span_t;

  typedef enum byte {CAUSE_NONE, CAUSE_RESET, CAUSE_HELD, CAUSE_POP, CAUSE_WRITE, CAUSE_DROP} cause_t;

  class period_record;
    int         first_edge;
    int         last_edge;
    segment     segments [$];
    sched_event events [$];
    strobe_t    strobes [$];
    start_t     starts [$];
  endclass

  class clock_check;
    string   name;
    string   path;
    int      lane;
    edge_log log;
    int      known [$];
    window_t windows [$];
    window_t runs [$];
    window_t allowed [$];
    int      counted [$];
    string   problems [$];
    string   blocked;
    bit      uses_model;
    int      reset_count;
    int      model_count;
    int      other_count;
  endclass

  // core_clk rising edges, and whether the core reset passes each through a gate
  realtime      core_edges [$];
  bit           reset_edges [$];
  int           since_release [$];
  bit           stage1;
  bit           stage2;
  int           cycles;
  int           first_counted = -1;
  string        unsupported [$];

  period_record periods [$];
  period_record current;
  lane_run      seen_runs [MAX_CHANNELS];

  clock_check   lane_checks [$];
  clock_check   middle_check;
  clock_check   engine_check;
  clock_check   track_check;
  clock_check   read_check;
  clock_check   seen_check;
  bit           skip_accumulate;
  bit           skip_middle;
  bit           skip_track;
  bit           skip_read;
  bit           skip_seen;
  realtime      hold_length;
  realtime      hold_start = -1.0;
  bit           holding_core;

  // ==========================================================================
  // Probes
  // ==========================================================================

  function automatic clock_check probe(string name, string gate, int lane = -1, bit uses_model = 1);
    clock_check check = new();
    check.name       = name;
    check.path       = {"brubru_tb.dut.u_core.", gate};
    check.lane       = lane;
    check.uses_model = uses_model;
    if (logs.exists({check.path, ".u_clock_edges"})) begin
      check.log      = logs[{check.path, ".u_clock_edges"}];
      check.log.kept = 1;
    end else begin
      check.problems.push_back($sformatf("no clock gate at %s", check.path));
    end
    return check;
  endfunction

  // +edges_skip takes a comma-separated list of gate names
  initial begin
    automatic string skipped = "";
    automatic string name    = "";
    automatic int    lanes   = brubru_tb.dut.u_core.CHANNELS;
    void'($value$plusargs("edges_skip=%s", skipped));
    for (int n = 0; n <= skipped.len(); n++)
      if (n == skipped.len() || skipped[n] == ",") begin
        case (name)
          "accumulate": skip_accumulate = 1;
          "middle":     skip_middle     = 1;
          "track":      skip_track      = 1;
          "read":       skip_read       = 1;
          "seen":       skip_seen       = 1;
          "":           ;
          default:      unsupported.push_back($sformatf("+edges_skip names %s, which is no gate the bench counts", name));
        endcase
        name = "";
      end else begin
        name = {name, skipped.substr(n, n)};
      end
    #(0.5);
    if (!skip_accumulate)
      for (int lane = 0; lane < lanes; lane++)
        lane_checks.push_back(probe($sformatf("accumulate_clk[%0d]", lane),
                                    $sformatf("gen_lane[%0d].u_lane.u_accumulate_gate", lane), lane));
    if (!skip_middle)
      middle_check = probe("middle_clk", "u_timebase.u_middle_gate", -1, 0);
    engine_check = probe("engine_clk", "u_engine_gate");
    if (!skip_track)
      track_check = probe("track_clk", "u_track_gate");
    if (!skip_read)
      read_check = probe("read_clk", "u_smp_fifo.u_read_gate", -1, 0);
    if (!skip_seen)
      seen_check = probe("seen_clk", "u_smp_fifo.u_seen_gate", -1, 0);
  end

  // ==========================================================================
  // Core clock hold
  // ==========================================================================

  // With the core clock held the sample side fills the FIFO and then drops
  // samples, so the seen clock must follow the drop toggle once the clock
  // runs again.
  initial
    if ($value$plusargs("edges_hold_core=%f", hold_length) && hold_length > 0.0) begin
      wait (first_counted >= 0);
      @(posedge brubru_tb.rst_n);
      repeat (HOLD_AFTER) @(posedge brubru_tb.core_clk);
      holding_core              = 1;
      hold_start                = $realtime;
      brubru_tb.core_clock_held = 1;
      #(hold_length);
      brubru_tb.core_clock_held = 0;
      holding_core              = 0;
    end

  // ==========================================================================
  // Sample FIFO from the pins
  // ==========================================================================

  // B0's FIFO, whose registers take core_clk in every cycle, followed from
  // smp_clk, smp_rst_n, rst_n and core_clk. C0's read clock must tick at
  // each of its pops, in every cycle that its sample side is held, and in
  // the resets. The seen clock must tick wherever its synchronized write
  // pointer or drop toggle has moved since the edge before, and in the resets.

  // sample side
  bit       sample_release [2];
  bit       core_alive [2];
  bit [3:0] read_synced [2];
  bit [3:0] read_seen;
  bit [3:0] write_gray;
  bit       drop_toggle;
  bit       sample_side_reset;
  int       samples_dropped;

  // core side
  bit       sample_alive [2];
  bit [3:0] write_synced [2];
  bit       drop_synced [2];
  bit [3:0] write_seen;
  bit       drop_seen;
  bit       drop_last;
  bit [3:0] read_gray;
  bit       popped;

  // what each core_clk edge of the read and seen clocks stands for
  cause_t   read_causes [$];
  cause_t   seen_causes [$];

  // Edges of the two clocks, or a reset pin and an edge, at the same time
  // race in a zero-delay run, so the model cannot follow them.
  realtime  last_core_edge    = -1.0;
  realtime  last_sample_edge  = -1.0;
  realtime  last_reset_change = -1.0;
  string    fifo_unsupported [$];

  function automatic bit [3:0] gray_next(bit [3:0] gray);
    bit [3:0] binary;
    binary[3] = gray[3];
    for (int k = 2; k >= 0; k--)
      binary[k] = binary[k + 1] ^ gray[k];
    binary++;
    return binary ^ (binary >> 1);
  endfunction

  function automatic void same_time(string what, realtime other, string other_what);
    if (other >= 0.0 && $realtime - other < 0.0005 && fifo_unsupported.size() == 0)
      fifo_unsupported.push_back($sformatf("%s and %s at %0.3f ns", what, other_what, $realtime));
  endfunction

  function automatic void clear_sample_side(bit keep_release);
    if (!keep_release)
      sample_release = '{0, 0};
    core_alive  = '{0, 0};
    read_synced = '{0, 0};
    read_seen   = '0;
    write_gray  = '0;
    drop_toggle = 0;
  endfunction

  function automatic void clear_core_side();
    sample_alive = '{0, 0};
    write_synced = '{0, 0};
    drop_synced  = '{0, 0};
    write_seen   = '0;
    drop_seen    = 0;
    drop_last    = 0;
    read_gray    = '0;
    popped       = 0;
  endfunction

  // sample side on each smp_clk edge, from the core side's state before it
  always @(posedge brubru_tb.smp_clk) begin
    bit released;
    bit full;
    same_time("a smp_clk edge", last_core_edge, "a core_clk edge");
    same_time("a smp_clk edge", last_reset_change, "a reset pin change");
    last_sample_edge = $realtime;
    if (brubru_tb.smp_rst_n !== 1'b1) begin
      clear_sample_side(0);
    end else begin
      released          = sample_release[1];
      sample_release[1] = sample_release[0];
      sample_release[0] = 1;
      if (!released) begin
        clear_sample_side(1);
      end else begin
        full = write_gray == {~read_seen[3:2], read_seen[1:0]};
        if (!core_alive[1]) begin
          write_gray  = '0;
          drop_toggle = 0;
        end else if (!full) begin
          write_gray = gray_next(write_gray);
        end else begin
          drop_toggle = !drop_toggle;
          samples_dropped++;
        end
        read_seen      = read_synced[1];
        read_synced[1] = read_synced[0];
        read_synced[0] = read_gray;
        core_alive[1]  = core_alive[0];
        core_alive[0]  = brubru_tb.rst_n === 1'b1 && stage2;
      end
    end
  end

  always @(negedge brubru_tb.smp_rst_n) begin
    same_time("a smp_rst_n change", last_core_edge, "a core_clk edge");
    same_time("a smp_rst_n change", last_sample_edge, "a smp_clk edge");
    last_reset_change = $realtime;
    clear_sample_side(0);
    sample_side_reset = 1;
  end

  always @(posedge brubru_tb.smp_rst_n) begin
    same_time("a smp_rst_n change", last_core_edge, "a core_clk edge");
    same_time("a smp_rst_n change", last_sample_edge, "a smp_clk edge");
    last_reset_change = $realtime;
  end

  // core side on each core_clk edge, released unless the core reset is
  // asserted before it
  function automatic void follow_fifo(bit released);
    cause_t read_cause = CAUSE_RESET;
    cause_t seen_cause = CAUSE_RESET;
    bit     pop;
    same_time("a core_clk edge", last_sample_edge, "a smp_clk edge");
    same_time("a core_clk edge", last_reset_change, "a reset pin change");
    last_core_edge = $realtime;
    if (first_counted >= 0 && !sample_side_reset && fifo_unsupported.size() == 0)
      fifo_unsupported.push_back("smp_rst_n was not asserted before the count began");
    if (!released) begin
      clear_core_side();
    end else begin
      pop = sample_alive[1] && !popped && read_gray != write_seen;
      if (!sample_alive[1]) read_cause = CAUSE_HELD;
      else if (pop)         read_cause = CAUSE_POP;
      else                  read_cause = CAUSE_NONE;
      if (write_synced[1] != write_seen)
        seen_cause = CAUSE_WRITE;
      else if (drop_synced[1] != drop_seen || drop_seen != drop_last)
        seen_cause = CAUSE_DROP;
      else
        seen_cause = CAUSE_NONE;

      if (!sample_alive[1])
        read_gray = '0;
      else if (pop)
        read_gray = gray_next(read_gray);
      popped          = pop;
      drop_last       = drop_seen;
      drop_seen       = drop_synced[1];
      write_seen      = write_synced[1];
      sample_alive[1] = sample_alive[0];
      sample_alive[0] = sample_release[1];
      write_synced[1] = write_synced[0];
      write_synced[0] = write_gray;
      drop_synced[1]  = drop_synced[0];
      drop_synced[0]  = drop_toggle;
    end
    read_causes.push_back(read_cause);
    seen_causes.push_back(seen_cause);
  endfunction

  // ==========================================================================
  // Core clock edges and the bench's own reset synchronizer
  // ==========================================================================

  always @(posedge brubru_tb.core_clk) begin
    core_edges.push_back($realtime);
    follow_fifo(brubru_tb.rst_n === 1'b1 && stage2);
    if (brubru_tb.rst_n === 1'b1) begin
      cycles++;
      reset_edges.push_back(!stage2);
      stage2 = stage1;
      stage1 = 1;
    end else begin
      cycles = 0;
      reset_edges.push_back(1);
      stage1 = 0;
      stage2 = 0;
    end
    since_release.push_back(cycles);
  end

  // ==========================================================================
  // Reset periods
  // ==========================================================================

  function automatic void close_period(int last_edge);
    if (current == null)
      return;
    current.last_edge = last_edge;
    current.segments  = brubru_tb.sb.segments;
    current.events    = brubru_tb.sb.events;
    periods.push_back(current);
    current = null;
  endfunction

  always @(negedge brubru_tb.rst_n) begin
    same_time("a rst_n change", last_core_edge, "a core_clk edge");
    same_time("a rst_n change", last_sample_edge, "a smp_clk edge");
    last_reset_change = $realtime;
    clear_core_side();
    stage1 = 0;
    stage2 = 0;
    if (first_counted < 0)
      first_counted = core_edges.size();
    close_period(core_edges.size() - 1);
  end

  always @(posedge brubru_tb.rst_n) begin
    same_time("a rst_n change", last_core_edge, "a core_clk edge");
    same_time("a rst_n change", last_sample_edge, "a smp_clk edge");
    last_reset_change = $realtime;
    if (first_counted >= 0) begin
      current = new();
      current.first_edge = core_edges.size() + SYNC_STAGES;
    end
  end

  // ==========================================================================
  // Strobes at the lanes and lane starts, in the middle of each cycle
  // ==========================================================================

  function automatic int edge_after(realtime at);
    int low  = 0;
    int high = core_edges.size();
    while (low < high) begin
      int middle = (low + high) / 2;
      if (core_edges[middle] <= at) low = middle + 1;
      else                          high = middle;
    end
    return low;
  endfunction

  always @(negedge brubru_tb.core_clk) begin
    if (brubru_tb.test_mode !== 1'b0 || brubru_tb.bist_en !== 1'b0 || (brubru_tb.core_clock_held && !holding_core))
      if (unsupported.size() == 0)
        unsupported.push_back($sformatf("test mode, a memory test or a held core clock at %0.3f ns", $realtime));
    if (current != null && brubru_tb.dut.u_core.sample.valid === 1'b1) begin
      strobe_t strobe;
      strobe.g          = longint'(brubru_tb.dut.u_core.sample_index);
      strobe.edge_index = core_edges.size() + 1;
      current.strobes.push_back(strobe);
    end
    if (brubru_tb.sb != null)
      for (int lane = 0; lane < MAX_CHANNELS; lane++)
        if (brubru_tb.sb.runs[lane] != seen_runs[lane]) begin
          seen_runs[lane] = brubru_tb.sb.runs[lane];
          if (seen_runs[lane] != null) begin
            start_t start;
            start.lane       = lane;
            start.run        = seen_runs[lane];
            start.frame_edge = edge_after(brubru_tb.ring_frame_time);
            start.park_edge  = -1;
            if (current == null)
              unsupported.push_back($sformatf("lane %0d started outside a reset period", lane));
            else
              current.starts.push_back(start);
          end
        end

    // the scoreboard learns of a park once its command is framed
    if (current != null)
      foreach (current.starts[s])
        if (current.starts[s].park_edge < 0 && current.starts[s].run.park_high != 64'h7FFF_FFFF_FFFF_FFFF) begin
          current.starts[s].park_time = brubru_tb.ring_frame_time;
          current.starts[s].park_edge = edge_after(brubru_tb.ring_frame_time);
        end
  end

  // ==========================================================================
  // Records at the pins
  // ==========================================================================

  // A record is on its way from the edge that takes its epoch's last strobe
  // to the edge that takes its last byte, and meas_valid is high in the
  // cycle before each edge of its bytes. The track clock must run over both.
  window_t record_spans [$];
  int      output_edges [$];
  int      records_seen;
  string   record_problems [$];
  int      record_edges [$];

  always @(negedge brubru_tb.core_clk) begin
    if (current != null && brubru_tb.meas_valid === 1'b1)
      output_edges.push_back(core_edges.size());
    if (brubru_tb.records_received != records_seen) begin
      record_t record;
      records_seen = brubru_tb.records_received;
      if (current != null && record_unpack(brubru_tb.record_bits, record)) begin
        int found;
        found = -1;
        for (int n = current.strobes.size() - 1; n >= 0 && found < 0; n--)
          if ((current.strobes[n].g & 64'hFF_FFFF) == longint'(record.sample_stamp & 32'hFF_FFFF))
            found = n;
        if (found >= 0)
          record_spans.push_back('{current.strobes[found].edge_index, core_edges.size() - 1});
        else if (record_problems.size() == 0)
          record_problems.push_back($sformatf("the record of lane %0d at %0.3f ns names strobe %0d, which no lane saw",
                                              record.lane, $realtime, record.sample_stamp));
      end
    end
  end

  // ==========================================================================
  // Model of each period: integrated samples, epoch ends and dumps
  // ==========================================================================

  // The last edge on which a park can still find its lane running: the
  // command has acted by the time its response is due.
  function automatic int park_reach(start_t start);
    if (start.park_edge < 0)
      return -1;
    return edge_after(start.park_time + RESPONSE_CYCLES * brubru_tb.RING_PERIOD);
  endfunction

  // Unknowns that the records left open and that reach a strobe the lanes saw
  function automatic void open_unknowns(period_record p, longint last_g, ref unknown open [$]);
    foreach (p.segments[s]) begin
      if (p.segments[s].g_first.low() > last_g)
        continue;
      if (!p.segments[s].g_first.resolved()) open.push_back(p.segments[s].g_first);
      if (!p.segments[s].d_first.resolved()) open.push_back(p.segments[s].d_first);
    end
    foreach (p.events[e])
      if (!p.events[e].at.resolved() && p.events[e].at.low() <= last_g)
        open.push_back(p.events[e].at);
    foreach (p.starts[s])
      foreach (p.starts[s].run.length_changes[c])
        if (!p.starts[s].run.length_changes[c].at.resolved() && p.starts[s].run.length_changes[c].at.low() <= last_g)
          open.push_back(p.starts[s].run.length_changes[c].at);
  endfunction

  // Edges of each lane and the dumps of the period under the current values
  // of the unknowns. A strobe seen at the lanes in cycle k is integrated or
  // ends the epoch on edge k + 2, where its dump is also requested. Returns
  // the reason the period cannot be counted, or an empty string.
  function automatic string model_period(period_record p, scoreboard view, ref int lane_edges [MAX_CHANNELS][$],
                                         ref int lane_allowed [MAX_CHANNELS][$], ref dump_request_t dumps [$],
                                         ref window_t start_windows [MAX_CHANNELS][$], ref int started [$],
                                         ref span_t spans [$]);
    bit     flag_at [longint];
    longint first_g;
    longint last_g;
    if (p.strobes.size() == 0 || p.starts.size() == 0)
      return "";
    view.segments = p.segments;
    view.events   = p.events;
    view.prepare_events();

    // detector flag of every strobe the lanes saw, from the driven samples
    first_g = p.strobes[0].g;
    last_g  = p.strobes[p.strobes.size() - 1].g;
    begin
      int powers [$];
      int power_sum = 0;
      for (longint g = first_g - 15; g <= last_g; g++) begin
        int i;
        int q;
        if (!view.sample_at(g, i, q))
          return $sformatf("the sample of strobe %0d is not known", g);
        powers.push_back(sample_power(i, q));
        power_sum += sample_power(i, q);
        if (powers.size() > 16)
          power_sum -= powers.pop_front();
        if (g >= first_g)
          flag_at[g] = power_sum > int'(view.detect_threshold_at(g));
      end
    end

    foreach (p.starts[s]) begin
      start_t    start = p.starts[s];
      lane_run   run   = start.run;
      lane_model lane  = new();
      longint    g0;
      int        from = -1;
      int        reach = park_reach(start);
      int        unsure [$];
      longint    ends [$];
      if (run.mode != MODE_EXACT)
        return $sformatf("lane %0d does not run exact records, so the model does not follow it", start.lane);
      if (run.stamps.size() == 0)
        return $sformatf("lane %0d gave no record, so its first strobe is not known", start.lane);
      if (run.length_changes.size() != 0 && run.length_changes[0].at.low() <= run.stamps[0])
        return $sformatf("lane %0d changed its epoch length before its first record", start.lane);
      g0 = run.stamps[0] - run.epoch_length + 1;
      foreach (p.strobes[n])
        if (from < 0 && p.strobes[n].g >= g0)
          from = n;
      if (from < 0 || p.strobes[from].g != g0)
        return $sformatf("strobe %0d, the first of lane %0d, did not reach the lanes", g0, start.lane);
      if (p.strobes[from].edge_index - 2 <= start.frame_edge)
        return $sformatf("lane %0d took strobe %0d before its start was framed", start.lane, g0);
      if (start.park_edge >= 0 && p.strobes[from].edge_index > start.park_edge)
        return $sformatf("lane %0d was parked before its first strobe", start.lane);
      start_windows[start.lane].push_back('{start.frame_edge, p.strobes[from].edge_index - 2});
      started.push_back(start.frame_edge);
      spans.push_back('{'{start.frame_edge, p.strobes[from].edge_index - 2},
                        start.park_edge >= 0 ? start.park_edge : p.last_edge, reach});
      lane.start(run.carrier, run.code, run.code_init);

      // A parked lane surely takes the strobes up to its park's frame edge,
      // and none after the park's response is due. A strobe between them is
      // taken only if a later epoch end of the lane gave a record.
      for (int n = from; n < p.strobes.size(); n++) begin
        strobe_t strobe = p.strobes[n];
        bit      sure   = start.park_edge < 0 || strobe.edge_index <= start.park_edge;
        int      i;
        int      q;
        bit      integrate;
        bit      ended;
        if (!sure && strobe.edge_index > reach)
          break;
        if (strobe.g != g0 + (n - from)) begin
          if (!sure)
            break;
          return $sformatf("strobe %0d did not reach lane %0d", g0 + (n - from), start.lane);
        end
        void'(view.sample_at(strobe.g, i, q));
        integrate = integrates(view.window_at(strobe.g, lane.pseudolite), flag_at[strobe.g], lane.near);
        ended     = lane.take(i, q, integrate, run.length_at(strobe.g));
        if (ended && !sure && !(strobe.g inside {run.stamps}))
          break;
        if (integrate || ended)
          unsure.push_back(strobe.edge_index);
        if (sure || ended) begin
          foreach (unsure[u])
            lane_edges[start.lane].push_back(unsure[u]);
          unsure.delete();
        end
        if (ended) begin
          ends.push_back(strobe.g);
          dumps.push_back('{start.lane, strobe.edge_index});
          lane.clear_epoch();
        end
      end
      foreach (unsure[u])
        lane_allowed[start.lane].push_back(unsure[u]);

      foreach (run.stamps[r])
        if (!(run.stamps[r] inside {ends}))
          return $sformatf("lane %0d record at strobe %0d is no epoch end of the model", start.lane, run.stamps[r]);
    end
    return "";
  endfunction

  // Engine busy cycles: one grant a cycle, round robin, each dump busy from
  // its request to stage 9 of its grant. An epoch end while the lane's dump
  // is still waiting is an overrun and requests nothing.
  function automatic void engine_busy(dump_request_t dumps [$], int last_edge, ref int busy_edges [$]);
    int     pending [$];
    int     chosen_at [int];
    int     last_choice = -1000;
    int     last_lane = -1;
    int     next = 0;
    dump_request_t sorted [$] = dumps;
    if (sorted.size() == 0)
      return;
    sorted.sort() with (item.request);
    for (int cycle = sorted[0].request; next < sorted.size() || pending.size() != 0 ||
         cycle <= last_choice + ENGINE_STAGES; cycle++) begin
      while (next < sorted.size() && sorted[next].request == cycle) begin
        int lane = sorted[next].lane;
        if (!(lane inside {pending}) && !(chosen_at.exists(lane) && chosen_at[lane] >= cycle - 1))
          pending.push_back(lane);
        next++;
      end
      if (pending.size() != 0 || cycle <= last_choice + ENGINE_STAGES)
        if (cycle + 1 <= last_edge)
          busy_edges.push_back(cycle + 1);
      if (pending.size() != 0) begin
        int pick = -1;
        foreach (pending[n])
          if (pending[n] > last_lane && (pick < 0 || pending[n] < pending[pick]))
            pick = n;
        if (pick < 0)
          foreach (pending[n])
            if (pick < 0 || pending[n] < pending[pick])
              pick = n;
        last_lane            = pending[pick];
        chosen_at[last_lane] = cycle;
        last_choice          = cycle;
        pending.delete(pick);
      end
    end
  endfunction

  // ==========================================================================
  // Comparison
  // ==========================================================================

  function automatic bit same_edges(int a [MAX_CHANNELS][$], int b [MAX_CHANNELS][$]);
    foreach (a[lane])
      if (a[lane] != b[lane])
        return 0;
    return 1;
  endfunction

  function automatic void count_edges(clock_check check, int last_counted);
    if (check.log == null)
      return;
    foreach (check.log.times[n]) begin
      int index = edge_after(check.log.times[n] - 0.001);
      if (index >= core_edges.size() || core_edges[index] > check.log.times[n] + 0.001) begin
        check.problems.push_back($sformatf("edge at %0.3f ns is on no core_clk edge", check.log.times[n]));
        return;
      end
      if (index >= first_counted && index <= last_counted)
        check.counted.push_back(index);
    end
  endfunction

  // Every known edge must be counted, each start window must hold exactly
  // one more, and each run window an unbroken run of edges to its end.
  // Edges in an allowed window may be counted or not.
  function automatic void compare(clock_check check, int last_counted, output int expected, output int counted,
                                  output int most);
    int known [int];
    int extra [$];
    foreach (check.known[n])
      if (check.known[n] >= first_counted && check.known[n] <= last_counted)
        known[check.known[n]] = 1;
    expected = known.num() + check.windows.size() + check.runs.size();
    most     = expected;
    foreach (check.runs[w])
      most += check.runs[w].high - check.runs[w].low;
    foreach (check.allowed[w])
      if (check.allowed[w].high >= check.allowed[w].low)
        most += check.allowed[w].high - check.allowed[w].low + 1;
    counted  = check.counted.size();
    foreach (check.counted[n])
      if (known.exists(check.counted[n])) known.delete(check.counted[n]);
      else                                 extra.push_back(check.counted[n]);
    if (known.num() != 0) begin
      int first;
      void'(known.first(first));
      check.problems.push_back($sformatf("%0d expected edges missing, the first at %0.3f ns", known.num(),
                                         core_edges[first]));
    end
    foreach (check.windows[w]) begin
      int inside_window [$] = extra.find_index() with (item >= check.windows[w].low && item <= check.windows[w].high);
      if (inside_window.size() != 1)
        check.problems.push_back($sformatf("%0d edges for the start between %0.3f and %0.3f ns, expected 1",
                                           inside_window.size(), core_edges[check.windows[w].low],
                                           core_edges[check.windows[w].high]));
      for (int n = inside_window.size() - 1; n >= 0; n--)
        extra.delete(inside_window[n]);
    end
    // a run window is judged on every counted edge, since a record on its
    // way out may already require some of them
    foreach (check.runs[w]) begin
      int inside_run [$] = check.counted.find() with (item >= check.runs[w].low && item <= check.runs[w].high);
      int size           = inside_run.size();
      if (size == 0 || inside_run[size - 1] != check.runs[w].high || inside_run[size - 1] - inside_run[0] + 1 != size)
        check.problems.push_back($sformatf("%0d edges for the start between %0.3f and %0.3f ns, expected every edge from one on",
                                           size, core_edges[check.runs[w].low], core_edges[check.runs[w].high]));
      extra = extra.find() with (item < check.runs[w].low || item > check.runs[w].high);
    end
    foreach (check.allowed[w])
      extra = extra.find() with (item < check.allowed[w].low || item > check.allowed[w].high);
    if (extra.size() != 0)
      check.problems.push_back($sformatf("%0d edges that the model does not give, the first at %0.3f ns", extra.size(),
                                         core_edges[extra[0]]));
  endfunction

  // ==========================================================================
  // Expected edges of a period
  // ==========================================================================

  // Every value of the unknowns that the records left open must give the
  // same edges, or the period cannot be counted.
  function automatic string add_period(period_record p, scoreboard view);
    unknown        open [$];
    longint        combinations = 1;
    longint        last_g;
    int            chosen_edges [MAX_CHANNELS][$];
    int            chosen_allowed [MAX_CHANNELS][$];
    int            chosen_busy [$];
    window_t       chosen_windows [MAX_CHANNELS][$];
    int            chosen_started [$];
    span_t         chosen_spans [$];
    string         problem = "";
    if (track_check != null && p.starts.size() != 0 && p.strobes.size() == 0 && track_check.blocked == "")
      track_check.blocked = $sformatf("a lane started in the period from %0.3f ns, which brought no strobe",
                                      core_edges[p.first_edge]);
    if (p.starts.size() == 0 || p.strobes.size() == 0)
      return "";
    last_g = p.strobes[p.strobes.size() - 1].g;
    open_unknowns(p, last_g, open);
    foreach (open[u])
      combinations *= open[u].values.size();
    if (combinations > COMBINATIONS)
      return $sformatf("%0d alignments left open in the period from %0.3f ns", combinations, core_edges[p.first_edge]);

    for (longint combination = 0; combination < combinations && problem == ""; combination++) begin
      int            lane_edges [MAX_CHANNELS][$];
      int            lane_allowed [MAX_CHANNELS][$];
      dump_request_t dumps [$];
      window_t       start_windows [MAX_CHANNELS][$];
      int            started [$];
      span_t         spans [$];
      int            busy [$];
      longint        rest = combination;
      foreach (open[u]) begin
        open[u].value = open[u].values[rest % open[u].values.size()];
        rest /= open[u].values.size();
      end
      problem = model_period(p, view, lane_edges, lane_allowed, dumps, start_windows, started, spans);
      if (problem != "")
        break;
      engine_busy(dumps, p.last_edge, busy);
      if (combination == 0) begin
        chosen_edges   = lane_edges;
        chosen_allowed = lane_allowed;
        chosen_busy    = busy;
        chosen_windows = start_windows;
        chosen_started = started;
        chosen_spans   = spans;
      end else if (!same_edges(lane_edges, chosen_edges) || !same_edges(lane_allowed, chosen_allowed) ||
                   busy != chosen_busy) begin
        problem = $sformatf("the %0d alignments left open in the period from %0.3f ns give different edges",
                            combinations, core_edges[p.first_edge]);
      end
    end
    foreach (open[u])
      open[u].value = open[u].values[0];
    if (problem != "")
      return problem;

    foreach (lane_checks[l]) begin
      int lane = lane_checks[l].lane;
      for (int n = 0; n < chosen_edges[lane].size(); n++)
        if (chosen_edges[lane][n] <= p.last_edge) begin
          lane_checks[l].known.push_back(chosen_edges[lane][n]);
          lane_checks[l].model_count++;
        end
      for (int w = 0; w < chosen_windows[lane].size(); w++)
        lane_checks[l].windows.push_back('{chosen_windows[lane][w].low + 1, chosen_windows[lane][w].high});
      for (int n = 0; n < chosen_allowed[lane].size(); n++)
        lane_checks[l].allowed.push_back('{chosen_allowed[lane][n], chosen_allowed[lane][n]});
    end

    // Track clock: every edge from a start to the last park of the lanes
    // started with it, or to the period's end. The start lands on an edge
    // that is only known to lie in its window, and the clock may run on
    // until the park's response is due.
    if (track_check != null) begin
      int s = 0;
      chosen_spans.sort() with (item.window.low);
      if (chosen_spans.size() == 0 && track_check.blocked == "")
        track_check.blocked = $sformatf("no start window in the period from %0.3f ns", core_edges[p.first_edge]);
      while (s < chosen_spans.size()) begin
        span_t stretch = chosen_spans[s];
        for (s = s + 1; s < chosen_spans.size() && chosen_spans[s].window.low <= stretch.last; s++) begin
          if (chosen_spans[s].window.low == stretch.window.low && chosen_spans[s].window.high < stretch.window.high)
            stretch.window = chosen_spans[s].window;
          if (chosen_spans[s].last > stretch.last || chosen_spans[s].reach < 0) begin
            stretch.last  = chosen_spans[s].last;
            stretch.reach = chosen_spans[s].reach < 0 || stretch.reach < 0 ? -1 :
                            (chosen_spans[s].reach > stretch.reach ? chosen_spans[s].reach : stretch.reach);
          end
        end
        if (s < chosen_spans.size() && stretch.reach >= 0 && chosen_spans[s].window.low <= stretch.reach + 1 &&
            track_check.blocked == "")
          track_check.blocked = $sformatf("a lane started at %0.3f ns, before the park ahead of it is known to have acted",
                                          core_edges[chosen_spans[s].window.low]);
        track_check.runs.push_back('{stretch.window.low + 1, stretch.window.high});
        for (int index = stretch.window.high + 1; index <= stretch.last && index <= p.last_edge; index++) begin
          track_check.known.push_back(index);
          track_check.model_count++;
        end
        if (stretch.reach >= 0)
          track_check.allowed.push_back('{stretch.last + 1, stretch.reach + 1 < p.last_edge ? stretch.reach + 1 : p.last_edge});
      end
    end

    // one engine edge a start command, after the start cycle
    foreach (chosen_busy[n]) begin
      engine_check.known.push_back(chosen_busy[n]);
      engine_check.model_count++;
    end
    chosen_started.sort();
    foreach (chosen_started[s])
      if (s == 0 || chosen_started[s] != chosen_started[s - 1]) begin
        window_t window = '{chosen_started[s] + 2, p.last_edge};
        int      met [$];
        for (int lane = 0; lane < MAX_CHANNELS; lane++)
          for (int w = 0; w < chosen_windows[lane].size(); w++)
            if (chosen_windows[lane][w].low == chosen_started[s] && chosen_windows[lane][w].high + 1 < window.high)
              window.high = chosen_windows[lane][w].high + 1;
        met = chosen_busy.find_first_index() with (item >= window.low && item <= window.high);
        if (met.size() != 0)
          problem = $sformatf("the start framed at %0.3f ns meets a dump, so the engine's start edge is not known",
                              core_edges[chosen_started[s]]);
        engine_check.windows.push_back(window);
      end
    return problem;
  endfunction

  // ==========================================================================
  // Expected edges of the sample FIFO's clocks
  // ==========================================================================

  function automatic void add_fifo_edges(clock_check check, cause_t causes [$], int last_counted);
    if (check == null)
      return;
    if (fifo_unsupported.size() != 0)
      check.blocked = fifo_unsupported[0];
    for (int index = first_counted; index >= 0 && index <= last_counted; index++)
      if (causes[index] != CAUSE_NONE) begin
        check.known.push_back(index);
        case (causes[index])
          CAUSE_RESET:             check.reset_count++;
          CAUSE_POP, CAUSE_WRITE:  check.model_count++;
          default:                 check.other_count++;
        endcase
      end
  endfunction

  // Every strobe at the lanes must follow a pop of the model, and the
  // broadcast's count between two strobes must equal the pops between them.
  function automatic void match_strobes();
    foreach (periods[p]) begin
      int last_pop = -1;
      foreach (periods[p].strobes[n]) begin
        strobe_t strobe = periods[p].strobes[n];
        int      pop    = strobe.edge_index - 2 - STROBE_STAGES;
        if (pop < 0 || pop >= read_causes.size() || read_causes[pop] != CAUSE_POP) begin
          read_check.problems.push_back($sformatf("strobe %0d reached the lanes with no pop of the model on the edge at %0.3f ns",
                                                 strobe.g, pop >= 0 && pop < core_edges.size() ? core_edges[pop] : -1.0));
          return;
        end
        if (last_pop >= 0) begin
          int pops = 0;
          for (int index = last_pop + 1; index <= pop; index++)
            pops += read_causes[index] == CAUSE_POP;
          if (pops != strobe.g - periods[p].strobes[n - 1].g) begin
            read_check.problems.push_back($sformatf("%0d pops of the model up to strobe %0d at %0.3f ns, where the broadcast counted %0d",
                                                   pops, strobe.g, core_edges[pop], strobe.g - periods[p].strobes[n - 1].g));
            return;
          end
        end
        last_pop = pop;
      end
    end
  endfunction

  // Edges that the model gives a lane or the engine must also be edges of
  // the track clock, which their gates sit behind.
  function automatic void cover_lanes(int last_counted);
    int allowed [int];
    clock_check inner [$];
    foreach (track_check.known[n])
      allowed[track_check.known[n]] = 1;
    foreach (track_check.runs[w])
      for (int index = track_check.runs[w].low; index <= track_check.runs[w].high; index++)
        allowed[index] = 1;
    foreach (track_check.allowed[w])
      for (int index = track_check.allowed[w].low; index <= track_check.allowed[w].high; index++)
        allowed[index] = 1;
    foreach (lane_checks[l])
      inner.push_back(lane_checks[l]);
    inner.push_back(engine_check);
    foreach (inner[c]) begin
      int missing [$];
      foreach (inner[c].known[n])
        if (inner[c].known[n] >= first_counted && inner[c].known[n] <= last_counted && !allowed.exists(inner[c].known[n]))
          missing.push_back(inner[c].known[n]);
      foreach (inner[c].windows[w])
        if (!allowed.exists(inner[c].windows[w].low) || !allowed.exists(inner[c].windows[w].high))
          missing.push_back(inner[c].windows[w].low);
      foreach (inner[c].allowed[w])
        if (inner[c].allowed[w].low <= last_counted && !allowed.exists(inner[c].allowed[w].low))
          missing.push_back(inner[c].allowed[w].low);
      if (missing.size() != 0 && track_check.blocked == "")
        track_check.blocked = $sformatf("the model gives %s %0d edges outside the track clock's, the first at %0.3f ns",
                                        inner[c].name, missing.size(), core_edges[missing[0]]);
    end
  endfunction

  // Edges that the records at the pins require of the track clock, beyond
  // those of the lanes' runs
  function automatic void add_record_edges(int last_counted);
    int known [int];
    int wanted [int];
    foreach (track_check.known[n])
      known[track_check.known[n]] = 1;
    foreach (record_spans[r])
      for (int index = record_spans[r].low; index <= record_spans[r].high; index++)
        wanted[index] = 1;
    foreach (output_edges[n])
      wanted[output_edges[n]] = 1;
    foreach (wanted[index])
      if (index >= first_counted && index <= last_counted) begin
        record_edges.push_back(index);
        track_check.known.push_back(index);
        if (!known.exists(index))
          track_check.other_count++;
      end
    if (record_problems.size() != 0)
      track_check.problems.push_back(record_problems[0]);
  endfunction

  // The records' edges are judged once more on their own, since they come
  // from the pins alone and so stand where the model cannot follow a lane.
  function automatic int missed_record_edges(ref int first_missed);
    int counted [int];
    int missed = 0;
    foreach (track_check.counted[n])
      counted[track_check.counted[n]] = 1;
    foreach (record_edges[n])
      if (!counted.exists(record_edges[n])) begin
        if (missed == 0)
          first_missed = record_edges[n];
        missed++;
      end
    return missed;
  endfunction

  function automatic string expected_text(clock_check check, int expected, int most);
    string range = expected == most ? $sformatf("%0d", expected) : $sformatf("%0d to %0d", expected, most);
    if (check == middle_check)
      return $sformatf("%s edges expected (%0d in resets, %0d one in sixteen cycles, 0 starts)", range,
                       check.reset_count, check.model_count);
    if (check == read_check)
      return $sformatf("%s edges expected (%0d in resets, %0d with the sample side held, %0d one a pop)", range,
                       check.reset_count, check.other_count, check.model_count);
    if (check == seen_check)
      return $sformatf("%s edges expected (%0d in resets, %0d one a pointer move, %0d from drops)", range,
                       check.reset_count, check.model_count, check.other_count);
    if (check == track_check)
      return $sformatf("%s edges expected (%0d in resets, %0d while lanes run, %0d more while records leave, %0d starts, %0d parks)",
                       range, check.reset_count, check.model_count, check.other_count, check.runs.size(),
                       check.allowed.size());
    return $sformatf("%s edges expected (%0d in resets, %0d from the model, %0d starts)", range,
                     check.reset_count, check.model_count, check.windows.size());
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  final begin
    int          last_counted;
    int          failures;
    scoreboard   view;
    clock_check  checks [$];
    clock_check  idle_checks [$];
    string       model_problem;

    // the last edge is left out, since $finish may come before its gates
    last_counted  = core_edges.size() - 2;
    failures      = 0;
    view          = new();
    model_problem = "";
    close_period(last_counted);
    view.driven = brubru_tb.sb.driven;
    if (first_counted < 0)
      unsupported.push_back("rst_n was never asserted");

    // reset edges of the core clocks
    foreach (lane_checks[l])
      checks.push_back(lane_checks[l]);
    if (middle_check != null)
      checks.push_back(middle_check);
    checks.push_back(engine_check);
    if (track_check != null)
      checks.push_back(track_check);
    for (int index = first_counted; index >= 0 && index <= last_counted; index++)
      if (reset_edges[index])
        foreach (checks[c]) begin
          checks[c].known.push_back(index);
          checks[c].reset_count++;
        end

    // middle_clk: one edge in sixteen from the 18th after the release
    if (middle_check != null)
      for (int index = first_counted; index >= 0 && index <= last_counted; index++)
        if (!reset_edges[index] && since_release[index] >= SYNC_STAGES + MIDDLE_STEP &&
            (since_release[index] - SYNC_STAGES) % MIDDLE_STEP == 0) begin
          middle_check.known.push_back(index);
          middle_check.model_count++;
        end

    // lanes, engine and track clock, period by period
    foreach (periods[p]) begin
      string problem;
      problem = add_period(periods[p], view);
      if (problem != "" && model_problem == "")
        model_problem = problem;
    end
    if (track_check != null)
      add_record_edges(last_counted);
    if (track_check != null && model_problem == "")
      cover_lanes(last_counted);

    // read and seen clocks from the FIFO model
    add_fifo_edges(read_check, read_causes, last_counted);
    add_fifo_edges(seen_check, seen_causes, last_counted);
    if (read_check != null)
      match_strobes();
    if (read_check != null)
      checks.push_back(read_check);
    if (seen_check != null)
      checks.push_back(seen_check);

    // counts and verdict
    if (skip_accumulate)
      $display("EDGES SKIP: accumulate_clk of every lane, as +edges_skip asks");
    if (skip_middle)
      $display("EDGES SKIP: middle_clk, as +edges_skip asks");
    if (skip_track)
      $display("EDGES SKIP: track_clk, as +edges_skip asks");
    if (skip_read)
      $display("EDGES SKIP: read_clk, as +edges_skip asks");
    if (skip_seen)
      $display("EDGES SKIP: seen_clk, as +edges_skip asks");

    foreach (checks[c]) begin
      int    expected;
      int    most;
      int    counted;
      string reason;
      if (checks[c].log == null) begin
        failures++;
        $display("EDGES FAIL: %s %s", checks[c].name, checks[c].problems[0]);
        continue;
      end
      count_edges(checks[c], last_counted);
      compare(checks[c], last_counted, expected, counted, most);
      $display("[%0.3f ns] %s: %s, %0d counted", $realtime, checks[c].name, expected_text(checks[c], expected, most),
               counted);
      reason = unsupported.size() != 0 ? unsupported[0] : checks[c].blocked;
      if (reason == "" && checks[c].uses_model)
        reason = model_problem;
      if (reason != "") begin
        failures++;
        $display("EDGES FAIL: %s %s", checks[c].name, reason);
      end else if (checks[c].problems.size() != 0) begin
        failures++;
        $display("EDGES FAIL: %s %0d %0d", checks[c].name, expected, counted);
        foreach (checks[c].problems[n])
          $display("  %s: %s", checks[c].name, checks[c].problems[n]);
      end
    end

    // the idle rule, where no lane started
    if (engine_check.log != null)
      idle_checks.push_back(engine_check);
    if (track_check != null && track_check.log != null)
      idle_checks.push_back(track_check);
    if (periods.size() != 0) begin
      int started;
      started = 0;
      foreach (periods[p])
        started += periods[p].starts.size();
      if (started == 0)
        foreach (idle_checks[c]) begin
          int after_reset;
          after_reset = 0;
          foreach (idle_checks[c].counted[n])
            after_reset += !reset_edges[idle_checks[c].counted[n]];
          $display("[%0.3f ns] %s: %0d edges outside the resets with no lane started", $realtime, idle_checks[c].name,
                   after_reset);
        end
    end

    if (track_check != null && track_check.log != null) begin
      int missed;
      int first_missed;
      missed = missed_record_edges(first_missed);
      $display("[%0.3f ns] track_clk: %0d edges with a record on its way out, %0d of them missed", $realtime,
               record_edges.size(), missed);
      if (missed != 0) begin
        failures++;
        $display("EDGES FAIL: track_clk stopped with a record on its way out: %0d edges missed, the first at %0.3f ns",
                 missed, core_edges[first_missed]);
      end
    end

    // a hold that dropped nothing leaves the seen clock's drop edges untested
    if (hold_length > 0.0) begin
      int drop_edges;
      drop_edges = 0;
      for (int index = first_counted; index >= 0 && index <= last_counted; index++)
        drop_edges += seen_causes[index] == CAUSE_DROP;
      $display("[%0.3f ns] core_clk held for %0.0f ns from %0.3f ns: %0d samples dropped, %0d core edges see the drop toggle move",
               $realtime, hold_length, hold_start, samples_dropped, drop_edges);
      if (hold_start < 0.0 || drop_edges == 0) begin
        failures++;
        $display("EDGES FAIL: the core clock hold dropped no sample that the seen clock must follow");
      end
    end

    if (failures == 0) begin
      $display("EDGES PASS");
    end else begin
      $error("%0d gated clocks failed their edge counts", failures);
    end
  end

endmodule

bind brubru_tb clock_edges u_clock_edges ();
