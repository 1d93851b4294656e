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
    DIAGONAL,
    FIXUP,
    OFF_DIAGONAL,
    ITERATE,
    COMBINE,
    SELECT,
    DONE
  } state_t;

  // A read and what its data is for, delayed to the data
  typedef struct packed {
    logic       valid;
    logic       operate;
    logic       pair;
    logic       first;
    logic       last;
    logic       closing;
    logic [1:0] antenna;
    logic [3:0] vector;
    logic [2:0] tap;
    logic [2:0] bank;
  } read_t;

  // Tag of a combining operation, returned with its result
  typedef struct packed {
    logic       first_vector;
    logic       last_vector;
    logic [3:0] vector;
    logic [1:0] pair;
  } z_tag_t;

  localparam int READ_DELAY = 4;
  localparam int Z_SHIFT    = 17;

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

  // Antennas of off-diagonal entry e: (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic logic [1:0] row_of(input logic [2:0] entry);
    case (entry)
      3'd0, 3'd1, 3'd2: return 2'd0;
      3'd3, 3'd4:       return 2'd1;
      default:          return 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] column_of(input logic [2:0] entry);
    case (entry)
      3'd0:       return 2'd1;
      3'd1, 3'd3: return 2'd2;
      default:    return 2'd3;
    endcase
  endfunction

  function automatic logic [2:0] entry_of(input logic [1:0] row, input logic [1:0] column);
    case ({row, column})
      4'b00_01: return 3'd0;
      4'b00_10: return 3'd1;
      4'b00_11: return 3'd2;
      4'b01_10: return 3'd3;
      4'b01_11: return 3'd4;
      default:  return 3'd5;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  state_t     state;
  logic [3:0] last_vector;
  logic [2:0] last_round;
  logic       phase_end;

  cfg_t       start_cfg;

  assign last_vector = 4'({sel_count, 1'b0} - 5'd1);
  assign start_cfg   = act_set ? cfg[1] : cfg[0];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      last_round <= '0;
    end else if (state == IDLE && combine_start) begin
      last_round <= start_cfg.m_code;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:         if (combine_start) state <= DIAGONAL;
        DIAGONAL:     if (phase_end) state <= FIXUP;
        FIXUP:        if (phase_end) state <= OFF_DIAGONAL;
        OFF_DIAGONAL: if (phase_end) state <= ITERATE;
        ITERATE:      if (phase_end) state <= COMBINE;
        COMBINE:      if (phase_end) state <= SELECT;
        SELECT:       if (phase_end) state <= DONE;
        default:      state <= IDLE;
      endcase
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
  // Read stream
  // ==========================================================================
  // One read a cycle from the upper halves: a diagonal entry reads each word
  // once, an off-diagonal entry reads the word of its row and then that of
  // its column, and combining reads the four antennas of a tap pair in turn.
  // The selection of the FD bases reads T back from CB0.
  logic       streaming;
  logic       stream_end;
  logic       block_wait;
  logic [2:0] entry;
  logic [3:0] vector;
  logic [1:0] inner;
  logic       second;
  read_t      request;

  sel_t request_sel;

  assign request_sel = sel[vector[3:1]];

  always_comb begin
    logic [1:0] antenna;

    request    = '0;
    stream_end = 1'b0;

    case (state)
      OFF_DIAGONAL: antenna = second ? column_of(entry) : row_of(entry);
      COMBINE:      antenna = inner;
      default:      antenna = entry[1:0];
    endcase

    if (streaming) begin
      request.valid   = 1'b1;
      request.antenna = antenna;
      request.vector  = vector;
      request.bank    = {request_sel.point, vector[0]};
      case (state)
        DIAGONAL: begin
          request.operate = 1'b1;
          request.tap     = {1'b0, inner};
          request.first   = (vector == '0) && (inner == '0);
          request.last    = (vector == last_vector) && (inner == 2'd3);
          stream_end      = request.last && (entry == 3'd3);
          request.closing = stream_end;
        end
        OFF_DIAGONAL: begin
          request.operate = second;
          request.pair    = 1'b1;
          request.tap     = {1'b0, inner};
          request.first   = (vector == '0) && (inner == '0);
          request.last    = (vector == last_vector) && (inner == 2'd3);
          stream_end      = request.last && second && (entry == 3'd5);
          request.closing = stream_end;
        end
        COMBINE: begin
          request.operate = 1'b1;
          request.tap     = {1'b0, entry[1:0]};
          request.first   = (inner == '0);
          request.last    = (inner == 2'd3);
          stream_end      = request.last && (vector == last_vector);
          request.closing = stream_end;
        end
        SELECT: begin
          request.operate = 1'b1;
          request.bank    = '0;
          request.tap     = vector[2:0];
          request.first   = (vector[2:0] == '0);
          request.last    = (vector[2:0] == 3'd7);
          stream_end      = request.last && (entry == last_round);
          request.closing = stream_end;
        end
        default: begin
          request = '0;
        end
      endcase
    end
  end

  // Stream counters, innermost first
  logic stream_start;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      streaming <= 1'b0;
      entry     <= '0;
      vector    <= '0;
      inner     <= '0;
      second    <= 1'b0;
    end else if (stream_start) begin
      streaming <= 1'b1;
      entry     <= '0;
      vector    <= '0;
      inner     <= '0;
      second    <= 1'b0;
    end else if (streaming) begin
      case (state)
        SELECT: begin
          vector <= {1'b0, vector[2:0] + 3'd1};
          if (request.last) begin
            entry <= entry + 3'd1;
          end
        end
        COMBINE: begin
          inner <= inner + 2'd1;
          if (request.last) begin
            vector <= (vector == last_vector) ? '0 : vector + 4'd1;
          end
          if (stream_end) begin
            entry     <= entry + 3'd1;
            streaming <= 1'b0;
          end
        end
        default: begin
          second <= ~second & (state == OFF_DIAGONAL);
          if (second || state != OFF_DIAGONAL) begin
            inner <= inner + 2'd1;
            if (inner == 2'd3) begin
              vector <= (vector == last_vector) ? '0 : vector + 4'd1;
              if (vector == last_vector) begin
                entry <= entry + 3'd1;
              end
            end
          end
        end
      endcase
      if (stream_end) begin
        streaming <= 1'b0;
      end
    end else if (state == COMBINE && !block_wait && entry != '0 && entry != 3'd4) begin
      streaming <= 1'b1;
    end
  end

  // ==========================================================================
  // Bank commands
  // ==========================================================================
  read_t       read_delay [READ_DELAY];
  logic [7:0]  pick;
  logic        bank_read  [CB_COUNT];
  logic [7:0]  bank_addr  [CB_COUNT];
  logic        t_write;
  logic [2:0]  t_tap;
  logic [35:0] t_value;
  logic        bank_write;
  logic [63:0] write_data;
  logic [7:0]  request_addr;
  read_t       read_oldest;

  assign request_addr = (state == SELECT)
                      ? {5'b0, request.tap}
                      : {1'b1, request_sel.beam, request.antenna, request.tap[1:0]};
  assign read_oldest  = read_delay[READ_DELAY-2];

  // Transport to the banks. Reads reach the bank one cycle after they are
  // formed, so their data is selected three cycles later.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int d = 0; d < READ_DELAY; d++) begin
        read_delay[d] <= '0;
      end
      for (int i = 0; i < CB_COUNT; i++) begin
        bank_read[i] <= 1'b0;
        bank_addr[i] <= '0;
      end
      pick       <= '0;
      bank_write <= 1'b0;
    end else begin
      read_delay[0] <= request;
      for (int d = 1; d < READ_DELAY; d++) begin
        read_delay[d] <= read_delay[d-1];
      end
      for (int i = 0; i < CB_COUNT; i++) begin
        pick[i] <= read_oldest.valid && read_oldest.bank == 3'(i);
      end
      for (int i = 0; i < CB_COUNT; i++) begin
        bank_read[i] <= request.valid && request.bank == 3'(i);
        bank_addr[i] <= (request.valid && request.bank == 3'(i)) ? request_addr : '0;
      end
      if (t_write) begin
        bank_addr[0] <= {5'b0, t_tap};
      end
      bank_write <= t_write;
    end
  end

  // T values are written to CB0 addresses 0 to 7, a lower half that the
  // pursuit no longer needs, and read back for the selection
  always_ff @(posedge clk) begin
    write_data <= t_write ? {28'b0, t_value} : '0;
  end

  for (genvar i = 0; i < CB_COUNT; i++) begin : g_bank
    if (i == 0) begin : g_scratch
      assign combiner_cmd[i] = {bank_read[i], bank_write, bank_addr[i], write_data};
    end else begin : g_read
      assign combiner_cmd[i] = {bank_read[i], 1'b0, bank_addr[i], 64'b0};
    end
  end

  // Read data
  logic [63:0] selected_data;
  logic [63:0] word;
  logic [63:0] anchor;
  read_t       arrived;

  always_comb begin
    selected_data = '0;
    for (int i = 0; i < CB_COUNT; i++) begin
      selected_data = selected_data | (cb_rdata[i] & {64{pick[i]}});
    end
  end

  always_ff @(posedge clk) begin
    word   <= selected_data;
    anchor <= word;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      arrived <= '0;
    end else begin
      arrived <= read_delay[READ_DELAY-1];
    end
  end

  // ==========================================================================
  // Covariance, direction and combining registers
  // ==========================================================================
  logic        [15:0] diagonal [ANTENNAS];
  logic        [4:0]  diagonal_shift [ANTENNAS];
  logic signed [15:0] upper_re [6];
  logic signed [15:0] upper_im [6];
  logic        [5:0]  exact;
  logic signed [15:0] direction_re [ANTENNAS];
  logic signed [15:0] direction_im [ANTENNAS];

  // Entry (row, column) of the shifted covariance, conjugated below the
  // diagonal as floor(-im / 2^sh), which is ~im + 1 when the shift was exact
  function automatic cplx_t covariance(input logic [1:0] row, input logic [1:0] column);
    logic [2:0] index;
    index = (row < column) ? entry_of(row, column) : entry_of(column, row);
    if (row == column) begin
      return {16'sd0, diagonal[row]};
    end
    if (row < column) begin
      return {upper_im[index], upper_re[index]};
    end
    return {~upper_im[index] + 16'(exact[index]), upper_re[index]};
  endfunction

  function automatic cplx_t direction_of(input logic [1:0] antenna);
    return {direction_im[antenna], direction_re[antenna]};
  endfunction

  // ==========================================================================
  // Power iteration schedule
  // ==========================================================================
  // Each iteration is a pass that finds mu and a pass that scales w into u,
  // with the same products. Lane 0 forms w_0 and then w_2, lane 1 two cycles
  // later w_1 and w_3, so their results come two cycles apart and every
  // product is issued before the first result may overwrite u.
  localparam int PASS_CYCLES = 22;

  logic       iterating;
  logic [4:0] iterate_cycle;
  logic [2:0] pass;
  logic       pass_measure;
  logic       pass_skip;

  assign pass_measure = ~pass[0];
  assign iterating    = (state == ITERATE) && (iterate_cycle < 5'd10) && (pass_measure || !pass_skip);

  // ==========================================================================
  // Lane operations
  // ==========================================================================
  lane_op_t operation [4];
  logic     z_arrived;
  z_tag_t   z_tag;
  cplx_t    z_low;
  cplx_t    z_high;

  always_comb begin
    logic [2:0] late;
    lane_op_t   op_0;
    lane_op_t   op_1;
    lane_op_t   op_2;
    lane_op_t   op_3;
    z_tag_t     tag;

    late = 3'(iterate_cycle - 5'd2);
    op_0 = '0;
    op_1 = '0;
    op_2 = '0;
    op_3 = '0;
    tag  = {(arrived.vector == '0), (arrived.vector == last_vector), arrived.vector, arrived.tap[1:0]};

    // Lanes 0 and 1: the taps of a word, for R as (R.im, R.re), or for z as
    // swapped z with a rounding shift
    if (arrived.valid && arrived.operate && state != SELECT) begin
      op_0.valid = 1'b1;
      op_0.first = arrived.first;
      op_0.last  = arrived.last;
      op_1.valid = 1'b1;
      op_1.first = arrived.first;
      op_1.last  = arrived.last;
      if (state == COMBINE) begin
        op_0.shift = 5'(Z_SHIFT);
        op_0.a     = direction_of(arrived.antenna);
        op_0.b     = swap(word[31:0]);
        op_0.tag   = TAG_W'(tag);
        op_1.shift = 5'(Z_SHIFT);
        op_1.a     = direction_of(arrived.antenna);
        op_1.b     = swap(word[63:32]);
      end else begin
        op_0.a = word[31:0];
        op_0.b = swap(arrived.pair ? anchor[31:0] : word[31:0]);
        op_1.a = word[63:32];
        op_1.b = swap(arrived.pair ? anchor[63:32] : word[63:32]);
      end
    end

    // Lanes 0 and 1 in the power iteration, rows 0 and 2 on lane 0 and rows
    // 1 and 3 on lane 1
    if (iterating) begin
      if (iterate_cycle < 5'd8) begin
        op_0.valid = 1'b1;
        op_0.first = (iterate_cycle[1:0] == 2'd0);
        op_0.last  = (iterate_cycle[1:0] == 2'd3);
        op_0.a     = covariance({iterate_cycle[2], 1'b0}, iterate_cycle[1:0]);
        op_0.b     = direction_of(iterate_cycle[1:0]);
        op_0.tag   = TAG_W'({iterate_cycle[2], 1'b0});
      end
      if (iterate_cycle >= 5'd2) begin
        op_1.valid = 1'b1;
        op_1.first = (late[1:0] == 2'd0);
        op_1.last  = (late[1:0] == 2'd3);
        op_1.a     = covariance({late[2], 1'b1}, late[1:0]);
        op_1.b     = direction_of(late[1:0]);
        op_1.tag   = TAG_W'({late[2], 1'b1});
      end
    end

    // Lanes 2 and 3: T[tau] = sum over r of pow(z_r[tau])
    if (z_arrived) begin
      op_2.valid = 1'b1;
      op_2.first = z_tag.first_vector;
      op_2.last  = z_tag.last_vector;
      op_2.a     = z_low;
      op_2.b     = swap(z_low);
      op_2.tag   = TAG_W'(z_tag.pair);
      op_3.valid = 1'b1;
      op_3.first = z_tag.first_vector;
      op_3.last  = z_tag.last_vector;
      op_3.a     = z_high;
      op_3.b     = swap(z_high);
    end

    operation[0] = op_0;
    operation[1] = op_1;
    operation[2] = op_2;
    operation[3] = op_3;
  end

  // Transport to the array
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      combiner_op[lane] <= operation[lane];
    end
  end

  for (genvar lane = 4; lane < LANES; lane++) begin : g_idle_lane
    assign combiner_op[lane] = '0;
  end

  // ==========================================================================
  // Lane results
  // ==========================================================================
  logic               result_valid [4];
  logic signed [39:0] result_real [2];
  logic signed [39:0] result_imag [2];
  cplx_t              result_sum [2];
  logic [TAG_W-1:0]   result_tag [3];
  logic [35:0]        result_power [2];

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
    if (!rst_core_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        result_valid[lane] <= 1'b0;
      end
    end else begin
      result_valid[0] <= result_0.valid;
      result_valid[1] <= result_1.valid;
      result_valid[2] <= result_2.valid;
      result_valid[3] <= result_3.valid;
    end
  end

  // R comes as (R.im, R.re) and w as (w.re, w.im). A lane without a result
  // gives zero, so that the sum of the two lanes is the one w.
  always_ff @(posedge clk) begin
    if (state == ITERATE) begin
      result_real[0] <= result_0.valid ? result_0.wide_re : '0;
      result_real[1] <= result_1.valid ? result_1.wide_re : '0;
      result_imag[0] <= result_0.valid ? result_0.wide_im : '0;
      result_imag[1] <= result_1.valid ? result_1.wide_im : '0;
    end else begin
      result_real[0] <= result_0.wide_im;
      result_real[1] <= result_1.wide_im;
      result_imag[0] <= result_0.wide_re;
      result_imag[1] <= result_1.wide_re;
    end
    result_sum[0]   <= result_0.sum;
    result_sum[1]   <= result_1.sum;
    result_power[0] <= result_2.wide_im[35:0];
    result_power[1] <= result_3.wide_im[35:0];
    result_tag[0]   <= result_0.tag;
    result_tag[1]   <= result_1.tag;
    result_tag[2]   <= result_2.tag;
  end

  assign z_arrived = (state == COMBINE) & result_valid[0];
  assign z_tag     = z_tag_t'(result_tag[0][$bits(z_tag_t)-1:0]);
  assign z_low     = swap(result_sum[0]);
  assign z_high    = swap(result_sum[1]);

  // ==========================================================================
  // Result scaling
  // ==========================================================================
  // A result is summed in two cycles, lower half first. Each part is then
  // scaled in a step of its own and stored in the next, where
  // ((value 2^15) >> amount)[15:0] serves the covariance shift (amount
  // sh + 15), the later shift of an early diagonal entry and the scaling of
  // w (amount bitlen(mu)).
  logic               arrival;
  logic               sum_valid;
  logic [1:0]         sum_row;
  logic [20:0]        lower_re;
  logic [20:0]        lower_im;
  logic [19:0]        upper_re_a;
  logic [19:0]        upper_re_b;
  logic [19:0]        upper_im_a;
  logic [19:0]        upper_im_b;
  logic signed [39:0] value_re;
  logic signed [39:0] value_im;
  logic [1:0]         value_row;
  logic [1:0]         store_row;
  logic [4:1]         step;
  logic signed [39:0] scale_in;
  logic [5:0]         scale_amount;
  logic signed [15:0] scaled;
  logic signed [15:0] scaled_q;
  logic               exact_q;
  logic [38:0]        largest;
  logic [4:0]         shift;
  logic [24:0]        shift_mask;
  logic [5:0]         length_re;
  logic [5:0]         length_im;
  logic [5:0]         mu_length;
  logic [2:0]         processed;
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

  always_comb begin
    arrival = 1'b0;
    case (state)
      DIAGONAL, OFF_DIAGONAL: arrival = result_valid[0];
      ITERATE:                arrival = result_valid[0] | result_valid[1];
      default:                arrival = 1'b0;
    endcase
  end

  // Sum of the two lanes
  always_ff @(posedge clk) begin
    lower_re   <= 21'(result_real[0][19:0]) + 21'(result_real[1][19:0]);
    lower_im   <= 21'(result_imag[0][19:0]) + 21'(result_imag[1][19:0]);
    upper_re_a <= result_real[0][39:20];
    upper_re_b <= result_real[1][39:20];
    upper_im_a <= result_imag[0][39:20];
    upper_im_b <= result_imag[1][39:20];
    sum_row    <= result_valid[0] ? result_tag[0][1:0] : result_tag[1][1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      sum_valid <= 1'b0;
      step      <= '0;
    end else begin
      sum_valid <= arrival;
      step      <= {step[3:1], sum_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      value_re  <= {upper_re_a + upper_re_b + 20'(lower_re[20]), lower_re[19:0]};
      value_im  <= {upper_im_a + upper_im_b + 20'(lower_im[20]), lower_im[19:0]};
      value_row <= sum_row;
    end
    if (step[1]) begin
      store_row <= value_row;
    end
  end

  // Scaling, one part a cycle
  always_comb begin
    scale_in     = step[2] ? value_im : value_re;
    scale_amount = {1'b0, shift} + 6'd15;
    case (state)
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

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      processed <= '0;
    end else if (stream_start) begin
      processed <= '0;
    end else if ((state == DIAGONAL && step[4]) || (state == OFF_DIAGONAL && step[3])) begin
      processed <= processed + 3'd1;
    end
  end

  // Diagonal entries, each shifted by the shift known at its arrival and
  // shifted again by the final one in the fix-up
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      largest <= '0;
      shift   <= '0;
    end else if (state == DIAGONAL) begin
      if (step[1] && value_re[38:0] > largest) begin
        largest <= value_re[38:0];
      end
      if (step[2]) begin
        shift <= (bit_length(largest) > 6'd15) ? 5'(bit_length(largest) - 6'd15) : 5'd0;
      end
      if (step[4]) begin
        diagonal[processed[1:0]]       <= scaled_q;
        diagonal_shift[processed[1:0]] <= shift;
      end
    end else if (state == FIXUP && fix_index != '0) begin
      diagonal[2'(fix_index - 3'd1)] <= scaled_q;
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

  // Off-diagonal entries
  always_ff @(posedge clk) begin
    if (state == OFF_DIAGONAL) begin
      if (step[2]) begin
        upper_re[processed] <= scaled_q;
      end
      if (step[3]) begin
        upper_im[processed] <= scaled_q;
        exact[processed]    <= exact_q;
      end
    end
  end

  // ==========================================================================
  // Power iteration
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      iterate_cycle <= '0;
      pass          <= '0;
    end else if (state != ITERATE) begin
      iterate_cycle <= '0;
      pass          <= '0;
    end else if (iterate_cycle == 5'(PASS_CYCLES - 1)) begin
      iterate_cycle <= '0;
      pass          <= pass + 3'd1;
    end else begin
      iterate_cycle <= iterate_cycle + 5'd1;
    end
  end

  // Bit length of mu
  always_ff @(posedge clk) begin
    length_re <= magnitude_length(value_re);
    length_im <= magnitude_length(value_im);
    if (state == ITERATE && pass_measure) begin
      if (iterate_cycle == '0) begin
        mu_length <= '0;
      end else if (step[2]) begin
        if (length_re > mu_length && length_re >= length_im) begin
          mu_length <= length_re;
        end else if (length_im > mu_length) begin
          mu_length <= length_im;
        end
      end
    end
  end

  assign pass_skip = (mu_length == '0);

  always_ff @(posedge clk) begin
    if (state == FIXUP && phase_end) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        direction_re[a] <= (2'(a) == (stronger ? 2'(fix_index - 3'd1) : strongest)) ? 16'sd16384 : 16'sd0;
        direction_im[a] <= '0;
      end
    end else if (state == ITERATE && !pass_measure) begin
      if (step[2]) begin
        direction_re[store_row] <= scaled_q;
      end
      if (step[3]) begin
        direction_im[store_row] <= scaled_q;
      end
    end
  end

  // ==========================================================================
  // Combined coefficients and tap powers
  // ==========================================================================
  // z_r[2t] and z_r[2t+1] arrive together and go to ES0 in two cycles. T
  // arrives in pairs at the end of each tap pair and goes to CB0 in two
  // cycles, while the read stream waits, so that no read meets the writes.
  logic        z_second;
  logic [7:0]  z_second_addr;
  cplx_t       z_second_value;
  logic        t_second;
  logic [2:0]  t_second_tap;
  logic [35:0] t_second_value;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cm_cmd   <= '0;
      z_second <= 1'b0;
      t_second <= 1'b0;
    end else begin
      z_second <= z_arrived;
      if (z_arrived) begin
        cm_cmd <= {1'b0, 1'b1, 1'b0, z_tag.vector, z_tag.pair, 1'b0, 32'b0, z_low};
      end else if (z_second) begin
        cm_cmd <= {1'b0, 1'b1, z_second_addr, 32'b0, z_second_value};
      end else begin
        cm_cmd <= '0;
      end
      t_second <= (state == COMBINE) & result_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    z_second_addr  <= {1'b0, z_tag.vector, z_tag.pair, 1'b1};
    z_second_value <= z_high;
    t_second_tap   <= {result_tag[2][1:0], 1'b1};
    t_second_value <= result_power[1];
  end

  always_comb begin
    t_write = 1'b0;
    t_tap   = {result_tag[2][1:0], 1'b0};
    t_value = result_power[0];
    if (state == COMBINE && result_valid[2]) begin
      t_write = 1'b1;
    end else if (t_second) begin
      t_write = 1'b1;
      t_tap   = t_second_tap;
      t_value = t_second_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      block_wait <= 1'b0;
    end else if (state == COMBINE && stream_end) begin
      block_wait <= 1'b1;
    end else if (t_second) begin
      block_wait <= 1'b0;
    end
  end

  // ==========================================================================
  // FD bases
  // ==========================================================================
  // Each round reads T back in tap order and marks the largest tap not yet
  // chosen, ties to the lower tap
  logic [35:0] best;
  logic [2:0]  best_tap;
  logic        best_valid;
  logic        better;
  logic [35:0] t_read;
  logic [35:0] t_next;
  logic        above_best;
  logic        above_word;
  logic        took;

  // Each value is compared a cycle ahead, as it enters word, with both values
  // that best can hold when it arrives: best as it is, or the value now in
  // word when that one is taken. T is read from CB0 only.
  assign t_next = cb_rdata[0][35:0];

  always_ff @(posedge clk) begin
    above_best <= (t_next > best);
    above_word <= (t_next > word[35:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      took <= 1'b0;
    end else begin
      took <= (state == SELECT) & arrived.valid & better;
    end
  end

  assign t_read = word[35:0];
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
    stream_start = 1'b0;
    phase_end    = 1'b0;
    case (state)
      IDLE:         stream_start = combine_start;
      DIAGONAL:     phase_end    = (processed == 3'd4);
      FIXUP:        phase_end    = (fix_index == 3'd4);
      OFF_DIAGONAL: phase_end    = (processed == 3'd6);
      ITERATE:      phase_end    = (pass == 3'd7) && (iterate_cycle == 5'(PASS_CYCLES - 1));
      COMBINE:      phase_end    = (entry == 3'd4) && !block_wait;
      SELECT:       phase_end    = arrived.valid && arrived.closing;
      default:      phase_end    = 1'b0;
    endcase
    if (phase_end && (state == FIXUP || state == ITERATE || state == COMBINE)) begin
      stream_start = 1'b1;
    end
  end

endmodule
