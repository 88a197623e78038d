#!/usr/bin/env python3
import os
import re
import sys
from collections import Counter

CORNERS = ("fast", "typ", "slow")
CELL = "lemongrass_ddp"


class ViewError(Exception):
    pass


# LIBERTY
NAME = r"[A-Za-z_][\w.]*"
QUOTED = r'"(?:[^"\\]|\\.)*"'
GROUP_OPEN = re.compile(rf"({NAME})\s*\((.*)\)\s*\{{$")
COMPLEX = re.compile(rf"({NAME})\s*\((.*)\)\s*;?$")
# write_timing_model leaves the semicolon off the cell's area, as Liberty readers allow.
SIMPLE = re.compile(rf"({NAME})\s*:\s*({QUOTED}|[^\s;\"]+)\s*;?$")
CLOSE = re.compile(r"\}\s*;?$")
ARGUMENT = re.compile(rf"\s*({QUOTED}|[^,\"]*?)\s*(,|$)")


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def split_arguments(text, where):
    arguments = []
    position = 0
    while position < len(text):
        match = ARGUMENT.match(text, position)
        if not match or match.end() == position:
            raise ViewError(f"{where}: cannot read the arguments '{text}'")
        arguments.append(unquote(match.group(1)))
        position = match.end()
    return arguments


def logical_lines(path):
    with open(path) as handle:
        text = handle.read()

    # Comments become blanks, keeping their newlines so that line numbers hold.
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    if "/*" in text:
        raise ViewError(f"{path}: a comment is never closed")

    pending = ""
    start = 0
    for number, line in enumerate(text.split("\n"), 1):
        if not pending:
            start = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        yield start, (pending + line).strip()
        pending = ""
    if pending:
        raise ViewError(f"{path}:{start}: the file ends inside a continued line")


def parse_liberty(path):
    stack = []
    root = None
    for number, line in logical_lines(path):
        where = f"{path}:{number}"
        if not line:
            continue
        match = GROUP_OPEN.match(line)
        if match:
            group = Group(match.group(1), split_arguments(match.group(2), where), number)
            if stack:
                stack[-1].groups.append(group)
            elif root is None:
                root = group
            else:
                raise ViewError(f"{where}: a second group at the top of the file")
            stack.append(group)
            continue
        if CLOSE.match(line):
            if not stack:
                raise ViewError(f"{where}: '}}' closes no group")
            stack.pop()
            continue
        if not stack:
            raise ViewError(f"{where}: text outside the library group: {line[:60]}")
        match = SIMPLE.match(line)
        if match:
            stack[-1].attributes.setdefault(match.group(1), []).append(unquote(match.group(2)))
            continue
        match = COMPLEX.match(line)
        if match:
            stack[-1].attributes.setdefault(match.group(1), []).append(split_arguments(match.group(2), where))
            continue
        raise ViewError(f"{where}: unparsed line: {line[:80]}")
    if stack:
        raise ViewError(f"{path}: the file ends inside group {stack[-1].kind} opened on line {stack[-1].line}")
    if root is None or root.kind != "library":
        raise ViewError(f"{path}: no library group")
    return root


def attribute(group, name, path, default=None):
    values = group.attributes.get(name)
    if not values:
        if default is not None:
            return default
        raise ViewError(f"{path}:{group.line}: {group.kind} {group.name()} has no {name}")
    return values[-1]


def table_values(group, path):
    numbers = []
    for row in attribute(group, "values", path):
        for item in row.split(","):
            try:
                numbers.append(float(item))
            except ValueError:
                raise ViewError(f"{path}:{group.line}: {group.kind} holds '{item.strip()}', not a number")
    if not numbers:
        raise ViewError(f"{path}:{group.line}: {group.kind} has an empty table")
    return numbers


