#!/usr/bin/env python3
# ======================================================================
# eco_cones.py  Changed register cones as an edit of the layout
# ======================================================================

import argparse
import math
import random
import re
import sys
from collections import defaultdict

from cell_models import read_liberty

# Four blocks of patterns: ones at even odds, at 7/8, at 1/8, and at
# either per boundary net.  The skewed blocks reach the carry out of
# wide sums, which even odds hit too seldom to show saturation.
BLOCK = 1024
WIDTH = 4 * BLOCK
MASK = (1 << WIDTH) - 1
CLOCK_PINS = {"CLK", "clk"}


# ---------------------------------------------------------------- netlist
class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """A flat netlist of one module: ports, cells and their pin nets."""
    netlist = Netlist(path)
    stream = list(tokens(open(path).read()))
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise ValueError("%s: '%s' where '%s' was expected (token %d)" % (path, token, expected, position))
        position += 1
        return token

    def statement():
        nonlocal position
        start = position
        while stream[position] != ";":
            position += 1
        position += 1
        return stream[start:position - 1]

    def bit():
        name = take()
        if "'" in name:
            width, digits = re.fullmatch(r"(\d+)'[bB]([01_]+)", name).groups() if re.fullmatch(
                r"\d+'[bB][01_]+", name) else (None, None)
            if width is None:
                raise ValueError("%s: constant %s is not binary" % (path, name))
            digits = digits.replace("_", "").rjust(int(width), "0")[-int(width):]
            return ["1'b%s" % digit for digit in digits]
        if stream[position] == "[":
            take("[")
            name += "[%s]" % take()
            if stream[position] == ":":
                raise ValueError("%s: part select of %s" % (path, name))
            take("]")
        return [name]

    def connection(pin):
        """Pin bits and their nets, the first bit of a concatenation the highest."""
        if stream[position] == ")":
            return {pin: None}
        if stream[position] != "{":
            nets = bit()
            if len(nets) == 1:
                return {pin: nets[0]}
        else:
            take("{")
            nets = []
            while True:
                nets.extend(bit())
                if take() == "}":
                    break
        return {"%s[%d]" % (pin, len(nets) - 1 - index): net for index, net in enumerate(nets)}

    while stream[position] != "module":
        position += 1
    take("module")
    take()
    statement()
    while True:
        keyword = stream[position]
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout"):
            words = statement()[1:]
            if words and words[0] == "wire":
                words = words[1:]
            high = low = None
            if words and words[0] == "[":
                high, low = int(words[1]), int(words[3])
                words = words[5:]
            for name in [word for word in words if word != ","]:
                bits = [name] if high is None else \
                    ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                if keyword == "inout":
                    raise ValueError("%s: inout port %s" % (path, name))
                (netlist.inputs if keyword == "input" else netlist.outputs).extend(bits)
            continue
        if keyword in ("wire", "supply0", "supply1", "tri"):
            statement()
            continue
        if keyword == "assign":
            raise ValueError("%s: assign statement, which this flat reader does not take" % path)
        master = take()
        name = take()
        take("(")
        pins = {}
        while stream[position] != ")":
            take(".")
            pin = take()
            take("(")
            pins.update(connection(pin))
            take(")")
            if stream[position] == ",":
                take(",")
        take(")")
        take(";")
        netlist.cells[name] = (master, pins)
    return netlist


# ---------------------------------------------------------------- cell views
def read_lef_directions(paths):
    """Pin directions and class of each LEF macro."""
    masters = {}
    for path in paths:
        master = pin = None
        supplies = set()
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"class": None, "pins": {}}
            elif master and words[0] == "CLASS" and pin is None:
                masters[master]["class"] = words[1]
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                masters[master]["pins"][pin] = words[1].upper()
            elif master and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                supplies.add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    if pin in supplies:
                        masters[master]["pins"].pop(pin, None)
                    pin = None
                elif words[1] == master:
                    master = None
    return masters


def python_function(text):
    words = []
    for token in re.findall(r"\w+|[!*+^()&|]|\S", text):
        if token == "!":
            words.append("~")
        elif token in ("*", "&"):
            words.append("&")
        elif token in ("+", "|"):
            words.append("|")
        elif token in ("^", "(", ")"):
            words.append(token)
        elif token == "0":
            words.append("0")
        elif token == "1":
            words.append("MASK")
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            words.append("p[%r]" % token)
        else:
            raise ValueError("cannot evaluate '%s' in function \"%s\"" % (token, text))
    return eval("lambda p: (%s) & MASK" % " ".join(words), {"MASK": MASK})


