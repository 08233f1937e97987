#!/usr/bin/env python3
# ======================================================================
# hold_census.py  Hold buffers by what they serve, cell area and power
# ======================================================================
#
# Reads a layout's netlist with the cells' LEF views and, where given,
# the sign-off power run's table of instance power, and writes:
#   - the hold buffers (RVT buffers, which only hold repair may place)
#     by the pins that they serve: a scan flop's SI pin, a flop's D pin,
#     a clock gate's enable, a macro pin, an output port or other logic,
#     each directly or through other hold buffers only;
#   - for the SI links that carry hold buffers, whether the two flops
#     hang on one clock leaf net or on two;
#   - the standard-cell area, the hold buffers' share of it, and the
#     cell classes that sign-off's cell_area_um2 adds to it;
#   - the workload power split into clock tree, registers, hold buffers,
#     other standard cells and macros.
# Every line of the netlist and the power table must be read, and every
# instance of each must be in the other, or the census fails.

import argparse
import gzip
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read_netlist  # noqa: E402

HOLD_BUFFER = re.compile(r"^BUF\w*_ASAP7_75t_R$")
REPEATER = re.compile(r"^(BUF|INV)\w*_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
CLASSES = ("scan SI", "flop D", "clock gate", "macro pin", "output port", "logic")
# Sign-off's cell_area_um2 leaves out fill, decap and taps and reports the
# macros on their own, so it includes the tie cells that class CORE misses.
SIGNOFF_LEAVES_OUT = ("CORE SPACER", "CORE WELLTAP")


class CensusError(Exception):
    pass


# ---------------------------------------------------------------- LEF
def read_lef(paths):
    """Each macro's class, size in um2 and pin directions."""
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            macro = None
            pin = None
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"class": "", "area": None, "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        raise CensusError("no macro in the LEF files")
    return masters


# ---------------------------------------------------------------- power table
def read_power(path):
    """Total power in W of each instance of the sign-off power table."""
    power = {}
    with open(path) as table:
        head = table.readline().rstrip("\n").split("\t")
        if head[:2] != ["instance", "cell"] or "total_w" not in head:
            raise CensusError("%s: not a table of instance power (head %s)" % (path, head))
        total = head.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(head):
                raise CensusError("%s line %d: %d fields, %d expected" % (path, number, len(fields), len(head)))
            try:
                power[fields[0]] = (fields[1], float(fields[total]))
            except ValueError:
                raise CensusError("%s line %d: no number in '%s'" % (path, number, fields[total]))
    if not power:
        raise CensusError("%s: no instance" % path)
    return power


# ---------------------------------------------------------------- netlist
class Netlist:
    def __init__(self, ports, instances, assigns, masters):
        self.ports = ports
        self.instances = instances
        self.masters = masters
        unknown = sorted({master for master, _ in instances.values() if master not in masters})
        if unknown:
            raise CensusError("no LEF view of %s" % ", ".join(unknown[:5]))
        self.alias = {}
        for left, right in assigns.items():
            self.alias[left] = right
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            directions = masters[master]["pins"]
            for pin, net in pins.items():
                if pin not in directions:
                    raise CensusError("%s (%s) has no pin %s" % (name, master, pin))
                net = self.net(net)
                if directions[pin] == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif directions[pin] == "INPUT":
                    self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[self.net(port)] = ("PORT", port)
            elif direction == "output":
                self.loads[self.net(port)].append(("PORT", port))

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 64:
            name = self.alias[name]
            seen += 1
        return name

    def master(self, name):
        return self.instances[name][0]

    def output_net(self, name):
        master, pins = self.instances[name]
        for pin, net in pins.items():
            if self.masters[master]["pins"].get(pin) == "OUTPUT":
                return self.net(net)
        return None

    def input_net(self, name, pin="A"):
        net = self.instances[name][1].get(pin)
        return self.net(net) if net is not None else None

    def is_hold(self, name):
        return name != "PORT" and bool(HOLD_BUFFER.match(self.master(name)))

    def pin_class(self, name, pin):
        if name == "PORT":
            return "output port"
        master = self.master(name)
        if self.masters[master]["class"].startswith("BLOCK"):
            return "macro pin"
        if REGISTER.match(master):
            if pin == "SI":
                return "scan SI"
            if pin == "D":
                return "flop D"
        if CLOCK_GATE.match(master):
            return "clock gate"
        return "logic"

    def served(self, buffer):
        """The end pins that a hold buffer reaches through hold buffers alone."""
        ends = []
        direct = []
        pending = [(buffer, True)]
        seen = set()
        while pending:
            name, first = pending.pop()
            if name in seen:
                raise CensusError("hold buffers in a loop at %s" % name)
            seen.add(name)
            for load, pin in self.loads.get(self.output_net(name), []):
                if self.is_hold(load):
                    pending.append((load, False))
                else:
                    ends.append((load, pin))
                    if first:
                        direct.append((load, pin))
        return ends, direct


# ---------------------------------------------------------------- clock tree
def clock_tree_cells(netlist, clock_ports):
    """Buffers, inverters and clock gates between the clock ports and the registers."""
    cells = set()
    pending = [netlist.net(port) for port in clock_ports]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "PORT":
                continue
            master = netlist.master(name)
            if REPEATER.match(master) or (CLOCK_GATE.match(master) and pin == "CLK"):
                cells.add(name)
                pending.append(netlist.output_net(name))
    return cells


# ---------------------------------------------------------------- census
def census(netlist, clock_ports, power, report_json):
    result = {"cells": {}, "hold": {}, "links": {}, "area_um2": {}, "power_mw": {}}
    names = [name for name in netlist.instances]
    standard = [name for name in names if netlist.masters[netlist.master(name)]["class"] == "CORE"]
    hold = [name for name in standard if netlist.is_hold(name)]
    fillers = [name for name in names if netlist.masters[netlist.master(name)]["class"] == "CORE SPACER"]
    taps = [name for name in names if netlist.masters[netlist.master(name)]["class"] == "CORE WELLTAP"]
    macros = [name for name in names if netlist.masters[netlist.master(name)]["class"].startswith("BLOCK")]
    result["cells"] = {"instances": len(names), "standard cells": len(standard), "hold buffers": len(hold),
                       "fillers": len(fillers), "taps": len(taps), "macros": len(macros),
                       "registers": sum(1 for name in standard if REGISTER.match(netlist.master(name)))}
    result["hold_masters"] = dict(Counter(netlist.master(name) for name in hold))
    result["hold_prefixes"] = dict(Counter(re.sub(r"\d+$", "", name) for name in hold))

    # ------------------------------------------------------------ what each hold buffer serves
    kinds = Counter()
    links = defaultdict(int)
    link_buffers = Counter()
    for name in hold:
        ends, direct = netlist.served(name)
        classes = sorted({netlist.pin_class(load, pin) for load, pin in ends})
        if not classes:
            kind = "nothing (no load)"
        elif len(classes) > 1:
            kind = "mixed: " + ", ".join(classes)
        else:
            kind = classes[0] + (", directly" if direct else ", through hold buffers")
        kinds[kind] += 1
        if classes == ["scan SI"] and direct:
            for load, _ in direct:
                link_buffers[load] += 1
    for kind in ("%s, %s" % (cls, way) for cls in CLASSES for way in ("directly", "through hold buffers")):
        kinds.setdefault(kind, 0)
    result["hold"] = dict(sorted(kinds.items()))
    result["hold_scan"] = sum(count for kind, count in kinds.items() if kind.startswith("scan SI"))

    # ------------------------------------------------------------ SI links with hold buffers
    # An SI pin whose last driver is a hold buffer: the flop that launches
    # into it is found behind all repeaters, and both flops' clock nets
    # are compared.
    same = other = port = 0
    buffers_same = buffers_other = buffers_port = 0
    for flop in sorted(link_buffers):
        chain = 0
        net = netlist.input_net(flop, "SI")
        while True:
            driver, _ = netlist.driver.get(net, (None, None))
            if driver in (None, "PORT") or not REPEATER.match(netlist.master(driver)):
                break
            if netlist.is_hold(driver):
                chain += 1
            net = netlist.input_net(driver)
        if driver in (None, "PORT"):
            port += 1
            buffers_port += chain
        elif netlist.input_net(driver, "CLK") == netlist.input_net(flop, "CLK"):
            same += 1
            buffers_same += chain
        else:
            other += 1
            buffers_other += chain
    result["links"] = {"SI links with hold buffers, flops on one leaf": same,
                       "hold buffers on them": buffers_same,
                       "SI links with hold buffers, flops on two leaves": other,
                       "hold buffers on them ": buffers_other,
                       "SI links with hold buffers from a scan_in port": port,
                       "hold buffers on them  ": buffers_port}

    # ------------------------------------------------------------ area
    area = lambda group: sum(netlist.masters[netlist.master(name)]["area"] for name in group)  # noqa: E731
    result["area_um2"] = {"standard cells": area(standard), "hold buffers": area(hold),
                          "taps": area(taps), "macros": area(macros)}

    # ------------------------------------------------------------ area against sign-off's
    by_class = defaultdict(list)
    for name in names:
        by_class[netlist.masters[netlist.master(name)]["class"]].append(name)
    classes = {}
    for cls, group in sorted(by_class.items()):
        if cls == "CORE":
            counted = "both"
        elif cls.startswith("CORE") and cls not in SIGNOFF_LEAVES_OUT:
            counted = "sign-off"
        else:
            counted = "neither"
        classes[cls] = {"cells": len(group), "area": area(group), "counted by": counted}
    signoff_set = [cls for cls, entry in classes.items() if entry["counted by"] != "neither"]
    result["signoff_area_um2"] = {
        "classes": classes,
        "census": area(standard),
        "added by sign-off": sum(classes[cls]["area"] for cls in signoff_set if cls != "CORE"),
        "sign-off's set": sum(classes[cls]["area"] for cls in signoff_set),
        "sign-off's set, cells": sum(classes[cls]["cells"] for cls in signoff_set)}

    # ------------------------------------------------------------ power
    if power is not None:
        listed = set(power)
        missing = [name for name in names if name not in listed]
        # The netlist leaves out the filler cells, which draw no power.
        extra = [name for name in listed if name not in netlist.instances
                 and not (netlist.masters.get(power[name][0], {}).get("class") == "CORE SPACER"
                          and power[name][1] == 0.0)]
        if missing or extra:
            raise CensusError("the power table and the netlist differ: %d instances not in the table "
                              "(such as %s), %d not in the netlist (such as %s)"
                              % (len(missing), missing[:1], len(extra), extra[:1]))
        for name, (cell, _) in power.items():
            if name in netlist.instances and cell != netlist.master(name):
                raise CensusError("%s is %s in the power table and %s in the netlist"
                                  % (name, cell, netlist.master(name)))
        tree = clock_tree_cells(netlist, clock_ports)
        hold_set = set(hold)
        split = Counter()
        for name, (_, watts) in power.items():
            if name not in netlist.instances:
                continue
            master = netlist.master(name)
            if name in macros:
                group = "macros"
            elif name in tree:
                group = "clock tree"
            elif REGISTER.match(master):
                group = "registers"
            elif name in hold_set:
                group = "hold buffers"
            else:
                group = "other standard cells"
            split[group] += watts * 1e3
        cells_mw = sum(value for group, value in split.items() if group != "macros")
        result["power_mw"] = dict(split)
        result["clock_tree_cells"] = len(tree)
        # Sign-off adds the macros' stated power to the table's, so the
        # standard cells are compared with its figures, and the macros and
        # the total come from its report.
        if report_json is None:
            raise CensusError("a power table needs the sign-off report.json of its run")
        figures = json.load(open(report_json))["figures"]
        wanted = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
        absent = [name for name in wanted if name not in figures]
        if absent:
            raise CensusError("%s has no figure %s" % (report_json, ", ".join(absent)))
        signoff_cells = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
        if abs(signoff_cells - cells_mw) > 1e-3 * signoff_cells:
            raise CensusError("the table's standard cells sum to %.3f mW, the sign-off report gives %.3f mW"
                              % (cells_mw, signoff_cells))
        result["power_mw"]["standard cells"] = cells_mw
        result["power_mw"]["macros"] = figures["macro_power_mw"]
        result["power_mw"]["total"] = figures["power_mw"]
        result["signoff_power_mw"] = {name: figures[name] for name in wanted}
        for name in ("cell_area_um2", "placed_cells"):
            if name in figures:
                result["signoff_area_um2"]["sign-off's " + name] = figures[name]
    return result


def write_text(result, path, title):
    lines = ["Hold buffer census of %s" % title,
             "Written by flow/hold_census.py from %s%s" % (
                 result["netlist"], (" and " + result["power_table"]) if result.get("power_table") else ""), ""]
    lines.append("cells")
    for key, value in result["cells"].items():
        lines.append("  %-50s %9d" % (key, value))
    lines.append("hold buffers by master")
    for key, value in sorted(result["hold_masters"].items()):
        lines.append("  %-50s %9d" % (key, value))
    lines.append("hold buffers by what they serve")
    for key, value in result["hold"].items():
        lines.append("  %-50s %9d" % (key, value))
    lines.append("  %-50s %9d" % ("serving scan SI pins in all", result["hold_scan"]))
    lines.append("scan links")
    for key, value in result["links"].items():
        lines.append("  %-50s %9d" % (key.strip(), value))
    lines.append("area (um2)")
    for key, value in result["area_um2"].items():
        lines.append("  %-50s %11.1f" % (key, value))
    lines.append("standard-cell area against sign-off's cell_area_um2 (cells, um2)")
    reconcile = result["signoff_area_um2"]
    ways = (("both", "counted by both: "), ("sign-off", "added by sign-off: "), ("neither", "left out by both: "))
    for way, label in ways:
        for cls, entry in reconcile["classes"].items():
            if entry["counted by"] == way:
                lines.append("  %-40s %9d %11.1f" % (label + cls, entry["cells"], entry["area"]))
    lines.append("  %-40s %9d %11.1f" % ("sign-off's set", reconcile["sign-off's set, cells"],
                                          reconcile["sign-off's set"]))
    if "sign-off's cell_area_um2" in reconcile:
        lines.append("  %-40s %9s %11.1f" % ("sign-off's placed_cells, cell_area_um2",
                                              reconcile.get("sign-off's placed_cells", "-"),
                                              reconcile["sign-off's cell_area_um2"]))
    if result["power_mw"]:
        lines.append("workload power (mW), sign-off power table")
        for key in ("clock tree", "registers", "hold buffers", "other standard cells", "standard cells",
                    "macros", "total"):
            lines.append("  %-50s %11.3f" % (key, result["power_mw"].get(key, 0.0)))
        lines.append("sign-off's own power figures (mW)")
        for key, value in result["signoff_power_mw"].items():
            lines.append("  %-50s %11.3f" % (key, value))
    text = "\n".join(lines) + "\n"
    with open(path, "w") as out:
        out.write(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by what they serve, cell area and power.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", default=["clk", "ctrl_clk"])
    parser.add_argument("--power", help="instances.tsv of the sign-off power run")
    parser.add_argument("--signoff-report", help="report.json of the same sign-off run")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True, help="text report; a .json beside it holds the figures")
    options = parser.parse_args()

    masters = read_lef(options.lef)
    ports, instances, assigns = read_netlist(options.netlist)
    if not instances:
        raise CensusError("%s: no instance" % options.netlist)
    netlist = Netlist(ports, instances, assigns, masters)
    for port in options.clock:
        if port not in ports:
            raise CensusError("no clock port %s" % port)
    power = read_power(options.power) if options.power else None
    result = census(netlist, options.clock, power, options.signoff_report)
    result["netlist"] = options.netlist
    result["power_table"] = options.power
    write_text(result, options.out, options.title or options.netlist)
    with open(os.path.splitext(options.out)[0] + ".json", "w") as out:
        json.dump(result, out, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, CensusError) as error:
        print("FAIL  %s: %s" % (type(error).__name__, error))
        sys.exit(1)
