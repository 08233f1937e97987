#!/usr/bin/env python3
# ======================================================================
# pad_currents.py  Current of each supply pad from the drop solution
# ======================================================================

import argparse
import csv
import sys


def pads(def_path, net):
    """Boxes of the net's pads, in um: the extent of each port of the
    net's pin in the DEF's PINS section."""
    boxes = []
    scale = None
    in_pin = False
    shapes = []
    with open(def_path) as layout:
        for line in layout:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                scale = float(words[3])
            elif words[:1] == ["-"]:
                in_pin = len(words) > 4 and words[2:4] == ["+", "NET"] and words[4] == net
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pin and words[:2] == ["+", "LAYER"]:
                shapes.append([float(words[i]) for i in (4, 5, 8, 9)])
            elif in_pin and words[:1] == ["+"] and words[1] in ("FIXED", "PLACED", "FIRM", "COVER"):
                if scale is None or not shapes:
                    raise ValueError("%s: port of %s without units or shapes" % (def_path, net))
                x, y = float(words[3]), float(words[4])
                box = (min(s[0] for s in shapes), min(s[1] for s in shapes),
                       max(s[2] for s in shapes), max(s[3] for s in shapes))
                boxes.append(((round(x / scale, 3), round(y / scale, 3)),
                              tuple(value / scale for value in (x + box[0], y + box[1], x + box[2], y + box[3]))))
                shapes = []
    return boxes


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser(description="Sum the grid current that leaves each supply pad.")
    parser.add_argument("--def", dest="def_path", required=True, help="layout whose pins are the pads")
    parser.add_argument("--current", required=True, help="segment currents of one net, in A")
    parser.add_argument("--net", required=True)
    parser.add_argument("--total-ma", type=float, required=True,
                        help="the net's whole current, which the pads must add up to")
    parser.add_argument("--tolerance", type=float, default=0.02, help="allowed share of the total missing")
    options = parser.parse_args()

    boxes = pads(options.def_path, options.net)
    if not boxes:
        raise ValueError("no pad of %s in %s" % (options.net, options.def_path))
    current = {key: 0.0 for key, _ in boxes}
    rows = 0
    with open(options.current) as table:
        reader = csv.reader(table)
        header = next(reader)
        if len(header) != 7 or header[6].strip() != "Current":
            raise ValueError("%s: unexpected header %s" % (options.current, header))
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise ValueError("%s:%d: expected 7 fields" % (options.current, number))
            rows += 1
            layer0, x0, y0, layer1, x1, y1, amps = row
            if "M9" not in (layer0, layer1):
                continue
            x0, y0, x1, y1, amps = float(x0), float(y0), float(x1), float(y1), abs(float(amps))
            for key, box in boxes:
                # current down the vias under the pad, and along the
                # straps out of it
                if layer0 != layer1:
                    if inside(box, x0, y0):
                        current[key] += amps
                elif inside(box, x0, y0) != inside(box, x1, y1):
                    current[key] += amps
    if rows == 0:
        raise ValueError("%s holds no segment" % options.current)

    total = sum(current.values()) * 1000
    print("pad at x, y um        current mA")
    for key, amps in sorted(current.items(), key=lambda item: (item[0][1], item[0][0])):
        print("%-21s %8.2f" % ("%.1f, %.1f" % key, amps * 1000))
    print("%-21s %8.2f" % ("sum of pads", total))
    print("%-21s %8.2f" % ("mean of pads", total / len(current)))
    print("%-21s %8.2f" % ("net current", options.total_ma))
    if abs(total - options.total_ma) > options.tolerance * options.total_ma:
        print("pad_currents: the pads carry %.2f mA of the net's %.2f mA" % (total, options.total_ma),
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print("pad_currents: %s" % error, file=sys.stderr)
        sys.exit(1)
