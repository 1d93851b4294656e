# ============================================================================
# synth.tcl   Synthesis to the kit's LVT and RVT cells
# ============================================================================

yosys -import
source flow/libraries.tcl

set top      catboat_pmi
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(REPORT_DIR)
set period   $::env(CLOCK_PERIOD_PS)

# Delay target of the stage budget (780 ps), less a margin for wire
set abc_delay 700

# ----------------------------------------------------------------------------
# Cells and RTL
# ----------------------------------------------------------------------------
# Kit cells and macros are black boxes, so the RTL's clock gates and SRAM
# macros stay as instantiated.
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs {*}$macro_libs

# Simulation-only code sits under SYNTHESIS. SYNTH_LANES sets the lane
# count of a sizing build. SYNTH_UNITS keeps the units apart, so that the
# cell count of each can be read.
set defines {-D SYNTHESIS}
if {[info exists ::env(SYNTH_LANES)] && $::env(SYNTH_LANES) ne ""} {
  lappend defines -D CATBOAT_PMI_LANES=$::env(SYNTH_LANES)
}
set by_unit [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) eq "1"}]

read_slang --top $top --single-unit --keep-hierarchy --ignore-assertions {*}$defines {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Arrays become registers before any optimisation, so that every register
# keeps the name that it has in the RTL
yosys proc
if {!$by_unit} {
  setattr -mod -unset keep_hierarchy
  flatten -noscopeinfo
}
memory_collect
memory_map
opt_clean

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Adders stay off the kit's full-adder cells and are built as Kogge-Stone
# prefix trees. The generic map gives ripple chains that ABC does not
# restructure, and a 32-bit add then took about 1,050 ps at SS.
set flatten_arg [expr {$by_unit ? "" : "-flatten"}]
synth {*}$flatten_arg -top $top -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth {*}$flatten_arg -top $top -noabc -run fine:
chformal -remove

# Register names survive into the netlist for the equivalence proof.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping for delay
# ----------------------------------------------------------------------------
setundef -zero

set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}

set macro_args {}
foreach lib $macro_libs {
  lappend macro_args -liberty $lib
}

abc -D $abc_delay {*}$liberty_args {*}$dont_use_args -constr $constraints

# ABC's fanout buffers are removed, since global placement removes every
# buffer of the netlist before it places (5,869 in run pass12) and buffers
# where the wires lie. ABC maps and sizes with its buffers in place, because
# a script without them kept slower cells on the lanes' accumulate paths
# (-251 against +61 ps at placement).
set buffer_map [file join [file dirname $reports] synth_buffer_map.v]
set handle [open $buffer_map w]
foreach vt {L R SL} {
  foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
    puts $handle "module BUFx${size}_ASAP7_75t_${vt} (input A, output Y);\n  assign Y = A;\nendmodule"
  }
}
close $handle
techmap -map $buffer_map

# ----------------------------------------------------------------------------
# Clean-up and netlist
# ----------------------------------------------------------------------------
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $reports/synth_check.txt check -mapped -assert
tee -o $reports/synth_stat.txt stat {*}$liberty_args {*}$macro_args

write_verilog -noexpr -noattr -nohex -nodec $netlist
