# ============================================================================
# tree_length.tcl   Route length of the clock tree's nets against their span
# ============================================================================
# A tree net is a clock net that drives no register or SRAM clock pin: the
# trunk, the mid buffers, the pads and the SRAM chains. Its span is the
# rectilinear minimum spanning tree of its pins, which is never shorter than
# the shortest route through them, so a route that follows the pins has no
# more length than the span, save one gcell per pin for the snap of each pin
# to its gcell's centre. The limit on each net is
#
#     length <= tree_length_factor * (span + tree_length_pin_allowance * pins)
#
# derived in the specification, section 6 (Clocks, Resets and Modes). On the
# global route the length is that of the net's guides, each guide counting
# its run beyond one gcell; on the routed database it is the detailed route's
# wire length.

set tree_length_factor        1.25
set tree_length_pin_allowance 0.57

proc tree_length_is_tree {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && ([$master isBlock] || \
        ([$master isSequential] && ![string match ICG* [$master getName]]))} {
      return 0
    }
  }
  return 1
}

proc tree_length_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Rectilinear minimum spanning tree length of points in dbu (Prim)
proc tree_length_span {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  set inside [lrepeat $count 0]
  set best   [lrepeat $count -1]
  lset inside 0 1
  lassign [lindex $points 0] x0 y0
  for {set i 1} {$i < $count} {incr i} {
    lassign [lindex $points $i] x y
    lset best $i [expr {abs($x - $x0) + abs($y - $y0)}]
  }
  set total 0
  for {set added 1} {$added < $count} {incr added} {
    set next -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i] && ($next < 0 || [lindex $best $i] < [lindex $best $next])} {
        set next $i
      }
    }
    incr total [lindex $best $next]
    lset inside $next 1
    lassign [lindex $points $next] xn yn
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i]} {
        lassign [lindex $points $i] x y
        set distance [expr {abs($x - $xn) + abs($y - $yn)}]
        if {$distance < [lindex $best $i]} {
          lset best $i $distance
        }
      }
    }
  }
  return $total
}

proc tree_length_guides {net} {
  set total 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr total [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
  }
  return $total
}

# Rows of {net pins span length limit} in um for every tree net.
# source is "guides" (global route) or "routed" (detailed route), which
# writes the router's wire length listing to the file listing.
proc tree_length_table {source {listing ""}} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[tree_length_is_tree $net]} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    error "check_tree_length: no clock tree nets"
  }
  set lengths [dict create]
  if {$source eq "guides"} {
    foreach net $nets {
      if {![llength [$net getGuides]]} {
        error "check_tree_length: tree net [$net getName] has no guides"
      }
      dict set lengths [$net getName] [ord::dbu_to_microns [tree_length_guides $net]]
    }
  } elseif {$source eq "routed"} {
    report_wire_length -net [lmap net $nets {$net getName}] -detailed_route -file $listing
    set handle [open $listing]
    foreach line [split [read $handle] \n] {
      # Words, not a Tcl list: net names hold backslashes
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words] == 4 && [lindex $words 0] eq "drt:"} {
        dict set lengths [lindex $words 1] [lindex $words 2]
      } elseif {[string trim $line] ne "" && $line ne "tool net total_wl #pins "} {
        close $handle
        error "check_tree_length: unparsed line in $listing: $line"
      }
    }
    close $handle
    file delete $listing
  } else {
    error "check_tree_length: source $source is neither guides nor routed"
  }

  set rows {}
  foreach net $nets {
    set name [$net getName]
    if {![dict exists $lengths $name]} {
      error "check_tree_length: no $source length for tree net $name"
    }
    set points [tree_length_points $net]
    set span   [ord::dbu_to_microns [tree_length_span $points]]
    set limit  [expr {$::tree_length_factor * ($span + $::tree_length_pin_allowance * [llength $points])}]
    lappend rows [list $name [llength $points] $span [dict get $lengths $name] $limit]
  }
  return $rows
}

