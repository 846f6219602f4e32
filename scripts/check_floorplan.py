#!/usr/bin/env python3
"""Holds a placed quire_irc layout to its floorplan and scan rules."""

import argparse
import re
import sys

# macro plans: the rows against the north and south core edges, the memories stacked upright
# between them with their pins west, the pair either side of the APB window, and how far below
# the north edge a north memory may stand (in um: half an M4 pitch, where the core's rows put the
# flush position off the mirrored pins' tracks)
PLANS = {
    "release": {
        "north": ["u_raw_heat_ram0", "u_raw_heat_ram1", "u_shaped_heat_ram0", "u_shaped_heat_ram1",
                  "u_gain_ram0", "u_gain_ram1"],
        "south": ["u_zone_row_ram", "u_window_ram0", "u_window_ram1", "u_history_ram0", "u_history_ram1",
                  "u_residue_ram0", "u_residue_ram1"],
        "middle": [],
        "apb": ("u_shaped_heat_ram1", "u_gain_ram0"),
        "north_drop": 0.0,
        "utilization": "outline",
    },
    "compact": {
        "north": ["u_raw_heat_ram0", "u_raw_heat_ram1", "u_gain_ram0", "u_gain_ram1"],
        "south": ["u_shaped_heat_ram0", "u_shaped_heat_ram1", "u_history_ram0", "u_history_ram1",
                  "u_residue_ram0", "u_residue_ram1"],
        "middle": ["u_zone_row_ram", "u_window_ram0", "u_window_ram1"],
        "apb": ("u_raw_heat_ram1", "u_gain_ram0"),
        "north_drop": 0.024,
        "utilization": "target",
    },
}
MACRO_MASTER = {
    "u_zone_row_ram": "fakeram7_64x28", "u_window_ram0": "fakeram7_64x28",
    "u_window_ram1": "fakeram7_64x28",
    "u_raw_heat_ram0": "fakeram_256x64", "u_raw_heat_ram1": "fakeram_256x64",
    "u_shaped_heat_ram0": "fakeram_256x64", "u_shaped_heat_ram1": "fakeram_256x64",
    "u_gain_ram0": "fakeram_256x64", "u_gain_ram1": "fakeram_256x64",
    "u_history_ram0": "fakeram_256x128", "u_history_ram1": "fakeram_256x128",
    "u_residue_ram0": "fakeram_256x128", "u_residue_ram1": "fakeram_256x128",
}
CONTROL_PINS = ["clk", "ce_in", "we_in"]
PORT_SIDES = [
    (r"vin_.*|pix_rst_n", "west"),
    (r"vout_.*", "east"),
    (r"apb_.*|pclk|presetn|irq", "north"),
    (r"pix_clk|scan_.*", "south"),
]
APB_PORTS = r"apb_.*|pclk|presetn|irq"
SETTINGS = ["CORE_UTILIZATION", "CORE_ASPECT_RATIO", "MACRO_HALO", "MACRO_CHANNEL", "MACRO_STACK_ROWS", "APB_WINDOW",
            "MAX_ROUTING_LAYER", "SCAN_CHAINS", "SCAN_MAX_LENGTH"]


class ParseError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise ParseError(f"{path}: no setting {', '.join(missing)}")
    return settings


