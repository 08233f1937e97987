#!/usr/bin/env python3
# ======================================================================
# pad_currents.py  Current of each supply pad from the drop solution
# ======================================================================

import argparse
import csv
import sys

from check_floorplan import read_settings


def pads(settings, net):
    """Boxes of the net's pads, in um, as the power grid script places them."""
    pitch = float(settings["supply_pad_pitch"])
    half = float(settings["supply_pad_size"]) / 2
    x0, y0 = (float(value) for value in settings["supply_pad_origin"])
    columns, rows = (int(value) for value in settings["supply_pad_counts"])
    boxes = []
    for row in range(rows):
        for column in range(columns):
            name = "VDD" if (row + column) % 2 == 0 else "VSS"
            if name == net:
                x = x0 + column * pitch
                y = y0 + row * pitch
                boxes.append(((column, row), (x - half, y - half, x + half, y + half)))
    return boxes


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser(description="Sum the grid current that leaves each supply pad.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--current", required=True, help="segment currents of one net, in A")
    parser.add_argument("--net", required=True)
    parser.add_argument("--total-ma", type=float, required=True,
                        help="the net's whole current, which the pads must add up to")
    parser.add_argument("--tolerance", type=float, default=0.02, help="allowed share of the total missing")
    options = parser.parse_args()

    boxes = pads(read_settings(options.settings), options.net)
    if not boxes:
        raise ValueError("no pad of %s in the settings" % options.net)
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
    print("pad (column, row)   current mA")
    for key, amps in sorted(current.items(), key=lambda item: (item[0][1], item[0][0])):
        print("%-19s %10.2f" % ("(%d, %d)" % key, amps * 1000))
    print("%-19s %10.2f" % ("sum of pads", total))
    print("%-19s %10.2f" % ("mean of pads", total / len(current)))
    print("%-19s %10.2f" % ("net current", options.total_ma))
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
