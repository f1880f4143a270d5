#!/usr/bin/env python3
"""Supply current against time of a zdec netlist: zero-delay toggles from Verilator, placed in time by OpenSTA
arrivals at TT and charged by extracted net capacitance and Liberty internal energy."""

import argparse
import bisect
import gzip
import math
import re
import sys
import tomllib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import chain_sim  # noqa: E402
import ir_map  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
VOLTS = 0.7
BIN_PS = 10
SHIFT_PS = 5000
FUNC_PS = 1000
GROUPS = 4
# A zero-delay toggle belongs to the latest stimulus at most this long before it. The cell models delay every
# flop output by 50 ps (scripts/chain_sim.py), and nothing else in them has a delay.
SETTLE_PS = 100
OWN_ICG = "ICGx1_ASAP7_75t_L"
TILE_MACRO = "fakeram7_64x256"
CATEGORIES = ("clock", "registers", "logic")


class InputError(Exception):
    pass


def fail(message):
    print(f"shift_current: FAIL: {message}")
    sys.exit(1)


def plain(name):
    """A name without its escape, and a bit of an escaped vector (\\name [0]) written as name[0]."""
    return name.replace("\\", "").replace(" ", "")


# Netlist

def read_connections(path):
    """Instances of a flat netlist with their pin connections, the ports, and the netlist's assign aliases."""
    text = path.read_text()
    body = text[text.index(";") + 1:]
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text, re.M):
        direction, high, low, name = match.groups()
        bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        for bit in bits:
            ports[bit] = direction
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+ |\S+)\s*;", body, re.M):
        aliases[plain(match[2])] = plain(match[1])
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s(?:\[\d+\])?|[^()\s]*)\s*\)", re.S)
    for match in statement.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connected = {}
        found = connection.findall(pins)
        if len(found) != len(re.findall(r"\.\w+\s*\(", pins)):
            raise InputError(f"unparsed pin connection of {plain(name)} in {path}")
        for pin, net in found:
            if net.startswith("{"):
                nets = [plain(item) for item in re.findall(r"\\\S+\s(?:\[\d+\])?|[^,\s{}]+", net)]
                for bit, item in enumerate(reversed(nets)):
                    connected[f"{pin}[{bit}]"] = item
            elif net:
                connected[pin] = plain(net)
        instances[plain(name)] = (master, connected)
    if not instances:
        raise InputError(f"no instances in {path}")
    return ports, aliases, instances


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"\\]+|\\', re.S)


def parse_liberty_group(tokens, position):
    """One group body from just after its brace: (attributes, children), and the position after the closing brace."""
    attributes, children = {}, []
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            attributes[name] = tokens[position + 2].strip('"')
            position += 3
        elif tokens[position + 1] == "(":
            end = tokens.index(")", position + 2)
            arguments = [token.strip('"') for token in tokens[position + 2:end] if token not in (",", "\\")]
            position = end + 1
            if tokens[position] == "{":
                body, position = parse_liberty_group(tokens, position + 1)
                children.append((name, arguments, body))
                continue
            attributes[name] = arguments
        else:
            raise InputError(f"unparsed Liberty text near {' '.join(tokens[position:position + 6])!r}")
        if tokens[position] == ";":
            position += 1
    return (attributes, children), position + 1


