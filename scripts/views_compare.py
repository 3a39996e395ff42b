#!/usr/bin/env python3
# =============================================================================
# views_compare.py    Hand-off views of two revisions compared
# =============================================================================
#
# Usage: views_compare.py [--all] BASE_VIEWS NEW_VIEWS

import argparse
import math
import os
import re
import sys

failures = []

# Moves below 0.1 ps are a few steps of the tables' 0.01 ps rounding, so
# only --all lists them.
LISTED_PS = 0.1


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_text(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return None
    with open(path, errors="replace") as source:
        text = source.read()
    if not text.strip():
        fail(f"{path} is empty")
        return None
    return text


def title(text):
    print()
    print(text)
    print("-" * len(text))


# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

class LefError(Exception):
    pass


def read_lef(text):
    tokens = re.sub(r"#[^\n]*", " ", text).replace(";", " ; ").split()
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def shapes(closing):
        nonlocal position
        layer = None
        found = []
        while True:
            if position >= len(tokens):
                raise LefError(f"no END of {closing}")
            if tokens[position] == "END":
                position += 1
                return found
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON", "VIA"):
                coordinates = [word for word in words[1:] if word != "MASK"]
                if words[0] == "RECT" and len(coordinates) == 5:
                    coordinates = coordinates[1:]
                values = []
                for word in coordinates:
                    try:
                        values.append(round(float(word), 4))
                    except ValueError:
                        values.append(word)
                found.append((layer, words[0], tuple(values)))

    if tokens.count("MACRO") != 1:
        raise LefError(f"{tokens.count('MACRO')} MACRO statements, expected one")
    position = tokens.index("MACRO")
    macro = {"name": tokens[position + 1], "origin": (0.0, 0.0), "size": None, "pins": {}, "obs": []}
    position += 2
    while True:
        if position >= len(tokens):
            raise LefError(f"no END of MACRO {macro['name']}")
        word = tokens[position]
        if word == "END":
            if tokens[position + 1] == macro["name"]:
                break
            raise LefError(f"unexpected END {tokens[position + 1]}")
        elif word == "PIN":
            name = tokens[position + 1]
            position += 2
            pin = {"direction": None, "use": "SIGNAL", "ports": []}
            while tokens[position] != "END":
                if tokens[position] == "PORT":
                    position += 1
                    pin["ports"].append(sorted(shapes("PORT of " + name)))
                else:
                    words = statement()
                    if words[0] in ("DIRECTION", "USE"):
                        pin[words[0].lower()] = " ".join(words[1:])
            if tokens[position + 1] != name:
                raise LefError(f"PIN {name} closed as {tokens[position + 1]}")
            position += 2
            pin["ports"].sort()
            macro["pins"][name] = pin
        elif word == "OBS":
            position += 1
            macro["obs"] = shapes("OBS")
        else:
            words = statement()
            if words[0] == "SIZE":
                macro["size"] = (round(float(words[1]), 4), round(float(words[3]), 4))
            elif words[0] == "ORIGIN":
                macro["origin"] = (round(float(words[1]), 4), round(float(words[2]), 4))
    if macro["size"] is None:
        raise LefError("no SIZE")
    return macro


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(f'{value:g}' if isinstance(value, float) else value for value in values)}"


