#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_report.py : west and east stream pins of the hand-off views
# ----------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser(description="Compare the stream pins on the west and east edges.")
parser.add_argument("--lef", required=True, help="hand-off LEF of the engine")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same layout")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--tracks", required=True, help="the platform's make_tracks.tcl")
parser.add_argument("--report", required=True, help="reStructuredText report to write")
arguments = parser.parse_args()

# A report left from an earlier run must not outlive a run that stops
report = pathlib.Path(arguments.report)
report.unlink(missing_ok=True)

WEST_PREFIX = "tgt_in_"
EAST_PREFIX = "tgt_out_"
EDGES = ("west", "east", "south", "north", "none")


def stop(message):
    print(f"PINS FAIL: {message}")
    sys.exit(2)


def um(value):
    text = format(value.normalize(), "f")
    whole, _, fraction = text.partition(".")
    return f"{whole}.{fraction.ljust(3, '0')}"


def shapes_text(shapes):
    return ", ".join(f"{layer} ({um(x0)} {um(y0)}) ({um(x1)} {um(y1)})" for layer, (x0, y0, x1, y1) in shapes)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')

# Library-level blocks: keyword, then the number of header tokens after it
LIBRARY_BLOCKS = {
    "UNITS": 0, "PROPERTYDEFINITIONS": 0, "SPACING": 0,
    "LAYER": 1, "SITE": 1, "MACRO": 1, "VIA": 1, "VIARULE": 1, "NONDEFAULTRULE": 1, "ARRAY": 1,
}
# Blocks closed by a bare END
NAMELESS_BLOCKS = {"PORT", "OBS", "DENSITY"}


class LefError(Exception):
    pass


def tokens(path):
    text = "\n".join(line.split("#", 1)[0] for line in open(path).read().splitlines())
    return TOKEN.findall(text)