def read_liberty_cells(paths, wanted):
    """The wanted cells of a list of Liberty files, each as its attributes and child groups."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            if match[1] not in wanted or match[1] in cells:
                continue
            depth, position = 1, match.end()
            for brace in re.finditer(r"[{}]", text[position:]):
                depth += 1 if brace[0] == "{" else -1
                if depth == 0:
                    break
            block = text[position:position + brace.end()]
            tokens = [token for token in LIBERTY_TOKEN.findall(block) if token != "\\"]
            cells[match[1]], _ = parse_liberty_group(tokens, 0)
    missing = sorted(wanted - cells.keys())
    if missing:
        raise InputError(f"no Liberty view for {len(missing)} cells, e.g. {missing[:3]}")
    return cells


def liberty_table(group):
    attributes, _ = group
    values = numpy.array([[float(value) for value in row.split(",")] for row in attributes["values"]])
    first = [float(value) for value in attributes["index_1"][0].split(",")] if "index_1" in attributes else [0.0]
    second = [float(value) for value in attributes["index_2"][0].split(",")] if "index_2" in attributes else None
    if second is None:
        values = values.reshape(len(first), 1) if values.size == len(first) else values.reshape(1, 1)
    return numpy.array(first if values.shape[0] > 1 else [0.0]), numpy.array(second or [0.0]), values


def lookup(table, slew, load):
    """Clamped bilinear lookup of a Liberty table by input slew (ps) and load (fF)."""
    first, second, values = table
    rows = [numpy.interp(load, second, row) if len(second) > 1 else row[0] for row in values]
    return float(numpy.interp(slew, first, rows)) if len(first) > 1 else float(rows[0])


def when_code(text):
    """A Liberty when condition as Python on 0 and 1 pin values, or None for a group without one."""
    if text is None:
        return None
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"pins[{match[0]!r}]", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(f"({expression}) & 1", text, "eval")


class Cell:
    """Pin directions and capacitances, internal energy tables (fJ) and leakage (pW) of one Liberty cell. A
    macro's energy is left out, since its power comes from the specification's estimates."""

    def __init__(self, name, group, macro):
        attributes, children = group
        self.name = name
        self.macro = macro
        # The kit gives leakage by state, so a cell without a total takes the mean of its VDD states.
        states = [float(child[2][0]["value"]) for child in children
                  if child[0] == "leakage_power" and child[2][0].get("related_pg_pin") == "VDD"]
        total = attributes.get("cell_leakage_power")
        self.leakage = 0.0 if macro else float(total) if total else sum(states) / len(states) if states else 0.0
        self.direction, self.capacitance, self.energy = {}, {}, {}
        for kind, arguments, (pin_attributes, pin_children) in children:
            if kind not in ("pin", "bus"):
                continue
            pin = arguments[0]
            self.direction[pin] = pin_attributes.get("direction", "input")
            self.capacitance[pin] = float(pin_attributes.get("capacitance", 0.0))
            groups = []
            for group_kind, _, group in pin_children if not macro else []:
                if group_kind != "internal_power":
                    continue
                tables = {edge: liberty_table(child) for table_kind, _, child in group[1]
                          for edge in ("rise", "fall") if table_kind == f"{edge}_power"}
                if set(tables) == {"rise", "fall"}:
                    groups.append((group[0].get("related_pin"), when_code(group[0].get("when")), tables))
            self.energy[pin] = groups

    def pin(self, name):
        """A pin, or the bus that holds a bit."""
        if name in self.direction:
            return name
        bus = name.split("[")[0]
        if bus in self.direction:
            return bus
        raise InputError(f"{self.name} has no pin {name} in its Liberty view")


# Parasitics, timing and traces

def read_spef_caps(path):
    """Total extracted capacitance of every net in fF."""
    names, caps, unit = {}, {}, None
    with path.open() as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                number, scale = line.split()[1:3]
                unit = float(number) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                caps[plain(names.get(key, key))] = float(total) * unit
            elif line.startswith("*") and names is not None and re.match(r"\*\d+ ", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
    if unit is None or not caps:
        raise InputError(f"{path} has no *C_UNIT or no *D_NET")
    return caps


class Timing:
    """Arrivals (ps) of every driver by clock edge and transition, slews of every pin, and the clock edges."""

    def __init__(self, path):
        self.arrivals, self.slews, self.edges = {}, {}, {}
        with path.open() as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split()
                if line.startswith("# sdc create_clock"):
                    name = re.search(r"-name (\S+)", line)[1]
                    period = float(re.search(r"-period (\S+)", line)[1])
                    waveform = re.search(r"-waveform \{(\S+) (\S+)\}", line)
                    rise, fall = (float(waveform[1]), float(waveform[2])) if waveform else (0.0, period / 2)
                    self.edges[(name, "^")], self.edges[(name, "v")] = rise, fall
                elif line.startswith("#"):
                    continue
                elif fields[0] == "S" and len(fields) == 4:
                    self.slews[plain(fields[1])] = (float(fields[2]), float(fields[3]))
                elif fields[0] == "A" and len(fields) == 8:
                    low, high = float(fields[5]), float(fields[6])
                    if not (-1e29 < low <= high < 1e29):
                        raise InputError(f"{path}:{number}: no earliest or latest arrival: {line.strip()}")
                    pin = self.arrivals.setdefault(plain(fields[1]), {})
                    pin[(fields[2], fields[3], fields[4])] = (low, high, fields[7] == "1")
                else:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()!r}")
        if not self.edges or not self.arrivals:
            raise InputError(f"{path} has no clock or no arrival")


def read_vcd(path, scope):
    """Changes of every signal directly in scope: {name or bit: [(time_ps, value), ...]}."""
    codes, changes, stack, unit = {}, {}, [], None
    with path.open() as lines:
        for line in lines:
            if line.startswith("$timescale"):
                if "$end" not in line:
                    line += next(lines, "")
                match = re.search(r"(\d+)\s*(ps|ns|fs)", line)
                unit = int(match[1]) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[match[2]]
            elif line.startswith(" ") or line.startswith("$"):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "$scope":
                    stack.append(fields[2])
                elif fields[0] == "$upscope":
                    stack.pop()
                elif fields[0] == "$var" and ".".join(stack) == scope:
                    width, code, name = int(fields[2]), fields[3], fields[4]
                    if width == 1:
                        bits = [name]
                    else:
                        high, low = map(int, re.fullmatch(r"\[(\d+):(\d+)\]", fields[5]).groups())
                        bits = [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
                    codes.setdefault(code, []).extend(bits)
                elif fields[0] == "$enddefinitions":
                    break
        if unit is None or not codes:
            raise InputError(f"{path} has no timescale or no signal in {scope}")
        for bits in codes.values():
            for bit in bits:
                changes[bit] = []
        time = 0.0
        for line in lines:
            head = line[0]
            if head == "#":
                time = int(line[1:]) * unit
            elif head in "01":
                for bit in codes.get(line[1:].strip(), ()):
                    changes[bit].append((time, line[0]))
            elif head == "b":
                value, code = line[1:].split()
                bits = codes.get(code)
                if bits:
                    value = value.rjust(len(bits), "0")
                    for bit, digit in zip(bits, value):
                        history = changes[bit]
                        if not history or history[-1][1] != digit:
                            history.append((time, digit))
    return changes


# Preparation of the simulations

def write_if_changed(path, text):
    """Files that the simulation builds read are left as they are when their text is the same, so that an edit of
    this script rebuilds no simulation."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def prepare(arguments):
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    chains = chain_sim.read_chains(arguments.chains)
    ports, _, instances = read_connections(arguments.netlist)
    shapes = chain_sim.macro_shapes(ROOT / "rtl/macros")
    masters = {master for master, _ in instances.values() if master not in shapes}
    if OWN_ICG not in masters:
        raise InputError(f"{arguments.netlist} has no {OWN_ICG}, whose model comes from tb/zdec_cell_models.sv")
    # The kit's clock gate model is for timing simulators, so the clock gates take the bench's own model.
    chain_sim.write_cell_models(masters - {OWN_ICG}, Path(arguments.cells), work / "cells.v.new")
    write_if_changed(work / "cells.v", (work / "cells.v.new").read_text())
    (work / "cells.v.new").unlink()

    # Ports and the held inputs of the scan harness
    widths = {}
    for bit, direction in ports.items():
        name = bit.split("[")[0]
        widths[name] = (direction, widths.get(name, (direction, 0))[1] + 1)
    lines = [f"// Generated by scripts/shift_current.py for {arguments.netlist.name}", ""]
    lines.append(f"localparam int LONGEST = {max(len(chain) for chain in chains)};")
    for name, (direction, width) in widths.items():
        if name in chain_sim.SCAN_PORTS:
            continue
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"{'logic' if direction == 'input' else 'wire'} {vector}{name};")
    connections = []
    for name in widths:
        signal = f"scan_clk[{name[-1]}]" if re.fullmatch(r"scan_clk[0-3]", name) else name
        connections.append(f"  .{name}({signal})")
    lines += ["", "zdec dut (", ",\n".join(connections), ");", "", "task automatic hold_inputs;"]
    for name, (direction, width) in widths.items():
        if direction == "input" and name not in chain_sim.SCAN_PORTS:
            value = chain_sim.HELD_VALUES.get(name)
            lines.append(f"  {name} = {value if value is not None else chain_sim.random_word(width)};")
    lines += ["endtask", ""]
    write_if_changed(work / "zdec_current_ports.svh", "\n".join(lines))

    # Tile cache writes, which the workload wrapper reports so that the traced stretch can hold a raw fill
    tiles = sorted(name for name, (master, _) in instances.items() if master == TILE_MACRO)
    if len(tiles) != 8:
        raise InputError(f"expected 8 {TILE_MACRO} macros in {arguments.netlist}, found {len(tiles)}")
    bits = [f"bench.dut.\\{name} .ce_in && bench.dut.\\{name} .we_in" for name in tiles]
    lines = [f"// Generated by scripts/shift_current.py for {arguments.netlist.name}", "",
             "wire [7:0] tile_writes = {" + ",\n  ".join(reversed(bits)) + "};", ""]
    write_if_changed(work / "zdec_current_watch.svh", "\n".join(lines))

    # Only the netlist's own nets are traced. Tracing off in a module also stops it below the module, so it is
    # turned off only in the leaf models.
    lines = ["`verilator_config"]
    lines += [f'tracing_off -file "*/{Path(path).name}"' for path in arguments.untraced]
    lines.append('tracing_off -file "*/cells.v"')
    write_if_changed(work / "trace.vlt", "\n".join(lines) + "\n")
    print(f"shift_current: {len(instances)} instances, {len(masters)} cell types, {len(tiles)} tile cache macros, "
          f"chains of up to {max(len(chain) for chain in chains)} flops")


