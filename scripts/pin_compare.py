#!/usr/bin/env python3
"""Compares every pin of the tile between the two revisions' final DEFs of the top."""
import argparse
import re
import sys

KEPT_EDGES = ("west", "north", "south")

# A pin shape farther than this from every edge of the L stands on no edge.
EDGE_TOLERANCE_UM = 1.0

# Pin statement keywords that take no coordinates and do not change where the pin stands.
SKIPPED = {
    "NET": 1, "DIRECTION": 1, "USE": 1, "SPECIAL": 0, "NETEXPR": 1, "SUPPLYSENSITIVITY": 1,
    "GROUNDSENSITIVITY": 1, "ANTENNAMODEL": 1, "ANTENNAPINPARTIALMETALAREA": 1,
    "ANTENNAPINPARTIALMETALSIDEAREA": 1, "ANTENNAPINPARTIALCUTAREA": 1, "ANTENNAPINDIFFAREA": 1,
    "ANTENNAPINGATEAREA": 1, "ANTENNAPINMAXAREACAR": 1, "ANTENNAPINMAXSIDEAREACAR": 1, "ANTENNAPINMAXCUTCAR": 1,
}

# Orientation of a placed pin, applied to its shapes before they are moved to its location.
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def point(words, at):
    if words[at:at + 1] != ["("] or words[at + 3:at + 4] != [")"]:
        raise Unreadable("expected a point at '%s'" % " ".join(words[at:at + 4]))
    try:
        return (int(words[at + 1]), int(words[at + 2])), at + 4
    except ValueError:
        raise Unreadable("expected integer coordinates at '%s'" % " ".join(words[at:at + 4]))


def parse_pin(statement):
    words = tokens(statement)
    if len(words) < 2 or words[0] != "-":
        raise Unreadable("a pin statement must begin with '- NAME': %s" % statement[:80])
    name = words[1]
    ports = []
    port = None
    at = 2
    while at < len(words):
        if words[at] != "+":
            raise Unreadable("%s: unexpected '%s'" % (name, words[at]))
        keyword = words[at + 1] if at + 1 < len(words) else ""
        at += 2
        if keyword == "PORT" or (port is None and keyword in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER")):
            port = {"shapes": [], "place": None}
            ports.append(port)
            if keyword == "PORT":
                continue
        if keyword in ("LAYER", "POLYGON"):
            layer = words[at]
            at += 1
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            corners = []
            while at < len(words) and words[at] == "(":
                corner, at = point(words, at)
                corners.append(corner)
            if keyword == "LAYER" and len(corners) != 2 or keyword == "POLYGON" and len(corners) < 3:
                raise Unreadable("%s: a %s shape needs %s points" % (name, keyword, "two" if keyword == "LAYER" else "three or more"))
            port["shapes"].append((layer, tuple(corners)))
        elif keyword == "VIA":
            via = words[at]
            at += 1
            if words[at] == "MASK":
                at += 2
            corner, at = point(words, at)
            port["shapes"].append(("VIA " + via, (corner,)))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            location, at = point(words, at)
            if at >= len(words) or words[at] not in ORIENT:
                raise Unreadable("%s: no orientation after its location" % name)
            port["place"] = (keyword, location, words[at])
            at += 1
        elif keyword in SKIPPED:
            at += SKIPPED[keyword]
            if keyword.startswith("ANTENNA") and words[at:at + 1] == ["LAYER"]:
                at += 2
        else:
            raise Unreadable("%s: unknown keyword '%s'" % (name, keyword))
    if not ports:
        raise Unreadable("%s has no shape" % name)
    for port in ports:
        if port["place"] is None:
            raise Unreadable("%s is not placed" % name)
        if not port["shapes"]:
            raise Unreadable("%s has a port without a shape" % name)
    return name, ports


def absolute_shapes(ports):
    shapes = []
    for port in ports:
        status, (x, y), orient = port["place"]
        turn = ORIENT[orient]
        for layer, corners in port["shapes"]:
            moved = [turn(cx, cy) for cx, cy in corners]
            moved = [(x + cx, y + cy) for cx, cy in moved]
            if len(moved) == 2:
                (x0, y0), (x1, y1) = moved
                moved = [(min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))]
            shapes.append((layer, tuple(moved)))
    return sorted(shapes)


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))
    units = die = None
    notches = []
    pins = {}
    declared = None
    section = None
    statement = ""
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    words = tokens(text.rstrip(";"))
                    corners = []
                    at = 1
                    while at < len(words):
                        corner, at = point(words, at)
                        corners.append(corner)
                    die = corners
                elif re.match(r"PINS \d+ ;$", text):
                    section, declared = "PINS", int(text.split()[1])
                elif re.match(r"BLOCKAGES \d+ ;$", text):
                    section = "BLOCKAGES"
                continue
            if text == "END " + section:
                if statement.strip():
                    raise Unreadable("%s:%d: %s ends inside a statement" % (path, number, section))
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            body, statement = statement.strip()[:-1], ""
            try:
                if section == "PINS":
                    name, ports = parse_pin(body)
                    if name in pins:
                        raise Unreadable("%s stands twice" % name)
                    pins[name] = ports
                else:
                    words = tokens(body)
                    if words[:2] == ["-", "PLACEMENT"] and "RECT" in words:
                        (x0, y0), at = point(words, words.index("RECT") + 1)
                        (x1, y1), at = point(words, at)
                        notches.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            except Unreadable as error:
                raise Unreadable("%s:%d: %s" % (path, number, error))
    if section is not None:
        raise Unreadable("%s: the file ends inside %s" % (path, section))
    if units is None or die is None:
        raise Unreadable("%s: no UNITS or DIEAREA" % path)
    if declared is None:
        raise Unreadable("%s: no PINS section" % path)
    if declared != len(pins):
        raise Unreadable("%s: PINS declares %d pins, %d were read" % (path, declared, len(pins)))
    xs = [x for x, y in die]
    ys = [y for x, y in die]
    box = (min(xs), min(ys), max(xs), max(ys))

    # NOTCH
    # An L-shaped die area has one corner inside its bounding box, the notch's. A rectangular one
    # leaves the notch to the placement keep-out that shares its north-east corner.
    if len(die) > 2:
        inner = [(x, y) for x, y in die if box[0] < x < box[2] and box[1] < y < box[3]]
        if len(die) != 6 or len(inner) != 1:
            raise Unreadable("%s: the die area is not an L with a notch at its north-east corner" % path)
        corner = [(inner[0][0], inner[0][1], box[2], box[3])]
    else:
        corner = [rect for rect in notches if rect[2] == box[2] and rect[3] == box[3] and rect[0] > box[0] and rect[1] > box[1]]
    if len(corner) != 1:
        raise Unreadable("%s: expected one placement blockage at the die's north-east corner, found %d" % (path, len(corner)))
    return {"units": units, "box": box, "notch": corner[0], "pins": pins}


