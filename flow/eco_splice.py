# =============================================================================
# eco_splice.py    Touched nets' new wires into the edited DEF
# =============================================================================

import sys

base_file, edit_file, route_file, names_file, out_file = sys.argv[1:6]


def sections(path):
    lines = open(path).read().split("\n")
    found = {}
    name = None
    for number, line in enumerate(lines):
        words = line.split()
        if name is None and len(words) == 3 and words[2] == ";" and words[0].isupper() and words[1].isdigit():
            name, start = words[0], number
        elif name is not None and line == "END " + name:
            found[name] = (start, number)
            name = None
    return lines, found


def net_entries(lines, span):
    entries = {}
    order = []
    current = None
    for line in lines[span[0] + 1:span[1]]:
        if line.startswith("    - "):
            current = line.split()[1]
            entries[current] = []
            order.append(current)
        if current is None:
            sys.exit(f"FAIL unread line in NETS: {line[:80]}")
        entries[current].append(line)
    return entries, order


base_lines, base_sections = sections(base_file)
edit_lines, edit_sections = sections(edit_file)
route_lines, route_sections = sections(route_file)
for needed in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
    for path, found in ((base_file, base_sections), (edit_file, edit_sections), (route_file, route_sections)):
        if needed not in found:
            sys.exit(f"FAIL {path} has no {needed} section")

# Cells and pins as in the base
for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
    base_span, edit_span = base_sections[name], edit_sections[name]
    if base_lines[base_span[0]:base_span[1] + 1] != edit_lines[edit_span[0]:edit_span[1] + 1]:
        sys.exit(f"FAIL the edited DEF's {name} differ from the base's")

# Vias that the new wires use must be defined
edit_vias = edit_lines[edit_sections["VIAS"][0] + 1:edit_sections["VIAS"][1]]
route_vias = route_lines[route_sections["VIAS"][0] + 1:route_sections["VIAS"][1]]
if edit_vias != route_vias:
    sys.exit("FAIL the router defined vias of its own; they are not spliced")

touched = [name for name in open(names_file).read().split("\n") if name]
edit_nets, order = net_entries(edit_lines, edit_sections["NETS"])
route_nets, _ = net_entries(route_lines, route_sections["NETS"])

spliced = 0
for name in touched:
    if name not in edit_nets or name not in route_nets:
        sys.exit(f"FAIL touched net {name} is missing from a DEF")
    if not any("ROUTED" in line for line in route_nets[name]):
        sys.exit(f"FAIL touched net {name} has no wires after routing")
    if any("ROUTED" in line for line in edit_nets[name]):
        sys.exit(f"FAIL touched net {name} kept its base wires in the edited DEF")
    edit_nets[name] = route_nets[name]
    spliced += 1

start, end = edit_sections["NETS"]
body = [line for name in order for line in edit_nets[name]]
out = edit_lines[:start + 1] + body + edit_lines[end:]
open(out_file, "w").write("\n".join(out))
print(f"ECO spliced {spliced} nets into {len(order)}")
