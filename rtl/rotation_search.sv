// ============================================================================
// rotation_search.sv   Beam energies and the rotation group of each point
// ============================================================================

module rotation_search
  import catboat_pmi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // Control from the sequencer
  input  logic        rs_start,
  input  logic        rs_active,
  output logic        rs_pending,

  // Beam outputs from the lanes
  input  lane_res_t   lane_res [LANES],

  // Energy buffers
  output mem_cmd_t    rs_cmd   [ES_COUNT],
  input  logic [31:0] es_rdata [ES_COUNT],

  output logic [3:0]  group    [POINTS]
);

  // --------------------------------------------------------------------------
  // Beam tag
  // --------------------------------------------------------------------------
  // The sequencer tags the last op of each beam output. The energy address
  // {point[0], g, b} is the low byte and point[1] selects the buffer.
  localparam int TAG_BEAM  = 15;
  localparam int TAG_CLEAR = 14;
  localparam int TAG_FINAL = 13;

  // --------------------------------------------------------------------------
  // Sizes of the power trees
  // --------------------------------------------------------------------------
  // A square of 16 bits has 16 rows, which pack into 9 because rows i and
  // i + 9 do not overlap. Two squares and the rounding constant make 18.
  localparam int PW     = 32;
  localparam int ROWS   = 18;
  localparam int LEVELS = 6;

  typedef logic [PW-1:0] row_t;

  function automatic int rows_at(input int inputs, input int level);
    int count;
    count = inputs;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Carry-save levels that leave two rows
  function automatic int term_levels(input int inputs);
    int level;
    level = 0;
    while (rows_at(inputs, level) > 2) begin
      level++;
    end
    return level;
  endfunction

  function automatic row_t sum_row(input row_t x, input row_t y, input row_t z);
    return x ^ y ^ z;
  endfunction

  function automatic row_t carry_row(input row_t x, input row_t y, input row_t z);
    return {(x[PW-2:0] & y[PW-2:0]) | (x[PW-2:0] & z[PW-2:0]) | (y[PW-2:0] & z[PW-2:0]), 1'b0};
  endfunction

  // Kogge-Stone carries. The adders are written out because the flow maps a
  // plain + to a ripple chain.
  function automatic logic [PW-1:0] prefix_carries(
    input logic [PW-1:0] x,
    input logic [PW-1:0] y,
    input logic          carry_in
  );
    logic [PW-1:0] group_generate;
    logic [PW-1:0] group_propagate;
    group_generate     = x & y;
    group_propagate    = x ^ y;
    group_generate[0]  = group_generate[0] | (group_propagate[0] & carry_in);
    for (int level = 0; level < 5; level++) begin
      for (int i = PW - 1; i >= (1 << level); i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
      end
    end
    return group_generate;
  endfunction

  function automatic logic [PW-1:0] prefix_add(input logic [PW-1:0] x, input logic [PW-1:0] y, input logic carry_in);
    return x ^ y ^ PW'({prefix_carries(x, y, carry_in), carry_in});
  endfunction

  // x > y for unsigned words, from the borrow of y - x
  function automatic logic greater(input logic [PW-1:0] x, input logic [PW-1:0] y);
    logic [PW-1:0] carries;
    carries = prefix_carries(y, ~x, 1'b1);
    return ~carries[PW-1];
  endfunction

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic gated_clk;
  logic busy;
  logic valid_a;
  logic valid_b;
  logic valid_c;
  logic valid_e;
  logic final_write;
  logic access;

  assign rs_pending = valid_a | valid_b | valid_c | valid_e | final_write;
  assign busy       = rs_start | rs_active | rs_pending | access | ~rst_core_n;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Stage A: transport and magnitudes
  // --------------------------------------------------------------------------
  // Every lane delivers its output of the beam in the same cycle and holds
  // it through the next, when beams are at least two cycles apart. Tree j
  // takes lane j in the first cycle and lane j + TREES in the second. Idle
  // lanes, and trees with no second lane, take zero, whose rounded power is
  // zero.
  localparam int TREES = (LANES + 1) / 2;

  logic             take;
  logic             second_take;
  logic             second_a;
  cplx_t            value        [TREES];
  logic [15:0]      magnitude_re [TREES];
  logic [15:0]      magnitude_im [TREES];
  logic [TAG_W-1:0] tag_a;

  assign take        = rs_active & lane_res[0].valid & lane_res[0].tag[TAG_BEAM];
  assign second_take = valid_a & ~second_a;

  function automatic logic [15:0] magnitude(input logic signed [15:0] part);
    return part[15] ? 16'(prefix_add(PW'(~part), '0, 1'b1)) : part;
  endfunction

  for (genvar tree = 0; tree < TREES; tree++) begin : g_select
    cplx_t first_value;
    cplx_t second_value;

    assign first_value = lane_res[tree].valid ? lane_res[tree].sum : '0;

    if (tree + TREES < LANES) begin : g_second
      logic present;

      always_ff @(posedge gated_clk) begin
        present <= lane_res[tree + TREES].valid;
      end

      assign second_value = present ? lane_res[tree + TREES].sum : '0;
    end else begin : g_none
      assign second_value = '0;
    end

    assign value[tree] = second_take ? second_value : first_value;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      valid_a  <= 1'b0;
      second_a <= 1'b0;
    end else begin
      valid_a  <= take | second_take;
      second_a <= second_take;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int tree = 0; tree < TREES; tree++) begin
      magnitude_re[tree] <= magnitude(value[tree].re);
      magnitude_im[tree] <= magnitude(value[tree].im);
    end
    tag_a <= lane_res[0].tag;
  end

  // Beams two cycles apart
  always_ff @(posedge gated_clk) begin
    if (rst_core_n) begin
      assert (!reset_seen || !(take && second_take));
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: square rows and carry-save compression
  // --------------------------------------------------------------------------
  function automatic row_t square_row(input logic [15:0] u, input int i);
    row_t row;
    row        = '0;
    row[2*i]   = u[i];
    for (int j = i + 1; j < 16; j++) begin
      row[i+j+1] = u[i] & u[j];
    end
    return row;
  endfunction

  row_t rows [TREES][ROWS];

  always_comb begin
    for (int tree = 0; tree < TREES; tree++) begin
      for (int i = 0; i < 9; i++) begin
        rows[tree][i]     = square_row(magnitude_re[tree], i);
        rows[tree][9 + i] = square_row(magnitude_im[tree], i);
        if (i < 7) begin
          rows[tree][i]     = rows[tree][i] | square_row(magnitude_re[tree], i + 9);
          rows[tree][9 + i] = rows[tree][9 + i] | square_row(magnitude_im[tree], i + 9);
        end
      end

      // Rounding constant of (pow + 8) div 16, in a free bit of row 7
      rows[tree][7][3] = 1'b1;
    end
  end

  row_t compressed [TREES][2];

  for (genvar tree = 0; tree < TREES; tree++) begin : g_tree
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int INPUTS  = rows_at(ROWS, level);
      localparam int OUTPUTS = rows_at(ROWS, level + 1);

      row_t stage_in  [INPUTS];
      row_t stage_out [OUTPUTS];

      for (genvar slot = 0; slot < INPUTS; slot++) begin : g_input
        if (level == 0) begin : g_first
          assign stage_in[slot] = rows[tree][slot];
        end else begin : g_next
          assign stage_in[slot] = g_level[level-1].stage_out[slot];
        end
      end

      for (genvar triple = 0; triple < INPUTS / 3; triple++) begin : g_adder
        assign stage_out[2*triple]   = sum_row(stage_in[3*triple], stage_in[3*triple+1], stage_in[3*triple+2]);
        assign stage_out[2*triple+1] = carry_row(stage_in[3*triple], stage_in[3*triple+1], stage_in[3*triple+2]);
      end

      for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : g_pass
        assign stage_out[2*(INPUTS/3)+rest] = stage_in[3*(INPUTS/3)+rest];
      end
    end

    assign compressed[tree][0] = g_level[LEVELS-1].stage_out[0];
    assign compressed[tree][1] = g_level[LEVELS-1].stage_out[1];
  end

  row_t             sum_b    [TREES];
  row_t             carry_b  [TREES];
  logic             second_b;
  logic [TAG_W-1:0] tag_b;

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int tree = 0; tree < TREES; tree++) begin
      sum_b[tree]   <= compressed[tree][0];
      carry_b[tree] <= compressed[tree][1];
    end
    second_b <= second_a;
    tag_b    <= tag_a;
  end

  // --------------------------------------------------------------------------
  // Stage C: rounded terms, summed in carry-save form
  // --------------------------------------------------------------------------
  // (s + c) div 16 is s div 16 + c div 16 + the carry out of the low four
  // bits, so a tree's term needs no adder. The carry goes into the free low
  // bit of a carry row. The first cycle of a beam clears the sum and the
  // second adds to it. Every row is non-negative and LANES terms of at most
  // 2^27 fit 30 bits, so the rows are cut to 30 bits.
  localparam int TERM_W      = 30;
  localparam int TERM_ROWS   = 2 * TREES + 2;
  localparam int TERM_LEVELS = term_levels(TERM_ROWS);

  function automatic int triples_before(input int level);
    int count;
    count = 0;
    for (int step = 0; step < level; step++) begin
      count += rows_at(TERM_ROWS, step) / 3;
    end
    return count;
  endfunction

  logic [TREES-1:0]  low_carry;
  row_t              term_rows [TERM_ROWS];
  logic [TERM_W-1:0] sum_c;
  logic [TERM_W-1:0] carry_c;
  logic              second_c;
  logic [TAG_W-1:0]  tag_c;

  for (genvar tree = 0; tree < TREES; tree++) begin : g_term
    logic [PW-1:0] carries;

    assign carries                = prefix_carries(PW'(sum_b[tree][3:0]), PW'(carry_b[tree][3:0]), 1'b0);
    assign low_carry[tree]        = carries[3];
    assign term_rows[2*tree]      = PW'(sum_b[tree][PW-1:4]);
    assign term_rows[2*tree + 1]  = PW'(carry_b[tree][PW-1:4]);
  end

  assign term_rows[2*TREES]     = second_b ? PW'(sum_c) : '0;
  assign term_rows[2*TREES + 1] = second_b ? PW'(carry_c) : '0;

  for (genvar level = 0; level < TERM_LEVELS; level++) begin : g_terms
    localparam int INPUTS  = rows_at(TERM_ROWS, level);
    localparam int OUTPUTS = rows_at(TERM_ROWS, level + 1);
    localparam int FIRST   = triples_before(level);

    row_t stage_in  [INPUTS];
    row_t stage_out [OUTPUTS];

    for (genvar slot = 0; slot < INPUTS; slot++) begin : g_input
      if (level == 0) begin : g_first
        assign stage_in[slot] = term_rows[slot];
      end else begin : g_next
        assign stage_in[slot] = g_terms[level-1].stage_out[slot];
      end
    end

    for (genvar triple = 0; triple < INPUTS / 3; triple++) begin : g_adder
      row_t carry;

      assign carry                 = carry_row(stage_in[3*triple], stage_in[3*triple+1], stage_in[3*triple+2]);
      assign stage_out[2*triple]   = sum_row(stage_in[3*triple], stage_in[3*triple+1], stage_in[3*triple+2]);

      if (FIRST + triple < TREES) begin : g_low
        assign stage_out[2*triple+1] = {carry[PW-1:1], low_carry[FIRST + triple]};
      end else begin : g_plain
        assign stage_out[2*triple+1] = carry;
      end
    end

    for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : g_pass
      assign stage_out[2*(INPUTS/3)+rest] = stage_in[3*(INPUTS/3)+rest];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      valid_c <= 1'b0;
    end else begin
      valid_c <= valid_b;
    end
  end

  always_ff @(posedge gated_clk) begin
    sum_c    <= g_terms[TERM_LEVELS-1].stage_out[0][TERM_W-1:0];
    carry_c  <= g_terms[TERM_LEVELS-1].stage_out[1][TERM_W-1:0];
    second_c <= second_b;
    tag_c    <= tag_b;
  end

  // --------------------------------------------------------------------------
  // Stage E: read word and terms
  // --------------------------------------------------------------------------
  // The read data is at the buffer outputs when the sum of the lanes is
  // complete, and the two are reduced to two rows for the energy adder
  row_t             energy_read;
  row_t             sum_e;
  row_t             carry_e;
  logic [TAG_W-1:0] tag_e;

  assign energy_read = tag_c[TAG_CLEAR] ? 32'd0 : es_rdata[tag_c[8]];

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      valid_e <= 1'b0;
    end else begin
      valid_e <= valid_c & second_c;
    end
  end

  always_ff @(posedge gated_clk) begin
    sum_e   <= sum_row(energy_read, PW'(sum_c), PW'(carry_c));
    carry_e <= carry_row(energy_read, PW'(sum_c), PW'(carry_c));
    tag_e   <= tag_c;
  end

  // --------------------------------------------------------------------------
  // Read-modify-write of the energy
  // --------------------------------------------------------------------------
  // The read goes out with the lane outputs and its data meets the sum of
  // the lanes in stage E, for a write five cycles after the read. Beams come
  // every other cycle, so the write falls between two reads. The first
  // group writes the new sum without a read, which clears the energy.
  // Sixteen terms of at most 2^27 stay below 2^32, so the add never
  // saturates.
  logic        read_issue;
  logic        write_issue;
  logic [31:0] energy_new;

  assign read_issue  = take & ~lane_res[0].tag[TAG_CLEAR];
  assign write_issue = valid_e;
  assign access      = rs_cmd[0].read | rs_cmd[0].write | rs_cmd[1].read | rs_cmd[1].write;

  assign energy_new = prefix_add(sum_e, carry_e, 1'b0);

  // One access a buffer a cycle
  always_ff @(posedge gated_clk) begin
    if (rst_core_n) begin
      assert (!reset_seen || !(read_issue && write_issue));
    end
  end

  for (genvar bank = 0; bank < ES_COUNT; bank++) begin : g_command
    always_ff @(posedge gated_clk) begin
      if (!rst_core_n) begin
        rs_cmd[bank].read  <= 1'b0;
        rs_cmd[bank].write <= 1'b0;
      end else begin
        rs_cmd[bank].read  <= read_issue & (lane_res[0].tag[8] == 1'(bank));
        rs_cmd[bank].write <= write_issue & (tag_e[8] == 1'(bank));
      end
    end

    // Address and data are zero while idle, because ES0 ORs its owners
    always_ff @(posedge gated_clk) begin
      if (read_issue) begin
        rs_cmd[bank].addr <= lane_res[0].tag[7:0];
      end else if (write_issue) begin
        rs_cmd[bank].addr <= tag_e[7:0];
      end else begin
        rs_cmd[bank].addr <= 8'd0;
      end
      rs_cmd[bank].wdata <= write_issue ? 64'(energy_new) : 64'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Group choice
  // --------------------------------------------------------------------------
  // The group holding the largest final energy wins, the lowest group on a
  // tie. A point's energies are final when its last antenna writes them.
  logic [1:0]  final_point;
  logic [3:0]  final_group;
  logic [31:0] final_energy;
  logic        best_valid;
  logic [1:0]  best_point;
  logic [3:0]  best_group;
  logic [31:0] best_energy;
  logic        take_best;

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      final_write <= 1'b0;
    end else begin
      final_write <= write_issue & tag_e[TAG_FINAL];
    end
  end

  // The command registers of a final write still hold its word and address
  assign final_point  = {rs_cmd[1].write, rs_cmd[0].addr[7]};
  assign final_group  = rs_cmd[0].addr[6:3];
  assign final_energy = rs_cmd[0].wdata[31:0];

  assign take_best = ~best_valid
                   | (final_point != best_point)
                   | greater(final_energy, best_energy)
                   | ((final_energy == best_energy) & (final_group < best_group));

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n || rs_start) begin
      best_valid <= 1'b0;
    end else if (final_write) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (final_write && take_best) begin
      best_point  <= final_point;
      best_group  <= final_group;
      best_energy <= final_energy;
    end
  end

  for (genvar point = 0; point < POINTS; point++) begin : g_group
    always_ff @(posedge gated_clk) begin
      if (!rst_core_n || rs_start) begin
        group[point] <= 4'd0;
      end else if (final_write && take_best && final_point == 2'(point)) begin
        group[point] <= final_group;
      end
    end
  end

endmodule
