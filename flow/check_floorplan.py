#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py  Floorplan, pin, layer, scan, density and spare cell checks
# ======================================================================

import argparse
import os
import re
import sys
from fnmatch import fnmatch

# Rules of the specification, section 8
CHANNEL_MIN_UM = 8.0
ROW_GAP_MIN_UM = 14.0
UTILIZATION_TOLERANCE_PCT = 0.5
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYER = "M9"
CLOCK_CHAINS = 8
EDGE_OF_PREFIX = [
    ("re_", "west"),
    ("rpt_", "east"),
    ("rssi_", "east"),
    ("reg_", "north"),
    ("", "south"),
]
TOLERANCE_UM = 0.005
# macros on the north edge stand on the M4 track grid, up to a track low
FLUSH_TOLERANCE_UM = 0.048
# a stacked macro keeps its column and the stack gap to within one track
STACK_TOLERANCE_UM = 0.048


# ---------------------------------------------------------------- settings
def tcl_words(text):
    """Words of a Tcl list, a braced element as one word without its braces."""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    """Values of 'set NAME VALUE' lines, a braced value as its list of words."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)[ \t]+", text, re.M):
        start = match.end()
        if text.startswith("{", start):
            depth = 0
            end = start
            for end in range(start, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            if depth:
                raise ValueError("unbalanced braces in %s of %s" % (match.group(1), path))
            settings[match.group(1)] = tcl_words(text[start + 1:end])
        else:
            settings[match.group(1)] = text[start:].split(None, 1)[0]
    return settings


# ---------------------------------------------------------------- LEF
def read_lef_sizes(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# ---------------------------------------------------------------- DEF
class Def:
    """The parts of a DEF file that the checks read, in microns."""

    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.row_height = 0.27
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = {}
        self.regions = {}
        self.parse(open(path).read())

    def parse(self, text):
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if units:
            self.units = float(units.group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError("no DIEAREA")
        self.die = tuple(int(value) / self.units for value in die.groups())
        for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                               r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
            self.rows.append((x / self.units, y / self.units, count_x, count_y, step_x / self.units))
        heights = sorted({round(upper - lower, 4) for lower, upper in
                          zip(sorted({row[1] for row in self.rows}), sorted({row[1] for row in self.rows})[1:])})
        self.row_height = heights[0] if heights else 0.27
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_nets(self.section(text, "NETS"))
        self.parse_regions(self.section(text, "REGIONS"))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def statements(body):
        return [statement.strip() for statement in body.split(";") if statement.strip()]

    def parse_components(self, body):
        for statement in self.statements(body):
            words = statement.split()
            if words[0] != "-":
                continue
            component = {"master": words[2], "placed": None, "orient": None, "status": "UNPLACED"}
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if place:
                component["status"] = place.group(1)
                component["placed"] = (int(place.group(2)) / self.units, int(place.group(3)) / self.units)
                component["orient"] = place.group(4)
            self.components[words[1]] = component

    def parse_pins(self, body):
        for statement in self.statements(body):
            words = statement.split()
            if words[0] != "-":
                continue
            pin = {"net": None, "layer": None, "placed": None, "use": "SIGNAL", "direction": None}
            net = re.search(r"\+\s+NET\s+(\S+)", statement)
            pin["net"] = net.group(1) if net else None
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            if use:
                pin["use"] = use.group(1)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
            if direction:
                pin["direction"] = direction.group(1)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            if layer:
                pin["layer"] = layer.group(1)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if place:
                pin["placed"] = (int(place.group(2)) / self.units, int(place.group(3)) / self.units)
            self.pins[words[1]] = pin

    def parse_nets(self, body):
        for statement in self.statements(body):
            words = statement.split()
            if words[0] != "-":
                continue
            head = statement.split("+")[0]
            self.nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.net_layers[words[1]] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", statement))

    def parse_regions(self, body):
        for statement in self.statements(body):
            words = statement.split()
            if words[0] != "-":
                continue
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            self.regions[words[1]] = [tuple(int(value) / self.units for value in box) for box in boxes]

    def core(self):
        if not self.rows:
            raise ValueError("no ROW")
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[0] + row[2] * row[4] for row in self.rows)
        y1 = max(row[1] for row in self.rows) + self.row_height
        return x0, y0, x1, y1


# ---------------------------------------------------------------- geometry
def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["placed"]
    return x, y, x + width, y + height


def overlap(first, second):
    dx = min(first[2], second[2]) - max(first[0], second[0])
    dy = min(first[3], second[3]) - max(first[1], second[1])
    return dx * dy if dx > 0 and dy > 0 else 0.0


# ---------------------------------------------------------------- checks
class Checks:
    def __init__(self, skipped=()):
        self.failed = {}
        self.passed = []
        self.skipped = set(skipped)

    def result(self, name, ok, text):
        if name in self.skipped:
            print("skip  %-14s %s" % (name, text))
        elif ok:
            self.passed.append(name)
            print("pass  %-14s %s" % (name, text))
        else:
            self.failed.setdefault(name, []).append(text)
            print("FAIL  %-14s %s" % (name, text))

    @staticmethod
    def note(name, text):
        print("      %-14s %s" % (name, text))


def check_utilization(checks, layout, masters, settings, reference=None):
    core = layout.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in layout.components.values():
        width, height = masters[component["master"]]["size"]
        used += width * height
    utilization = 100.0 * used / core_area
    # A layout in another design's outline starts at whatever its own
    # netlist fills: the outline is then held to the reference instead.
    if reference is not None:
        checks.note("utilization", "%.2f %% of the core, in the outline of %s" % (
            utilization, os.path.basename(reference.path)))
        same = (all(abs(a - b) <= TOLERANCE_UM for a, b in zip(layout.die, reference.die))
                and all(abs(a - b) <= TOLERANCE_UM for a, b in zip(core, reference.core())))
        checks.result("outline-reference", same, "die %s and core %s, reference die %s and core %s" % (
            " ".join("%.3f" % value for value in layout.die), " ".join("%.3f" % value for value in core),
            " ".join("%.3f" % value for value in reference.die),
            " ".join("%.3f" % value for value in reference.core())))
        return
    target = float(settings["utilization_pct"])
    checks.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE_PCT,
                  "%.2f %% of the core, target %.2f +- %.1f" % (utilization, target, UTILIZATION_TOLERANCE_PCT))


def check_outline(checks, layout, settings):
    x0, y0, x1, y1 = layout.die
    ratio = (x1 - x0) / (y1 - y0)
    target = float(settings["aspect_ratio"])
    checks.result("outline", abs(ratio - target) < 1e-3,
                  "die %.3f x %.3f um, width over height %.4f, target %.1f" % (x1 - x0, y1 - y0, ratio, target))


def macro_boxes(layout, masters):
    macros = {}
    for name, component in layout.components.items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            if component["placed"] is None:
                macros[name] = None
            else:
                macros[name] = (component, component_box(component, masters))
    return macros


def pin_side(component):
    """Side of a macro's pins: the LEF has them on its west edge, MY (FN) mirrors them east."""
    return "west" if component["orient"] == "N" else "east"


