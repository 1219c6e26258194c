#!/usr/bin/env python3
import argparse
import math
import re
import subprocess
import sys

# TARGETS
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.2
KEEP_OUT_UM = 40.0
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SIGNAL_CUTS = {"Via1", "Via2", "Via3", "Via4"}
SUPPLY_LAYER = "TopMetal1"
SRAM_MASTER = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
SRAM_COUNT = 6
CHAIN_CLOCKS = ["pix_clk"] * 7 + ["cfg_clk"]
CHAIN_SPREAD = 1
GRID_UM = 0.001

# The layout steps name the cells that they add like this. Those
# cells are left out of the floorplan figure, since the outline was sized
# before they existed.
LAYOUT_ADDED = re.compile(
    r"^((input|output|wire|rebuffer|split|max_length|max_cap|hold|clkload|clone|load_slew|fanout|place|tie)\d+"
    r"|(clkbuf|ANTENNA|FILLER|TAP|PHY|decap)_.*|scan_out_gate_\d+)$"
)
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")


# LEF
def read_lef(path, masters, vias):
    tokens = re.sub(r"#[^\n]*", "", open(path).read()).split()
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word in ("MACRO", "SITE", "PROPERTYDEFINITIONS") or (word.upper() == "VIA" and tokens[i + 2] != ";"):
            name = tokens[i + 1] if word != "PROPERTYDEFINITIONS" else word
            end = i + 1
            while not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            body = tokens[i + 2:end]
            if word == "MACRO":
                masters[name] = read_macro(body)
            elif word == "SITE":
                size = body.index("SIZE")
                masters[name] = {"class": "SITE", "size": (float(body[size + 1]), float(body[size + 3])), "pins": {}}
            elif word != "PROPERTYDEFINITIONS":
                vias[name] = {body[k + 1] for k, item in enumerate(body) if item == "LAYER"}
            i = end + 2
            continue
        i += 1


def read_macro(body):
    master = {"class": "", "size": (0.0, 0.0), "pins": {}}
    pin = None
    layer = ""
    k = 0
    while k < len(body):
        word = body[k]
        if word == "OBS":
            pin = None
        elif word == "CLASS" and pin is None and not master["class"]:
            master["class"] = " ".join(body[k + 1:body.index(";", k)])
        elif word == "SIZE" and pin is None:
            master["size"] = (float(body[k + 1]), float(body[k + 3]))
        elif word == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "rects": []}
            master["pins"][body[k + 1]] = pin
            k += 1
        elif pin is not None and word in ("DIRECTION", "USE"):
            pin[word.lower()] = body[k + 1]
        elif word == "LAYER":
            layer = body[k + 1]
        elif word == "RECT" and pin is not None:
            pin["rects"].append((layer, *map(float, body[k + 1:k + 5])))
        k += 1
    return master


# DEF
def read_def(path, lef_vias):
    tokens = open(path).read().split()
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "routed": {}, "special": {}}
    vias = dict(lef_vias)
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "UNITS" and tokens[i + 1] == "DISTANCE":
            design["units"] = float(tokens[i + 3])
        elif word == "DIEAREA":
            numbers = [float(item) / design["units"] for item in tokens[i + 1:tokens.index(";", i)] if item not in "()"]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif word == "ROW":
            design["rows"].append(tokens[i + 1:tokens.index(";", i)])
        elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS") and tokens[i + 2] == ";":
            end = i + 3
            while not (tokens[end] == "END" and tokens[end + 1] == word):
                end += 1
            body = " ".join(tokens[i + 3:end]).split(" ;")
            for statement in body:
                words = statement.split()
                if words and words[0] == "-":
                    read_statement(design, vias, word, words)
            i = end + 2
            continue
        i += 1
    return design