def read_lef(paths):
    """Macros with class, size and pin shapes; routing layers in order; manufacturing grid."""
    macros = {}
    layers = []
    grid = None
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        layers += re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\b", text, re.MULTILINE)
        tokens = text.replace(";", " ; ").split()
        index = 0
        macro = None
        pin = None
        layer = None
        while index < len(tokens):
            word = tokens[index]
            if word == "MANUFACTURINGGRID":
                grid = float(tokens[index + 1])
            elif word == "MACRO":
                macro = {"name": tokens[index + 1], "class": "", "size": None, "pins": {}}
                macros[macro["name"]] = macro
                index += 1
            elif macro is not None and word == "CLASS" and pin is None:
                macro["class"] = " ".join(tokens[index + 1:tokens.index(";", index)])
            elif macro is not None and word == "SIZE" and pin is None:
                macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            elif macro is not None and word == "PIN":
                pin = {"name": tokens[index + 1], "use": "SIGNAL", "direction": "", "rects": []}
                macro["pins"][pin["name"]] = pin
                index += 1
            elif pin is not None and word == "USE":
                pin["use"] = tokens[index + 1]
            elif pin is not None and word == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif pin is not None and word == "LAYER":
                layer = tokens[index + 1]
            elif pin is not None and word == "RECT":
                pin["rects"].append((layer, *[float(value) for value in tokens[index + 1:index + 5]]))
                index += 4
            elif word == "END" and pin is not None and index + 1 < len(tokens) \
                    and tokens[index + 1] == pin["name"]:
                pin = None
                index += 1
            elif word == "END" and macro is not None and index + 1 < len(tokens) \
                    and tokens[index + 1] == macro["name"]:
                macro = None
                index += 1
            index += 1
    if grid is None or not layers:
        raise ParseError("the LEF files give no manufacturing grid or routing layers")
    return macros, layers, grid


def def_statements(path, section):
    """The statements of one DEF section, each as a list of words."""
    statements = []
    inside = False
    current = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return statements
            current.extend(words)
            if current[-1] == ";":
                if current[0] != "-":
                    raise ParseError(f"{path}: {section}: cannot read '{' '.join(current[:8])}'")
                statements.append(current[1:-1])
                current = []
    raise ParseError(f"{path}: no {section} section")


