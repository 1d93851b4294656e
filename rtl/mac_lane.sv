// ============================================================================
// mac_lane.sv   Pipelined complex multiply and saturating accumulate
// ============================================================================

module mac_lane
  import catboat_pmi_pkg::*;
(
  input  logic      clk,
  input  logic      rst_core_n,
  input  logic      scan_en,
  input  lane_op_t  op,
  output lane_res_t res
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  // Products and their sums fit 33 bits, so the carry-save tree works
  // modulo 2^33
  localparam int PW = 33;

  // Two products of eight radix-4 Booth rows and two correction rows a part.
  // Five levels leave three rows, and the last level goes to stage 2.
  localparam int ROWS   = 18;
  localparam int LEVELS = 5;

  typedef logic [PW-1:0] row_t;

  // Sign extension constant of the Booth rows, -2^(2k+16) for each row of
  // both products
  localparam row_t SIGN_CONSTANT = 33'h1_5556_0000;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Kogge-Stone sum. The adders are written out because the flow maps a
  // plain + to a ripple chain, which misses the period at 40 bits.
  function automatic logic [ACC_W-1:0] prefix_add(
    input logic [ACC_W-1:0] x,
    input logic [ACC_W-1:0] y,
    input logic             carry_in
  );
    logic [ACC_W-1:0] propagate;
    logic [ACC_W-1:0] group_generate;
    logic [ACC_W-1:0] group_propagate;
    propagate          = x ^ y;
    group_generate     = x & y;
    group_propagate    = propagate;
    group_generate[0]  = group_generate[0] | (propagate[0] & carry_in);
    for (int level = 0; level < 6; level++) begin
      for (int i = ACC_W - 1; i >= (1 << level); i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
      end
    end
    return propagate ^ {group_generate[ACC_W-2:0], carry_in};
  endfunction

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic gated_clk;
  logic busy;
  logic valid_0;
  logic valid_1;
  logic valid_2;
  logic emit_3;

  assign busy = op.valid | valid_0 | valid_1 | valid_2 | emit_3 | res.valid | ~rst_core_n;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 0: operand registers
  // --------------------------------------------------------------------------
  logic             first_0;
  logic             last_0;
  logic [4:0]       shift_0;
  logic [TAG_W-1:0] tag_0;
  cplx_t            a_0;
  cplx_t            b_0;

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= op.valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    first_0 <= op.first;
    last_0  <= op.last;
    shift_0 <= op.shift;
    tag_0   <= op.tag;
    a_0     <= op.a;
    b_0     <= op.b;
  end

  // --------------------------------------------------------------------------
  // Stage 1: partial products and carry-save compression
  // --------------------------------------------------------------------------
  // Radix-4 Booth digits of b.re and b.im. The subtracted product of the real
  // part uses inverted digit signs.
  typedef struct packed {
    logic one;
    logic two;
    logic neg;
  } digit_t;

  digit_t re_digit [8];
  digit_t im_digit [8];
  digit_t im_digit_negated [8];
  row_t   rows [2][ROWS];

  function automatic digit_t booth_digit(input logic [2:0] bits);
    digit_t digit;
    digit.one = bits[1] ^ bits[0];
    digit.two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    digit.neg = bits[2];
    return digit;
  endfunction

  // One row, with its sign bit inverted for the sign extension constant
  function automatic row_t booth_row(input logic [15:0] x, input digit_t digit, input int k);
    logic [16:0] selected;
    logic [16:0] signed_row;
    row_t        row;
    selected   = digit.one ? {x[15], x} : (digit.two ? {x, 1'b0} : 17'd0);
    signed_row = digit.neg ? ~selected : selected;
    row               = '0;
    row[2*k +: 16]    = signed_row[15:0];
    row[2*k + 16]     = ~signed_row[16];
    return row;
  endfunction

  for (genvar k = 0; k < 8; k++) begin : g_digit
    logic [2:0] re_bits;
    logic [2:0] im_bits;

    if (k == 0) begin : g_low
      assign re_bits = {b_0.re[1:0], 1'b0};
      assign im_bits = {b_0.im[1:0], 1'b0};
    end else begin : g_high
      assign re_bits = b_0.re[2*k+1:2*k-1];
      assign im_bits = b_0.im[2*k+1:2*k-1];
    end

    assign re_digit[k]             = booth_digit(re_bits);
    assign im_digit[k]             = booth_digit(im_bits);
    assign im_digit_negated[k].one = im_digit[k].one;
    assign im_digit_negated[k].two = im_digit[k].two;
    assign im_digit_negated[k].neg = ~im_digit[k].neg;
  end

  // Partial product rows. The +1 of a negative row k sits at bit 2k of row
  // k+1, which is free there.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rows[0][k]     = booth_row(a_0.re, re_digit[k], k);
      rows[0][8 + k] = booth_row(a_0.im, im_digit_negated[k], k);
      rows[1][k]     = booth_row(a_0.re, im_digit[k], k);
      rows[1][8 + k] = booth_row(a_0.im, re_digit[k], k);
    end

    for (int k = 0; k < 7; k++) begin
      rows[0][k + 1][2*k]     = re_digit[k].neg;
      rows[0][9 + k][2*k]     = im_digit_negated[k].neg;
      rows[1][k + 1][2*k]     = im_digit[k].neg;
      rows[1][9 + k][2*k]     = re_digit[k].neg;
    end

    rows[0][16]     = SIGN_CONSTANT;
    rows[0][16][14] = re_digit[7].neg;
    rows[0][17]     = '0;
    rows[0][17][14] = im_digit_negated[7].neg;
    rows[1][16]     = SIGN_CONSTANT;
    rows[1][16][14] = im_digit[7].neg;
    rows[1][17]     = '0;
    rows[1][17][14] = re_digit[7].neg;
  end

  // Carry-save levels, three rows into two
  row_t compressed [2][3];

  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int INPUTS  = rows_at(level);
      localparam int OUTPUTS = rows_at(level + 1);

      row_t stage_in  [INPUTS];
      row_t stage_out [OUTPUTS];

      for (genvar slot = 0; slot < INPUTS; slot++) begin : g_input
        if (level == 0) begin : g_first
          assign stage_in[slot] = rows[part][slot];
        end else begin : g_next
          assign stage_in[slot] = g_level[level-1].stage_out[slot];
        end
      end

      for (genvar triple = 0; triple < INPUTS / 3; triple++) begin : g_adder
        row_t          x;
        row_t          y;
        row_t          z;
        logic [PW-2:0] majority;

        assign x        = stage_in[3*triple];
        assign y        = stage_in[3*triple+1];
        assign z        = stage_in[3*triple+2];
        assign majority = (x[PW-2:0] & y[PW-2:0]) | (x[PW-2:0] & z[PW-2:0]) | (y[PW-2:0] & z[PW-2:0]);

        assign stage_out[2*triple]   = x ^ y ^ z;
        assign stage_out[2*triple+1] = {majority, 1'b0};
      end

      for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : g_pass
        assign stage_out[2*(INPUTS/3)+rest] = stage_in[3*(INPUTS/3)+rest];
      end
    end

    assign compressed[part][0] = g_level[LEVELS-1].stage_out[0];
    assign compressed[part][1] = g_level[LEVELS-1].stage_out[1];
    assign compressed[part][2] = g_level[LEVELS-1].stage_out[2];
  end

  row_t re_rows_1 [3];
  row_t im_rows_1 [3];
  logic             first_1;
  logic             last_1;
  logic [4:0]       shift_1;
  logic [TAG_W-1:0] tag_1;

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      re_rows_1[slot] <= compressed[0][slot];
      im_rows_1[slot] <= compressed[1][slot];
    end
    first_1    <= first_0;
    last_1     <= last_0;
    shift_1    <= shift_0;
    tag_1      <= tag_0;
  end

  // --------------------------------------------------------------------------
  // Stage 2: last carry-save level and final add
  // --------------------------------------------------------------------------
  function automatic row_t three_row_sum(input row_t x, input row_t y, input row_t z);
    row_t          sum;
    logic [PW-2:0] majority;
    sum      = x ^ y ^ z;
    majority = (x[PW-2:0] & y[PW-2:0]) | (x[PW-2:0] & z[PW-2:0]) | (y[PW-2:0] & z[PW-2:0]);
    return PW'(prefix_add(ACC_W'(sum), ACC_W'({majority, 1'b0}), 1'b0));
  endfunction

  logic signed [PW-1:0] product_re_2;
  logic signed [PW-1:0] product_im_2;
  logic                 first_2;
  logic                 last_2;
  logic [4:0]           shift_2;
  logic [TAG_W-1:0]     tag_2;

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_re_2 <= three_row_sum(re_rows_1[0], re_rows_1[1], re_rows_1[2]);
    product_im_2 <= three_row_sum(im_rows_1[0], im_rows_1[1], im_rows_1[2]);
    first_2      <= first_1;
    last_2       <= last_1;
    shift_2      <= shift_1;
    tag_2        <= tag_1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: saturating accumulate
  // --------------------------------------------------------------------------
  logic signed [ACC_W-1:0] acc_re;
  logic signed [ACC_W-1:0] acc_im;
  logic signed [ACC_W-1:0] next_re;
  logic signed [ACC_W-1:0] next_im;
  logic [4:0]              shift_3;
  logic [TAG_W-1:0]        tag_3;

  function automatic logic signed [ACC_W-1:0] accumulate(
    input logic                    start,
    input logic signed [ACC_W-1:0] acc,
    input logic signed [PW-1:0]    product
  );
    logic signed [ACC_W-1:0] addend;
    logic signed [ACC_W-1:0] total;
    addend = ACC_W'(product);
    total  = prefix_add(acc, addend, 1'b0);
    if (start) begin
      return addend;
    end
    if (acc[ACC_W-1] == addend[ACC_W-1] && total[ACC_W-1] != acc[ACC_W-1]) begin
      return acc[ACC_W-1] ? {1'b1, {(ACC_W-1){1'b0}}} : {1'b0, {(ACC_W-1){1'b1}}};
    end
    return total;
  endfunction

  assign next_re = accumulate(first_2, acc_re, product_re_2);
  assign next_im = accumulate(first_2, acc_im, product_im_2);

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      emit_3 <= 1'b0;
    end else begin
      emit_3 <= valid_2 & last_2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_2) begin
      acc_re <= next_re;
      acc_im <= next_im;
    end
    shift_3 <= shift_2;
    tag_3   <= tag_2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: round, saturate and output
  // --------------------------------------------------------------------------
  // rnd(x, s) is (x >> s) + x[s-1]. Shifting {x, 0} by s gives both terms,
  // and shift 0 leaves a zero rounding bit.
  function automatic logic signed [15:0] round_saturate(
    input logic signed [ACC_W-1:0] acc,
    input logic [4:0]              shift
  );
    logic signed [ACC_W:0]   shifted;
    logic signed [ACC_W-1:0] quotient;
    logic                    round_bit;
    logic                    above;
    logic                    below;
    logic                    at_top;
    shifted   = $signed({acc, 1'b0}) >>> shift;
    quotient  = shifted[ACC_W:1];
    round_bit = shifted[0];
    above     = ~quotient[ACC_W-1] & (|quotient[ACC_W-2:15]);
    below     = quotient[ACC_W-1] & ~(&quotient[ACC_W-2:15]);
    at_top    = ~(|quotient[ACC_W-1:15]) & (&quotient[14:0]) & round_bit;
    if (above || at_top) begin
      return 16'sh7fff;
    end
    if (below) begin
      return 16'sh8000;
    end
    return 16'(prefix_add(ACC_W'(quotient[15:0]), '0, round_bit));
  endfunction

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      res.valid <= 1'b0;
    end else begin
      res.valid <= emit_3;
    end
  end

  // A result holds until the next one, because the sequencer writes results
  // back some cycles after they appear
  always_ff @(posedge gated_clk) begin
    if (emit_3) begin
      res.sum.re  <= round_saturate(acc_re, shift_3);
      res.sum.im  <= round_saturate(acc_im, shift_3);
      res.wide_re <= acc_re;
      res.wide_im <= acc_im;
      res.tag     <= tag_3;
    end
  end

endmodule