def read_statement(design, vias, section, words):
    units = design["units"]
    name = words[1].replace("\\", "")
    if section == "VIAS":
        vias[words[1]] = {words[k + 1] for k, item in enumerate(words) if item in ("RECT", "POLYGON")}
        if "LAYERS" in words:
            k = words.index("LAYERS")
            vias[words[1]].update(words[k + 1:k + 4])
    elif section == "COMPONENTS":
        component = {"master": words[2], "status": "", "at": (0.0, 0.0), "orient": "N"}
        for k, item in enumerate(words):
            if item in ("PLACED", "FIXED", "COVER"):
                component.update(status=item, at=(float(words[k + 2]) / units, float(words[k + 3]) / units),
                                 orient=words[k + 5])
        design["components"][name] = component
    elif section == "PINS":
        pin = {"net": "", "direction": "", "use": "SIGNAL", "layers": set(), "at": []}
        for k, item in enumerate(words[:-1]):
            if item in ("NET", "DIRECTION", "USE") and words[k - 1] == "+":
                pin[item.lower()] = words[k + 1].replace("\\", "")
            elif item == "LAYER":
                pin["layers"].add(words[k + 1])
            elif item in ("PLACED", "FIXED", "COVER"):
                pin["at"].append((float(words[k + 2]) / units, float(words[k + 3]) / units))
        design["pins"][name] = pin
    else:
        connections = []
        k = 2
        while k < len(words) and words[k] == "(":
            connections.append((words[k + 1].replace("\\", ""), words[k + 2]))
            k += 4
        layers = set()
        for item in words[k:]:
            if re.fullmatch(r"(Top)?Metal\d", item):
                layers.add(item)
            elif item in vias:
                layers |= vias[item]
            elif item.startswith(("TopVia", "Via")):
                layers.add(item.split("_")[0])
        if section == "NETS":
            design["nets"][name] = connections
            if layers:
                design["routed"][name] = layers
        else:
            design["special"][name] = layers


# SETTINGS
# Each command of the settings file runs on its own in a plain Tcl shell, so
# lines that need the layout tool or its environment are passed over and only
# plain settings are read.
SETTINGS_READER = r"""
set text [read [open [lindex $argv 0]]]
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    catch {uplevel #0 $command}
    set command ""
  }
}
foreach name [lsort [info globals]] {
  if {![string match tcl* $name] && ![array exists ::$name] && $name ni {argv argv0 argc text command line}} {
    puts "$name\t[set ::$name]"
  }
}
"""


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_READER, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"FAIL settings: {path} could not be read: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


# GEOMETRY
def box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return math.hypot(dx, dy)


def core_box(design, masters):
    boxes = []
    for row in design["rows"]:
        site_width, site_height = masters[row[1]]["size"]
        x, y = float(row[2]) / design["units"], float(row[3]) / design["units"]
        step_x = float(row[10]) / design["units"]
        boxes.append((x, y, x + (int(row[6]) - 1) * step_x + site_width, y + site_height))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def pin_edge(master, orientation):
    points = [((x0 + x1) / 2, (y0 + y1) / 2) for pin in master["pins"].values() if pin["use"] == "SIGNAL"
              for _, x0, y0, x1, y1 in pin["rects"]]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    width, height = master["size"]
    distances = {(-1, 0): x, (1, 0): width - x, (0, -1): y, (0, 1): height - y}
    normal_x, normal_y = min(distances, key=distances.get)
    if orientation.startswith("F"):
        normal_x = -normal_x
    for _ in range({"N": 0, "W": 1, "S": 2, "E": 3}[orientation[-1]]):
        normal_x, normal_y = -normal_y, normal_x
    return (normal_x, normal_y)


SIDES = {(0, 1): "north", (0, -1): "south", (1, 0): "east", (-1, 0): "west"}


def beyond_edge(cell, sram, facing):
    if facing[1]:
        return cell[1] >= sram[3] - GRID_UM if facing[1] > 0 else cell[3] <= sram[1] + GRID_UM
    return cell[0] >= sram[2] - GRID_UM if facing[0] > 0 else cell[2] <= sram[0] + GRID_UM


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        self.failed += not passed


def check_settings(report, settings, targets):
    def number(name):
        try:
            return float(settings[name])
        except (KeyError, ValueError):
            return None

    # A derivative gives its die, and its utilization follows from it; the
    # block gives its utilization and aspect ratio, and the die follows.
    if "die_size" in settings:
        try:
            width, height = (float(value) for value in settings["die_size"].split())
        except ValueError:
            width = height = None
        limit = targets.max_die_area
        report.rule("outline setting",
                    width is not None and limit is not None and width * height <= limit
                    and width > height and abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                    f"die_size = {settings['die_size']}, at most {limit} um2 at {ASPECT_RATIO:.0f}:1 +- {ASPECT_TOLERANCE}"
                    if limit is not None else f"die_size = {settings['die_size']}, but no die area target was given")
        return check_common_settings(report, settings, number)
    utilization = number("utilization")
    report.rule("utilization setting",
                utilization is not None and abs(100 * utilization - targets.utilization) <= UTILIZATION_TOLERANCE_PCT,
                f"utilization = {settings.get('utilization')}, target {targets.utilization / 100:.2f}")
    aspect = number("aspect_ratio")
    report.rule("aspect ratio setting", aspect is not None and abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                f"aspect_ratio = {settings.get('aspect_ratio')}, target {ASPECT_RATIO:.0f} +- {ASPECT_TOLERANCE}")
    check_common_settings(report, settings, number)


