#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py      Block views against the layout and the kit
# ------------------------------------------------------------------

import argparse
import gzip
import re
import statistics
import sys
from pathlib import Path

CORNER_ORDER = ["SS", "TT", "FF"]
SLOW_OVER_FAST = 1.10

failures = 0


def check(ok, message):
    global failures
    print(("PASS  " if ok else "FAIL  ") + message)
    if not ok:
        failures += 1
    return ok


def unreadable(message):
    print("FAIL  " + message)
    print("check_views: a view can't be read")
    sys.exit(2)


def text_of(path):
    path = Path(path)
    if not path.is_file():
        unreadable(f"{path} is missing")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def some(names, count=4):
    names = sorted(names)
    if not names:
        return "none"
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# ==================================================================
# DEF
# ==================================================================

# Orientation of a DEF pin, as the transform of a point of its shape
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    text = text_of(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        unreadable(f"{path} has no units, die area or pins")
    units = int(units[1])
    x1, y1, x2, y2 = (int(value) / units for value in die.groups())
    pins = {}
    for entry in re.findall(r"^\s*- (.*?);", section[2], re.S | re.M):
        name = entry.split()[0]
        fields = {key: value for key, value in re.findall(r"\+ (DIRECTION|USE) (\S+)", entry)}
        shapes = []
        for port in entry.split("+ PORT")[1:] if "+ PORT" in entry else [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [int(value) for value in corners]
                if place:
                    turn = TURNS[place[3]]
                    px, py = int(place[1]), int(place[2])
                    a, b = turn(corners[0], corners[1]), turn(corners[2], corners[3])
                    corners = [min(a[0], b[0]) + px, min(a[1], b[1]) + py, max(a[0], b[0]) + px, max(a[1], b[1]) + py]
                shapes.append((layer, tuple(value / units for value in corners)))
        if not fields.get("DIRECTION"):
            unreadable(f"{path}: pin {name} has no direction")
        pins[name] = {"direction": fields["DIRECTION"], "use": fields.get("USE", "SIGNAL"), "shapes": shapes}
    if len(pins) != int(section[1]):
        unreadable(f"{path}: PINS declares {section[1]} pins and holds {len(pins)}")
    return (x2 - x1, y2 - y1), pins, 0.5 / units


# ==================================================================
# LEF
# ==================================================================

def read_lef(path, level):
    text = text_of(path)
    macro = re.search(rf"^MACRO {re.escape(level)}\n(.*?)^END {re.escape(level)}\b", text, re.S | re.M)
    if not macro:
        unreadable(f"{path} has no MACRO {level}")
    body = macro[1]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    kind = re.search(r"^\s*CLASS (\S+)", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        shapes, layer = [], None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        use = re.search(r"USE (\S+) ;", pin)
        pins[name] = {"direction": direction[1] if direction else None, "use": use[1] if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    covered = set(re.findall(r"LAYER (\S+) ;", obstruction[1])) if obstruction else set()
    return {"size": tuple(map(float, size.groups())) if size else None, "class": kind[1] if kind else None,
            "pins": pins, "obstructed": covered}


# ==================================================================
# Verilog ports
# ==================================================================

def read_ports(path, level):
    text = re.sub(r"\\\S+", "ESCAPED", text_of(path))
    module = re.search(rf"^module {re.escape(level)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        unreadable(f"{path} has no module {level}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);", module[1], re.M):
        bits = [None]
        if width:
            high, low = sorted(map(int, re.findall(r"\d+", width)), reverse=True)
            bits = range(low, high + 1)
        for name in (name.strip() for name in names.split(",")):
            for bit in bits:
                ports[name if bit is None else f"{name}[{bit}]"] = direction.upper()
    return ports


# ==================================================================
# Liberty
# ==================================================================

def read_liberty(path, level):
    """Library attributes, and the level's cell: {pin: direction}, clock pins, arc counts and clock-to-output values."""
    text = re.sub(r"/\*.*?\*/", "", text_of(path), flags=re.S)
    library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)", text, re.M)
    attributes = {key: value for key, value in re.findall(r"^  (nom_\w+) : ([^;]+);", text, re.M)}
    tokens = re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;|values\s*\(([^)]*)\)", text)
    stack, cells, types = [], [], {}
    pins, clocks, arcs, delays = {}, set(), {}, []
    bus_bits = {}
    for token in tokens:
        group, argument, key, value, values = token.groups()
        if group:
            stack.append({"kind": group, "name": argument.strip().strip('"'), "attributes": {}, "values": []})
            continue
        if key and stack:
            stack[-1]["attributes"][key] = value.strip()
            continue
        if values is not None and stack:
            stack[-1]["values"].extend(float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", values))
            continue
        if token.group(0) != "}" or not stack:
            continue
        done = stack.pop()
        kinds = [entry["kind"] for entry in stack]
        if done["kind"] == "type":
            types[done["name"]] = done["attributes"]
        elif done["kind"] == "cell":
            cells.append(done["name"])
        elif done["kind"] in ("cell_rise", "cell_fall") and stack and stack[-1]["kind"] == "timing":
            stack[-1].setdefault("delays", []).extend(done["values"])
        elif done["kind"] == "timing" and "cell" in kinds and cell_is(stack, level):
            kind = done["attributes"].get("timing_type", "combinational")
            arcs[kind] = arcs.get(kind, 0) + 1
            if kind in ("rising_edge", "falling_edge"):
                delays.extend(done.get("delays", []))
        elif done["kind"] == "pin" and cell_is(stack, level):
            outer = stack[-1] if stack[-1]["kind"] == "bus" else {"attributes": {}}
            direction = done["attributes"].get("direction") or outer["attributes"].get("direction")
            pins[done["name"]] = (direction or "").upper()
            if done["attributes"].get("clock") == "true":
                clocks.add(done["name"])
        elif done["kind"] == "bus" and cell_is(stack, level):
            bus_bits[done["name"]] = (done["attributes"].get("bus_type"), (done["attributes"].get("direction") or "").upper())
    if stack or not library:
        unreadable(f"{path} can't be read to its end")
    for bus, (kind, direction) in bus_bits.items():
        if not any(name.startswith(bus + "[") for name in pins) and kind in types:
            low, high = sorted((int(types[kind]["bit_from"]), int(types[kind]["bit_to"])))
            pins.update({f"{bus}[{bit}]": direction for bit in range(low, high + 1)})
    return {"library": library[1], "attributes": attributes, "cells": cells, "pins": pins, "clocks": clocks,
            "arcs": arcs, "delays": delays}


def cell_is(stack, level):
    return any(entry["kind"] == "cell" and entry["name"] == level for entry in stack)


# ==================================================================
# Checks
# ==================================================================

def inside(inner, outer, margin):
    return (outer[0] - margin <= inner[0] and outer[1] - margin <= inner[1]
            and inner[2] <= outer[2] + margin and inner[3] <= outer[3] + margin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--kit-lib", action="append", default=[], help="CORNER=FILE, a kit library of the corner")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--cover", default="", help="layers that the abstract must obstruct, comma separated")
    options = parser.parse_args()
    level = options.level
    libs = dict(item.split("=", 1) for item in options.lib)
    kit = dict(item.split("=", 1) for item in options.kit_lib)
    clocks = set(options.clocks.split())

    size, layout_pins, margin = read_def(options.def_path)
    netlist_ports = read_ports(options.netlist, level)
    signals = {name: pin["direction"] for name, pin in layout_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin["use"] for name, pin in layout_pins.items() if pin["use"] in ("POWER", "GROUND")}

    # Netlist
    check(netlist_ports == signals,
          f"netlist ports equal the layout's {len(signals)} signal pins "
          f"(netlist only: {some(netlist_ports.keys() - signals.keys())}; layout only: {some(signals.keys() - netlist_ports.keys())}; "
          f"direction: {some(name for name in netlist_ports.keys() & signals.keys() if netlist_ports[name] != signals[name])})")

    # LEF
    lef = read_lef(options.lef, level)
    check(lef["class"] == "BLOCK", f"LEF {level} is a BLOCK ({lef['class']})")
    check(lef["size"] is not None and all(abs(a - b) <= margin for a, b in zip(lef["size"], size)),
          f"LEF size {lef['size']} equals the die {size[0]:.3f} by {size[1]:.3f} um")
    lef_pins = lef["pins"]
    check(lef_pins.keys() == layout_pins.keys(),
          f"LEF pins equal the layout's {len(layout_pins)} (LEF only: {some(lef_pins.keys() - layout_pins.keys())}; "
          f"layout only: {some(layout_pins.keys() - lef_pins.keys())})")
    common = lef_pins.keys() & layout_pins.keys()
    check(not [name for name in common if lef_pins[name]["direction"] != layout_pins[name]["direction"]
               or lef_pins[name]["use"] != layout_pins[name]["use"]],
          "LEF pins keep the layout's direction and use (%s)" % some(
              name for name in common if lef_pins[name]["direction"] != layout_pins[name]["direction"]
              or lef_pins[name]["use"] != layout_pins[name]["use"]))
    unshaped = []
    for name in common:
        given = lef_pins[name]["shapes"]
        if not given or not all(any(layer == other and inside(box, shape, margin) for other, shape in given)
                                for layer, box in layout_pins[name]["shapes"] if name in signals):
            unshaped.append(name)
        elif name in supplies and {layer for layer, _ in layout_pins[name]["shapes"]} - {layer for layer, _ in given}:
            unshaped.append(name)
    check(not unshaped, f"every LEF pin covers the layout's pin shapes on their layers ({some(unshaped)})")
    cover = {layer for layer in options.cover.split(",") if layer}
    check(cover <= lef["obstructed"], f"LEF obstructs {some(cover)} over the outline (missing: {some(cover - lef['obstructed'])})")

    # Liberty of each corner
    medians = {}
    for corner in CORNER_ORDER:
        if corner not in libs:
            check(False, f"a {corner} Liberty view is given")
            continue
        path = Path(libs[corner])
        view = read_liberty(path, level)
        label = f"{corner} view {path.name}"
        check(view["library"] == f"{level}_{corner}", f"{label} is library {level}_{corner} ({view['library']})")
        check(view["cells"] == [level], f"{label} holds the one cell {level} ({some(view['cells'])})")
        pins = view["pins"]
        check(pins == signals,
              f"{label} pins equal the layout's signal pins (Liberty only: {some(pins.keys() - signals.keys())}; "
              f"layout only: {some(signals.keys() - pins.keys())}; "
              f"direction: {some(name for name in pins.keys() & signals.keys() if pins[name] != signals[name])})")
        check(view["clocks"] == clocks, f"{label} has the clock pins {some(clocks)} ({some(view['clocks'])})")
        sequential = {kind: view["arcs"].get(kind, 0) for kind in ("rising_edge", "setup_rising", "hold_rising")}
        check(all(sequential.values()), f"{label} has clock-to-output, setup and hold arcs ({sequential})")
        if corner in kit:
            wanted = read_liberty_attributes(kit[corner])
            given = view["attributes"]
            same = all(key in given and abs(float(given[key]) - float(wanted[key])) < 1e-6
                       for key in ("nom_voltage", "nom_temperature") if key in wanted)
            check(same, f"{label} is at the kit's {corner} voltage and temperature "
                        f"({given.get('nom_voltage')} V, {given.get('nom_temperature')} C; kit {wanted.get('nom_voltage')} V, "
                        f"{wanted.get('nom_temperature')} C)")
        if view["delays"]:
            medians[corner] = statistics.median(view["delays"])

    # Corners against each other
    if len(medians) == len(CORNER_ORDER):
        figures = ", ".join(f"{corner} {medians[corner]:.1f}" for corner in CORNER_ORDER)
        check(medians["SS"] > medians["TT"] > medians["FF"], f"median clock-to-output falls from SS to TT to FF ({figures} ps)")
        check(medians["SS"] >= SLOW_OVER_FAST * medians["FF"],
              f"SS view is {medians['SS'] / medians['FF']:.2f} times as slow as FF (at least {SLOW_OVER_FAST:.2f})")
    else:
        check(False, f"every corner has clock-to-output delays ({some(medians)})")

    if failures:
        print(f"check_views {level}: {failures} failed")
        sys.exit(1)
    print(f"check_views {level}: passed")


def read_liberty_attributes(path):
    return {key: value.strip() for key, value in re.findall(r"^\s*(nom_\w+) : ([^;]+);", text_of(path)[:20000], re.M)}


if __name__ == "__main__":
    main()
