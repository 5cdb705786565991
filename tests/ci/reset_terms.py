#!/usr/bin/env python3
"""Asynchronously asserted resets used as logic in front of elements that the same reset does not clear."""
import argparse
import collections
import gzip
import json
import re
import sys
import traceback


class CheckError(Exception):
    pass


# Liberty
def liberty_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as handle:
            yield from handle
    except OSError as error:
        raise CheckError(f"can't read Liberty {path}: {error}")


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*(?:,[^)]*)?\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
VARIABLE = re.compile(r"[A-Za-z_]\w*")


def read_liberty(paths, wanted):
    """Pin roles of the wanted cells: direction, clock flags and the ff, latch, gate or memory groups."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        for raw in liberty_lines(path):
            line = re.sub(r"/\*.*?\*/", "", raw)
            bare = re.sub(r'"[^"]*"', "", line)
            opened = GROUP.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = None
                    if name in wanted and name not in cells:
                        cell = cells[name] = {"pins": {}, "ff": [], "latch": [], "gate": False,
                                              "memory": False, "statetable": False}
                elif cell is not None and len(stack) == 3:
                    if kind in ("pin", "bus"):
                        pin = cell["pins"].setdefault(name, {})
                    elif kind in ("ff", "latch"):
                        pin = {}
                        cell[kind].append(pin)
                    elif kind == "memory":
                        cell["memory"] = True
                    elif kind == "statetable":
                        cell["statetable"] = True
                if bare.count("{") != 1:
                    raise CheckError(f"unparsed Liberty line in {path}: {raw.strip()}")
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None and len(stack) == 3 and pin is not None:
                    pin[attribute.group(1)] = attribute.group(2).strip()
                elif attribute and cell is not None and len(stack) == 2:
                    if attribute.group(1) == "clock_gating_integrated_cell":
                        cell["gate"] = True
                if bare.count("{"):
                    raise CheckError(f"unparsed Liberty line in {path}: {raw.strip()}")
            for _ in range(bare.count("}")):
                if not stack:
                    raise CheckError(f"unbalanced Liberty group in {path}: {raw.strip()}")
                stack.pop()
                if len(stack) < 3:
                    pin = None
                if len(stack) < 2:
                    cell = None
        if stack:
            raise CheckError(f"Liberty {path} ends inside a group")
    return cells


def pin_roles(name, cell):
    """Each input pin's role: clock, async (clear or preset), capture, or logic for a combinational cell."""
    pins = {pin: attributes for pin, attributes in cell["pins"].items()
            if attributes.get("direction") in ("input", "output", "inout")}
    inputs = [pin for pin, attributes in pins.items() if attributes["direction"] == "input"]
    outputs = [pin for pin, attributes in pins.items() if attributes["direction"] != "input"]
    sequential = (cell["ff"] or cell["latch"] or cell["gate"] or cell["memory"] or cell["statetable"]
                  or any(pins[pin].get("clock") == "true" for pin in inputs))
    if not sequential:
        return "logic", {pin: "logic" for pin in inputs}, outputs

    def variables(groups, *keys):
        return {word for group in groups for key in keys for word in VARIABLE.findall(group.get(key, ""))}

    clocks = {pin for pin in inputs
              if pins[pin].get("clock") == "true" or pins[pin].get("clock_gate_clock_pin") == "true"}
    clocks |= variables(cell["ff"], "clocked_on", "clocked_on_also") | variables(cell["latch"], "enable")
    asynchronous = variables(cell["ff"] + cell["latch"], "clear", "preset")
    captures = variables(cell["ff"], "next_state") | variables(cell["latch"], "data_in")
    captures |= {pin for pin in inputs
                 if pins[pin].get("clock_gate_enable_pin") == "true" or pins[pin].get("clock_gate_test_pin") == "true"}
    roles = {}
    for pin in inputs:
        if pin in clocks:
            roles[pin] = "clock"
        elif pin in asynchronous:
            roles[pin] = "async"
        elif pin in captures or cell["memory"]:
            roles[pin] = "capture"
        else:
            raise CheckError(f"no role for input {pin} of sequential cell {name}")
    kind = "macro" if cell["memory"] else "gate" if cell["gate"] else "register"
    return kind, roles, outputs


# Netlist
def read_netlist(path, top):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"can't read netlist JSON {path}: {error}")
    modules = {name: module for name, module in design.get("modules", {}).items()
               if not module.get("attributes", {}).get("blackbox")}
    if top not in modules:
        raise CheckError(f"no module {top} in {path}")
    if len(modules) != 1:
        raise CheckError(f"netlist is not flat: modules {', '.join(sorted(modules))}")
    module = modules[top]
    if not module.get("cells"):
        raise CheckError(f"netlist {path} has no cells")
    return module


