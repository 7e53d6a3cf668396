#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"kind": kind, "args": args, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                while tokens[position] != ";":
                    value += " " + tokens[position]
                    position += 1
                position += 1
                node["attrs"][name] = value.strip('"')
            elif tokens[position] == "(":
                depth = 0
                values = []
                while True:
                    token = tokens[position]
                    position += 1
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token != ",":
                        values.append(token.strip('"'))
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                position += 1
        return node

    return group("file", [])


class Cell:
    def __init__(self, node):
        self.name = node["args"][0]
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.flop = False
        self.gate = "clock_gating_integrated_cell" in node["attrs"]
        self.gate_clock = None
        self.roles = {}
        for child in node["groups"]:
            if child["kind"] in ("pin", "bus"):
                name = child["args"][0]
                direction = child["attrs"].get("direction")
                if direction == "input":
                    self.inputs.append(name)
                elif direction == "output":
                    self.outputs.append(name)
                    if "function" in child["attrs"]:
                        self.functions[name] = child["attrs"]["function"].replace(" ", "")
                if child["attrs"].get("clock_gate_clock_pin") == "true":
                    self.gate_clock = name
            elif child["kind"] == "ff":
                self.flop = True
                self.clock = child["attrs"].get("clocked_on")
            elif child["kind"] == "test_cell":
                for pin in child["groups"]:
                    role = pin["attrs"].get("signal_type")
                    if role:
                        self.roles[role] = pin["args"][0]
        self.scan = self.flop and all(role in self.roles for role in
                                      ("test_scan_in", "test_scan_enable", "test_scan_out"))

    # single input, single output, function A or !A
    def follower(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        source = self.inputs[0]
        function = re.sub(r"[()]", "", self.functions.get(self.outputs[0], ""))
        if function == source:
            return source, 0
        if function in ("!" + source, source + "'"):
            return source, 1
        return None

    # two inputs, function A&B: returns both input names
    def conjunction(self):
        if len(self.inputs) != 2 or len(self.outputs) != 1:
            return None
        function = re.sub(r"[()]", "", self.functions.get(self.outputs[0], ""))
        first, second = self.inputs
        if function in (first + "*" + second, second + "*" + first, first + "&" + second, second + "&" + first):
            return first, second
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        for library in liberty_groups(path)["groups"]:
            for node in library["groups"]:
                if node["kind"] == "cell":
                    cells[node["args"][0]] = Cell(node)
    return cells


# netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                           re.S)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "endmodule", "module", "supply0", "supply1"}


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.parse()

    def parse(self):
        tokens = [(match.group(0), match.start(), match.end()) for match in NETLIST_TOKEN.finditer(self.text)
                  if not match.group(0).startswith(("//", "/*"))]
        self.first_wire = None
        index = 0

        def reference(index):
            word = tokens[index][0]
            if index + 3 < len(tokens) and tokens[index + 1][0] == "[" and tokens[index + 3][0] == "]":
                return word + "[" + tokens[index + 2][0] + "]", index + 4
            return word, index + 1

        while index < len(tokens):
            word = tokens[index][0]
            if word == "module":
                while tokens[index][0] != ";":
                    index += 1
                index += 1
            elif word in ("input", "output", "inout", "wire"):
                if word == "wire" and self.first_wire is None:
                    self.first_wire = tokens[index][1]
                index += 1
                bits = None
                if tokens[index][0] == "[":
                    high, low = int(tokens[index + 1][0]), int(tokens[index + 3][0])
                    bits = range(min(high, low), max(high, low) + 1)
                    index += 5
                while tokens[index][0] != ";":
                    name = tokens[index][0]
                    if name != ",":
                        names = [name] if bits is None else ["%s[%d]" % (name, bit) for bit in bits]
                        if word == "input":
                            self.inputs.update(names)
                        elif word == "output":
                            self.outputs.update(names)
                    index += 1
                index += 1
            elif word == "endmodule":
                self.end = tokens[index][1]
                index += 1
            elif word == "assign":
                raise SystemExit("%s: assign statements are not read" % self.path)
            else:
                instance = Instance(word, tokens[index + 1][0])
                index += 2
                if tokens[index][0] != "(":
                    raise SystemExit("%s: cannot read the statement at %s %s" % (self.path, word, instance.name))
                index += 1
                while tokens[index][0] != ")":
                    if tokens[index][0] == ",":
                        index += 1
                        continue
                    pin = tokens[index + 1][0]
                    index += 3
                    start = tokens[index][1]
                    bits = []
                    depth = 1
                    while True:
                        token = tokens[index][0]
                        if token == "(":
                            depth += 1
                            index += 1
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                            index += 1
                        elif token in ("{", "}", ","):
                            index += 1
                        elif token[0].isdigit():
                            bits.append(None)
                            index += 1
                        else:
                            name, index = reference(index)
                            bits.append(name)
                    instance.pins[pin] = bits
                    instance.spans[pin] = (start, tokens[index][1])
                    index += 1
                index += 2
                self.instances.append(instance)


# chains

class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        missing = sorted({instance.master for instance in netlist.instances if instance.master not in cells})
        if missing:
            raise SystemExit("no liberty view for %s" % ", ".join(missing))
        for name in netlist.inputs:
            self.drivers[name] = ("port", name)
        for instance in netlist.instances:
            cell = cells[instance.master]
            for pin, bits in instance.pins.items():
                for net in bits:
                    if net is None:
                        continue
                    if pin in cell.outputs:
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        self.flops = [instance for instance in netlist.instances if cells[instance.master].flop]
        self.test_mode = "scan_mode" if "scan_mode" in netlist.inputs else None

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None

    # back through buffers and inverters, through an AND with the test mode port, and through clock gates where asked
    def source(self, net, through_gates=False):
        parity = 0
        for _ in range(256):
            if net is None or net not in self.drivers:
                return None, None, parity
            driver, pin = self.drivers[net]
            if driver == "port":
                return "port", pin, parity
            cell = self.cells[driver.master]
            follower = cell.follower()
            conjunction = cell.conjunction()
            if follower:
                net = self.net_of(driver, follower[0])
                parity ^= follower[1]
            elif conjunction and self.test_mode is not None:
                data = [name for name in conjunction
                        if self.source(self.net_of(driver, name))[:2] != ("port", self.test_mode)]
                if len(data) != 1:
                    return driver, pin, parity
                net = self.net_of(driver, data[0])
            elif through_gates and cell.gate and cell.gate_clock:
                net = self.net_of(driver, cell.gate_clock)
            else:
                return driver, pin, parity
        return None, None, parity

    def trace(self, clocks):
        faults = []
        scan_flops = []
        for flop in self.flops:
            cell = self.cells[flop.master]
            if not cell.scan:
                faults.append("%s (%s) is not a scan flop" % (flop.name, flop.master))
            else:
                scan_flops.append(flop)

        successors = defaultdict(list)
        heads = defaultdict(list)
        domain = {}
        for flop in scan_flops:
            roles = self.cells[flop.master].roles
            kind, where, parity = self.source(self.net_of(flop, roles["test_scan_in"]))
            if kind == "port":
                heads[where].append((flop, parity))
            elif kind is None:
                faults.append("%s: scan data is undriven" % flop.name)
            elif self.cells[kind.master].scan and where == self.cells[kind.master].roles["test_scan_out"]:
                successors[kind.name].append((flop, parity))
            else:
                faults.append("%s: scan data comes from %s (%s)" % (flop.name, kind.name, kind.master))

            kind, where, parity = self.source(self.net_of(flop, roles["test_scan_enable"]))
            if kind != "port" or where != "scan_en" or parity:
                faults.append("%s: scan enable does not come from scan_en" % flop.name)

            clock_pin = self.cells[flop.master].clock
            kind, where, parity = self.source(self.net_of(flop, clock_pin), through_gates=True)
            domain[flop.name] = where if kind == "port" and not parity else None

        chains = []
        placed = set()
        for index, clock in enumerate(clocks):
            head = "scan_in[%d]" % index
            tail = "scan_out[%d]" % index
            chain = {"index": index, "clock": clock, "flops": [], "inverted": 0, "complete": False}
            chains.append(chain)
            if len(heads[head]) != 1:
                faults.append("chain %d: %s drives %d scan inputs" % (index, head, len(heads[head])))
                if not heads[head]:
                    continue
            flop, parity = heads[head][0]
            strangers = []
            while flop is not None:
                if flop.name in placed:
                    faults.append("chain %d: %s is reached twice" % (index, flop.name))
                    break
                placed.add(flop.name)
                chain["flops"].append(flop)
                chain["inverted"] ^= parity
                if domain[flop.name] != clock:
                    strangers.append(flop)
                following = successors[flop.name]
                if len(following) > 1:
                    faults.append("chain %d: %s feeds %d scan inputs" % (index, flop.name, len(following)))
                flop, parity = following[0] if following else (None, 0)

            if strangers:
                faults.append("chain %d: %d flops are not clocked by %s, the first %s (%s)" % (
                    index, len(strangers), clock, strangers[0].name, domain[strangers[0].name] or "no clock port"))

            kind, where, parity = self.source(tail)
            last = chain["flops"][-1]
            if tail not in self.netlist.outputs:
                faults.append("chain %d: no port %s" % (index, tail))
            elif kind is None or kind == "port" or kind.name != last.name:
                faults.append("chain %d: %s is not driven by the chain's last flop %s" % (index, tail, last.name))
            else:
                chain["inverted"] ^= parity
                chain["complete"] = True

        left_out = [flop.name for flop in scan_flops if flop.name not in placed]
        if left_out:
            faults.append("%d scan flops on no chain, among them %s" % (len(left_out), ", ".join(left_out[:5])))
        extra = sorted(name for name in heads if name not in {"scan_in[%d]" % i for i in range(len(clocks))})
        for name in extra:
            faults.append("port %s starts a chain that is not expected" % name)
        return chains, faults, len(scan_flops)


# damaged copies for the self-test

def damage(netlist, chains, mode, buffer_cell):
    text = netlist.text
    edits = []
    added = []

    def connection(instance, pin):
        start, end = instance.spans[pin]
        return text[start:end]

    if mode == "cut":
        chain = chains[3]["flops"]
        victim = chain[len(chain) // 2]
        edits.append((victim.spans["SCD"], "scan_cut"))
        added.append(" wire scan_cut;\n")
        print("cut the scan data of %s, flop %d of chain 3" % (victim.name, len(chain) // 2))
    elif mode == "swap":
        first = chains[2]["flops"][len(chains[2]["flops"]) // 2]
        second = chains[7]["flops"][len(chains[7]["flops"]) // 2]
        edits.append((first.spans["SCD"], connection(second, "SCD")))
        edits.append((second.spans["SCD"], connection(first, "SCD")))
        print("swapped the scan data of %s (chain 2) and %s (chain 7)" % (first.name, second.name))
    elif mode == "tree":
        # every second flop of a chain is clocked one to three buffers later than the flop ahead of it
        count = 0
        for chain in chains:
            for position, flop in enumerate(chain["flops"]):
                if position % 2 == 0:
                    continue
                net = connection(flop, "CLK")
                for level in range(1 + position // 2 % 3):
                    name = "scan_tree_%d" % count
                    added.append(" wire %s;\n" % name)
                    added.append(" %s %s_buffer (.A(%s), .X(%s));\n" % (buffer_cell, name, net, name))
                    net = name
                    count += 1
                edits.append((flop.spans["CLK"], net))
        print("added %d clock buffers ahead of %d flops" % (count, sum(len(c["flops"]) // 2 for c in chains)))

    declarations = "".join(line for line in added if line.startswith(" wire"))
    cells = "".join(line for line in added if not line.startswith(" wire"))
    edits.append(((netlist.first_wire, netlist.first_wire), declarations.lstrip(" ") + " "))
    edits.append(((netlist.end, netlist.end), cells))
    for (start, end), replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["trace", "damage"])
    parser.add_argument("netlist")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--report")
    parser.add_argument("--args")
    parser.add_argument("--mode", choices=["cut", "swap", "tree"])
    parser.add_argument("--buffer", default="sg13g2_buf_1")
    options = parser.parse_args()

    clocks = options.clocks.split(",")
    netlist = Netlist(options.netlist)
    tracer = Tracer(netlist, read_liberty(options.liberty))
    chains, faults, flop_count = tracer.trace(clocks)

    if options.action == "damage":
        if faults:
            raise SystemExit("the netlist to damage has faults already: %s" % faults[0])
        open(options.output, "w").write(damage(netlist, chains, options.mode, options.buffer))
        return 0

    lines = ["%-6s %-9s %6s %9s  %s" % ("chain", "clock", "flops", "inverted", "last flop")]
    for chain in chains:
        last = chain["flops"][-1].name if chain["flops"] else "-"
        lines.append("%-6d %-9s %6d %9s  %s" % (chain["index"], chain["clock"], len(chain["flops"]),
                                                 "yes" if chain["inverted"] else "no", last))
    lines.append("%d scan flops, %d on the chains, longest chain %d" % (
        flop_count, sum(len(chain["flops"]) for chain in chains), max(len(chain["flops"]) for chain in chains)))
    for fault in faults[:40]:
        lines.append("FAULT " + fault)
    if len(faults) > 40:
        lines.append("FAULT and %d more" % (len(faults) - 40))
    lines.append("scan chains: %s" % ("fail, %d faults" % len(faults) if faults else "pass"))
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if options.report:
        open(options.report, "w").write(report)
    if options.args:
        with open(options.args, "w") as args:
            for chain in chains:
                index = chain["index"]
                args.write("+length%d=%d\n+inverted%d=%d\n+clock%d=%s\n" % (
                    index, len(chain["flops"]), index, chain["inverted"], index, chain["clock"]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
