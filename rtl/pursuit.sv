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
  // Group schedule
  // --------------------------------------------------------------------------
  // A group is up to LANES candidates in distinct banks, issued at a frame
  // start, and member m of a group runs on lane m. Every later step of a
  // group sits at a fixed age, counted in cycles from its issue. Commands are
  // formed at the ages below and reach the bank two cycles later. Read data
  // is in the stream registers six cycles after its command is formed, and a
  // lane takes an operation one cycle after it is formed.
  localparam int HISTORY = 3;
  localparam int QUEUE   = 2 * LANES;

  typedef logic [7:0] age_t;

  localparam logic [6:0] SHORT_FRAME_END = 7'd31;
  localparam logic [6:0] LONG_FRAME_END  = 7'd71;

  // Candidate words on even ages, one value a cycle on every lane
  localparam age_t VALUES    = 8'd32;
  localparam age_t OPERATE_A = 8'd6;

  // The lane sums are held from age 44, where the energies enter the insert
  // queue one a cycle. The gain sequence runs one cycle ahead of the
  // multiplier, whose first step is at age 45.
  localparam age_t CAPTURE     = 8'd43;
  localparam age_t ENERGY_PUSH = 8'd44;
  localparam age_t GAIN_START  = 8'd43;

  // Rank-one update. Word w is read at READ_B + 2 w and written five cycles
  // later, as its read data and products meet. The pass ends at UPDATE_END,
  // four cycles after the last write, which fixes the pass length.
  localparam age_t OPERATE_B  = 8'd110;
  localparam age_t READ_B     = 8'd112;
  localparam age_t WRITE_B    = 8'd117;
  localparam age_t UPDATE_END = 8'd152;

  // Gain sequence of one member: multiplier steps 0 to 3 from cycle 0, g.re
  // at 5, steps 8 to 15 from 6, g at 7, the energy drop at 18 and its push
  // into the insert queue at 19
  localparam logic [3:0] MEMBER_LAST   = 4'd13;
  localparam logic [3:0] GAIN_RE_CYCLE = 4'd5;
  localparam logic [3:0] DOT_CYCLE     = 4'd6;
  localparam logic [3:0] GAIN_CYCLE    = 4'd7;
  localparam int         DROP_DELAY    = 6;

  localparam int PRODUCT_SHIFT = 14;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    ENERGY,
    SCAN,
    MARK,
    LOAD,
    UPDATE,
    DONE
  } state_t;

  typedef logic [LANES-1:0][2:0] lane_beam_t;
  typedef logic [LANES-1:0][2:0] lane_bank_t;

  // A table slot is {beam, bank}, so candidate c = 8 bank + beam sits in
  // slot 8 beam + bank and neighbouring slots are in different banks. Groups
  // and commands name the beam and bank of each member, and the bank stage
  // turns them into one address a bank.
  typedef struct packed {
    logic             valid;
    logic             update;
    logic             parity;
    age_t             age;
    logic [2:0]       size;
    logic [LANES-1:0] member;
    lane_beam_t       beam;
    lane_bank_t       bank;
  } group_t;

  typedef struct packed {
    logic             valid;
    logic             write;
    logic [3:0]       word;
    logic [LANES-1:0] member;
    lane_beam_t       beam;
    lane_bank_t       bank;
  } command_t;

  typedef struct packed {
    logic             valid;
    logic [LANES-1:0] member;
    lane_bank_t       bank;
  } read_t;

  typedef struct packed {
    logic             energy;
    logic             correlate;
    logic             product;
    logic             first;
    logic             last;
    logic             odd;
    logic             parity;
    logic [LANES-1:0] member;
  } lane_control_t;

  typedef struct packed {
    logic             multiply;
    logic [3:0]       multiply_step;
    logic             gain_re_write;
    logic             gain_write;
    logic             advance;
    logic             set;
    logic [LANES-1:0] member;
  } late_t;

  function automatic logic in_window(input age_t age, input age_t start, input age_t length);
    return (age - start) < length;
  endfunction

  // Word of a rank-one read or write, valid in bit 4, for an access stream
  // that starts at age start
  function automatic logic [4:0] update_access(input age_t age, input age_t start);
    age_t offset;
    offset = age - start;
    return {(offset < VALUES) && !offset[0], offset[4:1]};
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
  // Energy and load frames are 32 cycles and update frames 72. The energy
  // pass and the load frame restart the frames and the pointer, so that the
  // load frame starts right after the mark.
  logic [6:0] frame_cycle;
  logic       frame_parity;
  logic       frame_end;
  logic       frame_restart;

  assign frame_end     = (frame_cycle == ((state == UPDATE) ? LONG_FRAME_END : SHORT_FRAME_END));
  assign frame_restart = (state == IDLE && pursuit_start) || (state == MARK);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      frame_cycle  <= '0;
      frame_parity <= 1'b0;
    end else if (frame_restart) begin
      frame_cycle <= '0;
    end else if (frame_end) begin
      frame_cycle  <= '0;
      frame_parity <= ~frame_parity;
    end else begin
      frame_cycle <= frame_cycle + 7'd1;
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
  // Group formation
  // --------------------------------------------------------------------------
  // The pointer walks the slots one a cycle and collects the slots that take
  // part. A group closes at LANES members, at a slot in a bank that it
  // already holds, which then starts the next group, or at the last slot.
  // It is issued at the next frame start while the insert queue has room
  // for its values.
  group_t              gather;
  logic [CB_COUNT-1:0] gather_used;
  group_t              issued;
  logic                gather_stop;
  logic                gathering;
  logic                taking;
  logic                complete;
  logic                issue;
  logic                step;
  logic [3:0]          queued;
  logic                scan_start;

  assign gathering = (state == ENERGY) || (state == LOAD) || (state == UPDATE);
  assign taking    = (state == ENERGY) ? pointer_configured : pointer_eligible;
  assign complete  = gather_stop || (pointer[6] && gather.size != '0);
  assign issue     = gathering && frame_end && complete
                   && ({1'b0, queued} + 5'(gather.size) <= 5'(QUEUE));
  assign step      = gathering && !pointer[6] && !gather_stop
                   && !(taking && gather_used[pointer[2:0]]);

  always_ff @(posedge clk) begin
    if (!rst_core_n || frame_restart || issue) begin
      gather      <= '0;
      gather_used <= '0;
      gather_stop <= 1'b0;
    end else if (gathering && !pointer[6] && !gather_stop && taking) begin
      if (gather_used[pointer[2:0]]) begin
        gather_stop <= 1'b1;
      end else begin
        gather_used[pointer[2:0]] <= 1'b1;
        for (int m = 0; m < LANES; m++) begin
          if (gather.size == 3'(m)) begin
            gather.member[m] <= 1'b1;
            gather.beam[m]   <= pointer[5:3];
            gather.bank[m]   <= pointer[2:0];
          end
        end
        gather.size <= gather.size + 3'd1;
        gather_stop <= (gather.size == 3'(LANES - 1));
      end
    end
  end

  always_comb begin
    issued        = gather;
    issued.valid  = issue;
    issued.update = (state != ENERGY);
    issued.parity = ~frame_parity;
    issued.age    = '0;
  end

  // --------------------------------------------------------------------------
  // Group history
  // --------------------------------------------------------------------------
  // A group leaves the history three frames after its issue, after its last
  // event. The history is cleared as a scan starts, before the frames change
  // length.
  group_t history      [HISTORY];
  group_t history_next [HISTORY];
  logic   update_busy;
  logic   update_busy_next;

  always_comb begin
    for (int k = 0; k < HISTORY; k++) begin
      history_next[k]     = history[k];
      history_next[k].age = history[k].age + 8'd1;
    end
    if (frame_end) begin
      history_next[0] = issued;
      for (int k = 1; k < HISTORY; k++) begin
        history_next[k]     = history[k-1];
        history_next[k].age = history[k-1].age + 8'd1;
      end
    end
    if (scan_start) begin
      for (int k = 0; k < HISTORY; k++) begin
        history_next[k].valid = 1'b0;
      end
    end
  end

  // The pass end reads only this flag, decoded from the next history. The
  // wide history records would otherwise sit in the cone of the running
  // maximum through scan_start.
  always_comb begin
    update_busy_next = 1'b0;
    for (int k = 0; k < HISTORY; k++) begin
      update_busy_next = update_busy_next
                       | (history_next[k].valid && history_next[k].update && history_next[k].age < UPDATE_END);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      update_busy <= 1'b0;
      for (int k = 0; k < HISTORY; k++) begin
        history[k] <= '0;
      end
    end else begin
      update_busy <= update_busy_next;
      for (int k = 0; k < HISTORY; k++) begin
        history[k] <= history_next[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Group events
  // --------------------------------------------------------------------------
  // In every cycle at most one group makes bank accesses, and every member
  // of that group makes the same access to its own bank
  command_t         command;
  logic [1:0]       accesses;
  logic             capture;
  logic             energy_push;
  logic             gain_start;
  logic [LANES-1:0] gain_group;
  logic             gain_group_parity;
  logic [5:0]       selected_slot;

  always_comb begin
    command           = '0;
    accesses          = '0;
    capture           = 1'b0;
    energy_push       = 1'b0;
    gain_start        = 1'b0;
    gain_group        = '0;
    gain_group_parity = 1'b0;

    for (int k = 0; k < HISTORY; k++) begin
      group_t     group;
      logic [4:0] update_read;
      logic [4:0] update_write;
      group        = history[k];
      update_read  = update_access(group.age, READ_B);
      update_write = update_access(group.age, WRITE_B);

      if (group.valid) begin

        // Candidate words for the energy or rho
        if (group.age < VALUES && !group.age[0]) begin
          command  = {1'b1, 1'b0, group.age[4:1], group.member, group.beam, group.bank};
          accesses = accesses + 2'd1;
        end

        // Residual reads and writes of the rank-one update
        if (group.update && update_read[4]) begin
          command  = {1'b1, 1'b0, update_read[3:0], group.member, group.beam, group.bank};
          accesses = accesses + 2'd1;
        end
        if (group.update && update_write[4]) begin
          command  = {1'b1, 1'b1, update_write[3:0], group.member, group.beam, group.bank};
          accesses = accesses + 2'd1;
        end

        capture     = capture | (group.age == CAPTURE);
        energy_push = energy_push | (!group.update && in_window(group.age, ENERGY_PUSH, 8'(group.size)));

        if (group.update && group.age == GAIN_START) begin
          gain_start        = 1'b1;
          gain_group        = group.member;
          gain_group_parity = group.parity;
        end
      end
    end

    // Selected residual, words 0 to 15 in the first half of the load frame
    if (state == LOAD && frame_cycle < 7'd16) begin
      command.valid     = 1'b1;
      command.word      = frame_cycle[3:0];
      command.member[0] = 1'b1;
      command.beam[0]   = selected_slot[5:3];
      command.bank[0]   = selected_slot[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!reset_seen || accesses <= 2'd1);
    end
  end

  // Lane controls, decoded a cycle ahead from the age that each group has
  // in the next cycle. The first lane operation of a group is at age 6, so a
  // group issued in this cycle has none yet.
  lane_control_t control_next;
  lane_control_t control;

  always_comb begin
    control_next = '0;

    for (int k = 0; k < HISTORY; k++) begin
      group_t group;
      age_t   age;
      group = history[k];
      age   = history[k].age + 8'd1;

      if (group.valid) begin
        if (in_window(age, OPERATE_A, VALUES)) begin
          control_next.energy    = !group.update;
          control_next.correlate = group.update;
          control_next.first     = (age == OPERATE_A);
          control_next.last      = (age == OPERATE_A + VALUES - 8'd1);
          control_next.odd       = age[0];
          control_next.member    = group.member;
        end
        if (group.update && in_window(age, OPERATE_B, VALUES)) begin
          control_next.product = 1'b1;
          control_next.odd     = age[0];
          control_next.parity  = group.parity;
          control_next.member  = group.member;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      control <= '0;
    end else begin
      control <= control_next;
    end
  end

  // --------------------------------------------------------------------------
  // Pointer and table head
  // --------------------------------------------------------------------------
  logic table_rotate;
  logic table_insert;
  logic pass_start;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pointer <= '0;
      head    <= '0;
    end else begin
      if (frame_restart) begin
        pointer <= '0;
      end else if (step) begin
        pointer <= pointer + 7'd1;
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
      IDLE:    pass_start = pursuit_start;
      ENERGY:  pass_start = pointer[6] & head[6];
      MARK:    pass_start = ~last_selection & (max_energy == '0);
      LOAD:    pass_start = frame_end;
      UPDATE:  pass_start = pointer[6] & head[6] & ~update_busy;
      default: pass_start = 1'b0;
    endcase
  end

  // The running maximum is kept through the load frame, where the division
  // still reads it
  assign scan_start = pass_start & (state != IDLE) & (state != LOAD);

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
            state <= LOAD;
          end
        end
        LOAD: begin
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

  // --------------------------------------------------------------------------
  // Insert queue
  // --------------------------------------------------------------------------
  // Energies and energy drops wait here in slot order for the table head. A
  // count of the values issued and not yet inserted keeps the queue from
  // overflowing. The pop comes late from the head, so every entry and count
  // is formed both with and without it.
  logic        queue_push;
  logic        queue_pop;
  logic [37:0] queue_data;
  logic [37:0] queue_head;
  logic [3:0]  queue_fill;
  logic [3:0]  queue_filled;
  logic [3:0]  queue_added;
  logic        queue_ready;

  assign queue_filled = queue_fill + 4'(queue_push);
  assign queue_added  = queued + (issue ? 4'(gather.size) : 4'd0);

  assign queue_pop   = table_insert;
  assign queue_ready = (queue_fill != '0);

  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    logic [37:0] entry;
    logic [37:0] behind;
    logic [37:0] kept;
    logic [37:0] moved;

    if (i < QUEUE - 1) begin : g_inner
      assign behind = g_queue[i+1].entry;
    end else begin : g_last
      assign behind = entry;
    end

    assign kept  = (queue_push && queue_fill == 4'(i)) ? queue_data : entry;
    assign moved = (queue_push && queue_fill == 4'(i + 1)) ? queue_data : behind;

    always_ff @(posedge clk) begin
      entry <= queue_pop ? moved : kept;
    end
  end

  assign queue_head = g_queue[0].entry;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      queue_fill <= '0;
      queued     <= '0;
    end else begin
      queue_fill <= queue_pop ? queue_filled - 4'd1 : queue_filled;
      queued     <= queue_pop ? queue_added - 4'd1 : queue_added;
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
          end else if (queue_ready) begin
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
          end else if (queue_ready && insert_armed) begin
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
  logic [19:0] reduced_lower;
  logic [18:0] reduced_lower_q;
  logic        reduced_borrow_q;
  logic [19:0] reduced_upper;

  assign reduced_lower = {1'b0, energy_table[0][18:0]} - {1'b0, queue_head[18:0]};
  assign reduced_upper = {2'b0, energy_table[0][36:19]} - {1'b0, queue_head[37:19]} - 20'(reduced_borrow_q);

  always_ff @(posedge clk) begin
    reduced_lower_q  <= reduced_lower[18:0];
    reduced_borrow_q <= reduced_lower[19];
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      insert_armed <= 1'b0;
    end else begin
      insert_armed <= (state == UPDATE) & ~head[6] & head_eligible & queue_ready & ~insert_armed;
    end
  end

  always_comb begin
    if (state == ENERGY) begin
      insert_value = queue_head[36:0];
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
  command_t    stage;
  read_t       delay [3];
  read_t       oldest;
  logic        bank_read  [CB_COUNT];
  logic        bank_write [CB_COUNT];
  logic [7:0]  bank_addr  [CB_COUNT];
  logic [63:0] residual_new [LANES];

  logic [63:0]      write_word [LANES];
  logic [LANES-1:0] write_lane [CB_COUNT];
  logic [63:0]      write_data [CB_COUNT];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      stage <= '0;
    end else begin
      stage <= command;
    end
  end

  // Transport to the banks
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int i = 0; i < CB_COUNT; i++) begin
        bank_read[i]  <= 1'b0;
        bank_write[i] <= 1'b0;
        bank_addr[i]  <= '0;
        write_lane[i] <= '0;
      end
    end else begin
      for (int i = 0; i < CB_COUNT; i++) begin
        logic [LANES-1:0] hit;
        logic [2:0]       beam;
        beam = '0;
        for (int m = 0; m < LANES; m++) begin
          hit[m] = stage.valid && stage.member[m] && stage.bank[m] == 3'(i);
          beam   = beam | (stage.beam[m] & {3{hit[m]}});
        end
        bank_read[i]  <= !stage.write && (hit != '0);
        bank_write[i] <= stage.write && (hit != '0);
        bank_addr[i]  <= (hit != '0) ? {1'b0, beam, stage.word} : '0;
        write_lane[i] <= stage.write ? hit : '0;
      end
    end
  end

  // The residual of a member is formed as its write is staged and is held
  // per lane. Each bank then takes the word of the lane that writes it
  // through a select after the last register, which keeps the write data
  // at L words instead of one a bank. The select is zero without a write,
  // because the bank ORs the commands of its owners.
  always_ff @(posedge clk) begin
    for (int m = 0; m < LANES; m++) begin
      write_word[m] <= residual_new[m];
    end
  end

  always_comb begin
    for (int i = 0; i < CB_COUNT; i++) begin
      write_data[i] = '0;
      for (int m = 0; m < LANES; m++) begin
        write_data[i] = write_data[i] | (write_word[m] & {64{write_lane[i][m]}});
      end
    end
  end

  for (genvar i = 0; i < CB_COUNT; i++) begin : g_bank
    assign pursuit_cmd[i] = {bank_read[i], bank_write[i], bank_addr[i], write_data[i]};
  end

  // Read data select, timed to the bank latency. A lane keeps its select
  // until its next read, because the banks hold their read data.
  logic [CB_COUNT-1:0] pick [LANES];

  assign oldest = delay[2];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int d = 0; d < 3; d++) begin
        delay[d] <= '0;
      end
      for (int m = 0; m < LANES; m++) begin
        pick[m] <= '0;
      end
    end else begin
      delay[0] <= {stage.valid && !stage.write, stage.member, stage.bank};
      for (int d = 1; d < 3; d++) begin
        delay[d] <= delay[d-1];
      end
      for (int m = 0; m < LANES; m++) begin
        if (oldest.valid && oldest.member[m]) begin
          pick[m] <= CB_COUNT'(1) << oldest.bank[m];
        end
      end
    end
  end

  // ==========================================================================
  // Read streams
  // ==========================================================================
  logic [63:0] stream [LANES];

  always_ff @(posedge clk) begin
    for (int m = 0; m < LANES; m++) begin
      logic [63:0] selected_data;
      selected_data = '0;
      for (int i = 0; i < CB_COUNT; i++) begin
        selected_data = selected_data | (cb_rdata[i] & {64{pick[m][i]}});
      end
      stream[m] <= selected_data;
    end
  end

  // ==========================================================================
  // Selected residual
  // ==========================================================================
  // The ring is loaded in the load frame through lane 0's stream. In an
  // update frame it turns one word every two cycles from age 6 to 69, so
  // that x_s[k] is at its head at ages 6 + k and 38 + k and the ring is back
  // at word 0 at every frame start. Its stages alternate in polarity like
  // those of the energy table.
  logic        ring_clk;
  logic        ring_load;
  logic        ring_turn;
  logic        ring_enable;
  logic [63:0] ring [16];
  cplx_t       ring_value;

  assign ring_load   = (state == LOAD) && (7'(frame_cycle - 7'd6) < 7'd16);
  assign ring_turn   = (state == UPDATE) && (7'(frame_cycle - 7'd6) < 7'd64) && frame_cycle[0];
  assign ring_enable = ring_load | ring_turn;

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
    ring[15] <= ring_load ? ~stream[0] : ~ring[0];
  end

  assign ring_value = control.odd ? ring[0][63:32] : ring[0][31:0];

  // ==========================================================================
  // Lane operations
  // ==========================================================================
  // Lane m takes the energy x conj(x) or the correlation conj(x_s) x_c, as
  // (rho.im, rho.re), of member m with the candidate swapped in operand b,
  // or the product g x_s[k] of member m of the group before
  cplx_t    gain [2][LANES];
  lane_op_t operation [LANES];

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      lane_op_t op;
      cplx_t    candidate;
      candidate = control.odd ? stream[m][63:32] : stream[m][31:0];
      op        = '0;
      if (control.member[m]) begin
        if (control.energy || control.correlate) begin
          op.valid = 1'b1;
          op.first = control.first;
          op.last  = control.last;
          op.a     = control.correlate ? ring_value : candidate;
          op.b     = swap(candidate);
        end else if (control.product) begin
          op.valid = 1'b1;
          op.first = 1'b1;
          op.last  = 1'b1;
          op.shift = 5'(PRODUCT_SHIFT);
          op.a     = control.parity ? gain[1][m] : gain[0][m];
          op.b     = ring_value;
        end
      end
      operation[m] = op;
    end
  end

  // Transport to the array
  always_ff @(posedge clk) begin
    for (int m = 0; m < LANES; m++) begin
      pursuit_op[m] <= operation[m];
    end
  end

  // ==========================================================================
  // Lane results
  // ==========================================================================
  // The sums of a group are held in member order and move down one place
  // each time member 0 is done with them. rho.re comes from the imaginary
  // part of a lane, rho.im from its real part, and an energy takes the place
  // of rho.re.
  logic signed [37:0] held_re [LANES];
  logic signed [37:0] held_im [LANES];
  logic               advance;
  late_t              late;
  cplx_t              product [LANES][2];

  assign advance = late.advance | energy_push;

  for (genvar m = 0; m < LANES; m++) begin : g_held
    logic signed [37:0] next_re;
    logic signed [37:0] next_im;

    if (m < LANES - 1) begin : g_inner
      assign next_re = held_re[m+1];
      assign next_im = held_im[m+1];
    end else begin : g_last
      assign next_re = held_re[m];
      assign next_im = held_im[m];
    end

    always_ff @(posedge clk) begin
      if (capture) begin
        held_re[m] <= lane_res[m].wide_im[37:0];
        held_im[m] <= lane_res[m].wide_re[37:0];
      end else if (advance) begin
        held_re[m] <= next_re;
        held_im[m] <= next_im;
      end
    end

    // Products of the update, from the array and one cycle older
    always_ff @(posedge clk) begin
      product[m][0] <= lane_res[m].sum;
      product[m][1] <= product[m][0];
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

  // The gain sequence takes the members of a group in turn, 14 cycles
  // each. Its events are registered, one cycle after the count.
  logic             gain_active;
  logic [3:0]       gain_cycle;
  logic [LANES-1:0] gain_member;
  logic [LANES-1:0] gain_members;
  logic             gain_set;
  logic [LANES-1:0] gain_next;
  late_t            late_next;

  assign gain_next = gain_member << 1;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      gain_active  <= 1'b0;
      gain_cycle   <= '0;
      gain_member  <= '0;
      gain_members <= '0;
      gain_set     <= 1'b0;
    end else if (gain_start) begin
      gain_active  <= 1'b1;
      gain_cycle   <= '0;
      gain_member  <= LANES'(1);
      gain_members <= gain_group;
      gain_set     <= gain_group_parity;
    end else if (gain_active) begin
      if (gain_cycle == MEMBER_LAST) begin
        gain_cycle  <= '0;
        gain_member <= gain_next;
        gain_active <= |(gain_next & gain_members);
      end else begin
        gain_cycle <= gain_cycle + 4'd1;
      end
    end
  end

  always_comb begin
    late_next        = '0;
    late_next.set    = gain_set;
    late_next.member = gain_member;
    if (gain_active) begin
      if (gain_cycle < 4'd4) begin
        late_next.multiply      = 1'b1;
        late_next.multiply_step = {2'b00, gain_cycle[1:0]};
      end
      if (gain_cycle >= DOT_CYCLE) begin
        late_next.multiply      = 1'b1;
        late_next.multiply_step = {1'b1, 3'(gain_cycle - DOT_CYCLE)};
      end
      late_next.gain_re_write = (gain_cycle == GAIN_RE_CYCLE);
      late_next.gain_write    = (gain_cycle == GAIN_CYCLE);
      late_next.advance       = (gain_cycle == MEMBER_LAST);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      late <= '0;
    end else begin
      late <= late_next;
    end
  end

  logic                  multiply;
  logic [3:0]            multiply_step;
  logic [DROP_DELAY-1:0] drop_delay;
  logic                  drop_write;
  logic                  drop_push;
  logic [37:0]           drop;

  assign multiply      = late.multiply;
  assign multiply_step = late.multiply_step;

  // Copy of multiply_step[1] for the scale input
  // The select fans out to 38 scale bits and 20 factor bits on its way into
  // wide_q, which one register and its buffers could not drive in time.
  // Both this copy and late are kept, since synthesis merges a pair of
  // equal registers unless each one is kept.
  logic scale_select;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      scale_select <= 1'b0;
    end else begin
      scale_select <= late_next.multiply_step[1];
    end
  end
  assign drop_write    = drop_delay[DROP_DELAY-2];
  assign drop_push     = drop_delay[DROP_DELAY-1];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      drop_delay <= '0;
    end else begin
      drop_delay <= {drop_delay[DROP_DELAY-2:0], late.advance};
    end
  end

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
  logic signed [15:0] gain_rounded;
  logic signed [15:0] gain_re_hold;
  logic signed [15:0] gain_im_hold;

  // rho' = (rho 2^16) >> (n - 1), clamped to 20 bits. The clamp is judged
  // here at every step from the head member, beside the shift, because
  // clamp_mask holds from MARK to the end of the update pass.
  assign scale_in       = scale_select ? held_im[0] : held_re[0];
  assign scaled         = 20'($signed({scale_in, 16'b0}) >>> shift_amount);
  assign scale_overflow = |((scale_in[36:0] ^ {37{scale_in[37]}}) & clamp_mask);
  assign rho_scaled     = scale_overflow ? {scale_in[37], {19{~scale_in[37]}}} : scaled;

  // Factors of a step
  assign rho_part  = multiply_step[2] ? held_im[0] : held_re[0];
  assign gain_part = multiply_step[2] ? gain_im_hold : gain_re_hold;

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
    if (late.gain_re_write) begin
      gain_re_hold <= gain_rounded;
    end
    if (late.gain_write) begin
      gain_im_hold <= gain_rounded;
      for (int m = 0; m < LANES; m++) begin
        if (late.member[m]) begin
          gain[late.set][m] <= {gain_rounded, gain_re_hold};
        end
      end
    end
  end

  // Energy drop max(d, 0) with d = floor(sum / 2^14), held at 2^37
  always_ff @(posedge clk) begin
    if (drop_write) begin
      if (top_piece[16]) begin
        drop <= '0;
      end else if (|top_piece[15:13]) begin
        drop <= {1'b1, 37'b0};
      end else begin
        drop <= {1'b0, top_piece[12:0], middle_q, low_qq};
      end
    end
  end

  // Energy drops, or the energies of an energy group, into the insert queue
  assign queue_push = drop_push | energy_push;
  assign queue_data = drop_push ? drop : {1'b0, held_re[0][36:0]};

  // ==========================================================================
  // Residual update
  // ==========================================================================
  // A word's read data is in its stream register in the cycle in which its
  // write is staged, with its lower product one cycle older than its upper
  for (genvar m = 0; m < LANES; m++) begin : g_residual
    cplx_t low_product;
    cplx_t high_product;

    assign low_product  = product[m][1];
    assign high_product = product[m][0];

    assign residual_new[m][15:0]  = subtract_saturate(stream[m][15:0], low_product.re);
    assign residual_new[m][31:16] = subtract_saturate(stream[m][31:16], low_product.im);
    assign residual_new[m][47:32] = subtract_saturate(stream[m][47:32], high_product.re);
    assign residual_new[m][63:48] = subtract_saturate(stream[m][63:48], high_product.im);
  end

endmodule
