#!/usr/bin/env python3
# =============================================================================
# wire_by_unit.py    Routed wire length of bis by unit
# =============================================================================
#
# Usage: scripts/wire_by_unit.py FINAL.def
# A signal net counts to the one unit that holds all its pins, else to the
# SRAM pins, the ports or the nets between units. Exits 1 when the DEF has
# no routed nets.

import collections
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")
USE = re.compile(r"\+ USE (\w+)")
NUMBER = re.compile(r"[-\d*]+$")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


def unit(instance):
    if instance == "PIN":
        return "ports"
    name = instance.split(".")[0]
    if re.match(r"u_dir_b\d_w\d$", name):
        return "SRAM pins"
    if re.match(r"u_way\d$", name):
        return "way slices"
    if name.startswith("u_") and "." in instance:
        return name
    return "top"


def group(use, instances):
    if use == "CLOCK":
        return "clock"
    units = {unit(instance) for instance in instances}
    for shared in ("SRAM pins", "ports"):
        if shared in units:
            return shared
    if len(units) == 1:
        return units.pop()
    return "between units"


def wire_lengths(path):
    lengths = collections.Counter()
    units_per_micron = None
    in_nets = False
    net = None

    def close(net):
        if net and net["use"] not in ("POWER", "GROUND"):
            lengths[group(net["use"], net["pins"])] += net["length"]

    with open(path) as def_file:
        for line in def_file:
            units = UNITS.match(line)
            if units:
                units_per_micron = float(units.group(1))
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue

            text = line.strip()
            start = NET_START.match(line)
            if start:
                close(net)
                net = {"use": "SIGNAL", "pins": [], "length": 0, "last": None}
            use = USE.search(text)
            if use:
                net["use"] = use.group(1)

            if "ROUTED" not in text and not text.startswith("NEW"):
                for connection in CONNECTION.finditer(text):
                    if not NUMBER.match(connection.group(1)):
                        net["pins"].append(connection.group(1))
                continue

            # Each wire segment starts at its first point
            net["last"] = None
            for x_text, y_text in POINT.findall(text):
                last = net["last"]
                if last is None:
                    net["last"] = (int(x_text), int(y_text))
                    continue
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                net["length"] += abs(x - last[0]) + abs(y - last[1])
                net["last"] = (x, y)
        close(net)
    if units_per_micron is None:
        return collections.Counter()
    return collections.Counter({name: length / units_per_micron for name, length in lengths.items()})


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: wire_by_unit.py FINAL.def")
    lengths = wire_lengths(sys.argv[1])
    total = sum(lengths.values())
    if total == 0:
        print(f"FAIL {sys.argv[1]} has no units line or no routed nets")
        sys.exit(1)

    for name, length in sorted(lengths.items(), key=lambda item: -item[1]):
        print(f"{name:24s} {length:12.1f} um")
    print(f"{'total':24s} {total:12.1f} um")


if __name__ == "__main__":
    main()
