#!/usr/bin/env python3
"""Register cone comparison for the revision-B ECO"""

import random
import re
import sys

SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df|dl[xr]|s?dlclkp)")
MACRO = re.compile(r"^sky130_sram_")
CLOCK_PINS = {"CLK", "GATE_N", "clk0", "clk1"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}


def library_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1)
            if "VPWR" in text or "VGND" in text:
                continue
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
            expression = expression.replace("!", "~").replace("+", "|").replace("*", "&")
            functions.setdefault(cell, {})[pin] = compile(expression, cell + "/" + pin, "eval")
    return functions


# The stall copies of revision A become logic in revision B, which is the
# inverted enable of the clock gate that each one held, with the hold
# removed: stall = !enable && !hold.
STALL_COPIES = {
    "warp.issue.stall_stepper$_DFF_PN0_": "warp.coordinate.stepper_gate.gate",
    "warp.issue.stall_interpolation$_DFF_PN0_": "warp.coordinate.interpolation_gate.gate",
    "warp.issue.stall_coordinate$_DFF_PN0_": "warp.coordinate.coordinate_gate.gate",
}
HOLD = "warp.issue.hold$_DFF_PN0_"


def substitutions():
    """Nets of the base whose logic loads revision B feeds from a new cell.

    The issue stage reads the entering pair, which is the leftover pixel and
    pixel 0 while a pixel is left over, in place of the pair registers. The
    feather reads the packed beat in place of the sampled pair, and counts
    and writes beats in place of pairs. Each entry is the base net, the new
    cell's master, its inputs by pin, and its function.
    """
    mux = lambda v: (v["S"] & v["A1"]) | (~v["S"] & v["A0"])
    beat = lambda v: (v["A1"] | v["A2"]) & v["B1"]
    table = []
    for field, width in (("x0", 6), ("ax", 5), ("y0", 6), ("ay", 5)):
        for pixel in range(2):
            for bit in range(width):
                pair = "warp.coordinate.pair_%s[%d]" % (field, pixel * width + bit)
                one = "warp.issue.carry_%s[%d]" % (field, bit) if pixel == 0 else "warp.coordinate.pair_%s[%d]" % (field, bit)
                table.append((pair, "mux2_1", {"S": "warp.issue.carry_valid", "A1": one, "A0": pair}, mux))
    for pixel in range(2):
        for bit in range(8):
            sample = "warp.feather.sample_pixel[%d]" % (pixel * 8 + bit)
            one = "warp.feather.held_pixel[%d]" % bit if pixel == 0 else "warp.feather.sample_pixel[%d]" % bit
            table.append((sample, "mux2_1", {"S": "warp.feather.sample_odd", "A1": one, "A0": sample}, mux))
    table.append(("warp.data_valid", "o21a_1",
                  {"A1": "warp.feather.data_odd", "A2": "warp.data_pair", "B1": "warp.data_valid"}, beat))
    table.append(("warp.feather.sample_valid", "o21a_1",
                  {"A1": "warp.feather.sample_odd", "A2": "warp.feather.sample_pair", "B1": "warp.feather.sample_valid"}, beat))
    return table


