diff -ru a/tb/dsce_regs_rules.sv b/tb/dsce_regs_rules.sv
--- a/tb/dsce_regs_rules.sv
+++ b/tb/dsce_regs_rules.sv
@@ -7,18 +7,19 @@
   input logic [31:0] reg_wdata,
   input logic        rate_error,
   input logic        line_error,
-  input logic [1:0]  status_q
+  input logic        slice_skipped,
+  input logic [2:0]  status_q
 );
 
   localparam logic [9:0] STATUS_WORD = 10'h007;
 
   // clearing write and event in the same cycle, per bit
-  logic [1:0] meet;
+  logic [2:0] meet;
 
   assign meet = (rst_n && reg_access && reg_write && reg_addr == STATUS_WORD)
-                ? reg_wdata[1:0] & {line_error, rate_error} : 2'b00;
+                ? reg_wdata[2:0] & {slice_skipped, line_error, rate_error} : 3'b000;
 
-  for (genvar b = 0; b < 2; b++) begin : g_bit
+  for (genvar b = 0; b < 3; b++) begin : g_bit
     assert property (@(posedge clk) meet[b] |=> status_q[b])
       else begin
         $display("BENCH FAIL STATUS bit %0d cleared by a write that met its event", b);
@@ -26,35 +27,46 @@
       end
   end
 
-  // the errors run must make a write meet a rate error at least once
+  // the errors run must make a write meet a rate error and a skipped slice at
+  // least once, and the regs run a skipped slice
   int rate_meetings = 0;
+  int skip_meetings = 0;
   string test_name = "";
 
   initial
     void'($value$plusargs("test=%s", test_name));
 
-  always @(posedge clk)
+  always @(posedge clk) begin
     if (meet[0])
       rate_meetings <= rate_meetings + 1;
+    if (meet[2])
+      skip_meetings <= skip_meetings + 1;
+  end
 
   // a $fatal in a final block leaves the exit status of a Verilator run at 0,
   // so the verdict line carries the failure
-  final
+  final begin
     if (test_name == "errors" && rate_meetings == 0) begin
       $display("BENCH FAIL errors: no clearing write of STATUS met a rate error in the same cycle");
       $fatal(1, "no clearing write of STATUS met a rate error in the same cycle");
     end
+    if ((test_name == "errors" || test_name == "regs") && skip_meetings == 0) begin
+      $display("BENCH FAIL %s: no clearing write of STATUS met a skipped slice in the same cycle", test_name);
+      $fatal(1, "no clearing write of STATUS met a skipped slice in the same cycle");
+    end
+  end
 
 endmodule
 
 bind dsce_regs dsce_regs_rules u_rules (
-  .clk        (clk),
-  .rst_n      (rst_n),
-  .reg_access (reg_access),
-  .reg_write  (reg_write),
-  .reg_addr   (reg_addr),
-  .reg_wdata  (reg_wdata),
-  .rate_error (rate_error),
-  .line_error (line_error),
-  .status_q   (status_q)
+  .clk           (clk),
+  .rst_n         (rst_n),
+  .reg_access    (reg_access),
+  .reg_write     (reg_write),
+  .reg_addr      (reg_addr),
+  .reg_wdata     (reg_wdata),
+  .rate_error    (rate_error),
+  .line_error    (line_error),
+  .slice_skipped (slice_skipped),
+  .status_q      (status_q)
 );
diff -ru a/tb/dsce_tb.sv b/tb/dsce_tb.sv
--- a/tb/dsce_tb.sv
+++ b/tb/dsce_tb.sv
@@ -8,6 +8,7 @@
   localparam int ACK_PATIENCE = 400;
   localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
   localparam int LINK_PACE = 2;
+  localparam int CFG_HALF_PS = 2500;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
@@ -97,14 +98,18 @@
   // cfg_clk starts 1.37 ns late, away from the edges of clk
   initial begin
     #1370ps;
-    forever #2500ps cfg_clk = ~cfg_clk;
+    forever #(CFG_HALF_PS * 1ps) cfg_clk = ~cfg_clk;
   end
 
   longint edge_count = 0;
   longint cfg_edge_count = 0;
 
-  always @(posedge clk)
+  longint clk_rise_ps = 0;
+
+  always @(posedge clk) begin
     edge_count <= edge_count + 1;
+    clk_rise_ps <= longint'($realtime * 1000.0 + 0.5);
+  end
 
   always @(posedge cfg_clk)
     cfg_edge_count <= cfg_edge_count + 1;
