#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, deque
from pathlib import Path

CLOCK_PORTS = ("clk_core", "clk_out")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
TRUNK_RULE = "clock_2w2s"
LEAF_RULE = "clock_2s"
RULE_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
# width and spacing on Metal2 to Metal5 (um)
RULE_SHAPES = {TRUNK_RULE: (0.40, 0.42), LEAF_RULE: (0.20, 0.42)}
LISTED = 25

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
               "FREQUENCY"}
WIRING_LINE = re.compile(r"^(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW) \S+( [^;]*)?( ;)?$")
TOP_LEVEL = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW|TRACKS|GCELLGRID|HISTORY|"
                       r"TECHNOLOGY|PROPERTYDEFINITIONS)\b")
SKIPPED = {"VIAS", "PINS", "BLOCKAGES", "SPECIALNETS", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS",
           "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS", "COMPONENTMASKSHIFT"}


class Fault(Exception):
    pass


class Net:
    __slots__ = ("name", "pins", "use", "rules", "rule_line", "number")

    def __init__(self, name, number):
        self.name = name
        self.pins = []
        self.use = None
        self.rules = []
        self.rule_line = None
        self.number = number


def read_lefs(paths):
    macros, widths = {}, {}
    for path in paths:
        if not path.is_file():
            raise Fault(f"missing LEF {path}")
        macro = pin = layer = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": None, "pins": {}}
                macros.setdefault(words[1], macro)
                pin = layer = None
            elif words[0] == "LAYER" and len(words) == 2 and macro is None:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and len(words) == 3 and words[2] == ";":
                widths.setdefault(layer, float(words[1]))
            elif macro is None:
                continue
            elif words[0] == "CLASS" and macro["class"] is None and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] in macros and macros[words[1]] is macro:
                    macro = pin = None
            if words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    if not macros:
        raise Fault("no MACRO in the LEF files")
    return macros, widths


def parse_connections(tokens, net, number, origin):
    # tokens of a net statement outside its wiring; returns True once the wiring starts
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise Fault(f"{origin}:{number}: unparsed connection in net {net.name}")
            net.pins.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        elif token == "+":
            key = tokens[index + 1] if index + 1 < len(tokens) else ""
            if key in WIRING:
                return True
            if key not in NET_OPTIONS or index + 2 >= len(tokens):
                raise Fault(f"{origin}:{number}: unparsed option '+ {key}' in net {net.name}")
            value = tokens[index + 2]
            if key == "USE":
                net.use = value
            elif key == "NONDEFAULTRULE":
                net.rules.append(value)
                net.rule_line = number
            index += 3
        elif token == ";":
            index += 1
        else:
            raise Fault(f"{origin}:{number}: unparsed token '{token}' in net {net.name}")
    return False


