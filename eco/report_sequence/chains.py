#!/usr/bin/env python3
# ============================================================================
# chains.py   Scan chain file with the count registers
# ============================================================================

import sys

AFTER = "u_packer.discard$_SDFFE_PN0P_"
INSERTED = [f"spare_i21_sdfhx1_{bit}" for bit in range(4)]


def main():
    if len(sys.argv) != 3:
        print("usage: chains.py CHAINS_IN CHAINS_OUT")
        return 2
    source, target = sys.argv[1:]
    header = []
    chains = {}
    with open(source) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                header.append(line)
                continue
            chain, position, instance, clock = fields
            chains.setdefault(int(chain), []).append((int(position), instance, clock))

    # The registers follow the packer's discard flag, whose QN now feeds
    # the first of them, and the last one feeds the flag's old successor.
    found = [chain for chain, cells in chains.items() if any(cell[1] == AFTER for cell in cells)]
    if len(found) != 1:
        print(f"chains: FAIL, {AFTER} is on {len(found)} chains")
        return 1
    cells = sorted(chains[found[0]])
    index = [cell[1] for cell in cells].index(AFTER)
    if cells[index][2] != "clk":
        print(f"chains: FAIL, {AFTER} is not on clk")
        return 1
    cells[index + 1:index + 1] = [(0, name, "clk") for name in INSERTED]
    chains[found[0]] = cells

    with open(target, "w") as handle:
        handle.writelines(header)
        for chain in sorted(chains):
            for position, (_, instance, clock) in enumerate(sorted(chains[chain]) if chain != found[0] else chains[chain]):
                handle.write(f"{chain} {position} {instance} {clock}\n")
    print(f"chains: {len(INSERTED)} registers after position {cells[index][0]} of chain {found[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
