#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist and write the shift bench's view of them."""

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATION = re.compile(r"^\s*(input|output|inout)\b([^;]*)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
LOCKUP = re.compile(r"^DLL")


class CheckError(Exception):
    pass


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_directions(paths):
    """Pin directions and bus widths of every module in the cell and macro models."""
    modules = {}
    for path in paths:
        module = None
        for line in Path(path).read_text().splitlines():
            header = re.match(r"^\s*module\s+(\w+)", line)
            if header:
                module = modules.setdefault(header.group(1), {})
                line = line[header.end():]
            if module is None:
                continue
            for part in re.split(r"[(,]", line):
                match = DECLARATION.match(part)
                if not match:
                    continue
                rest = re.sub(r"\b(wire|logic|reg|signed)\b", " ", match.group(2))
                width = 1
                bounds = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
                if bounds:
                    width = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1
                    rest = rest[bounds.end():]
                for name in re.findall(r"[A-Za-z_]\w*", rest):
                    module[name] = (match.group(1), width)
            if re.match(r"^\s*endmodule", line):
                module = None
    return modules


class Netlist:
    def __init__(self, path, top):
        self.top = top
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        tokens = TOKEN.findall(Path(path).read_text())
        self._parse(tokens)

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def _parse(self, tokens):
        position = 0
        inside = False
        count = len(tokens)

        def expression(index):
            """Bit list, most significant first, of one net expression."""
            if tokens[index] == "{":
                bits = []
                index += 1
                while tokens[index] != "}":
                    part, index = expression(index)
                    bits.extend(part)
                    if tokens[index] == ",":
                        index += 1
                return bits, index + 1
            token = tokens[index]
            index += 1
            if "'" in token:
                width = int(token.split("'")[0])
                return [None] * width, index
            name = token[1:] if token.startswith("\\") else token
            if (index >= count or tokens[index] != "[") and self.widths.get(name, 1) > 1:
                return Level.port_bits(name, self.widths[name]), index
            if index < count and tokens[index] == "[":
                bit = tokens[index + 1]
                if tokens[index + 2] == ":":
                    high, low = int(bit), int(tokens[index + 3])
                    step = -1 if high >= low else 1
                    return [f"{name}[{value}]" for value in range(high, low + step, step)], index + 5
                return [f"{name}[{bit}]"], index + 3
            return [name], index

        while position < count:
            token = tokens[position]
            if token == "module":
                inside = tokens[position + 1] == self.top
                position = tokens.index(";", position) + 1
                continue
            if not inside:
                position += 1
                continue
            if token == "endmodule":
                inside = False
                position += 1
                continue
            end = tokens.index(";", position)
            if token in ("input", "output", "inout", "wire"):
                width = 1
                names = tokens[position + 1:end]
                if names[0] == "[":
                    width = abs(int(names[1]) - int(names[3])) + 1
                    names = names[5:]
                for name in names:
                    if name != ",":
                        self.widths[name.lstrip("\\")] = width
                        if token != "wire":
                            self.ports[name.lstrip("\\")] = (token, width)
            elif token == "assign":
                left, index = expression(position + 1)
                right, index = expression(index + 1)
                for target, source in zip(left, right):
                    if target and source:
                        self.alias[self.find(target)] = self.find(source)
            else:
                cell = token
                name = tokens[position + 1].lstrip("\\")
                pins = {}
                index = position + 3
                while tokens[index] == ".":
                    pin = tokens[index + 1]
                    if tokens[index + 3] == ")":
                        bits, index = [], index + 4
                    else:
                        bits, index = expression(index + 3)
                        index += 1
                    pins[pin] = bits
                    if tokens[index] == ",":
                        index += 1
                self.instances[name] = (cell, pins)
            position = end + 1


class Level:
    def __init__(self, netlist, directions, macros):
        self.netlist = netlist
        self.macros = macros
        self.loads = {}
        self.drivers = {}
        self.output_of = {}
        self.flops = []

        for name, (direction, width) in netlist.ports.items():
            for bit in self.port_bits(name, width):
                net = netlist.find(bit)
                if direction == "input":
                    self.drivers[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))

        for name, (cell, pins) in netlist.instances.items():
            if cell not in directions:
                raise CheckError(f"no model for cell {cell} of instance {name}")
            model = directions[cell]
            if SCAN_FLOP.match(cell):
                self.flops.append(name)
            for pin, bits in pins.items():
                if pin not in model:
                    raise CheckError(f"{cell} has no pin {pin} (instance {name})")
                direction, width = model[pin]
                names = self.port_bits(pin, width)
                if not bits:
                    continue
                if len(bits) != len(names):
                    raise CheckError(f"{name}.{pin} has {len(bits)} bits for a width of {width}")
                for pin_bit, net in zip(names, bits):
                    if net is None:
                        continue
                    net = netlist.find(net)
                    if direction == "output":
                        if net in self.drivers:
                            raise CheckError(f"net {net} is driven by {name}.{pin_bit} and {self.drivers[net][0]}")
                        self.drivers[net] = (name, pin_bit)
                        self.output_of[(name, pin_bit)] = net
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    @staticmethod
    def port_bits(name, width):
        if width == 1:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def next_stop(self, net):
        """Every chain element reached from a net through buffers and inverters, with its inversion."""
        found = []
        frontier = [(net, 0, 0)]
        seen = set()
        while frontier:
            net, inversion, depth = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, inversion, depth))
                    continue
                cell = self.cell(instance)
                if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.output_of.get((instance, "Y"))
                    if output is not None:
                        frontier.append((output, inversion ^ bool(INVERTER.match(cell)), depth + 1))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append((instance, pin, inversion, depth))
                elif LOCKUP.match(cell) and pin == "D":
                    found.append((instance, pin, inversion, depth))
                elif cell in self.macros and pin in self.macros[cell]:
                    found.append((instance, pin, inversion, depth))
        return found

    def data_source(self, instance):
        """The port that reaches a flop's D through buffers and inverters alone, if any."""
        bits = self.netlist.instances[instance][1].get("D") or [None]
        if bits[0] is None:
            return None
        net = self.netlist.find(bits[0])
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None
            source, pin = driver
            if source == "port":
                return pin
            cell = self.cell(source)
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return None
            net = self.netlist.find(self.netlist.instances[source][1]["A"][0])
        return None

    def trace(self, index):
        start = f"scan_in[{index}]"
        net = self.netlist.find(start)
        if self.drivers.get(net) != ("port", start):
            raise CheckError(f"chain {index}: {start} is not an input port of the netlist")
        length = 0
        inversions = 0
        flops = []
        latches = []
        blocks = []
        buffers = 0
        last = None
        while True:
            stops = self.next_stop(net)
            if len(stops) != 1:
                names = ", ".join(f"{instance}.{pin}" for instance, pin, _, _ in stops) or "nothing"
                raise CheckError(f"chain {index}: after {last or start} (position {length}) the chain reaches {names}")
            instance, pin, inversion, depth = stops[0]
            inversions += inversion
            buffers += depth
            if instance == "port":
                if pin != f"scan_out[{index}]":
                    raise CheckError(f"chain {index} ends on {pin}")
                return {"length": length, "inversions": inversions, "buffers": buffers, "flops": flops,
                        "latches": latches, "blocks": blocks, "last": last}
            if instance in flops or instance in latches or (instance, pin) in blocks:
                raise CheckError(f"chain {index} runs into a loop at {instance}")
            cell = self.cell(instance)
            if LOCKUP.match(cell):
                # a lockup latch passes the bit on in the same cycle
                latches.append(instance)
                output = "Q"
            elif SCAN_FLOP.match(cell):
                flops.append(instance)
                length += 1
                inversions += 1
                output = "QN"
            else:
                chain = self.macros[cell][pin]
                blocks.append((instance, pin))
                length += chain["length"]
                inversions += chain["inversions"]
                output = chain["out"]
            last = instance
            net = self.output_of.get((instance, output))
            if net is None:
                raise CheckError(f"chain {index}: {instance}.{output} drives nothing")