def check_common_settings(report, settings, number):
    spacing = number("sram_spacing")
    report.rule("keep-out setting", spacing is not None and spacing >= KEEP_OUT_UM,
                f"sram_spacing = {settings.get('sram_spacing')}, at least {KEEP_OUT_UM:.0f} um")
    layers = re.fullmatch(r"Metal(\d)-Metal(\d)", settings.get("signal_layers", ""))
    report.rule("routing layer setting", bool(layers) and 1 <= int(layers[1]) <= int(layers[2]) <= 5,
                f"signal_layers = {settings.get('signal_layers')}, within Metal1 to Metal5")
    chains = (number("scan_chains_pix"), number("scan_chain_cfg"))
    report.rule("scan chain setting", chains == (7.0, 7.0),
                f"scan_chains_pix = {settings.get('scan_chains_pix')}, scan_chain_cfg = {settings.get('scan_chain_cfg')},"
                " planned 7 chains on pix_clk and chain 7 on cfg_clk")


def check_outline(report, design, masters, targets):
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / (y1 - y0)
    report.rule("aspect ratio", x1 - x0 > y1 - y0 and abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                f"die {x1 - x0:.1f} x {y1 - y0:.1f} um, {ratio:.2f}:1, target {ASPECT_RATIO:.0f}:1 +- {ASPECT_TOLERANCE}"
                " with the long side east-west")
    if targets.max_die_area is not None:
        area = (x1 - x0) * (y1 - y0)
        report.rule("die area", area <= targets.max_die_area,
                    f"die {area:.0f} um2, at most {targets.max_die_area:.0f} um2")
    core = core_box(design, masters)
    if core is None:
        report.rule("utilization", False, "the DEF has no rows, so the core is unknown")
        return None
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    sized = added = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if PHYSICAL.match(component["master"]) or master["class"].split()[-1:] in (["SPACER"], ["WELLTAP"], ["ANTENNACELL"]):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] != "BLOCK" and LAYOUT_ADDED.match(name):
            added += area
        else:
            sized += area
    at_floorplan = 100 * sized / core_area
    report.rule("utilization", abs(at_floorplan - targets.utilization) <= UTILIZATION_TOLERANCE_PCT,
                f"{at_floorplan:.1f}% at floorplan (cells, clock gates and SRAMs over a core of {core[2] - core[0]:.1f}"
                f" x {core[3] - core[1]:.1f} um), target {targets.utilization:g} +- {UTILIZATION_TOLERANCE_PCT:.0f}, and"
                f" {100 * (sized + added) / core_area:.1f}% with the {added:.0f} um2 that the layout added")
    return core


