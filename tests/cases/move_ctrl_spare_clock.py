#!/usr/bin/env python3
# ======================================================================
# move_ctrl_spare_clock.py  Moves a ctrl_clk spare flop onto clk
# ======================================================================

import argparse
import re
import sys


# ---------------------------------------------------------------- nets
def net_of_pin(nets_text, instance, pin):
    """Name of the net in the NETS section that holds INSTANCE PIN."""
    pattern = re.compile(r"^\s*-\s+(\S+)((?:(?!;).)*?)\(\s*%s\s+%s\s*\)" % (re.escape(instance), pin), re.M | re.S)
    match = pattern.search(nets_text)
    return match.group(1) if match else None


def move_pin(nets_text, instance, pin, target):
    """NETS text with INSTANCE PIN taken off its net and put on TARGET."""
    connection = re.compile(r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(instance), pin))
    nets_text, removed = connection.subn("", nets_text, count=1)
    head = re.compile(r"^(\s*-\s+%s)(\s)" % re.escape(target), re.M)
    nets_text, added = head.subn(r"\1 ( %s %s )\2" % (instance.replace("\\", "\\\\"), pin), nets_text, count=1)
    if removed != 1 or added != 1:
        raise ValueError("could not move %s %s onto %s" % (instance, pin, target))
    return nets_text


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Copies a chained DEF with the clock pin of one ctrl_clk "
                                     "spare flop on the clock net of its cluster's clk spare flop.")
    parser.add_argument("--chained", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text = open(options.chained).read()
    match = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.M | re.S)
    if not match:
        raise ValueError("no NETS section in %s" % options.chained)
    nets_text = match.group(0)
    flops = sorted(set(re.findall(r"\(\s*(spare_\d+_flop1)\s+CLK\s*\)", nets_text)))
    if not flops:
        raise ValueError("no second spare flop in %s" % options.chained)
    moved = flops[-1]
    sibling = moved[:-1] + "0"
    target = net_of_pin(nets_text, sibling, "CLK")
    if target is None:
        raise ValueError("no clock net on %s" % sibling)
    nets_text = move_pin(nets_text, moved, "CLK", target)
    open(options.out, "w").write(text[:match.start()] + nets_text + text[match.end():])
    print("%s CLK moved onto %s, the clock net of %s" % (moved, target, sibling))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("FAIL  %s: %s" % (type(error).__name__, error))
        sys.exit(1)
