#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("--top", type=int, default=20)
parser.add_argument("--top-clocks", type=int, default=5, help="clock nets listed by coupling capacitance")
parser.add_argument("--least-ff", type=float, default=1.0, help="nets below this total are not ranked")
parser.add_argument("--partitions", default="osb_slice osb_xbar", help="cell names of partition models")
parser.add_argument("--clock-ports", default="core_clk fab_clk")
parser.add_argument("--clock-spef", help="writes the clock nets alone to this SPEF")
args = parser.parse_args()
clock_ports = set(args.clock_ports.split())

# Clock nets are driven by a clock port, a clock gate or a cell of the tree builder.
clock_cells = re.compile(r"^(clkbuf|clkinv|clkload|cts)")
clock_masters = re.compile(r"^ICG")
partition_cells = set(args.partitions.split())


def fail(message):
    print(f"coupling: {args.spef}: {message}")
    sys.exit(1)


# UNITS AND NAMES
units = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "UF": 1e9}
scale = None
names = {}
nets = []
header = []
section = None
try:
    source = open(args.spef)
except OSError as error:
    fail(f"cannot be read ({error.strerror})")

# NETS
# Each coupling capacitor is listed under both of its nets, so each net's own *CAP section gives its
# coupling.
net = None
with source:
    for number, line in enumerate(source, 1):
        if net is not None:
            net["text"].append(line)
        elif not nets and not line.startswith("*D_NET"):
            header.append(line)
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head == "*C_UNIT":
            if len(words) != 3 or words[2].upper() not in units:
                fail(f"line {number}: unknown capacitance unit '{line.strip()}'")
            scale = float(words[1]) * units[words[2].upper()]
        elif head == "*NAME_MAP":
            section = "names"
        elif head == "*D_NET":
            if scale is None:
                fail(f"line {number}: *D_NET ahead of *C_UNIT")
            if len(words) != 3:
                fail(f"line {number}: unparsed '{line.strip()}'")
            net = {"name": names.get(words[1], words[1]), "total": float(words[2]) * scale,
                   "ground": 0.0, "coupling": 0.0, "partition": False, "driver": "", "clock": False,
                   "line": number, "text": [line]}
            nets.append(net)
            section = "conn"
        elif head == "*CAP":
            section = "cap"
        elif head in ("*RES", "*INDUC"):
            section = "other"
        elif head == "*END":
            net = None
            section = None
        elif section == "names" and head.startswith("*") and len(words) == 2:
            names[head] = re.sub(r"\\(.)", r"\1", words[1])
        elif section == "conn" and head in ("*I", "*P") and len(words) >= 3:
            instance, _, pin = words[1].rpartition(":")
            name = f"{names.get(instance, instance)}/{pin}" if head == "*I" else names.get(words[1], words[1])
            if head == "*I" and words[-2] == "*D" and words[-1] in partition_cells:
                net["partition"] = True
            # A port that drives the net is an input, shown by its own name.
            if words[2] == ("O" if head == "*I" else "I"):
                net["driver"] = name
                if head == "*P":
                    net["clock"] = name in clock_ports
                else:
                    master = words[-1] if words[-2] == "*D" else ""
                    net["clock"] = bool(clock_cells.match(name.rpartition("/")[0].rpartition("/")[2])
                                        or clock_masters.match(master))
        elif section == "cap":
            if len(words) == 3:
                net["ground"] += float(words[2]) * scale
            elif len(words) == 4:
                net["coupling"] += float(words[3]) * scale
            else:
                fail(f"line {number}: unparsed capacitor '{line.strip()}'")

# CHECKS
# A net whose capacitors do not add up to its total, or a file without a coupling capacitor, would
# make the bound equal the extracted timing without a word.
if not nets:
    fail("no *D_NET")
if net is not None:
    fail(f"net {net['name']} has no *END")
uneven = [each for each in nets
          if abs(each["ground"] + each["coupling"] - each["total"]) > 1e-4 + 1e-3 * each["total"]]
if uneven:
    each = uneven[0]
    fail(f"{len(uneven)} nets whose capacitors do not add up to their total, first {each['name']} "
         f"(line {each['line']}): {each['ground'] + each['coupling']:.3f} of {each['total']:.3f} fF")
coupling = sum(each["coupling"] for each in nets)
total = sum(each["total"] for each in nets)
if coupling <= 0:
    fail(f"no coupling capacitance in {len(nets)} nets")

# RANKING
print(f"coupling: {len(nets)} nets, {coupling:.1f} of {total:.1f} fF coupled ({100 * coupling / total:.1f}%)")
ranked = sorted((each for each in nets if each["total"] >= args.least_ff),
                key=lambda each: (-each["coupling"] / each["total"], each["name"]))
at_partitions = [each for each in nets if each["partition"]]
if at_partitions:
    shared = sum(each["coupling"] for each in at_partitions)
    print(f"coupling: {len(at_partitions)} nets at partition pins, {shared:.1f} of "
          f"{sum(each['total'] for each in at_partitions):.1f} fF coupled "
          f"({100 * shared / sum(each['total'] for each in at_partitions):.1f}%)")
clocks = [each for each in nets if each["clock"]]
if clocks:
    shared = sum(each["coupling"] for each in clocks)
    print(f"coupling: {len(clocks)} clock nets, {shared:.1f} of {sum(each['total'] for each in clocks):.1f} fF "
          f"coupled ({100 * shared / sum(each['total'] for each in clocks):.1f}%)")
for each in sorted(clocks, key=lambda each: (-each["coupling"], each["name"]))[:args.top_clocks]:
    print(f"  clock net {each['name']} ({each['driver']}): {each['coupling']:.2f} of {each['total']:.2f} fF "
          f"({100 * each['coupling'] / each['total']:.1f}%)")
if args.clock_spef:
    if not clocks:
        fail("no clock net to write")
    with open(args.clock_spef, "w") as target:
        target.writelines(header)
        for each in clocks:
            target.writelines(each["text"])
print(f"{'share':>6} {'coupling_fF':>11} {'total_fF':>9}  {'net':<16} driver")
for each in ranked[:args.top]:
    mark = ", partition pin" if each["partition"] else ""
    print(f"{100 * each['coupling'] / each['total']:5.1f}% {each['coupling']:11.2f} {each['total']:9.2f}  "
          f"{each['name']:<16} {each['driver'] or '-'}{mark}")