def check_macros(report, design, masters, core, sram_master):
    srams = sorted(name for name, component in design["components"].items() if component["master"] == sram_master)
    report.rule("macro count", len(srams) == SRAM_COUNT, f"{len(srams)} SRAMs, {SRAM_COUNT} planned")
    boxes = {name: box(design, masters, name) for name in srams}
    facing = {name: pin_edge(masters[sram_master], design["components"][name]["orient"]) for name in srams}
    middle = (core[1] + core[3]) / 2

    # An SRAM may also face another one across their pin bands, as a stacked pair does.
    def faces_partner(name):
        first = boxes[name]
        for other, second in boxes.items():
            overlap = min(first[2], second[2]) - max(first[0], second[0])
            if other == name or overlap <= 0 or facing[other] != (0, -facing[name][1]):
                continue
            if facing[name] == (0, -1) and second[3] <= first[1] or facing[name] == (0, 1) and second[1] >= first[3]:
                return True
        return False

    wrong = [f"{name} {design['components'][name]['orient']} with pins {SIDES[facing[name]]}" for name in srams
             if facing[name] != ((0, -1) if (boxes[name][1] + boxes[name][3]) / 2 > middle else (0, 1))
             and not faces_partner(name)
             or design["components"][name]["status"] not in ("PLACED", "FIXED")]
    report.rule("macro orientation", not wrong,
                "; ".join(wrong) or "every SRAM has its pins toward the logic in the middle of the core"
                " or toward the pins of the SRAM that it faces")
    close = [f"{first} and {second} {gap(boxes[first], boxes[second]):.2f} um apart"
             for k, first in enumerate(srams) for second in srams[k + 1:]
             if gap(boxes[first], boxes[second]) < KEEP_OUT_UM - GRID_UM]
    report.rule("macro spacing", not close, "; ".join(close) or f"SRAMs at least {KEEP_OUT_UM:.0f} um apart")

    # Only the cells that drive an SRAM's inputs or take its outputs, directly
    # or through buffers, and the buffers after its output registers may come
    # closer than the keep-out, and only at its pin edge. Of its clock net only
    # the last buffer counts, since the tree behind it reaches every register.
    def direction(instance, pin):
        return masters[design["components"][instance]["master"]]["pins"].get(pin, {}).get("direction")

    def buffer_like(instance):
        cell_pins = masters[design["components"][instance]["master"]]["pins"]
        inputs = [name for name, pin in cell_pins.items() if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL"]
        return len(inputs) == 1 and "CLK" not in cell_pins

    pins_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance != "PIN":
                pins_of.setdefault(instance, {})[pin] = net
    on_pins = {}
    for sram in boxes:
        for pin, net in pins_of.get(sram, {}).items():
            if "CLK" in pin:
                for instance, cell_pin in design["nets"][net]:
                    if instance != "PIN" and direction(instance, cell_pin) == "OUTPUT":
                        on_pins.setdefault(instance, set()).add(sram)
                continue
            outward = direction(sram, pin) == "OUTPUT"
            queue = [(net, False)]
            while queue:
                net, registered = queue.pop()
                for instance, cell_pin in design["nets"][net]:
                    if instance in ("PIN", sram) or (direction(instance, cell_pin) == "OUTPUT") == outward:
                        continue
                    if registered and not buffer_like(instance):
                        continue
                    on_pins.setdefault(instance, set()).add(sram)
                    flop = "CLK" in pins_of[instance] and outward and not registered
                    if buffer_like(instance) or flop:
                        queue += [(other, registered or flop) for other_pin, other in pins_of[instance].items()
                                  if (direction(instance, other_pin) == "OUTPUT") == outward]
    intruders, at_pin_edge = [], 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or PHYSICAL.match(component["master"]) or not component["status"]:
            continue
        cell = box(design, masters, name)
        for sram, sram_box in boxes.items():
            distance = gap(cell, sram_box)
            if distance < KEEP_OUT_UM - GRID_UM:
                beyond = beyond_edge(cell, sram_box, facing[sram])
                if not (sram in on_pins.get(name, ()) and beyond):
                    intruders.append(f"{name} {distance:.1f} um from {sram}")
                    at_pin_edge += beyond
    report.rule("keep-outs", not intruders,
                f"{len(intruders)} other cells inside, {at_pin_edge} of them at a pin edge: " + "; ".join(intruders[:5])
                if intruders else f"within {KEEP_OUT_UM:.0f} um of each SRAM only cells on its own pins, at its pin edge")
    return boxes


def check_pins(report, design, boxes):
    x0, y0, x1, y1 = design["die"]
    middle = (y0 + y1) / 2
    north = [(b[0], b[2]) for b in boxes.values() if (b[1] + b[3]) / 2 > middle]
    south = sorted(b for b in boxes.values() if (b[1] + b[3]) / 2 <= middle)
    between = max(((south[k][2], south[k + 1][0]) for k in range(len(south) - 1)),
                  key=lambda span: span[1] - span[0], default=None)
    sides, layers, over, outside, supply = [], [], [], [], {}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            supply[name] = pin["layers"]
            continue
        if not pin["at"]:
            sides.append(f"{name} unplaced")
            continue
        x, y = pin["at"][0]
        side = min({"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}.items(), key=lambda item: item[1])[0]
        wanted = {"in_": "west", "out_": "east", "prev_": "south"}.get(name.split("_")[0] + "_", "north")
        if side != wanted:
            sides.append(f"{name} {side}")
        if not pin["layers"] or not pin["layers"] <= SIGNAL_LAYERS:
            layers.append(f"{name} {' '.join(sorted(pin['layers'])) or 'no layer'}")
        if side == "north" and any(start < x < end for start, end in north):
            over.append(name)
        if name.startswith("prev_") and not (between and between[0] <= x <= between[1]):
            outside.append(name)
    report.rule("pin sides", not sides, "; ".join(sides[:10]) or "in_ west, out_ east, prev_ south, the rest north")
    report.rule("pin layers", not layers, "; ".join(layers[:10]) or "signal pins on Metal1 to Metal5")
    report.rule("north pins", not over, "over an SRAM: " + " ".join(over[:10]) if over
                else "no north pin over an SRAM at the north edge")
    report.rule("previous-frame pins", not outside and between is not None,
                "outside the gap between the south SRAMs: " + " ".join(outside[:10]) if outside or between is None
                else f"prev_ pins between the south SRAM groups, {between[0]:.0f} to {between[1]:.0f} um")
    clocks = {name: design["pins"].get(name, {}).get("at") for name in ("pix_clk", "cfg_clk")}
    far = [name for name, at in clocks.items() if not at or not x0 + 0.25 * (x1 - x0) <= at[0][0] <= x1 - 0.25 * (x1 - x0)]
    report.rule("clock pins", not far, "missing or away from the middle: " + " ".join(far) if far
                else "pix_clk and cfg_clk in the middle half of the north edge")
    wrong_supply = {name: layers for name, layers in supply.items() if layers != {SUPPLY_LAYER}}
    report.rule("supply pins", {"VDD", "VSS"} <= set(supply) and not wrong_supply,
                f"VDD and VSS on {SUPPLY_LAYER} only" if {"VDD", "VSS"} <= set(supply) and not wrong_supply
                else f"found {', '.join(f'{n} on {sorted(l)}' for n, l in supply.items()) or 'none'}")


def check_layers(report, design):
    chip = sorted(name for name, layers in list(design["special"].items()) + list(design["routed"].items())
                  if layers & {"TopMetal2", "TopVia2"})
    report.rule("TopMetal2", not chip, "used by " + " ".join(chip[:10]) if chip else "left to the chip")
    high = sorted(name for name, layers in design["routed"].items() if not layers <= SIGNAL_LAYERS | SIGNAL_CUTS)
    report.rule("signal routing", not high, f"{len(high)} nets above Metal5: " + " ".join(high[:10]) if high
                else f"{len(design['routed'])} routed signal nets, all on Metal1 to Metal5")


# SCAN CHAINS
def check_chains(report, design, masters, before_stitch):
    pins_of = {}
    driver = {}
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            pins_of.setdefault(instance, {})[pin] = net
            cell_pins = masters[design["components"][instance]["master"]]["pins"]
            if cell_pins.get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    def pins(instance, direction):
        cell_pins = masters[design["components"][instance]["master"]]["pins"]
        return [name for name, pin in cell_pins.items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def is_flop(instance):
        cell_pins = masters[design["components"][instance]["master"]]["pins"]
        return "CLK" in cell_pins and "D" in cell_pins and "GATE" not in cell_pins and "GATE_N" not in cell_pins

    def passes(instance):
        return not is_flop(instance) and len(pins(instance, "INPUT")) == 1 and "GCLK" not in pins(instance, "OUTPUT")

    def clock_port(net):
        for _ in range(100):
            if net not in driver or driver[net][0] == "PIN":
                return driver.get(net, ("", "no clock"))[1]
            instance = driver[net][0]
            if "GCLK" in pins(instance, "OUTPUT"):
                net = pins_of[instance].get("CLK")
            elif passes(instance):
                net = pins_of[instance].get(pins(instance, "INPUT")[0])
            else:
                return f"a clock through {instance}"
        return "no clock"

    def next_links(net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    found += [("PIN", pin)] if pin.startswith("scan_out") else []
                elif pin == "SCD":
                    found.append((instance, pin))
                elif passes(instance) or (instance.startswith("scan_out_gate_") and pin == "A"):
                    queue += [pins_of[instance].get(out) for out in pins(instance, "OUTPUT")]
        return found

    # Every synchronizer of the design is the two-flop wrapper, whose first
    # register is named first_stage.
    flops = {name for name in design["components"] if is_flop(name)}
    clock = {name: clock_port(pins_of.get(name, {}).get("CLK")) for name in flops}
    first_stages = {name for name in flops if ".first_stage" in name}
    plain = sorted(name for name in flops if "SCD" not in pins(name, "INPUT"))
    report.rule("scan flops", not plain, f"{len(plain)} registers without scan: " + " ".join(plain[:6]) if plain
                else f"all {len(flops)} registers are scan flops")

    chains, problems = [], []
    for index in range(len(CHAIN_CLOCKS)):
        chain = []
        links = next_links(design["pins"].get(f"scan_in[{index}]", {}).get("net"))
        while len(links) == 1 and links[0][0] != "PIN" and links[0][0] not in chain:
            chain.append(links[0][0])
            links = [link for out in pins(chain[-1], "OUTPUT") for link in next_links(pins_of[chain[-1]].get(out))]
        if links != [("PIN", f"scan_out[{index}]")] and (chain or links):
            problems.append(f"chain {index} breaks after {len(chain)} flops at {links[:2]}")
        chains.append(chain)
    if before_stitch or not any(chains):
        report.rule("scan chains", before_stitch and not any(chains),
                    "not judged, the layout is from before stitching" if before_stitch and not any(chains)
                    else "no scan_in port reaches a scan flop" if not any(chains)
                    else "the chains are stitched, so the layout is not from before stitching")
        return

    on_chains = [flop for chain in chains for flop in chain]
    missing = sorted(flops - set(on_chains))
    report.rule("scan chains", not problems and not missing and len(chains[0]) > 0,
                "; ".join(problems[:3] + [f"{len(missing)} flops on no chain: " + " ".join(missing[:4])] * bool(missing))
                or f"{len(CHAIN_CLOCKS)} chains from scan_in to scan_out hold all {len(on_chains)} registers")
    wrong = [f"chain {k} {flop} on {clock[flop]}" for k, chain in enumerate(chains) for flop in chain
             if clock[flop] != CHAIN_CLOCKS[k]]
    report.rule("chain clocks", not wrong, "; ".join(wrong[:6]) or "chains 0 to 6 on pix_clk, chain 7 on cfg_clk")
    lengths = [len(chain) for chain in chains]
    pixel = [length for length, name in zip(lengths, CHAIN_CLOCKS) if name == "pix_clk"]
    report.rule("chain balance", max(pixel) - min(pixel) <= CHAIN_SPREAD and min(lengths) > 0,
                f"lengths {' '.join(map(str, lengths))}, the pix_clk chains within {CHAIN_SPREAD} of each other")
    ends = [f"chain {k} ends on {chain[-1]}" for k, chain in enumerate(chains) if chain and chain[-1] in first_stages]
    report.rule("chain ends", not ends,
                "; ".join(ends) or f"no chain ends on one of the {len(first_stages)} synchronizer first stages")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("layout", help="DEF of the placed design")
    parser.add_argument("settings", help="the flow's settings file")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEF files")
    parser.add_argument("--before-stitch", action="store_true", help="a layout from before scan stitching")
    parser.add_argument("--variant-settings", help="a derivative's settings, read over the flow's")
    parser.add_argument("--utilization", type=float, default=UTILIZATION_PCT,
                        help=f"planned utilization at floorplan in percent (default {UTILIZATION_PCT:g})")
    parser.add_argument("--max-die-area", type=float, help="largest die area in um2, needed where the settings give the die")
    parser.add_argument("--sram-master", default=SRAM_MASTER, help=f"the SRAM macro (default {SRAM_MASTER})")
    arguments = parser.parse_args()

    masters, vias = {}, {}
    for path in arguments.lef:
        read_lef(path, masters, vias)
    design = read_def(arguments.layout, vias)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown or design["die"] is None:
        sys.exit(f"FAIL layout: no LEF for {' '.join(unknown[:5])}" if unknown else "FAIL layout: the DEF has no DIEAREA")
    report = Report()

    # SETTINGS
    settings = read_settings(arguments.settings)
    if arguments.variant_settings:
        settings.update(read_settings(arguments.variant_settings))
    check_settings(report, settings, arguments)

    # FLOORPLAN
    core = check_outline(report, design, masters, arguments)
    if core is not None:
        boxes = check_macros(report, design, masters, core, arguments.sram_master)
        check_pins(report, design, boxes)
    check_layers(report, design)

    # SCAN
    check_chains(report, design, masters, arguments.before_stitch)

    print(f"FLOORPLAN CHECK {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
