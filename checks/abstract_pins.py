#!/usr/bin/env python3
# Abstract pin comparison

import argparse
import bisect
import re
import sys
import time

TOLERANCE_UM = 0.0005
SHOWN = 10

MACRO_STATEMENTS = {"SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK", "POWER"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY", "LEQ"}
SUPPLY_USES = ("POWER", "GROUND")


def fail(message):
    print(f"abstract_pins: FAIL {message}")
    sys.exit(1)


def lef_tokens(text):
    # Split LEF text into words and statement ends, without comments
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def lef_statement(tokens, index, path):
    # Return the words up to the next ';' and the index after it
    try:
        end = tokens.index(";", index)
    except ValueError:
        fail(f"{path}: statement '{' '.join(tokens[index:index + 6])}' has no ';'")
    return tokens[index:end], end + 1


def skip_block(tokens, index, name, path):
    # Return the index after 'END name'
    while index + 1 < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
        index += 1
    if index + 1 >= len(tokens):
        fail(f"{path}: block {name} has no END")
    return index + 2


def numbers(words, path, where):
    try:
        return tuple(float(word) for word in words)
    except ValueError:
        fail(f"{path}: unparsed numbers in {where}: {' '.join(words)}")


def polygon_points(values):
    # Start a polygon at its lowest point and walk it in the lower-numbered direction
    points = list(zip(values[0::2], values[1::2]))
    if len(points) > 1 and all(abs(a - b) <= TOLERANCE_UM for a, b in zip(points[0], points[-1])):
        points.pop()
    keys = [(round(x, 3), round(y, 3)) for x, y in points]
    start = keys.index(min(keys))
    forward = points[start:] + points[:start]
    backward = [forward[0]] + forward[:0:-1]
    if [(round(x, 3), round(y, 3)) for x, y in backward] < [(round(x, 3), round(y, 3)) for x, y in forward]:
        forward = backward
    return tuple(value for point in forward for value in point)


def read_port(tokens, index, path, owner, shapes):
    # Collect the shapes of one PORT up to its END
    layer = None
    width = 0.0
    while True:
        if index >= len(tokens):
            fail(f"{path}: PORT of {owner} has no END")
        if tokens[index] == "END":
            return index + 1
        words, index = lef_statement(tokens, index, path)
        keyword = words[0]
        where = f"PORT of {owner}"
        if keyword == "LAYER" and len(words) > 1:
            layer = " ".join(words[1:])
            continue
        if keyword == "WIDTH" and len(words) == 2:
            width = numbers(words[1:], path, where)[0]
            continue
        if keyword == "CLASS":
            continue
        mask = ""
        if len(words) > 2 and words[1] == "MASK":
            mask = words[2]
            words = [keyword] + words[3:]
        if keyword == "RECT" and len(words) == 5 and layer:
            x0, y0, x1, y1 = numbers(words[1:], path, where)
            shapes.append(("RECT", layer, mask, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif keyword == "POLYGON" and len(words) >= 7 and len(words) % 2 == 1 and layer:
            shapes.append(("POLYGON", layer, mask, polygon_points(numbers(words[1:], path, where))))
        elif keyword == "PATH" and len(words) >= 3 and len(words) % 2 == 1 and layer:
            shapes.append(("PATH", layer, mask, numbers(words[1:], path, where) + (width,)))
        elif keyword == "VIA" and len(words) == 4:
            shapes.append(("VIA", words[3], mask, numbers(words[1:3], path, where)))
        else:
            fail(f"{path}: unparsed statement in {where}: {' '.join(words)}")


def read_pin(tokens, index, path, name):
    # Collect a pin's direction, use and port shapes up to 'END name'
    pin = {"DIRECTION": "none", "USE": "none", "shapes": []}
    while True:
        if index >= len(tokens):
            fail(f"{path}: PIN {name} has no END")
        keyword = tokens[index]
        if keyword == "END":
            if index + 1 < len(tokens) and tokens[index + 1] == name:
                return pin, index + 2
            fail(f"{path}: PIN {name} ends with 'END {' '.join(tokens[index + 1:index + 2])}'")
        if keyword == "PORT":
            index = read_port(tokens, index + 1, path, f"pin {name}", pin["shapes"])
            continue
        words, index = lef_statement(tokens, index, path)
        if keyword in ("DIRECTION", "USE") and len(words) > 1:
            pin[keyword] = " ".join(words[1:])
        elif keyword not in PIN_STATEMENTS and not keyword.startswith("ANTENNA"):
            fail(f"{path}: unparsed statement in PIN {name}: {' '.join(words)}")


def count_obstructions(tokens, index, path, layers):
    # Count the shapes of an OBS block, by layer, up to its END
    count = 0
    layer = None
    while True:
        if index >= len(tokens):
            fail(f"{path}: OBS has no END")
        keyword = tokens[index]
        if keyword == "END":
            return count, index + 1
        if keyword == "LAYER":
            layer = tokens[index + 1]
        elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
            count += 1
            layers[layer] = layers.get(layer, 0) + 1
        try:
            index = tokens.index(";", index) + 1
        except ValueError:
            fail(f"{path}: OBS statement '{' '.join(tokens[index:index + 6])}' has no ';'")


def read_macro(tokens, index, path, name):
    # Collect the header, pins and obstruction count of one MACRO up to 'END name'
    macro = {"CLASS": "none", "FOREIGN": [], "ORIGIN": (0.0, 0.0), "SIZE": None,
             "pins": {}, "obstructions": 0, "layers": {}}
    while True:
        if index >= len(tokens):
            fail(f"{path}: MACRO {name} has no END")
        keyword = tokens[index]
        if keyword == "END" and index + 1 < len(tokens) and tokens[index + 1] == name:
            return macro, index + 2
        if keyword == "PIN" and index + 1 < len(tokens):
            pin_name = tokens[index + 1]
            if pin_name in macro["pins"]:
                fail(f"{path}: PIN {pin_name} appears twice")
            macro["pins"][pin_name], index = read_pin(tokens, index + 2, path, pin_name)
            continue
        if keyword == "OBS":
            count, index = count_obstructions(tokens, index + 1, path, macro["layers"])
            macro["obstructions"] += count
            continue
        if keyword == "DENSITY":
            index = skip_block(tokens, index, "DENSITY", path)
            continue
        words, index = lef_statement(tokens, index, path)
        where = f"MACRO {name}"
        if keyword == "CLASS" and len(words) > 1:
            macro["CLASS"] = " ".join(words[1:])
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["SIZE"] = numbers([words[1], words[3]], path, where)
        elif keyword == "ORIGIN" and len(words) == 3:
            macro["ORIGIN"] = numbers(words[1:], path, where)
        elif keyword == "FOREIGN" and len(words) in (2, 4, 5):
            point = numbers(words[2:4], path, where) if len(words) > 2 else (0.0, 0.0)
            orient = words[4] if len(words) == 5 else "N"
            macro["FOREIGN"].append((words[1], point, orient))
        elif keyword not in MACRO_STATEMENTS:
            fail(f"{path}: unparsed statement in {where}: {' '.join(words)}")


def read_abstract(path, name):
    # Find the named MACRO in a LEF file and read it
    print(f"abstract_pins: reading {path}")
    try:
        with open(path) as lef:
            text = lef.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    tokens = lef_tokens(text)
    macro = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = skip_block(tokens, index + 1, token, path)
        elif token == "BEGINEXT":
            while index < len(tokens) and tokens[index] != "ENDEXT":
                index += 1
            index += 1
        elif token == "MACRO" and following == name:
            if macro is not None:
                fail(f"{path}: MACRO {name} appears twice")
            macro, index = read_macro(tokens, index + 2, path, name)
        elif token in ("MACRO", "VIA", "VIARULE", "SITE", "LAYER", "NONDEFAULTRULE", "ARRAY") and following:
            index = skip_block(tokens, index + 2, following, path)
        elif token == "END" and following == "LIBRARY":
            break
        else:
            _, index = lef_statement(tokens, index, path)
    if macro is None:
        fail(f"{path}: no MACRO {name}")
    if macro["SIZE"] is None:
        fail(f"{path}: MACRO {name} has no SIZE")
    if not macro["pins"]:
        fail(f"{path}: MACRO {name} has no pins")

    # Report what was read
    pins = macro["pins"]
    supply = [pin for pin in pins if pins[pin]["USE"] in SUPPLY_USES]
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    supply_shapes = sum(len(pins[pin]["shapes"]) for pin in supply)
    width, height = macro["SIZE"]
    print(f"abstract_pins:   MACRO {name}, CLASS {macro['CLASS']}, SIZE {width:g} BY {height:g}, "
          f"{len(pins)} pins ({len(supply)} supply: {' '.join(supply) or 'none'})")
    print(f"abstract_pins:   {shapes} pin shapes ({supply_shapes} on supply pins), "
          f"{macro['obstructions']} obstruction shapes on {len(macro['layers'])} layers (not compared)")
    return macro


def close(first, second):
    return len(first) == len(second) and all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def unmatched_shapes(reference, new):
    # Pair shapes within the tolerance, and return those left on each side
    groups = {}
    for shape in new:
        groups.setdefault(shape[:3] + (len(shape[3]),), []).append(shape[3])
    for values in groups.values():
        values.sort()
    used = {key: [False] * len(values) for key, values in groups.items()}
    only_reference = []
    for shape in reference:
        key = shape[:3] + (len(shape[3]),)
        values = groups.get(key, [])
        found = False
        position = bisect.bisect_left(values, (shape[3][0] - TOLERANCE_UM,))
        while position < len(values) and values[position][0] <= shape[3][0] + TOLERANCE_UM:
            if not used[key][position] and close(values[position], shape[3]):
                used[key][position] = True
                found = True
                break
            position += 1
        if not found:
            only_reference.append(shape)
    only_new = [key[:3] + (values[position],)
                for key, values in groups.items()
                for position in range(len(values)) if not used[key][position]]
    return only_reference, only_new


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def describe(shape):
    kind, layer, mask, values = shape
    mask = f" MASK {mask}" if mask else ""
    text = " ".join(f"{value:g}" for value in values)
    if kind == "VIA":
        return f"VIA{mask} {text} {layer}"
    return f"{layer} {kind}{mask} {text}"


def compare_pin(name, reference, new):
    # List how one pin differs between the two abstracts
    differences = []
    for keyword in ("DIRECTION", "USE"):
        if reference[keyword] != new[keyword]:
            differences.append(f"{keyword} {reference[keyword]} in reference, {new[keyword]} in new")
    only_reference, only_new = unmatched_shapes(reference["shapes"], new["shapes"])
    parts = []
    for shapes, side in ((only_reference, "reference"), (only_new, "new")):
        if shapes:
            shown = "; ".join(describe(shape) for shape in shapes[:3])
            more = ", ..." if len(shapes) > 3 else ""
            parts.append(f"{plural(len(shapes), 'shape')} only in {side} ({shown}{more})")
    if parts:
        differences.append(", ".join(parts))
    return differences


def compare_header(reference, new):
    # List how the MACRO statements differ
    differences = []
    if reference["CLASS"] != new["CLASS"]:
        differences.append(f"CLASS {reference['CLASS']} in reference, {new['CLASS']} in new")
    for keyword in ("SIZE", "ORIGIN"):
        if not close(reference[keyword], new[keyword]):
            joint = " BY " if keyword == "SIZE" else " "
            old_text = joint.join(f"{value:g}" for value in reference[keyword])
            new_text = joint.join(f"{value:g}" for value in new[keyword])
            differences.append(f"{keyword} {old_text} in reference, {new_text} in new")
    foreign_match = len(reference["FOREIGN"]) == len(new["FOREIGN"]) and all(
        a[0] == b[0] and a[2] == b[2] and close(a[1], b[1])
        for a, b in zip(sorted(reference["FOREIGN"]), sorted(new["FOREIGN"])))
    if not foreign_match:
        def text(foreigns):
            return ", ".join(f"{cell} {x:g} {y:g} {orient}" for cell, (x, y), orient in foreigns) or "none"
        differences.append(f"FOREIGN {text(reference['FOREIGN'])} in reference, {text(new['FOREIGN'])} in new")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and supply pins of two LEF abstracts of a block.")
    parser.add_argument("reference", help="LEF abstract of the released block")
    parser.add_argument("new", help="LEF abstract of the new implementation")
    parser.add_argument("--macro", default="harare_lpm", help="MACRO to compare (default harare_lpm)")
    arguments = parser.parse_args()
    started = time.monotonic()

    # Read both abstracts
    reference = read_abstract(arguments.reference, arguments.macro)
    new = read_abstract(arguments.new, arguments.macro)

    # Compare the MACRO statements
    differences = [("macro", f"MACRO {arguments.macro}: {text}") for text in compare_header(reference, new)]

    # Pair pins that were renamed, by identical contents
    reference_pins = reference["pins"]
    new_pins = new["pins"]
    only_reference = [name for name in reference_pins if name not in new_pins]
    only_new = [name for name in new_pins if name not in reference_pins]
    for name in list(only_reference):
        for other in only_new:
            if not compare_pin(name, reference_pins[name], new_pins[other]):
                only_reference.remove(name)
                only_new.remove(other)
                kind = "supply" if reference_pins[name]["USE"] in SUPPLY_USES else "signal"
                differences.append((kind, f"pin {name} in reference is {other} in new, with the same shapes"))
                break
    for name in only_reference:
        kind = "supply" if reference_pins[name]["USE"] in SUPPLY_USES else "signal"
        differences.append((kind, f"pin {name} only in reference"))
    for name in only_new:
        kind = "supply" if new_pins[name]["USE"] in SUPPLY_USES else "signal"
        differences.append((kind, f"pin {name} only in new"))

    # Compare the pins present in both
    counts = {"signal": [0, 0], "supply": [0, 0]}
    for name in reference_pins:
        if name not in new_pins:
            continue
        supply = reference_pins[name]["USE"] in SUPPLY_USES or new_pins[name]["USE"] in SUPPLY_USES
        kind = "supply" if supply else "signal"
        counts[kind][0] += 1
        counts[kind][1] += len(reference_pins[name]["shapes"])
        for text in compare_pin(name, reference_pins[name], new_pins[name]):
            differences.append((kind, f"pin {name}: {text}"))

    # Report and judge
    for kind in ("signal", "supply"):
        found = sum(1 for entry in differences if entry[0] == kind)
        print(f"abstract_pins: {kind} pins: {counts[kind][0]} in both with {plural(counts[kind][1], 'shape')}, "
              f"{plural(found, 'difference')}")
    print(f"abstract_pins: obstructions: {reference['obstructions']} shapes in reference, "
          f"{new['obstructions']} in new (not compared)")
    for kind, text in differences[:SHOWN]:
        print(f"abstract_pins:   {kind}: {text}")
    if len(differences) > SHOWN:
        print(f"abstract_pins:   ... {len(differences) - SHOWN} more")
    seconds = time.monotonic() - started
    if differences:
        by_kind = {kind: sum(1 for entry in differences if entry[0] == kind) for kind in ("macro", "signal", "supply")}
        fail(f"{plural(len(differences), 'difference')} ({by_kind['macro']} macro, {by_kind['signal']} signal pin, "
             f"{by_kind['supply']} supply pin) between {arguments.reference} and {arguments.new}")
    print(f"abstract_pins: PASS {counts['signal'][0]} signal pins with {counts['signal'][1]} shapes and "
          f"{counts['supply'][0]} supply pins with {counts['supply'][1]} shapes match, in {seconds:.1f} s")


if __name__ == "__main__":
    main()