def read_lef(path):
    library = {"units": None, "layers": {}, "macros": {}}
    words = tokens(path)
    stack = []
    shapes = None
    layer = None
    position = 0

    def statement():
        nonlocal position
        start = position
        while position < len(words) and words[position] != ";":
            position += 1
        if position == len(words):
            raise LefError(f"{path}: statement '{' '.join(words[start:start + 4])}' has no ';'")
        position += 1
        return words[start:position - 1]

    while position < len(words):
        word = words[position]
        kind = stack[-1][0] if stack else "LIBRARY"

        # Block ends
        if word == "END":
            if not stack:
                if words[position + 1:position + 2] == ["LIBRARY"]:
                    break
                raise LefError(f"{path}: END outside a block")
            opened, name, item = stack.pop()
            if opened in NAMELESS_BLOCKS:
                position += 1
            else:
                if words[position + 1] != name:
                    raise LefError(f"{path}: END {words[position + 1]} closes {opened} {name}")
                position += 2
            if opened in ("PORT", "OBS"):
                shapes = None
            continue

        # Block starts
        if kind == "LIBRARY" and word in LIBRARY_BLOCKS:
            count = LIBRARY_BLOCKS[word]
            name = words[position + 1] if count else word
            position += 1 + count
            while words[position].upper() in ("DEFAULT", "GENERATE"):
                position += 1
            item = None
            if word == "LAYER":
                item = library["layers"].setdefault(name, {})
            elif word == "MACRO":
                item = library["macros"][name] = {
                    "class": None, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
            stack.append((word, name, item))
            continue
        if kind == "NONDEFAULTRULE" and word in ("LAYER", "VIA"):
            stack.append((word, words[position + 1], None))
            position += 2
            continue
        if kind == "MACRO" and word == "PIN":
            name = words[position + 1]
            position += 2
            item = stack[-1][2]["pins"][name] = {"direction": None, "use": "SIGNAL", "shapes": []}
            stack.append(("PIN", name, item))
            continue
        if kind in ("MACRO", "PIN") and word in NAMELESS_BLOCKS:
            position += 1
            stack.append((word, None, None))
            shapes = stack[-2][2]["shapes"] if word == "PORT" else []
            layer = None
            continue

        # Statements
        fields = statement()
        item = stack[-1][2] if stack else None
        if kind == "UNITS" and fields[:2] == ["DATABASE", "MICRONS"]:
            library["units"] = int(fields[2])
        elif kind == "LAYER" and item is not None:
            if fields[0] in ("TYPE", "DIRECTION"):
                item[fields[0].lower()] = fields[1]
            elif fields[0] in ("PITCH", "OFFSET"):
                item[fields[0].lower()] = tuple(Decimal(value) for value in fields[1:])
        elif kind == "MACRO":
            if fields[0] == "CLASS":
                item["class"] = " ".join(fields[1:])
            elif fields[0] == "SIZE":
                item["size"] = (Decimal(fields[1]), Decimal(fields[3]))
            elif fields[0] == "ORIGIN":
                item["origin"] = (Decimal(fields[1]), Decimal(fields[2]))
        elif kind == "PIN":
            if fields[0] in ("DIRECTION", "USE"):
                item[fields[0].lower()] = fields[1]
        elif kind in ("PORT", "OBS"):
            if fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT":
                values = fields[1:]
                if values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise LefError(f"{path}: unparsed RECT {' '.join(fields[1:])}")
                x0, y0, x1, y1 = (Decimal(value) for value in values)
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif fields[0] in ("POLYGON", "VIA") or fields[0].startswith("ITERATE"):
                # Only rectangles are compared, so any other shape stops the reader
                if kind == "PORT":
                    raise LefError(f"{path}: pin {stack[-2][1]} has a {fields[0]}, which is not read")
    if stack:
        raise LefError(f"{path}: {stack[-1][0]} {stack[-1][1]} is not closed")
    return library


def macro_shapes(macro):
    """Pin shapes of a macro with its origin applied, so the outline starts at 0, 0."""
    origin_x, origin_y = macro["origin"]
    pins = {}
    for name, pin in macro["pins"].items():
        pins[name] = {
            "direction": pin["direction"], "use": pin["use"],
            "shapes": sorted((layer, (x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y))
                             for layer, (x0, y0, x1, y1) in pin["shapes"]),
        }
    return pins


# ----------------------------------------------------------------------------
# Technology and tracks
# ----------------------------------------------------------------------------
# A malformed file stops the check, whatever the reader trips on
UNREADABLE = (OSError, LefError, IndexError, ValueError, ArithmeticError)

try:
    technology = read_lef(arguments.tech_lef)
    views = read_lef(arguments.lef)
except UNREADABLE as error:
    stop(f"unreadable LEF: {error}")

tracks = {}
try:
    track_lines = pathlib.Path(arguments.tracks).read_text().splitlines()
except OSError as error:
    stop(error)
for line in track_lines:
    fields = line.split("#", 1)[0].split()
    if not fields:
        continue
    if fields[0] != "make_tracks" or len(fields) % 2 != 0:
        stop(f"unparsed line in {arguments.tracks}: {line!r}")
    options = dict(zip(fields[2::2], fields[3::2]))
    tracks.setdefault(fields[1], []).append({key.lstrip("-"): Decimal(value) for key, value in options.items()})


def track_grid(layer):
    """Offset and pitch of the layer's horizontal tracks, or a reason why there is none."""
    rule = technology["layers"].get(layer)
    if rule is None or rule.get("type") != "ROUTING":
        return None, f"{layer} is no routing layer of {arguments.tech_lef}"
    if rule.get("direction") != "HORIZONTAL":
        return None, f"{layer} is not a horizontal layer, so its pins cannot face the west or east edge"
    pitches = rule.get("pitch", ())
    if not pitches:
        return None, f"{layer} has no pitch in {arguments.tech_lef}"
    pitch = pitches[-1]
    sets = tracks.get(layer, [])
    if len(sets) != 1:
        return None, f"{layer} has {len(sets)} track sets in {arguments.tracks}"
    if sets[0].get("y_pitch") != pitch:
        return None, (f"{layer} pitch {sets[0].get('y_pitch')} in {arguments.tracks} "
                      f"against {pitch} in the technology LEF")
    return (sets[0]["y_offset"], pitch), None


# ----------------------------------------------------------------------------
# Final DEF
# ----------------------------------------------------------------------------
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
IGNORED_PIN_KEYS = {"NET", "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


def read_def(path):
    header = {"design": None, "units": None, "die": None, "tracks": {}}
    section = None
    expected = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if section is not None:
                if fields[:2] == ["END", "PINS"]:
                    break
                section.append(line)
                continue
            if fields[0] == "DESIGN":
                header["design"] = fields[1]
            elif fields[0] == "UNITS":
                header["units"] = int(fields[3])
            elif fields[0] == "DIEAREA":
                points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) != 2:
                    stop(f"{path}: the die is no rectangle: {line.strip()}")
                header["die"] = points
            elif fields[0] == "TRACKS":
                layers = fields[fields.index("LAYER") + 1:-1]
                for layer in layers:
                    header["tracks"].setdefault((layer, fields[1]), []).append((int(fields[2]), int(fields[6])))
            elif fields[0] == "PINS":
                expected = int(fields[1])
                section = []
    if section is None:
        stop(f"{path} has no PINS section")
    if None in (header["units"], header["die"]):
        stop(f"{path} has no UNITS or DIEAREA before its pins")

    units = header["units"]
    (die_x0, die_y0), (die_x1, die_y1) = header["die"]
    header["size"] = (Decimal(die_x1 - die_x0) / units, Decimal(die_y1 - die_y0) / units)
    pins = {}
    words = re.findall(r"[^\s;]+|;", "".join(section))
    statement = []
    for word in words:
        if word != ";":
            statement.append(word)
            continue
        if len(statement) < 2 or statement[0] != "-":
            stop(f"{path}: unparsed pin statement {' '.join(statement[:6])}")
        name = statement[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": [], "unplaced": False}
        ports = []
        keys = [index for index, item in enumerate(statement) if item == "+"] + [len(statement)]
        if keys[0] != 2:
            stop(f"{path}: unparsed pin statement {' '.join(statement[:6])}")
        for start, end in zip(keys, keys[1:]):
            key, values = statement[start + 1], statement[start + 2:end]
            if key in IGNORED_PIN_KEYS:
                continue
            if key in ("DIRECTION", "USE"):
                pin[key.lower()] = values[0]
            elif key == "PORT":
                ports.append({"rects": [], "place": None})
            elif key == "LAYER":
                if not ports:
                    ports.append({"rects": [], "place": None})
                corners = values[-8:]
                if len(values) < 9 or [corners[index] for index in (0, 3, 4, 7)] != ["(", ")", "(", ")"]:
                    stop(f"{path}: unparsed LAYER of pin {name}: {' '.join(values)}")
                ports[-1]["rects"].append((values[0], [int(corners[index]) for index in (1, 2, 5, 6)]))
            elif key in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"rects": [], "place": None})
                if len(values) != 5 or values[4] not in ORIENTATIONS:
                    stop(f"{path}: unparsed placement of pin {name}: {' '.join(values)}")
                ports[-1]["place"] = (int(values[1]), int(values[2]), values[4])
            elif key in ("POLYGON", "VIA"):
                stop(f"{path}: pin {name} has a {key}, which is not read")
            else:
                stop(f"{path}: unparsed key {key} of pin {name}")
        for port in ports:
            if port["place"] is None:
                pin["unplaced"] = True
                continue
            place_x, place_y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, (x0, y0, x1, y1) in port["rects"]:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = [place_x + x - die_x0 for x, _ in corners]
                ys = [place_y + y - die_y0 for _, y in corners]
                box = (min(xs), min(ys), max(xs), max(ys))
                pin["shapes"].append((layer, tuple(Decimal(value) / units for value in box)))
        pin["shapes"].sort()
        pins[name] = pin
        statement = []
    if len(pins) != expected:
        stop(f"{path}: PINS {expected} announced, {len(pins)} read")
    return header, pins