def expected_lengths(flop_count, chains):
    per_chain = -(-flop_count // chains)
    lengths = []
    for chain in range(chains):
        lengths.append(max(0, min(per_chain, flop_count - chain * per_chain)))
    return lengths


def write_block_netlist(source, target, ports):
    """The netlist for use as a block, each scalar input through a buffer of its own.

    Icarus joins a port and every pin on it into one net, and joining the clock pins of eight tile copies and the
    top took it more than 25 minutes. A buffer at each copy's input keeps the nets apart and changes no function."""
    text = Path(source).read_text()
    header, body = text.split(");", 1)
    buffers = []
    for name, (direction, width) in ports.items():
        if direction == "input" and width == 1:
            body = body.replace(f"({name})", f"({name}_block)")
            buffers.append(f" wire {name}_block;\n buf {name}_block_buffer ({name}_block, {name});\n")
    end = [match.end() for match in re.finditer(r"\n\s*(input|output|inout)\b[^;]*;", body)][-1]
    Path(target).write_text(header + ");" + body[:end] + "\n" + "".join(buffers) + body[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--design", required=True, help="the level's design JSON, for the asynchronous reset")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--macro", action="append", default=[], help="NAME=chains.json of a block instantiated here")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    config = read_config(arguments.config)
    design = json.loads(Path(arguments.design).read_text())
    asynchronous = set(config.get("SCAN_ASYNC_PORTS", "").split())
    if not design.get("reset", {}).get("sync", True):
        asynchronous.add(design["reset"]["port"])

    directions = read_directions(arguments.models)
    macros = {}
    for entry in arguments.macro:
        name, path = entry.split("=", 1)
        summary = json.loads(Path(path).read_text())
        directions[name] = {port: tuple(value) for port, value in summary["ports"].items()}
        macros[name] = {f"scan_in[{index}]": {"out": f"scan_out[{index}]", **chain}
                        for index, chain in summary["chains"].items()}

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        if not netlist.ports:
            raise CheckError(f"no module {arguments.top} in {arguments.netlist}")
        level = Level(netlist, directions, macros)
        for port in ("clk", "scan_en", "test_mode", "scan_in", "scan_out"):
            if port not in netlist.ports:
                raise CheckError(f"{arguments.top} has no port {port}")
        port_count = netlist.ports["scan_in"][1]
        own_chains = int(config["SCAN_CHAINS"])
        first_own = int(config.get("SCAN_FIRST_PORT", "0"))

        chains = {}
        for index in range(port_count):
            chains[index] = level.trace(index)

        # every scan flop on exactly one chain
        on_chains = [flop for chain in chains.values() for flop in chain["flops"]]
        if len(set(on_chains)) != len(on_chains):
            raise CheckError("a scan flop lies on two chains")
        missing = set(level.flops) - set(on_chains)
        if missing:
            raise CheckError(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")

        # lengths
        # the stitch cuts the flops into bands of equal count and gives the lowest band the lowest scan_in pin,
        # so the own chains are compared as a set
        own_ports = range(first_own, first_own + own_chains)
        if port_count != first_own + own_chains:
            raise CheckError(f"{port_count} scan ports for {own_chains} own chains from port {first_own}")
        own_lengths = sorted(len(chains[index]["flops"]) for index in own_ports)
        band_lengths = sorted(expected_lengths(len(level.flops), own_chains))
        if own_lengths != band_lengths:
            raise CheckError(f"own chain lengths {own_lengths}, expected {band_lengths} from {len(level.flops)} "
                             f"scan flops in {own_chains} chains")
        for index in range(port_count):
            if index in own_ports and chains[index]["blocks"]:
                raise CheckError(f"chain {index} runs through {chains[index]['blocks'][0][0]}")
            if index not in own_ports and (chains[index]["flops"] or len(chains[index]["blocks"]) != 1):
                raise CheckError(f"chain {index} should pass exactly one block and no own flop")

        # scan port 4t+c is chain c of block t
        block_of = {}
        for index in range(first_own):
            instance, pin = chains[index]["blocks"][0]
            block_chains = len(macros[level.cell(instance)])
            if pin != f"scan_in[{index % block_chains}]":
                raise CheckError(f"scan_in[{index}] enters {instance} on {pin}")
            block_of.setdefault(index // block_chains, set()).add(instance)
        instances = [next(iter(names)) for names in block_of.values() if len(names) == 1]
        if len(instances) != len(block_of) or len(set(instances)) != len(instances):
            raise CheckError("the chains of one block do not share one block instance")

        # synchronizer first stages
        for index, chain in chains.items():
            if chain["last"] is None or chain["last"] not in chain["flops"]:
                continue
            source = level.data_source(chain["last"])
            if source is not None and re.sub(r"\[\d+\]$", "", source) in asynchronous:
                raise CheckError(f"chain {index} ends on {chain['last']}, whose D comes from the asynchronous {source}")
    except CheckError as error:
        print(f"scan_chains FAIL {arguments.top}: {error}")
        return 1

    # summary for the level above and for the record
    summary = {
        "top": arguments.top,
        "flops": len(level.flops),
        "ports": {name: list(value) for name, value in netlist.ports.items()},
        "chains": {index: {"length": chain["length"], "inversions": chain["inversions"], "buffers": chain["buffers"],
                           "latches": len(chain["latches"]), "last": chain["last"],
                           "blocks": [instance for instance, _ in chain["blocks"]]}
                   for index, chain in chains.items()},
    }
    (out / f"{arguments.top}_chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    write_block_netlist(arguments.netlist, out / f"{arguments.top}_block.v", netlist.ports)

    # bench wrapper
    functional = [(name, width) for name, (direction, width) in netlist.ports.items()
                  if direction == "input" and name not in ("clk", "scan_en", "test_mode", "scan_in")]
    functional_width = sum(width for _, width in functional)
    connections = [".clk(clk)", ".scan_en(1'b1)", ".test_mode(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    offset = 0
    for name, width in functional:
        connections.append(f".{name}(functional_in[{offset + width - 1}:{offset}])")
        offset += width
    for name, (direction, width) in netlist.ports.items():
        if direction != "input" and name != "scan_out":
            connections.append(f".{name}()")
    lines = [
        "module scan_dut (",
        "  input  logic clk,",
        f"  input  logic [{port_count - 1}:0] scan_in,",
        f"  output logic [{port_count - 1}:0] scan_out,",
        f"  input  logic [{max(functional_width, 1) - 1}:0] functional_in",
        ");",
        "",
        f"  {arguments.top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "endmodule",
    ]
    (out / "scan_dut.sv").write_text("\n".join(lines) + "\n")

    lengths = [chains[index]["length"] for index in range(port_count)]
    inverted = [chains[index]["inversions"] % 2 for index in range(port_count)]
    header = [
        f"localparam int PORTS = {port_count};",
        f"localparam int FUNCTIONAL_INPUTS = {max(functional_width, 1)};",
        f"localparam int SHIFT_CYCLES = {max(lengths) + 256};",
        f"localparam logic [PORTS-1:0] INVERTED = {port_count}'b" + "".join(str(value) for value in reversed(inverted))
        + ";",
        "",
        "function automatic int chain_length(input int port);",
        "  case (port)",
        *[f"    {index}: return {length};" for index, length in enumerate(lengths)],
        "    default: return 0;",
        "  endcase",
        "endfunction",
    ]
    (out / "scan_chains.svh").write_text("\n".join(header) + "\n")

    print(f"scan_chains {arguments.top}: {len(level.flops)} scan flops, {port_count} chains, lengths "
          f"{min(lengths)} to {max(lengths)}, inverting {sum(inverted)}, "
          f"{sum(len(chain['latches']) for chain in chains.values())} lockup latches")
    for index in range(port_count):
        chain = summary["chains"][index]
        through = f" through {', '.join(chain['blocks'])}" if chain["blocks"] else ""
        print(f"chain {index}: {chain['length']} flops, {chain['inversions']} inversions, {chain['latches']} lockup "
              f"latches and {chain['buffers']} buffers and inverters at this level{through}, "
              f"last {chain['last']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
