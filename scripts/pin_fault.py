#!/usr/bin/env python3
"""Writes a copy of the top's final DEF with pins altered, as bad inputs for the pin comparison."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_compare  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--move", nargs=3, action="append", default=[], metavar=("PIN", "DX", "DY"), help="move a pin, um")
parser.add_argument("--swap", nargs=2, action="append", default=[], metavar=("PIN", "PIN"), help="swap two pins' places")
parser.add_argument("--layer", nargs=2, action="append", default=[], metavar=("PIN", "LAYER"), help="put a pin on another layer")
parser.add_argument("--drop", action="append", default=[], metavar="PIN", help="leave a pin out")
parser.add_argument("--garble", action="append", default=[], metavar="PIN", help="misspell a pin's placement keyword")
parser.add_argument("--floor", type=float, metavar="DY",
                    help="move the notch floor by DY um, with the blockages and the pins that stand on it")
args = parser.parse_args()

layout = pin_compare.read_def(args.def_file)
units = layout["units"]
places = {name: ports[0]["place"][1] for name, ports in layout["pins"].items()}
for name in [pin for pin, dx, dy in args.move] + [pin for pair in args.swap for pin in pair] + \
        [pin for pin, layer in args.layer] + args.drop + args.garble:
    if name not in places:
        sys.exit("%s is not a pin of %s" % (name, args.def_file))

# NEW PLACES
target = dict(places)
for name, dx, dy in args.move:
    x, y = target[name]
    target[name] = (x + round(float(dx) * units), y + round(float(dy) * units))
for first, second in args.swap:
    target[first], target[second] = target[second], target[first]
notch = layout["notch"]
if args.floor is not None:
    shift = round(args.floor * units)
    edges = pin_compare.classify(layout, "A")
    for name, edge in edges.items():
        if edge == "notch floor":
            target[name] = (target[name][0], target[name][1] + shift)
layers = dict(args.layer)

# COPY
count = 0
with open(args.def_file) as source, open(args.out, "w") as out:
    section = None
    pin = []
    for line in source:
        text = line.strip()
        if section is None:
            if re.match(r"PINS \d+ ;$", text):
                section = "PINS"
                line = "PINS %d ;\n" % (len(places) - len(args.drop))
            elif re.match(r"BLOCKAGES \d+ ;$", text):
                section = "BLOCKAGES"
            out.write(line)
            continue
        if text == "END " + section:
            section = None
            out.write(line)
            continue
        if section == "BLOCKAGES":
            if args.floor is not None and "RECT ( %d %d )" % (notch[0], notch[1]) in line:
                line = line.replace("RECT ( %d %d )" % (notch[0], notch[1]), "RECT ( %d %d )" % (notch[0], notch[1] + shift))
                count += 1
            out.write(line)
            continue
        pin.append(line)
        if not text.endswith(";"):
            continue
        name = pin[0].split()[1]
        statement = "".join(pin)
        pin = []
        if name in args.drop:
            count += 1
            continue
        if target[name] != places[name]:
            match = re.search(r"\+ (FIXED|PLACED|COVER) \( -?\d+ -?\d+ \)", statement)
            statement = statement[:match.start()] + "+ %s ( %d %d )" % ((match.group(1),) + target[name]) + statement[match.end():]
            count += 1
        if name in layers:
            statement = re.sub(r"\+ LAYER \S+", "+ LAYER " + layers[name], statement)
            count += 1
        if name in args.garble:
            statement = re.sub(r"\+ (FIXED|PLACED)", "+ FIXD", statement, count=1)
            count += 1
        out.write(statement)
print("%s: %d edits" % (args.out, count))