class Design:
    def __init__(self, module, cells):
        self.cells = module["cells"]
        self.kind = {}
        self.roles = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = {}
        self.port_loads = set()
        self.names = {}
        self.ports = {name: (port["direction"], port["bits"]) for name, port in module["ports"].items()}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                    if port["direction"] == "input":
                        self.inputs[bit] = label
                        self.driver[bit] = ("port", label)
                    else:
                        self.port_loads.add(bit)
        for instance, cell in self.cells.items():
            library = cells.get(cell["type"])
            if library is None:
                raise CheckError(f"cell {instance} of type {cell['type']} is in no Liberty given")
            kind, roles, outputs = pin_roles(cell["type"], library)
            self.kind[instance] = kind
            self.roles[instance] = roles
            for pin, bits in cell["connections"].items():
                if pin in roles:
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.loads[bit].append((instance, pin, index))
                elif pin in outputs:
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            if bit in self.driver:
                                raise CheckError(f"net {bit} has two drivers, {self.driver[bit]} and {instance}/{pin}")
                            self.driver[bit] = (instance, pin)
                else:
                    raise CheckError(f"pin {pin} of {instance} ({cell['type']}) is not in its Liberty cell")
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{net.get('offset', 0) + index}]"
                rank = (net.get("hide_name", 0), bool(re.fullmatch(r"_\d+_", name)), len(label), label)
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)

    def name(self, bit):
        return self.names[bit][1] if bit in self.names else f"net{bit}"

    def outputs(self, instance):
        for pin, bits in self.cells[instance]["connections"].items():
            if pin not in self.roles[instance]:
                yield from (bit for bit in bits if isinstance(bit, int))

    def pin_net(self, instance, pin, index=0):
        bit = self.cells[instance]["connections"][pin][index]
        return bit if isinstance(bit, int) else None

    def clock_of(self, instance):
        return [self.through_single(self.pin_net(instance, pin)) for pin, role in self.roles[instance].items()
                if role == "clock"]

    def through_single(self, bit):
        """The net behind a chain of buffers and inverters."""
        seen = set()
        while bit not in seen:
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None or source[0] == "port" or self.kind[source[0]] != "logic":
                return bit
            ins = [b for pin in self.roles[source[0]] for b in self.cells[source[0]]["connections"][pin]]
            if len(ins) != 1 or not isinstance(ins[0], int):
                return bit
            bit = ins[0]
        return bit


# Reset trees
def reset_ports(design):
    """Input ports whose logic cone reaches an asynchronous clear or preset pin."""
    stack = [bit for bit, loads in design.loads.items()
             if any(design.roles[instance][pin] == "async" for instance, pin, _ in loads)]
    seen = set(stack)
    found = set()
    while stack:
        bit = stack.pop()
        source = design.driver.get(bit)
        if source is None:
            continue
        if source[0] == "port":
            found.add(bit)
            continue
        if design.kind[source[0]] != "logic":
            continue
        for pin in design.roles[source[0]]:
            for b in design.cells[source[0]]["connections"][pin]:
                if isinstance(b, int) and b not in seen:
                    seen.add(b)
                    stack.append(b)
    return sorted(found, key=design.name)


def spread(design, starts):
    """Nets that change with no clock from the start nets, the elements they clear and the capture pins they reach.
    starts maps each start net to its step back, None for a port or (None, register, None) for a register output."""
    came_from = dict(starts)
    queue = collections.deque(starts)
    cleared = set()
    reached = []
    clocks = []
    while queue:
        bit = queue.popleft()
        for instance, pin, index in design.loads.get(bit, ()):
            role = design.roles[instance][pin]
            if role == "logic" or role == "async":
                if role == "async":
                    cleared.add(instance)
                for out in design.outputs(instance):
                    if out not in came_from:
                        came_from[out] = (bit, instance, pin)
                        queue.append(out)
            elif role == "capture":
                reached.append((instance, pin, index, bit))
            else:
                clocks.append((instance, pin))
    return came_from, cleared, reached, clocks


def path_of(design, came_from, bit):
    """Nets from the start to a pin, with the clear or preset pin of each register passed through, and the register
    that the walk started from, if any."""
    steps = []
    origin = None
    while bit is not None:
        step = came_from[bit]
        steps.append(design.name(bit))
        if step and step[0] is None:
            origin = step[1]
            break
        if step and design.roles[step[1]][step[2]] == "async":
            steps.append(f"{step[1]}/{step[2]}")
        bit = step[0] if step else None
    return " > ".join(reversed(steps)), origin


