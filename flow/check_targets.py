#!/usr/bin/env python3
# ======================================================================
# check_targets.py  Specification targets that sign-off does not judge
# ======================================================================

import argparse
import gzip
import os
import re
import sys
import tomllib

# Targets of the specification, sections 8.1 to 8.3
SLVT_SHARE_MAX_PCT = 28.0
FLOORPLAN_UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 0.5
PORT_ARRIVAL_MAX_PS = 30.0
CLOCK_SLEW_TT_PS = 60.0
CLOCKS = ["clk", "ctrl_clk"]
CORNERS = ["ss", "tt", "ff"]


class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, limit, measured, result):
        self.rows.append((target, limit, measured, result))

    def judge(self, target, limit, measured, passed):
        self.add(target, limit, measured, "PASS" if passed else "FAIL")

    def error(self, target, text):
        self.add(target, "--", text, "FAIL")

    def print(self):
        widths = [max(len(row[column]) for row in self.rows + [("target", "limit", "measured", "result")])
                  for column in range(4)]
        line = "%-*s  %-*s  %-*s  %s"
        print(line % (widths[0], "target", widths[1], "limit", widths[2], "measured", "result"))
        print("  ".join("-" * width for width in widths))
        for row in self.rows:
            print(line % (widths[0], row[0], widths[1], row[1], widths[2], row[2], row[3]))
        passed = sum(row[3] == "PASS" for row in self.rows)
        failed = sum(row[3] == "FAIL" for row in self.rows)
        print("%d passed, %d failed" % (passed, failed))
        return failed


# ---------------------------------------------------------------- views
def read_lef(paths):
    """Size and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return masters


def read_liberty_vt(paths):
    """The threshold flavor of each cell, from the name of its library."""
    flavor = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        library = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*library\s*\(\s*(\S+?)\s*\)", line)
                if found:
                    library = found.group(1)
                    continue
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    vt = re.search(r"_(SLVT|LVT|RVT)_", library or "")
                    if not vt:
                        raise ValueError("%s: library '%s' names no threshold flavor" % (path, library))
                    flavor[found.group(1)] = vt.group(1)
    if not flavor:
        raise ValueError("no cell in the Liberty files")
    return flavor


def read_def(path):
    """Core box from the rows, and the master of every component."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError("%s: no UNITS" % path)
    scale = float(units.group(1))
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise ValueError("%s: no ROW" % path)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("%s: no COMPONENTS" % path)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError("%s: %d components read, %s declared" % (path, len(masters), section.group(1)))
    return rows, scale, masters


def core_area(rows, scale):
    """Area of the box around the rows, each one row pitch high."""
    heights = sorted({int(row[2]) for row in rows})
    pitches = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not pitches:
        raise ValueError("a single row gives no row height")
    x0 = min(int(row[1]) for row in rows)
    x1 = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows)
    return (x1 - x0) * (heights[-1] + min(pitches) - heights[0]) / scale / scale


# ---------------------------------------------------------------- targets
def check_cells(table, options, layout):
    lef = read_lef(options.lef)
    vt_of = read_liberty_vt(options.lib)
    rows, scale, masters = read_def(options.defs)

    counts = {"LVT": 0, "SLVT": 0, "RVT": 0}
    used = 0.0
    unknown = set()
    for master in masters:
        view = lef.get(master)
        if view is None or view["size"] is None:
            unknown.add(master)
            continue
        kind = view["class"] or ""
        if kind == "CORE SPACER":
            continue
        used += view["size"][0] * view["size"][1]
        if kind.startswith(("BLOCK", "ENDCAP")) or kind == "CORE WELLTAP":
            continue
        if master not in vt_of:
            unknown.add(master)
            continue
        counts[vt_of[master]] += 1
    if unknown:
        table.error("cells of the %s layout" % layout,
                    "%d masters without LEF size or Liberty, e.g. %s" % (len(unknown), sorted(unknown)[0]))
        return
    cells = sum(counts.values())
    if cells == 0:
        table.error("cells of the %s layout" % layout, "no standard cell")
        return

    share = {vt: 100.0 * count / cells for vt, count in counts.items()}
    table.judge("SLVT share of cells (%s)" % layout, "<= %.1f %%" % SLVT_SHARE_MAX_PCT,
                "%.1f %% (%d of %d)" % (share["SLVT"], counts["SLVT"], cells), share["SLVT"] <= SLVT_SHARE_MAX_PCT)
    table.add("LVT share of cells (%s)" % layout, "base library", "%.1f %% (%d)" % (share["LVT"], counts["LVT"]), "INFO")
    table.add("RVT share of cells (%s)" % layout, "hold buffers", "%.1f %% (%d)" % (share["RVT"], counts["RVT"]), "INFO")

    area = core_area(rows, scale)
    table.add("utilization (%s)" % layout, "--", "%.2f %% of %.1f um2" % (100.0 * used / area, area), "INFO")