def flush_edge(box, core):
    """The core edge, north or south, that a macro box is flush with, else None."""
    if 0 <= core[3] - box[3] <= FLUSH_TOLERANCE_UM + TOLERANCE_UM:
        return "north"
    if 0 <= box[1] - core[1] <= FLUSH_TOLERANCE_UM + TOLERANCE_UM:
        return "south"
    return None


def stacks_on(entry, base_entry, edge, middle_y, stack_gap=0.0):
    """True if a macro stands the stack gap from the base, on the side away from the base's edge, in its column."""
    (component, box), (base_component, base_box) = entry, base_entry
    if component["orient"] != base_component["orient"]:
        return False
    if abs(box[0] - base_box[0]) > STACK_TOLERANCE_UM or abs(box[2] - base_box[2]) > STACK_TOLERANCE_UM:
        return False
    if edge == "north":
        gap = base_box[1] - box[3]
        same_half = box[1] >= middle_y - TOLERANCE_UM
    else:
        gap = box[1] - base_box[3]
        same_half = box[3] <= middle_y + TOLERANCE_UM
    return same_half and abs(gap - stack_gap) <= STACK_TOLERANCE_UM + TOLERANCE_UM


def macro_supports(macros, core, middle_y, stack_gap=0.0):
    """Edge, base macro (None on the edge itself) and depth of every macro that stands on an edge."""
    placed = {name: entry for name, entry in macros.items() if entry is not None}
    supports = {}
    for name, (_, box) in placed.items():
        edge = flush_edge(box, core)
        if edge:
            supports[name] = (edge, None, 1)
    for depth in range(2, len(placed) + 1):
        added = False
        for name in sorted(set(placed) - set(supports)):
            for base in sorted(supports):
                edge, _, base_depth = supports[base]
                if base_depth == depth - 1 and stacks_on(placed[name], placed[base], edge, middle_y, stack_gap):
                    supports[name] = (edge, base, depth)
                    added = True
                    break
        if not added:
            break
    return supports


def nearest_in_column(name, macros):
    """The closest macro above or below one macro that overlaps it in x, with the gap, else None."""
    box = macros[name][1]
    nearest = None
    for other, entry in macros.items():
        if other == name or entry is None:
            continue
        other_box = entry[1]
        if min(box[2], other_box[2]) - max(box[0], other_box[0]) <= TOLERANCE_UM:
            continue
        gap = max(other_box[1] - box[3], box[1] - other_box[3])
        if nearest is None or gap < nearest[1]:
            nearest = (other, gap)
    return nearest


def facing_pairs(macros):
    """Macros whose pin sides face each other with no macro between, as (east pins, west pins, gap, band)."""
    placed = [(name, entry[0], entry[1]) for name, entry in sorted(macros.items())
              if entry is not None and entry[0]["orient"] in ("N", "FN")]
    pairs = []
    for name, component, box in placed:
        if pin_side(component) != "east":
            continue
        for other, other_component, other_box in placed:
            if pin_side(other_component) != "west" or other_box[0] < box[2] - TOLERANCE_UM:
                continue
            low, high = max(box[1], other_box[1]), min(box[3], other_box[3])
            if high - low <= TOLERANCE_UM:
                continue

            # the channel is open over what no macro between them covers
            open_spans = [(low, high)]
            for third, _, third_box in placed:
                if third in (name, other) or third_box[2] <= box[2] + TOLERANCE_UM \
                        or third_box[0] >= other_box[0] - TOLERANCE_UM:
                    continue
                open_spans = [piece for start, end in open_spans
                              for piece in ((start, min(end, third_box[1])), (max(start, third_box[3]), end))
                              if piece[1] - piece[0] > TOLERANCE_UM]
            if open_spans:
                pairs.append((name, other, other_box[0] - box[2], (open_spans[0][0], open_spans[-1][1])))
    return pairs


def check_macro_reference(checks, layout, reference, masters):
    """Macro masters, places and orientations equal to those of a reference floorplan."""
    def placed_macros(source):
        return {clean(name): (component["master"], component["placed"], component["orient"])
                for name, component in source.components.items()
                if masters[component["master"]]["class"].startswith("BLOCK")}
    ours = placed_macros(layout)
    theirs = placed_macros(reference)
    differ = ["%s %s" % (name, "missing" if name not in ours else "extra" if name not in theirs else
                         "%s at %s %s, reference %s at %s %s" % (ours[name][0], ours[name][1], ours[name][2],
                                                                 theirs[name][0], theirs[name][1], theirs[name][2]))
              for name in sorted(set(ours) | set(theirs)) if ours.get(name) != theirs.get(name)]
    checks.result("macro-reference", bool(theirs) and not differ,
                  "%d of %d macros placed as in %s%s" % (len(theirs) - len(differ), len(theirs),
                                                         os.path.basename(reference.path),
                                                         (", not " + differ[0]) if differ else ""))


def stacking_text(name, entry, support, macros):
    """A macro, its box and what it stands on."""
    component, box = entry
    text = "%s %s at (%.3f %.3f) (%.3f %.3f)" % (clean(name), component["orient"], *box)
    if support is None:
        nearest = nearest_in_column(name, macros)
        return text + " stands on no edge or stack%s" % (
            (", nearest in its column %s %.3f um off" % (clean(nearest[0]), nearest[1])) if nearest else "")
    edge, base, depth = support
    if base is None:
        return text + " stands on the %s core edge" % edge
    gap = max(macros[base][1][1] - box[3], box[1] - macros[base][1][3])
    return text + " stands on %s %.3f um off, %d deep from the %s edge" % (clean(base), gap, depth, edge)