# Elements behind a clock gate
def gated_sinks(design, gate):
    """Registers and SRAMs clocked through a gate, through buffers and nested gates."""
    sinks = []
    stack = list(design.outputs(gate))
    seen = set(stack)
    while stack:
        bit = stack.pop()
        for instance, pin, _ in design.loads.get(bit, ()):
            role = design.roles[instance][pin]
            if design.kind[instance] == "logic" or design.kind[instance] == "gate" and role == "clock":
                for out in design.outputs(instance):
                    if out not in seen:
                        seen.add(out)
                        stack.append(out)
            elif role == "clock":
                sinks.append(instance)
    return sinks


def synchronizer_stage(design, instance, pin, index):
    """A first synchronizer stage: one signal into D through no logic, and Q into only the D of a flop on its clock."""
    if design.kind[instance] != "register":
        return False
    source = design.driver.get(design.through_single(design.pin_net(instance, pin, index)))
    if source is None or (source[0] != "port" and design.kind[source[0]] == "logic"):
        return False
    clock = [design.through_single(design.pin_net(instance, p)) for p, r in design.roles[instance].items()
             if r == "clock"]
    loads = []
    stack = list(design.outputs(instance))
    while stack:
        bit = stack.pop()
        if bit in design.port_loads:
            return False
        for load, load_pin, _ in design.loads.get(bit, ()):
            if design.kind[load] == "logic" and len(design.roles[load]) == 1:
                stack.extend(design.outputs(load))
            else:
                loads.append((load, load_pin))
    if len(loads) != 1:
        return False
    load, load_pin = loads[0]
    load_clock = [design.through_single(design.pin_net(load, p)) for p, r in design.roles[load].items()
                  if r == "clock"]
    return design.kind[load] == "register" and design.roles[load][load_pin] == "capture" and load_clock == clock


def direct_copy(design, instance, pin, index, stages, inputs):
    """A register without a clear or preset whose D is, through buffers and inverters alone, a stage of the reset's
    own synchronizer on that stage's clock or a one-bit input that the reset changes. It changes only at its own
    edges, but can go metastable when its source changes inside its window."""
    if design.kind[instance] != "register" or "async" in design.roles[instance].values():
        return False
    bit = design.through_single(design.pin_net(instance, pin, index))
    source = design.driver.get(bit)
    if source is None:
        return False
    if source[0] == "port":
        return bit in inputs
    return source[0] in stages and design.clock_of(instance) == design.clock_of(source[0])


def settled_stage(design, instance, pin, index, copies):
    """A register whose D is a one-stage copy's output through buffers and inverters alone, on that copy's clock."""
    if design.kind[instance] != "register":
        return False
    source = design.driver.get(design.through_single(design.pin_net(instance, pin, index)))
    return (source is not None and source[0] in copies
            and design.clock_of(instance) == design.clock_of(source[0]))


