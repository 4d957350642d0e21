#!/usr/bin/env python3
"""Reset values in test mode: the RTL's bench, the scan bench's expected values and a netlist with one reset cut."""
import argparse
import re
import sys

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
RANGE = r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]"
DECLARATION = re.compile(r"^\s*(input|reg)\s+(?:" + RANGE + r"\s+)?(" + IDENTIFIER + r")\s*(?:" + RANGE + r")?\s*;",
                         re.M)
CLOCKED = re.compile(r"always\s+@\(\s*posedge\s+" + IDENTIFIER + r"\s*\)(.*?)(?=\balways\b|\bendmodule\b)", re.S)
TARGET = re.compile(r"(?:^|;|\bbegin\b|\belse\b|\))\s*(" + IDENTIFIER + r")\s*(?:\[(?:[^\[\]]|\[[^\]]*\])*\]\s*)*<=",
                    re.M)
PART = re.compile(r"\[\d+:\d+\]$")
INDEXES = re.compile(r"(\[\d+\])+$")


def bare(name):
    return name.strip().lstrip("\\")


def reference(name):
    """A name as the bench writes it in a hierarchical path."""
    name = name.strip()
    return name + " " if name.startswith("\\") else name


def read_elaborated(path):
    text = open(path).read()
    module = re.search(r"^module\s+(" + IDENTIFIER + r")", text, re.M)
    if not module:
        sys.exit("%s: no module" % path)
    inputs = {}
    declared = {}
    for match in DECLARATION.finditer(text):
        kind, msb, lsb, name, first, last = match.groups()
        packed = (int(msb), int(lsb)) if msb is not None else None
        if kind == "input":
            inputs[bare(name)] = packed
        else:
            declared[name.strip()] = (packed, (int(first), int(last)) if first is not None else None)
    written = set()
    for block in CLOCKED.finditer(text):
        for target in TARGET.finditer(block.group(1)):
            written.add(target.group(1).strip())
    missing = sorted(written - set(declared))
    if missing:
        sys.exit("%s: clocked targets without a reg declaration: %s" % (path, " ".join(missing[:5])))
    registers = [(name,) + declared[name] for name in sorted(written)]
    return bare(module.group(1)), inputs, registers


# RTL BENCH
# Two copies of the level start unknown. The pulse copy has the pin low and the held copy has it high, and
# both take the same ties. Before every edge after the first, each register bit that is unknown in either copy
# is made unknown in both. What stays known then follows from the pins and from the registers that take the
# pins alone (the reset carriers), so a register that is known only through another register's reset is not
# counted as set.
def write_bench(args):
    module, inputs, registers = read_elaborated(args.elaborated)
    ties = dict(tie.split("=", 1) for tie in args.tie)
    for name in list(ties) + args.clock + [args.pin]:
        if name not in inputs:
            sys.exit("%s has no input %s" % (module, name))

    def connections(pin_value):
        ports = [".%s(clock)" % name for name in args.clock]
        ports.append(".%s(1'b%d)" % (args.pin, pin_value))
        ports += [".%s(%s)" % (name, "'0" if value == "0" else "'1" if inputs[name] else "1'b1")
                  for name, value in sorted(ties.items())]
        return ",\n  ".join(ports)

    lines = ["module reset_values_tb;", "", "timeunit 1ns;", "timeprecision 1ps;", "",
             "logic clock = 1'b0;", "int values;", "",
             "%s pulse (\n  %s\n);" % (module, connections(0)), "",
             "%s held (\n  %s\n);" % (module, connections(1)), ""]

    keep = ["task automatic keep_known();"]
    write = ["task automatic write_values();"]
    for name, packed, elements in registers:
        path = reference(name)
        label = PART.sub("", bare(name))
        element_loop = "for (int e = %d; e <= %d; e++) " % (min(elements), max(elements)) if elements else ""
        element_index = "[e]" if elements else ""
        if packed:
            bit_loop = "for (int i = %d; i <= %d; i++) " % (min(packed), max(packed))
            bit = "[i]"
        else:
            bit_loop = ""
            bit = ""
        pulse_bit = "pulse.%s%s%s" % (path, element_index, bit)
        held_bit = "held.%s%s%s" % (path, element_index, bit)
        keep.append("  %s%sif ($isunknown(%s) || $isunknown(%s)) begin %s = 1'bx; %s = 1'bx; end"
                    % (element_loop, bit_loop, pulse_bit, held_bit, pulse_bit, held_bit))

        # A one-bit vector is also written without its index, as synthesis names a bit of a scalar array.
        forms = [(("[%0d]" if elements else "") + ("[%0d]" if packed else ""),
                  ("e, " if elements else "") + ("i, " if packed else ""))]
        if packed and packed[0] == packed[1]:
            forms.append(("[%0d]" if elements else "", "e, " if elements else ""))
        for suffix, indexes in forms:
            write.append('  %s%s$fdisplay(values, "%s%s %%b %%b", %s%s, %s);'
                         % (element_loop, bit_loop, label, suffix, indexes, pulse_bit, held_bit))
    keep.append("endtask")
    write.append("endtask")
    lines += keep + [""] + write + [""]
    lines += ["initial begin",
              "  string path;",
              '  if (!$value$plusargs("values=%s", path))',
              '    $fatal(1, "no +values=FILE");',
              '  values = $fopen(path, "w");',
              "  if (values == 0)",
              '    $fatal(1, "cannot write %s", path);',
              "  for (int k = 1; k <= %d; k++) begin" % args.edges,
              "    if (k > 1)",
              "      keep_known();",
              "    #5 clock = 1'b1;",
              "    #5 clock = 1'b0;",
              "  end",
              "  write_values();",
              "  $fclose(values);",
              '  $display("RESET VALUES %d registers");' % len(registers),
              "  $finish;",
              "end", "", "endmodule", ""]
    with open(args.output, "w") as out:
        out.write("\n".join(lines))