def check_macros(checks, layout, masters, macros, stack_depth=1, stack_gap=0.0):
    core = layout.core()
    middle_y = (layout.die[1] + layout.die[3]) / 2
    supports = macro_supports(macros, core, middle_y, stack_gap) if stack_depth > 1 else {}
    for name, entry in sorted(macros.items()):
        if entry is None:
            checks.result("orientation", False, "%s is not placed" % name)
            continue
        component, box = entry
        checks.result("orientation", component["orient"] in ("N", "FN"),
                      "%s is %s (R0 is N, MY is FN)" % (name, component["orient"]))
        inside = (box[0] >= core[0] - TOLERANCE_UM and box[2] <= core[2] + TOLERANCE_UM
                  and box[1] >= core[1] - TOLERANCE_UM and box[3] <= core[3] + TOLERANCE_UM)
        if stack_depth > 1:
            support = supports.get(name)
            stacked = support is not None and support[2] <= stack_depth
            if support is None:
                state = "neither flush nor stacked"
            elif support[1] is None:
                state = "flush with the %s edge" % support[0]
            else:
                state = "stacked on %s" % clean(support[1])
            checks.result("flush", stacked and inside, "%s spans y %.3f to %.3f, core %.3f to %.3f, %s"
                          % (name, box[1], box[3], core[1], core[3], state))
            checks.result("stacking", stacked, stacking_text(name, entry, support, macros)
                          + ("" if support is None or stacked else ", at most %d deep" % stack_depth))
        else:
            checks.result("flush", flush_edge(box, core) is not None and inside,
                          "%s spans y %.3f to %.3f, core %.3f to %.3f" % (name, box[1], box[3], core[1], core[3]))

        if component["orient"] not in ("N", "FN"):
            continue
        west = pin_side(component) == "west"
        clearance = (box[0] - core[0]) if west else (core[2] - box[2])
        for other, other_entry in macros.items():
            if other == name or other_entry is None:
                continue
            other_box = other_entry[1]
            if min(box[3], other_box[3]) - max(box[1], other_box[1]) <= 0:
                continue
            gap = box[0] - other_box[2] if west else other_box[0] - box[2]
            if gap >= -TOLERANCE_UM:
                clearance = min(clearance, gap)
        checks.result("channel", clearance >= CHANNEL_MIN_UM - TOLERANCE_UM,
                      "%s has %.2f um free on its pin side, %.1f needed" % (name, clearance, CHANNEL_MIN_UM))

        # the channel must hold rows, or no hold buffer can stand there
        strip = (box[0] - CHANNEL_MIN_UM, box[1], box[0], box[3]) if west else (box[2], box[1], box[2] + CHANNEL_MIN_UM, box[3])
        row_area = sum(overlap(strip, (row[0], row[1], row[0] + row[2] * row[4], row[1] + layout.row_height))
                       for row in layout.rows)
        strip_area = (strip[2] - strip[0]) * (strip[3] - strip[1])
        checks.result("channel", row_area >= 0.5 * strip_area,
                      "%s has rows on %.0f %% of its pin-side channel" % (name, 100.0 * row_area / strip_area))

    # Pin sides that face each other share one channel, which must hold
    # the hold buffer strips of both macros.
    for name, other, gap, band in facing_pairs(macros):
        checks.result("channel", gap >= 2 * CHANNEL_MIN_UM - TOLERANCE_UM,
                      "%s and %s share a pin channel of %.2f um over y %.2f to %.2f, %.1f needed"
                      % (clean(name), clean(other), gap, band[0], band[1], 2 * CHANNEL_MIN_UM))

    entries = [(name, entry[1]) for name, entry in macros.items() if entry is not None]
    for index, (name, box) in enumerate(entries):
        for other, other_box in entries[index + 1:]:
            if overlap(box, other_box) > 1e-6:
                checks.result("row-gap", False, "%s overlaps %s" % (name, other))

    # Row pieces beside macros get no tap below this width.
    short = [row for row in layout.rows if row[2] * row[4] < ROW_GAP_MIN_UM - TOLERANCE_UM]
    checks.result("row-gap", not short, "%d row pieces under %.0f um%s" % (
        len(short), ROW_GAP_MIN_UM,
        (", such as %.2f um at (%.2f, %.2f)" % (short[0][2] * short[0][4], short[0][0], short[0][1])) if short else ""))


def pin_edge(layout, place):
    x0, y0, x1, y1 = layout.die
    x, y = place
    distances = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
    return min(distances, key=distances.get)


def free_east_span(layout, macros):
    """Longest stretch of the east core edge that no macro flush with it covers."""
    cx0, cy0, cx1, cy1 = layout.core()
    covered = sorted((box[1], box[3]) for box in (entry[1] for entry in macros.values() if entry is not None)
                     if box[2] >= cx1 - 1.0)
    best = (0.0, 0.0)
    low = cy0
    for start, end in covered + [(cy1, cy1)]:
        if start - low > best[1] - best[0]:
            best = (low, start)
        low = max(low, end)
    return best


def check_pins(checks, layout, macros):
    x0, y0, x1, y1 = layout.die
    north_bottom = y1
    south_top = y0
    middle_y = (y0 + y1) / 2
    # The west pins lie in the band between the west half's north and
    # south macros.  A macro that spans the middle of the die is in
    # neither edge row.
    for entry in macros.values():
        if entry is not None and (entry[1][0] + entry[1][2]) / 2 < (x0 + x1) / 2:
            box = entry[1]
            if box[1] > middle_y:
                north_bottom = min(north_bottom, box[1])
            elif box[3] < middle_y:
                south_top = max(south_top, box[3])
    positions = {}
    signal_pins = 0
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            checks.result("layer", pin["layer"] == SUPPLY_PIN_LAYER,
                          "supply pin %s on %s" % (name, pin["layer"]))
            continue
        signal_pins += 1
        if pin["layer"] not in SIGNAL_LAYERS:
            checks.result("layer", False, "pin %s on %s" % (name, pin["layer"]))
        if pin["placed"] is None:
            checks.result("pin-side", False, "%s is not placed" % name)
            continue
        port = name.replace("\\", "")
        wanted = next(edge for prefix, edge in EDGE_OF_PREFIX if port.startswith(prefix))
        edge = pin_edge(layout, pin["placed"])
        if edge != wanted:
            checks.result("pin-side", False, "%s on the %s edge, %s wanted" % (port, edge, wanted))
        positions.setdefault(wanted, []).append(pin["placed"])
    if "layer" not in checks.failed:
        checks.result("layer", signal_pins > 0, "%d signal pins on %s to %s"
                      % (signal_pins, SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))
    if "pin-side" not in checks.failed:
        checks.result("pin-side", bool(positions), ", ".join(
            "%d on the %s edge" % (len(places), edge) for edge, places in sorted(positions.items())))
    for edge, places in sorted(positions.items()):
        if edge == "east":
            # the filter state stands flush with the east edge, so these pins
            # are centered on the longest stretch of the edge left free
            low = min(y for _, y in places)
            high = max(y for _, y in places)
            first, last = free_east_span(layout, macros)
            checks.result("pin-band", low >= first and high <= last,
                          "east pins span y %.2f to %.2f, free edge %.2f to %.2f" % (low, high, first, last))
            middle = (low + high) / 2
            checks.result("pin-band", abs(middle - (first + last) / 2) <= 0.05 * (y1 - y0),
                          "east pins centered at y %.2f, free edge middle %.2f" % (middle, (first + last) / 2))
        elif edge == "west":
            low = min(y for _, y in places)
            high = max(y for _, y in places)
            checks.result("pin-band", low >= south_top and high <= north_bottom,
                          "%s pins span y %.2f to %.2f, middle band %.2f to %.2f"
                          % (edge, low, high, south_top, north_bottom))
            middle = (low + high) / 2
            checks.result("pin-band", abs(middle - (y0 + y1) / 2) <= 0.05 * (y1 - y0),
                          "%s pins centered at y %.2f, edge middle %.2f" % (edge, middle, (y0 + y1) / 2))
        else:
            low = min(x for x, _ in places)
            high = max(x for x, _ in places)
            middle = (low + high) / 2
            checks.result("pin-band", abs(middle - (x0 + x1) / 2) <= 0.05 * (x1 - x0),
                          "%s pins centered at x %.2f, edge middle %.2f" % (edge, middle, (x0 + x1) / 2))


