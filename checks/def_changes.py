#!/usr/bin/env python3
# Layout changes between two DEF files

import argparse
import re
import sys


# Split a DEF section into its statements, each from '-' to ';'
def section_items(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if match is None:
        raise ValueError("no %s section" % name)
    items = {}
    for statement in re.split(r";\s*\n", match.group(1)):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            raise ValueError("unparsed line in %s: %s" % (name, statement[:80]))
        words = statement.split(" ", 2)
        items[words[1]] = words[2] if len(words) > 2 else ""
    return items


# Read the master and placement of each component
def components(text, skip):
    cells = {}
    for name, body in section_items(text, "COMPONENTS").items():
        if re.match(skip, name):
            continue
        master = body.split(" ", 1)[0]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
        cells[name] = (master, place.groups() if place else None)
    return cells


# Read the connections and the routing of each net
def nets(text):
    result = {}
    for name, body in section_items(text, "NETS").items():
        cut = body.find("+ ROUTED")
        connections = body if cut < 0 else body[:cut]
        routing = "" if cut < 0 else body[cut:]
        result[name] = (" ".join(sorted(re.findall(r"\( [^)]* \)", connections))), routing)
    return result


def main():
    parser = argparse.ArgumentParser(description="List the cells and nets that differ between two DEF files")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--skip", default=r"FILLER_", help="components to leave out (regular expression)")
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args()

    # Read both layouts
    print("def_changes: reading %s and %s" % (args.before, args.after))
    try:
        texts = [open(path).read() for path in (args.before, args.after)]
        cells = [components(text, args.skip) for text in texts]
        routes = [nets(text) for text in texts]
    except (OSError, ValueError) as error:
        print("def_changes: FAIL, %s" % error)
        return 1
    before_cells, after_cells = cells
    before_nets, after_nets = routes

    # Compare the cells
    lines = []
    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    moved = sorted(name for name in before_cells if name in after_cells
                   and before_cells[name][1] != after_cells[name][1])
    resized = sorted(name for name in before_cells if name in after_cells
                     and before_cells[name][0] != after_cells[name][0])
    for name in added:
        lines.append("added: %s %s" % (name, after_cells[name][0]))
    for name in resized:
        lines.append("resized: %s %s to %s" % (name, before_cells[name][0], after_cells[name][0]))
    for name in moved:
        lines.append("moved: %s" % name)
    for name in removed:
        lines.append("removed: %s" % name)

    # Compare the nets
    new_nets = sorted(set(after_nets) - set(before_nets))
    gone_nets = sorted(set(before_nets) - set(after_nets))
    reconnected = sorted(name for name in before_nets if name in after_nets
                         and before_nets[name][0] != after_nets[name][0])
    rerouted = sorted(name for name in before_nets if name in after_nets
                      and before_nets[name][1] != after_nets[name][1])
    for name in new_nets:
        lines.append("net added: %s" % name)
    for name in gone_nets:
        lines.append("net removed: %s" % name)
    for name in reconnected:
        lines.append("net reconnected: %s" % name)
    for name in rerouted:
        lines.append("net rerouted: %s" % name)

    # Sum up, and fail where a cell of the first layout moved or went
    summary = ("cells: %d added, %d resized, %d moved, %d removed (of %d, '%s' left out); "
               "nets: %d added, %d removed, %d reconnected, %d rerouted (of %d)"
               % (len(added), len(resized), len(moved), len(removed), len(before_cells), args.skip,
                  len(new_nets), len(gone_nets), len(reconnected), len(rerouted), len(before_nets)))
    lines.append(summary)
    verdict = "def_changes: PASS" if not moved and not removed else "def_changes: FAIL, cells moved or removed"
    lines.append(verdict)
    for line in lines:
        print(line)
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 0 if not moved and not removed else 1


if __name__ == "__main__":
    sys.exit(main())
