diff -ruN a/tb/tb_blank_tracker.svh b/tb/tb_blank_tracker.svh
--- a/tb/tb_blank_tracker.svh
+++ b/tb/tb_blank_tracker.svh
@@ -360,7 +360,7 @@
   function void take(bit write, logic [11:0] address, logic [31:0] wdata);
     busy = 1'b1;
     request_low = 1'b0;
-    exact = synced && (address[11:10] == 2'd0 || address[11:10] == 2'd3);
+    exact = synced && address[11:10] == 2'd0;
     ack_level_edge = core_at[int'(cfg_edges % HISTORY)] + ACK_LEVEL_EDGES;
     write_edge = core_at[int'(cfg_edges % HISTORY)] + WRITE_EDGES;
     write_exact = exact;
diff -ruN a/tb/tb_stroke_bench.svh b/tb/tb_stroke_bench.svh
--- a/tb/tb_stroke_bench.svh
+++ b/tb/tb_stroke_bench.svh
@@ -300,8 +300,9 @@
     host.read(ADDR_PARAMS, params);
     setup_multipliers = int'(params[2:0]);
     interval = setup_interval(setup_multipliers);
-    if (interval == 0 || params[15:8] != 8'(interval) || params[31:16] != 16'd0 || params[7:3] != 5'd0) begin
-      fail($sformatf("PARAMS 0x%08h is not a setup multiplier count and its interval", params));
+    if (interval == 0 || params[15:8] != 8'(interval) || params[19:16] != 4'(LIST_DEPTH_CODE)
+        || params[31:20] != 12'd0 || params[7:3] != 5'd0) begin
+      fail($sformatf("PARAMS 0x%08h is not a setup multiplier count, its interval and the list depth", params));
       if (interval == 0) begin
         setup_multipliers = 2;
         interval = 40;
@@ -328,6 +329,7 @@
   `include "tb_test_corners.svh"
   `include "tb_test_limit.svh"
   `include "tb_test_blank.svh"
+  `include "tb_test_lists.svh"
 
   // One run can hold several tests, separated by commas, in that order
   task run();
@@ -360,6 +362,12 @@
         "blank_list": test_blank_list();
         "blank_commit": test_blank_commit();
         "blank_resets": test_blank_resets();
+        "list_full": test_list_full();
+        "list_unended": test_list_unended();
+        "fill_read_back": test_fill_read_back();
+        "region3_refused": test_region3_refused();
+        "region3_swap": test_region3_swap();
+        "params": test_params();
         default: fail($sformatf("unknown test '%s'", names[i]));
       endcase
     end
diff -ruN a/tb/tb_stroke_pkg.sv b/tb/tb_stroke_pkg.sv
--- a/tb/tb_stroke_pkg.sv
+++ b/tb/tb_stroke_pkg.sv
@@ -15,6 +15,10 @@
   localparam logic [11:0] ADDR_COEF_Y = 12'h030;
   localparam logic [11:0] ADDR_FONT = 12'h400;
   localparam logic [11:0] ADDR_FILL = 12'h800;
+  localparam logic [11:0] ADDR_REGION3 = 12'hc00;   // fill bank from entry 512
+
+  // PARAMS bits 19:16, log2 of the list depth minus 9
+  localparam int LIST_DEPTH_CODE = $clog2(LIST_ENTRIES) - 9;
 
   // STATUS BITS
   localparam int COMMIT_PENDING = 0;
@@ -244,9 +248,10 @@
           || (address >= ADDR_COEF_Y && address < ADDR_COEF_Y + 10);
     endfunction
 
-    // Returns 1 when the write is refused
+    // Returns 1 when the write is refused. Regions 2 and 3 both hold the
+    // fill bank, entry address[10:1].
     function bit write(logic [11:0] address, logic [31:0] data);
-      if (commit_pending && (address[11:10] == 2'd2 || is_staging(address)))
+      if (commit_pending && (address[11] || is_staging(address)))
         return 1'b1;
       case (address[11:10])
         2'd0: write_register(address, data);
@@ -254,14 +259,13 @@
           font[address[9:0]] = data;
           font_written[address[9:0]] = 1'b1;
         end
-        2'd2: begin
-          bank_written[!active_bank][address[9:0]] = 1'b1;
+        default: begin
+          bank_written[!active_bank][address[10:0]] = 1'b1;
           if (address[0])
-            bank[!active_bank][address[9:1]][63:32] = data;
+            bank[!active_bank][address[10:1]][63:32] = data;
           else
-            bank[!active_bank][address[9:1]][31:0] = data;
+            bank[!active_bank][address[10:1]][31:0] = data;
         end
-        default: ;
       endcase
       return 1'b0;
     endfunction
@@ -293,7 +297,7 @@
     function bit known(logic [11:0] address);
       case (address[11:10])
         2'd1: return font_written[address[9:0]];
-        2'd2: return bank_written[!active_bank][address[9:0]];
+        2'd2, 2'd3: return bank_written[!active_bank][address[10:0]];
         default: return 1'b1;
       endcase
     endfunction
@@ -303,9 +307,8 @@
       case (address[11:10])
         2'd0: return read_register(address);
         2'd1: return font[address[9:0]];
-        2'd2: return address[0] ? bank[!active_bank][address[9:1]][63:32]
-                                : bank[!active_bank][address[9:1]][31:0];
-        default: return 32'd0;
+        default: return address[0] ? bank[!active_bank][address[10:1]][63:32]
+                                   : bank[!active_bank][address[10:1]][31:0];
       endcase
     endfunction
 
@@ -319,7 +322,7 @@
       if (address == ADDR_INTENSITY_LIMIT)
         return 32'(staging.intensity_limit);
       if (address == ADDR_PARAMS)
-        return {16'd0, 8'(setup_interval(setup_multipliers)), 5'd0, 3'(setup_multipliers)};
+        return {12'd0, 4'(LIST_DEPTH_CODE), 8'(setup_interval(setup_multipliers)), 5'd0, 3'(setup_multipliers)};
       if (address >= ADDR_GAIN && address < ADDR_GAIN + 16)
         return 32'(staging.gain[address - ADDR_GAIN]);
       if (address >= ADDR_COEF_X && address < ADDR_COEF_X + 10)
diff -ruN a/tb/tb_test_errors.svh b/tb/tb_test_errors.svh
--- a/tb/tb_test_errors.svh
+++ b/tb/tb_test_errors.svh
@@ -129,7 +129,7 @@
   end
 
   // UNTERMINATED LIST
-  // 512 entries without END; entry 511 is a vector and is drawn.
+  // 1024 entries without END; entry 1023 is a vector and is drawn.
   list = new(interval, 0);
   list.attr(2200);
   x = 0;
@@ -141,10 +141,10 @@
       list.attr(list.entries.size() * 8);
     end
   end
-  run_list("512 entries without END", list, stream);
+  run_list("1024 entries without END", list, stream);
   if (!model.list_error)
     fail("bench: the model finds no error in an unterminated list");
-  check_end_points("512 entries without END", list, monitor.observed);
+  check_end_points("1024 entries without END", list, monitor.observed);
 
   // RUNAWAY GLYPHS
   // 63 strokes each; glyph 0x41 and 0x43 wrap past word 1023 into the
diff -ruN a/tb/tb_test_lists.svh b/tb/tb_test_lists.svh
--- a/tb/tb_test_lists.svh
+++ b/tb/tb_test_lists.svh
@@ -0,0 +1,426 @@
+// Runs of the 1024-entry banks: whole lists, the fill bank over regions 2 and 3, and PARAMS.
+
+localparam int SATURATING_CIRCLES = 520;   // radius-0 circles of 128 blank cycles each
+localparam int FILL_TIMING_TRANSFERS = 64;
+localparam int LONGEST_ACCESS = 40;        // clk_core edges from the take to the acknowledge level
+localparam logic [11:0] SWAP_WORD = 12'he11;   // high word of entry 776
+
+// Entries on either side of the two halves of a bank
+int edge_entries [$] = '{0, LIST_ENTRIES / 2 - 1, LIST_ENTRIES / 2, LIST_ENTRIES - 1};
+
+// Vectors stand at these entries, the rest being entries that cost one blank
+// cycle each and draw nothing
+int vector_entries [$] = '{1, 2, 3, 255, 256, 510, 511, 512, 513, 767, 768, 1020, 1021, 1022};
+
+function bit vector_entry(int index);
+  foreach (vector_entries[i])
+    if (vector_entries[i] == index)
+      return 1'b1;
+  return 1'b0;
+endfunction
+
+function string bank_name(bit bank);
+  return bank ? "B" : "A";
+endfunction
+
+function logic [11:0] entry_word(int entry, bit high);
+  return ADDR_FILL + 12'(2 * entry + int'(high));
+endfunction
+
+// LISTS OF 1024 ENTRIES
+// Each vector goes to a point of its own entry, so an entry read twice,
+// skipped or taken from the other half of the bank moves a step. A
+// saturating list has radius-0 circles from entry 4 on instead, and its
+// next vector follows them.
+function list_builder full_list(bit saturate, logic [3:0] last);
+  list_builder list;
+  int index;
+
+  list = new(interval, 0, 1'b1);
+  list.font = image.font;
+  list.attr(random_range(1000, 4095));
+  while (list.entries.size() < LIST_ENTRIES - 1) begin
+    index = list.entries.size();
+    if (saturate && index >= 4 && index < 4 + SATURATING_CIRCLES) begin
+      list.arc(0, random_range(0, 1023), chance(50) ? 1024 : -1024);
+    end else if (vector_entry(index) || (saturate && index == 4 + SATURATING_CIRCLES)) begin
+      list.draw(2 * index - LIST_ENTRIES, index % 2 == 0 ? 20 : -20);
+    end else begin
+      case (random_range(0, 4))
+        0: list.attr(random_range(0, 4095));
+        1: list.set_matrix(random_range(128, 640), random_range(-200, 200), random_range(-200, 200),
+                           random_range(128, 640));
+        2: list.move(list.point_x, list.point_y);
+        3: list.draw(list.point_x, list.point_y);
+        default: list.arc(random_range(0, 65535), random_range(0, 1023), 0);
+      endcase
+    end
+  end
+
+  // Entry 1023
+  case (last)
+    OP_ARC: list.arc(400, random_range(0, 1023), chance(50) ? 96 : -96);
+    OP_CHAR: list.character(7'h33);
+    default: list.finish();
+  endcase
+  if (list.entries.size() != LIST_ENTRIES)
+    fail($sformatf("bench: a full list of %0d entries", list.entries.size()));
+  return list;
+endfunction
+
+// Draws a list of the whole bank and checks that every cycle of it came
+task draw_whole_bank(string what, list_builder list, bit list_error);
+  step_t stream [$];
+
+  run_list(what, list, stream);
+  if (model.list_error !== list_error)
+    fail($sformatf("bench: %s: the model gives list_error %b", what, model.list_error));
+  if (monitor.observed.size() != stream.size())
+    fail($sformatf("%s: %0d of %0d cycles drawn", what, monitor.observed.size(), stream.size()));
+  check_end_points(what, list, monitor.observed);
+  $display("%s: %0d entries, %0d chords, %0d cycles", what, list.entries.size(), model.chords.size(),
+           stream.size());
+endtask
+
+// A list ending at END in entry 1023 in each bank. The second gives more
+// blank cycles between two vectors than the blank count holds.
+task test_list_full();
+  list_builder list;
+  string what;
+  bit saturated;
+
+  clear_core_reset();
+  write_set(plain_set(0));
+
+  what = $sformatf("full list in bank %s", bank_name(!image.active_bank));
+  draw_whole_bank(what, full_list(1'b0, OP_END), 1'b0);
+
+  what = $sformatf("full list in bank %s", bank_name(!image.active_bank));
+  list = full_list(1'b1, OP_END);
+  draw_whole_bank(what, list, 1'b0);
+  saturated = 1'b0;
+  foreach (model.chords[c])
+    saturated |= model.chords[c].blank == BLANK_LIMIT;
+  if (!saturated)
+    fail($sformatf("bench: %s: no blank count at its limit before entry %0d", what, 4 + SATURATING_CIRCLES));
+  check_status(32'h0000_3f0f, 32'd0, "full lists end");
+endtask
+
+// A list without END in each bank, whose entry 1023 is an arc in one and a
+// character in the other; either is drawn, and list_error is set
+task test_list_unended();
+  string what;
+
+  clear_core_reset();
+  write_set(plain_set(0));
+  write(ADDR_FONT + 12'h033, font_directory(900, 5));
+  write(ADDR_FONT + 12'd900, font_stroke(1'b0, -20, 10));
+  write(ADDR_FONT + 12'd901, font_stroke(1'b1, 30, 10));
+  write(ADDR_FONT + 12'd902, font_stroke(1'b1, 30, -25));
+  write(ADDR_FONT + 12'd903, font_stroke(1'b0, -20, -25));
+  write(ADDR_FONT + 12'd904, font_stroke(1'b1, 0, 0));
+
+  what = $sformatf("list without END in bank %s, an arc at entry 1023", bank_name(!image.active_bank));
+  draw_whole_bank(what, full_list(1'b0, OP_ARC), 1'b1);
+  what = $sformatf("list without END in bank %s, a character at entry 1023", bank_name(!image.active_bank));
+  draw_whole_bank(what, full_list(1'b0, OP_CHAR), 1'b1);
+  check_status(32'h0000_3f0f, 32'd0, "lists without END end");
+endtask
+
+// FILL BANK AT THE EDGES OF ITS HALVES
+// Both words of entries 0, 511, 512 and 1023. Entry 0 is END, so that the
+// bank draws nothing once it is swapped in.
+task fill_edges(string what);
+  logic [31:0] value;
+
+  foreach (edge_entries[i])
+    for (int high = 0; high < 2; high++) begin
+      value = $urandom();
+      if (edge_entries[i] == 0 && high == 1)
+        value[31:28] = OP_END;
+      write(entry_word(edge_entries[i], high[0]), value);
+    end
+  read_edges(what);
+endtask
+
+task read_edges(string what);
+  logic [11:0] address;
+  logic [31:0] data;
+
+  foreach (edge_entries[i])
+    for (int high = 0; high < 2; high++) begin
+      address = entry_word(edge_entries[i], high[0]);
+      read(address, data);
+      if (data !== image.read(address))
+        fail($sformatf("%s: entry %0d %s word (0x%03h) read 0x%08h, expected 0x%08h", what, edge_entries[i],
+                       high ? "high" : "low", address, data, image.read(address)));
+    end
+endtask
+
+// FILL BANK TIMING
+// The fetcher never reads the fill bank, so a host access to it waits for
+// nothing and takes a fixed count of clk_core edges from the take to the
+// acknowledge level, one count for reads and one for writes. Each count
+// that explains every transfer of a kind is kept, and region 3 must share
+// one with region 2.
+function realtime edge_before(const ref realtime edges [$], input realtime time_ns);
+  realtime found;
+  found = -1.0;
+  foreach (edges[i])
+    if (edges[i] < time_ns - 0.0005)
+      found = edges[i];
+  return found;
+endfunction
+
+function string counts_text(bit fits [LONGEST_ACCESS + 1]);
+  string text;
+  text = "";
+  for (int count = 1; count <= LONGEST_ACCESS; count++)
+    if (fits[count])
+      text = {text, text == "" ? "" : " or ", $sformatf("%0d", count)};
+  return text == "" ? "no count" : text;
+endfunction
+
+task fill_timing();
+  realtime raise_times [$];
+  realtime ack_times [$];
+  bit write_kinds [$];
+  bit region3_kinds [$];
+  bit fits [2][2][LONGEST_ACCESS + 1];    // region 3, write, edge count
+  bit both [LONGEST_ACCESS + 1];
+  bit any_both;
+  bit write_kind;
+  bit region3;
+  logic [11:0] address;
+  logic [31:0] value;
+  logic [31:0] rdata;
+  bit acked;
+  realtime ready;
+  realtime take;
+  realtime acknowledge_rise;
+  realtime expected;
+  realtime acknowledge_fall;
+
+  cfg_cycles(20);
+  core_edges.delete();
+  cfg_edges.delete();
+  recording_edges = 1'b1;
+  record_edges();
+  for (int k = 0; k < FILL_TIMING_TRANSFERS; k++) begin
+    if (chance(20))
+      cfg_cycles(random_range(1, 3));
+    write_kind = k % 2 == 1;
+    region3 = (k / 2) % 2 == 1;
+    address = (region3 ? ADDR_REGION3 : ADDR_FILL) + 12'(random_range(0, 1023));
+    value = $urandom();
+    host.transfer(write_kind, address, value, rdata, acked);
+    if (write_kind)
+      void'(image.write(address, value));
+    else if (image.known(address) && rdata !== image.read(address))
+      fail($sformatf("fill bank timing: read 0x%03h gave 0x%08h, expected 0x%08h", address, rdata,
+                     image.read(address)));
+    raise_times.push_back(host.raise_time);
+    ack_times.push_back(acked ? host.ack_time : -1.0);
+    write_kinds.push_back(write_kind);
+    region3_kinds.push_back(region3);
+  end
+  cfg_cycles(20);
+  recording_edges = 1'b0;
+
+  foreach (fits[r, w, count])
+    fits[r][w][count] = count > 0;
+  ready = 0.0;
+  foreach (raise_times[k]) begin
+    take = edge_after(cfg_edges, raise_times[k], 1);
+    if (take < ready)
+      take = ready;
+    for (int count = 1; count <= LONGEST_ACCESS; count++) begin
+      acknowledge_rise = edge_after(core_edges, take, count);
+      expected = edge_after(cfg_edges, edge_after(cfg_edges, acknowledge_rise, 3), 1);
+      if (ack_times[k] != expected)
+        fits[region3_kinds[k]][write_kinds[k]][count] = 1'b0;
+    end
+    acknowledge_fall = edge_after(core_edges, edge_before(cfg_edges, ack_times[k]), 3);
+    ready = edge_after(cfg_edges, acknowledge_fall, 4);
+  end
+
+  for (int w = 0; w < 2; w++) begin
+    any_both = 1'b0;
+    for (int count = 0; count <= LONGEST_ACCESS; count++) begin
+      both[count] = fits[0][w][count] && fits[1][w][count];
+      any_both |= both[count];
+    end
+    if (counts_text(fits[0][w]) == "no count")
+      fail($sformatf("fill bank timing: no count of clk_core edges from the take to the acknowledge level fits every region 2 %s",
+                     w ? "write" : "read"));
+    else if (!any_both)
+      fail($sformatf("fill bank timing: region 3 %s take %s clk_core edges from the take to the acknowledge level, region 2 %s take %s",
+                     w ? "writes" : "reads", counts_text(fits[1][w]), w ? "writes" : "reads",
+                     counts_text(fits[0][w])));
+    else
+      $display("fill bank timing: %s of regions 2 and 3 take %s clk_core edges from the take to the acknowledge level",
+               w ? "writes" : "reads", counts_text(both));
+  end
+endtask
+
+// Both words of the entries beside the middle and the ends of each bank,
+// written and read back in the fill bank, then kept while the bank is
+// drawn and read back once it is the fill bank again
+task test_fill_read_back();
+  bit first;
+
+  clear_core_reset();
+  write_set(plain_set(0));
+  first = !image.active_bank;
+  fill_edges($sformatf("fill read-back, bank %s", bank_name(first)));
+  commit();
+  draw($sformatf("bank %s swapped in", bank_name(first)));
+  fill_edges($sformatf("fill read-back, bank %s", bank_name(!first)));
+  commit();
+  draw($sformatf("bank %s swapped in", bank_name(!first)));
+  read_edges($sformatf("fill read-back, bank %s after it was drawn", bank_name(first)));
+  fill_timing();
+  check_status(32'h0000_3f0f, 32'd0, "fill read-back end");
+endtask
+
+// REGION 3 WHILE A COMMIT IS PENDING
+// Writes are dropped, acknowledged and flagged, reads are served, and the
+// words land once the commit is taken; then a region 3 write at every
+// offset from the frame start that takes a commit.
+task test_region3_refused();
+  logic [11:0] words [$] = '{12'hc00, 12'hc01, SWAP_WORD, 12'hffe, 12'hfff};
+
+  clear_core_reset();
+  load_two_lists();
+  foreach (words[i])
+    write(words[i], $urandom());
+  foreach (words[i])
+    check_read(words[i], "region 3 before the commit");
+
+  commit();
+  foreach (words[i])
+    write(words[i], $urandom());
+  check_status(32'h0000_3f0f, 32'd1 << WRITE_REFUSED, "region 3 writes while a commit is pending");
+  foreach (words[i])
+    check_read(words[i], "region 3 after writes while a commit is pending");
+  clear_status(32'd1 << WRITE_REFUSED);
+  draw("commit taken after refused region 3 writes");
+
+  foreach (words[i])
+    write(words[i], $urandom());
+  foreach (words[i])
+    check_read(words[i], "region 3 after the take");
+  check_status(32'h0000_3f0f, 32'd0, "region 3 writes after the take");
+
+  write_sweep(1'b0, SWAP_WORD);
+  check_status(32'h0000_3f0f, 32'd0, "region 3 refusal end");
+endtask
+
+// REGION 3 READ AT THE SWAP
+// A read raised at each offset from a frame start that takes a commit
+// returns the word of the bank that was the fill bank when the request
+// reached the list fetcher, so either bank's word, as long as the read
+// was acknowledged before the frame start or raised after its take.
+// Offsets alternate between a region 3 word and its region 2 alias.
+task test_region3_swap();
+  step_t stream [$];
+  bit list_error;
+  bit acked;
+  bit done;
+  bit region3;
+  logic [11:0] address;
+  logic [31:0] old_word;
+  logic [31:0] new_word;
+  logic [31:0] data;
+  int old_count [2];
+  int new_count [2];
+  realtime raise_time;
+  realtime ack_time;
+
+  clear_core_reset();
+  load_two_lists();
+  write(SWAP_WORD, 32'h3300_0001);
+  write(SWAP_WORD ^ 12'h400, 32'h2200_0001);
+  commit();
+  draw("region 3 words in the first bank");
+  write(SWAP_WORD, 32'h3300_0002);
+  write(SWAP_WORD ^ 12'h400, 32'h2200_0002);
+
+  old_count = '{0, 0};
+  new_count = '{0, 0};
+  for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+    region3 = offset % 2 == 0;
+    address = region3 ? SWAP_WORD : SWAP_WORD ^ 12'h400;
+    commit();
+    old_word = image.read(address);
+    predict(stream, list_error);
+    new_word = image.read(address);
+    monitor.arm(stream);
+
+    @(posedge vif.clk_cfg);
+    fork
+      begin
+        cfg_cycles(SWEEP_LEAD - 1);
+        host.transfer(1'b0, address, '0, data, acked);
+        raise_time = host.raise_time;
+        ack_time = host.ack_time;
+      end
+      frame_sync_after(SWEEP_LEAD * CFG_PERIOD + offset * core_period);
+    join
+    monitor.wait_finished(START_LIMIT + stream.size(), done);
+    wait_busy_clear("region 3 read at the swap");
+    monitor.close_frame();
+
+    if (!acked)
+      fail($sformatf("region %0d read at the swap %0d: no reg_ack", region3 ? 3 : 2, offset));
+    else if (data === old_word && raise_time > frame_rise_time + FRAME_LATE * core_period)
+      fail($sformatf("region %0d read at the swap %0d: raised after the take, but read the old fill bank's 0x%08h",
+                     region3 ? 3 : 2, offset, data));
+    else if (data === new_word && ack_time < frame_rise_time)
+      fail($sformatf("region %0d read at the swap %0d: acknowledged before the frame start, but read the new fill bank's 0x%08h",
+                     region3 ? 3 : 2, offset, data));
+    else if (data === old_word)
+      old_count[region3]++;
+    else if (data === new_word)
+      new_count[region3]++;
+    else
+      fail($sformatf("region %0d read at the swap %0d: read 0x%08h, neither the old fill bank's 0x%08h nor the new one's 0x%08h",
+                     region3 ? 3 : 2, offset, data, old_word, new_word));
+    check_status(32'h0000_3f0f, 32'd0, "region 3 read at the swap");
+  end
+  $display("read at the swap: region 3 %0d from the old fill bank and %0d from the new, region 2 %0d and %0d",
+           old_count[1], new_count[1], old_count[0], new_count[0]);
+  if (old_count[1] == 0 || new_count[1] == 0 || old_count[0] == 0 || new_count[0] == 0)
+    fail("read at the swap did not cross the frame start in both regions");
+endtask
+
+// PARAMS
+// Bits 19:16 hold log2 of the list depth minus 9. Writes and resets leave
+// the register as it is.
+task check_params(string what);
+  logic [31:0] params;
+
+  read(ADDR_PARAMS, params);
+  if (params[19:16] !== 4'(LIST_DEPTH_CODE))
+    fail($sformatf("%s: PARAMS 0x%08h, bits 19:16 give %0d, expected %0d for %0d entries", what, params,
+                   params[19:16], LIST_DEPTH_CODE, LIST_ENTRIES));
+  if (params[2:0] !== 3'(setup_multipliers) || params[15:8] !== 8'(interval))
+    fail($sformatf("%s: PARAMS 0x%08h, expected %0d setup multipliers and interval %0d", what, params,
+                   setup_multipliers, interval));
+  if ((params & 32'hfff0_00f8) !== 32'd0)
+    fail($sformatf("%s: PARAMS 0x%08h has unused bits set", what, params));
+endtask
+
+task test_params();
+  check_params("PARAMS");
+  write(ADDR_PARAMS, 32'hffff_ffff);
+  check_params("PARAMS after a write of ones");
+  write(ADDR_PARAMS, 32'd0);
+  check_params("PARAMS after a write of zero");
+  pulse_reset(1'b0, 1'b1, RESET_NS);
+  check_params("PARAMS after a port reset");
+  pulse_reset(1'b1, 1'b0, RESET_NS);
+  check_params("PARAMS after a core reset");
+  check_status(32'h0000_3f0f, 32'd0, "params end");
+  clear_core_reset();
+endtask
diff -ruN a/tb/tb_test_regport.svh b/tb/tb_test_regport.svh
--- a/tb/tb_test_regport.svh
+++ b/tb/tb_test_regport.svh
@@ -10,7 +10,7 @@
 logic [11:0] unlisted [$] = '{12'h006, 12'h007, 12'h00d, 12'h045, 12'h085, 12'h105, 12'h205, 12'h305,
                               12'h00f, 12'h02a, 12'h02f, 12'h03a, 12'h03f, 12'h040, 12'h0ff, 12'h100,
                               12'h200, 12'h3ff};
-logic [11:0] reserved [$] = '{12'hc00, 12'hc01, 12'hc04, 12'hdef, 12'hfff};
+logic [11:0] region3_words [$] = '{12'hc00, 12'hc01, 12'hc04, 12'hdef, 12'hfff};
 
 task check_all_registers(string what);
   check_read(ADDR_CONTROL, what);
@@ -162,8 +162,8 @@
 // R2: with a commit pending, a staging write or a fill bank write at every
 // offset from the frame start that takes the commit. It is refused before
 // the take and lands after it; the frame is drawn from the committed
-// values either way.
-task write_sweep(bit limit = 1'b0);
+// values either way. The fill bank word is given, in region 2 or 3.
+task write_sweep(bit limit = 1'b0, logic [11:0] fill_target = ADDR_FILL + 12'd200);
   string what;
   step_t stream [$];
   bit list_error;
@@ -181,7 +181,7 @@
   realtime raise_time;
   realtime ack_time;
 
-  what = limit ? "write sweep of the limit" : "write sweep";
+  what = limit ? "write sweep of the limit" : fill_target[11:10] == 2'd3 ? "write sweep of region 3" : "write sweep";
   refused_count = 0;
   landed_count = 0;
   for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
@@ -189,7 +189,7 @@
     if (limit)
       target = ADDR_INTENSITY_LIMIT;
     else
-      target = offset % 2 == 0 ? ADDR_DWELL : ADDR_FILL + 12'd200;
+      target = offset % 2 == 0 ? ADDR_DWELL : fill_target;
     if (target == ADDR_DWELL)
       value = 32'(image.staging.dwell ^ 8'h5a);
     else if (target == ADDR_INTENSITY_LIMIT)
@@ -410,10 +410,11 @@
 endtask
 
 // TRANSFER TIMING
-// Region 0 reads and reserved-region writes, mostly back to back, judged
-// against the edge counts of the transfer timing in the interface
-// specification. The two clock periods drift against each other, so the
-// transfers meet every phase.
+// Region 0 reads and writes to unlisted region 0 addresses, mostly back to
+// back, judged against the edge counts of the transfer timing in the
+// interface specification. The two clock periods drift against each other,
+// so the transfers meet every phase. Region 3 holds the fill bank, whose
+// accesses may take longer.
 localparam int TIMING_TRANSFERS = 300;
 
 // Edge of the queue that is the count-th strictly after time
@@ -471,7 +472,7 @@
     if (chance(20))
       cfg_cycles(random_range(1, 3));
     write_kind = chance(30);
-    host.transfer(write_kind, write_kind ? reserved[random_range(0, reserved.size() - 1)] : ADDR_PARAMS,
+    host.transfer(write_kind, write_kind ? unlisted[random_range(0, unlisted.size() - 1)] : ADDR_PARAMS,
                   $urandom(), rdata, acked);
     raise_times.push_back(host.raise_time);
     ack_times.push_back(acked ? host.ack_time : -1.0);
@@ -540,25 +541,31 @@
   for (int address_index = 0; address_index < FONT_WORDS; address_index++)
     check_read(ADDR_FONT + 12'(address_index), "font read-back");
   for (int k = 0; k < 64; k++) begin
-    address = ADDR_FILL + 12'(k < 4 ? (k < 2 ? k : 1020 + k) : random_range(0, 1023));
+    address = ADDR_FILL + 12'(k < 4 ? (k < 2 ? k : 1020 + k) : random_range(0, 2 * LIST_ENTRIES - 1));
     write(address, $urandom());
     written[address] = 1'b1;
   end
   foreach (written[written_address])
     check_read(written_address, "fill bank read-back");
 
-  // RESERVED REGION
-  foreach (reserved[i])
-    write(reserved[i], $urandom());
-  foreach (reserved[i])
-    check_read(reserved[i], "reserved region");
-  check_read(ADDR_FONT, "font after reserved writes");
-  check_read(ADDR_FONT + 12'h001, "font after reserved writes");
-  check_read(ADDR_FONT + 12'h1ef, "font after reserved writes");
-  check_read(ADDR_FONT + 12'h3ff, "font after reserved writes");
-  check_read(ADDR_FILL, "fill bank after reserved writes");
-  check_read(ADDR_FILL + 12'h001, "fill bank after reserved writes");
-  check_all_registers("after reserved writes");
+  // REGION 3
+  // Entries 512 to 1023 of the fill bank, each word beside its alias in
+  // region 2 (the entry 512 below)
+  foreach (region3_words[i])
+    write(region3_words[i] ^ 12'h400, $urandom());
+  foreach (region3_words[i])
+    write(region3_words[i], $urandom());
+  foreach (region3_words[i]) begin
+    check_read(region3_words[i], "region 3");
+    check_read(region3_words[i] ^ 12'h400, "fill bank after region 3 writes");
+  end
+  check_read(ADDR_FONT, "font after region 3 writes");
+  check_read(ADDR_FONT + 12'h001, "font after region 3 writes");
+  check_read(ADDR_FONT + 12'h1ef, "font after region 3 writes");
+  check_read(ADDR_FONT + 12'h3ff, "font after region 3 writes");
+  check_read(ADDR_FILL, "fill bank after region 3 writes");
+  check_read(ADDR_FILL + 12'h001, "fill bank after region 3 writes");
+  check_all_registers("after region 3 writes");
   held_requests();
 
   // STATUS: CORE_RESET AND COMMIT_REFUSED
diff -ruN a/tb/tb_test_resets.svh b/tb/tb_test_resets.svh
--- a/tb/tb_test_resets.svh
+++ b/tb/tb_test_resets.svh
@@ -6,10 +6,16 @@
 localparam real TAKEN_NS = 20.0;       // the port has taken a request this long after it rose
 localparam logic [31:0] COEF_READ_VALUE = 32'h00_1357;
 
-typedef enum int {FONT_WRITE, FONT_READ, REGISTER_WRITE, REGISTER_READ, FILL_WRITE} transfer_kind_t;
+typedef enum int {FONT_WRITE, FONT_READ, REGISTER_WRITE, REGISTER_READ, FILL_WRITE, REGION3_WRITE,
+                  REGION3_READ} transfer_kind_t;
 
-// Words whose contents the sweep knows: the whole font, and 64 fill words
+// Words whose contents the sweep knows: the whole font, 64 fill words in
+// region 2 and 64 in region 3, and the last word of region 3, which only
+// the first access after a reset reads
 logic [11:0] fill_words [$];
+logic [11:0] region3_fill_words [$];
+localparam logic [11:0] REGION3_LAST = 12'hfff;
+localparam int CUT_ENTRY = 640;        // entry of the vector that a core reset cuts
 
 function string kind_name(transfer_kind_t kind);
   case (kind)
@@ -17,7 +23,9 @@
     FONT_READ: return "font read";
     REGISTER_WRITE: return "register write";
     REGISTER_READ: return "register read";
-    default: return "fill bank write";
+    FILL_WRITE: return "fill bank write";
+    REGION3_WRITE: return "region 3 write";
+    default: return "region 3 read";
   endcase
 endfunction
 
@@ -29,24 +37,31 @@
   check_read(region | ((address ^ 12'h010) & 12'h3ff), what);
   check_read(region | ((address ^ 12'h100) & 12'h3ff), what);
   check_read(region | ((address ^ 12'h200) & 12'h3ff), what);
+  if (address[11])
+    check_read(address ^ 12'h400, what);
 endtask
 
 // The first access after the reset, raised in the first clk_cfg cycle in
-// which rst_cfg_n or rst_core_n is high again; served normally.
-task first_access(bit core, string what);
-  logic [31:0] flags;
+// which rst_cfg_n or rst_core_n is high again; served normally. It reads
+// STATUS, or a word of the fill bank, which a core reset keeps.
+task first_access(bit core, string what, logic [11:0] address = ADDR_STATUS);
+  logic [31:0] data;
   bit acked;
-  host.transfer(1'b0, ADDR_STATUS, '0, flags, acked);
+  host.transfer(1'b0, address, '0, data, acked);
   if (!acked)
     fail($sformatf("%s: first access after the reset not acknowledged", what));
-  else if (flags[CORE_RESET] !== (core ? 1'b1 : image.core_reset) || flags[UNDERRUN] !== 1'b0
-           || flags[COMMIT_PENDING] !== image.commit_pending)
-    fail($sformatf("%s: first access after the reset read STATUS 0x%08h", what, flags));
+  else if (address != ADDR_STATUS && data !== image.read(address))
+    fail($sformatf("%s: first access after the reset read 0x%08h from 0x%03h, expected 0x%08h", what, data,
+                   address, image.read(address)));
+  else if (address == ADDR_STATUS && (data[CORE_RESET] !== (core ? 1'b1 : image.core_reset)
+           || data[UNDERRUN] !== 1'b0 || data[COMMIT_PENDING] !== image.commit_pending))
+    fail($sformatf("%s: first access after the reset read STATUS 0x%08h", what, data));
 endtask
 
 task reset_in_transfer(bit core, bit cfg, transfer_kind_t kind, int position);
   string what;
   logic [11:0] address;
+  logic [11:0] first_address;
   logic [31:0] old_value;
   logic [31:0] value;
   logic [31:0] rdata;
@@ -72,9 +87,11 @@
       if (image.read(address) !== COEF_READ_VALUE)
         write(address, COEF_READ_VALUE);
     end
-    default: address = fill_words[random_range(0, fill_words.size() - 1)];
+    FILL_WRITE: address = fill_words[random_range(0, fill_words.size() - 1)];
+    default: address = region3_fill_words[random_range(0, region3_fill_words.size() - 1)];
   endcase
-  write_kind = kind == FONT_WRITE || kind == REGISTER_WRITE || kind == FILL_WRITE;
+  write_kind = kind == FONT_WRITE || kind == REGISTER_WRITE || kind == FILL_WRITE || kind == REGION3_WRITE;
+  first_address = kind == REGION3_WRITE || kind == REGION3_READ ? REGION3_LAST : ADDR_STATUS;
   status_mask = core ? 32'h0000_3f0f : 32'h0000_3f0b;
   old_value = image.read(address);
   value = kind == REGISTER_WRITE ? {8'd0, 24'($urandom())} : $urandom();
@@ -92,7 +109,7 @@
       #(host.DRIVE_DELAY + RESET_LEAD + position * RESET_STEP);
       pulse_reset(core, cfg, RESET_NS);
       if (!host.request_open) begin
-        first_access(core, what);
+        first_access(core, what, first_address);
         first_done = 1'b1;
       end
     end
@@ -109,7 +126,7 @@
   if (core && !cfg && !acked)
     fail($sformatf("%s: transfer ended without reg_ack", what));
   if (!write_kind && acked) begin
-    if (kind == FONT_READ)
+    if (kind == FONT_READ || kind == REGION3_READ)
       allowed = rdata === old_value || (core && !cfg && !ack_first && rdata === 32'd0);
     else
       allowed = rdata === old_value
@@ -134,24 +151,29 @@
     check_neighbours(address, what);
   end
   if (!first_done)
-    first_access(core, what);
+    first_access(core, what, first_address);
   check_status(status_mask, 32'd0, what);
 endtask
 
 // A request raised while the core is in reset waits for its end and is
-// then served normally.
-task request_in_core_reset(int delay_cycles, bit write_kind);
+// then served normally. The fill bank keeps its words through the reset.
+task request_in_core_reset(int delay_cycles, bit write_kind, bit region3 = 1'b0);
   string what;
   logic [11:0] address;
   logic [31:0] value;
   logic [31:0] rdata;
+  logic [31:0] expected;
   bit acked;
   realtime ack_time;
 
-  what = $sformatf("%s raised %0d clk_cfg cycles into a core reset", write_kind ? "font write" : "read",
-                   delay_cycles);
+  what = $sformatf("%s%s raised %0d clk_cfg cycles into a core reset", region3 ? "region 3 " : "",
+                   write_kind ? (region3 ? "write" : "font write") : "read", delay_cycles);
   write(ADDR_COEF_X + 12'd1, COEF_READ_VALUE);
-  address = write_kind ? ADDR_FONT + 12'(random_range(0, 1023)) : ADDR_COEF_X + 12'd1;
+  if (region3)
+    address = region3_fill_words[random_range(0, region3_fill_words.size() - 1)];
+  else
+    address = write_kind ? ADDR_FONT + 12'(random_range(0, 1023)) : ADDR_COEF_X + 12'd1;
+  expected = region3 ? image.read(address) : 32'h0040_0000;
   value = $urandom();
   fork
     pulse_reset(1'b1, 1'b0, RESET_NS);
@@ -168,8 +190,8 @@
   if (write_kind) begin
     void'(image.write(address, value));
     check_read(address, what);
-  end else if (rdata !== 32'h0040_0000) begin
-    fail($sformatf("%s: read 0x%08h, expected the reset value 0x00400000", what, rdata));
+  end else if (rdata !== expected) begin
+    fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, rdata, expected));
   end
 endtask
 
@@ -214,6 +236,7 @@
   bit list_error;
   logic [11:0] address;
   int steps;
+  int cut_start;
   string name;
 
   name = core && cfg ? "both resets" : core ? "core reset" : "cfg reset";
@@ -230,23 +253,40 @@
   if (core) begin
     // The frame cut by the reset draws one vector of 118 chords. The chord
     // setup still holds most of them when the reset comes, and the list
-    // after the reset starts long before they could have drained.
+    // after the reset starts long before they could have drained. The
+    // vector stands at entry CUT_ENTRY with short vectors behind it, so the
+    // fetcher waits in the upper half of the bank when the reset comes.
     cut = new(interval, 0);
     cut.attr(2600);
+    cut.draw(40, -40);
+    while (cut.entries.size() < CUT_ENTRY)
+      cut.attr(2600);
+    cut_start = cut.cycles + cut.blank;
     cut.draw(30000, -40);
+    for (int k = 1; k <= 8; k++)
+      cut.draw(30000, 40 * k - 40);
     cut.finish();
     write_list(cut.entries);
+    write(REGION3_LAST, $urandom());
     commit();
     predict(stream, list_error);
     monitor.arm(stream);
     pulse_frame_sync();
-    while (monitor.index < 500)
+
+    // Region 3 writes to the fill bank while the list is fetched
+    while (monitor.index < 1 && !monitor.finished)
+      @(posedge vif.clk_core);
+    for (int k = 0; k < 6; k++)
+      write(ADDR_REGION3 + 12'(random_range(0, 1022)), $urandom());
+    write(REGION3_LAST, $urandom());
+
+    while (monitor.index < cut_start + 500 && !monitor.finished)
       @(posedge vif.clk_core);
     fork
       pulse_reset(1'b1, cfg, RESET_NS);
       begin
         @(posedge vif.rst_core_n);
-        first_access(1'b1, $sformatf("%s in the middle of a list", name));
+        first_access(1'b1, $sformatf("%s in the middle of a list", name), REGION3_LAST);
       end
     join
     steps = monitor.observed.size();
@@ -268,15 +308,17 @@
     fork
       background_drawing();
       begin
-        repeat (4) begin
+        for (int round = 0; round < 4; round++) begin
           steps = random_range(100, 2000);
+          address = ADDR_REGION3 + 12'(random_range(0, 1023));
+          write(address, $urandom());
           while (monitor.index < steps)
             @(posedge vif.clk_core);
           fork
             pulse_reset(1'b0, 1'b1, RESET_NS);
             begin
               @(posedge vif.rst_cfg_n);
-              first_access(1'b0, "cfg reset in the middle of a list");
+              first_access(1'b0, "cfg reset in the middle of a list", round % 2 == 1 ? address : ADDR_STATUS);
             end
           join
         end
@@ -296,8 +338,16 @@
   for (int k = 0; k < 64; k++) begin
     address = ADDR_FILL + 12'(random_range(0, 1023));
     write(address, $urandom());
+    write(address ^ 12'h400, $urandom());
     fill_words.push_back(address);
   end
+  for (int k = 0; k < 64; k++) begin
+    address = ADDR_REGION3 + 12'(random_range(0, 1022));
+    write(address, $urandom());
+    write(address ^ 12'h400, $urandom());
+    region3_fill_words.push_back(address);
+  end
+  write(REGION3_LAST, $urandom());
   background_stop = 1'b0;
   background_frames = 0;
   fork
@@ -307,17 +357,21 @@
     end
     begin
       for (int position = 0; position < RESET_POSITIONS; position++)
-        for (int kind = FONT_WRITE; kind <= FILL_WRITE; kind++)
+        for (int kind = FONT_WRITE; kind <= REGION3_READ; kind++)
           reset_in_transfer(core, cfg, transfer_kind_t'(kind), position);
       background_stop = 1'b1;
     end
   join
-  $display("%s: %0d transfers cut, %0d lists drawn meanwhile", name, RESET_POSITIONS * 5, background_frames);
+  $display("%s: %0d transfers cut, %0d lists drawn meanwhile", name, RESET_POSITIONS * (REGION3_READ + 1),
+           background_frames);
 
   // REQUEST RAISED DURING A CORE RESET
-  if (core && !cfg)
+  if (core && !cfg) begin
     for (int delay = 4; delay < 14; delay++)
       request_in_core_reset(delay, delay % 2 == 1);
+    for (int delay = 4; delay < 14; delay++)
+      request_in_core_reset(delay, delay % 2 == 0, 1'b1);
+  end
 
   wait_busy_clear(name);
   check_status(32'h0000_3f0f, 32'd0, $sformatf("%s end", name));
