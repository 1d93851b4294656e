# ============================================================================
# pursuit_early_operate.sed   Lane operations a cycle ahead of the read data
# ============================================================================
# rtl/pursuit.sv

s/^  localparam age_t OPERATE_A = 8'd6;$/  localparam age_t OPERATE_A = 8'd5;/
