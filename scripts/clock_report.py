# ============================================================================
# clock_report.py   Clock skew, insertion and slew with SRAM clock pins
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
SKEW_MAX_PS = 80.0
INSERTION_MAX_PS = {"clk": 350.0, "rpt_clk": 420.0}
PIN_SLEW_MAX_PS = 60.0
PIN_SLEW_CORNER = "TT"

# ----------------------------------------------------------------------------
# One session for each mode and corner
# ----------------------------------------------------------------------------
# The session prints every sink of every clock (register and SRAM clock
# pins) and, where the constraints limit the slew of clock paths, every pin
# of the clock network. A latency is taken midway between the early and the
# late arrival, as the port budgets take it.
#
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register unclocked in shift. The sequential views
# are read from run-time copies without the falling arc's condition that
# causes it.
SESSION = r"""
source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

set corner $::env(REPORT_CORNER)
set libs   [concat $slow_libs [string map {_LVT_ _SLVT_} [lsearch -all -inline $slow_libs *_LVT_*]]]
foreach lib [string map [list _SS_ _${corner}_] $libs] {
  if {[string match *_SEQ_* $lib]} {
    set handle [open $lib]
    set text   [read $handle]
    close $handle
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set lib $::env(REPORT_WORK)/[file tail $lib]
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

read_db $::env(REPORT_ODB)
read_spef $::env(REPORT_SPEF)

set ::clock_path_limits {}
rename set_max_transition set_max_transition_of_constraints
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    foreach word $args {
      if {[string is double -strict $word]} {
        lappend ::clock_path_limits $word
      }
    }
  }
  set_max_transition_of_constraints {*}$args
}

set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

foreach limit $::clock_path_limits {
  puts "LIMIT $limit"
}

proc sink {pin} {
  foreach clock [get_property $pin clocks] {
    puts [format "SINK %s %.3f %.3f %.3f %s" [get_name $clock] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
      [get_property $pin slew_max] [get_full_name $pin]]
  }
}

foreach pin [all_registers -clock_pins] {
  sink $pin
}
foreach inst [get_cells *] {
  if {[[sta::sta_to_db_inst $inst] isBlock]} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $pin] && [llength [get_property $pin clocks]]} {
        sink $pin
      }
    }
  }
}

if {[llength $::clock_path_limits]} {
  foreach pin [get_pins *] {
    if {[sta::is_clock $pin]} {
      puts [format "TREE %.3f %s" [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
}
puts "END"
"""


def session(odb, spef, sdc, corner, mode, work):
    script = os.path.join(work, "session.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION)
    log = os.path.join(work, f"{mode}_{corner}.log")
    environment = dict(os.environ, REPORT_CORNER=corner, REPORT_ODB=odb, REPORT_SPEF=spef,
                       REPORT_SDC=sdc, REPORT_WORK=work, SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner)
    with open(log, "w") as handle:
        subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", script],
                       stdout=handle, stderr=subprocess.STDOUT, env=environment, check=False)
    with open(log) as handle:
        text = handle.read()
    if "\nEND" not in text:
        raise RuntimeError(f"the {mode} session at {corner} did not finish; see {log}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True, help="MODE=SDC")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    work = tempfile.mkdtemp(prefix="clock_report_", dir=os.path.dirname(os.path.abspath(arguments.report)))
    lines = []
    failures = []

    for entry in arguments.modes:
        mode, sdc = entry.split("=", 1)
        for corner in arguments.corners:
            spef = os.path.join(arguments.spef_dir, f"{arguments.design}_{corner}.spef")
            for needed in (arguments.odb, spef, sdc):
                if not os.path.exists(needed):
                    raise RuntimeError(f"{needed} does not exist")
            text = session(arguments.odb, spef, sdc, corner, mode, work)

            # ----------------------------------------------------------------
            # Skew and insertion by clock
            # ----------------------------------------------------------------
            sinks = collections.defaultdict(list)
            for clock, late, early, slew, pin in re.findall(r"^SINK (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
                sinks[clock].append(((float(late) + float(early)) / 2, float(late), float(slew), pin))
            if not sinks:
                failures.append(f"{mode} {corner}: no clock reaches a sink")
            for clock, entries in sorted(sinks.items()):
                entries.sort()
                earliest, latest = entries[0], entries[-1]
                skew = latest[0] - earliest[0]
                mean = sum(entry[0] for entry in entries) / len(entries)
                limit = INSERTION_MAX_PS.get(clock, INSERTION_MAX_PS["clk"])
                lines.append(f"{mode:5} {corner:3} {clock:8} sinks {len(entries):6d}  mean {mean:6.1f}  "
                             f"min {earliest[0]:6.1f}  max {latest[0]:6.1f}  skew {skew:5.1f}  "
                             f"late max {max(entry[1] for entry in entries):6.1f} ps")
                lines.append(f"      earliest {earliest[3]}")
                lines.append(f"      latest   {latest[3]}")
                if skew > SKEW_MAX_PS:
                    failures.append(f"{mode} {corner} {clock}: skew {skew:.1f} ps over {SKEW_MAX_PS:.0f}")
                if latest[0] > limit:
                    failures.append(f"{mode} {corner} {clock}: insertion {latest[0]:.1f} ps over {limit:.0f}")
                if corner == PIN_SLEW_CORNER:
                    slew, pin = max((entry[2], entry[3]) for entry in entries)
                    lines.append(f"      clock pin slew max {slew:.1f} ps at {pin}")
                    if slew > PIN_SLEW_MAX_PS:
                        failures.append(f"{mode} {corner} {clock}: clock pin slew {slew:.1f} ps over {PIN_SLEW_MAX_PS:.0f}")

            # ----------------------------------------------------------------
            # Slew at every clock tree pin, where the constraints limit it
            # ----------------------------------------------------------------
            limits = [float(value) for value in re.findall(r"^LIMIT (\S+)$", text, re.M)]
            if limits:
                limit = min(limits)
                tree = [(float(slew), pin) for slew, pin in re.findall(r"^TREE (\S+) (\S+)$", text, re.M)]
                over = [entry for entry in tree if entry[0] > limit]
                worst = max(tree) if tree else (0.0, "none")
                lines.append(f"{mode:5} {corner:3} clock tree pins {len(tree)}, slew max {worst[0]:.1f} ps at "
                             f"{worst[1]}, {len(over)} over {limit:.0f}")
                if over or not tree:
                    failures.append(f"{mode} {corner}: {len(over)} clock tree pins over {limit:.0f} ps of slew")

    verdict = "PASS" if not failures else "FAIL"
    lines += [f"FAILED: {failure}" for failure in failures]
    lines.append(f"clock report: {verdict}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not failures else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, ValueError) as error:
        print(f"clock report: cannot run: {error}")
        sys.exit(1)
