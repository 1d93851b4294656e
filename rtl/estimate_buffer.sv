// ============================================================================
// estimate_buffer.sv   Estimate buffers EB0 to EB7 and their read pipeline
// ============================================================================

module estimate_buffer
  import catboat_pmi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // Writes from the ingest
  input  logic         eb_wr_en,
  input  logic [1:0]   eb_wr_point,
  input  logic [7:0]   eb_wr_addr,
  input  logic [127:0] eb_wr_data,

  // Reads from the sequencer
  input  logic         rd_en,
  input  logic [1:0]   rd_point,
  input  logic         rd_pol,
  input  logic [7:0]   rd_addr,
  input  logic         rd_odd,

  output cplx_t        operand
);

  // --------------------------------------------------------------------------
  // Read command transport
  // --------------------------------------------------------------------------
  // The sequencer sits beside the array, more than 150 um from EB0
  logic       cmd_en;
  logic [1:0] cmd_point;
  logic       cmd_pol;
  logic [7:0] cmd_addr;
  logic       cmd_odd;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cmd_en <= 1'b0;
    end else begin
      cmd_en <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    cmd_point <= rd_point;
    cmd_pol   <= rd_pol;
    cmd_addr  <= rd_addr;
    cmd_odd   <= rd_odd;
  end

  // --------------------------------------------------------------------------
  // Channels, one a point with EB(2p) and EB(2p+1) face to face
  // --------------------------------------------------------------------------
  // A write and a read never meet: the ingest writes only while the
  // sequencer holds no report in the buffers
  logic [63:0] captured [2][EB_COUNT/2];
  logic [63:0] wdata [2];

  // One write data register a polarization serves all four channels, since
  // its four copies would hold the same value
  always_ff @(posedge clk) begin
    wdata[0] <= eb_wr_data[63:0];
    wdata[1] <= eb_wr_data[127:64];
  end

  for (genvar point = 0; point < EB_COUNT / 2; point++) begin : g_channel
    logic        write_hit;
    logic        read_hit;
    logic        enable;
    logic        write;
    logic [7:0]  addr;
    logic [63:0] macro_rdata [2];

    assign write_hit = eb_wr_en & (eb_wr_point == 2'(point));
    assign read_hit  = cmd_en & (cmd_point == 2'(point));

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        enable <= 1'b0;
        write  <= 1'b0;
      end else begin
        enable <= write_hit | read_hit;
        write  <= write_hit;
      end
    end

    always_ff @(posedge clk) begin
      addr <= write_hit ? eb_wr_addr : cmd_addr;
    end

    for (genvar pol = 0; pol < 2; pol++) begin : g_pol
      sram_256x64 u_macro (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (enable),
        .write   (write),
        .addr    (addr),
        .wdata   (wdata[pol]),
        .rdata   (macro_rdata[pol])
      );

      // Reads come every cycle during a burst, so the capture needs no enable
      always_ff @(posedge clk) begin
        captured[pol][point] <= macro_rdata[pol];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word and port selection
  // --------------------------------------------------------------------------
  // Every lane takes the same port, the low one of the word on even steps
  logic [1:0]  point_delay [3];
  logic [2:0]  pol_delay;
  logic [2:0]  odd_delay;
  logic [63:0] word;

  always_ff @(posedge clk) begin
    point_delay[0] <= cmd_point;
    point_delay[1] <= point_delay[0];
    point_delay[2] <= point_delay[1];
    pol_delay      <= {pol_delay[1:0], cmd_pol};
    odd_delay      <= {odd_delay[1:0], cmd_odd};
  end

  assign word = captured[pol_delay[2]][point_delay[2]];

  // Operand transport towards the array
  always_ff @(posedge clk) begin
    operand <= odd_delay[2] ? word[63:32] : word[31:0];
  end

endmodule
