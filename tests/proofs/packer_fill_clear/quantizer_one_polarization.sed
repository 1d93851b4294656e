# ============================================================================
# quantizer_one_polarization.sed   Last selection ending after one polarization
# ============================================================================
# rtl/quantizer.sv

s/^  assign selection_end = ({1'b0, sel_index} == count_q - 4'd1) \& pol;$/  assign selection_end = ({1'b0, sel_index} == count_q - 4'd1);/
