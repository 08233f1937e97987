#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py  Floorplan, pin, layer, scan and density checks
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


# ---------------------------------------------------------------- settings
def read_settings(path):
    """Scalar and list values of 'set NAME VALUE' lines."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            settings[match.group(1)] = value[1:-1].split()
        else:
            settings[match.group(1)] = value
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
            component = {"master": words[2], "placed": None, "orient": None}
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if place:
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
    def __init__(self):
        self.failed = {}
        self.passed = []

    def result(self, name, ok, text):
        if ok:
            self.passed.append(name)
            print("pass  %-14s %s" % (name, text))
        else:
            self.failed.setdefault(name, []).append(text)
            print("FAIL  %-14s %s" % (name, text))


def check_utilization(checks, layout, masters, settings):
    core = layout.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in layout.components.values():
        width, height = masters[component["master"]]["size"]
        used += width * height
    utilization = 100.0 * used / core_area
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


def check_macros(checks, layout, masters, macros):
    core = layout.core()
    for name, entry in sorted(macros.items()):
        if entry is None:
            checks.result("orientation", False, "%s is not placed" % name)
            continue
        component, box = entry
        checks.result("orientation", component["orient"] in ("N", "FN"),
                      "%s is %s (R0 is N, MY is FN)" % (name, component["orient"]))
        flush = (0 <= core[3] - box[3] <= FLUSH_TOLERANCE_UM + TOLERANCE_UM
                 or 0 <= box[1] - core[1] <= FLUSH_TOLERANCE_UM + TOLERANCE_UM)
        inside = (box[0] >= core[0] - TOLERANCE_UM and box[2] <= core[2] + TOLERANCE_UM
                  and box[1] >= core[1] - TOLERANCE_UM and box[3] <= core[3] + TOLERANCE_UM)
        checks.result("flush", flush and inside, "%s spans y %.3f to %.3f, core %.3f to %.3f"
                      % (name, box[1], box[3], core[1], core[3]))

        # pin side: west for N, east for FN
        if component["orient"] not in ("N", "FN"):
            continue
        west = component["orient"] == "N"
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
    # A macro that spans the middle of the die is in neither edge row.
    for entry in macros.values():
        if entry is not None:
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


def is_repeater(layout, masters, instance):
    master = layout.components[instance]["master"]
    return master.startswith("BUF") or master.startswith("INV")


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
            if instance != "PIN" and instance in layout.components and is_repeater(layout, masters, instance) \
                    and masters[layout.components[instance]["master"]]["pins"].get(pin) == "INPUT":
                output = pins_of.get((instance, "Y"))
                if output is not None:
                    pending.append(output)
                    continue
            reached.append((instance, pin))
    return reached


def source_through_repeaters(layout, masters, pins_of, net):
    """The port or pin at the start of a net's chain of buffers and inverters."""
    for _ in range(64):
        instance, pin = driver_of(layout, masters, net)
        if instance is None or instance == "PIN" or not is_repeater(layout, masters, instance):
            return instance, pin
        net = pins_of.get((instance, "A"))
    return None, None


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
        net = port_net.get("scan_in[%d]" % index)
        stop = "scan_out[%d]" % index
        chain = []
        reaches = False
        while net is not None and len(chain) <= len(scan_flops):
            loads = loads_through_repeaters(layout, masters, pins_of, net)
            if any(instance == "PIN" and pin.replace("\\", "") == stop for instance, pin in loads):
                reaches = True
                break
            nexts = [instance for instance, pin in loads if pin == "SI" and instance in layout.components]
            if len(nexts) != 1:
                break
            chain.append(nexts[0])
            net = pins_of.get((nexts[0], "QN"))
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


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Holds a layout to the floorplan and scan rules.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before scan")
    parser.add_argument("--placed", required=True, help="DEF after global placement")
    parser.add_argument("--chained", help="DEF after the clock tree stage, which stitches the scan chains; "
                        "default the placed DEF")
    parser.add_argument("--lef", nargs="*", help="LEF files; default the platform's")
    parser.add_argument("--expect-fail", nargs="+", metavar="CHECK",
                        help="pass only if each of these checks fails")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    lef_files = options.lef
    if not lef_files:
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lef_files = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor)
                     for flavor in settings["vt_flavors"]]
        lef_files += [os.path.join(lef_dir, "%s.lef" % master) for master in settings["macro_masters"]]
    missing = [path for path in lef_files if not os.path.exists(path)]
    if missing:
        print("FAIL  setup          missing LEF %s" % missing[0])
        return 1
    masters = read_lef_sizes(lef_files)

    checks = Checks()
    floorplan = Def(options.floorplan)
    placed = Def(options.placed)
    chained = Def(options.chained) if options.chained else placed
    unknown = sorted({component["master"] for layout in (floorplan, placed, chained)
                      for component in layout.components.values()} - set(masters))
    if unknown:
        print("FAIL  setup          masters without LEF: %s" % " ".join(unknown))
        return 1

    check_utilization(checks, floorplan, masters, settings)
    check_outline(checks, placed, settings)
    macros = macro_boxes(placed, masters)
    check_macros(checks, placed, masters, macros)
    check_pins(checks, placed, macros)
    check_net_layers(checks, placed)
    check_scan(checks, chained, masters, settings)
    check_density(checks, placed, masters, settings)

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
