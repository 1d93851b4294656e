diff --git a/tb/catboat_pmi_tb.sv b/tb/catboat_pmi_tb.sv
index 36828f2..682aef1 100644
--- a/tb/catboat_pmi_tb.sv
+++ b/tb/catboat_pmi_tb.sv
@@ -36,6 +36,21 @@ module catboat_pmi_tb;
   localparam int ISSUE_STEPS = 5;
   localparam int ISSUE_RESET_OFFSET [ISSUE_STEPS] = '{9975, 9987, 9999, 10011, 10017};
 
+  // A reset is counted in the issue when E3 falls in this window after the
+  // last estimate beat and the whole pass of the case is offered its first
+  // beat as late as at the measurement, within the 6 cycles of another
+  // phase of the lane schedule. The window leaves out the first cycle, whose
+  // start the clear overrides, and the last 6. It was not measured at other
+  // lane counts, where the run expects no reset in it.
+  localparam int ISSUE_FIRST      = 9972;
+  localparam int ISSUE_LAST       = 10022;
+  localparam int ISSUE_REPORT_LAG = 10105;
+  localparam int ISSUE_SPREAD     = 6;
+  localparam int ISSUE_EXPECTED   = (LANES == 3) ? ISSUE_STEPS : 0;
+
+  // Reports in a row without a reset, so that the sequence number wraps
+  localparam int SEQUENCE_CHAIN = 20;
+
   // Report timing bounds of the interface, in clk cycles
   localparam int READY_CYCLES    = 8;
   localparam int BEAT_GAP_CYCLES = 40;
@@ -362,6 +377,21 @@ module catboat_pmi_tb;
   longint      gap_max           = 0;
   real         point_lag_max     = 0.0;
 
+  // report sequence
+  logic [3:0]  sequence_expected = 4'd0;
+  bit          sequence_restart  = 0;
+  int          sequence_checks   = 0;
+  int          sequence_resets   = 0;
+  int          restart_checks    = 0;
+  int          restart_missed    = 0;
+  int          sequence_run      = 0;
+  int          sequence_run_max  = 0;
+
+  // block resets in the issue of test=reset_issue
+  longint      core_reset_edge   = -1;
+  longint      report_offered    = -1;
+  int          issue_resets      = 0;
+
   // --------------------------------------------------------------------------
   // Port model
   // --------------------------------------------------------------------------
@@ -419,10 +449,36 @@ module catboat_pmi_tb;
   // --------------------------------------------------------------------------
   // Report scoreboard
   // --------------------------------------------------------------------------
+  // The vectors hold 0 in the sequence field of a header, and the bench
+  // puts its own count there
+  function automatic logic [65:0] expected_beat(int pointer);
+    logic [65:0] beat;
+
+    beat = out_mem[pointer][65:0];
+    if (beat[65]) begin
+      beat[47:44] = sequence_expected;
+    end
+    return beat;
+  endfunction
+
+  // Every reset restarts the count. A report cut by a reset took its number
+  // with its header, so the first header taken after the reset carries 0,
+  // whether its report is then sent whole or not.
+  task automatic restart_sequence();
+    if (sequence_restart) begin
+      restart_missed++;
+    end
+    sequence_expected = 4'd0;
+    sequence_restart  = 1;
+    sequence_resets++;
+    sequence_run = 0;
+  endtask
+
   task automatic take_beat(logic [65:0] beat, longint edge_cycle);
-    int report;
-    bit main_match;
-    bit other_match;
+    int          report;
+    bit          main_match;
+    bit          other_match;
+    logic [65:0] expected;
 
     if (resync && !beat[65]) begin
       fail($sformatf("first report after rpt_rst_n does not start with rpt_first: %s", beat_text(beat)));
@@ -434,9 +490,9 @@ module catboat_pmi_tb;
     end
 
     // a report that had no beat taken may be sent whole or cut
-    main_match  = beat === out_mem[expect_pointer][65:0];
+    main_match  = beat === expected_beat(expect_pointer);
     other_match = alternate_pointer >= 0 && alternate_pointer < expect_end &&
-                  beat === out_mem[alternate_pointer][65:0];
+                  beat === expected_beat(alternate_pointer);
     if (!main_match && other_match) begin
       expect_pointer    = alternate_pointer;
       alternate_pointer = -1;
@@ -445,15 +501,31 @@ module catboat_pmi_tb;
       alternate_pointer = -1;
     end
 