def behind_names(nets, cache={}):
    key = id(nets)
    if key not in cache:
        cache[key] = {db_name(net) for net in nets}
    return cache[key]


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path):
        self.cells = {}      # instance: (master, {pin: net})
        self.driver = {}     # net: (instance, pin)
        self.loads = {}      # net: [(instance, pin)]
        self.outputs = []    # output port bits
        self.inputs = set()
        self.parse(path)

    @staticmethod
    def tokens_of(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = re.findall(r"\\\S+|[\w$']+(?:\[\d+\])?", expression[1:-1])
            return parts
        return [expression]

    @staticmethod
    def net_of(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip()
        if re.match(r"^\d+'[hb]", token):
            return "const:" + str(int(token.split("'")[1][1:], 16 if "'h" in token else 2))
        return token.replace(" ", "")

    def parse(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text)
        widths = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = self.net_of(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = ["%s[%d]" % (name, i) for i in range(min(high, low), max(high, low) + 1)]
                    widths[name] = bits
                if kind == "output":
                    self.outputs.extend(bits)
                else:
                    self.inputs.update(bits)
        cell = re.compile(r"^\s*(sky130\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, instance, body in cell.findall(text):
            instance = self.net_of(instance)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body.strip(), re.S):
                tokens = self.tokens_of(expression)
                if len(tokens) == 1:
                    pins[pin] = self.net_of(tokens[0])
                else:
                    for index, token in enumerate(reversed(tokens)):
                        pins["%s[%d]" % (pin, index)] = self.net_of(token)
            self.cells[instance] = (master, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def is_sequential(self, instance):
        master = self.cells[instance][0]
        return bool(SEQUENTIAL.match(master) or MACRO.match(master))

    def simulate(self, functions, leaves, width, rng, overrides={}):
        """Give every net a random-simulation vector of width bits."""
        mask = (1 << width) - 1
        values = self.values = dict(overrides)
        stack = list(self.driver) + list(self.loads)
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("const:"):
                values[current] = mask if current.endswith("1") else 0
                stack.pop()
                continue
            key = None
            if current not in self.driver:
                key = "port:" + current
            else:
                instance, pin = self.driver[current]
                master, pins = self.cells[instance]
                if self.is_sequential(instance):
                    key = "reg:%s/%s" % (instance, pin)
                elif master.endswith("conb_1"):
                    values[current] = mask if pin == "HI" else 0
                    stack.pop()
                    continue
            if key is not None:
                if key not in leaves:
                    leaves[key] = rng.getrandbits(width)
                values[current] = leaves[key]
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            cell = master
            if cell not in functions or pin not in functions[cell]:
                raise SystemExit("cones: no function for %s/%s" % (cell, pin))
            v = {p: values[n] for p, n in inputs.items()}
            values[current] = eval(functions[cell][pin], {}, {"v": v}) & mask
            stack.pop()

    def fanout(self, nets):
        """Nets that the given nets reach through combinational cells."""
        reached = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            for instance, pin in self.loads.get(net, []):
                if self.is_sequential(instance):
                    continue
                for p, n in self.cells[instance][1].items():
                    if p in OUTPUT_PINS and n not in reached:
                        reached.add(n)
                        stack.append(n)
        return reached

    def depths(self):
        """Combinational depth of every driven net from registers and ports."""
        depth = {}
        for net in self.driver:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in depth:
                    stack.pop()
                    continue
                if current not in self.driver or self.is_sequential(self.driver[current][0]):
                    depth[current] = 0
                    stack.pop()
                    continue
                instance, pin = self.driver[current]
                inputs = [n for p, n in self.cells[instance][1].items() if p not in OUTPUT_PINS]
                missing = [n for n in inputs if n not in depth]
                if missing:
                    stack.extend(missing)
                    continue
                depth[current] = 1 + max([depth[n] for n in inputs] or [0])
                stack.pop()
        return depth

    def endpoint_pins(self, instance):
        master, pins = self.cells[instance]
        return {p: n for p, n in pins.items() if p.split("[")[0] not in OUTPUT_PINS}


def main():
    if len(sys.argv) != 6:
        raise SystemExit("usage: cones.py BASE.v PATCHED.v DATABASE_NETS.txt LIBERTY PLAN.txt")
    base_path, patched_path, db_nets_path, liberty_path, plan_path = sys.argv[1:6]
    width = 4096
    functions = library_functions(liberty_path)
    print("cones: reading %s" % base_path, flush=True)
    base = Netlist(base_path)
    print("cones: reading %s" % patched_path, flush=True)
    patched = Netlist(patched_path)
    db_nets = set(line.strip() for line in open(db_nets_path) if line.strip())
    print("cones: %d base cells, %d patched cells, %d database nets" % (len(base.cells), len(patched.cells), len(db_nets)))

    # Simulate both netlists from the same values on registers, macros and
    # ports, the base with the revision-B muxes in front of the loads that
    # they take over
    leaves = {}
    rng = random.Random(1)
    mask = (1 << width) - 1
    patched.simulate(functions, leaves, width, rng)
    overrides = {}
    for net, master, inputs, function in substitutions():
        for name in [net] + list(inputs.values()):
            if name not in patched.values or name not in patched.driver:
                raise SystemExit("cones: substitution net %s is not in the patched netlist" % name)
        if net not in base.driver:
            raise SystemExit("cones: substitution net %s is not in the base netlist" % net)
        overrides[net] = function({pin: patched.values[name] for pin, name in inputs.items()}) & mask

    # Registers that revision B drops read as 0 in the base, since their
    # loads are tied low in the database
    removed = sorted(i for i in base.cells if base.is_sequential(i) and i not in patched.cells)
    # A dropped register whose output net revision B drives from logic is
    # replaced by that logic instead.
    tied = []
    replaced = []
    stalls = []
    successors = []
    hold = patched.values[patched.cells[HOLD][1]["Q"]]
    for instance in removed:
        for pin, net in base.cells[instance][1].items():
            if pin not in ("Q", "Q_N") or net in overrides:
                continue
            if pin == "Q" and net in patched.driver and patched.driver[net][0] not in base.cells \
                    and patched.is_sequential(patched.driver[net][0]):
                # A register that synthesis named anew keeps its output net,
                # which the new register drives once the old one is gone.
                overrides[net] = patched.values[net]
                successors.append((instance, net, db_name(net) in db_nets))
            elif pin == "Q" and instance in STALL_COPIES:
                enable = patched.cells[STALL_COPIES[instance]][1]["GATE"]
                overrides[net] = ~patched.values[enable] & ~hold & mask
                stalls.append((instance, enable))
            elif pin == "Q" and net in patched.driver and not patched.is_sequential(patched.driver[net][0]):
                overrides[net] = patched.values[net]
                replaced.append((instance, pin, net))
            else:
                overrides[net] = 0 if pin == "Q" else mask
                tied.append((instance, pin))
    base.simulate(functions, leaves, width, rng, overrides)

    print("cones: simulated %d and %d nets on %d random patterns, %d nets substituted"
          % (len(base.values), len(patched.values), width, len(overrides)), flush=True)

    # A vector with few ones or few zeros can match a net of another function,
    # so such nets are rebuilt rather than matched.
    def balanced(value):
        ones = bin(value).count("1")
        return width // 64 <= ones <= width - width // 64

    # Registers and ports keep their own loads on a substituted net, so an
    # endpoint there is compared on the net's own value.
    def endpoint_value(net):
        if net in overrides and net in base.driver:
            instance, pin = base.driver[net]
            return leaves["reg:%s/%s" % (instance, pin)]
        return base.values[net]

    # Nets of the base that the database still holds, by function
    reusable = {}
    for net in sorted(base.driver):
        instance, pin = base.driver[net]
        if base.is_sequential(instance):
            continue
        name = db_name(net)
        if name in db_nets and balanced(base.values[net]) and net not in overrides:
            reusable.setdefault(base.values[net], name)

    # The logic that replaces a stall copy may not use the base logic behind
    # any stall copy, which would close a loop.
    behind = base.fanout([base.cells[instance][1]["Q"] for instance, enable in stalls])
    reusable_ahead = {}
    for value, name in reusable.items():
        if name.startswith("eco_") or name not in behind_names(behind):
            reusable_ahead[value] = name

    # Compare every endpoint
    changed = []
    new_registers = []
    for instance in sorted(patched.cells):
        if not patched.is_sequential(instance):
            continue
        pins = patched.endpoint_pins(instance)
        if instance not in base.cells:
            new_registers.append(instance)
            continue
        if base.cells[instance][0] != patched.cells[instance][0]:
            print("cones: %s changes from %s to %s" % (instance, base.cells[instance][0], patched.cells[instance][0]))
        base_pins = base.endpoint_pins(instance)
        if "DE" in pins and "DE" in base_pins:
            # An enable flop may split its next state between D and DE
            # differently in each netlist, so the next state is compared.
            own = leaves["reg:%s/Q" % instance]
            def next_state(netlist, pins):
                value = endpoint_value if netlist is base else (lambda net: netlist.values[net])
                enable = value(pins["DE"])
                return (enable & value(pins["D"])) | (~enable & mask & own)
            if next_state(base, base_pins) != next_state(patched, pins):
                changed.append((instance, "D", pins["D"]))
                changed.append((instance, "DE", pins["DE"]))
            pins = {p: n for p, n in pins.items() if p not in ("D", "DE")}
        for pin, net in pins.items():
            if pin in CLOCK_PINS:
                continue
            if pin not in base_pins or endpoint_value(base_pins[pin]) != patched.values[net]:
                changed.append((instance, pin, net))
    changed_ports = [port for port in patched.outputs
                     if (endpoint_value(port) if port in base.values else None) != patched.values.get(port)]

    # Copy cones back to nets that the database holds
    created = {}
    order = []
    inverters = {}

    def source(net, ahead=False):
        if net.startswith("const:"):
            return net
        if net in patched.inputs:
            return "port:" + net
        if net not in patched.driver:
            raise SystemExit("cones: net %s has no driver" % net)
        instance, pin = patched.driver[net]
        if patched.is_sequential(instance):
            if instance in base.cells:
                return "pin:%s/%s" % (db_name(instance), pin)
            return "new:" + db_name(net)
        value = patched.values[net]
        table = reusable_ahead if ahead else reusable
        if balanced(value) and value in table:
            name = table[value]
            return ("new:" if name.startswith("eco_") else "db:") + name
        if balanced(value) and value ^ mask in table and not table[value ^ mask].startswith("eco_"):
            inverted = table[value ^ mask]
            if inverted not in inverters:
                inverters[inverted] = "new:" + inverted + "_eco_inv"
                order.append(("inv", inverted))
            return inverters[inverted]
        if re.match(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)", patched.cells[instance][0]):
            # Buffers are left to the timing repair of the stage
            return source(patched.cells[instance][1]["A"], ahead)
        key = (instance, ahead)
        if key not in created:
            master, pins = patched.cells[instance]
            created[key] = None
            suffix = "_ahead" if ahead else ""
            connections = {}
            for p, n in sorted(pins.items()):
                connections[p] = "new:" + db_name("eco_" + n.strip("_") + suffix) if p in OUTPUT_PINS else source(n, ahead)
            created[key] = (master, connections)
            order.append(("cell", key))
        return created[key][1][pin]

    # Substitution muxes, which the database gets in place of the base nets
    muxes = []
    def register_output(net):
        instance, pin = patched.driver[net]
        if instance in base.cells:
            return "pin:%s/%s" % (db_name(instance), pin)
        return "new:" + db_name(net)
    for net, master, inputs, function in substitutions():
        output = "new:" + db_name("eco_" + net)
        muxes.append((register_output(net), output, master, {pin: register_output(name) for pin, name in inputs.items()}))
        reusable[overrides[net]] = output[4:]

    rewires = []
    for instance, net, kept in successors:
        print("cones: %s is followed by %s" % (instance, patched.driver[net][0]))
        if not kept:
            rewires.append(("pin:%s/Q" % db_name(instance), "new:" + db_name(net)))
    stall_cells = []
    for index, (instance, enable) in enumerate(stalls):
        output = "new:eco_stall_%d" % index
        stall_cells.append((index, source(enable, True), "pin:%s/Q" % db_name(HOLD), output))
        rewires.append(("pin:%s/Q" % db_name(instance), output))
    for instance, pin, net in replaced:
        rewires.append(("pin:%s/%s" % (db_name(instance), pin), source(net)))
        print("cones: %s/%s is replaced by the logic of %s" % (instance, pin, net))

    connects = []
    for instance, pin, net in changed:
        before = len(order)
        connects.append((instance, pin, source(net)))
        if len(order) > before:
            print("cones: %s/%s takes %d gates" % (instance, pin, len(order) - before))
    flops = []
    for instance in new_registers:
        master, pins = patched.cells[instance]
        connections = {}
        for p, n in sorted(pins.items()):
            if p in CLOCK_PINS:
                connections[p] = "clock:" + clock_source(patched, n)
            elif p.split("[")[0] in OUTPUT_PINS:
                connections[p] = "new:" + db_name(n)
            else:
                connections[p] = source(n)
        flops.append((instance, master, connections))

    # Write the plan
    masters = {}
    with open(plan_path, "w") as plan:
        for instance, master, connections in flops:
            plan.write("flop %s %s %s\n" % (db_name(instance), master,
                       " ".join("%s=%s" % item for item in sorted(connections.items()))))
        for index, (net, output, master, inputs) in enumerate(muxes):
            plan.write("rewire %s %s\n" % (net, output))
            plan.write("cell eco_substitute_%d sky130_fd_sc_hd__%s %s X=%s\n" % (index, master,
                       " ".join("%s=%s" % item for item in sorted(inputs.items())), output))
            masters["sky130_fd_sc_hd__" + master] = masters.get("sky130_fd_sc_hd__" + master, 0) + 1
        for index, enable, hold_pin, output in stall_cells:
            plan.write("cell eco_stall_%d sky130_fd_sc_hd__nor2_1 A=%s B=%s Y=%s\n" % (index, enable, hold_pin, output))
            masters["sky130_fd_sc_hd__nor2_1"] = masters.get("sky130_fd_sc_hd__nor2_1", 0) + 1
        for index, (kind, key) in enumerate(order):
            if kind == "inv":
                master = "sky130_fd_sc_hd__inv_1"
                connections = {"A": "db:" + key, "Y": inverters[key]}
            else:
                master, connections = created[key]
            masters[master] = masters.get(master, 0) + 1
            plan.write("cell eco_cell_%d %s %s\n" % (index, master,
                       " ".join("%s=%s" % item for item in sorted(connections.items()))))
        for instance, pin, net in connects:
            plan.write("connect %s %s %s\n" % (db_name(instance), pin, net))
        for net, output in rewires:
            plan.write("rewire %s %s\n" % (net, output))
        for instance, pin in tied:
            plan.write("tie %s/%s %d\n" % (db_name(instance), pin, 0 if pin == "Q" else 1))
        for instance in removed:
            plan.write("remove %s\n" % db_name(instance))
        for port in changed_ports:
            plan.write("port %s\n" % port)

    print("cones: %d endpoint pins changed on %d registers, %d new registers, %d removed, %d output ports changed"
          % (len(changed), len({c[0] for c in changed}), len(new_registers), len(removed), len(changed_ports)))
    for instance, pin, net in changed:
        print("cones: changed %s/%s" % (instance, pin))
    for instance in new_registers:
        print("cones: new %s %s" % (instance, patched.cells[instance][0]))
    for instance in removed:
        print("cones: removed %s" % instance)
    for port in changed_ports:
        print("cones: changed port %s" % port)
    print("cones: %d gates to add: %s" % (len(order) + len(muxes) + len(stall_cells), ", ".join("%s %d" % (m.replace("sky130_fd_sc_hd__", ""), c)
                                                                 for m, c in sorted(masters.items()))))
    print("cones: %d cells to add before spares (%d gates, %d muxes, %d registers)"
          % (len(order) + len(muxes) + len(stall_cells) + len(flops), len(order) + len(stall_cells), len(muxes), len(flops)))
    return 0


def clock_source(netlist, net):
    if net in netlist.inputs:
        return "port:" + net
    instance, pin = netlist.driver[net]
    return "gate:" + db_name(instance)


if __name__ == "__main__":
    sys.exit(main())