class Library:
    def __init__(self, liberty_paths, lef_paths):
        self.liberty = read_liberty(liberty_paths)
        self.lef = read_lef_directions(lef_paths)
        self.functions = {}

    def view(self, master):
        if master not in self.lef:
            raise ValueError("no LEF view of %s" % master)
        return self.lef[master]

    def outputs(self, master):
        return [pin for pin, way in self.view(master)["pins"].items() if way == "OUTPUT"]

    def is_boundary(self, master):
        """Registers, latches, clock gates and macros end a cone."""
        if self.view(master)["class"] == "BLOCK":
            return True
        cell = self.liberty.get(master)
        if cell is None:
            if not self.outputs(master):
                return False
            raise ValueError("no Liberty view of %s" % master)
        return bool(cell.flops) or cell.unsupported is not None

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.liberty.get(master)
            if cell is None or pin not in cell.function:
                raise ValueError("%s/%s has no Liberty function" % (master, pin))
            self.functions[key] = python_function(cell.function[pin])
        return self.functions[key]


def connect(netlist, library):
    """Drivers and loads of every net, checked for single drivers."""
    for port in netlist.inputs:
        netlist.driver[port] = ("port", port)
    for port in netlist.outputs:
        netlist.loads[port].append(("port", port))
    for name, (master, pins) in netlist.cells.items():
        directions = library.view(master)["pins"]
        for pin, net in pins.items():
            if pin not in directions:
                raise ValueError("%s: %s has no pin %s on %s" % (netlist.path, name, pin, master))
            if net is None or net.startswith("1'b"):
                continue
            if directions[pin] == "OUTPUT":
                if net in netlist.driver:
                    raise ValueError("%s: net %s has two drivers" % (netlist.path, net))
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))


# ---------------------------------------------------------------- evaluation
class Evaluator:
    """Bit-parallel values of nets over random values at the cone boundary."""

    def __init__(self, netlist, library, seed):
        self.netlist = netlist
        self.library = library
        self.seed = seed
        self.values = {"1'b0": 0, "1'b1": MASK}

    def boundary(self, key):
        source = random.Random("%s %s %s" % (self.seed, key[0], key[1]))

        def words(count):
            return [source.getrandbits(BLOCK) for _ in range(count)]

        even = words(1)[0]
        dense = words(3)
        sparse = words(3)
        either = (dense[0] | dense[1] | dense[2]) if source.random() < 0.5 else (sparse[0] & sparse[1] & sparse[2])
        blocks = [even, dense[0] | dense[1] | dense[2], sparse[0] & sparse[1] & sparse[2], either]
        return sum(block << (index * BLOCK) for index, block in enumerate(blocks))

    def value(self, wanted):
        stack = [wanted]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.netlist.driver:
                raise ValueError("%s: net %s has no driver" % (self.netlist.path, current))
            name, pin = self.netlist.driver[current]
            if name == "port":
                self.values[current] = self.boundary(("port", pin))
                stack.pop()
                continue
            master, pins = self.netlist.cells[name]
            if self.library.is_boundary(master):
                self.values[current] = self.boundary((name, pin))
                stack.pop()
                continue
            inputs = {other: net for other, net in pins.items()
                      if self.library.view(master)["pins"][other] != "OUTPUT"}
            missing = [net for net in inputs.values() if net is not None and net not in self.values]
            if missing:
                if len(stack) > 1_000_000:
                    raise ValueError("%s: combinational loop near %s" % (self.netlist.path, name))
                stack.extend(missing)
                continue
            arguments = {}
            for other, net in inputs.items():
                if net is None:
                    raise ValueError("%s: input %s of %s is open" % (self.netlist.path, other, name))
                arguments[other] = self.values[net]
            self.values[current] = self.library.function(master, pin)(arguments)
            stack.pop()
        return self.values[wanted]


def compared_pins(netlist, library, prefix):
    """Data inputs of the unit's registers, clock gates and macros."""
    pins = []
    for name in sorted(netlist.cells):
        master, connections = netlist.cells[name]
        if not name.startswith(prefix) or not library.is_boundary(master):
            continue
        for pin, way in library.view(master)["pins"].items():
            if way != "OUTPUT" and pin not in CLOCK_PINS and pin not in ("SI", "SE") and pin in connections:
                pins.append((name, pin))
    return pins


