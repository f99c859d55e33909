"""Count the block's wires crossing the top level's reserved-track wires twice.

The extraction with a wire on every reserved track gives each block net its couplings to those wires where they
run side by side on the reserved layer, but a block wire on the layer below that crosses one of them only gains
capacitance to ground. This script finds that gain for each block net, as its ground capacitance with the top's
wires in less its total with the tracks empty, and adds it once more to the same net of a third extraction, spread
over the net's ground capacitances in proportion. A net whose ground capacitance fell with the top's wires in (the
wires shield it) is left as it is.

usage: crossing_couplings.py FILLED EMPTY BASE TARGET --prefix PREFIX
  FILLED  extraction with the top's wires, as nets named PREFIX*
  EMPTY   extraction with the tracks empty
  BASE    extraction to add the crossings to, such as one with the couplings already scaled
"""

import argparse
import sys


def read_unit(path):
    # Return the capacitance unit in fF
    scales = {"PF": 1000.0, "FF": 1.0}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "*C_UNIT" and len(fields) == 3 and fields[2] in scales:
                return float(fields[1]) * scales[fields[2]]
            if fields and fields[0] == "*D_NET":
                break
    sys.exit(f"crossing_couplings: no capacitance unit in {path}")


def read_nets(path, prefix):
    # Return each net's total, ground and coupling-to-top capacitance, by name
    names = {}
    nets = {}
    section = ""
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("*"):
                keyword = fields[0]
                if keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                    section = keyword
                    continue
                if keyword == "*D_NET":
                    if len(fields) != 3:
                        sys.exit(f"crossing_couplings: unparsed line in {path}: {line.strip()}")
                    section = keyword
                    name = names.get(fields[1], fields[1]).replace("\\", "")
                    nets[name] = [float(fields[2]), 0.0, 0.0]
                    continue
                if keyword == "*END":
                    section = ""
                    name = None
                    continue
            if section == "*NAME_MAP" and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
                continue
            if section == "*CAP" and name is not None:
                if len(fields) == 3:
                    nets[name][1] += float(fields[2])
                elif len(fields) == 4:
                    first = names.get(fields[1].split(":")[0], fields[1].split(":")[0])
                    second = names.get(fields[2].split(":")[0], fields[2].split(":")[0])
                    if first.startswith(prefix) or second.startswith(prefix):
                        nets[name][2] += float(fields[3])
                else:
                    sys.exit(f"crossing_couplings: unparsed capacitance line in {path}: {line.strip()}")
    if not nets:
        sys.exit(f"crossing_couplings: no nets in {path}")
    return names, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("filled")
    parser.add_argument("empty")
    parser.add_argument("base")
    parser.add_argument("target")
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    # Find each block net's gain in ground capacitance
    units = {path: read_unit(path) for path in (args.filled, args.empty, args.base)}
    if len(set(units.values())) != 1:
        sys.exit(f"crossing_couplings: the extractions differ in capacitance unit: {units}")
    unit = units[args.filled]
    _, filled = read_nets(args.filled, args.prefix)
    _, empty = read_nets(args.empty, args.prefix)
    gains = {}
    shielded = 0
    for name, (total, ground, to_top) in filled.items():
        if name.startswith(args.prefix) or name not in empty:
            continue
        gain = (total - to_top) - empty[name][0]
        if gain > 0:
            gains[name] = gain
        else:
            shielded += 1
    if not gains:
        sys.exit(f"crossing_couplings: no net gains ground capacitance in {args.filled}")

    # Add each gain once more to the base extraction's ground capacitances
    names, base = read_nets(args.base, args.prefix)
    added = 0.0
    changed = 0
    section = ""
    scale = 1.0
    gain = 0.0
    with open(args.base) as source, open(args.target, "w") as target:
        for line in source:
            fields = line.split()
            if fields and fields[0] == "*D_NET":
                name = names.get(fields[1], fields[1]).replace("\\", "")
                gain = gains.get(name, 0.0)
                ground = base[name][1]
                scale = 1.0 + gain / ground if gain > 0 and ground > 0 else 1.0
                if scale != 1.0:
                    changed += 1
                    added += gain
                    line = f"*D_NET {fields[1]} {float(fields[2]) + gain:.6g}\n"
                section = "*D_NET"
            elif fields and fields[0] in ("*CAP", "*RES", "*CONN", "*END"):
                section = fields[0]
            elif section == "*CAP" and len(fields) == 3 and scale != 1.0:
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * scale:.6g}\n"
            target.write(line)
    print(f"crossing_couplings: {len(gains)} nets gain ground capacitance with the top's wires in "
          f"({unit * sum(gains.values()):.1f} fF, the largest {unit * max(gains.values()):.2f} fF), "
          f"{shielded} lose some; {changed} nets of {args.base} given {unit * added:.1f} fF more, wrote {args.target}")


if __name__ == "__main__":
    main()
