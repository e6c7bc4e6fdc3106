#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter

FILL = re.compile(r"(FILLER|DECAP|TAPCELL)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "NONDEFAULTRULE", "XTALK",
                "FREQUENCY", "PROPERTY", "SHIELDNET", "VPIN", "SUBNET", "FIXEDBUMP", "SHIELD"}
VIA = re.compile(r"[A-Za-z_][\w.\[\]$/-]*")
SPARE = re.compile(r"spare_g(\d+)_")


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
        pins_found = re.findall(r"\( (\S+) (\S+) \)", pins)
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
        nets[name] = (" + ".join(routing), length, frozenset(pins_found))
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


def plain(name):
    return name.replace("\\", "")


# PIN DIRECTIONS
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if words[:1] == ["MACRO"] and len(words) > 1:
                        macro, pin = words[1], None
                    elif words[:1] == ["PIN"] and len(words) > 1 and macro:
                        pin = words[1]
                    elif words[:1] == ["DIRECTION"] and len(words) > 1 and macro and pin:
                        directions[(macro, pin)] = words[1]
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}") from None
    if not directions:
        raise DefError(f"no pin directions in {' '.join(paths)}")
    return directions


# FUNCTION TEXT OF THE CHANGE
# Each spare takes the comment block above the first line of the change file that names it: the
# heading, where the block opens with one, and the first sentence after it.
def change_comments(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}") from None
    found, block, in_block = {}, [], False
    for line in lines:
        text = line.strip()
        if text.startswith("#"):
            block = block if in_block else []
            block.append(text.lstrip("#").strip())
            in_block = True
            continue
        in_block = False
        for name in re.findall(r"\bspare_g\d+_\w+", text):
            found.setdefault(name, summary(block))
    return found


def summary(block):
    if not block:
        return ""
    heading = ""
    if block[0] and block[0] == block[0].upper() and any(character.isalpha() for character in block[0]):
        heading = block[0].capitalize() + "."
        block = block[1:]
    sentence = re.split(r"(?<=[.:;])\s", " ".join(block).strip(), maxsplit=1)[0].rstrip(":;")
    if sentence and not sentence.endswith("."):
        sentence += "."
    return " ".join(part for part in (heading, sentence) if part)


# SPARE CELLS USED
# A spare is used when its output drives loads that it did not drive in the base. A spare flop's
# output already drives the next scan input, and a group's tie cell drives its unused inputs, so
# neither counts by those alone.
def used_spares(base_cells, base_nets, eco_cells, eco_nets, directions, units):
    def net_of(nets):
        found = {}
        for name, net in nets.items():
            for pin in net[2]:
                found[pin] = name
        return found

    base_pins, eco_pins = net_of(base_nets), net_of(eco_nets)
    spares = sorted((int(SPARE.match(name).group(1)), name) for name in eco_cells if SPARE.match(name))
    used, rewired = [], []
    for group, name in spares:
        master, place = eco_cells[name]
        pins = [pin for (macro, pin), direction in directions.items() if macro == master]
        if not pins:
            raise DefError(f"no LEF pins for {master} of {name}")
        outputs = [pin for pin in pins if directions[(master, pin)] == "OUTPUT"]
        inputs = [pin for pin in pins if directions[(master, pin)] == "INPUT"]
        new_inputs = [pin for pin in inputs if base_pins.get((name, pin)) != eco_pins.get((name, pin))]
        drives = []
        for pin in outputs:
            net = eco_pins.get((name, pin))
            if not net:
                continue
            loads = eco_nets[net][2] - {(name, pin)}
            old = base_pins.get((name, pin))
            kept = base_nets[old][2] - {(name, pin)} if old else frozenset()
            if loads - kept:
                drives.append((pin, net, sorted(loads - kept), sorted(loads & kept)))
        row = (group, name, master, place[0] / units, place[1] / units, place[2],
               [(pin, eco_pins.get((name, pin), "no net")) for pin in inputs], drives)
        if drives:
            used.append(row)
        elif new_inputs:
            rewired.append(name)
    return used, rewired


# Drivers whose net had loads in the base and has none in the ECO'd layout
def orphaned_drivers(base_nets, eco_nets, eco_cells, directions):
    def direction(pin):
        cell, name = pin
        return "PORT" if cell == "PIN" else directions.get((eco_cells[cell][0], name), "") if cell in eco_cells else ""

    found = []
    for name in sorted(set(base_nets) & set(eco_nets)):
        pins = eco_nets[name][2]
        if pins and all(direction(pin) == "OUTPUT" for pin in pins) and base_nets[name][2] - pins:
            found += [f"{plain(cell)}/{pin} ({plain(name)})" for cell, pin in sorted(pins)]
    return found