def pin_signature(evaluator, netlist, name, pin):
    net = netlist.cells[name][1][pin]
    if net is None:
        return None
    return evaluator.value(net)


# ---------------------------------------------------------------- cones
def cone(netlist, library, nets):
    """Combinational cells behind the nets, and the boundary nets they read."""
    cells, boundary, seen = set(), set(), set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            raise ValueError("%s: constant %s in a cone, which has no cell to map it to" % (netlist.path, net))
        if net not in netlist.driver:
            raise ValueError("%s: net %s has no driver" % (netlist.path, net))
        name, pin = netlist.driver[net]
        if name == "port" or library.is_boundary(netlist.cells[name][0]):
            boundary.add(net)
            continue
        cells.add(name)
        master, pins = netlist.cells[name]
        for other, input_net in pins.items():
            if library.view(master)["pins"][other] != "OUTPUT":
                if input_net is None:
                    raise ValueError("%s: input %s of %s is open" % (netlist.path, other, name))
                stack.append(input_net)
    return cells, boundary


def sweep(netlist, library, candidates, dropped_loads):
    """Cells of the old cones left without loads, removed until none is."""
    loads = {net: len(items) for net, items in netlist.loads.items()}
    for net in dropped_loads:
        loads[net] -= 1
    removed, order = set(), []
    changed = True
    while changed:
        changed = False
        for name in sorted(candidates - removed):
            master, pins = netlist.cells[name]
            outputs = [pins.get(pin) for pin in library.outputs(master)]
            if any(net is not None and loads.get(net, 0) > 0 for net in outputs):
                continue
            removed.add(name)
            order.append(name)
            changed = True
            for pin, net in pins.items():
                if net is not None and library.view(master)["pins"][pin] != "OUTPUT" and not net.startswith("1'b"):
                    loads[net] -= 1
    return order


# ---------------------------------------------------------------- edit script
def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise ValueError("name %r cannot be written as a Tcl word" % text)
    return "{%s}" % text


