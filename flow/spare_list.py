import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("results")
parser.add_argument("level")
parser.add_argument("--groups", type=int, required=True)
parser.add_argument("--csv", required=True)
parser.add_argument("--defs", nargs="+", help="placed DEFs in flow order, by default the level's own stages")
parser.add_argument("--used", help="spare cells that a change has used, one a line, left out of the list")
parser.add_argument("--summary", help="per group: cells built, used and left, and the cells left by kind")
args = parser.parse_args()

# Placed stages in flow order. The spares are fixed where they are made, so none may move later.
STAGES = ["5_place", "6_1_cts", "6_2_grt", "6_3_route", "6_4_eco", "6_final"]
DEFS = args.defs or [f"{args.results}/{stage}.def" for stage in STAGES]
KIND = re.compile(r"spare_g\d+_([a-z]+(?:\d+(?=_))?)_?\d+$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)


def spares(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for statement in section.split(";"):
        match = COMPONENT.search(statement)
        if match and match.group(1).startswith("spare_"):
            name, master, status, x, y, orient = match.groups()
            found[name] = (master, status, int(x) / units, int(y) / units, orient)
    return found


# EVERY STAGE
reference = spares(DEFS[0])
groups = {re.match(r"spare_g(\d+)_", name).group(1) for name in reference}
per_group = Counter(re.match(r"spare_g(\d+)_", name).group(1) for name in reference)
failures = []
if len(groups) != args.groups or len(set(per_group.values())) != 1:
    failures.append(f"placement holds {len(groups)} groups of {sorted(set(per_group.values()))} cells, {args.groups} set")
previous = reference
for path in DEFS:
    stage = path if args.defs else path.rsplit("/", 1)[-1].removesuffix(".def")
    current = spares(path)
    missing = sorted(set(reference) - set(current))
    resized = sorted(name for name in current if name in reference and current[name][0] != reference[name][0])
    moved = sorted(name for name in current if name in previous and current[name][2:] != previous[name][2:])
    unfixed = sorted(name for name in current if current[name][1] != "FIXED")
    print(f"spares: {args.level} {stage} {len(current)} of {len(reference)} cells, {len(missing)} missing, "
          f"{len(resized)} resized, {len(moved)} moved, {len(unfixed)} not fixed")
    if missing or resized or moved or unfixed:
        failures.append(f"{stage}: missing {missing[:3]}, resized {resized[:3]}, moved {moved[:3]}, not fixed {unfixed[:3]}")
    previous = current

# LOGIC KINDS
# Every group is built with at least two cells of each logic kind. Flops, the clock gate, the tie,
# buffers and hold buffers are no logic kinds. A change's base may be a release built before this
# rule, so with --used a shortfall is only reported.
NOT_LOGIC = re.compile(r"(flop|gate|tie|buf\d*|hold\d*)$")
built_kinds = {}
for name in reference:
    kind = KIND.match(name)
    if kind and not NOT_LOGIC.match(kind.group(1)):
        built_kinds.setdefault(re.match(r"spare_g(\d+)_", name).group(1), Counter())[kind.group(1)] += 1
logic_kinds = set().union(*built_kinds.values())
short = sorted(f"group {group} {kind} {kinds[kind]}" for group, kinds in built_kinds.items()
               for kind in logic_kinds if kinds[kind] < 2)
print(f"spares: {args.level} {len(built_kinds)} groups built with {len(logic_kinds)} logic kinds, "
      + (f"{len(short)} kinds fewer than two, such as {short[0]}" if short else "at least two of each"))
if short and not args.used:
    failures.append(f"logic kinds fewer than two: {short[:3]}")

# USED CELLS
used = set()
if args.used:
    with open(args.used) as source:
        used = {line.strip() for line in source if line.strip()}
    unknown = sorted(used - set(previous))
    if unknown:
        failures.append(f"used cells that are no spares of the final layout: {unknown[:3]}")

# LIST
# Location is the lower left corner of the placed cell in the level's own coordinates.
def group_of(name):
    return int(re.match(r"spare_g(\d+)_", name).group(1))


left = {name: cell for name, cell in previous.items() if name not in used}
with open(args.csv, "w") as out:
    out.write("level,group,cell,instance,x_um,y_um,orientation\n")
    for name, (master, status, x, y, orient) in sorted(left.items(), key=lambda item: (group_of(item[0]), item[0])):
        out.write(f"{args.level},{group_of(name)},{master},{name},{x:.3f},{y:.3f},{orient}\n")
print(f"spares: {args.level} {len(left)} cells of {len(groups)} groups listed in {args.csv}"
      + (f", {len(used & set(previous))} used cells left out" if args.used else ""))

# SUMMARY
if args.summary:
    kinds = sorted({KIND.match(name).group(1) for name in previous if KIND.match(name)})
    odd = sorted(name for name in previous if not KIND.match(name))
    if odd:
        failures.append(f"spare names without a kind: {odd[:3]}")
    with open(args.summary, "w") as out:
        out.write(",".join(["level", "group", "built", "used", "left"] + kinds) + "\n")
        for group in sorted({group_of(name) for name in previous}):
            built = [name for name in previous if group_of(name) == group]
            remaining = Counter(KIND.match(name).group(1) for name in built if name not in used and KIND.match(name))
            out.write(",".join(str(value) for value in [args.level, group, len(built), len(set(built) & used),
                                                         len(built) - len(set(built) & used)]
                               + [remaining[kind] for kind in kinds]) + "\n")

if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1)
