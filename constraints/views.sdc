# ============================================================================
# views.sdc   Functional constraints for the timing views
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1017.25 [get_ports clk]

# ----------------------------------------------------------------------------
# Report clock
# ----------------------------------------------------------------------------
# rpt_clk is not created here. A timing model has arcs only against its clock
# ports, so the report flip-flops are timed from clk through the report clock
# gate, which gives the report ports arcs against clk.

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds scan_en low, which shuts every scan mux and leaves the
# clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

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
# The clock port has no driver here, since the timing views would count it
# into every arc that the top already times from its own clock tree.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [get_ports *]
set_load 20 [get_ports rpt_*]

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Estimate stream, west edge
set estimate_inputs [get_ports {est_valid est_type[*] est_data[*]}]
set_input_delay  {*}$clk_outside -max 400 $estimate_inputs
set_input_delay  {*}$clk_outside -min 0   $estimate_inputs
set_output_delay {*}$clk_outside -max 400 [get_ports est_ready]
set_output_delay {*}$clk_outside -min 0   [get_ports est_ready]

# Report stream, east edge. The encoder samples it on every second edge of
# clk, as rpt_phase marks them, so its paths get two cycles.
set report_outputs [get_ports {rpt_valid rpt_first rpt_last rpt_data[*]}]
set_output_delay {*}$clk_outside -max 1000 $report_outputs
set_output_delay {*}$clk_outside -min 0    $report_outputs
set_input_delay  {*}$clk_outside -max 1000 [get_ports rpt_ready]
set_input_delay  {*}$clk_outside -min 0    [get_ports rpt_ready]
set_output_delay {*}$clk_outside -max 400  [get_ports rpt_phase]
set_output_delay {*}$clk_outside -min 0    [get_ports rpt_phase]

# Resets, north edge
set_input_delay {*}$clk_outside -max 500  [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0    [get_ports rst_n]
set_input_delay {*}$clk_outside -max 1000 [get_ports rpt_rst_n]
set_input_delay {*}$clk_outside -min 0    [get_ports rpt_rst_n]

# Report clock ports, two cycles
set report_inputs [get_ports {rpt_ready rpt_rst_n}]
set_multicycle_path -setup 2 -to   $report_outputs
set_multicycle_path -hold  1 -to   $report_outputs
set_multicycle_path -setup 2 -from $report_inputs
set_multicycle_path -hold  1 -from $report_inputs

# Scan, north edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$clk_outside -max 500 $scan_inputs
set_input_delay  {*}$clk_outside -min 0   $scan_inputs
set_output_delay {*}$clk_outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$clk_outside -min 0   [get_ports scan_out[*]]
