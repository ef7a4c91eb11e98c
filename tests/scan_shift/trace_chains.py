#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

CHAINS = 8

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>\S)
""", re.X)

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
MACROS = {"fakeram_256x128", "fakeram_256x64"}


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group(kind)
            self.tokens.append(("name" if kind == "escaped" else kind, value))
        self.position = 0
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.alias = {}
        self.parse()

    # Read tokens
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise NetlistError(f"expected '{expected}' at token {self.position}, found '{token[1]}'")
        self.position += 1
        return token[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    # Read a net, a constant or a concatenation
    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            items = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                items.append(self.expression())
            self.take("}")
            return items
        if kind == "number":
            self.take()
            return "constant " + value.replace(" ", "")
        if kind != "name":
            raise NetlistError(f"unexpected '{value}' in a connection at token {self.position}")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()
            if self.peek()[1] == ":":
                raise NetlistError(f"part select of {name} at token {self.position}")
            self.take("]")
            name = f"{name}[{index}]"
        return name

    def parse(self):
        while self.peek()[1] != "module":
            if self.peek()[0] == "end":
                raise NetlistError("no module in the netlist")
            self.take()
        self.take("module")
        self.top = self.take()
        self.skip_statement()
        assigns = []
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise NetlistError("the netlist ends inside its module")
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.skip_statement()
            elif value == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                assigns.append((target, source))
            else:
                self.instance()
        for target, source in assigns:
            targets = target if isinstance(target, list) else [target]
            sources = source if isinstance(source, list) else [source]
            if len(targets) != len(sources):
                raise NetlistError(f"assign of unequal widths to {targets[0]}")
            for left, right in zip(targets, sources):
                self.join(left, right)

    def instance(self):
        cell = self.take()
        if self.peek()[1] == "#":
            raise NetlistError(f"parameters on an instance of {cell}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            if self.peek()[1] != ")":
                pins[pin] = self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.cells:
            raise NetlistError(f"instance {name} appears twice")
        self.cells[name] = cell
        self.pins[name] = pins
        for pin, net in pins.items():
            if isinstance(net, str):
                self.loads.setdefault(net, []).append((name, pin))

    # Merge the nets that an assign joins
    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left = self.root(left)
        right = self.root(right)
        if left != right:
            self.alias[left] = right


def trace(netlist, chain, outputs, load_map):
    net = netlist.root(f"scan_in[{chain}]")
    flops = []
    inverters = 0
    visited = set()
    while True:
        # Follow buffers and inverters to the next scan input or scan port
        stops = []
        frontier = [(net, 0)]
        reached = {net}
        while frontier:
            current, parity = frontier.pop()
            if current in outputs:
                stops.append(("port", outputs[current], parity))
            for name, pin in load_map.get(current, []):
                cell = netlist.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", name, parity))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = netlist.pins[name].get("Y")
                    if isinstance(output, str):
                        output = netlist.root(output)
                        if output not in reached:
                            reached.add(output)
                            frontier.append((output, parity ^ bool(INVERTER.match(cell))))

        last = flops[-1] if flops else f"scan_in[{chain}]"
        if not stops:
            return flops, inverters, f"broken: nothing follows {last} after {len(flops)} flops"
        if len(stops) > 1:
            return flops, inverters, f"forks after {last}: " + ", ".join(str(stop[1]) for stop in stops)
        kind, item, parity = stops[0]
        inverters += parity
        if kind == "port":
            if item != chain:
                return flops, inverters, f"ends on scan_out[{item}] after {len(flops)} flops"
            return flops, inverters, None
        if item in visited:
            return flops, inverters, f"loops back to {item}"
        visited.add(item)
        flops.append(item)
        output = netlist.pins[item].get("QN")
        if not isinstance(output, str):
            return flops, inverters, f"broken: {item} has no QN net"
        net = netlist.root(output)


def read_chains(path):
    chains = {}
    header_seen = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header_seen:
            if fields != ["chain", "position", "instance"]:
                raise NetlistError(f"{path}:{number}: expected the header 'chain position instance'")
            header_seen = True
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise NetlistError(f"{path}:{number}: unparsed line '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        order = chains.setdefault(chain, [])
        if position != len(order):
            raise NetlistError(f"{path}:{number}: chain {chain} position {position} is out of order")
        # Drop the database's escapes, as in u_lane0.s1_key\[3\]
        order.append(re.sub(r"\\(.)", r"\1", fields[2]))
    if sorted(chains) != list(range(CHAINS)):
        raise NetlistError(f"{path}: chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    return chains


def write_models(netlist, cells_path, models_path):
    known = set(re.findall(r"^module\s+(\w+)", open(cells_path).read(), re.M)) | MACROS
    lines = []
    missing = []
    for cell in sorted(set(netlist.cells.values()) - known):
        if CLOCK_GATE.match(cell):
            lines += [f"module {cell} (input CLK, input ENA, input SE, output GCLK);",
                      "  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                      "endmodule"]
        elif PHYSICAL.match(cell):
            lines += [f"module {cell};", "endmodule"]
        else:
            missing.append(cell)
    if missing:
        raise NetlistError("no model for " + " ".join(missing))
    with open(models_path, "w") as models:
        models.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--chains", required=True)
    options = parser.parse_args()

    # Read the netlist and the chains file
    try:
        netlist = Netlist(options.netlist)
        print(f"scan shift: {netlist.top} has {len(netlist.cells)} instances, "
              f"{sum(1 for cell in netlist.cells.values() if SCAN_FLOP.match(cell))} scan flops")
        write_models(netlist, options.cells, options.models)
        expected = read_chains(options.chains)
    except (NetlistError, OSError) as error:
        print(f"scan shift: {error}")
        return 2

    # Index the loads by net once, after the assigns are merged
    load_map = {}
    for net, loads in netlist.loads.items():
        load_map.setdefault(netlist.root(net), []).extend(loads)
    outputs = {netlist.root(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}

    # Trace every chain and compare it with the file
    problems = 0
    plusargs = []
    for chain in range(CHAINS):
        flops, inverters, error = trace(netlist, chain, outputs, load_map)
        line = f"chain {chain}: traced {len(flops)} flops and {inverters} inverter{'' if inverters == 1 else 's'}"
        listed = expected[chain]
        line += f", chains file {len(listed)} flops"
        if not error and len(listed) != len(flops):
            error = "the netlist and the chains file differ in length"
        elif not error:
            for position, (traced, named) in enumerate(zip(flops, listed)):
                if traced != named:
                    error = f"position {position} is {traced} in the netlist and {named} in the chains file"
                    break
        if error:
            line += f"; {error}"
            problems += 1
        print(line)
        plusargs += [f"+length{chain}={len(listed)}", f"+parity{chain}={(len(listed) + inverters) % 2}"]

    with open(options.plusargs, "w") as out:
        out.write("\n".join(plusargs) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