def edge_sequences(layout):
    """Signal pin names of each edge, west and east from south to north, north and south from west to east."""
    places = {}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["placed"] is None:
            continue
        edge = pin_edge(layout, pin["placed"])
        along = pin["placed"][1] if edge in ("west", "east") else pin["placed"][0]
        places.setdefault(edge, []).append((along, clean(name)))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in places.items()}


def check_pin_order(checks, layout, reference):
    ours = edge_sequences(layout)
    theirs = edge_sequences(reference)
    unplaced = sorted(clean(name) for name, pin in layout.pins.items()
                      if pin["use"] not in ("POWER", "GROUND") and pin["placed"] is None)
    if unplaced:
        checks.result("pin-order", False, "%d signal pins not placed, such as %s" % (len(unplaced), unplaced[0]))
    source = os.path.basename(reference.path)
    for edge in ("north", "east", "south", "west"):
        if edge not in ours and edge not in theirs:
            continue
        names = ours.get(edge, [])
        wanted = theirs.get(edge, [])
        start = "the south" if edge in ("west", "east") else "the west"
        index = next((index for index, (name, other) in enumerate(zip(names, wanted)) if name != other),
                     min(len(names), len(wanted)))
        if names == wanted:
            checks.result("pin-order", True, "%s edge: %d signal pins from %s in the order of %s"
                          % (edge, len(names), start, source))
        else:
            checks.result("pin-order", False, "%s edge: pin %d from %s is %s where %s has %s (%d and %d pins)"
                          % (edge, index + 1, start, names[index] if index < len(names) else "none", source,
                             wanted[index] if index < len(wanted) else "none", len(names), len(wanted)))


def check_net_layers(checks, layout):
    high = sorted(name for name, layers in layout.net_layers.items() if layers - set(SIGNAL_LAYERS))
    checks.result("layer", not high, "%d signal nets routed above %s%s"
                  % (len(high), SIGNAL_LAYERS[-1], (", such as " + high[0]) if high else ""))


def driver_of(layout, masters, net):
    """Instance and pin that drive a net, or the port that does."""
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN":
            if layout.pins.get(pin, {}).get("direction") == "INPUT":
                return instance, pin
        elif instance in layout.components:
            if masters[layout.components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                return instance, pin
    return None, None


def repeater_pins(layout, masters, instance):
    """Input and output pin of a buffer or inverter, else None."""
    # Known by its pins, not its name, because repair after routing resizes
    # inverters on scan nets to clock inverters (CKINVDC).
    pins = masters[layout.components[instance]["master"]]["pins"]
    inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
    return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None


def is_repeater(layout, masters, instance):
    return repeater_pins(layout, masters, instance) is not None


def loads_through_repeaters(layout, masters, pins_of, net):
    """Pins that a net reaches, through buffers and inverters."""
    reached = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in layout.nets.get(current, []):
            repeater = repeater_pins(layout, masters, instance) if instance in layout.components else None
            if repeater and pin == repeater[0]:
                output = pins_of.get((instance, repeater[1]))
                if output is not None:
                    pending.append(output)
                    continue
            reached.append((instance, pin))
    return reached


def source_through_repeaters(layout, masters, pins_of, net):
    """The port or pin at the start of a net's chain of buffers and inverters."""
    for _ in range(64):
        instance, pin = driver_of(layout, masters, net)
        repeater = repeater_pins(layout, masters, instance) if instance in layout.components else None
        if repeater is None:
            return instance, pin
        net = pins_of.get((instance, repeater[0]))
    return None, None


def trace_chain(layout, masters, pins_of, net, stop, limit):
    """Flops from a scan input net in shift order, and whether the port stop follows the last."""
    chain = []
    while net is not None and len(chain) <= limit:
        loads = loads_through_repeaters(layout, masters, pins_of, net)
        if any(instance == "PIN" and pin.replace("\\", "") == stop for instance, pin in loads):
            return chain, True
        nexts = [instance for instance, pin in loads if pin == "SI" and instance in layout.components]
        if len(nexts) != 1:
            break
        chain.append(nexts[0])
        net = pins_of.get((nexts[0], "QN"))
    return chain, False


def check_scan(checks, layout, masters, settings):
    chains_wanted = int(settings["scan_chains"])
    first_stage = settings.get("sync_first_stage", [])
    if isinstance(first_stage, str):
        first_stage = [first_stage]
    pins_of = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pins_of[(instance, pin)] = net
    port_net = {name.replace("\\", ""): pin["net"] for name, pin in layout.pins.items()}
    scan_flops = [name for name, component in layout.components.items()
                  if "SI" in masters[component["master"]]["pins"] and "SE" in masters[component["master"]]["pins"]]
    unenabled = []
    for flop in scan_flops:
        instance, pin = source_through_repeaters(layout, masters, pins_of, pins_of.get((flop, "SE")))
        if instance != "PIN" or pin.replace("\\", "") != "scan_en":
            unenabled.append(flop)
    checks.result("chain-enable", not unenabled, "%d of %d scan flops with SE off scan_en%s" % (
        len(unenabled), len(scan_flops), (", such as " + unenabled[0]) if unenabled else ""))

    lengths = []
    chained = set()
    for index in range(chains_wanted):
        stop = "scan_out[%d]" % index
        chain, reaches = trace_chain(layout, masters, pins_of, port_net.get("scan_in[%d]" % index), stop,
                                     len(scan_flops))
        checks.result("chain-count", bool(chain) and reaches, "chain %d: %d flops from scan_in to %s"
                      % (index, len(chain), stop if reaches else "no scan_out"))
        lengths.append(len(chain))
        chained.update(chain)
        if chain:
            last = chain[-1].replace("\\", "")
            checks.result("chain-end", not any(fnmatch(last, pattern) for pattern in first_stage),
                          "chain %d ends on %s" % (index, last))
    checks.result("chain-count", len(chained) == len(scan_flops),
                  "%d of %d scan flops on a chain" % (len(chained), len(scan_flops)))
    clock_lengths = lengths[:CLOCK_CHAINS]
    checks.result("chain-balance", bool(clock_lengths) and max(clock_lengths) - min(clock_lengths) <= 1,
                  "chains on clk hold %s flops" % " ".join(str(length) for length in clock_lengths))
    return chained


def check_density(checks, layout, masters, settings):
    limit = float(settings["region_density"])
    macros = [component_box(component, masters) for component in layout.components.values()
              if masters[component["master"]]["class"].startswith("BLOCK") and component["placed"]]
    if not layout.regions:
        checks.result("density", False, "no regions in %s" % layout.path)
        return
    for region, boxes in sorted(layout.regions.items()):
        free = 0.0
        for box in boxes:
            free += (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, macro) for macro in macros)
        used = 0.0
        for component in layout.components.values():
            master = masters[component["master"]]
            if master["class"].startswith("BLOCK") or component["placed"] is None:
                continue
            cell = component_box(component, masters)
            x = (cell[0] + cell[2]) / 2
            y = (cell[1] + cell[3]) / 2
            if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes):
                used += master["size"][0] * master["size"][1]
        bound = float(settings["accumulator_density"]) if region == "accumulator" else limit
        density = used / free if free > 0 else float("inf")
        checks.result("density", density <= bound, "%s: %.1f of %.1f um2, %.3f (at most %.2f)"
                      % (region, used, free, density, bound))


