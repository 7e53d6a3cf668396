#!/usr/bin/env python3
"""Usage:
  held_route.py hold PATCHED.def NETS.txt SCRATCH.def [TRACKS [NEW_CELLS.txt]]
  held_route.py splice PATCHED.def ROUTED.def NETS.txt OUT.def [diodes]
  held_route.py compare BASE.def OUT.def NETS.txt

Routes the listed nets of a routed layout while every other net keeps its wiring. NETS.txt names one net a line,
as the DEF writes it. With 'diodes', splice takes the antenna diodes (the flow settings' antenna_diode) that the
route's cure added, and their connections to the listed nets; any other cell that only the routed DEF has is an error.
"""

import os
import re
import subprocess
import sys

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
TOKEN = re.compile(r'"[^"]*"|[^\s"]+')
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


# def sections

class Section:
    def __init__(self, keyword, header, items, footer):
        self.keyword = keyword
        self.header = header
        self.items = items
        self.footer = footer

    def statements(self):
        return {item[1]: item[2] for item in self.items if item[0] == "statement"}

    def text(self):
        body = "".join(item[-1] for item in self.items)
        count = sum(1 for item in self.items if item[0] == "statement")
        header = re.sub(r"\d+", str(count), self.header, count=1)
        return header + body + self.footer


class DefFile:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="latin-1", newline="") as stream:
            self.lines = stream.read().splitlines(keepends=True)
        self.parts = []
        self.sections = {}
        start = 0
        index = 0
        while index < len(self.lines):
            match = re.match(r"(COMPONENTS|BLOCKAGES|SPECIALNETS|NETS|VIAS|NONDEFAULTRULES)\s+\d+\s*;",
                             self.lines[index])
            if not match:
                index += 1
                continue
            keyword = match.group(1)
            end = index + 1
            while end < len(self.lines) and not re.match(rf"END\s+{keyword}\b", self.lines[end]):
                end += 1
            if end == len(self.lines):
                raise DefError(f"{path}: no END {keyword}")
            self.parts.append("".join(self.lines[start:index]))
            section = Section(keyword, self.lines[index], split_statements(self.lines[index + 1:end], path),
                              self.lines[end])
            self.parts.append(section)
            self.sections[keyword] = section
            start = index = end + 1
        self.parts.append("".join(self.lines[start:]))
        for keyword in ("COMPONENTS", "NETS"):
            if keyword not in self.sections:
                raise DefError(f"{path}: no {keyword} section")

    def section(self, keyword, before):
        if keyword not in self.sections:
            self.sections[keyword] = Section(keyword, f"{keyword} 0 ;\n", [], f"END {keyword}\n")
            following = self.section(before, "NETS") if before != "NETS" else self.sections["NETS"]
            self.parts.insert(self.parts.index(following), self.sections[keyword])
        return self.sections[keyword]

    def write(self, path):
        with open(path, "w", encoding="latin-1", newline="") as stream:
            for part in self.parts:
                stream.write(part if isinstance(part, str) else part.text())


def split_statements(lines, path):
    items = []
    pending = []
    name = None
    for line in lines:
        tokens = TOKEN.findall(line)
        if name is None:
            if not tokens:
                items.append(("text", line))
                continue
            if tokens[0] != "-" or len(tokens) < 2:
                raise DefError(f"{path}: unexpected line {line.strip()!r}")
            name = tokens[1]
        pending.append(line)
        if tokens and tokens[-1] == ";":
            items.append(("statement", name, "".join(pending)))
            pending = []
            name = None
    if pending:
        raise DefError(f"{path}: statement of {name} has no end")
    return items


# net statements

def spans(text):
    return [(match.start(), match.group()) for match in TOKEN.finditer(text)]