# Charges and their times

MACRO_PORTS = {
    "fakeram7_64x256": [("clk", "ce_in")],
    "fakeram7_64x28": [("clk", "ce_in")],
    "fakeram_256x64": [("clk", "ce_in")],
    "fakeregfile_64x64": [("wclk", "wen_in"), ("rclk", "ren_in")],
}
MACRO_OUTPUTS = {"fakeregfile_64x64": "rdata_out"}


class Design:
    """The netlist with its Liberty cells and extracted capacitances: each net's driver, sinks and load."""

    def __init__(self, netlist, library_list, spef):
        self.ports, aliases, self.instances = read_connections(netlist)
        libraries = [Path(path.replace("_SS_", "_TT_")) for path in library_list.read_text().split()]
        for path in libraries:
            if not path.is_file():
                raise InputError(f"no TT view {path}")
        masters = {master for master, _ in self.instances.values()}
        groups = read_liberty_cells(libraries, masters)
        self.cells = {master: Cell(master, groups[master], master in MACRO_PORTS) for master in masters}
        unknown = sorted(masters & MACRO_PORTS.keys() ^ {m for m in masters if self.cells[m].macro})
        if unknown:
            raise InputError(f"macros without a port list: {unknown}")
        self.caps = read_spef_caps(spef)
        self.drivers, self.sinks, self.port_loads = {}, {}, {}
        for inst, (master, pins) in self.instances.items():
            cell = self.cells[master]
            for pin, net in pins.items():
                direction = cell.direction[cell.pin(pin)]
                if direction == "output":
                    if net in self.drivers:
                        raise InputError(f"net {net} has two drivers, {self.drivers[net]} and {inst}/{pin}")
                    self.drivers[net] = (inst, pin)
                elif direction == "input":
                    self.sinks.setdefault(net, []).append((inst, pin))
        ports_of = {port: port for port in self.ports}
        ports_of.update({port: wire for wire, port in aliases.items()})
        for port, direction in self.ports.items():
            net = ports_of[port]
            if direction == "input":
                self.drivers[net] = ("", port)
            else:
                self.port_loads[net] = OUTPUT_LOAD_FF
        self.aliases = {wire: port for wire, port in aliases.items()}
        self.leakage_ma = {inst: self.cells[master].leakage * 1e-9 / VOLTS
                           for inst, (master, _) in self.instances.items()}

    def category(self, inst, timing):
        master = self.instances[inst][0]
        if self.cells[master].macro:
            return "logic"
        if re.match(r"(SDF|DFF)", master):
            return "registers"
        pins = self.instances[inst][1]
        for pin in pins:
            arrivals = timing.arrivals.get(f"{inst}/{pin}", {})
            if any(flag for _, _, flag in arrivals.values()):
                return "clock"
        return "logic"


OUTPUT_LOAD_FF = 10.0


class Charges:
    """Charge (fC) that one toggle draws from VDD and into VSS, by the cell that draws it and its category.

    The driver charges its load from VDD or discharges it into VSS, and every internal energy passes through both
    rails. The driver's energy is that of its arcs from the inputs that toggled with it, and each sink adds its
    input pin's own energy (a flop's clock pin, say). Of the groups that Liberty gives for an arc or pin, those whose
    when condition holds on the settled pin values count, and all of them where none holds."""

    def __init__(self, design, timing, trace):
        self.design, self.timing, self.trace = design, timing, trace
        self.loads = {}

    def slew(self, pin):
        slews = self.timing.slews.get(pin)
        if slews is None:
            raise InputError(f"no slew for {pin}")
        return slews

    def load(self, net):
        if net not in self.loads:
            design = self.design
            sinks = design.sinks.get(net, [])
            if net not in design.caps and (sinks or net in design.port_loads):
                raise InputError(f"net {net} has no extracted capacitance")
            load = design.caps.get(net, 0.0) + design.port_loads.get(net, 0.0)
            for sink, sink_pin in sinks:
                cell = design.cells[design.instances[sink][0]]
                load += cell.capacitance[cell.pin(sink_pin)]
            self.loads[net] = load
        return self.loads[net]

    def pin_values(self, inst, stimulus):
        _, pins = self.design.instances[inst]
        return {pin: int(self.trace.value_at(net, stimulus + SETTLE_PS)) for pin, net in pins.items()
                if net in self.trace.values}

    def energy(self, inst, pin, groups, rise, load, stimulus, toggled):
        """Mean energy (fJ) of the groups that apply, each at its related pin's slew (or the pin's own) and the
        load."""
        values = self.pin_values(inst, stimulus)
        chosen = [group for group in groups if group[0] is None or group[0] in toggled] or groups
        holding = [group for group in chosen if group[1] is None or eval(group[1], {"pins": values})]
        total = 0.0
        for related, _, tables in holding or chosen:
            slew = sum(self.slew(f"{inst}/{related}")) / 2 if related else self.slew(f"{inst}/{pin}")[0 if rise else 1]
            total += lookup(tables["rise" if rise else "fall"], slew, load)
        return total / len(holding or chosen)

    def of(self, net, stimulus, rise):
        design, trace = self.design, self.trace
        inst, pin = design.drivers[net]
        load = self.load(net)
        parts = {}

        def add(cell_name, category, vdd, vss):
            entry = parts.setdefault((cell_name, category), [0.0, 0.0])
            entry[0] += vdd
            entry[1] += vss

        if inst:
            cell = design.cells[design.instances[inst][0]]
            category = design.category(inst, self.timing)
            switching = load * VOLTS
            add(inst, category, switching if rise else 0.0, 0.0 if rise else switching)
            if not cell.macro:
                groups = cell.energy[cell.pin(pin)]
                if not groups:
                    raise InputError(f"{cell.name}/{pin} has no internal power arc in its Liberty view")
                inputs = design.instances[inst][1]
                toggled = {related for related, _, _ in groups
                           if related and trace.toggled(inputs[related], stimulus)}
                internal = self.energy(inst, pin, groups, rise, load, stimulus, toggled) / VOLTS
                add(inst, category, internal, internal)

        for sink, sink_pin in design.sinks.get(net, []):
            cell = design.cells[design.instances[sink][0]]
            groups = cell.energy[cell.pin(sink_pin)]
            if groups:
                internal = self.energy(sink, sink_pin, groups, rise, 0.0, stimulus, set()) / VOLTS
                add(sink, design.category(sink, self.timing), internal, internal)
        return parts