@@ -230,6 +235,11 @@
   longint last_end_cycle = -1;
   int words_since_end = 0;
 
+  // a slice whose coding the bench leaves open gives either all its words or
+  // none, which its first word's cycle decides
+  longint optional_first = -1;
+  bit optional_dropped = 1'b0;
+
   task automatic expect_words(int slot, longint e0);
     logic [127:0] entry;
     longint cycle;
@@ -333,6 +343,14 @@
       return;
     end
 
+    if (now == optional_first) begin
+      optional_first = -1;
+      if (bs_valid === 1'b0) begin
+        optional_dropped = 1'b1;
+        cancel_words_from(now);
+      end
+    end
+
     if (expected_word.exists(now)) begin
       expected = expected_word[now];
       if (bs_valid !== 1'b1)
@@ -493,11 +511,158 @@
     play_schedule();
   endtask
 
+  // a slice that ENABLE = 0 leaves uncoded
+  task automatic play_skipped(int slot, longint e0);
+    schedule_clear();
+    schedule_case(slot, e0);
+    play_schedule();
+  endtask
+
+  task automatic play_pixel(longint pixel_edge, bit slice_start);
+    schedule_clear();
+    schedule_edge.push_back(pixel_edge);
+    schedule_bits.push_back({slice_start, slice_start, 30'($urandom)});
+    play_schedule();
+  endtask
+
   task automatic next_start(output longint e0);
     @(negedge clk);
     e0 = edge_count + 2;
   endtask
 
+  // skipped-slice scoreboard
+
+  // the bench's own view of ENABLE and of SLICE_SKIPPED, from what it drives and
+  // writes; a view is unsure where an access in flight may land on either side
+  // of a slice start, until a later access or the test itself settles it
+  localparam logic [9:0] CTRL_WORD = ADDR_CTRL[11:2];
+  localparam logic [9:0] STATUS_WORD = ADDR_STATUS[11:2];
+
+  bit enable_view = 1'b1;
+  bit enable_sure = 1'b1;
+  bit skip_view = 1'b0;
+  bit skip_sure = 1'b1;
+  bit skip_before_view = 1'b0;
+  bit skip_before_sure = 1'b1;
+  longint skip_set_edge = -1;
+
+  bit access_open = 1'b0;
+  bit access_write = 1'b0;
+  logic [9:0] access_word = '0;
+  logic [31:0] access_data = '0;
+  longint access_from = 0;
+
+  bit [1:0] rst_n_history = 2'b00;
+  int slices_started = 0;
+  int slices_skipped = 0;
+  int status_judged = 0;
+
+  function automatic void note_slice_start(longint start_edge);
+    bit sure;
+    sure = enable_sure;
+    if (access_open && access_write && access_word == CTRL_WORD && start_edge >= access_from
+        && access_data[0] != enable_view)
+      sure = 1'b0;
+    slices_started++;
+    if (sure && enable_view)
+      return;
+    skip_before_view = skip_view;
+    skip_before_sure = skip_sure && !(access_open && skip_set_edge >= access_from);
+    skip_set_edge = start_edge + 1;
+    if (sure) begin
+      slices_skipped++;
+      skip_view = 1'b1;
+      skip_sure = 1'b1;
+    end
+    else if (!skip_view)
+      skip_sure = 1'b0;
+  endfunction
+
+  // the test has seen whether the unsure slice was coded
+  function automatic void settle_skip(bit coded);
+    if (!coded)
+      slices_skipped++;
+    skip_view = coded ? skip_before_view : 1'b1;
+    skip_sure = coded ? skip_before_sure : 1'b1;
+  endfunction
+
+  // a pixel at edge e counts unless the core is in reset there, which it is
+  // when rst_n was low at edge e - 2
+  always @(posedge clk) begin
+    if (!rst_n_history[1]) begin
+      enable_view = 1'b1;
+      enable_sure = 1'b1;
+      skip_view = 1'b0;
+      skip_sure = 1'b1;
+    end
+    else if (pix_valid === 1'b1 && pix_slice_start === 1'b1)
+      note_slice_start(edge_count + 1);
+    rst_n_history = {rst_n_history[0], rst_n};
+  end
+
+  function automatic void note_access(bit write, logic [11:0] addr, logic [31:0] wdata);
+    access_open = 1'b1;
+    access_write = write;
+    access_word = addr[11:2];
+    access_data = wdata;
+    access_from = edge_count + 1;
+  endfunction
+
+  // the access was performed at an edge from access_from to the last one
+  function automatic void note_access_done(logic [31:0] rdata);
+    bit seen;
+    bit seen_sure;
+    if (!access_open)
+      return;
+    access_open = 1'b0;
+    if (access_word == CTRL_WORD && access_write) begin
+      enable_view = access_data[0];
+      enable_sure = 1'b1;
+    end
+    if (access_word == STATUS_WORD && access_write && access_data[2]) begin
+      if (skip_set_edge < access_from) begin
+        skip_view = 1'b0;
+        skip_sure = 1'b1;
+      end
+      else if (skip_set_edge <= edge_count)
+        skip_sure = 1'b0;
+    end
+    if (access_word == STATUS_WORD && !access_write) begin
+      // a read returns the bit as held before the edge that performs it
+      if (skip_set_edge < access_from) begin
+        seen = skip_view;
+        seen_sure = skip_sure;
+      end
+      else if (skip_set_edge >= edge_count) begin
+        seen = skip_before_view;
+        seen_sure = skip_before_sure;
+      end
+      else
+        seen_sure = 1'b0;
+      if (seen_sure) begin
+        status_judged++;
+        if (rdata[2] !== seen)
+          fail($sformatf("STATUS reads %h in cycle %0d, SLICE_SKIPPED expected %b from the slices started",
+                         rdata, edge_count, seen));
+      end
+    end
+  endfunction
+
+  always @(negedge cfg_clk)
+    if (access_open && cfg_ack === 1'b1)
+      note_access_done(cfg_rdata);
+
+  // a register port reset may lose the access in flight or keep it
+  function automatic void note_access_lost();
+    if (!access_open)
+      return;
+    access_open = 1'b0;
+    if (access_word == CTRL_WORD && access_write && access_data[0] != enable_view)
+      enable_sure = 1'b0;
+    if (access_word == STATUS_WORD && access_write && access_data[2] && skip_view)
+      skip_sure = 1'b0;
+  endfunction
+
   // register port host
 
   bit cfg_judging = 1'b0;
@@ -529,6 +694,27 @@
     cfg_wdata = wdata;
     cfg_req = 1'b1;
     host_busy = 1'b1;
+    note_access(write, addr, wdata);
+  endtask
+
+  // waits for a cfg_clk falling edge whose next rising edge lies
+  // well clear of every clk rising edge, so that the request is seen the same
+  // number of clk edges after it each time, and returns the first clk edge
+  // after that rising edge
+  task automatic cfg_raise_aligned(bit write, logic [11:0] addr, logic [31:0] wdata, output longint first_clk);
+    longint period_ps;
+    longint sample_ps;
+    longint phase_ps;
+    period_ps = clk_low_ps + clk_high_ps;
+    forever begin
+      @(negedge cfg_clk);
+      sample_ps = longint'($realtime * 1000.0 + 0.5) + CFG_HALF_PS;
+      phase_ps = (sample_ps - clk_rise_ps) % period_ps;
+      if (phase_ps >= period_ps / 8 && period_ps - phase_ps >= period_ps / 8)
+        break;
+    end
+    first_clk = edge_count + (sample_ps - clk_rise_ps) / period_ps + 1;
+    cfg_raise(write, addr, wdata);
   endtask
 
   task automatic cfg_await_ack(longint first_edge, int bound, logic [11:0] addr, output logic [31:0] rdata);
@@ -601,6 +787,10 @@
       fail($sformatf("%s: BLOCK_COUNT rose by %0d, expected %0d", what, count_after - count_before, blocks));
   endtask
 
+  function automatic logic [31:0] ctrl_word(int slot, bit enable);
+    return 32'(enable + 2 * case_bpp8[slot]);
+  endfunction
+
   task automatic write_settings(int slot);
     reg_write(ADDR_SLICE_WIDTH, case_width[slot]);
     reg_write(ADDR_SLICE_HEIGHT, case_height[slot]);
@@ -619,7 +809,9 @@
     reg_expect(ADDR_RC_QP_SHIFT, case_shift[slot], what);
   endtask
 
+  // STATUS first, so that it is the first access after a reset
   task automatic expect_reset_values(string what, int blocks = 0);
+    reg_expect(ADDR_STATUS, 0, what);
     reg_expect(ADDR_ID, ID_VALUE, what);
     reg_expect(ADDR_CTRL, 32'h0000_0001, what);
     reg_expect(ADDR_SLICE_WIDTH, 64, what);
@@ -627,7 +819,6 @@
     reg_expect(ADDR_RC_BUFFER_SIZE, 4096, what);
     reg_expect(ADDR_RC_INIT_FULLNESS, 2048, what);
     reg_expect(ADDR_RC_QP_SHIFT, 8, what);
-    reg_expect(ADDR_STATUS, 0, what);
     reg_expect(ADDR_BLOCK_COUNT, blocks, what);
   endtask
 
@@ -656,6 +847,7 @@
   endtask
 
   task automatic pulse_cfg_reset_begin();
+    note_access_lost();
     cfg_rst_n = 1'b0;
     cfg_reset_n = cfg_edge_count + 1;
     ack_free_from = cfg_reset_n;
@@ -829,8 +1021,8 @@
     expect_count(count_before, case_blocks(0) + case_blocks(1), "b2b");
     reg_expect(ADDR_STATUS, 0, "b2b");
 
-    // a slice started while ENABLE is 0 gives nothing, although ENABLE, BPP8 and
-    // the width are set right during its upper line
+    // a slice started while ENABLE is 0 gives nothing but SLICE_SKIPPED, although
+    // ENABLE, BPP8 and the width are set right during its upper line
     write_settings(0);
     reg_write(ADDR_SLICE_WIDTH, case_width[1]);
     reg_write(ADDR_CTRL, 0);
@@ -847,13 +1039,15 @@
         reg_write(ADDR_SLICE_WIDTH, case_width[0]);
         reg_write(ADDR_CTRL, 32'(1 + 2 * case_bpp8[0]));
         written_at = edge_count;
+        expect_status(3'b100, 3'b111, "b2b slice with ENABLE = 0, in its upper line");
       end
     join
     if (written_at >= lower_edge)
       fail($sformatf("b2b: ENABLE written at cycle %0d, after the upper line ended at %0d", written_at, lower_edge));
     drain_words();
     expect_count(count_before, 0, "b2b slice with ENABLE = 0");
-    reg_expect(ADDR_STATUS, 0, "b2b slice with ENABLE = 0");
+    expect_status(3'b100, 3'b111, "b2b slice with ENABLE = 0");
+    reg_write(ADDR_STATUS, 32'h4);
 
     next_start(e0_first);
     play_case(0, e0_first);
@@ -884,8 +1078,15 @@
     repeat (20) @(negedge clk);
     expect_reset_values("after a core reset");
 
-    // reset in mid-slice, in the lower line after four blocks
+    // SLICE_SKIPPED is set when the mid-slice reset comes
     write_settings(1);
+    reg_write(ADDR_CTRL, ctrl_word(1, 1'b0));
+    next_start(e0);
+    play_skipped(1, e0);
+    expect_status(3'b100, 3'b111, "small_b with ENABLE = 0");
+    reg_write(ADDR_CTRL, ctrl_word(1, 1'b1));
+
+    // reset in mid-slice, in the lower line after four blocks
     next_start(e0);
     expect_words(1, e0);
     schedule_clear();
@@ -913,6 +1114,42 @@
     expect_reset_values("after reset_defaults", case_blocks(0));
     load_case(0, "small_a");
 
+    // slice starts with ENABLE = 0 at edge n + 1, whose setting the reset
+    // clears, and at edge m + 1, which the reset hides
+    reg_write(ADDR_CTRL, ctrl_word(0, 1'b0));
+    @(negedge clk);
+    fork
+      pulse_core_reset(5);
+      play_pixel(edge_count + 2, 1'b1);
+    join
+    play_skipped(0, core_reset_m + 1);
+    drain_words();
+    expect_status(3'b000, 3'b111, "slice starts at edges n + 1 and m + 1");
+    expect_count(0, 0, "slice starts at edges n + 1 and m + 1");
+
+    // CTRL write held back by a reset, so that it is performed at edge m + 2
+    // together with the first pixel of small_a
+    @(negedge clk);
+    fork
+      begin
+        pulse_core_reset(20);
+        play_skipped(0, core_reset_m + 2);
+      end
+      begin
+        repeat (3) @(negedge clk);
+        @(negedge cfg_clk);
+        cfg_raise(1'b1, ADDR_CTRL, ctrl_word(0, 1'b0));
+        first_edge = cfg_edge_count + 1;
+        cfg_await_ack(first_edge, ACK_PATIENCE, ADDR_CTRL, unused);
+        cfg_lower(ACK_PATIENCE, 1'b0, unused);
+      end
+    join
+    drain_words();
+    expect_count(0, 0, "small_a started at edge m + 2 with ENABLE written there");
+    settle_skip(1'b0);
+    expect_status(3'b100, 3'b111, "small_a started at edge m + 2 with ENABLE written there");
+    reg_expect(ADDR_CTRL, ctrl_word(0, 1'b0), "CTRL written through a core reset");
+
     // acknowledged write, request held through the reset
     @(negedge cfg_clk);
     cfg_raise(1'b1, ADDR_RC_QP_SHIFT, 5);
@@ -1081,12 +1318,44 @@
     drain_words();
     expect_count(count_before, background_slices * case_blocks(0), "cfg_reset");
     reg_expect(ADDR_STATUS, 0, "cfg_reset");
+
+    // SLICE_SKIPPED set before a reset during which a coded slice starts, then
+    // set by a slice skipped during a reset
+    reg_write(ADDR_CTRL, ctrl_word(0, 1'b0));
+    next_start(e0);
+    play_skipped(0, e0);
+    read_count(count_before);
+    for (int enable = 1; enable >= 0; enable--) begin
+      reg_write(ADDR_CTRL, ctrl_word(0, enable[0]));
+      @(negedge cfg_clk);
+      pulse_cfg_reset_begin();
+      fork
+        begin
+          next_start(e0);
+          if (enable)
+            play_case(0, e0);
+          else
+            play_skipped(0, e0);
+        end
+        begin
+          repeat (5) @(negedge cfg_clk);
+          pulse_cfg_reset_end();
+          await_cfg_edge(cfg_reset_m + 2);
+          expect_status(3'b100, 3'b111, $sformatf("first access after a register port reset, ENABLE = %0d", enable));
+        end
+      join
+      drain_words();
+      reg_write(ADDR_STATUS, 32'h4);
+    end
+    reg_write(ADDR_CTRL, ctrl_word(0, 1'b1));
+    expect_count(count_before, case_blocks(0), "small_b started during register port resets");
+    reg_expect(ADDR_STATUS, 0, "cfg_reset");
   endtask
 
-  task automatic expect_status(logic [1:0] expected, logic [1:0] mask, string what);
+  task automatic expect_status(logic [2:0] expected, logic [2:0] mask, string what);
     logic [31:0] value;
     reg_read(ADDR_STATUS, value);
-    if (value[31:2] !== 30'd0 || (value[1:0] & mask) !== expected)
+    if (value[31:3] !== 29'd0 || (value[2:0] & mask) !== expected)
       fail($sformatf("%s: STATUS reads %h, expected %b in bits %b", what, value, expected, mask));
   endtask
 
@@ -1119,7 +1388,7 @@
         written_at = edge_count;
         while (edge_count < cut_edge + 30)
           @(negedge cfg_clk);
-        expect_status(2'b10, 2'b11, {"after ", what});
+        expect_status(3'b010, 3'b111, {"after ", what});
         reg_write(ADDR_STATUS, 2);
       end
     join
@@ -1127,15 +1396,17 @@
       fail($sformatf("errors: settings of %s written at cycle %0d, after its start at %0d", case_name[1],
                      written_at, cut_edge));
     drain_words();
-    expect_status(2'b00, 2'b11, {case_name[1], " after ", what});
+    expect_status(3'b000, 3'b111, {case_name[1], " after ", what});
   endtask
 
   task automatic test_errors();
     longint e0;
     longint error_edge;
+    longint written_at;
     bit clear_done;
     logic [31:0] bits;
     int width;
+    int count_before;
 
     load_case(0, "small_a");
     load_case(1, "small_b");
@@ -1154,19 +1425,19 @@
     expect_closing(case_name[1], error_edge);
     play_schedule();
     drain_words();
-    expect_status(2'b01, 2'b01, "after a pixel one cycle after another");
+    expect_status(3'b001, 3'b101, "after a pixel one cycle after another");
     reg_write(ADDR_STATUS, 0);
-    expect_status(2'b01, 2'b01, "RATE_ERROR after writing 0");
+    expect_status(3'b001, 3'b101, "RATE_ERROR after writing 0");
     reg_write(ADDR_STATUS, 2);
-    expect_status(2'b01, 2'b01, "RATE_ERROR after writing 1 to LINE_ERROR");
+    expect_status(3'b001, 3'b101, "RATE_ERROR after writing 1 to LINE_ERROR");
     reg_write(ADDR_STATUS, 1);
-    expect_status(2'b00, 2'b11, "after clearing RATE_ERROR");
+    expect_status(3'b000, 3'b111, "after clearing RATE_ERROR");
 
     write_settings(0);
     next_start(e0);
     play_case(0, e0);
     drain_words();
-    expect_status(2'b00, 2'b11, "small_a after a rate error");
+    expect_status(3'b000, 3'b111, "small_a after a rate error");
 
     // a clearing write lands while every cycle carries a rate error
     load_case(1, "small_c");
@@ -1198,9 +1469,9 @@
       end
     join
     drain_words();
-    expect_status(2'b01, 2'b01, "RATE_ERROR cleared by a write that met a rate error");
+    expect_status(3'b001, 3'b101, "RATE_ERROR cleared by a write that met a rate error");
     reg_write(ADDR_STATUS, 3);
-    expect_status(2'b00, 2'b11, "after clearing STATUS");
+    expect_status(3'b000, 3'b111, "after clearing STATUS");
 
     // line 0 short by 8 pixels
     next_start(e0);
@@ -1212,14 +1483,14 @@
     end
     play_schedule();
     drain_words();
-    expect_status(2'b10, 2'b11, "after a short line");
+    expect_status(3'b010, 3'b111, "after a short line");
     reg_write(ADDR_STATUS, 2);
-    expect_status(2'b00, 2'b11, "after clearing LINE_ERROR");
+    expect_status(3'b000, 3'b111, "after clearing LINE_ERROR");
 
     next_start(e0);
     play_case(1, e0);
     drain_words();
-    expect_status(2'b00, 2'b11, "small_c after a short line");
+    expect_status(3'b000, 3'b111, "small_c after a short line");
 
     // line 0 one pixel long, later pixels 2 cycles late
     write_settings(0);
@@ -1234,21 +1505,21 @@
     schedule_bits.insert(width, {2'b00, ~bits[29:0]});
     play_schedule();
     drain_words();
-    expect_status(2'b10, 2'b11, "after a long line");
+    expect_status(3'b010, 3'b111, "after a long line");
     reg_write(ADDR_STATUS, 2);
-    expect_status(2'b00, 2'b11, "after clearing LINE_ERROR");
+    expect_status(3'b000, 3'b111, "after clearing LINE_ERROR");
 
     next_start(e0);
     play_case(0, e0);
     drain_words();
-    expect_status(2'b00, 2'b11, "small_a after a long line");
+    expect_status(3'b000, 3'b111, "small_a after a long line");
 
     // extra line after every word of small_c is out
     write_settings(1);
     next_start(e0);
     play_case(1, e0);
     drain_words();
-    expect_status(2'b00, 2'b11, "small_c before an extra line");
+    expect_status(3'b000, 3'b111, "small_c before an extra line");
     next_start(e0);
     schedule_clear();
     schedule_case(1, e0);
@@ -1259,15 +1530,15 @@
     schedule_bits[0][31] = 1'b0;
     play_schedule();
     drain_words();
-    expect_status(2'b10, 2'b11, "after an extra line");
+    expect_status(3'b010, 3'b111, "after an extra line");
     reg_write(ADDR_STATUS, 2);
-    expect_status(2'b00, 2'b11, "after clearing LINE_ERROR");
+    expect_status(3'b000, 3'b111, "after clearing LINE_ERROR");
 
     write_settings(1);
     next_start(e0);
     play_case(1, e0);
     drain_words();
-    expect_status(2'b00, 2'b11, "small_c after an extra line");
+    expect_status(3'b000, 3'b111, "small_c after an extra line");
 
     // slice starts before the slice in progress has all its lines
     load_case(0, "b2b_a");
@@ -1275,6 +1546,169 @@
     cut_by_slice_start(2 * case_width[0], "a slice start after two of four lines");
     load_case(1, "b2b_b");
     cut_by_slice_start(case_width[0] + 68, "a slice start in the middle of a lower line");
+
+    // slice start one cycle after the last pixel of small_a, which is complete,
+    // with ENABLE written to 0 and then to 1 during small_a
+    load_case(0, "small_a");
+    write_settings(0);
+    for (int enable = 0; enable < 2; enable++) begin
+      reg_write(ADDR_CTRL, ctrl_word(0, 1'b1));
+      read_count(count_before);
+      next_start(e0);
+      expect_words(0, e0);
+      schedule_clear();
+      schedule_case(0, e0);
+      error_edge = schedule_edge[schedule_edge.size() - 1] + 1;
+      schedule_edge.push_back(error_edge);
+      schedule_bits.push_back({2'b11, 30'($urandom)});
+      fork
+        play_schedule();
+        begin
+          while (edge_count < e0 + 2)
+            @(negedge cfg_clk);
+          reg_write(ADDR_CTRL, ctrl_word(0, enable[0]));
+          written_at = edge_count;
+        end
+      join
+      if (written_at >= error_edge)
+        fail($sformatf("errors: ENABLE written at cycle %0d, after the slice start at %0d", written_at, error_edge));
+      drain_words();
+      expect_count(count_before, case_blocks(0), "small_a before a slice start one cycle after it");
+      if (enable)
+        expect_status(3'b001, 3'b111, "slice start one cycle after a pixel, ENABLE = 1");
+      else
+        expect_status(3'b100, 3'b111, "slice start one cycle after a pixel, ENABLE = 0");
+      reg_write(ADDR_STATUS, 32'h7);
+    end
+
+    // a slice start in every cycle with ENABLE = 0 while SLICE_SKIPPED is cleared,
+    // so the write meets an event
+    reg_write(ADDR_CTRL, ctrl_word(0, 1'b0));
+    next_start(e0);
+    clear_done = 1'b0;
+    fork
+      begin
+        while (edge_count + 1 < e0)
+          @(negedge clk);
+        while (!clear_done) begin
+          pix_valid = 1'b1;
+          pix_slice_start = 1'b1;
+          pix_line_start = 1'b1;
+          pix_data = 30'($urandom);
+          @(negedge clk);
+        end
+        drive_idle();
+      end
+      begin
+        while (edge_count < e0 + 8)
+          @(negedge cfg_clk);
+        reg_write(ADDR_STATUS, 32'h4);
+        clear_done = 1'b1;
+      end
+    join
+    expect_status(3'b100, 3'b111, "SLICE_SKIPPED cleared by a write that met a skipped slice");
+    reg_write(ADDR_STATUS, 32'h4);
+
+    reg_write(ADDR_CTRL, ctrl_word(0, 1'b1));
+    next_start(e0);
+    play_case(0, e0);
+    drain_words();
+    expect_status(3'b000, 3'b111, "small_a after slice starts in every cycle");
+  endtask
+
+  // ENABLE is inverted, from 1 and then from 0, while small_a (slot 1) starts
+  // offset clk edges after the first clk edge that can see the request. Only the
+  // words and BLOCK_COUNT show whether a slice was coded. The offsets that take
+  // the new value must follow those that take the old one, from the same offset
+  // both ways, which is returned: there the write lands at the first pixel's edge.
+  task automatic sweep_enable_write(output int first_new);
+    longint first_clk;
+    longint first_edge;
+    longint e0;
+    logic [31:0] unused;
+    int count_before;
+    int first_offset [2];
+    bit coded;
+    string what;
+
+    for (int enable_before = 1; enable_before >= 0; enable_before--) begin
+      first_offset[enable_before] = -1;
+      for (int offset = 0; offset < 5; offset++) begin
+        what = $sformatf("ENABLE written from %0d at offset %0d", enable_before, offset);
+        reg_write(ADDR_CTRL, ctrl_word(1, enable_before[0]));
+        reg_write(ADDR_STATUS, 32'h4);
+        read_count(count_before);
+        cfg_raise_aligned(1'b1, ADDR_CTRL, ctrl_word(1, !enable_before[0]), first_clk);
+        first_edge = cfg_edge_count + 1;
+        e0 = first_clk + offset;
+        fork
+          begin
+            @(negedge clk);
+            expect_words(1, e0);
+            optional_first = e0 + longint'(word_entry(1, 0)[127:96]);
+            optional_dropped = 1'b0;
+            schedule_clear();
+            schedule_case(1, e0);
+            play_schedule();
+          end
+          begin
+            cfg_await_ack(first_edge, ACK_BOUND, ADDR_CTRL, unused);
+            cfg_lower(ACK_BOUND, 1'b0, unused);
+          end
+        join
+        drain_words();
+        coded = !optional_dropped;
+        expect_count(count_before, coded ? case_blocks(1) : 0, what);
+        settle_skip(coded);
+        expect_status({!coded, 2'b00}, 3'b111, what);
+        if (coded != enable_before[0] && first_offset[enable_before] < 0)
+          first_offset[enable_before] = offset;
+        if (coded == enable_before[0] && first_offset[enable_before] >= 0)
+          fail($sformatf("regs: %s takes the old value, offset %0d took the new one", what,
+                         first_offset[enable_before]));
+      end
+    end
+    first_new = first_offset[1];
+    if (first_new < 1 || first_new > 3 || first_offset[0] != first_new)
+      fail($sformatf("regs: ENABLE written to 0 takes effect from offset %0d, written to 1 from offset %0d",
+                     first_offset[1], first_offset[0]));
+  endtask
+
+  // STATUS bit 2 written as 1 while a slice start alone, with ENABLE = 0, sets
+  // it. With the request placed as in the CTRL sweep, offset at_start puts the
+  // write at edge e, so offsets at_start - 2 to at_start + 1 put it at edges
+  // e + 2, e + 1, e and e - 1.
+  task automatic sweep_skip_clear(int at_start);
+    longint first_clk;
+    longint first_edge;
+    longint e0;
+    logic [31:0] unused;
+    string what;
+
+    reg_write(ADDR_CTRL, ctrl_word(1, 1'b0));
+    for (int offset = at_start - 2; offset <= at_start + 1; offset++) begin
+      cfg_raise_aligned(1'b1, ADDR_STATUS, 32'h4, first_clk);
+      first_edge = cfg_edge_count + 1;
+      e0 = first_clk + offset;
+      fork
+        begin
+          @(negedge clk);
+          play_pixel(e0, 1'b1);
+        end
+        begin
+          cfg_await_ack(first_edge, ACK_BOUND, ADDR_STATUS, unused);
+          cfg_lower(ACK_BOUND, 1'b0, unused);
+        end
+      join
+      while (edge_count < e0 + 2)
+        @(negedge clk);
+      if (offset <= at_start)
+        what = $sformatf("clearing write at edge e + %0d of a skipped slice start", at_start - offset);
+      else
+        what = $sformatf("clearing write at edge e - %0d of a skipped slice start", offset - at_start);
+      expect_status({offset >= at_start - 1, 2'b00}, 3'b111, what);
+      reg_write(ADDR_STATUS, 32'h4);
+    end
   endtask
 
   task automatic test_regs();
@@ -1283,6 +1717,8 @@
     longint e0;
     longint written_at;
     int count_before;
+    int first_new;
+    logic [31:0] clear_value [3] = '{32'h3, 32'h0, 32'h4};
 
     expect_reset_values("after power-up");
 
@@ -1332,6 +1768,19 @@
     reg_expect(ADDR_RC_INIT_FULLNESS, 0, "zeros");
     reg_expect(ADDR_RC_QP_SHIFT, 0, "zeros");
 
+    // SLICE_SKIPPED is set by a slice start alone and cleared by writing 1 to it
+    expect_status(3'b000, 3'b111, "ENABLE = 0 before any slice start");
+    next_start(e0);
+    play_pixel(e0, 1'b1);
+    expect_status(3'b100, 3'b111, "slice start with ENABLE = 0");
+    foreach (clear_value[i]) begin
+      reg_write(ADDR_STATUS, clear_value[i]);
+      expect_status({~clear_value[i][2], 2'b00}, 3'b111, $sformatf("SLICE_SKIPPED after writing %h", clear_value[i]));
+    end
+    next_start(e0);
+    play_pixel(e0, 1'b0);
+    expect_status(3'b000, 3'b111, "pixel without a slice start, ENABLE = 0");
+
     // byte address bits [1:0] are ignored
     reg_expect(12'h003, ID_VALUE, "ID at byte address 3");
     reg_write(12'h00A, 32'h0000_0120);
@@ -1380,6 +1829,12 @@
     drain_words();
     expect_count(count_before, case_blocks(0) + case_blocks(1), "regs small_a");
     reg_expect(ADDR_STATUS, 0, "regs");
+
+    // CTRL and STATUS written at the edges around a slice start
+    sweep_enable_write(first_new);
+    sweep_skip_clear(first_new);
+    reg_write(ADDR_CTRL, ctrl_word(1, 1'b1));
+    expect_status(3'b000, 3'b111, "regs");
   endtask
 
   // sequencer
@@ -1424,6 +1879,8 @@
       "regs": test_regs();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    $display("SLICES %0d started, %0d skipped, %0d STATUS reads judged", slices_started, slices_skipped,
+             status_judged);
     $display("BENCH PASS");
     $finish;
   end
