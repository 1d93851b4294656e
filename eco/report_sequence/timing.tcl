# ============================================================================
# timing.tcl   New paths of the change, one corner and mode
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

set corner  $::env(SEQ_CORNER)
set mode    $::env(SEQ_MODE)
set reports $::env(SEQ_REPORT_DIR)
set tag     seq_${corner}_${mode}

set libs [concat $slow_libs [string map {_LVT_ _SLVT_} [lsearch -all -inline $slow_libs *_LVT_*]]]
foreach lib [concat [string map [list _SS_ _${corner}_] $libs] $macro_libs] {
  read_liberty $lib
}
read_db $::env(SEQ_DB)
read_spef $::env(SEQ_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The session has no port budgets, which the sign-off adds, so its worst
# slack can lie on a port path.
report_worst_slack -max -digits 1  > $reports/${tag}_slack.txt
report_worst_slack -min -digits 1 >> $reports/${tag}_slack.txt

# ----------------------------------------------------------------------------
# Paths through the used spares
# ----------------------------------------------------------------------------
# The worst setup and hold path through each output of a used spare and into
# each data and scan input of a used flip-flop, so that the scan link from
# the chain is among them. A spare is used where an input has left its tie.
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_i* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && $net ne "NULL" && \
        ![string match spare_i*_tie*_net [$net getName]]} {
      set free 1
    }
  }
  if {!$free} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" || $pin_name in {D SI}} {
      lappend used [get_pins [$inst getName]/$pin_name]
    }
  }
}

set handle [open $reports/${tag}_new_paths.txt w]
puts $handle [format "%-28s %10s %10s" "Spare pin" "Setup ps" "Hold ps"]
foreach pin $used {
  set name [get_full_name $pin]
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -through $pin -path_delay $delay]
    lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "unconstrained"}]
  }
  puts $handle [format "%-28s %10s %10s" $name {*}$slacks]
}
close $handle

foreach delay {max min} {
  report_checks -through $used -path_delay $delay -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap} -digits 1 > $reports/${tag}_new_${delay}.txt
}

# ----------------------------------------------------------------------------
# Slew margin
# ----------------------------------------------------------------------------
# Release 1.5 keeps every pin within 90% of its limit at SS. The limit is
# lowered for the report only.
set slew_limit [sta::max_slew_check_limit]
set_max_transition [expr {0.9 * $slew_limit}] [current_design]
report_check_types -max_slew -violators -digits 1 > $reports/${tag}_slew_margin.txt
