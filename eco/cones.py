#!/usr/bin/env python3
# Usage: cones.py NEW.json OLD.json CHANGED ADDED OUT.tcl
import fnmatch
import json
import sys

TOP = "pnce"


def is_register(cell_type):
    return cell_type.startswith("sg13g2_") and ("dfrbp" in cell_type or "sdf" in cell_type or "dllr" in cell_type)


def is_boundary(cell_type):
    return is_register(cell_type) or cell_type.startswith("RM_") or "lgcp" in cell_type


def is_buffer(cell_type):
    return cell_type.startswith("sg13g2_buf_")


def tcl_word(text):
    return "{" + text + "}"


def main():
    new_path, old_path, changed_patterns, added_patterns, out_path = sys.argv[1:6]
    changed_patterns = [p for p in changed_patterns.split(",") if p]
    added_patterns = [p for p in added_patterns.split(",") if p]
    new = json.load(open(new_path))["modules"][TOP]
    old = json.load(open(old_path))["modules"][TOP]
    cells = new["cells"]
    old_registers = {name for name, cell in old["cells"].items() if is_register(cell["type"])}

    # DRIVERS
    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "output":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    driver[bit] = (name, pin, index, len(bits))
    port_of = {}
    for name, port in new["ports"].items():
        if port["direction"] != "input":
            continue
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, int):
                port_of[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

    # CHANGED REGISTERS
    # Synthesis keeps one of a set of equal registers, and which name survives can
    # change with the RTL. Such a swap is no change, and the equivalence check pairs
    # the registers by function.
    def matches(name, patterns):
        return any(fnmatch.fnmatchcase(name, p) for p in patterns)

    changed = []
    swapped = []
    for name, cell in sorted(cells.items()):
        if not is_register(cell["type"]):
            continue
        if matches(name, added_patterns):
            if name in old_registers:
                raise SystemExit(f"{name} is listed as added but the release has it")
            changed.append(name)
        elif matches(name, changed_patterns):
            if name not in old_registers:
                raise SystemExit(f"{name} is listed as changed but the release lacks it")
            changed.append(name)
        elif name not in old_registers:
            swapped.append(name)
    added = [name for name in changed if name not in old_registers]

    # Each swapped name is paired with the release's register of the same set,
    # the one whose input support matches best once the swapped names are
    # set aside, so that the database can take the new netlist's name.
    new_registers = {name for name, cell in cells.items() if is_register(cell["type"])}
    dropped = sorted(old_registers - new_registers)
    swapped_set = set(swapped) | set(dropped)

    def support(netlist, name):
        netlist_cells = netlist["cells"]
        drivers = {}
        for cell_name, cell in netlist_cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            drivers[bit] = cell_name
        seen = set()
        found = set()
        todo = [netlist_cells[name]["connections"]["D"][0]]
        while todo:
            bit = todo.pop()
            if bit in seen or not isinstance(bit, int) or bit not in drivers:
                continue
            seen.add(bit)
            driver = drivers[bit]
            driver_type = netlist_cells[driver]["type"]
            if is_boundary(driver_type):
                found.add("swapped" if driver in swapped_set else driver)
                continue
            for pin, bits in netlist_cells[driver]["connections"].items():
                if netlist_cells[driver]["port_directions"][pin] == "input":
                    todo.extend(bits)
        return found

    renames = []
    free = list(dropped)
    for name in swapped:
        target = support(new, name)
        best = min(free, key=lambda old_name: (old_name.split(".")[0] != name.split(".")[0],
                                               len(support(old, old_name) ^ target)))
        renames.append((best, name))
        free.remove(best)

    # CONES
    # Buffers of the netlist are passed through, so that the copy holds only logic.
    def source_of(bit):
        while True:
            if bit in ("0", "1"):
                return ("const", bit)
            if bit in port_of:
                return ("port", port_of[bit])
            if bit not in driver:
                raise SystemExit(f"bit {bit} has no driver")
            name, pin, index, width = driver[bit]
            cell_type = cells[name]["type"]
            if is_buffer(cell_type):
                bit = cells[name]["connections"]["A"][0]
                continue
            if is_boundary(cell_type):
                pin_name = pin if width == 1 else f"{pin}[{index}]"
                return ("cell", name, pin_name)
            return ("logic", name, pin)

    copied = {}
    order = []
    pending = []

    def net_key(bit):
        source = source_of(bit)
        if source[0] == "const":
            return f"const {source[1]}"
        if source[0] == "port":
            return f"port {tcl_word(source[1])}"
        if source[0] == "cell":
            return f"pin {tcl_word(source[1])} {source[2]}"
        name = source[1]
        if name not in copied:
            copied[name] = f"eco1_cell_{len(copied) + 1}"
            pending.append(name)
        return f"new {copied[name]} {source[2]}"

    # A new register's reset and other side inputs join the database's net of an
    # existing register that the new netlist drives from the same source.
    side_users = {}
    for name, cell in cells.items():
        if is_register(cell["type"]) and name in old_registers:
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input" and pin not in ("CLK", "D"):
                    side_users.setdefault((pin, source_of(bits[0])), []).append(name)

    registers = []
    for name in changed:
        cell = cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] != "input" or pin == "CLK":
                continue
            if name not in added and pin != "D":
                continue
            source = source_of(bits[0])
            if pin != "D" and source[0] == "logic":
                users = side_users.get((pin, source))
                if not users:
                    raise SystemExit(f"{name} {pin}: no existing register shares its source")
                pins.append(f"{pin} {{like {pin} {{{' '.join(tcl_word(u) for u in sorted(users))}}}}}")
            else:
                pins.append(f"{pin} {{{net_key(bits[0])}}}")
        clock = source_of(cell["connections"]["CLK"][0])
        clock_key = f"{clock[1]} {clock[2]}" if clock[0] == "cell" else clock[1]
        registers.append(f"  {{{tcl_word(name)} {cell['type']} {int(name in added)} {{{clock_key}}} {{{' '.join(pins)}}}}}")
    while pending:
        name = pending.pop(0)
        cell = cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "input":
                pins.append(f"{pin} {{{net_key(bits[0])}}}")
        order.append(f"  {{{copied[name]} {cell['type']} {{{' '.join(pins)}}} {tcl_word(name)}}}")

    with open(out_path, "w") as out:
        out.write(f"# Written by eco/cones.py from {new_path}: {len(changed)} changed registers "
                  f"({len(added)} new), {len(order)} logic cells.\n")
        out.write("set eco_registers {\n" + "\n".join(registers) + "\n}\n")
        out.write("set eco_cells {\n" + "\n".join(order) + "\n}\n")
        out.write("set eco_renames {\n" + "\n".join(f"  {tcl_word(a)} {tcl_word(b)}" for a, b in renames) + "\n}\n")
    print(f"{len(changed)} changed registers ({len(added)} new), {len(order)} logic cells in their cones")
    for old_name, name in renames:
        print(f"name swap of equal registers: {old_name} takes the name {name}")


if __name__ == "__main__":
    main()
