#!/usr/bin/env python3
# ======================================================================
# scan_chains.py  Scan chains traced from a netlist's SI pins
# ======================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import read_liberty  # noqa: E402


# ---------------------------------------------------------------- netlist
def plain(name):
    """A net or instance name without Verilog escaping."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    """Ports, each instance's master and pin connections, and assigns.

    A bus pin joined to a concatenation gets one connection a bit, named
    as in the LEF view (PIN[BIT]).  Any text that is not read fails."""
    text = open(path).read()
    body = re.search(r"^\s*module\s+\S+\s*\(.*?\);(.*)^\s*endmodule", text, re.M | re.S)
    if not body:
        raise ValueError("%s: no module" % path)
    ports = {}
    instances = {}
    assigns = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", re.S)
    statement_form = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin_form = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)\s*(,|$)")
    for statement in body.group(1).split(";"):
        if not statement.strip():
            continue
        declared = declaration.match(statement)
        if declared:
            for name in declared.group(5).split(","):
                name = plain(name)
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports["%s[%d]" % (name, bit)] = declared.group(1)
                else:
                    ports[name] = declared.group(1)
            continue
        if re.match(r"^\s*wire\b", statement):
            continue
        assigned = re.match(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement)
        if assigned:
            assigns[plain(assigned.group(1))] = plain(assigned.group(2))
            continue
        found = statement_form.match(statement)
        if not found:
            raise ValueError("%s: cannot read statement '%s'" % (path, " ".join(statement.split())[:120]))
        master, name, body_text = found.group(1), plain(found.group(2)), found.group(3)
        connections = {}
        position = 0
        while position < len(body_text.rstrip()):
            pin = pin_form.match(body_text, position)
            if not pin or pin.end() == position:
                raise ValueError("%s: cannot read the pins of %s at '%s'"
                             % (path, name, " ".join(body_text[position:].split())[:80]))
            position = pin.end()
            net = pin.group(2).strip()
            if net.startswith("{"):
                bits = [plain(bit) for bit in net[1:-1].split(",")]
                if any(not bit for bit in bits):
                    raise ValueError("%s: an empty bit in %s's pin %s" % (path, name, pin.group(1)))
                width = len(bits)
                for index, bit in enumerate(bits):
                    connections["%s[%d]" % (pin.group(1), width - 1 - index)] = bit
            elif net:
                connections[pin.group(1)] = plain(net)
        instances[name] = (master, connections)
    return ports, instances, assigns


# ---------------------------------------------------------------- tracing
class Design:
    def __init__(self, ports, instances, assigns, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.driver = {net: ("assign", source) for net, source in assigns.items()}
        for name, direction in ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (master, connections) in instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in connections.items():
                if cell.direction.get(pin) == "output":
                    if net in self.driver:
                        raise ValueError("net %s has two drivers" % net)
                    self.driver[net] = (name, pin)

    def single_input(self, master):
        """The input of a buffer or inverter, and whether it inverts."""
        cell = self.cells.get(master)
        if cell is None:
            return None
        inputs = [pin for pin in cell.pins if cell.direction.get(pin) == "input"]
        outputs = [pin for pin in cell.pins if cell.direction.get(pin) == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or cell.flops:
            return None
        function = cell.function.get(outputs[0], "").replace(" ", "")
        if function in (inputs[0], "(%s)" % inputs[0]):
            return inputs[0], False
        if function in ("!%s" % inputs[0], "(!%s)" % inputs[0]):
            return inputs[0], True
        return None

    def is_scan_flop(self, master):
        cell = self.cells.get(master)
        return bool(cell and cell.flops and "SI" in cell.pins)

    def clock_port(self, net):
        """The input port that a clock pin is fed from."""
        for _ in range(100):
            source, pin = self.driver.get(net, (None, None))
            if source == "port":
                return pin
            if source is None:
                return "?"
            if source == "assign":
                net = pin
                continue
            master, connections = self.instances[source]
            through = self.single_input(master)
            if through:
                net = connections[through[0]]
            elif "CLK" in connections and master.startswith("ICG"):
                net = connections["CLK"]
            else:
                return "?"
        return "?"

    def trace(self, index):
        """Flops of chain INDEX from scan_in to scan_out, and the inversions on the way."""
        net = "scan_out[%d]" % index
        if self.ports.get(net) != "output":
            raise ValueError("no output port %s" % net)
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise ValueError("chain %d loops at net %s" % (index, net))
            seen.add(net)
            source, pin = self.driver.get(net, (None, None))
            if source is None:
                raise ValueError("chain %d: net %s has no driver" % (index, net))
            if source == "assign":
                net = pin
                continue
            if source == "port":
                if pin != "scan_in[%d]" % index:
                    raise ValueError("chain %d starts at port %s" % (index, pin))
                break
            master, connections = self.instances[source]
            if self.is_scan_flop(master) and pin in ("Q", "QN"):
                flops.append(source)
                inversions += pin == "QN"
                if "SI" not in connections:
                    raise ValueError("chain %d: %s has no SI net" % (index, source))
                net = connections["SI"]
                continue
            through = self.single_input(master)
            if through is None:
                raise ValueError("chain %d: net %s is driven by %s (%s), not a flop, buffer or inverter"
                                 % (index, net, source, master))
            inversions += through[1]
            net = connections[through[0]]
        flops.reverse()
        return flops, inversions


# ---------------------------------------------------------------- stitching record
def read_record(path):
    """Chains of the record that the stitching step writes: clock, length, first and last flop."""
    chains = {}
    row = re.compile(r"^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+/\s+(\S+)\s*$")
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("chain"):
        raise ValueError("%s: no heading line" % path)
    for line in lines[1:]:
        if not line.strip():
            continue
        found = row.match(line)
        if not found:
            raise ValueError("%s: cannot read line '%s'" % (path, line))
        chains[int(found.group(1))] = (found.group(2), int(found.group(3)),
                                       found.group(4).replace("\\", ""), found.group(5).replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--record", help="chain record of the stitching step, which the chains must match")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    cells = read_liberty(options.lib)
    ports, instances, assigns = read_netlist(options.netlist)
    design = Design(ports, instances, assigns, cells)
    record = read_record(options.record) if options.record else None
    errors = []

    chains = []
    for index in range(options.chains):
        try:
            flops, inversions = design.trace(index)
        except ValueError as error:
            errors.append(str(error))
            continue
        if not flops:
            errors.append("chain %d holds no flop" % index)
            continue
        clock = design.clock_port(instances[flops[0]][1].get("CLK", ""))
        chains.append((index, clock, flops, inversions))

    # every scan flop on exactly one chain
    on_chain = {}
    for index, _, flops, _ in chains:
        for flop in flops:
            if flop in on_chain:
                errors.append("%s is on chains %d and %d" % (flop, on_chain[flop], index))
            on_chain[flop] = index
    scan_flops = [name for name, (master, _) in instances.items() if design.is_scan_flop(master)]
    missing = sorted(set(scan_flops) - set(on_chain))
    if missing and len(chains) == options.chains:
        errors.append("%d scan flops are on no chain, first %s" % (len(missing), missing[0]))

    # chains against the stitching record
    if record is not None:
        if sorted(record) != list(range(options.chains)):
            errors.append("the record lists chains %s" % sorted(record))
        for index, clock, flops, _ in chains:
            if index not in record:
                continue
            clock_expected, length, first, last = record[index]
            found = (clock, len(flops), flops[0], flops[-1])
            if found != (clock_expected, length, first, last):
                errors.append("chain %d is %s %d flops %s / %s, the record has %s %d flops %s / %s"
                              % ((index,) + found + (clock_expected, length, first, last)))

    with open(options.report, "w") as report:
        report.write("chain  clock     flops  inversions  scan_out\n")
        for index, clock, flops, inversions in chains:
            report.write("%5d  %-8s  %5d  %10d  %s\n" % (index, clock, len(flops), inversions,
                                                         "inverted" if inversions % 2 else "true"))
        report.write("%d scan flops, %d on chains\n" % (len(scan_flops), len(on_chain)))
    print(open(options.report).read(), end="")

    if errors:
        for error in errors:
            print("FAIL  %s" % error)
        return 1
    with open(options.plusargs, "w") as plusargs:
        for index, _, flops, inversions in chains:
            plusargs.write("+chain_length_%d=%d +chain_invert_%d=%d\n" % (index, len(flops), index, inversions % 2))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("FAIL  %s: %s" % (type(error).__name__, error))
        sys.exit(1)