# SCAN CHAINS
def read_netlist(path):
    text = open(path).read()
    instances = {}
    drivers = {}
    for match in re.finditer(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins, match.start(3), match.end(3))
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                drivers[net] = (name.lstrip("\\"), pin)
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", text, re.M))
    return text, instances, drivers, assigns


def trace_back(net, instances, drivers, assigns):
    """Follows a net back through buffers and inverters: the source net, its driver and the inversions."""
    inversions = 0
    while True:
        net = assigns.get(net, net) if net not in drivers else net
        driver = drivers.get(net)
        if driver is None:
            return net, None, inversions
        cell = instances[driver[0]][0]
        if cell.startswith(("BUF", "HB")):
            net = instances[driver[0]][1]["A"]
        elif cell.startswith(("INV", "CKINV")):
            inversions ^= 1
            net = instances[driver[0]][1]["A"]
        else:
            return net, driver, inversions


def trace_chain(chain, instances, drivers, assigns):
    """The flops of one chain from its scan output back to its scan input, with the inversions after each."""
    gate = instances.get("scan_out_gate_%d" % chain)
    if gate is None:
        sys.exit("no scan_out_gate_%d in the netlist" % chain)
    net = gate[1]["A"]
    flops = []
    while True:
        net, driver, inversions = trace_back(net, instances, drivers, assigns)
        if driver is None:
            if not net.startswith("scan_in["):
                sys.exit("chain %d: %s has no driver" % (chain, net))
            return flops
        name, pin = driver
        cell = instances[name][0]
        if not cell.startswith("SDFH") or pin != "QN":
            sys.exit("chain %d: %s %s stands in the chain" % (chain, cell, name))
        flops.append((name, inversions))
        net = instances[name][1]["SI"]


def read_values(path):
    values = {}
    for line in open(path):
        name, pulse, held = line.split()
        values[name] = (pulse, held)
    return values


def must_set(values):
    return {name: pulse for name, (pulse, held) in values.items() if pulse in "01" and held != pulse}


def read_registers(path):
    registers = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6:
            sys.exit("%s: unreadable line %s" % (path, line.strip()))
        registers[fields[0]] = fields[1:]
    return registers


def cell_state(value, pin, polarity):
    """What the scan cell stores for a register bit of this value."""
    stored = int(value)
    if (pin == "QN") == (polarity == "same"):
        stored ^= 1
    return stored


