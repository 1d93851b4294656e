// ============================================================================
// packer_fill_check.sv   No single-field beat and no buffer overrun
// ============================================================================

module packer_fill_check
  import catboat_pmi_pkg::*;
#(
  parameter bit LEMMAS = 1'b1
) (
  input  logic                         clk,
  input  logic                         rst_in,
  input  logic                         rpt_rst_in,
  input  logic                         quant_start,
  input  logic [1:0][$bits(cfg_t)-1:0] cfg_bits,
  input  logic                         act_set,
  input  logic [POINTS-1:0][3:0]       group_bits,
  input  logic [3:0]                   sel_count,
  input  logic [SELECTIONS-1:0][$bits(sel_t)-1:0] sel_bits,
  input  logic [7:0]                   fd_mask,
  input  logic [31:0]                  es_rdata,
  input  logic                         read_step,
  input  logic                         read_clear,
  input  logic                         rpt_busy
);

  // Both resets come from registers of the reset pipeline, and the report
  // domain is in reset whenever the core is
  logic rst_core_n;
  logic rst_rpt_n;

  always_ff @(posedge clk) begin
    rst_core_n <= rst_in;
    rst_rpt_n  <= rst_in && rpt_rst_in;
  end

  // Quantizer states
  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] LOAD   = 3'd1;
  localparam logic [2:0] PASS1  = 3'd2;
  localparam logic [2:0] DRAIN1 = 3'd3;
  localparam logic [2:0] WAIT   = 3'd4;
  localparam logic [2:0] HEAD   = 3'd5;
  localparam logic [2:0] PASS2  = 3'd6;
  localparam logic [2:0] DRAIN2 = 3'd7;

  cfg_t        cfg   [2];
  logic [3:0]  group [POINTS];
  sel_t        sel   [SELECTIONS];
  mem_cmd_t    q_cmd;
  logic        quant_done;
  logic        item_valid;
  logic        item_word;
  logic        item_first;
  logic        item_last;
  logic [63:0] item_data;
  logic        pack_space;
  logic        pack_idle;
  logic [65:0] buffer_word [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;

  for (genvar i = 0; i < 2; i++) begin : g_cfg
    assign cfg[i] = cfg_bits[i];
  end
  for (genvar p = 0; p < POINTS; p++) begin : g_point
    assign group[p] = group_bits[p];
  end
  for (genvar j = 0; j < SELECTIONS; j++) begin : g_sel
    assign sel[j] = sel_bits[j];
  end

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

  packer u_packer (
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
    .buffer_word   (buffer_word),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .rpt_busy      (rpt_busy)
  );

  // --------------------------------------------------------------------------
  // Report side
  // --------------------------------------------------------------------------
  // The read pointer moves on by one only while an entry is available. The
  // report reset may clear it on any edge that it spans, and it has cleared
  // it before the reset ends (Catboat-PMI Interface, section 4.4).
  logic       flush_seen = 1'b0;

  always_ff @(posedge clk) begin
    flush_seen <= u_packer.flush;
    if (u_packer.flush) begin
      if (read_clear) begin
        read_pointer <= 3'd0;
      end
    end else if (read_step && read_pointer != write_pointer) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  always_comb begin
    if (flush_seen && !u_packer.flush) begin
      assume (read_pointer == 3'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Start from a reset
  // --------------------------------------------------------------------------
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_core_n && !rst_rpt_n);
    end
  end

  // --------------------------------------------------------------------------
  // Field parity
  // --------------------------------------------------------------------------
  // A report has sel_count * 2 * popcount(fd_mask) fields, an even number.
  // The parity of the fields issued in pass 2 follows from the position of
  // the read loop, and each field is issued, travels as a tag, waits in the
  // item register and is then offered to the packer.
  logic       field_parity;
  logic       issued_parity;
  logic       tag_parity;
  logic       item_field;
  logic [7:0] taps_below;

  assign item_field    = item_valid && !item_word;
  assign taps_below    = u_quantizer.fd_mask_q & ((8'd1 << u_quantizer.tap) - 8'd1);
  assign issued_parity = (u_quantizer.state == PASS2)
                       && ((u_quantizer.pol && ^u_quantizer.fd_mask_q) ^ (^taps_below));
  assign tag_parity    = (u_quantizer.state == PASS2 || u_quantizer.state == DRAIN2)
                       && ^{u_quantizer.pipe_valid[1], u_quantizer.pipe_valid[2], u_quantizer.pipe_valid[3],
                            u_quantizer.pipe_valid[4], u_quantizer.pipe_valid[5], u_quantizer.pipe_valid[6],
                            u_quantizer.pipe_valid[7]};

  // Fields offered since the last header beat, and whether every item since
  // that header beat was kept
  logic whole = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_core_n || item_valid && item_word) begin
      field_parity <= 1'b0;
    end else if (item_field) begin
      field_parity <= !field_parity;
    end
    if (!rst_core_n || u_packer.flush) begin
      whole <= 1'b0;
    end else if (u_packer.keep && item_word) begin
      whole <= 1'b1;
    end
  end

  // Fields and beats on their way to the report buffer, in fields. The
  // quantizer issues in pass 2 only while at most two beats wait, so the
  // total stays within the four entries.
  logic [2:0] occupancy;
  logic [3:0] tags;
  logic [2:0] header_left;
  logic [6:0] total;

  assign occupancy   = write_pointer - read_pointer;
  assign tags        = (u_quantizer.state == PASS2 || u_quantizer.state == DRAIN2)
                     ? 4'(u_quantizer.pipe_valid[1]) + 4'(u_quantizer.pipe_valid[2]) + 4'(u_quantizer.pipe_valid[3])
                     + 4'(u_quantizer.pipe_valid[4]) + 4'(u_quantizer.pipe_valid[5]) + 4'(u_quantizer.pipe_valid[6])
                     + 4'(u_quantizer.pipe_valid[7]) : 4'd0;
  assign header_left = ((u_quantizer.state == HEAD) ? 3'd3 - 3'(u_quantizer.head_beat) : 3'd0)
                     + 3'(item_valid && item_word);
  assign total       = 7'd8 * (7'(occupancy) + 7'(header_left)) + 7'(u_packer.fill) + 7'(tags) + 7'(item_field);

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------
  // A kept field that ends a report never comes first in its beat, so every
  // field beat that is pushed has had its second byte written. No item is
  // kept while four beats wait, so the entry being filled is never one that
  // the report side may read.
  always_comb begin
    if (started) begin
      assert (!(u_packer.keep && !item_word && item_last && u_packer.fill == 3'd0));
      assert (!(u_packer.keep && occupancy == 3'd4));
    end
  end

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------
  // The packer is in a report from its first header beat to its last field.
  // Outside the passes no tag is in flight and the read loop is at its start.
  logic quiet;
  logic behind_last;

  // A tag issued after the last one of its pass
  always_comb begin
    behind_last = 1'b0;
    for (int j = 2; j <= 7; j++) begin
      for (int k = 1; k < j; k++) begin
        if (u_quantizer.pipe_valid[j] && u_quantizer.pipe_last[j] && u_quantizer.pipe_valid[k]) begin
          behind_last = 1'b1;
        end
      end
    end
  end

  assign quiet = (u_quantizer.state == IDLE) || (u_quantizer.state == LOAD) || (u_quantizer.state == WAIT)
              || (u_quantizer.state == HEAD);

  // The broken input is checked against the property alone
  if (LEMMAS) begin : g_lemmas
    always_comb begin
      if (started) begin
        assert ((field_parity ^ tag_parity ^ item_field) == issued_parity);
        assert (rst_core_n || !rst_rpt_n);
        assert (u_packer.flush || !(u_quantizer.state == WAIT && u_packer.pack_idle)
                || occupancy == '0 && u_packer.fill == '0);
        assert (u_packer.flush || occupancy <= 3'd4);
        assert (u_packer.flush || total <= 7'd32);
        assert (u_packer.flush || !u_packer.pack_space || occupancy <= 3'd2);
        assert (!(item_valid && item_word) || tags == '0 && u_packer.fill == '0);
        assert (u_packer.flush || !(u_quantizer.state == HEAD && u_quantizer.head_beat == 2'd0)
                || occupancy == '0 && u_packer.fill == '0);
        assert (!(u_quantizer.state == LOAD || u_quantizer.state == PASS1 || u_quantizer.state == DRAIN1
                  || u_quantizer.state == WAIT) || !item_valid);
        assert (!(u_packer.keep && !item_word) || whole);
        assert (!whole || u_packer.fill[0] == field_parity);
        assert (!(whole && u_packer.discard));
        assert (!(item_field && item_last) || u_quantizer.state == IDLE);
        assert (!item_field || u_packer.in_report);
        assert (!(u_quantizer.state == PASS2 || u_quantizer.state == DRAIN2) || u_packer.in_report);
        assert (!u_packer.in_report || u_packer.discard || whole);
        assert (!quiet || {u_quantizer.pipe_valid[1], u_quantizer.pipe_valid[2], u_quantizer.pipe_valid[3],
                           u_quantizer.pipe_valid[4], u_quantizer.pipe_valid[5], u_quantizer.pipe_valid[6],
                           u_quantizer.pipe_valid[7]} == '0);
        assert (!quiet || (u_quantizer.tap == '0 && !u_quantizer.pol && u_quantizer.sel_index == '0));
        assert (!quiet || field_parity == item_field);
        assert (!(u_quantizer.state == PASS1 || u_quantizer.state == PASS2)
                || !(u_quantizer.pipe_valid[1] && u_quantizer.pipe_last[1] || u_quantizer.pipe_valid[2] && u_quantizer.pipe_last[2]
                  || u_quantizer.pipe_valid[3] && u_quantizer.pipe_last[3] || u_quantizer.pipe_valid[4] && u_quantizer.pipe_last[4]
                  || u_quantizer.pipe_valid[5] && u_quantizer.pipe_last[5] || u_quantizer.pipe_valid[6] && u_quantizer.pipe_last[6]
                  || u_quantizer.pipe_valid[7] && u_quantizer.pipe_last[7]));
        assert (!behind_last);
        assert (!(item_valid && item_word) || !item_last);
        assert (!(u_quantizer.state == HEAD) || u_quantizer.head_beat != 2'd3);
        assert (!(u_quantizer.state == HEAD && u_quantizer.head_beat != 2'd0) || item_valid && item_word);
        assert (!(u_quantizer.state == HEAD && u_quantizer.head_beat == 2'd0) || !item_valid);
        assert (!(item_valid && item_word) || (u_quantizer.state == HEAD || u_quantizer.state == PASS2) && !field_parity
                && !tag_parity && u_quantizer.tap == '0 && !u_quantizer.pol && u_quantizer.sel_index == '0);
      end
    end
  end

endmodule
