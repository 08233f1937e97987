#!/usr/bin/env python3
# ======================================================================
# wire_changes.py  Nets and masks whose wires differ between two DEFs
# ======================================================================

import argparse
import re
import sys


class WireError(Exception):
    pass


# ---------------------------------------------------------------- reading
def section(text, name, path):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if match is None:
        raise WireError("%s: no %s section" % (path, name))
    return match.group(1)


def via_layers(lef_paths, def_text):
    """Cut layer of every via, from the LEFs and the DEF's VIAS section."""
    layers = {}
    for path in lef_paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1\b", text, re.S | re.M):
            cuts = re.findall(r"^\s*LAYER\s+(V\d+)\s*;", match.group(0), re.M)
            if cuts:
                layers[match.group(1)] = cuts[0]
    vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.S | re.M)
    if vias:
        for statement in vias.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", statement)
            if not name:
                continue
            cut = re.search(r"\bLAYERS\s+\S+\s+(V\d+)\b", statement) or re.search(r"\bRECT\s+(V\d+)\b", statement)
            if cut is None:
                raise WireError("via %s: no cut layer" % name.group(1))
            layers[name.group(1)] = cut.group(1)
    return layers


def nets(text, name, path):
    """Each net's name and its wiring, the part from its first + ROUTED on."""
    result = {}
    for statement in section(text, name, path).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            if statement.strip():
                raise WireError("%s: unread statement in %s: %s" % (path, name, statement.strip()[:60]))
            continue
        routed = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD)\b.*", statement, re.S)
        result[match.group(1)] = " ".join(routed.group(0).split()) if routed else ""
    return result


def wire_layers(wiring, vias):
    """Metal and cut layers that a net's wiring uses."""
    layers = set()
    for match in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW|SHIELD\s+\S+)\s+(M\d+)\b", wiring):
        layers.add(match.group(1))
    for token in re.findall(r"\)\s+([A-Za-z_]\w*)", wiring):
        if token in vias:
            layers.add(vias[token])
        elif token not in ("NEW", "MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
            raise WireError("unknown via or keyword %s" % token)
    return layers


def order(layer):
    return (int(layer[1:]), layer[0] == "M")


def components(text, path):
    """Each component's statement, by instance name."""
    result = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            result[match.group(1)] = " ".join(statement.split())
    return result


def listed(names):
    shown = " ".join(names[:5])
    return shown + (" and %d more" % (len(names) - 5) if len(names) > 5 else "")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Nets and masks whose wires differ between two DEFs.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--touched", help="nets that may have other wires; any other net fails")
    parser.add_argument("--layers", nargs="+", help="layers that may have other wires; any other fails")
    options = parser.parse_args()
    touched = None
    if options.touched:
        with open(options.touched) as source:
            touched = set(source.read().split())
        if not touched:
            raise WireError("%s: no nets" % options.touched)

    with open(options.start) as source:
        start_text = source.read()
    with open(options.final) as source:
        final_text = source.read()
    vias = via_layers(options.lef, start_text)
    vias.update(via_layers([], final_text))

    lines = ["Wires of %s against %s" % (options.final, options.start),
             "Written by flow/wire_changes.py", ""]
    masks = set()
    untouched = []
    for kind in ("NETS", "SPECIALNETS"):
        before = nets(start_text, kind, options.start)
        after = nets(final_text, kind, options.final)
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
        lines.append("%-12s %d in the start, %d added, %d removed, %d with other wires" % (
            kind.lower(), len(before), len(added), len(removed), len(changed)))
        for name in added + removed + changed:
            masks |= wire_layers(before.get(name, ""), vias) | wire_layers(after.get(name, ""), vias)
        for name in (added + changed)[:200]:
            lines.append("  %s" % name)
        if touched is not None:
            untouched += [name for name in added + removed + changed if name not in touched]
    before = components(start_text, options.start)
    after = components(final_text, options.final)
    moved = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    lines.append("%-12s %d in the start, %d added, removed or changed" % ("components", len(before), len(moved)))
    lines.append("")
    lines.append("masks with changed wires  %s" % (" ".join(sorted(masks, key=order)) or "none"))

    # ------------------------------------------------------------ limits of the change
    failures = []
    if touched is not None:
        if untouched:
            failures.append("%d untouched nets with other wires: %s" % (len(untouched), listed(untouched)))
        if moved:
            failures.append("%d components changed: %s" % (len(moved), listed(moved)))
    if options.layers:
        outside = sorted(masks - set(options.layers), key=order)
        if outside:
            failures.append("wires changed on %s, outside %s" % (" ".join(outside), " ".join(options.layers)))
    lines += ["FAIL  %s" % failure for failure in failures]
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[-1 - len(failures):]))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (WireError, OSError) as error:
        print("FAIL  %s" % error)
        sys.exit(1)
