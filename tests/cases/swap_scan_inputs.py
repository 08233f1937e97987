#!/usr/bin/env python3
# ======================================================================
# swap_scan_inputs.py  Copies a DEF with two scan flops' SI nets swapped
# ======================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import check_floorplan as floorplan  # noqa: E402


# ---------------------------------------------------------------- choice
def flop_at(layout, masters, pins_of, chain, position):
    """The flop at a position of a chain, counted from 1 at scan_in."""
    port_net = {floorplan.clean(name): pin["net"] for name, pin in layout.pins.items()}
    flops, reaches = floorplan.trace_chain(layout, masters, pins_of, port_net.get("scan_in[%d]" % chain),
                                           "scan_out[%d]" % chain, len(layout.components))
    if not reaches or not 1 <= position <= len(flops):
        raise ValueError("chain %d holds %d flops%s, no flop %d" % (
            chain, len(flops), "" if reaches else " up to a break", position))
    return flops[position - 1]


# ---------------------------------------------------------------- copy
def swap_pins(text, first, second):
    """The DEF text with the SI connections of two flops exchanged in the nets."""
    body = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.M | re.S)
    pins = [re.compile(r"\(\s*%s\s+SI\s*\)" % re.escape(name)) for name in (first, second)]
    nets = body.group(0)
    for pattern in pins:
        if len(pattern.findall(nets)) != 1:
            raise ValueError("no single connection %s in the nets" % pattern.pattern)
    marker = "( @swap@ SI )"
    nets = pins[0].sub(marker, nets)
    nets = pins[1].sub(lambda match: "( %s SI )" % first, nets)
    nets = nets.replace(marker, "( %s SI )" % second)
    return text[:body.start()] + nets + text[body.end():]


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Copies a DEF with the SI nets of two chained flops swapped.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--chains", type=int, nargs=2, required=True)
    parser.add_argument("--positions", type=int, nargs=2, required=True, help="places in the chains, from 1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="*", help="LEF files; default the platform's")
    options = parser.parse_args()

    _, masters, layout = floorplan.read_layout(options.settings, options.layout, options.lef)
    pins_of = floorplan.pin_nets(layout)

    flops = [flop_at(layout, masters, pins_of, chain, position)
             for chain, position in zip(options.chains, options.positions)]
    for chain, position, flop in zip(options.chains, options.positions, flops):
        print("chain %d flop %d: %s on %s" % (chain, position, floorplan.clean(flop), pins_of[(flop, "SI")]))

    with open(options.layout) as source:
        text = swap_pins(source.read(), *flops)
    with open(options.out, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