def read_declaration(path, design, ports):
    """Input ports that each reset port changes between clock edges: one line for every reset port, the reset's name,
    a colon and the inputs."""
    names = {design.inputs[bit]: bit for bit in ports}
    declared = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise CheckError(f"can't read the reset input declaration {path}: {error}")
    for number, raw in enumerate(lines, 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        reset, colon, inputs = line.partition(":")
        reset = reset.strip()
        if not colon or reset not in names:
            raise CheckError(f"{path}:{number}: '{reset}' is not a reset port of the netlist "
                             f"({', '.join(sorted(names))})")
        if names[reset] in declared:
            raise CheckError(f"{path}:{number}: reset port {reset} is declared twice")
        bits = []
        for name in inputs.split():
            direction, port_bits = design.ports.get(name, (None, []))
            if direction != "input":
                raise CheckError(f"{path}:{number}: '{name}' is not an input port of the netlist")
            bits.append((name, [bit for bit in port_bits if isinstance(bit, int)]))
        declared[names[reset]] = bits
    missing = sorted(name for name, bit in names.items() if bit not in declared)
    if missing:
        raise CheckError(f"{path}: no line for reset port {', '.join(missing)}")
    return declared


def synchronizers(design, reset, cleared):
    """The reset's own synchronizer and copy registers: D constant, or D from another of them."""
    def source_of(instance):
        bits = [design.pin_net(instance, pin, index) for pin, role in design.roles[instance].items()
                if role == "capture" for index in range(len(design.cells[instance]["connections"][pin]))]
        if len(bits) != 1:
            return "other"
        if bits[0] is None:
            return "constant"
        driver = design.driver.get(design.through_single(bits[0]))
        if driver is None or driver[0] == "port":
            return "other"
        if design.kind[driver[0]] == "logic" and not design.roles[driver[0]]:
            return "constant"
        return driver[0]

    found = set()
    grown = True
    while grown:
        grown = False
        for instance in cleared:
            if instance not in found and design.kind[instance] == "register":
                source = source_of(instance)
                if source == "constant" or source in found:
                    found.add(instance)
                    grown = True
    return found


def causes(design, sources, findings):
    """The signals that change between edges whose logic cone reaches each finding's pin with no sequential element
    between."""
    targets = {(f["instance"], f["pin"], f["index"], f["reset"]) for f in findings}
    counts = {}
    for label, bit, reset, kind in sources:
        stack = [bit]
        seen = {bit}
        hit = set()
        while stack:
            net = stack.pop()
            for instance, pin, index in design.loads.get(net, ()):
                role = design.roles[instance][pin]
                if role == "logic":
                    for out in design.outputs(instance):
                        if out not in seen:
                            seen.add(out)
                            stack.append(out)
                elif role == "capture" and (instance, pin, index, reset) in targets:
                    hit.add((instance, pin, index))
        if hit:
            previous = counts.get((label, reset, kind), (set(), set()))
            counts[(label, reset, kind)] = (previous[0] | hit, previous[1] | {key[0] for key in hit})
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist as Yosys JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inputs", required=True, help="input ports that each reset changes between clock edges")
    options = parser.parse_args()

    module = read_netlist(options.netlist, options.top)
    types = {cell["type"] for cell in module["cells"].values()}
    design = Design(module, read_liberty(options.liberty, types))

    # Reset trees
    ports = reset_ports(design)
    if not ports:
        raise CheckError("no reset port: no input port reaches an asynchronous clear or preset pin")
    declared = read_declaration(options.inputs, design, ports)
    trees = {}
    for bit in ports:
        trees[bit] = spread(design, {bit: None})
    resets_of = collections.defaultdict(set)
    for bit, (_, cleared, _, _) in trees.items():
        for instance in cleared:
            resets_of[instance].add(bit)
    for bit, (came_from, cleared, _, clocks) in trees.items():
        inputs = " ".join(name for name, _ in declared[bit]) or "none"
        print(f"reset {design.name(bit)}: clears or presets {len(cleared)} elements, "
              f"{len(came_from)} nets change with no clock, {len(clocks)} clock pins reached, inputs {inputs}")
        for instance, pin in sorted(clocks):
            print(f"clock {instance}/{pin} reset {design.name(bit)}: not judged")

    # Walks from each reset and from the inputs that it changes
    walks = [(bit, "reset term", design.name(bit), came_from, set(), reached)
             for bit, (came_from, _, reached, _) in trees.items()]
    for bit, inputs in declared.items():
        for name, bits in inputs:
            for input_bit in bits:
                came_from, cleared, reached, clocks = spread(design, {input_bit: None})
                walks.append((bit, "port input", name, came_from, cleared, reached))
                for instance, pin in sorted(clocks):
                    print(f"clock {instance}/{pin} reset {design.name(bit)} input {name}: not judged")
    one_bit_inputs = {bit: {bits[0] for _, bits in inputs if len(bits) == 1} for bit, inputs in declared.items()}

    own_stages = {bit: synchronizers(design, bit, cleared) for bit, (_, cleared, _, _) in trees.items()}
    findings = {}
    exempt = set()
    copies = {bit: {} for bit in ports}
    gate_sinks = {}

    def sinks_of(gate):
        if gate not in gate_sinks:
            gate_sinks[gate] = gated_sinks(design, gate)
        return gate_sinks[gate]

    def cleared_by(instance, reset, also):
        if reset in resets_of[instance] or instance in also:
            return True
        if design.kind[instance] != "gate":
            return False
        sinks = sinks_of(instance)
        return bool(sinks) and all(reset in resets_of[sink] or sink in also for sink in sinks)

    def judge(reset, kind, source, instance, pin, index, path, copy=False):
        if synchronizer_stage(design, instance, pin, index):
            exempt.add((instance, pin, design.name(reset)))
        elif not copy and (instance, pin, index, reset) not in findings:
            findings[(instance, pin, index, reset)] = {"instance": instance, "pin": pin, "index": index,
                                                       "reset": reset, "kind": kind, "source": source, "path": path}

    for reset, kind, source, came_from, also, reached in walks:
        for instance, pin, index, net in reached:
            if cleared_by(instance, reset, also):
                continue
            path = path_of(design, came_from, net)[0]
            if design.kind[instance] == "register":
                copies[reset].setdefault(instance, f"{path} > {instance}/{pin}")
            judge(reset, kind, source, instance, pin, index, path,
                  direct_copy(design, instance, pin, index, own_stages[reset], one_bit_inputs[reset]))

    # One-stage copies
    # Every register that a reset or its inputs reach without that reset clearing it changes at its own edges, but
    # can go metastable when the change falls inside its window. Its output is followed like the reset, and a
    # register that samples it directly on its clock settles it.
    copy_cleared = {}
    for reset, sources in copies.items():
        starts = {}
        for instance in sources:
            for out in design.outputs(instance):
                starts.setdefault(out, (None, instance, None))
        came_from, cleared, reached, clocks = spread(design, starts)
        copy_cleared[reset] = cleared
        for instance, pin in sorted(clocks):
            print(f"clock {instance}/{pin} reset {design.name(reset)} one-stage copy: not judged")
        for instance, pin, index, net in reached:
            if cleared_by(instance, reset, cleared) or settled_stage(design, instance, pin, index, sources):
                continue
            path, origin = path_of(design, came_from, net)
            judge(reset, "one-stage copy", origin, instance, pin, index, f"{sources[origin]} > {path}")

    for instance, pin, reset in sorted(exempt):
        print(f"exempt {instance}/{pin}: first stage of a synchronizer, reset {reset}")
    findings = sorted(findings.values(), key=lambda f: (f["instance"], f["pin"], f["index"], design.name(f["reset"])))
    for finding in findings:
        instance, pin, index = finding["instance"], finding["pin"], finding["index"]
        width = len(design.cells[instance]["connections"][pin])
        label = f"{instance}/{pin}" + (f"[{index}]" if width > 1 else "")
        note = ""
        if design.kind[instance] == "gate":
            sinks = sinks_of(instance)
            macros = sum(design.kind[sink] == "macro" for sink in sinks)
            note = f" [gates {len(sinks) - macros} registers, {macros} SRAMs]"
        print(f"finding {label} {design.cells[instance]['type']} reset {design.name(finding['reset'])} "
              f"({finding['kind']} {finding['source']}){note}: {finding['path']}")

    # Causes
    sources = [(design.name(bit), bit, bit, "reset port") for bit in ports]
    for instance, resets in resets_of.items():
        for reset in resets:
            kind = "reset synchronizer" if instance in own_stages[reset] else "register"
            sources.extend((instance, out, reset, kind) for out in design.outputs(instance))
    for reset, inputs in declared.items():
        sources.extend((name, bit, reset, "port input") for name, bits in inputs for bit in bits)
    for reset, registers in copies.items():
        for instance in registers:
            sources.extend((instance, out, reset, "one-stage copy") for out in design.outputs(instance))
        for instance in copy_cleared[reset] - set(registers):
            sources.extend((instance, out, reset, "register") for out in design.outputs(instance))
    direct = set()
    groups = {}
    for (source, reset, kind), (pins, elements) in causes(design, sources, findings).items():
        if kind != "register":
            direct |= {pin + (reset,) for pin in pins}
        group = (re.sub(r"\[\d+\]$", "", source.split("$")[0]), design.name(reset), kind)
        previous = groups.get(group, (set(), set()))
        groups[group] = (previous[0] | pins, previous[1] | elements)
    for (source, reset, kind), (pins, elements) in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        print(f"cause {source} (reset {reset}, {kind}): {len(pins)} pins of {len(elements)} elements")

    elements = {f["instance"] for f in findings}
    by_element = collections.Counter(design.kind[instance] for instance in elements)
    by_source = collections.Counter(f["kind"] for f in findings)
    print(f"reset_terms: {len(findings)} findings at {len(elements)} elements "
          f"({by_element['register']} flip-flops, {by_element['gate']} clock gates, {by_element['macro']} SRAMs), "
          f"{by_source['reset term']} reset terms, {by_source['one-stage copy']} one-stage copies, "
          f"{by_source['port input']} port inputs, {len(exempt)} synchronizer stages exempt, "
          f"{sum(map(len, copies.values()))} registers followed as one-stage copies, "
          f"resets {', '.join(design.name(bit) for bit in ports)}")
    print(f"reset_terms: {len(direct)} of the findings are reached from a reset port, reset synchronizer, "
          f"one-stage copy or port input through logic alone")
    return 1 if findings else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"reset_terms: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("reset_terms: the netlist walk failed", file=sys.stderr)
        sys.exit(2)