def read_liberty(path):
    library = parse_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].name() != CELL:
        raise ViewError(f"{path}: expected the one cell {CELL}, found {[cell.name() for cell in cells]}")
    cell = cells[0]

    bus_types = {}
    for group in library.children("type"):
        bus_types[group.name()] = (int(attribute(group, "bit_from", path)), int(attribute(group, "bit_to", path)))

    pins = {}
    buses = {}
    arcs = Counter()
    tables = {}

    def add_pin(group, default_direction):
        name = group.name()
        if name in pins:
            raise ViewError(f"{path}:{group.line}: pin {name} appears twice")
        pins[name] = attribute(group, "direction", path, default_direction)
        for timing in group.children("timing"):
            related = attribute(timing, "related_pin", path, "")
            kind = attribute(timing, "timing_type", path, "combinational")
            key = (name, related, kind)
            arcs[f"{name} {kind}" + (f" from {related}" if related else "")] += 1
            for table in timing.groups:
                tables[key + (table.kind,)] = table_values(table, path)

    for group in cell.children("pin"):
        add_pin(group, None)
    for group in cell.children("bus"):
        name = group.name()
        bus_type = attribute(group, "bus_type", path)
        if bus_type not in bus_types:
            raise ViewError(f"{path}:{group.line}: bus {name} has the unknown type {bus_type}")
        direction = attribute(group, "direction", path)
        buses[name] = (direction,) + bus_types[bus_type]
        members = set()
        for member in group.children("pin"):
            match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", member.name())
            if not match:
                raise ViewError(f"{path}:{member.line}: pin {member.name()} in bus {name}")
            members.add(int(match.group(1)))
            add_pin(member, direction)
        first, last = bus_types[bus_type]
        if members != set(range(min(first, last), max(first, last) + 1)):
            raise ViewError(f"{path}:{group.line}: bus {name} holds bits {sorted(members)}, its type {first} to {last}")
    return {"pins": pins, "buses": buses, "arcs": arcs, "tables": tables}


# LEF AND NETLIST
def read_lef(path):
    pins = {}
    macro = None
    pin = None
    use = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro == CELL:
                pin = words[1]
                pins[pin] = None
            elif words[0] == "DIRECTION" and pin:
                pins[pin] = words[1].lower()
            elif words[0] == "USE" and pin:
                use[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not pins:
        raise ViewError(f"{path}: no pins of macro {CELL}")
    supplies = {name for name in pins if use.get(name) in ("POWER", "GROUND")}
    signals = {name: direction for name, direction in pins.items() if name not in supplies}
    return signals, supplies


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(;](.*?)^\s*endmodule", text, re.S | re.M):
        modules[match.group(1)] = match.group(2)
    instantiated = set()
    for body in modules.values():
        for match in re.finditer(r"^\s*(\S+)\s+\S+\s*\(", body, re.M):
            instantiated.add(match.group(1))
    tops = [name for name in modules if name not in instantiated]
    if tops != [CELL]:
        raise ViewError(f"{path}: expected the top module {CELL}, found {tops}")

    pins = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
    for match in declaration.finditer(modules[CELL]):
        direction, first, last, names = match.groups()
        for name in (word.strip() for word in names.split(",")):
            if first is None:
                pins[name] = direction
            else:
                low, high = sorted((int(first), int(last)))
                for bit in range(low, high + 1):
                    pins[f"{name}[{bit}]"] = direction
    if not pins:
        raise ViewError(f"{path}: module {CELL} declares no ports")
    return pins


def buses_of(pins):
    bits = {}
    for name, direction in pins.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), set()).add((int(match.group(2)), direction))
    buses = {}
    for name, members in bits.items():
        directions = {direction for _, direction in members}
        indices = [index for index, _ in members]
        buses[name] = (directions.pop() if len(directions) == 1 else "mixed", max(indices), min(indices))
    return buses


# COMPARISONS
def report(found, failures, what, limit=8):
    failures.extend(found[:limit])
    if len(found) > limit:
        failures.append(f"{what}: {len(found) - limit} more, {len(found)} in all")


def compare(what, first_label, first, second_label, second, failures):
    found = []
    for name in sorted(set(first) - set(second)):
        found.append(f"{what}: {name} in {first_label}, not in {second_label}")
    for name in sorted(set(second) - set(first)):
        found.append(f"{what}: {name} in {second_label}, not in {first_label}")
    for name in sorted(set(first) & set(second)):
        if first[name] != second[name]:
            found.append(f"{what}: {name} is {first[name]} in {first_label} and {second[name]} in {second_label}")
    report(found, failures, f"{what} between {first_label} and {second_label}")


def bus_shape(buses):
    return {name: (direction, max(first, last), min(first, last)) for name, (direction, first, last) in buses.items()}


def mean(values):
    return sum(values) / len(values)


