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
                if words[0] == "VIA" and len(words) > 1 and ";" not in words:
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


def lef_tokens(text):
    # Split LEF text into words and statement ends, without comments
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def lef_statement(tokens, index):
    # Return the words up to the next ';' and the index after it
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        fail(f"LEF statement '{' '.join(tokens[index:index + 6])}' has no ';'")
    return tokens[index:end], end + 1


def skip_block(tokens, index, name):
    # Return the index after 'END name'
    while index + 1 < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
        index += 1
    if index + 1 >= len(tokens):
        fail(f"LEF block {name} has no END")
    return index + 2


def lef_numbers(words, path):
    try:
        return [float(word) for word in words]
    except ValueError:
        fail(f"{path}: unparsed coordinates in '{' '.join(words)}'")


def read_geometry(tokens, index, path, vias, shapes, owner, origin, units):
    # Collect the M7 x spans of one PORT or OBS, in database units, up to its END
    layer = None
    width = 0.0
    while True:
        if index >= len(tokens):
            fail(f"{path}: {owner} has no END")
        if tokens[index] == "END":
            return index + 1
        words, index = lef_statement(tokens, index)
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
            continue
        if keyword == "WIDTH":
            width = lef_numbers(words[1:2], path)[0]
            continue
        if keyword == "CLASS":
            continue
        if len(words) > 2 and words[1] == "MASK":
            words = [keyword] + words[3:]
        if keyword in ("RECT", "VIA") and len(words) != (5 if keyword == "RECT" else 4) \
                or keyword in ("POLYGON", "PATH") and (len(words) < 3 or len(words) % 2 == 0):
            fail(f"{path}: unparsed statement in {owner}: {' '.join(words)}")
        if keyword == "RECT":
            x0, _, x1, _ = lef_numbers(words[1:5], path)
            spans = [(min(x0, x1), max(x0, x1))]
        elif keyword == "POLYGON":
            xs = lef_numbers(words[1:], path)[0::2]
            spans = [(min(xs), max(xs))]
        elif keyword == "PATH":
            xs = lef_numbers(words[1:], path)[0::2]
            spans = [(min(xs) - width / 2, max(xs) + width / 2)]
        elif keyword == "VIA":
            x = lef_numbers(words[1:2], path)[0]
            if words[3] not in vias:
                fail(f"{path}: {owner} uses via {words[3]}, which no LEF given defines")
            spans = [(x + x0, x + x1) for x0, x1 in vias[words[3]]]
            shapes.extend((owner, (round((origin + x0) * units), round((origin + x1) * units))) for x0, x1 in spans)
            continue
        else:
            fail(f"{path}: unparsed statement in {owner}: {' '.join(words)}")
        if layer == LAYER:
            shapes.extend((owner, (round((origin + x0) * units), round((origin + x1) * units))) for x0, x1 in spans)


