#!/usr/bin/env python3
"""Checks a placed zsm layout against the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tkinter

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UTILIZATION_RANGE = (60.0, 64.0)
ASPECT_TOLERANCE = 0.01
MANUFACTURING_GRID = 0.005
MACRO_ORIENTS = {"N": "R0", "FS": "MX"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")


class Settings:
    def __init__(self, path):
        self.tcl = tkinter.Tcl()
        self.tcl.eval("source {%s}" % path)

    def text(self, name):
        return self.tcl.getvar(name)

    def number(self, name):
        return float(self.tcl.getvar(name))

    def words(self, name):
        return list(self.tcl.splitlist(self.tcl.getvar(name)))


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    layers = []
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and master is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and master is None and words[1] == "ROUTING":
                    layers.append(layer)
                elif words[0] == "MACRO":
                    master = {"name": words[1], "pins": {}, "class": None}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "SIZE":
                    master["width"] = float(words[1])
                    master["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                    master = None
    return masters, layers


def def_statements(path, section):
    """Statements of a DEF section, each as a list of words from '-' to ';'."""
    statements = []
    inside = False
    current = None
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                break
            for word in line.split():
                if word == "-" and current is None:
                    current = []
                elif word == ";" and current is not None:
                    statements.append(current)
                    current = None
                elif current is not None:
                    current.append(word)
    return statements


def read_def(path):
    design = {"rows": [], "units": None, "die": None}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] == "COMPONENTS":
                break
    if design["units"] is None or design["die"] is None:
        raise ValueError("no UNITS or DIEAREA in %s" % path)
    scale = design["units"]
    design["die"] = [value / scale for value in design["die"]]

    components = {}
    for words in def_statements(path, "COMPONENTS"):
        name, master = plain(words[0]), words[1]
        component = {"master": master, "status": None, "place": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["place"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale,
                                      words[index + 5])
        components[name] = component
    design["components"] = components

    pins = {}
    for words in def_statements(path, "PINS"):
        pin = {"net": None, "use": "SIGNAL", "direction": None, "shapes": [], "place": None}
        shapes = []
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = plain(words[index + 1])
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                corners = [float(words[index + offset]) / scale for offset in (3, 4, 7, 8)]
                shapes.append((words[index + 1], corners))
            elif word in ("PLACED", "FIXED", "COVER"):
                origin = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
                if words[index + 5] != "N":
                    raise ValueError("pin %s is turned (%s)" % (words[0], words[index + 5]))
                for layer, (x0, y0, x1, y1) in shapes:
                    pin["shapes"].append((layer, (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)))
                shapes = []
                pin["place"] = origin
        pins[plain(words[0])] = pin
    design["pins"] = pins

    blockages = []
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("BLOCKAGES "):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside:
                words = line.split()
                if "RECT" in words:
                    kind = words[2] if words[1] == "LAYER" else "PLACEMENT"
                    at = words.index("RECT")
                    blockages.append((kind, [float(words[at + offset]) / scale for offset in (2, 3, 6, 7)]))
    design["blockages"] = blockages

    design["special"] = wire_shapes(path, "SPECIALNETS", scale)
    design["wires"] = wire_shapes(path, "NETS", scale)
    design["nets"] = read_nets(path)
    return design


def wire_shapes(path, section, scale):
    """Wires as (net, layer, box); a via counts as a wire of no length on its layer's path."""
    shapes = []
    for words in def_statements(path, section):
        net = plain(words[0])
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layer = words[index + 1]
                width = 0.0
                index += 2
                if section == "SPECIALNETS":
                    width = float(words[index]) / scale
                    index += 1
                # a path is split where a VIRTUAL point starts a new one; a RECT patch is a box
                # relative to the point before it
                paths = [[]]
                last = None
                while index < len(words) and words[index] not in ("NEW", "ROUTED", "FIXED", "COVER"):
                    if words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        index += 2
                    elif words[index] == "+":
                        break
                    elif words[index] == "RECT" and words[index + 1] == "(":
                        if last is None:
                            raise ValueError("a RECT without a point before it in net %s" % net)
                        x, y = last
                        dx1, dy1, dx2, dy2 = (float(words[index + k]) / scale for k in (2, 3, 4, 5))
                        shapes.append((net, layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
                        index += 7
                    elif words[index] == "VIRTUAL":
                        paths.append([])
                        index += 1
                    elif words[index] == "(":
                        x = words[index + 1]
                        y = words[index + 2]
                        previous = last or (0.0, 0.0)
                        last = (previous[0] if x == "*" else float(x) / scale,
                                previous[1] if y == "*" else float(y) / scale)
                        paths[-1].append(last)
                        index += 4 if words[index + 3] == ")" else 5
                    else:
                        index += 1
                half = width / 2
                for points in paths:
                    for start, end in zip(points, points[1:] or points):
                        shapes.append((net, layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                                    max(start[0], end[0]) + half, max(start[1], end[1]) + half)))
            else:
                index += 1
    return shapes


def read_nets(path):
    nets = {}
    for words in def_statements(path, "NETS"):
        terms = []
        index = 1
        while index < len(words) and words[index] == "(":
            terms.append((plain(words[index + 1]), words[index + 2]))
            index += 4
        nets[plain(words[0])] = terms
    return nets


def cell_area(masters, path):
    """Standard-cell area of a layout's components."""
    area = 0.0
    for words in def_statements(path, "COMPONENTS"):
        master = masters[words[1]]
        if master["class"] != "BLOCK":
            area += master["width"] * master["height"]
    return area


def read_chains(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
            else:
                chains[-1]["flops"].append(words[0])
    return chains


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, area):
    return box[0] <= area[0] and box[1] <= area[1] and box[2] >= area[2] and box[3] >= area[3]


def component_box(component, master):
    x, y, orient = component["place"]
    width, height = master["width"], master["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Report:
    def __init__(self, quiet=False):
        self.quiet = quiet
        self.failed = []

    @property
    def failures(self):
        return len(self.failed)

    def check(self, name, passed, detail):
        if not self.quiet:
            print("%s  %-28s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed.append(name)


def run_checks(report, settings, masters, routing_layers, design, chains):
    components = design["components"]
    unplaced = [name for name, c in components.items() if c["place"] is None]
    report.check("placed", not unplaced, "%d of %d components unplaced" % (len(unplaced), len(components)))

    # die and utilization
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    aspect = width / height
    target_aspect = settings.number("die_aspect")
    report.check("die aspect", abs(aspect / target_aspect - 1) <= ASPECT_TOLERANCE,
                 "%.2f x %.2f um, width/height %.4f (target %.2f)" % (width, height, aspect, target_aspect))
    die_area = width * height
    report.check("die area", die_area <= settings.number("max_die_area_um2"),
                 "%.3f mm2 (at most %.3f)" % (die_area / 1e6, settings.number("max_die_area_um2") / 1e6))

    core = (die_x0 + settings.number("core_margin_x"), die_y0 + settings.number("core_margin_y"),
            die_x1 - settings.number("core_margin_x"), die_y1 - settings.number("core_margin_y"))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_size = settings.number("keepout_size")
    keepout_area = keepout_size * keepout_size
    macro_area = 0.0
    placed_area = 0.0
    for component in components.values():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            macro_area += master["width"] * master["height"]
        else:
            placed_area += master["width"] * master["height"]
    free_area = core_area - macro_area - keepout_area
    utilization = 100 * design["first_cell_area"] / free_area
    report.check("utilization", UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
                 "%.2f%% = %.0f um2 of cells at the first placement / (core %.0f - macros %.0f - keep-out %.0f um2); "
                 "%.2f%% placed" % (utilization, design["first_cell_area"], core_area, macro_area, keepout_area,
                                    100 * placed_area / free_area))
    expected_macro_area = settings.number("expected_macro_area_um2")
    report.check("macro area", abs(macro_area - expected_macro_area) <= 0.001 * expected_macro_area,
                 "%.0f um2 (plan %.0f)" % (macro_area, expected_macro_area))

    # keep-out
    keepout = (die_x1 - keepout_size, die_y0, die_x1, die_y0 + keepout_size)
    inside = [name for name, c in components.items()
              if c["place"] and overlaps(component_box(c, masters[c["master"]]), keepout)]
    report.check("keep-out cells", not inside, "%d components inside %s" % (len(inside), keepout))
    rows_inside = 0
    row_height = min(m["height"] for m in masters.values() if m["class"] == "CORE" and "height" in m)
    for words in design["rows"]:
        x, y, count, step = (float(words[3]) / design["units"], float(words[4]) / design["units"],
                             int(words[7]), float(words[11]) / design["units"])
        if overlaps((x, y, x + count * step, y + row_height), keepout):
            rows_inside += 1
    report.check("keep-out rows", rows_inside == 0, "%d rows reach into it" % rows_inside)
    pins_inside = [name for name, pin in design["pins"].items()
                   if any(overlaps(box, keepout) for layer, box in pin["shapes"])]
    report.check("keep-out pins", not pins_inside, "%d pins inside: %s" % (len(pins_inside), " ".join(pins_inside[:5]) or "none"))
    grid_inside = [(net, layer) for net, layer, box in design["special"] if overlaps(box, keepout)]
    report.check("keep-out grid", design["special"] and not grid_inside, "%d of %d supply shapes inside" % (
        len(grid_inside), len(design["special"])))
    wires_inside = sorted({net for net, layer, box in design["wires"] if overlaps(box, keepout)})
    report.check("keep-out wires", not wires_inside, "%d nets wired inside: %s" % (
        len(wires_inside), " ".join(wires_inside[:5]) or "none"))
    blocked = {kind for kind, box in design["blockages"] if covers(box, keepout)}
    missing = [layer for layer in ["PLACEMENT"] + settings.words("keepout_layers") if layer not in blocked]
    report.check("keep-out blockages", not missing,
                 "blocked: %s; missing: %s" % (" ".join(sorted(blocked)), " ".join(missing) or "none"))

    # grid
    top_layers = sorted({layer for net, layer, box in design["special"] if layer == "TopMetal2"})
    report.check("grid layers", not top_layers, "supply shapes on %s" % (" ".join(top_layers) or "no TopMetal2"))

    # pins
    check_pins(report, settings, design, routing_layers, keepout)

    # macros
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
    bad_orient = ["%s %s" % (name, c["place"][2]) for name, c in macros.items() if c["place"][2] not in MACRO_ORIENTS]
    report.check("macro orientation", not bad_orient, "%d macros, outside R0/MX: %s" % (
        len(macros), " ".join(bad_orient) or "none"))
    off_grid = [name for name, c in macros.items()
                if any(abs(v / MANUFACTURING_GRID - round(v / MANUFACTURING_GRID)) > 1e-6 for v in c["place"][:2])]
    report.check("macro grid", not off_grid, "off the %.3f um grid: %s" % (MANUFACTURING_GRID, " ".join(off_grid) or "none"))
    loose = [name for name, c in macros.items() if c["status"] != "FIXED"]
    report.check("macro fixed", not loose, "not FIXED: %s" % (" ".join(loose) or "none"))

    # routing layers
    max_layer = settings.text("max_signal_layer")
    report.check("max signal layer", max_layer == "Metal5", "settings: %s" % max_layer)
    above = sorted({layer for net, layer, box in design["wires"]
                    if layer in routing_layers and routing_layers.index(layer) > routing_layers.index("Metal5")})
    report.check("signal wires", not above, "%d signal wires, above Metal5: %s" % (
        len(design["wires"]), " ".join(above) or "none"))

    # scan
    check_chains(report, settings, design, masters, chains)


def self_test(settings, masters, routing_layers, design, chains):
    """Plants one fault at a time; each must fail its own check."""
    macros = sorted(name for name, c in design["components"].items() if masters[c["master"]]["class"] == "BLOCK")
    macro = design["components"][macros[0]]
    die = design["die"]
    keepout_size = settings.number("keepout_size")
    chain = chains[0]["flops"]

    def turn_macro():
        place = macro["place"]
        macro["place"] = place[:2] + ("S",)
        return lambda: macro.update(place=place)

    def move_macro():
        place = macro["place"]
        macro["place"] = (die[2] - keepout_size / 2, die[1] + keepout_size / 2, place[2])
        return lambda: macro.update(place=place)

    def extend_strap():
        x = die[2] - keepout_size / 2
        design["special"].append(("VDD", "TopMetal1", (x - 1.5, die[1], x + 1.5, die[3])))
        return design["special"].pop

    def extend_wire():
        y = die[1] + keepout_size / 2
        design["wires"].append(("self_test_net", "Metal3", (die[2] - keepout_size, y - 0.1, die[2], y + 0.1)))
        return design["wires"].pop

    def raise_signal_layer():
        value = settings.text("max_signal_layer")
        settings.tcl.setvar("max_signal_layer", "TopMetal1")
        return lambda: settings.tcl.setvar("max_signal_layer", value)

    def swap_flops():
        chain[1], chain[2] = chain[2], chain[1]
        return lambda: chain.__setitem__(slice(1, 3), [chain[2], chain[1]])

    passed = True
    for fault, check, plant in (("a macro turned to R180", "macro orientation", turn_macro),
                                ("a macro moved into the keep-out", "keep-out cells", move_macro),
                                ("a supply strap run through the keep-out", "keep-out grid", extend_strap),
                                ("a signal wire run through the keep-out", "keep-out wires", extend_wire),
                                ("max_signal_layer set to TopMetal1", "max signal layer", raise_signal_layer),
                                ("two flip-flops of chain 0 swapped in the list", "scan chain wiring", swap_flops)):
        undo = plant()
        report = Report(quiet=True)
        run_checks(report, settings, masters, routing_layers, design, chains)
        undo()
        caught = check in report.failed
        passed = passed and caught
        print("%s  self-test: %s %s '%s'" % ("PASS" if caught else "FAIL", fault,
                                            "fails" if caught else "passes", check))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(REPO, "flow", "settings.tcl"))
    parser.add_argument("--chains", help="scan chain list (default: scan_chains.txt beside the DEF)")
    parser.add_argument("--first-placement",
                        help="layout as global placement starts (default: grid/ beside the DEF's folder)")
    parser.add_argument("--no-self-test", action="store_true", help="skip the planted faults")
    args = parser.parse_args()
    chains_file = args.chains or os.path.join(os.path.dirname(args.def_file), "scan_chains.txt")
    first_placement = args.first_placement or os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(args.def_file))), "grid", os.path.basename(args.def_file))

    settings = Settings(args.settings)
    masters, routing_layers = read_lefs([settings.text("tech_lef"), settings.text("cell_lef")]
                                        + settings.words("macro_lefs"))
    design = read_def(args.def_file)
    design["first_cell_area"] = cell_area(masters, first_placement)
    chains = read_chains(chains_file)
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    if unknown:
        raise ValueError("masters without a LEF: %s" % " ".join(unknown))
    if not chains:
        raise ValueError("no scan chains in %s" % chains_file)

    report = Report()
    run_checks(report, settings, masters, routing_layers, design, chains)
    failures = report.failures
    if not args.no_self_test and not self_test(settings, masters, routing_layers, design, chains):
        failures += 1
        print("FAIL  the check missed a planted fault")
    print("%d checks failed" % failures if failures else "all checks passed")
    return 1 if failures else 0


