// ============================================================================
// catboat_pmi_tb.sv   Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module catboat_pmi_tb;

  import catboat_pmi_pkg::LANES;

  // --------------------------------------------------------------------------
  // Sizes and limits
  // --------------------------------------------------------------------------
  localparam int IN_DEPTH     = 16384;
  localparam int OUT_DEPTH    = 1024;
  localparam int REPORT_DEPTH = 64;
  localparam int POINT_BEATS  = 256;

  // Reset lengths and the block reset sequence, in clk edges after E0 (the
  // first edge that samples rst_n low) and after R (the first that samples
  // it high again)
  localparam int CORE_RESET_CYCLES   = 5;
  localparam int REPORT_RESET_CYCLES = 2;
  localparam int EST_READY_CLEARED   = 2;
  localparam int PHASE_CLEARED       = 3;
  localparam int REPORT_CLEARED      = 3;
  localparam int POWER_UP_CLEARED    = 4;
  localparam int EST_READY_RESTART   = 3;
  localparam int PHASE_RESTART       = 4;

  // rst_n falls these many cycles after the last estimate beat of
  // plane_wave_beam is taken, and E3 four cycles later, early, in the middle
  // and late in the issue of its combined coefficients. That issue was
  // measured once at 3 lanes, with a probe inside the combiner, at 9,971 to
  // 10,028 cycles after the beat, and up to 6 cycles earlier in other runs.
  localparam int ISSUE_STEPS = 5;
  localparam int ISSUE_RESET_OFFSET [ISSUE_STEPS] = '{9975, 9987, 9999, 10011, 10017};

  // A reset is counted in the issue when E3 falls in this window after the
  // last estimate beat and the whole pass of the case is offered its first
  // beat as late as at the measurement, within the 6 cycles of another
  // phase of the lane schedule. The window leaves out the first cycle, whose
  // start the clear overrides, and the last 6. It was not measured at other
  // lane counts, where the run expects no reset in it.
  localparam int ISSUE_FIRST      = 9972;
  localparam int ISSUE_LAST       = 10022;
  localparam int ISSUE_REPORT_LAG = 10105;
  localparam int ISSUE_SPREAD     = 6;
  localparam int ISSUE_EXPECTED   = (LANES == 3) ? ISSUE_STEPS : 0;

  // Reports in a row without a reset, so that the sequence number wraps
  localparam int SEQUENCE_CHAIN = 20;

  // Report timing bounds of the interface, in clk cycles
  localparam int READY_CYCLES    = 8;
  localparam int BEAT_GAP_CYCLES = 40;
  localparam int POINT_CYCLES    = 11683;

  localparam int WATCHDOG_CYCLES = 200000 / LANES + 20000;
  localparam int DRAIN_CYCLES    = 200;
  localparam int ERROR_LIMIT     = 8;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  // The inputs start at their values from time 0, with both resets low, so
  // that no random start value of a bench variable reaches the block.
  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         rpt_rst_n = 1'b0;
  logic         est_valid = 1'b0;
  logic [1:0]   est_type  = 2'd0;
  logic [127:0] est_data  = '0;
  logic         est_ready;
  logic         rpt_valid;
  logic         rpt_first;
  logic         rpt_last;
  logic [63:0]  rpt_data;
  logic         rpt_ready = 1'b0;
  logic         rpt_phase;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  catboat_pmi dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rpt_rst_n (rpt_rst_n),
    .est_valid (est_valid),
    .est_type  (est_type),
    .est_data  (est_data),
    .est_ready (est_ready),
    .rpt_valid (rpt_valid),
    .rpt_first (rpt_first),
    .rpt_last  (rpt_last),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready),
    .rpt_phase (rpt_phase),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  // Every variable that the main process reads after a wait is initialised
  // here and not in that process, because Verilator 5.046 folds such an
  // assignment into the later reads.
  string       test_name;
  int          errors       = 0;
  longint      cycle        = 0;
  event        cycle_done;

  real         period_ns;
  real         half_ns;
  real         drive_ns;

  logic [31:0] random_state = 32'h2545f491;

  // xorshift32, so that every simulator gives the same stimulus
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_wide();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  task automatic fail(string text);
    errors = errors + 1;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [131:0] in_mem     [IN_DEPTH];
  logic [67:0]  out_mem    [OUT_DEPTH];
  logic [131:0] case_in    [IN_DEPTH];
  logic [67:0]  case_out   [OUT_DEPTH];
  logic [63:0]  case_len   [3];
  logic [63:0]  case_marks [REPORT_DEPTH];

  int     in_count     = 0;
  int     out_count    = 0;
  int     report_count = 0;
  int     report_start  [REPORT_DEPTH];
  int     report_end    [REPORT_DEPTH];
  int     report_config [REPORT_DEPTH];
  int     restart_in    [REPORT_DEPTH];
  int     restart_out   [REPORT_DEPTH];
  longint first_edge    [REPORT_DEPTH];
  int     last_input    [REPORT_DEPTH];
  longint input_done    [REPORT_DEPTH];

  bit     chain_clean  = 0;

  // A case ends idle with no error counted
  function automatic bit clean_case(int in_length, int reports);
    logic [3:0] mask;
    int         last_config;
    int         points;

    for (int r = 0; r < reports; r++) begin
      if (case_out[int'(case_marks[r][31:0])][39:32] != 8'd0) begin
        return 0;
      end
    end
    last_config = int'(case_marks[reports - 1][63:32]);
    mask        = case_in[last_config][3:0];
    points      = 0;
    for (int p = 0; p < 4; p++) begin
      points += int'(mask[p]);
    end
    return in_length == last_config + 1 + POINT_BEATS * points;
  endfunction

  // One beat that the collection drops while idle, of four kinds in turn
  function automatic logic [131:0] dropped_beat(int index);
    logic [127:0] data;

    data = random_wide();
    case (index % 4)
      0:       return {2'd0, 2'd2, data};
      1:       return {2'd0, 2'd3, data};
      2:       return {2'd0, 2'd0, data};
      default: return {2'd0, 2'd1, data[127:4], 4'd0};
    endcase
  endfunction

  // A case appended without a reset before it must follow a clean case, and
  // dropped beats ahead of it add to the error count of its first report
  task automatic append_case(string name, bit after_reset, int drops = 0);
    string folder;
    int    in_length;
    int    out_length;
    int    reports;
    int    case_base;
    int    in_base;
    int    out_base;
    int    first_report;
    int    count;

    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 3; i++) begin
      case_len[i] = '0;
    end
    $readmemh({folder, "len.hex"}, case_len);
    in_length  = int'(case_len[0]);
    out_length = int'(case_len[1]);
    reports    = int'(case_len[2]);
    if (in_length == 0 || out_length == 0 || reports == 0 || in_count + drops + in_length > IN_DEPTH ||
        out_count + out_length > OUT_DEPTH || report_count + reports > REPORT_DEPTH) begin
      fail($sformatf("case %s: sizes %0d %0d %0d are not usable", name, in_length, out_length, reports));
      $finish;
    end
    $readmemh({folder, "in.hex"}, case_in, 0, in_length - 1);
    $readmemh({folder, "out.hex"}, case_out, 0, out_length - 1);
    $readmemh({folder, "marks.hex"}, case_marks, 0, reports - 1);
    if (!after_reset && !chain_clean) begin
      fail($sformatf("case %s follows a case that does not end idle", name));
    end
    chain_clean = clean_case(in_length, reports);

    // beats
    case_base = in_count;
    for (int i = 0; i < drops; i++) begin
      in_mem[case_base + i] = dropped_beat(i);
    end
    in_base  = case_base + drops;
    out_base = out_count;
    for (int i = 0; i < in_length; i++) begin
      in_mem[in_base + i] = case_in[i];
    end
    for (int i = 0; i < out_length; i++) begin
      out_mem[out_base + i] = case_out[i];
    end
    in_count  = in_base + in_length;
    out_count = out_base + out_length;

    // report boundaries, checked against marks.hex
    first_report = report_count;
    for (int i = 0; i < out_length; i++) begin
      if (case_out[i][65] && report_count - first_report < reports) begin
        report_start[report_count] = out_base + i;
        report_count++;
      end else if (case_out[i][65] || i == 0) begin
        fail($sformatf("case %s: out.hex line %0d disagrees with len.hex", name, i));
      end
    end
    for (int r = first_report; r < report_count; r++) begin
      report_end[r]    = (r + 1 < report_count) ? report_start[r + 1] : out_count;
      report_config[r] = in_base + int'(case_marks[r - first_report][63:32]);
      first_edge[r]    = -1;
      input_done[r]    = -1;
      last_input[r]    = report_config[r];
      for (int p = 0; p < 4; p++) begin
        last_input[r] += POINT_BEATS * int'(in_mem[report_config[r]][p]);
      end
      if (!out_mem[report_end[r] - 1][64]) begin
        fail($sformatf("case %s: report %0d does not end with a last beat", name, r - first_report));
      end
      if (int'(case_marks[r - first_report][31:0]) != report_start[r] - out_base) begin
        fail($sformatf("case %s: marks.hex and out.hex disagree on report %0d", name, r - first_report));
      end
    end
    if (report_count - first_report != reports) begin
      fail($sformatf("case %s: %0d reports in out.hex, %0d in len.hex", name, report_count - first_report,
                     reports));
    end
    count = int'(out_mem[out_base][39:32]) + drops;
    out_mem[out_base][39:32] = (count > 255) ? 8'd255 : 8'(count);

    // restart points after rst_n: a report without errors restarts at its
    // configuration beat, any other where the last such restart was
    for (int r = first_report; r < report_count; r++) begin
      if (out_mem[report_start[r]][39:32] == 8'd0) begin
        restart_in[r]  = report_config[r];
        restart_out[r] = report_start[r];
      end else if (r == first_report) begin
        restart_in[r]  = case_base;
        restart_out[r] = out_base;
      end else begin
        restart_in[r]  = restart_in[r - 1];
        restart_out[r] = restart_out[r - 1];
      end
    end
  endtask

  task automatic clear_stream();
    in_count     = 0;
    out_count    = 0;
    report_count = 0;
  endtask

  function automatic int report_ending_at(int pointer);
    for (int r = 0; r < report_count; r++) begin
      if (pointer == last_input[r]) begin
        return r;
      end
    end
    return -1;
  endfunction

  function automatic int report_of(int pointer);
    for (int r = 0; r < report_count; r++) begin
      if (pointer < report_end[r]) begin
        return r;
      end
    end
    return report_count;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus controls
  // --------------------------------------------------------------------------
  typedef enum int {READY_RANDOM, READY_TOGGLE, READY_SLOW} ready_mode_t;
  typedef enum int {OVERRIDE_NONE, OVERRIDE_LOW, OVERRIDE_HIGH} override_t;

  longint      core_reset_from   = 0;
  longint      core_reset_to     = 16;
  longint      report_reset_from = 0;
  longint      report_reset_to   = 16;

  int          est_percent       = 95;
  longint      est_block_from    = 0;
  longint      est_block_to      = 0;
  longint      est_force_cycle   = -1;
  bit          est_hold          = 0;

  ready_mode_t ready_mode        = READY_RANDOM;
  int          ready_percent     = 95;
  int          ready_slow_count  = 0;
  override_t   ready_override    = OVERRIDE_NONE;
  longint      ready_pulse_from  = 0;
  longint      ready_pulse_to    = 0;

  int          in_pointer        = 0;
  int          in_end            = 0;
  int          expect_pointer    = 0;
  int          expect_end        = 0;
  int          alternate_pointer = -1;
  bit          resync            = 0;
  longint      est_beats         = 0;
  longint      report_beats      = 0;
  longint      quiet_cycles      = 0;

  // report timing
  int          ready_limit       = READY_CYCLES;
  int          gap_limit         = BEAT_GAP_CYCLES;
  int          point_limit       = POINT_CYCLES;
  bit          beat_waiting      = 0;
  bit          ready_watch       = 0;
  longint      ready_from        = 0;
  int          ready_report      = 0;
  bit          gap_watch         = 0;
  longint      gap_from          = 0;
  longint      path_free         = -1;
  bit          path_restart      = 0;
  longint      ready_lag_max     = 0;
  longint      gap_max           = 0;
  real         point_lag_max     = 0.0;

  // report sequence
  logic [3:0]  sequence_expected = 4'd0;
  bit          sequence_restart  = 0;
  int          sequence_checks   = 0;
  int          sequence_resets   = 0;
  int          restart_checks    = 0;
  int          restart_missed    = 0;
  int          sequence_run      = 0;
  int          sequence_run_max  = 0;

  // block resets in the issue of test=reset_issue
  longint      core_reset_edge   = -1;
  longint      report_offered    = -1;
  int          issue_resets      = 0;

  // --------------------------------------------------------------------------
  // Port model
  // --------------------------------------------------------------------------
  typedef enum int {STATE_POWER_UP, STATE_RESET, STATE_RESTART, STATE_RUN} core_state_t;
  typedef enum int {REPORT_RUN, REPORT_ARMED, REPORT_HELD} report_state_t;

  core_state_t   core_state        = STATE_POWER_UP;
  int            reset_age         = 0;
  int            restart_age       = 0;
  bit            old_parity_valid  = 0;
  bit            report_cleared    = 0;
  bit            clear_edge        = 0;
  report_state_t report_state      = REPORT_RUN;
  bit            report_released   = 0;
  bit            phase_now         = 0;
  bit            rpt_edge          = 0;
  bit            rpt_edge_last     = 0;
  bit            change_allowed    = 1;
  bit            hold_required     = 0;
  bit            report_clear_edge = 0;

  // values before the inputs of a cycle are driven
  logic         early_est_ready = 1'b0;
  logic [66:0]  early_report    = '0;
  logic         early_rpt_phase = 1'b0;

  // values of the cycle, sampled before the next rising edge
  logic         seen_rst_n      = 1'b0;
  logic         seen_rpt_rst_n  = 1'b0;
  logic         seen_est_valid  = 1'b0;
  logic         seen_est_ready  = 1'b0;
  logic [66:0]  seen_report     = '0;
  logic         seen_rpt_ready  = 1'b0;
  logic         seen_rpt_phase  = 1'b0;

  // values of the previous cycle
  logic         last_rst_n     = 1'b0;
  logic         last_rpt_rst_n = 1'b0;
  logic [66:0]  last_report    = '0;
  logic         last_rpt_ready = 1'b0;

  // {rpt_valid, rpt_first, rpt_last, rpt_data}
  function automatic logic [66:0] report_outputs();
    return {rpt_valid, rpt_first, rpt_last, rpt_data};
  endfunction

  function automatic string beat_text(logic [65:0] beat);
    return $sformatf("first %0d last %0d data %016h", beat[65], beat[64], beat[63:0]);
  endfunction

  function automatic string port_text(logic [66:0] port);
    return $sformatf("valid %0d %s", port[66], beat_text(port[65:0]));
  endfunction

  // --------------------------------------------------------------------------
  // Report scoreboard
  // --------------------------------------------------------------------------
  // The vectors hold 0 in the sequence field of a header, and the bench
  // puts its own count there
  function automatic logic [65:0] expected_beat(int pointer);
    logic [65:0] beat;

    beat = out_mem[pointer][65:0];
    if (beat[65]) begin
      beat[47:44] = sequence_expected;
    end
    return beat;
  endfunction

  // Every reset restarts the count. A report cut by a reset took its number
  // with its header, so the first header taken after the reset carries 0,
  // whether its report is then sent whole or not.
  task automatic restart_sequence();
    if (sequence_restart) begin
      restart_missed++;
    end
    sequence_expected = 4'd0;
    sequence_restart  = 1;
    sequence_resets++;
    sequence_run = 0;
  endtask

  task automatic take_beat(logic [65:0] beat, longint edge_cycle);
    int          report;
    bit          main_match;
    bit          other_match;
    logic [65:0] expected;

    if (resync && !beat[65]) begin
      fail($sformatf("first report after rpt_rst_n does not start with rpt_first: %s", beat_text(beat)));
    end
    resync = 0;
    if (expect_pointer >= expect_end) begin
      fail($sformatf("extra report beat: %s", beat_text(beat)));
      return;
    end

    // a report that had no beat taken may be sent whole or cut
    main_match  = beat === expected_beat(expect_pointer);
    other_match = alternate_pointer >= 0 && alternate_pointer < expect_end &&
                  beat === expected_beat(alternate_pointer);
    if (!main_match && other_match) begin
      expect_pointer    = alternate_pointer;
      alternate_pointer = -1;
      main_match        = 1;
    end else if (!other_match) begin
      alternate_pointer = -1;
    end

    report   = report_of(expect_pointer);
    expected = expected_beat(expect_pointer);
    if (!main_match && expected[65] && {beat[65:48], beat[43:0]} === {expected[65:48], expected[43:0]}) begin
      if (sequence_restart) begin
        fail($sformatf("report %0d: sequence %0d, expected 0 as the first report after a reset", report,
                       beat[47:44]));
      end else begin
        fail($sformatf("report %0d: sequence %0d, expected %0d", report, beat[47:44], expected[47:44]));
      end
    end else if (!main_match) begin
      fail($sformatf("report %0d beat %0d of %0d (out line %0d): expected %s, got %s", report,
                     expect_pointer - report_start[report], report_end[report] - report_start[report],
                     expect_pointer, beat_text(expected), beat_text(beat)));
    end
    if (beat[65]) begin
      first_edge[report] = edge_cycle;
    end
    if (expected[65]) begin
      sequence_checks++;
      restart_checks   += int'(sequence_restart);
      sequence_restart  = 0;
      sequence_expected = sequence_expected + 4'd1;
      sequence_run++;
      sequence_run_max  = (sequence_run > sequence_run_max) ? sequence_run : sequence_run_max;
    end
    expect_pointer++;
    if (alternate_pointer >= 0) begin
      alternate_pointer++;
      if (expect_pointer == report_end[report]) begin
        alternate_pointer = -1;
      end
    end
    report_beats++;
  endtask

  // After rpt_rst_n a report with beats taken is cut and the next is whole
  task automatic start_resync();
    int report;

    restart_sequence();
    report            = report_of(expect_pointer);
    alternate_pointer = -1;
    if (report >= report_count || expect_pointer >= expect_end) begin
      return;
    end
    if (expect_pointer != report_start[report]) begin
      expect_pointer = report_end[report];
    end else if (report + 1 < report_count) begin
      alternate_pointer = report_start[report + 1];
    end
    resync = expect_pointer < expect_end;
  endtask

  // --------------------------------------------------------------------------
  // Drive, a tenth of a period after the rising edge
  // --------------------------------------------------------------------------
  task automatic drive_cycle();
    bit report_change;

    early_est_ready = est_ready;
    early_report    = report_outputs();
    early_rpt_phase = rpt_phase;

    rst_n = !(cycle >= core_reset_from && cycle < core_reset_to);

    // rpt_rst_n and rpt_ready change only in the cycle after an rpt_clk edge
    case (core_state)
      STATE_RUN:     report_change = rpt_edge_last;
      STATE_RESET:   report_change = rpt_edge_last || !old_parity_valid || report_cleared;
      STATE_RESTART: report_change = 0;
      default:       report_change = 1;
    endcase
    if (report_change) begin
      rpt_rst_n = !(cycle >= report_reset_from && cycle < report_reset_to);
      case ((cycle >= ready_pulse_from && cycle < ready_pulse_to) ? OVERRIDE_HIGH : ready_override)
        OVERRIDE_LOW:  rpt_ready = 1'b0;
        OVERRIDE_HIGH: rpt_ready = 1'b1;
        default: begin
          case (ready_mode)
            READY_TOGGLE: begin
              rpt_ready = !rpt_ready;
            end
            READY_SLOW: begin
              ready_slow_count = (ready_slow_count + 1) % 16;
              rpt_ready        = ready_slow_count == 0;
            end
            default: begin
              rpt_ready = chance(ready_percent);
            end
          endcase
        end
      endcase
    end else if (rpt_rst_n != !(cycle >= report_reset_from && cycle < report_reset_to)) begin
      fail("bench: rpt_rst_n scheduled between rpt_clk edges");
    end

    // estimate stream, random type and data while idle
    if (!est_hold && in_pointer < in_end && !(cycle >= est_block_from && cycle < est_block_to) &&
        (cycle == est_force_cycle || chance(est_percent))) begin
      est_hold = 1;
    end
    if (est_hold) begin
      est_valid = 1'b1;
      est_type  = in_mem[in_pointer][129:128];
      est_data  = in_mem[in_pointer][127:0];
    end else begin
      est_valid = 1'b0;
      est_type  = 2'(random_word());
      est_data  = random_wide();
    end
  endtask

  // --------------------------------------------------------------------------
  // Report timing
  // --------------------------------------------------------------------------
  function automatic int points_of(int report);
    logic [3:0] mask;

    mask = in_mem[report_config[report]][3:0];
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  // The report path is free from the cycle in which the last beat of a
  // report is taken, or from the end of a block reset. After a report reset
  // it is free again only from the next last beat, because the block
  // discards the rest of the cut report out of sight.
  task automatic check_timing();
    int     report;
    longint from;
    longint lag;

    if (core_state != STATE_RUN || !seen_rst_n) begin
      path_restart = 1;
      for (int r = 0; r < report_count; r++) begin
        input_done[r] = -1;
      end
    end
    if (core_state != STATE_RUN || report_state != REPORT_RUN || !seen_rst_n || !seen_rpt_rst_n) begin
      beat_waiting = 0;
      ready_watch  = 0;
      gap_watch    = 0;
      path_free    = -1;
      return;
    end
    if (path_restart) begin
      path_restart = 0;
      path_free    = cycle;
    end

    if (rpt_edge) begin
      // beats of a report while the next one is due
      if (gap_watch && (seen_report[66] && !beat_waiting || cycle - gap_from > gap_limit)) begin
        gap_max   = (cycle - gap_from > gap_max) ? cycle - gap_from : gap_max;
        gap_watch = 0;
        if (cycle - gap_from > gap_limit) begin
          fail($sformatf("report beat offered %0d cycles after the one before was taken", cycle - gap_from));
        end
      end

      // a new beat on this rpt_clk edge
      if (seen_report[66] && !beat_waiting) begin
        report = report_of(expect_pointer);
        if (seen_report[65] && !resync && alternate_pointer < 0 && expect_pointer < expect_end &&
            expect_pointer == report_start[report]) begin
          ready_watch  = 1;
          ready_from   = cycle;
          ready_report = report + 1;
          if (input_done[report] >= 0 && path_free >= 0) begin
            from = (input_done[report] > path_free) ? input_done[report] : path_free;
            lag  = cycle - from;
            if (real'(lag) / points_of(report) > point_lag_max) begin
              point_lag_max = real'(lag) / points_of(report);
            end
            if (lag > longint'(point_limit) * points_of(report)) begin
              fail($sformatf("first beat of report %0d offered %0d cycles after its inputs and the report before it",
                             report, lag));
            end
          end
        end
      end

      beat_waiting = seen_report[66] && !seen_rpt_ready;
      if (seen_report[66] && seen_rpt_ready) begin
        gap_watch = !seen_report[64];
        gap_from  = cycle;
        if (seen_report[64]) begin
          path_free = cycle;
        end
      end
    end

    // est_ready after a first beat
    if (ready_watch) begin
      if (seen_est_ready) begin
        ready_lag_max = (cycle - ready_from > ready_lag_max) ? cycle - ready_from : ready_lag_max;
        ready_watch   = 0;
      end else if (ready_report < report_count && in_pointer > last_input[ready_report]) begin
        ready_watch = 0;
      end else if (cycle - ready_from >= ready_limit) begin
        fail($sformatf("est_ready low %0d cycles after the first beat of a report", cycle - ready_from));
        ready_watch = 0;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sample and check, half a period after the rising edge
  // --------------------------------------------------------------------------
  task automatic sample_cycle();
    bit est_fire;
    bit rpt_fire;
    bit changed;
    int report;

    seen_rst_n     = rst_n;
    seen_rpt_rst_n = rpt_rst_n;
    seen_est_valid = est_valid;
    seen_est_ready = est_ready;
    seen_report    = report_outputs();
    seen_rpt_ready = rpt_ready;
    seen_rpt_phase = rpt_phase;

    // block reset sequence, from the rst_n that the last edge sampled
    clear_edge = 0;
    if (!last_rst_n) begin
      if (core_state != STATE_RESET) begin
        old_parity_valid = core_state == STATE_RUN;
        report_cleared   = 0;
        reset_age        = -1;
        core_reset_edge  = cycle;
      end
      core_state   = STATE_RESET;
      report_state = REPORT_RUN;
      reset_age++;
      if (!report_cleared && (old_parity_valid ? reset_age >= REPORT_CLEARED && rpt_edge_last :
                                                 reset_age >= POWER_UP_CLEARED)) begin
        report_cleared = 1;
        clear_edge     = 1;
        restart_sequence();
      end
    end else if (core_state == STATE_RESET) begin
      core_state  = STATE_RESTART;
      restart_age = -1;
    end

    // rpt_phase, and the rpt_clk edge that ends this cycle
    rpt_edge = 0;
    case (core_state)
      STATE_RUN: begin
        rpt_edge = phase_now;
        if (seen_rpt_phase !== phase_now) begin
          fail($sformatf("rpt_phase is %0d, expected %0d", seen_rpt_phase, phase_now));
        end
      end
      STATE_RESET: begin
        rpt_edge = old_parity_valid && phase_now && !report_cleared;
        if (reset_age < PHASE_CLEARED) begin
          if (old_parity_valid && seen_rpt_phase !== phase_now) begin
            fail($sformatf("rpt_phase is %0d %0d edges after rst_n fell, expected %0d", seen_rpt_phase,
                           reset_age, phase_now));
          end
        end else if (seen_rpt_phase !== 1'b0) begin
          fail($sformatf("rpt_phase high %0d edges after rst_n fell", reset_age));
        end
      end
      STATE_RESTART: begin
        restart_age++;
        if (restart_age == PHASE_RESTART) begin
          if (seen_rpt_phase !== 1'b1) begin
            fail($sformatf("rpt_phase low %0d edges after rst_n rose", restart_age));
          end
          core_state     = STATE_RUN;
          report_cleared = 0;
          phase_now      = 1;
          rpt_edge       = 1;
        end else if (seen_rpt_phase !== 1'b0) begin
          fail($sformatf("rpt_phase high %0d edges after rst_n rose", restart_age));
        end
      end
      default: ;
    endcase

    if (core_state != STATE_POWER_UP) begin

      // no output changes between clk edges
      if (early_report !== seen_report) begin
        fail($sformatf("report outputs changed between clk edges: %s to %s", port_text(early_report),
                       port_text(seen_report)));
      end
      if (early_rpt_phase !== seen_rpt_phase) begin
        fail("rpt_phase changed between clk edges");
      end
      if (early_est_ready !== seen_est_ready && seen_rst_n == last_rst_n &&
          seen_rpt_rst_n == last_rpt_rst_n && seen_rpt_ready == last_rpt_ready) begin
        fail("est_ready follows an estimate input within the cycle");
      end

      // report outputs change only on rpt_clk edges and hold while not taken
      changed = seen_report !== last_report;
      if (changed && !change_allowed) begin
        fail($sformatf("report outputs changed on a clk edge that is not an rpt_clk edge: %s to %s",
                       port_text(last_report), port_text(seen_report)));
      end
      if (changed && hold_required && !clear_edge && !report_clear_edge) begin
        fail($sformatf("report beat not held while rpt_ready was low: %s to %s", port_text(last_report),
                       port_text(seen_report)));
      end
      if (report_cleared && seen_report !== '0) begin
        fail($sformatf("report outputs not cleared by rst_n: %s", port_text(seen_report)));
      end
      if (report_state == REPORT_HELD && seen_report !== '0) begin
        fail($sformatf("report outputs not cleared by rpt_rst_n: %s", port_text(seen_report)));
      end

      // est_ready low in reset
      if (seen_est_ready !== 1'b0 && (core_state == STATE_RESET && reset_age >= EST_READY_CLEARED ||
                                      core_state == STATE_RESTART && restart_age < EST_READY_RESTART)) begin
        fail("est_ready high in the block reset");
      end

      // the report reset holds est_ready low from F1 to the cycle after G
      if (seen_est_ready !== 1'b0 && report_state == REPORT_HELD && !(report_released && !rpt_edge_last)) begin
        fail("est_ready high in the report reset");
      end
      if ($isunknown({seen_est_ready, seen_report, seen_rpt_phase})) begin
        fail("unknown value on an output");
      end
    end

    check_timing();
    if (core_state == STATE_RUN && seen_report[66]) begin
      report_offered = cycle;
    end

    // transfers on the next rising edge
    est_fire = core_state != STATE_POWER_UP && seen_est_valid && seen_est_ready;
    rpt_fire = rpt_edge && seen_report[66] && seen_rpt_ready;
    if (est_fire) begin
      report = report_ending_at(in_pointer);
      if (report >= 0) begin
        input_done[report] = cycle;
      end
      in_pointer++;
      est_hold = 0;
      est_beats++;
    end
    if (rpt_fire) begin
      take_beat(seen_report[65:0], cycle + 1);
    end
    if (est_fire || rpt_fire) begin
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
      if (quiet_cycles > WATCHDOG_CYCLES) begin
        $display("BENCH FAIL %s cycle %0d: watchdog, no transfer for %0d cycles, %0d of %0d input beats and %0d of %0d report beats sent",
                 test_name, cycle, quiet_cycles, in_pointer, in_end, expect_pointer, expect_end);
        $finish;
      end
    end

    // report reset: F0 samples rpt_rst_n low, F1 clears the report domain,
    // G samples it high and G+1 releases the domain
    report_clear_edge = 0;
    if (core_state == STATE_RUN && rpt_edge) begin
      case (report_state)
        REPORT_RUN: begin
          if (!seen_rpt_rst_n) begin
            report_state = REPORT_ARMED;
          end
        end
        REPORT_ARMED: begin
          report_state      = REPORT_HELD;
          report_released   = seen_rpt_rst_n;
          report_clear_edge = 1;
          start_resync();
        end
        default: begin
          if (report_released) begin
            report_state = REPORT_RUN;
          end
          report_released = report_released || seen_rpt_rst_n;
        end
      endcase
    end

    // rules for the next rising edge
    case (core_state)
      STATE_RUN:     change_allowed = rpt_edge;
      STATE_RESET:   change_allowed = old_parity_valid ? rpt_edge : !report_cleared;
      STATE_RESTART: change_allowed = 0;
      default:       change_allowed = 1;
    endcase
    hold_required = rpt_edge && seen_report[66] && !seen_rpt_ready;
    rpt_edge_last = (core_state == STATE_RESET) ? old_parity_valid && phase_now : rpt_edge;
    phase_now     = !phase_now;

    last_rst_n     = seen_rst_n;
    last_rpt_rst_n = seen_rpt_rst_n;
    last_report    = seen_report;
    last_rpt_ready = seen_rpt_ready;
  endtask

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.01725;
    end
    half_ns  = period_ns / 2.0;
    drive_ns = period_ns / 10.0;

    forever begin
      #(half_ns);
      clk   = 1'b1;
      cycle = cycle + 1;
      #(drive_ns);
      drive_cycle();
      #(half_ns - drive_ns);
      sample_cycle();
      clk = 1'b0;
      -> cycle_done;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(cycle_done);
    end
  endtask

  // First cycle after the current one that may change an rpt_clk input
  function automatic longint report_change_cycle();
    return (core_state == STATE_RUN && !rpt_edge) ? cycle + 2 : cycle + 1;
  endfunction

  task automatic full_reset();
    longint start;

    start             = report_change_cycle();
    core_reset_from   = start;
    core_reset_to     = start + 16;
    report_reset_from = start;
    report_reset_to   = start + 16;
    ready_override    = OVERRIDE_NONE;
    do begin
      @(cycle_done);
    end while (!(core_state == STATE_RUN && cycle > core_reset_to));
  endtask

  task automatic start_stream(int in_from, int out_from);
    in_pointer        = in_from;
    in_end            = in_count;
    expect_pointer    = out_from;
    expect_end        = out_count;
    alternate_pointer = -1;
    resync            = 0;
    est_hold          = 0;
  endtask

  task automatic finish_stream();
    do begin
      @(cycle_done);
    end while (in_pointer < in_end || expect_pointer < expect_end);
    ready_override = OVERRIDE_NONE;
    ready_mode     = READY_RANDOM;
    wait_cycles(DRAIN_CYCLES);
    if (seen_est_ready !== 1'b1) begin
      fail("est_ready low with every report sent");
    end
  endtask

  // A chain ends with the report whose configuration beat has been sent, so
  // that no report is computed after the last event of a run. This holds
  // only for chains of one-report cases without dropped beats.
  task automatic trim_stream();
    for (int r = 0; r < report_count; r++) begin
      if (report_config[r] > in_pointer) begin
        in_end     = report_config[r];
        expect_end = report_start[r];
        return;
      end
    end
  endtask

  task automatic run_case(string name);
    clear_stream();
    append_case(name, 1);
    full_reset();
    start_stream(0, 0);
    finish_stream();
    $display("case %s: %0d input beats, %0d report beats in %0d reports, done at cycle %0d", name, in_count,
             out_count, report_count, cycle);
  endtask

  // Clean one-point cases, chained without resets
  task automatic load_chain(int rounds);
    clear_stream();
    for (int i = 0; i < rounds; i++) begin
      append_case("smallest", i == 0);
      append_case("plane_wave_beam", 0);
      append_case("pol_copy", 0);
      append_case("antenna_wave", 0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Beat positions for the stall and reset runs
  // --------------------------------------------------------------------------
  typedef enum int {AT_FIRST, AT_MIDDLE, AT_LAST, AT_INDICATORS, AT_COEFFICIENT} position_t;

  function automatic bit at_position(position_t position);
    int report;
    int beat;
    bit last;

    if (expect_pointer >= expect_end || resync) begin
      return 0;
    end
    report = report_of(expect_pointer);
    beat   = expect_pointer - report_start[report];
    last   = expect_pointer == report_end[report] - 1;
    case (position)
      AT_FIRST:       return beat == 0;
      AT_LAST:        return last;
      AT_INDICATORS:  return beat == 2 && !last;
      AT_COEFFICIENT: return beat >= 3 && !last;
      default:        return beat != 0 && !last;
    endcase
  endfunction

  // Step the report stream one beat at a time, with rpt_ready low, until a
  // beat at the position is held in a cycle that ends on an rpt_clk edge;
  // that cycle is returned
  task automatic hold_beat(position_t position, output longint held_cycle);
    ready_override = OVERRIDE_LOW;
    forever begin
      @(cycle_done);
      if (core_state == STATE_RUN && rpt_edge && seen_report[66] && !seen_rpt_ready && !resync) begin
        if (at_position(position)) begin
          held_cycle = cycle;
          return;
        end
        ready_override = OVERRIDE_HIGH;
        wait_cycles(2);
        ready_override = OVERRIDE_LOW;
      end
    end
  endtask

  // Called at the held cycle: the beat is taken on clk edge held + 3 + 2 * lead
  task automatic release_beat(longint held, int lead);
    ready_pulse_from = held + 1 + 2 * lead;
    ready_pulse_to   = held + 3 + 2 * lead;
  endtask

  // The stream restarts at the report in flight after the reset has cleared
  // the report domain and before rst_n rises
  task automatic restart_after_core_reset(int report);
    report = (report < report_count) ? report : report_count - 1;
    wait_until(core_reset_to - 1);
    start_stream(restart_in[report], restart_out[report]);
    est_force_cycle = core_reset_to;
  endtask

  task automatic wait_report_done(int report);
    report = (report < report_count) ? report : report_count - 1;
    do begin
      @(cycle_done);
    end while (expect_pointer < report_end[report] && expect_pointer < expect_end);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  task automatic run_workload();
    longint interval;

    est_percent   = 90;
    ready_percent = 90;
    run_case("workload");
    for (int r = 1; r < report_count; r++) begin
      $display("report %0d starts %0d cycles after report %0d", r, first_edge[r] - first_edge[r - 1], r - 1);
    end
    interval = (first_edge[report_count - 1] - first_edge[1]) / (report_count - 2);
    $display("FIGURE report_cycles %0d", interval);
    $display("FIGURE lanes %0d", LANES);
  endtask

  // Beat 1 held while the rest of a long report is produced, which fills
  // the report buffer and stalls the quantizer
  task automatic run_held_case(string name, int hold);
    longint held;

    clear_stream();
    append_case(name, 1);
    full_reset();
    start_stream(0, 0);
    hold_beat(AT_MIDDLE, held);
    wait_cycles(hold);
    ready_override = OVERRIDE_NONE;
    finish_stream();
    $display("case %s: beat 1 held for %0d cycles, done at cycle %0d", name, hold, cycle);
  endtask

  // rst_n twice with errors counted and a collection open, which the reset
  // must clear, then the case whole
  task automatic run_malformed();
    clear_stream();
    append_case("malformed", 1);
    full_reset();
    start_stream(0, 0);
    for (int step = 0; step < 2; step++) begin
      do begin
        @(cycle_done);
      end while (in_pointer < ((step == 0) ? 60 : report_config[1] + 100));
      core_reset_from = cycle + 1;
      core_reset_to   = core_reset_from + CORE_RESET_CYCLES;
      $display("rst_n low from cycle %0d at input beat %0d of malformed, restart at its start", core_reset_from,
               in_pointer);
      restart_after_core_reset(0);
    end
    finish_stream();
    $display("case malformed: %0d input beats, %0d report beats in %0d reports, done at cycle %0d", in_count,
             out_count, report_count, cycle);
  endtask

  // The chain carries 300 and 200 dropped beats ahead of its first and third
  // reports, which saturate the error count at 255 and clear it with the
  // report. Four more rounds of its cases follow at random ready, so that
  // the sequence number wraps.
  task automatic run_backpressure();
    longint held;

    clear_stream();
    append_case("smallest", 1, 300);
    append_case("plane_wave_beam", 0);
    append_case("pol_copy", 0, 200);
    append_case("antenna_wave", 0);
    for (int i = 1; i < SEQUENCE_CHAIN / 4; i++) begin
      append_case("smallest", 0);
      append_case("plane_wave_beam", 0);
      append_case("pol_copy", 0);
      append_case("antenna_wave", 0);
    end
    est_percent   = 100;
    ready_percent = 90;
    full_reset();
    start_stream(0, 0);

    // estimates stopped in mid-report
    do begin
      @(cycle_done);
    end while (in_pointer < report_config[0] + 100);
    est_block_from = cycle + 1;
    est_block_to   = cycle + 3001;

    // first beat held for 3000 cycles, then rpt_ready toggling
    hold_beat(AT_FIRST, held);
    wait_cycles(3000);
    ready_override = OVERRIDE_NONE;
    ready_mode     = READY_TOGGLE;
    wait_report_done(0);

    // rpt_ready in one rpt_clk cycle of 16, estimates half the time
    ready_mode  = READY_SLOW;
    est_percent = 50;
    wait_report_done(1);

    // a middle beat held for 2000 cycles while the estimates stop again
    ready_mode  = READY_RANDOM;
    est_percent = 100;
    hold_beat(AT_MIDDLE, held);
    est_block_from = cycle + 1;
    est_block_to   = cycle + 2001;
    wait_cycles(2000);
    ready_override = OVERRIDE_NONE;
    finish_stream();
    if (sequence_run < SEQUENCE_CHAIN) begin
      fail($sformatf("%0d reports in a row without a reset, %0d expected", sequence_run, SEQUENCE_CHAIN));
    end
  endtask

  // rst_n alone with E0 from 5 edges before to 1 edge after a beat transfer
  // T, so that the report domain is cleared on T - 2, T, T + 2 or T + 4
  task automatic run_reset_core();
    longint held;
    longint transfer;
    int     report;

    load_chain(2);
    est_percent   = 90;
    ready_percent = 90;
    full_reset();
    start_stream(0, 0);

    for (int offset = -5; offset <= 1; offset++) begin
      hold_beat(AT_MIDDLE, held);
      report          = report_of(expect_pointer);
      transfer        = held + 9;
      core_reset_from = transfer - 1 + offset;
      core_reset_to   = core_reset_from + CORE_RESET_CYCLES;
      $display("rst_n low from cycle %0d, E0 at %0d edges from a transfer, restart at report %0d",
               core_reset_from, offset, report);
      release_beat(held, 3);
      restart_after_core_reset(report);
      if (offset == 1) begin
        trim_stream();
      end
      ready_override = OVERRIDE_NONE;
      wait_report_done(report);
    end
    finish_stream();
  endtask

  // rpt_rst_n alone with F0 two rpt_clk cycles before to one after a beat
  // transfer T, on every kind of beat, and between reports; once it is held
  // for three rpt_clk cycles. Each step but the last two falls on the report
  // that follows the reset before it, once its header has been taken.
  // power_carries gives the coefficient beat that is not the last.
  string reset_report_cases [$] = '{"smallest", "plane_wave_beam", "pol_copy", "antenna_wave",
                                       "smallest", "power_carries", "plane_wave_beam", "pol_copy",
                                       "antenna_wave", "smallest", "plane_wave_beam", "pol_copy",
                                       "antenna_wave", "smallest", "plane_wave_beam", "pol_copy"};

  localparam int REPORT_RESET_STEPS = 10;
  localparam int STEP_WAITING       = 8;
  localparam int STEP_BETWEEN       = 9;

  task automatic run_reset_report();
    longint    held;
    longint    transfer;
    longint    start;
    longint    ready_cycle;
    position_t position;
    int        offset;
    int        length;
    int        report;

    clear_stream();
    for (int i = 0; i < reset_report_cases.size(); i++) begin
      append_case(reset_report_cases[i], i == 0);
    end
    est_percent   = 90;
    ready_percent = 90;
    full_reset();
    start_stream(0, 0);

    for (int step = 0; step < REPORT_RESET_STEPS; step++) begin
      case (step)
        0:       begin position = AT_MIDDLE;      offset = -2; end
        1:       begin position = AT_INDICATORS;  offset = -1; end
        2:       begin position = AT_MIDDLE;      offset = -1; end
        3:       begin position = AT_MIDDLE;      offset = 0;  end
        4:       begin position = AT_MIDDLE;      offset = 1;  end
        5:       begin position = AT_COEFFICIENT; offset = -1; end
        6:       begin position = AT_LAST;        offset = -1; end
        7:       begin position = AT_FIRST;       offset = -1; end
        default: begin position = AT_LAST;        offset = 0;  end
      endcase
      if (step < STEP_WAITING) begin
        hold_beat(position, held);
        transfer = held + 7;
        start    = transfer + 2 * offset - 2;
      end else if (step == STEP_WAITING) begin
        // The last beat is held for the time that the next report may take
        // from its inputs, so that the reset finds that report waiting in
        // the quantizer
        hold_beat(AT_LAST, held);
        report = report_of(expect_pointer) + 1;
        if (report < report_count) begin
          do begin
            @(cycle_done);
          end while (input_done[report] < 0);
          ready_cycle = (input_done[report] > held) ? input_done[report] : held;
          wait_until(ready_cycle + longint'(point_limit) * points_of(report));
        end
        start = report_change_cycle();
      end else begin
        do begin
          @(cycle_done);
        end while (!(core_state == STATE_RUN && rpt_edge && !seen_report[66] && at_position(AT_FIRST)));
        start = cycle + 1;
      end
      length            = (step == 4) ? 3 * REPORT_RESET_CYCLES : REPORT_RESET_CYCLES;
      report_reset_from = start;
      report_reset_to   = start + length;
      est_force_cycle   = report_reset_to;
      report            = report_of(expect_pointer);
      if (step < STEP_WAITING) begin
        $display("rpt_rst_n low from cycle %0d for %0d cycles at report %0d beat %0d, F0 at %0d rpt_clk cycles from its transfer",
                 start, length, report, expect_pointer - report_start[report], offset);
      end else if (step == STEP_WAITING) begin
        $display("rpt_rst_n low from cycle %0d for %0d cycles at report %0d beat %0d, held %0d cycles while report %0d waits",
                 start, length, report, expect_pointer - report_start[report], start - held, report + 1);
      end else begin
        $display("rpt_rst_n low from cycle %0d for %0d cycles between reports %0d and %0d", start, length,
                 report - 1, report);
      end
      if (step < STEP_WAITING) begin
        release_beat(held, 2);
      end else if (step == STEP_BETWEEN) begin
        trim_stream();
      end
      wait_until(report_reset_to + 4);
      ready_override = OVERRIDE_NONE;
      do begin
        @(cycle_done);
      end while (resync && expect_pointer < expect_end);
    end
    finish_stream();
  endtask

  // Both resets and each alone at their minimum lengths, at random cycles
  task automatic run_reset_both();
    longint start;
    int     report;
    int     kind;

    load_chain(3);
    est_percent   = 80;
    ready_percent = 80;
    full_reset();
    start_stream(0, 0);

    for (int step = 0; step < 4; step++) begin
      kind = (step == 3) ? random_below(3) : step;
      wait_cycles(300 + random_below(6000));
      start  = report_change_cycle();
      report = report_of(expect_pointer);
      if (kind != 1) begin
        report_reset_from = start;
        report_reset_to   = start + REPORT_RESET_CYCLES;
        est_force_cycle   = report_reset_to;
      end
      if (kind != 0) begin
        core_reset_from = start;
        core_reset_to   = start + CORE_RESET_CYCLES;
      end
      $display("reset %0d: %s low from cycle %0d at report %0d", step,
               kind == 0 ? "rpt_rst_n" : kind == 1 ? "rst_n" : "rst_n and rpt_rst_n", start, report);
      if (kind == 0) begin
        wait_until(report_reset_to + 4);
        do begin
          @(cycle_done);
        end while ((resync || !at_position(AT_FIRST)) && expect_pointer < expect_end);
      end else begin
        restart_after_core_reset(report);
        if (step == 3) begin
          trim_stream();
        end
        wait_report_done(report);
      end
    end
    trim_stream();
    finish_stream();
  endtask

  // rst_n while the combiner issues the combined coefficients of
  // plane_wave_beam, which restarts after each reset. smallest is held back
  // until the last reset and then follows whole.
  task automatic run_reset_issue();
    longint done;
    longint lag;
    longint clear_offset [ISSUE_STEPS];
    bit     quiet        [ISSUE_STEPS];

    clear_stream();
    append_case("plane_wave_beam", 1);
    append_case("smallest", 0);
    full_reset();
    start_stream(0, 0);

    for (int step = 0; step < ISSUE_STEPS; step++) begin
      if (step < ISSUE_STEPS - 1) begin
        in_end     = report_config[1];
        expect_end = report_start[1];
      end
      do begin
        @(cycle_done);
      end while (input_done[0] < 0);
      done            = input_done[0];
      core_reset_from = done + ISSUE_RESET_OFFSET[step];
      core_reset_to   = core_reset_from + CORE_RESET_CYCLES;
      $display("rst_n low from cycle %0d, %0d cycles after the last estimate beat of report 0, restart at report 0",
               core_reset_from, ISSUE_RESET_OFFSET[step]);
      restart_after_core_reset(0);
      clear_offset[step] = core_reset_edge + PHASE_CLEARED - done;
      quiet[step]        = report_offered < done;
    end

    // the whole pass dates the issue window
    do begin
      @(cycle_done);
    end while (input_done[0] < 0);
    done = input_done[0];
    do begin
      @(cycle_done);
    end while (!(core_state == STATE_RUN && seen_report[66]));
    lag = cycle - done;
    finish_stream();

    for (int step = 0; step < ISSUE_STEPS; step++) begin
      if (clear_offset[step] >= ISSUE_FIRST && clear_offset[step] <= ISSUE_LAST && quiet[step] &&
          lag >= ISSUE_REPORT_LAG - ISSUE_SPREAD && lag <= ISSUE_REPORT_LAG + ISSUE_SPREAD) begin
        issue_resets++;
      end
    end
    $display("issue: E3 at %0d, %0d, %0d, %0d and %0d cycles after the last estimate beat, report offered %0d cycles after it, %0d resets in the issue",
             clear_offset[0], clear_offset[1], clear_offset[2], clear_offset[3], clear_offset[4], lag, issue_resets);
    if (issue_resets < ISSUE_EXPECTED) begin
      fail($sformatf("%0d of %0d block resets fell in the issue of the combined coefficients", issue_resets,
                     ISSUE_EXPECTED));
    end
  endtask

  // Cases of test=power_up. The first follows the power-up reset, and every
  // further case a block reset of its own.
  string power_up_cases [$] = '{"smallest", "update_tail", "energy_tie", "antenna_taper",
                                   "power_carries", "energy_carries", "turned_pair", "start_tie",
                                   "shared_path", "one_beam_chain"};

  // rst_n and rpt_rst_n low from time 0 to E4, the shortest reset that
  // clears the block from any start
  task automatic run_power_up();
    clear_stream();
    append_case(power_up_cases[0], 1);
    core_reset_from   = 0;
    core_reset_to     = CORE_RESET_CYCLES;
    report_reset_from = 0;
    report_reset_to   = CORE_RESET_CYCLES;
    do begin
      @(cycle_done);
    end while (core_state != STATE_RUN);
    start_stream(0, 0);
    finish_stream();
    $display("case %s after power-up: %0d input beats, %0d report beats in %0d reports, done at cycle %0d",
             power_up_cases[0], in_count, out_count, report_count, cycle);
    for (int i = 1; i < power_up_cases.size(); i++) begin
      run_case(power_up_cases[i]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("ready_cycles=%d", ready_limit));
    void'($value$plusargs("beat_gap_cycles=%d", gap_limit));
    void'($value$plusargs("point_cycles=%d", point_limit));
    random_state = random_state ^ seed;
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state * 33 + test_name[i];
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    clear_stream();

    case (test_name)
      "workload": begin
        run_workload();
      end
      "sizes": begin
        run_case("smallest");
        run_held_case("largest", 400);
      end
      "malformed": begin
        run_malformed();
      end
      "saturation": begin
        run_case("saturation");
      end
      "directed": begin
        run_case("plane_wave_beam");
        run_case("pol_copy");
        run_case("antenna_wave");
        run_case("all_zero");
        run_case("carry_edges");
      end
      "strong_weak": begin
        run_case("strong_weak");
        run_case("four_then_one");
      end
      "backpressure": begin
        run_backpressure();
      end
      "reset_core": begin
        run_reset_core();
      end
      "reset_report": begin
        run_reset_report();
      end
      "reset_both": begin
        run_reset_both();
      end
      "reset_issue": begin
        run_reset_issue();
      end
      "power_up": begin
        run_power_up();
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase

    if (in_pointer < in_end || expect_pointer < expect_end) begin
      fail("stream not finished");
    end
    $display("%s: %0d cycles, %0d input beats and %0d report beats taken", test_name, cycle, est_beats,
             report_beats);
    $display("report timing: est_ready within %0d cycles, beats within %0d cycles, first beats within %0.1f cycles a point",
             ready_lag_max, gap_max, point_lag_max);
    $display("report sequence: %0d headers checked, %0d of them first after one of %0d resets, %0d resets without one, up to %0d reports in a row",
             sequence_checks, restart_checks, sequence_resets, restart_missed + int'(sequence_restart),
             sequence_run_max);
    if (restart_checks == 0) begin
      fail("no report checked for sequence 0 after a reset");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
