#!/usr/bin/env python3
"""Usage: check_floorplan.py --config SIGNOFF_TOML [--self-test --other-config SIGNOFF_TOML] [RESULTS_DIR],
RESULTS_DIR by default build/dru."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT_DIR = os.path.dirname(FLOW_DIR)

# targets of the requirements, for a revision whose limits set no die width or height
TARGET_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
TARGET_ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_out"]
SOUTH_PORTS = ["clk_core", "clk_out", "rst_core_n", "rst_out_n", "scan_mode", "scan_en",
               "scan_in", "scan_out"]

SETTINGS = ["lef_files", "core_utilization", "core_aspect", "channel_left", "channel_winner",
            "channel_right", "back_gap", "macro_halo", "mouth_depth", "signal_layers",
            "macro_plan", "macro_edges", "macro_gaps", "macro_spaces", "floorplan_tables", "scan_chains",
            "scan_clocks", "sync_first_patterns", "ring_offset", "ring_width", "ring_spacing", "ring_clearance",
            "track_pitch_x", "track_pitch_y"]
LIST_SETTINGS = ("lef_files", "macro_plan", "macro_edges", "macro_gaps", "macro_spaces", "floorplan_tables",
                 "scan_clocks", "sync_first_patterns")


class Failure(Exception):
    pass


def read_settings():
    script = "\n".join(
        [f"source {{{os.path.join(FLOW_DIR, 'settings.tcl')}}}"]
        + [f"foreach word ${name} {{ puts \"{name}\\t$word\" }}" for name in SETTINGS])
    environment = dict(os.environ)
    for name in ("DESIGN_NETLIST", "SDC_FILE", "RESULTS_DIR"):
        environment.setdefault(name, "")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env=environment, check=True)
    lists = defaultdict(list)
    for line in result.stdout.splitlines():
        name, word = line.split("\t", 1)
        lists[name].append(word)
    settings = {name: words[0] for name, words in lists.items()}
    settings.update({name: lists[name] for name in LIST_SETTINGS})
    return settings


def read_limits(config_path):
    with open(config_path, "rb") as config_file:
        config = tomllib.load(config_file)
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    limits = {"goal": list(config.get("goal", [])), "routing": dict(config.get("routing", {}))}
    for include in includes:
        with open(os.path.join(ROOT_DIR, include), "rb") as include_file:
            part = tomllib.load(include_file)
        limits["goal"].extend(part.get("goal", []))
        limits["routing"].update(part.get("routing", {}))
    if "top_layer" not in limits["routing"] or "top_supply_layer" not in limits["routing"]:
        raise Failure(f"{config_path} and its includes give no routing layers")
    return limits


def describe_goal(goal):
    if "min" in goal and "max" in goal:
        return f"{goal['min']:,} to {goal['max']:,}"
    if "max" in goal:
        return f"at most {goal['max']:,}"
    if "min" in goal:
        return f"at least {goal['min']:,}"
    return "without bounds"


def meets_goal(goal, value):
    if "min" not in goal and "max" not in goal:
        return False
    return goal.get("min", value) <= value <= goal.get("max", value)


# a slot where the limits give the die's width or height, else the start utilization and aspect
class Outline:
    def __init__(self, limits, name):
        goals = {goal.get("figure"): goal for goal in limits["goal"]}
        self.name = name
        self.width = goals.get("die_width_um")
        self.height = goals.get("die_height_um")
        self.area = goals.get("die_area_um2")
        self.slot = self.width is not None or self.height is not None

    def describe(self):
        if self.slot:
            text = (f"die width {describe_goal(self.width) if self.width else 'unset'} um, "
                    f"height {describe_goal(self.height) if self.height else 'unset'} um")
        else:
            text = (f"start utilization {TARGET_UTILIZATION} +/- {UTILIZATION_TOLERANCE}, "
                    f"aspect {TARGET_ASPECT} +/- {ASPECT_TOLERANCE}")
        area = describe_goal(self.area) if self.area else "unset"
        return f"{text}, die area {area} um2"

    def faults(self, utilization, aspect, die_width, die_height):
        found = []
        if self.slot:
            for title, goal, value in (("die width", self.width, die_width),
                                       ("die height", self.height, die_height)):
                if goal is None:
                    found.append(f"floorplan: the limits of {self.name} give no goal on the {title}")
                elif not meets_goal(goal, value):
                    found.append(f"floorplan: {title} {value:.2f} um, goal {describe_goal(goal)} um")
        else:
            if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
                found.append(f"floorplan: start utilization {utilization:.3f}, target {TARGET_UTILIZATION}")
            if abs(aspect - TARGET_ASPECT) > ASPECT_TOLERANCE:
                found.append(f"floorplan: core aspect {aspect:.3f}, target {TARGET_ASPECT}")
        # a slot must have an area goal, while a revision held to the start utilization and aspect may have none yet
        area = die_width * die_height
        if self.area is None:
            if self.slot:
                found.append(f"floorplan: the limits of {self.name} give no die_area_um2 goal")
        elif not meets_goal(self.area, area):
            found.append(f"floorplan: die area {area:,.0f} um2, goal {describe_goal(self.area)} um2")
        return found


def read_lefs(paths):
    layers, macros, sites = [], {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and macro is None and words[1] == "ROUTING":
                    layers.append(layer)
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and macro is None:
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "MACRO" and len(words) == 2:
                    macro = {"size": None, "block": False, "pins": {}}
                    macros[words[1]] = macro
                elif macro is not None and words[0] == "CLASS" and pin is None:
                    macro["block"] = words[1] == "BLOCK"
                elif macro is not None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INOUT"
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1]
                elif pin is not None and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    return layers, macros, sites


def unescape(name):
    return name.replace("\\", "")


def read_def(text, sites):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [],
              "special_layers": set(), "wire_layers": set()}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+",
                           text, re.M):
        site, x, y, count, step = row.groups()
        design["rows"].append((int(x) / units, int(y) / units,
                               (int(x) + int(count) * int(step)) / units,
                               int(y) / units + sites[site][1]))

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "placed": None, "orient": None}
        placement = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placement:
            component["status"] = placement.group(1)
            component["placed"] = (int(placement.group(2)) / units, int(placement.group(3)) / units)
            component["orient"] = placement.group(4)
        design["components"][unescape(words[1])] = component

    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": unescape(words[3]) if words[2] == "NET" else None, "layers": set(),
               "placed": None, "special": "+ SPECIAL" in statement}
        pin["layers"] = set(re.findall(r"\+ LAYER (\S+)", statement))
        placement = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if placement:
            pin["placed"] = (int(placement.group(2)) / units, int(placement.group(3)) / units)
        design["pins"][unescape(words[1])] = pin

    for statement in section("NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = [(unescape(instance), pin)
                       for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        design["nets"][unescape(words[1])] = connections
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", section("SPECIALNETS")))

    for statement in section("BLOCKAGES").split(";"):
        if "PLACEMENT" not in statement:
            continue
        rectangle = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        design["blockages"].append({
            "box": tuple(int(value) / units for value in rectangle.groups()),
            "soft": "+ SOFT" in statement or "+ PARTIAL" in statement})
    return design


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise Failure("the DEF has no rows")
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))


def instance_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["placed"]
    return (x, y, x + width, y + height)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


# channels: a macro with its pins south (R0) above the nearest macro with its pins north (MX) that it overlaps in x,
# with a mouth on each side that is not against the core edge; a mouth is flush where both macros end within two tracks
def find_channels(found, core, tolerance):
    channels = []
    for upper, top in sorted(found.items()):
        if top["orient"] != "N":
            continue
        lower = None
        for label, bottom in found.items():
            if bottom["orient"] != "FS" or bottom["box"][3] > top["box"][1] + 1e-6 or \
                    overlap(top["box"][0], top["box"][2], bottom["box"][0], bottom["box"][2]) <= 0:
                continue
            if lower is None or bottom["box"][3] > found[lower]["box"][3]:
                lower = label
        if lower is None:
            continue
        left = max(top["box"][0], found[lower]["box"][0])
        right = min(top["box"][2], found[lower]["box"][2])
        mouths, flush = [], set()
        if left > core[0] + 1:
            mouths.append(("west", left))
        if right < core[2] - 1:
            mouths.append(("east", right))
        if abs(top["box"][0] - found[lower]["box"][0]) <= tolerance + 1e-6:
            flush.add("west")
        if abs(top["box"][2] - found[lower]["box"][2]) <= tolerance + 1e-6:
            flush.add("east")
        channels.append({"name": f"{upper}/{lower}", "upper": upper, "lower": lower, "left": left,
                         "right": right, "bottom": found[lower]["box"][3], "top": top["box"][1],
                         "mouths": mouths, "flush": flush})
    return channels


class Checker:
    def __init__(self, settings, layers, macros, limits, outline):
        self.settings = settings
        self.layers = layers
        self.macros = macros
        self.limits = limits
        self.outline = outline
        self.faults = []

    def fault(self, text):
        self.faults.append(text)

    def check_settings(self):
        settings = self.settings
        if not self.outline.slot:
            if abs(float(settings["core_utilization"]) - TARGET_UTILIZATION) > 1e-9:
                self.fault(f"settings: core_utilization {settings['core_utilization']}, "
                           f"target {TARGET_UTILIZATION}")
            if abs(float(settings["core_aspect"]) - TARGET_ASPECT) > 1e-9:
                self.fault(f"settings: core_aspect {settings['core_aspect']}, target {TARGET_ASPECT}")
        for name, group in (("macro_edges", 2), ("macro_gaps", 3)):
            if not settings[name] or len(settings[name]) % group:
                self.fault(f"settings: {name} is not a list of {group}-word entries")
        if int(settings["scan_chains"]) != len(CHAIN_CLOCKS):
            self.fault(f"settings: {settings['scan_chains']} scan chains, target {len(CHAIN_CLOCKS)}")
        if settings["scan_clocks"] != CHAIN_CLOCKS:
            self.fault(f"settings: scan_clocks {settings['scan_clocks']}")
        for orient in settings["macro_plan"][4::5]:
            if orient not in ("R0", "MX"):
                self.fault(f"settings: macro orientation {orient}")
        top = self.limits["routing"]["top_layer"]
        lowest, highest = settings["signal_layers"].split("-")
        if self.layers.index(highest) > self.layers.index(top):
            self.fault(f"settings: signal layers reach {highest}, above {top}")

    def check_start(self, design):
        x0, y0, x1, y1 = core_box(design)
        area = 0.0
        for component in design["components"].values():
            width, height = self.macros[component["master"]]["size"]
            area += width * height
        utilization = area / ((x1 - x0) * (y1 - y0))
        aspect = (x1 - x0) / (y1 - y0)
        die = design["die"]
        for fault in self.outline.faults(utilization, aspect, die[2] - die[0], die[3] - die[1]):
            self.fault(fault)
        margin = sum(float(self.settings[name]) for name in
                     ("ring_offset", "ring_width", "ring_width", "ring_spacing", "ring_clearance"))
        for side, gap in (("west", x0 - die[0]), ("south", y0 - die[1]), ("east", die[2] - x1),
                          ("north", die[3] - y1)):
            if gap < margin - 1e-6:
                self.fault(f"floorplan: {side} margin {gap:.2f} um is under the ring's {margin:.2f} um")
        return utilization

    def find_macros(self, design):
        found = {}
        plan = self.settings["macro_plan"]
        for label, group, master, index, orient in zip(*[iter(plan)] * 5):
            pattern = re.compile(rf"{group}[./]g_row\[{index}\][./]")
            names = [name for name, component in design["components"].items()
                     if component["master"] == master and pattern.search(name)]
            if len(names) != 1:
                self.fault(f"macros: {len(names)} instances of {master} for {label}")
                continue
            component = design["components"][names[0]]
            found[label] = {"name": names[0], "orient": component["orient"], "plan": orient,
                            "box": instance_box(component, self.macros),
                            "placed": component["placed"], "status": component.get("status")}
        return found

    def check_macros(self, design, found):
        settings = self.settings
        units = design["units"]
        x0, y0, x1, y1 = core_box(design)
        pitch = max(float(settings["track_pitch_x"]), float(settings["track_pitch_y"]))
        def_orient = {"R0": "N", "MX": "FS"}
        for label, macro in found.items():
            if macro["orient"] != def_orient[macro["plan"]]:
                self.fault(f"macros: {label} is {macro['orient']}, planned {def_orient[macro['plan']]}")
            if macro["status"] not in ("FIXED", "FIRM"):
                self.fault(f"macros: {label} is not fixed")
            for value in macro["placed"]:
                if round(value * units) % 5:
                    self.fault(f"macros: {label} at {macro['placed']} is off the 0.005 um grid")
            box = macro["box"]
            if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6:
                self.fault(f"macros: {label} leaves the core")
        labels = sorted(found)
        for index, first in enumerate(labels):
            for second in labels[index + 1:]:
                a, b = found[first]["box"], found[second]["box"]
                if overlap(a[0], a[2], b[0], b[2]) > 0 and overlap(a[1], a[3], b[1], b[3]) > 0:
                    self.fault(f"macros: {first} overlaps {second}")

        # pin rows face pin rows, never the back of a macro
        for label, macro in found.items():
            box = macro["box"]
            south = macro["orient"] == "N"
            facing = None
            for other_label, other in found.items():
                if other_label == label:
                    continue
                other_box = other["box"]
                if overlap(box[0], box[2], other_box[0], other_box[2]) <= 0:
                    continue
                distance = box[1] - other_box[3] if south else other_box[1] - box[3]
                if distance >= 0 and (facing is None or distance < facing[1]):
                    facing = (other_label, distance)
            if facing:
                other = found[facing[0]]
                if (other["orient"] == "N") == south:
                    self.fault(f"macros: the pins of {label} face the back of {facing[0]}")

        def near(value, target, tolerance=pitch):
            return abs(value - target) <= tolerance + 1e-6

        # planned edges and gaps
        core = (x0, y0, x1, y1)
        sides = {"west": 0, "south": 1, "east": 2, "north": 3}
        edges = settings["macro_edges"]
        for label, edge in zip(edges[0::2], edges[1::2]):
            if edge not in sides:
                self.fault(f"settings: macro_edges names the edge {edge}")
            elif label in found and not near(found[label]["box"][sides[edge]], core[sides[edge]]):
                self.fault(f"macros: {label} is not at the {edge} edge")
        gaps = settings["macro_gaps"]
        for upper, lower, name in zip(gaps[0::3], gaps[1::3], gaps[2::3]):
            if name not in settings:
                self.fault(f"settings: macro_gaps names {name}, which is not read")
            elif upper in found and lower in found:
                gap = found[upper]["box"][1] - found[lower]["box"][3]
                if not near(gap, float(settings[name])):
                    self.fault(f"macros: {upper} to {lower} is {gap:.2f} um, planned {name} {settings[name]}")
        if "L1" in found and "L2" in found and found["L1"]["box"][1] - found["L2"]["box"][3] <= 0:
            self.fault("macros: no input corridor between L1 and L2")

        # The space in front of a mouth carries the channel's nets to the rows, so it must be at least as wide as the
        # channel. A macro counts as in front when its halo reaches the mouth's height.
        halo = float(settings["macro_halo"])
        for channel in find_channels(found, core, 2 * float(settings["track_pitch_x"])):
            for side, mouth_x in channel["mouths"]:
                width = channel["top"] - channel["bottom"]
                blocker, free = "the core edge", (x1 - mouth_x if side == "east" else mouth_x - x0)
                for label, macro in found.items():
                    box = macro["box"]
                    if label in (channel["upper"], channel["lower"]) or \
                            overlap(box[1] - halo, box[3] + halo, channel["bottom"], channel["top"]) <= 0:
                        continue
                    beyond = box[2] > mouth_x + 1e-6 if side == "east" else box[0] < mouth_x - 1e-6
                    distance = max(0.0, box[0] - mouth_x if side == "east" else mouth_x - box[2])
                    if beyond and distance < free:
                        blocker, free = label, distance
                self.mouths.append((channel["name"], side, width, blocker, free))
                if free < width - 1e-6:
                    self.fault(f"macros: {blocker} is {free:.2f} um in front of the {side} mouth of "
                               f"{channel['name']}, under its {width:.2f} um width")

    def check_keep_outs(self, design, found):
        depth = float(self.settings["mouth_depth"]) + float(self.settings["macro_halo"])
        soft = [blockage["box"] for blockage in design["blockages"] if blockage["soft"]]
        pitch = 2 * float(self.settings["track_pitch_x"])
        for channel in find_channels(found, core_box(design), pitch):
            name, bottom, top = channel["name"], channel["bottom"], channel["top"]

            # keep-outs at the ends where both macros end, as the floorplan script draws them
            for side, mouth_x in channel["mouths"]:
                if side not in channel["flush"]:
                    continue
                mouth_left, mouth_right = (mouth_x - depth, mouth_x) if side == "west" else (mouth_x, mouth_x + depth)
                covered = any(overlap(box[0], box[2], mouth_left, mouth_right) > 0.5 * depth
                              and overlap(box[1], box[3], bottom, top) > 0.9 * (top - bottom)
                              for box in soft)
                if not covered:
                    self.fault(f"keep-outs: no soft blockage over the {side} mouth of {name}")

        # halos: no standard cell closer to a macro than the halo
        halo = float(self.settings["macro_halo"]) - 0.01
        boxes = [macro["box"] for macro in found.values()]
        for name, component in design["components"].items():
            if self.macros[component["master"]]["block"] or component["placed"] is None:
                continue
            box = instance_box(component, self.macros)
            for macro in boxes:
                if overlap(box[0], box[2], macro[0] - halo, macro[2] + halo) > 0 and \
                        overlap(box[1], box[3], macro[1] - halo, macro[3] + halo) > 0:
                    self.fault(f"keep-outs: {name} lies in the halo of a macro")
                    break

    def check_pins(self, design, found):
        die = design["die"]
        for name, pin in design["pins"].items():
            if pin["special"]:
                continue
            if pin["placed"] is None:
                self.fault(f"pins: {name} is not placed")
                continue
            x, y = pin["placed"]
            side = ("west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1 else
                    "south" if abs(y - die[1]) < 1 else "north" if abs(y - die[3]) < 1 else "inside")
            port = name.split("[")[0]
            if name.startswith("in_"):
                wanted = "west"
            elif name.startswith("out_"):
                wanted = "east"
            elif port in SOUTH_PORTS:
                wanted = "south"
            else:
                self.fault(f"pins: {name} has no planned edge")
                continue
            if side != wanted:
                self.fault(f"pins: {name} is on the {side} edge, planned {wanted}")
                continue
            if wanted == "west" and "L1" in found and "L2" in found and \
                    not found["L2"]["box"][3] < y < found["L1"]["box"][1]:
                self.fault(f"pins: {name} is outside the input corridor")
            if wanted == "east" and "R4" in found and y > found["R4"]["box"][1]:
                self.fault(f"pins: {name} is not under R4")

    def check_layers(self, design):
        top = self.limits["routing"]["top_layer"]
        top_index = self.layers.index(top)
        for name, pin in design["pins"].items():
            for layer in pin["layers"]:
                if not pin["special"] and self.layers.index(layer) > top_index:
                    self.fault(f"layers: pin {name} on {layer}, above {top}")
        for layer in design["wire_layers"]:
            if layer in self.layers and self.layers.index(layer) > top_index:
                self.fault(f"layers: signal wires on {layer}, above {top}")
        supply_top = self.limits["routing"]["top_supply_layer"]
        for layer in design["special_layers"] | {layer for pin in design["pins"].values()
                                                 if pin["special"] for layer in pin["layers"]}:
            if layer in self.layers and self.layers.index(layer) > self.layers.index(supply_top):
                self.fault(f"layers: supply wires on {layer}, above {supply_top}")

    def check_chains(self, design):
        components, macros = design["components"], self.macros
        pin_net = defaultdict(dict)
        port_net = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    port_net[pin] = net
                else:
                    pin_net[instance][pin] = net

        def direction(instance, pin):
            return macros[components[instance]["master"]]["pins"].get(pin, "INOUT")

        def is_buffer(instance):
            return re.match(r"sg13g2_(buf|dlygate)", components[instance]["master"]) is not None

        def output_net(instance):
            for pin, net in pin_net[instance].items():
                if direction(instance, pin) == "OUTPUT":
                    return net
            return None

        def driven_by_port(net, port):
            for _ in range(16):
                drivers = [(name, pin) for name, pin in design["nets"].get(net, [])
                           if name == "PIN" or direction(name, pin) == "OUTPUT"]
                if len(drivers) != 1:
                    return False
                name, pin = drivers[0]
                if name == "PIN":
                    return pin == port
                if not is_buffer(name):
                    return False
                net = pin_net[name].get("A")
            return False

        # the scan_out gate: an AND whose other input is scan_mode
        def is_mode_gate(instance, pin):
            if not components[instance]["master"].startswith("sg13g2_and2_"):
                return False
            other = {"A": "B", "B": "A"}.get(pin)
            return other is not None and driven_by_port(pin_net[instance].get(other), "scan_mode")

        def scan_loads(net):
            found, pending, seen = [], [net], set()
            while pending:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in design["nets"].get(current, []):
                    if instance == "PIN":
                        if pin.startswith("scan_out["):
                            found.append(("PIN", pin))
                    elif pin == "SCD":
                        found.append((instance, pin))
                    elif is_buffer(instance) and direction(instance, pin) == "INPUT":
                        pending.append(output_net(instance))
                    elif is_mode_gate(instance, pin):
                        pending.append(output_net(instance))
            return found

        def clock_root(instance):
            net = pin_net[instance].get("CLK")
            for _ in range(32):
                if net is None:
                    return None
                drivers = [(name, pin) for name, pin in design["nets"][net]
                           if name == "PIN" or direction(name, pin) == "OUTPUT"]
                if not drivers:
                    return None
                name, pin = drivers[0]
                if name == "PIN":
                    return pin
                inputs = pin_net[name]
                net = inputs.get("CLK", inputs.get("A"))
            return None

        patterns = [re.compile(pattern) for pattern in self.settings["sync_first_patterns"]]
        scan_flops = {name for name, component in components.items()
                      if "SCD" in macros[component["master"]]["pins"]}
        in_chain = set()
        lengths = []
        for index, clock in enumerate(CHAIN_CLOCKS):
            port = f"scan_in[{index}]"
            if port not in port_net:
                self.fault(f"chains: {port} is not connected")
                continue
            chain, loads = [], scan_loads(port_net[port])
            while True:
                if len(loads) != 1:
                    self.fault(f"chains: chain {index} branches or breaks after {len(chain)} flops "
                               f"({loads[:3]})")
                    break
                instance, pin = loads[0]
                if instance == "PIN":
                    if pin != f"scan_out[{index}]":
                        self.fault(f"chains: chain {index} ends at {pin}")
                    break
                if instance in in_chain:
                    self.fault(f"chains: {instance} is in two chains or a loop")
                    break
                chain.append(instance)
                in_chain.add(instance)
                loads = scan_loads(pin_net[instance].get("Q"))
            lengths.append(len(chain))
            self.last_flops.append(chain[-1] if chain else None)
            domains = {clock_root(instance) for instance in chain}
            if domains != {clock}:
                self.fault(f"chains: chain {index} is clocked by {sorted(map(str, domains))}, "
                           f"planned {clock}")
            if chain and any(pattern.search(chain[-1]) for pattern in patterns):
                self.fault(f"chains: chain {index} ends on a synchronizer's first stage {chain[-1]}")
        missing = scan_flops - in_chain
        if missing:
            self.fault(f"chains: {len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
        core_lengths = [length for length, clock in zip(lengths, CHAIN_CLOCKS) if clock == "clk_core"]
        if core_lengths and max(core_lengths) - min(core_lengths) > 1:
            self.fault(f"chains: clk_core chains are not balanced ({core_lengths})")
        return lengths

    def run(self, start_design, placed_design):
        self.faults = []
        self.last_flops = []
        self.mouths = []
        self.check_settings()
        utilization = self.check_start(start_design)
        found = self.find_macros(placed_design)
        self.check_macros(placed_design, found)
        self.check_keep_outs(placed_design, found)
        self.check_pins(placed_design, found)
        self.check_layers(placed_design)
        lengths = self.check_chains(placed_design)
        return utilization, found, lengths


def damaged_copies(last_of_chain, found, units):
    def move_pin(source):
        statement = re.search(r"^    - in_valid .*?;", source, re.M | re.S).group(0)
        x = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+)", source).group(1))
        moved = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ (-?\d+) \) \S+", rf"+ \1 ( {x} \2 ) W", statement)
        return source.replace(statement, moved)

    def turn_macro(source):
        return re.sub(r"(u_left_buffer\.g_row\\\[1\\\]\.u_sram\.u_macro \S+ \+ FIXED \( -?\d+ -?\d+ \)) FS",
                      r"\1 N", source)

    # W0 stands 40 um east of the left column, in front of the left channel mouth at its height
    def crowd_mouth(source):
        name = re.escape(found["W0"]["name"].replace("[", "\\[").replace("]", "\\]"))
        x = round((found["L0"]["box"][2] + 40.0) * units / 5) * 5
        return re.sub(rf"(^    - {name} \S+ \+ FIXED \( )-?\d+", rf"\g<1>{x}", source, count=1, flags=re.M)

    def drop_keep_outs(source):
        return re.sub(r"^BLOCKAGES \d+ ;\n.*?^END BLOCKAGES\n", "", source, flags=re.M | re.S)

    def end_on_synchronizer(source):
        escaped = re.sub(r"([\[\]])", r"\\\1", last_of_chain)
        return source.replace(escaped + " ", "u_fake_sync.stage\\[0\\]\\[0\\] ")

    def signal_above_top(source):
        return re.sub(r"(^    - in_left\[0\] .*?\+ LAYER )Metal3", r"\1TopMetal2", source, count=1,
                      flags=re.M | re.S)

    return [("pin moved to the east edge", move_pin, "pins: in_valid"),
            ("L1 turned to R0", turn_macro, "macros: L1 is N"),
            ("W0 moved 40 um from the left column", crowd_mouth, "macros: W0 is 40.00 um in front of"),
            ("keep-outs removed", drop_keep_outs, "keep-outs: no soft blockage"),
            ("chain 0 ends on a synchronizer", end_on_synchronizer, "chains: chain 0 ends on"),
            ("pin on TopMetal2", signal_above_top, "layers: pin in_left[0]")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results_dir", nargs="?", default=os.environ.get("RESULTS_DIR", os.path.join("build", "dru")))
    parser.add_argument("--config", required=True)
    parser.add_argument("--other-config")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test and not arguments.other_config:
        parser.error("--self-test needs --other-config, a revision with another outline")

    settings = read_settings()
    layers, macros, sites = read_lefs(settings["lef_files"])
    limits = read_limits(arguments.config)
    outline = Outline(limits, arguments.config)
    with open(os.path.join(arguments.results_dir, "2_floorplan.def")) as def_file:
        start = read_def(def_file.read(), sites)
    with open(os.path.join(arguments.results_dir, "5_place.def")) as def_file:
        placed_text = def_file.read()

    checker = Checker(settings, layers, macros, limits, outline)
    utilization, found, lengths = checker.run(start, read_def(placed_text, sites))
    die = start["die"]
    print(f"outline target of {arguments.config}: {outline.describe()}")
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um ({(die[2] - die[0]) * (die[3] - die[1]):,.0f} um2), "
          f"start utilization {utilization:.3f}")
    for label in sorted(found):
        macro = found[label]
        print(f"{label} {macro['orient']:2} {macro['box'][0]:9.3f} {macro['box'][1]:9.3f}  {macro['name']}")
    for name, side, width, blocker, free in checker.mouths:
        print(f"{side} mouth of {name}, {width:.2f} um wide: {free:.2f} um free to {blocker}")
    print("chain lengths " + " ".join(str(length) for length in lengths))
    for fault in checker.faults:
        print("FAIL " + fault)
    failed = bool(checker.faults)

    if arguments.self_test:
        # the other revision's outline must reject this floorplan
        other = Outline(read_limits(arguments.other_config), arguments.other_config)
        checker.outline = other
        checker.faults = []
        checker.check_start(start)
        expected = "floorplan: die " if other.slot else "floorplan: start utilization"
        faults = [fault for fault in checker.faults if fault.startswith(expected)]
        print(f"self-test {'caught' if faults else 'MISSED'}: outline of {arguments.other_config}"
              + (f" ({faults[0]})" if faults else ""))
        failed = failed or not faults
        checker.outline = outline

        for title, damage, expected in damaged_copies(checker.last_flops[0], found, start["units"]):
            damaged = damage(placed_text)
            checker.run(start, read_def(damaged, sites))
            caught = damaged != placed_text and any(fault.startswith(expected) for fault in checker.faults)
            print(f"self-test {'caught' if caught else 'MISSED'}: {title}"
                  + (f" ({[f for f in checker.faults if f.startswith(expected)][0]})" if caught else ""))
            failed = failed or not caught

    print("floorplan check " + ("failed" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
