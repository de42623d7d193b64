#!/usr/bin/env python3
# ============================================================================
# def_compare.py: nets of the ECO's DEF against the base DEF
# ============================================================================

import sys

from eco_splice import net_blocks


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: def_compare.py BASE.def ECO.def ROUTED_NETS.txt")
    base_path, eco_path, listing = sys.argv[1:]
    with open(listing) as names:
        routed = set(names.read().split())
    _, base, _ = net_blocks(base_path)
    _, eco, _ = net_blocks(eco_path)

    removed = sorted(set(base) - set(eco))
    added = sorted(set(eco) - set(base))
    changed = sorted(name for name in set(base) & set(eco) if base[name] != eco[name])
    unexpected = sorted(name for name in removed + added + changed if name not in routed)

    print(f"Nets in the base DEF:        {len(base)}")
    print(f"Nets in the ECO DEF:         {len(eco)}")
    print(f"Nets added:                  {len(added)} {added[:5]}")
    print(f"Nets removed:                {len(removed)} {removed[:5]}")
    print(f"Nets with other text:        {len(changed)} {changed[:5]}")
    print(f"Of these, not routed again:  {len(unexpected)} {unexpected[:5]}")

    # The power grid and every other special net must keep its text
    _, base_special, _ = net_blocks(base_path, "SPECIALNETS")
    _, eco_special, _ = net_blocks(eco_path, "SPECIALNETS")
    special = sorted(name for name in set(base_special) | set(eco_special)
                     if base_special.get(name) != eco_special.get(name))
    print(f"Special nets in the base:    {len(base_special)}")
    print(f"Special nets changed:        {len(special)} {special[:5]}")
    if unexpected or special:
        sys.exit(1)


if __name__ == "__main__":
    main()
