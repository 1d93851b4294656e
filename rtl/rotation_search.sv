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
  logic valid_d;
  logic valid_e;
  logic final_write;
  logic access;

  assign rs_pending = valid_a | valid_b | valid_c | valid_d | valid_e | final_write;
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
  // Every lane delivers its output of the beam in the same cycle. Lanes past
  // the last vector of a partial group are idle and their terms are zero.
  logic             take;
  logic [15:0]      magnitude_re [LANES];
  logic [15:0]      magnitude_im [LANES];
  logic [LANES-1:0] present_a;
  logic [TAG_W-1:0] tag_a;

  assign take = rs_active & lane_res[0].valid & lane_res[0].tag[TAG_BEAM];

  function automatic logic [15:0] magnitude(input logic signed [15:0] part);
    return part[15] ? 16'(prefix_add(PW'(~part), '0, 1'b1)) : part;
  endfunction

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= take;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      magnitude_re[lane] <= magnitude(lane_res[lane].sum.re);
      magnitude_im[lane] <= magnitude(lane_res[lane].sum.im);
      present_a[lane]    <= lane_res[lane].valid;
    end
    tag_a <= lane_res[0].tag;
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

  row_t rows [LANES][ROWS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 9; i++) begin
        rows[lane][i]     = square_row(magnitude_re[lane], i);
        rows[lane][9 + i] = square_row(magnitude_im[lane], i);
        if (i < 7) begin
          rows[lane][i]     = rows[lane][i] | square_row(magnitude_re[lane], i + 9);
          rows[lane][9 + i] = rows[lane][9 + i] | square_row(magnitude_im[lane], i + 9);
        end
      end

      // Rounding constant of (pow + 8) div 16, in a free bit of row 7
      rows[lane][7][3] = 1'b1;
    end
  end

  row_t compressed [LANES][2];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tree
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int INPUTS  = rows_at(ROWS, level);
      localparam int OUTPUTS = rows_at(ROWS, level + 1);

      row_t stage_in  [INPUTS];
      row_t stage_out [OUTPUTS];

      for (genvar slot = 0; slot < INPUTS; slot++) begin : g_input
        if (level == 0) begin : g_first
          assign stage_in[slot] = rows[lane][slot];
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

    assign compressed[lane][0] = g_level[LEVELS-1].stage_out[0];
    assign compressed[lane][1] = g_level[LEVELS-1].stage_out[1];
  end

  row_t             sum_b     [LANES];
  row_t             carry_b   [LANES];
  logic [LANES-1:0] present_b;
  logic [TAG_W-1:0] tag_b;

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum_b[lane]   <= compressed[lane][0];
      carry_b[lane] <= compressed[lane][1];
    end
    present_b <= present_a;
    tag_b     <= tag_a;
  end

  // --------------------------------------------------------------------------
  // Stage C: rounded terms
  // --------------------------------------------------------------------------
  row_t             power_sum [LANES];
  row_t             term_c    [LANES];
  logic [TAG_W-1:0] tag_c;

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      valid_c <= 1'b0;
    end else begin
      valid_c <= valid_b;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_term
    assign power_sum[lane] = prefix_add(sum_b[lane], carry_b[lane], 1'b0);

    always_ff @(posedge gated_clk) begin
      term_c[lane] <= present_b[lane] ? PW'(power_sum[lane][31:4]) : '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_c <= tag_b;
  end

  // --------------------------------------------------------------------------
  // Stage D: carry-save sum of the lanes
  // --------------------------------------------------------------------------
  // LANES terms of at most 2^27 fit 30 bits
  localparam int TERM_LEVELS = term_levels(LANES);

  row_t             sum_d;
  row_t             carry_d;
  logic [TAG_W-1:0] tag_d;

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      valid_d <= 1'b0;
    end else begin
      valid_d <= valid_c;
    end
  end

  for (genvar level = 0; level < TERM_LEVELS; level++) begin : g_terms
    localparam int INPUTS  = rows_at(LANES, level);
    localparam int OUTPUTS = rows_at(LANES, level + 1);

    row_t stage_in  [INPUTS];
    row_t stage_out [OUTPUTS];

    for (genvar slot = 0; slot < INPUTS; slot++) begin : g_input
      if (level == 0) begin : g_first
        assign stage_in[slot] = term_c[slot];
      end else begin : g_next
        assign stage_in[slot] = g_terms[level-1].stage_out[slot];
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

  always_ff @(posedge gated_clk) begin
    sum_d   <= g_terms[TERM_LEVELS-1].stage_out[0];
    carry_d <= g_terms[TERM_LEVELS-1].stage_out[1];
    tag_d   <= tag_c;
  end

  // --------------------------------------------------------------------------
  // Stage E: sum of the lanes
  // --------------------------------------------------------------------------
  logic [31:0]      terms_e;
  logic [TAG_W-1:0] tag_e;

  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      valid_e <= 1'b0;
    end else begin
      valid_e <= valid_d;
    end
  end

  always_ff @(posedge gated_clk) begin
    terms_e <= prefix_add(sum_d, carry_d, 1'b0);
    tag_e   <= tag_d;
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
  logic [31:0] energy_read;
  logic [31:0] energy_new;

  assign read_issue  = take & ~lane_res[0].tag[TAG_CLEAR];
  assign write_issue = valid_e;
  assign access      = rs_cmd[0].read | rs_cmd[0].write | rs_cmd[1].read | rs_cmd[1].write;

  // Read data arrives with the beam at stage D
  always_ff @(posedge gated_clk) begin
    energy_read <= tag_d[TAG_CLEAR] ? 32'd0 : es_rdata[tag_d[8]];
  end

  assign energy_new = prefix_add(energy_read, terms_e, 1'b0);

  // One access a buffer a cycle
  always_ff @(posedge gated_clk) begin
    if (rst_core_n) begin
      assert (!(read_issue && write_issue));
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

  always_ff @(posedge gated_clk) begin
    final_point  <= tag_e[8:7];
    final_group  <= tag_e[6:3];
    final_energy <= energy_new;
  end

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