def check_pins(report, settings, design, routing_layers, keepout):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    lowest = routing_layers.index(settings.text("min_signal_layer"))
    highest = routing_layers.index("Metal5")
    rules = [
        ("west", ("clk_core", "rst_core_n", "ant*"), None),
        ("north", ("pclk", "presetn", "apb_*"), ("x", width / 2, width / 6)),
        ("east", ("trace_*",), ("y", height / 2, height / 10)),
        ("south", ("scan_en", "test_mode", "scan_in*", "scan_out*"), None),
    ]
    middles = {"clk_core": ("y", height / 2, height / 10), "rst_core_n": ("y", height / 2, height / 10),
               "pclk": ("x", width / 2, width / 10), "presetn": ("x", width / 2, width / 10)}
    problems = []
    layer_problems = []
    signal_pins = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        if not pin["shapes"]:
            problems.append("%s unplaced" % name)
            continue
        for layer, box in pin["shapes"]:
            if layer not in routing_layers or not lowest <= routing_layers.index(layer) <= highest:
                layer_problems.append("%s on %s" % (name, layer))
        box = pin["shapes"][0][1]
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        side = min((("west", center[0] - die_x0), ("east", die_x1 - center[0]),
                    ("south", center[1] - die_y0), ("north", die_y1 - center[1])), key=lambda item: item[1])[0]
        rule = next((r for r in rules if any(fnmatch(name, p) for p in r[1])), None)
        if rule is None:
            problems.append("%s has no side in the plan" % name)
            continue
        if side != rule[0]:
            problems.append("%s on the %s edge" % (name, side))
        for window in (rule[2], middles.get(name)):
            if window:
                axis, middle, half = window
                value = center[0] if axis == "x" else center[1]
                if abs(value - middle) > half:
                    problems.append("%s at %s = %.1f, off the middle" % (name, axis, value))
        if rule[0] == "south" and max(b[2] for l, b in pin["shapes"]) > keepout[0]:
            problems.append("%s east of the keep-out's west edge" % name)
    report.check("pin sides", not problems, "%d signal pins; %s" % (signal_pins, "; ".join(problems[:6]) or "all as planned"))
    report.check("pin layers", not layer_problems, "%s" % ("; ".join(layer_problems[:6]) or
                                                        "all on %s to Metal5" % settings.text("min_signal_layer")))


