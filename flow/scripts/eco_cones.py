#!/usr/bin/env python3
# ============================================================================
# eco_cones.py  fan-in cones of changed registers for an ECO
# ============================================================================
"""Compares the registers of two synthesized netlists by the structure of
their fan-in cones and writes the cones of the changed and new registers of
the second as a list of cells and connections for the layout's ECO script.

A cone ends at a register output, a port, a macro or block output, or a tie
cell. Registers are matched by name without the suffix that synthesis adds
after a '$'.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict


# ----------------------------------------------------------------------------
# Liberty: pin directions and sequential cells
# ----------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*(\w+)", body):
                pins[bus.group(1)] = bus.group(2)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{\s*([^}]*?direction\s*:\s*(\w+))", body):
                pins[pin.group(1)] = pin.group(3)
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|clock_gating_integrated_cell)\s*[\(:]", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    """Returns ports {name: direction} and instances {name: (cell, {pin: [nets]})}."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if re.search(r"^\s*assign\b", text, flags=re.M):
        sys.exit("eco_cones: assign statements are not handled")
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    if not module:
        sys.exit(f"eco_cones: no module in {path}")
    body = module.group(2)
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, flags=re.M):
        direction = declaration.group(1)
        for name in declaration.group(5).split(","):
            name = name.strip()
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(body):
        cell = match.group(1)
        if cell in ("input", "output", "inout", "wire", "reg", "module"):
            continue
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for connection in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)):
            pin, value = connection.group(1), connection.group(2).strip()
            if value.startswith("{"):
                parts = [part.strip() for part in value[1:-1].split(",")]
                width = len(parts)
                for position, part in enumerate(parts):
                    pins[f"{pin}[{width - 1 - position}]"] = clean(part)
            elif value:
                pins[pin] = clean(value)
        instances[name] = (cell, pins)
    return ports, instances


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def base_name(name):
    return name.split("$")[0]


# ----------------------------------------------------------------------------
# Cone structure
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, None)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = ("inst", name, pin)
        self.registers = {}
        for name, (cell, pins) in self.instances.items():
            if self.is_register(cell):
                self.registers[base_name(name)] = name
        self.signatures = {}

    def direction(self, cell, pin):
        if cell in self.library:
            return self.library[cell]["pins"].get(pin.split("[")[0], self.library[cell]["pins"].get(pin, "input"))
        # blocks and macros without Liberty here: outputs are known by use
        return "output" if pin in BLOCK_OUTPUTS.get(cell, ()) or pin.split("[")[0] in BLOCK_OUTPUTS.get(cell, ()) else "input"

    def is_register(self, cell):
        return (STANDARD_CELL.search(cell) is not None and cell in self.library
                and self.library[cell]["sequential"] and not cell.startswith("ICG"))

    def is_gate(self, name):
        cell = self.instances[name][0]
        return (STANDARD_CELL.search(cell) is not None and cell in self.library
                and not self.library[cell]["sequential"] and not cell.startswith("TIE"))

    def boundary(self, net):
        """The boundary a net starts from, or None for a gate output."""
        if net in ("1'b0", "1'h0"):
            return ("const", "0")
        if net in ("1'b1", "1'h1"):
            return ("const", "1")
        if net not in self.driver:
            return ("undriven", net)
        kind, name, pin = self.driver[net]
        if kind == "port":
            return ("port", name)
        cell = self.instances[name][0]
        if self.is_register(cell):
            return ("register", base_name(name), pin)
        if cell.startswith("TIE"):
            return ("const", "1" if cell.startswith("TIEHI") else "0")
        if not self.is_gate(name):
            return ("block", name, pin)
        return None

    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        self.signatures[net] = "loop"
        edge = self.boundary(net)
        if edge is not None:
            text = repr(edge)
        else:
            _, name, pin = self.driver[net]
            cell, pins = self.instances[name]
            inputs = sorted((p, self.signature(n)) for p, n in pins.items() if self.direction(cell, p) != "output")
            # Sizes and buffers do not change a cone's function.
            if cell.startswith("BUF") and len(inputs) == 1:
                self.signatures[net] = inputs[0][1]
                return inputs[0][1]
            text = repr((FUNCTION.sub("", cell), pin, inputs))
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.signatures[net] = digest
        return digest

    def register_signature(self, name):
        cell, pins = self.instances[name]
        inputs = sorted((p, self.signature(n)) for p, n in pins.items()
                        if self.direction(cell, p) != "output" and p not in ("CLK",))
        return hashlib.sha1(repr(inputs).encode()).hexdigest()

    def cone(self, nets):
        """Gates in the fan-in of the nets, up to boundaries."""
        gates = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if self.boundary(net) is not None:
                continue
            _, name, _ = self.driver[net]
            if name in seen:
                continue
            seen.add(name)
            gates.append(name)
            cell, pins = self.instances[name]
            for pin, input_net in pins.items():
                if self.direction(cell, pin) != "output":
                    stack.append(input_net)
        return gates


BLOCK_OUTPUTS = {}
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
FUNCTION = re.compile(r"(x[0-9]+(p[0-9]+)?f?)?_ASAP7_75t_[A-Z]+$")


