diff -ruN a/tb/tb_blank_tracker.svh b/tb/tb_blank_tracker.svh
--- a/tb/tb_blank_tracker.svh
+++ b/tb/tb_blank_tracker.svh
@@ -0,0 +1,419 @@
+// BLANK as seen from the ports: the write edge of every CONTROL write, from the edge counts of the handshake.
+
+// The write edge in clk_core edges from the take. A build with 5, the edge
+// at which the acknowledge level rises, must fail on the release 1.3 RTL.
+`ifndef BLANK_WRITE_EDGE
+`define BLANK_WRITE_EDGE 4
+`endif
+
+class blank_tracker;
+
+  localparam longint OPEN = 64'h7fff_ffff_ffff_ffff;
+  localparam int HISTORY = 16;          // clk_cfg edges kept
+  localparam int RESET_ACTS = 3;        // clk_core edges in reset before the reset has acted
+  localparam int WRITE_EDGES = `BLANK_WRITE_EDGE;  // from the take to the write edge, in clk_core edges
+  localparam int ACK_LEVEL_EDGES = 5;   // from the take to the rise of the acknowledge level
+  localparam real SETTLE_NS = 0.01;     // after a clk_cfg edge, for a clk_core edge at the same time
+  localparam int MESSAGE_LIMIT = 10;
+  localparam int UNKNOWN = 2;
+
+  virtual tb_stroke_if vif;
+  blank_register register;
+  int errors;
+
+  // CLOCK EDGES
+  longint core_edges;
+  realtime core_time;
+  longint cfg_edges;
+  realtime cfg_time;
+  realtime cfg_period;
+  longint core_before [HISTORY];        // clk_core edges strictly before a clk_cfg edge
+  longint core_at [HISTORY];            // the same, with one at the same time
+  int core_reset_edges;
+
+  // HANDSHAKE
+  // synced is set while every step of a transfer follows the table: from
+  // the first reg_ack after both resets until the next reset.
+  bit synced;
+  bit busy;                             // request taken, reg_ack not yet seen
+  bit request_low;                      // reg_req sampled low since the last reg_ack
+  bit exact;                            // the access in flight follows the table
+  longint ack_level_edge;               // clk_core edge at which the acknowledge level rises
+  int cfg_after_ack_level;
+  longint ack_expected;                 // clk_cfg edge at which reg_ack rises, when exact
+  longint fall_edge;                    // clk_core edge at which the bridge drops its acknowledge
+  int cfg_after_fall;
+  longint ready_cfg;                    // first clk_cfg edge that can take a request
+  bit control_write;
+  bit control_value;
+  longint write_edge;                   // of the CONTROL write in flight, or its lower bound
+  bit write_exact;                      // that edge follows the table
+  bit write_cut;                        // a core reset seen by the port cut the CONTROL write
+
+  // UNCERTAIN BLANK
+  // A CONTROL write whose edge the table does not give (the first request
+  // after a reset) is placed in a window of edges, bounded below by the
+  // request and above by reg_ack. The steps drawn meanwhile may be either
+  // lit or dark; once reg_ack bounds the window, a single write edge in it
+  // must explain all of them. BLANK is unknown up to unknown_until when a
+  // reset cuts a CONTROL write.
+  bit window;
+  bit window_value;
+  longint window_low;
+  longint window_high;
+  longint window_edge [$];
+  bit window_dark [$];
+  longint unknown_until;
+
+  // FIGURES
+  int exact_writes;
+  int window_writes;
+  int widest_window;
+  int coincident_edges;
+  longint last_write_edge;
+  bit last_write_value;
+  bit last_write_exact;
+  int control_writes;
+
+  function new(virtual tb_stroke_if vif);
+    this.vif = vif;
+    register = new();
+    errors = 0;
+    core_edges = 0;
+    core_time = -1.0;
+    cfg_edges = 0;
+    cfg_time = -1.0;
+    cfg_period = 0.0;
+    foreach (core_before[i]) begin
+      core_before[i] = 0;
+      core_at[i] = 0;
+    end
+    core_reset_edges = 0;
+    synced = 1'b0;
+    busy = 1'b0;
+    request_low = 1'b1;
+    exact = 1'b0;
+    ack_level_edge = OPEN;
+    cfg_after_ack_level = 0;
+    ack_expected = OPEN;
+    fall_edge = OPEN;
+    cfg_after_fall = 0;
+    ready_cfg = OPEN;
+    control_write = 1'b0;
+    control_value = 1'b0;
+    write_edge = OPEN;
+    write_exact = 1'b0;
+    write_cut = 1'b0;
+    window = 1'b0;
+    window_value = 1'b0;
+    window_low = 0;
+    window_high = OPEN;
+    unknown_until = -1;
+    exact_writes = 0;
+    window_writes = 0;
+    widest_window = 0;
+    coincident_edges = 0;
+    last_write_edge = -1;
+    last_write_value = 1'b0;
+    last_write_exact = 1'b0;
+    control_writes = 0;
+  endfunction
+
+  function void fail(string message);
+    errors++;
+    if (errors <= MESSAGE_LIMIT)
+      $error("blank: %s", message);
+  endfunction
+
+  task run();
+    fork
+      forever begin
+        @(posedge vif.clk_cfg);
+        cfg_edge();
+      end
+    join_none
+  endtask
+
+  // QUERIES
+  // BLANK as dac_output registers the step of an edge: 0, 1, or UNKNOWN
+  // where the ports do not tell
+  function int value_at(longint step_edge);
+    if (step_edge <= unknown_until)
+      return UNKNOWN;
+    if (window && step_edge > window_low && window_value != register.value_at(step_edge))
+      return UNKNOWN;
+    return int'(register.value_at(step_edge));
+  endfunction
+
+  function bit known_set(longint step_edge);
+    return value_at(step_edge) == 1;
+  endfunction
+
+  // The edge count that take() would record for a clk_cfg edge still to
+  // come at edge_time, from the clk_core period
+  function longint core_at_time(realtime edge_time, realtime core_period);
+    longint count;
+    count = core_edges;
+    while (core_time + (count - core_edges + 1) * core_period <= edge_time + SETTLE_NS / 2.0)
+      count++;
+    return count;
+  endfunction
+
+  function bit latest();
+    return window ? window_value : register.value_at(OPEN);
+  endfunction
+
+  // The model's step under BLANK; either is set where it may be lit or dark
+  function step_t expected_step(step_t model_step, longint step_edge, output bit either);
+    int value;
+    value = value_at(step_edge);
+    either = value == UNKNOWN && model_step.intensity != '0;
+    if (value == 1)
+      model_step.intensity = '0;
+    return model_step;
+  endfunction
+
+  // A compared step inside an open window
+  function void observe(longint step_edge, step_t model_step, step_t actual);
+    if (window && step_edge > window_low && model_step.intensity != '0) begin
+      window_edge.push_back(step_edge);
+      window_dark.push_back(actual.intensity == '0);
+    end
+  endfunction
+
+  // A read of CONTROL with no write in flight ends an unknown BLANK
+  function void settle(bit value);
+    if (unknown_until == OPEN) begin
+      register.write(core_edges, value);
+      unknown_until = core_edges;
+    end
+  endfunction
+
+  // CLOCK CORE EDGE
+  // Called by the output monitor before it samples, so that both count the
+  // same edges.
+  function void core_edge();
+    core_edges++;
+    core_time = $realtime;
+    register.forget(core_edges - 64);
+
+    if (!vif.rst_core_n) begin
+      core_reset_edges++;
+      if (core_reset_edges == 1)
+        core_reset();
+    end else begin
+      core_reset_edges = 0;
+    end
+  endfunction
+
+  // BLANK clears once the reset has acted, and a CONTROL write in flight is
+  // performed before that or not at all
+  function void core_reset();
+    bit cut;
+    cut = window || ((busy || write_cut) && control_write && !(write_exact && write_edge < core_edges));
+    write_cut = 1'b0;
+    register.write(core_edges + RESET_ACTS, 1'b0);
+    if (cut || unknown_until == OPEN)
+      unknown_until = core_edges + RESET_ACTS;
+    window = 1'b0;
+    window_edge.delete();
+    window_dark.delete();
+  endfunction
+
+  // CLOCK CFG EDGE
+  task cfg_edge();
+    realtime edge_time;
+    bit reset;
+    bit cfg_reset;
+    bit request;
+    bit write;
+    logic [11:0] address;
+    logic [31:0] wdata;
+    bit ack;
+    int slot;
+
+    // Port values before the edge
+    edge_time = $realtime;
+    cfg_reset = !vif.rst_cfg_n;
+    reset = cfg_reset || !vif.rst_core_n;
+    request = vif.reg_req === 1'b1;
+    write = vif.reg_write === 1'b1;
+    address = vif.reg_addr;
+    wdata = vif.reg_wdata;
+    ack = vif.reg_ack === 1'b1;
+
+    // Edge counts, once a clk_core edge at the same time has been counted
+    #(SETTLE_NS);
+    cfg_edges++;
+    if (cfg_time >= 0.0)
+      cfg_period = edge_time - cfg_time;
+    cfg_time = edge_time;
+    slot = int'(cfg_edges % HISTORY);
+    if (core_time == edge_time) begin
+      core_before[slot] = core_edges - 1;
+      coincident_edges++;
+    end else begin
+      core_before[slot] = core_edges;
+    end
+    core_at[slot] = core_edges;
+
+    if (reset) begin
+      port_reset(cfg_reset);
+      return;
+    end
+
+    // Counts after the acknowledge level rises and falls
+    if (busy && exact && core_before[slot] >= ack_level_edge) begin
+      cfg_after_ack_level++;
+      if (cfg_after_ack_level == 3)
+        ack_expected = cfg_edges;
+    end
+    if (ready_cfg == OPEN && fall_edge != OPEN && core_before[slot] >= fall_edge) begin
+      cfg_after_fall++;
+      if (cfg_after_fall == 4)
+        ready_cfg = cfg_edges;
+    end
+
+    // reg_ack sampled high rose at the edge before
+    if (busy && ack)
+      acknowledge(cfg_edges - 1);
+    else if (busy && exact && ack_expected != OPEN && cfg_edges > ack_expected + 1) begin
+      fail($sformatf("no reg_ack at clk_cfg edge %0d, the handshake table gives it there", ack_expected));
+      exact = 1'b0;
+    end
+
+    if (!busy && !request)
+      request_low = 1'b1;
+    if (!busy && request && request_low && (!synced || cfg_edges >= ready_cfg))
+      take(write, address, wdata);
+  endtask
+
+  // The port takes the request at this edge, or later while not synced
+  function void take(bit write, logic [11:0] address, logic [31:0] wdata);
+    busy = 1'b1;
+    request_low = 1'b0;
+    exact = synced && (address[11:10] == 2'd0 || address[11:10] == 2'd3);
+    ack_level_edge = core_at[int'(cfg_edges % HISTORY)] + ACK_LEVEL_EDGES;
+    write_edge = core_at[int'(cfg_edges % HISTORY)] + WRITE_EDGES;
+    write_exact = exact;
+    write_cut = 1'b0;
+    cfg_after_ack_level = 0;
+    ack_expected = OPEN;
+    fall_edge = OPEN;
+    ready_cfg = OPEN;
+    control_write = write && address == 12'h000;
+    control_value = wdata[1];
+    if (!control_write)
+      return;
+
+    control_writes++;
+    if (exact) begin
+      register.write(write_edge, control_value);
+      if (unknown_until == OPEN)
+        unknown_until = write_edge;
+      exact_writes++;
+      last_write_edge = write_edge;
+      last_write_value = control_value;
+      last_write_exact = 1'b1;
+    end else if (control_value != latest() || unknown_until == OPEN) begin
+      window = 1'b1;
+      window_value = control_value;
+      window_low = write_edge;
+      window_high = OPEN;
+      window_edge.delete();
+      window_dark.delete();
+    end else begin
+      last_write_edge = write_edge;
+      last_write_value = control_value;
+      last_write_exact = 1'b0;
+    end
+  endfunction
+
+  function void acknowledge(longint ack_edge);
+    longint low;
+    longint high;
+    longint chosen;
+    bit fits;
+
+    if (exact && ack_edge != ack_expected)
+      fail($sformatf("reg_ack rose at clk_cfg edge %0d, the handshake table gives %0d", ack_edge,
+                     ack_expected));
+
+    // The acknowledge level rose in [low, high], since reg_ack rises at the
+    // third clk_cfg edge after it
+    low = core_before[int'((ack_edge - 3) % HISTORY)] + 1;
+    high = core_before[int'((ack_edge - 2) % HISTORY)];
+    if (exact && (ack_level_edge < low || ack_level_edge > high))
+      fail($sformatf("bench: acknowledge level edge %0d outside %0d to %0d from reg_ack", ack_level_edge,
+                     low, high));
+
+    if (control_write && window) begin
+      low -= ACK_LEVEL_EDGES - WRITE_EDGES;
+      high -= ACK_LEVEL_EDGES - WRITE_EDGES;
+      if (low < window_low)
+        low = window_low;
+      if (high < low)
+        fail($sformatf("reg_ack at clk_cfg edge %0d leaves no write edge at or after clk_core edge %0d",
+                       ack_edge, window_low));
+      chosen = OPEN;
+      for (longint candidate = low; candidate <= high && chosen == OPEN; candidate++) begin
+        fits = 1'b1;
+        foreach (window_edge[i])
+          if (window_dark[i] != ((window_edge[i] > candidate) ? window_value : !window_value))
+            fits = 1'b0;
+        if (fits)
+          chosen = candidate;
+      end
+      if (unknown_until == OPEN) begin
+        chosen = high;
+        unknown_until = high;
+      end else if (chosen == OPEN) begin
+        fail($sformatf("the steps drawn around a CONTROL write of %0d fit no single write edge from %0d to %0d",
+                       window_value, low, high));
+        chosen = high;
+      end
+      register.write(chosen, window_value);
+      if (high - low + 1 > widest_window)
+        widest_window = int'(high - low + 1);
+      window_writes++;
+      window = 1'b0;
+      last_write_edge = chosen;
+      last_write_value = window_value;
+      last_write_exact = 1'b0;
+    end
+
+    busy = 1'b0;
+    synced = 1'b1;
+    exact = 1'b0;
+    fall_edge = core_at[int'(ack_edge % HISTORY)] + 3;
+    cfg_after_fall = core_before[int'((ack_edge + 1) % HISTORY)] >= fall_edge ? 1 : 0;
+    ready_cfg = OPEN;
+  endfunction
+
+  // A port reset ends the handshake. A CONTROL write in flight is
+  // performed once or not at all, so BLANK is unknown until it is read,
+  // unless the write edge has passed. In a core reset alone the host holds
+  // its request until the port ends the transfer with reg_ack, so that
+  // request is not taken again.
+  function void port_reset(bit cfg);
+    if (cfg && busy && control_write && exact && write_edge >= core_edges
+        && control_value != register.value_at(write_edge))
+      unknown_until = OPEN;
+    if (cfg && window) begin
+      window = 1'b0;
+      unknown_until = OPEN;
+    end
+    if (!cfg && busy && control_write && core_reset_edges == 0)
+      write_cut = 1'b1;
+    if (cfg)
+      request_low = 1'b1;
+    else if (busy)
+      request_low = 1'b0;
+    busy = 1'b0;
+    synced = 1'b0;
+    exact = 1'b0;
+    fall_edge = OPEN;
+    ready_cfg = OPEN;
+  endfunction
+
+endclass
diff -ruN a/tb/tb_dac_monitor.svh b/tb/tb_dac_monitor.svh
--- a/tb/tb_dac_monitor.svh
+++ b/tb/tb_dac_monitor.svh
@@ -9,6 +9,7 @@
   typedef enum int {IDLE, WAITING, DRAWING, CUTTING} state_t;
 
   virtual tb_stroke_if vif;
+  blank_tracker blank;
 
   // ARMED EXPECTATION
   step_t armed_stream [$];
@@ -42,6 +43,7 @@
   bit finished;
   bit aborted;
   longint first_cycle;
+  longint frame_edge;                  // edge that sampled the last frame start
   longint last_cycle;
   realtime first_time;
   realtime last_time;
@@ -54,8 +56,9 @@
   int reset_edges;
   bit frame_sync_before;
 
-  function new(virtual tb_stroke_if vif);
+  function new(virtual tb_stroke_if vif, blank_tracker blank);
     this.vif = vif;
+    this.blank = blank;
     armed = 1'b0;
     armed_compare = 1'b0;
     armed_limit = 12'hfff;
@@ -72,6 +75,7 @@
     finished = 1'b0;
     aborted = 1'b0;
     first_cycle = 0;
+    frame_edge = 0;
     last_cycle = 0;
     first_time = 0;
     last_time = 0;
@@ -140,6 +144,7 @@
     fork
       forever begin
         @(posedge vif.clk_core);
+        blank.core_edge();
         sample();
       end
     join_none
@@ -156,6 +161,19 @@
     end
   endtask
 
+  // A step that BLANK may or may not darken matches either way
+  function bit step_matches(step_t actual, step_t model_step, longint step_edge);
+    step_t wanted;
+    bit either;
+    wanted = blank.expected_step(model_step, step_edge, either);
+    blank.observe(step_edge, model_step, actual);
+    if (actual === wanted)
+      return 1'b1;
+    wanted.intensity = '0;
+    return either && actual === wanted;
+  endfunction
+
+  // The step in the monitor's sample was registered at the edge before
   function void take_step();
     step_t actual;
 
@@ -169,9 +187,9 @@
       if (index >= expected.size())
         fail($sformatf("step %0d %s beyond the %0d cycles of the model's stream", index, step_text(actual),
                        expected.size()));
-      else if (actual !== expected[index])
-        fail($sformatf("cycle %0d of the list at %0t: got %s, model %s", index, $realtime,
-                       step_text(actual), step_text(expected[index])));
+      else if (!step_matches(actual, expected[index], cycle - 1))
+        fail($sformatf("cycle %0d of the list at %0t: got %s, model %s, BLANK %0d", index, $realtime,
+                       step_text(actual), step_text(expected[index]), blank.value_at(cycle - 1)));
     end
     index++;
   endfunction
@@ -182,15 +200,27 @@
     actual.x = vif.dac_x;
     actual.y = vif.dac_y;
     actual.intensity = vif.dac_intensity;
-    if (tail_compare && tail_index < tail_expected.size() && actual !== tail_expected[tail_index])
-      fail($sformatf("cycle %0d of the cut list at %0t: got %s, model %s", tail_index, $realtime,
-                     step_text(actual), step_text(tail_expected[tail_index])));
+    if (tail_compare && tail_index < tail_expected.size()
+        && !step_matches(actual, tail_expected[tail_index], cycle - 1))
+      fail($sformatf("cycle %0d of the cut list at %0t: got %s, model %s, BLANK %0d", tail_index, $realtime,
+                     step_text(actual), step_text(tail_expected[tail_index]), blank.value_at(cycle - 1)));
     tail_index++;
   endfunction
 
   // SCOREBOARD
+  // The concurrent checks judge the step registered at this edge
+  function void expect_word(step_t model_step, bit check);
+    bit either;
+    vif.expected_word = blank.expected_step(model_step, cycle, either);
+    vif.intensity_either = either;
+    vif.model_check = check;
+  endfunction
+
   function void sample();
     cycle++;
+    if (cycle != blank.core_edges)
+      fail($sformatf("bench: monitor at clk_core edge %0d, BLANK image at %0d", cycle, blank.core_edges));
+    vif.blank_set = blank.known_set(cycle);
 
     // Take of the live limit
     if (take_left > 0) begin
@@ -227,6 +257,7 @@
     // Frame start
     if (vif.rst_core_n && vif.frame_sync === 1'b1 && !frame_sync_before) begin
       frames++;
+      frame_edge = cycle;
       if (state == DRAWING) begin
         state = CUTTING;
         cut_left = ABORT_LIMIT;
@@ -270,8 +301,8 @@
       else
         take_tail_step();
       cut_left--;
-      vif.expected_word = tail_index < tail_expected.size() ? tail_expected[tail_index] : '0;
-      vif.model_check = tail_compare && tail_index < tail_expected.size();
+      expect_word(tail_index < tail_expected.size() ? tail_expected[tail_index] : '0,
+                  tail_compare && tail_index < tail_expected.size());
       return;
     end
     tail = 1'b0;
@@ -321,8 +352,8 @@
     if (vif.outputs_known && !vif.rst_core_n && reset_edges > RESET_LIMIT && vif.dac_valid !== 1'b0)
       fail($sformatf("dac_valid not low in reset at %0t", $realtime));
 
-    vif.expected_word = index < expected.size() ? expected[index] : '0;
-    vif.model_check = compare && state != IDLE && index < expected.size();
+    expect_word(index < expected.size() ? expected[index] : '0,
+                compare && state != IDLE && index < expected.size());
   endfunction
 
 endclass
diff -ruN a/tb/tb_stroke_bench.svh b/tb/tb_stroke_bench.svh
--- a/tb/tb_stroke_bench.svh
+++ b/tb/tb_stroke_bench.svh
@@ -8,6 +8,7 @@
 
   virtual tb_stroke_if vif;
   host_port host;
+  blank_tracker blank;
   dac_monitor monitor;
   chip_image image;
   stroke_model model;
@@ -30,7 +31,8 @@
     setup_multipliers = 2;
     interval = 40;
     host = new(vif);
-    monitor = new(vif);
+    blank = new(vif);
+    monitor = new(vif, blank);
   endfunction
 
   // CHECKS AND MESSAGES
@@ -40,7 +42,7 @@
   endfunction
 
   function int total_errors();
-    return errors + host.errors + monitor.errors + vif.assertion_errors;
+    return errors + host.errors + monitor.errors + blank.errors + vif.assertion_errors;
   endfunction
 
   task finish_bench();
@@ -48,8 +50,8 @@
     if (total_errors() == 0) begin
       $display("BENCH PASS");
     end else begin
-      $display("BENCH FAIL: %0d errors (bench %0d, host %0d, monitor %0d, assertions %0d)", total_errors(),
-               errors, host.errors, monitor.errors, vif.assertion_errors);
+      $display("BENCH FAIL: %0d errors (bench %0d, host %0d, monitor %0d, BLANK %0d, assertions %0d)",
+               total_errors(), errors, host.errors, monitor.errors, blank.errors, vif.assertion_errors);
     end
     $finish;
   endtask
@@ -325,23 +327,44 @@
   `include "tb_test_errors.svh"
   `include "tb_test_corners.svh"
   `include "tb_test_limit.svh"
+  `include "tb_test_blank.svh"
 
+  // One run can hold several tests, separated by commas, in that order
   task run();
+    string names [$];
+    int start;
+
     host.run();
+    blank.run();
     monitor.run();
     startup();
-    case (test_name)
-      "workload": test_workload();
-      "random": test_random();
-      "review": test_review();
-      "regport": test_regport();
-      "reset_core": test_resets(1'b1, 1'b0);
-      "reset_cfg": test_resets(1'b0, 1'b1);
-      "reset_both": test_resets(1'b1, 1'b1);
-      "errors": test_errors();
-      "corners": test_corners();
-      default: fail($sformatf("unknown test '%s'", test_name));
-    endcase
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    foreach (names[i]) begin
+      if (names.size() > 1)
+        $display("test %s at %0t", names[i], $realtime);
+      case (names[i])
+        "workload": test_workload();
+        "random": test_random();
+        "review": test_review();
+        "regport": test_regport();
+        "reset_core": test_resets(1'b1, 1'b0);
+        "reset_cfg": test_resets(1'b0, 1'b1);
+        "reset_both": test_resets(1'b1, 1'b1);
+        "errors": test_errors();
+        "corners": test_corners();
+        "blank_list": test_blank_list();
+        "blank_commit": test_blank_commit();
+        "blank_resets": test_blank_resets();
+        default: fail($sformatf("unknown test '%s'", names[i]));
+      endcase
+    end
+    $display("BLANK: %0d CONTROL writes, %0d at the table's edge, %0d in windows up to %0d edges wide",
+             blank.control_writes, blank.exact_writes, blank.window_writes, blank.widest_window);
     finish_bench();
   endtask
 
diff -ruN a/tb/tb_stroke_if.sv b/tb/tb_stroke_if.sv
--- a/tb/tb_stroke_if.sv
+++ b/tb/tb_stroke_if.sv
@@ -28,13 +28,16 @@
   bit outputs_known = 1'b0;            // a core reset has acted
   bit quiet = 1'b0;                    // message limit reached
   logic [11:0] intensity_limit = 12'hfff;  // at or above the live limit
+  bit blank_set = 1'b0;                // BLANK is known set for the step of this edge
+  bit intensity_either = 1'b0;         // BLANK may or may not darken it
   int assertion_errors = 0;
 
   // CONCURRENT CHECKS
   // Sampled on the falling edge of clk_core, where the outputs behind their
   // gated clock and the scoreboard's next expectation have both settled.
   a_steps_match_model: assert property (@(negedge clk_core) disable iff (!model_check || quiet)
-    dac_valid |-> {dac_x, dac_y, dac_intensity} == expected_word)
+    dac_valid |-> {dac_x, dac_y} == expected_word[43:12]
+                  && (dac_intensity == expected_word[11:0] || (intensity_either && dac_intensity == 12'd0)))
     else begin
       assertion_errors++;
       $error("step (%0d, %0d, %0d) at %0t, model (%0d, %0d, %0d)", dac_x, dac_y, dac_intensity,
@@ -55,6 +58,13 @@
       $error("intensity %0d above the live limit %0d at %0t", dac_intensity, intensity_limit, $realtime);
     end
 
+  a_blank_dark: assert property (@(negedge clk_core) disable iff (!outputs_known || quiet)
+    blank_set |-> dac_intensity == 12'd0)
+    else begin
+      assertion_errors++;
+      $error("intensity %0d while BLANK is set at %0t", dac_intensity, $realtime);
+    end
+
   a_outputs_known: assert property (@(negedge clk_core) disable iff (!outputs_known)
     !$isunknown(dac_valid) && (dac_valid == 1'b0 || !$isunknown({dac_x, dac_y, dac_intensity})))
     else begin
diff -ruN a/tb/tb_stroke_pkg.sv b/tb/tb_stroke_pkg.sv
--- a/tb/tb_stroke_pkg.sv
+++ b/tb/tb_stroke_pkg.sv
@@ -28,6 +28,10 @@
   localparam int COMMIT_REFUSED = 12;
   localparam int UNDERRUN = 13;
 
+  // CONTROL BITS
+  localparam int COMMIT = 0;
+  localparam int BLANK = 1;
+
   // UNUSED ENTRY BITS
   localparam logic [63:0] SPARE_END = 64'h0fff_ffff_ffff_ffff;
   localparam logic [63:0] SPARE_POINT = 64'h0fff_ffff_0000_0000;
@@ -207,6 +211,7 @@
     bit commit_pending;
     bit list_valid;
     bit core_reset;
+    bit blank;
     int setup_multipliers;
 
     function new(int setup_multipliers);
@@ -229,6 +234,7 @@
       commit_pending = 1'b0;
       list_valid = 1'b0;
       core_reset = 1'b1;
+      blank = 1'b0;
     endfunction
 
     static function bit is_staging(logic [11:0] address);
@@ -262,8 +268,9 @@
 
     function void write_register(logic [11:0] address, logic [31:0] data);
       if (address == ADDR_CONTROL) begin
-        if (data[0] && !core_reset)
+        if (data[COMMIT] && !core_reset)
           commit_pending = 1'b1;
+        blank = data[BLANK];
       end else if (address == ADDR_STATUS) begin
         if (data[CORE_RESET])
           core_reset = 1'b0;
@@ -303,6 +310,8 @@
     endfunction
 
     function logic [31:0] read_register(logic [11:0] address);
+      if (address == ADDR_CONTROL)
+        return 32'(blank) << BLANK;
       if (address == ADDR_STEP_SHIFT)
         return 32'(staging.step_shift);
       if (address == ADDR_DWELL)
@@ -665,6 +674,7 @@
 
   // BENCH CLASSES
   `include "tb_host_port.svh"
+  `include "tb_blank_tracker.svh"
   `include "tb_dac_monitor.svh"
   `include "tb_stroke_bench.svh"
 
diff -ruN a/tb/tb_test_blank.svh b/tb/tb_test_blank.svh
--- a/tb/tb_test_blank.svh
+++ b/tb/tb_test_blank.svh
@@ -0,0 +1,571 @@
+// Runs blank_list, blank_commit and blank_resets: host blanking on CONTROL bit 1.
+
+localparam int BLANK_INTENSITY = 3000;
+localparam int BLANK_LEAD = 9;         // clk_core cycles from a call of write to its write edge, about
+localparam int LAST_STEP_TRIALS = 40;
+localparam int START_OFFSET_FIRST = -2;  // write edge against the frame start edge
+localparam int START_OFFSET_LAST = 5;
+localparam int TAKE_AFTER_FRAME = 1;
+localparam int LIST_START_AFTER_FRAME = 3;
+localparam int CUT_OFFSETS [4] = '{-2, -1, 0, 1};  // core reset against the write edge
+
+typedef enum byte {CYCLE_BLANK = "b", CYCLE_STEP = "s", CYCLE_DWELL = "d"} cycle_kind_t;
+
+function string control_text(bit value);
+  return value ? "set" : "clear";
+endfunction
+
+// Kind of each cycle of the model's last stream, from its chords
+function void cycle_kinds(output cycle_kind_t kinds [$]);
+  kinds.delete();
+  foreach (model.chords[c]) begin
+    if (c > 0)
+      repeat (model.chords[c].blank)
+        kinds.push_back(CYCLE_BLANK);
+    repeat (model.chords[c].steps)
+      kinds.push_back(CYCLE_STEP);
+    repeat (interval - model.chords[c].steps)
+      kinds.push_back(CYCLE_DWELL);
+  end
+endfunction
+
+task check_control(string what);
+  logic [31:0] data;
+  read(ADDR_CONTROL, data);
+  if (data !== 32'(image.blank) << BLANK)
+    fail($sformatf("%s: CONTROL reads 0x%08h, expected 0x%08h", what, data, 32'(image.blank) << BLANK));
+  blank.settle(data[BLANK]);
+endtask
+
+// A CONTROL write between resets, whose write edge the table gives
+task write_control(logic [31:0] data, string what, output longint write_edge);
+  int writes;
+  writes = blank.control_writes;
+  write(ADDR_CONTROL, data);
+  write_edge = blank.last_write_edge;
+  if (blank.control_writes != writes + 1 || !blank.last_write_exact)
+    fail($sformatf("%s: CONTROL write not taken at an edge of the handshake table", what));
+endtask
+
+// Edge at which list cycle i of the frame on hand was registered
+function longint list_edge(int i);
+  return monitor.first_cycle - 1 + i;
+endfunction
+
+function int dark_steps(step_t observed [$], step_t stream [$]);
+  int count;
+  count = 0;
+  foreach (observed[i])
+    if (i < stream.size() && observed[i].intensity == '0 && stream[i].intensity != '0)
+      count++;
+  return count;
+endfunction
+
+function int lit_steps(step_t stream [$]);
+  int count;
+  count = 0;
+  foreach (stream[i])
+    if (stream[i].intensity != '0)
+      count++;
+  return count;
+endfunction
+
+// The whole frame dark, or the whole frame as the model draws it
+function void check_whole_frame(string what, step_t stream [$], bit dark);
+  if (monitor.observed.size() != stream.size() || stream.size() == 0)
+    fail($sformatf("%s: %0d cycles drawn, model %0d", what, monitor.observed.size(), stream.size()));
+  else if (dark && dark_steps(monitor.observed, stream) != lit_steps(stream))
+    fail($sformatf("%s: %0d of %0d lit cycles dark", what, dark_steps(monitor.observed, stream),
+                   lit_steps(stream)));
+  else if (!dark && !same_stream(monitor.observed, stream))
+    fail($sformatf("%s: the frame is not the model's stream", what));
+endfunction
+
+// The step after the write edge is the first with the new value, the one
+// registered at the write edge the last with the old
+function void check_switch(string what, step_t stream [$], int landed, bit value);
+  step_t before_write;
+  step_t after_write;
+  if (landed < 1 || landed >= monitor.observed.size() || landed >= stream.size()) begin
+    fail($sformatf("%s: write edge outside the list (list cycle %0d)", what, landed));
+    return;
+  end
+  before_write = monitor.observed[landed - 1];
+  after_write = monitor.observed[landed];
+  if (before_write.intensity != (value ? stream[landed - 1].intensity : 12'd0)
+      || after_write.intensity != (value ? 12'd0 : stream[landed].intensity))
+    fail($sformatf("%s: list cycles %0d and %0d drawn at %0d and %0d around the write edge", what,
+                   landed - 1, landed, before_write.intensity, after_write.intensity));
+endfunction
+
+task prepare_blank(int vectors, output list_builder list);
+  config_set_t set;
+  wait_busy_clear("blanking setup");
+  if (image.core_reset)
+    clear_core_reset();
+  clear_status(32'h0000_3f00 & ~(32'd1 << CORE_RESET));
+  set = plain_set(0);
+  set.dwell = 8'd200;
+  write_set(set);
+  list = limit_list(vectors, BLANK_INTENSITY);
+  write_list(list.entries);
+endtask
+
+// Waits until the monitor has taken a number of steps of the frame on hand
+task wait_list_index(int steps, string what);
+  int waited;
+  waited = 0;
+  while (monitor.index < steps && !monitor.finished && waited < START_LIMIT + steps) begin
+    @(posedge vif.clk_core);
+    waited++;
+  end
+  if (monitor.index < steps)
+    fail($sformatf("%s: list ended or did not start before step %0d", what, steps));
+endtask
+
+// MID-LIST WRITES
+// CONTROL writes aimed at list cycles; each write edge must fall on the
+// kind of cycle named, and the step after it is the first changed. BLANK
+// follows bit 1 of each word, whatever the others are.
+task blank_frame(string what, logic [31:0] words [$], int targets [$], cycle_kind_t wanted [$]);
+  step_t stream [$];
+  cycle_kind_t kinds [$];
+  bit list_error;
+  longint write_edge;
+  int landed [$];
+  string name;
+
+  predict(stream, list_error);
+  cycle_kinds(kinds);
+  if (kinds.size() != stream.size())
+    fail($sformatf("bench: %0d cycle kinds for a stream of %0d", kinds.size(), stream.size()));
+  monitor.arm(stream);
+  pulse_frame_sync();
+  foreach (targets[k]) begin
+    name = $sformatf("%s, 0x%08h aimed at list cycle %0d", what, words[k], targets[k]);
+    wait_list_index(targets[k] - BLANK_LEAD, name);
+    write_control(words[k], name, write_edge);
+    landed.push_back(int'(write_edge + 1 - list_edge(0)));
+    if (landed[k] < 0 || landed[k] >= kinds.size() || kinds[landed[k]] != wanted[k])
+      fail($sformatf("%s: write edge before list cycle %0d, not a cycle of kind %c", name, landed[k],
+                     wanted[k]));
+    else
+      $display("%s: first changed step at list cycle %0d (%c)", name, landed[k], kinds[landed[k]]);
+  end
+  wait_list_end(stream.size(), LIST_ENTRIES, what);
+  foreach (landed[k])
+    check_switch($sformatf("%s, write %0d", what, k), stream, landed[k], words[k][BLANK]);
+  check_control(what);
+endtask
+
+// LAST STEP
+// Frames of two lists, one ending on a lit step and one in a dwell, with a
+// write aimed one edge before, at and after the edge that registers the
+// last step. The last step is changed only when registered after the write
+// edge.
+task blank_last_step();
+  list_builder ends_lit;
+  list_builder ends_dwell;
+  step_t stream [$];
+  bit list_error;
+  bit value;
+  bit seen [2][3];
+  int lead [2][3];
+  int wanted;
+  int offset;
+  int covered;
+  int trial;
+  longint write_edge;
+  longint last_edge;
+  string name;
+
+  ends_lit = new(interval, 0);
+  ends_lit.attr(BLANK_INTENSITY);
+  ends_lit.draw(256 + interval, 0);
+  ends_lit.finish();
+  ends_dwell = new(interval, 0);
+  ends_dwell.attr(BLANK_INTENSITY);
+  ends_dwell.draw(256 + interval, 0);
+  ends_dwell.draw(256 + interval, 6);
+  ends_dwell.finish();
+
+  // One list in each bank, so that each commit swaps to the other
+  write_list(ends_lit.entries);
+  commit();
+  draw("last step, list ending on a lit step");
+  write_list(ends_dwell.entries);
+  foreach (lead[v, w])
+    lead[v][w] = BLANK_LEAD + 1 - w;
+
+  // Each frame aims at the next offset not yet reached
+  covered = 0;
+  wanted = 0;
+  value = 1'b0;
+  for (trial = 0; trial < LAST_STEP_TRIALS && covered < 6; trial++) begin
+    do begin
+      value = !value;
+      if (!value)
+        wanted = (wanted + 1) % 3;
+    end while (seen[value][wanted]);
+    write(ADDR_CONTROL, (32'(!value) << BLANK) | 32'd1);
+    predict(stream, list_error);
+    monitor.arm(stream);
+    core_cycles(random_range(0, 6));
+    pulse_frame_sync();
+    wait_list_index(stream.size() - lead[value][wanted], "last step");
+    name = $sformatf("last step, %s, list of %0d cycles", control_text(value), stream.size());
+    write_control(32'(value) << BLANK, name, write_edge);
+    wait_list_end(stream.size(), LIST_ENTRIES, name);
+    last_edge = list_edge(stream.size() - 1);
+    offset = int'(write_edge - last_edge);
+    if (monitor.observed.size() != stream.size()) begin
+      fail($sformatf("%s: %0d cycles drawn", name, monitor.observed.size()));
+    end else if (monitor.observed[stream.size() - 1].intensity
+                 != (offset < 0 ? (value ? 12'd0 : stream[stream.size() - 1].intensity)
+                                : (value ? stream[stream.size() - 1].intensity : 12'd0))) begin
+      fail($sformatf("%s: write edge %0d from the last step's, last step drawn at %0d", name, offset,
+                     monitor.observed[stream.size() - 1].intensity));
+    end
+    if (offset >= -1 && offset <= 1 && !seen[value][offset + 1]) begin
+      seen[value][offset + 1] = 1'b1;
+      covered++;
+      $display("%s: write edge %0d from the last step's", name, offset);
+    end
+    lead[value][wanted] += offset - (wanted - 1);
+    if (lead[value][wanted] < 2)
+      lead[value][wanted] = 2;
+  end
+  if (covered < 6)
+    fail($sformatf("last step: %0d of 6 write edge offsets reached in %0d frames", covered, trial));
+  check_control("last step");
+endtask
+
+// FRAME START, TAKE AND LIST START
+// The write edge at each offset from the edge that samples frame_sync high,
+// with a commit pending: the take, the list start and the list are as
+// without the write, and the list has the new value from its first step.
+// The offsets reach past the take and the list start. Since frame_sync must
+// rise before the take for the later offsets, the write edge is predicted
+// when reg_req rises, from the clock periods, and the take must confirm it.
+task blank_frame_start();
+  step_t stream [$];
+  bit list_error;
+  bit value;
+  int writes;
+  longint write_edge;
+  longint frame_edge;
+  realtime take_time;
+  string name;
+
+  for (int offset = START_OFFSET_FIRST; offset <= START_OFFSET_LAST; offset++) begin
+    value = offset % 2 != 0;
+    name = $sformatf("%s with the write edge %0d edges from the frame start", control_text(value), offset);
+    core_cycles(random_range(0, 6));
+    write(ADDR_CONTROL, (32'(!value) << BLANK) | 32'd1);
+    check_status(32'h0000_3f0f, 32'd0, {name, ", commit pending"});
+    predict(stream, list_error);
+    monitor.arm(stream);
+    cfg_cycles(8);
+
+    writes = blank.control_writes;
+    fork
+      write(ADDR_CONTROL, 32'(value) << BLANK);
+      begin
+        @(posedge vif.reg_req);
+        take_time = blank.cfg_time + blank.cfg_period;
+        write_edge = blank.core_at_time(take_time, core_period) + blank_tracker::WRITE_EDGES;
+        frame_edge = write_edge - offset;
+        if (!blank.synced || blank.busy || blank.ready_cfg > blank.cfg_edges + 1 || blank.cfg_period == 0.0
+            || frame_edge <= blank.core_edges) begin
+          fail($sformatf("%s: write edge %0d cannot be placed", name, write_edge));
+        end else begin
+          while (blank.core_edges < frame_edge - 1) begin
+            @(posedge vif.clk_core);
+            #1;
+          end
+          vif.frame_sync = 1'b1;
+          core_cycles(3);
+          #1;
+          vif.frame_sync = 1'b0;
+        end
+      end
+    join
+    if (blank.control_writes != writes + 1 || !blank.last_write_exact || blank.last_write_edge != write_edge)
+      fail($sformatf("%s: write edge %0d, predicted %0d", name, blank.last_write_edge, write_edge));
+    wait_list_end(stream.size(), LIST_ENTRIES, name);
+    if (blank.last_write_edge - monitor.frame_edge != offset)
+      fail($sformatf("%s: frame start sampled at edge %0d, write edge %0d", name, monitor.frame_edge,
+                     blank.last_write_edge));
+    check_whole_frame(name, stream, value);
+    check_status(32'h0000_3f0f, 32'd0, {name, ", commit taken"});
+    check_control(name);
+    $display("%s: frame start edge %0d, take %0d, list start %0d, write edge %0d", name, monitor.frame_edge,
+             monitor.frame_edge + TAKE_AFTER_FRAME, monitor.frame_edge + LIST_START_AFTER_FRAME,
+             blank.last_write_edge);
+  end
+endtask
+
+task test_blank_list();
+  list_builder list;
+  step_t stream [$];
+  longint write_edge;
+
+  prepare_blank(4, list);
+  check_control("BLANK after the setup");
+  commit();
+  draw_frame("blanking, reference", stream);
+  check_control("BLANK clear, list drawn");
+
+  // Set on a lit step and cleared in a dwell, then set in a dwell and
+  // cleared on a lit step. The list is drawn again without a commit.
+  blank_frame("mid-list", '{32'h2, 32'h0, 32'h2, 32'h0}, '{100, 318, 375, 520},
+              '{CYCLE_STEP, CYCLE_DWELL, CYCLE_DWELL, CYCLE_STEP});
+  // The last write leaves the end of the list dark
+  blank_frame("mid-list, second list", '{32'h2, 32'h0, 32'h2}, '{1000, 1200, 1450},
+              '{CYCLE_STEP, CYCLE_DWELL, CYCLE_STEP});
+
+  // In the idle wait
+  write_control(32'd0, "idle, clear", write_edge);
+  check_control("idle, clear");
+  draw_frame("frame after a clear in the idle wait", stream);
+  check_whole_frame("frame after a clear in the idle wait", stream, 1'b0);
+  write_control(32'd1 << BLANK, "idle, set", write_edge);
+  check_control("idle, set");
+  draw_frame("frame after a set in the idle wait", stream);
+  check_whole_frame("frame after a set in the idle wait", stream, 1'b1);
+
+  blank_last_step();
+  blank_frame_start();
+  write(ADDR_CONTROL, 32'd0);
+  check_status(32'h0000_3f0f, 32'd0, "blank_list end");
+endtask
+
+// COMMIT AND BLANK IN ONE WRITE
+task test_blank_commit();
+  list_builder list;
+  list_builder second;
+  step_t stream [$];
+  longint write_edge;
+
+  prepare_blank(2, list);
+
+  // 0x3 commits and blanks, 0x2 and 0x0 only load BLANK while the commit waits
+  write_control(32'h3, "commit and blank", write_edge);
+  check_status(32'h0000_3f0f, 32'd0, "commit and blank");
+  check_control("commit and blank");
+  write_control(32'h0, "clear while a commit is pending", write_edge);
+  check_control("clear while a commit is pending");
+  write_control(32'h2, "set while a commit is pending", write_edge);
+  check_control("set while a commit is pending");
+  check_status(32'h0000_3f0f, 32'd0, "BLANK written while a commit is pending");
+  draw_frame("list committed with BLANK set", stream);
+  check_whole_frame("list committed with BLANK set", stream, 1'b1);
+  check_control("after the dark list");
+
+  // 0x1 commits and lights, and a second commit while it waits changes nothing
+  second = new(interval, 0);
+  second.attr(BLANK_INTENSITY - 500);
+  second.draw(200, 200);
+  second.draw(0, 200);
+  second.finish();
+  write_list(second.entries);
+  write_control(32'h1, "commit and light", write_edge);
+  write_control(32'h3, "second commit, set", write_edge);
+  check_status(32'h0000_3f0f, 32'd0, "second commit");
+  check_control("second commit, set");
+  write_control(32'h1, "third commit, clear", write_edge);
+  check_control("third commit, clear");
+  draw_frame("list committed with BLANK clear", stream);
+  check_whole_frame("list committed with BLANK clear", stream, 1'b0);
+
+  // While core_reset is set: bit 1 is never refused, bit 0 as before
+  write_control(32'h2, "set before a core reset", write_edge);
+  pulse_reset(1'b1, 1'b0, RESET_NS);
+  check_control("after a core reset");
+  write_control(32'h2, "set while core_reset is set", write_edge);
+  check_status(32'h0000_3f0f, 32'd0, "set while core_reset is set");
+  check_control("set while core_reset is set");
+  write_control(32'h3, "commit and set while core_reset is set", write_edge);
+  check_status(32'h0000_3f0f, 32'd1 << COMMIT_REFUSED, "commit and set while core_reset is set");
+  check_control("commit and set while core_reset is set");
+  clear_status(32'd1 << COMMIT_REFUSED);
+  write_control(32'h1, "commit and clear while core_reset is set", write_edge);
+  check_status(32'h0000_3f0f, 32'd1 << COMMIT_REFUSED, "commit and clear while core_reset is set");
+  check_control("commit and clear while core_reset is set");
+  clear_status(32'd1 << COMMIT_REFUSED);
+  write_control(32'h2, "set again while core_reset is set", write_edge);
+  check_status(32'h0000_3f0f, 32'd0, "set again while core_reset is set");
+
+  // BLANK stays through the reload and the commit
+  clear_core_reset();
+  check_control("core_reset cleared");
+  prepare_blank(2, list);
+  write_control(32'h3, "commit and set after the reload", write_edge);
+  draw_frame("list after a core reset, BLANK set", stream);
+  check_whole_frame("list after a core reset, BLANK set", stream, 1'b1);
+  write_control(32'h0, "clear", write_edge);
+  draw_frame("list after a core reset, BLANK clear", stream);
+  check_whole_frame("list after a core reset, BLANK clear", stream, 1'b0);
+
+  // In a list, with BLANK set: 0x1 commits and lights from the next step
+  write_list(list.entries);
+  write_control(32'h2, "set before a commit in a list", write_edge);
+  blank_frame("commit of 0x1 in a list", '{32'h1}, '{100}, '{CYCLE_STEP});
+  check_status(32'h0000_3f0f, 32'd0, "commit of 0x1 in a list");
+  draw_frame("list of the commit of 0x1", stream);
+  check_whole_frame("list of the commit of 0x1", stream, 1'b0);
+
+  // In a list, with BLANK clear: all ones commits and blanks, bits 31:2 ignored
+  write_list(list.entries);
+  blank_frame("write of all ones in a list", '{32'hffff_ffff}, '{318}, '{CYCLE_DWELL});
+  check_status(32'h0000_3f0f, 32'd0, "write of all ones in a list");
+  draw_frame("list of the write of all ones", stream);
+  check_whole_frame("list of the write of all ones", stream, 1'b1);
+  check_control("after the list of the write of all ones");
+  write_control(32'h0, "clear at the end", write_edge);
+  check_status(32'h0000_3f0f, 32'd0, "blank_commit end");
+endtask
+
+// RESETS
+// A reset in the middle of a list, with BLANK set or clear before it, and
+// a CONTROL read or write as the first request after the reset ends.
+task blank_reset(bit core, bit cfg, bit value_before, bit first_write, bit value_written);
+  list_builder list;
+  step_t stream [$];
+  bit list_error;
+  logic [31:0] data;
+  bit acked;
+  int steps;
+  int window_writes;
+  string name;
+
+  name = $sformatf("%s reset with BLANK %s, then a CONTROL %s",
+                   core && cfg ? "both" : core ? "core" : "cfg", control_text(value_before),
+                   first_write ? $sformatf("write of %0d", value_written) : "read");
+  prepare_blank(8, list);
+  write(ADDR_CONTROL, (32'(value_before) << BLANK) | 32'd1);
+  predict(stream, list_error);
+  monitor.arm(stream);
+  pulse_frame_sync();
+  wait_list_index(400 + random_range(0, 300), name);
+
+  window_writes = blank.window_writes;
+  fork
+    pulse_reset(core, cfg, RESET_NS);
+    begin
+      if (cfg)
+        @(posedge vif.rst_cfg_n);
+      else
+        @(posedge vif.rst_core_n);
+      if (first_write) begin
+        host.transfer(1'b1, ADDR_CONTROL, 32'(value_written) << BLANK, data, acked);
+        if (acked)
+          void'(image.write(ADDR_CONTROL, 32'(value_written) << BLANK));
+      end else begin
+        host.transfer(1'b0, ADDR_CONTROL, '0, data, acked);
+        if (acked && data !== 32'(core ? 1'b0 : value_before) << BLANK)
+          fail($sformatf("%s: first access read CONTROL 0x%08h", name, data));
+      end
+      if (!acked)
+        fail($sformatf("%s: first access after the reset not acknowledged", name));
+    end
+  join
+  if (!core && first_write && value_written != value_before && blank.window_writes != window_writes + 1)
+    fail($sformatf("%s: the write after the reset was not seen to change BLANK", name));
+
+  if (core) begin
+    monitor.wait_finished(8, acked);
+    monitor.close_frame();
+    steps = monitor.observed.size();
+    if (steps >= stream.size())
+      fail($sformatf("%s: the list was not cut", name));
+  end else begin
+    wait_list_end(stream.size(), LIST_ENTRIES, name);
+    steps = monitor.observed.size();
+    if (steps != stream.size())
+      fail($sformatf("%s: list of %0d cycles drawn in %0d", name, stream.size(), steps));
+  end
+  $display("%s: %0d of %0d cycles drawn, %0d dark", name, steps, stream.size(),
+           dark_steps(monitor.observed, stream));
+  check_control(name);
+  check_status(32'h0000_3f0f, 32'd0, name);
+endtask
+
+// A CONTROL write of 1 in a list, cut by a core reset that is first
+// sampled at an offset from its write edge. Whether or not the write is
+// performed, the reset clears BLANK, so the first read after it gives 0.
+task blank_cut_write(int offset);
+  list_builder list;
+  step_t stream [$];
+  bit list_error;
+  logic [31:0] data;
+  bit acked;
+  bit done;
+  int writes;
+  longint write_edge;
+  string name;
+
+  name = $sformatf("CONTROL write of 1 cut by a core reset %0d edges from its write edge", offset);
+  prepare_blank(8, list);
+  write(ADDR_CONTROL, 32'd1);
+  predict(stream, list_error);
+  monitor.arm(stream);
+  pulse_frame_sync();
+  wait_list_index(400 + random_range(0, 300), name);
+
+  writes = blank.control_writes;
+  fork
+    begin
+      host.transfer(1'b1, ADDR_CONTROL, 32'd1 << BLANK, data, acked);
+      if (!acked)
+        fail($sformatf("%s: the cut write ended without reg_ack", name));
+    end
+    begin
+      while (blank.control_writes == writes) begin
+        @(posedge vif.clk_core);
+        #1;
+      end
+      write_edge = blank.last_write_edge;
+      if (!blank.last_write_exact || write_edge + offset - 1 < blank.core_edges) begin
+        fail($sformatf("%s: write edge %0d leaves no time for the reset", name, write_edge));
+      end else begin
+        while (blank.core_edges < write_edge + offset - 1) begin
+          @(posedge vif.clk_core);
+          #1;
+        end
+        pulse_reset(1'b1, 1'b0, RESET_NS);
+      end
+    end
+  join
+  monitor.wait_finished(8, done);
+  monitor.close_frame();
+  if (monitor.observed.size() >= stream.size())
+    fail($sformatf("%s: the list was not cut", name));
+
+  read(ADDR_CONTROL, data);
+  if (data !== 32'd0)
+    fail($sformatf("%s: CONTROL reads 0x%08h after the reset", name, data));
+  blank.settle(data[BLANK]);
+  $display("%s: %0d of %0d cycles drawn, %0d dark, CONTROL 0x%08h after the reset", name,
+           monitor.observed.size(), stream.size(), dark_steps(monitor.observed, stream), data);
+  check_status(32'h0000_3f0f, 32'd0, name);
+endtask
+
+task test_blank_resets();
+  list_builder list;
+
+  // The core reset clears BLANK, the port reset keeps it
+  blank_reset(1'b1, 1'b0, 1'b1, 1'b0, 1'b0);
+  blank_reset(1'b1, 1'b0, 1'b0, 1'b1, 1'b1);
+  blank_reset(1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
+  blank_reset(1'b0, 1'b1, 1'b1, 1'b1, 1'b0);
+  blank_reset(1'b0, 1'b1, 1'b0, 1'b1, 1'b1);
+  blank_reset(1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
+  blank_reset(1'b1, 1'b1, 1'b0, 1'b1, 1'b1);
+  foreach (CUT_OFFSETS[i])
+    blank_cut_write(CUT_OFFSETS[i]);
+  prepare_blank(2, list);
+  write(ADDR_CONTROL, 32'd1);
+  draw("blank_resets end");
+  check_status(32'h0000_3f0f, 32'd0, "blank_resets end");
+endtask