def spare_report(used, rewired, eco_cells, comments, change):
    groups = Counter(int(SPARE.match(name).group(1)) for name in eco_cells if SPARE.match(name))
    used_by_group = Counter(row[0] for row in used)
    parts = ", ".join(f"group {group}: {count} of {groups[group]}" for group, count in sorted(used_by_group.items()))
    print()
    print(f"spare cells used: {len(used)} of {sum(groups.values())} in {len(groups)} groups"
          + (f" ({parts})" if parts else ""))
    if used:
        print(f"  {'group':<5} {'instance':<18} {'cell':<20} {'x_um':>8} {'y_um':>8} {'orient':<6} {'drives':<26} "
              f"{'inputs':<60} feeds")
    for group, name, master, x, y, orient, inputs, drives in used:
        wired = " ".join(f"{pin}={plain(net)}" for pin, net in inputs)
        for pin, net, loads, kept in drives:
            feeds = " ".join(f"{plain(cell)}/{load}" for cell, load in loads)
            if kept:
                feeds += " (and, from the base, " + " ".join(f"{plain(cell)}/{load}" for cell, load in kept) + ")"
            print(f"  {group:<5} {name:<18} {master:<20} {x:>8.3f} {y:>8.3f} {orient:<6} {pin + ' ' + plain(net):<26} "
                  f"{wired:<60} {feeds}")
    print(f"spare cells with new inputs and no new loads: {' '.join(rewired) if rewired else 'none'}")
    if comments is not None:
        blocks = {}
        for row in used:
            blocks.setdefault(comments.get(row[1]) or "no comment names it", []).append(row[1])
        print(f"function, from the comments of {change}:")
        for text, names in blocks.items():
            print(f"  {' '.join(names)}: {text}")


def net_report(base_nets, eco_nets, base_units, eco_units, path):
    names = sorted(set(eco_nets) - set(base_nets)) + sorted(
        name for name in set(base_nets) & set(eco_nets)
        if base_nets[name][0] != eco_nets[name][0] or base_nets[name][2] != eco_nets[name][2])
    removed = sorted(set(base_nets) - set(eco_nets))
    print()
    print(f"changed nets: {len(names)} in the ECO'd layout, {len(removed)} gone")
    print(f"  {'net':<32} {'base um':>10} {'eco um':>10} {'change um':>10} {'pins':>5} {'gained':>6} {'lost':>5}")
    for name in names + removed:
        base = base_nets.get(name)
        eco = eco_nets.get(name)
        before = f"{base[1] / base_units:.3f}" if base else "-"
        after = f"{eco[1] / eco_units:.3f}" if eco else "-"
        change = (f"{eco[1] / eco_units - base[1] / base_units:+.3f}" if base and eco else "new" if eco else "gone")
        pins = eco[2] if eco else frozenset()
        gained = len(pins - base[2]) if base else len(pins)
        lost = len(base[2] - pins) if base else 0
        print(f"  {plain(name):<32} {before:>10} {after:>10} {change:>10} {len(pins):>5} {gained:>6} {lost:>5}")
    if path:
        with open(path, "w") as handle:
            handle.writelines(f"{name} {'rerouted' if name in base_nets else 'new'}\n" for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--added")
    parser.add_argument("--removed")
    parser.add_argument("--lef", nargs="+", default=[], help="cell LEFs, for the pin directions of the spare cells")
    parser.add_argument("--change", help="the change file, whose comments describe each spare cell")
    parser.add_argument("--spares", help="list of the used spare cells, one instance a line")
    parser.add_argument("--nets", help="list of the changed nets of the ECO'd layout, each with 'new' or 'rerouted'")
    args = parser.parse_args()
    try:
        base_units, base_cells, base_nets = read_def(args.base_def)
        eco_units, eco_cells, eco_nets = read_def(args.eco_def)
        directions = read_directions(args.lef) if args.lef else None
        comments = change_comments(args.change) if args.change else None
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
    base_length = sum(net[1] for net in base_nets.values()) / base_units
    eco_length = sum(net[1] for net in eco_nets.values()) / eco_units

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

    net_report(base_nets, eco_nets, base_units, eco_units, args.nets)

    # SPARES
    if directions is None:
        print()
        print("spare cells used: not listed, no cell LEF given")
        if args.spares:
            sys.exit("eco_footprint: --spares needs --lef")
        return
    try:
        used, rewired = used_spares(base_cells, base_nets, eco_cells, eco_nets, directions, eco_units)
    except DefError as error:
        sys.exit(f"eco_footprint: {error}")
    spare_report(used, rewired, eco_cells, comments, args.change)
    orphaned = orphaned_drivers(base_nets, eco_nets, eco_cells, directions)
    print(f"outputs that lost every load: {' '.join(orphaned) if orphaned else 'none'}")
    if args.spares:
        with open(args.spares, "w") as handle:
            handle.writelines(f"{row[1]}\n" for row in used)


if __name__ == "__main__":
    main()
