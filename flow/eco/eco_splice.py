#!/usr/bin/env python3
# ============================================================================
# eco_splice.py: put the routed nets' wiring into the placed block's DEF
# ============================================================================

import sys


def net_blocks(path, section_name="NETS"):
    """Lines before the section, each net's text by name, and lines after its END"""
    head, nets, tail = [], {}, []
    section = "head"
    current = []
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if section == "head":
                head.append(line)
                if stripped.startswith(section_name + " ") and stripped.endswith(";"):
                    section = "nets"
            elif section == "nets":
                if stripped == "END " + section_name:
                    tail.append(line)
                    section = "tail"
                    continue
                current.append(line)
                if stripped.endswith(";"):
                    first = current[0].split()
                    if len(first) < 2 or first[0] != "-":
                        sys.exit(f"eco_splice: unreadable net in {path}: {current[0]!r}")
                    nets[first[1]] = current
                    current = []
            else:
                tail.append(line)
    if section != "tail" or current:
        sys.exit(f"eco_splice: no complete {section_name} section in {path}")
    return head, nets, tail


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_splice.py PLACED.def ROUTED.def NETS.txt OUT.def")
    placed, routed_def, listing, out = sys.argv[1:]
    with open(listing) as names:
        routed = names.read().split()
    head, nets, tail = net_blocks(placed)
    _, routed_nets, _ = net_blocks(routed_def)

    missing = [name for name in routed if name not in nets or name not in routed_nets]
    if missing:
        sys.exit(f"eco_splice: {len(missing)} routed nets missing, such as {missing[:5]}")
    unwired = [name for name in routed if "ROUTED" not in "".join(routed_nets[name])]
    for name in routed:
        nets[name] = routed_nets[name]

    with open(out, "w") as spliced:
        spliced.writelines(head)
        for lines in nets.values():
            spliced.writelines(lines)
        spliced.writelines(tail)
    print(f"Nets in the placed DEF:      {len(nets)}")
    print(f"Nets taken from the router:  {len(routed)}")
    print(f"Of those, without routing:   {len(unwired)} {unwired[:5]}")


if __name__ == "__main__":
    main()
