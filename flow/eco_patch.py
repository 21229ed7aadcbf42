#!/usr/bin/env python3
"""MCOR functional patch for a metal-only ECO."""

import argparse
import json
import random
import re
import sys
import zlib
from pathlib import Path

OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "HI", "LO", "GCLK")
PATTERN_BITS = 18


def fail(message):
    print(f"eco_patch: FAIL {message}")
    sys.exit(1)


# Liberty functions

def read_liberty(path):
    """Cells of a Liberty file: output functions, and whether a cell holds state."""
    text = Path(path).read_text()
    cells = {}
    starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        sequential = re.search(r'^\s*(ff|latch|statetable)\s*\(', body, re.M) is not None
        functions = {}
        inputs = []
        for pin in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body, re.M):
            following = body[pin.end():pin.end() + 4000]
            following = following[:re.search(r'^\s*pin\s*\(|\Z', following, re.M).start()]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', following)
            function = re.search(r'^\s*function\s*:\s*"([^"]*)"', following, re.M)
            if direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
            if direction and direction.group(1) == "output" and function:
                functions[pin.group(1)] = function.group(1)
        cells[match.group(1)] = {"sequential": sequential, "functions": functions, "inputs": inputs}
    return cells


def compile_function(expression):
    """A Liberty function as Python over bit-parallel ints, masked by M."""
    if expression.strip() in ("0", "1"):
        constant = expression.strip()
        return lambda values, mask: mask if constant == "1" else 0
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    python = python.replace("!", "~").replace("*", "&").replace("+", "|")
    code = compile(f"({python}) & M", expression, "eval")
    return lambda values, mask: eval(code, {"v": values, "M": mask})


# Netlists

def plain(name):
    """A net name without escapes, with a bit select joined to it."""
    return re.sub(r"\s+\[", "[", name.strip().lstrip("\\").replace("\\", ""))