def read_abstract(path, lef_paths):
    # Collect the M7 shapes of a LEF abstract's pins and obstructions, against the macro's origin
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    vias = read_lef_vias(lef_paths + [path])
    tokens = lef_tokens(text)
    units = 1000
    macro = None
    size = None
    origin = 0.0
    shapes = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS":
            end = skip_block(tokens, index, "UNITS")
            block = tokens[index:end]
            if "DATABASE" in block:
                units = int(float(block[block.index("DATABASE") + 2]))
            index = end
        elif token in ("VIA", "VIARULE", "SITE", "LAYER", "NONDEFAULTRULE") and index + 1 < len(tokens):
            index = skip_block(tokens, index + 2, tokens[index + 1])
        elif token == "PROPERTYDEFINITIONS":
            index = skip_block(tokens, index, "PROPERTYDEFINITIONS")
        elif token == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
            break
        elif token == "MACRO":
            if macro is not None:
                fail(f"{path}: more than one MACRO")
            macro = tokens[index + 1]
            index += 2
            while True:
                if index >= len(tokens):
                    fail(f"{path}: MACRO {macro} has no END")
                token = tokens[index]
                if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == macro:
                    index += 2
                    break
                if token == "PIN":
                    name = tokens[index + 1]
                    index += 2
                    while True:
                        if index + 1 >= len(tokens):
                            fail(f"{path}: PIN {name} has no END")
                        if tokens[index] == "END" and tokens[index + 1] == name:
                            index += 2
                            break
                        if tokens[index] == "PORT":
                            index = read_geometry(tokens, index + 1, path, vias, shapes, f"pin {name}", origin, units)
                        else:
                            _, index = lef_statement(tokens, index)
                elif token == "OBS":
                    index = read_geometry(tokens, index + 1, path, vias, shapes, "obstruction", origin, units)
                else:
                    words, index = lef_statement(tokens, index)
                    if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                        size = lef_numbers([words[1], words[3]], path)
                    elif words[0] == "ORIGIN":
                        origin = lef_numbers(words[1:2], path)[0]
        else:
            _, index = lef_statement(tokens, index)
    if macro is None or size is None:
        fail(f"{path}: no MACRO with a SIZE")
    return macro, units, 0, round(size[0] * units), shapes


def read_def_layout(path, lef_paths):
    # Collect the M7 shapes of a DEF's nets, pins and fill, with its units and die
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units_match or not die_match:
        fail("no UNITS or DIEAREA in the DEF")
    units = int(units_match.group(1))
    die_x0, _, die_x1, _ = (int(value) for value in die_match.groups())
    lef_vias = read_lef_vias(lef_paths)
    def_vias = read_def_vias(text)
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
            values = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[-1])]
            shapes.append(("fill", (min(values[0::2]), max(values[0::2]))))
    return units, die_x0, die_x1, shapes


def main():
    parser = argparse.ArgumentParser(description="Count block shapes on the reserved M7 tracks of a DEF or a LEF abstract.")
    parser.add_argument("layout", help="routed DEF, or the block's LEF abstract (*.lef)")
    parser.add_argument("--lef", action="append", default=[], help="LEF with fixed vias (repeat)")
    parser.add_argument("--tracks", help="reserved track list, index and x in um per line")
    arguments = parser.parse_args()

    # Read the block's shapes
    if arguments.layout.endswith(".lef"):
        macro, units, die_x0, die_x1, shapes = read_abstract(arguments.layout, arguments.lef)
        print(f"reserved_tracks: {arguments.layout}, abstract of {macro}, {units} units per um")
        where = "pins and obstructions"
    else:
        units, die_x0, die_x1, shapes = read_def_layout(arguments.layout, arguments.lef)
        print(f"reserved_tracks: {arguments.layout}, {units} units per um")
        where = "nets, pins and fill"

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
    print(f"reserved_tracks: {len(shapes)} {LAYER} shapes in {where}")

    # Count shapes that overlap a reserved wire, and the tracks that they block
    starts = [span[0] for span in spans]
    ends = [span[1] for span in spans]
    hits = []
    blocked = set()
    for net, (x0, x1) in shapes:
        first = bisect.bisect_right(ends, x0)
        last = bisect.bisect_left(starts, x1)
        if first < last:
            hits.append((net, x0, x1, spans[first]))
            blocked.update(range(first, last))
    for net, x0, x1, span in hits[:10]:
        centre = (span[0] + span[1]) / 2 / units
        print(f"reserved_tracks: {net} shape {x0 / units:.3f} to {x1 / units:.3f} um on the track at {centre:.3f} um")
    print(f"reserved_tracks: {len(hits)} shapes on reserved tracks (target 0), "
          f"{len(blocked)} of {len(spans)} tracks blocked")
    if hits:
        fail(f"{len(hits)} shapes on reserved {LAYER} tracks")
    print("reserved_tracks: PASS")


if __name__ == "__main__":
    main()