def outline_lines(path):
    return [line.split(None, 1)[1].strip() for line in open(path) if line.split()[:1] in (["core"], ["die"])]


def check_floorplan(table, path, target, reference=None):
    figures = {}
    netlist = "no netlist line"
    for line in open(path):
        if line.startswith("netlist "):
            netlist = line.split(None, 1)[1].strip()
        found = re.match(r"^(cell area|macro area|tap and endcap area)\s+([0-9.]+)\s+um2\s*$", line)
        if found:
            figures[found.group(1)] = float(found.group(2))
        found = re.match(r"^core\s+[0-9.]+\s+x\s+[0-9.]+\s+um,\s+([0-9.]+)\s+um2\s*$", line)
        if found:
            figures["core"] = float(found.group(1))
        found = re.match(r"^utilization\s+([0-9.]+)\s+%\s*$", line)
        if found:
            figures["utilization"] = float(found.group(1))
    missing = [name for name in ("cell area", "macro area", "tap and endcap area", "core", "utilization")
               if name not in figures]
    if missing:
        table.error("utilization at the floorplan", "%s: no %s" % (path, ", ".join(missing)))
        return
    computed = 100.0 * (figures["cell area"] + figures["macro area"] + figures["tap and endcap area"]) / figures["core"]
    if abs(computed - figures["utilization"]) > 0.01:
        table.error("utilization at the floorplan", "areas give %.2f %%, the file states %.2f %%"
                    % (computed, figures["utilization"]))
        return
    # A level in the frozen design's outline starts at whatever its own
    # netlist fills, and keeps that outline instead.
    if reference:
        table.add("utilization at the floorplan", "in the frozen outline", "%.2f %% of %s" % (computed, netlist), "INFO")
        ours = outline_lines(path)
        theirs = outline_lines(reference)
        table.judge("core and die of the frozen design", " / ".join(theirs) or "no core or die line",
                    " / ".join(ours) or "no core or die line", len(ours) == 2 and ours == theirs)
        return
    table.judge("utilization at the floorplan", "%.1f +- %.1f %%" % (target, UTILIZATION_TOLERANCE_PCT),
                "%.2f %% of %s" % (computed, netlist), abs(computed - target) <= UTILIZATION_TOLERANCE_PCT)


