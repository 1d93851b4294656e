// ============================================================================
// coef_bank.sv   One coefficient bank and its channel registers
// ============================================================================

module coef_bank
  import catboat_pmi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  mem_cmd_t    seq_cmd,
  input  mem_cmd_t    pursuit_cmd,
  input  mem_cmd_t    combiner_cmd,
  output logic [63:0] rdata
);

  // --------------------------------------------------------------------------
  // Channel registers
  // --------------------------------------------------------------------------
  // Owners never overlap, so their commands are ORed
  mem_cmd_t    cmd;
  logic        enable;
  logic        write;
  logic        read_done;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] macro_rdata;

  assign cmd = seq_cmd | pursuit_cmd | combiner_cmd;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      enable    <= 1'b0;
      write     <= 1'b0;
      read_done <= 1'b0;
    end else begin
      enable    <= cmd.read | cmd.write;
      write     <= cmd.write;
      read_done <= enable & ~write;
    end
  end

  always_ff @(posedge clk) begin
    addr <= cmd.addr;
    if (cmd.write) begin
      wdata <= cmd.wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  sram_256x64 u_macro (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable),
    .write   (write),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (macro_rdata)
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------
  // Read data is held until the next read
  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_rdata;
    end
  end

endmodule
