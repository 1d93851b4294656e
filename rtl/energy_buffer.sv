// ============================================================================
// energy_buffer.sv   Energy and combined coefficient buffers ES0 and ES1
// ============================================================================

module energy_buffer
  import catboat_pmi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  mem_cmd_t    rs_cmd [ES_COUNT],
  input  mem_cmd_t    cm_cmd,
  input  mem_cmd_t    q_cmd,
  output logic [31:0] rdata  [ES_COUNT]
);

  for (genvar bank = 0; bank < ES_COUNT; bank++) begin : g_bank
    // ------------------------------------------------------------------------
    // Channel registers
    // ------------------------------------------------------------------------
    // Owners never overlap, so their commands are ORed. Only ES0 is shared.
    mem_cmd_t    cmd;
    logic        enable;
    logic        write;
    logic        read_done;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [31:0] macro_rdata;

    if (bank == 0) begin : g_shared
      assign cmd = rs_cmd[bank] | cm_cmd | q_cmd;
    end else begin : g_own
      assign cmd = rs_cmd[bank];
    end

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
        wdata <= cmd.wdata[31:0];
      end
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------
    sram_256x32 u_macro (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (enable),
      .write   (write),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (macro_rdata)
    );

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      if (read_done) begin
        rdata[bank] <= macro_rdata;
      end
    end
  end

endmodule