def segments(layout):
    x0, y0, x1, y1 = layout["box"]
    nx, ny = layout["notch"][0], layout["notch"][1]
    return {
        "west": ((x0, y0), (x0, y1)),
        "south": ((x0, y0), (x1, y0)),
        "north": ((x0, y1), (nx, y1)),
        "east": ((x1, y0), (x1, ny)),
        "notch floor": ((nx, ny), (x1, ny)),
        "notch wall": ((nx, ny), (nx, y1)),
    }


def distance(box, segment):
    (sx0, sy0), (sx1, sy1) = segment
    dx = max(min(sx0, sx1) - box[2], box[0] - max(sx0, sx1), 0)
    dy = max(min(sy0, sy1) - box[3], box[1] - max(sy0, sy1), 0)
    return max(dx, dy) if dx == 0 or dy == 0 else (dx * dx + dy * dy) ** 0.5


def bounds(shapes):
    points = [corner for layer, corners in shapes for corner in corners]
    return (min(x for x, y in points), min(y for x, y in points), max(x for x, y in points), max(y for x, y in points))


def classify(layout, revision):
    edges = {}
    limit = EDGE_TOLERANCE_UM * layout["units"]
    lines = segments(layout)
    for name, ports in layout["pins"].items():
        box = bounds(absolute_shapes(ports))
        gaps = {edge: distance(box, line) for edge, line in lines.items()}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] > limit:
            raise Unreadable("revision %s: %s stands %.3f um from the nearest edge of the L" % (revision, name, gaps[edge] / layout["units"]))
        edges[name] = edge
    return edges