try:
    design, def_pins = read_def(arguments.def_file)
except UNREADABLE as error:
    stop(f"unreadable DEF {arguments.def_file}: {error}")

# ----------------------------------------------------------------------------
# LEF against DEF
# ----------------------------------------------------------------------------
problems = []
macro = views["macros"].get(design["design"])
if macro is None:
    stop(f"{arguments.lef} has no macro {design['design']}, the design of {arguments.def_file}")
if macro["size"] is None:
    stop(f"{arguments.lef}: macro {design['design']} has no SIZE")
lef_pins = macro_shapes(macro)
width, height = macro["size"]

disagreements = []
if macro["size"] != design["size"]:
    disagreements.append(f"die {um(width)} x {um(height)} in the LEF, "
                         f"{um(design['size'][0])} x {um(design['size'][1])} in the DEF")
for name in sorted(set(lef_pins) | set(def_pins), key=natural):
    if name not in def_pins:
        disagreements.append(f"{name} is in the LEF only")
    elif name not in lef_pins:
        disagreements.append(f"{name} is in the DEF only")
    elif def_pins[name]["unplaced"]:
        disagreements.append(f"{name} is not placed in the DEF")
    else:
        for key in ("direction", "use", "shapes"):
            if lef_pins[name][key] != def_pins[name][key]:
                shown = [shapes_text(pins[name][key]) if key == "shapes" else pins[name][key]
                         for pins in (lef_pins, def_pins)]
                disagreements.append(f"{name} differs in {key}: {shown[0]} in the LEF, {shown[1]} in the DEF")
