// ============================================================================
// packer_gate_miter.sv   Gated report buffer against one clocked every cycle
// ============================================================================

module packer_gate_miter
  import catboat_pmi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rpt_rst_n,
  input  logic        quant_start,
  input  cfg_t        cfg [2],
  input  logic        act_set,
  input  logic [3:0]  group [4],
  input  logic [3:0]  sel_count,
  input  sel_t        sel [8],
  input  logic [7:0]  fd_mask,
  input  logic [31:0] es_rdata,
  input  logic        rpt_ready
);

  // --------------------------------------------------------------------------
  // Resets, report clock and quantizer
  // --------------------------------------------------------------------------
  // As wired in the top level, with one core reset copy and the scan enable
  // at 0. Both packers feed the quantizer the same flags, which the lemmas
  // below hold equal.
  logic        rpt_clk;
  logic        rst_core_n;
  logic        rst_rpt_n;
  logic        rpt_hold;
  logic        rpt_phase;
  logic        quant_done;
  mem_cmd_t    q_cmd;
  logic        item_valid;
  logic        item_word;
  logic        item_first;
  logic        item_last;
  logic [63:0] item_data;
  logic        pack_space;
  logic        pack_idle;

  reset_pipe #(
    .CORE_COPIES (1)
  ) u_reset_pipe (
    .clk        (clk),
    .rpt_clk    (rpt_clk),
    .rst_n      (rst_n),
    .rpt_rst_n  (rpt_rst_n),
    .rst_core_n (rst_core_n),
    .rst_rpt_n  (rst_rpt_n),
    .rst_port_n (),
    .rpt_hold   (rpt_hold)
  );

  report_clock u_report_clock (
    .clk       (clk),
    .rpt_hold  (rpt_hold),
    .scan_en   (1'b0),
    .rpt_clk   (rpt_clk),
    .rpt_phase (rpt_phase)
  );

  quantizer u_quantizer (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .scan_en     (1'b0),
    .quant_start (quant_start),
    .quant_done  (quant_done),
    .cfg         (cfg),
    .act_set     (act_set),
    .group       (group),
    .sel_count   (sel_count),
    .sel         (sel),
    .fd_mask     (fd_mask),
    .q_cmd       (q_cmd),
    .es_rdata    (es_rdata),
    .item_valid  (item_valid),
    .item_word   (item_word),
    .item_first  (item_first),
    .item_last   (item_last),
    .item_data   (item_data),
    .pack_space  (pack_space),
    .pack_idle   (pack_idle)
  );

  // --------------------------------------------------------------------------
  // Report paths
  // --------------------------------------------------------------------------
  // One packer with its clock gate as built and one with the gate always
  // open, each read by its own report stage
  logic [65:0] gated_word [4];
  logic [2:0]  gated_write;
  logic [2:0]  gated_read;
  logic        gated_busy;
  logic        gated_valid;
  logic        gated_first;
  logic        gated_last;
  logic [63:0] gated_data;
  logic [65:0] open_word [4];
  logic [2:0]  open_write;
  logic [2:0]  open_read;
  logic        open_busy;
  logic        open_space;
  logic        open_idle;
  logic        open_valid;
  logic        open_first;
  logic        open_last;
  logic [63:0] open_data;

  packer u_gated (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .rst_rpt_n     (rst_rpt_n),
    .scan_en       (1'b0),
    .item_valid    (item_valid),
    .item_word     (item_word),
    .item_first    (item_first),
    .item_last     (item_last),
    .item_data     (item_data),
    .pack_space    (pack_space),
    .pack_idle     (pack_idle),
    .buffer_word   (gated_word),
    .write_pointer (gated_write),
    .read_pointer  (gated_read),
    .rpt_busy      (gated_busy)
  );

  report_if u_gated_report (
    .rpt_clk       (rpt_clk),
    .rst_rpt_n     (rst_rpt_n),
    .buffer_word   (gated_word),
    .write_pointer (gated_write),
    .read_pointer  (gated_read),
    .rpt_busy      (gated_busy),
    .rpt_valid     (gated_valid),
    .rpt_first     (gated_first),
    .rpt_last      (gated_last),
    .rpt_data      (gated_data),
    .rpt_ready     (rpt_ready)
  );

  packer u_open (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .rst_rpt_n     (rst_rpt_n),
    .scan_en       (1'b1),
    .item_valid    (item_valid),
    .item_word     (item_word),
    .item_first    (item_first),
    .item_last     (item_last),
    .item_data     (item_data),
    .pack_space    (open_space),
    .pack_idle     (open_idle),
    .buffer_word   (open_word),
    .write_pointer (open_write),
    .read_pointer  (open_read),
    .rpt_busy      (open_busy)
  );

  report_if u_open_report (
    .rpt_clk       (rpt_clk),
    .rst_rpt_n     (rst_rpt_n),
    .buffer_word   (open_word),
    .write_pointer (open_write),
    .read_pointer  (open_read),
    .rpt_busy      (open_busy),
    .rpt_valid     (open_valid),
    .rpt_first     (open_first),
    .rpt_last      (open_last),
    .rpt_data      (open_data),
    .rpt_ready     (rpt_ready)
  );

  // --------------------------------------------------------------------------
  // Reset order
  // --------------------------------------------------------------------------
  // Facts of the reset pipe, the report clock and the report stage, proved
  // on their own from the same start by the proof report_reset_order. The
  // report stage is cleared before the report reset is released, or on the
  // edge that releases it, and the core reset always holds the report domain.
  logic cleared;

  always_ff @(posedge rpt_clk) begin
    cleared <= !rst_rpt_n;
  end

  always_comb begin
    assume (!(!rst_rpt_n && u_reset_pipe.rst_done_n && u_reset_pipe.rpt_sample_n)
            || cleared || u_report_clock.divide_enable);
    assume (!(!rst_rpt_n && cleared) || (gated_read == 3'd0 && !gated_valid && open_read == 3'd0 && !open_valid));
    assume (rst_core_n || !rst_rpt_n);
  end

  // --------------------------------------------------------------------------
  // Common start
  // --------------------------------------------------------------------------
  // The run starts in a block reset, with both domains held in reset and
  // every register that the reset clears at its reset value. Both report
  // paths hold the same state, and every other register holds any value.
  // The clock gate latches are left free.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started
            || (!rst_core_n && !rst_rpt_n && !item_valid && u_quantizer.state == 3'd0
             && !u_reset_pipe.rst_sample_n && !u_reset_pipe.rst_stage_n && !u_reset_pipe.rst_done_n
             && rpt_hold && u_report_clock.divide_enable && cleared
             && !u_quantizer.pipe_valid[1] && !u_quantizer.pipe_valid[2] && !u_quantizer.pipe_valid[3]
             && !u_quantizer.pipe_valid[4] && !u_quantizer.pipe_valid[5] && !u_quantizer.pipe_valid[6]
             && !u_quantizer.pipe_valid[7]
             && gated_write == 3'd0 && gated_read == 3'd0 && u_gated.fill == 3'd0
             && !pack_space && !pack_idle && !u_gated.in_report && !u_gated.discard && !gated_valid
             && gated_word == open_word && gated_write == open_write && gated_read == open_read
             && pack_space == open_space && pack_idle == open_idle
             && u_gated.in_report == u_open.in_report && u_gated.discard == u_open.discard
             && u_gated.fill == u_open.fill
             && gated_valid == open_valid && gated_first == open_first
             && gated_last == open_last && gated_data == open_data));
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  always_comb begin
    assert (gated_valid == open_valid && gated_first == open_first
            && gated_last == open_last && gated_data == open_data);
  end

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------
  // The pointers and flags do not depend on the gate. Out of the report
  // reset, at most three beats wait, so the entry at the write pointer is
  // never one that the report stage can load, and a head beat, which writes
  // a whole entry, only comes with no field collected. In the report reset
  // the report stage loads nothing, and the write pointer may already be
  // cleared while the read pointer is not.
  logic [2:0] occupancy;

  assign occupancy = gated_write - gated_read;

  always_comb begin
    assert (gated_write == open_write && gated_read == open_read && u_gated.fill == u_open.fill);
    assert (pack_space == open_space && pack_idle == open_idle);
    assert (u_gated.in_report == u_open.in_report && u_gated.discard == u_open.discard);
    assert (!rst_rpt_n || occupancy <= 3'd3);
    assert (!item_word || u_gated.fill == 3'd0);
    for (int e = 0; e < 4; e++) begin
      if (rst_rpt_n && {1'b0, 2'(e - 32'(gated_read[1:0]))} < occupancy) begin
        assert (gated_word[e] == open_word[e]);
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (u_gated.fill != 3'd0 && 3'(b) != u_gated.fill) begin
        assert (gated_word[gated_write[1:0]][8*b +: 8] == open_word[gated_write[1:0]][8*b +: 8]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Room in the report buffer
  // --------------------------------------------------------------------------
  // A field is in flight for eight cycles from its read, and a head beat for
  // one. The buffer holds 8 occupancy + fill fields, and a read needs the
  // room flag, which is at most 16 fields, so buffer and flight never exceed
  // 25 fields. A report has an even number of fields, so its last field
  // lands at an odd fill, and the last beat, padded to a whole entry, does
  // not make a fourth waiting beat.
  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] LOAD   = 3'd1;
  localparam logic [2:0] PASS1  = 3'd2;
  localparam logic [2:0] DRAIN1 = 3'd3;
  localparam logic [2:0] WAIT   = 3'd4;
  localparam logic [2:0] HEAD   = 3'd5;
  localparam logic [2:0] PASS2  = 3'd6;
  localparam logic [2:0] DRAIN2 = 3'd7;

  logic       fielding;
  logic [3:0] flight;
  logic       flight_odd;
  logic [5:0] held;
  logic [5:0] coming;
  logic       issued_odd = 1'b0;

  assign fielding = (u_quantizer.state == PASS2) || (u_quantizer.state == DRAIN2);

  always_comb begin
    flight = {3'd0, item_valid && !item_word};
    if (fielding) begin
      for (int k = 1; k <= 7; k++) begin
        flight = flight + {3'd0, u_quantizer.pipe_valid[k]};
      end
    end
  end

  assign flight_odd = flight[0];
  assign coming     = {2'd0, flight} + ((item_valid && item_word) ? 6'd8 : 6'd0);
  assign held       = {occupancy, 3'd0} + {3'd0, u_gated.fill};

  always_ff @(posedge clk) begin
    if (u_quantizer.state == HEAD) begin
      issued_odd <= 1'b0;
    end else if (u_quantizer.state == PASS2 && u_quantizer.issue) begin
      issued_odd <= ~issued_odd;
    end
  end

  // Buffer and flight
  always_comb begin
    if (rst_rpt_n) begin
      assert (!pack_space || held <= 6'd16);
      if (!u_gated.discard) begin
        assert (coming + held <= 6'd25);
      end else begin
        assert (held == 6'd0);
      end
    end
    if (u_quantizer.state == WAIT && pack_idle && rst_rpt_n) begin
      assert (held == 6'd0);
    end
    if (u_quantizer.state == HEAD) begin
      assert (u_quantizer.head_beat != 2'd3);
    end
    if (u_quantizer.state == HEAD && rst_rpt_n && !u_gated.discard) begin
      assert (coming + held <= {1'b0, u_quantizer.head_beat, 3'd0});
    end
  end

  // Items and the read pipeline. No read follows the last one of a pass.
  always_comb begin
    if (item_valid) begin
      assert (item_word ? (u_quantizer.state == HEAD || u_quantizer.state == PASS2)
                        : (fielding || u_quantizer.state == IDLE));
      assert (!(item_word && item_last));
    end
    if (item_valid && !item_word && item_last) begin
      assert (u_quantizer.state == IDLE);
    end
    if (u_quantizer.state == HEAD && u_quantizer.head_beat != 2'd0) begin
      assert (item_valid && item_word);
    end
    if (fielding || (u_quantizer.state == HEAD && u_quantizer.head_beat == 2'd2)) begin
      assert (u_gated.in_report);
    end
    for (int j = 1; j <= 7; j++) begin
      if (u_quantizer.state == IDLE || u_quantizer.state == LOAD || u_quantizer.state == WAIT
          || u_quantizer.state == HEAD || (item_valid && item_word)) begin
        assert (!u_quantizer.pipe_valid[j]);
      end
      if (u_quantizer.state == PASS1 || u_quantizer.state == PASS2) begin
        assert (!(u_quantizer.pipe_valid[j] && u_quantizer.pipe_last[j]));
      end
      for (int k = 1; k < j; k++) begin
        if (u_quantizer.state == DRAIN1 || u_quantizer.state == DRAIN2) begin
          assert (!(u_quantizer.pipe_valid[j] && u_quantizer.pipe_last[j] && u_quantizer.pipe_valid[k]));
        end
      end
    end
  end

  // Parity of the fields. issued_odd follows the reads of the pass from the
  // enabled taps below the current one and, in polarization 1, those of
  // polarization 0.
  always_comb begin
    if (u_quantizer.state == PASS2) begin
      assert (issued_odd == ((^(u_quantizer.fd_mask_q & ((8'd1 << u_quantizer.tap) - 8'd1)))
                             ^ (u_quantizer.pol & (^u_quantizer.fd_mask_q))));
    end
    if (u_quantizer.state == DRAIN2) begin
      assert (!issued_odd);
    end
    if (fielding && rst_rpt_n && !u_gated.discard) begin
      assert ((u_gated.fill[0] ^ flight_odd) == issued_odd);
    end
    if (item_valid && !item_word && item_last && rst_rpt_n && !u_gated.discard) begin
      assert (u_gated.fill[0]);
    end
  end

endmodule
