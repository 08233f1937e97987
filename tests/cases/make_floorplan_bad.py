#!/usr/bin/env python3
# ======================================================================
# make_floorplan_bad.py  Writes a small layout that breaks every floorplan rule
# ======================================================================

import sys

UNITS = 1000
CORE = (2.16, 2.16, 97.84, 57.84)
ROW_HEIGHT = 0.27
SITE = 0.054

# spare cluster: kind, master, count, width in um and input pins
SPARE_MIX = [
    ("flop", "SDFHx1_ASAP7_75t_L", 1, 1.350, ["D"]),
    ("inv", "INVx1_ASAP7_75t_L", 2, 0.162, ["A"]),
    ("buf", "BUFx2_ASAP7_75t_L", 1, 0.270, ["A"]),
    ("nand", "NAND2x1_ASAP7_75t_L", 2, 0.324, ["A", "B"]),
    ("nor", "NOR2x1_ASAP7_75t_L", 2, 0.324, ["A", "B"]),
    ("aoi", "AOI22x1_ASAP7_75t_L", 1, 0.540, ["A1", "A2", "B1", "B2"]),
    ("oai", "OAI22x1_ASAP7_75t_L", 1, 0.540, ["A1", "A2", "B1", "B2"]),
    ("xor", "XOR2x1_ASAP7_75t_L", 1, 0.648, ["A", "B"]),
    ("tie", "TIELOx1_ASAP7_75t_L", 1, 0.162, []),
]


def um(value):
    return int(round(value * UNITS))


def spare_cluster(number, x, y, status="FIXED", missing=()):
    """Components and tie net connections of one cluster abutted in a row."""
    components = []
    tie_pins = []
    for kind, master, count, width, inputs in SPARE_MIX:
        for index in range(count):
            name = "spare_%d_%s%d" % (number, kind, index)
            if name in missing:
                continue
            components.append((name, master, x, y, "N", status))
            x += width
            tie_pins += ["( %s %s )" % (name, pin) for pin in inputs]
            if kind == "tie":
                tie_pins.insert(0, "( %s L )" % name)
    return components, tie_pins


