#!/usr/bin/env python3
# ======================================================================
# swap_edge_pins.py  Swaps the places of two signal pins of one edge
# ======================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import check_floorplan as floorplan  # noqa: E402

PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+(\(\s*-?\d+\s+-?\d+\s*\)\s*\w+)")


# ---------------------------------------------------------------- copy
def place_span(pins_text, name):
    """Start and end in the PINS text of the place and orientation of one pin."""
    statement = re.search(r"^\s*-\s+%s\s[^;]*;" % re.escape(name), pins_text, re.M)
    if not statement:
        raise ValueError("no pin %s" % name)
    places = list(PIN_PLACE.finditer(statement.group(0)))
    if len(places) != 1:
        raise ValueError("pin %s has %d places, not one" % (name, len(places)))
    return statement.start() + places[0].start(1), statement.start() + places[0].end(1)


def swap_places(text, first, second):
    """The DEF text with the places of two pins exchanged."""
    match = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.M | re.S)
    if not match:
        raise ValueError("no PINS section")
    pins_text = match.group(0)
    spans = sorted([place_span(pins_text, first), place_span(pins_text, second)])
    (start_a, end_a), (start_b, end_b) = spans
    pins_text = (pins_text[:start_a] + pins_text[start_b:end_b] + pins_text[end_a:start_b]
                 + pins_text[start_a:end_a] + pins_text[end_b:])
    return text[:match.start()] + pins_text + text[match.end():]


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Copies a DEF with two signal pins of one edge in each "
                                     "other's place.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--edge", default="west", choices=["north", "east", "south", "west"])
    parser.add_argument("--positions", type=int, nargs=2, metavar="N",
                        help="places along the edge, from 1 at its south or west end; default the middle two")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    layout = floorplan.Def(options.def_path)
    names = floorplan.edge_sequences(layout).get(options.edge, [])
    if len(names) < 2:
        print("FAIL  %d signal pins on the %s edge of %s" % (len(names), options.edge, options.def_path))
        return 1
    positions = options.positions or [len(names) // 2, len(names) // 2 + 1]
    if not all(1 <= position <= len(names) for position in positions) or positions[0] == positions[1]:
        print("FAIL  positions %s on an edge of %d pins" % (" ".join(map(str, positions)), len(names)))
        return 1
    raw = {floorplan.clean(name): name for name in layout.pins}
    first, second = (raw[names[position - 1]] for position in positions)

    with open(options.def_path) as source:
        text = swap_places(source.read(), first, second)
    with open(options.out, "w") as output:
        output.write(text)
    print("%s and %s, pins %d and %d of the %s edge, swapped" % (floorplan.clean(first), floorplan.clean(second),
                                                               positions[0], positions[1], options.edge))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("FAIL  %s: %s" % (type(error).__name__, error))
        sys.exit(1)