def wiring_span(text):
    # from the first + ROUTED to the next other option or the end
    tokens = spans(text)
    start = end = None
    for index, (offset, token) in enumerate(tokens):
        following = tokens[index + 1][1] if index + 1 < len(tokens) else ""
        if token == "+" and following in WIRING:
            if end is not None:
                raise DefError(f"net {tokens[1][1]}: wiring in two places")
            if start is None:
                start = offset
        elif start is not None and end is None and (token == "+" or token == ";"):
            end = offset
    if start is None:
        semicolon = tokens[-1][0]
        return semicolon, semicolon
    return start, end


def wiring_tokens(text):
    start, end = wiring_span(text)
    return TOKEN.findall(text[start:end])


def header_tokens(text):
    start, end = wiring_span(text)
    return TOKEN.findall(text[:start] + " " + text[end:])


def connections(tokens):
    found = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        found.append(" ".join(tokens[index + 1:close]))
        index = close + 1
    return found


def option(tokens, keyword):
    for index, token in enumerate(tokens[:-1]):
        if token == "+" and tokens[index + 1] == keyword:
            return tokens[index + 2]
    return None


def strip_wiring(text):
    start, end = wiring_span(text)
    if start == end:
        return text
    return text[:start].rstrip() + " " + text[end:].lstrip()


def replace_wiring(text, wiring):
    start, end = wiring_span(text)
    return text[:start].rstrip() + "\n      " + wiring.strip() + " " + text[end:].lstrip()


# technology

def read_technology_lef(variable="tech_lef"):
    script = f"source {{{os.path.join(FLOW_DIR, 'settings.tcl')}}}\nputs ${variable}"
    environment = dict(os.environ)
    for name in ("DESIGN_NETLIST", "SDC_FILE", "RESULTS_DIR"):
        environment.setdefault(name, "")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment, check=True)
    return result.stdout.strip()


