#!/usr/bin/env python3
import argparse
import collections
import itertools
import json
import math
import os
import re
import subprocess
import sys
import tempfile

CONE_DEPTH = 4
CONE_LEAVES = 14
DUTY_LIMIT = 0.5
FLOPS_PER_GATE = 32


def fail(message):
    raise SystemExit(f"enable_groups: {message}")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


# LIBERTY

def liberty_tokens(path):
    text = open(need_file(path)).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_group(tokens, position):
    # Reads the body of a group after its opening brace.
    group = {"attrs": {}, "groups": []}
    while True:
        token = tokens[position]
        if token == "}":
            return group, position + 1
        name = token
        if tokens[position + 1] == ":":
            value = tokens[position + 2]
            position += 3
            if tokens[position] == ";":
                position += 1
            group["attrs"][name] = value.strip('"')
            continue
        if tokens[position + 1] != "(":
            fail(f"cannot parse Liberty near '{' '.join(tokens[position:position + 6])}'")
        close = tokens.index(")", position)
        args = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
        position = close + 1
        if tokens[position] == "{":
            child, position = liberty_group(tokens, position + 1)
            child["type"] = name
            child["args"] = args
            group["groups"].append(child)
        else:
            if tokens[position] == ";":
                position += 1
            group["attrs"][name] = args


def read_liberty(path):
    tokens = liberty_tokens(path)
    if tokens[:2] != ["library", "("]:
        fail(f"{path} is not a Liberty library")
    library, _ = liberty_group(tokens, tokens.index("{") + 1)
    cells = {}
    for cell in library["groups"]:
        if cell["type"] != "cell":
            continue
        pins = {}
        for pin in cell["groups"]:
            if pin["type"] == "pin":
                pins[pin["args"][0]] = pin
            elif pin["type"] == "bus":
                for member in pin["groups"]:
                    if member["type"] == "pin":
                        pins[member["args"][0]] = member
        cells[cell["args"][0]] = {"area": float(cell["attrs"].get("area", 0)), "pins": pins, "group": cell}
    return cells


def table_at(table, slew):
    index = [float(value) for value in table["attrs"]["index_1"][0].split(",")] if "index_1" in table["attrs"] else None
    values = [float(value) for value in " ".join(table["attrs"]["values"]).replace('"', "").replace(",", " ").split()]
    if index is None or len(values) == 1:
        return values[0]
    values = values[:len(index)]
    for left in range(len(index) - 1):
        if slew <= index[left + 1] or left == len(index) - 2:
            fraction = (slew - index[left]) / (index[left + 1] - index[left])
            return values[left] + fraction * (values[left + 1] - values[left])


def clock_pin_energy(cell, pin_name, slew):
    # Passive internal energy of one rise and one fall at the pin, averaged over its 'when' states.
    pin = cell["pins"][pin_name]
    energies = []
    for power in pin["groups"]:
        if power["type"] != "internal_power" or "related_pin" in power["attrs"]:
            continue
        tables = {table["type"]: table for table in power["groups"]}
        if "rise_power" not in tables or "fall_power" not in tables:
            fail(f"no rise and fall table on {pin_name}")
        energies.append(table_at(tables["rise_power"], slew) + table_at(tables["fall_power"], slew))
    if not energies:
        fail(f"no internal power on {pin_name}")
    return sum(energies) / len(energies)


# CELL FUNCTIONS

def compile_function(text):
    expression = text.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    code = compile(expression, text, "eval")
    return names, code


def cell_models(library):
    models = {}
    for name, cell in library.items():
        outputs = {}
        inputs = []
        for pin_name, pin in cell["pins"].items():
            direction = pin["attrs"].get("direction")
            if direction == "input":
                inputs.append(pin_name)
            elif direction == "output" and "function" in pin["attrs"]:
                outputs[pin_name] = pin["attrs"]["function"]
        sequential = any(group["type"] in ("ff", "latch", "statetable") for group in cell["group"]["groups"])
        kind = "logic"
        if sequential:
            kind = "sequential"
        elif len(outputs) == 1 and list(outputs.values())[0] == "A" and inputs == ["A"]:
            kind = "buffer"
        elif len(outputs) == 1 and list(outputs.values())[0] in ("!(A)", "!A") and inputs == ["A"]:
            kind = "inverter"
        elif len(outputs) == 1 and list(outputs.values())[0] in ("0", "1"):
            kind = "tie"
        models[name] = {
            "kind": kind,
            "area": cell["area"],
            "outputs": {pin: compile_function(function) for pin, function in outputs.items()},
        }
    return models