-    report = report_of(expect_pointer);
-    if (!main_match) begin
+    report   = report_of(expect_pointer);
+    expected = expected_beat(expect_pointer);
+    if (!main_match && expected[65] && {beat[65:48], beat[43:0]} === {expected[65:48], expected[43:0]}) begin
+      if (sequence_restart) begin
+        fail($sformatf("report %0d: sequence %0d, expected 0 as the first report after a reset", report,
+                       beat[47:44]));
+      end else begin
+        fail($sformatf("report %0d: sequence %0d, expected %0d", report, beat[47:44], expected[47:44]));
+      end
+    end else if (!main_match) begin
       fail($sformatf("report %0d beat %0d of %0d (out line %0d): expected %s, got %s", report,
                      expect_pointer - report_start[report], report_end[report] - report_start[report],
-                     expect_pointer, beat_text(out_mem[expect_pointer][65:0]), beat_text(beat)));
+                     expect_pointer, beat_text(expected), beat_text(beat)));
     end
     if (beat[65]) begin
       first_edge[report] = edge_cycle;
     end
+    if (expected[65]) begin
+      sequence_checks++;
+      restart_checks   += int'(sequence_restart);
+      sequence_restart  = 0;
+      sequence_expected = sequence_expected + 4'd1;
+      sequence_run++;
+      sequence_run_max  = (sequence_run > sequence_run_max) ? sequence_run : sequence_run_max;
+    end
     expect_pointer++;
     if (alternate_pointer >= 0) begin
       alternate_pointer++;
@@ -468,6 +540,7 @@ module catboat_pmi_tb;
   task automatic start_resync();
     int report;
 
+    restart_sequence();
     report            = report_of(expect_pointer);
     alternate_pointer = -1;
     if (report >= report_count || expect_pointer >= expect_end) begin
@@ -657,6 +730,7 @@ module catboat_pmi_tb;
         old_parity_valid = core_state == STATE_RUN;
         report_cleared   = 0;
         reset_age        = -1;
+        core_reset_edge  = cycle;
       end
       core_state   = STATE_RESET;
       report_state = REPORT_RUN;
@@ -665,6 +739,7 @@ module catboat_pmi_tb;
                                                  reset_age >= POWER_UP_CLEARED)) begin
         report_cleared = 1;
         clear_edge     = 1;
+        restart_sequence();
       end
     end else if (core_state == STATE_RESET) begin
       core_state  = STATE_RESTART;
@@ -756,6 +831,9 @@ module catboat_pmi_tb;
     end
 
     check_timing();
+    if (core_state == STATE_RUN && seen_report[66]) begin
+      report_offered = cycle;
+    end
 
     // transfers on the next rising edge
     est_fire = core_state != STATE_POWER_UP && seen_est_valid && seen_est_ready;
@@ -939,19 +1017,25 @@ module catboat_pmi_tb;
   // --------------------------------------------------------------------------
   // Beat positions for the stall and reset runs
   // --------------------------------------------------------------------------
-  typedef enum int {AT_FIRST, AT_MIDDLE, AT_LAST} position_t;
+  typedef enum int {AT_FIRST, AT_MIDDLE, AT_LAST, AT_INDICATORS, AT_COEFFICIENT} position_t;
 
   function automatic bit at_position(position_t position);
     int report;
+    int beat;
+    bit last;
 
     if (expect_pointer >= expect_end || resync) begin
       return 0;
     end
     report = report_of(expect_pointer);
+    beat   = expect_pointer - report_start[report];
+    last   = expect_pointer == report_end[report] - 1;
     case (position)
-      AT_FIRST: return expect_pointer == report_start[report];
-      AT_LAST:  return expect_pointer == report_end[report] - 1;
-      default:  return expect_pointer != report_start[report] && expect_pointer != report_end[report] - 1;
+      AT_FIRST:       return beat == 0;
+      AT_LAST:        return last;
+      AT_INDICATORS:  return beat == 2 && !last;
+      AT_COEFFICIENT: return beat >= 3 && !last;
+      default:        return beat != 0 && !last;
     endcase
   endfunction
 
@@ -1053,7 +1137,8 @@ module catboat_pmi_tb;
 
   // The chain carries 300 and 200 dropped beats ahead of its first and third
   // reports, which saturate the error count at 255 and clear it with the
-  // report
+  // report. Four more rounds of its cases follow at random ready, so that
+  // the sequence number wraps.
   task automatic run_backpressure();
     longint held;
 
@@ -1062,6 +1147,12 @@ module catboat_pmi_tb;
     append_case("plane_wave_beam", 0);
     append_case("pol_copy", 0, 200);
     append_case("antenna_wave", 0);
+    for (int i = 1; i < SEQUENCE_CHAIN / 4; i++) begin
+      append_case("smallest", 0);
+      append_case("plane_wave_beam", 0);
+      append_case("pol_copy", 0);
+      append_case("antenna_wave", 0);
+    end
     est_percent   = 100;
     ready_percent = 90;
     full_reset();
