// ============================================================================
// catboat_pmi.sv   Top level, wiring of the units
// ============================================================================

module catboat_pmi
  import catboat_pmi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rpt_rst_n,

  input  logic         est_valid,
  input  logic [1:0]   est_type,
  input  logic [127:0] est_data,
  output logic         est_ready,

  output logic         rpt_valid,
  output logic         rpt_first,
  output logic         rpt_last,
  output logic [63:0]  rpt_data,
  input  logic         rpt_ready,
  output logic         rpt_phase,

  // scan_in is read only once the flow has stitched the chains
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Tied low until the flow stitches the chains
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  // One core reset copy a unit
  localparam int RESET_INGEST   = 0;
  localparam int RESET_ESTIMATE = 1;
  localparam int RESET_SEQUENCE = 2;
  localparam int RESET_ARRAY    = 3;
  localparam int RESET_BANK     = 4;
  localparam int RESET_ROTATION = RESET_BANK + CB_COUNT;
  localparam int RESET_ENERGY   = RESET_ROTATION + 1;
  localparam int RESET_PURSUIT  = RESET_ROTATION + 2;
  localparam int RESET_COMBINER = RESET_ROTATION + 3;
  localparam int RESET_QUANTIZE = RESET_ROTATION + 4;
  localparam int RESET_PACKER   = RESET_ROTATION + 5;
  localparam int RESET_COPIES   = RESET_ROTATION + 6;

  logic                    rpt_clk;
  logic [RESET_COPIES-1:0] rst_core_n;
  logic                    rst_rpt_n;
  logic                    rst_port_n;
  logic                    rpt_hold;

  reset_pipe #(
    .CORE_COPIES (RESET_COPIES)
  ) u_reset_pipe (
    .clk        (clk),
    .rpt_clk    (rpt_clk),
    .rst_n      (rst_n),
    .rpt_rst_n  (rpt_rst_n),
    .rst_core_n (rst_core_n),
    .rst_rpt_n  (rst_rpt_n),
    .rst_port_n (rst_port_n),
    .rpt_hold   (rpt_hold)
  );

  report_clock u_report_clock (
    .clk       (clk),
    .rpt_hold  (rpt_hold),
    .scan_en   (scan_en),
    .rpt_clk   (rpt_clk),
    .rpt_phase (rpt_phase)
  );

  // --------------------------------------------------------------------------
  // Ingest and estimate buffers
  // --------------------------------------------------------------------------
  logic         eb_wr_en;
  logic [1:0]   eb_wr_point;
  logic [7:0]   eb_wr_addr;
  logic [127:0] eb_wr_data;
  logic         rep_valid;
  logic         rep_set;
  logic         rep_take;
  logic         eb_release;
  logic         quant_done;
  cfg_t         cfg [2];

  ingest u_ingest (
    .clk         (clk),
    .rst_core_n  (rst_core_n[RESET_INGEST]),
    .rst_port_n  (rst_port_n),
    .scan_en     (scan_en),
    .est_valid   (est_valid),
    .est_type    (est_type),
    .est_data    (est_data),
    .est_ready   (est_ready),
    .eb_wr_en    (eb_wr_en),
    .eb_wr_point (eb_wr_point),
    .eb_wr_addr  (eb_wr_addr),
    .eb_wr_data  (eb_wr_data),
    .rep_valid   (rep_valid),
    .rep_set     (rep_set),
    .rep_take    (rep_take),
    .eb_release  (eb_release),
    .quant_done  (quant_done),
    .cfg         (cfg)
  );

  logic       eb_rd_en;
  logic [1:0] eb_rd_point;
  logic       eb_rd_pol;
  logic [7:0] eb_rd_addr;
  logic       eb_rd_odd;
  cplx_t      eb_operand;

  estimate_buffer u_estimate_buffer (
    .clk         (clk),
    .rst_core_n  (rst_core_n[RESET_ESTIMATE]),
    .scan_en     (scan_en),
    .eb_wr_en    (eb_wr_en),
    .eb_wr_point (eb_wr_point),
    .eb_wr_addr  (eb_wr_addr),
    .eb_wr_data  (eb_wr_data),
    .rd_en       (eb_rd_en),
    .rd_point    (eb_rd_point),
    .rd_pol      (eb_rd_pol),
    .rd_addr     (eb_rd_addr),
    .rd_odd      (eb_rd_odd),
    .operand     (eb_operand)
  );

  // --------------------------------------------------------------------------
  // Sequencer and MAC array
  // --------------------------------------------------------------------------
  logic       act_set;
  lane_op_t   seq_op      [LANES];
  lane_op_t   pursuit_op  [LANES];
  lane_op_t   combiner_op [LANES];
  lane_res_t  lane_res    [LANES];
  logic       rs_start;
  logic       rs_active;
  logic       rs_pending;
  logic [3:0] group [POINTS];
  logic       pursuit_start;
  logic       pursuit_done;
  logic       combine_start;
  logic       combine_done;
  logic       quant_start;

  mem_cmd_t    seq_cmd      [CB_COUNT];
  mem_cmd_t    pursuit_cmd  [CB_COUNT];
  mem_cmd_t    combiner_cmd [CB_COUNT];
  logic [63:0] cb_rdata     [CB_COUNT];

  sequencer u_sequencer (
    .clk           (clk),
    .rst_core_n    (rst_core_n[RESET_SEQUENCE]),
    .rep_valid     (rep_valid),
    .rep_set       (rep_set),
    .rep_take      (rep_take),
    .eb_release    (eb_release),
    .cfg           (cfg),
    .act_set       (act_set),
    .eb_rd_en      (eb_rd_en),
    .eb_rd_point   (eb_rd_point),
    .eb_rd_pol     (eb_rd_pol),
    .eb_rd_addr    (eb_rd_addr),
    .eb_rd_odd     (eb_rd_odd),
    .eb_operand    (eb_operand),
    .seq_op        (seq_op),
    .lane_res      (lane_res),
    .seq_cmd       (seq_cmd),
    .cb_rdata      (cb_rdata),
    .rs_start      (rs_start),
    .rs_active     (rs_active),
    .rs_pending    (rs_pending),
    .group         (group),
    .pursuit_start (pursuit_start),
    .pursuit_done  (pursuit_done),
    .combine_start (combine_start),
    .combine_done  (combine_done),
    .quant_start   (quant_start),
    .quant_done    (quant_done)
  );

  mac_array u_mac_array (
    .clk         (clk),
    .rst_core_n  (rst_core_n[RESET_ARRAY]),
    .scan_en     (scan_en),
    .seq_op      (seq_op),
    .pursuit_op  (pursuit_op),
    .combiner_op (combiner_op),
    .lane_res    (lane_res)
  );

  // --------------------------------------------------------------------------
  // Coefficient banks, CB(2p+q) in g_coef_bank[2p+q]
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < CB_COUNT; bank++) begin : g_coef_bank
    coef_bank u_coef_bank (
      .clk          (clk),
      .rst_core_n   (rst_core_n[RESET_BANK + bank]),
      .scan_en      (scan_en),
      .seq_cmd      (seq_cmd[bank]),
      .pursuit_cmd  (pursuit_cmd[bank]),
      .combiner_cmd (combiner_cmd[bank]),
      .rdata        (cb_rdata[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Rotation search and energy buffers
  // --------------------------------------------------------------------------
  mem_cmd_t    rs_cmd   [ES_COUNT];
  mem_cmd_t    cm_cmd;
  mem_cmd_t    q_cmd;
  logic [31:0] es_rdata [ES_COUNT];

  rotation_search u_rotation_search (
    .clk        (clk),
    .rst_core_n (rst_core_n[RESET_ROTATION]),
    .scan_en    (scan_en),
    .rs_start   (rs_start),
    .rs_active  (rs_active),
    .rs_pending (rs_pending),
    .lane_res   (lane_res),
    .rs_cmd     (rs_cmd),
    .es_rdata   (es_rdata),
    .group      (group)
  );

  energy_buffer u_energy_buffer (
    .clk        (clk),
    .rst_core_n (rst_core_n[RESET_ENERGY]),
    .scan_en    (scan_en),
    .rs_cmd     (rs_cmd),
    .cm_cmd     (cm_cmd),
    .q_cmd      (q_cmd),
    .rdata      (es_rdata)
  );

  // --------------------------------------------------------------------------
  // Pursuit and combining
  // --------------------------------------------------------------------------
  logic [3:0] sel_count;
  sel_t       sel [SELECTIONS];
  logic [7:0] fd_mask;

  pursuit u_pursuit (
    .clk           (clk),
    .rst_core_n    (rst_core_n[RESET_PURSUIT]),
    .scan_en       (scan_en),
    .pursuit_start (pursuit_start),
    .pursuit_done  (pursuit_done),
    .cfg           (cfg),
    .act_set       (act_set),
    .pursuit_op    (pursuit_op),
    .lane_res      (lane_res),
    .pursuit_cmd   (pursuit_cmd),
    .cb_rdata      (cb_rdata),
    .sel_count     (sel_count),
    .sel           (sel)
  );

  combiner u_combiner (
    .clk           (clk),
    .rst_core_n    (rst_core_n[RESET_COMBINER]),
    .combine_start (combine_start),
    .combine_done  (combine_done),
    .cfg           (cfg),
    .act_set       (act_set),
    .sel_count     (sel_count),
    .sel           (sel),
    .combiner_op   (combiner_op),
    .lane_res      (lane_res),
    .combiner_cmd  (combiner_cmd),
    .cb_rdata      (cb_rdata),
    .cm_cmd        (cm_cmd),
    .fd_mask       (fd_mask)
  );

  // --------------------------------------------------------------------------
  // Quantizer and report path
  // --------------------------------------------------------------------------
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
  logic        rpt_busy;

  quantizer u_quantizer (
    .clk         (clk),
    .rst_core_n  (rst_core_n[RESET_QUANTIZE]),
    .scan_en     (scan_en),
    .quant_start (quant_start),
    .quant_done  (quant_done),
    .cfg         (cfg),
    .act_set     (act_set),
    .group       (group),
    .sel_count   (sel_count),
    .sel         (sel),
    .fd_mask     (fd_mask),
    .q_cmd       (q_cmd),
    .es_rdata    (es_rdata[0]),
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
    .rst_core_n    (rst_core_n[RESET_PACKER]),
    .rst_rpt_n     (rst_rpt_n),
    .scan_en       (scan_en),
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

  report_if u_report_if (
    .rpt_clk       (rpt_clk),
    .rst_rpt_n     (rst_rpt_n),
    .buffer_word   (buffer_word),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .rpt_busy      (rpt_busy),
    .rpt_valid     (rpt_valid),
    .rpt_first     (rpt_first),
    .rpt_last      (rpt_last),
    .rpt_data      (rpt_data),
    .rpt_ready     (rpt_ready)
  );

endmodule
