// ============================================================================
// pursuit.sv   Greedy residual-energy pursuit over the candidates
// ============================================================================

module pursuit
  import catboat_pmi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // Sequencer
  input  logic        pursuit_start,
  output logic        pursuit_done,
  input  cfg_t        cfg [2],
  input  logic        act_set,

  // MAC array
  output lane_op_t    pursuit_op [LANES],
  input  lane_res_t   lane_res   [LANES],

  // Coefficient banks
  output mem_cmd_t    pursuit_cmd [CB_COUNT],
  input  logic [63:0] cb_rdata    [CB_COUNT],

  // Selections
  output logic [3:0]  sel_count,
  output sel_t        sel [SELECTIONS]
);

  // --------------------------------------------------------------------------
  // Job schedule
  // --------------------------------------------------------------------------
  // A job is issued at a frame boundary, and every later step of it sits at
  // a fixed age, counted in cycles from the start of that frame. Commands are
  // formed at the ages below and reach the bank two cycles later. Read data
  // is in the stream registers six cycles after its command is formed, and
  // a lane takes an operation one cycle after it is formed.
  localparam int FRAME   = 16;
  localparam int HISTORY = 5;

  typedef logic [6:0] age_t;

  localparam age_t FRAME_AGE = 7'd16;
  localparam age_t BLOCK     = 7'd8;

  // Candidate read and lanes 0 and 1. The lane results are in the
  // transport registers at age 28 and are summed in two halves, so the
  // sums are complete at age 30.
  localparam age_t READ_A      = 7'd0;
  localparam age_t OPERATE_A   = 7'd6;
  localparam age_t RESULT      = 7'd29;

  // Gain and energy drop of an update job, with four multiplier steps for g
  // and eight for g.re rho.re + g.im rho.im. rho is read up to age 43 and is
  // replaced by the next job's at the end of age 45. The sum of a step is
  // complete three cycles after the step and is resolved in two or three
  // more.
  localparam age_t GAIN_STEPS  = 7'd30;
  localparam age_t GAIN_RE     = 7'd35;
  localparam age_t DOT_STEPS   = 7'd36;
  localparam age_t GAIN_WRITE  = 7'd37;
  localparam age_t PENDING     = 7'd48;

  // Rank-one update of an update job, two blocks of eight words
  localparam age_t OPERATE_B1  = 7'd38;
  localparam age_t READ_B1     = 7'd39;
  localparam age_t WRITE_B1    = 7'd47;
  localparam age_t OPERATE_B2  = 7'd62;
  localparam age_t READ_B2     = 7'd63;
  localparam age_t WRITE_B2    = 7'd71;

  localparam int PRODUCT_SHIFT = 14;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    ENERGY,
    SCAN,
    MARK,
    LOAD_WAIT,
    UPDATE,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    JOB_ENERGY,
    JOB_LOAD,
    JOB_UPDATE
  } kind_t;

  // A table slot is {beam, bank}, so candidate c = 8 bank + beam sits in
  // slot 8 beam + bank and neighbouring slots are in different banks
  typedef struct packed {
    logic       valid;
    kind_t      kind;
    logic [5:0] slot;
  } job_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] bank;
    logic [7:0] addr;
  } access_t;

  typedef struct packed {
    logic       capture_energy;
    logic       capture_update;
    logic       capture_update_next;
    logic       multiply;
    logic [3:0] multiply_step;
    logic       gain_re_write;
    logic       gain_write;
    logic       pending_write;
  } late_t;

  function automatic age_t age_of(input int k, input logic [3:0] cycle);
    return age_t'(FRAME * k) + age_t'(cycle);
  endfunction

  function automatic logic in_window(input age_t age, input age_t start, input age_t length);
    return (age - start) < length;
  endfunction

  function automatic logic [3:0] offset(input age_t age, input age_t start);
    return 4'(age - start);
  endfunction

  function automatic cplx_t swap(input cplx_t value);
    return {value.re, value.im};
  endfunction

  // a + b + 1, as one adder with the carry entered below the lowest bit
  function automatic logic [19:0] add_carry_in(input logic [18:0] a, input logic [18:0] b);
    return 20'(({1'b0, a, 1'b1} + {1'b0, b, 1'b1}) >> 1);
  endfunction

  function automatic logic signed [15:0] subtract_saturate(
    input logic signed [15:0] minuend,
    input logic signed [15:0] subtrahend
  );
    logic signed [16:0] difference;
    difference = 17'(minuend) - 17'(subtrahend);
    if (difference > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (difference < -17'sd32768) begin
      return 16'sh8000;
    end
    return difference[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  state_t     state;
  logic [3:0] point_mask;
  logic [2:0] beams [POINTS];
  logic [4:0] beam_total;
  cfg_t       start_cfg;
  logic [3:0] start_mask;
  logic [7:0] start_code;

  // act_set comes from the sequencer and settles, with the set that it picks,
  // long before pursuit_start, so the fields are taken through a register
  assign start_cfg = act_set ? cfg[1] : cfg[0];

  always_ff @(posedge clk) begin
    start_mask <= start_cfg.point_mask;
    start_code <= start_cfg.l_code;
  end

  always_comb begin
    beam_total = '0;
    for (int p = 0; p < POINTS; p++) begin
      if (start_mask[p]) begin
        beam_total = beam_total + 5'd1 + 5'(start_code[2*p +: 2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      point_mask <= '0;
      sel_count  <= '0;
      for (int p = 0; p < POINTS; p++) begin
        beams[p] <= '0;
      end
    end else if (state == IDLE && pursuit_start) begin
      point_mask <= start_mask;
      sel_count  <= (beam_total > 5'(SELECTIONS)) ? 4'(SELECTIONS) : beam_total[3:0];
      for (int p = 0; p < POINTS; p++) begin
        beams[p] <= 3'd1 + 3'(start_code[2*p +: 2]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------
  logic [3:0] frame_cycle;
  logic       frame_parity;
  logic       frame_end;

  assign frame_end = (frame_cycle == 4'(FRAME - 1));

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      frame_cycle  <= '0;
      frame_parity <= 1'b0;
    end else begin
      frame_cycle <= frame_cycle + 4'd1;
      if (frame_end) begin
        frame_parity <= ~frame_parity;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Eligibility
  // --------------------------------------------------------------------------
  // A pair {beam, point} holds both polarizations, which are chosen together
  logic [31:0] chosen;
  logic [2:0]  count [POINTS];
  logic [6:0]  pointer;
  logic [6:0]  head;
  logic        pointer_configured;
  logic        pointer_eligible;
  logic        head_configured;
  logic        head_eligible;

  assign pointer_configured = point_mask[pointer[2:1]];
  assign pointer_eligible   = pointer_configured & ~chosen[pointer[5:1]]
                            & (count[pointer[2:1]] != beams[pointer[2:1]]);
  assign head_configured    = point_mask[head[2:1]];
  assign head_eligible      = head_configured & ~chosen[head[5:1]]
                            & (count[head[2:1]] != beams[head[2:1]]);

  // --------------------------------------------------------------------------
  // Job issue
  // --------------------------------------------------------------------------
  job_t                    issue;
  logic [HISTORY-1:0]      history_valid;
  logic [HISTORY-1:0][1:0] history_kind;
  logic [HISTORY-1:0][5:0] history_slot;
  logic       step;
  logic       bank_free;
  logic [5:0] selected_slot;

  always_comb begin
    bank_free = 1'b1;
    for (int k = 0; k < HISTORY - 1; k++) begin
      logic [5:0] slot;
      slot = history_slot[k];
      if (history_valid[k] && history_kind[k] == JOB_UPDATE && slot[2:0] == pointer[2:0]) begin
        bank_free = 1'b0;
      end
    end
  end

  // Unconfigured pairs are skipped on odd cycles only, so that the pointer
  // never runs ahead of the table by more than the table can rotate
  always_comb begin
    issue = '0;
    step  = 1'b0;
    case (state)
      ENERGY: begin
        if (!pointer[6]) begin
          if (frame_end) begin
            step = 1'b1;
            if (pointer_configured) begin
              issue = {1'b1, JOB_ENERGY, pointer[5:0]};
            end
          end else if (frame_cycle[0] && !pointer_configured) begin
            step = 1'b1;
          end
        end
      end
      LOAD_WAIT: begin
        if (frame_end) begin
          issue = {1'b1, JOB_LOAD, selected_slot};
        end
      end
      UPDATE: begin
        if (!pointer[6]) begin
          if (!pointer_eligible) begin
            step = 1'b1;
          end else if (frame_end && bank_free) begin
            step  = 1'b1;
            issue = {1'b1, JOB_UPDATE, pointer[5:0]};
          end
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      history_valid <= '0;
      history_kind  <= '0;
      history_slot  <= '0;
    end else if (frame_end) begin
      history_valid <= {history_valid[HISTORY-2:0], issue.valid};
      history_kind  <= {history_kind[HISTORY-2:0], issue.kind};
      history_slot  <= {history_slot[HISTORY-2:0], issue.slot};
    end
  end

  logic update_busy;

  always_comb begin
    update_busy = 1'b0;
    for (int k = 0; k < HISTORY; k++) begin
      if (history_valid[k] && history_kind[k] == JOB_UPDATE) begin
        update_busy = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Job events
  // --------------------------------------------------------------------------
  // At most one history entry is inside a given window in any cycle
  logic       read_a;
  logic [5:0] read_a_slot;
  logic [3:0] read_a_word;
  logic       read_b;
  logic [2:0] read_b_bank;
  logic [7:0] read_b_addr;
  logic       write;
  logic [2:0] write_bank;
  logic [7:0] write_addr;
  logic       load_ring;
  logic       operate_a;
  logic       operate_a_update;
  logic       operate_a_first;
  logic       operate_a_last;
  logic       operate_energy;
  logic       operate_update;
  logic       operate_update_parity;

  always_comb begin
    read_a                = 1'b0;
    read_a_slot           = '0;
    read_a_word           = '0;
    read_b                = 1'b0;
    read_b_bank           = '0;
    read_b_addr           = '0;
    write                 = 1'b0;
    write_bank            = '0;
    write_addr            = '0;
    load_ring             = 1'b0;
    operate_a             = 1'b0;
    operate_a_update      = 1'b0;
    operate_a_first       = 1'b0;
    operate_a_last        = 1'b0;
    operate_energy        = 1'b0;
    operate_update        = 1'b0;
    operate_update_parity = 1'b0;

    for (int k = 0; k < HISTORY; k++) begin
      age_t       age;
      logic [1:0] kind;
      logic [5:0] slot;
      age  = age_of(k, frame_cycle);
      kind = history_kind[k];
      slot = history_slot[k];

      if (history_valid[k]) begin

        // Candidate words on stream A, and stream B for energies
        if (in_window(age, READ_A, FRAME_AGE)) begin
          read_a      = 1'b1;
          read_a_slot = slot;
          read_a_word = offset(age, READ_A);
          if (kind == JOB_ENERGY) begin
            read_b      = 1'b1;
            read_b_bank = slot[2:0] | 3'd1;
            read_b_addr = {1'b0, slot[5:3], offset(age, READ_A)};
          end
        end

        // Lanes 0 and 1, and lanes 2 and 3 for energies
        if (in_window(age, OPERATE_A, FRAME_AGE)) begin
          if (kind == JOB_LOAD) begin
            load_ring = 1'b1;
          end else begin
            operate_a        = 1'b1;
            operate_a_update = (kind == JOB_UPDATE);
            operate_energy   = (kind == JOB_ENERGY);
            operate_a_first  = (age == OPERATE_A);
            operate_a_last   = (age == OPERATE_A + FRAME_AGE - 7'd1);
          end
        end

        if (kind == JOB_UPDATE) begin

          // Residual reads on stream B
          if (in_window(age, READ_B1, BLOCK)) begin
            read_b      = 1'b1;
            read_b_bank = slot[2:0];
            read_b_addr = {1'b0, slot[5:3], offset(age, READ_B1)};
          end
          if (in_window(age, READ_B2, BLOCK)) begin
            read_b      = 1'b1;
            read_b_bank = slot[2:0];
            read_b_addr = {1'b0, slot[5:3], offset(age, READ_B2 - BLOCK)};
          end

          // Residual writes, eight cycles after their reads
          if (in_window(age, WRITE_B1, BLOCK)) begin
            write      = 1'b1;
            write_bank = slot[2:0];
            write_addr = {1'b0, slot[5:3], offset(age, WRITE_B1)};
          end
          if (in_window(age, WRITE_B2, BLOCK)) begin
            write      = 1'b1;
            write_bank = slot[2:0];
            write_addr = {1'b0, slot[5:3], offset(age, WRITE_B2 - BLOCK)};
          end

          // Products of the gain and the selected residual on lanes 2 and 3
          if (in_window(age, OPERATE_B1, BLOCK) || in_window(age, OPERATE_B2, BLOCK)) begin
            operate_update        = 1'b1;
            operate_update_parity = frame_parity ^ 1'(k);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Late job events
  // --------------------------------------------------------------------------
  // The events from the lane results on are decoded a cycle ahead, from the
  // age that each job has in the next cycle, and come from registers. All of
  // them lie between ages 28 and 48, so a job issued in this cycle has none
  // yet and a job that leaves the history has none left.
  late_t late_next;
  late_t late;

  always_comb begin
    late_next = '0;

    for (int k = 0; k < HISTORY; k++) begin
      age_t       age;
      logic [1:0] kind;
      age  = age_of(k, frame_cycle) + 7'd1;
      kind = history_kind[k];

      if (history_valid[k]) begin
        if (age == RESULT) begin
          late_next.capture_energy = (kind == JOB_ENERGY);
          late_next.capture_update = (kind == JOB_UPDATE);
        end
        if (age == RESULT - 7'd1) begin
          late_next.capture_update_next = (kind == JOB_UPDATE);
        end

        // Multiplier steps, gain and energy drop
        if (kind == JOB_UPDATE) begin
          if (in_window(age, GAIN_STEPS, 7'd4)) begin
            late_next.multiply      = 1'b1;
            late_next.multiply_step = {2'b00, 2'(offset(age, GAIN_STEPS))};
          end
          if (in_window(age, DOT_STEPS, BLOCK)) begin
            late_next.multiply      = 1'b1;
            late_next.multiply_step = {1'b1, 3'(offset(age, DOT_STEPS))};
          end
          late_next.gain_re_write = late_next.gain_re_write | (age == GAIN_RE);
          late_next.gain_write    = late_next.gain_write | (age == GAIN_WRITE);
          late_next.pending_write = late_next.pending_write | (age == PENDING);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      late <= '0;
    end else begin
      late <= late_next;
    end
  end

  logic       capture_energy;
  logic       capture_update;
  logic       capture_update_next;
  logic       multiply;
  logic [3:0] multiply_step;
  logic       gain_re_write;
  logic       gain_write;
  logic       pending_write;

  assign capture_energy      = late.capture_energy;
  assign capture_update      = late.capture_update;
  assign capture_update_next = late.capture_update_next;
  assign multiply            = late.multiply;
  assign multiply_step       = late.multiply_step;
  assign gain_re_write       = late.gain_re_write;
  assign gain_write          = late.gain_write;
  assign pending_write       = late.pending_write;

  // --------------------------------------------------------------------------
  // Pointer and table head
  // --------------------------------------------------------------------------
  logic table_rotate;
  logic table_insert;
  logic pass_start;
  logic scan_start;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pointer <= '0;
      head    <= '0;
    end else begin
      if (pass_start) begin
        pointer <= '0;
      end else if (step) begin
        pointer <= pointer + ((state == ENERGY) ? 7'd2 : 7'd1);
      end

      if (pass_start) begin
        head <= '0;
      end else if (table_rotate) begin
        head <= head + 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [36:0] max_energy;
  logic [6:0]  max_candidate;
  logic [2:0]  selection;
  logic        last_selection;

  assign last_selection = ({1'b0, selection} + 4'd1 == sel_count);

  always_comb begin
    pass_start = 1'b0;
    case (state)
      IDLE:      pass_start = pursuit_start;
      ENERGY:    pass_start = pointer[6] & head[6];
      MARK:      pass_start = ~last_selection & (max_energy == '0);
      LOAD_WAIT: pass_start = frame_end;
      UPDATE:    pass_start = pointer[6] & head[6] & ~update_busy;
      default:   pass_start = 1'b0;
    endcase
  end

  // The running maximum is kept through the load wait, where the division
  // still reads it
  assign scan_start = pass_start & (state != IDLE) & (state != LOAD_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (pursuit_start) begin
            state <= ENERGY;
          end
        end
        ENERGY: begin
          if (pass_start) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (head[6]) begin
            state <= MARK;
          end
        end
        MARK: begin
          if (last_selection) begin
            state <= DONE;
          end else if (max_energy == '0) begin
            state <= SCAN;
          end else begin
            state <= LOAD_WAIT;
          end
        end
        LOAD_WAIT: begin
          if (frame_end) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          if (pass_start) begin
            state <= SCAN;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pursuit_done <= 1'b0;
    end else begin
      pursuit_done <= (state == MARK) & last_selection;
    end
  end

  // ==========================================================================
  // Candidate energy table
  // ==========================================================================
  // The table rotates through its own clock gate. Energies are written at the
  // tail as their slot leaves the head, so an energy pass, a scan and an update
  // pass each take the table once round. Each stage holds the complement of
  // the stage behind it, which suits the kit's QN-only flip-flop and leaves
  // the shift path without inverters. The head holds the true value.
  logic        table_clk;
  logic [36:0] energy_table [CANDIDATES];
  logic [36:0] insert_value;
  logic        pending_x;
  logic        pending_y;
  logic        pending_gain;
  logic [37:0] pending_drop;

  clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_rotate),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int i = 0; i < CANDIDATES - 1; i++) begin
      energy_table[i] <= ~energy_table[i+1];
    end
    energy_table[CANDIDATES-1] <= table_insert ? ~insert_value : ~energy_table[0];
  end

  // Table head. An update waits one cycle at its slot for the lower half of
  // the subtraction.
  logic insert_armed;

  always_comb begin
    table_rotate = 1'b0;
    table_insert = 1'b0;
    if (!head[6]) begin
      case (state)
        ENERGY: begin
          if (!head_configured) begin
            table_rotate = 1'b1;
          end else if (head[0] ? pending_y : pending_x) begin
            table_rotate = 1'b1;
            table_insert = 1'b1;
          end
        end
        SCAN: begin
          table_rotate = 1'b1;
        end
        UPDATE: begin
          if (!head_eligible) begin
            table_rotate = 1'b1;
          end else if (pending_gain && insert_armed) begin
            table_rotate = 1'b1;
            table_insert = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Closed-form energy update at the head
  logic signed [37:0] accumulated_re;
  logic signed [37:0] accumulated_im;
  logic        [19:0] reduced_lower;
  logic        [18:0] reduced_lower_q;
  logic               reduced_borrow_q;
  logic        [19:0] reduced_upper;

  assign reduced_lower = {1'b0, energy_table[0][18:0]} - {1'b0, pending_drop[18:0]};
  assign reduced_upper = {2'b0, energy_table[0][36:19]} - {1'b0, pending_drop[37:19]} - 20'(reduced_borrow_q);

  always_ff @(posedge clk) begin
    reduced_lower_q  <= reduced_lower[18:0];
    reduced_borrow_q <= reduced_lower[19];
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      insert_armed <= 1'b0;
    end else begin
      insert_armed <= (state == UPDATE) & ~head[6] & head_eligible & pending_gain & ~insert_armed;
    end
  end

  always_comb begin
    if (state == ENERGY) begin
      insert_value = head[0] ? accumulated_im[36:0] : accumulated_re[36:0];
    end else if (reduced_upper[19]) begin
      insert_value = '0;
    end else begin
      insert_value = {reduced_upper[17:0], reduced_lower_q};
    end
  end

  // Running maximum, ties to the lowest candidate index
  logic [5:0] head_candidate;
  logic       take;

  assign head_candidate = {head[2:0], head[5:3]};
  assign take = (state == SCAN) & ~head[6] & head_eligible
              & ((energy_table[0] > max_energy)
                 | ((energy_table[0] == max_energy) & ({1'b0, head_candidate} < max_candidate)));

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      max_energy    <= '0;
      max_candidate <= 7'd64;
    end else if (scan_start) begin
      max_energy    <= '0;
      max_candidate <= 7'd64;
    end else if (take) begin
      max_energy    <= energy_table[0];
      max_candidate <= {1'b0, head_candidate};
    end
  end

  // ==========================================================================
  // Selection
  // ==========================================================================
  logic [5:0] selected;

  assign selected      = max_candidate[5:0];
  assign selected_slot = {selected[2:0], selected[5:3]};

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      chosen    <= '0;
      selection <= '0;
      for (int p = 0; p < POINTS; p++) begin
        count[p] <= '0;
      end
      for (int j = 0; j < SELECTIONS; j++) begin
        sel[j] <= '0;
      end
    end else if (state == IDLE && pursuit_start) begin
      chosen    <= '0;
      selection <= '0;
      for (int p = 0; p < POINTS; p++) begin
        count[p] <= '0;
      end
      for (int j = 0; j < SELECTIONS; j++) begin
        sel[j] <= '0;
      end
    end else if (state == MARK) begin
      chosen[{selected[2:0], selected[5:4]}] <= 1'b1;
      count[selected[5:4]]                   <= count[selected[5:4]] + 3'd1;
      sel[selection]                         <= {selected[5:4], selected[2:0], selected[3]};
      selection                              <= selection + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Reciprocal and scaling of the selected energy
  // --------------------------------------------------------------------------
  // r = floor(2^(n+15) / E_s) by restoring division. The remainder starts at
  // 2^(n-1), the leading bit of E_s, and the dividend has no lower bits. Each
  // of the 17 steps takes two cycles, the lower 19 bits of the trial
  // subtraction first.
  logic [36:0] leading;
  logic [36:0] clamp_next;
  logic [5:0]  length;
  logic [5:0]  shift_amount;
  logic [36:0] clamp_mask;
  logic [37:0] remainder;
  logic [19:0] remainder_lower;
  logic [19:0] remainder_upper;
  logic [18:0] lower_q;
  logic        borrow_q;
  logic [16:0] reciprocal;
  logic [4:0]  divide_count;
  logic        divide_upper;

  always_comb begin
    logic above;
    above      = 1'b0;
    clamp_next = '0;
    for (int i = 36; i >= 0; i--) begin
      leading[i] = max_energy[i] & ~above;
      above      = above | max_energy[i];
      if (i < 35) begin
        clamp_next[i+2] = ~above;
      end
    end
    length = '0;
    for (int i = 0; i < 37; i++) begin
      if (max_energy[i]) begin
        length = 6'(i + 1);
      end
    end
  end

  assign remainder_lower = {1'b0, remainder[18:0]} - {1'b0, max_energy[18:0]};
  assign remainder_upper = {1'b0, remainder[37:19]} - {2'b0, max_energy[36:19]} - 20'(borrow_q);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      divide_count <= '0;
      divide_upper <= 1'b0;
    end else if (state == MARK) begin
      divide_count <= 5'd17;
      divide_upper <= 1'b0;
    end else if (divide_count != '0) begin
      divide_upper <= ~divide_upper;
      if (divide_upper) begin
        divide_count <= divide_count - 5'd1;
      end
    end
  end

  // A rho part fits 20 bits after scaling while its bits from n+2 up all
  // equal its sign
  always_ff @(posedge clk) begin
    lower_q  <= remainder_lower[18:0];
    borrow_q <= remainder_lower[19];
    if (state == MARK) begin
      remainder    <= {1'b0, leading};
      reciprocal   <= '0;
      shift_amount <= length - 6'd1;
      clamp_mask   <= clamp_next;
    end else if (divide_count != '0 && divide_upper) begin
      if (!remainder_upper[19]) begin
        remainder <= {remainder_upper[17:0], lower_q, 1'b0};
      end else begin
        remainder <= {remainder[36:0], 1'b0};
      end
      reciprocal <= {reciprocal[15:0], ~remainder_upper[19]};
    end
  end

  // ==========================================================================
  // Bank commands
  // ==========================================================================
  access_t     stage_a;
  access_t     stage_b;
  access_t     stage_w;
  access_t     delay_a [3];
  access_t     delay_b [3];
  access_t     oldest_a;
  access_t     oldest_b;
  logic [7:0]  pick_a;
  logic [7:0]  pick_b;
  logic [63:0] write_data;
  logic        bank_read  [CB_COUNT];
  logic        bank_write [CB_COUNT];
  logic [7:0]  bank_addr  [CB_COUNT];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      stage_a <= '0;
      stage_b <= '0;
      stage_w <= '0;
    end else begin
      stage_a <= {read_a, read_a_slot[2:0], 1'b0, read_a_slot[5:3], read_a_word};
      stage_b <= {read_b, read_b_bank, read_b_addr};
      stage_w <= {write, write_bank, write_addr};
    end
  end

  // Transport to the banks
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int i = 0; i < CB_COUNT; i++) begin
        bank_read[i]  <= 1'b0;
        bank_write[i] <= 1'b0;
        bank_addr[i]  <= '0;
      end
    end else begin
      for (int i = 0; i < CB_COUNT; i++) begin
        bank_read[i]  <= (stage_a.valid && stage_a.bank == 3'(i)) || (stage_b.valid && stage_b.bank == 3'(i));
        bank_write[i] <= stage_w.valid && stage_w.bank == 3'(i);
        if (stage_a.valid && stage_a.bank == 3'(i)) begin
          bank_addr[i] <= stage_a.addr;
        end else if (stage_b.valid && stage_b.bank == 3'(i)) begin
          bank_addr[i] <= stage_b.addr;
        end else if (stage_w.valid && stage_w.bank == 3'(i)) begin
          bank_addr[i] <= stage_w.addr;
        end else begin
          bank_addr[i] <= '0;
        end
      end
    end
  end

  // The write data goes to every bank. It is zero unless the pursuit writes,
  // and the pursuit owns all banks while it does.
  for (genvar i = 0; i < CB_COUNT; i++) begin : g_bank
    assign pursuit_cmd[i] = {bank_read[i], bank_write[i], bank_addr[i], write_data};
  end

  // Read data select, timed to the bank latency
  assign oldest_a = delay_a[2];
  assign oldest_b = delay_b[2];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int d = 0; d < 3; d++) begin
        delay_a[d] <= '0;
        delay_b[d] <= '0;
      end
      pick_a <= '0;
      pick_b <= '0;
    end else begin
      delay_a[0] <= stage_a;
      delay_b[0] <= stage_b;
      for (int d = 1; d < 3; d++) begin
        delay_a[d] <= delay_a[d-1];
        delay_b[d] <= delay_b[d-1];
      end
      for (int i = 0; i < CB_COUNT; i++) begin
        pick_a[i] <= oldest_a.valid && oldest_a.bank == 3'(i);
        pick_b[i] <= oldest_b.valid && oldest_b.bank == 3'(i);
      end
    end
  end

  // ==========================================================================
  // Read streams
  // ==========================================================================
  logic [63:0] stream_a;
  logic [63:0] stream_b;
  logic [63:0] select_a;
  logic [63:0] select_b;

  always_comb begin
    select_a = '0;
    select_b = '0;
    for (int i = 0; i < CB_COUNT; i++) begin
      select_a = select_a | (cb_rdata[i] & {64{pick_a[i]}});
      select_b = select_b | (cb_rdata[i] & {64{pick_b[i]}});
    end
  end

  always_ff @(posedge clk) begin
    stream_a <= select_a;
    stream_b <= select_b;
  end

  // ==========================================================================
  // Selected residual
  // ==========================================================================
  // The ring turns every cycle of an update pass. It is loaded one frame
  // before the first job, so that word (cycle - 6) mod 16 is at its head.
  // Its stages alternate in polarity like those of the energy table.
  logic        ring_clk;
  logic        ring_enable;
  logic [63:0] ring [16];

  assign ring_enable = (state == UPDATE);

  clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (ring_enable),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < 15; i++) begin
      ring[i] <= ~ring[i+1];
    end
    ring[15] <= load_ring ? ~stream_a : ~ring[0];
  end

  // ==========================================================================
  // Lane operations
  // ==========================================================================
  cplx_t    gain [2];
  lane_op_t operation [4];

  always_comb begin
    // Lanes 0 and 1: energy x conj(x), or correlation conj(x_s) x_c as
    // (rho.im, rho.re), both with the candidate swapped in operand b
    for (int half = 0; half < 2; half++) begin
      lane_op_t op;
      op = '0;
      if (operate_a) begin
        op.valid = 1'b1;
        op.first = operate_a_first;
        op.last  = operate_a_last;
        op.a     = operate_a_update ? ring[0][32*half +: 32] : stream_a[32*half +: 32];
        op.b     = swap(stream_a[32*half +: 32]);
      end
      operation[half] = op;
    end

    // Lanes 2 and 3: energy of the second polarization, or g x_s[k]
    for (int half = 0; half < 2; half++) begin
      lane_op_t op;
      op = '0;
      if (operate_energy) begin
        op.valid = 1'b1;
        op.first = operate_a_first;
        op.last  = operate_a_last;
        op.a     = stream_b[32*half +: 32];
        op.b     = swap(stream_b[32*half +: 32]);
      end else if (operate_update) begin
        op.valid = 1'b1;
        op.first = 1'b1;
        op.last  = 1'b1;
        op.shift = 5'(PRODUCT_SHIFT);
        op.a     = operate_update_parity ? gain[1] : gain[0];
        op.b     = ring[0][32*half +: 32];
      end
      operation[half+2] = op;
    end
  end

  // Transport to the array
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      pursuit_op[lane] <= operation[lane];
    end
  end

  for (genvar lane = 4; lane < LANES; lane++) begin : g_idle_lane
    assign pursuit_op[lane] = '0;
  end

  // ==========================================================================
  // Lane results
  // ==========================================================================
  logic signed [36:0] result_re [2];
  logic signed [36:0] result_im [2];
  logic        [35:0] result_energy [2];
  cplx_t              result_product [2];

  // Transport from the array
  lane_res_t result_0;
  lane_res_t result_1;
  lane_res_t result_2;
  lane_res_t result_3;

  assign result_0 = lane_res[0];
  assign result_1 = lane_res[1];
  assign result_2 = lane_res[2];
  assign result_3 = lane_res[3];

  always_ff @(posedge clk) begin
    result_re[0]      <= result_0.wide_re[36:0];
    result_re[1]      <= result_1.wide_re[36:0];
    result_im[0]      <= result_0.wide_im[36:0];
    result_im[1]      <= result_1.wide_im[36:0];
    result_energy[0]  <= result_2.wide_im[35:0];
    result_energy[1]  <= result_3.wide_im[35:0];
    result_product[0] <= result_2.sum;
    result_product[1] <= result_3.sum;
  end

  // rho.re and rho.im, or the energies of the two polarizations, added in
  // a lower half of 19 bits and an upper half that is formed both without
  // and with the lower carry, which then selects one
  logic signed [36:0] addend_im [2];
  logic        [19:0] lower_re;
  logic        [19:0] lower_im;
  logic        [18:0] upper_re [2];
  logic        [18:0] upper_im [2];
  logic signed [18:0] upper_re_part [2];
  logic signed [18:0] upper_im_part [2];
  logic signed [37:0] sum_re;
  logic signed [37:0] sum_im;
  logic               overflow_re;
  logic               overflow_im;

  assign addend_im[0] = capture_update_next ? result_re[0] : 37'({1'b0, result_energy[0]});
  assign addend_im[1] = capture_update_next ? result_re[1] : 37'({1'b0, result_energy[1]});

  for (genvar half = 0; half < 2; half++) begin : g_upper
    assign upper_re_part[half] = 19'($signed(result_im[half][36:19]));
    assign upper_im_part[half] = 19'($signed(addend_im[half][36:19]));
  end

  always_ff @(posedge clk) begin
    lower_re    <= 20'(result_im[0][18:0]) + 20'(result_im[1][18:0]);
    lower_im    <= 20'(addend_im[0][18:0]) + 20'(addend_im[1][18:0]);
    upper_re[0] <= upper_re_part[0] + upper_re_part[1];
    upper_re[1] <= 19'(add_carry_in(upper_re_part[0], upper_re_part[1]));
    upper_im[0] <= upper_im_part[0] + upper_im_part[1];
    upper_im[1] <= 19'(add_carry_in(upper_im_part[0], upper_im_part[1]));
  end

  assign sum_re = {upper_re[lower_re[19]], lower_re[18:0]};
  assign sum_im = {upper_im[lower_im[19]], lower_im[18:0]};

  // The clamp of rho' is judged here, as rho is stored, for the gain steps
  // that follow. clamp_mask is set in MARK, before the update pass.
  always_ff @(posedge clk) begin
    if (capture_energy || capture_update) begin
      accumulated_re <= sum_re;
      accumulated_im <= sum_im;
      overflow_re    <= |((sum_re[36:0] ^ {37{sum_re[37]}}) & clamp_mask);
      overflow_im    <= |((sum_im[36:0] ^ {37{sum_im[37]}}) & clamp_mask);
    end
  end

  // ==========================================================================
  // Gain and energy drop
  // ==========================================================================
  // One 20 x 10 multiplier takes each product in two steps, the lower and
  // upper half of the narrow factor. Steps 0 to 3 form g.re and g.im from
  // rho' and r. Steps 8 to 15 form g.re rho.re + g.im rho.im, with rho split
  // at bit 19 and g at bit 9 and the lower halves unsigned. Products and
  // their sum stay in carry-save form, so that no stage holds a long carry
  // chain, and the sum is resolved in pieces of 19 bits.
  typedef struct packed {
    logic       valid;
    logic [3:0] step;
  } step_t;

  localparam int PP_ROWS   = 10;
  localparam int PP_WIDTH  = 30;
  localparam int PP_LEVELS = 5;
  localparam int SUM_WIDTH = 55;

  typedef logic [PP_WIDTH-1:0]  pp_row_t;
  typedef logic [SUM_WIDTH-1:0] sum_row_t;

  // The Baugh-Wooley rows of a 20 x 10 product sum to the product minus
  // this constant, which every step adds back at its weight
  localparam sum_row_t PRODUCT_OFFSET = sum_row_t'(-(64'sd1 <<< 29) + (64'sd1 <<< 19) + (64'sd1 <<< 9));
  localparam sum_row_t GAIN_ROUNDING  = sum_row_t'(64'sd1 <<< 17);

  function automatic int rows_at(input int level);
    int rows;
    rows = PP_ROWS;
    for (int reduction = 0; reduction < level; reduction++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  logic signed [37:0] scale_in;
  logic signed [19:0] scaled;
  logic               scale_overflow;
  logic signed [19:0] rho_scaled;
  logic signed [37:0] rho_part;
  logic signed [15:0] gain_part;
  logic signed [19:0] wide_factor;
  logic signed [9:0]  narrow_factor;
  logic        [19:0] wide_q;
  logic        [9:0]  narrow_q;
  pp_row_t            partial_sum;
  pp_row_t            partial_carry;
  sum_row_t           total_sum;
  sum_row_t           total_carry;
  step_t              step_operand;
  step_t              step_partial;
  cplx_t              job_gain;
  logic signed [15:0] gain_rounded;
  logic signed [15:0] gain_re_hold;

  assign job_gain = frame_parity ? gain[1] : gain[0];

  // rho' = (rho 2^16) >> (n - 1), clamped to 20 bits
  assign scale_in       = multiply_step[1] ? accumulated_im : accumulated_re;
  assign scaled         = 20'($signed({scale_in, 16'b0}) >>> shift_amount);
  assign scale_overflow = multiply_step[1] ? overflow_im : overflow_re;
  assign rho_scaled     = scale_overflow ? {scale_in[37], {19{~scale_in[37]}}} : scaled;

  // Factors of a step
  assign rho_part  = multiply_step[2] ? accumulated_im : accumulated_re;
  assign gain_part = multiply_step[2] ? job_gain.im : gain_re_hold;

  always_comb begin
    if (!multiply_step[3]) begin
      wide_factor   = rho_scaled;
      narrow_factor = multiply_step[0] ? {2'b00, reciprocal[16:9]} : {1'b0, reciprocal[8:0]};
    end else begin
      wide_factor   = multiply_step[1] ? 20'($signed(rho_part[37:19])) : {1'b0, rho_part[18:0]};
      narrow_factor = multiply_step[0] ? 10'($signed(gain_part[15:9])) : {1'b0, gain_part[8:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      step_operand <= '0;
      step_partial <= '0;
    end else begin
      step_operand <= {multiply, multiply_step};
      step_partial <= step_operand;
    end
  end

  always_ff @(posedge clk) begin
    wide_q   <= wide_factor;
    narrow_q <= narrow_factor;
  end

  // Partial product rows and their carry-save reduction
  pp_row_t product_rows [PP_ROWS];

  always_comb begin
    for (int j = 0; j < PP_ROWS; j++) begin
      product_rows[j] = '0;
    end
    for (int j = 0; j < PP_ROWS - 1; j++) begin
      for (int i = 0; i < 19; i++) begin
        product_rows[j][i+j] = wide_q[i] & narrow_q[j];
      end
      product_rows[j][19+j] = ~(wide_q[19] & narrow_q[j]);
    end
    for (int i = 0; i < 19; i++) begin
      product_rows[PP_ROWS-1][i+9] = ~(wide_q[i] & narrow_q[9]);
    end
    product_rows[PP_ROWS-1][28] = wide_q[19] & narrow_q[9];
  end

  for (genvar level = 0; level < PP_LEVELS; level++) begin : g_level
    localparam int INPUTS  = rows_at(level);
    localparam int OUTPUTS = rows_at(level + 1);

    pp_row_t stage_in  [INPUTS];
    pp_row_t stage_out [OUTPUTS];

    for (genvar row = 0; row < INPUTS; row++) begin : g_input
      if (level == 0) begin : g_first
        assign stage_in[row] = product_rows[row];
      end else begin : g_next
        assign stage_in[row] = g_level[level-1].stage_out[row];
      end
    end

    for (genvar triple = 0; triple < INPUTS / 3; triple++) begin : g_adder
      pp_row_t x;
      pp_row_t y;
      pp_row_t z;

      assign x = stage_in[3*triple];
      assign y = stage_in[3*triple+1];
      assign z = stage_in[3*triple+2];

      assign stage_out[2*triple]   = x ^ y ^ z;
      assign stage_out[2*triple+1] = {(x[PP_WIDTH-2:0] & y[PP_WIDTH-2:0]) | (x[PP_WIDTH-2:0] & z[PP_WIDTH-2:0])
                                      | (y[PP_WIDTH-2:0] & z[PP_WIDTH-2:0]), 1'b0};
    end

    for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : g_pass
      assign stage_out[2*(INPUTS/3)+rest] = stage_in[3*(INPUTS/3)+rest];
    end
  end

  always_ff @(posedge clk) begin
    partial_sum   <= g_level[PP_LEVELS-1].stage_out[0];
    partial_carry <= g_level[PP_LEVELS-1].stage_out[1];
  end

  // Carry-save sum of the steps. A cycle without a step adds nothing, which
  // keeps the value and only changes its carry-save form.
  logic     sum_load;
  logic [5:0] sum_shift;
  sum_row_t step_offset;
  sum_row_t keep_sum;
  sum_row_t keep_carry;
  sum_row_t add_sum;
  sum_row_t add_carry;

  assign sum_load  = step_partial.valid
                   & (step_partial.step[3] ? (step_partial.step[2:0] == 3'd0) : ~step_partial.step[0]);
  assign sum_shift = (step_partial.step[0] ? 6'd9 : 6'd0)
                   + ((step_partial.step[3] & step_partial.step[1]) ? 6'd19 : 6'd0);

  always_comb begin
    step_offset = PRODUCT_OFFSET << sum_shift;
    if (!step_partial.step[3] && !step_partial.step[0]) begin
      step_offset = PRODUCT_OFFSET + GAIN_ROUNDING;
    end
    keep_sum   = sum_load ? '0 : total_sum;
    keep_carry = sum_load ? '0 : total_carry;
    add_sum    = step_partial.valid ? (sum_row_t'(partial_sum) << sum_shift) : '0;
    add_carry  = step_partial.valid ? (sum_row_t'(partial_carry) << sum_shift) : '0;
    if (!step_partial.valid) begin
      step_offset = '0;
    end
  end

  sum_row_t first_sum;
  sum_row_t first_carry;
  sum_row_t second_sum;
  sum_row_t second_carry;

  assign first_sum    = keep_sum ^ keep_carry ^ add_sum;
  assign first_carry  = ((keep_sum & keep_carry) | (keep_sum & add_sum) | (keep_carry & add_sum)) << 1;
  assign second_sum   = first_sum ^ first_carry ^ add_carry;
  assign second_carry = ((first_sum & first_carry) | (first_sum & add_carry) | (first_carry & add_carry)) << 1;

  always_ff @(posedge clk) begin
    total_sum   <= second_sum ^ second_carry ^ step_offset;
    total_carry <= ((second_sum & second_carry) | (second_sum & step_offset) | (second_carry & step_offset)) << 1;
  end

  // Resolution in three pieces: bits 18 to 0, 37 to 19, 54 to 38. The middle
  // and top pieces are each formed without and with the carry from below,
  // beside the piece below them, so that the gain and the energy drop find
  // them after a select.
  logic [19:0] low_piece;
  logic [18:0] low_q;
  logic        low_carry;
  logic [19:0] middle_choice [2];
  logic [16:0] high_sum_q;
  logic [16:0] high_carry_q;
  logic [19:0] middle_piece;
  logic [4:0]  low_qq;
  logic [18:0] middle_q;
  logic        middle_carry;
  logic [16:0] top_choice [2];
  logic [16:0] top_piece;

  assign low_piece = 20'(total_sum[18:0]) + 20'(total_carry[18:0]);

  always_ff @(posedge clk) begin
    low_q            <= low_piece[18:0];
    low_carry        <= low_piece[19];
    middle_choice[0] <= 20'(total_sum[37:19]) + 20'(total_carry[37:19]);
    middle_choice[1] <= add_carry_in(total_sum[37:19], total_carry[37:19]);
    high_sum_q       <= total_sum[54:38];
    high_carry_q     <= total_carry[54:38];
  end

  assign middle_piece = middle_choice[low_carry];

  always_ff @(posedge clk) begin
    low_qq        <= low_q[18:14];
    middle_q      <= middle_piece[18:0];
    middle_carry  <= middle_piece[19];
    top_choice[0] <= high_sum_q + high_carry_q;
    top_choice[1] <= 17'(add_carry_in(19'(high_sum_q), 19'(high_carry_q)));
  end

  assign top_piece = top_choice[middle_carry];

  // g = sat16(rnd(rho' r, 18)), from bits 37 to 18 of the rounded product
  always_comb begin
    logic [19:0] quotient;
    quotient = {middle_piece[18:0], low_q[18]};
    if (!quotient[19] && (|quotient[18:15])) begin
      gain_rounded = 16'sh7fff;
    end else if (quotient[19] && !(&quotient[18:15])) begin
      gain_rounded = 16'sh8000;
    end else begin
      gain_rounded = quotient[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (gain_re_write) begin
      gain_re_hold <= gain_rounded;
    end
    if (gain_write) begin
      gain[frame_parity] <= {gain_rounded, gain_re_hold};
    end
  end

  // Energy drop max(d, 0) with d = floor(sum / 2^14), held at 2^37
  always_ff @(posedge clk) begin
    if (pending_write) begin
      if (top_piece[16]) begin
        pending_drop <= '0;
      end else if (|top_piece[15:13]) begin
        pending_drop <= {1'b1, 37'b0};
      end else begin
        pending_drop <= {1'b0, top_piece[12:0], middle_q, low_qq};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pending_x    <= 1'b0;
      pending_y    <= 1'b0;
      pending_gain <= 1'b0;
    end else begin
      if (capture_energy) begin
        pending_x <= 1'b1;
        pending_y <= 1'b1;
      end else if (table_insert && state == ENERGY) begin
        if (head[0]) begin
          pending_y <= 1'b0;
        end else begin
          pending_x <= 1'b0;
        end
      end

      if (pending_write) begin
        pending_gain <= 1'b1;
      end else if (table_insert && state == UPDATE) begin
        pending_gain <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Residual update
  // ==========================================================================
  // Read data and product meet here four cycles after the read reaches the
  // bank. Three holding stages keep the read-to-write latency at the fixed
  // eight cycles.
  logic [63:0] residual_new;
  logic [63:0] residual_hold [3];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      cplx_t product;
      product = result_product[half];
      residual_new[32*half +: 16]      = subtract_saturate(stream_b[32*half +: 16], product.re);
      residual_new[32*half + 16 +: 16] = subtract_saturate(stream_b[32*half + 16 +: 16], product.im);
    end
  end

  always_ff @(posedge clk) begin
    residual_hold[0] <= residual_new;
    residual_hold[1] <= residual_hold[0];
    residual_hold[2] <= residual_hold[1];
    write_data       <= stage_w.valid ? residual_hold[2] : '0;
  end

endmodule
