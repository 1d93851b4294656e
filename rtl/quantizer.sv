// ============================================================================
// quantizer.sv   Amplitude, phase and header fields of a report
// ============================================================================

module quantizer
  import catboat_pmi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        quant_start,
  output logic        quant_done,

  input  cfg_t        cfg [2],
  input  logic        act_set,
  input  logic [3:0]  group [4],
  input  logic [3:0]  sel_count,
  input  sel_t        sel [8],
  input  logic [7:0]  fd_mask,

  output mem_cmd_t    q_cmd,
  input  logic [31:0] es_rdata,

  output logic        item_valid,
  output logic        item_word,
  output logic        item_first,
  output logic        item_last,
  output logic [63:0] item_data,
  input  logic        pack_space,
  input  logic        pack_idle
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_PASS1,
    STATE_DRAIN1,
    STATE_WAIT,
    STATE_HEAD,
    STATE_PASS2,
    STATE_DRAIN2
  } state_t;

  // Stages from the read command to the sector tests: command register,
  // memory, read capture, stage 1 and stage 2
  localparam int DEPTH = MEM_READ_LATENCY + 4;

  // Rows of a 16-bit square after each level of 3:2 compression
  localparam int SQUARE_LEVELS = 6;

  function automatic int rows_at(input int level);
    int count;
    count = 17;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Square of a 16-bit value in carry-save form, {carry, sum} modulo 2^32.
  // With s the value's ones' complement magnitude and n its sign, the square
  // is s^2 + n * (2s + 1), which needs no carry chain ahead of the tree. Row
  // i of s^2 is s_i * (1 + 4 * (s >> (i + 1))) * 4^i, which counts each cross
  // product once.
  function automatic logic [63:0] square_carry_save(input logic [15:0] value);
    logic [31:0] tree [SQUARE_LEVELS+1][17];
    logic [15:0] s;
    logic        n;
    n = value[15];
    s = value ^ {16{n}};
    for (int l = 0; l <= SQUARE_LEVELS; l++) begin
      for (int r = 0; r < 17; r++) begin
        tree[l][r] = 32'd0;
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (s[i]) begin
        tree[0][i] = (({16'd0, s >> (i + 1)} << 2) | 32'd1) << (2 * i);
      end
    end
    if (n) begin
      tree[0][16] = {15'd0, s, 1'b1};
    end
    for (int l = 0; l < SQUARE_LEVELS; l++) begin
      for (int g = 0; g < rows_at(l) / 3; g++) begin
        tree[l+1][2*g]   = tree[l][3*g] ^ tree[l][3*g+1] ^ tree[l][3*g+2];
        tree[l+1][2*g+1] = ((tree[l][3*g] & tree[l][3*g+1])
                          | (tree[l][3*g] & tree[l][3*g+2])
                          | (tree[l][3*g+1] & tree[l][3*g+2])) << 1;
      end
      for (int r = 0; r < rows_at(l) % 3; r++) begin
        tree[l+1][2*(rows_at(l)/3)+r] = tree[l][3*(rows_at(l)/3)+r];
      end
    end
    return {tree[SQUARE_LEVELS][1], tree[SQUARE_LEVELS][0]};
  endfunction

  // Adder with a Kogge-Stone carry tree, {carry out, sum}. The quantizer's
  // sums and comparisons go through it because the generic adder reaches the
  // gates as a ripple chain, which is too slow for one stage.
  function automatic logic [40:0] prefix_add(input logic [39:0] a, input logic [39:0] b,
                                             input logic carry_in);
    logic [39:0] half_sum;
    logic [39:0] carry;
    logic [39:0] propagate;
    logic [39:0] carry_next;
    logic [39:0] propagate_next;
    half_sum  = a ^ b;
    carry     = a & b;
    propagate = half_sum;
    carry[0]  = carry[0] | (half_sum[0] & carry_in);
    for (int span = 1; span < 40; span = 2 * span) begin
      carry_next     = carry;
      propagate_next = propagate;
      for (int i = span; i < 40; i++) begin
        carry_next[i]     = carry[i] | (propagate[i] & carry[i-span]);
        propagate_next[i] = propagate[i] & propagate[i-span];
      end
      carry     = carry_next;
      propagate = propagate_next;
    end
    return {carry[39], half_sum ^ {carry[38:0], carry_in}};
  endfunction

  // Sum of six rows modulo 2^40, three levels of 3:2 compression and one add
  function automatic logic [39:0] sum_rows(input logic [39:0] r0, input logic [39:0] r1,
                                           input logic [39:0] r2, input logic [39:0] r3,
                                           input logic [39:0] r4, input logic [39:0] r5);
    logic [39:0] s0;
    logic [39:0] c0;
    logic [39:0] s1;
    logic [39:0] c1;
    logic [39:0] s2;
    logic [39:0] c2;
    logic [39:0] s3;
    logic [39:0] c3;
    s0 = r0 ^ r1 ^ r2;
    c0 = ((r0 & r1) | (r0 & r2) | (r1 & r2)) << 1;
    s1 = r3 ^ r4 ^ r5;
    c1 = ((r3 & r4) | (r3 & r5) | (r4 & r5)) << 1;
    s2 = s0 ^ c0 ^ s1;
    c2 = ((s0 & c0) | (s0 & s1) | (c0 & s1)) << 1;
    s3 = s2 ^ c2 ^ c1;
    c3 = ((s2 & c2) | (s2 & c1) | (c2 & c1)) << 1;
    return 40'(prefix_add(s3, c3, 1'b0));
  endfunction

  // a >= b for unsigned a and b of up to 40 bits
  function automatic logic at_least(input logic [39:0] a, input logic [39:0] b);
    return 1'(prefix_add(a, ~b, 1'b1) >> 40);
  endfunction

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  state_t     state;
  logic [1:0] head_beat;
  logic       pass_end;
  logic       busy;
  logic       work_clk;

  logic       pipe_valid [1:DEPTH];
  logic       pipe_last  [1:DEPTH];
  logic [1:0] pipe_point [1:DEPTH];

  assign busy = (state != STATE_IDLE) | quant_start;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      state      <= STATE_IDLE;
      head_beat  <= 2'd0;
      quant_done <= 1'b0;
    end else begin
      quant_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (quant_start) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          state <= STATE_PASS1;
        end
        STATE_PASS1: begin
          if (pass_end) begin
            state <= STATE_DRAIN1;
          end
        end
        STATE_DRAIN1: begin
          if (pipe_valid[DEPTH] && pipe_last[DEPTH]) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (pack_idle) begin
            state     <= STATE_HEAD;
            head_beat <= 2'd0;
          end
        end
        STATE_HEAD: begin
          head_beat <= head_beat + 2'd1;
          if (head_beat == 2'd2) begin
            state <= STATE_PASS2;
          end
        end
        STATE_PASS2: begin
          if (pass_end) begin
            state <= STATE_DRAIN2;
          end
        end
        STATE_DRAIN2: begin
          if (pipe_valid[DEPTH] && pipe_last[DEPTH]) begin
            state      <= STATE_IDLE;
            quant_done <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Report inputs
  // --------------------------------------------------------------------------
  // The configuration comes from the far end of the strip, so it crosses in
  // two registers before the header uses it.
  cfg_t       cfg_far;
  cfg_t       cfg_q;
  logic [3:0] group_q [4];
  logic [3:0] count_q;
  sel_t [7:0] sel_q;
  logic [7:0] fd_mask_q;

  always_ff @(posedge work_clk) begin
    if (state == STATE_IDLE) begin
      cfg_far   <= cfg[act_set];
      count_q   <= sel_count;
      fd_mask_q <= fd_mask;
      for (int p = 0; p < 4; p++) begin
        group_q[p] <= group[p];
      end
      for (int j = 0; j < 8; j++) begin
        sel_q[j] <= sel[j];
      end
    end
    if (state == STATE_LOAD) begin
      cfg_q <= cfg_far;
    end
  end

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------
  // Every tap is stepped and only the FD bases are read, and a pass ends with
  // its last read. Pass 2 reads only while the packer has room for every
  // field that can still be in flight.
  logic [2:0] sel_index;
  logic       pol;
  logic [2:0] tap;
  logic       passing;
  logic       step;
  logic       issue;
  logic       selection_end;
  logic       no_tap_above;
  logic       issue_last;

  assign passing       = (state == STATE_PASS1) | (state == STATE_PASS2);
  assign step          = passing & ((state == STATE_PASS1) | pack_space | ~fd_mask_q[tap]);
  assign issue         = step & fd_mask_q[tap];
  assign selection_end = ({1'b0, sel_index} == count_q - 4'd1) & pol;
  assign no_tap_above  = ((fd_mask_q >> tap) >> 1) == 8'd0;
  assign issue_last    = issue & selection_end & no_tap_above;
  assign pass_end      = issue_last;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      sel_index <= 3'd0;
      pol       <= 1'b0;
      tap       <= 3'd0;
    end else if (!passing) begin
      sel_index <= 3'd0;
      pol       <= 1'b0;
      tap       <= 3'd0;
    end else if (step) begin
      tap <= tap + 3'd1;
      if (tap == 3'd7) begin
        pol <= ~pol;
        if (pol) begin
          sel_index <= sel_index + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      q_cmd <= '0;
    end else begin
      q_cmd.read  <= issue;
      q_cmd.write <= 1'b0;
      q_cmd.addr  <= issue ? {1'b0, sel_index, pol, tap} : 8'd0;
      q_cmd.wdata <= 64'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient tags
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int k = 1; k <= DEPTH; k++) begin
        pipe_valid[k] <= 1'b0;
      end
    end else begin
      pipe_valid[1] <= issue;
      for (int k = 2; k <= DEPTH; k++) begin
        pipe_valid[k] <= pipe_valid[k-1];
      end
    end
  end

  always_ff @(posedge work_clk) begin
    pipe_last[1]  <= issue_last;
    pipe_point[1] <= sel_q[sel_index].point;
    for (int k = 2; k <= DEPTH; k++) begin
      pipe_last[k]  <= pipe_last[k-1];
      pipe_point[k] <= pipe_point[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: magnitudes and partial squares
  // --------------------------------------------------------------------------
  cplx_t z;

  always_ff @(posedge work_clk) begin
    z <= es_rdata;
  end

  logic [15:0] x_ones;
  logic [15:0] y_ones;
  logic [15:0] x_abs;
  logic [15:0] y_abs;

  assign x_ones = z.re ^ {16{z.re[15]}};
  assign y_ones = z.im ^ {16{z.im[15]}};
  assign x_abs  = 16'(prefix_add({24'd0, x_ones}, 40'd0, z.re[15]));
  assign y_abs  = 16'(prefix_add({24'd0, y_ones}, 40'd0, z.im[15]));

  // The triples are of the ones' complement magnitudes, and stage 2 adds
  // three times the sign.
  logic        x_negative;
  logic        y_negative;
  logic [15:0] x_mag;
  logic [15:0] y_mag;
  logic [16:0] x_triple;
  logic [16:0] y_triple;
  logic [63:0] x_square;
  logic [63:0] y_square;

  always_ff @(posedge work_clk) begin
    x_negative <= z.re[15];
    y_negative <= z.im[15];
    x_mag      <= x_abs;
    y_mag      <= y_abs;
    x_triple   <= 17'(prefix_add({24'd0, x_ones}, {23'd0, x_ones, 1'b0}, 1'b0));
    y_triple   <= 17'(prefix_add({24'd0, y_ones}, {23'd0, y_ones, 1'b0}, 1'b0));
    x_square   <= square_carry_save(z.re);
    y_square   <= square_carry_save(z.im);
  end

  // --------------------------------------------------------------------------
  // Stage 2: power and sector tests
  // --------------------------------------------------------------------------
  // 204 = 3 * 68 and 684 = 3 * 228 = 3 * (256 - 32 + 4), so each constant
  // product is a short sum of the shifted triple, folded into its test. A
  // test d > 0 is taken as the sign of d - 1, summed modulo 2^28 with each
  // subtracted row complemented and the ones that this leaves out added as
  // one constant row.
  logic [27:0] x_shifted;
  logic [27:0] y_shifted;
  logic [27:0] x_triple_2;
  logic [27:0] x_triple_5;
  logic [27:0] x_triple_6;
  logic [27:0] x_triple_8;
  logic [27:0] y_triple_2;
  logic [27:0] y_triple_5;
  logic [27:0] y_triple_6;
  logic [27:0] y_triple_8;
  logic [27:0] x_sign_204;
  logic [27:0] x_sign_684;
  logic [27:0] y_sign_204;
  logic [27:0] y_sign_684;
  logic [27:0] sector_diff [4];
  logic [31:0] power_sum;

  assign x_shifted  = {2'd0, x_mag, 10'd0};
  assign y_shifted  = {2'd0, y_mag, 10'd0};
  assign x_triple_2 = {9'd0, x_triple, 2'd0};
  assign x_triple_5 = {6'd0, x_triple, 5'd0};
  assign x_triple_6 = {5'd0, x_triple, 6'd0};
  assign x_triple_8 = {3'd0, x_triple, 8'd0};
  assign y_triple_2 = {9'd0, y_triple, 2'd0};
  assign y_triple_5 = {6'd0, y_triple, 5'd0};
  assign y_triple_6 = {5'd0, y_triple, 6'd0};
  assign y_triple_8 = {3'd0, y_triple, 8'd0};
  assign x_sign_204 = x_negative ? 28'd204 : 28'd0;
  assign x_sign_684 = x_negative ? 28'd684 : 28'd0;
  assign y_sign_204 = y_negative ? 28'd204 : 28'd0;
  assign y_sign_684 = y_negative ? 28'd684 : 28'd0;

  // 1024 ay - 204 ax - 1
  assign sector_diff[0] = 28'(sum_rows({12'd0, y_shifted}, {12'd0, ~x_triple_6}, {12'd0, ~x_triple_2},
                                   {12'd0, ~x_sign_204}, 40'd2, 40'd0));
  // 1024 ay - 684 ax - 1
  assign sector_diff[1] = 28'(sum_rows({12'd0, y_shifted}, {12'd0, ~x_triple_8}, {12'd0, x_triple_5},
                                   {12'd0, ~x_triple_2}, {12'd0, ~x_sign_684}, 40'd2));
  // 684 ay - 1024 ax - 1
  assign sector_diff[2] = 28'(sum_rows({12'd0, y_triple_8}, {12'd0, ~y_triple_5}, {12'd0, y_triple_2},
                                   {12'd0, y_sign_684}, {12'd0, ~x_shifted}, 40'd1));
  // 204 ay - 1024 ax - 1
  assign sector_diff[3] = 28'(sum_rows({12'd0, y_triple_6}, {12'd0, y_triple_2}, {12'd0, y_sign_204},
                                   {12'd0, ~x_shifted}, 40'd0, 40'd0));

  assign power_sum = 32'(sum_rows({8'd0, x_square[31:0]}, {8'd0, x_square[63:32]},
                                  {8'd0, y_square[31:0]}, {8'd0, y_square[63:32]}, 40'd0, 40'd0));

  // The point's peak and reference phase are fetched here for pass 2, when
  // they no longer change, so that stage 3 needs no select by point.
  logic [31:0] point_max  [4];
  logic [3:0]  point_phase[4];
  logic [1:0]  next_point;

  logic [31:0] power;
  logic [3:0]  sector;
  logic        x_sign;
  logic        y_sign;
  logic [3:0]  point_hot;
  logic [31:0] peak;
  logic [3:0]  reference_phase;

  assign next_point = pipe_point[DEPTH-1];

  always_ff @(posedge work_clk) begin
    power           <= power_sum;
    x_sign          <= x_negative;
    y_sign          <= y_negative;
    point_hot       <= 4'd1 << next_point;
    peak            <= point_max[next_point];
    reference_phase <= point_phase[next_point];
    for (int i = 0; i < 4; i++) begin
      sector[i] <= ~sector_diff[i][27];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: phase index, reference and field
  // --------------------------------------------------------------------------
  logic [2:0] sector_count;
  logic [3:0] phase_index;

  assign sector_count = 3'(sector[0]) + 3'(sector[1]) + 3'(sector[2]) + 3'(sector[3]);

  always_comb begin
    case ({x_sign, y_sign})
      2'b00:   phase_index = {1'b0, sector_count};
      2'b10:   phase_index = 4'd8 - {1'b0, sector_count};
      2'b11:   phase_index = 4'd8 + {1'b0, sector_count};
      default: phase_index = 4'd0 - {1'b0, sector_count};
    endcase
  end

  logic [5:0] point_ref  [4];
  logic [5:0] point_count[4];
  logic [3:0] greater;
  logic       tracking;

  assign tracking = pipe_valid[DEPTH] & ((state == STATE_PASS1) | (state == STATE_DRAIN1));

  // Reference of each point, first coefficient with the largest power
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      greater[p] = ~at_least({8'd0, point_max[p]}, {8'd0, power});
    end
  end

  always_ff @(posedge work_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (state == STATE_LOAD) begin
        point_max[p]   <= 32'd0;
        point_phase[p] <= 4'd0;
        point_ref[p]   <= 6'd0;
        point_count[p] <= 6'd0;
      end else if (tracking && point_hot[p]) begin
        point_count[p] <= point_count[p] + 6'd1;
        if (greater[p]) begin
          point_max[p]   <= power;
          point_phase[p] <= phase_index;
          point_ref[p]   <= point_count[p];
        end
      end
    end
  end

  // Amplitude: the number of k in 0 to 6 with P * 2^k >= Pmax. Since P is at
  // most Pmax, reaches is a thermometer code and its count is read off its
  // edges.
  logic [6:0] reaches;
  logic [2:0] amplitude;
  logic [3:0] phase;
  logic [7:0] field;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      reaches[k] = at_least({8'd0, power} << k, {8'd0, peak});
    end
  end

  always_comb begin
    if (peak == 32'd0) begin
      amplitude = 3'd0;
    end else begin
      amplitude[2] = reaches[3];
      amplitude[1] = (reaches[5] & ~reaches[3]) | reaches[1];
      amplitude[0] = (reaches[6] & ~reaches[5]) | (reaches[4] & ~reaches[3])
                   | (reaches[2] & ~reaches[1]) | reaches[0];
    end
  end

  assign phase     = (amplitude == 3'd0) ? 4'd0 : phase_index - reference_phase;
  assign field     = {amplitude != 3'd0, amplitude, phase};

  // --------------------------------------------------------------------------
  // Header beats
  // --------------------------------------------------------------------------
  logic [63:0] header;
  logic [63:0] selections;
  logic [63:0] indicators;
  logic [3:0]  configured;

  assign configured = cfg_q.point_mask;

  always_comb begin
    header        = 64'd0;
    header[7:0]   = cfg_q.report_id;
    header[11:8]  = cfg_q.point_mask;
    header[19:12] = cfg_q.l_code;
    header[22:20] = cfg_q.m_code;
    header[31:24] = fd_mask_q;
    header[39:32] = cfg_q.error_count;
    header[43:40] = count_q;
    for (int p = 0; p < 4; p++) begin
      header[48+4*p +: 4] = configured[p] ? group_q[p] : 4'd0;
    end

    selections = 64'd0;
    for (int j = 0; j < 8; j++) begin
      if (4'(j) < count_q) begin
        selections[8*j +: 8] = {1'b1, 1'b0, sel_q[j].pol, sel_q[j].beam, sel_q[j].point};
      end
    end

    indicators = 64'd0;
    for (int p = 0; p < 4; p++) begin
      indicators[8*p +: 6] = point_ref[p];
    end
  end

  // --------------------------------------------------------------------------
  // Items to the packer
  // --------------------------------------------------------------------------
  logic head_item;
  logic field_item;

  assign head_item  = (state == STATE_HEAD);
  assign field_item = pipe_valid[DEPTH] & ((state == STATE_PASS2) | (state == STATE_DRAIN2));

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= head_item | field_item;
    end
  end

  always_ff @(posedge work_clk) begin
    item_word  <= head_item;
    item_first <= head_item & (head_beat == 2'd0);
    item_last  <= field_item & pipe_last[DEPTH];
    if (!head_item) begin
      item_data <= {56'd0, field};
    end else if (head_beat == 2'd0) begin
      item_data <= header;
    end else if (head_beat == 2'd1) begin
      item_data <= selections;
    end else begin
      item_data <= indicators;
    end
  end

endmodule