def main(path):
    lines = []
    add = lines.append
    add("VERSION 5.8 ;")
    add('DIVIDERCHAR "/" ;')
    add('BUSBITCHARS "[]" ;')
    add("DESIGN rochlitz_ncm ;")
    add("UNITS DISTANCE MICRONS %d ;" % UNITS)

    # outline: 100 x 60 um, not twice as wide as high
    add("DIEAREA ( 0 0 ) ( %d %d ) ;" % (um(100), um(60)))

    # full rows, and one piece of 5 um beside a macro
    rows = []
    count = int(round((CORE[3] - CORE[1]) / ROW_HEIGHT))
    sites = int(round((CORE[2] - CORE[0]) / SITE))
    for index in range(count):
        y = CORE[1] + index * ROW_HEIGHT
        orient = "FS" if index % 2 else "N"
        if index == 100:
            rows.append((CORE[0], y, orient, int(round(5.0 / SITE))))
        else:
            rows.append((CORE[0], y, orient, sites))
    for index, (x, y, orient, width) in enumerate(rows):
        add("ROW ROW_%d asap7sc7p5t %d %d %s DO %d BY 1 STEP %d 0 ;" % (index, um(x), um(y), orient, width, um(SITE)))

    # macros: one turned by 90 degrees, one off both edges, and two that
    # face each other over 3 um
    components = [
        ("u_lane\\[0\\].u_bank.u_macro", "fakeregfile_128x64", 10.0, 57.84 - 8.36, "E"),
        ("u_energy.u_sss_energy.u_macro", "fakeram_256x64", 55.0, 10.0, "N"),
        ("u_report.u_report_queue.u_macro", "fakeregfile_64x64", 25.0, 2.16, "FN"),
        ("u_sched.u_cell_list.u_macro", "fakeram_32x46", 25.0 + 8.36 + 3.0, 2.16, "N"),
    ]
    # scan flops: chain 0 of two, chain 1 of one that is a synchronizer's
    # first stage, and no other chain
    flops = ["u_capture.frame_q\\[0\\]", "u_capture.frame_q\\[1\\]", "u_regs.u_req_sync.stage1"]
    # a pile of cells in the center region
    for index in range(60):
        components.append(("u_reduce.pile_%d" % index, "DFFHQNx1_ASAP7_75t_L",
                           70.0 + (index % 6) * 1.08, 40.0 + (index // 6) * 0.27, "N"))
    for index, name in enumerate(flops):
        components.append((name, "SDFHx1_ASAP7_75t_L", 5.0 + 2.0 * index, 30.0, "N"))
    components.append(("scan_out_buffer_0", "BUFx2_ASAP7_75t_L", 12.0, 30.0, "N"))
    components.append(("scan_out_buffer_1", "BUFx2_ASAP7_75t_L", 14.0, 30.0, "N"))
    components = [entry + ("FIXED" if entry[1].startswith("fake") else "PLACED",) for entry in components]

    # Each spare cluster breaks one rule: cluster 0 has a NAND input off its
    # tie net and an XOR output in use, cluster 1 lacks a NOR, cluster 2 is
    # only PLACED and cluster 3 stands in the pin strip of the energy SRAM.
    # No cluster reaches the pile, and the flops hang on the clock port,
    # off the chains.
    spares = [
        spare_cluster(0, 3.024, 45.09),
        spare_cluster(1, 80.028, 5.13, missing=["spare_1_nor1"]),
        spare_cluster(2, 5.022, 10.05, status="PLACED"),
        spare_cluster(3, 48.006, 30.24),
    ]
    spare_nets = []
    for number, (cells, tie_pins) in enumerate(spares):
        components += cells
        if number == 0:
            tie_pins.remove("( spare_0_nand0 B )")
        spare_nets.append(("spare_%d_low" % number, tie_pins))
    spare_flops = ["spare_%d_flop0" % number for number in range(len(spares))]

    add("COMPONENTS %d ;" % len(components))
    for name, master, x, y, orient, status in components:
        add("    - %s %s + %s ( %d %d ) %s ;" % (name, master, status, um(x), um(y), orient))
    add("END COMPONENTS")

    # pins: an RE input on the east edge, the other RE ports high on the
    # west edge above the middle band, and one output on M8
    pins = [
        ("re_valid", "INPUT", "M4", 100.0, 30.0),
        ("re_ready", "OUTPUT", "M4", 0.0, 55.0),
        ("re_data[0]", "INPUT", "M4", 0.0, 56.0),
        ("rpt_valid", "OUTPUT", "M8", 100.0, 30.0),
        ("reg_req", "INPUT", "M5", 50.0, 60.0),
        ("clk", "INPUT", "M5", 49.0, 0.0),
        ("scan_en", "INPUT", "M5", 50.0, 0.0),
        ("scan_in[0]", "INPUT", "M5", 51.0, 0.0),
        ("scan_in[1]", "INPUT", "M5", 52.0, 0.0),
        ("scan_out[0]", "OUTPUT", "M5", 53.0, 0.0),
        ("scan_out[1]", "OUTPUT", "M5", 54.0, 0.0),
    ]
    add("PINS %d ;" % len(pins))
    for name, direction, layer, x, y in pins:
        add("    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction))
        add("      + PORT + LAYER %s ( -24 -24 ) ( 24 24 ) + PLACED ( %d %d ) N ;" % (layer, um(x), um(y)))
    add("END PINS")

    nets = [
        ("clk", ["( PIN clk )"] + ["( %s CLK )" % flop for flop in flops + spare_flops]),
        ("scan_en", ["( PIN scan_en )"] + ["( %s SE )" % flop for flop in flops + spare_flops]),
        ("scan_in[0]", ["( PIN scan_in[0] )", "( %s SI )" % flops[0]]),
        ("chain_0_1", ["( %s QN )" % flops[0], "( %s SI )" % flops[1]]),
        ("chain_0_end", ["( %s QN )" % flops[1], "( scan_out_buffer_0 A )"]),
        ("scan_out[0]", ["( scan_out_buffer_0 Y )", "( PIN scan_out[0] )"]),
        ("scan_in[1]", ["( PIN scan_in[1] )", "( %s SI )" % flops[2]]),
        ("chain_1_end", ["( %s QN )" % flops[2], "( scan_out_buffer_1 A )"]),
        ("scan_out[1]", ["( scan_out_buffer_1 Y )", "( PIN scan_out[1] )"]),
        ("spare_0_stray", ["( spare_0_nand0 B )", "( spare_0_xor0 Y )"]),
    ] + spare_nets
    add("NETS %d ;" % len(nets))
    for name, connections in nets:
        add("    - %s %s ;" % (name, " ".join(connections)))
    add("END NETS")

    # the center region holds the pile in 2 x 2 um
    add("REGIONS 1 ;")
    add("    - center ( %d %d ) ( %d %d ) ;" % (um(70.0), um(40.0), um(72.0), um(42.0)))
    add("END REGIONS")
    add("END DESIGN")

    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "floorplan_bad.def")