def corner_order(views, failures):
    typical = views["typ"]
    counts = Counter()
    found = []
    for key in sorted(typical["tables"]):
        pin, related, kind, table = key
        direction = typical["pins"].get(pin)
        if direction == "output" and kind in ("rising_edge", "falling_edge") and table in ("cell_rise", "cell_fall"):
            group = "clock to output"
        elif direction == "input" and kind in ("setup_rising", "setup_falling"):
            group = "setup"
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            group = "clock tree"
        else:
            continue
        if any(key not in views[corner]["tables"] for corner in CORNERS):
            continue  # reported with the arcs
        means = []
        for corner in CORNERS:
            value = mean(views[corner]["tables"][key])

            # A setup arc is the port's data time less the register's clock insertion, negative and
            # larger in size at a slower corner. The latest insertion of the same clock edge is added
            # back, so that the sum is a delay again and grows from fast to slow.
            if group == "setup":
                edge = "cell_rise" if kind == "setup_rising" else "cell_fall"
                tree = views[corner]["tables"].get((related, "", "max_clock_tree_path", edge))
                if tree is None:
                    failures.append(f"order: {corner} has no max_clock_tree_path {edge} on {related} for the setup of {pin}")
                    break
                value += mean(tree)
            means.append(value)
        if len(means) != len(CORNERS):
            continue
        counts[group] += 1
        if not means[0] < means[1] < means[2]:
            found.append(f"order: {group} {pin} {kind} {table} from {related or '-'}: "
                         f"fast {means[0]:.4f}, typ {means[1]:.4f}, slow {means[2]:.4f} ns")
    report(found, failures, "order")
    return counts


def check_folder(reference, folder):
    failures = []
    notes = []

    # LIBERTY AT THREE CORNERS
    views = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"{CELL}_{corner}.lib")
        views[corner] = read_liberty(path)
        view = views[corner]
        notes.append(f"parsed {path}: {len(view['pins'])} pins, {len(view['buses'])} buses, "
                     f"{sum(view['arcs'].values())} arcs")
    typical = views["typ"]
    for corner in ("fast", "slow"):
        compare("pins", "typ", typical["pins"], corner, views[corner]["pins"], failures)
        compare("buses", "typ", typical["buses"], corner, views[corner]["buses"], failures)

    # LEF AND NETLIST
    signals, supplies = read_lef(os.path.join(folder, "8_final.lef"))
    for name in supplies:
        if name not in typical["pins"]:
            failures.append(f"pins: supply pin {name} of 8_final.lef is not in typ")
    liberty_signals = {name: direction for name, direction in typical["pins"].items() if name not in supplies}
    compare("pins", "typ", liberty_signals, "8_final.lef", signals, failures)
    compare("buses", "typ", bus_shape(typical["buses"]), "8_final.lef", buses_of(signals), failures)
    netlist = {name: direction for name, direction in read_netlist(os.path.join(folder, "8_final.v")).items()
               if name not in supplies}
    compare("pins", "typ", liberty_signals, "8_final.v", netlist, failures)
    compare("buses", "typ", bus_shape(typical["buses"]), "8_final.v", buses_of(netlist), failures)
    notes.append(f"pins: {len(liberty_signals)} signal pins in {len(typical['buses'])} buses and single pins, "
                 f"supply pins {' '.join(sorted(supplies))}")

    # REFERENCE
    if os.path.realpath(reference) == os.path.realpath(folder):
        notes.append("reference: the folder itself")
    else:
        base = read_liberty(os.path.join(reference, f"{CELL}_typ.lib"))
        compare("pins", "reference typ", base["pins"], "typ", typical["pins"], failures)
        compare("buses", "reference typ", base["buses"], "typ", typical["buses"], failures)
        notes.append(f"reference: {reference}")

    # ARCS AT EVERY CORNER
    for corner in ("fast", "slow"):
        compare("arcs", "typ", typical["arcs"], corner, views[corner]["arcs"], failures)

    # CORNER ORDER
    counts = corner_order(views, failures)
    notes.append("corner order by each table's mean: "
                 + ", ".join(f"{count} {group}" for group, count in sorted(counts.items())) + " tables")
    for group in ("clock to output", "setup", "clock tree"):
        if not counts[group]:
            failures.append(f"order: no {group} table to compare")
    return failures, notes


def main():
    if len(sys.argv) != 3:
        print("usage: check_views.py REFERENCE_FOLDER FOLDER")
        return 2
    reference, folder = sys.argv[1:]
    print(f"check_views {folder} against {reference}")
    try:
        failures, notes = check_folder(reference, folder)
    except (OSError, ViewError) as error:
        print(f"FAIL {error}")
        print(f"check_views: FAIL {folder}")
        return 1
    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_views: {'FAIL' if failures else 'PASS'} {folder}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
