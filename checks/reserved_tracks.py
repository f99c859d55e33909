#!/usr/bin/env python3
# Reserved M7 track count

import argparse
import bisect
import re
import sys

LAYER = "M7"
OFFSET_UM = 0.016
PITCH_UM = 0.064
EVERY = 3
WIRE_UM = 0.032


def fail(message):
    print(f"reserved_tracks: FAIL {message}")
    sys.exit(1)


def read_lef_vias(paths):
    # Collect the M7 rectangles of every fixed via, in microns
    vias = {}
    for path in paths:
        name = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) > 1:
                    name = words[1]
                    vias[name] = []
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "LAYER":
                    layer = words[1].rstrip(";")
                elif name and words[0] == "RECT" and layer == LAYER:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    vias[name].append((min(x0, x1), max(x0, x1)))
    return vias


def statements(text):
    # Split a DEF section into statements that begin with '-'
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement


def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def_vias(text):
    # Collect the M7 spans of the DEF's own vias, in database units
    vias = {}
    for statement in statements(section(text, "VIAS")):
        words = statement.replace("(", " ").replace(")", " ").split()
        name = words[1]
        spans = []
        if "VIARULE" in words:
            value = {}
            for index, word in enumerate(words):
                if word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                    value[word] = [int(words[index + 1]), int(words[index + 2])]
                elif word in ("ENCLOSURE", "OFFSET"):
                    value[word] = [int(number) for number in words[index + 1:index + 5]]
                elif word == "LAYERS":
                    value[word] = words[index + 1:index + 4]
            bottom, _, top = value["LAYERS"]
            rows, columns = value.get("ROWCOL", [1, 1])
            cut = value["CUTSIZE"][0]
            spacing = value["CUTSPACING"][0]
            enclosure = value["ENCLOSURE"]
            offset = value.get("OFFSET", [0, 0, 0, 0])
            origin = value.get("ORIGIN", [0, 0])[0]
            array = columns * cut + (columns - 1) * spacing
            for layer, extra, shift in ((bottom, enclosure[0], offset[0]), (top, enclosure[2], offset[2])):
                if layer == LAYER:
                    half = array / 2 + extra
                    spans.append((origin + shift - half, origin + shift + half))
        else:
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                if match.group(1) == LAYER:
                    x0, x1 = int(match.group(2)), int(match.group(4))
                    spans.append((min(x0, x1), max(x0, x1)))
        vias[name] = spans
    return vias


def wire_shapes(statement, units, lef_vias, def_vias, special):
    # Yield the x spans of the M7 wires, patches and vias of one net
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    width = WIRE_UM * units
    last = [0, 0]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
            if token == "SHIELD":
                index += 1
            layer = tokens[index + 1]
            index += 2
            if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index])
                index += 1
            elif not special:
                width = WIRE_UM * units
            start = None
            while index < len(tokens) and tokens[index] not in ("NEW", "-"):
                token = tokens[index]
                if token == "+":
                    if index + 2 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        index += 3
                        continue
                    break
                if token == "(":
                    x = tokens[index + 1]
                    y = tokens[index + 2]
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    close = tokens.index(")", index)
                    index = close + 1
                    if start is not None and layer == LAYER:
                        x0, x1 = sorted((start[0], x))
                        yield (x0 - width / 2, x1 + width / 2)
                    start = [x, y]
                    last = [x, y]
                    continue
                if token == "RECT" and index + 5 < len(tokens) and tokens[index + 1] == "(":
                    dx0, dx1 = int(tokens[index + 2]), int(tokens[index + 4])
                    if layer == LAYER:
                        yield (last[0] + min(dx0, dx1), last[0] + max(dx0, dx1))
                    index += 7
                    continue
                if token in ("MASK", "TAPERRULE", "STYLE"):
                    index += 2
                    continue
                if token in lef_vias or token in def_vias:
                    copies, step = 1, 0
                    if index + 7 < len(tokens) and tokens[index + 1] == "DO":
                        copies, step = int(tokens[index + 2]), int(tokens[index + 6])
                        index += 7
                    for copy in range(copies):
                        x = last[0] + copy * step
                        for x0, x1 in def_vias.get(token, []):
                            yield (x + x0, x + x1)
                        for x0, x1 in lef_vias.get(token, []):
                            yield (x + x0 * units, x + x1 * units)
                index += 1
            continue
        if special and token == "+" and index + 2 < len(tokens) and tokens[index + 1] in ("RECT", "POLYGON"):
            layer = tokens[index + 2]
            numbers = []
            index += 3
            while index < len(tokens) and tokens[index] not in ("+", "NEW"):
                if re.fullmatch(r"-?\d+", tokens[index]):
                    numbers.append(int(tokens[index]))
                index += 1
            if layer == LAYER and numbers:
                xs = numbers[0::2]
                yield (min(xs), max(xs))
            continue
        index += 1


