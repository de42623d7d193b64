#!/usr/bin/env python3
# ============================================================================
# spef_compare.py: compare the nets of two SPEF files
# ============================================================================

import sys


def read_nets(path):
    names = {}
    nets = {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                _, key, cap = line.split()[:3]
                nets[names.get(key, key)] = float(cap)
                continue
            if section == "map" and line.startswith("*"):
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
                elif not line.startswith("*POWER_NETS") and not line.startswith("*GROUND_NETS"):
                    section = None
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spef_compare.py BASE.spef NEW.spef")
    base = read_nets(sys.argv[1])
    new = read_nets(sys.argv[2])
    missing = sorted(set(base) - set(new))
    added = sorted(set(new) - set(base))
    differing = sorted(name for name in set(base) & set(new)
                       if abs(base[name] - new[name]) > 1e-6 * max(1.0, abs(base[name])))
    print(f"D_NET in base:              {len(base)}")
    print(f"D_NET in new:               {len(new)}")
    print(f"nets missing from new:      {len(missing)}")
    print(f"nets added in new:          {len(added)}")
    print(f"nets with other total cap:  {len(differing)}")
    for name in (missing + added + differing)[:20]:
        print(f"  {name}: {base.get(name)} -> {new.get(name)}")
    if not base:
        sys.exit("no D_NET read from the base SPEF")
    if missing or added or differing:
        sys.exit(1)


if __name__ == "__main__":
    main()
