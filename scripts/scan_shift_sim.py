# ============================================================================
# scan_shift_sim.py   Shift simulation through every chain of a netlist
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys

CHAINS = 16
MARGIN = 32

KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
MACRO_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv"]
BENCH = "tb/scan_shift_tb.sv"


def read_chains(path):
    """{chain: [instance, ...]} in shift order, from 'chain position instance [clock]' lines."""
    chains = collections.defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 3:
                raise ValueError(f"{path}:{number}: expected chain, position and instance")
            chain, position = int(fields[0]), int(fields[1])
            if position in chains[chain]:
                raise ValueError(f"{path}:{number}: chain {chain} has position {position} twice")
            chains[chain][position] = fields[2].replace("\\", "")
    order = {}
    for chain, members in chains.items():
        if sorted(members) != list(range(len(members))):
            raise ValueError(f"{path}: chain {chain} has gaps in its positions")
        order[chain] = [members[position] for position in range(len(members))]
    if sorted(order) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(order)}, expected 0 to {CHAINS - 1}")
    return order


def write_include(order, path):
    depth = max(len(members) for members in order.values()) + MARGIN
    lines = [f"localparam int CHAINS = {CHAINS};", f"localparam int DEPTH = {depth};", "",
             "function automatic int chain_length(int chain);", "  case (chain)"]
    lines += [f"    {chain}: return {len(order[chain])};" for chain in range(CHAINS)]
    lines += ["    default: return 0;", "  endcase", "endfunction", "", "task automatic check_flops();"]
    for chain in range(CHAINS):
        for position, instance in enumerate(order[chain]):
            lines.append(f"  probe({chain}, {position}, dut.\\{instance} .QN);")
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    order = read_chains(arguments.chains)
    write_include(order, os.path.join(arguments.work, "scan_chains.svh"))

    # The kit ships cell models of the RVT flavour only. LVT and SLVT cells
    # have the same function, so the netlist's copy names them as RVT.
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    netlist = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", netlist)
    # Taps, fill and decap have no model and no function.
    netlist = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\s*$", "", netlist, flags=re.M)
    netlist_copy = os.path.join(arguments.work, "netlist_rvt.v")
    with open(netlist_copy, "w") as handle:
        handle.write(netlist)

    binary = os.path.join(arguments.work, "scan_shift.vvp")
    compile_log = os.path.join(arguments.work, "compile.log")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", "-I", arguments.work,
               BENCH, netlist_copy, *MACRO_MODELS, *[os.path.join(KIT_VERILOG, name) for name in CELL_MODELS]]
    with open(compile_log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, check=False)
    if result.returncode:
        raise RuntimeError(f"iverilog failed; see {compile_log}")

    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, check=False)
    output = run.stdout + run.stderr
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write(output)
    print(output)
    if "SCAN SHIFT PASS" not in output:
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, ValueError) as error:
        print(f"scan shift simulation: cannot run: {error}")
        sys.exit(1)