def check_clocks(table, path):
    arrival = {}
    port = {}
    slew = {}
    lines = open(path).read().splitlines()
    forms = {
        "arrival": re.compile(r"^arrival\s+(\w+)\s+(\w+)\s+sinks\s+(\d+)\s+mean\s+(-?[0-9.]+)\s+min\s+(-?[0-9.]+)"
                              r"\s+max\s+(-?[0-9.]+)$"),
        "port": re.compile(r"^port\s+(\w+)\s+(\w+)\s+registers\s+(\d+)\s+offset\s+([0-9.]+)\s+at\s+(\S+)$"),
        "slew": re.compile(r"^slew\s+(\w+)\s+(\w+)\s+sinks\s+(\d+)\s+max\s+([0-9.]+)\s+at\s+(\S+)$"),
    }
    for line in lines:
        if line.startswith(("database ", "parasitics ")) or not line.strip():
            continue
        kind = line.split()[0]
        found = forms[kind].match(line.strip()) if kind in forms else None
        if not found:
            table.error("clock report", "%s: cannot read '%s'" % (path, line))
            return
        key = (found.group(1), found.group(2))
        if kind == "arrival":
            arrival[key] = [float(value) for value in found.groups()[3:]]
        elif kind == "port":
            port[key] = (int(found.group(3)), float(found.group(4)), found.group(5))
        else:
            slew[found.group(2)] = (float(found.group(4)), int(found.group(3)), found.group(5))

    for clock in CLOCKS:
        for corner in CORNERS:
            if (corner, clock) not in arrival or (corner, clock) not in port:
                table.error("%s at %s" % (clock, corner), "%s: no arrival or port line" % path)
                continue
            mean, low, high = arrival[(corner, clock)]
            table.add("%s insertion delay at %s" % (clock, corner), "--",
                      "mean %.1f ps, %.1f to %.1f" % (mean, low, high), "INFO")
            table.add("%s skew at %s" % (clock, corner), "--", "%.1f ps" % (high - low), "INFO")
            registers, offset, pin = port[(corner, clock)]
            if registers == 0:
                table.error("%s port registers at %s" % (clock, corner), "no port register found")
                continue
            table.judge("%s port registers at %s" % (clock, corner), "<= %.0f ps from mean" % PORT_ARRIVAL_MAX_PS,
                        "%.1f ps (%d registers, %s)" % (offset, registers, pin), offset <= PORT_ARRIVAL_MAX_PS)
        # The flow's own figure takes RC estimated from placement, on the
        # routed database.  Sign-off judges the limit on extracted RC and
        # reads lower on the same pins.
        label = "%s slew at tt (own, RC estimated from placement)" % clock
        if clock not in slew:
            table.error(label, "%s: no slew line" % path)
            continue
        worst, sinks, pin = slew[clock]
        table.add(label, "%.0f ps, judged by sign-off on extracted RC" % CLOCK_SLEW_TT_PS,
                  "%.1f ps at %s, worst of %d register clock pins" % (worst, pin, sinks), "INFO")


def check_bench(table, logs, limits):
    goals = tomllib.load(open(limits, "rb")).get("goal", [])
    figures = {}
    for path in logs:
        run = os.path.splitext(os.path.basename(path))[0]
        for line in open(path):
            found = re.match(r"^FIGURE\s+(\w+)\s+(-?\d+(?:\.\d+)?)\s*$", line.strip())
            if found:
                figures.setdefault(found.group(1), {})[run] = float(found.group(2))
    if not goals:
        table.error("bench figures", "%s: no [[goal]]" % limits)
    for goal in goals:
        name = goal["figure"]
        if not name.startswith("bench_"):
            # outline goals come from the layout, which sign-off measures
            table.add(name, "judged by sign-off", "layout figure, not a bench figure", "INFO")
            continue
        found = re.match(r"^bench_(max_|min_)?(\w+)$", name)
        if not found or found.group(2) not in figures:
            table.error(name, "no FIGURE %s in the bench logs" % (found.group(2) if found else name))
            continue
        runs = figures[found.group(2)]
        if found.group(1) == "max_":
            value = max(runs.values())
        elif found.group(1) == "min_":
            value = min(runs.values())
        else:
            value = runs.get("workload", next(iter(runs.values())))
        bounds = " and ".join("%s %g" % ({"max": "<=", "min": ">="}[key], goal[key]) for key in ("min", "max") if key in goal)
        table.add(name, bounds + ", judged by sign-off", "%g" % value, "INFO")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", required=True)
    parser.add_argument("--layout", required=True, help="name of the layout stage, for the table")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--outline-reference", help="floorplan record whose core and die the layout keeps")
    parser.add_argument("--utilization", type=float, default=FLOORPLAN_UTILIZATION_PCT,
                        help="starting utilization of the outline, in percent")
    parser.add_argument("--clock-report")
    parser.add_argument("--bench-logs", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    options = parser.parse_args()

    table = Table()
    steps = [
        ("cells", lambda: check_cells(table, options, options.layout)),
        ("floorplan", lambda: check_floorplan(table, options.outline, options.utilization, options.outline_reference)),
        ("clocks", lambda: check_clocks(table, options.clock_report) if options.clock_report
         else table.add("clock trees", "--", "not built in the %s layout" % options.layout, "INFO")),
        ("bench", lambda: check_bench(table, options.bench_logs, options.limits)),
    ]
    for name, step in steps:
        try:
            step()
        except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
            table.error(name, "%s: %s" % (type(error).__name__, error))
    return 1 if table.print() else 0


if __name__ == "__main__":
    sys.exit(main())