def write_edit(path, frozen, patched, library, registers, new_cells, new_boundary, swept, prefix, summary):
    frozen_net = {}
    for net in sorted(new_boundary):
        name, pin = patched.driver[net]
        if name == "port":
            if pin not in frozen.inputs:
                raise ValueError("port %s of the patched netlist is not in the frozen one" % pin)
            frozen_net[net] = ("port", pin)
            continue
        if name not in frozen.cells:
            raise ValueError("cone boundary %s/%s has no cell in the frozen netlist" % (name, pin))
        frozen_master, frozen_pins = frozen.cells[name]
        if pin not in library.view(frozen_master)["pins"]:
            raise ValueError("cone boundary %s/%s: the frozen %s has no pin %s" % (name, pin, frozen_master, pin))
        if not library.is_boundary(frozen_master):
            raise ValueError("cone boundary %s is %s in the frozen netlist, no register or macro" % (name, frozen_master))
        frozen_net[net] = ("pin", name, pin)

    internal = sorted({net for name in new_cells for pin, net in patched.cells[name][1].items()
                       if net is not None and net not in new_boundary and not net.startswith("1'b")})
    net_name = {net: "%snet_%d" % (prefix, index) for index, net in enumerate(internal, 1)}
    cell_name = {name: "%scell_%d" % (prefix, index) for index, name in enumerate(sorted(new_cells), 1)}

    def reference(net):
        if net in net_name:
            return "new %s" % tcl_word(net_name[net])
        kind = frozen_net[net]
        if kind[0] == "port":
            return "port %s" % tcl_word(kind[1])
        return "pin %s %s" % (tcl_word(kind[1]), kind[2])

    lines = []
    out = lines.append
    out("# ======================================================================")
    out("# Edit of the changed register cones, written by eco_cones.py")
    out("# ======================================================================")
    out("")
    for key, value in summary:
        out("# %-26s %s" % (key, value))
    out("")
    out("set eco_block [ord::get_db_block]")
    out("set eco_added {}")
    out("set eco_removed {}")
    out("set eco_nets {}")
    out("")
    out("proc eco_net {kind args} {")
    out("    global eco_block eco_nets")
    out("    switch $kind {")
    out("        new {")
    out("            set net [$eco_block findNet [lindex $args 0]]")
    out("            if {$net eq \"NULL\"} {")
    out("                set net [odb::dbNet_create $eco_block [lindex $args 0]]")
    out("                $net setSigType SIGNAL")
    out("            }")
    out("        }")
    out("        port {")
    out("            set term [$eco_block findBTerm [lindex $args 0]]")
    out("            if {$term eq \"NULL\" || [$term getNet] eq \"NULL\"} {")
    out("                error \"eco: port [lindex $args 0] is not in the database\"")
    out("            }")
    out("            set net [$term getNet]")
    out("        }")
    out("        pin {")
    out("            lassign $args name pin")
    out("            set inst [$eco_block findInst $name]")
    out("            if {$inst eq \"NULL\" || [$inst findITerm $pin] eq \"NULL\"} {")
    out("                error \"eco: $name/$pin is not in the database\"")
    out("            }")
    out("            set term [$inst findITerm $pin]")
    out("            set net [$term getNet]")
    out("            if {$net eq \"NULL\"} {")
    out("                set net [odb::dbNet_create $eco_block \"${name}_$pin\"]")
    out("                $net setSigType SIGNAL")
    out("                $term connect $net")
    out("            }")
    out("        }")
    out("    }")
    out("    dict set eco_nets [$net getName] 1")
    out("    return $net")
    out("}")
    out("")
    out("# ---------------------------------------------------------------- new cells")
    out("#  name  master  {pin net ...}")
    out("set eco_cells {")
    for name in sorted(new_cells, key=lambda item: cell_name[item]):
        master, pins = patched.cells[name]
        connections = []
        for pin in sorted(pins):
            net = pins[pin]
            if net is None:
                continue
            if net.startswith("1'b"):
                raise ValueError("constant on %s/%s in the patched cone" % (name, pin))
            connections.append("%s {%s}" % (pin, reference(net)))
        out("    %s %s {%s}" % (cell_name[name], master, " ".join(connections)))
    out("}")
    out("foreach {name master connections} $eco_cells {")
    out("    set cell_master [[ord::get_db] findMaster $master]")
    out("    if {$cell_master eq \"NULL\"} {")
    out("        error \"eco: no master $master\"")
    out("    }")
    out("    if {[$eco_block findInst $name] ne \"NULL\"} {")
    out("        error \"eco: $name is already in the database\"")
    out("    }")
    out("    set inst [odb::dbInst_create $eco_block $cell_master $name]")
    out("    lappend eco_added $name")
    out("    foreach {pin net} $connections {")
    out("        [$inst findITerm $pin] connect [eco_net {*}$net]")
    out("    }")
    out("}")
    out("")
    out("# ---------------------------------------------------------------- register data pins")
    out("# Only D moves, so the scan mux of each register stays as it is.")
    out("#  register  {net}")
    out("set eco_registers {")
    for name in registers:
        net = patched.cells[name][1]["D"]
        out("    %s {%s}" % (tcl_word(name), reference(net)))
    out("}")
    out("foreach {name net} $eco_registers {")
    out("    set inst [$eco_block findInst $name]")
    out("    if {$inst eq \"NULL\"} {")
    out("        error \"eco: register $name is not in the database\"")
    out("    }")
    out("    set term [$inst findITerm D]")
    out("    set old [$term getNet]")
    out("    if {$old ne \"NULL\"} {")
    out("        dict set eco_nets [$old getName] 1")
    out("        $term disconnect")
    out("    }")
    out("    $term connect [eco_net {*}$net]")
    out("}")
    out("")
    out("# ---------------------------------------------------------------- sweep")
    out("# Each cell of the old cones is removed once none of its outputs has a")
    out("# load left, in the order that the sweep found them.")
    out("set eco_swept {")
    for name in swept:
        out("    %s" % tcl_word(name))
    out("}")
    out("foreach name $eco_swept {")
    out("    set inst [$eco_block findInst $name]")
    out("    if {$inst eq \"NULL\"} {")
    out("        error \"eco: swept cell $name is not in the database\"")
    out("    }")
    out("    set inputs {}")
    out("    foreach term [$inst getITerms] {")
    out("        set net [$term getNet]")
    out("        if {$net eq \"NULL\" || [$net getSigType] in {POWER GROUND}} {")
    out("            continue")
    out("        }")
    out("        if {[$term isOutputSignal]} {")
    out("            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {")
    out("                error \"eco: swept cell $name still drives [$net getName]\"")
    out("            }")
    out("            dict unset eco_nets [$net getName]")
    out("            $term disconnect")
    out("            odb::dbNet_destroy $net")
    out("        } else {")
    out("            lappend inputs $net")
    out("        }")
    out("    }")
    out("    odb::dbInst_destroy $inst")
    out("    lappend eco_removed $name")
    out("    foreach net $inputs {")
    out("        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {")
    out("            dict unset eco_nets [$net getName]")
    out("            odb::dbNet_destroy $net")
    out("        } else {")
    out("            dict set eco_nets [$net getName] 1")
    out("        }")
    out("    }")
    out("}")
    out("")
    out("puts [format \"eco: %d cells added, %d removed, %d nets with new pins\" \\")
    out("    [llength $eco_added] [llength $eco_removed] [dict size $eco_nets]]")
    with open(path, "w") as record:
        record.write("\n".join(lines) + "\n")
    return cell_name, net_name


