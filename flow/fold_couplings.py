"""Fold the couplings to the top level's reserved-track wires into ground capacitance.

Reads an extraction made with a wire on every reserved track (nets named PREFIX*), and writes one without those
nets, in which each of their couplings is a capacitance to ground on the block's node, multiplied by the scale
(the clock scale on clock nets). Each net's total changes by the same amount. The design can then be timed and
repaired with the top's wires in the load, after they are taken out of the database.

usage: fold_couplings.py SOURCE TARGET --prefix PREFIX --scale S [--clock-scale S] [--clock-nets FILE]
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--clock-scale", type=float)
    parser.add_argument("--clock-nets", help="file with one clock net name a line")
    args = parser.parse_args()
    clock_scale = args.scale if args.clock_scale is None else args.clock_scale
    clock_names = set()
    if args.clock_nets:
        with open(args.clock_nets) as handle:
            clock_names = {line.strip().replace("\\", "") for line in handle if line.strip()}

    top_ids = set()
    clock_ids = set()
    folded = 0
    dropped_nets = 0
    section = ""
    net_lines = None
    net_id = ""
    net_total = 0.0
    net_delta = 0.0
    keep_net = True
    cap_number = 0

    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            text = line.rstrip("\n")
            if text.startswith("*"):
                keyword = text.split(" ", 1)[0]
                if keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                    section = keyword
                    if net_lines is not None:
                        net_lines.append(text)
                    else:
                        target.write(line)
                    continue
                if keyword == "*D_NET":
                    fields = text.split()
                    if len(fields) != 3:
                        sys.exit(f"fold_couplings: unparsed line: {text}")
                    section = keyword
                    net_id = fields[1]
                    net_total = float(fields[2])
                    net_delta = 0.0
                    net_lines = []
                    keep_net = net_id not in top_ids and not net_id.startswith(args.prefix)
                    if not keep_net:
                        dropped_nets += 1
                    continue
                if keyword == "*END" and net_lines is not None:
                    if keep_net:
                        target.write(f"*D_NET {net_id} {net_total + net_delta:.6g}\n")
                        target.write("\n".join(net_lines) + "\n")
                        target.write(text + "\n")
                    net_lines = None
                    section = ""
                    continue
            if section == "*NAME_MAP":
                fields = text.split()
                if len(fields) == 2 and fields[1].startswith(args.prefix):
                    top_ids.add(fields[0])
                    continue
                if len(fields) == 2 and fields[1].replace("\\", "") in clock_names:
                    clock_ids.add(fields[0])
                target.write(line)
                continue
            if section == "*PORTS":
                fields = text.split()
                if fields and (fields[0].startswith(args.prefix) or fields[0] in top_ids):
                    continue
                target.write(line)
                continue
            if net_lines is None:
                target.write(line)
                continue
            if not keep_net:
                continue
            if section == "*CAP":
                fields = text.split()
                if len(fields) == 4:
                    first_net = fields[1].split(":")[0]
                    second_net = fields[2].split(":")[0]
                    other = None
                    if first_net in top_ids or first_net.startswith(args.prefix):
                        node, other = fields[2], first_net
                    elif second_net in top_ids or second_net.startswith(args.prefix):
                        node, other = fields[1], second_net
                    if other is not None:
                        factor = clock_scale if net_id in clock_ids else args.scale
                        value = float(fields[3])
                        net_delta += (factor - 1.0) * value
                        net_lines.append(f"{fields[0]} {node} {factor * value:.6g}")
                        folded += 1
                        continue
                elif len(fields) not in (3,):
                    sys.exit(f"fold_couplings: unparsed capacitance line in {net_id}: {text}")
            net_lines.append(text)

    if not top_ids:
        sys.exit(f"fold_couplings: no nets named {args.prefix}* in {args.source}")
    if folded == 0:
        sys.exit(f"fold_couplings: no couplings to {args.prefix}* in {args.source}")
    print(f"fold_couplings: {folded} couplings to {len(top_ids)} nets {args.prefix}* folded to ground, "
          f"scale {args.scale:g} (clock nets {clock_scale:g}, {len(clock_ids)} found), "
          f"{dropped_nets} nets dropped, wrote {args.target}")


if __name__ == "__main__":
    main()