class Trace:
    """Settled toggles of one traced simulation, each with the stimulus that caused it."""

    def __init__(self, path, scope, design):
        changes = read_vcd(path, scope)
        self.start = min(history[0][0] for history in changes.values() if history)
        self.values, self.times = {}, {}
        missing = []
        for net in design.drivers:
            name = net if net in changes else design.aliases.get(net)
            if name not in changes or not changes[name]:
                missing.append(net)
                continue
            self.values[net] = changes[name]
        if missing:
            raise InputError(f"{len(missing)} driven nets are not in the trace {path}, e.g. {missing[:3]}")

        # Stimuli: clock port edges by name and data port changes as the virtual clock ports
        self.stimuli = {}
        for port, direction in design.ports.items():
            if direction != "input":
                continue
            history = self.values[port]
            for time, value in history[1:]:
                pair = (port, "^" if value == "1" else "v") if port in CLOCK_PORTS else ("ports", "^")
                self.stimuli.setdefault(time, set()).add(pair)
        # Changes at the stimulus where the trace opens come out as initial values, and what follows them within
        # the settling time has that stimulus, whose toggles are never measured.
        self.stimuli.setdefault(self.start, set())
        self.stimulus_times = sorted(self.stimuli)
        if not self.stimulus_times:
            raise InputError(f"{path} has no port change")

    def toggles(self, begin, end):
        """(net, stimulus time, rise) of every settled toggle whose stimulus lies in [begin, end)."""
        events = []
        for net, history in self.values.items():
            previous = history[0][1]
            group, before = None, None
            for time, value in history[1:]:
                index = bisect.bisect_right(self.stimulus_times, time) - 1
                if index < 0 or time - self.stimulus_times[index] > SETTLE_PS:
                    raise InputError(f"net {net} changes at {time:.0f} ps, with no port change in the "
                                     f"{SETTLE_PS} ps before")
                stimulus = self.stimulus_times[index]
                if stimulus != group:
                    if group is not None and before != previous and begin <= group < end:
                        events.append((net, group, previous == "1"))
                    group, before = stimulus, previous
                previous = value
            if group is not None and before != previous and begin <= group < end:
                events.append((net, group, previous == "1"))
        if not events:
            raise InputError(f"no toggle between {begin:.0f} and {end:.0f} ps")
        return events

    def value_at(self, net, time):
        """The value after every change up to and including time."""
        if net not in self.times:
            self.times[net] = [change for change, _ in self.values[net]]
        index = bisect.bisect_right(self.times[net], time) - 1
        return self.values[net][max(index, 0)][1]

    def toggled(self, net, stimulus):
        return net in self.values and self.value_at(net, stimulus - 0.5) != self.value_at(net, stimulus + SETTLE_PS)


CLOCK_PORTS = ("clk", "ring_clk", "scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3")


class Profile:
    """Charge per 1 ps over a span, per rail, with sums by stimulus clock, edge and category."""

    def __init__(self, begin, length):
        self.begin, self.length = begin, length
        self.rails = numpy.zeros((2, length + 1))
        self.sums, self.labels = {}, {}
        self.items = []

    def add(self, start, end, parts, labels):
        """Charges that draw evenly from start to end (ps), with their sums by stimulus label and category."""
        vdd = sum(part[0] for part in parts.values())
        vss = sum(part[1] for part in parts.values())
        for label in labels:
            for (_, category), (part_vdd, part_vss) in parts.items():
                entry = self.sums.setdefault((label, category), [0.0, 0.0])
                entry[0] += part_vdd / len(labels)
                entry[1] += part_vss / len(labels)
        low = int(math.floor(start - self.begin))
        high = max(low + 1, int(math.ceil(end - self.begin)))
        if low < 0 or high > self.length:
            raise InputError(f"a charge from {start:.0f} to {end:.0f} ps lies outside the analysed span")
        for rail, charge in ((0, vdd), (1, vss)):
            density = charge / (high - low)
            self.rails[rail, low] += density
            self.rails[rail, high] -= density
        for label in labels:
            rails = self.labels.setdefault(label, numpy.zeros((2, self.length + 1)))
            for rail, charge in ((0, vdd), (1, vss)):
                density = charge / (high - low) / len(labels)
                rails[rail, low] += density
                rails[rail, high] -= density
        self.items.append((low, high, parts))

    def per_ps(self):
        return numpy.cumsum(self.rails, axis=1)[:, :self.length]


