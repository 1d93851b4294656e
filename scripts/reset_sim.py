#!/usr/bin/env python3
# ============================================================================
# reset_sim.py   Four-state reset simulation of the whole RTL
# ============================================================================

import argparse
import glob
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "catboat_pmi"
BENCH = os.path.join(ROOT, "tb", "reset_x_tb.sv")
MODELS = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))


def rtl_files(replacements):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = []
    for name in design["files"]:
        path = os.path.join(ROOT, name)
        files.append(replacements.pop(os.path.basename(path), path))
    return files


def run(command, log, cwd=ROOT):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=900)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(
        description="Simulate the RTL in Icarus from an all-X start through a minimum "
                    "reset and fail on any unknown output.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "reset_sim"),
                        help="folder for the translated RTL, the compiled bench and the logs")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="simulate FILE instead of the RTL file of the same name")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # ------------------------------------------------------------------------
    # Sources
    # ------------------------------------------------------------------------
    replacements = {os.path.basename(path): os.path.abspath(path) for path in args.replace}
    files = rtl_files(replacements)
    if replacements:
        print("reset_sim: FAIL, no RTL file named %s" % ", ".join(sorted(replacements)))
        return 1
    missing = [os.path.relpath(path, ROOT) for path in files if not os.path.exists(path)]
    if missing:
        print("reset_sim: FAIL, RTL not there yet: %s" % ", ".join(missing))
        return 1

    # ------------------------------------------------------------------------
    # Front end
    # ------------------------------------------------------------------------
    # Icarus cannot elaborate the unpacked arrays of structs at the unit ports,
    # so Yosys reads the RTL and writes it out as plain Verilog. Only proc runs,
    # which keeps every register and leaves a reset as a mux in front of it,
    # where an unknown select stays unknown. The macros and the clock gate are
    # black boxes here and take their models in Icarus.
    translated = os.path.join(build, "rtl.v")
    script = os.path.join(build, "front.ys")
    with open(script, "w") as handle:
        handle.write("read_verilog -sv -lib %s\n" % " ".join(MODELS))
        handle.write("read_slang --top %s --ignore-assertions %s\n" % (TOP, " ".join(files)))
        handle.write("hierarchy -check -top %s\n" % TOP)
        handle.write("proc\n")
        handle.write("bwmuxmap\n")
        handle.write("opt_clean\n")
        handle.write("write_verilog -noattr %s\n" % translated)
    result = run(["yosys", "-q", "-s", script], os.path.join(build, "front.log"))
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        print("reset_sim: FAIL, Yosys could not read the RTL")
        return 1

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------
    image = os.path.join(build, "reset_x_tb.vvp")
    command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", image, translated] + MODELS + [BENCH]
    result = run(command, os.path.join(build, "compile.log"))
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        print("reset_sim: FAIL, Icarus could not compile the bench")
        return 1

    run_log = os.path.join(build, "run.log")
    result = run(["vvp", "-n", image], run_log)
    lines = [line for line in result.stdout.splitlines() if line.startswith("reset_x:")]
    print("\n".join(lines))
    if result.returncode != 0 or not any(line.startswith("reset_x: PASS") for line in lines):
        print("reset_sim: FAIL (%s)" % run_log)
        return 1
    print("reset_sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
