#!/usr/bin/env python3
# ======================================================================
# move_stacked_macro.py  Moves a stacked macro off the macro below it
# ======================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import check_floorplan as floorplan  # noqa: E402


# ---------------------------------------------------------------- copy
def move_component(text, name, dx, dy, units):
    """The DEF text with one component's place shifted by dx, dy microns."""
    place = re.compile(r"^(\s*-\s+%s\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)" % re.escape(name),
                       re.M)

    def shifted(match):
        return "%s%d%s%d" % (match.group(1), int(match.group(2)) + int(round(dx * units)), match.group(3),
                             int(match.group(4)) + int(round(dy * units)))

    text, count = place.subn(shifted, text, count=1)
    if count != 1:
        raise ValueError("no placed component %s" % name)
    return text


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Copies a DEF with the macro that stands on the base macro "
                                     "moved away from it by the shift, so that it stands on nothing.")
    parser.add_argument("--settings", required=True, nargs="+", help="settings files, a later one overriding an earlier")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--base", default="u_energy.u_sss_energy.u_macro", help="macro flush with a core edge")
    parser.add_argument("--shift", type=float, default=2.0, help="distance in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="*", help="LEF files; default the platform's")
    options = parser.parse_args()

    settings, masters, layout = floorplan.read_layout(options.settings, options.def_path, options.lef)
    macros = floorplan.macro_boxes(layout, masters)
    supports = floorplan.macro_supports(macros, layout.core(), (layout.die[1] + layout.die[3]) / 2,
                                        float(settings.get("macro_stack_gap", 0.0)))
    stacked = [name for name, (_, base, _) in sorted(supports.items())
               if base is not None and floorplan.clean(base) == options.base]
    if not stacked:
        print("FAIL  no macro stands on %s in %s" % (options.base, options.def_path))
        return 1
    name = stacked[0]
    edge = supports[name][0]
    box = macros[name][1]

    dy = -options.shift if edge == "north" else options.shift
    way = "down" if edge == "north" else "up"

    with open(options.def_path) as source:
        text = move_component(source.read(), name, 0.0, dy, layout.units)
    with open(options.out, "w") as output:
        output.write(text)
    print("%s moved %.3f um %s from (%.3f %.3f), off %s" % (floorplan.clean(name), options.shift, way,
                                                            box[0], box[1], options.base))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("FAIL  %s: %s" % (type(error).__name__, error))
        sys.exit(1)
