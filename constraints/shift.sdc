# ============================================================================
# shift.sdc   Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

# ----------------------------------------------------------------------------
# Report clock
# ----------------------------------------------------------------------------
# scan_en holds the report clock gate open in shift, so its output follows clk
# edge for edge and is created there with the same period.
create_generated_clock -name rpt_clk -source [get_ports clk] -edges {1 2 3} \
  [get_pins u_report_clock.u_gate.u_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds scan_en high, which opens every clock gate and puts every
# flip-flop on its chain.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate. Their
# setup and hold times both grow by it.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports *]
set_load 20 [get_ports rpt_*]

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set rpt_outside [at_mean_arrival rpt_clk]

# Core clock ports: estimate stream, rpt_phase, block reset and scan
set clk_inputs  [get_ports {est_valid est_type[*] est_data[*] rst_n scan_en scan_in[*]}]
set clk_outputs [get_ports {est_ready rpt_phase scan_out[*]}]
set_input_delay  {*}$clk_outside -max 4000 $clk_inputs
set_input_delay  {*}$clk_outside -min 0    $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0    $clk_outputs

# Report clock ports: report stream and report reset
set rpt_inputs  [get_ports {rpt_ready rpt_rst_n}]
set rpt_outputs [get_ports {rpt_valid rpt_first rpt_last rpt_data[*]}]
set_input_delay  {*}$rpt_outside -max 4000 $rpt_inputs
set_input_delay  {*}$rpt_outside -min 0    $rpt_inputs
set_output_delay {*}$rpt_outside -max 4000 $rpt_outputs
set_output_delay {*}$rpt_outside -min 0    $rpt_outputs
