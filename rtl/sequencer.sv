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
  output logic [7:0]  eb_rd_addr,
  output logic        eb_rd_odd,
  input  cplx_t       eb_operand [LANES],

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
  // Phases and walkers
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    ROTATION,
    ROTATION_DRAIN,
    PROJECTION,
    DFT,
    PURSUIT,
    COMBINE,
    QUANTIZE
  } state_t;

  // A walker steps through the rounds of a phase. The front walker issues
  // the buffer reads and runs ahead of the back walker, which forms the lane
  // ops, by the read latency. Both end with a tail round that issues no new
  // work and lets the last results be written. The decode walker runs one
  // cycle ahead of the back walker, which copies it, so that the lane ops
  // are decoded a cycle early and registered.
  //
  // Rotation:   count {antenna, l},                 24 steps a round
  // Projection: count {antenna, subband pair, beam}, 8 steps a pass
  // DFT:        count {polarization, block, pass},   16 steps a pass
  typedef struct packed {
    logic       run;
    logic       tail;
    logic [1:0] point;
    logic [7:0] count;
    logic [4:0] step;
  } walk_t;

  // Lead of the front walker over the back walker: estimate reads take 5
  // cycles to the operand, bank reads 3, and one more cycle fills the op
  // register
  localparam logic [2:0] EB_LEAD = 3'd6;
  localparam logic [2:0] CB_LEAD = 3'd4;

  // Cycles from the last rotation op to its result at the rotation search
  localparam logic [3:0] MAC_DRAIN = 4'(MAC_LATENCY + 3);

  state_t     state;
  walk_t      front;
  walk_t      decode;
  walk_t      back;
  logic [2:0] back_delay;
  logic [3:0] drain;
  logic [3:0] point_mask;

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

  function automatic walk_t walk_start(input logic [3:0] mask);
    walk_t walk;
    walk.run   = 1'b1;
    walk.tail  = 1'b0;
    walk.point = lowest_point(mask);
    walk.count = '0;
    walk.step  = '0;
    return walk;
  endfunction

  function automatic walk_t walk_next(input walk_t walk, input state_t phase, input logic [3:0] mask);
    walk_t      next;
    logic [4:0] last_step;
    logic [7:0] last_count;
    logic [3:0] above;
    case (phase)
      ROTATION:   begin last_step = 5'd23; last_count = 8'd63;  end
      PROJECTION: begin last_step = 5'd7;  last_count = 8'd255; end
      default:    begin last_step = 5'd15; last_count = 8'd127; end
    endcase
    above = points_above(walk.point, mask);
    next  = walk;
    if (walk.run) begin
      if (walk.step != last_step) begin
        next.step = walk.step + 5'd1;
      end else begin
        next.step = '0;
        if (walk.tail) begin
          next.run = 1'b0;
        end else if (walk.count != last_count) begin
          next.count = walk.count + 8'd1;
        end else if (above != 4'd0) begin
          next.count = '0;
          next.point = lowest_point(above);
        end else begin
          next.tail = 1'b1;
        end
      end
    end
    return next;
  endfunction

  walk_t front_next;
  walk_t decode_next;
  logic  back_finish;

  assign front_next  = walk_next(front, state, point_mask);
  assign decode_next = walk_next(decode, state, point_mask);
  assign back_finish = back.run & ~decode.run;

  // --------------------------------------------------------------------------
  // Phase control
  // --------------------------------------------------------------------------
  logic walk_begin;
  logic walk_lead_eb;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      state         <= IDLE;
      act_set       <= 1'b0;
      point_mask    <= 4'd0;
      drain         <= 4'd0;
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
          if (back_finish) begin
            state <= ROTATION_DRAIN;
            drain <= MAC_DRAIN;
          end
        end

        ROTATION_DRAIN: begin
          if (drain != 4'd0) begin
            drain <= drain - 4'd1;
          end else if (!rs_pending) begin
            state <= PROJECTION;
          end
        end

        PROJECTION: begin
          if (back_finish) begin
            state      <= DFT;
            eb_release <= 1'b1;
          end
        end

        DFT: begin
          if (back_finish) begin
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

  assign rs_active = (state == ROTATION) | (state == ROTATION_DRAIN);

  // Walkers start in the first cycle of each array phase
  assign walk_begin   = (state == IDLE && rep_valid)
                      | (state == ROTATION_DRAIN && drain == 4'd0 && !rs_pending)
                      | (state == PROJECTION && back_finish);
  assign walk_lead_eb = (state != PROJECTION);

  // An idle front walker holds its start fields, so that a walk start only
  // sets its run bit. The decode walker is idle when a walk begins.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      front.run  <= 1'b0;
      decode.run <= 1'b0;
      back.run   <= 1'b0;
      back_delay <= 3'd0;
    end else begin
      if (front.run) begin
        front <= front_next;
      end else begin
        front     <= walk_start(state == IDLE ? cfg[rep_set].point_mask : point_mask);
        front.run <= walk_begin;
      end

      if (back_delay == 3'd2) begin
        decode <= walk_start(point_mask);
      end else begin
        decode <= decode_next;
      end
      back <= decode;

      if (walk_begin) begin
        back_delay <= walk_lead_eb ? EB_LEAD : CB_LEAD;
      end else if (back_delay != 3'd0) begin
        back_delay <= back_delay - 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fields of the walkers
  // --------------------------------------------------------------------------
  logic       in_rotation;
  logic       in_projection;
  logic       in_dft;
  logic       array_phase;
  logic       back_work;
  logic       decode_work;
  logic       front_work;
  logic [4:0] step;

  assign in_rotation   = (state == ROTATION);
  assign in_projection = (state == PROJECTION);
  assign in_dft        = (state == DFT);
  assign array_phase   = in_rotation | in_projection | in_dft;
  assign back_work     = back.run & ~back.tail;
  assign decode_work   = decode.run & ~decode.tail;
  assign front_work    = front.run & ~front.tail;
  assign step          = back.step;

  // Fields of the round or pass before, whose results are written now, and
  // their values in the next cycle for the op decode. The decode walker is
  // idle when a walk begins, so the decode can ignore that clear.
  logic       previous_update;
  logic       previous_valid;
  logic [1:0] previous_point;
  logic [7:0] previous_count;
  logic       previous_ready;
  logic [1:0] previous_point_next;
  logic [7:0] previous_count_next;

  assign previous_update     = back.run & (decode.step == 5'd0);
  assign previous_ready      = previous_update ? ~back.tail : previous_valid;
  assign previous_point_next = previous_update ? back.point : previous_point;
  assign previous_count_next = previous_update ? back.count : previous_count;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= previous_ready & ~walk_begin;
    end
  end

  always_ff @(posedge clk) begin
    previous_point <= previous_point_next;
    previous_count <= previous_count_next;
  end

  // --------------------------------------------------------------------------
  // Estimate reads
  // --------------------------------------------------------------------------
  // Words alternate between subbands 0 and 8 in the rotation search and
  // between the two subbands of a pair in the projection
  logic       eb_read;
  logic [3:0] read_subband;
  logic [1:0] read_antenna;

  assign eb_read      = front_work & ((in_rotation & front.step < 5'd8) | in_projection);
  assign read_subband = in_rotation ? {front.step[0], 3'b000} : {front.count[5:3], front.step[0]};
  assign read_antenna = in_rotation ? front.count[5:4] : front.count[7:6];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      eb_rd_en <= 1'b0;
    end else begin
      eb_rd_en <= eb_read;
    end
  end

  always_ff @(posedge clk) begin
    eb_rd_point <= front.point;
    eb_rd_addr  <= {read_subband, read_antenna, front.step[2:1]};
    eb_rd_odd   <= front.step[0];
  end

  // --------------------------------------------------------------------------
  // Lane control
  // --------------------------------------------------------------------------
  // The op of the back walker is decoded from the decode walker one cycle
  // early and registered, twiddle indices and operand selects included.
  // Lanes 0 and 2 take the op of this step. In the rotation search and the
  // projection lanes 1 and 3 repeat it one cycle later on the other subband
  // of the pair; in the DFT all lanes run together on their own taps.
  logic [3:0]       group_copy [POINTS];
  logic [3:0]       beam_l;
  logic [2:0]       beam;
  logic             pass;
  logic [3:0]       chosen;
  logic [3:0]       y_index;
  logic [2:0]       beam_m;
  logic             second_product;
  logic [3:0]       beam_l_previous;
  logic [1:0]       antenna_previous;
  logic [3:0]       projection_l;
  logic [2:0]       projection_m;
  logic [3:0]       dft_subband;

  assign beam_l           = decode.count[3:0];
  assign beam             = decode.count[2:0];
  assign pass             = decode.count[0];
  assign chosen           = group_copy[decode.point];
  assign y_index          = decode.step[3:0] - 4'd8;
  assign beam_m           = y_index[3:1];
  assign second_product   = y_index[0];
  assign beam_l_previous  = previous_count_next[3:0];
  assign antenna_previous = previous_count_next[5:4];
  assign projection_l     = {beam[1:0], chosen[1:0]};
  assign projection_m     = {beam[2], chosen[3:2]};

  // The groups are stable from the end of the rotation search, so a copy
  // registered here keeps the wire from the rotation search out of the decode
  always_ff @(posedge clk) begin
    group_copy <= group;
  end

  // In the DFT lane i computes tap 4 pass + i, and the subband of step s is
  // {s[1], s[3:2], s[0]} in the read order of the bank words
  assign dft_subband = {decode.step[1], decode.step[3:2], decode.step[0]};

  logic             op_valid;
  logic             op_first;
  logic             op_last;
  logic [4:0]       op_shift;
  logic [TAG_W-1:0] op_tag;
  logic [3:0]       op_index;
  logic             from_scratch;
  logic [3:0]       dft_index [LANES];

  always_comb begin
    op_valid     = 1'b0;
    op_first     = 1'b0;
    op_last      = 1'b0;
    op_shift     = 5'd0;
    op_tag       = '0;
    op_index     = 4'd0;
    from_scratch = 1'b0;

    if (in_rotation) begin
      if (decode.step < 5'd8) begin
        // Horizontal beams t[l][n2] from the estimates
        op_valid = decode_work;
        op_first = (decode.step[1:0] == 2'd0);
        op_last  = (decode.step[1:0] == 2'd3);
        op_shift = 5'd16;
        op_index = 4'(decode.step[1:0]) * beam_l;
      end else begin
        // Vertical beams y[l][m] of the round before from t[l][0], t[l][1],
        // tagged with clear, final, point, group and beam in the group
        op_valid     = decode.run & previous_ready;
        op_first     = ~second_product;
        op_last      = second_product;
        op_shift     = 5'd15;
        op_index     = second_product ? {beam_m, 1'b0} : 4'd0;
        from_scratch = 1'b1;
        op_tag       = {1'b1,
                        antenna_previous == 2'd0,
                        antenna_previous == 2'd3,
                        4'd0,
                        previous_point_next,
                        beam_m[1:0], beam_l_previous[1:0],
                        beam_m[2], beam_l_previous[3:2]};
      end
    end else if (in_projection) begin
      op_valid = decode_work;
      op_first = (decode.step[2:0] == 3'd0);
      op_last  = (decode.step[2:0] == 3'd7);
      op_shift = 5'd17;
      op_index = 4'(decode.step[1:0]) * projection_l + (decode.step[2] ? {projection_m, 1'b0} : 4'd0);
    end else if (in_dft) begin
      op_valid = decode_work;
      op_first = (decode.step[3:0] == 4'd0);
      op_last  = (decode.step[3:0] == 4'd15);
      op_shift = 5'd16;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_index
    assign dft_index[lane] = dft_subband * {1'b0, pass, 2'(lane)};
  end

  logic                issue_valid;
  logic                issue_first;
  logic                issue_last;
  logic [4:0]          issue_shift;
  logic [TAG_W-1:0]    issue_tag;
  logic [3:0]          issue_op_index;
  logic [3:0]          issue_dft_index [LANES];
  logic                issue_scratch;
  logic                issue_second;
  logic [CB_COUNT-1:0] issue_dft_bank;
  logic                issue_dft_high;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= op_valid;
    end
  end

  // The DFT operand comes from bank {point, pol} of the back walker
  always_ff @(posedge clk) begin
    issue_first     <= op_first;
    issue_last      <= op_last;
    issue_shift     <= op_shift;
    issue_tag       <= op_tag;
    issue_op_index  <= op_index;
    issue_dft_index <= dft_index;
    issue_scratch   <= from_scratch;
    issue_second    <= second_product;
    issue_dft_bank  <= CB_COUNT'(1) << {decode.point, decode.count[6]};
    issue_dft_high  <= decode.step[0];
  end

  // --------------------------------------------------------------------------
  // Twiddles
  // --------------------------------------------------------------------------
  // The index is a choice of two registers, not a register, so that
  // synthesis does not fold the index register into a synchronous table and
  // move the table lookup back behind the index arithmetic.
  logic [3:0] lane_index [LANES];
  cplx_t      lane_twiddle [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_twiddle
    assign lane_index[lane] = in_dft ? issue_dft_index[lane] : issue_op_index;

    twiddle_rom u_twiddle_rom (
      .index   (lane_index[lane]),
      .twiddle (lane_twiddle[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------
  // Scratch words of the rotation search: t[l][0] of lanes 0 to 3 in banks
  // 0 and 1, t[l][1] in banks 2 and 3, lanes 1 and 3 in the high halves
  logic        scratch_late;
  logic        second_late;
  logic [63:0] dft_word;
  cplx_t       dft_operand;

  always_comb begin
    dft_word = '0;
    for (int bank = 0; bank < CB_COUNT; bank++) begin
      dft_word = dft_word | (issue_dft_bank[bank] ? cb_rdata[bank] : 64'd0);
    end
  end

  assign dft_operand = issue_dft_high ? dft_word[63:32] : dft_word[31:0];

  always_ff @(posedge clk) begin
    scratch_late <= issue_scratch;
    second_late  <= issue_second;
  end

  function automatic cplx_t scratch_operand(input logic [63:0] first_word, input logic [63:0] second_word,
                                            input logic second, input logic high);
    logic [63:0] chosen_word;
    chosen_word = second ? second_word : first_word;
    return high ? chosen_word[63:32] : chosen_word[31:0];
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_op
    localparam logic LATE = (lane % 2) == 1;
    localparam int   BANK = lane / 2;

    cplx_t operand;
    logic  lane_scratch;
    logic  lane_second;

    assign lane_scratch = LATE ? scratch_late : issue_scratch;
    assign lane_second  = LATE ? second_late : issue_second;

    always_comb begin
      if (in_dft) begin
        operand = dft_operand;
      end else if (lane_scratch) begin
        operand = scratch_operand(cb_rdata[BANK], cb_rdata[BANK+2], lane_second, LATE);
      end else begin
        operand = eb_operand[lane];
      end
    end

    if (LATE) begin : g_late
      // Lanes 1 and 3 repeat the control of lane 0 one cycle later
      lane_op_t late_op;

      always_comb begin
        if (in_dft) begin
          late_op.valid = issue_valid;
          late_op.first = issue_first;
          late_op.last  = issue_last;
          late_op.shift = issue_shift;
          late_op.tag   = issue_tag;
          late_op.b     = lane_twiddle[lane];
        end else begin
          late_op.valid = seq_op[0].valid;
          late_op.first = seq_op[0].first;
          late_op.last  = seq_op[0].last;
          late_op.shift = seq_op[0].shift;
          late_op.tag   = seq_op[0].tag;
          late_op.b     = seq_op[0].b;
        end
        late_op.a = operand;
      end

      always_ff @(posedge clk) begin
        if (!rst_core_n) begin
          seq_op[lane] <= '0;
        end else begin
          seq_op[lane] <= late_op.valid ? late_op : '0;
        end
      end
    end else begin : g_early
      always_ff @(posedge clk) begin
        if (!rst_core_n) begin
          seq_op[lane] <= '0;
        end else if (issue_valid) begin
          seq_op[lane].valid <= 1'b1;
          seq_op[lane].first <= issue_first;
          seq_op[lane].last  <= issue_last;
          seq_op[lane].shift <= issue_shift;
          seq_op[lane].tag   <= issue_tag;
          seq_op[lane].a     <= operand;
          seq_op[lane].b     <= lane_twiddle[lane];
        end else begin
          seq_op[lane] <= '0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank commands
  // --------------------------------------------------------------------------
  // All banks share one address and two write data registers, one for the
  // even and one for the odd banks. Results are taken from the lane outputs,
  // which hold until the next result.
  logic [CB_COUNT-1:0] cmd_read;
  logic [CB_COUNT-1:0] cmd_write;
  logic [7:0]          cmd_addr;
  logic [63:0]         write_even;
  logic [63:0]         write_odd;

  logic [CB_COUNT-1:0] next_read;
  logic [CB_COUNT-1:0] next_write;
  logic [7:0]          next_addr;
  logic [63:0]         low_pair;
  logic [63:0]         high_pair;
  logic [2:0]          front_bank;
  logic [2:0]          write_bank;
  logic [2:0]          previous_pair;
  logic [4:0]          previous_block;
  logic                previous_pass;

  assign low_pair       = {lane_res[1].sum, lane_res[0].sum};
  assign high_pair      = {lane_res[3].sum, lane_res[2].sum};
  assign front_bank     = {front.point, front.count[6]};
  assign write_bank     = {previous_point, previous_count[6]};
  assign previous_pair  = previous_count[5:3];
  assign previous_block = previous_count[5:1];
  assign previous_pass  = previous_count[0];

  always_comb begin
    next_read  = '0;
    next_write = '0;
    next_addr  = 8'd0;

    if (in_rotation) begin
      // Scratch of t: read for the vertical beams, write the new values
      if (back.run && previous_valid && step == 5'd4) begin
        next_read = 8'b0000_1111;
      end
      if (back_work && step == 5'd10) begin
        next_write = 8'b0000_0011;
      end
      if (back_work && step == 5'd14) begin
        next_write = 8'b0000_1100;
      end
    end else if (in_projection) begin
      // Outputs of the pass before, pol 0 from lanes 0 and 1, pol 1 from 2 and 3
      if (back.run && previous_valid && step == 5'd6) begin
        next_write[2*previous_point]   = 1'b1;
        next_write[2*previous_point+1] = 1'b1;
        next_addr                      = {previous_pair[2], previous_count[2:0], previous_count[7:6], previous_pair[1:0]};
      end
    end else if (in_dft) begin
      // Reads on even steps of the front walker, writes on odd steps of the
      // back walker. A pass writes its four taps into both halves only after
      // the next pass has read the words that they replace.
      if (front_work && !front.step[0]) begin
        next_read[front_bank] = 1'b1;
        next_addr             = {front.step[1], front.count[5:1], front.step[3:2]};
      end
      if (back.run && previous_valid && step[0] && step >= 5'd5 && step <= 5'd11) begin
        next_write[write_bank] = 1'b1;
        next_addr              = {step[1], previous_block, previous_pass, step[3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cmd_read  <= '0;
      cmd_write <= '0;
    end else begin
      cmd_read  <= next_read;
      cmd_write <= next_write;
    end
  end

  // Result pairs for the write data registers, decoded from the decode
  // walker one cycle early. The even register takes the low pair and the
  // odd one the high pair, except in the DFT, where both take the low pair
  // on steps 5 and 7 and the high pair on steps 9 and 11.
  logic take;
  logic take_dft_high;
  logic even_from_low;
  logic even_from_high;
  logic odd_from_low;
  logic odd_from_high;
  logic write_hold;

  always_comb begin
    take          = 1'b0;
    take_dft_high = 1'b0;
    if (in_rotation) begin
      take = decode_work & ((decode.step == 5'd10) | (decode.step == 5'd14));
    end else if (in_projection) begin
      take = decode.run & previous_ready & (decode.step == 5'd6);
    end else if (in_dft) begin
      take          = decode.run & previous_ready & decode.step[0] & (decode.step >= 5'd5) & (decode.step <= 5'd11);
      take_dft_high = decode.step[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      even_from_low  <= 1'b0;
      even_from_high <= 1'b0;
      odd_from_low   <= 1'b0;
      odd_from_high  <= 1'b0;
    end else begin
      even_from_low  <= take & ~take_dft_high;
      even_from_high <= take & take_dft_high;
      odd_from_low   <= take & in_dft & ~take_dft_high;
      odd_from_high  <= take & ~(in_dft & ~take_dft_high);
    end
  end

  assign write_hold = array_phase & ~(even_from_low | even_from_high);

  // Address and data are zero outside the array phases, because the banks
  // OR the commands of their owners
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cmd_addr   <= 8'd0;
      write_even <= 64'd0;
      write_odd  <= 64'd0;
    end else begin
      cmd_addr   <= next_addr;
      write_even <= ({64{even_from_low}} & low_pair) | ({64{even_from_high}} & high_pair) | ({64{write_hold}} & write_even);
      write_odd  <= ({64{odd_from_low}} & low_pair) | ({64{odd_from_high}} & high_pair) | ({64{write_hold}} & write_odd);
    end
  end

  for (genvar bank = 0; bank < CB_COUNT; bank++) begin : g_command
    assign seq_cmd[bank].read  = cmd_read[bank];
    assign seq_cmd[bank].write = cmd_write[bank];
    assign seq_cmd[bank].addr  = cmd_addr;
    assign seq_cmd[bank].wdata = (bank % 2 == 0) ? write_even : write_odd;
  end

endmodule