# ---------------------------------------------------------------- spare cells
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")
SPARE_MASTER = "*_ASAP7_75t_L"


def spare_table(settings):
    """Kind, master and count of each row of the spare_cells table."""
    words = settings.get("spare_cells", [])
    if len(words) % 3:
        raise ValueError("spare_cells holds %d words, not rows of kind, master and count" % len(words))
    return [(words[index], words[index + 1], int(words[index + 2])) for index in range(0, len(words), 3)]


def spare_clusters(layout, table):
    """Spare cells by cluster as (kind, index, name), and spare names outside the table."""
    kinds = {kind for kind, _, _ in table}
    clusters = {}
    strays = []
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match and match.group(2) in kinds:
            clusters.setdefault(int(match.group(1)), []).append((match.group(2), int(match.group(3)), name))
        else:
            strays.append(name)
    return clusters, sorted(strays)


def is_tap(masters, master):
    return masters[master]["class"].startswith(("CORE WELLTAP", "ENDCAP"))


def clean(name):
    return name.replace("\\", "")


def cluster_width(table, masters):
    return sum(masters[master]["size"][0] * count for _, master, count in table)


def cluster_center(layout, masters, cells):
    boxes = [component_box(layout.components[name], masters) for _, _, name in cells
             if layout.components[name]["placed"] is not None]
    if not boxes:
        return None
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


