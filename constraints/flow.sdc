# ============================================================================
# flow.sdc   Functional timing for placement and repair
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1017.25 [get_ports clk]

# ----------------------------------------------------------------------------
# Report clock
# ----------------------------------------------------------------------------
# The report clock gate's enable toggles every core cycle, so its output rises
# on every second rising edge of clk and is created there as clk divided by two.
create_generated_clock -name rpt_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_report_clock.u_gate.u_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is left free here, unlike in the sign-off modes, so that the shift
# paths through the scan muxes get hold repair in the flow.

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

# Estimate stream, west edge
set estimate_inputs [get_ports {est_valid est_type[*] est_data[*]}]
set_input_delay  {*}$clk_outside -max 400 $estimate_inputs
set_input_delay  {*}$clk_outside -min 0   $estimate_inputs
set_output_delay {*}$clk_outside -max 400 [get_ports est_ready]
set_output_delay {*}$clk_outside -min 0   [get_ports est_ready]

# Report stream, east edge
set report_outputs [get_ports {rpt_valid rpt_first rpt_last rpt_data[*]}]
set_output_delay {*}$rpt_outside -max 1000 $report_outputs
set_output_delay {*}$rpt_outside -min 0    $report_outputs
set_input_delay  {*}$rpt_outside -max 1000 [get_ports rpt_ready]
set_input_delay  {*}$rpt_outside -min 0    [get_ports rpt_ready]
set_output_delay {*}$clk_outside -max 400  [get_ports rpt_phase]
set_output_delay {*}$clk_outside -min 0    [get_ports rpt_phase]

# Resets, north edge
set_input_delay {*}$clk_outside -max 500  [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0    [get_ports rst_n]
set_input_delay {*}$rpt_outside -max 1000 [get_ports rpt_rst_n]
set_input_delay {*}$rpt_outside -min 0    [get_ports rpt_rst_n]

# Scan, north edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$clk_outside -max 500 $scan_inputs
set_input_delay  {*}$clk_outside -min 0   $scan_inputs
set_output_delay {*}$clk_outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$clk_outside -min 0   [get_ports scan_out[*]]

# scan_en reaches every scan flip-flop and clock gate. It is tied low in
# functional operation and changes only in test, where every clock runs at
# the 10 ns of the shift mode, so a change has 10 ns to arrive. Nine core
# cycles (9.16 ns) and four report cycles (8.14 ns) lie within that, and the
# hold checks stay on the launching edge.
set scan_enable [get_ports scan_en]
set_multicycle_path -setup 9     -from $scan_enable -to [get_clocks clk]
set_multicycle_path -hold  8 -end -from $scan_enable -to [get_clocks clk]
set_multicycle_path -setup 4     -from $scan_enable -to [get_clocks rpt_clk]
set_multicycle_path -hold  3 -end -from $scan_enable -to [get_clocks rpt_clk]
