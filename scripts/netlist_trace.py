#!/usr/bin/env python3
# Scan chain trace and netlist cuts

import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM", "Z", "dout0", "dout1"}
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df\w+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(e?df|dlx|dlrt|dlrb)\w+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|dlybuf)\w*$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\w+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\w+$")

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = start


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.ports = {}
        self.alias = {}
        self._parse()
        self._connect()

    # Split the text into tokens of (kind, value, offset)
    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            escaped, word, number, symbol = match.groups()
            if escaped is not None:
                yield ("name", escaped, match.start())
            elif word is not None:
                yield ("name", word, match.start())
            elif number is not None:
                yield ("number", number, match.start())
            else:
                yield ("symbol", symbol, match.start())

    def _parse(self):
        if re.search(r"(^|\s)(//|/\*)", self.text):
            raise SystemExit("netlist contains comments, which this reader does not take")
        tokens = self.tokens = list(self._tokens())
        position = 0
        modules = 0
        while position < len(tokens):
            kind, value, offset = tokens[position]
            if value == "module":
                modules += 1
                if modules > 1:
                    raise SystemExit("netlist holds more than one module, write it flat")
                position = self._skip_statement(position)
            elif value in ("input", "output", "inout"):
                position = self._declaration(position, value)
            elif value in ("wire", "supply0", "supply1", "tri"):
                position = self._skip_statement(position)
            elif value == "assign":
                position = self._assign(position)
            elif value == "endmodule":
                position += 1
            elif kind == "name":
                position = self._instance(position)
            else:
                raise SystemExit(f"unexpected '{value}' at offset {offset}")

    def _skip_statement(self, position):
        while self.tokens[position][1] != ";":
            position += 1
        return position + 1

    def _declaration(self, position, direction):
        position += 1
        width = None
        if self.tokens[position][1] == "[":
            high = int(self.tokens[position + 1][1])
            low = int(self.tokens[position + 3][1])
            width = (high, low)
            position += 5
        while self.tokens[position][1] != ";":
            kind, value, _ = self.tokens[position]
            if kind == "name":
                if width is None:
                    self.ports[value] = direction
                else:
                    step = 1 if width[0] >= width[1] else -1
                    for bit in range(width[1], width[0] + step, step):
                        self.ports[f"{value}[{bit}]"] = direction
            position += 1
        return position + 1

    # Read one net reference, a constant or a concatenation
    def _expression(self, position):
        kind, value, _ = self.tokens[position]
        if value == "{":
            depth = 0
            while True:
                if self.tokens[position][1] == "{":
                    depth += 1
                elif self.tokens[position][1] == "}":
                    depth -= 1
                    if depth == 0:
                        return None, position + 1
                position += 1
        if kind == "number":
            return None, position + 1
        if kind != "name":
            return None, position
        name = value
        position += 1
        if self.tokens[position][1] == "[" and self.tokens[position + 2][1] == "]":
            name = f"{name}[{self.tokens[position + 1][1]}]"
            position += 3
        return name, position

    def _assign(self, position):
        left, position = self._expression(position + 1)
        if self.tokens[position][1] != "=":
            raise SystemExit("assign without '='")
        right, position = self._expression(position + 1)
        if left is not None and right is not None:
            self.alias.setdefault(left, left)
            self.alias.setdefault(right, right)
            self.alias[self.root(left)] = self.root(right)
        return self._skip_statement(position)

    def root(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def _instance(self, position):
        cell = self.tokens[position][1]
        start = self.tokens[position][2]
        name = self.tokens[position + 1][1]
        instance = Instance(cell, name, start)
        position += 2
        if self.tokens[position][1] != "(":
            raise SystemExit(f"instance {name}: parameters or positional pins are not supported")
        position += 1
        while self.tokens[position][1] != ")":
            if self.tokens[position][1] == ",":
                position += 1
                continue
            if self.tokens[position][1] != ".":
                raise SystemExit(f"instance {name}: positional pins are not supported")
            pin = self.tokens[position + 1][1]
            position += 3
            if self.tokens[position][1] == ")":
                instance.pins[pin] = None
            else:
                instance.pins[pin], position = self._expression(position)
                if self.tokens[position][1] != ")":
                    raise SystemExit(f"instance {name}: pin {pin} has a connection this reader does not take")
            position += 1
        position += 1
        instance.end = self.tokens[position][2] + 1
        self.instances[name] = instance
        return position + 1

    # Index loads and drivers by net
    def _connect(self):
        self.loads = {}
        self.driver = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                net = self.root(net)
                instance.pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.port_of = {}
        for port in self.ports:
            self.port_of.setdefault(self.root(port), []).append(port)

    # Follow a net back through buffers, inverters and clock gates to an input port
    def source_port(self, net, depth=0):
        if net is None or depth > 64:
            return None
        for port in self.port_of.get(net, []):
            if self.ports[port] == "input":
                return port
        if net not in self.driver:
            return None
        instance, _ = self.driver[net]
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            return self.source_port(instance.pins.get("A"), depth + 1)
        if CLOCK_GATE.match(instance.cell):
            return self.source_port(instance.pins.get("CLK"), depth + 1)
        return None

    # Find the scan inputs and scan_out ports that a net reaches through buffers
    def scan_loads(self, net):
        found = []
        for port in self.port_of.get(net, []):
            if port.startswith("scan_out["):
                found.append(port)
        for instance, pin in self.loads.get(net, []):
            if SCAN_FLOP.match(instance.cell) and pin == "SCD":
                found.append(instance)
            elif BUFFER.match(instance.cell) and pin == "A":
                found.extend(self.scan_loads(instance.pins.get("X")))
        return found


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.domains = set()
        self.errors = []


def trace_chains(netlist, count, hclk_chains=()):
    chains = []
    for index in range(count):
        chain = Chain(index)
        expected = "hclk" if index in hclk_chains else "clk"
        net = f"scan_in[{index}]"
        if net not in netlist.ports:
            chain.errors.append(f"no port {net}")
            chains.append(chain)
            continue
        seen = set()
        while True:
            loads = netlist.scan_loads(netlist.root(net))
            if len(loads) != 1:
                chain.errors.append(f"{len(loads)} scan loads after {len(chain.flops)} flops")
                break
            load = loads[0]
            if isinstance(load, str):
                if load != f"scan_out[{index}]":
                    chain.errors.append(f"ends on {load}")
                break
            if load.name in seen:
                chain.errors.append(f"loops back to {load.name}")
                break
            seen.add(load.name)
            chain.flops.append(load)
            clock = load.pins.get("CLK", load.pins.get("CLK_N"))
            chain.domains.add(netlist.source_port(clock))
            if netlist.source_port(load.pins.get("SCE")) != "scan_en":
                chain.errors.append(f"{load.name} has SCE off scan_en")
            net = load.pins.get("Q")
            if net is None:
                chain.errors.append(f"{load.name} has no Q net")
                break
        if len(chain.domains) > 1:
            chain.errors.append(f"mixes clocks {sorted(str(d) for d in chain.domains)}")
        elif chain.domains and chain.domains != {expected}:
            chain.errors.append(f"expected on {expected}")
        chains.append(chain)
    return chains


def command_chains(arguments):
    netlist = Netlist(arguments.netlist)
    hclk_chains = {int(index) for index in arguments.hclk_chains.split(",") if index}
    chains = trace_chains(netlist, arguments.count, hclk_chains)

    # Report each chain
    # Spare flops stand unused beside the chains until an ECO takes one
    spare_flops = sorted(i.name for i in netlist.instances.values()
                         if SCAN_FLOP.match(i.cell) and i.name.startswith("spare_"))
    total_flops = sum(1 for i in netlist.instances.values() if SCAN_FLOP.match(i.cell)) - len(spare_flops)
    plain_flops = sorted(i.name for i in netlist.instances.values() if PLAIN_FLOP.match(i.cell))
    plusargs = []
    print(f"{'chain':>5}  {'clock':<6} {'flops':>6}  status")
    for chain in chains:
        domain = ",".join(sorted(str(d) for d in chain.domains)) or "-"
        status = "; ".join(chain.errors) if chain.errors else "ok"
        print(f"{chain.index:>5}  {domain:<6} {len(chain.flops):>6}  {status}")
        plusargs.append(f"+length{chain.index}={len(chain.flops)}")
        if domain == "hclk":
            plusargs.append(f"+hclk{chain.index}=1")

    # Check that every scan flop sits on a chain
    on_chains = sum(len(chain.flops) for chain in chains)
    print(f"scan flops on chains: {on_chains} of {total_flops}, and {len(spare_flops)} spare flops off the chains")
    print(f"flops and latches without scan: {len(plain_flops)}")
    for name in plain_flops[:10]:
        print(f"  {name}")
    failed = any(chain.errors for chain in chains) or on_chains != total_flops or plain_flops
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(" ".join(plusargs) + "\n")
    return 1 if failed else 0


def cut_pin(netlist, instance, pin, output):
    span = netlist.text[instance.start:instance.end]
    pattern = re.compile(r"\." + re.escape(pin) + r"\s*\((?:\\\S+\s|[^()\\])*\)")
    edited, replaced = pattern.subn(f".{pin}()", span)
    if replaced != 1:
        raise SystemExit(f"pin {pin} of {instance.name} not found")
    with open(output, "w") as handle:
        handle.write(netlist.text[:instance.start] + edited + netlist.text[instance.end:])
    print(f"cut {instance.name} ({instance.cell}) pin {pin}, wrote {output}")


def command_cut(arguments):
    netlist = Netlist(arguments.netlist)

    # Pick the middle flop of a chain, or a flop by name
    if arguments.chain is not None:
        chains = trace_chains(netlist, arguments.chain + 1)
        flops = chains[arguments.chain].flops
        if not flops:
            raise SystemExit(f"chain {arguments.chain} has no flops to cut")
        target = flops[len(flops) // 2]
        pin = "SCD"
        print(f"chain {arguments.chain}: cutting flop {len(flops) // 2 + 1} of {len(flops)}")
    else:
        matches = [i for i in netlist.instances.values() if fnmatch.fnmatchcase(i.name, arguments.instance)]
        if len(matches) != 1:
            raise SystemExit(f"{len(matches)} instances match {arguments.instance}, expected one")
        target = matches[0]
        pin = arguments.pin
    cut_pin(netlist, target, pin, arguments.output)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains")
    chains.add_argument("netlist")
    chains.add_argument("--count", type=int, default=9)
    chains.add_argument("--hclk-chains", default="8")
    chains.add_argument("--plusargs")
    chains.set_defaults(run=command_chains)

    cut = commands.add_parser("cut")
    cut.add_argument("netlist")
    cut.add_argument("output")
    target = cut.add_mutually_exclusive_group(required=True)
    target.add_argument("--chain", type=int)
    target.add_argument("--instance")
    cut.add_argument("--pin", default="RESET_B")
    cut.set_defaults(run=command_cut)

    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