def place(trace, design, timing, charges, begin, end, profile):
    """Each toggle's charge spread evenly over its window: its driver's earliest to latest arrival after the
    stimulus edge, widened by half the driver's slew on each side."""
    windows = {}
    missing = []
    for net, stimulus, rise in trace.toggles(begin, end):
        pairs = trace.stimuli[stimulus]
        if (net, frozenset(pairs), rise) not in windows:
            inst, pin = design.drivers[net]
            driver = f"{inst}/{pin}" if inst else pin
            arrivals = timing.arrivals.get(driver, {})
            matched = [(pair, arrivals[(*pair, "rise" if rise else "fall")]) for pair in sorted(pairs)
                       if (*pair, "rise" if rise else "fall") in arrivals]
            if not matched:
                missing.append(f"{driver} {'rise' if rise else 'fall'} after {sorted(pairs)}")
                continue
            low = min(arrival[0] - timing.edges[pair] for pair, arrival in matched)
            high = max(arrival[1] - timing.edges[pair] for pair, arrival in matched)
            slew = charges.slew(driver)[0 if rise else 1]
            windows[(net, frozenset(pairs), rise)] = (low - slew / 2, high + slew / 2, [pair for pair, _ in matched])
        low, high, labels = windows[(net, frozenset(pairs), rise)]
        profile.add(stimulus + low, stimulus + high, charges.of(net, stimulus, rise), labels)
    if missing:
        raise InputError(f"{len(missing)} toggles have no arrival from their stimulus, e.g. {missing[:3]}")


def place_macros(trace, design, timing, begin, end, profile, milliwatts):
    """The specification's SRAM power as an energy per access (its power over one 1 ns core cycle, shared between
    the ports of a two-port macro), drawn evenly from the clock pin's arrival to the latest read data arrival.
    These charges are estimates."""
    accesses = 0
    for inst, (master, pins) in design.instances.items():
        if master not in MACRO_PORTS:
            continue
        if master not in milliwatts:
            raise InputError(f"no SRAM power estimate for {master}")
        output = MACRO_OUTPUTS.get(master, "rd_out")
        charge = milliwatts[master] * FUNC_PS / len(MACRO_PORTS[master]) / VOLTS
        parts = {(inst, "sram"): [charge, charge]}
        for clock_pin, enable_pin in MACRO_PORTS[master]:
            net = pins[clock_pin]
            inst_driver, pin_driver = design.drivers[net]
            clock_arrivals = timing.arrivals.get(f"{inst_driver}/{pin_driver}", {})
            for time, value in trace.values[net][1:]:
                index = bisect.bisect_right(trace.stimulus_times, time) - 1
                stimulus = trace.stimulus_times[index]
                if value != "1" or not begin <= stimulus < end:
                    continue
                if trace.value_at(pins[enable_pin], stimulus - 0.5) != "1":
                    continue
                windows = []
                for pair in trace.stimuli[stimulus]:
                    if (*pair, "rise") not in clock_arrivals:
                        continue
                    outputs = [timing.arrivals.get(f"{inst}/{bit}", {}).get((*pair, edge))
                               for bit in pins if bit.startswith(output + "[") for edge in ("rise", "fall")]
                    if not outputs or None in outputs:
                        raise InputError(f"{inst} has read data without an arrival from {pair}")
                    edge = timing.edges[pair]
                    windows.append((clock_arrivals[(*pair, "rise")][0] - edge,
                                    max(arrival[1] for arrival in outputs) - edge, pair))
                if not windows:
                    raise InputError(f"the clock of {inst} rises at {time:.0f} ps with no clock arrival")
                low, high, pair = min(windows)
                profile.add(stimulus + low, stimulus + high, parts, [pair])
                accesses += 1
    return accesses


def read_marks(path):
    marks = {}
    for line in path.read_text().splitlines():
        if match := re.fullmatch(r"MARK (\w+) ([\d.]+)", line):
            marks[match[1]] = float(match[2]) * 1e3
    return marks


