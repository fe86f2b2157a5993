#!/usr/bin/env python3
# ECO netlist patch from two synthesized netlists

import argparse
import gzip
import hashlib
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fake)")


def read_netlist(path):
    """Return cells {name: (master, {pin: [nets]})} and the input and output port bits."""
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs, outputs = [], []
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declared = re.match(r"^(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declared:
            kind, _, high, low, name = declared.groups()
            bits = [name] if high is None else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            if kind == "input":
                inputs += bits
            elif kind == "output":
                outputs += bits
            continue
        if statement.startswith("assign"):
            sys.exit(f"netlist_patch: assign statements are not handled: {statement[:80]}")
        cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not cell:
            sys.exit(f"netlist_patch: cannot read: {statement[:120]}")
        master, name, connections = cell.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, flags=re.S):
            value = value.strip()
            if value.startswith("{"):
                nets = [net_name(part) for part in value.strip("{} \n").split(",")]
            elif value == "":
                nets = []
            else:
                nets = [net_name(value)]
            pins[pin] = nets
        cells[clean(name)] = (master, pins)
    return cells, inputs, outputs


def clean(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def net_name(text):
    text = text.strip()
    if re.match(r"^1'h[01]$|^1'b[01]$", text):
        return "const:" + text[-1]
    return clean(text)


def read_functions(paths):
    """Output pin functions of the kit's cells, by cell name without its threshold flavour."""
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        cell = pin = None
        for line in text.splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", line)
            if found:
                cell = re.sub(r"_ASAP7_75t_\w+$", "", found.group(1))
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if found and cell and pin:
                expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = compile(expression, cell, "eval")
    return functions


def random_bits(text, count):
    """Pseudo-random bits from a text, the same in every run."""
    seed = hashlib.sha256(text.encode()).digest()
    value = int.from_bytes(seed, "little")
    while value.bit_length() < count:
        seed = hashlib.sha256(seed).digest()
        value = (value << 256) | int.from_bytes(seed, "little")
    return value & ((1 << count) - 1)


HALF = PATTERNS // 2
SHARED = random_bits("shared", HALF)


def leaf_value(leaf):
    """Pattern of a leaf, the same in both netlists. The upper half flips one shared pattern in about one bit of 32,
    so that a compare of two wide registers comes out equal about as often as not. With independent bits alone, a
    compare is nearly constant and matches any other nearly constant net."""
    if leaf[0] == "const":
        return MASK if leaf[1].endswith("1") else 0
    independent = random_bits(repr(leaf), HALF)
    flips = (1 << HALF) - 1
    for round in range(5):
        flips &= random_bits(f"{leaf!r} {round}", HALF)
    return independent | ((SHARED ^ flips) << HALF)


def informative(value):
    """A pattern that random simulation can tell apart from others: neither nearly always 0 nor nearly always 1."""
    ones = bin(value).count("1")
    return 64 <= ones <= PATTERNS - 64


def is_output(master, pin):
    if master.startswith("fake"):
        return pin.endswith("_out")
    return pin in OUTPUT_PINS


class Netlist:
    def __init__(self, path):
        self.cells, self.inputs, self.outputs = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if is_output(master, pin):
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.keys = {}
        self.key_ids = {}
        self.values = {}
        self.overrides = {}

    def value(self, net, functions):
        """Simulated patterns of a net, from random patterns at its leaves."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin, _ = self.driver[current]
            master, pins = self.cells[name]
            inputs = {p: nets[0] for p, nets in pins.items() if not is_output(master, p) and nets}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = functions.get((re.sub(r"_ASAP7_75t_\w+$", "", master), pin))
            if function is None:
                sys.exit(f"netlist_patch: no function for {master}/{pin}")
            operands = {p: self.overrides.get(n, self.values[n]) for p, n in inputs.items()}
            self.values[current] = eval(function, {}, operands) & MASK
            stack.pop()
        return self.values[net]

    def key(self, net):
        """Structural key of a net: leaves by name, gates by master and the keys of their inputs."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.keys[current] = self.intern(leaf)
                stack.pop()
                continue
            name, pin, _ = self.driver[current]
            master, pins = self.cells[name]
            inputs = [(p, nets[0]) for p, nets in sorted(pins.items()) if not is_output(master, p) and nets]
            missing = [n for _, n in inputs if n not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            self.keys[current] = self.intern((master, pin, tuple((p, self.keys[n]) for p, n in inputs)))
            stack.pop()
        return self.keys[net]

    def intern(self, value):
        return self.key_ids.setdefault(value, len(self.key_ids))

    def leaf(self, net):
        if net.startswith("const:"):
            return ("const", net)
        if net not in self.driver:
            return ("port", net) if net in self.inputs else ("undriven", net)
        name, pin, index = self.driver[net]
        master = self.cells[name][0]
        if SEQUENTIAL.match(master):
            return ("register", name, pin, index)
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--prefix", default="eco_", help="name prefix of the copied gates and nets")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--substitute", nargs="*", default=[], metavar="CELL/PIN=NET",
                        help="frozen register output whose readers move to the ECO netlist's net of that name")
    args = parser.parse_args()

    frozen = Netlist(args.frozen)
    eco = Netlist(args.eco)
    functions = read_functions(args.liberty)

    # Leaves that the frozen netlist lacks: new registers, and ports that nothing read
    new_registers = sorted(name for name, (master, _) in eco.cells.items()
                           if SEQUENTIAL.match(master) and name not in frozen.cells)
    new_ports = sorted(port for port in eco.inputs if port in eco.loads and port not in frozen.loads)
    print(f"netlist_patch: {len(new_registers)} new registers and clock gates, {len(new_ports)} newly read ports")

    # Registers whose next state reads a new leaf, found forward through the gates
    new_leaf_nets = set(new_ports)
    for name in new_registers:
        master, pins = eco.cells[name]
        for pin, nets in pins.items():
            if is_output(master, pin):
                new_leaf_nets.update(nets)
    changed = set()
    seen = set()
    pending = list(new_leaf_nets)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in eco.loads.get(net, []):
            master, pins = eco.cells[name]
            if SEQUENTIAL.match(master):
                if name not in new_registers:
                    changed.add((name, pin))
                continue
            for out_pin, nets in pins.items():
                if is_output(master, out_pin):
                    pending.extend(nets)
    changed_registers = sorted({name for name, _ in changed})
    for name in changed_registers:
        if name not in frozen.cells or SEQUENTIAL.match(frozen.cells[name][0]) is None:
            sys.exit(f"netlist_patch: changed register {name} is not in the frozen netlist")
    print(f"netlist_patch: {len(changed_registers)} existing registers read the new logic")

    # Substituted register outputs: their frozen readers will read the named ECO net (inverted for QN), so the frozen
    # netlist is simulated with that value at those readers
    substitutions = []
    frozen_moved = Netlist(args.frozen)
    for item in args.substitute:
        left, eco_net = item.rsplit("=", 1)
        name, pin = left.rsplit("/", 1)
        if name not in frozen.cells or not SEQUENTIAL.match(frozen.cells[name][0]) or pin not in frozen.cells[name][1]:
            sys.exit(f"netlist_patch: no register output {left} in the frozen netlist")
        if eco_net not in eco.driver:
            sys.exit(f"netlist_patch: no net {eco_net} in the ECO netlist")
        frozen_net = frozen.cells[name][1][pin][0]
        invert = pin == "QN"
        value = eco.value(eco_net, functions)
        frozen_moved.overrides[frozen_net] = (~value & MASK) if invert else value
        substitutions.append((name, pin, frozen_net, eco_net, invert))

    # Frozen logic after the substituted outputs, and the registers that it reaches
    moved_nets = set()
    moved_inputs = set()
    pending = [net for _, _, net, _, _ in substitutions]
    while pending:
        net = pending.pop()
        for name, pin in frozen.loads.get(net, []):
            master, pins = frozen.cells[name]
            if SEQUENTIAL.match(master):
                moved_inputs.add((name, pin))
                continue
            for out_pin, nets in pins.items():
                if is_output(master, out_pin):
                    for out in nets:
                        if out not in moved_nets:
                            moved_nets.add(out)
                            pending.append(out)

    # A register input that the substitution makes equal to the ECO netlist's keeps its frozen cone
    if substitutions:
        matched = set()
        weak = 0
        for name, pin in sorted(changed | moved_inputs):
            if name not in eco.cells or pin not in eco.cells[name][1]:
                sys.exit(f"netlist_patch: register input {name}/{pin} is not in the ECO netlist")
            eco_value = eco.value(eco.cells[name][1][pin][0], functions)
            if frozen_moved.value(frozen.cells[name][1][pin][0], functions) == eco_value:
                if informative(eco_value):
                    matched.add((name, pin))
                else:
                    weak += 1
        changed = (changed | moved_inputs) - matched
        print(f"netlist_patch: {len(substitutions)} register outputs substituted, "
              f"{len(matched)} register inputs equal after it, {len(changed)} left to move "
              f"({weak} of them equal on nearly constant patterns only)")

    # The layout flow removes synthesis buffers, so a net is named by the driver ahead of its buffers
    def unbuffered(name, pin):
        while frozen.cells[name][0].startswith("BUF"):
            source = frozen.cells[name][1]["A"][0]
            if source not in frozen.driver:
                return None
            name, pin, index = frozen.driver[source]
            if index:
                return None
        return (name, pin)

    # Frozen nets by structural key, each with its driver
    frozen_by_key = {}
    for net, (name, pin, index) in frozen.driver.items():
        if net in moved_nets:
            continue
        frozen_by_key.setdefault(frozen.key(net), (name, pin, index))
    for net in frozen.inputs:
        frozen_by_key.setdefault(frozen.key(net), ("port", net, 0))

    # Frozen nets by simulated patterns. A net whose structure differs but whose patterns agree is taken as equal,
    # which sign-off's equivalence check then proves for the whole netlist.
    frozen_by_value = {}
    for net, (name, pin, index) in frozen.driver.items():
        if net in moved_nets:
            continue
        if index == 0 and not frozen.cells[name][0].startswith("fake"):
            driver = unbuffered(name, pin)
            value = frozen.value(net, functions)
            if driver is not None and informative(value):
                drivers = frozen_by_value.setdefault(value, [])
                if driver not in drivers:
                    drivers.append(driver)

    # Copy each cone back from the changed inputs. A cone stops at a register, a port, or a net that the frozen
    # netlist also has, which the patch names by its frozen driver's instance and pin.
    def frozen_key(net):
        """Key of an ECO net in the frozen netlist's numbering, or None where the structure is new."""
        leaf = eco.leaf(net)
        if leaf is not None:
            if leaf[0] == "register":
                _, name, pin, index = leaf
                if name in new_registers:
                    return None
                return frozen.key_ids.get(("register", name, pin, index))
            if leaf[0] == "port":
                return None if net in new_ports else frozen.key_ids.get(leaf)
            return frozen.key_ids.get(leaf)
        name, pin, _ = eco.driver[net]
        master, pins = eco.cells[name]
        inputs = []
        for p, nets in sorted(pins.items()):
            if is_output(master, p) or not nets:
                continue
            key = mapped.get(nets[0])
            if key is None:
                return None
            inputs.append((p, key))
        return frozen.key_ids.get((master, pin, tuple(inputs)))

    mapped = {}

    # Map a cone's nets from its inputs upward
    def map_cone(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in mapped:
                stack.pop()
                continue
            leaf = eco.leaf(net)
            if leaf is None:
                name, pin, _ = eco.driver[net]
                master, pins = eco.cells[name]
                missing = [nets[0] for p, nets in pins.items()
                           if not is_output(master, p) and nets and nets[0] not in mapped]
                if missing:
                    stack.extend(missing)
                    continue
            mapped[net] = frozen_key(net)
            stack.pop()

    new_cells = {}
    new_nets = {}
    counts = {"value": 0, "inverted": 0}
    connections = []
    reconnections = []

    def reference(net):
        """Net reference for the patch: an existing net by its frozen driver, or a new net."""
        map_cone(net)
        key = mapped[net]
        if key is not None and key in frozen_by_key:
            name, pin, index = frozen_by_key[key]
            if name == "port":
                return ["port", pin]
            if index:
                sys.exit(f"netlist_patch: bus output {name}/{pin} cannot be named")
            drivers = [unbuffered(name, pin)] + frozen_by_value.get(eco.value(net, functions), [])[:5]
            return ["pin"] + [item for driver in drivers if driver for item in driver]
        if net.startswith("const:"):
            return ["const", net[-1]]
        if net in new_ports:
            return ["port", net]
        leaf = eco.leaf(net)
        if leaf is None or leaf[0] != "register" or leaf[1] not in new_registers:
            value = eco.value(net, functions)
            if value in frozen_by_value:
                counts["value"] += 1
                return ["pin"] + [item for driver in frozen_by_value[value][:6] for item in driver]
            if (~value & MASK) in frozen_by_value:
                if net not in new_nets:
                    counts["inverted"] += 1
                    new_nets[net] = f"{args.prefix}net{len(new_nets)}"
                    new_name = f"{args.prefix}{len(new_cells)}"
                    new_cells["inverter:" + net] = (new_name, "INVx2_ASAP7_75t_R")
                    drivers = frozen_by_value[~value & MASK][:6]
                    connections.append([new_name, "A", ["pin"] + [item for driver in drivers for item in driver]])
                    connections.append([new_name, "Y", ["new", new_nets[net]]])
                return ["new", new_nets[net]]
        if leaf is not None and leaf[0] == "register" and leaf[1] not in new_registers:
            sys.exit(f"netlist_patch: register output {net} has no frozen twin")
        if leaf is not None and leaf[0] == "undriven":
            sys.exit(f"netlist_patch: net {net} has no driver")
        if leaf is None and eco.cells[eco.driver[net][0]][0].startswith("BUF"):
            return reference(eco.cells[eco.driver[net][0]][1]["A"][0])
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}net{len(new_nets)}"
            if leaf is None:
                name = eco.driver[net][0]
                copy_cell(name)
        return ["new", new_nets[net]]

    def copy_cell(name):
        if name in new_cells:
            return
        master, pins = eco.cells[name]
        new_name = name if SEQUENTIAL.match(master) else f"{args.prefix}{len(new_cells)}"
        new_cells[name] = (new_name, master)
        for pin, nets in sorted(pins.items()):
            if not nets:
                continue
            if is_output(master, pin):
                if nets[0] not in new_nets:
                    new_nets[nets[0]] = f"{args.prefix}net{len(new_nets)}"
                connections.append([new_name, pin, ["new", new_nets[nets[0]]]])
            else:
                connections.append([new_name, pin, reference(nets[0])])

    # Net for the readers of a substituted output: the named net, or an ECO net of the inverse value, or an inverter
    eco_by_value = {}
    for net in sorted(seen):
        if net in eco.driver and not eco.cells[eco.driver[net][0]][0].startswith("BUF"):
            value = eco.value(net, functions)
            if informative(value):
                eco_by_value.setdefault(value, net)
    substituted = []

    def readers_reference(eco_net, invert):
        if not invert:
            return reference(eco_net)
        inverse = eco_by_value.get(~eco.value(eco_net, functions) & MASK)
        if inverse is not None:
            return reference(inverse)
        counts["inverted"] += 1
        new_net = f"{args.prefix}net{len(new_nets)}"
        new_nets["inverse:" + eco_net] = new_net
        new_name = f"{args.prefix}{len(new_cells)}"
        new_cells["inverse:" + eco_net] = (new_name, "INVx2_ASAP7_75t_R")
        connections.append([new_name, "A", reference(eco_net)])
        connections.append([new_name, "Y", ["new", new_net]])
        return ["new", new_net]

    for name in new_registers:
        copy_cell(name)
    for name, pin, _, eco_net, invert in substitutions:
        substituted.append([name, pin, readers_reference(eco_net, invert)])
    for name, pin in sorted(changed):
        reconnections.append([name, pin, reference(eco.cells[name][1][pin][0])])

    print(f"netlist_patch: {counts['value']} references to frozen nets by simulated patterns, "
          f"{counts['inverted']} of them through a new inverter")
    gates = sum(1 for _, master in new_cells.values() if not SEQUENTIAL.match(master))
    print(f"netlist_patch: {gates} gates and {len(new_registers)} registers copied, {len(new_nets)} new nets, "
          f"{len(reconnections)} register inputs moved")

    def tcl_list(items):
        return "{" + " ".join(tcl_word(item) for item in items) + "}"

    def tcl_word(item):
        if isinstance(item, (list, tuple)):
            return tcl_list(item)
        return "{" + item + "}"

    with open(args.out, "w") as out:
        out.write("# ECO patch written by flow/eco/netlist_patch.py\n")
        out.write("set patch_cells {\n")
        for original, (new_name, master) in sorted(new_cells.items(), key=lambda entry: entry[1][0]):
            out.write(f"  {tcl_list([new_name, master, original])}\n")
        out.write("}\nset patch_nets {\n")
        for net in sorted(new_nets.values()):
            out.write(f"  {tcl_word(net)}\n")
        out.write("}\nset patch_connections {\n")
        for entry in connections:
            out.write(f"  {tcl_list(entry)}\n")
        out.write("}\nset patch_reconnections {\n")
        for entry in reconnections:
            out.write(f"  {tcl_list(entry)}\n")
        out.write("}\nset patch_substitutions {\n")
        for entry in substituted:
            out.write(f"  {tcl_list(entry)}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
