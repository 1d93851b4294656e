// ============================================================================
// report_if.sv   Report stream output stage on the report clock
// ============================================================================

module report_if (
  input  logic        rpt_clk,
  input  logic        rst_rpt_n,

  input  logic [65:0] buffer_word [4],
  input  logic [2:0]  write_pointer,
  output logic [2:0]  read_pointer,
  output logic        rpt_busy,

  output logic        rpt_valid,
  output logic        rpt_first,
  output logic        rpt_last,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready
);

  logic available;
  logic load;

  assign available = (write_pointer != read_pointer);
  assign load      = available & (~rpt_valid | rpt_ready);

  always_ff @(posedge rpt_clk) begin
    if (!rst_rpt_n) begin
      rpt_valid    <= 1'b0;
      rpt_first    <= 1'b0;
      rpt_last     <= 1'b0;
      rpt_data     <= 64'd0;
      read_pointer <= 3'd0;
    end else if (load) begin
      rpt_valid    <= 1'b1;
      rpt_first    <= buffer_word[read_pointer[1:0]][65];
      rpt_last     <= buffer_word[read_pointer[1:0]][64];
      rpt_data     <= buffer_word[read_pointer[1:0]][63:0];
      read_pointer <= read_pointer + 3'd1;
    end else if (rpt_ready) begin
      rpt_valid <= 1'b0;
    end
  end

  assign rpt_busy = rpt_valid;

endmodule