# NETLIST

def netlist_json(netlist, liberties, scratch):
    output = os.path.join(scratch, "netlist.json")
    commands = [f"read_liberty -lib {path}" for path in liberties]
    commands += [f"read_verilog {netlist}", "hierarchy -check -top pnce", f"write_json {output}"]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        fail("yosys could not read the netlist\n" + result.stdout[-2000:] + result.stderr[-2000:])
    with open(output) as handle:
        return json.load(handle)["modules"]["pnce"]


class Netlist:
    def __init__(self, module, models):
        self.cells = module["cells"]
        self.models = models
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
        for name, cell in self.cells.items():
            if cell["type"] not in models and not cell["type"].startswith("RM_IHPSG13"):
                fail(f"cell {name} of type {cell['type']} is in no Liberty file")
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if direction == "output":
                        self.driver[bit] = (name, label)
                    else:
                        self.loads[bit].append((name, label))
        self.net_name = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if bit not in self.net_name or net["hide_name"] == 0:
                    self.net_name[bit] = label

    def kind(self, cell):
        model = self.models.get(self.cells[cell]["type"])
        return model["kind"] if model else "macro"

    def pin(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin)
        if not bits:
            return None
        return bits[0]

    def root(self, bit, through_inverters=True):
        # Follows buffers, and inverters with their parity, back to the driving logic.
        parity = 0
        while not isinstance(bit, str):
            source = self.driver.get(bit)
            if source is None or source[0] == "port":
                break
            kind = self.kind(source[0])
            if kind == "buffer" or (kind == "inverter" and through_inverters):
                parity ^= kind == "inverter"
                bit = self.pin(source[0], "A")
                continue
            break
        return bit, parity

    def describe(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        source = self.driver.get(bit)
        if source is None:
            return f"undriven {self.net_name.get(bit, bit)}"
        if source[0] == "port":
            return source[1]
        return f"{source[0]}.{source[1]}"


# ACTIVITY AND POWER

def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_power(path):
    power = {}
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            power[fields[0]] = [float(value) for value in fields[2:]]
    return power


def bit_activity(netlist, activity, bit):
    # Toggle rate and static probability of a net, as annotated on its driver pin.
    if isinstance(bit, str):
        return 0.0, float(bit == "1")
    source = netlist.driver.get(bit)
    if source is None:
        fail(f"net {netlist.net_name.get(bit, bit)} has no driver")
    key = source[1] if source[0] == "port" else f"{source[0]}.{source[1]}"
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


# REGISTER NAMES

def register_of(flop):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", flop)
    base = re.sub(r"(\[\d+\])+$", "", name)
    return base


def word_of(flop):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$_[A-Z0-9_]+_$", "", flop))


def register_list(flops):
    counts = collections.Counter(register_of(flop) for flop in flops)
    return ", ".join(f"{name} ({count})" for name, count in sorted(counts.items()))


# HOLD CONES

def hold_cone(netlist, flop):
    data, _ = netlist.root(netlist.pin(flop, "D"), through_inverters=False)
    own = netlist.pin(flop, "Q")
    reaches = {}

    def reach(bit, depth):
        if bit == own:
            return True
        if isinstance(bit, str) or depth == 0:
            return False
        key = (bit, depth)
        if key in reaches:
            return reaches[key]
        reaches[key] = False
        source = netlist.driver.get(bit)
        found = False
        if source is not None and source[0] != "port" and netlist.kind(source[0]) in ("logic", "inverter"):
            names = netlist.models[netlist.cells[source[0]]["type"]]["outputs"][source[1]][0]
            for name in names:
                child = netlist.root(netlist.pin(source[0], name), through_inverters=False)[0]
                if reach(child, depth - 1):
                    found = True
        reaches[key] = found
        return found

    if not reach(data, CONE_DEPTH):
        return None

    # Cone cells are the logic cells on some path from D back to Q
    cone = {}
    stack = [(data, CONE_DEPTH)]
    while stack:
        bit, depth = stack.pop()
        if bit == own or isinstance(bit, str) or bit in cone or not reach(bit, depth):
            continue
        cell, pin = netlist.driver[bit]
        cone[bit] = (cell, pin)
        for name in netlist.models[netlist.cells[cell]["type"]]["outputs"][pin][0]:
            stack.append((netlist.root(netlist.pin(cell, name), through_inverters=False)[0], depth - 1))

    leaves = []
    for cell, pin in cone.values():
        for name in netlist.models[netlist.cells[cell]["type"]]["outputs"][pin][0]:
            bit = netlist.root(netlist.pin(cell, name), through_inverters=False)[0]
            if bit not in cone and not isinstance(bit, str):
                leaf, _ = netlist.root(bit)
                if leaf not in leaves:
                    leaves.append(leaf)
    if own not in leaves or len(leaves) > CONE_LEAVES:
        return {"cells": list(cone.values()), "leaves": leaves, "enable": None}

    # Truth tables over the leaves, each leaf a variable
    size = 1 << len(leaves)
    full = (1 << size) - 1
    variable = {}
    for index, leaf in enumerate(leaves):
        pattern = 0
        for row in range(size):
            if row >> index & 1:
                pattern |= 1 << row
        variable[leaf] = pattern
    values = {}

    def value(bit):
        if isinstance(bit, str):
            return full if bit == "1" else 0
        if bit in cone:
            if bit not in values:
                cell, pin = cone[bit]
                names, code = netlist.models[netlist.cells[cell]["type"]]["outputs"][pin]
                scope = {name: value(netlist.root(netlist.pin(cell, name), through_inverters=False)[0]) for name in names}
                values[bit] = eval(code, {}, scope) & full
            return values[bit]
        leaf, parity = netlist.root(bit)
        return variable[leaf] ^ (full if parity else 0)

    result = value(data)
    position = leaves.index(own)
    low = [row for row in range(size) if not row >> position & 1]
    # A row holds when D equals Q for both values of Q
    others = [leaf for leaf in leaves if leaf != own]
    hold = {}
    for row in low:
        d_low = result >> row & 1
        d_high = result >> (row | 1 << position) & 1
        key = tuple(row >> leaves.index(leaf) & 1 for leaf in others)
        hold[key] = d_low == 0 and d_high == 1
    if not any(hold.values()):
        return {"cells": list(cone.values()), "leaves": leaves, "enable": None}

    # Support of the enable (not hold)
    support = []
    for index, leaf in enumerate(others):
        for key, held in hold.items():
            flipped = key[:index] + (1 - key[index],) + key[index + 1:]
            if hold[flipped] != held:
                support.append(leaf)
                break
    table = {}
    for key, held in hold.items():
        reduced = tuple(key[others.index(leaf)] for leaf in support)
        table[reduced] = not held
    return {"cells": list(cone.values()), "leaves": leaves, "enable": (tuple(support), tuple(sorted(table.items())))}


def project(support, table, keep):
    # Drops the nets outside keep. The enable left is the one that holds for every value of
    # them, because a term of a single bit is a data net that the cone cut took as a leaf.
    kept = tuple(bit for bit in support if bit in keep)
    if len(kept) == len(support):
        return support, table
    positions = [support.index(bit) for bit in kept]
    reduced = {}
    for key, enabled in table:
        short = tuple(key[position] for position in positions)
        reduced[short] = reduced.get(short, True) and enabled
    return kept, tuple(sorted(reduced.items()))


def relevant(support, table):
    # Drops the nets that the enable does not depend on
    lookup = dict(table)
    keep = []
    for index, bit in enumerate(support):
        if any(lookup[key] != lookup[key[:index] + (1 - key[index],) + key[index + 1:]] for key in lookup):
            keep.append(bit)
    return project(support, table, set(keep))


def enable_cells(netlist, cells, support):
    # Cone cells that the enable reaches, the ones that gating the clock makes redundant
    marked = set()
    changed = True
    while changed:
        changed = False
        for cell, pin in cells:
            if cell in marked:
                continue
            for name in netlist.models[netlist.cells[cell]["type"]]["outputs"][pin][0]:
                bit = netlist.pin(cell, name)
                source = netlist.driver.get(netlist.root(bit, through_inverters=False)[0])
                if netlist.root(bit)[0] in support or (source is not None and source[0] in marked):
                    marked.add(cell)
                    changed = True
                    break
    return marked


def enable_text(netlist, support, table):
    names = [netlist.describe(bit) for bit in support]
    if not support:
        return "always" if table and table[0][1] else "data only"
    enabled = {key for key, value in table if value}
    if not enabled:
        return "never"

    # Prime implicants by enumeration, then a greedy cover
    cubes = []
    for cube in itertools.product((0, 1, None), repeat=len(support)):
        rows = [key for key, _ in table if all(want is None or want == bit for want, bit in zip(cube, key))]
        if all(row in enabled for row in rows):
            cubes.append((cube, set(rows)))
    primes = [cube for cube in cubes if not any(other[1] > cube[1] for other in cubes)]
    cover = []
    left = set(enabled)
    while left:
        cube, rows = max(primes, key=lambda item: len(item[1] & left))
        cover.append(cube)
        left -= rows
    terms = []
    for cube in cover:
        literals = [name if want else f"!{name}" for name, want in zip(names, cube) if want is not None]
        terms.append(" & ".join(literals) if literals else "1")
    return " | ".join(terms)


def enable_probability(netlist, activity, support, table):
    # Leaves are taken as independent, which is exact for a single-net enable.
    probabilities = [bit_activity(netlist, activity, bit)[1] for bit in support]
    total = 0.0
    for key, enabled in table:
        if enabled:
            term = 1.0
            for probability, value in zip(probabilities, key):
                term *= probability if value else 1 - probability
            total += term
    return total


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Clock-gate and hold-multiplexer groups of a flat netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty at the power corner")
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--activity", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--flop", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--gate", default="sg13g2_slgcp_1")
    parser.add_argument("--slew", type=float, default=0.1, help="clock slew in ns for the Liberty tables")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    for path in [options.netlist, options.liberty, *options.macro_liberty]:
        need_file(path)
    os.makedirs(options.out, exist_ok=True)
    frequency = 1e9 / options.period

    library = read_liberty(options.liberty)
    models = cell_models(library)
    for path in options.macro_liberty:
        for name, cell in read_liberty(path).items():
            models[name] = {"kind": "macro", "area": cell["area"], "outputs": {}}
    activity = read_activity(options.activity)
    power = read_power(options.power)
    with tempfile.TemporaryDirectory() as scratch:
        netlist = Netlist(netlist_json(options.netlist, [options.liberty, *options.macro_liberty], scratch), models)

    def watts(cell):
        if cell not in power:
            fail(f"no power for instance {cell}")
        return power[cell]

    flops = sorted(name for name, cell in netlist.cells.items() if models.get(cell["type"], {}).get("kind") == "sequential"
                   and "CLK" in cell["connections"] and "D" in cell["connections"])

    # Spare flops have their clock on a tie-low of their group, and only they are left out.
    def tied_spare(flop):
        source = netlist.driver.get(netlist.pin(flop, "CLK"))
        return flop.startswith("spare_") and source is not None and source[0] != "port" \
            and netlist.cells[source[0]]["type"].startswith("sg13g2_tielo")
    spares = [flop for flop in flops if tied_spare(flop)]
    flops = [flop for flop in flops if flop not in spares]
    gates = sorted(name for name, cell in netlist.cells.items() if re.match(r"sg13g2_(s)?lgcp_", cell["type"]))
    if not flops or not gates:
        fail("no flops or no clock gates in the netlist")

    # CLOCK GATES

    clock_root = {}
    tree_cells = collections.defaultdict(set)
    for flop in flops:
        bit = netlist.pin(flop, "CLK")
        path = []
        while True:
            source = netlist.driver.get(bit)
            if source is None:
                fail(f"clock of {flop} is undriven")
            if source[0] == "port":
                clock_root[flop] = source[1]
                break
            if netlist.kind(source[0]) in ("buffer", "inverter"):
                path.append(source[0])
                bit = netlist.pin(source[0], "A")
                continue
            if source[0] in gates:
                clock_root[flop] = source[0]
                break
            fail(f"clock of {flop} comes from {source[0]}, neither a buffer nor a gate")
        tree_cells[clock_root[flop]].update(path)

    def gate_name(gate):
        return re.sub(r"_tap_\d+$", "", gate)

    flop_energy = clock_pin_energy(library[options.flop], "CLK", options.slew)
    gate_energy = clock_pin_energy(library[options.gate], "CLK", options.slew)
    quiet = [watts(flop)[0] / (bit_activity(netlist, activity, netlist.pin(flop, "CLK"))[0] / 2) for flop in flops
             if bit_activity(netlist, activity, netlist.pin(flop, "Q"))[0] == 0
             and bit_activity(netlist, activity, netlist.pin(flop, "CLK"))[0] > 0]
    quiet.sort()
    if not quiet:
        fail("no flop with a quiet Q to measure the clock energy on")
    quiet_energy = quiet[len(quiet) // 2]
    gate_power_each = sum(watts(gate)[0] for gate in gates) / len(gates)

    rows = []
    by_gate = collections.defaultdict(list)
    for gate in gates:
        by_gate[gate_name(gate)].append(gate)
    for name, members in sorted(by_gate.items()):
        enables = sorted({netlist.root(netlist.pin(gate, "GATE"))[0] for gate in members}, key=str)
        members_flops = [flop for flop in flops if clock_root[flop] in members]
        buffers = set().union(*(tree_cells[gate] for gate in members))
        toggle, probability = bit_activity(netlist, activity, netlist.pin(members[0], "GATE"))
        clock_toggle = bit_activity(netlist, activity, netlist.pin(members[0], "GCLK"))[0]
        flop_internal = sum(watts(flop)[0] for flop in members_flops)
        buffer_power = sum(watts(buffer)[3] for buffer in buffers)
        gate_power = sum(watts(gate)[3] for gate in members)
        rows.append([name, len(members), " ".join(netlist.describe(bit) for bit in enables),
                     f"{probability:.4f}", f"{toggle:.4g}", f"{clock_toggle / (2 * frequency):.4f}", len(members_flops),
                     len(buffers), f"{flop_internal * 1e3:.3f}", f"{buffer_power * 1e3:.3f}", f"{gate_power * 1e3:.3f}",
                     f"{(flop_internal + buffer_power + gate_power) * 1e3:.3f}", register_list(members_flops)])
    write_table(os.path.join(options.out, "clock_gates.tsv"),
                ["gate", "cells", "enable_driver", "enable_probability", "enable_toggle_per_s", "clock_duty",
                 "flops", "tree_buffers", "flop_internal_mw", "tree_buffers_mw", "gates_mw", "total_mw", "registers"], rows)

    # Share of the leaf net per clock pin, from the power of the cell that drives it
    leaf_share = {}
    for flop in flops:
        source = netlist.driver[netlist.pin(flop, "CLK")]
        sinks = len(netlist.loads[netlist.pin(flop, "CLK")])
        leaf_share[flop] = watts(source[0])[3] / sinks if source[0] != "port" else 0.0

    # HOLD GROUPS

    groups = collections.defaultdict(list)
    free = []
    unresolved = []
    held = []
    for flop in flops:
        cone = hold_cone(netlist, flop)
        if cone is None:
            free.append(flop)
        elif cone["enable"] is None:
            unresolved.append((flop, cone))
        else:
            held.append((flop, cone))
    users = collections.Counter(bit for _, cone in held for bit in cone["enable"][0])
    shared_nets = {bit for bit, count in users.items() if count > 1}
    own_key = {}
    for flop, cone in held:
        support, table = cone["enable"]
        if any(bit in shared_nets for bit in support):
            support, table = project(support, table, shared_nets)
        own_key[flop] = relevant(support, table)

    # A bit whose data happens to equal its Q (an added zero) shows a narrower enable than
    # its word. Every bit of a word takes the busiest enable found among its bits, so that
    # the duty is never understated.
    words = collections.defaultdict(list)
    for flop, _ in held:
        words[word_of(flop)].append(flop)
    deviating = 0
    flop_key = {}
    for word, members in words.items():
        keys = {own_key[flop] for flop in members}
        choices = [key for key in keys if key[0]] or list(keys)
        common = max(choices, key=lambda key: (enable_probability(netlist, activity, *key), str(key)))
        for flop in members:
            deviating += own_key[flop] != common
            flop_key[flop] = common
    for flop, cone in held:
        groups[flop_key[flop]].append((flop, cone))

    with open(os.path.join(options.out, "flops.tsv"), "w") as handle:
        handle.write("flop\tclass\tclock\tenable\tbit_enable\n")
        for flop in flops:
            clock = gate_name(clock_root[flop]) if clock_root[flop] in gates else clock_root[flop]
            if flop in flop_key:
                handle.write(f"{flop}\thold\t{clock}\t{enable_text(netlist, *flop_key[flop])}\t{enable_text(netlist, *own_key[flop])}\n")
            else:
                kind = "free" if flop in free else "unresolved"
                handle.write(f"{flop}\t{kind}\t{clock}\t\t\n")

    hold_rows = []
    candidates = []
    total_muxes = set()
    for (support, table), members in groups.items():
        names = [flop for flop, _ in members]
        mux_cells = set()
        for _, cone in members:
            mux_cells |= enable_cells(netlist, cone["cells"], set(support))
        # A cone cell that also feeds something outside its own flops stays after gating
        shared = set()
        for cell in mux_cells:
            for pin, bits in netlist.cells[cell]["connections"].items():
                if netlist.cells[cell]["port_directions"].get(pin) != "output":
                    continue
                for bit in bits:
                    for user, _ in netlist.loads[bit]:
                        if user in mux_cells or user in names or netlist.kind(user) == "buffer":
                            continue
                        if netlist.cells[user]["type"] != "sg13g2_antennanp":
                            shared.add(cell)
        removable = mux_cells - shared
        total_muxes |= removable
        mux_area = sum(models[netlist.cells[cell]["type"]]["area"] for cell in removable)
        mux_power = sum(watts(cell)[3] for cell in removable)
        duty = enable_probability(netlist, activity, support, table)
        domains = collections.Counter(gate_name(clock_root[flop]) if clock_root[flop] in gates else clock_root[flop]
                                      for flop in names)
        domain = ", ".join(f"{name} ({count})" for name, count in sorted(domains.items()))
        clock_duty = sum(bit_activity(netlist, activity, netlist.pin(flop, "CLK"))[0] for flop in names) / (2 * frequency * len(names))
        internal = sum(watts(flop)[0] for flop in names)
        leaf = sum(leaf_share[flop] for flop in names)
        # The flop clocks when both its gate and the new enable are on. Taking the smaller of
        # the two as that share gives the lower bound of the saving.
        running = min(duty, clock_duty)
        stopped = clock_duty - running
        saving_leaf = leaf * stopped / clock_duty if clock_duty > 0 else 0.0
        new_gates = max(1, math.ceil(len(names) / FLOPS_PER_GATE))
        saving = len(names) * quiet_energy * frequency * stopped + saving_leaf + mux_power - new_gates * gate_power_each
        saving_liberty = (len(names) * flop_energy * 1e-12 * frequency * stopped + saving_leaf + mux_power
                          - new_gates * gate_energy * 1e-12 * frequency * clock_duty)
        label = enable_text(netlist, support, table)
        row = [label, len(names), f"{duty:.4f}", f"{clock_duty:.4f}", domain, f"{internal * 1e3:.4f}", len(removable),
               len(shared), f"{mux_area:.1f}", f"{mux_power * 1e3:.4f}", f"{leaf * 1e3:.4f}", new_gates,
               f"{saving * 1e3:.4f}", f"{saving_liberty * 1e3:.4f}", register_list(names)]
        hold_rows.append(row)
        # A word whose hold rests on its data alone has no enable to gate with
        if support and duty < DUTY_LIMIT:
            candidates.append((saving, row))
    hold_rows.sort(key=lambda row: -row[1])
    write_table(os.path.join(options.out, "hold_groups.tsv"),
                ["enable", "flops", "enable_duty", "clock_duty", "clock", "flop_internal_mw", "hold_cells",
                 "shared_cells", "hold_area_um2", "hold_cells_mw", "leaf_share_mw", "new_gates", "saving_mw", "saving_liberty_mw", "registers"],
                hold_rows)
    candidates.sort(key=lambda item: -item[0])
    write_table(os.path.join(options.out, "candidates.tsv"),
                ["enable", "flops", "enable_duty", "clock_duty", "clock", "flop_internal_mw", "hold_cells",
                 "shared_cells", "hold_area_um2", "hold_cells_mw", "leaf_share_mw", "new_gates", "saving_mw", "saving_liberty_mw", "registers"],
                [row for _, row in candidates])

    # FREE-RUNNING FLOPS

    registers = collections.defaultdict(list)
    for flop in free:
        registers[register_of(flop)].append(flop)
    free_rows = []
    for register, members in registers.items():
        d_rates = [bit_activity(netlist, activity, netlist.root(netlist.pin(flop, "D"), False)[0])[0] for flop in members]
        q_rates = [bit_activity(netlist, activity, netlist.pin(flop, "Q"))[0] for flop in members]
        clock_rates = [bit_activity(netlist, activity, netlist.pin(flop, "CLK"))[0] / 2 for flop in members]
        domains = collections.Counter(gate_name(clock_root[flop]) if clock_root[flop] in gates else clock_root[flop]
                                      for flop in members)
        # The share of cycles in which the register loads a new value lies between the busiest bit and the sum of the bits
        changing_max = max(q / (2 * c) if c else 0 for q, c in zip(q_rates, clock_rates))
        changing_sum = min(1.0, sum(q / (2 * c) if c else 0 for q, c in zip(q_rates, clock_rates)))
        internal = sum(watts(flop)[0] for flop in members)
        clock_duty = sum(clock_rates) / len(members) / frequency
        leaf = sum(leaf_share[flop] for flop in members)
        stopped = max(0.0, clock_duty - changing_sum * clock_duty)
        bound = (len(members) * quiet_energy * frequency * stopped + (leaf * stopped / clock_duty if clock_duty else 0.0)
                 - max(1, math.ceil(len(members) / FLOPS_PER_GATE)) * gate_power_each)
        free_rows.append([register, len(members), ", ".join(f"{name} ({count})" for name, count in sorted(domains.items())),
                          f"{sum(clock_rates) / len(members) / frequency:.4f}", f"{max(d_rates):.4g}", f"{sum(d_rates) / len(members):.4g}",
                          f"{sum(q_rates) / len(members):.4g}", f"{changing_max:.4f}", f"{changing_sum:.4f}", f"{internal * 1e3:.4f}", f"{bound * 1e3:.4f}"])
    free_rows.sort(key=lambda row: -float(row[10]))
    write_table(os.path.join(options.out, "free_running.tsv"),
                ["register", "flops", "clock", "clock_duty", "d_toggle_max_per_s", "d_toggle_mean_per_s", "q_toggle_mean_per_s",
                 "load_share_min", "load_share_max", "flop_internal_mw", "saving_bound_mw"], free_rows)

    with open(os.path.join(options.out, "unresolved.txt"), "w") as handle:
        for flop, cone in unresolved:
            handle.write(f"{flop}\t{len(cone['leaves'])} leaves\t{' '.join(sorted({netlist.cells[cell]['type'] for cell, _ in cone['cells']}))}\n")

    # SUMMARY

    hold_flops = sum(len(members) for members in groups.values())
    summary = [
        f"flops {len(flops)}, clock gate cells {len(gates)} in {len(by_gate)} gates",
        f"hold groups {len(groups)} with {hold_flops} flops ({deviating} bits took their word's enable), free-running flops {len(free)}, unresolved cones {len(unresolved)}",
        f"removable hold cells {len(total_muxes)}, {sum(models[netlist.cells[cell]['type']]['area'] for cell in total_muxes):.1f} um2",
        "removable hold cells by type: " + ", ".join(f"{name} {count}" for name, count in collections.Counter(
            netlist.cells[cell]["type"] for cell in total_muxes).most_common()),
        f"Liberty clock energy per cycle at {options.slew} ns: {options.flop} CLK {flop_energy:.5f} pJ, {options.gate} CLK {gate_energy:.5f} pJ",
        f"instances with a quiet Q: {len(quiet)}, median internal energy per clock cycle "
        + f"{quiet_energy * 1e12:.5f} pJ, gate cell internal power {gate_power_each * 1e6:.2f} uW",
        f"candidates (enable duty below {DUTY_LIMIT}): {len(candidates)}, saving {sum(saving for saving, _ in candidates) * 1e3:.3f} mW",
        f"spare flops left out, clock tied low: {len(spares)}",
    ]
    with open(os.path.join(options.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))


def write_table(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


if __name__ == "__main__":
    sys.exit(main())