def register_name(instance):
    """Register of a flop instance, its name without the mapper's suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        text = Path(path).read_text()
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        self.aliases = {}
        self.widths = {}
        body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
        if body is None:
            fail(f"{path} holds no module")
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                for name in declaration.group(5).split(","):
                    names = [plain(name)]
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        names = [f"{plain(name)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                        self.widths[plain(name)] = (high, low)
                    if declaration.group(1) == "input":
                        self.inputs.update(names)
                continue
            declaration = re.match(r"^(wire|reg)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                if declaration.group(2):
                    for name in declaration.group(5).split(","):
                        self.widths[plain(name)] = (int(declaration.group(3)), int(declaration.group(4)))
                continue
            if statement.startswith("assign"):
                match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
                if match is None:
                    fail(f"{path}: unread assignment '{statement[:80]}'")
                self.aliases[plain(match.group(1))] = plain(match.group(2))
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if match is None:
                fail(f"{path}: unread statement '{statement[:80]}'")
            master, name = match.group(1), plain(match.group(2))
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)):
                if connection.startswith("{"):
                    bits = [plain(bit) for bit in connection.strip("{} \n").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif plain(connection) in self.widths:
                    high, low = self.widths[plain(connection)]
                    for bit in range(min(high, low), max(high, low) + 1):
                        pins[f"{pin}[{bit - min(high, low)}]"] = f"{plain(connection)}[{bit}]"
                elif connection.strip():
                    pins[pin] = plain(connection)
            self.instances[name] = (master, pins)
        for name, (master, pins) in self.instances.items():
            cell = liberty.get(master)
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                is_output = pin in cell["functions"] if cell and not cell["sequential"] else pin in OUTPUT_PINS
                if cell is None:
                    is_output = pin.startswith("dout")
                if is_output:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.liberty = liberty

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def registers(self):
        """Flops by register name: (instance, master, D net, Q net)."""
        result = {}
        for name, (master, pins) in self.instances.items():
            cell = self.liberty.get(master)
            if cell and cell["sequential"] and "D" in pins and "Q" in pins and "CLK" in pins:
                result[register_name(name)] = (name, master, pins["D"], pins.get("Q"))
        return result


# Bit-parallel simulation over the register boundary

class Simulator:
    """Values of nets as ints over a set of patterns. Register outputs, macro
    outputs, ports and undriven nets are the free variables, each random
    unless named for exhaustive enumeration."""

    def __init__(self, netlist, exhaustive=(), seed=1):
        self.netlist = netlist
        self.count = 1 << PATTERN_BITS
        self.mask = (1 << self.count) - 1
        self.exhaustive = list(exhaustive)
        self.seed = seed
        self.values = {}
        self.variables = {}
        self.functions = {}
        self.forced = {}

    def variable(self, key):
        if key in self.variables:
            return self.variables[key]
        if key in self.exhaustive:
            period = 1 << self.exhaustive.index(key)
            word = ((1 << period) - 1) << period
            length = 2 * period
            while length < self.count:
                word |= word << length
                length *= 2
            value = word & self.mask
        else:
            generator = random.Random(zlib.crc32(f"{self.seed}:{key}".encode()))
            value = generator.getrandbits(self.count)
        self.variables[key] = value
        return value

    def variable_key(self, net):
        """Name of the free variable that a net stands for, or None for logic."""
        netlist = self.netlist
        if net in ("1'b0", "1'h0"):
            return "const0"
        if net in ("1'b1", "1'h1"):
            return "const1"
        if net in netlist.inputs:
            return f"port:{net}"
        if net not in netlist.drivers:
            return f"undriven:{net}"
        name, pin = netlist.drivers[net]
        master, _ = netlist.instances[name]
        cell = netlist.liberty.get(master)
        if cell is None:
            return f"macro:{name}/{pin}"
        if cell["sequential"]:
            return f"register:{register_name(name)}/{pin}"
        return None

    def support(self, net, stop=()):
        """Free variables in the cone of a net, and the nets of the cone."""
        variables = set()
        cone = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in cone:
                continue
            cone.add(current)
            if current in stop:
                variables.add(f"net:{current}")
                continue
            key = self.variable_key(current)
            if key is not None:
                variables.add(key)
                continue
            name, _ = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            for pin in self.netlist.liberty[master]["inputs"]:
                if pin in pins:
                    pending.append(pins[pin])
        return variables, cone

    def within(self, variables):
        """Driven nets whose every free variable is one of the given ones."""
        inside = {}
        for start in self.netlist.drivers:
            stack = [start]
            while stack:
                current = stack[-1]
                if current in inside:
                    stack.pop()
                    continue
                key = self.variable_key(current)
                if key is not None:
                    inside[current] = key in variables
                    stack.pop()
                    continue
                name, _ = self.netlist.drivers[current]
                master, pins = self.netlist.instances[name]
                inputs = [pins[pin] for pin in self.netlist.liberty[master]["inputs"] if pin in pins]
                missing = [net for net in inputs if net not in inside]
                if missing:
                    stack.extend(missing)
                    continue
                inside[current] = all(inside[net] for net in inputs)
                stack.pop()
        return {net for net, flag in inside.items() if flag and net in self.netlist.drivers}

    def value(self, net):
        if net in self.forced:
            return self.forced[net]
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values or current in self.forced:
                stack.pop()
                continue
            key = self.variable_key(current)
            if key is not None:
                if key == "const0":
                    self.values[current] = 0
                elif key == "const1":
                    self.values[current] = self.mask
                elif key.endswith("/Q_N"):
                    self.values[current] = self.mask ^ self.variable(key[:-4] + "/Q")
                else:
                    self.values[current] = self.variable(key)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            cell = self.netlist.liberty[master]
            missing = [pins[input_pin] for input_pin in cell["inputs"]
                       if input_pin in pins and pins[input_pin] not in self.values and pins[input_pin] not in self.forced]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                function = self.functions[(master, pin)] = compile_function(cell["functions"][pin])
            inputs = {input_pin: self.value(pins[input_pin]) for input_pin in cell["inputs"] if input_pin in pins}
            self.values[current] = function(inputs, self.mask)
            stack.pop()
        return self.value(net)

    def forced_value(self, net, forced_net, forced, cone):
        """Value of a net with one net of its cone held at a value."""
        saved_values, saved_forced = self.values, self.forced
        self.values = {key: value for key, value in saved_values.items() if key not in cone or key == forced_net}
        self.forced = {forced_net: forced}
        try:
            return self.value(net)
        finally:
            self.values, self.forced = saved_values, saved_forced


def popcount(value):
    return bin(value).count("1")


def is_function_of(target, divisors, care, mask):
    """Whether target is a function of the divisors on the care patterns."""
    groups = [care]
    for divisor in divisors:
        split = []
        for group in groups:
            split.extend(part for part in (group & divisor, group & (mask ^ divisor)) if part)
        groups = split
    return all((group & target) in (0, group) for group in groups)


def truth_table(target, divisors, care, mask, default):
    """Rows of a truth table over the divisors: value, or the default's value
    where no care pattern falls."""
    rows = []
    for row in range(1 << len(divisors)):
        group = care
        for index, divisor in enumerate(divisors):
            group &= divisor if (row >> index) & 1 else mask ^ divisor
        if group:
            rows.append(1 if group & target else 0)
        else:
            rows.append(default(row))
    return rows


def sum_of_products(rows, names):
    terms = []
    for row, value in enumerate(rows):
        if value:
            literals = [name if (row >> index) & 1 else f"!{name}" for index, name in enumerate(names)]
            terms.append("(" + " & ".join(literals) + ")")
    return " | ".join(terms) if terms else "1'b0"


# Find the patch

def find(arguments):
    liberty = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, liberty)
    revised = Netlist(arguments.revised, liberty)
    print(f"eco_patch: base {arguments.base}, {len(base.instances)} instances")
    print(f"eco_patch: revised {arguments.revised}, {len(revised.instances)} instances")

    # Compare the registers' next state on random patterns
    base_registers = base.registers()
    revised_registers = revised.registers()
    new = sorted(set(revised_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(revised_registers))
    if removed:
        fail(f"the revised netlist drops {len(removed)} registers, such as {removed[:3]}")
    if not new:
        fail("the revised netlist adds no register")
    base_simulation = Simulator(base, seed=arguments.seed)
    revised_simulation = Simulator(revised, seed=arguments.seed)
    changed = []
    for register in sorted(set(base_registers) & set(revised_registers)):
        if base_simulation.value(base_registers[register][2]) != revised_simulation.value(revised_registers[register][2]):
            changed.append(register)
    print(f"eco_patch: {len(new)} new registers: {' '.join(new)}")
    print(f"eco_patch: {len(changed)} registers with a new next state: {' '.join(changed)}")
    for register in new:
        master = revised_registers[register][1]
        if not re.search(r"__dfrtp_\d+$", master):
            fail(f"new register {register} is a {master}, and the spare flops are sdfrtp")

    # Enable of the new registers: the patterns where any of them changes
    new_q = {register: f"register:{register}/Q" for register in new}
    enable_support = set()
    for register in new:
        variables, _ = revised_simulation.support(revised_registers[register][2])
        enable_support |= variables
    enable_support -= set(new_q.values())
    if len(enable_support) > PATTERN_BITS:
        fail(f"the new registers' enable depends on {len(enable_support)} variables, more than {PATTERN_BITS}")
    exhaustive = sorted(enable_support)
    print(f"eco_patch: the new registers' next state depends on {len(exhaustive)} base variables, "
          f"enumerated exhaustively: {' '.join(key.split(':', 1)[1] for key in exhaustive)}")
    base_simulation = Simulator(base, exhaustive, seed=arguments.seed)
    revised_simulation = Simulator(revised, exhaustive, seed=arguments.seed)
    mask = base_simulation.mask
    enable = 0
    for register in new:
        enable |= revised_simulation.value(revised_registers[register][2]) ^ revised_simulation.value(revised_registers[register][3])
    if enable == 0:
        fail("the new registers never change")
    print(f"eco_patch: the new registers change in {popcount(enable)} of {base_simulation.count} patterns")

    # Base nets over the enable's variables, one for each distinct function
    inside = base_simulation.within(set(exhaustive))
    candidates = {}
    for net in sorted(inside):
        value = base_simulation.value(net)
        if value in (0, mask):
            continue
        signature = min(value, mask ^ value)
        driver = base.drivers.get(net)
        master = base.instances[driver[0]][0] if driver else ""
        rank = (re.search(r"__(buf|clkbuf)_", master) is not None, len(base.loads.get(net, [])) == 0, net)
        if signature not in candidates or rank < candidates[signature][0]:
            candidates[signature] = (rank, net, value)
    print(f"eco_patch: {len(candidates)} distinct functions among base nets over those variables")

    # Smallest set of base nets of which the enable is a function
    nets = [(net, value) for _, net, value in sorted(candidates.values())]
    chosen = None
    for net, value in nets:
        if is_function_of(enable, [value], mask, mask):
            chosen = [(net, value)]
            break
    if chosen is None:
        for first in range(len(nets)):
            for second in range(first + 1, len(nets)):
                pair = [nets[first], nets[second]]
                if is_function_of(enable, [value for _, value in pair], mask, mask):
                    chosen = pair
                    break
            if chosen:
                break
    if chosen is None:
        best = None
        for first in range(len(nets)):
            for second in range(first + 1, len(nets)):
                for third in range(second + 1, len(nets)):
                    triple = [nets[first], nets[second], nets[third]]
                    if is_function_of(enable, [value for _, value in triple], mask, mask):
                        best = triple
                        break
                if best:
                    break
            if best:
                break
        chosen = best
    if chosen is None:
        fail("the enable is no function of three base nets or fewer")
    enable_inputs = [net for net, _ in chosen]
    enable_rows = truth_table(enable, [value for _, value in chosen], mask, mask, lambda row: 0)
    print(f"eco_patch: the enable is a function of {len(chosen)} base nets: {' '.join(enable_inputs)}")

    # Next state of each new register from the enable and the new registers
    patch_inputs = {f"enable_in{index}": net for index, net in enumerate(enable_inputs)}
    enable_names = list(patch_inputs)
    state_names = [f"state{index}" for index in range(len(new))]
    state_values = [revised_simulation.value(revised_registers[register][3]) for register in new]
    assigns = [("enable", sum_of_products(enable_rows, enable_names))]
    for index, register in enumerate(new):
        target = revised_simulation.value(revised_registers[register][2])
        divisors = [enable] + state_values
        if not is_function_of(target, divisors, mask, mask):
            fail(f"the next state of {register} is no function of the enable and the new registers")
        rows = truth_table(target, divisors, mask, mask, lambda row: 0)
        assigns.append((f"next{index}", sum_of_products(rows, ["enable"] + state_names)))

    # Rectification points of the changed registers: one base net for each
    # group, whose new value gives every register of the group its revised
    # next state, taken as close to the registers as possible
    points = []
    cones = {register: base_simulation.support(base_registers[register][2])[1] for register in changed}
    left = list(changed)
    while left:
        register = left[0]
        cone = cones[register]
        found = None
        covering = {net: [other for other in left if net in cones[other]] for net in cone}
        distance = distances(base, base_registers[register][2], cone)
        order = sorted(cone, key=lambda net: (-len(covering[net]), distance[net], net))
        for net in order:
            if base_simulation.variable_key(net) is not None:
                continue
            group = covering[net]
            if found and len(group) < len(found[1]):
                break
            must_one = 0
            must_zero = 0
            possible = True
            for other in group:
                d_net = base_registers[other][2]
                zero = base_simulation.forced_value(d_net, net, 0, cones[other])
                one = base_simulation.forced_value(d_net, net, mask, cones[other])
                target = revised_simulation.value(revised_registers[other][2])
                if (mask ^ zero ^ one) & (zero ^ target):
                    possible = False
                    break
                must_one |= (zero ^ one) & (mask ^ (one ^ target))
                must_zero |= (zero ^ one) & (mask ^ (zero ^ target))
            if possible and not (must_one & must_zero):
                found = (net, group, must_one, must_zero)
                break
        if found is None:
            fail(f"no single base net rectifies {register}")
        net, group, must_one, must_zero = found
        care = must_one | must_zero
        old = base_simulation.value(net)
        divisor_names = ["old", "enable"] + state_names
        divisor_values = [old, enable] + state_values
        best = None
        for subset in range(1 << len(divisor_names)):
            indices = [index for index in range(len(divisor_names)) if (subset >> index) & 1]
            if best is not None and len(indices) >= len(best):
                continue
            if is_function_of(must_one, [divisor_values[index] for index in indices], care, mask):
                best = indices
        if best is None:
            fail(f"the new value of {net} is no function of its old value, the enable and the new registers")
        names = [divisor_names[index] for index in best]
        old_index = names.index("old") if "old" in names else None
        rows = truth_table(must_one, [divisor_values[index] for index in best], care, mask,
                           lambda row: (row >> old_index) & 1 if old_index is not None else 0)
        point = len(points)
        patch_inputs[f"point{point}_old"] = net
        expression = sum_of_products(rows, [f"point{point}_old" if name == "old" else name for name in names])
        assigns.append((f"point{point}_new", expression))
        moved = sorted(f"{instance}/{pin}" for instance, pin in base.loads.get(net, [])
                       if any(cones[other] & set(base.instances[instance][1].values()) for other in group))
        points.append({"net": net, "registers": group, "loads": moved, "care_patterns": popcount(care)})
        print(f"eco_patch: point {point} {net} rectifies {len(group)} registers ({' '.join(group)}), "
              f"{len(moved)} loads move to its new value, which depends on {' '.join(names)}")
        left = [other for other in left if other not in group]

    # Spare gate masters of the base, for the patch's mapping
    spare_masters = sorted({master for name, (master, _) in base.instances.items()
                            if re.match(r"spare\d+_", name) and master in liberty
                            and not liberty[master]["sequential"] and liberty[master]["inputs"]
                            and liberty[master]["functions"] and "__clkbuf_" not in master})
    if not spare_masters:
        fail(f"{arguments.base} holds no spare gate")
    print(f"eco_patch: spare gate masters: {' '.join(spare_masters)}")

    # Write the patch module and its connections
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "spare_masters.txt").write_text("\n".join(spare_masters) + "\n")
    ports = list(patch_inputs) + state_names
    outputs = [name for name, _ in assigns if name != "enable"]
    lines = ["module eco_patch (", ",\n".join([f"  input {name}" for name in ports] + [f"  output {name}" for name in outputs]), ");", "  wire enable;"]
    for name, expression in assigns:
        lines.append(f"  assign {name} = {expression.replace('!', '~')};")
    lines.append("endmodule")
    (out / "patch.v").write_text("\n".join(lines) + "\n")
    description = {
        "base": arguments.base,
        "revised": arguments.revised,
        "new_registers": [{"name": register, "port_q": f"state{index}", "port_d": f"next{index}",
                           "reset_peers": reset_peers(revised, revised_registers, register)}
                          for index, register in enumerate(new)],
        "changed_registers": changed,
        "enable_variables": exhaustive,
        "inputs": patch_inputs,
        "points": [dict(point, port=f"point{index}_new") for index, point in enumerate(points)],
    }
    (out / "patch.json").write_text(json.dumps(description, indent=1) + "\n")
    print(f"eco_patch: {out / 'patch.v'} and {out / 'patch.json'} written")


def distances(netlist, net, cone):
    """Logic levels from a register's input back to each net of its cone."""
    result = {net: 0}
    pending = [net]
    while pending:
        current = pending.pop(0)
        driver = netlist.drivers.get(current)
        if driver is None:
            continue
        master, pins = netlist.instances[driver[0]]
        cell = netlist.liberty.get(master)
        if cell is None or cell["sequential"]:
            continue
        for pin in cell["inputs"]:
            if pin in pins and pins[pin] in cone and pins[pin] not in result:
                result[pins[pin]] = result[current] + 1
                pending.append(pins[pin])
    for other in cone:
        result.setdefault(other, len(cone))
    return result


