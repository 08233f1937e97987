#!/usr/bin/env python3
# ======================================================================
# equiv.py  Equivalence job of a netlist against the RTL for eqcheck
# ======================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

TOP = "rochlitz_ncm"
CLOCKS = ["clk", "ctrl_clk"]
SCAN_OUTPUTS = ["scan_out"]
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}
# layout cells without a function or a Liberty view
PHYSICAL_CELLS = r"(?:TAPCELL|FILLER|DECAP)\w*"


def strip_ports(text, ports):
    """Turn output ports into plain wires, keeping their drivers."""
    header = re.search(r"\bmodule\s+" + TOP + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"equiv: no module {TOP} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv: the netlist has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + "wire" + m.group(2) + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port}")
    return text


def rename_registers(text, rename_file, synth_netlist):
    """Give layout instances the synthesized names of the RTL registers they hold."""
    with open(synth_netlist) as source:
        synthesized = re.findall(r"^\s*\w+\s+(\\?\S+)\s*\(", source.read(), re.M)
    with open(rename_file) as source:
        pairs = [line.split() for line in source if line.strip() and not line.startswith("#")]
    for pair in pairs:
        if len(pair) != 2:
            sys.exit(f"equiv: unread line in {rename_file}: {' '.join(pair)}")
        instance, register = pair
        names = [name for name in synthesized if name.lstrip("\\").startswith(register + "$")]
        if len(names) != 1:
            sys.exit(f"equiv: {len(names)} registers {register} in {synth_netlist}")
        name = names[0] if names[0].startswith("\\") else "\\" + names[0]
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(instance) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + name + " " + m.group(2), text)
        if count != 1:
            sys.exit(f"equiv: no instance {instance} in the netlist")
        print(f"equiv: {instance} compared as {name}")
    return text


def drop_physical(text):
    """Remove tap, filler and decap instances, which have no Liberty view."""
    pattern = re.compile(r"^[ \t]*" + PHYSICAL_CELLS + r"[ \t]+\S+[ \t]*\([^;]*\);[ \t]*\n", re.M)
    return pattern.subn("", text)


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL reference.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="reference written from the RTL")
    parser.add_argument("--findings", help="findings written with the reference")
    parser.add_argument("--hints", help="stages folder of the synthesis run")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files, in order")
    parser.add_argument("--work", required=True, help="job folder, emptied first")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-time budget in seconds")
    parser.add_argument("--rename-file", help="lines of a layout instance and the RTL register it holds")
    parser.add_argument("--synth-netlist", help="synthesized netlist that names those registers")
    args = parser.parse_args()

    # eqcheck refuses paths through links, and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    with open(args.netlist) as source:
        netlist, dropped = drop_physical(source.read())
    netlist = strip_ports(netlist, SCAN_OUTPUTS)
    if args.rename_file:
        if not args.synth_netlist:
            sys.exit("equiv: --rename-file needs --synth-netlist")
        netlist = rename_registers(netlist, args.rename_file, args.synth_netlist)
    print(f"equiv: {dropped} physical cells left out of the netlist copy")
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(netlist)
    shutil.copy(args.reference, os.path.join(inputs, "ref.v"))
    shutil.copy(args.reference + ".boxes", os.path.join(inputs, "ref.v.boxes"))
    hints = []
    if args.hints:
        shutil.copytree(args.hints, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # an x of the RTL (a read past an end, a value left open) may match any
    # value of the netlist, as the reference's findings require
    golden_x = "free"
    if args.findings:
        with open(args.findings) as findings:
            kinds = {line.split()[0] for line in findings if line.strip()}
        if kinds & X_FINDINGS:
            golden_x = "dont_care"

    libraries = [os.path.realpath(lib) for lib in args.lib]
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"hints: {quoted(hints)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job_file:
        job_file.write("\n".join(job) + "\n")

    # only exit 0 is a proof; 2 (no answer) and a time-out fail too
    try:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                                timeout=args.budget + 300)
        status = result.returncode
    except subprocess.TimeoutExpired:
        print(f"equiv: eqcheck passed its budget of {args.budget} s", file=sys.stderr)
        status = 124
    verdict = "equivalent" if status == 0 else f"NOT PROVED (eqcheck exit {status})"
    print(f"equiv: {args.netlist}: {verdict}")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
