# catboat_pmi.limits.toml -- targets of the Catboat-PMI specification

kind = "block"
kit  = "asap7"

# The first plan was about 50,000 cells and this ceiling is twice that,
# since synthesis settings alone move the count by half. The planned size
# was later corrected to about 70,500 cells at three lanes.
cells = 100000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7; M8 and M9 carry power only.
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power estimates for power and static IR, added to each instance.
[power]
macro_mw.fakeram_256x64  = 2.0
macro_mw.fakeram7_256x32 = 1.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Core clock, 983.04 MHz (32 x 30.72 MHz)
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.01725
uncertainty_ns = [0.008, 0.030]

# Report clock, core clock divided by two inside the block
[[timing.clock]]
name           = ["rpt_clk"]
modes          = ["func"]
period_ns      = 2.0345
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Estimate stream, west edge, estimator abutting
[[timing.port]]
name      = ["est_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
load_ff   = 10.0

# Report clock phase marker, east edge, on clk
[[timing.port]]
name      = ["rpt_phase"]
modes     = ["func"]
output_ns = [0.0, 0.4]
load_ff   = 20.0

# Report stream, east edge, UCI encoder one block away, on rpt_clk
[[timing.port]]
name      = ["rpt_*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
load_ff   = 20.0

# Block reset, north edge
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.5]

# Scan ports in functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, clock included
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Throughput: a full report in at most 38,000 core cycles at four lanes,
# which is 152,000 lane-cycles; fewer lanes may take proportionally longer.
# The workload run prints 'FIGURE report_cycles N' and 'FIGURE lanes N'.
[[goal]]
figure = "report_cycles_over_budget"
value  = "bench_report_cycles - max(38000, 152000 / bench_lanes)"
max    = 0

# Outline at RTL freeze: 53% utilization of the synthesized cells with the
# macros at three lanes (10,506 + 11,938 um2), core about 42,350 um2 at 5:1,
# die with its margins about 462 x 94 um
[[goal]]
figure = "die_area_um2"
max    = 43600

# Power recovery: at most 90% of release 1.5's 119.3 mW at TT on the
# workload run (run pass18), with the SRAM figures as estimates
[[goal]]
figure = "power_mw"
max    = 107.3
