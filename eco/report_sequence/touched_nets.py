#!/usr/bin/env python3
# ============================================================================
# touched_nets.py   Nets whose wires the change rewrote
# ============================================================================

import re
import sys


def read_nets(path):
    """{net: (connections, wiring)} from the NETS section of a DEF."""
    nets = {}
    inside = False
    name = None
    body = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(r"^NETS \d+ ;", line) is not None
                continue
            if line.startswith("END NETS"):
                break
            if name is None:
                match = re.match(r"^\s*- (\S+)", line)
                if match:
                    name = match.group(1)
                    body = [line[match.end():]]
            else:
                body.append(line)
            if name is not None and line.rstrip().endswith(";"):
                text = " ".join(body)
                split = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", text)
                connections = text[:split.start()] if split else text
                wiring = " ".join(text[split.start():].split()) if split else ""
                nets[name] = (" ".join(sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", connections))), wiring)
                name = None
    if not inside:
        raise ValueError(f"{path} has no NETS section")
    return nets


def main():
    if len(sys.argv) != 5:
        print("usage: touched_nets.py BEFORE.def AFTER.def CHANGED.txt REPORT")
        return 2
    before_path, after_path, changed_path, report_path = sys.argv[1:]
    before = read_nets(before_path)
    after = read_nets(after_path)
    with open(changed_path) as handle:
        changed = {line.strip() for line in handle if line.strip()}

    faults = []
    for net in sorted(changed):
        if net not in after:
            faults.append(f"changed net {net} is not in the changed layout")
        elif not after[net][1] and len(after[net][0].split()) > 2:
            faults.append(f"changed net {net} has no wires")
    removed = sorted(set(before) - set(after))
    faults += [f"net {net} was removed" for net in removed]
    new = sorted(set(after) - set(before) - changed)
    faults += [f"net {net} is new but not a changed net" for net in new]
    rewired = sorted(net for net in set(before) & set(after)
                     if net not in changed and before[net][0] != after[net][0])
    faults += [f"net {net} changed its pins but is not a changed net" for net in rewired]
    touched = sorted(net for net in set(before) & set(after)
                     if net not in changed and before[net][1] != after[net][1])

    with open(report_path, "w") as handle:
        handle.write(f"changed nets  {len(changed):6d}  (pins changed, routed again)\n")
        handle.write(f"touched nets  {len(touched):6d}  (same pins, wires rewritten by the router)\n")
        handle.write(f"other nets    {len(set(after) - changed) - len(touched):6d}  (wires as in the start)\n")
        for net in touched:
            handle.write(f"touched {net}\n")
        for fault in faults:
            handle.write(f"FAIL {fault}\n")
        handle.write("FAIL changed nets unrouted or nets changed outside the list\n" if faults
                     else "PASS every changed net routed, no other net rewired\n")
    print(f"touched_nets: {len(changed)} changed, {len(touched)} touched, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