# ----------------------------------------------------------------------------
# Tcl output
# ----------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block-outputs", nargs="*", default=[],
                        help="CELL:PIN,PIN outputs of blocks and macros")
    parser.add_argument("--registers", help="file of the changed registers, one a line; the new ones are found")
    parser.add_argument("--prefix", default="eco", help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="cone list for the ECO script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    for entry in arguments.block_outputs:
        cell, pins = entry.split(":")
        BLOCK_OUTPUTS[cell] = tuple(pins.split(","))

    library = read_liberty(arguments.liberty)
    old = Design(arguments.old, library)
    new = Design(arguments.new, library)

    # Changed and new registers
    changed = []
    added = []
    for base, name in sorted(new.registers.items()):
        if base not in old.registers:
            added.append(base)
        elif new.register_signature(name) != old.register_signature(old.registers[base]):
            changed.append(base)
    removed = sorted(set(old.registers) - set(new.registers))

    lines = []
    status = 0
    structural = len(changed)
    if arguments.registers:
        with open(arguments.registers) as handle:
            listed = [line.split("#")[0].strip() for line in handle if line.split("#")[0].strip()]
        unknown = [base for base in listed if base not in new.registers or base not in old.registers]
        unchanged = [base for base in listed if base in changed]
        if unknown:
            status = 1
            lines.append(f"FAIL  listed registers missing from either netlist: {unknown}")
        changed = [base for base in listed if base not in added]
        lines.append(f"listed registers whose cone structure differs: {len(unchanged)} of {len(listed)}")

    # Cones of the changed and new registers in the new netlist
    targets = changed + added
    data_nets = []
    for base in targets:
        cell, pins = new.instances[new.registers[base]]
        data_nets.extend(net for pin, net in pins.items()
                         if new.direction(cell, pin) != "output" and pin not in ("CLK",))
    gates = new.cone(data_nets)
    per_register = {}
    for base in targets:
        cell, pins = new.instances[new.registers[base]]
        per_register[base] = len(new.cone([net for pin, net in pins.items()
                                           if new.direction(cell, pin) != "output" and pin != "CLK"]))

    # Cell and net names for the database
    net_names = {}
    def new_net(net):
        if net not in net_names:
            net_names[net] = f"{arguments.prefix}_net_{len(net_names)}"
        return net_names[net]

    tcl = []
    tcl.append("# Generated by flow/scripts/eco_cones.py from")
    tcl.append(f"#   {arguments.old}")
    tcl.append(f"#   {arguments.new}")
    tcl.append("# eco_register NAME CELL new|changed {PIN SOURCE ...}: a register and its data inputs")
    tcl.append("# eco_gate NAME CELL {PIN NET ...} {PIN SOURCE ...}: a gate of the cones, outputs then inputs")
    tcl.append("# A source is {net NAME} for a net of the cones, {register NAME PIN},")
    tcl.append("# {port NAME}, {block INSTANCE PIN} or {const 0|1}.")

    boundary_nets = set()

    def source(net):
        edge = new.boundary(net)
        if edge is not None and edge[0] != "const":
            boundary_nets.add(edge)
        if edge is None:
            return f"{{net {new_net(net)}}}"
        if edge[0] == "undriven":
            sys.exit(f"eco_cones: net {net} has no driver")
        return "{" + " ".join(tcl_word(part) for part in edge) + "}"

    used = set(data_nets)
    for name in gates:
        cell, pins = new.instances[name]
        used.update(n for p, n in pins.items() if new.direction(cell, p) != "output")
    # New registers come first, since the cones may read them.
    for base in sorted(targets, key=lambda base: base not in added):
        name = new.registers[base]
        cell, pins = new.instances[name]
        inputs = " ".join(f"{p} {source(n)}" for p, n in sorted(pins.items())
                          if new.direction(cell, p) != "output" and p != "CLK")
        kind = "new" if base in added else "changed"
        tcl.append(f"eco_register {tcl_word(name)} {cell} {kind} {{{inputs}}}")
    for index, name in enumerate(sorted(gates)):
        cell, pins = new.instances[name]
        outputs = [(p, n) for p, n in sorted(pins.items()) if new.direction(cell, p) == "output"]
        driven = " ".join(f"{p} {new_net(n)}" for p, n in outputs if n in used)
        inputs = " ".join(f"{p} {source(n)}" for p, n in sorted(pins.items()) if new.direction(cell, p) != "output")
        tcl.append(f"eco_gate {arguments.prefix}_cell_{index} {cell} {{{driven}}} {{{inputs}}}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(tcl) + "\n")

    # Report
    lines.append(f"registers compared     {len(new.registers)}")
    lines.append(f"registers changed      {len(changed)} ({structural} differ in cone structure)")
    lines.append(f"registers new          {len(added)}")
    lines.append(f"registers removed      {len(removed)}")
    lines.append(f"cone cells             {len(gates)}")
    lines.append(f"cone nets              {len(net_names)}")
    lines.append(f"boundary nets          {len(boundary_nets)}")
    old_nets = []
    for base in changed:
        cell, pins = old.instances[old.registers[base]]
        old_nets.extend(net for pin, net in pins.items() if old.direction(cell, pin) != "output" and pin != "CLK")
    lines.append(f"old cone cells         {len(old.cone(old_nets))} (changed registers, netlist of the layout)")
    lines.append("")
    lines.append(f"{'register':48s} {'kind':8s} {'cone cells':>10s}")
    for base in targets:
        lines.append(f"{base:48s} {'new' if base in added else 'changed':8s} {per_register[base]:10d}")
    for base in removed:
        lines.append(f"{base:48s} {'removed':8s}")
    cells = defaultdict(int)
    for name in gates:
        cells[new.instances[name][0]] += 1
    lines.append("")
    lines.append("cone cells by type")
    for cell, count in sorted(cells.items()):
        lines.append(f"  {cell:32s} {count:4d}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    return status


if __name__ == "__main__":
    sys.exit(main())