def main():
    parser = argparse.ArgumentParser(description="Count block shapes on the reserved M7 tracks of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF with fixed vias (repeat)")
    parser.add_argument("--tracks", help="reserved track list, index and x in um per line")
    arguments = parser.parse_args()

    try:
        text = open(arguments.def_file).read()
    except OSError as error:
        fail(f"cannot read {arguments.def_file}: {error}")
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units_match or not die_match:
        fail("no UNITS or DIEAREA in the DEF")
    units = int(units_match.group(1))
    die_x0, _, die_x1, _ = (int(value) for value in die_match.groups())
    print(f"reserved_tracks: {arguments.def_file}, {units} units per um")

    # Find the reserved tracks
    if arguments.tracks:
        reserved = []
        for line in open(arguments.tracks):
            if line.strip() and not line.startswith("#"):
                reserved.append(die_x0 + round(float(line.split()[1]) * units))
    else:
        step = round(PITCH_UM * EVERY * units)
        first = die_x0 + round(OFFSET_UM * units)
        reserved = list(range(first, die_x1 + 1, step))
    if not reserved:
        fail("no reserved tracks")
    half = WIRE_UM * units / 2
    spans = [(x - half, x + half) for x in sorted(reserved)]
    print(f"reserved_tracks: {len(spans)} reserved {LAYER} tracks")

    lef_vias = read_lef_vias(arguments.lef)
    def_vias = read_def_vias(text)

    # Collect the block's M7 shapes
    shapes = []
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        for statement in statements(section(text, name)):
            net = statement.split()[1]
            for span in wire_shapes(statement, units, lef_vias, def_vias, special):
                shapes.append((net, span))
    for statement in statements(section(text, "PINS")):
        for match in re.finditer(r"\+ LAYER (\S+).*?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement):
            if match.group(1) == LAYER:
                x0, x1, x = int(match.group(2)), int(match.group(4)), int(match.group(6))
                shapes.append((statement.split()[1], (x + min(x0, x1), x + max(x0, x1))))
    for statement in statements(section(text, "FILLS")):
        if f"LAYER {LAYER}" in statement:
            numbers = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[-1])]
            shapes.append(("fill", (min(numbers[0::2]), max(numbers[0::2]))))
    print(f"reserved_tracks: {len(shapes)} {LAYER} shapes in nets, pins and fill")

    # Count shapes that overlap a reserved wire
    starts = [span[0] for span in spans]
    hits = []
    for net, (x0, x1) in shapes:
        index = bisect.bisect_right(starts, x1) - 1
        while index >= 0 and spans[index][1] > x0:
            if spans[index][0] < x1:
                hits.append((net, x0, x1, spans[index]))
                break
            index -= 1
    for net, x0, x1, span in hits[:10]:
        centre = (span[0] + span[1]) / 2 / units
        print(f"reserved_tracks: {net} shape {x0 / units:.3f} to {x1 / units:.3f} um on the track at {centre:.3f} um")
    print(f"reserved_tracks: {len(hits)} shapes on reserved tracks (target 0)")
    if hits:
        fail(f"{len(hits)} shapes on reserved {LAYER} tracks")
    print("reserved_tracks: PASS")


if __name__ == "__main__":
    main()
