#!/usr/bin/env python3
# ------------------------------------------------------------------
# abstract_cuts.py    Edge cuts, pin shapes and covered layers of a
#                     partition view
# ------------------------------------------------------------------
#
# The abstract writer puts metal shapes into the obstruction but no
# via cut, so the top's router saw none of the partition's cuts beside
# its edge pins, and its own V4 on a pin came within 33 nm of one
# (V4.S.1-2-3 at sign-off). This adds every cut of the partition's
# wiring and grid within a reach of its outline to the obstruction.
# Layers without a pin (COVER, such as M1,M2) become one obstruction
# over the outline: their cell shapes came to 11 million in a strip of
# the top, and sign-off's router check of that strip timed out.
#
# The abstract writer also keeps the partition's own wire at each pin
# in the obstruction, on the pin's layer: an exact copy of an M4 pin,
# or an M6 wire 13 nm past the pin's end under the via. The top's wire
# on that pin then ended beside a shape of no net, and sign-off's
# router check found 2,246 end-of-line keep-out markers there on the
# lanes' west edges; a copy that moved only the metal within 0.1 um
# of each pin into it left the same markers where the two parts met.
# Metal that touches a signal pin on its layer is the pin's net, so
# all of it that connects to the pin on that layer is moved into the
# pin's port.
#
# The top also routes over a partition on M3 to M6, through the gaps
# that the obstructions leave, and its V4 and V5 there came within
# 33 nm of the partition's own cuts (V4.S.1-2-3, V5.S.1-2-3 in
# sign-off's DRC, 0.4 um and 8 um inside a lane). Cut layers listed in
# WHOLE therefore get every cut of the partition, not only those near
# its outline.
#
# Usage: abstract_cuts.py DEF TECH_LEF LEF [REACH_UM [COVER [WHOLE]]]

import re
import sys
from collections import defaultdict

def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def absorb_pin_metal(lines):
    """Moves obstruction metal connected to a signal pin on its layer into the pin."""
    obs = max(i for i, line in enumerate(lines) if line.strip() == "OBS")
    end = next(i for i in range(obs, len(lines)) if lines[i].strip() == "END")
    pins, layer, supply = [], None, False
    for i, line in enumerate(lines[:obs]):
        words = line.split()
        if words[:1] == ["PIN"]:
            layer, supply = None, False
        elif words[:2] == ["USE", "POWER"] or words[:2] == ["USE", "GROUND"]:
            supply = True
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer and not supply:
            pins.append((layer, tuple(float(w) for w in words[1:5]), i))
    blocked, buckets, layer = {}, defaultdict(list), None
    for i in range(obs + 1, end):
        words = lines[i].split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            box = tuple(float(w) for w in words[1:5])
            blocked[i] = (layer, box)
            for key in cells(layer, box):
                buckets[key].append(i)
    removed, inserts = set(), defaultdict(list)
    for layer, box, at in pins:
        reached, frontier = {box}, [box]
        while frontier:
            edge = frontier.pop()
            for i in {i for key in cells(layer, edge) for i in buckets.get(key, [])}:
                if i not in removed and touches(blocked[i][1], edge):
                    removed.add(i)
                    part = blocked[i][1]
                    frontier.append(part)
                    if part not in reached:
                        reached.add(part)
                        inserts[at].append("        RECT  %.4f %.4f %.4f %.4f ;" % part)
    out = []
    for i, line in enumerate(lines):
        if i not in removed:
            out.append(line)
            out.extend(inserts.get(i, []))
    return out, len(removed), sum(len(v) for v in inserts.values()), sorted({p[0] for p in pins})