def compare_lef(base_folder, new_folder):
    title("Abstract (bis.lef)")
    macros = []
    for folder in (base_folder, new_folder):
        text = read_text(folder, "bis.lef")
        if text is None:
            return
        try:
            macros.append(read_lef(text))
        except (LefError, IndexError, ValueError) as error:
            fail(f"{folder}/bis.lef not read: {error}")
            return
    base, new = macros

    for key, label in (("name", "macro"), ("size", "SIZE"), ("origin", "ORIGIN")):
        if base[key] == new[key]:
            print(f"  {label:<10} {str(base[key]):<40} same")
        else:
            fail(f"LEF {label} {base[key]} became {new[key]}")

    if not base["pins"]:
        fail("LEF has no PIN to compare")
    pins_same = 0
    for name in sorted(set(base["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            fail(f"LEF pin {name} is missing from the new abstract")
            continue
        if name not in base["pins"]:
            fail(f"LEF pin {name} is new")
            continue
        before, after = base["pins"][name], new["pins"][name]
        changed = [key for key in ("direction", "use", "ports") if before[key] != after[key]]
        for key in changed:
            if key == "ports":
                gone = [shape for port in before["ports"] for shape in port if shape not in sum(after["ports"], [])]
                added = [shape for port in after["ports"] for shape in port if shape not in sum(before["ports"], [])]
                example = " became ".join(shape_text(shape) for shape in gone[:1] + added[:1])
                fail(f"LEF pin {name} shapes differ: {len(gone)} gone, {len(added)} new ({example})")
            else:
                fail(f"LEF pin {name} {key.upper()} {before[key]} became {after[key]}")
        pins_same += not changed
    shapes = sum(len(port) for pin in base["pins"].values() for port in pin["ports"])
    counted = f"{pins_same} of {len(base['pins'])} same, {shapes} shapes"
    state = "same" if pins_same == len(base["pins"]) == len(new["pins"]) else "DIFFERENT"
    print(f"  {'pins':<10} {counted:<40} {state}")

    # Routing below the pins may move on a metal revision, so OBS is reported only.
    layers = []
    for shape in base["obs"] + new["obs"]:
        if shape[0] not in layers:
            layers.append(shape[0])
    for layer in layers:
        before = sorted(shape for shape in base["obs"] if shape[0] == layer)
        after = sorted(shape for shape in new["obs"] if shape[0] == layer)
        counted = f"{len(before)} / {len(after)} rectangles"
        print(f"  OBS {layer:<6} {counted:<40} {'same' if before == after else 'changed'}")
    if not layers:
        print(f"  {'OBS':<10} {'none in either':<40} same")


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = [token[1:-1] if token.startswith('"') else token for token in TOKEN.findall(text)]
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise LibertyError(f"expected '{token}', found '{found}' at token {position}")
        position += 1

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise LibertyError(f"group {group.kind} ({group.name()}) not closed")
            if tokens[position] == "}":
                position += 1
                return group
            statement(group)

    def statement(parent):
        nonlocal position
        keyword = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            value = []
            while tokens[position] not in (";", "}") and not (value and tokens[position + 1] in (":", "(")):
                value.append(tokens[position])
                position += 1
            if tokens[position] == ";":
                position += 1
            parent.attributes[keyword] = " ".join(value)
            return
        expect("(")
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position])
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            parent.groups.append(body(Group(keyword, arguments)))
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes[keyword] = arguments

    top = Group("file", [])
    try:
        while position < len(tokens):
            statement(top)
    except IndexError:
        raise LibertyError("file ends inside a group")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups")
    return libraries[0]


def numbers(arguments):
    return [[float(value) for value in row.replace(",", " ").split()] for row in arguments]


def scale(text, units):
    match = re.fullmatch(r"\s*([0-9.eE+-]*)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise LibertyError(f"unit '{text}' not known")
    return float(match.group(1) or 1) * units[match.group(2).lower()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    weight = (point - low) / (high - low)
    return values[index] + weight * (values[index + 1] - values[index])


def evaluate(table, first, second):
    rows = table["values"]
    if len(table["index"]) < 2:
        return interpolate(table["index"][0], rows[0], first) if table["index"] else rows[0][0]
    column = [interpolate(table["index"][1], row, second) for row in rows]
    return interpolate(table["index"][0], column, first)


def table_change(before, after):
    if before["variables"] != after["variables"]:
        return None, "table variables differ"
    if before["index"] == after["index"]:
        flat_before = [value for row in before["values"] for value in row]
        flat_after = [value for row in after["values"] for value in row]
        if len(flat_before) != len(flat_after):
            return None, "table size differs"
        return max((after - before for before, after in zip(flat_before, flat_after)), key=abs), ""
    # Index points that moved are compared by interpolating the new table at the old points.
    firsts = before["index"][0] if before["index"] else [0.0]
    seconds = before["index"][1] if len(before["index"]) > 1 else [0.0]
    largest = 0.0
    for row, first in enumerate(firsts):
        for column, second in enumerate(seconds):
            old = before["values"][row][column] if len(before["index"]) > 1 else before["values"][0][row]
            largest = max(largest, evaluate(after, first, second) - old, key=abs)
    return largest, "index moved, interpolated"


def liberty_model(library):
    time_scale = scale(library.attributes.get("time_unit", "1ns"), {"ps": 1.0, "ns": 1000.0})
    load = library.attributes.get("capacitive_load_unit", ["1", "pf"])
    cap_scale = float(load[0]) * {"ff": 1.0, "pf": 1000.0}.get(load[1].lower(), math.nan)
    if math.isnan(cap_scale):
        raise LibertyError(f"capacitive_load_unit {load} not known")
    leakage_scale = scale(library.attributes.get("leakage_power_unit", "1nW"),
                          {"pw": 1e-3, "nw": 1.0, "uw": 1e3, "mw": 1e6})

    templates = {}
    for template in library.children("lu_table_template"):
        variables = tuple(template.attributes.get(f"variable_{n}") for n in (1, 2, 3)
                          if f"variable_{n}" in template.attributes)
        indices = [numbers(template.attributes[f"index_{n}"])[0] for n in (1, 2, 3)
                   if f"index_{n}" in template.attributes]
        templates[template.name()] = (variables, indices)

    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells, expected one")
    cell = cells[0]

    model = {"library": library.name(), "cell": cell.name(), "area": None, "leakage": None,
             "pins": {}, "arcs": {}}
    if "area" in cell.attributes:
        model["area"] = float(cell.attributes["area"])
    leakages = [float(group.attributes["value"]) for group in cell.children("leakage_power")
                if "when" not in group.attributes and "value" in group.attributes]
    if "cell_leakage_power" in cell.attributes:
        model["leakage"] = float(cell.attributes["cell_leakage_power"]) * leakage_scale
    elif leakages:
        model["leakage"] = max(leakages) * leakage_scale

    pins = cell.children("pin")
    for bus in cell.children("bus") + cell.children("bundle"):
        pins += bus.children("pin")
    for pin in pins:
        name = pin.name()
        caps = {}
        for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
            if key in pin.attributes:
                caps[key] = float(pin.attributes[key]) * cap_scale
        for key in ("rise_capacitance_range", "fall_capacitance_range"):
            if key in pin.attributes:
                low, high = [float(value) * cap_scale for value in pin.attributes[key]]
                caps[key + " min"], caps[key + " max"] = low, high
        model["pins"][name] = {"direction": pin.attributes.get("direction"), "caps": caps}

        for timing in pin.children("timing"):
            key = (timing.attributes.get("related_pin", "-"), name,
                   timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("timing_sense", "-"),
                   timing.attributes.get("sdf_cond", timing.attributes.get("when", "")))
            occurrence = 1
            while key + (occurrence,) in model["arcs"]:
                occurrence += 1
            tables = {}
            for table in timing.groups:
                if "values" not in table.attributes:
                    continue
                variables, indices = templates.get(table.name(), ((), []))
                indices = [numbers(table.attributes[f"index_{n}"])[0] if f"index_{n}" in table.attributes
                           else indices[n - 1] for n in range(1, len(indices) + 1)]
                if table.name() == "scalar":
                    variables, indices = (), []
                values = [[value * time_scale for value in row] for row in numbers(table.attributes["values"])]
                tables[table.kind] = {"variables": variables, "index": indices, "values": values}
            model["arcs"][key + (occurrence,)] = tables
    return model


def arc_name(key):
    related, pin, kind, sense, condition, occurrence = key
    text = f"{related} -> {pin} {kind}"
    if sense != "-":
        text += f" {sense}"
    if condition:
        text += f" [{condition}]"
    if occurrence > 1:
        text += f" #{occurrence}"
    return text


def compare_liberty(base_folder, new_folder, corner, summary, list_all):
    name = f"bis_{corner}.lib"
    title(f"Timing model {corner} ({name})")
    models = []
    for folder in (base_folder, new_folder):
        text = read_text(folder, name)
        if text is None:
            return
        try:
            models.append(liberty_model(read_liberty(text)))
        except (LibertyError, IndexError, ValueError, KeyError) as error:
            fail(f"{folder}/{name} not read: {error}")
            return
    base, new = models

    for key in ("library", "cell"):
        if base[key] != new[key]:
            fail(f"{corner} {key} {base[key]} became {new[key]}")
    if not base["arcs"]:
        fail(f"{corner} has no timing arc to compare")

    for key, unit in (("area", "um2"), ("leakage", "nW")):
        if base[key] is None and new[key] is None:
            print(f"  {key:<10} not given in either")
        elif base[key] == new[key]:
            print(f"  {key:<10} {base[key]:.4f} {unit}, same")
        elif None in (base[key], new[key]):
            fail(f"{corner} {key} {base[key]} became {new[key]}")
        else:
            print(f"  {key:<10} {base[key]:.4f} -> {new[key]:.4f} {unit}, moved {new[key] - base[key]:+.4f}")

    # Pins and their capacitance
    caps_moved = []
    for pin in sorted(set(base["pins"]) | set(new["pins"])):
        if pin not in new["pins"] or pin not in base["pins"]:
            fail(f"{corner} pin {pin} is in one revision only")
            continue
        before, after = base["pins"][pin], new["pins"][pin]
        if before["direction"] != after["direction"]:
            fail(f"{corner} pin {pin} direction {before['direction']} became {after['direction']}")
        if set(before["caps"]) != set(after["caps"]):
            fail(f"{corner} pin {pin} capacitance attributes differ")
            continue
        changes = [(abs(after["caps"][key] - value), key) for key, value in before["caps"].items()
                   if after["caps"][key] != value]
        if changes:
            change, key = max(changes)
            caps_moved.append((change, pin, key, after["caps"][key] - before["caps"][key]))

    # Arcs and their tables
    moved = []
    same = 0
    for key in sorted(set(base["arcs"]) | set(new["arcs"])):
        if key not in new["arcs"]:
            fail(f"{corner} arc {arc_name(key)} is missing from the new model")
            continue
        if key not in base["arcs"]:
            fail(f"{corner} arc {arc_name(key)} is new")
            continue
        before, after = base["arcs"][key], new["arcs"][key]
        if not before:
            fail(f"{corner} arc {arc_name(key)} has no table")
            continue
        if set(before) != set(after):
            fail(f"{corner} arc {arc_name(key)} tables {sorted(before)} became {sorted(after)}")
            continue
        largest, worst_table, notes = 0.0, "", set()
        for table in sorted(before):
            change, note = table_change(before[table], after[table])
            if change is None:
                fail(f"{corner} arc {arc_name(key)} {table}: {note}")
                break
            if note:
                notes.add(note)
            if abs(change) > abs(largest):
                largest, worst_table = change, table
        else:
            if largest != 0.0:
                moved.append((largest, key, worst_table, ", ".join(sorted(notes))))
            else:
                same += 1

    moved.sort(key=lambda item: (-abs(item[0]), item[1]))
    compared = same + len(moved)
    large = [item for item in moved if abs(item[0]) >= LISTED_PS]
    print(f"  arcs       {compared} compared, {same} same, {len(moved)} moved, "
          f"{len(large)} of them by {LISTED_PS} ps or more")
    listed = moved if list_all else large
    if listed:
        print()
        print(f"  {'change ps':>10}  {'table':<18}  arc")
        for change, key, table, note in listed:
            print(f"  {change:>+10.2f}  {table:<18}  {arc_name(key)}{'  (' + note + ')' if note else ''}")
    if len(listed) < len(moved):
        rest = moved[len(listed):]
        print(f"  {'':>10}  {len(rest)} more arcs moved by less than {LISTED_PS} ps (--all lists them)")
    if caps_moved:
        caps_moved.sort(reverse=True)
        print()
        print(f"  {'change fF':>10}  {'attribute':<28}  pin")
        for _, pin, key, change in caps_moved:
            print(f"  {change:>+10.4f}  {key:<28}  {pin}")

    worst = moved[0] if moved else None
    summary.append((corner, compared, same, len(moved), len(large),
                    f"{worst[0]:+.2f} ps" if worst else "0",
                    arc_name(worst[1]) if worst else "-",
                    f"{len(caps_moved)} of {len(base['pins'])}"))


# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

REFERENCE = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")


def compare_sdc(base_folder, new_folder):
    title("Constraints")
    for name in ("bis_func_1000.sdc", "bis_func_900.sdc", "bis_shift.sdc"):
        texts = [read_text(folder, name) for folder in (base_folder, new_folder)]
        if None in texts:
            continue
        before, after = [text.splitlines() for text in texts]
        if before == after:
            print(f"  {name:<20} equal ({len(before)} lines)")
            continue
        commands = [[line for line in lines if line.strip() and not line.lstrip().startswith("#")]
                    for lines in (before, after)]
        if commands[0] == commands[1]:
            state = "comment lines only"
        elif [REFERENCE.sub("", line) for line in commands[0]] == [REFERENCE.sub("", line) for line in commands[1]]:
            state = "reference pins only"
        else:
            state = "commands"
        differing = [(number + 1, old, new) for number, (old, new) in enumerate(zip(before, after)) if old != new]
        counted = f"{len(before)} lines" if len(before) == len(after) else f"{len(before)} lines, now {len(after)}"
        print(f"  {name:<20} differs in {len(differing) + abs(len(before) - len(after))} of {counted}, {state}")
        for line, old, new in differing[:3]:
            print(f"    {line:>5} < {old}")
            print(f"    {line:>5} > {new}")


# -----------------------------------------------------------------------------
# Clock arrivals and clock report
# -----------------------------------------------------------------------------

FIGURE = re.compile(r"^[-+]?[0-9][0-9,]*(\.[0-9]+)?$")


def figures(text):
    table = {}
    section, heading, columns = "", "", []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        first = next((index for index, word in enumerate(words) if FIGURE.match(word)), None)
        if first is None or first == 0:
            if line.startswith("Clock "):
                section, heading, columns = line.strip(), "", []
            else:
                heading, columns = line.strip(), words
            continue
        last = first
        while last < len(words) and FIGURE.match(words[last]):
            last += 1
        values = words[first:last]
        # Headings are matched to the figures from the right, since row labels may be several words.
        right = len(columns) - (len(words) - last)
        names = columns[right - len(values):right] if right - len(values) >= 1 else [""] * len(values)
        key = (section, heading, " ".join(words[:first]))
        table[key] = (names, values, " ".join(words[last:]), " ".join(columns[right:]) or "text")
    return table


def figure_value(word):
    return float(word.replace(",", ""))


def compare_figures(base_folder, new_folder, name):
    texts = [read_text(folder, name) for folder in (base_folder, new_folder)]
    if None in texts:
        return
    before, after = figures(texts[0]), figures(texts[1])
    if not before or not after:
        fail(f"{name} holds no figures in one revision")
        return
    if texts[0] == texts[1]:
        print(f"  {name:<20} equal, {len(before)} rows")
        return
    changed = [key for key in before if key in after and before[key] != after[key]]
    gone = [key for key in before if key not in after]
    added = [key for key in after if key not in before]
    print(f"  {name:<20} differs in {len(changed)} of {len(before)} rows, "
          f"{len(gone)} only in the base, {len(added)} only in the new")
    shown = None
    for key in sorted(changed + gone + added, key=lambda key: list(before).index(key) if key in before
                      else len(before) + list(after).index(key)):
        section, heading, label = key
        if section and section != shown:
            print(f"    {section.split(',')[0]}")
            shown = section
        if key not in after or key not in before:
            side, (_, values, note, _) = ("base", before[key]) if key in before else ("new", after[key])
            print(f"      {label:<44} only in the {side}: {' '.join(values)} {note}".rstrip())
            continue
        (names, old, old_note, note_name), (_, new, new_note, _) = before[key], after[key]
        for column, (was, now) in enumerate(zip(old, new)):
            if was != now:
                print(f"      {label:<44} {names[column] or 'figure':<10} {was:>8} -> {now:>8}"
                      f"  {figure_value(now) - figure_value(was):+.1f}")
        if old_note != new_note:
            print(f"      {label:<44} {note_name:<10} {old_note} -> {new_note}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Compare the hand-off views of two revisions.")
parser.add_argument("base_folder")
parser.add_argument("new_folder")
parser.add_argument("--all", action="store_true", help=f"list arcs moved by less than {LISTED_PS} ps too")
arguments = parser.parse_args()
base_folder, new_folder = arguments.base_folder, arguments.new_folder
print(f"Base views  {base_folder}")
print(f"New views   {new_folder}")

for folder in (base_folder, new_folder):
    for name in ("bis.v", "bis_SS.spef", "bis_FF.spef", "bis.gds"):
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")

compare_lef(base_folder, new_folder)

summary = []
for corner in ("SS", "FF"):
    compare_liberty(base_folder, new_folder, corner, summary, arguments.all)

compare_sdc(base_folder, new_folder)

title("Clock arrivals and clock report")
for name in ("bis_SS_arrival.txt", "bis_FF_arrival.txt", "bis_clock.txt"):
    compare_figures(base_folder, new_folder, name)

title("Timing model summary")
header = ("Corner", "Arcs compared", "Same", "Moved", f"Moved {LISTED_PS} ps+", "Largest change", "Arc",
          "Capacitances moved")
rows = [header] + [tuple(str(item) for item in row) for row in summary]
widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
for row in rows:
    print("  " + "  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip())
if len(summary) != 2:
    fail("a corner's timing model was not compared")

print()
if failures:
    print(f"FAIL {len(failures)} check(s) failed")
    sys.exit(1)
print("PASS outline, pins and arcs of the base are all present in the new views")
