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
  // Six carry-save levels leave two rows, the first level in stage 0 and the
  // other five in stage 1.
  localparam int ROWS   = 18;
  localparam int LEVELS = 6;

  typedef logic [PW-1:0] row_t;

  // Sign extension constant of the Booth rows, -2^(2k+16) for each row of
  // both products
  localparam row_t SIGN_CONSTANT = 33'h1_5556_0000;

  // Ops use shift 0, 14, 15, 16 or 17 only. Stage 0 turns the shift into a
  // one-hot select over this table, and any other value selects shift 0.
  localparam int ROUNDINGS = 5;

  typedef logic [ROUNDINGS-1:0] round_t;

  function automatic int round_shift(input int select);
    return (select == 0) ? 0 : 13 + select;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Sum or carry row of a carry-save adder, three rows into two
  function automatic row_t level_row(input row_t x, input row_t y, input row_t z, input logic carry);
    logic [PW-2:0] majority;
    majority = (x[PW-2:0] & y[PW-2:0]) | (x[PW-2:0] & z[PW-2:0]) | (y[PW-2:0] & z[PW-2:0]);
    return carry ? {majority, 1'b0} : x ^ y ^ z;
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
  // Stage 0: partial products and the first carry-save level
  // --------------------------------------------------------------------------
  // Radix-4 Booth digits of b.re and b.im. Part 0 (real) takes b.re for a.re
  // and -b.im for a.im, part 1 (imaginary) b.im for a.re and b.re for a.im.
  typedef struct packed {
    logic one;
    logic two;
    logic neg;
  } digit_t;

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

  digit_t re_digit [8];
  digit_t im_digit [8];
  digit_t digits [2][16];
  row_t   rows [2][ROWS];
  round_t round_select;

  for (genvar k = 0; k < 8; k++) begin : g_digit
    logic [2:0] re_bits;
    logic [2:0] im_bits;

    if (k == 0) begin : g_low
      assign re_bits = {op.b.re[1:0], 1'b0};
      assign im_bits = {op.b.im[1:0], 1'b0};
    end else begin : g_high
      assign re_bits = op.b.re[2*k+1:2*k-1];
      assign im_bits = op.b.im[2*k+1:2*k-1];
    end

    assign re_digit[k] = booth_digit(re_bits);
    assign im_digit[k] = booth_digit(im_bits);

    assign digits[0][k]         = re_digit[k];
    assign digits[0][8 + k].one = im_digit[k].one;
    assign digits[0][8 + k].two = im_digit[k].two;
    assign digits[0][8 + k].neg = ~im_digit[k].neg;
    assign digits[1][k]         = im_digit[k];
    assign digits[1][8 + k]     = re_digit[k];
  end

  // Partial product rows. The +1 of a negative row k sits at bit 2k of row
  // k+1, which is free there.
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int k = 0; k < 8; k++) begin
        rows[part][k]     = booth_row(op.a.re, digits[part][k], k);
        rows[part][8 + k] = booth_row(op.a.im, digits[part][8 + k], k);
      end

      for (int k = 0; k < 7; k++) begin
        rows[part][k + 1][2*k] = digits[part][k].neg;
        rows[part][9 + k][2*k] = digits[part][8 + k].neg;
      end

      rows[part][16]     = SIGN_CONSTANT;
      rows[part][16][14] = digits[part][7].neg;
      rows[part][17]     = '0;
      rows[part][17][14] = digits[part][15].neg;
    end
  end

  always_comb begin
    round_select = '0;
    for (int i = 1; i < ROUNDINGS; i++) begin
      round_select[i] = (op.shift == 5'(round_shift(i)));
    end
    round_select[0] = ~|round_select;
  end

  // Shifts outside the table
  always_ff @(posedge clk) begin
    if (rst_core_n && op.valid) begin
      assert (!reset_seen || (op.shift == 5'd0) || !round_select[0]);
    end
  end

  // Carry-save levels, row slot by row slot. Slot 2t of a level is the sum
  // and slot 2t+1 the carry of triple t of the level before.
  localparam int STAGE_0_ROWS = rows_at(1);

  row_t             level_0 [2][STAGE_0_ROWS];
  row_t             rows_0 [2][STAGE_0_ROWS];
  logic             first_0;
  logic             last_0;
  round_t           round_0;
  logic [TAG_W-1:0] tag_0;

  for (genvar part = 0; part < 2; part++) begin : g_level_0
    for (genvar slot = 0; slot < STAGE_0_ROWS; slot++) begin : g_slot
      if (slot < 2 * (ROWS / 3)) begin : g_add
        assign level_0[part][slot] = level_row(rows[part][3*(slot/2)], rows[part][3*(slot/2)+1],
                                               rows[part][3*(slot/2)+2], slot % 2 == 1);
      end else begin : g_pass
        assign level_0[part][slot] = rows[part][3*(ROWS/3) + slot - 2*(ROWS/3)];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= op.valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    rows_0  <= level_0;
    first_0 <= op.first;
    last_0  <= op.last;
    round_0 <= round_select;
    tag_0   <= op.tag;
  end

  // --------------------------------------------------------------------------
  // Stage 1: carry-save compression
  // --------------------------------------------------------------------------
  row_t compressed [2][2];

  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar level = 1; level < LEVELS; level++) begin : g_level
      localparam int INPUTS  = rows_at(level);
      localparam int OUTPUTS = rows_at(level + 1);

      row_t stage_in  [INPUTS];
      row_t stage_out [OUTPUTS];

      for (genvar slot = 0; slot < INPUTS; slot++) begin : g_input
        if (level == 1) begin : g_first
          assign stage_in[slot] = rows_0[part][slot];
        end else begin : g_next
          assign stage_in[slot] = g_level[level-1].stage_out[slot];
        end
      end

      for (genvar slot = 0; slot < OUTPUTS; slot++) begin : g_slot
        if (slot < 2 * (INPUTS / 3)) begin : g_add
          assign stage_out[slot] = level_row(stage_in[3*(slot/2)], stage_in[3*(slot/2)+1],
                                             stage_in[3*(slot/2)+2], slot % 2 == 1);
        end else begin : g_pass
          assign stage_out[slot] = stage_in[3*(INPUTS/3) + slot - 2*(INPUTS/3)];
        end
      end
    end

    assign compressed[part][0] = g_level[LEVELS-1].stage_out[0];
    assign compressed[part][1] = g_level[LEVELS-1].stage_out[1];
  end

  row_t             re_rows_1 [2];
  row_t             im_rows_1 [2];
  logic             first_1;
  logic             last_1;
  round_t           round_1;
  logic [TAG_W-1:0] tag_1;

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge gated_clk) begin
    re_rows_1 <= compressed[0];
    im_rows_1 <= compressed[1];
    first_1   <= first_0;
    last_1    <= last_0;
    round_1   <= round_0;
    tag_1     <= tag_0;
  end

  // --------------------------------------------------------------------------
  // Stage 2: final add
  // --------------------------------------------------------------------------
  logic signed [PW-1:0] product_re_2;
  logic signed [PW-1:0] product_im_2;
  logic                 first_2;
  logic                 last_2;
  round_t               round_2;
  logic [TAG_W-1:0]     tag_2;

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_re_2 <= PW'(prefix_add(ACC_W'(re_rows_1[0]), ACC_W'(re_rows_1[1]), 1'b0));
    product_im_2 <= PW'(prefix_add(ACC_W'(im_rows_1[0]), ACC_W'(im_rows_1[1]), 1'b0));
    first_2      <= first_1;
    last_2       <= last_1;
    round_2      <= round_1;
    tag_2        <= tag_1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: saturating accumulate
  // --------------------------------------------------------------------------
  // The accumulator keeps its saturation in two flags, so that the overflow
  // test drives only the flags. Its value is ACC_MAX with at_max, ACC_MIN
  // with at_min and sum otherwise. A saturated accumulator takes the product
  // through a second adder, where ACC_MIN + x is x with bit 39 inverted and
  // ACC_MAX + x is x - 1 with bit 39 inverted.
  typedef struct packed {
    logic                    at_max;
    logic                    at_min;
    logic signed [ACC_W-1:0] sum;
  } acc_t;

  localparam logic signed [ACC_W-1:0] ACC_MAX = {1'b0, {(ACC_W-1){1'b1}}};
  localparam logic signed [ACC_W-1:0] ACC_MIN = {1'b1, {(ACC_W-1){1'b0}}};

  function automatic logic signed [ACC_W-1:0] acc_value(input acc_t acc);
    if (acc.at_max) begin
      return ACC_MAX;
    end
    if (acc.at_min) begin
      return ACC_MIN;
    end
    return acc.sum;
  endfunction

  function automatic acc_t accumulate(
    input logic                 start,
    input acc_t                 acc,
    input logic signed [PW-1:0] product
  );
    logic signed [ACC_W-1:0] addend;
    logic signed [ACC_W-1:0] total;
    logic signed [ACC_W-1:0] below_max;
    logic                    overflow;
    acc_t                    next;
    addend    = ACC_W'(product);
    total     = prefix_add(acc.sum, addend, 1'b0);
    below_max = prefix_add(addend, {ACC_W{1'b1}}, 1'b0) ^ ACC_MIN;
    overflow  = (acc.sum[ACC_W-1] == addend[ACC_W-1]) && (total[ACC_W-1] != acc.sum[ACC_W-1]);
    if (start) begin
      next.at_max = 1'b0;
      next.at_min = 1'b0;
      next.sum    = addend;
    end else if (acc.at_max) begin
      next.at_max = ~addend[ACC_W-1] & (|addend);
      next.at_min = 1'b0;
      next.sum    = below_max;
    end else if (acc.at_min) begin
      next.at_max = 1'b0;
      next.at_min = addend[ACC_W-1];
      next.sum    = addend ^ ACC_MIN;
    end else begin
      next.at_max = overflow & ~acc.sum[ACC_W-1];
      next.at_min = overflow & acc.sum[ACC_W-1];
      next.sum    = total;
    end
    return next;
  endfunction

  acc_t             acc_re;
  acc_t             acc_im;
  acc_t             result_re;
  acc_t             result_im;
  round_t           round_re_3;
  round_t           round_im_3;
  logic [TAG_W-1:0] tag_3;

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      emit_3 <= 1'b0;
    end else begin
      emit_3 <= valid_2 & last_2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_2) begin
      acc_re <= accumulate(first_2, acc_re, product_re_2);
      acc_im <= accumulate(first_2, acc_im, product_im_2);
    end
  end

  // The output stage reads copies of the accumulator, loaded only for a last
  // op, which keep its wide load off the accumulator loop. Each output word
  // has its own copy of the rounding select. The two copies load on
  // different conditions, both sufficient, so that synthesis keeps them
  // apart.
  always_ff @(posedge gated_clk) begin
    if (valid_2 && last_2) begin
      result_re  <= accumulate(first_2, acc_re, product_re_2);
      result_im  <= accumulate(first_2, acc_im, product_im_2);
      round_re_3 <= round_2;
    end
    if (valid_2) begin
      round_im_3 <= round_2;
    end
    tag_3 <= tag_2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: round, saturate and output
  // --------------------------------------------------------------------------
  // rnd(x, s) is (x >> s) + x[s-1]. For each shift the low sixteen bits of
  // the quotient, the rounding bit and the range tests on bits 38 down to
  // 15+s are taken straight from the sum and merged by the select. A
  // saturated accumulator is out of range at every shift.
  function automatic logic signed [15:0] round_saturate(
    input acc_t   acc,
    input round_t select
  );
    logic [ACC_W-17:0] range_mask;
    logic [15:0]       window;
    logic              round_bit;
    logic              high_ones;
    logic              high_zeros;
    logic              above;
    logic              below;
    logic              at_top;
    logic [15:0]       rounded;
    window     = select[0] ? acc.sum[15:0] : 16'd0;
    round_bit  = 1'b0;
    high_ones  = select[0] & (&acc.sum[ACC_W-2:15]);
    high_zeros = select[0] & ~(|acc.sum[ACC_W-2:15]);
    for (int i = 1; i < ROUNDINGS; i++) begin
      range_mask = {(ACC_W-16){1'b1}} << round_shift(i);
      window     = window | (select[i] ? acc.sum[round_shift(i) +: 16] : 16'd0);
      round_bit  = round_bit | (select[i] & acc.sum[round_shift(i) - 1]);
      high_ones  = high_ones | (select[i] & (&(acc.sum[ACC_W-2:15] | ~range_mask)));
      high_zeros = high_zeros | (select[i] & ~(|(acc.sum[ACC_W-2:15] & range_mask)));
    end
    above   = ~acc.sum[ACC_W-1] & ~high_zeros;
    below   = acc.sum[ACC_W-1] & ~high_ones;
    at_top  = ~acc.sum[ACC_W-1] & high_zeros & ~window[15] & (&window[14:0]) & round_bit;
    rounded = window + 16'(round_bit);
    if (acc.at_max || (!acc.at_min && (above || at_top))) begin
      return 16'sh7fff;
    end
    if (acc.at_min || below) begin
      return 16'sh8000;
    end
    return rounded;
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
      res.sum.re  <= round_saturate(result_re, round_re_3);
      res.sum.im  <= round_saturate(result_im, round_im_3);
      res.wide_re <= acc_value(result_re);
      res.wide_im <= acc_value(result_im);
      res.tag     <= tag_3;
    end
  end

endmodule
