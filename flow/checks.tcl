# ============================================================================
# checks.tcl   Constraint, macro and supply checks of a placed database
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

read_db $::env(CHECK_DB)
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Every query in the constraints must find an object, so an empty one stops
# the reading with an error instead of a warning.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::empty_$query
  proc $query {args} [format {
    set found [::empty_%1$s {*}$args]
    if {![llength $found]} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $query]
}

set sdc $::env(CHECK_SDC)
if {[catch {read_sdc $sdc} message]} {
  lappend failures "$sdc: $message"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and clocking
# ----------------------------------------------------------------------------
if {![check_setup -verbose]} {
  lappend failures "$sdc: check_setup found unconstrained or unclocked paths"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 18} {
  lappend failures "[llength $macros] macros where 18 are planned"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net  [$term getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      if {$open < 10} {
        puts "Supply pin [$inst getName]/[[$term getMTerm] getName] is not on $want"
      }
      incr open
    }
  }
}
if {$open} {
  lappend failures "$open supply pins are not on their supply net"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "Checks passed on $::env(CHECK_DB) with $sdc"