# EXPECTED VALUES
# For each pin, one line a chain: the value that each flop shows at scan_out when it is unloaded, from the flop
# next to scan_out on, or - where the reset need not set the flop.
def expected_marks(pin, values, registers, chains, lengths, netlist, names):
    expected = must_set(values)

    # Synthesis names a bit of an array of more than one dimension by its first index and its place in the
    # rest, which the elaborated RTL does not give. Such a register can go unjudged only where the RTL sets
    # none of its bits.
    set_bases = {INDEXES.sub("", name) for name in expected}
    all_bases = {INDEXES.sub("", name) for name in values}
    for name, fields in registers.items():
        if fields[0] != "kept" or name in values:
            continue
        base = INDEXES.sub("", name)
        if base not in all_bases or base in set_bases:
            sys.exit("%s of the register record has no RTL value" % name)

    lines = {}
    instances, drivers, assigns = netlist
    by_instance = {fields[1]: (name, fields) for name, fields in registers.items() if fields[0] == "kept"}
    for chain in chains:
        flops = trace_chain(chain, instances, drivers, assigns)
        if len(flops) != lengths.get(chain):
            sys.exit("chain %d holds %d flops in the netlist and %s in the chain list"
                     % (chain, len(flops), lengths.get(chain)))
        marks = []
        inversions = 0
        for position, (instance, after) in enumerate(flops):
            inversions ^= 1 ^ after
            source = by_instance.get(instance)
            if source is None or source[0] not in expected:
                marks.append("-")
                continue
            name, fields = source
            marks.append(str(cell_state(expected[name], fields[2], fields[3]) ^ inversions))
            names.append("%s %d %d %s %s %s" % (pin, chain, position, expected[name], name, instance))
        lines[chain] = "".join(marks)
    return lines


def write_expected(args):
    registers = read_registers(args.registers)
    lengths = {}
    for line in open(args.chains):
        fields = line.split()
        lengths[int(fields[1])] = int(fields[3])
    netlist = read_netlist(args.netlist)[1:] if args.own else None
    pins = []
    sections = {}
    names = []
    for pair in args.values:
        pin, path = pair.split("=", 1)
        pins.append(pin)
        sections[pin] = expected_marks(pin, read_values(path), registers, args.own, lengths, netlist, names)

    # A partition without the pin is outside its domain, so none of its flops is judged.
    for part in args.part:
        path, first = part.rsplit(":", 1)
        found = {}
        pin = None
        for line in open(path):
            fields = line.split()
            if fields[0] == "pin":
                pin = fields[1]
            elif fields[0] == "chain":
                found.setdefault(pin, {})[int(fields[1]) + int(first)] = fields[2]
        if not found:
            sys.exit("%s holds no chain" % path)
        for pin in pins:
            for chain, marks in found.get(pin, next(iter(found.values()))).items():
                sections[pin][chain] = marks if pin in found else "-" * len(marks)

    with open(args.output, "w") as out:
        for pin in pins:
            missing = sorted(set(lengths) - set(sections[pin]))
            if missing:
                sys.exit("no expected values of %s for chains %s" % (pin, " ".join(map(str, missing))))
            judged = sum(len(marks) - marks.count("-") for marks in sections[pin].values())
            if judged == 0:
                sys.exit("the RTL sets no flop of the chains with %s low" % pin)
            out.write("pin %s edges %d\n" % (pin, args.edges))
            for chain in sorted(sections[pin]):
                out.write("chain %d %s\n" % (chain, sections[pin][chain]))
            print("%s: %d flops that %s low must set, in %d chains" % (args.output, judged, pin, len(lengths)))
    if args.names:
        with open(args.names, "w") as out:
            out.write("".join(line + "\n" for line in names))


