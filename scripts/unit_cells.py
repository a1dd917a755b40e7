#!/usr/bin/env python3
"""Standard cells and cell area of every RTL unit, synthesized against routed.

The units come from the RTL's instance tree below the level's module. Every
instance of a module from the level's own RTL folder (rtl/top or rtl/part) is
a unit, and the copies of one module under one parent share a row. Modules
from other folders (synchronizers, reset synchronizers, clock gates, the
divider, the SRAM wrapper) count to the unit that holds them, or get a row of
their own when the level instantiates them directly. A module without
registers or kit cells leaves no named cell behind, so it counts to its parent.

A cell goes to the row of the first rule that fits it:

1. Welltap and end-cap cells (LEF class CORE WELLTAP or ENDCAP) go to "tap and
   end cap", fill and decap cells (CORE SPACER) to "fill and decap".
2. A cell whose instance name starts with a unit's instance path belongs to
   that unit. These are the registers, the kit cells that the RTL names, and
   the tie cells that the layout names after their load.
3. Any other register (a cell with a clock pin) belongs to the level itself.
   Cells placed by rules 2 and 3, and macros named inside a unit, are anchors.
4. A cell whose outputs reach only clock pins (LEF USE CLOCK, or clock : true
   in a macro's liberty) or other clock-tree cells goes to "clock tree".
5. Forward walk. Every remaining cell that reaches an anchor's input gets a
   distance, the fewest cells on the way to one. A cell at distance 1 takes
   the majority unit of the anchor pins it drives, and a cell at distance d
   the majority unit of the pins it drives on cells at distance d - 1, each
   pin one vote. A tie goes to the unit listed first. Anchors that drive only
   clocks (the clock gates, the divider's output buffer) are left out here,
   so that a gate's enable logic counts to the units that compute it.
6. Backward walk. A cell whose output reaches no anchor takes the same vote
   from its drivers, by distance from the anchors' outputs.
7. A cell still left takes the forward vote of the nearest cells placed so far
   (this catches cells between a port or macro and a gate's enable).
8. The rest connect only ports and macro pins and get a row of that name.

Macros (CLASS BLOCK) are listed apart with their count and area and are not
standard cells. We stop with an error on a missing file, a master that no LEF
defines, a pin that the master lacks or a statement we can't parse, and when
the rows don't add up to the netlist's standard cells.
"""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LEF = FLOW_HOME / "platforms/asap7/lef"
KIT_LIB = FLOW_HOME / "platforms/asap7/lib/NLDM"
PART_VIEWS = ROOT / "build/hpp_part/views_final"
NOTES = Path("/var/cache/hpp-notes/unit_cells.txt")

DEFAULT_LEFS = [KIT_LEF / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + [
    KIT_LEF / "fakeregfile_128x64.lef", PART_VIEWS / "hpp_part.lef"]
DEFAULT_LIBS = [KIT_LIB / "fakeregfile_128x64.lib", PART_VIEWS / "hpp_part_ss.lib"]

RULE = """\
rule: cells named inside a unit's instance path belong to it, other registers to the level; a cell
that drives only clock pins or other clock-tree cells is clock tree; any other cell takes the majority
unit of the nearest anchors its output reaches going forward through combinational cells (one vote a
pin, nearest first, ties to the unit listed first, clock gates not counted), else of the nearest
anchors that drive it (backward), else of the nearest placed cells it drives; the rest connect only
ports and macro pins."""

CLOCK_TREE = "clock tree"
TAP = "tap and end cap"
FILL = "fill and decap"
BOUNDARY = "ports and macro pins only"


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}") from None


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and master is None:
                master = Master(words[1])
            elif master is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] == master.name:
                if master.width is None or master.kind is None:
                    raise InputError(f"{path}:{number}: {master.name} has no SIZE or CLASS")
                known = masters.get(master.name)
                if known and (known.area, known.pins) != (master.area, master.pins):
                    raise InputError(f"{path}: {master.name} differs from its earlier definition")
                masters[master.name] = master
                master = None
            elif key == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif key == "SIZE":
                try:
                    master.width, master.height = float(words[1]), float(words[3])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: can't read the SIZE of {master.name}") from None
            elif key == "PIN":
                pin = words[1]
                master.pins[pin] = ["INPUT", "SIGNAL"]
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "DIRECTION" and pin is not None:
                master.pins[pin][0] = words[1]
            elif key == "USE" and pin is not None:
                master.pins[pin][1] = words[1]
        if master is not None:
            raise InputError(f"{path}: MACRO {master.name} has no END")
    return masters