@@ -1095,6 +1186,9 @@ module catboat_pmi_tb;
     wait_cycles(2000);
     ready_override = OVERRIDE_NONE;
     finish_stream();
+    if (sequence_run < SEQUENCE_CHAIN) begin
+      fail($sformatf("%0d reports in a row without a reset, %0d expected", sequence_run, SEQUENCE_CHAIN));
+    end
   endtask
 
   // rst_n alone with E0 from 5 edges before to 1 edge after a beat transfer
@@ -1130,64 +1224,99 @@ module catboat_pmi_tb;
   endtask
 
   // rpt_rst_n alone with F0 two rpt_clk cycles before to one after a beat
-  // transfer T, on the first and last beats, and between reports; once it is
-  // held for three rpt_clk cycles
+  // transfer T, on every kind of beat, and between reports; once it is held
+  // for three rpt_clk cycles. Each step but the last two falls on the report
+  // that follows the reset before it, once its header has been taken.
+  // power_carries gives the coefficient beat that is not the last.
+  string reset_report_cases [$] = '{"smallest", "plane_wave_beam", "pol_copy", "antenna_wave",
+                                       "smallest", "power_carries", "plane_wave_beam", "pol_copy",
+                                       "antenna_wave", "smallest", "plane_wave_beam", "pol_copy",
+                                       "antenna_wave", "smallest", "plane_wave_beam", "pol_copy"};
+
+  localparam int REPORT_RESET_STEPS = 10;
+  localparam int STEP_WAITING       = 8;
+  localparam int STEP_BETWEEN       = 9;
+
   task automatic run_reset_report();
     longint    held;
     longint    transfer;
     longint    start;
+    longint    ready_cycle;
     position_t position;
     int        offset;
     int        length;
+    int        report;
 
-    load_chain(4);
+    clear_stream();
+    for (int i = 0; i < reset_report_cases.size(); i++) begin
+      append_case(reset_report_cases[i], i == 0);
+    end
     est_percent   = 90;
     ready_percent = 90;
     full_reset();
     start_stream(0, 0);
 
-    for (int step = 0; step < 7; step++) begin
+    for (int step = 0; step < REPORT_RESET_STEPS; step++) begin
       case (step)
-        0:       begin position = AT_MIDDLE; offset = -2; end
-        1:       begin position = AT_MIDDLE; offset = -1; end
-        2:       begin position = AT_MIDDLE; offset = 0;  end
-        3:       begin position = AT_MIDDLE; offset = 1;  end
-        4:       begin position = AT_FIRST;  offset = -1; end
-        5:       begin position = AT_LAST;   offset = -1; end
-        default: begin position = AT_FIRST;  offset = 0;  end
+        0:       begin position = AT_MIDDLE;      offset = -2; end
+        1:       begin position = AT_INDICATORS;  offset = -1; end
+        2:       begin position = AT_MIDDLE;      offset = -1; end
+        3:       begin position = AT_MIDDLE;      offset = 0;  end
+        4:       begin position = AT_MIDDLE;      offset = 1;  end
+        5:       begin position = AT_COEFFICIENT; offset = -1; end
+        6:       begin position = AT_LAST;        offset = -1; end
+        7:       begin position = AT_FIRST;       offset = -1; end
+        default: begin position = AT_LAST;        offset = 0;  end
       endcase
-      if (step < 6) begin
+      if (step < STEP_WAITING) begin
         hold_beat(position, held);
         transfer = held + 7;
         start    = transfer + 2 * offset - 2;
+      end else if (step == STEP_WAITING) begin
+        // The last beat is held for the time that the next report may take
+        // from its inputs, so that the reset finds that report waiting in
+        // the quantizer
+        hold_beat(AT_LAST, held);
+        report = report_of(expect_pointer) + 1;
+        if (report < report_count) begin
+          do begin
+            @(cycle_done);
+          end while (input_done[report] < 0);
+          ready_cycle = (input_done[report] > held) ? input_done[report] : held;
+          wait_until(ready_cycle + longint'(point_limit) * points_of(report));
+        end
+        start = report_change_cycle();
       end else begin
         do begin
           @(cycle_done);
         end while (!(core_state == STATE_RUN && rpt_edge && !seen_report[66] && at_position(AT_FIRST)));
         start = cycle + 1;
       end
-      length            = (step == 3) ? 3 * REPORT_RESET_CYCLES : REPORT_RESET_CYCLES;
+      length            = (step == 4) ? 3 * REPORT_RESET_CYCLES : REPORT_RESET_CYCLES;
       report_reset_from = start;
       report_reset_to   = start + length;
       est_force_cycle   = report_reset_to;
-      if (step < 6) begin
+      report            = report_of(expect_pointer);
+      if (step < STEP_WAITING) begin
         $display("rpt_rst_n low from cycle %0d for %0d cycles at report %0d beat %0d, F0 at %0d rpt_clk cycles from its transfer",
-                 start, length, report_of(expect_pointer), expect_pointer - report_start[report_of(expect_pointer)],
-                 offset);
+                 start, length, report, expect_pointer - report_start[report], offset);
+      end else if (step == STEP_WAITING) begin
+        $display("rpt_rst_n low from cycle %0d for %0d cycles at report %0d beat %0d, held %0d cycles while report %0d waits",
+                 start, length, report, expect_pointer - report_start[report], start - held, report + 1);
       end else begin
         $display("rpt_rst_n low from cycle %0d for %0d cycles between reports %0d and %0d", start, length,
-                 report_of(expect_pointer) - 1, report_of(expect_pointer));
+                 report - 1, report);
       end