def describe(layout, ports):
    units = layout["units"]
    status, (x, y), orient = ports[0]["place"]
    layers = sorted({layer for layer, corners in absolute_shapes(ports)})
    return x / units, y / units, "/".join(layers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a", required=True, help="revision A's final DEF of the top")
    parser.add_argument("--b", required=True, help="revision B's final DEF of the top")
    parser.add_argument("--table", help="also write the report to this file")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    failures = []
    try:
        a = read_def(args.a)
        b = read_def(args.b)
        if a["units"] != b["units"]:
            raise Unreadable("the DEFs have different units (%d and %d a micron)" % (a["units"], b["units"]))
        edges_a = classify(a, "A")
        edges_b = classify(b, "B")
    except Unreadable as error:
        say("PIN COMPARE FAIL: cannot read: %s" % error)
        write(args.table, lines)
        return 1
    units = a["units"]

    # PRESENCE
    for name in sorted(set(a["pins"]) - set(b["pins"])):
        failures.append("%s is in revision A only" % name)
    for name in sorted(set(b["pins"]) - set(a["pins"])):
        failures.append("%s is in revision B only" % name)

    # KEPT EDGES
    moved = []
    common = sorted(set(a["pins"]) & set(b["pins"]))
    for name in common:
        shapes_a = absolute_shapes(a["pins"][name])
        shapes_b = absolute_shapes(b["pins"][name])
        edge_a, edge_b = edges_a[name], edges_b[name]
        if edge_a != edge_b:
            failures.append("%s moved from the %s to the %s" % (name, edge_a, edge_b))
        if shapes_a == shapes_b:
            continue
        moved.append(name)
        if edge_a in KEPT_EDGES:
            layers_a = sorted({layer for layer, corners in shapes_a})
            layers_b = sorted({layer for layer, corners in shapes_b})
            if layers_a != layers_b:
                failures.append("%s on the %s edge changed layer (%s to %s)" % (name, edge_a, "/".join(layers_a), "/".join(layers_b)))
            else:
                failures.append("%s on the %s edge moved" % (name, edge_a))

    # NOTCH ORDER
    def floor_order(layout, edges):
        floor = [name for name in common if edges[name] == "notch floor"]
        return sorted(floor, key=lambda name: (bounds(absolute_shapes(layout["pins"][name]))[0], name))

    order_a = floor_order(a, edges_a)
    order_b = floor_order(b, edges_b)
    for index in range(max(len(order_a), len(order_b))):
        name_a = order_a[index] if index < len(order_a) else "no pin"
        name_b = order_b[index] if index < len(order_b) else "no pin"
        if name_a != name_b:
            failures.append("notch floor out of order at position %d from the west: %s in revision A, %s in revision B" % (
                index + 1, name_a, name_b))
            break

    # TABLE
    notch_a, notch_b = a["notch"][1] / units, b["notch"][1] / units
    say("Pin comparison of the top between revision A (%s) and revision B (%s)" % (args.a, args.b))
    say("notch floor at y = %.3f um in revision A and %.3f um in revision B" % (notch_a, notch_b))
    say()
    counts = {}
    for name in common:
        counts[edges_a[name]] = counts.get(edges_a[name], 0) + 1
    say("%-14s %6s %6s" % ("edge", "pins", "moved"))
    for edge in ("west", "north", "south", "east", "notch floor", "notch wall"):
        if edge in counts:
            say("%-14s %6d %6d" % (edge, counts[edge], sum(1 for name in moved if edges_a[name] == edge)))
    say()
    if moved:
        say("%-22s %-12s %-8s %-22s %-22s %s" % ("pin", "edge", "layer", "revision A (um)", "revision B (um)", "move (um)"))
        for name in sorted(moved, key=lambda name: (edges_a[name], order_a.index(name) if name in order_a else 0, name)):
            xa, ya, layer_a = describe(a, a["pins"][name])
            xb, yb, layer_b = describe(b, b["pins"][name])
            layer = layer_a if layer_a == layer_b else "%s>%s" % (layer_a, layer_b)
            say("%-22s %-12s %-8s %-22s %-22s %+.3f %+.3f" % (
                name, edges_a[name], layer, "(%.3f, %.3f)" % (xa, ya), "(%.3f, %.3f)" % (xb, yb), xb - xa, yb - ya))
    else:
        say("no pin moved")
    say()
    for failure in failures:
        say("FAIL " + failure)
    kept = sum(counts.get(edge, 0) for edge in KEPT_EDGES)
    verdict = "FAIL" if failures else "PASS"
    say("PIN COMPARE %s: %d pins in both revisions, %d on kept edges, %d on the notch floor, %d moved, %d failures" % (
        verdict, len(common), kept, len(order_a), len(moved), len(failures)))
    write(args.table, lines)
    return 1 if failures else 0


def write(path, lines):
    if path:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
