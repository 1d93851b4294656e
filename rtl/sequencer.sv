// ============================================================================
// sequencer.sv   Report phases and operand streams of the array
// ============================================================================

module sequencer
  import catboat_pmi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,

  // Ingest
  input  logic        rep_valid,
  input  logic        rep_set,
  output logic        rep_take,
  output logic        eb_release,
  input  cfg_t        cfg        [2],
  output logic        act_set,

  // Estimate buffer reads
  output logic        eb_rd_en,
  output logic [1:0]  eb_rd_point,
  output logic        eb_rd_pol,
  output logic [7:0]  eb_rd_addr,
  output logic        eb_rd_odd,
  input  cplx_t       eb_operand,

  // Lanes
  output lane_op_t    seq_op     [LANES],
  input  lane_res_t   lane_res   [LANES],

  // Coefficient banks
  output mem_cmd_t    seq_cmd    [CB_COUNT],
  input  logic [63:0] cb_rdata   [CB_COUNT],

  // Rotation search
  output logic        rs_start,
  output logic        rs_active,
  input  logic        rs_pending,
  input  logic [3:0]  group      [POINTS],

  // Later phases
  output logic        pursuit_start,
  input  logic        pursuit_done,
  output logic        combine_start,
  input  logic        combine_done,
  output logic        quant_start,
  input  logic        quant_done
);

  // --------------------------------------------------------------------------
  // Group counts
  // --------------------------------------------------------------------------
  // Lane i of a group takes item base + i, base being k LANES
  localparam int GROUPS_8  = (8 + LANES - 1) / LANES;
  localparam int GROUPS_16 = (16 + LANES - 1) / LANES;

  // --------------------------------------------------------------------------
  // Walkers
  // --------------------------------------------------------------------------
  // Horizontal: outer vector v = {a, s8, q}, inner group k,       8 steps
  // Vertical:   outer group g, inner l,                          16 steps
  // Projection: outer {q, a, sp}, inner {beam group, odd},       8 steps
  // DFT:        outer {q, b, a}, inner group k,                  16 steps
  typedef enum logic [1:0] {
    HORIZONTAL,
    VERTICAL,
    PROJECTION_WALK,
    DFT_WALK
  } mode_t;

  typedef struct packed {
    logic       run;
    mode_t      mode;
    logic [1:0] point;
    logic [5:0] outer;
    logic [3:0] inner;
    logic [3:0] step;
    logic [4:0] base;
    logic [2:0] wrap;
    logic [2:0] row;
  } walk_t;

  // The front walker issues the buffer reads and leads the op walker by the
  // read latency. The op walker forms the ops, which reach the lanes two
  // cycles later.
  localparam int LEAD = 5;

  function automatic logic [1:0] lowest_point(input logic [3:0] mask);
    for (int point = 0; point < POINTS; point++) begin
      if (mask[point]) begin
        return 2'(point);
      end
    end
    return 2'd0;
  endfunction

  function automatic logic [3:0] points_above(input logic [1:0] point, input logic [3:0] mask);
    return mask & ~((4'd2 << point) - 4'd1);
  endfunction

  function automatic walk_t walk_start(input mode_t mode, input logic [3:0] mask);
    walk_t walk;
    walk       = '0;
    walk.run   = 1'b1;
    walk.mode  = mode;
    walk.point = lowest_point(mask);
    return walk;
  endfunction

  function automatic walk_t walk_next(input walk_t walk, input logic [3:0] mask);
    walk_t      next;
    logic [3:0] last_step;
    logic [3:0] last_inner;
    logic [5:0] last_outer;
    logic [3:0] above;
    case (walk.mode)
      HORIZONTAL:      begin last_step = 4'd7;  last_inner = 4'(GROUPS_16 - 1);     last_outer = 6'd15;                 end
      VERTICAL:        begin last_step = 4'd15; last_inner = 4'd15;                 last_outer = 6'(GROUPS_16 - 1);     end
      PROJECTION_WALK: begin last_step = 4'd7;  last_inner = 4'(2 * GROUPS_8 - 1);  last_outer = 6'd63;                 end
      default:         begin last_step = 4'd15; last_inner = 4'(GROUPS_8 - 1);      last_outer = 6'd63;                 end
    endcase
    above = points_above(walk.point, mask);
    next  = walk;

    if (walk.run) begin
      if (walk.step != last_step) begin
        next.step = walk.step + 4'd1;
      end else if (walk.inner != last_inner) begin
        // Inner step, which splits over the lanes except in the vertical beams
        next.step  = '0;
        next.inner = walk.inner + 4'd1;
        if (walk.mode == HORIZONTAL || walk.mode == DFT_WALK || (walk.mode == PROJECTION_WALK && walk.inner[0])) begin
          next.base = walk.base + 5'(LANES);
        end
      end else if (walk.outer != last_outer) begin
        // Outer step, which splits over the lanes in the vertical beams
        next.step  = '0;
        next.inner = '0;
        next.outer = walk.outer + 6'd1;
        next.base  = (walk.mode == VERTICAL) ? walk.base + 5'(LANES) : 5'd0;
        if (walk.wrap == 3'(LANES - 1)) begin
          next.wrap = '0;
          next.row  = walk.row + 3'd1;
        end else begin
          next.wrap = walk.wrap + 3'd1;
        end
      end else begin
        // End of a list: the next mode or point, or the end of the walk
        next       = '0;
        next.run   = 1'b1;
        next.mode  = walk.mode;
        next.point = walk.point;
        case (walk.mode)
          HORIZONTAL: begin
            next.mode = VERTICAL;
          end
          VERTICAL: begin
            next.mode  = HORIZONTAL;
            next.point = lowest_point(above);
            next.run   = (above != 4'd0);
          end
          default: begin
            next.point = lowest_point(above);
            next.run   = (above != 4'd0);
          end
        endcase
      end
    end
    return next;
  endfunction

  // --------------------------------------------------------------------------
  // Phase control
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    ROTATION,
    PROJECTION,
    DFT,
    PURSUIT,
    COMBINE,
    QUANTIZE
  } state_t;

  // Cycles from the last op of a phase until its last bank write is out
  localparam logic [4:0] DRAIN = 5'd26;

  state_t          state;
  logic [3:0]      point_mask;
  walk_t           front;
  walk_t           op;
  walk_t           front_next;
  walk_t           op_next;
  mode_t           begin_mode;
  mode_t           walk_mode;
  logic            walk_begin;
  logic [LEAD-1:0] launch;
  logic            draining;
  logic [4:0]      drain;
  logic            drained;
  logic            phase_end;

  assign front_next = walk_next(front, point_mask);
  assign op_next    = walk_next(op, point_mask);
  assign drained    = draining & (drain == 5'd0);
  assign phase_end  = drained & ((state != ROTATION) | ~rs_pending);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      state         <= IDLE;
      act_set       <= 1'b0;
      point_mask    <= 4'd0;
      rep_take      <= 1'b0;
      eb_release    <= 1'b0;
      rs_start      <= 1'b0;
      pursuit_start <= 1'b0;
      combine_start <= 1'b0;
      quant_start   <= 1'b0;
    end else begin
      rep_take      <= 1'b0;
      eb_release    <= 1'b0;
      rs_start      <= 1'b0;
      pursuit_start <= 1'b0;
      combine_start <= 1'b0;
      quant_start   <= 1'b0;

      case (state)
        IDLE: begin
          if (rep_valid) begin
            state      <= ROTATION;
            act_set    <= rep_set;
            point_mask <= cfg[rep_set].point_mask;
            rep_take   <= 1'b1;
            rs_start   <= 1'b1;
          end
        end

        ROTATION: begin
          if (phase_end) begin
            state <= PROJECTION;
          end
        end

        PROJECTION: begin
          if (phase_end) begin
            state      <= DFT;
            eb_release <= 1'b1;
          end
        end

        DFT: begin
          if (phase_end) begin
            state         <= PURSUIT;
            pursuit_start <= 1'b1;
          end
        end

        PURSUIT: begin
          if (pursuit_done) begin
            state         <= COMBINE;
            combine_start <= 1'b1;
          end
        end

        COMBINE: begin
          if (combine_done) begin
            state       <= QUANTIZE;
            quant_start <= 1'b1;
          end
        end

        default: begin
          if (quant_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign rs_active = (state == ROTATION);

  // Walks start in the first cycle of each array phase
  always_comb begin
    walk_begin = 1'b0;
    begin_mode = HORIZONTAL;
    if (state == IDLE && rep_valid) begin
      walk_begin = 1'b1;
    end else if (state == ROTATION && phase_end) begin
      walk_begin = 1'b1;
      begin_mode = PROJECTION_WALK;
    end else if (state == PROJECTION && phase_end) begin
      walk_begin = 1'b1;
      begin_mode = DFT_WALK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      front.run <= 1'b0;
      op.run    <= 1'b0;
      launch    <= '0;
      draining  <= 1'b0;
      drain     <= 5'd0;
    end else begin
      if (walk_begin) begin
        front <= walk_start(begin_mode, state == IDLE ? cfg[rep_set].point_mask : point_mask);
      end else begin
        front <= front_next;
      end

      launch <= {launch[LEAD-2:0], walk_begin};
      if (launch[LEAD-1]) begin
        op <= walk_start(walk_mode, point_mask);
      end else begin
        op <= op_next;
      end

      if (op.run && !op_next.run) begin
        draining <= 1'b1;
        drain    <= DRAIN;
      end else if (phase_end) begin
        draining <= 1'b0;
      end else if (drain != 5'd0) begin
        drain <= drain - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_begin) begin
      walk_mode <= begin_mode;
    end
  end

  // --------------------------------------------------------------------------
  // Estimate reads
  // --------------------------------------------------------------------------
  // The word of step s is read in steps s and s + 1, the port by parity
  logic       front_horizontal;
  logic       front_projection;
  logic [3:0] read_subband;
  logic [1:0] read_antenna;
  logic       read_pol;

  assign front_horizontal = front.run & (front.mode == HORIZONTAL);
  assign front_projection = front.run & (front.mode == PROJECTION_WALK);
  assign read_subband     = front_horizontal ? {front.outer[1], 3'b000} : {front.outer[2:0], front.inner[0]};
  assign read_antenna     = front_horizontal ? front.outer[3:2] : front.outer[4:3];
  assign read_pol         = front_horizontal ? front.outer[0] : front.outer[5];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      eb_rd_en <= 1'b0;
    end else begin
      eb_rd_en <= front_horizontal | front_projection;
    end
  end

  always_ff @(posedge clk) begin
    eb_rd_point <= front.point;
    eb_rd_pol   <= read_pol;
    eb_rd_addr  <= {read_subband, read_antenna, front.step[2:1]};
    eb_rd_odd   <= front.step[0];
  end

  // --------------------------------------------------------------------------
  // Bank reads
  // --------------------------------------------------------------------------
  // Bank data takes two cycles less than estimates, so the bank reads of the
  // front walker wait two cycles before they go out
  logic [CB_COUNT-1:0] read_bank [2];
  logic [7:0]          read_addr [2];
  logic [CB_COUNT-1:0] front_read_bank;
  logic [7:0]          front_read_addr;

  always_comb begin
    front_read_bank = '0;
    front_read_addr = 8'd0;
    if (front.run && front.mode == VERTICAL && front.step == 4'd0) begin
      // Scratch word {t[l][1], t[l][0]} of every lane's vector
      front_read_bank = CB_COUNT'((1 << LANES) - 1);
      front_read_addr = {1'b0, front.outer[2:0], front.inner};
    end else if (front.run && front.mode == DFT_WALK && !front.step[0]) begin
      // Projected word of subbands s and s + 1
      front_read_bank = CB_COUNT'(1) << {front.point, front.outer[5]};
      front_read_addr = {front.step[3], front.outer[4:0], front.step[2:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_bank[0] <= '0;
      read_bank[1] <= '0;
    end else begin
      read_bank[0] <= front_read_bank;
      read_bank[1] <= read_bank[0];
    end
  end

  always_ff @(posedge clk) begin
    read_addr[0] <= front_read_addr;
    read_addr[1] <= read_addr[0];
  end

  // --------------------------------------------------------------------------
  // Result tags
  // --------------------------------------------------------------------------
  // Beam outputs carry the rotation search tag, with the beam bit set.
  // Results for the banks carry a kind, the bank and the word of lane 0:
  // {0, v div LANES, l} (T1), {sp div 4, b, a, sp mod 4} (odd) or
  // {tap base, b, a} (tap).
  localparam logic [2:0] KIND_T0   = 3'd1;
  localparam logic [2:0] KIND_T1   = 3'd2;
  localparam logic [2:0] KIND_EVEN = 3'd3;
  localparam logic [2:0] KIND_ODD  = 3'd4;
  localparam logic [2:0] KIND_TAP  = 3'd5;

  typedef struct packed {
    logic       beam;
    logic [2:0] kind;
    logic [2:0] bank;
    logic       last;
    logic [7:0] word;
  } result_tag_t;

  // --------------------------------------------------------------------------
  // Op decode
  // --------------------------------------------------------------------------
  // The op of the op walker is decoded and registered, twiddle indices
  // included, and the op register takes the operand a cycle later
  logic [3:0]       group_copy [POINTS];
  logic [3:0]       chosen;
  logic             op_horizontal;
  logic             op_vertical;
  logic             op_projection;
  logic             op_dft;
  logic [LANES-1:0] op_valid;
  logic             op_first;
  logic             op_last;
  logic [4:0]       op_shift;
  logic [TAG_W-1:0] op_tag;
  logic [3:0]       op_index [LANES];
  logic [3:0]       op_shared_index;
  result_tag_t      result_tag;

  // The groups are stable from the end of the rotation search, so a copy
  // registered here keeps the wire from the rotation search out of the decode
  always_ff @(posedge clk) begin
    group_copy <= group;
  end

  // The chosen group is selected by the front walker's point and carried
  // LEAD cycles to the op that uses it. The select by the op's own point put
  // the copy and its select beside the rotation search, 250 um from the
  // decode, and the op walker's point crossed the strip twice in one cycle
  // (run out1, placed slack -105.1 ps into issue_index). Each stage here
  // has a whole cycle for the wire.
  logic [3:0] chosen_lead [LEAD];

  always_ff @(posedge clk) begin
    chosen_lead[0] <= group_copy[front.point];
    for (int stage = 1; stage < LEAD; stage++) begin
      chosen_lead[stage] <= chosen_lead[stage - 1];
    end
  end

  assign chosen        = chosen_lead[LEAD - 1];
  assign op_horizontal = op.run & (op.mode == HORIZONTAL);
  assign op_vertical   = op.run & (op.mode == VERTICAL);
  assign op_projection = op.run & (op.mode == PROJECTION_WALK);
  assign op_dft        = op.run & (op.mode == DFT_WALK);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
    logic [4:0] item;
    logic [3:0] beam_l;
    logic [2:0] beam_m;

    assign item   = op.base + 5'(lane);
    assign beam_l = {item[1:0], chosen[1:0]};
    assign beam_m = {item[2], chosen[3:2]};

    always_comb begin
      op_valid[lane] = 1'b0;
      op_index[lane] = 4'd0;
      if (op_horizontal) begin
        op_valid[lane] = (item < 5'd16);
        op_index[lane] = 4'(op.step[1:0]) * item[3:0];
      end else if (op_vertical) begin
        op_valid[lane] = (item < 5'd16);
      end else if (op_projection) begin
        op_valid[lane] = (item < 5'd8);
        op_index[lane] = 4'(op.step[1:0]) * beam_l + (op.step[2] ? {beam_m, 1'b0} : 4'd0);
      end else if (op_dft) begin
        op_valid[lane] = (item < 5'd8);
        op_index[lane] = op.step * {1'b0, item[2:0]};
      end
    end
  end

  always_comb begin
    op_first        = 1'b0;
    op_last         = 1'b0;
    op_shift        = 5'd0;
    op_shared_index = 4'd0;
    op_tag          = '0;
    result_tag      = '0;

    if (op_horizontal) begin
      // t[l][0] in steps 0 to 3, t[l][1] in steps 4 to 7
      op_first              = (op.step[1:0] == 2'd0);
      op_last               = (op.step[1:0] == 2'd3);
      op_shift              = 5'd16;
      result_tag.kind       = op.step[2] ? KIND_T1 : KIND_T0;
      result_tag.bank       = op.wrap;
      result_tag.word       = {1'b0, op.row, op.base[3:0]};
      op_tag                = result_tag;
    end else if (op_vertical) begin
      // y[l][m] from t[l][0] in even steps and t[l][1] in odd steps, tagged
      // with clear, final, point, group and beam in the group
      op_first        = ~op.step[0];
      op_last         = op.step[0];
      op_shift        = 5'd15;
      op_shared_index = op.step[0] ? {op.step[3:1], 1'b0} : 4'd0;
      op_tag          = {1'b1,
                         op.outer == 6'd0,
                         op.outer == 6'(GROUPS_16 - 1),
                         4'd0,
                         op.point,
                         op.step[2:1], op.inner[1:0],
                         op.step[3], op.inner[3:2]};
    end else if (op_projection) begin
      op_first           = (op.step[2:0] == 3'd0);
      op_last            = (op.step[2:0] == 3'd7);
      op_shift           = 5'd17;
      result_tag.kind    = op.inner[0] ? KIND_ODD : KIND_EVEN;
      result_tag.bank    = {op.point, op.outer[5]};
      result_tag.word    = {op.outer[2], op.base[2:0], op.outer[4:3], op.outer[1:0]};
      op_tag             = result_tag;
    end else if (op_dft) begin
      op_first           = (op.step == 4'd0);
      op_last            = (op.step == 4'd15);
      op_shift           = 5'd16;
      result_tag.kind    = KIND_TAP;
      result_tag.bank    = {op.point, op.outer[5]};
      result_tag.last    = (op.inner == 4'(GROUPS_8 - 1));
      result_tag.word    = {op.base[2:0], op.outer[4:0]};
      op_tag             = result_tag;
    end
  end

  logic [LANES-1:0]    issue_valid;
  logic                issue_first;
  logic                issue_last;
  logic [4:0]          issue_shift;
  logic [TAG_W-1:0]    issue_tag;
  logic [3:0]          issue_index [LANES];
  logic [3:0]          issue_shared_index;
  logic                issue_vertical;
  logic                issue_dft;
  logic                issue_high;
  logic [CB_COUNT-1:0] issue_dft_bank;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_first        <= op_first;
    issue_last         <= op_last;
    issue_shift        <= op_shift;
    issue_tag          <= op_tag;
    issue_index        <= op_index;
    issue_shared_index <= op_shared_index;
    issue_vertical     <= op_vertical;
    issue_dft          <= op_dft;
    issue_high         <= op.step[0];
    issue_dft_bank     <= CB_COUNT'(1) << {op.point, op.outer[5]};
  end

  // --------------------------------------------------------------------------
  // Twiddles and operands
  // --------------------------------------------------------------------------
  // The index is a choice of two registers, not a register, so that
  // synthesis does not fold the index register into a synchronous table and
  // move the table lookup back behind the index arithmetic.
  logic [63:0] dft_word;
  cplx_t       dft_operand;

  always_comb begin
    dft_word = '0;
    for (int bank = 0; bank < CB_COUNT; bank++) begin
      dft_word = dft_word | (issue_dft_bank[bank] ? cb_rdata[bank] : 64'd0);
    end
  end

  assign dft_operand = issue_high ? dft_word[63:32] : dft_word[31:0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_op
    logic [3:0] lane_index;
    cplx_t      lane_twiddle;
    cplx_t      operand;

    assign lane_index = issue_vertical ? issue_shared_index : issue_index[lane];

    twiddle_rom u_twiddle_rom (
      .index   (lane_index),
      .twiddle (lane_twiddle)
    );

    // Vertical beams take the scratch word of the lane's own bank
    always_comb begin
      if (issue_vertical) begin
        operand = issue_high ? cb_rdata[lane][63:32] : cb_rdata[lane][31:0];
      end else if (issue_dft) begin
        operand = dft_operand;
      end else begin
        operand = eb_operand;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        seq_op[lane] <= '0;
      end else if (issue_valid[lane]) begin
        seq_op[lane].valid <= 1'b1;
        seq_op[lane].first <= issue_first;
        seq_op[lane].last  <= issue_last;
        seq_op[lane].shift <= issue_shift;
        seq_op[lane].tag   <= issue_tag;
        seq_op[lane].a     <= operand;
        seq_op[lane].b     <= lane_twiddle;
      end else begin
        seq_op[lane] <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  // Lane 0 takes part in every group, so its tag stands for the group
  result_tag_t result;
  logic        result_event;
  logic        hold_load;
  logic        chain_load;
  logic        tap_load;

  assign result       = lane_res[0].tag;
  assign result_event = lane_res[0].valid & ~result.beam
                      & ((state == ROTATION) | (state == PROJECTION) | (state == DFT));
  assign hold_load    = result_event & ((result.kind == KIND_T0) | (result.kind == KIND_EVEN));
  assign chain_load   = result_event & ((result.kind == KIND_T1) | (result.kind == KIND_ODD));
  assign tap_load     = result_event & (result.kind == KIND_TAP);

  // Held results. Entry e holds tap e of the DFT groups before the last and
  // always loads from lane e mod LANES. Entries below LANES also hold the
  // first result of each lane in the horizontal beams and the projection,
  // which never run with the DFT.
  localparam int HELD = (GROUPS_8 - 1) * LANES;

  logic [31:0] held [HELD];

  for (genvar entry = 0; entry < HELD; entry++) begin : g_held
    localparam logic [2:0] TAP_BASE = 3'((entry / LANES) * LANES);

    logic load;

    if (entry < LANES) begin : g_first
      assign load = hold_load | (tap_load & (result.word[7:5] == TAP_BASE));
    end else begin : g_tap
      assign load = tap_load & (result.word[7:5] == TAP_BASE);
    end

    always_ff @(posedge clk) begin
      if (load) begin
        held[entry] <= lane_res[entry % LANES].sum;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Words of the horizontal beams and the projection
  // --------------------------------------------------------------------------
  // Lane 0's word {second, first} is formed in the cycle its second result
  // appears and lane i's word i cycles later, from the lane output and the
  // held first result. A lane output keeps the second result for four
  // cycles in the horizontal beams, but for only two after a point's last
  // horizontal group, because the vertical beams follow it without a gap.
  // Lanes formed later take a copy: lanes from 4 on, and lanes 2 and 3
  // where they are valid in that last group (four lanes).
  localparam int LAST_LANES = 16 - (GROUPS_16 - 1) * LANES;

  function automatic bit late_lane(input int lane);
    return (lane >= 4) || (lane >= 2 && lane < LAST_LANES);
  endfunction

  logic [31:0]         late_word [LANES];
  logic [LANES-1:1]    chain_turn;
  logic [LANES-1:1]    chain_valid;
  logic [CB_COUNT-1:0] chain_bank;
  logic [7:0]          chain_addr;
  logic [7:0]          chain_stride;
  logic [7:0]          load_stride;
  logic [LANES-1:0]    chain_pick;
  logic                chain_write;

  // The turn marks the lane whose word is formed after lane 0, whose word
  // is formed in the load cycle itself
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      chain_turn  <= '0;
      chain_valid <= '0;
    end else if (chain_load) begin
      chain_turn <= (LANES - 1)'(1);
      for (int lane = 1; lane < LANES; lane++) begin
        chain_valid[lane] <= lane_res[lane].valid;
      end
    end else begin
      chain_turn <= chain_turn << 1;
    end
  end

  always_comb begin
    chain_pick[0] = chain_load;
    for (int lane = 1; lane < LANES; lane++) begin
      chain_pick[lane] = chain_turn[lane] & chain_valid[lane];
    end
  end

  assign chain_write = |chain_pick;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_late
    if (!late_lane(lane)) begin : g_direct
      assign late_word[lane] = 32'd0;

      // A lane without a copy still holds the result that it had at the load
      if (lane > 0) begin : g_held
        always_ff @(posedge clk) begin
          if (rst_core_n && chain_pick[lane]) begin
            assert (!reset_seen || lane_res[lane].sum == $past(lane_res[lane].sum, lane));
          end
        end
      end
    end else begin : g_copy
      logic [31:0] copy;

      always_ff @(posedge clk) begin
        if (chain_load) begin
          copy <= lane_res[lane].sum;
        end
      end

      assign late_word[lane] = chain_pick[lane] ? copy : 32'd0;
    end
  end

  // Horizontal words go to 16 (v div LANES) + l, projected words to
  // 128 (sp div 4) + 16 b + 4 a + sp mod 4
  assign load_stride = (result.kind == KIND_T1) ? 8'd1 : 8'd16;

  always_ff @(posedge clk) begin
    if (chain_load) begin
      chain_bank   <= CB_COUNT'(1) << result.bank;
      chain_addr   <= result.word + load_stride;
      chain_stride <= load_stride;
    end else begin
      chain_addr <= chain_addr + chain_stride;
    end
  end

  // --------------------------------------------------------------------------
  // Taps of the DFT
  // --------------------------------------------------------------------------
  // Tap t comes from lane t mod LANES at the end of group t div LANES. The
  // last group's taps stay at the lane outputs until the next vector's
  // first taps appear, 16 cycles later. The writes therefore begin with the
  // word at FIRST_WORD, the first that holds a tap of the last group, so that
  // the last two writes take only held taps.
  localparam logic [1:0] FIRST_WORD = 2'(HELD / 2);

  logic                tap_run;
  logic [3:0]          tap_count;
  logic [CB_COUNT-1:0] tap_bank;
  logic [4:0]          tap_vector;

  // Eight writes on every other cycle from the second cycle after the last
  // group's taps, each word to the lower and then the upper half
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tap_run <= 1'b0;
    end else if (tap_load && result.last) begin
      tap_run <= 1'b1;
    end else if (tap_count == 4'd15) begin
      tap_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_load && result.last) begin
      tap_count  <= 4'd0;
      tap_bank   <= CB_COUNT'(1) << result.bank;
      tap_vector <= result.word[4:0];
    end else begin
      tap_count <= tap_count + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Bank commands
  // --------------------------------------------------------------------------
  // All banks share one address and one write data register. Reads, chain
  // writes and tap writes never fall in one cycle. Address and data are zero
  // outside the array phases, because the banks OR the commands of their
  // owners.
  logic [CB_COUNT-1:0] cmd_read;
  logic [CB_COUNT-1:0] cmd_write;
  logic [7:0]          cmd_addr;
  logic [63:0]         cmd_wdata;
  logic [CB_COUNT-1:0] next_write;
  logic [7:0]          next_addr;
  logic [63:0]         next_wdata;
  logic                tap_write;
  logic [1:0]          tap_word;
  logic [7:0]          tap_pick;

  assign tap_write = tap_run & tap_count[0];
  assign tap_word  = FIRST_WORD + tap_count[3:2];

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      tap_pick[tap] = tap_write & (tap_word == 2'(tap / 2));
    end
  end

  always_comb begin
    next_write = '0;
    next_addr  = read_addr[1];
    if (chain_load) begin
      next_write = CB_COUNT'(1) << result.bank;
      next_addr  = result.word;
    end else if (chain_write) begin
      next_write = chain_bank;
      next_addr  = chain_addr;
    end else if (tap_write) begin
      next_write = tap_bank;
      next_addr  = {tap_count[1], tap_vector, tap_word};
    end
  end

  // Write data as one select per source and half, so that a held entry or
  // a lane output that feeds both a chain word and a tap word is gated once
  logic [HELD-1:0]  held_low;
  logic [HELD-1:0]  held_high;
  logic [LANES-1:0] lane_low;
  logic [LANES-1:0] lane_high;

  always_comb begin
    held_low  = '0;
    held_high = '0;
    lane_low  = '0;
    lane_high = '0;

    for (int lane = 0; lane < LANES; lane++) begin
      held_low[lane]  = chain_pick[lane];
      lane_high[lane] = !late_lane(lane) & chain_pick[lane];
    end

    for (int tap = 0; tap < 8; tap++) begin
      if (tap < HELD && tap % 2 == 0) begin
        held_low[tap] = held_low[tap] | tap_pick[tap];
      end else if (tap < HELD) begin
        held_high[tap] = tap_pick[tap];
      end else if (tap % 2 == 0) begin
        lane_low[tap % LANES] = lane_low[tap % LANES] | tap_pick[tap];
      end else begin
        lane_high[tap % LANES] = lane_high[tap % LANES] | tap_pick[tap];
      end
    end
  end

  always_comb begin
    next_wdata = 64'd0;
    for (int entry = 0; entry < HELD; entry++) begin
      next_wdata[31:0]  = next_wdata[31:0] | (held_low[entry] ? held[entry] : 32'd0);
      next_wdata[63:32] = next_wdata[63:32] | (held_high[entry] ? held[entry] : 32'd0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      next_wdata[31:0]  = next_wdata[31:0] | (lane_low[lane] ? lane_res[lane].sum : 32'd0);
      next_wdata[63:32] = next_wdata[63:32] | (lane_high[lane] ? lane_res[lane].sum : 32'd0) | late_word[lane];
    end
  end

  // The carried group is the op's own
  always_ff @(posedge clk) begin
    if (rst_core_n && op_projection) begin
      assert (!reset_seen || chosen == group_copy[op.point]);
    end
  end

  // One access a bank a cycle
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!reset_seen || !((|read_bank[1]) && (|next_write)));
      assert (!reset_seen || !(chain_write && tap_write));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cmd_read  <= '0;
      cmd_write <= '0;
      cmd_addr  <= 8'd0;
      cmd_wdata <= 64'd0;
    end else begin
      cmd_read  <= read_bank[1];
      cmd_write <= next_write;
      cmd_addr  <= next_addr;
      cmd_wdata <= next_wdata;
    end
  end

  for (genvar bank = 0; bank < CB_COUNT; bank++) begin : g_command
    assign seq_cmd[bank].read  = cmd_read[bank];
    assign seq_cmd[bank].write = cmd_write[bank];
    assign seq_cmd[bank].addr  = cmd_addr;
    assign seq_cmd[bank].wdata = cmd_wdata;
  end

endmodule