# Second routes of the global route stage (route.tcl): net -> shared second kept
proc tree_length_second_routes {record} {
  set routes [dict create]
  set handle [open $record]
  foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 5 && [string is double -strict [lindex $words 1]]} {
      dict set routes [lindex $words 0] [lrange $words 2 4]
    }
  }
  close $handle
  return $routes
}

# Near the limit after the detailed route
# A routed net within 5% of its limit is listed below the table with its
# cause, from its guides and the global route stage's second routes.
set tree_length_near 0.05

proc tree_length_cause {name length routes} {
  set net [[ord::get_db_block] findNet $name]
  if {![llength [$net getGuides]]} {
    return "no guides on this database"
  }
  set guides [ord::dbu_to_microns [tree_length_guides $net]]
  set added  [format "detailed route %+.1f um on its guides" [expr {$length - $guides}]]
  if {$routes eq "unknown"} {
    return [format "guides %.1f um, %s" $guides $added]
  }
  if {![dict exists $routes $name]} {
    return [format "guides %.1f um, outside the guard band at global route, %s" $guides $added]
  }
  lassign [dict get $routes $name] shared second kept
  if {$kept eq "second"} {
    return [format "routed again at global route to %.1f um of guides from %.1f um, %s" \
      $second $shared $added]
  } elseif {$second eq "-"} {
    return [format "no second route at global route, shared guides of %.1f um kept, %s" $shared $added]
  }
  return [format "second route at global route %.1f um, not shorter than the shared %.1f um, which were kept, %s" \
    $second $shared $added]
}

# Writes the report and returns the number of nets over their limit.
# record is the global route stage's list of second routes, for the causes.
proc check_tree_length {file source {record ""}} {
  set rows {}
  set over {}
  foreach row [tree_length_table $source $file.wires] {
    lassign $row name pins span length limit
    lappend rows [list $name $pins $span $length $limit [expr {$length / max($span, 0.001)}]]
    if {$length > $limit} {
      lappend over $name
    }
  }
  set handle [open $file w]
  puts $handle [format "Clock tree nets: %s length against span (rectilinear spanning tree of the pins)" $source]
  puts $handle [format "limit = %.2f * (span + %.2f um * pins), margin = limit - length" \
    $::tree_length_factor $::tree_length_pin_allowance]
  puts $handle [format "%-32s %5s %9s %9s %9s %7s %9s %8s" net pins span_um length_um limit_um ratio \
    margin_um margin_%]
  set near {}
  foreach row [lsort -real -decreasing -index 5 $rows] {
    lassign $row name pins span length limit ratio
    set margin [expr {$limit - $length}]
    puts $handle [format "%-32s %5d %9.1f %9.1f %9.1f %7.2f %9.1f %8.1f%s" $name $pins $span $length $limit \
      $ratio $margin [expr {100.0 * $margin / $limit}] [expr {$length > $limit ? "  OVER" : ""}]]
    if {$margin < $::tree_length_near * $limit} {
      lappend near [list $name $length $limit $margin]
    }
  }
  if {$source eq "routed"} {
    set routes unknown
    if {$record ne "" && [file exists $record]} {
      catch {set routes [tree_length_second_routes $record]}
    }
    puts $handle ""
    puts $handle [format "Routed within %.0f%% of the limit: %d of %d tree nets" [expr {100 * $::tree_length_near}] \
      [llength $near] [llength $rows]]
    foreach item [lsort -real -index 3 $near] {
      lassign $item name length limit margin
      # The listing is a record only and never stops the stage.
      if {[catch {tree_length_cause $name $length $routes} cause]} {
        set cause "cause not found ($cause)"
      }
      puts $handle [format "  %-30s %5.1f of %5.1f um, margin %4.1f um (%.1f%%), %s" $name $length $limit \
        $margin [expr {100.0 * $margin / $limit}] $cause]
    }
    puts $handle ""
  }
  if {[llength $over]} {
    puts $handle [format "FAIL %d of %d tree nets over their limit: %s" [llength $over] [llength $rows] [join $over " "]]
  } else {
    puts $handle [format "PASS %d tree nets within their limit" [llength $rows]]
  }
  close $handle
  return [llength $over]
}