def read_clock_pins(paths):
    """Clock pins of each liberty cell. The macro LEFs carry no USE CLOCK."""
    clocks = collections.defaultdict(set)
    pattern = re.compile(r'\b(cell|pin)\s*\(\s*"?([^")\s]+)"?\s*\)|\bclock\s*:\s*true\b')
    for path in paths:
        cell = pin = None
        for match in pattern.finditer(read_text(path)):
            if match.group(1) == "cell":
                cell, pin = match.group(2), None
            elif match.group(1) == "pin":
                pin = match.group(2)
            elif cell and pin:
                clocks[cell].add(pin)
    return clocks


# tokens shared by the RTL and netlist readers

TOKEN = re.compile(r"\\\S+|/\*.*?\*/|//[^\n]*|\"[^\"\n]*\"|[A-Za-z_][\w$]*"
                   r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)


# a cell instance as it starts a line, for a count that is independent of the parser
INSTANCE_LINE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+\S+[ \t]*\(", re.M)


def tokenize(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("/*", "//"))]


def line_of(text, index):
    """Line of the index-th token, for error messages only."""
    count = 0
    for match in TOKEN.finditer(text):
        if match.group().startswith(("/*", "//")):
            continue
        if count == index:
            return text.count("\n", 0, match.start()) + 1
        count += 1
    return text.count("\n") + 1


# RTL instance tree

class Module:
    def __init__(self, name, folder):
        self.name = name
        self.folder = folder
        self.keeps_cells = False
        self.instances = []
        self.parameters = {}


def read_rtl(paths, masters):
    bodies = {}
    modules = {}
    for path in paths:
        tokens = tokenize(read_text(path))
        for start, token in enumerate(tokens):
            if token != "module":
                continue
            name = tokens[start + 1]
            if name in modules:
                raise InputError(f"{path}: module {name} is defined twice")
            if "endmodule" not in tokens[start:]:
                raise InputError(f"{path}: module {name} has no endmodule")
            end = tokens.index("endmodule", start)
            modules[name] = Module(name, str(Path(path).resolve().parent))
            bodies[name] = tokens[start + 2:end]
    for name, body in bodies.items():
        scan_module(modules[name], body, modules, masters)
    return modules


def scan_module(module, tokens, modules, masters):
    for index, token in enumerate(tokens):
        if token in ("parameter", "localparam"):
            for ahead in range(index + 1, min(index + 8, len(tokens) - 2)):
                if tokens[ahead + 1] == "=" and tokens[ahead + 2].isdigit():
                    module.parameters[tokens[ahead]] = int(tokens[ahead + 2])
                    break
        if token in ("always_ff", "always_latch") or (token == "always" and "edge" in " ".join(tokens[index:index + 4])):
            module.keeps_cells = True

    # generate scopes and instances
    scopes = []
    index = 0
    pending_loop = None
    while index < len(tokens):
        token = tokens[index]
        if token == "for" and index + 2 < len(tokens) and tokens[index + 1] == "(":
            after = skip_group(tokens, index + 1)
            header = tokens[index + 2:after - 1]
            pending_loop = loop_range(header, module) if header and header[0] == "genvar" else None
            index = after
            continue
        if token == "begin":
            label = tokens[index + 2] if index + 2 < len(tokens) and tokens[index + 1] == ":" else None
            scopes.append((label, pending_loop))
            pending_loop = None
            index += 3 if label else 1
            continue
        if token == "end":
            if scopes:
                scopes.pop()
            index += 1
            continue
        if (token in modules or token in masters) and index + 2 < len(tokens):
            ahead = index + 1
            if tokens[ahead] == "#":
                ahead = skip_group(tokens, ahead + 1)
            if ahead + 1 < len(tokens) and re.fullmatch(r"[A-Za-z_]\w*", tokens[ahead]) and tokens[ahead + 1] == "(":
                named = [(label, loop) for label, loop in scopes if label]
                if token in masters and token not in modules:
                    module.keeps_cells = True
                else:
                    module.instances.append((token, tokens[ahead], named))
                index = ahead + 1
                continue
        index += 1


