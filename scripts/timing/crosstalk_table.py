#!/usr/bin/env python3
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("before", help="summary of make crosstalk (crosstalk.csv)")
parser.add_argument("after")
parser.add_argument("--names", nargs=2, default=["before", "after"], metavar=("BEFORE", "AFTER"))
parser.add_argument("--mode", choices=["func", "shift", "all"], default="all")
parser.add_argument("--moved", type=float, default=0.0, help="rows whose bound moved less than this (ps) are left out")
parser.add_argument("--misses", action="store_true", help="only classes below zero at the bound in either run")
args = parser.parse_args()

columns = "grade view mode check class x1_ps bound_ps shift_ps ends listed_ps verdict".split()
view_order = ["osb_slice", "osb_xbar", "osb_top", "flat"]
view_names = {"osb_slice": "``osb_slice``", "osb_xbar": "``osb_xbar``", "osb_top": "``osb_top``", "flat": "flat"}


# SUMMARIES
def read(path):
    try:
        with open(path, newline="") as file:
            reader = csv.DictReader(file)
            if reader.fieldnames != columns:
                sys.exit(f"crosstalk table: {path} has the columns {reader.fieldnames}, not {columns}")
            rows = {}
            for row in reader:
                rows[(row["grade"], row["view"], row["mode"], row["check"], row["class"])] = row
    except OSError as error:
        sys.exit(f"crosstalk table: {error}")
    if not rows:
        sys.exit(f"crosstalk table: {path} holds no class")
    return rows


before = read(args.before)
after = read(args.after)

# Classes in the order of the later run, then those that only the earlier one has
keys = list(after) + [key for key in before if key not in after]
keys.sort(key=lambda key: (key[0], view_order.index(key[1]) if key[1] in view_order else len(view_order), key[1],
                           key[2], key[3] != "setup"))


def figure(row, field):
    if row is None or row[field] == "":
        return "-"
    text = f"{float(row[field]):+.1f}"
    if field == "bound_ps" and row["verdict"] in ("miss", "worse", "accepted"):
        text = f"**{text}**"
    return text


def moved(old, new):
    if old is None or new is None:
        return None
    return float(new["bound_ps"]) - float(old["bound_ps"])


# TABLES
# One a grade, misses at the bound in bold
headers = ["view", "class", "mode", "check", f"x1 {args.names[0]}", f"bound {args.names[0]}",
           f"x1 {args.names[1]}", f"bound {args.names[1]}", "moved"]
for grade in sorted({key[0] for key in keys}):
    rows = []
    for key in keys:
        if key[0] != grade or (args.mode != "all" and key[2] != args.mode):
            continue
        old, new = before.get(key), after.get(key)
        change = moved(old, new)
        if change is not None and abs(change) < args.moved:
            continue
        if args.misses and not any(row and float(row["bound_ps"]) < 0 for row in (old, new)):
            continue
        rows.append([view_names.get(key[1], key[1]), key[4], key[2], key[3],
                     figure(old, "x1_ps"), figure(old, "bound_ps"), figure(new, "x1_ps"), figure(new, "bound_ps"),
                     "-" if change is None else f"{change:+.1f}"])
    if not rows:
        continue
    widths = [max(len(text) for text in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    title = f"{int(grade):,} MHz"
    print(title)
    print("~" * len(title))
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()
