#!/usr/bin/env python3
# ======================================================================
# bad_netlist.py  Netlist copy with one planted scan or reset fault
# ======================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import read_liberty  # noqa: E402
from scan_chains import Design, read_netlist  # noqa: E402


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


# ---------------------------------------------------------------- swapped SI pins
def swap_scan_inputs(text, options):
    ports, instances, assigns = read_netlist(options.netlist)
    flops, _ = Design(ports, instances, assigns, read_liberty(options.lib)).trace(options.chain)
    first, second = (flops[position] for position in options.positions)
    nets = {first: instances[first][1]["SI"], second: instances[second][1]["SI"]}
    for flop, other in ((first, second), (second, first)):
        found = re.search(r"\s" + re.escape(escaped(flop)) + r"\s*\(", text)
        if not found:
            raise ValueError("no instance %s" % flop)
        end = text.index(";", found.start())
        statement = re.sub(r"\.SI\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda match: ".SI(%s)" % escaped(nets[other]),
                           text[found.start():end], count=1)
        text = text[:found.start()] + statement + text[end:]
    print("chain %d: SI of %s (flop %d) and %s (flop %d) swapped"
          % (options.chain, first, options.positions[0], second, options.positions[1]))
    return text


# ---------------------------------------------------------------- open input port
# The loads of the port move to a net without a driver, which a
# four-state simulation reads as X.
def open_port(text, port):
    pattern = re.compile(r"(\.\w+\(\s*)%s(\s*\))" % re.escape(port))
    text, count = pattern.subn(lambda match: match.group(1) + port + "_open" + match.group(2), text)
    if count == 0:
        raise ValueError("no pin is connected to %s" % port)
    body = re.search(r"^\s*module\s+\S+\s*\(.*?\);", text, re.M | re.S)
    text = text[:body.end()] + "\n wire %s_open;" % port + text[body.end():]
    print("%d pins moved from %s to the undriven net %s_open" % (count, port, port))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", nargs="+")
    parser.add_argument("--swap-chain", dest="chain", type=int)
    parser.add_argument("--positions", type=int, nargs=2, default=[100, 1000])
    parser.add_argument("--open-port")
    options = parser.parse_args()
    if (options.chain is None) == (options.open_port is None):
        parser.error("give exactly one of --swap-chain and --open-port")

    text = open(options.netlist).read()
    if options.chain is not None:
        if not options.lib:
            parser.error("--swap-chain needs --lib")
        text = swap_scan_inputs(text, options)
    else:
        text = open_port(text, options.open_port)
    open(options.out, "w").write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, re.error) as error:
        print("bad_netlist: %s: %s" % (type(error).__name__, error), file=sys.stderr)
        sys.exit(1)