# ---------------------------------------------------------------- check of the edit
def write_signoff_include(path, frozen_netlist, swept, sizes):
    """Sign-off include: the swept cells, named as in the DEF, as [frozen]
    exceptions, and the bounds on the change's size from its cones."""
    added = math.ceil(sizes["new cells"] * 9 / 8)
    rerouted = math.ceil((sizes["new nets"] + sizes["boundary nets"] + sizes["old cells"]
                          + sizes["registers"]) * 9 / 8)
    with open(path, "w") as include:
        include.write("# Generated by flow/eco_cones.py from the cones of %s; do not edit.\n" % frozen_netlist)
        include.write("\n# cells of the old cones that the change removes\n")
        include.write("[frozen]\nexcept = [\n")
        for name in swept:
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            include.write('    "%s",\n' % escaped.replace("\\", "\\\\"))
        include.write("]\n")
        include.write("\n# %d new cone cells and an eighth more for repair of the new logic\n" % sizes["new cells"])
        include.write('[[goal]]\nfigure = "cells_added"\nmax = %d\n' % added)
        include.write("\n# no more than the %d cells of the old cones\n" % sizes["old cells"])
        include.write('[[goal]]\nfigure = "cells_removed"\nmax = %d\n' % sizes["old cells"])
        include.write("\n# %d new nets, %d boundary nets, %d old cone nets and %d old D nets, and an\n"
                      "# eighth more for neighbours that the router moves\n"
                      % (sizes["new nets"], sizes["boundary nets"], sizes["old cells"], sizes["registers"]))
        include.write('[[goal]]\nfigure = "nets_rerouted"\nmax = %d\n' % rerouted)


def edited_netlist(frozen, patched, registers, new_cells, swept, cell_name, net_name, new_boundary):
    """The frozen netlist with the edit applied, to be compared again."""
    edited = Netlist(frozen.path + " (edited)")
    edited.inputs = list(frozen.inputs)
    edited.outputs = list(frozen.outputs)
    edited.cells = {name: (master, dict(pins)) for name, (master, pins) in frozen.cells.items()}
    mapped = {}
    for net in new_boundary:
        name, pin = patched.driver[net]
        mapped[net] = pin if name == "port" else frozen.cells[name][1].get(pin) or "%s_%s" % (name, pin)
        if name != "port":
            edited.cells[name][1][pin] = mapped[net]
    mapped.update(net_name)
    for name in new_cells:
        master, pins = patched.cells[name]
        edited.cells[cell_name[name]] = (master, {pin: mapped[net] if net is not None else None
                                                  for pin, net in pins.items()})
    for name in registers:
        edited.cells[name][1]["D"] = mapped[patched.cells[name][1]["D"]]
    for name in swept:
        del edited.cells[name]
    return edited


# ---------------------------------------------------------------- main
def differing_pins(frozen, patched, library, prefix, seed):
    frozen_pins = compared_pins(frozen, library, prefix)
    patched_pins = compared_pins(patched, library, prefix)
    only_frozen = sorted(set(frozen_pins) - set(patched_pins))
    only_patched = sorted(set(patched_pins) - set(frozen_pins))
    if only_frozen or only_patched:
        raise ValueError("register pins without a partner: %s" %
                         " ".join("%s/%s" % item for item in (only_frozen + only_patched)[:10]))
    frozen_values = Evaluator(frozen, library, seed)
    patched_values = Evaluator(patched, library, seed)
    differing = []
    for name, pin in patched_pins:
        if pin_signature(frozen_values, frozen, name, pin) != pin_signature(patched_values, patched, name, pin):
            differing.append((name, pin))
    return patched_pins, differing