def read_estimates(path):
    try:
        return tomllib.loads(path.read_text())["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"{path}: no [power] macro_mw ({error})") from None


def bins_of(per_ps):
    """Charge per 1 ps to current per bin in mA."""
    usable = per_ps.shape[1] // BIN_PS * BIN_PS
    return per_ps[:, :usable].reshape(2, -1, BIN_PS).sum(axis=2) / BIN_PS


class Case:
    """One analysed stretch: its current per bin and rail (mA), with the bin times from its origin."""

    def __init__(self, name, current, origin_ps, span_ps, profile, constant_ma, periods=1):
        self.name, self.current, self.origin, self.span = name, current, origin_ps, span_ps
        self.profile, self.constant, self.periods = profile, constant_ma, periods

    def figures(self):
        lines = []
        for rail, label in enumerate(("VDD", "VSS")):
            peak = int(numpy.argmax(self.current[rail]))
            mean = float(self.current[rail].mean())
            lines.append((label, float(self.current[rail][peak]), peak * BIN_PS, mean,
                          float(self.current[rail][peak]) / mean))
        return lines


def fold(per_ps, offset, period, periods):
    """Charge per ps over one period: every ps of the span added at its place in the period, over the periods."""
    folded = numpy.zeros((2, period))
    positions = (numpy.arange(per_ps.shape[1]) + int(offset)) % period
    for rail in (0, 1):
        numpy.add.at(folded[rail], positions, per_ps[rail])
    return folded / periods


def cell_currents(case, rail, bin_index, period):
    """Every cell's current (mA) on one rail in one bin, from the charges that overlap it, without leakage."""
    currents = {}
    low, high = bin_index * BIN_PS, bin_index * BIN_PS + BIN_PS
    begin_offset = case.profile.begin - case.origin
    for start, end, parts in case.profile.items:
        start, end = start + begin_offset, end + begin_offset
        overlap = 0.0
        cycles = range(int(start // period), int(end // period) + 1) if period else [0]
        for cycle in cycles:
            shift = cycle * period if period else 0
            overlap += max(0.0, min(end, high + shift) - max(start, low + shift))
        if overlap <= 0.0:
            continue
        share = overlap / (end - start) / BIN_PS / case.periods
        for (cell, _), charges in parts.items():
            currents[cell] = currents.get(cell, 0.0) + charges[rail] * share
    return currents


def write_powers(path, design, currents, idle_mw, ohms_line):
    """Cell powers in the form of scripts/ir_estimate.tcl's IR_POWERS: each cell's current in the bin at the
    supply voltage, with its leakage and a macro's idle power, and the layer resistances of a sign-off run."""
    entries = []
    for inst, (master, _) in design.instances.items():
        watts = (currents.get(inst, 0.0) + design.leakage_ma[inst]) * 1e-3 * VOLTS
        watts += idle_mw.get(master, 0.0) * 1e-3
        entries.append(f'"{inst}" "{watts:.6e}"')
    path.write_text(f"set ::so::watts [list {' '.join(entries)}]\n{ohms_line}\n")


def read_ohms(path):
    for line in path.read_text().splitlines():
        if line.startswith("set ::so::ohms [list "):
            return line
    raise InputError(f"{path} has no layer resistances")


def analyse(arguments):
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    design = Design(arguments.netlist, arguments.libraries, arguments.spef)
    leakage = sum(design.leakage_ma.values())
    func_mw = read_estimates(arguments.power_func)
    idle_mw = read_estimates(arguments.power_shift)
    macros = [master for master, _ in design.instances.values() if master in MACRO_PORTS]
    idle_ma = sum(idle_mw[master] for master in macros) / VOLTS
    ohms = read_ohms(arguments.ohms)
    chains = chain_sim.read_chains(arguments.chains)
    flops = [sum(1 for chain in chains for _, group in chain if group == number) for number in range(GROUPS)]
    report = [f"shift_current: {arguments.netlist}, {len(design.instances)} instances, leakage "
              f"{leakage:.3f} mA per rail, {len(macros)} macros"]
    cases = {}

    # Shift, staggered and aligned, folded onto one period
    shift_timing = Timing(arguments.timing_shift)
    for name, vcd, log in (("staggered", arguments.staggered, arguments.staggered_log),
                           ("aligned", arguments.aligned, arguments.aligned_log)):
        marks = read_marks(log)
        if "shift" not in marks or "shift_end" not in marks:
            raise InputError(f"{log} marks no shift periods")
        trace = Trace(vcd, "zdec_current_tb.dut", design)
        begin, end = marks["shift"], marks["shift_end"]
        periods = round((end - begin) / SHIFT_PS)
        if periods < 2:
            raise InputError(f"{log}: {periods} shift periods traced")
        profile = Profile(begin - SHIFT_PS, (periods + 3) * SHIFT_PS)
        place(trace, design, shift_timing, Charges(design, shift_timing, trace), begin, end, profile)
        per_ps = fold(profile.per_ps(), profile.begin - begin, SHIFT_PS, periods)
        current = bins_of(per_ps) + leakage + idle_ma
        cases[name] = Case(name, current, begin, SHIFT_PS, profile, leakage + idle_ma, periods)
        single = bins_of(profile.per_ps())
        offset = SHIFT_PS // BIN_PS
        worst = max(float(single[0, offset * (1 + k):offset * (2 + k)].max()) for k in range(1, periods))
        report.append(f"{name}: {periods} shift periods from {begin / 1e3:.3f} ns, worst single period VDD peak "
                      f"{worst + leakage + idle_ma:.2f} mA")
        report.append(group_table(name, profile, periods, flops))
        report.append(window_table(name, profile, trace, begin, periods, current))

    # Capture cycles, one group each, from the staggered run's trace
    capture_timing = Timing(arguments.timing_capture)
    marks = read_marks(arguments.staggered_log)
    cycles = sorted((time, name) for name, time in marks.items() if name.startswith("capture") and name[7].isdigit())
    if not cycles:
        raise InputError(f"{arguments.staggered_log} marks no capture cycle")
    trace = Trace(arguments.staggered, "zdec_current_tb.dut", design)
    capture = []
    for begin, name in cycles:
        profile = Profile(begin - SHIFT_PS, 3 * SHIFT_PS)
        place(trace, design, capture_timing, Charges(design, capture_timing, trace), begin, begin + SHIFT_PS, profile)
        cells = bins_of(profile.per_ps())[:, SHIFT_PS // BIN_PS:2 * SHIFT_PS // BIN_PS] + leakage
        accesses = place_macros(trace, design, capture_timing, begin, begin + SHIFT_PS, profile, func_mw)
        current = bins_of(profile.per_ps())[:, SHIFT_PS // BIN_PS:2 * SHIFT_PS // BIN_PS] + leakage
        capture.append(Case(name, current, begin, SHIFT_PS, profile, leakage))
        report.append(f"{name}: peak VDD {current[0].max():.2f} VSS {current[1].max():.2f} mA with {accesses} SRAM "
                      f"accesses (estimates), VDD {cells[0].max():.2f} VSS {cells[1].max():.2f} mA without them")
    cases["capture"] = max(capture, key=lambda case: float(case.current[0].max()))

    # Functional stretch with a raw fill
    func_timing = Timing(arguments.timing_func)
    marks = read_marks(arguments.workload_log)
    if "workload" not in marks or "workload_end" not in marks:
        raise InputError(f"{arguments.workload_log} marks no traced stretch")
    begin, end = marks["workload"], marks["workload_end"]
    raw = [float(match[1]) * 1e3 for match in re.finditer(r"^RAW_WRITE ([\d.]+)$", arguments.workload_log.read_text(),
                                                          re.M)]
    raw_in = [time for time in raw if begin <= time < end]
    if len(raw_in) < 8:
        raise InputError(f"the traced stretch holds {len(raw_in)} raw tile cache writes, fewer than one raw fill")
    trace = Trace(arguments.workload, "zdec_current_workload.bench.dut", design)
    span = int(end - begin)
    profile = Profile(begin - FUNC_PS, span + 3 * FUNC_PS)
    place(trace, design, func_timing, Charges(design, func_timing, trace), begin, end, profile)
    cells = bins_of(profile.per_ps())[:, FUNC_PS // BIN_PS:(FUNC_PS + span) // BIN_PS] + leakage
    accesses = place_macros(trace, design, func_timing, begin, end, profile, func_mw)
    current = bins_of(profile.per_ps())[:, FUNC_PS // BIN_PS:(FUNC_PS + span) // BIN_PS] + leakage
    cases["workload"] = Case("workload", current, begin, span, profile, leakage)
    rising = [time for time in trace.stimulus_times if ("clk", "^") in trace.stimuli[time]]
    for rail, label in enumerate(("VDD", "VSS")):
        peak = begin + int(numpy.argmax(current[rail])) * BIN_PS
        edge = rising[bisect.bisect_right(rising, peak) - 1]
        report.append(f"workload {label} peak bin starts {peak - edge:.0f} ps after the clk edge at {edge / 1e3:.3f} ns")
    report.append(f"workload: {span / 1e3:.0f} ns from {begin / 1e3:.3f} ns, {len(raw_in)} raw tile cache writes, "
                  f"{accesses} SRAM accesses (estimates); without them peak VDD {cells[0].max():.2f} at "
                  f"{int(numpy.argmax(cells[0])) * BIN_PS} ps, VSS {cells[1].max():.2f} mA, mean VDD "
                  f"{cells[0].mean():.2f} mA")

    # Figures, profiles and the cell currents of the peak bins
    report.append("")
    report.append(f"{'case':10s} {'rail':4s} {'peak mA':>8s} {'at ps':>6s} {'mean mA':>8s} {'peak/mean':>9s}")
    for name, case in cases.items():
        for label, peak, at, mean, ratio in case.figures():
            report.append(f"{name:10s} {label:4s} {peak:8.2f} {at:6d} {mean:8.2f} {ratio:9.2f}")
        rows = ["time_ps,vdd_ma,vss_ma"]
        rows += [f"{index * BIN_PS},{case.current[0, index]:.4f},{case.current[1, index]:.4f}"
                 for index in range(case.current.shape[1])]
        (out / f"profile_{name}.csv").write_text("\n".join(rows) + "\n")
    peaks = {name: float(case.current[0].max()) for name, case in cases.items()}
    report.append(f"staggered over aligned VDD peak: {peaks['staggered'] / peaks['aligned']:.3f}")

    for name in ("staggered", "aligned"):
        case = cases[name]
        for rail, label in enumerate(("VDD", "VSS")):
            peak = int(numpy.argmax(case.current[rail]))
            currents = cell_currents(case, rail, peak, SHIFT_PS)
            write_powers(out / f"powers_{name}_{label}.tcl", design, currents, idle_mw, ohms)
            total = sum(currents.values()) + leakage + idle_ma
            report.append(f"{name} {label}: cell currents of bin {peak * BIN_PS} ps add up to {total:.2f} mA "
                          f"(profile {case.current[rail, peak]:.2f} mA)")
            if abs(total - case.current[rail, peak]) > 0.01 * case.current[rail, peak]:
                raise InputError(f"{name} {label}: cell currents of the peak bin do not add up to the profile")
    (out / "summary.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


def window_table(name, profile, trace, begin, periods, current):
    """For each stimulus edge: the span after it that holds 5% to 95% of its VDD charge, its own peak, and its
    share of each rail's peak bin."""
    peaks = [int(numpy.argmax(current[rail])) for rail in (0, 1)]
    lines = [f"{name}: window after each edge (ps, 5% to 95% of its VDD charge), its own VDD peak (mA, ps after the "
             f"edge), and its current in the VDD bin {peaks[0] * BIN_PS} and the VSS bin {peaks[1] * BIN_PS} (mA)"]
    for label in sorted(profile.labels):
        rails = numpy.cumsum(profile.labels[label], axis=1)[:, :profile.length]
        folded = bins_of(fold(rails, profile.begin - begin, SHIFT_PS, periods))
        times = [time for time in trace.stimulus_times if label in trace.stimuli[time] and time >= begin]
        edge = int(round((times[0] - begin) % SHIFT_PS)) // BIN_PS
        rolled = numpy.roll(folded[0], -edge)
        total = rolled.sum()
        if total <= 0:
            continue
        cumulative = numpy.cumsum(rolled) / total
        early, late = int(numpy.searchsorted(cumulative, 0.05)), int(numpy.searchsorted(cumulative, 0.95))
        own = int(numpy.argmax(rolled))
        lines.append(f"  {label[0]:9s} {label[1]}  edge at {edge * BIN_PS:5d}  window {early * BIN_PS:5d} to "
                     f"{late * BIN_PS:5d}  peak {rolled[own]:7.2f} at {own * BIN_PS:5d}  in peak bins "
                     f"{folded[0, peaks[0]]:7.2f} {folded[1, peaks[1]]:7.2f}")
    return "\n".join(lines)


def group_table(name, profile, periods, flops):
    """Charge per period after each stimulus edge (pC), by category and rail."""
    lines = [f"{name}: charge per period in pC after each edge, VDD clock/registers/logic | VSS clock/registers/logic"]
    labels = sorted({label for label, _ in profile.sums})
    for label in labels:
        values = [profile.sums.get((label, category), [0.0, 0.0]) for category in CATEGORIES + ("sram",)]
        vdd = [value[0] / periods / 1e3 for value in values]
        vss = [value[1] / periods / 1e3 for value in values]
        group = re.fullmatch(r"scan_clk(\d)", label[0])
        count = f"{flops[int(group[1])]:5d} flops" if group else " " * 11
        lines.append(f"  {label[0]:9s} {label[1]} {count}  " + " ".join(f"{value:7.3f}" for value in vdd[:3])
                     + " | " + " ".join(f"{value:7.3f}" for value in vss[:3])
                     + (f"  sram {vdd[3]:.3f}" if vdd[3] else ""))
    return "\n".join(lines)


def stretch(arguments):
    """The traced stretch of the workload: from a little before the first raw fill that starts at least
    --settle ns into the measured workload."""
    text = arguments.log.read_text()
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"BENCH FAIL", text):
        raise InputError(f"{arguments.log}: the workload did not pass on the netlist")
    start = re.search(r"^FIGURE workload_start_ns (\d+)$", text, re.M)
    if not start:
        raise InputError(f"{arguments.log} gives no workload_start_ns")
    writes = [float(match[1]) for match in re.finditer(r"^RAW_WRITE ([\d.]+)$", text, re.M)]
    later = [time for time in writes if time >= int(start[1]) + arguments.settle]
    if not later:
        raise InputError(f"{arguments.log}: no raw tile cache write {arguments.settle} ns into the workload")
    first = math.floor(later[0]) - arguments.lead
    print(f"+from_ns={first} +to_ns={first + arguments.length}")


def drop(arguments):
    """Worst drop of each voltage file of scripts/ir_estimate.tcl, with the check that every cell had a power."""
    _, _, instances = read_connections(arguments.netlist)
    macros = sum(1 for master, _ in instances.values() if master in MACRO_PORTS)
    lines = []
    for log in arguments.logs:
        text = log.read_text()
        match = re.search(r"^(VDD|VSS): (\d+) feed points, ([\d.]+) mW over (\d+) cells \((\d+) with an earlier "
                          r"power\)$", text, re.M)
        if not match:
            raise InputError(f"{log} has no ir_estimate summary line")
        net, _, milliwatts, cells, known = match.groups()
        # The solver counts no macro among the cells with an earlier power, though each takes its own.
        if int(cells) - int(known) != macros:
            raise InputError(f"{log}: {int(cells) - int(known) - macros} cells took the mean power, not their own")
        voltages = log.with_suffix(".csv")
        names, xs, ys, volts = ir_map.read_voltages(voltages)
        drops = numpy.abs(ir_map.NOMINAL_VOLTS[net] - volts)
        worst = int(numpy.argmax(drops))
        lines.append(f"{log.stem:20s} {net} {float(milliwatts) / VOLTS:7.2f} mA  worst drop {1e3 * drops[worst]:6.2f} mV "
                     f"({100 * drops[worst] / VOLTS:.2f}%) at x {xs[worst]:.1f} y {ys[worst]:.1f} um")
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# Picture

PLOT_GLYPHS = {
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "g": ["00000", "01111", "10001", "10001", "01111", "00001", "01110"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    ",": ["00000", "00000", "00000", "00000", "00110", "00100", "01000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "b": ["10000", "10000", "10110", "11001", "10001", "10001", "11110"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "h": ["10000", "10000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
}
# Palette by index: ir_map.draw_text writes its text in index 3.
PLOT_COLOURS = [(255, 255, 255), (255, 255, 255), (200, 200, 200), (0, 0, 0), (0, 90, 181), (220, 50, 32)]
PLOT_WIDTH, PLOT_HEIGHT, PLOT_LEFT, PLOT_TOP, PLOT_RIGHT = 500, 150, 40, 22, 30


def image(arguments):
    """Current against time over one shift period, VDD above VSS, staggered and aligned on the same axes."""
    ir_map.GLYPHS.update(PLOT_GLYPHS)
    profiles = {}
    for name, path in (("staggered", arguments.staggered), ("aligned", arguments.aligned)):
        rows = path.read_text().splitlines()
        if not rows or rows[0] != "time_ps,vdd_ma,vss_ma":
            raise InputError(f"{path} is not a profile")
        profiles[name] = numpy.array([[float(value) for value in row.split(",")] for row in rows[1:]])
        if len(profiles[name]) != PLOT_WIDTH:
            raise InputError(f"{path} has {len(profiles[name])} bins, not {PLOT_WIDTH}")
    top = max(float(profile[:, 1:].max()) for profile in profiles.values())
    scale = 10 ** math.floor(math.log10(top))
    ceiling = math.ceil(top / scale) * scale
    height = PLOT_TOP + 2 * (PLOT_HEIGHT + 24) + 8
    picture = numpy.zeros((height, PLOT_LEFT + PLOT_WIDTH + PLOT_RIGHT), dtype=numpy.uint8)
    ir_map.draw_text(picture, "one shift period, staggered blue, aligned red, mA per 10 ps bin", PLOT_LEFT, 6)
    for rail, label in ((1, "VDD"), (2, "VSS")):
        base = PLOT_TOP + (rail - 1) * (PLOT_HEIGHT + 24) + PLOT_HEIGHT
        for quarter in range(5):
            column = PLOT_LEFT + quarter * PLOT_WIDTH // 4
            picture[base - PLOT_HEIGHT:base, min(column, PLOT_LEFT + PLOT_WIDTH - 1)] = 2
            ir_map.draw_text(picture, f"{quarter * 1.25:.2f}", column - 10, base + 4)
        for fraction in (0.0, 0.5, 1.0):
            row = base - 1 - int(fraction * (PLOT_HEIGHT - 1))
            picture[row, PLOT_LEFT:PLOT_LEFT + PLOT_WIDTH] = 2
            ir_map.draw_text(picture, f"{ceiling * fraction:.0f}", 4, max(row - 3, 0))
        ir_map.draw_text(picture, label, PLOT_LEFT + 4, base - PLOT_HEIGHT + 2)
        for name, colour in (("aligned", 5), ("staggered", 4)):
            values = profiles[name][:, rail]
            rows = base - 1 - numpy.clip((values / ceiling * (PLOT_HEIGHT - 1)).astype(int), 0, PLOT_HEIGHT - 1)
            for column in range(PLOT_WIDTH):
                low, high = sorted((rows[column], rows[column - 1] if column else rows[column]))
                picture[low:high + 1, PLOT_LEFT + column] = colour
        ir_map.draw_text(picture, "ns", PLOT_LEFT + PLOT_WIDTH - 10, base + 14)
    original = ir_map.palette
    ir_map.palette = lambda: bytes(value for colour in PLOT_COLOURS for value in colour)
    try:
        ir_map.write_png(arguments.output, picture)
    finally:
        ir_map.palette = original
    print(f"shift_current: {arguments.output}, full scale {ceiling:.0f} mA")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare", help="cell models, harness ports and trace settings")
    command.add_argument("--netlist", type=Path, required=True)
    command.add_argument("--chains", type=Path, required=True)
    command.add_argument("--cells", type=Path, required=True, help="the kit's Verilog models")
    command.add_argument("--work", type=Path, required=True)
    command.add_argument("--untraced", nargs="*", default=[], help="sources whose signals are not traced")
    command = commands.add_parser("analyse", help="current profiles, figures and peak-bin cell powers")
    for name in ("netlist", "spef", "libraries", "chains", "timing-shift", "timing-capture", "timing-func",
                 "staggered", "staggered-log", "aligned", "aligned-log", "workload", "workload-log",
                 "power-func", "power-shift", "ohms", "out"):
        command.add_argument(f"--{name}", type=Path, required=True)
    command = commands.add_parser("stretch", help="the traced functional stretch from a full workload run")
    command.add_argument("--log", type=Path, required=True)
    command.add_argument("--settle", type=int, default=1000, help="ns into the workload (default 1000)")
    command.add_argument("--lead", type=int, default=30, help="ns before the first raw write (default 30)")
    command.add_argument("--length", type=int, default=130, help="ns traced (default 130)")
    command = commands.add_parser("drop", help="worst drop of the peak-bin IR runs")
    command.add_argument("--netlist", type=Path, required=True)
    command.add_argument("--out", type=Path, required=True)
    command.add_argument("logs", type=Path, nargs="+", help="ir_estimate logs, each beside its voltage file .csv")
    command = commands.add_parser("image", help="the shift period picture")
    for name in ("staggered", "aligned", "output"):
        command.add_argument(f"--{name}", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        for name, value in vars(arguments).items():
            for path in value if isinstance(value, list) else [value]:
                if isinstance(path, Path) and name not in ("out", "output", "work") and not path.exists():
                    raise InputError(f"missing file {path}")
        commands = {"prepare": prepare, "analyse": analyse, "stretch": stretch, "drop": drop, "image": image}
        commands[arguments.command](arguments)
    except InputError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