problems += [f"LEF and DEF disagree: {text}" for text in disagreements]


# ----------------------------------------------------------------------------
# Stream pairs
# ----------------------------------------------------------------------------
bits = sorted({name[len(prefix):] for name in lef_pins for prefix in (WEST_PREFIX, EAST_PREFIX)
               if name.startswith(prefix)}, key=natural)
if not bits:
    stop(f"{arguments.lef} has no {WEST_PREFIX}* or {EAST_PREFIX}* pins")

# Track grid of each stream pin layer, checked once against the DEF
grids = {}
units = design["units"]
for layer in sorted({pin["shapes"][0][0] for name, pin in lef_pins.items()
                     if name.startswith((WEST_PREFIX, EAST_PREFIX)) and pin["shapes"]}):
    grid, reason = track_grid(layer)
    if reason:
        problems.append(reason)
        grids[layer] = None
        continue
    offset, pitch = grid
    if not any(Decimal(step) / units == pitch and (Decimal(start) / units - offset) % pitch == 0
               for start, step in design["tracks"].get((layer, "Y"), [])):
        problems.append(f"the DEF holds no {layer} tracks on offset {um(offset)} and pitch {um(pitch)}")
    grids[layer] = grid


def edges_of(shapes):
    touched = set()
    for _, (x0, y0, x1, y1) in shapes:
        touched |= {edge for edge, hit in (("west", x0 == 0), ("east", x1 == width),
                                           ("south", y0 == 0), ("north", y1 == height)) if hit}
    return touched or {"none"}


def describe(name, edge):
    pin = lef_pins.get(name)
    if pin is None:
        problems.append(f"{name} is missing")
        return None
    if len(pin["shapes"]) != 1:
        problems.append(f"{name} has {len(pin['shapes'])} shapes, where one rectangle is expected")
        return None
    layer, (x0, y0, x1, y1) = pin["shapes"][0]
    centre = (y0 + y1) / 2
    on_track = False
    track = "--"
    if grids.get(layer):
        offset, pitch = grids[layer]
        index = (centre - offset) / pitch
        on_track = index == index.to_integral_value()
        track = str(int(index)) if on_track else f"{index:.2f}"
        if not on_track:
            problems.append(f"{name} at y {um(centre)} lies between the tracks of {layer}")
    touches = edge in edges_of(pin["shapes"])
    if not touches:
        problems.append(f"{name} does not touch the {edge} edge")
    return {"layer": layer, "y": centre, "track": track, "width": y1 - y0, "depth": x1 - x0,
            "touches": touches, "on_track": on_track}


def both(west, east, key):
    values = [side[key] if side else "--" for side in (west, east)]
    values = [um(value) if isinstance(value, Decimal) else str(value) for value in values]
    return values[0] if values[0] == values[1] else f"{values[0]} / {values[1]}"