def spare_keepouts(macros, halo, strip):
    """Halo of every macro and the strip beside every SRAM's pin edge, as (label, box)."""
    keepouts = []
    for name, entry in sorted(macros.items()):
        if entry is None:
            continue
        component, box = entry
        keepouts.append(("halo of " + clean(name), (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
        if component["orient"] not in ("N", "FN"):
            continue
        if pin_side(component) == "west":
            keepouts.append(("pin strip of " + clean(name), (box[0] - strip, box[1], box[0], box[3])))
        else:
            keepouts.append(("pin strip of " + clean(name), (box[2], box[1], box[2] + strip, box[3])))
    return keepouts


def pin_channels(layout, macros, halo, strip, width):
    """The channel in front of each SRAM's pin edge, cut where the facing obstruction changes.

    The free width of a channel is taken across it, from the outer side of
    the SRAM's own pin strip to the nearest keep-out that faces it: the
    halo of the next macro on the pin side, its pin strip where that macro
    turns its pins this way, or the core edge where no macro overlaps the
    stretch in y.  A channel whose free width is less than a cluster's
    width takes no cluster, and its cells fall under spare_channel_reach.
    """
    core = layout.core()
    placed = [(name, entry[0], entry[1]) for name, entry in macros.items() if entry is not None]
    channels = []
    for name, component, box in placed:
        if component["orient"] not in ("N", "FN"):
            continue
        west = pin_side(component) == "west"
        edge = box[0] if west else box[2]
        facing = []
        for other, other_component, other_box in placed:
            near = other_box[2] if west else other_box[0]
            if other == name or (near > edge + TOLERANCE_UM if west else near < edge - TOLERANCE_UM):
                continue
            turned = other_component["orient"] in ("N", "FN") and pin_side(other_component) != pin_side(component)
            reach = strip if turned else halo
            # the halo closes the gap between two stacked macros as well
            extent = (other_box[0], other_box[1] - halo, other_box[2], other_box[3] + halo)
            facing.append((near, near + reach if west else near - reach, extent, clean(other)))
        # a channel reaches the halo's width past its SRAM's ends, as the
        # strips of the spare cell stage do
        low_end, high_end = max(core[1], box[1] - halo), min(core[3], box[3] + halo)
        cuts = sorted({low_end, high_end} | {value for _, _, other_box, _ in facing for value in other_box[1::2]
                                             if low_end < value < high_end})
        for low, high in zip(cuts, cuts[1:]):
            beside = [entry for entry in facing if entry[2][1] < high and entry[2][3] > low]
            if beside:
                near, obstruction, _, other = max(beside) if west else min(beside)
            else:
                near = obstruction = core[0] if west else core[2]
                other = "the core edge"
            free = (edge - strip) - obstruction if west else obstruction - (edge + strip)
            previous = channels[-1] if channels else None
            if previous and previous["macro"] == clean(name) and previous["facing"] == other \
                    and abs(previous["box"][3] - low) < TOLERANCE_UM:
                previous["box"] = previous["box"][:3] + (high,)
                continue
            channels.append({"macro": clean(name), "side": "west" if west else "east", "facing": other,
                             "box": (near, low, edge, high) if west else (edge, low, near, high),
                             "free": free, "narrow": free < width})
    return channels


def region_of(layout, x, y):
    """The fence holding a point, else its region."""
    found = [name for name, boxes in layout.regions.items()
             if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes)]
    fences = [name for name in found if name.endswith("_fence")]
    return (fences or found or ["no region"])[0]


def check_spare_mix(checks, layout, masters, table, clusters, strays, ctrl_flops):
    source = os.path.basename(layout.path)
    off_vt = [master for _, master, _ in table if not fnmatch(master, SPARE_MASTER)]
    checks.result("spare-mix", not off_vt, "%d kinds in the settings, %s" % (
        len(table), ("not LVT: " + " ".join(off_vt)) if off_vt else "all LVT"))

    totals = {kind: 0 for kind, _, _ in table}
    off_mix = []
    off_row = []
    widest = 0.0
    extra_flops = 0
    for number, cells in sorted(clusters.items()):
        problems = []
        for kind, master, count in table:
            indices = sorted(index for cell_kind, index, _ in cells if cell_kind == kind)
            totals[kind] += len(indices)
            if kind == "flop" and ctrl_flops and indices == list(range(count + 1)):
                extra_flops += 1
            elif indices != list(range(count)):
                problems.append("%s of %s0 to %s%d" % (" ".join("%s%d" % (kind, index) for index in indices)
                                                        or "no " + kind, kind, kind, count - 1))
            wrong = [name for cell_kind, _, name in cells
                     if cell_kind == kind and layout.components[name]["master"] != master]
            if wrong:
                problems.append("%s is %s" % (wrong[0], layout.components[wrong[0]]["master"]))
        if problems:
            off_mix.append("spare_%d holds %s" % (number, ", ".join(problems)))
        places = [layout.components[name] for kind, index, name in cells if kind != "flop" or index == 0]
        if any(component["placed"] is None for component in places):
            off_row.append("spare_%d is not placed" % number)
            continue
        rows = sorted({round(component["placed"][1], 3) for component in places})
        if len(rows) != 1:
            off_row.append("spare_%d spans rows at y %s" % (number, " ".join("%.3f" % row for row in rows)))
        boxes = [component_box(component, masters) for component in places]
        widest = max(widest, max(box[2] for box in boxes) - min(box[0] for box in boxes))

    mix = ", ".join("%s %d" % (kind, totals[kind]) for kind, _, _ in table)
    checks.result("spare-mix", bool(clusters) and not off_mix, "%d clusters, %d off the mix%s, cells %s (%s)" % (
        len(clusters), len(off_mix), (" (%s)" % off_mix[0]) if off_mix else "", mix, source))
    checks.result("spare-mix", bool(clusters) and not off_row, "%d of %d clusters not in one row%s, widest %.2f um"
                  % (len(off_row), len(clusters), (", such as " + off_row[0]) if off_row else "", widest))
    if strays:
        checks.result("spare-mix", False, "%d spare cells named outside the table, such as %s"
                      % (len(strays), strays[0]))
    if ctrl_flops:
        checks.result("spare-mix", extra_flops == ctrl_flops, "%d clusters with a second flop, %d in the settings"
                      % (extra_flops, ctrl_flops))


def note_spare_area(checks, layout, masters, clusters, table):
    spares = {name for cells in clusters.values() for _, _, name in cells}
    spare_area = 0.0
    other_area = 0.0
    for name, component in layout.components.items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or is_tap(masters, component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        if name in spares:
            spare_area += area
        else:
            other_area += area
    checks.note("spare-area", "%d clusters of %.2f um width, %.1f um2 of spare cells, %.2f %% of the %.1f um2 "
                "of standard cells without spares and taps" % (
                    len(clusters), cluster_width(table, masters), spare_area,
                    100.0 * spare_area / other_area if other_area else 0.0, other_area))


def check_spare_fixed(checks, layout, clusters):
    names = [name for cells in clusters.values() for _, _, name in cells]
    loose = sorted(name for name in names if layout.components[name]["status"] != "FIXED")
    checks.result("spare-fixed", bool(names) and not loose, "%d of %d spare cells FIXED%s (%s)" % (
        len(names) - len(loose), len(names),
        (", not %s which is %s" % (loose[0], layout.components[loose[0]]["status"])) if loose else "",
        os.path.basename(layout.path)))


def check_spare_keepout(checks, layout, masters, macros, clusters, settings):
    halo = float(settings["macro_halo"])
    strip = float(settings["spare_strip"])
    keepouts = spare_keepouts(macros, halo, strip)
    inside = []
    count = 0
    for number, cells in sorted(clusters.items()):
        for _, _, name in sorted(cells):
            component = layout.components[name]
            if component["placed"] is None:
                continue
            count += 1
            box = component_box(component, masters)
            hits = [label for label, keepout in keepouts if overlap(box, keepout) > 1e-6]
            if hits:
                inside.append((number, name, box, hits[0]))
    checks.result("spare-keepout", bool(count) and not inside,
                  "%d of %d spare cells in a macro halo (%.2f um) or SRAM pin strip (%.1f um)%s (%s)" % (
                      len(inside), count, halo, strip,
                      (" in clusters %s, such as %s at (%.2f, %.2f) in the %s" % (
                          " ".join(str(number) for number in sorted({entry[0] for entry in inside})),
                          inside[0][1], inside[0][2][0], inside[0][2][1], inside[0][3])) if inside else "",
                      os.path.basename(layout.path)))


def check_spare_reach(checks, layout, masters, macros, clusters, table, settings, describe=True):
    source = os.path.basename(layout.path)
    reach = float(settings["spare_reach"])
    channel_reach = float(settings["spare_channel_reach"])
    width = cluster_width(table, masters)
    channels = pin_channels(layout, macros, float(settings["macro_halo"]), float(settings["spare_strip"]), width)
    narrow = [channel for channel in channels if channel["narrow"]]
    if describe:
        checks.note("spare-reach", "x plus y from each cell's center to the nearest cluster's, taps left out")
        checks.note("spare-reach", "%d SRAM pin channels, %d too narrow for a cluster of %.2f um%s" % (
            len(channels), len(narrow), width, (": " + ", ".join(
                "%s of %s %.2f um free up to %s" % (channel["side"], channel["macro"], channel["free"],
                                                     channel["facing"]) for channel in narrow)) if narrow else ""))

    centers = []
    for number, cells in sorted(clusters.items()):
        center = cluster_center(layout, masters, cells)
        if center is not None:
            centers.append((number, center[0], center[1]))
    if not centers:
        checks.result("spare-reach", False, "no placed cluster (%s)" % source)
        return

    spares = {name for cells in clusters.values() for _, _, name in cells}
    points = [(x, y) for _, x, y in centers]
    worst = {}
    counts = {}
    beyond = {}
    for name, component in layout.components.items():
        if name in spares or component["placed"] is None:
            continue
        if masters[component["master"]]["class"].startswith("BLOCK") or is_tap(masters, component["master"]):
            continue
        box = component_box(component, masters)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        channel = next((index for index, entry in enumerate(narrow)
                        if entry["box"][0] <= x <= entry["box"][2] and entry["box"][1] <= y <= entry["box"][3]), None)
        group = channel is not None
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in points)
        counts[group] = counts.get(group, 0) + 1
        if distance > (channel_reach if group else reach) + TOLERANCE_UM:
            beyond[group] = beyond.get(group, 0) + 1
        if group not in worst or distance > worst[group][0]:
            worst[group] = (distance, name, x, y, channel)

    for group, limit in ((False, reach), (True, channel_reach)):
        if group not in worst:
            checks.result("spare-reach", True, "no cell%s (%s)" % (" in a narrow pin channel" if group else "", source))
            continue
        distance, name, x, y, channel = worst[group]
        number = min(centers, key=lambda entry: abs(x - entry[1]) + abs(y - entry[2]))[0]
        place = region_of(layout, x, y)
        if channel is not None:
            place = "the pin channel %s of %s, %s" % (narrow[channel]["side"], narrow[channel]["macro"], place)
        # global placement leaves some cells over macros until legalization
        above = [clean(macro) for macro, entry in sorted(macros.items()) if entry is not None
                 and entry[1][0] <= x <= entry[1][2] and entry[1][1] <= y <= entry[1][3]]
        if above:
            place += ", over " + above[0]
        checks.result("spare-reach", not beyond.get(group),
                      "%d of %d cells%s beyond %.1f um, worst %s at (%.2f, %.2f) in %s, %.2f um from spare_%d (%s)" % (
                          beyond.get(group, 0), counts[group], " in narrow pin channels" if group else "",
                          limit, clean(name), x, y, place, distance, number, source))


def pin_nets(layout):
    nets = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            nets[(instance, pin)] = net
    return nets


def check_spare_ties(checks, layout, masters, clusters):
    source = os.path.basename(layout.path)
    nets = pin_nets(layout)
    tied = 0
    open_outputs = 0
    loose_inputs = []
    driven_outputs = []
    bad_nets = []
    for number, cells in sorted(clusters.items()):
        tie_net = "spare_%d_low" % number
        wanted = set()
        for kind, _, name in sorted(cells):
            pins = masters[layout.components[name]["master"]]["pins"]
            for pin, direction in sorted(pins.items()):
                net = nets.get((name, pin))
                if kind == "tie" and direction == "OUTPUT":
                    wanted.add((name, pin))
                    if net != tie_net:
                        bad_nets.append("%s %s on %s" % (name, pin, net or "no net"))
                elif kind == "flop":
                    if pin == "D":
                        wanted.add((name, pin))
                        if net == tie_net:
                            tied += 1
                        else:
                            loose_inputs.append("%s D on %s" % (name, net or "no net"))
                elif direction == "INPUT":
                    wanted.add((name, pin))
                    if net == tie_net:
                        tied += 1
                    else:
                        loose_inputs.append("%s %s on %s" % (name, pin, net or "no net"))
                elif direction == "OUTPUT":
                    if net is None or len(layout.nets.get(net, [])) <= 1:
                        open_outputs += 1
                    else:
                        driven_outputs.append("%s %s on %s" % (name, pin, net))
        if tie_net not in layout.nets:
            bad_nets.append("no net %s" % tie_net)
            continue
        extra = sorted(set(layout.nets[tie_net]) - wanted)
        if extra:
            bad_nets.append("%s also holds %s %s" % (tie_net, clean(extra[0][0]), extra[0][1]))
    checks.result("spare-ties", bool(clusters) and not loose_inputs,
                  "%d gate inputs and flop D pins on their cluster's tie net, %d not%s (%s)" % (
                      tied, len(loose_inputs), (", such as " + loose_inputs[0]) if loose_inputs else "", source))
    checks.result("spare-ties", bool(clusters) and not bad_nets,
                  "%d of %d tie nets driven by their own TIELO and holding nothing else%s" % (
                      len(clusters) - len(bad_nets), len(clusters),
                      (", not " + bad_nets[0]) if bad_nets else ""))
    checks.result("spare-ties", bool(clusters) and not driven_outputs, "%d gate outputs open, %d connected%s" % (
        open_outputs, len(driven_outputs), (", such as " + driven_outputs[0]) if driven_outputs else ""))


def is_clock_leaf(layout, masters, nets, buffers, flop):
    """True if a flop's clock comes from a clock tree buffer that drives no other repeater."""
    net = nets.get((flop, "CLK"))
    driver = driver_of(layout, masters, net)
    if driver[0] in (None, "PIN"):
        return False
    if not any(fnmatch(layout.components[driver[0]]["master"], pattern) for pattern in buffers):
        return False
    loads = [instance for instance, pin in layout.nets.get(net, []) if (instance, pin) != driver]
    return not any(instance in layout.components and is_repeater(layout, masters, instance) for instance in loads)


def check_spare_scan(checks, layout, masters, clusters, chained_flops, settings):
    source = os.path.basename(layout.path)
    nets = pin_nets(layout)
    buffers = settings.get("clock_buffers", ["BUF*"])
    if isinstance(buffers, str):
        buffers = [buffers]
    flops = sorted(name for cells in clusters.values() for kind, _, name in cells if kind == "flop")
    unenabled = []
    for flop in flops:
        instance, pin = source_through_repeaters(layout, masters, nets, nets.get((flop, "SE")))
        if instance != "PIN" or clean(pin) != "scan_en":
            unenabled.append(flop)
    unchained = [flop for flop in flops if flop not in chained_flops]
    unclocked = [flop for flop in flops if not is_clock_leaf(layout, masters, nets, buffers, flop)]
    checks.result("spare-scan", bool(flops) and not unenabled, "%d of %d spare flops with SE off scan_en%s (%s)" % (
        len(unenabled), len(flops), (", such as " + unenabled[0]) if unenabled else "", source))
    checks.result("spare-scan", bool(flops) and not unchained, "%d of %d spare flops off the scan chains%s" % (
        len(unchained), len(flops), (", such as " + unchained[0]) if unchained else ""))
    checks.result("spare-scan", bool(flops) and not unclocked, "%d of %d spare flops off a clock tree leaf%s" % (
        len(unclocked), len(flops), (", such as %s on %s" % (unclocked[0], nets.get((unclocked[0], "CLK"), "no net")))
        if unclocked else ""))


def clock_root(layout, masters, nets, net):
    """The port at the start of a clock net, back through buffers, inverters and clock gates."""
    for _ in range(64):
        instance, pin = driver_of(layout, masters, net)
        if instance is None:
            return None
        if instance == "PIN":
            return clean(pin)
        master = layout.components[instance]["master"]
        if master.startswith("ICG"):
            net = nets.get((instance, "CLK"))
        elif is_repeater(layout, masters, instance):
            net = nets.get((instance, "A"))
        else:
            return None
    return None


def check_spare_clocks(checks, layout, masters, clusters, settings):
    """Clock of every spare flop, the ctrl_clk flops on the ctrl_clk chain, and the reach of each clock's spare flops."""
    source = os.path.basename(layout.path)
    nets = pin_nets(layout)
    wanted_clock = settings.get("spare_flop_clock", "")
    if isinstance(wanted_clock, list):
        wanted_clock = " ".join(wanted_clock)
    ctrl_flops = int(settings.get("spare_ctrl_flops", 0))
    reach = float(settings["spare_reach"])
    channel_reach = float(settings["spare_channel_reach"])
    macros = macro_boxes(layout, masters)
    narrow = [channel["box"] for channel in pin_channels(layout, macros, float(settings["macro_halo"]),
                                                          float(settings["spare_strip"]),
                                                          cluster_width(spare_table(settings), masters))
              if channel["narrow"]]
    spare_names = {name for cells in clusters.values() for _, _, name in cells}

    clock_of = {}
    places = {}
    for cells in clusters.values():
        for kind, index, name in cells:
            if kind == "flop":
                clock_of[name] = clock_root(layout, masters, nets, nets.get((name, "CLK")))
                box = component_box(layout.components[name], masters)
                places[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    first = [name for name in clock_of if name.endswith("_flop0")]
    second = [name for name in clock_of if not name.endswith("_flop0")]
    if wanted_clock:
        off = [name for name in first if clock_of[name] != wanted_clock]
        checks.result("spare-clock", bool(first) and not off, "%d of %d first spare flops off %s%s (%s)" % (
            len(off), len(first), wanted_clock, (", such as %s on %s" % (off[0], clock_of[off[0]])) if off else "",
            source))
    if not ctrl_flops:
        return
    on_ctrl = [name for name in clock_of if clock_of[name] == "ctrl_clk"]
    checks.result("spare-clock", len(on_ctrl) >= ctrl_flops and all(name in second for name in on_ctrl),
                  "%d spare flops on ctrl_clk (%s), at least %d wanted as second flops of their clusters" % (
                      len(on_ctrl), " ".join(sorted(on_ctrl)) or "none", ctrl_flops))

    # a chain keeps to one clock, so the flop ahead of a ctrl_clk spare
    # flop, or the port, tells its chain
    off_chain = []
    for name in on_ctrl:
        instance, pin = source_through_repeaters(layout, masters, nets, nets.get((name, "SI")))
        if instance == "PIN":
            ahead = clean(pin)
            good = ahead == "scan_in[8]"
        elif instance is not None:
            ahead = clean(instance)
            good = clock_root(layout, masters, nets, nets.get((instance, "CLK"))) == "ctrl_clk"
        else:
            ahead, good = "nothing", False
        if not good:
            off_chain.append("%s after %s" % (name, ahead))
    checks.result("spare-clock", bool(on_ctrl) and not off_chain, "%d of %d ctrl_clk spare flops off the ctrl_clk chain%s"
                  % (len(off_chain), len(on_ctrl), (", such as " + off_chain[0]) if off_chain else ""))

    # reach of each clock's spare flops from that clock's registers
    registers = {}
    for name, component in layout.components.items():
        if name in spare_names or component["placed"] is None or "CLK" not in masters[component["master"]]["pins"]:
            continue
        if component["master"].startswith("ICG") or masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        clock = clock_root(layout, masters, nets, nets.get((name, "CLK")))
        if clock is None:
            continue
        box = component_box(component, masters)
        registers.setdefault(clock, []).append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    for clock in sorted(registers):
        spares = [places[name] for name in clock_of if clock_of[name] == clock]
        if not spares:
            checks.result("spare-clock", False, "no spare flop on %s, which clocks %d registers" % (
                clock, len(registers[clock])))
            continue
        worst = {}
        for name, x, y in registers[clock]:
            group = any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in narrow)
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy in spares)
            if group not in worst or distance > worst[group][0]:
                worst[group] = (distance, name)
        for group, limit in ((False, reach), (True, channel_reach)):
            if group not in worst:
                continue
            distance, name = worst[group]
            checks.result("spare-clock", distance <= limit + TOLERANCE_UM,
                          "%s registers%s within %.2f um of a spare flop on %s, worst %s (%d registers, "
                          "%d spare flops, limit %.1f um)" % (
                              clock, " in narrow pin channels" if group else "", distance, clock, clean(name),
                              len(registers[clock]), len(spares), limit))


def check_spares(checks, placed, chained, masters, macros, settings, chained_flops):
    """Placement rules on the placed DEF, connections on the chained one."""
    table = spare_table(settings)
    if not table:
        checks.note("spare-mix", "no spare_cells table in the settings")
        return
    clusters, strays = spare_clusters(placed, table)
    ctrl_flops = int(settings.get("spare_ctrl_flops", 0))
    check_spare_mix(checks, placed, masters, table, clusters, strays, ctrl_flops)
    note_spare_area(checks, placed, masters, clusters, table)
    check_spare_fixed(checks, placed, clusters)
    check_spare_keepout(checks, placed, masters, macros, clusters, settings)

    # Global placement leaves cells over the macros until the clock tree
    # stage legalizes them, so the reach is judged on the chained DEF
    # where there is one.
    chained_clusters = spare_clusters(chained, table)[0] if chained is not placed else clusters
    if chained is not placed:
        check_spare_fixed(checks, chained, chained_clusters)
    check_spare_reach(checks, chained, masters, macro_boxes(chained, masters), chained_clusters, table, settings)
    check_spare_ties(checks, chained, masters, chained_clusters)
    check_spare_scan(checks, chained, masters, chained_clusters, chained_flops, settings)
    check_spare_clocks(checks, chained, masters, chained_clusters, settings)


# ---------------------------------------------------------------- main
def platform_lefs(settings):
    """The platform's cell LEFs of the settings' flavors and the macros' LEFs."""
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    return ([os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in settings["vt_flavors"]]
            + [os.path.join(lef_dir, "%s.lef" % master) for master in settings["macro_masters"]])


def read_layout(settings_paths, def_path, lef_files=None):
    """Settings, a later file overriding an earlier, LEF sizes and layout of a bad-input script's DEF."""
    settings = {}
    for path in [settings_paths] if isinstance(settings_paths, str) else settings_paths:
        settings.update(read_settings(path))
    masters = read_lef_sizes(lef_files or platform_lefs(settings))
    return settings, masters, Def(def_path)


def main():
    parser = argparse.ArgumentParser(description="Holds a layout to the floorplan and scan rules.")
    parser.add_argument("--settings", required=True, nargs="+",
                        help="settings files, a later one overriding an earlier")
    parser.add_argument("--reference-floorplan", help="DEF whose macro places and orientations the floorplan keeps")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before scan")
    parser.add_argument("--placed", required=True, help="DEF after global placement")
    parser.add_argument("--chained", help="DEF after the clock tree stage, which stitches the scan chains; "
                        "default the placed DEF")
    parser.add_argument("--reference-pins", help="DEF whose order of signal pins along each edge the layout keeps")
    parser.add_argument("--lef", nargs="*", help="LEF files; default the platform's")
    parser.add_argument("--expect-fail", nargs="+", metavar="CHECK",
                        help="pass only if each of these checks fails")
    parser.add_argument("--skip", nargs="+", metavar="CHECK", default=[],
                        help="checks that do not apply to these layouts, reported but not counted")
    options = parser.parse_args()

    settings = {}
    for path in options.settings:
        settings.update(read_settings(path))
    lef_files = options.lef or platform_lefs(settings)
    missing = [path for path in lef_files if not os.path.exists(path)]
    if missing:
        print("FAIL  setup          missing LEF %s" % missing[0])
        return 1
    masters = read_lef_sizes(lef_files)

    checks = Checks(options.skip)
    floorplan = Def(options.floorplan)
    placed = floorplan if options.placed == options.floorplan else Def(options.placed)
    chained = Def(options.chained) if options.chained else placed
    unknown = sorted({component["master"] for layout in (floorplan, placed, chained)
                      for component in layout.components.values()} - set(masters))
    if unknown:
        print("FAIL  setup          masters without LEF: %s" % " ".join(unknown))
        return 1

    reference = Def(options.reference_floorplan) if options.reference_floorplan else None
    check_utilization(checks, floorplan, masters, settings, reference)
    check_outline(checks, placed, settings)
    macros = macro_boxes(placed, masters)
    check_macros(checks, placed, masters, macros, int(settings.get("macro_stack_depth", 1)),
                 float(settings.get("macro_stack_gap", 0.0)))
    if reference is not None:
        check_macro_reference(checks, floorplan, reference, masters)
    check_pins(checks, placed, macros)
    if options.reference_pins:
        same = reference is not None and os.path.abspath(options.reference_pins) == os.path.abspath(reference.path)
        check_pin_order(checks, placed, reference if same else Def(options.reference_pins))
    check_net_layers(checks, placed)
    chained_flops = check_scan(checks, chained, masters, settings)
    check_density(checks, placed, masters, settings)
    check_spares(checks, placed, chained, masters, macros, settings, chained_flops)

    print("%d passed, %d failed" % (len(checks.passed), sum(len(items) for items in checks.failed.values())))
    if options.expect_fail:
        missed = [name for name in options.expect_fail if name not in checks.failed]
        extra = sorted(set(checks.failed) - set(options.expect_fail))
        if missed:
            print("the bad layout passed: %s" % " ".join(missed))
        if extra:
            print("failed beyond the expected: %s" % " ".join(extra))
        return 1 if missed or extra else 0
    return 1 if checks.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print("FAIL  setup          %s: %s" % (type(error).__name__, error))
        sys.exit(1)
