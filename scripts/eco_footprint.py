#!/usr/bin/env python3
import argparse
import math
import re
import sys

FILL = re.compile(r"(FILLER|DECAP|TAPCELL)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "NONDEFAULTRULE", "XTALK",
                "FREQUENCY", "PROPERTY", "SHIELDNET", "VPIN", "SUBNET", "FIXEDBUMP", "SHIELD"}
VIA = re.compile(r"[A-Za-z_][\w.\[\]$/-]*")


class DefError(Exception):
    pass


# STATEMENTS OF ONE SECTION
def statements(path, lines, section):
    start = next((i for i, line in enumerate(lines)
                  if line.split()[:1] == [section]), None)
    if start is None:
        raise DefError(f"{path}: no {section} section")
    header = lines[start].split()
    if len(header) != 3 or not header[1].isdigit() or header[2] != ";":
        raise DefError(f"{path}:{start + 1}: cannot parse: {lines[start].strip()}")
    found = []
    tokens, first = [], None
    for number in range(start + 1, len(lines)):
        words = lines[number].split()
        if not tokens and words == ["END", section]:
            if len(found) != int(header[1]):
                raise DefError(f"{path}: {section} holds {len(found)} items, header says {header[1]}")
            return found
        if not words:
            continue
        if not tokens:
            if words[0] != "-":
                raise DefError(f"{path}:{number + 1}: cannot parse: {lines[number].strip()}")
            first = number + 1
        tokens += words
        if tokens[-1] == ";":
            found.append((first, tokens[:-1]))
            tokens = []
    raise DefError(f"{path}: {section} section has no END {section}")


def integer(path, line, word):
    try:
        return int(word)
    except ValueError:
        raise DefError(f"{path}:{line}: cannot parse number '{word}'") from None


# COMPONENTS
def read_cells(path, lines):
    cells = {}
    for line, tokens in statements(path, lines, "COMPONENTS"):
        if len(tokens) < 3:
            raise DefError(f"{path}:{line}: cannot parse component")
        name, master, place = tokens[1], tokens[2], None
        position = 3
        while position < len(tokens):
            if tokens[position] != "+" or position + 1 == len(tokens):
                raise DefError(f"{path}:{line}: cannot parse '{tokens[position]}' in {name}")
            keyword = tokens[position + 1]
            position += 2
            if keyword in ("PLACED", "FIXED", "COVER"):
                shape = tokens[position:position + 5]
                if len(shape) != 5 or shape[0] != "(" or shape[3] != ")" or shape[4] not in ORIENTS:
                    raise DefError(f"{path}:{line}: cannot parse placement of {name}")
                place = (integer(path, line, shape[1]), integer(path, line, shape[2]), shape[4])
                position += 5
            elif keyword in ("UNPLACED", "SOURCE", "WEIGHT", "EEQMASTER", "REGION",
                             "HALO", "ROUTEHALO", "PROPERTY", "GENERATE", "MASKSHIFT"):
                while position < len(tokens) and tokens[position] != "+":
                    position += 1
            else:
                raise DefError(f"{path}:{line}: unknown keyword '{keyword}' in {name}")
        cells[name] = (master, place)
    return cells


# ONE WIRING PATH SET
def wire_length(path, line, tokens, name):
    length = 0
    for wire in " ".join(tokens).split(" NEW "):
        words = wire.split()
        position, previous = 1, None
        while position < len(words) and words[position] in ("TAPER", "TAPERRULE", "STYLE"):
            position += 1 if words[position] == "TAPER" else 2
        while position < len(words):
            word = words[position]
            if word in ("(", "VIRTUAL"):
                virtual = word == "VIRTUAL"
                position += virtual
                end = words.index(")", position) if ")" in words[position:] else -1
                point = words[position + 1:end]
                if words[position] != "(" or end < 0 or len(point) not in (2, 3):
                    raise DefError(f"{path}:{line}: cannot parse point in {name}")
                x = previous[0] if point[0] == "*" and previous else integer(path, line, point[0])
                y = previous[1] if point[1] == "*" and previous else integer(path, line, point[1])
                if previous and not virtual:
                    length += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                position = end + 1
            elif word == "RECT":
                shape = words[position + 1:position + 7]
                if len(shape) != 6 or shape[0] != "(" or shape[5] != ")":
                    raise DefError(f"{path}:{line}: cannot parse RECT in {name}")
                position += 7
            elif word == "MASK" or word in ORIENTS or VIA.fullmatch(word):
                position += 2 if word == "MASK" else 1
            else:
                raise DefError(f"{path}:{line}: cannot parse '{word}' in {name}")
    return length