rows = []
matched = 0
for bit in bits:
    west_name, east_name = WEST_PREFIX + bit, EAST_PREFIX + bit
    west, east = describe(west_name, "west"), describe(east_name, "east")
    differences = []
    if west and east:
        differences = [key for key in ("layer", "y", "width", "depth") if west[key] != east[key]]
        for key in differences:
            shown = [side[key] if key == "layer" else um(side[key]) for side in (west, east)]
            if key == "y":
                shown = [f"{value} (track {side['track']})" for value, side in zip(shown, (west, east))]
            problems.append(f"{west_name} and {east_name} differ in {key}: {shown[0]} against {shown[1]}")
    good = bool(west and east and not differences
                and all(side["touches"] and side["on_track"] for side in (west, east)))
    matched += good
    on_edge = " / ".join("--" if side is None else ("yes" if side["touches"] else "no") for side in (west, east))
    rows.append([bit] + [both(west, east, key) for key in ("layer", "y", "track", "width", "depth")]
                + [on_edge, "match" if good else "FAIL"])

# ----------------------------------------------------------------------------
# Pins of every edge by interface
# ----------------------------------------------------------------------------
def interface(name):
    words = re.sub(r"\[\d+\]$", "", name).split("_")
    return "_".join(words[:2]) if words[0] == "tgt" else words[0]


groups = {}
for name, pin in lef_pins.items():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    for edge in edges_of(pin["shapes"]):
        entry = groups.setdefault((edge, interface(name)), {"count": 0, "layers": set()})
        entry["count"] += 1
        entry["layers"] |= {layer for layer, _ in pin["shapes"]}
edge_rows = [[edge, name, str(entry["count"]), " ".join(sorted(entry["layers"]))]
             for (edge, name), entry in sorted(groups.items(), key=lambda item: (EDGES.index(item[0][0]), item[0]))]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * size for size in widths)
    lines = [rule, " ".join(text.ljust(size) for text, size in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(size) for text, size in zip(row, widths)).rstrip() for row in body]
    return lines + [rule]


verdict = "PASS" if not problems else "FAIL"
summary = (f"PINS PASS: {matched} pairs match in layer, y, track, width and depth, on their edges, "
           f"and the LEF and DEF agree on {len(lef_pins)} pins" if not problems
           else f"PINS FAIL: {len(problems)} problem{'s' if len(problems) > 1 else ''}, "
                f"{matched} of {len(bits)} pairs match")
title = f"Pin report of {design['design']}"
text = [title, "=" * len(title), "",
        f"The hand-off LEF ``{arguments.lef}`` was read with the PINS section of ``{arguments.def_file}``.",
        f"Tracks are counted from the offsets of ``{arguments.tracks}`` on the pitches of ``{arguments.tech_lef}``"
        + "".join(f", {layer} from {um(grid[0])} um every {um(grid[1])} um" for layer, grid in grids.items() if grid)
        + ".",
        f"The die is {um(width)} x {um(height)} um.", "",
        "Stream pins", "-----------", "",
        f"Each ``{WEST_PREFIX}*`` pin on the west edge is listed with its ``{EAST_PREFIX}*`` twin on the east edge.",
        "Y is the centre above the south edge, width runs along the edge and depth into the die, all in um.",
        "Where the two pins differ, both values are given as west / east.", ""]
text += table(["Bit", "Layer", "Y", "Track", "Width", "Depth", "On edge", "Result"], rows)
text += ["", "Pins by edge and interface", "--------------------------", "",
         "The signal pins of every edge are counted by interface. This table is for information only.", ""]
text += table(["Edge", "Interface", "Pins", "Layers"], edge_rows)
text += ["", "Result", "------", ""]
if disagreements:
    text.append(f"The LEF and the DEF disagree in {len(disagreements)} "
                f"place{'s' if len(disagreements) > 1 else ''}.")
else:
    text.append(f"The LEF and the DEF agree on the die and on all {len(lef_pins)} pins "
                "(direction, use, layer and rectangles).")
text += [""] + [f"- {problem}" for problem in problems] + ([""] if problems else []) + [summary]

report.parent.mkdir(parents=True, exist_ok=True)
report.write_text("\n".join(text) + "\n")

for problem in problems[:20]:
    print(f"FAIL {problem}")
if len(problems) > 20:
    print(f"FAIL and {len(problems) - 20} more, listed in {report}")
print(f"pin_report: {report}")
print(summary)
sys.exit(0 if verdict == "PASS" else 1)