def skip_group(tokens, index):
    """Index after the parenthesized group that starts at index."""
    depth = 0
    for ahead in range(index, len(tokens)):
        if tokens[ahead] == "(":
            depth += 1
        elif tokens[ahead] == ")":
            depth -= 1
            if depth == 0:
                return ahead + 1
    return len(tokens)


def loop_range(header, module):
    """(first, last) of a genvar loop, or the unresolved bound as text."""
    text = " ".join(header)
    match = re.match(r"genvar (\w+) = (\w+) ; (\w+) (<=?) (\w+) ;", text)
    if not match:
        return ("unparsed", text)
    values = []
    for word in (match.group(2), match.group(5)):
        values.append(int(word) if word.isdigit() else module.parameters.get(word))
    if None in values:
        return ("unparsed", text)
    first, bound = values
    return (first, bound if match.group(4) == "<=" else bound - 1)


def expand_scopes(scopes, module_name):
    paths = [""]
    for label, loop in scopes:
        if loop is None:
            paths = [f"{path}{label}." for path in paths]
        elif loop[0] == "unparsed":
            raise InputError(f"module {module_name}: can't resolve the generate loop '{loop[1]}' of {label}")
        else:
            paths = [f"{path}{label}[{value}]." for path in paths for value in range(loop[0], loop[1] + 1)]
    return paths


def holds_cells(name, modules, seen=None):
    module = modules[name]
    if module.keeps_cells:
        return True
    seen = seen or set()
    seen.add(name)
    return any(child in modules and child not in seen and holds_cells(child, modules, seen)
               for child, _, _ in module.instances)


class Unit:
    def __init__(self, module):
        self.module = module
        self.paths = []

    @property
    def label(self):
        return f"{compact_paths(self.paths)} ({self.module})"


def compact_paths(paths):
    shapes = []
    for path in paths:
        shape = re.sub(r"\[\d+\]", "[*]", path)
        if shape not in shapes:
            shapes.append(shape)
    numbered = {}
    for shape in shapes:
        match = re.fullmatch(r"(.*?)(\d+)", shape)
        key = match.group(1) if match else shape
        numbered.setdefault(key, []).append(int(match.group(2)) if match else None)
    parts = []
    for key, numbers in numbered.items():
        if len(numbers) > 2 and None not in numbers:
            parts.append(f"{key}{min(numbers)}..{max(numbers)}")
        else:
            parts.extend(f"{key}{number}" if number is not None else key for number in numbers)
    return ", ".join(parts)


def build_units(level, modules, macro_names):
    """Units of a level in RTL order, and each unit instance path's unit."""
    if level not in modules:
        raise InputError(f"no RTL module {level} among the RTL files")
    own_folder = modules[level].folder
    units = []
    by_key = {}
    unit_of_path = {}
    folded = set()

    def walk(module_name, prefix, parent):
        for child, instance, scopes in modules[module_name].instances:
            if child in macro_names or child not in modules:
                continue
            for scope in expand_scopes(scopes, module_name):
                path = f"{prefix}{scope}{instance}"
                own = modules[child].folder == own_folder
                unit = parent
                if holds_cells(child, modules) and (own or parent is None):
                    key = (child, id(parent))
                    if key not in by_key:
                        by_key[key] = Unit(child)
                        units.append(by_key[key])
                    unit = by_key[key]
                    unit.paths.append(path)
                    unit_of_path[path] = unit
                elif own or parent is None:
                    folded.add(child)
                walk(child, path + ".", unit)

    walk(level, "", None)
    return units, unit_of_path, sorted(folded)


