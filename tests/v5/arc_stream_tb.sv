// Directed arc lists and arc-start aborts and resets, checked by the testbench's model and monitor.
import stroke_model_pkg::*;
import tb_stroke_pkg::*;

// Internal events the sweeps are timed against. Every count is the
// clk_core edge that samples the signal high.
interface arc_probe_if (
  input logic clk_core
);

  logic   list_start;
  logic   abort;
  logic   core_reset;
  logic   arc_head;                    // an ARC entry waits at the transform
  logic   dac_valid;
  longint cycle = 0;
  longint list_start_cycle = -1;
  longint arc_head_cycle = -1;
  longint abort_cycle = -1;
  longint reset_cycle = -1;
  longint first_step_cycle = -1;
  bit     abort_before = 1'b0;
  bit     reset_before = 1'b0;

  always @(posedge clk_core) begin
    cycle++;
    if (list_start === 1'b1) begin
      list_start_cycle = cycle;
      arc_head_cycle = -1;
      first_step_cycle = -1;
    end else begin
      if (arc_head === 1'b1 && arc_head_cycle < 0)
        arc_head_cycle = cycle;
      if (dac_valid === 1'b1 && first_step_cycle < 0)
        first_step_cycle = cycle;
    end
    if (abort === 1'b1 && !abort_before)
      abort_cycle = cycle;
    if (core_reset === 1'b1 && !reset_before)
      reset_cycle = cycle;
    abort_before = abort === 1'b1;
    reset_before = core_reset === 1'b1;
  end

endinterface

class arc_bench extends stroke_bench;

  localparam int CUT_WINDOW = 12;        // cycles from the arc's head
  localparam int CUT_ATTEMPTS = 3;
  localparam int ABORT_GUESS = 3;        // frame_sync edge to abort, corrected by measurement
  localparam int RESET_GUESS = 3;        // rst_core_n edge to the synchronized reset
  localparam int LIT = 2600;

  localparam int SWEEP_LIMIT = 160;       // dropped arcs in the longest sweep list

  virtual arc_probe_if probes;
  int list_errors [string];
  int list_count;
  int failed_lists;
  bit list_failed;                       // outcome of the last list drawn
  bit list_underrun;

  function new(virtual tb_stroke_if vif, virtual arc_probe_if probes, string test_name, real core_period);
    super.new(vif, test_name, core_period);
    this.probes = probes;
    list_count = 0;
    failed_lists = 0;
  endfunction

  // EVENTS AT A KNOWN EDGE
  // Returns 1 ns after the edge numbered count, or after the next edge if
  // that one has passed.
  task after_edge(longint count);
    do begin
      @(posedge vif.clk_core);
      #1;
    end while (probes.cycle < count);
  endtask

  // frame_sync rises after the edge numbered start and is sampled at the
  // next one, which is returned
  task frame_sync_after(longint start, output longint sampled);
    after_edge(start);
    vif.frame_sync = 1'b1;
    sampled = probes.cycle + 1;
    @(posedge vif.clk_core);
    #1;
    vif.frame_sync = 1'b0;
  endtask

  // STREAM CHECK OF ONE LIST
  task draw_list(string what, list_builder list);
    step_t stream [$];
    int errors_before;
    longint span;
    longint first_step;
    logic [31:0] flags;

    errors_before = total_errors();
    write_list(list.entries);
    commit();
    draw_frame(what, stream);
    list_count++;

    span = monitor.observed.size() > 0 ? monitor.last_cycle - monitor.first_cycle + 1 : 0;
    if (stream.size() != list.cycles)
      fail($sformatf("%s: model stream of %0d cycles, chord rule gives %0d", what, stream.size(), list.cycles));
    if (monitor.observed.size() != stream.size() || span != stream.size())
      fail($sformatf("%s: %0d valid cycles over %0d, model stream %0d", what, monitor.observed.size(), span,
                     stream.size()));
    // The underrun bit is sticky. It is cleared here, so that it fails this
    // list alone.
    host.read(ADDR_STATUS, flags);
    if (flags[UNDERRUN] !== 1'b0) begin
      fail($sformatf("%s: STATUS underrun set", what));
      clear_status(32'd1 << UNDERRUN);
    end

    first_step = probes.first_step_cycle - probes.list_start_cycle;
    $display("ARC LIST %s: %0d chords, %0d cycles, %0d blank, first step %0d cycles after list start%s",
             what, model.chords.size(), stream.size(), list.cycles - list.steps - list.dwell_cycles,
             first_step, total_errors() == errors_before ? "" : flags[UNDERRUN] ? ", FAILED, underrun" : ", FAILED");
    list_failed = total_errors() != errors_before;
    list_underrun = flags[UNDERRUN] === 1'b1;
    if (list_failed) begin
      failed_lists++;
      list_errors[what] = total_errors() - errors_before;
    end
  endtask

  // LISTS OF THE STREAM TEST
  // A list that opens with a 20-step vector gives the transform no lead:
  // what follows must reach chord setup within I cycles and the blank
  // cycles of the dropped chords, which only a transform that clears a
  // dropped chord in every cycle meets. Later in a list the segment queue
  // lets the transform work ahead.
  function list_builder opening_vector_list();
    list_builder list;
    list = new(interval, 0);
    list.attr(LIT);
    list.draw(20, 0);
    return list;
  endfunction

  // From a start angle of 944 a circle of radius 1 keeps rc = 1 and rs = 0
  // up to angle 1024, so the arc's chords all end on its start point and
  // drop.
  function void dropped_arcs(list_builder list, int count, int sweep);
    for (int k = 0; k < count; k++)
      list.arc(1, 944, sweep);
  endfunction

  task test_stream();
    list_builder list;
    int radii [4] = '{1, 2, 3, 6};

    clear_core_reset();
    write_set(plain_set(0));

    // Full circles of radius 0
    list = opening_vector_list();
    list.arc(0, 0, 1024);
    list.draw(list.point_x + 20, list.point_y + 7);
    list.finish();
    draw_list("radius 0, sweep 1024", list);

    list = opening_vector_list();
    list.arc(0, 517, -1024);
    list.draw(list.point_x - 3, list.point_y - 20);
    list.finish();
    draw_list("radius 0, sweep -1024", list);

    // Full circles of small radius
    foreach (radii[k]) begin
      list = opening_vector_list();
      list.arc(radii[k], 37 * k, k % 2 == 0 ? 1024 : -1024);
      list.draw(list.point_x + 20, list.point_y);
      list.finish();
      draw_list($sformatf("radius %0d, sweep %0d", radii[k], k % 2 == 0 ? 1024 : -1024), list);
    end

    // Arcs of radius 1 whose chords all drop
    list = opening_vector_list();
    dropped_arcs(list, 12, 80);
    list.draw(list.point_x + 20, list.point_y + 20);
    list.finish();
    draw_list("12 arcs of radius 1, 10 dropped chords each", list);

    // Two arcs in a row
    list = opening_vector_list();
    list.arc(0, 100, 1024);
    list.arc(0, 900, -1024);
    list.draw(list.point_x + 20, list.point_y + 20);
    list.finish();
    draw_list("two arcs of radius 0", list);

    list = opening_vector_list();
    list.arc(0, 0, 1024);
    dropped_arcs(list, 1, 80);
    list.draw(list.point_x, list.point_y - 20);
    list.finish();
    draw_list("arcs of radius 0 and 1", list);

    list = opening_vector_list();
    list.arc(2, 256, -1024);
    list.arc(1, 944, -1024);
    list.draw(list.point_x, list.point_y - 20);
    list.finish();
    draw_list("two full circles of radius 2 and 1", list);

    list = opening_vector_list();
    list.arc(900, 300, 160);
    list.arc(4000, 20, -200);
    list.draw(list.point_x + 20, list.point_y);
    list.finish();
    draw_list("two arcs of radius 900 and 4000", list);

    // Small circles at the corner of the field, behind a long move. From a
    // start angle of 640 the centre of a circle of radius 1 lies one unit
    // beyond both edges, so every chord saturates onto the corner and drops.
    list = new(interval, 0);
    list.attr(LIT);
    list.move(32747, 32767);
    list.draw(32767, 32767);
    list.arc(1, 640, 1024);
    list.arc(1, 640, -1024);
    list.draw(list.point_x - 20, list.point_y - 20);
    list.finish();
    draw_list("two circles of radius 1 at the corner", list);

    // Lists that open with an arc
    list = new(interval, 0);
    list.arc(0, 0, 1024);
    list.attr(LIT);
    list.draw(20, 0);
    list.finish();
    draw_list("opening arc of radius 0", list);

    list = new(interval, 0);
    list.arc(700, 900, 72);
    list.attr(LIT);
    list.arc(0, 0, -1024);
    list.draw(list.point_x - 20, list.point_y);
    list.finish();
    draw_list("opening arc of radius 700", list);

    check_status(32'h0000_3f0f, 32'd0, "stream test end");
  endtask

  // DROPPED ARCS
  // Each arc of nonzero radius takes a start cycle of its own in 5.0, so a
  // run of arcs whose chords all drop costs one cycle an arc more than the
  // blank cycles it adds, and a short vector ahead of them leaves the step
  // engine no lead to cover that.
  function list_builder dropped_arcs_list(int count);
    list_builder list;
    list = opening_vector_list();
    dropped_arcs(list, count, 8);
    list.draw(list.point_x + 20, list.point_y - 20);
    list.finish();
    return list;
  endfunction

  task test_dropped_arcs();
    clear_core_reset();
    write_set(plain_set(0));
    draw_list("100 arcs of radius 1, one dropped chord each", dropped_arcs_list(100));
    $display("ARC DROPPED 100 arcs: %s",
             !list_failed ? "drawn" : list_underrun ? "underrun" : "failed without an underrun");
  endtask

  // Lists of 1 to SWEEP_LIMIT such arcs, in that order. The least count
  // that underruns is taken from lists that follow passing lists alone. A
  // list that fails with the underrun bit clear is an error of its own.
  task test_dropped_sweep();
    int least;
    int other_failures;
    string passed_above;

    clear_core_reset();
    write_set(plain_set(0));
    least = 0;
    other_failures = 0;
    passed_above = "";
    for (int count = 1; count <= SWEEP_LIMIT; count++) begin
      draw_list($sformatf("%0d arcs of radius 1, one dropped chord each", count), dropped_arcs_list(count));
      if (list_failed && !list_underrun)
        other_failures++;
      else if (list_underrun && least == 0)
        least = count;
      else if (!list_failed && least != 0)
        passed_above = {passed_above, $sformatf(" %0d", count)};
    end
    if (least == 0)
      $display("ARC SWEEP no list of 1 to %0d dropped arcs underruns", SWEEP_LIMIT);
    else
      $display("ARC SWEEP least count that underruns: %0d of 1 to %0d, counts above it drawn:%s", least,
               SWEEP_LIMIT, passed_above == "" ? " none" : passed_above);
    $display("ARC SWEEP %0d lists failed without an underrun", other_failures);
  endtask

  // LISTS OF THE CUT TEST
  // The cut list reaches its arc either first or behind a short vector.
  // The list after the cut opens with an arc of another start angle and
  // radius, so start offsets kept from the cut arc would show.
  function list_builder cut_list(bit behind_vector);
    list_builder list;
    list = new(interval, 0);
    if (behind_vector) begin
      list.attr(LIT);
      list.draw(-1200, 500);
    end
    list.arc(3000, 200, 96);
    list.attr(LIT);
    list.draw(list.point_x + 400, list.point_y - 300);
    list.finish();
    return list;
  endfunction

  function list_builder after_list(int trial);
    list_builder list;
    list = new(interval, 0);
    list.arc(1500 + 37 * trial, 700 + 11 * trial, -80);
    list.attr(LIT);
    list.arc(250, 64 * trial, 48);
    list.draw(list.point_x + 90, list.point_y + 30);
    list.finish();
    return list;
  endfunction

  // Starts the cut list with a take, and returns the edge that sampled
  // frame_sync
  task start_cut_list(list_builder list, output longint sampled);
    step_t stream [$];
    bit list_error;
    write_list(list.entries);
    commit();
    predict(stream, list_error);
    monitor.arm(stream);
    frame_sync_after(probes.cycle + 4, sampled);
  endtask

  // Head of the arc from the frame start, from one full draw
  task measure_head(list_builder list, output int head);
    longint sampled;
    bit done;
    start_cut_list(list, sampled);
    monitor.wait_finished(list.cycles + START_LIMIT, done);
    if (!done)
      fail("cut test: the measuring list did not finish");
    wait_busy_clear("cut test, measuring list");
    core_cycles(8);
    monitor.close_frame();
    head = int'(probes.arc_head_cycle - sampled);
    $display("ARC CUT head of the arc %0d cycles after the frame start, list start %0d", head,
             probes.list_start_cycle - sampled);
  endtask

  // One cut: start the list, hit it at the given edge after its frame
  // start, draw the next list. Returns the offset of the hit from the arc's
  // head.
  task cut_once(bit core, string sweep, list_builder list, int trial, longint lead, output int offset);
    longint sampled;
    longint event_cycle;
    longint head;
    string what;

    what = $sformatf("%s %0d", sweep, trial);
    probes.abort_cycle = -1;
    probes.reset_cycle = -1;
    start_cut_list(list, sampled);
    if (core) begin
      after_edge(sampled + lead);
      pulse_reset(1'b1, 1'b0, RESET_NS);
    end else begin
      frame_sync_after(sampled + lead, event_cycle);
    end
    core_cycles(20);
    head = probes.arc_head_cycle;
    event_cycle = core ? probes.reset_cycle : probes.abort_cycle;
    offset = head < 0 || event_cycle < 0 ? -1000 : int'(event_cycle - head);
    wait_busy_clear(what);
    core_cycles(8);
    monitor.close_frame();

    if (core) begin
      clear_core_reset();
      write_set(plain_set(0));
    end
    draw_list($sformatf("after %s at arc cycle %0d", what, offset), after_list(trial));
  endtask

  task cut_sweep(bit core, bit behind_vector);
    list_builder list;
    int head;
    int latency;
    int offset;
    int trial;
    bit hit [CUT_WINDOW];
    string name;
    string missed;

    name = $sformatf("%s, arc %s", core ? "core reset" : "abort", behind_vector ? "behind a vector" : "first");
    list = cut_list(behind_vector);
    measure_head(list, head);
    latency = core ? RESET_GUESS : ABORT_GUESS;
    foreach (hit[k])
      hit[k] = 1'b0;
    trial = 0;
    for (int target = 0; target < CUT_WINDOW; target++)
      for (int attempt = 0; attempt < CUT_ATTEMPTS && !hit[target]; attempt++) begin
        cut_once(core, name, list, trial, head + target - latency, offset);
        trial++;
        if (offset >= 0 && offset < CUT_WINDOW)
          hit[offset] = 1'b1;
        // The hit tells the real latency from the edge that was driven
        if (offset > -1000)
          latency += offset - target;
      end
    missed = "";
    foreach (hit[k])
      if (!hit[k])
        missed = {missed, $sformatf(" %0d", k)};
    $display("ARC CUT %s: %0d cuts, latency %0d cycles%s", name, trial, latency,
             missed == "" ? ", every cycle 0 to 11 hit" : {", missed:", missed});
    if (missed != "")
      fail($sformatf("cut test, %s: cycles%s of the arc never hit", name, missed));
  endtask

  task test_cut();
    clear_core_reset();
    write_set(plain_set(0));
    cut_sweep(1'b0, 1'b0);
    cut_sweep(1'b0, 1'b1);
    cut_sweep(1'b1, 1'b0);
    cut_sweep(1'b1, 1'b1);
    check_status(32'h0000_3f0f, 32'd0, "cut test end");
  endtask

  task run_arc_tests();
    string names [$];
    int start;

    host.run();
    blank.run();
    monitor.run();
    startup();
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    foreach (names[i])
      case (names[i])
        "stream": test_stream();
        "cut": test_cut();
        "dropped_arcs": test_dropped_arcs();
        "dropped_sweep": test_dropped_sweep();
        default: fail($sformatf("unknown test '%s'", names[i]));
      endcase
    $display("ARC %0d lists drawn, %0d failed", list_count, failed_lists);
    foreach (list_errors[what])
      $display("ARC FAILED LIST %s: %0d errors", what, list_errors[what]);
    finish_bench();
  endtask

endclass

module arc_stream_tb #(
  parameter int SETUP_MULTIPLIERS = 1
);

  localparam real CFG_PERIOD = 20.0;

  // CLOCKS
  // As in the testbench's own top, so that its BLANK tracker and host port
  // see the same clock relation.
  real core_period = 8.70;
  real cfg_phase = 3.3;
  real watchdog_ns = 2.0e7;
  string test_name = "";
  int seed = 1;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  arc_bench bench;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.70;
    forever begin
      #(core_period / 2.0);
      clk_core = !clk_core;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cfg_phase = 1.0 + (seed % 13) * 1.37;
    #(cfg_phase);
    forever begin
      #(CFG_PERIOD / 2.0);
      clk_cfg = !clk_cfg;
    end
  end

  // DESIGN
  tb_stroke_if ports (
    .clk_core (clk_core),
    .clk_cfg  (clk_cfg)
  );

  stroke_gen #(
    .SETUP_MULTIPLIERS (SETUP_MULTIPLIERS)
  ) dut (
    .clk_core      (clk_core),
    .rst_core_n    (ports.rst_core_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (ports.rst_cfg_n),
    .reg_req       (ports.reg_req),
    .reg_write     (ports.reg_write),
    .reg_addr      (ports.reg_addr),
    .reg_wdata     (ports.reg_wdata),
    .reg_ack       (ports.reg_ack),
    .reg_rdata     (ports.reg_rdata),
    .frame_sync    (ports.frame_sync),
    .dac_x         (ports.dac_x),
    .dac_y         (ports.dac_y),
    .dac_intensity (ports.dac_intensity),
    .dac_valid     (ports.dac_valid),
    .scan_en       (ports.scan_en),
    .scan_in       (ports.scan_in),
    .scan_out      (ports.scan_out)
  );

  // PROBES
  arc_probe_if probes (
    .clk_core (clk_core)
  );

  assign probes.list_start = dut.list_start;
  assign probes.abort = dut.abort;
  assign probes.core_reset = dut.rst_core;
  assign probes.arc_head = dut.entry_valid && dut.entry_data[63:60] == OP_ARC;
  assign probes.dac_valid = ports.dac_valid;

  // TEST
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk_core %0.3f ns, %0d setup multipliers", test_name, seed, core_period,
             SETUP_MULTIPLIERS);
    bench = new(ports, probes, test_name, core_period);
    bench.run_arc_tests();
  end

  // WATCHDOG
  initial begin
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog after %0.0f ns in test %s", watchdog_ns, test_name);
    $finish;
  end

endmodule