-      if (step < 6) begin
+      if (step < STEP_WAITING) begin
         release_beat(held, 2);
-      end else begin
+      end else if (step == STEP_BETWEEN) begin
         trim_stream();
       end
       wait_until(report_reset_to + 4);
       ready_override = OVERRIDE_NONE;
       do begin
         @(cycle_done);
-      end while ((resync || !at_position(AT_FIRST)) && expect_pointer < expect_end);
+      end while (resync && expect_pointer < expect_end);
     end
     finish_stream();
   endtask
@@ -1241,6 +1370,11 @@ module catboat_pmi_tb;
   // plane_wave_beam, which restarts after each reset. smallest is held back
   // until the last reset and then follows whole.
   task automatic run_reset_issue();
+    longint done;
+    longint lag;
+    longint clear_offset [ISSUE_STEPS];
+    bit     quiet        [ISSUE_STEPS];
+
     clear_stream();
     append_case("plane_wave_beam", 1);
     append_case("smallest", 0);
@@ -1255,13 +1389,39 @@ module catboat_pmi_tb;
       do begin
         @(cycle_done);
       end while (input_done[0] < 0);
-      core_reset_from = input_done[0] + ISSUE_RESET_OFFSET[step];
+      done            = input_done[0];
+      core_reset_from = done + ISSUE_RESET_OFFSET[step];
       core_reset_to   = core_reset_from + CORE_RESET_CYCLES;
       $display("rst_n low from cycle %0d, %0d cycles after the last estimate beat of report 0, restart at report 0",
                core_reset_from, ISSUE_RESET_OFFSET[step]);
       restart_after_core_reset(0);
+      clear_offset[step] = core_reset_edge + PHASE_CLEARED - done;
+      quiet[step]        = report_offered < done;
     end
+
+    // the whole pass dates the issue window
+    do begin
+      @(cycle_done);
+    end while (input_done[0] < 0);
+    done = input_done[0];
+    do begin
+      @(cycle_done);
+    end while (!(core_state == STATE_RUN && seen_report[66]));
+    lag = cycle - done;
     finish_stream();
+
+    for (int step = 0; step < ISSUE_STEPS; step++) begin
+      if (clear_offset[step] >= ISSUE_FIRST && clear_offset[step] <= ISSUE_LAST && quiet[step] &&
+          lag >= ISSUE_REPORT_LAG - ISSUE_SPREAD && lag <= ISSUE_REPORT_LAG + ISSUE_SPREAD) begin
+        issue_resets++;
+      end
+    end
+    $display("issue: E3 at %0d, %0d, %0d, %0d and %0d cycles after the last estimate beat, report offered %0d cycles after it, %0d resets in the issue",
+             clear_offset[0], clear_offset[1], clear_offset[2], clear_offset[3], clear_offset[4], lag, issue_resets);
+    if (issue_resets < ISSUE_EXPECTED) begin
+      fail($sformatf("%0d of %0d block resets fell in the issue of the combined coefficients", issue_resets,
+                     ISSUE_EXPECTED));
+    end
   endtask
 
   // Cases of test=power_up. The first follows the power-up reset, and every
@@ -1370,6 +1530,12 @@ module catboat_pmi_tb;
              report_beats);
     $display("report timing: est_ready within %0d cycles, beats within %0d cycles, first beats within %0.1f cycles a point",
              ready_lag_max, gap_max, point_lag_max);
+    $display("report sequence: %0d headers checked, %0d of them first after one of %0d resets, %0d resets without one, up to %0d reports in a row",
+             sequence_checks, restart_checks, sequence_resets, restart_missed + int'(sequence_restart),
+             sequence_run_max);
+    if (restart_checks == 0) begin
+      fail("no report checked for sequence 0 after a reset");
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