def fnmatch(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def check_chains(report, settings, design, masters, chains):
    components = design["components"]
    nets = design["nets"]
    count = int(settings.number("scan_chain_count"))
    longest = int(settings.number("scan_chain_max_length"))
    plan = []
    for root, chain_count in zip(*[iter(settings.words("scan_chain_clocks"))] * 2):
        plan += [root] * int(chain_count)
    clock_cells = set(settings.words("clock_cells"))
    pattern = re.compile(settings.text("sync_first_stage_pattern"))

    report.check("scan chain count", len(chains) == count and [c["index"] for c in chains] == list(range(count)),
                 "%d chains in the list (plan %d)" % (len(chains), count))
    lengths = [len(c["flops"]) for c in chains]
    report.check("scan chain length", lengths and max(lengths) <= longest
                 and all(len(c["flops"]) == c["length"] for c in chains),
                 "%s flip-flops (at most %d)" % (" ".join(map(str, lengths)), longest))

    # connectivity, from the DEF
    pin_net = {}
    drivers = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            if comp == "PIN":
                pin_net[("PIN", pin)] = net
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            else:
                pin_net[(comp, pin)] = net
                master = masters[components[comp]["master"]]
                if master["pins"].get(pin) == "OUTPUT":
                    drivers[net] = (comp, pin)

    roots = {}

    def clock_root(net, depth=0):
        if net in roots:
            return roots[net]
        driver = drivers.get(net)
        if driver is None or depth > 64:
            return None
        if driver[0] == "PIN":
            root = driver[1]
        else:
            master = masters[components[driver[0]]["master"]]
            if master["name"] in clock_cells:
                inputs = ["CLK"]
            else:
                inputs = [pin for pin, direction in master["pins"].items()
                          if direction == "INPUT" and (driver[0], pin) in pin_net]
            root = clock_root(pin_net[(driver[0], inputs[0])], depth + 1) if len(inputs) == 1 else None
        roots[net] = root
        return root

    def source(net):
        """The driver of a net, looking through buffers, delay cells and pairs of inverters; None where
        an odd number of inverters lies between."""
        inverted = False
        for hop in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return None if inverted else driver
            master = components[driver[0]]["master"]
            if INVERTER.match(master):
                inverted = not inverted
            elif not BUFFER.match(master):
                return None if inverted else driver
            net = pin_net.get((driver[0], "A"))
        return None

    scan_flops = {name for name, c in components.items() if "SCD" in masters[c["master"]]["pins"]}
    listed = set()
    broken = []
    domains = []
    ends = []
    for chain in chains:
        expected_source = ("PIN", "scan_in[%d]" % chain["index"])
        clocks = set()
        for flop in chain["flops"]:
            listed.add(flop)
            if flop not in components:
                broken.append("%s is not in the layout" % flop)
                continue
            clocks.add(clock_root(pin_net.get((flop, "CLK"))))
            if source(pin_net.get((flop, "SCD"))) != expected_source:
                broken.append("chain %d breaks at %s" % (chain["index"], flop))
            expected_source = (flop, "Q")
        if source(pin_net.get(("PIN", "scan_out[%d]" % chain["index"]))) != expected_source:
            broken.append("chain %d does not reach scan_out[%d]" % (chain["index"], chain["index"]))
        expected = plan[chain["index"]] if chain["index"] < len(plan) else None
        if clocks != {expected} or chain["clock"] != expected:
            domains.append("chain %d on %s (plan %s)" % (chain["index"], " ".join(sorted(map(str, clocks))), expected))
        for end in (chain["flops"][:1] + chain["flops"][-1:]):
            if pattern.search(end):
                ends.append("chain %d ends on %s" % (chain["index"], end))
    unlisted = scan_flops - listed
    report.check("scan chain wiring", not broken and not unlisted,
                 "%s; %d scan flip-flops in no chain" % ("; ".join(broken[:4]) or "every chain joins its ports",
                                                       len(unlisted)))
    report.check("scan chain clocks", not domains, "; ".join(domains[:4]) or "one clock domain a chain, as planned")
    syncs = sum(1 for name in scan_flops if pattern.search(name))
    report.check("scan chain ends", not ends, "%s (%d synchronizer first stages in the layout)" % (
        "; ".join(ends[:4]) or "none on a synchronizer's first stage", syncs))

    # scan enable: buffers and pairs of inverters between the port and every SCE pin
    enable = settings.text("scan_enable_port")
    stray = 0
    for flop in scan_flops:
        net = pin_net.get((flop, "SCE"))
        inversions = 0
        for hop in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                break
            master = components[driver[0]]["master"]
            if INVERTER.match(master):
                inversions += 1
            elif not BUFFER.match(master):
                break
            net = pin_net.get((driver[0], "A"))
        if drivers.get(net) != ("PIN", enable) or inversions % 2:
            stray += 1
    report.check("scan enable tree", stray == 0, "%d SCE pins not driven from %s through buffers" % (stray, enable))

if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL  the check could not run: %s" % error)
        sys.exit(1)