# NETS
def read_nets(path, lines):
    nets = {}
    for line, tokens in statements(path, lines, "NETS"):
        if len(tokens) < 2:
            raise DefError(f"{path}:{line}: cannot parse net")
        name = tokens[1]
        parts = " ".join([""] + tokens[2:]).split(" + ")
        pins = parts[0].strip()
        if pins and not re.fullmatch(r"((MUSTJOIN )?\( \S+ \S+ \) ?)*", pins):
            raise DefError(f"{path}:{line}: cannot parse connections of {name}")
        routing, length = [], 0
        for part in parts[1:]:
            words = part.split()
            if not words:
                raise DefError(f"{path}:{line}: empty '+' in {name}")
            if words[0] in WIRING:
                routing.append(part)
                length += wire_length(path, line, words[1:], name)
            elif words[0] not in NET_KEYWORDS:
                raise DefError(f"{path}:{line}: unknown keyword '{words[0]}' in {name}")
        nets[name] = (" + ".join(routing), length)
    return nets


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}") from None
    units = next((line.split() for line in lines if line.startswith("UNITS ")), None)
    if not units or len(units) != 5 or not units[3].isdigit():
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    return int(units[3]), read_cells(path, lines), read_nets(path, lines)


def is_fill(master):
    return FILL.match(master) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--added")
    parser.add_argument("--removed")
    args = parser.parse_args()
    try:
        base_units, base_cells, base_nets = read_def(args.base_def)
        eco_units, eco_cells, eco_nets = read_def(args.eco_def)
    except DefError as error:
        sys.exit(f"eco_footprint: {error}")

    # CELL CHANGES
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    common = set(base_cells) & set(eco_cells)
    resized = [name for name in common if base_cells[name][0] != eco_cells[name][0]]
    moved = [name for name in common
             if base_cells[name][0] == eco_cells[name][0] and base_cells[name][1] != eco_cells[name][1]]

    def shift(name):
        old, new = base_cells[name][1], eco_cells[name][1]
        if not old or not new:
            return 0.0
        return math.hypot(new[0] / eco_units - old[0] / base_units, new[1] / eco_units - old[1] / base_units)

    def logic(names, cells):
        return [name for name in names if not is_fill(cells[name][0])]

    def largest(names):
        if not names:
            return "-"
        name = max(names, key=shift)
        return f"{shift(name):.3f} ({name})"

    resized_logic = [name for name in resized
                     if not is_fill(base_cells[name][0]) and not is_fill(eco_cells[name][0])]
    moved_logic = logic(moved, eco_cells)

    # NET CHANGES
    nets_added = set(eco_nets) - set(base_nets)
    nets_removed = set(base_nets) - set(eco_nets)
    rerouted = [name for name in set(base_nets) & set(eco_nets) if base_nets[name][0] != eco_nets[name][0]]
    base_length = sum(length for _, length in base_nets.values()) / base_units
    eco_length = sum(length for _, length in eco_nets.values()) / eco_units

    # TABLE
    rows = [
        ("cells added", len(added), len(logic(added, eco_cells))),
        ("cells removed", len(removed), len(logic(removed, base_cells))),
        ("cells resized", len(resized), len(resized_logic)),
        ("cells moved", len(moved), len(moved_logic)),
        ("largest move um", largest(moved), largest(moved_logic)),
        ("nets added", len(nets_added), ""),
        ("nets removed", len(nets_removed), ""),
        ("nets rerouted", len(rerouted), ""),
        ("wirelength base um", f"{base_length:.3f}", ""),
        ("wirelength eco um", f"{eco_length:.3f}", ""),
        ("wirelength change um", f"{eco_length - base_length:+.3f}", ""),
    ]
    print(f"{'item':<22} {'all':>24}  {'without fill/decap/tap':>24}")
    for label, every, without in rows:
        print(f"{label:<22} {every!s:>24}  {without!s:>24}")

    # NAME LISTS
    for path, names, cells in ((args.added, added, eco_cells), (args.removed, removed, base_cells)):
        if path:
            with open(path, "w") as handle:
                handle.writelines(f"{name}\n" for name in logic(names, cells))


if __name__ == "__main__":
    main()
