#!/usr/bin/env python3
# ======================================================================
# move_wire.py  DEF copy with one wire of a net moved
# ======================================================================

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(\s+-?\d+)?\s*\)")
PATH = re.compile(r"^(\s*(?:\+\s*ROUTED|NEW)\s+)(M\d+)(\s+.*)$")


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with the first wire of a net on a layer moved.")
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--shift", type=int, default=0, help="move in x, database units")
    parser.add_argument("--to-layer", help="layer that the wire is put on instead")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    in_net = False
    moved = None
    with open(options.source) as source, open(options.out, "w") as out:
        for line in source:
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                in_net = start.group(1) == options.net
            path = PATH.match(line) if in_net and moved is None else None
            if path and path.group(2) == options.layer and len(POINT.findall(path.group(3))) == 2:
                def shifted(point):
                    x = point.group(1)
                    if x != "*":
                        x = str(int(x) + options.shift)
                    return "( %s %s%s )" % (x, point.group(2), point.group(3) or "")
                layer = options.to_layer or options.layer
                line = path.group(1) + layer + POINT.sub(shifted, path.group(3)) + "\n"
                moved = line.strip()
            out.write(line)
    if moved is None:
        print("FAIL  no wire of %s on %s in %s" % (options.net, options.layer, options.source))
        return 1
    print("%s: %s" % (options.net, moved))
    return 0


if __name__ == "__main__":
    sys.exit(main())
