import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("results")
parser.add_argument("level")
parser.add_argument("--groups", type=int, required=True)
parser.add_argument("--csv", required=True)
args = parser.parse_args()

# Placed stages in flow order. The spares are fixed where they are made, so none may move later.
STAGES = ["5_place", "6_1_cts", "6_2_grt", "6_3_route", "6_4_eco", "6_final"]
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)


def spares(stage):
    path = f"{args.results}/{stage}.def"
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
reference = spares(STAGES[0])
groups = {re.match(r"spare_g(\d+)_", name).group(1) for name in reference}
per_group = Counter(re.match(r"spare_g(\d+)_", name).group(1) for name in reference)
failures = []
if len(groups) != args.groups or len(set(per_group.values())) != 1:
    failures.append(f"placement holds {len(groups)} groups of {sorted(set(per_group.values()))} cells, {args.groups} set")
previous = reference
for stage in STAGES:
    current = spares(stage)
    missing = sorted(set(reference) - set(current))
    resized = sorted(name for name in current if name in reference and current[name][0] != reference[name][0])
    moved = sorted(name for name in current if name in previous and current[name][2:] != previous[name][2:])
    unfixed = sorted(name for name in current if current[name][1] != "FIXED")
    print(f"spares: {args.level} {stage} {len(current)} of {len(reference)} cells, {len(missing)} missing, "
          f"{len(resized)} resized, {len(moved)} moved, {len(unfixed)} not fixed")
    if missing or resized or moved or unfixed:
        failures.append(f"{stage}: missing {missing[:3]}, resized {resized[:3]}, moved {moved[:3]}, not fixed {unfixed[:3]}")
    previous = current

# LIST
# Location is the lower left corner of the placed cell in the level's own coordinates.
with open(args.csv, "w") as out:
    out.write("level,group,cell,instance,x_um,y_um,orientation\n")
    for name, (master, status, x, y, orient) in sorted(previous.items(), key=lambda item: (
            int(re.match(r"spare_g(\d+)_", item[0]).group(1)), item[0])):
        group = re.match(r"spare_g(\d+)_", name).group(1)
        out.write(f"{args.level},{group},{master},{name},{x:.3f},{y:.3f},{orient}\n")
print(f"spares: {args.level} {len(previous)} cells of {len(groups)} groups listed in {args.csv}")

if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1)