def read_def(path):
    if not path.is_file():
        raise Fault(f"missing DEF {path}")
    units = None
    rules, components, nets = None, None, None
    counts = {}
    section = None
    statement = None
    wiring = False
    ended = False
    with open(path, errors="replace") as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if section is None:
                if words[0] == "END" and len(words) == 2 and words[1] == "DESIGN":
                    ended = True
                elif words[0] == "UNITS":
                    units = int(words[3])
                    continue
                elif len(words) == 3 and words[2] == ";" and words[1].isdigit() and words[0] in \
                        {"NONDEFAULTRULES", "COMPONENTS", "NETS"} | SKIPPED:
                    section = words[0]
                    counts[section] = int(words[1])
                    if section == "NONDEFAULTRULES":
                        rules = {}
                    elif section == "COMPONENTS":
                        components = {}
                    elif section == "NETS":
                        nets = []
                    statement = None
                elif not TOP_LEVEL.match(line):
                    raise Fault(f"{path}:{number}: unparsed line '{line[:80]}'")
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if statement is not None:
                    raise Fault(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section in SKIPPED:
                continue

            if section == "NONDEFAULTRULES":
                if words[0] == "-" and len(words) == 2:
                    statement = words[1]
                    rules[statement] = {}
                elif words[0] == ";" and len(words) == 1 and statement is not None:
                    statement = None
                elif words[:2] == ["+", "LAYER"] and statement is not None:
                    layer = {"WIDTH": None, "SPACING": None, "WIREEXT": None, "DIAGWIDTH": None}
                    pairs = words[3:]
                    if len(pairs) % 2 or any(key not in layer for key in pairs[0::2]):
                        raise Fault(f"{path}:{number}: unparsed line '{line}'")
                    for key, value in zip(pairs[0::2], pairs[1::2]):
                        layer[key] = int(value)
                    rules[statement][words[2]] = layer
                elif words[0] == "+" and len(words) > 1 and words[1] in {"HARDSPACING", "VIA", "VIARULE", "MINCUTS",
                                                                       "PROPERTY"} and statement is not None:
                    pass
                else:
                    raise Fault(f"{path}:{number}: unparsed line '{line[:80]}'")
            elif section == "COMPONENTS":
                if statement is None:
                    if words[0] != "-" or len(words) < 3:
                        raise Fault(f"{path}:{number}: unparsed line '{line[:80]}'")
                    components[words[1]] = words[2]
                    statement = words[1]
                elif words[0] != "+":
                    raise Fault(f"{path}:{number}: unparsed line '{line[:80]}'")
                if words[-1] == ";":
                    statement = None
            elif section == "NETS":
                if words[0] == "-":
                    if statement is not None or len(words) < 2:
                        raise Fault(f"{path}:{number}: unparsed line '{line[:80]}'")
                    statement = Net(words[1], number)
                    nets.append(statement)
                    wiring = parse_connections(words[2:], statement, number, path)
                elif statement is None:
                    raise Fault(f"{path}:{number}: unparsed line '{line[:80]}'")
                elif words[0] == "NEW" or (words[0] == "+" and len(words) > 1 and words[1] in WIRING):
                    if not WIRING_LINE.match(line) or line.count("(") != line.count(")"):
                        raise Fault(f"{path}:{number}: unparsed wiring '{line[:80]}'")
                    wiring = True
                elif words[0] in {"(", "+"}:
                    if parse_connections(words, statement, number, path):
                        wiring = True
                else:
                    raise Fault(f"{path}:{number}: unparsed line '{line[:80]}'")
                if words[-1] == ";":
                    statement = None
                    wiring = False
    if not ended:
        raise Fault(f"{path}: no END DESIGN, the file is cut short")
    if section is not None:
        raise Fault(f"{path}: section {section} has no END")
    for name, found in (("NONDEFAULTRULES", rules), ("COMPONENTS", components), ("NETS", nets)):
        if found is None:
            raise Fault(f"{path}: no {name} section")
        if len(found) != counts[name]:
            raise Fault(f"{path}: {name} announces {counts[name]} statements and holds {len(found)}")
    if units is None:
        raise Fault(f"{path}: no UNITS statement")
    return units, rules, components, nets


def check_rules(rules, units, widths):
    faults = []
    for name, (width, spacing) in RULE_SHAPES.items():
        if name not in rules:
            faults.append(f"rule {name} is not defined")
            continue
        layers = rules[name]
        for layer in RULE_LAYERS:
            if layer not in layers:
                faults.append(f"rule {name} has no {layer}")
                continue
            found = layers[layer]
            if found["WIDTH"] != round(width * units) or found["SPACING"] != round(spacing * units):
                faults.append(f"rule {name} on {layer}: width {found['WIDTH']} spacing {found['SPACING']}, "
                              f"expected {round(width * units)} and {round(spacing * units)}")
        for layer, found in layers.items():
            if layer in RULE_LAYERS:
                continue
            own = widths.get(layer)
            if own is None:
                faults.append(f"rule {name} names {layer}, which the technology LEF does not")
            elif found["SPACING"] is not None or found["WIDTH"] != round(own * units):
                faults.append(f"rule {name} changes {layer}: width {found['WIDTH']} spacing {found['SPACING']}")
    return faults


def classify(components, nets, macros, ports):
    # clock nets from the ports through tree cells and clock gates, and the kind of every load
    faults = []
    driven = {}
    by_name = {}
    for net in nets:
        by_name[net.name] = net
        for instance, pin in net.pins:
            driven[(instance, pin)] = net
    port_nets = {}
    for net in nets:
        for instance, pin in net.pins:
            if instance == "PIN" and pin in ports:
                port_nets[pin] = net
    for port in ports:
        if port not in port_nets:
            faults.append(f"no net on the clock port {port}")

    loads = {}
    reached = {}
    queue = deque((net, port) for port, net in port_nets.items())
    for net, port in queue:
        reached[net.name] = port
    while queue:
        net, port = queue.popleft()
        kinds = Counter()
        for instance, pin in net.pins:
            if instance == "PIN":
                if pin != port:
                    kinds["port"] += 1
                continue
            master = components.get(instance)
            if master is None:
                faults.append(f"net {net.name} connects {instance}, which is not a component")
                continue
            macro = macros.get(master)
            if macro is None:
                faults.append(f"no LEF macro for {master} ({instance})")
                continue
            direction = macro["pins"].get(pin, "unknown")
            if direction is None or direction == "unknown":
                faults.append(f"{master} has no pin {pin} with a direction in the LEF ({instance})")
                continue
            if direction != "INPUT":
                continue
            cell_class = macro["class"] or ""
            if "ANTENNACELL" in cell_class or "SPACER" in cell_class:
                continue
            output = None
            if TREE_CELL.match(master) and pin == "A":
                kinds["tree cell"] += 1
                output = next((pin for pin in ("X", "Y") if pin in macro["pins"]), None)
            elif CLOCK_GATE.match(master) and pin == "CLK":
                kinds["gate clock pin"] += 1
                output = "GCLK"
            elif cell_class.startswith("BLOCK") and pin.endswith("CLK"):
                kinds["SRAM clock pin"] += 1
            elif cell_class.startswith("CORE") and pin == "CLK":
                kinds["register clock pin"] += 1
            else:
                kinds["other load"] += 1
            if output is not None:
                following = driven.get((instance, output))
                if following is not None and following.name not in reached:
                    reached[following.name] = port
                    queue.append((following, port))
        loads[net.name] = kinds
    classes = {}
    for name, kinds in loads.items():
        sinks = set(kinds)
        leaf = bool(sinks) and sinks <= {"register clock pin", "gate clock pin"}
        classes[name] = "leaf" if leaf else "trunk"
    return classes, loads, reached, by_name, faults


def check(path, lefs, ports=CLOCK_PORTS):
    macros, widths = read_lefs(lefs)
    units, rules, components, nets = read_def(path)
    faults = check_rules(rules, units, widths)
    classes, loads, reached, by_name, tree_faults = classify(components, nets, macros, ports)
    faults += tree_faults
    if not classes:
        faults.append("no clock net is reached from the clock ports")

    table = Counter()
    for name, net_class in classes.items():
        net = by_name[name]
        expected = LEAF_RULE if net_class == "leaf" else TRUNK_RULE
        found = net.rules[0] if len(net.rules) == 1 else None
        table[(net_class, found if found in RULE_SHAPES or found is None else "other")] += 1
        if len(net.rules) > 1:
            faults.append(f"{name}: {len(net.rules)} rules ({', '.join(net.rules)}), its class ({net_class}) "
                          f"takes {expected}")
        elif found is None:
            faults.append(f"{name}: no rule, its class ({net_class}) takes {expected}")
        elif found != expected:
            faults.append(f"{name}: carries {found}, its class ({net_class}) takes {expected}")
    stray = 0
    for net in nets:
        if net.name not in classes and set(net.rules) & set(RULE_SHAPES):
            stray += 1
            faults.append(f"{net.name}: not a clock net, carries {', '.join(net.rules)}")
    unreached = sum(1 for net in nets if net.use == "CLOCK" and net.name not in classes)

    sinks = Counter()
    for kinds in loads.values():
        sinks.update(kinds)
    per_port = Counter(reached.values())
    lines = [f"{path}: {len(nets)} nets, {len(classes)} clock nets "
             f"({', '.join(f'{port} {per_port[port]}' for port in ports)})",
             "class   nets  " + "  ".join(f"{rule:>10}" for rule in (TRUNK_RULE, LEAF_RULE)) + "        none       other"]
    for net_class in ("trunk", "leaf"):
        count = sum(number for key, number in table.items() if key[0] == net_class)
        lines.append(f"{net_class:6} {count:5d}  " + "  ".join(
            f"{table[(net_class, rule)]:10d}" for rule in (TRUNK_RULE, LEAF_RULE, None, "other")))
    lines.append("clock loads: " + ", ".join(f"{count} {kind}s" for kind, count in sorted(sinks.items())))
    defined = ", ".join(sorted(rules)) or "none"
    lines.append(f"rules defined: {defined}; non-clock nets with a clock rule: {stray}; "
                 f"nets marked as clock but not reached from a clock port: {unreached}")
    return lines, faults, classes, by_name


def report(lines, faults):
    lines = list(lines)
    if faults:
        lines.append(f"RULES FAIL: {len(faults)} faults")
        lines += [f"FAULT {fault}" for fault in faults[:LISTED]]
        if len(faults) > LISTED:
            lines.append(f"... and {len(faults) - LISTED} more")
    else:
        lines.append("RULES PASS")
    return lines


def damage(path, copy, classes, by_name):
    # take the rule off one leaf and give a trunk net the leaf's rule
    leaf = next((name for name, kind in classes.items()
                 if kind == "leaf" and by_name[name].rules == [LEAF_RULE]), None)
    trunk = next((name for name, kind in classes.items()
                  if kind == "trunk" and by_name[name].rules == [TRUNK_RULE]), None)
    if leaf is None or trunk is None:
        raise Fault("self-test: the DEF has no leaf with clock_2s or no trunk net with clock_2w2s to damage")
    edits = {by_name[leaf].rule_line: (f" + NONDEFAULTRULE {LEAF_RULE}", ""),
             by_name[trunk].rule_line: (f"NONDEFAULTRULE {TRUNK_RULE}", f"NONDEFAULTRULE {LEAF_RULE}")}
    with open(path, errors="replace") as source, open(copy, "w") as target:
        for number, line in enumerate(source, 1):
            if number in edits:
                old, new = edits.pop(number)
                if old not in line:
                    raise Fault(f"self-test: line {number} does not hold '{old.strip()}'")
                line = line.replace(old, new, 1)
            target.write(line)
    if edits:
        raise Fault("self-test: the copy misses an edit")
    return leaf, trunk


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--clocks", default=",".join(CLOCK_PORTS))
    parser.add_argument("--report", type=Path)
    parser.add_argument("--self-test", type=Path, metavar="COPY",
                        help="write a damaged copy of the DEF here, which must fail")
    args = parser.parse_args()
    ports = tuple(args.clocks.split(","))
    try:
        lines, faults, classes, by_name = check(args.def_file, args.lef, ports)
        output = report(lines, faults)
        passed = not faults
        if args.self_test:
            output = [lines[0], f"self-test: the DEF itself has {len(faults)} faults"]
            leaf, trunk = damage(args.def_file, args.self_test, classes, by_name)
            output.append(f"self-test: {args.self_test} with the rule taken off the leaf {leaf} "
                          f"and {trunk} given {LEAF_RULE}")
            copy_lines, copy_faults, _, _ = check(args.self_test, args.lef, ports)
            added = [fault for fault in copy_faults if fault not in faults]
            output += ["self-test: " + line for line in report(copy_lines[1:], added)]
            named = {fault.split(":")[0] for fault in added}
            caught = copy_faults and named == {leaf, trunk} and len(added) == 2
            output.append(f"self-test: {'the copy failed on both nets' if caught else 'MISSED'}")
            passed = bool(caught)
            if caught:
                args.self_test.unlink()
    except (Fault, OSError, ValueError, IndexError) as fault:
        output = [f"RULES FAIL: {fault}"]
        passed = False
    text = "\n".join(output)
    print(text)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