class Technology:
    def __init__(self, lef_path, design):
        self.widths = {}
        self.via_layers = {}
        self.via_shapes = {}
        self.rules = {}
        self.rule_spacings = {}
        self.spacings = {}
        self.spacing_rows = {}
        self.pitches = {}
        self.grid = 1
        self.dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", design.parts[0]).group(1))
        self.read_lef(lef_path)
        if "VIAS" in design.sections:
            for name, text in design.sections["VIAS"].statements().items():
                tokens = TOKEN.findall(text)
                if "LAYERS" in tokens:
                    at = tokens.index("LAYERS")
                    self.via_layers[name] = (tokens[at + 1], tokens[at + 3])
                else:
                    layers = [tokens[index + 2] for index, token in enumerate(tokens[:-2])
                              if token == "+" and tokens[index + 1] in ("RECT", "POLYGON")]
                    routing = [layer for layer in dict.fromkeys(layers) if layer in self.widths]
                    if len(routing) == 2:
                        self.via_layers[name] = tuple(routing)
        if "NONDEFAULTRULES" in design.sections:
            for name, text in design.sections["NONDEFAULTRULES"].statements().items():
                tokens = TOKEN.findall(text)
                self.rules[name] = {tokens[index + 2]: int(tokens[index + 4]) for index, token in enumerate(tokens[:-4])
                                    if token == "+" and tokens[index + 1] == "LAYER" and tokens[index + 3] == "WIDTH"}
                self.rule_spacings[name] = {tokens[index + 2]: int(tokens[index + 6])
                                            for index, token in enumerate(tokens[:-6])
                                            if token == "+" and tokens[index + 1] == "LAYER"
                                            and tokens[index + 5] == "SPACING"}

    def read_lef(self, path):
        with open(path, encoding="latin-1") as stream:
            text = stream.read()
        grid = re.search(r"^\s*MANUFACTURINGGRID\s+([0-9.]+)\s*;", text, re.M | re.I)
        if grid:
            self.grid = round(float(grid.group(1)) * self.dbu)
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
            width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
            if re.search(r"TYPE\s+ROUTING", body) and width:
                self.widths[name] = round(float(width.group(1)) * self.dbu)
                pitch = re.search(r"^\s*PITCH\s+([0-9.]+)", body, re.M)
                if pitch:
                    self.pitches[name] = round(float(pitch.group(1)) * self.dbu)
                values = re.findall(r"^\s*SPACING\s+([0-9.]+)", body, re.M)
                table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?WIDTH\s+[0-9.]+\s+([0-9.]+)", body)
                values += [table.group(1)] if table else []
                rows = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[-0-9.\s]*?((?:WIDTH[-0-9.\s]+)+);", body)
                if rows:
                    self.spacing_rows[name] = [
                        (round(float(row.split()[0]) * self.dbu), max(round(float(value) * self.dbu)
                                                                      for value in row.split()[1:]))
                        for row in re.split(r"WIDTH", rows.group(1)) if row.strip()]
                if values:
                    self.spacings[name] = min(round(float(value) * self.dbu) for value in values)
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n;]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
            layers = [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M) if layer in self.widths]
            if len(layers) == 2:
                self.via_layers[name] = tuple(layers)
            shapes = []
            for layer, rectangles in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", body):
                for values in re.findall(r"RECT\s+([-0-9.\s]+);", rectangles):
                    x1, y1, x2, y2 = (round(float(value) * self.dbu) for value in values.split())
                    shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            self.via_shapes[name] = shapes
        for name, body in re.findall(r"^\s*NONDEFAULTRULE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
            self.rules[name] = {layer: round(float(width) * self.dbu) for layer, width in
                                re.findall(r"LAYER\s+(\S+)\s*\n\s*WIDTH\s+([0-9.]+)", body)}

    def width(self, layer, rule):
        if rule is not None:
            if rule not in self.rules or layer not in self.rules[rule]:
                raise DefError(f"no width for {layer} in rule {rule}")
            return self.rules[rule][layer]
        if layer not in self.widths:
            raise DefError(f"no routing layer {layer}")
        return self.widths[layer]

    def spacing_margin(self, layer, rule):
        if rule is None or layer not in self.rule_spacings.get(rule, {}):
            return 0
        return max(0, self.rule_spacings[rule][layer] - self.spacings.get(layer, 0))

    def wire_spacing(self, layer, width):
        # the spacing table's row for a wire as wide as this one, at its longest parallel run
        rows = [spacing for row_width, spacing in self.spacing_rows.get(layer, []) if row_width <= width]
        return max(rows + [self.spacings.get(layer, 0)])

    def other_layer(self, via, layer):
        if via not in self.via_layers:
            raise DefError(f"unknown via {via}")
        bottom, top = self.via_layers[via]
        return top if layer == bottom else bottom


# regular wiring as special wiring

def special_wiring(name, tokens, net_rule, technology, extra_tracks=0):
    paths = []
    patches = []
    metal = []
    wires = []
    index = 0

    def point(at):
        close = tokens.index(")", at)
        return tokens[at + 1:close], close + 1

    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
            index += 2
        elif token == "NEW":
            index += 1
        elif token == "+" and tokens[index + 1] == "NOSHIELD":
            raise DefError(f"net {name}: NOSHIELD wiring is not handled")
        else:
            raise DefError(f"net {name}: unexpected {token!r} in wiring")

        layer = tokens[index]
        index += 1
        rule = net_rule
        if tokens[index] == "TAPER":
            rule = None
            index += 1
        elif tokens[index] == "TAPERRULE":
            rule = tokens[index + 1]
            index += 2
        if tokens[index] == "STYLE":
            raise DefError(f"net {name}: wire styles are not handled")

        current = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                values, index = point(index)
                x = current[0] if values[0] == "*" else int(values[0])
                y = current[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if current is not None:
                    width = technology.width(layer, rule)
                    box = segment(name, width, current, (x, y, extension))
                    metal.append((layer, box))
                    if technology.spacing_margin(layer, rule):
                        wires.append((layer, rule, box, current[1] == y, sorted((current[0], x) if current[1] == y
                                                                                else (current[1], y))))
                    if current[1] == y:
                        paths.append(f"{layer} {width} ( {box[0]} {y} ) ( {box[2]} {y} )")
                    else:
                        paths.append(f"{layer} {width} ( {x} {box[1]} ) ( {x} {box[3]} )")
                current = (x, y, extension)
            elif token == "VIRTUAL":
                values, index = point(index + 1)
                current = (int(values[0]), int(values[1]), None)
            elif token == "RECT":
                if current is None:
                    raise DefError(f"net {name}: patch before any point")
                values, index = point(index + 1)
                dx1, dy1, dx2, dy2 = map(int, values)
                box = (min(dx1, dx2) + current[0], min(dy1, dy2) + current[1],
                       max(dx1, dx2) + current[0], max(dy1, dy2) + current[1])
                patches.append((layer, box))
                metal.append((layer, box))
            elif token == "MASK":
                raise DefError(f"net {name}: mask colours are not handled")
            else:
                via = token
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    raise DefError(f"net {name}: rotated via {via} is not handled")
                paths.append(f"{layer} 0 ( {current[0]} {current[1]} ) {via}")
                for via_layer, (x1, y1, x2, y2) in technology.via_shapes.get(via, []):
                    metal.append((via_layer, (x1 + current[0], y1 + current[1], x2 + current[0], y2 + current[1])))
                layer = technology.other_layer(via, layer)
                current = (current[0], current[1], None)

    rectangles = [rectangle(layer, box, metal, technology.grid) for layer, box in patches]
    clearances = [strip for wire in wires for strip in clearance_strips(wire, metal, technology, extra_tracks)]
    return paths, rectangles, clearances, metal


def clearance_strips(wire, metal, technology, extra_tracks=0):
    # Each strip lies from the layer's spacing out to the rule's spacing less the layer's, because the router's final
    # check holds blockages to the layer's spacing from held wires too. At exactly twice the layer's spacing that
    # leaves no width, so the strip is then two grid steps wide, and a new wire still keeps the layer's spacing
    # beyond it. The strips leave out the wire's ends and every place near another shape of the same net, so a new
    # wire can still come close to a clock wire's end. Extra tracks widen the strips by as many pitches.
    layer, rule, box, horizontal, (start, end) = wire
    spacing = technology.wire_spacing(layer, box[3] - box[1] if horizontal else box[2] - box[0])
    margin = max(technology.spacing_margin(layer, rule), spacing + 2 * technology.grid)
    margin += extra_tracks * technology.pitches.get(layer, 0)
    return strips_beside(layer, box, horizontal, start, end, spacing, margin, metal)


def strips_beside(layer, box, horizontal, start, end, spacing, margin, metal):
    if horizontal:
        sides = [(box[1] - margin, box[1] - spacing), (box[3] + spacing, box[3] + margin)]
    else:
        sides = [(box[0] - margin, box[0] - spacing), (box[2] + spacing, box[2] + margin)]

    strips = []
    for low, high in sides:
        spans = [(start, end)]
        for other_layer, other in metal:
            if other_layer != layer or other == box:
                continue
            along = (other[0], other[2]) if horizontal else (other[1], other[3])
            across = (other[1], other[3]) if horizontal else (other[0], other[2])
            if across[1] + spacing <= low or across[0] - spacing >= high:
                continue
            cut = (along[0] - spacing, along[1] + spacing)
            spans = [piece for span in spans for piece in
                     ((span[0], min(span[1], cut[0])), (max(span[0], cut[1]), span[1])) if piece[1] > piece[0]]
        for first, last in spans:
            strips.append((layer, (first, low, last, high) if horizontal else (low, first, high, last)))
    return strips


def segment(name, width, start, end):
    # a regular wire reaches half its width past its points unless an extension is given
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    half = (width + 1) // 2
    extension1 = half if extension1 is None else extension1
    extension2 = half if extension2 is None else extension2
    if x1 != x2 and y1 != y2:
        raise DefError(f"net {name}: diagonal wire ({x1} {y1}) ({x2} {y2})")
    if y1 == y2:
        if x1 > x2:
            x1, x2, extension1, extension2 = x2, x1, extension2, extension1
        return (x1 - extension1, y1 - half, x2 + extension2, y1 + half)
    if y1 > y2:
        y1, y2, extension1, extension2 = y2, y1, extension2, extension1
    return (x1 - half, y1 - extension1, x1 + half, y2 + extension2)


def rectangle(layer, box, metal, grid):
    # The reader refuses a rectangle whose sides are both odd (a 5 nm notch fill), so it grows by one manufacturing
    # grid step, on a side where the net's own metal already lies if there is one, to hold no more than was drawn.
    x1, y1, x2, y2 = box
    if (x2 - x1) % 2 and (y2 - y1) % 2:
        candidates = [(x1 - grid, y1, x2, y2, (x1 - grid, y1, x1, y2)),
                      (x1, y1, x2 + grid, y2, (x2, y1, x2 + grid, y2)),
                      (x1, y1 - grid, x2, y2, (x1, y1 - grid, x2, y1)),
                      (x1, y1, x2, y2 + grid, (x1, y2, x2, y2 + grid))]
        covered = [candidate for candidate in candidates
                   if any(other_layer == layer and inside(candidate[4], other) for other_layer, other in metal)]
        x1, y1, x2, y2, _ = (covered or candidates)[0]
    return f"{layer} ( {x1} {y1} ) ( {x2} {y2} )"


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def special_statement(name, text, technology, extra_tracks=0):
    tokens = header_tokens(text)
    pins = " ".join(f"( {pin} )" for pin in connections(tokens))
    use = option(tokens, "USE")
    lines = [f"    - {name} {pins}" + (f" + USE {use}" if use else "")]
    paths, rectangles, clearances, metal = special_wiring(name, wiring_tokens(text), option(tokens, "NONDEFAULTRULE"),
                                                          technology, extra_tracks)
    for number, path in enumerate(paths):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + path)
    for box in rectangles:
        lines.append(f"      + RECT {box}")
    lines[-1] += " ;"
    return "\n".join(lines) + "\n", clearances, metal


def clear_of_other_nets(strips, shapes, technology):
    # A strip closer than the spacing to another held net's metal, a wire end or via pad that the base routed to the
    # rule's spacing, would itself be a fault, so it is cut there. A new wire can't reach that gap either, because
    # the other net's metal holds it off.
    size = 2000
    bins = {}
    for layer, box, net in shapes:
        for bx in range(box[0] // size, box[2] // size + 1):
            for by in range(box[1] // size, box[3] // size + 1):
                bins.setdefault((layer, bx, by), []).append((box, net))
    kept = []
    reach = 300
    for layer, strip, net in strips:
        horizontal = strip[2] - strip[0] >= strip[3] - strip[1]
        spans = [(strip[0], strip[2]) if horizontal else (strip[1], strip[3])]
        others = {}
        for bx in range((strip[0] - reach) // size, (strip[2] + reach) // size + 1):
            for by in range((strip[1] - reach) // size, (strip[3] + reach) // size + 1):
                for box, other_net in bins.get((layer, bx, by), []):
                    if other_net != net:
                        others[box] = other_net
        for box in others:
            spacing = technology.wire_spacing(layer, min(box[2] - box[0], box[3] - box[1]))
            if (box[0] >= strip[2] + spacing or box[2] <= strip[0] - spacing or
                    box[1] >= strip[3] + spacing or box[3] <= strip[1] - spacing):
                continue
            along = (box[0], box[2]) if horizontal else (box[1], box[3])
            cut = (along[0] - spacing, along[1] + spacing)
            spans = [piece for span in spans for piece in
                     ((span[0], min(span[1], cut[0])), (max(span[0], cut[1]), span[1])) if piece[1] > piece[0]]
        for first, last in spans:
            kept.append((layer, (first, strip[1], last, strip[3]) if horizontal else (strip[0], first, strip[2], last)))
    return kept


# commands

def read_nets(path, removed=False):
    # a line "-NAME" names a net that the change removed, which has no wiring to route
    with open(path) as stream:
        names = [line.split("#")[0].strip() for line in stream]
    names = [name for name in names if name]
    if removed:
        return {name[1:] for name in names if name.startswith("-")}
    names = [name for name in names if not name.startswith("-")]
    if not names:
        raise DefError(f"{path}: no nets")
    return set(names)


def check_listed(design, listed):
    missing = sorted(listed - set(design.sections["NETS"].statements()))
    if missing:
        raise DefError(f"{design.path}: no net {', '.join(missing[:5])}" + (" .." if len(missing) > 5 else ""))


def cell_boxes(design, cells, margin):
    # outlines of the given cells, grown by a margin, from the components and the cells' LEF sizes
    with open(read_technology_lef("cell_lef"), encoding="latin-1") as stream:
        sizes = {name: (round(float(width) * 1000), round(float(height) * 1000)) for name, width, height in
                 re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", stream.read(), re.M | re.S)}
    scale = design_units(design) // 1000
    components = design.sections["COMPONENTS"].statements()
    boxes = []
    for instance in cells:
        if instance not in components:
            raise DefError(f"no component {instance}")
        text = components[instance]
        master = TOKEN.findall(text)[2]
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not place or master not in sizes:
            raise DefError(f"component {instance}: no place or no LEF size for {master}")
        x, y = int(place.group(2)), int(place.group(3))
        width, height = (size * scale for size in sizes[master])
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x - margin, y - margin, x + width + margin, y + height + margin))
    return boxes


def design_units(design):
    return int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", design.parts[0]).group(1))


def clear_of_boxes(strips, boxes):
    size = 20000
    bins = {}
    for box in boxes:
        for bx in range(box[0] // size, box[2] // size + 1):
            for by in range(box[1] // size, box[3] // size + 1):
                bins.setdefault((bx, by), []).append(box)
    kept = []
    for layer, strip in strips:
        horizontal = strip[2] - strip[0] >= strip[3] - strip[1]
        spans = [(strip[0], strip[2]) if horizontal else (strip[1], strip[3])]
        near = {box for bx in range(strip[0] // size, strip[2] // size + 1)
                for by in range(strip[1] // size, strip[3] // size + 1) for box in bins.get((bx, by), [])}
        for box in near:
            if box[0] >= strip[2] or box[2] <= strip[0] or box[1] >= strip[3] or box[3] <= strip[1]:
                continue
            cut = (box[0], box[2]) if horizontal else (box[1], box[3])
            spans = [piece for span in spans for piece in
                     ((span[0], min(span[1], cut[0])), (max(span[0], cut[1]), span[1])) if piece[1] > piece[0]]
        kept.extend((layer, (first, strip[1], last, strip[3]) if horizontal else (strip[0], first, strip[2], last))
                    for first, last in spans)
    return kept


def hold(patched_path, nets_path, scratch_path, extra_tracks="0", cells_path=None):
    design = DefFile(patched_path)
    listed = read_nets(nets_path)
    check_listed(design, listed)
    technology = Technology(read_technology_lef(), design)

    nets = design.sections["NETS"]
    special = design.section("SPECIALNETS", "NETS")
    if any(name in listed for name in special.statements()):
        raise DefError("a listed net is a special net")

    # A change that places new cells among routed wires lets every net whose Metal1 or Metal2 crosses one of them be
    # routed again, or the new pins may have no access. The nets file names every net that was let go.
    new_boxes = []
    if cells_path:
        with open(cells_path) as stream:
            new_cells = [line.strip() for line in stream if line.strip()]
        new_boxes = cell_boxes(design, new_cells, 0)
        released = []
        for name, text in nets.statements().items():
            tokens = header_tokens(text)
            wiring = wiring_tokens(text)
            rule = option(tokens, "NONDEFAULTRULE")
            if name in listed or not wiring:
                continue
            metal = [(layer, box) for layer, box in special_wiring(name, wiring, rule, technology)[3]
                     if layer in ("Metal1", "Metal2")]
            if clear_of_boxes(metal, new_boxes) != metal:
                released.append((name, "clock net across a new cell" if rule else "over a new cell"))
        listed |= {name for name, _ in released}
        with open(nets_path, "a") as stream:
            stream.writelines(f"{name}  # {reason}\n" for name, reason in released)

    kept = []
    lines = 0
    held_clearances = []
    held_metal = []
    for item in nets.items:
        if item[0] != "statement":
            kept.append(item)
        elif item[1] in listed:
            kept.append(("statement", item[1], strip_wiring(item[2])))
        else:
            statement, clearances, metal = special_statement(item[1], item[2], technology, int(extra_tracks))
            lines += statement.count("\n") - 1
            special.items.append(("statement", item[1], statement))
            held_clearances.extend((layer, box, item[1]) for layer, box in clearances)
            held_metal.extend((layer, box, item[1]) for layer, box in metal)
    nets.items = kept
    held_clearances = clear_of_other_nets(held_clearances, held_metal, technology)
    # strips keep off the new cells, whose pins would otherwise be shut in
    if new_boxes:
        held_clearances = clear_of_boxes(held_clearances, new_boxes)

    # A held wire of a non-default rule (the clock tree's) loses the rule's spacing as a special wire, so routing
    # blockages beside it keep new wires that far off. A wider special wire would do it too, but makes false notch
    # faults between the net's own wires.
    blockages = design.section("BLOCKAGES", "SPECIALNETS")
    for layer, (x1, y1, x2, y2) in held_clearances:
        blockages.items.append(("statement", "LAYER", f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n"))

    design.write(scratch_path)
    print(f"held_route.py: {len(special.statements())} special nets with {lines} lines of wire,"
          f" {len(held_clearances)} blockages for non-default spacing, {len(listed)} nets to route,"
          f" wrote {scratch_path}")


def splice(patched_path, routed_path, nets_path, out_path, diodes_taken=None):
    design = DefFile(patched_path)
    routed = DefFile(routed_path)
    listed = read_nets(nets_path)
    check_listed(design, listed)
    routed_nets = routed.sections["NETS"].statements()

    # antenna diodes of the route's cure
    if diodes_taken not in (None, "diodes"):
        raise DefError(f"unknown option {diodes_taken!r}")
    diode_master = read_technology_lef("antenna_diode") if diodes_taken else None
    design_components = design.sections["COMPONENTS"].statements()
    diodes = {}
    for name, text in routed.sections["COMPONENTS"].statements().items():
        if name in design_components:
            continue
        master = TOKEN.findall(text)[2]
        if master != diode_master:
            raise DefError(f"component {name} ({master}) is only in {routed_path}")
        diodes[name] = text
    design.sections["COMPONENTS"].items.extend(("statement", name, text) for name, text in diodes.items())

    # only the library's vias and those of the patched design may be named
    known_vias = set(design.sections["VIAS"].statements()) if "VIAS" in design.sections else set()
    new_vias = set(routed.sections["VIAS"].statements()) - known_vias if "VIAS" in routed.sections else set()

    items = []
    for item in design.sections["NETS"].items:
        if item[0] != "statement" or item[1] not in listed:
            items.append(item)
            continue
        name = item[1]
        if name not in routed_nets:
            raise DefError(f"{routed_path}: no net {name}")
        source = routed_nets[name]
        routed_connections = connections(header_tokens(source))
        added = [connection for connection in routed_connections if connection.split()[0] in diodes]
        if sorted(set(routed_connections) - set(added)) != sorted(connections(header_tokens(item[2]))):
            raise DefError(f"net {name}: connections differ between {patched_path} and {routed_path}")
        statement = item[2]
        if added:
            head = statement.index(f"- {name}") + len(f"- {name}")
            statement = statement[:head] + "".join(f" ( {connection} )" for connection in added) + statement[head:]
        wiring = wiring_tokens(source)
        if not wiring:
            raise DefError(f"{routed_path}: net {name} has no wiring")
        used = set(wiring) & new_vias
        if used:
            raise DefError(f"net {name}: via {sorted(used)[0]} is defined only in {routed_path}")
        start, end = wiring_span(source)
        items.append(("statement", name, replace_wiring(statement, source[start:end])))
    design.sections["NETS"].items = items
    design.write(out_path)
    print(f"held_route.py: {len(listed)} nets take their wiring from {routed_path}, {len(diodes)} antenna diodes"
          f" added by the route, wrote {out_path}")


def compare(base_path, out_path, nets_path):
    base = DefFile(base_path)
    out = DefFile(out_path)
    listed = read_nets(nets_path)
    removed = read_nets(nets_path, removed=True)
    failed = False

    base_components = {name: TOKEN.findall(text) for name, text in base.sections["COMPONENTS"].statements().items()}
    out_components = {name: TOKEN.findall(text) for name, text in out.sections["COMPONENTS"].statements().items()}
    differ = sum(1 for name in base_components if name in out_components
                 and base_components[name] != out_components[name])
    missing = len(set(base_components) - set(out_components))
    added = len(set(out_components) - set(base_components))
    print(f"components: {len(base_components)} in base, {differ} differ, {missing} missing, {added} added")
    failed |= bool(differ or missing or added)

    base_special = base.sections["SPECIALNETS"].statements() if "SPECIALNETS" in base.sections else {}
    out_special = out.sections["SPECIALNETS"].statements() if "SPECIALNETS" in out.sections else {}
    differ = [name for name in set(base_special) | set(out_special)
              if TOKEN.findall(base_special.get(name, "")) != TOKEN.findall(out_special.get(name, ""))]
    print(f"special nets: {len(base_special)} in base, {len(differ)} differ")
    failed |= bool(differ)

    base_nets = base.sections["NETS"].statements()
    out_nets = out.sections["NETS"].statements()
    held = [name for name in base_nets if name not in listed and name not in removed]
    gone = [name for name in removed if name in out_nets or name not in base_nets]
    print(f"nets removed by the change: {len(removed)}, {len(gone)} of them still present or never in the base")
    failed |= bool(gone)
    wiring = [name for name in held if name in out_nets
              and wiring_tokens(base_nets[name]) != wiring_tokens(out_nets[name])]
    pins = [name for name in held if name in out_nets
            and header_tokens(base_nets[name]) != header_tokens(out_nets[name])]
    missing = [name for name in held if name not in out_nets]
    added = [name for name in out_nets if name not in base_nets and name not in listed]
    present = [name for name in listed if name in base_nets and name in out_nets]
    rewired = sum(1 for name in present if wiring_tokens(base_nets[name]) != wiring_tokens(out_nets[name]))
    print(f"nets: {len(held)} held, {len(wiring)} with other wiring, {len(pins)} with other connections,"
          f" {len(missing)} missing, {len(added)} added; {len(listed)} listed, {rewired} rewired")
    for name in (differ + wiring + pins + missing + added)[:10]:
        print(f"  differs: {name}")
    failed |= bool(wiring or pins or missing or added)

    print("compare: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main(arguments):
    commands = {"hold": (hold, 3, 5), "splice": (splice, 4, 5), "compare": (compare, 3, 3)}
    if (not arguments or arguments[0] not in commands
            or not commands[arguments[0]][1] <= len(arguments) - 1 <= commands[arguments[0]][2]):
        sys.exit(__doc__.strip())
    function = commands[arguments[0]][0]
    try:
        return function(*arguments[1:]) or 0
    except DefError as error:
        sys.exit(f"held_route.py: {error}")


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
