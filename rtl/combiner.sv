// ============================================================================
// combiner.sv   Receive combining and choice of the FD bases
// ============================================================================

module combiner
  import catboat_pmi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,

  // Sequencer
  input  logic        combine_start,
  output logic        combine_done,
  input  cfg_t        cfg [2],
  input  logic        act_set,

  // Pursuit
  input  logic [3:0]  sel_count,
  input  sel_t        sel [SELECTIONS],

  // MAC array
  output lane_op_t    combiner_op [LANES],
  input  lane_res_t   lane_res    [LANES],

  // Coefficient banks
  output mem_cmd_t    combiner_cmd [CB_COUNT],
  input  logic [63:0] cb_rdata     [CB_COUNT],

  // Energy buffer, ES0
  output mem_cmd_t    cm_cmd,

  // FD bases
  output logic [7:0]  fd_mask
);

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    COVARIANCE,
    FIXUP,
    ITERATE,
    COMBINE,
    SELECT,
    DONE
  } state_t;

  // Tap pair of both vectors of a selection, as read from its two banks
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [1:0] pass;
    logic [2:0] selection;
    logic [1:0] tap;
  } block_t;

  // One read of a block, and at the covariance issue the products it serves
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [1:0] pass;
    logic [1:0] antenna;
    logic [2:0] selection;
    logic [1:0] tap;
  } read_t;

  // Read data on its way from a bank to its slot
  typedef struct packed {
    logic       valid;
    logic [1:0] point;
    logic [1:0] antenna;
  } landing_t;

  // One combined coefficient z_r[tau], r = 2 selection + polarization and
  // tau = 2 tap + half
  typedef struct packed {
    logic       valid;
    logic       last;
    logic [2:0] lane;
    logic [2:0] selection;
    logic [1:0] tap;
    logic       polarization;
    logic       half;
  } item_t;

  // A square on its way to T, whose value travels in the wide_im field of
  // the result
  typedef struct packed {
    logic        valid;
    logic        last;
    logic [2:0]  tap;
  } power_t;

  // Scan of T for the FD bases
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       closing;
    logic [2:0] tap;
  } scan_t;

  // --------------------------------------------------------------------------
  // Sizes of the lane schedule
  // --------------------------------------------------------------------------
  localparam int ENTRIES       = 10;
  localparam int COV_PASSES    = (ENTRIES + LANES - 1) / LANES;
  localparam int ROW_GROUPS    = (ANTENNAS + LANES - 1) / LANES;
  localparam int PASS_CYCLES   = 4 * ROW_GROUPS + 18;
  localparam int GATHER_GROUPS = (LANES + 2) / 3;
  localparam int READ_DELAY    = 4;
  localparam int ODD_DELAY     = 2;
  localparam int ISSUE_DELAY   = 8;
  localparam int ITEM_DELAY    = 5;
  localparam int Z_SHIFT       = 17;
  localparam int SLOT_DEPTH    = 5;

  // Tag of a combining operation: [8] z, [7] last item, [6:3] vector, [2:0] tap
  localparam int TAG_Z    = 8;
  localparam int TAG_LAST = 7;

  function automatic cplx_t swap(input cplx_t value);
    return {value.re, value.im};
  endfunction

  function automatic logic [5:0] bit_length(input logic [38:0] value);
    logic [5:0] length;
    length = '0;
    for (int i = 0; i < 39; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  // Antennas of entry e: diagonal 0 to 3, then (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic logic [1:0] row_of(input logic [3:0] entry);
    case (entry)
      4'd0, 4'd4, 4'd5, 4'd6: return 2'd0;
      4'd1, 4'd7, 4'd8:       return 2'd1;
      4'd2, 4'd9:             return 2'd2;
      default:                return 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] column_of(input logic [3:0] entry);
    case (entry)
      4'd0:             return 2'd0;
      4'd1, 4'd4:       return 2'd1;
      4'd2, 4'd5, 4'd7: return 2'd2;
      default:          return 2'd3;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  state_t     state;
  state_t     state_next;
  logic [2:0] last_selection;
  logic [2:0] last_round;
  logic       phase_end;

  cfg_t       start_cfg;

  assign last_selection = 3'(sel_count - 4'd1);
  assign start_cfg      = act_set ? cfg[1] : cfg[0];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      last_round <= '0;
    end else if (state == IDLE && combine_start) begin
      last_round <= start_cfg.m_code;
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE:       if (combine_start) state_next = COVARIANCE;
      COVARIANCE: if (phase_end) state_next = FIXUP;
      FIXUP:      if (phase_end) state_next = ITERATE;
      ITERATE:    if (phase_end) state_next = COMBINE;
      COMBINE:    if (phase_end) state_next = SELECT;
      SELECT:     if (phase_end) state_next = DONE;
      default:    state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      combine_done <= 1'b0;
    end else begin
      combine_done <= (state == SELECT) & phase_end;
    end
  end

  // ==========================================================================
  // Block stream of the covariance
  // ==========================================================================
  // One block every four cycles, all blocks of the selections in each pass
  logic       cov_run;
  logic [1:0] cov_cycle;
  logic [1:0] cov_pass;
  logic [2:0] cov_selection;
  logic [1:0] cov_tap;
  logic       cov_block_last;
  block_t     cov_block;
  block_t     cov_block_delay [ODD_DELAY];

  assign cov_block_last = (cov_selection == last_selection) && (cov_tap == 2'd3);

  always_comb begin
    cov_block.valid     = cov_run && (cov_cycle == '0);
    cov_block.first     = (cov_selection == '0) && (cov_tap == '0);
    cov_block.last      = cov_block_last;
    cov_block.pass      = cov_pass;
    cov_block.selection = cov_selection;
    cov_block.tap       = cov_tap;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cov_run       <= 1'b0;
      cov_cycle     <= '0;
      cov_pass      <= '0;
      cov_selection <= '0;
      cov_tap       <= '0;
    end else if (state == IDLE && combine_start) begin
      cov_run       <= 1'b1;
      cov_cycle     <= '0;
      cov_pass      <= '0;
      cov_selection <= '0;
      cov_tap       <= '0;
    end else if (cov_run) begin
      cov_cycle <= cov_cycle + 2'd1;
      if (cov_cycle == 2'd3) begin
        cov_tap <= cov_tap + 2'd1;
        if (cov_tap == 2'd3) begin
          cov_selection <= cov_block_last ? '0 : cov_selection + 3'd1;
        end
        if (cov_block_last) begin
          cov_pass <= cov_pass + 2'd1;
          if (cov_pass == 2'(COV_PASSES - 1)) begin
            cov_run <= 1'b0;
          end
        end
      end
    end
  end

  // The odd bank of a block is read two cycles after the even one
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int d = 0; d < ODD_DELAY; d++) begin
        cov_block_delay[d] <= '0;
      end
    end else begin
      cov_block_delay[0] <= cov_block;
      for (int d = 1; d < ODD_DELAY; d++) begin
        cov_block_delay[d] <= cov_block_delay[d-1];
      end
    end
  end

  // ==========================================================================
  // Item stream of the combined coefficients
  // ==========================================================================
  // Groups of five cycles, item n starting on lane n mod LANES in cycle
  // 5 g + lane. Counting the fields in the order selection, tap, polarization,
  // half counts n itself.
  //
  // Two copies of the item counter run the stream. Copy 0 forms the bank
  // reads, and copy 1 starts the lanes ITEM_DELAY cycles later.
  logic [ITEM_DELAY-1:0] item_start_delay;
  logic       item_start  [2];
  logic       item_run    [2];
  logic [2:0] item_slot   [2];
  logic [6:0] item_number [2];
  item_t      item_stream [2];
  item_t      item;
  item_t      item_issue;

  assign item_start[0] = (state == ITERATE) && phase_end;
  assign item_start[1] = item_start_delay[ITEM_DELAY-1];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      item_start_delay <= '0;
    end else begin
      item_start_delay <= {item_start_delay[ITEM_DELAY-2:0], item_start[0]};
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_item
    always_comb begin
      item_stream[copy].valid = item_run[copy] && (item_slot[copy] < 3'(LANES));
      item_stream[copy].last  = (item_number[copy] == {last_selection, 4'b1111});
      item_stream[copy].lane  = item_slot[copy];
      {item_stream[copy].selection, item_stream[copy].tap,
       item_stream[copy].polarization, item_stream[copy].half} = item_number[copy];
    end

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        item_run[copy]    <= 1'b0;
        item_slot[copy]   <= '0;
        item_number[copy] <= '0;
      end else if (item_start[copy]) begin
        item_run[copy]    <= 1'b1;
        item_slot[copy]   <= '0;
        item_number[copy] <= '0;
      end else if (item_run[copy]) begin
        item_slot[copy] <= (item_slot[copy] == 3'd4) ? 3'd0 : item_slot[copy] + 3'd1;
        if (item_stream[copy].valid) begin
          item_number[copy] <= item_number[copy] + 7'd1;
          if (item_stream[copy].last) begin
            item_run[copy] <= 1'b0;
          end
        end
      end
    end
  end

  assign item       = item_stream[0];
  assign item_issue = item_stream[1];

  // ==========================================================================
  // Bursts
  // ==========================================================================
  // Each parity reads the four antennas of a block in consecutive cycles,
  // index 0 for the even banks and 1 for the odd banks. A combining burst
  // starts with the first item of its block and parity.
  block_t burst_start [2];
  block_t burst_block [2];
  logic [1:0] burst_antenna [2];
  read_t  request [2];
  sel_t   request_sel [2];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      burst_start[parity] = (parity == 0) ? cov_block : cov_block_delay[ODD_DELAY-1];
      if (item.valid && !item.half && item.polarization == 1'(parity)) begin
        burst_start[parity]           = '0;
        burst_start[parity].valid     = 1'b1;
        burst_start[parity].selection = item.selection;
        burst_start[parity].tap       = item.tap;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int parity = 0; parity < 2; parity++) begin
        burst_block[parity]   <= '0;
        burst_antenna[parity] <= '0;
      end
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (burst_start[parity].valid) begin
          burst_block[parity]   <= burst_start[parity];
          burst_antenna[parity] <= '0;
        end else begin
          burst_antenna[parity] <= burst_antenna[parity] + 2'd1;
          if (burst_antenna[parity] == 2'd3) begin
            burst_block[parity].valid <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      request[parity].valid     = burst_block[parity].valid;
      request[parity].first     = burst_block[parity].first && (burst_antenna[parity] == 2'd0);
      request[parity].last      = burst_block[parity].last && (burst_antenna[parity] == 2'd3);
      request[parity].pass      = burst_block[parity].pass;
      request[parity].antenna   = burst_antenna[parity];
      request[parity].selection = burst_block[parity].selection;
      request[parity].tap       = burst_block[parity].tap;
      request_sel[parity]       = sel[burst_block[parity].selection];
    end
  end

  // ==========================================================================
  // Bank commands and slots
  // ==========================================================================
  // Word of antenna a, tap pair t of beam b at 128 + 16 b + 4 a + t, in
  // CB(2 p) for polarization 0 and CB(2 p + 1) for polarization 1
  logic        bank_read [CB_COUNT];
  logic [7:0]  bank_addr [CB_COUNT];
  landing_t    landing   [2][READ_DELAY];
  logic [3:0]  pick      [2];
  logic [63:0] slot      [2][SLOT_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int i = 0; i < CB_COUNT; i++) begin
        bank_read[i] <= 1'b0;
        bank_addr[i] <= '0;
      end
    end else begin
      for (int i = 0; i < CB_COUNT; i++) begin
        bank_read[i] <= request[i % 2].valid && request_sel[i % 2].point == 2'(i / 2);
        bank_addr[i] <= (request[i % 2].valid && request_sel[i % 2].point == 2'(i / 2))
                      ? {1'b1, request_sel[i % 2].beam, request[i % 2].antenna, request[i % 2].tap}
                      : '0;
      end
    end
  end

  for (genvar i = 0; i < CB_COUNT; i++) begin : g_bank
    assign combiner_cmd[i] = {bank_read[i], 1'b0, bank_addr[i], 64'b0};
  end

  // Reads reach the bank one cycle after they are formed, so their data is
  // selected three cycles later
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int d = 0; d < READ_DELAY; d++) begin
          landing[parity][d] <= '0;
        end
        pick[parity] <= '0;
      end
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        landing[parity][0] <= {request[parity].valid, request_sel[parity].point, request[parity].antenna};
        for (int d = 1; d < READ_DELAY; d++) begin
          landing[parity][d] <= landing[parity][d-1];
        end
        for (int point = 0; point < POINTS; point++) begin
          pick[parity][point] <= landing[parity][READ_DELAY-2].valid
                               && landing[parity][READ_DELAY-2].point == 2'(point);
        end
      end
    end
  end

  // Slot lines. Each parity shifts its read data in every cycle, zero when
  // nothing lands, so slot k holds the word that landed k cycles ago and
  // every reader takes its word at a fixed age instead of by antenna.
  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      logic [63:0] data;
      data = '0;
      for (int point = 0; point < POINTS; point++) begin
        data = data | (cb_rdata[2 * point + parity] & {64{pick[parity][point]}});
      end
      slot[parity][0] <= data;
      for (int age = 1; age < SLOT_DEPTH; age++) begin
        slot[parity][age] <= slot[parity][age-1];
      end
    end
  end

  // ==========================================================================
  // Covariance issue
  // ==========================================================================
  // The even read of antenna k is issued eight cycles later as product k of
  // the block: even taps low and high, then odd taps low and high. Antenna a
  // is then at age 3 - a for a low half and 4 - a for a high half.
  //
  // A copy of the block counter forms the issue, ISSUE_DELAY + 1 cycles
  // behind it. The block counter starts the copy in the first cycle of tap 2
  // of its first pass, ISSUE_DELAY cycles after its own start.
  logic        issue_start;
  logic        issue_run;
  logic [1:0]  issue_antenna;
  logic [1:0]  issue_pass;
  logic [2:0]  issue_selection;
  logic [1:0]  issue_tap;
  logic        issue_block_last;
  read_t       issue;
  logic [31:0] view [ANTENNAS];

  assign issue_start      = cov_run && (cov_pass == '0) && (cov_selection == '0)
                          && (cov_tap == 2'(ISSUE_DELAY / 4)) && (cov_cycle == 2'(ISSUE_DELAY % 4));
  assign issue_block_last = (issue_selection == last_selection) && (issue_tap == 2'd3);

  always_comb begin
    issue.valid     = issue_run;
    issue.first     = (issue_selection == '0) && (issue_tap == '0) && (issue_antenna == '0);
    issue.last      = issue_block_last && (issue_antenna == 2'd3);
    issue.pass      = issue_pass;
    issue.antenna   = issue_antenna;
    issue.selection = issue_selection;
    issue.tap       = issue_tap;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      issue_run       <= 1'b0;
      issue_antenna   <= '0;
      issue_pass      <= '0;
      issue_selection <= '0;
      issue_tap       <= '0;
    end else if (issue_start) begin
      issue_run       <= 1'b1;
      issue_antenna   <= '0;
      issue_pass      <= '0;
      issue_selection <= '0;
      issue_tap       <= '0;
    end else if (issue_run) begin
      issue_antenna <= issue_antenna + 2'd1;
      if (issue_antenna == 2'd3) begin
        issue_tap <= issue_tap + 2'd1;
        if (issue_tap == 2'd3) begin
          issue_selection <= issue_block_last ? '0 : issue_selection + 3'd1;
        end
        if (issue_block_last) begin
          issue_pass <= issue_pass + 2'd1;
          if (issue_pass == 2'(COV_PASSES - 1)) begin
            issue_run <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < ANTENNAS; a++) begin
      case (issue.antenna)
        2'd0:    view[a] = slot[0][3-a][31:0];
        2'd1:    view[a] = slot[0][4-a][63:32];
        2'd2:    view[a] = slot[1][3-a][31:0];
        default: view[a] = slot[1][4-a][63:32];
      endcase
    end
  end

  // ==========================================================================
  // Covariance, direction and combining registers
  // ==========================================================================
  logic        [15:0] diagonal [ANTENNAS];
  logic        [4:0]  diagonal_shift [ANTENNAS];
  logic signed [15:0] upper_re [6];
  logic signed [15:0] upper_im [6];
  logic signed [15:0] lower_im [6];
  logic signed [15:0] direction_re [ANTENNAS];
  logic signed [15:0] direction_im [ANTENNAS];

  // Entry (row, column) of the shifted covariance. The conjugate below the
  // diagonal is stored with the entry, so that no adder follows the operand
  // select. Every entry is picked by a decode of its own, so the select is
  // defined for every row and column and folds to the entries a constant
  // row can reach.
  function automatic cplx_t covariance(input logic [1:0] row, input logic [1:0] column);
    cplx_t value;
    value = '0;
    for (int a = 0; a < ANTENNAS; a++) begin
      if (row == 2'(a) && column == 2'(a)) begin
        value = {16'sd0, diagonal[a]};
      end
    end
    for (int e = 4; e < ENTRIES; e++) begin
      if (row == row_of(4'(e)) && column == column_of(4'(e))) begin
        value = {upper_im[e-4], upper_re[e-4]};
      end
      if (row == column_of(4'(e)) && column == row_of(4'(e))) begin
        value = {lower_im[e-4], upper_re[e-4]};
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // Power iteration schedule
  // ==========================================================================
  // Each iteration is a pass that finds mu and a pass that scales w into u,
  // with the same products. Row g LANES + lane is formed on the lane in
  // cycles 4 g to 4 g + 3 of the pass.
  logic [4:0] iterate_cycle;
  logic [4:0] iterate_next;
  logic [2:0] pass;
  logic [2:0] pass_next;
  logic       pass_measure;
  logic [5:0] mu_length_next;
  logic       iterating_next;

  assign pass_measure = ~pass[0];

  // The row selects are registered from the next values of the schedule, so
  // that the operand selects start at flip-flops and not behind its decode
  assign iterating_next = (state_next == ITERATE) && (iterate_next < 5'(4 * ROW_GROUPS))
                        && (!pass_next[0] || mu_length_next != '0);

  // Row select of a lane: its group and the antenna of w
  typedef struct packed {
    logic       run;
    logic [1:0] group;
    logic [1:0] column;
  } row_pick_t;

  // Copies of the row select: control, a.re, a.im, b.re and b.im
  localparam int PICK_COPIES  = 5;
  localparam int PICK_CONTROL = 0;
  localparam int PICK_A_RE    = 1;
  localparam int PICK_A_IM    = 2;
  localparam int PICK_B_RE    = 3;
  localparam int PICK_B_IM    = 4;

  // Covariance entry in the lane's row of a group
  function automatic cplx_t row_entry(input int lane, input logic [1:0] group,
                                      input logic [1:0] column);
    cplx_t value;
    value = '0;
    for (int g = 0; g < ROW_GROUPS; g++) begin
      if (g * LANES + lane < ANTENNAS && group == 2'(g)) begin
        value = covariance(2'(g * LANES + lane), column);
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // Lane operations
  // ==========================================================================
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic       z_busy;
    logic [1:0] z_antenna;
    item_t      z_item;
    logic       square;
    logic [3:0] entry;
    row_pick_t  row_pick_next;
    row_pick_t [PICK_COPIES-1:0] row_pick;
    lane_op_t   operation;

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        z_busy    <= 1'b0;
        z_antenna <= '0;
      end else if (item_issue.valid && item_issue.lane == 3'(lane)) begin
        z_busy    <= 1'b1;
        z_antenna <= '0;
      end else begin
        z_antenna <= z_antenna + 2'd1;
        if (z_antenna == 2'd3) begin
          z_busy <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (item_issue.valid && item_issue.lane == 3'(lane)) begin
        z_item <= item_issue;
      end
    end

    // Age of the word of an odd item, which starts one cycle after its even
    // item, or 6 - LANES cycles after it when the even item closed a group
    localparam int ODD_AGE = (lane == 0) ? 6 - LANES : 1;

    // A z of the lane is squared in the cycle it appears, which is always
    // the free fifth cycle of the lane's group
    assign square = (state == COMBINE) && lane_res[lane].valid && lane_res[lane].tag[TAG_Z];
    assign entry = 4'(32'(issue.pass) * LANES + lane);

    // Row select, one copy for each part of the operation. The copies are
    // kept, since synthesis would merge them with each other and with the
    // schedule counter.
    assign row_pick_next.run    = iterating_next && (32'(iterate_next[3:2]) * LANES + lane < ANTENNAS);
    assign row_pick_next.group  = iterate_next[3:2];
    assign row_pick_next.column = iterate_next[1:0];

    for (genvar copy = 0; copy < PICK_COPIES; copy++) begin : g_pick
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_core_n) begin
          row_pick[copy] <= '0;
        end else begin
          row_pick[copy] <= row_pick_next;
        end
      end
    end

    always_comb begin
      operation = '0;

      // Covariance entry, a = v[column] and b = swap(v[row]) give (R.im, R.re)
      if (state == COVARIANCE && issue.valid && entry < 4'(ENTRIES)) begin
        operation.valid = 1'b1;
        operation.first = issue.first;
        operation.last  = issue.last;
        operation.a     = view[column_of(entry)];
        operation.b     = swap(view[row_of(entry)]);
        operation.tag   = TAG_W'(entry);
      end

      // Row of w
      if (row_pick[PICK_CONTROL].run) begin
        operation.valid = 1'b1;
        operation.first = (row_pick[PICK_CONTROL].column == 2'd0);
        operation.last  = (row_pick[PICK_CONTROL].column == 2'd3);
        operation.tag   = TAG_W'(32'(row_pick[PICK_CONTROL].group) * LANES + lane);
      end
      if (row_pick[PICK_A_RE].run) begin
        operation.a.re = row_entry(lane, row_pick[PICK_A_RE].group, row_pick[PICK_A_RE].column).re;
      end
      if (row_pick[PICK_A_IM].run) begin
        operation.a.im = row_entry(lane, row_pick[PICK_A_IM].group, row_pick[PICK_A_IM].column).im;
      end
      if (row_pick[PICK_B_RE].run || z_busy) begin
        operation.b.re = direction_re[z_busy ? z_antenna : row_pick[PICK_B_RE].column];
      end
      if (row_pick[PICK_B_IM].run || z_busy) begin
        operation.b.im = direction_im[z_busy ? z_antenna : row_pick[PICK_B_IM].column];
      end

      // z as swapped z with a rounding shift, or the square of the last z.
      // The word is taken as a and u as b, so that u has one select for the
      // rows of w and for z.
      if (z_busy) begin
        operation.valid = 1'b1;
        operation.first = (z_antenna == 2'd0);
        operation.last  = (z_antenna == 2'd3);
        operation.shift = 5'(Z_SHIFT);
        operation.a     = swap(z_item.half ? slot[z_item.polarization][ODD_AGE][63:32]
                                           : slot[z_item.polarization][0][31:0]);
        operation.tag   = TAG_W'({1'b1, z_item.last, z_item.selection, z_item.polarization,
                                  z_item.tap, z_item.half});
      end else if (square) begin
        operation.valid = 1'b1;
        operation.first = 1'b1;
        operation.last  = 1'b1;
        operation.a     = swap(lane_res[lane].sum);
        operation.b     = lane_res[lane].sum;
        operation.tag   = TAG_W'(lane_res[lane].tag[TAG_LAST:0]);
      end
    end

    // Transport to the array
    always_ff @(posedge clk) begin
      combiner_op[lane] <= operation;
    end
  end

  // ==========================================================================
  // Lane results
  // ==========================================================================
  // Covariance entries and rows of w appear on the lanes of a pass or group
  // together and are taken in lane order, one every two cycles. A sweep that
  // is due while one is running follows it.
  logic                   gathering;
  logic [LANES-1:0]       fresh;
  logic [2*LANES-1:0]     take;
  logic                   sweep_pending;
  logic                   sweep_busy;
  logic                   sweep_request;
  logic [LANES-1:0]       select_result;
  logic [LANES-1:0]       select_wide;
  logic [LANES-1:0]       select_power;

  assign gathering     = (state == COVARIANCE) || (state == ITERATE);
  assign sweep_busy    = |take[2*LANES-2:0];
  assign sweep_request = (gathering && lane_res[0].valid) || sweep_pending;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      take          <= '0;
      sweep_pending <= 1'b0;
      fresh         <= '0;
    end else begin
      take          <= {take[2*LANES-2:0], sweep_request && !sweep_busy};
      sweep_pending <= sweep_request && sweep_busy;
      for (int lane = 0; lane < LANES; lane++) begin
        fresh[lane] <= gathering && (lane_res[lane].valid || (fresh[lane] && !take[2 * lane]));
      end
    end
  end

  // In combining a z goes to ES0 and a square to T, at most one of each a
  // cycle. The square is carried in the wide_im field, which no z needs.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      select_result[lane] = (fresh[lane] && take[2 * lane])
                          || ((state == COMBINE) && lane_res[lane].valid && lane_res[lane].tag[TAG_Z]);
      select_power[lane]  = (state == COMBINE) && lane_res[lane].valid && !lane_res[lane].tag[TAG_Z];
      select_wide[lane]   = (fresh[lane] && take[2 * lane]) || select_power[lane];
    end
  end

  // Two-level OR tree, three lanes a group
  lane_res_t gathered       [GATHER_GROUPS];
  power_t    gathered_power [GATHER_GROUPS];
  lane_res_t result;
  power_t    result_power;

  for (genvar group = 0; group < GATHER_GROUPS; group++) begin : g_gather
    always_ff @(posedge clk) begin
      lane_res_t collected;
      power_t    squared;
      collected = '0;
      squared   = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane / 3 == group) begin
          if (select_result[lane]) begin
            collected.tag     = collected.tag | lane_res[lane].tag;
            collected.sum     = collected.sum | lane_res[lane].sum;
            collected.wide_re = collected.wide_re | lane_res[lane].wide_re;
          end
          if (select_wide[lane]) begin
            collected.wide_im = collected.wide_im | lane_res[lane].wide_im;
          end
          if (select_power[lane]) begin
            squared = squared | {1'b1, lane_res[lane].tag[TAG_LAST], lane_res[lane].tag[2:0]};
          end
        end
      end
      collected.valid = |(select_result & LANES'(7 << (3 * group)));
      gathered[group]       <= collected;
      gathered_power[group] <= squared;
    end
  end

  always_comb begin
    result       = '0;
    result_power = '0;
    for (int group = 0; group < GATHER_GROUPS; group++) begin
      result       = result | gathered[group];
      result_power = result_power | gathered_power[group];
    end
  end

  // ==========================================================================
  // Result scaling
  // ==========================================================================
  // Each part of an entry or row is scaled in a step of its own and stored
  // in the next, where ((value 2^15) >> amount)[15:0] serves the covariance
  // shift (amount sh + 15), the later shift of an early diagonal entry and
  // the scaling of w (amount bitlen(mu)).
  logic signed [39:0] value_re;
  logic signed [39:0] value_im;
  logic [3:0]         value_tag;
  logic [3:0]         store_tag;
  logic [3:1]         step;
  logic signed [39:0] scale_in;
  logic [5:0]         scale_amount;
  logic signed [15:0] scaled;
  logic signed [15:0] scaled_q;
  logic               exact_q;
  logic [5:0]         value_length;
  logic [5:0]         diagonal_amount;
  logic [4:0]         shift;
  logic [24:0]        shift_mask;
  logic [5:0]         length_re;
  logic [5:0]         length_im;
  logic [5:0]         mu_length;
  logic [2:0]         fix_index;
  logic [1:0]         strongest;
  logic [15:0]        strongest_value;

  // bitlen(|x|), which for negative x is bitlen(~x), plus one when ~x is
  // all ones below its leading bit (x = -2^m)
  function automatic logic [5:0] magnitude_length(input logic signed [39:0] value);
    logic [39:0] folded;
    folded = value[39] ? ~value : value;
    if (value[39] && ((folded >> 1) & ~folded) == '0) begin
      return bit_length(folded[38:0]) + 6'd1;
    end
    return bit_length(folded[38:0]);
  endfunction

  assign scaled = 16'(($signed({scale_in, 15'b0})) >>> scale_amount);

  always_comb begin
    shift_mask = '0;
    for (int i = 0; i < 25; i++) begin
      shift_mask[i] = (5'(i) < shift);
    end
  end

  // R comes as (R.im, R.re) and w as (w.re, w.im)
  always_ff @(posedge clk) begin
    if (result.valid) begin
      value_re     <= (state == ITERATE) ? result.wide_re : result.wide_im;
      value_im     <= (state == ITERATE) ? result.wide_im : result.wide_re;
      value_tag    <= result.tag[3:0];
      value_length <= bit_length(result.wide_im[38:0]);
    end
    if (step[1]) begin
      store_tag <= value_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      step <= '0;
    end else begin
      step <= {step[2:1], result.valid && gathering};
    end
  end

  // Scaling, one part a cycle. A diagonal entry takes its own length into
  // the shift in the cycle it is scaled, because bitlen of the largest
  // entry is the largest bitlen.
  assign diagonal_amount = ({1'b0, shift} + 6'd15 > value_length) ? {1'b0, shift} + 6'd15 : value_length;

  always_comb begin
    scale_in     = step[2] ? value_im : value_re;
    scale_amount = {1'b0, shift} + 6'd15;
    case (state)
      COVARIANCE: begin
        if (step[1] && value_tag < 4'd4) begin
          scale_amount = diagonal_amount;
        end
      end
      FIXUP: begin
        scale_in     = 40'(diagonal[fix_index[1:0]]);
        scale_amount = {1'b0, shift - diagonal_shift[fix_index[1:0]]} + 6'd15;
      end
      ITERATE: begin
        scale_amount = mu_length;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    scaled_q <= scaled;
    exact_q  <= ~|(value_im[24:0] & shift_mask);
  end

  // Diagonal entries, each shifted by the shift known at its arrival and
  // shifted again by the final one in the fix-up. The four diagonal entries
  // arrive first, so the shift is final for every off-diagonal entry.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      shift <= '0;
    end else if (state == COVARIANCE) begin
      if (step[1] && value_tag < 4'd4) begin
        shift <= 5'(diagonal_amount - 6'd15);
      end
      if (step[2] && store_tag < 4'd4) begin
        diagonal[store_tag[1:0]]       <= scaled_q;
        diagonal_shift[store_tag[1:0]] <= shift;
      end
    end else if (state == FIXUP && fix_index != '0) begin
      diagonal[2'(fix_index - 3'd1)] <= scaled_q;
    end
  end

  // Off-diagonal entries. The imaginary part below the diagonal is
  // floor(-im / 2^sh), which is ~im + 1 when the shift was exact.
  always_ff @(posedge clk) begin
    if (state == COVARIANCE && store_tag >= 4'd4) begin
      if (step[2]) begin
        upper_re[3'(store_tag - 4'd4)] <= scaled_q;
      end
      if (step[3]) begin
        upper_im[3'(store_tag - 4'd4)] <= scaled_q;
        lower_im[3'(store_tag - 4'd4)] <= ~scaled_q + 16'(exact_q);
      end
    end
  end

  // Fix-up, and the start antenna of the power iteration
  logic stronger;

  assign stronger = (fix_index == 3'd1) || ($unsigned(scaled_q) > strongest_value);

  always_ff @(posedge clk) begin
    if (state != FIXUP) begin
      fix_index <= '0;
    end else begin
      fix_index <= fix_index + 3'd1;
      if (fix_index != '0 && stronger) begin
        strongest       <= 2'(fix_index - 3'd1);
        strongest_value <= scaled_q;
      end
    end
  end

  // ==========================================================================
  // Power iteration
  // ==========================================================================
  always_comb begin
    if (state != ITERATE) begin
      iterate_next = '0;
      pass_next    = '0;
    end else if (iterate_cycle == 5'(PASS_CYCLES - 1)) begin
      iterate_next = '0;
      pass_next    = pass + 3'd1;
    end else begin
      iterate_next = iterate_cycle + 5'd1;
      pass_next    = pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      iterate_cycle <= '0;
      pass          <= '0;
    end else begin
      iterate_cycle <= iterate_next;
      pass          <= pass_next;
    end
  end

  // Bit length of mu
  always_comb begin
    mu_length_next = mu_length;
    if (state == ITERATE && pass_measure) begin
      if (iterate_cycle == '0) begin
        mu_length_next = '0;
      end else if (step[2]) begin
        if (length_re > mu_length && length_re >= length_im) begin
          mu_length_next = length_re;
        end else if (length_im > mu_length) begin
          mu_length_next = length_im;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    length_re <= magnitude_length(value_re);
    length_im <= magnitude_length(value_im);
    mu_length <= mu_length_next;
  end

  always_ff @(posedge clk) begin
    if (state == FIXUP && phase_end) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        direction_re[a] <= (2'(a) == (stronger ? 2'(fix_index - 3'd1) : strongest)) ? 16'sd16384 : 16'sd0;
        direction_im[a] <= '0;
      end
    end else if (state == ITERATE && !pass_measure) begin
      if (step[2]) begin
        direction_re[store_tag[1:0]] <= scaled_q;
      end
      if (step[3]) begin
        direction_im[store_tag[1:0]] <= scaled_q;
      end
    end
  end

  // ==========================================================================
  // Combined coefficients and tap powers
  // ==========================================================================
  // Each z goes to ES0 at 8 r + tau. T is kept as a lower part of 24 bits
  // and an upper part that takes the carry one cycle later, so that no add
  // is wider than 24 bits.
  logic [23:0] tap_low  [TAPS];
  logic [11:0] tap_high [TAPS];
  logic [24:0] low_sum;
  logic        high_valid;
  logic        high_last;
  logic [2:0]  high_tap;
  logic [11:0] high_part;
  logic        high_carry;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cm_cmd <= '0;
    end else if (state == COMBINE && result.valid) begin
      cm_cmd <= {1'b0, 1'b1, 1'b0, result.tag[6:0], 32'b0, swap(result.sum)};
    end else begin
      cm_cmd <= '0;
    end
  end

  assign low_sum = {1'b0, tap_low[result_power.tap]} + {1'b0, result.wide_im[23:0]};

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      high_valid <= 1'b0;
      high_last  <= 1'b0;
    end else begin
      high_valid <= result_power.valid;
      high_last  <= result_power.valid && result_power.last;
    end
  end

  always_ff @(posedge clk) begin
    high_tap   <= result_power.tap;
    high_part  <= result.wide_im[35:24];
    high_carry <= low_sum[24];
    if (state == IDLE) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        tap_low[tap]  <= '0;
        tap_high[tap] <= '0;
      end
    end else begin
      if (result_power.valid) begin
        tap_low[result_power.tap] <= low_sum[23:0];
      end
      if (high_valid) begin
        tap_high[high_tap] <= tap_high[high_tap] + high_part + 12'(high_carry);
      end
    end
  end

  // ==========================================================================
  // FD bases
  // ==========================================================================
  // Each round scans T in tap order and marks the largest tap not yet
  // chosen, ties to the lower tap
  logic        scanning;
  logic [2:0]  scan_tap;
  logic [2:0]  scan_round;
  scan_t       scan;
  scan_t       arrived;
  logic [35:0] best;
  logic [2:0]  best_tap;
  logic        best_valid;
  logic        better;
  logic [35:0] t_read;
  logic [35:0] t_next;
  logic        above_best;
  logic        above_word;
  logic        took;

  always_comb begin
    scan.valid   = scanning;
    scan.first   = (scan_tap == 3'd0);
    scan.last    = (scan_tap == 3'd7);
    scan.closing = scan.last && (scan_round == last_round);
    scan.tap     = scan_tap;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      scanning   <= 1'b0;
      scan_tap   <= '0;
      scan_round <= '0;
    end else if (state == COMBINE && phase_end) begin
      scanning   <= 1'b1;
      scan_tap   <= '0;
      scan_round <= '0;
    end else if (scanning) begin
      scan_tap <= scan_tap + 3'd1;
      if (scan.last) begin
        scan_round <= scan_round + 3'd1;
      end
      if (scan.closing) begin
        scanning <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      arrived <= '0;
    end else begin
      arrived <= scan;
    end
  end

  // Each value is compared a cycle ahead, as it enters t_read, with both
  // values that best can hold when it arrives: best as it is, or the value
  // now in t_read when that one is taken
  assign t_next = {tap_high[scan_tap], tap_low[scan_tap]};

  always_ff @(posedge clk) begin
    t_read     <= t_next;
    above_best <= (t_next > best);
    above_word <= (t_next > t_read);
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      took <= 1'b0;
    end else begin
      took <= (state == SELECT) & arrived.valid & better;
    end
  end

  assign better = ~fd_mask[arrived.tap]
                & (arrived.first | ~best_valid | (took ? above_word : above_best));

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      fd_mask    <= '0;
      best_valid <= 1'b0;
    end else if (state == IDLE && combine_start) begin
      fd_mask    <= '0;
      best_valid <= 1'b0;
    end else if (state == SELECT && arrived.valid) begin
      if (better) begin
        best       <= t_read;
        best_tap   <= arrived.tap;
        best_valid <= 1'b1;
      end else if (arrived.first) begin
        best_valid <= 1'b0;
      end
      if (arrived.last) begin
        fd_mask[better ? arrived.tap : best_tap] <= 1'b1;
        best_valid                               <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Phase ends
  // ==========================================================================
  always_comb begin
    case (state)
      COVARIANCE: phase_end = step[3] && (store_tag == 4'(ENTRIES - 1));
      FIXUP:      phase_end = (fix_index == 3'd4);
      ITERATE:    phase_end = (pass == 3'd7) && (iterate_cycle == 5'(PASS_CYCLES - 1));
      COMBINE:    phase_end = high_valid && high_last;
      SELECT:     phase_end = arrived.valid && arrived.closing;
      default:    phase_end = 1'b0;
    endcase
  end

endmodule
