#!/usr/bin/env python3
# Usage: find_taps.py NETLIST.v LIBERTY.lib OUT.tcl
import re
import sys
from itertools import product

# TARGET FUNCTIONS
# Each tap is a net whose function of the named registers' outputs is exactly the
# one below, for every value of those registers. Each register bit is a variable.
VARIABLES = {
    "req": "u_regs.u_handshake.core_req$_DFF_PN0_",
    "write": "u_regs.u_handshake.core_write$_DFF_PN0_",
    **{f"addr{i}": f"u_regs.u_handshake.core_addr[{i}]$_DFF_PN0_" for i in range(6)},
}
ADDR_STATUS = 0x05
ADDR_CPE_RE = 0x09


def address(values):
    return sum(values[f"addr{i}"] << i for i in range(6))


TARGETS = {
    "status_write": lambda v: v["req"] & v["write"] & (address(v) == ADDR_STATUS),
    "status_select": lambda v: int(address(v) == ADDR_STATUS),
    "cpe_read": lambda v: v["req"] & (1 - v["write"]) & (address(v) == ADDR_CPE_RE),
}


# LIBERTY FUNCTIONS
def read_liberty(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    return functions


def to_python(function):
    text = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    text = re.sub(r"([A-Za-z_]\w*)'", r"(~\1)", text)
    text = re.sub(r"\)'", ")^MASK", text)
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", text).replace("p['MASK']", "MASK").strip()


# NETLIST
def read_netlist(path):
    text = open(path).read()
    instances = []
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net.lstrip("\\").strip()
        instances.append((cell, name.lstrip("\\"), pins))
    return instances


def main():
    netlist_path, liberty_path, out_path = sys.argv[1:4]
    functions = read_liberty(liberty_path)
    instances = read_netlist(netlist_path)
    by_name = {name: (cell, pins) for cell, name, pins in instances}

    count = len(VARIABLES)
    size = 1 << count
    mask = (1 << size) - 1
    names = list(VARIABLES)
    columns = {}
    for index, variable in enumerate(names):
        bits = 0
        for pattern in range(size):
            if (pattern >> index) & 1:
                bits |= 1 << pattern
        columns[variable] = bits

    value = {}
    for variable, register in VARIABLES.items():
        if register not in by_name:
            raise SystemExit(f"register {register} not in the netlist")
        value[by_name[register][1]["Q"]] = columns[variable]
    value["1'b0"] = 0
    value["1'b1"] = mask

    # FORWARD EVALUATION
    # Gates are evaluated once every input is known, starting from the register
    # outputs. Registers and macros stop the walk.
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, name, pin))
    compiled = {}
    queue = list(value)
    done = set()
    while queue:
        net = queue.pop()
        for cell, name, _ in loads.get(net, []):
            if name in done or cell not in functions:
                continue
            outputs = functions[cell]
            if not outputs or any(k in cell for k in ("dfrbp", "sdfrb", "dllr", "lgcp", "slgcp")):
                continue
            pins = by_name[name][1]
            inputs = {pin: pins[pin] for pin in pins if pin not in outputs}
            if not all(n in value for n in inputs.values()):
                continue
            done.add(name)
            p = {pin: value[n] for pin, n in inputs.items()}
            for pin, function in outputs.items():
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile(to_python(function), cell, "eval")
                result = eval(compiled[key], {"MASK": mask}, {"p": p}) & mask
                if pin in pins and pins[pin] not in value:
                    value[pins[pin]] = result
                    queue.append(pins[pin])

    # MATCHES
    drivers = {}
    for cell, name, pins in instances:
        for pin in functions.get(cell, {}):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    lines = []
    for target, function in TARGETS.items():
        bits = 0
        for pattern in range(size):
            values = {v: (pattern >> i) & 1 for i, v in enumerate(names)}
            if function(values):
                bits |= 1 << pattern
        found = [net for net, column in value.items() if column == bits and net in drivers]
        inverted = [net for net, column in value.items() if column == (bits ^ mask) and net in drivers]
        print(f"{target}: {len(found)} nets, {len(inverted)} inverted")
        for net in found:
            print(f"  {net} driven by {drivers[net][0]}/{drivers[net][1]}")
        for net in inverted:
            print(f"  inverted {net} driven by {drivers[net][0]}/{drivers[net][1]}")
        lines.append(f"set tap_candidates({target}) {{{' '.join('{' + n + '}' for n in found)}}}")
        lines.append(f"set tap_candidates({target}_n) {{{' '.join('{' + n + '}' for n in inverted)}}}")
    print(f"{len(value)} nets evaluated over {count} variables")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
