#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = {
    "T_UNIT": {"S": 1.0, "NS": 1e-9, "PS": 1e-12},
    "C_UNIT": {"F": 1.0, "PF": 1e-12, "FF": 1e-15},
    "R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
}
REFERENCE = re.compile(r"\*(\d+)")


class SpefError(Exception):
    pass


def read_header(path):
    header = {"lines": [], "names": {}, "ports": [], "units": {}}
    section = "header"
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                break
            if words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*PORTS":
                section = "ports"
            elif section == "names":
                header["names"][int(words[0][1:])] = words[1]
            elif section == "ports":
                header["ports"].append(line.rstrip("\n"))
            else:
                header["lines"].append(line.rstrip("\n"))
                key = words[0][1:]
                if key in UNITS:
                    header["units"][key] = float(words[1]) * UNITS[key][words[2].upper()]
                elif key in ("DIVIDER", "DELIMITER", "BUS_DELIMITER"):
                    header[key] = " ".join(words[1:])
    for key in ("DIVIDER", "DELIMITER", "BUS_DELIMITER"):
        if header.get(key) != {"DIVIDER": "/", "DELIMITER": ":", "BUS_DELIMITER": "[]"}[key]:
            raise SpefError(f"{path}: *{key} is {header.get(key)}, not the one this script writes")
    for key in ("C_UNIT", "R_UNIT"):
        if key not in header["units"]:
            raise SpefError(f"{path}: no *{key}")
    return header


def nets(path):
    """Each *D_NET as (name, total, conn, caps, resistors), lists of word lists."""
    with open(path) as spef:
        net = None
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                net = {"name": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": []}
                section = None
            elif net is None:
                continue
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0][1:].lower()
            elif words[0] == "*END":
                yield net
                net = None
            elif section is None or words[0].startswith("*") and section != "conn":
                raise SpefError(f"{path}: unexpected line in {net['name']}: {line.strip()}")
            else:
                net[section].append(words)
        if net is not None:
            raise SpefError(f"{path}: {net['name']} has no *END")


class Partition:
    """Names of one partition copy, moved under its instance and past the top's name indices."""

    def __init__(self, instance, header, offset, scale_c, scale_r):
        self.instance = instance
        self.header = header
        self.offset = offset
        self.scale_c = scale_c
        self.scale_r = scale_r
        self.ports = {line.split()[0] for line in header["ports"]}

    def name(self, token):
        if token.startswith("*"):
            return REFERENCE.sub(lambda match: f"*{int(match.group(1)) + self.offset}", token, count=1)
        return f"{self.instance}/{token}"

    def node(self, token):
        """A node is an instance pin or a net's inner node; a bare name is one of the partition's ports."""
        if ":" in token:
            return self.name(token)
        if token.startswith("*"):
            token = self.header["names"][int(token[1:])]
        if token not in self.ports:
            raise SpefError(f"{self.instance}: node {token} is neither a pin nor a port")
        return f"{self.instance}:{token}"


def scaled(value, scale):
    return value if scale == 1.0 else f"{float(value) * scale:.6g}"


def main():
    parser = argparse.ArgumentParser(description="Join the top's SPEF and its partition copies' SPEF into one.")
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("INSTANCE", "SPEF"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    top = read_header(arguments.top)
    units = top["units"]
    offset = max(top["names"], default=0)
    partitions = {}
    for instance, path in arguments.partition:
        header = read_header(path)
        partitions[instance] = (path, Partition(instance, header, offset,
                                                header["units"]["C_UNIT"] / units["C_UNIT"],
                                                header["units"]["R_UNIT"] / units["R_UNIT"]))
        offset += max(header["names"], default=0)

    with open(arguments.output, "w") as out:
        # HEADER, NAMES AND PORTS
        for line in top["lines"]:
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for index, name in sorted(top["names"].items()):
            out.write(f"*{index} {name}\n")
        for path, partition in partitions.values():
            for index, name in sorted(partition.header["names"].items()):
                out.write(f"*{index + partition.offset} {partition.instance}/{name}\n")
        out.write("\n*PORTS\n")
        for line in top["ports"]:
            out.write(line + "\n")
        out.write("\n")

        # PARTITION NETS
        # A net with a port waits for the top's net at that pin; every other net is written now.
        waiting = {}
        written = 0
        for path, partition in partitions.values():
            for net in nets(path):
                conn, ports = [], []
                for words in net["conn"]:
                    if words[0] == "*P":
                        ports.append(words[1])
                        conn.append(["*I", f"{partition.instance}:{words[1]}"] + words[2:])
                    else:
                        conn.append([words[0], partition.name(words[1])] + words[2:])
                piece = {
                    "name": partition.name(net["name"]),
                    "total": net["total"] * partition.scale_c,
                    "conn": conn,
                    "cap": [[partition.node(node) for node in words[1:-1]] + [scaled(words[-1], partition.scale_c)]
                            for words in net["cap"]],
                    "res": [[partition.node(words[1]), partition.node(words[2]), scaled(words[3], partition.scale_r)]
                            for words in net["res"]],
                    "ports": [f"{partition.instance}:{port}" for port in ports],
                    "joined": None,
                }
                if ports:
                    for port in piece["ports"]:
                        waiting[port] = piece
                else:
                    write_net(out, piece["name"], piece["total"], [piece])
                    written += 1

        # TOP NETS
        # A net that crosses a partition edge is split between two files, and read apart (read_spef
        # -path) the timer keeps the parts apart, so the loads behind the edge get no parasitics.
        # Each such net is written once, as the top's net with the partition parts joined at the pin.
        top_names = top["names"]
        joined = 0
        for net in nets(arguments.top):
            pieces = []
            for words in net["conn"]:
                if words[0] != "*I":
                    continue
                pin = REFERENCE.sub(lambda match: top_names[int(match.group(1))], words[1], count=1)
                piece = waiting.get(pin)
                if piece is None:
                    continue
                if piece["joined"] not in (None, net["name"]):
                    raise SpefError(f"{pin}: its partition net joins top nets {piece['joined']} and {net['name']}")
                if piece["joined"] is None:
                    piece["joined"] = net["name"]
                    pieces.append(piece)
            own = {"conn": net["conn"], "cap": [words[1:] for words in net["cap"]],
                   "res": [words[1:] for words in net["res"]]}
            write_net(out, net["name"], net["total"] + sum(piece["total"] for piece in pieces), [own] + pieces)
            written += 1
            joined += len(pieces)

        # Ports that no net of the top reaches keep their partition net.
        alone = {id(piece): piece for piece in waiting.values() if piece["joined"] is None}
        for piece in alone.values():
            write_net(out, piece["name"], piece["total"], [piece])
            written += 1

    print(f"stitch_spef: {written} nets, {joined} partition nets joined to the top's, "
          f"{len(alone)} partition port nets left alone")


def write_net(out, name, total, parts):
    out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for part in parts:
        for words in part["conn"]:
            out.write(" ".join(words) + "\n")
    for section in ("cap", "res"):
        out.write(f"*{section.upper()}\n")
        index = 0
        for part in parts:
            for words in part[section]:
                index += 1
                out.write(f"{index} {' '.join(words)}\n")
    out.write("*END\n\n")


if __name__ == "__main__":
    try:
        main()
    except (SpefError, OSError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"stitch_spef: {error}")