# CUT RESET
# The copy's flop takes its data without the reset. The gate that drives its D pin is copied for this flop
# alone, and the copy's input that comes from a reset carrier's output through buffers and inverters is tied
# to the value that it has with the pin high. Other flops that share the gate keep their reset. The flop is
# the first judged one whose gate takes its other inputs from flops without a reset, so that it takes loaded
# data where the reset is missing.
def write_fault(args):
    values = read_values(args.values)
    registers = read_registers(args.registers)
    carriers = {}
    for name, (pulse, held) in values.items():
        fields = registers.get(name)
        if pulse in "01" and held in "01" and pulse != held and fields and fields[0] == "kept":
            carriers[fields[1]] = cell_state(held, fields[2], fields[3]) ^ 1
    text, instances, drivers, assigns = read_netlist(args.netlist)
    judged = set()
    for line in open(args.names):
        judged.add(line.split()[5])
    for line in open(args.names):
        pin, chain, position, value, name, instance = line.split()
        if pin != args.pin or instance in carriers:
            continue
        source = trace_back(instances[instance][1]["D"], instances, drivers, assigns)[1]
        if source is None or source[1] != "Y":
            continue
        gate, gate_pins = instances[source[0]][:2]
        inputs = {gate_pin: trace_back(net, instances, drivers, assigns)
                  for gate_pin, net in gate_pins.items() if gate_pin != "Y"}
        for gate_pin, driver in sorted(inputs.items()):
            if driver[1] is None or driver[1][1] != "QN" or driver[1][0] not in carriers:
                continue
            others = [other[1] for other_pin, other in inputs.items() if other_pin != gate_pin]
            if not others or any(other is None or other[1] != "QN" or other[0] in judged for other in others):
                continue
            idle = carriers[driver[1][0]] ^ driver[2]
            pins = dict(gate_pins, Y="reset_cut_net")
            pins[gate_pin] = "1'b%d" % idle
            copy = " %s reset_cut_gate (%s);\n" % (gate, ",\n    ".join(".%s(%s)" % item for item in sorted(pins.items())))
            flop_start, flop_end = instances[instance][2:]
            flop = re.sub(r"\.D\([^()]*\)", ".D(reset_cut_net)", text[flop_start:flop_end], count=1)
            last = text.rindex("endmodule")
            declarations = text.index("\n wire ")
            with open(args.output, "w") as out:
                out.write(text[:declarations] + "\n wire reset_cut_net;" + text[declarations:flop_start] + flop +
                          text[flop_end:last] + copy + text[last:])
            print("chain %s position %s: %s (%s) takes D from a copy of %s %s without its reset, %s tied to %d "
                  "(from %s)" % (chain, position, instance, name, gate, source[0], gate_pin, idle, driver[1][0]))
            return
    sys.exit("no judged flop has a gate before its D pin with one input from a reset carrier and the others from "
             "flops without a reset")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)

bench = commands.add_parser("bench", help="the RTL bench that writes each register's value after the pulse")
bench.add_argument("--elaborated", required=True, help="the level's RTL as one elaborated module")
bench.add_argument("--pin", required=True, help="the reset pin, low in the pulse copy and high in the held one")
bench.add_argument("--clock", action="append", default=[], help="a clock input, all driven by one clock")
bench.add_argument("--tie", action="append", default=[], metavar="INPUT=0|1", help="an input held in both copies")
bench.add_argument("--edges", type=int, required=True, help="clock edges of the pulse")
bench.add_argument("-o", "--output", required=True)
bench.set_defaults(run=write_bench)

expect = commands.add_parser("expect", help="the scan bench's expected values, chain by chain")
expect.add_argument("--values", action="append", required=True, metavar="PIN=FILE",
                    help="the RTL bench's output for a pin")
expect.add_argument("--registers", required=True, help="synthesis's register record")
expect.add_argument("--chains", required=True, help="the chain lengths of the level")
expect.add_argument("--netlist", help="the netlist whose own chains are traced")
expect.add_argument("--own", type=int, action="append", default=[], help="a chain that the netlist holds")
expect.add_argument("--part", action="append", default=[], metavar="FILE:FIRST",
                    help="a partition's expected values, its chain 0 at chain FIRST")
expect.add_argument("--edges", type=int, required=True)
expect.add_argument("--names", help="a list of the judged flops with their registers")
expect.add_argument("-o", "--output", required=True)
expect.set_defaults(run=write_expected)

fault = commands.add_parser("fault", help="a copy of the netlist with one flop's reset cut")
fault.add_argument("--netlist", required=True)
fault.add_argument("--pin", required=True)
fault.add_argument("--values", required=True, help="the RTL bench's output for the pin")
fault.add_argument("--registers", required=True)
fault.add_argument("--names", required=True, help="the judged flops, from expect")
fault.add_argument("-o", "--output", required=True)
fault.set_defaults(run=write_fault)

arguments = parser.parse_args()
arguments.run(arguments)
