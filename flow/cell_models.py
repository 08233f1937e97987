#!/usr/bin/env python3
# ======================================================================
# cell_models.py  Zero-delay Verilog cell models from Liberty
# ======================================================================

import argparse
import gzip
import re
import sys


# ---------------------------------------------------------------- Liberty
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.direction = {}
        self.function = {}
        self.flops = []
        self.unsupported = None


def read_liberty(paths):
    """Cells with their pins, functions and flip-flop groups."""
    cells = {}
    group_head = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = None
        pin = None
        flop = None
        with open_text(path) as text:
            for line in text:
                head = group_head.match(line)
                if head:
                    kind, argument = head.group(1), head.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(argument)
                        cells[argument] = cell
                    elif cell and len(stack) == 3 and kind == "pin":
                        pin = argument
                        cell.pins.append(pin)
                    elif cell and len(stack) == 3 and kind == "bus":
                        cell.unsupported = "bus"
                    elif cell and len(stack) == 3 and kind == "ff":
                        names = [name.strip() for name in argument.split(",")]
                        flop = {"state": names[0], "inverse": names[1]}
                        cell.flops.append(flop)
                    elif cell and len(stack) == 3 and kind in ("latch", "statetable"):
                        cell.unsupported = kind
                    closes = line.count("}") - line.count("{") + 1
                else:
                    closes = line.count("}") - line.count("{")
                    found = attribute.match(line)
                    if found and cell and len(stack) == 3:
                        key, value = found.group(1), found.group(2).strip()
                        if stack[2] == "pin" and key == "direction":
                            cell.direction[pin] = value
                        elif stack[2] == "pin" and key == "function":
                            cell.function[pin] = value
                        elif stack[2] == "ff" and key in ("clocked_on", "next_state", "clear", "preset"):
                            flop[key] = value
                for _ in range(max(closes, 0)):
                    if not stack:
                        raise ValueError("%s: unbalanced braces" % path)
                    kind = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                    elif kind == "pin" and len(stack) == 2:
                        pin = None
        if stack:
            raise ValueError("%s: %d groups left open" % (path, len(stack)))
    return cells


# ---------------------------------------------------------------- expressions
def expression(text):
    """A Liberty function in Verilog operators."""
    tokens = re.findall(r"\w+|[!*+^()'&|]|\S", text)
    words = []
    for token in tokens:
        if token == "!":
            words.append("~")
        elif token in ("*", "&"):
            words.append("&")
        elif token in ("+", "|"):
            words.append("|")
        elif token in ("^", "(", ")"):
            words.append(token)
        elif token == "0":
            words.append("1'b0")
        elif token == "1":
            words.append("1'b1")
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            words.append(token)
        else:
            raise ValueError("cannot translate '%s' in function \"%s\"" % (token, text))
    return "(" + " ".join(words) + ")"


# ---------------------------------------------------------------- Verilog
def model(cell):
    inputs = [pin for pin in cell.pins if cell.direction.get(pin) == "input"]
    outputs = [pin for pin in cell.pins if cell.direction.get(pin) == "output"]
    lines = ["module %s (%s);" % (cell.name, ", ".join(outputs + inputs))]
    if inputs:
        lines.append("    input %s;" % ", ".join(inputs))
    if outputs:
        lines.append("    output %s;" % ", ".join(outputs))
    for flop in cell.flops:
        state, inverse = flop["state"], flop["inverse"]
        clear = expression(flop["clear"]) if "clear" in flop else None
        preset = expression(flop["preset"]) if "preset" in flop else None
        lines.append("    reg %s;" % state)
        lines.append("    wire %s = ~%s;" % (inverse, state))
        lines.append("    wire %s_clock = %s;" % (state, expression(flop["clocked_on"])))
        events = ["posedge %s_clock" % state]
        body = []
        if clear:
            lines.append("    wire %s_clear = %s;" % (state, clear))
            events.append("posedge %s_clear" % state)
            body.append("if (%s_clear) %s <= 1'b0;" % (state, state))
        if preset:
            lines.append("    wire %s_preset = %s;" % (state, preset))
            events.append("posedge %s_preset" % state)
            body.append("%sif (%s_preset) %s <= 1'b1;" % ("else " if body else "", state, state))
        body.append("%s%s <= %s;" % ("else " if body else "", state, expression(flop["next_state"])))
        lines.append("    always @(%s) begin" % " or ".join(events))
        lines.extend("        " + line for line in body)
        lines.append("    end")
    for pin in outputs:
        if pin not in cell.function:
            raise ValueError("%s: output %s has no function" % (cell.name, pin))
        lines.append("    assign %s = %s;" % (pin, expression(cell.function[pin])))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------- netlist masters
def netlist_masters(paths):
    """Masters of the netlists, each with whether every instance is unconnected."""
    masters = {}
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*\((.?)", re.M)
    for path in paths:
        text = open(path).read()
        for found in instance.finditer(text):
            master = found.group(1)
            if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
                continue
            empty = found.group(3) == ")"
            masters[master] = masters.get(master, True) and empty
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="*", default=[],
                        help="netlists whose unconnected physical cells get empty modules")
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    cells = read_liberty(options.lib)
    written = 0
    with open(options.out, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for name in sorted(cells):
            cell = cells[name]
            if name in options.skip or cell.unsupported:
                continue
            out.write(model(cell) + "\n")
            written += 1
        physical = []
        for master, unconnected in sorted(netlist_masters(options.netlist).items()):
            if master not in cells and unconnected:
                out.write("module %s ();\nendmodule\n\n" % master)
                physical.append(master)
    skipped = sorted(name for name, cell in cells.items() if cell.unsupported and name not in options.skip)
    print("%d cell models, %d physical cells (%s), %d cells left to other models" %
          (written, len(physical), " ".join(physical) or "none", len(skipped) + len(options.skip)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("cell_models: %s: %s" % (type(error).__name__, error), file=sys.stderr)
        sys.exit(1)