def cells(layer, box, size=1.0):
    """Buckets of a 1 um grid that a box touches."""
    return [(layer, bx, by)
            for bx in range(int(box[0] // size), int(box[2] // size) + 1)
            for by in range(int(box[1] // size), int(box[3] // size) + 1)]


def tech_vias(path):
    """Cut rectangles (layer, box in um) of each via of the technology LEF."""
    vias = {}
    name = layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name, layer = words[1], None
            vias[name] = []
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and layer and layer.startswith("V") and words[:1] == ["RECT"]:
            vias[name].append((layer, tuple(float(w) for w in words[1:5])))
    return vias


def def_vias(text, units):
    """Cut rectangles of the vias that the DEF defines itself."""
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return vias
    for entry in re.findall(r"^\s*- (.*?);", section.group(1), re.S | re.M):
        words = entry.split()
        name, cuts = words[0], []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
            if layer.startswith("V"):
                cuts.append((layer, tuple(int(v) / units for v in (x1, y1, x2, y2))))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS \S+ (\S+) \S+.*?\+ CUTSPACING (\d+) (\d+)"
                         r".*?\+ ROWCOL (\d+) (\d+)", entry)
        if rule:
            width, height, layer, space_x, space_y, rows, columns = rule.groups()
            width, height, space_x, space_y = (int(v) / units for v in (width, height, space_x, space_y))
            rows, columns = int(rows), int(columns)
            if "+ ORIGIN" in entry or "+ OFFSET" in entry:
                sys.exit("abstract_cuts: via %s has an origin or offset, which is not read" % name)
            left = -(columns * width + (columns - 1) * space_x) / 2
            bottom = -(rows * height + (rows - 1) * space_y) / 2
            for row in range(rows):
                for column in range(columns):
                    x = left + column * (width + space_x)
                    y = bottom + row * (height + space_y)
                    cuts.append((layer, (x, y, x + width, y + height)))
        vias[name] = cuts
    return vias


def main():
    def_path, tech_path, lef_path = sys.argv[1:4]
    reach = float(sys.argv[4]) if len(sys.argv) > 4 else 0.3
    whole = set(sys.argv[6].split(",")) if len(sys.argv) > 6 else set()
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    vias = tech_vias(tech_path)
    vias.update(def_vias(text, units))

    # Vias stand at the last point of a path, in wiring and grid alike
    cuts = defaultdict(set)
    placed = 0
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
        if not body:
            continue
        x = y = None
        for token in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|(\S+)", body.group(1)):
            if token.group(1) is not None:
                x = x if token.group(1) == "*" else int(token.group(1)) / units
                y = y if token.group(2) == "*" else int(token.group(2)) / units
            elif token.group(3) in vias and x is not None:
                placed += 1
                near = (x - die[0] < reach or die[2] - x < reach or y - die[1] < reach or die[3] - y < reach)
                for layer, (x1, y1, x2, y2) in vias[token.group(3)]:
                    if near or layer in whole:
                        cuts[layer].add((round(x + x1, 4), round(y + y1, 4), round(x + x2, 4), round(y + y2, 4)))
            elif token.group(3) in ("-", ";"):
                x = y = None
    if not placed:
        sys.exit("abstract_cuts: no via found in %s" % def_path)

    cover = sys.argv[5].split(",") if len(sys.argv) > 5 else []
    lines = open(lef_path).read().split("\n")
    lines, absorbed, pin_parts, pin_layers = absorb_pin_metal(lines)
    print("abstract_cuts: %d obstruction rectangles on %s connect to a signal pin; %d of them moved into "
          "the pins, the rest repeated them" % (absorbed, ",".join(pin_layers), pin_parts))
    obs = max(i for i, line in enumerate(lines) if line.strip() == "OBS")
    pin_layers = {line.split()[1] for line in lines[:obs] if line.strip().startswith("LAYER ")}
    if set(cover) & pin_layers:
        sys.exit("abstract_cuts: a covered layer holds pins: %s" % ", ".join(sorted(set(cover) & pin_layers)))
    end = next(i for i in range(obs, len(lines)) if lines[i].strip() == "END")
    kept, layer = [], None
    for line in lines[obs + 1:end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if layer not in cover:
            kept.append(line)
    lines[obs + 1:end] = kept
    added = []
    for layer in cover:
        added.append("      LAYER %s ;" % layer)
        added.append("        RECT  %.4f %.4f %.4f %.4f ;" % tuple(die))
    for layer in sorted(cuts):
        added.append("      LAYER %s ;" % layer)
        for box in sorted(cuts[layer]):
            added.append("        RECT  %.4f %.4f %.4f %.4f ;" % box)
    lines[obs + 1:obs + 1] = added
    open(lef_path, "w").write("\n".join(lines))
    print("abstract_cuts: %d cuts added, within %.2f um of the outline and all on %s, of %d vias; covered: %s"
          % (sum(len(c) for c in cuts.values()), reach, ",".join(sorted(whole)) or "none", placed,
             ",".join(cover) or "none"))


if __name__ == "__main__":
    main()