def main():
    parser = argparse.ArgumentParser(description="Writes the edit that carries the changed cones into the frozen layout.")
    parser.add_argument("--frozen", required=True, help="netlist of the frozen layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, for cell functions")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files, for pin directions")
    parser.add_argument("--unit", default="u_energy.", help="name prefix of the compared registers")
    parser.add_argument("--expect", nargs="*", default=[],
                        help="regular expressions of the registers the RTL change touches")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--out", required=True, help="edit script for the layout tool")
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True,
                        help="sign-off include with the [frozen] exceptions and the size bounds")
    options = parser.parse_args()

    library = Library(options.lib, options.lef)
    frozen = read_netlist(options.frozen)
    patched = read_netlist(options.patched)
    connect(frozen, library)
    connect(patched, library)

    # ------------------------------------------------------------ changed registers
    compared, differing = differing_pins(frozen, patched, library, options.unit, options.seed)
    for name, pin in differing:
        if pin != "D" or library.view(patched.cells[name][0])["class"] == "BLOCK":
            raise ValueError("%s/%s differs, and only register data pins are edited" % (name, pin))
    registers = [name for name, pin in differing]
    if not registers:
        raise ValueError("no register of %s has a new next state" % options.unit)
    if options.expect:
        expected = {name for name, pin in compared
                    if any(re.fullmatch(pattern, name) for pattern in options.expect)}
        unexpected = sorted(set(registers) - expected)
        unchanged = sorted(expected - set(registers))
        if unexpected or unchanged:
            raise ValueError("changed registers differ from the RTL change: %d not expected (%s), "
                             "%d expected but equal (%s)" %
                             (len(unexpected), " ".join(unexpected[:5]), len(unchanged), " ".join(unchanged[:5])))

    # ------------------------------------------------------------ cones
    new_cells, new_boundary = cone(patched, library, [patched.cells[name][1]["D"] for name in registers])
    old_d = [frozen.cells[name][1]["D"] for name in registers]
    old_cells, _ = cone(frozen, library, [net for net in old_d if net is not None])
    swept = sweep(frozen, library, old_cells, [net for net in old_d if net is not None])

    summary = [
        ("frozen netlist", options.frozen),
        ("patched netlist", options.patched),
        ("register pins compared", len(compared)),
        ("registers changed", len(registers)),
        ("new cone cells", len(new_cells)),
        ("new cone boundary nets", len(new_boundary)),
        ("old cone cells", len(old_cells)),
        ("old cells swept", len(swept)),
    ]
    cell_name, net_name = write_edit(options.out, frozen, patched, library, registers, new_cells, new_boundary,
                                     swept, options.prefix, summary)

    # ------------------------------------------------------------ edit compared again
    edited = edited_netlist(frozen, patched, registers, new_cells, swept, cell_name, net_name, new_boundary)
    connect(edited, library)
    _, left = differing_pins(edited, patched, library, options.unit, options.seed + " again")
    if left:
        raise ValueError("the edited netlist still differs at %d pins, such as %s/%s" % (len(left), *left[0]))
    summary.append(("pins differing after edit", 0))

    masters = defaultdict(int)
    for name in new_cells:
        masters[patched.cells[name][0]] += 1
    with open(options.report, "w") as record:
        for key, value in summary:
            record.write("%-28s %s\n" % (key, value))
        record.write("\nchanged registers\n")
        for name in registers:
            record.write("  %s\n" % name)
        record.write("\nswept cells\n")
        for name in swept:
            record.write("  %s %s\n" % (name, frozen.cells[name][0]))
        record.write("\nnew cells by master\n")
        for master in sorted(masters):
            record.write("  %-28s %d\n" % (master, masters[master]))
    write_signoff_include(options.include, options.frozen, swept, {
        "new cells": len(new_cells), "new nets": len(net_name), "boundary nets": len(new_boundary),
        "old cells": len(old_cells), "registers": len(registers)})
    for key, value in summary:
        print("eco_cones: %-26s %s" % (key, value))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("eco_cones: %s: %s" % (type(error).__name__, error), file=sys.stderr)
        sys.exit(1)
