// ============================================================================
// twiddle_rom.sv   Sixteen-point twiddle table
// ============================================================================

module twiddle_rom
  import catboat_pmi_pkg::*;
(
  input  logic [3:0] index,
  output cplx_t      twiddle
);

  // W[k] = e^(-j 2 pi k / 16) with 1.0 = 16384
  always_comb begin
    case (index)
      4'd0:    twiddle = '{re:  16'sd16384, im:  16'sd0};
      4'd1:    twiddle = '{re:  16'sd15137, im: -16'sd6270};
      4'd2:    twiddle = '{re:  16'sd11585, im: -16'sd11585};
      4'd3:    twiddle = '{re:  16'sd6270,  im: -16'sd15137};
      4'd4:    twiddle = '{re:  16'sd0,     im: -16'sd16384};
      4'd5:    twiddle = '{re: -16'sd6270,  im: -16'sd15137};
      4'd6:    twiddle = '{re: -16'sd11585, im: -16'sd11585};
      4'd7:    twiddle = '{re: -16'sd15137, im: -16'sd6270};
      4'd8:    twiddle = '{re: -16'sd16384, im:  16'sd0};
      4'd9:    twiddle = '{re: -16'sd15137, im:  16'sd6270};
      4'd10:   twiddle = '{re: -16'sd11585, im:  16'sd11585};
      4'd11:   twiddle = '{re: -16'sd6270,  im:  16'sd15137};
      4'd12:   twiddle = '{re:  16'sd0,     im:  16'sd16384};
      4'd13:   twiddle = '{re:  16'sd6270,  im:  16'sd15137};
      4'd14:   twiddle = '{re:  16'sd11585, im:  16'sd11585};
      default: twiddle = '{re:  16'sd15137, im:  16'sd6270};
    endcase
  end

endmodule