def read_def(path, want_nets):
    design = {"rows": [], "tracks": {}}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise ParseError(f"{path}: DIEAREA is not a rectangle")
                design["die"] = tuple(values)
            elif words[0] == "ROW":
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                if not match:
                    raise ParseError(f"{path}: cannot read '{line.strip()}'")
                design["rows"].append((match.group(1), *[int(value) for value in match.groups()[1:]]))
            elif words[0] == "TRACKS":
                match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
                if not match:
                    raise ParseError(f"{path}: cannot read '{line.strip()}'")
                design["tracks"].setdefault((match.group(5), match.group(1)), []).append(
                    (int(match.group(2)), int(match.group(4))))
            elif words[0] == "COMPONENTS":
                break
    for key in ("units", "die"):
        if key not in design:
            raise ParseError(f"{path}: no {key.upper()}")
    if not design["rows"]:
        raise ParseError(f"{path}: no rows")

    components = {}
    for statement in def_statements(path, "COMPONENTS"):
        component = {"master": statement[1], "status": None, "location": None, "orient": None, "halo": None}
        index = 2
        while index < len(statement):
            word = statement[index]
            if word == "+" and statement[index + 1] in ("PLACED", "FIXED", "COVER", "FIRM"):
                if statement[index + 2] != "(" or statement[index + 5] != ")":
                    raise ParseError(f"{path}: component {statement[0]}: cannot read its place")
                component["status"] = statement[index + 1]
                component["location"] = (int(statement[index + 3]), int(statement[index + 4]))
                component["orient"] = statement[index + 6]
                index += 7
            elif word == "+" and statement[index + 1] == "HALO":
                component["halo"] = tuple(int(value) for value in statement[index + 2:index + 6])
                index += 6
            elif word == "+" and statement[index + 1] in ("SOURCE", "WEIGHT"):
                index += 3
            elif word == "+" and statement[index + 1] == "UNPLACED":
                component["status"] = "UNPLACED"
                index += 2
            else:
                raise ParseError(f"{path}: component {statement[0]}: cannot read '{word} {statement[index + 1]}'")
        components[statement[0]] = component

    pins = {}
    for statement in def_statements(path, "PINS"):
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": set(), "location": None, "shapes": []}
        index = 1
        while index < len(statement):
            word = statement[index]
            if word != "+":
                raise ParseError(f"{path}: pin {statement[0]}: cannot read '{word}'")
            key = statement[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = statement[index + 2]
                index += 3
            elif key in ("SPECIAL", "PORT"):
                index += 2
            elif key == "LAYER":
                pin["layers"].add(statement[index + 2])
                values = [int(value) for value in statement[index + 3:index + 11] if value not in "()"]
                pin["shapes"].append((statement[index + 2], *values))
                index += 11
            elif key in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (int(statement[index + 3]), int(statement[index + 4]))
                pin["orient"] = statement[index + 6]
                index += 7
            else:
                raise ParseError(f"{path}: pin {statement[0]}: cannot read '+ {key}'")
        pins[statement[0]] = pin

    nets = {}
    routed_layers = {}
    if want_nets:
        for statement in def_statements(path, "NETS"):
            connections = []
            layers = set()
            index = 1
            while index < len(statement) and statement[index] == "(":
                connections.append((statement[index + 1], statement[index + 2]))
                index += 4
            while index < len(statement):
                if statement[index] in ("ROUTED", "FIXED", "COVER", "NEW"):
                    layers.add(statement[index + 1])
                index += 1
            nets[statement[0]] = connections
            routed_layers[statement[0]] = layers
    design.update(components=components, pins=pins, nets=nets, routed_layers=routed_layers)
    return design


def read_chains(path):
    chains = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain" and len(words) == 6:
                chains.append({"index": int(words[1]), "clock": words[2], "scan_in": words[3],
                               "scan_out": words[4], "length": int(words[5]), "flops": []})
            elif len(words) == 1 and line.startswith("  ") and chains:
                chains[-1]["flops"].append(words[0])
            else:
                raise ParseError(f"{path}:{number}: cannot read '{line.strip()}'")
    return chains


def transform(rect, orient, width, height):
    """A LEF rectangle in a placed macro, relative to the placed lower-left corner."""
    x1, y1, x2, y2 = rect
    if orient == "N":
        return x1, y1, x2, y2
    if orient == "FN":
        return width - x2, y1, width - x1, y2
    if orient == "FS":
        return x1, height - y2, x2, height - y1
    if orient == "S":
        return width - x2, height - y2, width - x1, height - y1
    raise ValueError(orient)


class Report:
    def __init__(self):
        self.failures = 0

    def rule(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def check(arguments):
    settings = read_settings(arguments.settings)
    for setting in arguments.set or []:
        name, _, value = setting.partition("=")
        if name not in SETTINGS or not value:
            raise ParseError(f"--set {setting}: not NAME=VALUE for one of {', '.join(SETTINGS)}")
        settings[name] = value
    plan = PLANS[arguments.plan]
    NORTH_ROW, SOUTH_ROW, MIDDLE = plan["north"], plan["south"], plan["middle"]
    macros, layers, grid = read_lef(arguments.lef)
    placed = read_def(arguments.placed, want_nets=True)
    scan = read_def(arguments.scan, want_nets=False)
    chains = read_chains(arguments.chains)
    report = Report()
    units = placed["units"]
    micron = float(units)

    for name, component in list(placed["components"].items()) + list(scan["components"].items()):
        if component["master"] not in macros:
            raise ParseError(f"component {name} is a {component['master']}, which no LEF holds")

    # outline and utilization
    die = placed["die"]
    die_width = (die[2] - die[0]) / micron
    die_height = (die[3] - die[1]) / micron
    core = [min(row[1] for row in placed["rows"]), min(row[2] for row in placed["rows"]), None, None]
    for row in placed["rows"]:
        site, x, y, count_x, count_y, step_x, step_y = row
        lef_site = re.search(rf"SITE {re.escape(site)}\s+CLASS \S+ ;\s+SIZE (\S+) BY (\S+)", arguments.site_text)
        if not lef_site:
            raise ParseError(f"no LEF gives the size of site {site}")
        site_width = round(float(lef_site.group(1)) * micron)
        row_height = round(float(lef_site.group(2)) * micron)
        right = x + (count_x - 1) * step_x + site_width
        top = y + (count_y - 1) * max(step_y, 0) + row_height
        core[2] = right if core[2] is None else max(core[2], right)
        core[3] = top if core[3] is None else max(core[3], top)
    core_width = (core[2] - core[0]) / micron
    core_height = (core[3] - core[1]) / micron
    core_area = core_width * core_height

    cell_area = 0.0
    macro_area = 0.0
    for component in scan["components"].values():
        master = macros[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif master["class"] != "CORE WELLTAP":
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(settings["CORE_UTILIZATION"])
    sizes = (f"{utilization:.2f} % = ({cell_area:.1f} um2 cells + {macro_area:.1f} um2 macros) / "
             f"{core_area:.1f} um2 core ({core_width:.3f} x {core_height:.3f} um)")

    # a given outline must be met exactly, and its netlist may fill it up to the target; an outline
    # derived for the plan must also hold the target
    if arguments.outline and plan["utilization"] == "target":
        rows, sites = arguments.outline
        row_count = len({row[2] for row in placed["rows"]})
        site_count = round((core[2] - core[0]) / site_width)
        report.rule("outline", row_count == rows and site_count == sites,
                    f"{row_count} rows of {site_count} sites, given {rows} of {sites}")
        report.rule("utilization", abs(utilization - target) <= 1.0, f"{sizes}, target {target:g} % +- 1")
    elif arguments.outline:
        rows, sites = arguments.outline
        row_count = len({row[2] for row in placed["rows"]})
        site_count = round((core[2] - core[0]) / site_width)
        report.rule("outline", row_count == rows and site_count == sites,
                    f"{row_count} rows of {site_count} sites, given {rows} of {sites}")
        report.rule("utilization", utilization <= target + 1.0, f"{sizes}, at most {target + 1.0:g} % in the given outline")
    else:
        report.rule("utilization", abs(utilization - target) <= 1.0, f"{sizes}, target {target:g} % +- 1")
    aspect = die_width / die_height
    target_aspect = float(settings["CORE_ASPECT_RATIO"])
    report.rule("aspect", abs(aspect / target_aspect - 1.0) <= 0.01 and die_width > die_height,
                f"die {die_width:.3f} x {die_height:.3f} um, {aspect:.4f} against {target_aspect:g} +- 1 %")

    # macros by wrapper
    found = {}
    for name, component in placed["components"].items():
        if not macros[component["master"]]["class"].startswith("BLOCK"):
            continue
        wrapper = next((wrapper for wrapper in MACRO_MASTER
                        if re.search(rf"(^|[./]){wrapper}[./]u_macro$", name)), None)
        if wrapper is None or wrapper in found or MACRO_MASTER[wrapper] != component["master"]:
            report.rule("macros", False, f"{name} ({component['master']}) is no expected memory or a second one")
            continue
        found[wrapper] = (name, component)
    missing = [wrapper for wrapper in MACRO_MASTER if wrapper not in found]
    report.rule("macros", not missing, f"{len(found)} of {len(MACRO_MASTER)} found" +
                (f", missing {', '.join(missing)}" if missing else ""))

    boxes = {}
    for wrapper, (name, component) in found.items():
        width, height = macros[component["master"]]["size"]
        x, y = component["location"]
        boxes[wrapper] = (x, y, x + round(width * micron), y + round(height * micron))

    # placement status, flush edge and grid
    m4_tracks = placed["tracks"].get(("M4", "Y"))
    if not m4_tracks:
        raise ParseError("the placed DEF has no horizontal M4 tracks")
    track_start, track_step = m4_tracks[0]
    grid_units = round(grid * units)
    north_drop = round(plan["north_drop"] * micron)
    for wrapper, (name, component) in sorted(found.items()):
        box = boxes[wrapper]
        if wrapper in MIDDLE:
            report.rule(f"placed {wrapper}", component["status"] in ("FIXED", "FIRM"),
                        f"between the rows, {component['status']}")
        else:
            row = "north" if wrapper in NORTH_ROW else "south"
            flush = core[3] - north_drop <= box[3] <= core[3] if row == "north" else box[1] == core[1]
            report.rule(f"flush {wrapper}", flush and component["status"] in ("FIXED", "FIRM"),
                        f"{row} row, box {box[1] / micron:.3f} to {box[3] / micron:.3f} um against the core's "
                        f"{core[1] / micron:.3f} to {core[3] / micron:.3f} um"
                        + (f" (at most {plan['north_drop']:g} um below)" if north_drop and row == "north" else "")
                        + f", {component['status']}")
        master = macros[component["master"]]
        width, height = master["size"]
        off_track = []
        if component["orient"] in ("N", "FN", "FS", "S"):
            for pin in master["pins"].values():
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                layer, *rect = pin["rects"][0]
                x1, y1, x2, y2 = transform(rect, component["orient"], width, height)
                centre = box[1] + round((y1 + y2) / 2 * micron)
                if (centre - track_start) % track_step:
                    off_track.append(pin["name"])
        on_grid = box[0] % grid_units == 0 and box[1] % grid_units == 0
        report.rule(f"grid {wrapper}", on_grid and not off_track and component["orient"] in ("N", "FN", "FS", "S"),
                    f"origin {box[0] / micron:.3f} {box[1] / micron:.3f} um on the {grid} um grid: {on_grid}, "
                    f"signal pins off the M4 tracks: {len(off_track)}")

    # orientation and pin sides
    halo = float(settings["MACRO_HALO"])
    channel = float(settings["MACRO_CHANNEL"])
    pin_side = {}
    for wrapper, (name, component) in sorted(found.items()):
        orient = component["orient"]
        master = macros[component["master"]]
        width, height = master["size"]
        row = "north" if wrapper in NORTH_ROW else "middle" if wrapper in MIDDLE else "south"
        allowed = ("FS", "S") if row == "north" else ("N",) if row == "middle" else ("N", "FN")
        if orient not in allowed:
            report.rule(f"orientation {wrapper}", False, f"{orient}, the {row} row takes {' or '.join(allowed)}")
            continue
        sides = set()
        control_y = []
        for pin in master["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            layer, *rect = pin["rects"][0]
            x1, y1, x2, y2 = transform(rect, orient, width, height)
            sides.add("west" if x1 < width / 2 else "east")
            if pin["name"] in CONTROL_PINS:
                control_y.append((y1 + y2) / 2)
        control_end = "south" if all(y < height / 2 for y in control_y) else \
            "north" if all(y > height / 2 for y in control_y) else "both"
        facing = "south" if row == "north" else "north"
        side = sides.pop() if len(sides) == 1 else "both"
        pin_side[wrapper] = side
        if row == "middle":
            report.rule(f"orientation {wrapper}", side == "west",
                        f"{orient}, signal pins on the {side} edge, the logic lies west")
            continue
        report.rule(f"orientation {wrapper}", control_end == facing and side != "both",
                    f"{orient}, signal pins on the {side} edge, control pins at the {control_end} end, "
                    f"the logic lies {facing}")

    # back-to-back pairs, channels and edges
    for row_name, row in (("north", NORTH_ROW), ("south", SOUTH_ROW)):
        members = sorted((boxes[wrapper][0], wrapper) for wrapper in row if wrapper in boxes)
        previous = None
        for x, wrapper in members:
            box = boxes[wrapper]
            if previous is None:
                gap = (box[0] - core[0]) / micron
                limit = channel + halo if pin_side.get(wrapper) == "west" else channel
                report.rule(f"channel core-{wrapper}", gap == 0 or gap >= limit,
                            f"{gap:.3f} um from the west core edge, 0 or at least {limit:g} um")
            else:
                gap = (box[0] - boxes[previous][2]) / micron
                back_to_back = gap == 0 and pin_side.get(previous) == "west" and pin_side.get(wrapper) == "east"
                report.rule(f"channel {previous}-{wrapper}", back_to_back or gap >= channel + 2 * halo,
                            f"{gap:.3f} um, pins {pin_side.get(previous)} and {pin_side.get(wrapper)}; "
                            f"back to back with pins outward or at least {channel + 2 * halo:g} um "
                            f"({channel:g} um of rows within the halos)")
            previous = wrapper
        if previous is not None:
            gap = (core[2] - boxes[previous][2]) / micron
            limit = channel + halo if pin_side.get(previous) == "east" else channel
            report.rule(f"channel {previous}-core", gap == 0 or gap >= limit,
                        f"{gap:.3f} um from the east core edge, 0 or at least {limit:g} um")
    for north in NORTH_ROW:
        for south in SOUTH_ROW:
            if north not in boxes or south not in boxes:
                continue
            a, b = boxes[north], boxes[south]
            if min(a[2], b[2]) > max(a[0], b[0]):
                gap = (a[1] - b[3]) / micron
                stack_gap = 2 * halo + int(settings["MACRO_STACK_ROWS"]) * row_height / micron
                report.rule(f"channel {south}-{north}", gap >= stack_gap - 1e-9,
                            f"{gap:.3f} um between the rows, at least {stack_gap:g} um "
                            f"(the halos and {settings['MACRO_STACK_ROWS']} rows)")

    # memories between the rows: rows of cells to the west, the halos clear of every other memory
    for wrapper in MIDDLE:
        if wrapper not in boxes:
            continue
        box = boxes[wrapper]
        gap = (box[0] - core[0]) / micron
        limit = channel + halo if pin_side.get(wrapper) == "west" else channel
        report.rule(f"channel core-{wrapper}", gap >= limit - 1e-9,
                    f"{gap:.3f} um from the west core edge, at least {limit:g} um")
        for other, other_box in sorted(boxes.items()):
            if other == wrapper or min(box[2], other_box[2]) <= max(box[0], other_box[0]):
                continue
            gap = max(other_box[1] - box[3], box[1] - other_box[3]) / micron
            report.rule(f"channel {wrapper}-{other}", gap >= 2 * halo - 1e-9,
                        f"{gap:.3f} um apart in y, at least {2 * halo:g} um (the halos)")

    # memories that do not stand back to back keep their halos apart
    halo_units = round(halo * micron)
    touching = []
    pairs = 0
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            x_gap = max(b[0] - a[2], a[0] - b[2])
            y_gap = max(b[1] - a[3], a[1] - b[3])
            if x_gap == 0 and y_gap < 0:
                continue
            pairs += 1
            if x_gap < 2 * halo_units and y_gap < 2 * halo_units:
                touching.append(f"{first}-{second} ({x_gap / micron:.3f} um in x, {y_gap / micron:.3f} um in y)")
    report.rule("halos apart", not touching,
                f"{pairs} pairs of memories not back to back, {len(touching)} with halos that meet" +
                (f", such as {touching[0]}" if touching else ""))

    # keep-outs
    for wrapper, (name, component) in sorted(found.items()):
        given = component["halo"]
        report.rule(f"halo {wrapper}", given is not None and min(given) >= halo_units,
                    f"{'none' if given is None else ' '.join(f'{value / micron:g}' for value in given)} um, "
                    f"at least {halo:g} um")
    keep_outs = [(box[0] - halo_units, box[1] - halo_units, box[2] + halo_units, box[3] + halo_units)
                 for box in boxes.values()]
    intruders = []
    for name, component in placed["components"].items():
        master = macros[component["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        if component["location"] is None:
            intruders.append(f"{name} (unplaced)")
            continue
        x, y = component["location"]
        width = round(master["size"][0] * micron)
        height = round(master["size"][1] * micron)
        for box in keep_outs:
            if x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1]:
                intruders.append(name)
                break
    report.rule("keep-outs", not intruders,
                f"{len(intruders)} cells inside a macro's halo or unplaced" +
                (f", such as {intruders[0]}" if intruders else ""))

    # ports
    apb_west = apb_east = None
    apb_west_macro, apb_east_macro = plan["apb"]
    if apb_west_macro in boxes and apb_east_macro in boxes:
        apb_west = boxes[apb_west_macro][2]
        apb_east = boxes[apb_east_macro][0]
        window = (apb_east - apb_west) / micron
        report.rule("APB window", window >= float(settings["APB_WINDOW"]),
                    f"{window:.3f} um between {apb_west_macro} and {apb_east_macro}, "
                    f"at least {settings['APB_WINDOW']} um")
    wrong_side = []
    outside_window = []
    counted = 0
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        port = re.sub(r"\[\d+\]$", "", name)
        expected = next((side for pattern, side in PORT_SIDES if re.fullmatch(pattern, port)), None)
        if expected is None:
            raise ParseError(f"port {name} belongs to no port group")
        if pin["location"] is None:
            wrong_side.append(f"{name} (unplaced)")
            continue
        counted += 1
        if pin["orient"] != "N" or len(pin["shapes"]) != 1:
            raise ParseError(f"pin {name}: {len(pin['shapes'])} shapes in orientation {pin['orient']}")
        x, y = pin["location"]
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        x1, y1, x2, y2 = x + x1, y + y1, x + x2, y + y2
        side = "west" if x1 == die[0] else "east" if x2 == die[2] else "south" if y1 == die[1] else \
            "north" if y2 == die[3] else "inside"
        if side != expected:
            wrong_side.append(f"{name} ({side})")
        if re.fullmatch(APB_PORTS, port) and (apb_west is None or not apb_west <= x <= apb_east):
            outside_window.append(name)
    report.rule("port sides", not wrong_side and counted > 0,
                f"{counted} signal ports, {len(wrong_side)} off their edge" +
                (f", such as {wrong_side[0]}" if wrong_side else ""))
    report.rule("APB ports in the window", not outside_window,
                f"{len(outside_window)} outside" + (f", such as {outside_window[0]}" if outside_window else ""))
    clock_pin = placed["pins"].get("pix_clk")
    corner = 0.05 * die_width * micron
    report.rule("pix_clk at the south-west corner",
                clock_pin is not None and clock_pin["location"] is not None
                and clock_pin["location"][0] - die[0] <= corner,
                "at x = " + (f"{(clock_pin['location'][0] - die[0]) / micron:.3f} um"
                             if clock_pin and clock_pin["location"] else "nowhere") +
                f", within {corner / micron:.1f} um of the west edge")

    # routing layers
    top = settings["MAX_ROUTING_LAYER"]
    if top not in layers or "M7" not in layers:
        raise ParseError(f"routing layer {top} or M7 is not in the technology LEF")
    limit = layers.index("M7")
    high = [name for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")
            and any(layers.index(layer) > limit for layer in pin["layers"])]
    high += [name for name, used in placed["routed_layers"].items()
             if any(layer in layers and layers.index(layer) > limit for layer in used)]
    supply = [name for name, pin in placed["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    supply_on_m9 = bool(supply) and all(placed["pins"][name]["layers"] == {"M9"} for name in supply)
    report.rule("routing layers", layers.index(top) <= limit and not high and supply_on_m9,
                f"signals up to {top}, {len(high)} signal pins or wires above M7, "
                f"supply pins {' '.join(sorted(supply)) or 'none'} on M9: {supply_on_m9}")

    # scan chains
    chain_count = int(settings["SCAN_CHAINS"])
    longest = int(settings["SCAN_MAX_LENGTH"])
    lengths = [len(chain["flops"]) for chain in chains]
    report.rule("scan chain count", len(chains) == chain_count,
                f"{len(chains)} chains, {chain_count} expected")
    even_share = -(-sum(lengths) // max(len(lengths), 1))
    report.rule("scan chain length", bool(lengths) and max(lengths) <= longest and all(
        chain["length"] == len(chain["flops"]) for chain in chains),
                f"{min(lengths, default=0)} to {max(lengths, default=0)} flops, at most {longest}")
    report.rule("scan balance", bool(lengths) and max(lengths) <= 1.1 * even_share,
                f"longest {max(lengths, default=0)} flops against an even share of {even_share}, at most 10 % over")
    scan_flops = {name for name, component in placed["components"].items()
                  if component["master"].startswith("SDF")}
    in_chains = [flop for chain in chains for flop in chain["flops"]]
    unknown = [flop for flop in in_chains if flop not in scan_flops]
    report.rule("scan coverage", set(in_chains) == scan_flops and len(in_chains) == len(scan_flops),
                f"{len(scan_flops)} scan flops, {len(set(in_chains))} in chains, {len(in_chains) - len(set(in_chains))} "
                f"twice, {len(unknown)} not scan flops")

    pin_nets = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net
    drivers = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if placed["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("port", pin)
            elif instance in placed["components"]:
                master = macros[placed["components"][instance]["master"]]
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    drivers[net] = ("cell", instance)

    def clock_root(net):
        for _ in range(64):
            kind, driver = drivers.get(net, ("none", None))
            if kind != "cell":
                return driver
            master = placed["components"][driver]["master"]
            through = "CLK" if master.startswith("ICG") else "A" if re.match(r"(BUF|INV|HB)", master) else None
            if through is None:
                return None
            net = pin_nets.get((driver, through))
        return None

    loads = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            if instance != "PIN" and pin == "A" and re.match(r"(BUF|HB)", placed["components"][instance]["master"]):
                loads.setdefault(net, []).append(instance)

    def through_buffers(net):
        """The net and every net that buffers repeat it on."""
        reached = {net}
        pending = [net]
        while pending:
            for buffer in loads.get(pending.pop(), []):
                output = pin_nets.get((buffer, "Y"))
                if output is not None and output not in reached:
                    reached.add(output)
                    pending.append(output)
        return reached

    mixed = []
    broken = []
    for chain in chains:
        clocks = {clock_root(pin_nets.get((flop, "CLK"))) for flop in chain["flops"]}
        if len(clocks) != 1 or clocks != {chain["clock"]}:
            mixed.append(f"chain {chain['index']} ({', '.join(sorted(str(clock) for clock in clocks))})")
        previous = pin_nets.get(("PIN", chain["scan_in"]))
        for flop in chain["flops"]:
            if previous is None or pin_nets.get((flop, "SI")) not in through_buffers(previous):
                broken.append(f"chain {chain['index']} at {flop}")
                break
            previous = pin_nets.get((flop, "QN"))
        else:
            if previous is None or pin_nets.get(("PIN", chain["scan_out"])) not in through_buffers(previous):
                broken.append(f"chain {chain['index']} at {chain['scan_out']}")
    # no chain ends on a flop that takes its data from the other clock, as a synchronizer's first stage does
    def crosses_clocks(flop, clock):
        frontier = [pin_nets.get((flop, "D"))]
        for _ in range(3):
            following = []
            for net in frontier:
                kind, driver = drivers.get(net, ("none", None))
                if kind != "cell":
                    continue
                master = placed["components"][driver]["master"]
                if master.startswith("SDF"):
                    if clock_root(pin_nets.get((driver, "CLK"))) != clock:
                        return True
                    continue
                following += [pin_nets.get((driver, pin)) for pin, lef_pin in macros[master]["pins"].items()
                              if lef_pin["direction"] == "INPUT" and lef_pin["use"] == "SIGNAL"]
            frontier = following
        return False

    crossing_ends = [f"chain {chain['index']} ({chain['flops'][-1]})" for chain in chains
                     if chain["flops"] and crosses_clocks(chain["flops"][-1], chain["clock"])]
    report.rule("scan chain ends", not crossing_ends,
                f"{len(crossing_ends)} chains end on a flop fed from the other clock" +
                (f", such as {crossing_ends[0]}" if crossing_ends else ""))
    report.rule("scan clocks", not mixed, f"{len(mixed)} chains without one clock" +
                (f", such as {mixed[0]}" if mixed else ""))
    report.rule("scan stitching", not broken, f"{len(broken)} chains not wired as listed" +
                (f", such as {broken[0]}" if broken else ""))
    return report.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="exit 1: a rule failed; exit 2: an input could not be read")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--scan", required=True, help="DEF of the scan netlist before placement")
    parser.add_argument("--chains", required=True, help="scan chain list")
    parser.add_argument("--settings", required=True, help="make file with the flow's settings")
    parser.add_argument("--lef", required=True, nargs="+", help="technology LEF first, then cells and macros")
    parser.add_argument("--outline", type=int, nargs=2, metavar=("ROWS", "SITES"),
                        help="core given in rows and sites, in place of the utilization target")
    parser.add_argument("--plan", choices=sorted(PLANS), default="release",
                        help="macro plan: release 1.0's two rows, or the compact derivative's columns")
    parser.add_argument("--set", action="append", metavar="NAME=VALUE",
                        help="a setting in place of the make file's, such as the derivative's utilization")
    arguments = parser.parse_args()
    try:
        arguments.site_text = "".join(open(path).read() for path in arguments.lef)
        failures = check(arguments)
    except (OSError, ParseError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR {type(error).__name__}: {error}")
        return 2
    print(f"{'FAIL' if failures else 'PASS'}: {failures} rules failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
