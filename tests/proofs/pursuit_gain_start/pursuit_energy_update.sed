# ============================================================================
# pursuit_energy_update.sed   Energy groups marked as update groups
# ============================================================================
# rtl/pursuit.sv

s/^    issued.update = (state != ENERGY);$/    issued.update = 1'b1;/