# netlist

class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.names = []
        self.masters = []
        self.outputs = []
        self.inputs = []
        self.net_ids = {}
        self.input_ports = set()
        self.output_ports = set()
        self.line_count = 0

    def net(self, name):
        number = self.net_ids.get(name)
        if number is None:
            number = self.net_ids[name] = len(self.net_ids)
        return number


def read_netlist(path, masters, clock_pins):
    text = read_text(path)
    tokens = tokenize(text)
    netlist = Netlist(path)
    netlist.line_count = sum(1 for name in INSTANCE_LINE.findall(text)
                             if name in masters and not masters[name].kind.startswith("BLOCK"))
    widths = {}
    aliases = []
    position = 0

    def fail(message, at=None):
        line = line_of(text, position if at is None else at)
        raise InputError(f"{path}:{line}: {message}")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"expected '{expected}', found '{token}'")
        position += 1
        return token

    def identifier():
        token = take()
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][\w$]*", token):
            fail(f"expected a name, found '{token}'", position - 1)
        return token

    def bit_range():
        take("[")
        high = int(take())
        low = high
        if tokens[position] == ":":
            take(":")
            low = int(take())
        take("]")
        return high, low

    def expression():
        """Bits of a connection, most significant first; None for a constant bit."""
        token = tokens[position]
        if token == "{":
            take("{")
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                count = int(take())
                inner = expression()
                take("}")
                return inner * count
            bits = expression()
            while tokens[position] == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        if "'" in token:
            take()
            return [None] * int(token.split("'")[0] or 32)
        name = identifier()
        if position < len(tokens) and tokens[position] == "[":
            high, low = bit_range()
        elif name in widths:
            high, low = widths[name]
        else:
            return [netlist.net(name)]
        return [netlist.net(bit) for bit in bit_names(name, (high, low))]

    def declaration(kind):
        span = None
        while tokens[position] in ("wire", "reg", "logic", "signed"):
            take()
        if tokens[position] == "[":
            span = bit_range()
        while True:
            name = identifier()
            if span:
                widths[name] = span
            if kind in ("input", "output", "inout"):
                for bit in bit_names(name, span):
                    if kind in ("input", "inout"):
                        netlist.input_ports.add(netlist.net(bit))
                    if kind in ("output", "inout"):
                        netlist.output_ports.add(netlist.net(bit))
            separator = take()
            if separator == ";":
                return
            if separator != ",":
                fail(f"unexpected '{separator}' in a declaration", position - 1)

    def instance(master_name):
        start = position - 1
        master = masters.get(master_name)
        if master is None:
            fail(f"unknown master {master_name}: no LEF defines it", start)
        if tokens[position] == "#":
            fail("parameters on a cell instance", start)
        name = identifier()
        take("(")
        outputs, inputs = [], []
        clocks = clock_pins.get(master_name, set())
        while tokens[position] != ")":
            take(".")
            pin = identifier()
            take("(")
            bits = expression() if tokens[position] != ")" else []
            take(")")
            known = master.pins.get(pin)
            if known is None:
                matches = [value for key, value in master.pins.items() if key.split("[")[0] == pin]
                if not matches:
                    fail(f"{master_name} has no pin {pin}", start)
                known = matches[0]
            direction, use = known
            if use in ("POWER", "GROUND"):
                continue
            clock = use == "CLOCK" or pin in clocks
            for bit in bits:
                if bit is None:
                    continue
                if direction in ("OUTPUT", "INOUT"):
                    outputs.append(bit)
                if direction in ("INPUT", "INOUT"):
                    inputs.append((bit, clock))
            if tokens[position] == ",":
                take(",")
            elif tokens[position] != ")":
                fail(f"unexpected '{tokens[position]}' in the pins of {name}", start)
        take(")")
        take(";")
        netlist.names.append(name)
        netlist.masters.append(master_name)
        netlist.outputs.append(outputs)
        netlist.inputs.append(inputs)

    # Running past the end or reading a bad number in a range means the file is cut short or malformed.
    try:
        take("module")
        netlist.module = identifier()
        if tokens[position] == "(":
            position = skip_group(tokens, position)
        take(";")
        while True:
            start = position
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
                declaration(keyword)
            elif keyword == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    fail("assign of unequal widths", start)
                aliases.extend(zip(left, right))
            elif re.fullmatch(r"[A-Za-z_]\w*", keyword) and re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", tokens[position]):
                instance(keyword)
            else:
                fail(f"can't parse the statement starting with '{keyword}'", start)
        if position != len(tokens):
            fail("more than one module; a flat netlist was expected")
    except IndexError:
        fail("unexpected end of file", len(tokens) - 1)
    except ValueError:
        fail("a bit range that is not a number")

    # An assign joins two nets into one.
    parent = list(range(len(netlist.net_ids)))

    def find(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in aliases:
        if left is not None and right is not None:
            parent[find(left)] = find(right)
    if aliases:
        netlist.outputs = [[find(net) for net in nets] for nets in netlist.outputs]
        netlist.inputs = [[(find(net), clock) for net, clock in pins] for pins in netlist.inputs]
        netlist.input_ports = {find(net) for net in netlist.input_ports}
        netlist.output_ports = {find(net) for net in netlist.output_ports}
    return netlist


def bit_names(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# attribution

def attribute(netlist, masters, unit_of_path, level_row, row_order):
    """Row of every cell and the count of cells that each rule placed."""
    count = len(netlist.names)
    row = [None] * count
    how = collections.Counter()
    anchor = [False] * count
    walkable = [False] * count

    def unit_by_name(name):
        parts = name.split(".")
        found = None
        for depth in range(1, len(parts)):
            unit = unit_of_path.get(".".join(parts[:depth]))
            if unit is not None:
                found = unit
        return found

    # anchors by name, taps and registers
    for cell in range(count):
        master = masters[netlist.masters[cell]]
        unit = unit_by_name(netlist.names[cell])
        if master.kind.startswith("BLOCK"):
            if unit is not None:
                anchor[cell] = True
                row[cell] = unit
            continue
        if master.kind in ("CORE WELLTAP",) or master.kind.startswith("ENDCAP"):
            row[cell] = TAP
            how["tap or end cap"] += 1
        elif master.kind == "CORE SPACER":
            row[cell] = FILL
            how["fill or decap"] += 1
        elif unit is not None:
            row[cell] = unit
            anchor[cell] = True
            how["instance name"] += 1
        elif any(use == "CLOCK" for _, use in master.pins.values()):
            row[cell] = level_row
            anchor[cell] = True
            how["register of the level"] += 1
        else:
            walkable[cell] = True

    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for cell in range(count):
        for net in netlist.outputs[cell]:
            drivers[net].append(cell)
        for net, clock in netlist.inputs[cell]:
            loads[net].append((cell, clock))

    # clock tree
    blocking = [0] * count
    has_load = [False] * count
    for cell in range(count):
        if not walkable[cell]:
            continue
        for net in netlist.outputs[cell]:
            if net in netlist.output_ports:
                blocking[cell] += 1
            for _, clock in loads[net]:
                has_load[cell] = True
                if not clock:
                    blocking[cell] += 1
    queue = [cell for cell in range(count) if walkable[cell] and has_load[cell] and blocking[cell] == 0]
    while queue:
        cell = queue.pop()
        walkable[cell] = False
        row[cell] = CLOCK_TREE
        how["clock tree"] += 1
        for net, clock in netlist.inputs[cell]:
            if clock:
                continue
            for driver in drivers[net]:
                if walkable[driver] and blocking[driver] > 0:
                    blocking[driver] -= 1
                    if blocking[driver] == 0 and has_load[driver]:
                        queue.append(driver)

    # Gates and other anchors that drive only clocks take no part in the
    # forward walk, so an enable cone counts to the units that drive it.
    drives_clock = [False] * count
    for cell in range(count):
        nets = netlist.outputs[cell]
        if anchor[cell] and nets and all(loads[net] for net in nets):
            drives_clock[cell] = all(
                net not in netlist.output_ports and all(clock or row[load] == CLOCK_TREE for load, clock in loads[net])
                for net in nets)

    rank = {unit: index for index, unit in enumerate(row_order)}

    def vote(ballots):
        tally = collections.Counter(ballots)
        return min(tally, key=lambda unit: (-tally[unit], rank[unit]))

    def walk(sources, toward_inputs):
        """Unit of every open cell by its nearest sources, in one direction."""
        unit = dict(sources)
        distance = dict.fromkeys(unit, 0)
        frontier = list(unit)
        level = 0
        while frontier:
            reached = []
            for cell in frontier:
                nets = [net for net, _ in netlist.inputs[cell]] if toward_inputs else netlist.outputs[cell]
                for net in nets:
                    neighbours = drivers[net] if toward_inputs else [load for load, _ in loads[net]]
                    for other in neighbours:
                        if walkable[other] and other not in distance:
                            distance[other] = level + 1
                            reached.append(other)
            for cell in reached:
                ballots = []
                if toward_inputs:
                    for net in netlist.outputs[cell]:
                        ballots += [unit[load] for load, _ in loads[net] if distance.get(load) == level]
                else:
                    for net, _ in netlist.inputs[cell]:
                        ballots += [unit[driver] for driver in drivers[net] if distance.get(driver) == level]
                unit[cell] = vote(ballots)
            frontier = reached
            level += 1
        return unit

    def settle(found, way):
        for cell in range(count):
            if walkable[cell] and cell in found:
                row[cell] = found[cell]
                walkable[cell] = False
                how[way] += 1

    # walks
    anchors = {cell: row[cell] for cell in range(count) if anchor[cell]}
    forward = walk({cell: unit for cell, unit in anchors.items() if not drives_clock[cell]}, True)
    backward = walk(anchors, False)
    settle(forward, "forward walk")
    settle(backward, "backward walk")

    placed = {cell: row[cell] for cell in range(count) if row[cell] in rank}
    settle(walk(placed, True), "second forward walk")
    for cell in range(count):
        if walkable[cell]:
            row[cell] = BOUNDARY
            how["ports and macro pins only"] += 1
    return row, how


class Tally:
    """Cells and area of every row of one netlist, and its macros."""

    def __init__(self, netlist, masters, row, how):
        self.how = how
        self.cells = collections.Counter()
        self.area = collections.Counter()
        self.macros = collections.defaultdict(lambda: [0, 0.0])
        self.standard = 0
        self.standard_area = 0.0
        for cell, name in enumerate(netlist.masters):
            master = masters[name]
            if master.kind.startswith("BLOCK"):
                self.macros[name][0] += 1
                self.macros[name][1] += master.area
                continue
            self.standard += 1
            self.standard_area += master.area
            if row[cell] is None:
                raise InputError(f"{netlist.path}: {netlist.names[cell]} fell through every rule")
            self.cells[row[cell]] += 1
            self.area[row[cell]] += master.area
        if sum(self.cells.values()) != netlist.line_count:
            raise InputError(f"{netlist.path}: the rows hold {sum(self.cells.values())} standard cells,"
                             f" but the netlist has {netlist.line_count} instance lines of standard cells")


# report

def level_report(level, level_dir, modules, masters, clock_pins):
    synth_path = Path(level_dir) / "synth.v"
    routed_path = Path(level_dir) / "final.v"
    macro_names = {name for name, master in masters.items() if master.kind.startswith("BLOCK")}
    units, unit_of_path, folded = build_units(level, modules, macro_names)
    level_row = f"{level} (own registers)"
    row_order = units + [level_row]

    tallies = []
    for path in (synth_path, routed_path):
        netlist = read_netlist(path, masters, clock_pins)
        if netlist.module != level:
            raise InputError(f"{path}: module {netlist.module}, expected {level}")
        for name in set(netlist.masters):
            if name in macro_names and name not in clock_pins:
                raise InputError(f"{path}: macro {name} has no liberty given, so its clock pins are unknown")
        row, how = attribute(netlist, masters, unit_of_path, level_row, row_order)
        tallies.append(Tally(netlist, masters, row, how))
        del netlist, row

    rows = []
    for key in row_order + [CLOCK_TREE, TAP, FILL, BOUNDARY]:
        always = isinstance(key, Unit) or key in (CLOCK_TREE, TAP)
        if not always and not any(tally.cells[key] for tally in tallies):
            continue
        label = key.label if isinstance(key, Unit) else key
        copies = str(len(key.paths)) if isinstance(key, Unit) else "-"
        columns = []
        for tally in tallies:
            columns += [str(tally.cells[key]), f"{tally.area[key]:.2f}"]
        rows.append([label, copies] + columns)
    total = ["total", "-"]
    for tally in tallies:
        total += [str(tally.standard), f"{tally.standard_area:.2f}"]
    rows.append(total)

    macro_rows = []
    for name in sorted(set(tallies[0].macros) | set(tallies[1].macros)):
        columns = []
        for tally in tallies:
            number, area = tally.macros.get(name, (0, 0.0))
            columns += [str(number), f"{area:.2f}"]
        macro_rows.append([f"macro {name}", "-"] + columns)

    header = ["unit", "copies", "synthesized cells", "synthesized area um2", "routed cells", "routed area um2"]
    lines = [f"{level}: standard cells by RTL unit", ""]
    lines += table(header, rows, macro_rows)
    lines.append("")
    for name, tally in zip(("synthesized", "routed"), tallies):
        ways = ", ".join(f"{way} {number}" for way, number in sorted(tally.how.items()))
        lines.append(f"{name} netlist, cells by rule: {ways}")
    if folded:
        lines.append("modules without registers, counted with their parent: " + ", ".join(folded))
    lines.append(f"inputs: {synth_path}, {routed_path}")
    return lines


def table(header, rows, macro_rows):
    widths = [max(len(line[column]) for line in [header] + rows + macro_rows) for column in range(len(header))]

    def render(line):
        cells = [line[0].ljust(widths[0])] + [line[column].rjust(widths[column]) for column in range(1, len(line))]
        return "  ".join(cells).rstrip()

    rule = "  ".join("-" * width for width in widths)
    output = [render(header), rule]
    output += [render(line) for line in rows[:-1]]
    output += [rule, render(rows[-1])]
    if macro_rows:
        output += ["", "macros, not in the total:"] + [render(line) for line in macro_rows]
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=DIR, where DIR holds synth.v and final.v of the module NAME")
    parser.add_argument("--rtl", nargs="+", default=sorted(str(path) for path in ROOT.glob("rtl/*/*.sv")),
                        help="RTL files of every level")
    parser.add_argument("--lef", nargs="+", default=[str(path) for path in DEFAULT_LEFS],
                        help="cell and macro LEFs")
    parser.add_argument("--lib", nargs="+", default=[str(path) for path in DEFAULT_LIBS],
                        help="liberty files of the macros, for their clock pins")
    parser.add_argument("--out", default=str(NOTES), help="copy of the report")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        clock_pins = read_clock_pins(args.lib)
        modules = read_rtl(args.rtl, masters)
        report = []
        for spec in args.level:
            level, separator, level_dir = spec.partition("=")
            if not separator:
                raise InputError(f"--level {spec}: NAME=DIR expected")
            report += level_report(level, level_dir, modules, masters, clock_pins) + [""]
        report.append(RULE)
        report.append("LEFs: " + ", ".join(args.lef))
        report.append("liberty: " + ", ".join(args.lib))
    except InputError as error:
        print(f"unit_cells: {error}", file=sys.stderr)
        return 1

    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
