# ============================================================================
# eco_nets.tcl   Net connectivity before and after an ECO round
# ============================================================================

# Master and place of a cell, with the threshold flavour left out: the
# kit's flavours have the same footprint and pin shapes.
proc eco_footprint {entry} {
  lassign $entry master location
  return [list [regsub {_ASAP7_75t_(L|R|SL)$} $master {}] $location]
}

proc eco_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      {*}[eco_footprint [list [[$inst getMaster] getName] [$inst getLocation]]] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

proc eco_write_nets {block file} {
  set handle [open $file w]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      puts $handle [list [$net getName] [eco_signature $net]]
    }
  }
  close $handle
  set handle [open $file.cells w]
  foreach inst [$block getInsts] {
    puts $handle [list [$inst getName] [eco_footprint [list [[$inst getMaster] getName] [$inst getLocation]]]]
  }
  close $handle
}

# Cells that are new or whose footprint or place differ from the file's
proc eco_moved_cells {block file} {
  set before [dict create]
  set handle [open $file.cells]
  while {[gets $handle line] >= 0} {
    dict set before {*}$line
  }
  close $handle
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne \
        [eco_footprint [list [[$inst getMaster] getName] [$inst getLocation]]]} {
      lappend moved $inst
    }
  }
  return $moved
}

# Nets that are new or whose pins differ from the file's
proc eco_changed_nets {block file} {
  set before [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    dict set before {*}$line
  }
  close $handle
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_signature $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Nets on the pins of a list of cells, clock nets only where asked
proc eco_cell_nets {insts {clocks 0}} {
  set skipped [expr {$clocks ? {POWER GROUND} : {POWER GROUND CLOCK}}]
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni $skipped} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# Cells on the same row within a gap of the given cells, those included
proc eco_neighbours {block insts gap} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set found {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry xmin xmax other
      if {$xmax >= [$box xMin] - $gap && $xmin <= [$box xMax] + $gap} {
        lappend found $other
      }
    }
  }
  return [lsort -unique $found]
}

# Copy of an extraction without the given nets, so that the placement
# estimate stands for them once the copy is read over it. Names are compared
# without their escapes.
proc eco_spef_without {spef nets output} {
  set skipped [dict create]
  foreach net $nets {
    dict set skipped [string map {\\ {}} [$net getName]] 1
  }
  set ids [dict create]
  set in  [open $spef]
  set out [open $output w]
  set section ""
  set dropping 0
  while {[gets $in line] >= 0} {
    if {$dropping} {
      if {[string match {\*END*} $line]} {
        set dropping 0
      }
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      set section D_NET
      regexp {^\*D_NET (\S+)} $line -> id
      if {[dict exists $ids $id]} {
        set dropping 1
        continue
      }
    } elseif {[string match {\*NAME_MAP*} $line]} {
      set section NAME_MAP
    } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+) (.*)$} $line -> id name]} {
      if {[dict exists $skipped [string map {\\ {}} $name]]} {
        dict set ids $id 1
      }
    }
    puts $out $line
  }
  close $in
  close $out
  return [dict size $ids]
}

# Nets to route again: those whose pins changed, and the signal nets of the
# cells that abut a new or moved cell
proc eco_rerouted_nets {block file} {
  set changed    [eco_changed_nets $block $file]
  set moved      [eco_moved_cells $block $file]
  set neighbours [eco_neighbours $block $moved [ord::microns_to_dbu 0.5]]
  return [list $changed $moved [lsort -unique [concat $changed [eco_cell_nets $neighbours]]]]
}

# Extraction on every net that keeps its route, the placement estimate on
# the rest
proc eco_restore_extraction {spef nets copy} {
  set dropped [eco_spef_without $spef $nets $copy]
  estimate_parasitics -placement
  read_spef $copy
  return $dropped
}

# ----------------------------------------------------------------------------
# Session of its own: the routed input's nets
# ----------------------------------------------------------------------------
if {[info exists ::env(ECO_NETS_DB)]} {
  read_db $::env(ECO_NETS_DB)
  eco_write_nets [ord::get_db_block] $::env(ECO_NETS_FILE)
}
