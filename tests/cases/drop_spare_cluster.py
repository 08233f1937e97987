#!/usr/bin/env python3
# ======================================================================
# drop_spare_cluster.py  Copies a placed DEF without one spare cluster
# ======================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import check_floorplan as floorplan  # noqa: E402


# ---------------------------------------------------------------- choice
def losses_by_cluster(layout, masters, settings):
    """Cells that only one cluster reaches, by that cluster, as (distance without it, name, x, y)."""
    table = floorplan.spare_table(settings)
    clusters, _ = floorplan.spare_clusters(layout, table)
    macros = floorplan.macro_boxes(layout, masters)
    channels = floorplan.pin_channels(layout, macros, float(settings["macro_halo"]), float(settings["spare_strip"]),
                                      floorplan.cluster_width(table, masters))
    narrow = [channel["box"] for channel in channels if channel["narrow"]]
    reach = float(settings["spare_reach"])
    channel_reach = float(settings["spare_channel_reach"])

    centers = []
    for number, cells in sorted(clusters.items()):
        center = floorplan.cluster_center(layout, masters, cells)
        if center is not None:
            centers.append((number, center[0], center[1]))
    spares = {name for cells in clusters.values() for _, _, name in cells}

    losses = {number: [] for number, _, _ in centers}
    for name, component in layout.components.items():
        if name in spares or component["placed"] is None:
            continue
        if masters[component["master"]]["class"].startswith("BLOCK") or floorplan.is_tap(masters, component["master"]):
            continue
        box = floorplan.component_box(component, masters)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        limit = channel_reach if any(area[0] <= x <= area[2] and area[1] <= y <= area[3] for area in narrow) \
            else reach
        distances = sorted((abs(x - cx) + abs(y - cy), number) for number, cx, cy in centers)
        if len(distances) > 1 and distances[0][0] <= limit < distances[1][0]:
            losses[distances[0][1]].append((distances[1][0], name, x, y))
    return losses, dict((number, (cx, cy)) for number, cx, cy in centers)


# ---------------------------------------------------------------- copy
def drop_cluster(text, number):
    """The DEF text without the cells and tie net of one cluster."""
    name = re.compile(r"spare_%d_[a-z]+\d+" % number)
    statement = re.compile(r"^\s*-\s+spare_%d_(?:[a-z]+\d+|low)\s[^;]*;[^\n]*\n" % number, re.M)

    def section(match):
        head, count, body, tail = match.groups()
        kept, removed = statement.subn("", body)
        if head == "NETS":
            kept = re.sub(r"\(\s*%s\s+\S+\s*\)\s*" % name.pattern, "", kept)
        elif head == "GROUPS":
            kept = re.sub(r"(?<=\s)%s(?=\s)" % name.pattern, "", kept)
            removed = 0
        return "%s %d ;%s%s" % (head, int(count) - removed, kept, tail)

    return re.sub(r"^(COMPONENTS|NETS|GROUPS) (\d+) ;(.*?)(^END \1)", section, text, flags=re.M | re.S)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Copies a placed DEF without the spare cluster "
                                     "whose loss leaves the most cells beyond reach.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="*", help="LEF files; default the platform's")
    options = parser.parse_args()

    settings, masters, layout = floorplan.read_layout(options.settings, options.placed, options.lef)

    losses, centers = losses_by_cluster(layout, masters, settings)
    number = max(losses, key=lambda entry: (len(losses[entry]), max(losses[entry] or [(0.0,)])[0]))
    if not losses[number]:
        print("no cluster alone reaches any cell in %s" % options.placed)
        return 1
    distance, name, x, y = max(losses[number])
    print("dropped spare_%d at (%.2f, %.2f): %d cells beyond reach without it, worst %s at (%.2f, %.2f), "
          "%.2f um from the next cluster" % (number, centers[number][0], centers[number][1], len(losses[number]),
                                             floorplan.clean(name), x, y, distance))

    with open(options.placed) as source:
        text = drop_cluster(source.read(), number)
    with open(options.out, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