def reset_peers(netlist, registers, register):
    """Registers that share the reset net of a register in a netlist."""
    instance = registers[register][0]
    net = netlist.instances[instance][1].get("RESET_B")
    if net is None:
        fail(f"new register {register} has no reset")
    peers = sorted(register_name(name) for name, pin in netlist.loads.get(net, [])
                   if pin == "RESET_B" and register_name(name) != register)
    if not peers:
        fail(f"no register shares the reset of {register}")
    unit = register.split(".")[0] + "."
    own = [peer for peer in peers if peer.startswith(unit)]
    return own or peers


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) or not text else text


def verify(arguments):
    out = Path(arguments.out)
    description = json.loads((out / "patch.json").read_text())
    liberty = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, liberty)
    revised = Netlist(arguments.revised, liberty)
    patch = Netlist(out / "patch_mapped.v", liberty)

    # Name the patch's nets in the base: its inputs by the base nets they
    # read, every other net by a new name
    new_nets = {}
    for port, net in description["inputs"].items():
        new_nets[port] = net
    for name, (master, pins) in patch.instances.items():
        for pin, net in pins.items():
            if net not in new_nets:
                new_nets[net] = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
    cells = []
    for index, (name, (master, pins)) in enumerate(sorted(patch.instances.items())):
        connections = {pin: new_nets[net] for pin, net in pins.items()}
        cells.append((f"eco_patch_{index}", master, connections))
        base.instances[f"eco_patch_{index}"] = (master, connections)

    # Hang the new registers and the moved loads on the patch
    registers = []
    for register in description["new_registers"]:
        state = new_nets[register["port_q"]]
        next_state = new_nets[register["port_d"]]
        base.instances[register["name"]] = ("sky130_fd_sc_hd__dfrtp_1", {"D": next_state, "Q": state, "CLK": "clk_core"})
        registers.append((register["name"], state, next_state, register["reset_peers"]))
    points = []
    for point in description["points"]:
        for load in point["loads"]:
            instance, pin = load.rsplit("/", 1)
            base.instances[instance][1][pin] = new_nets[point["port"]]
        points.append((point["net"], new_nets[point["port"]], point["loads"]))
    base.drivers = {}
    base.loads = {}
    for name, (master, pins) in base.instances.items():
        cell = liberty.get(master)
        for pin, net in pins.items():
            if cell is None:
                is_output = pin.startswith("dout")
            elif cell["sequential"]:
                is_output = pin in OUTPUT_PINS
            else:
                is_output = pin in cell["functions"]
            if is_output:
                base.drivers[net] = (name, pin)
            else:
                base.loads.setdefault(net, []).append((name, pin))
    print(f"eco_patch: patched base with {len(cells)} gates, {len(registers)} registers and "
          f"{sum(len(point[2]) for point in points)} moved loads")

    # Every register's next state on random patterns, then the patch's own
    # registers with the enable's variables enumerated
    base_registers = base.registers()
    revised_registers = revised.registers()
    if set(base_registers) != set(revised_registers):
        fail(f"the patched base and the revised netlist differ in registers: "
             f"{sorted(set(base_registers) ^ set(revised_registers))[:5]}")
    mismatches = []
    for exhaustive in ([], description["enable_variables"]):
        base_simulation = Simulator(base, exhaustive, seed=arguments.seed + 1)
        revised_simulation = Simulator(revised, exhaustive, seed=arguments.seed + 1)
        names = sorted(base_registers) if not exhaustive else \
            [register["name"] for register in description["new_registers"]] + description["changed_registers"]
        for register in names:
            if base_simulation.value(base_registers[register][2]) != revised_simulation.value(revised_registers[register][2]):
                mismatches.append(register)
        print(f"eco_patch: {len(names)} registers compared over {base_simulation.count} patterns"
              f"{', the enable variables enumerated' if exhaustive else ''}: {len(mismatches)} differ")
        if mismatches:
            fail(f"the patched base differs from the revised netlist at {len(mismatches)} registers: {' '.join(mismatches[:8])}")

    # Write the edits for the layout
    lines = ["# Generated by flow/eco_patch.py from " + str(out / "patch_mapped.v")]
    lines.append("set eco_patch_cells " + tcl_list([(name, master, [item for pair in sorted(pins.items()) for item in pair])
                                                    for name, master, pins in cells]))
    lines.append("set eco_patch_registers " + tcl_list(registers))
    lines.append("set eco_patch_points " + tcl_list(points))
    (out / "edits.tcl").write_text("\n".join(lines) + "\n")
    print(f"eco_patch: PASS, edits in {out / 'edits.tcl'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["find", "verify"])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--base", required=True, help="netlist of the base database")
    parser.add_argument("--revised", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    for path in (arguments.liberty, arguments.base, arguments.revised):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    if arguments.step == "find":
        find(arguments)
    else:
        verify(arguments)


if __name__ == "__main__":
    main()
