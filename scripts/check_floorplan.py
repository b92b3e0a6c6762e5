#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

# floorplan targets of the plan
# utilization is in percent; a level fails above its target plus TOLERANCE
TOLERANCE = 2.0
CORNER_UM = 20.0
# the outline is about 6:1: within a tenth of it
ASPECT_TOLERANCE = 0.1
EDGE_UM = 1.0
ALLOWED_ORIENTS = {"N", "S", "FS", "FN"}

LEVELS = {
    "client_partition": {
        "utilization": 70.0,
        "utilization_setting": "core_utilization",
        "top_layer": 5,
        "sides": {
            "north": ["lane_data*", "lane_valid*", "rx_clk", "rx_rst_n"],
            "south": ["gfp_*", "cfg_*", "core_clk", "core_rst_n", "scan_*", "test_mode"],
        },
        "corners": {},
        "partitions": 0,
        "srams": 0,
        "chains": {k: "rx_clk" for k in range(8)} | {k: "core_clk" for k in range(8, 11)},
        "chain_groups": {"rx_clk": (0, 8), "core_clk": (8, 3)},
    },
    "skeena_map": {
        "utilization": 62.0,
        "utilization_setting": "top_utilization",
        "top_layer": 7,
        "sides": {
            "north": ["lane_data*", "lane_valid*", "rx_clk*", "rx_rst_n*"],
            "south": ["line_*"],
            "west": ["reg_*", "core_rst_n", "scan_*", "test_mode"],
        },
        "corners": {"core_clk": "southwest"},
        "partitions": 4,
        "partition_gap": 10.0,
        "aspect": 6.0,
        "north_gap": 2.0,
        "srams": 32,
        "chains": {k: f"partition{k // 11}" for k in range(44)}
        | {k: "core_clk" for k in range(44, 52)}
        | {52: "reg_clk"},
        "chain_groups": {"core_clk": (44, 8), "reg_clk": (52, 1)},
    },
}

PARTITION = "client_partition"
SRAM = "fakeregfile_128x64"


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, name, detail):
        print(f"note  {name}: {detail}")


# tcl settings

def tcl_words(text):
    """Split one Tcl command or list into words, keeping braced words whole."""
    words, at = [], 0
    while at < len(text):
        while at < len(text) and text[at].isspace():
            at += 1
        if at >= len(text):
            break
        if text[at] == "{":
            depth, start = 1, at + 1
            at += 1
            while at < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[at], 0)
                at += 1
            words.append(text[start:at - 1])
        elif text[at] == '"':
            end = text.index('"', at + 1)
            words.append(text[at + 1:end])
            at = end + 1
        else:
            start, depth = at, 0
            while at < len(text) and (depth or not text[at].isspace()):
                depth += {"[": 1, "]": -1}.get(text[at], 0)
                at += 1
            words.append(text[start:at])
    return words


def tcl_commands(text):
    """The commands of a script, split at newlines outside braces and brackets."""
    commands, current, depth = [], [], 0
    for line in text.split("\n"):
        if not depth and line.lstrip().startswith("#"):
            continue
        current.append(line)
        depth += line.count("{") + line.count("[") - line.count("}") - line.count("]")
        if depth <= 0:
            commands.append("\n".join(current))
            current, depth = [], 0
    return commands


def read_settings(paths):
    settings = {}
    for path in paths:
        for command in tcl_commands(Path(path).read_text()):
            words = tcl_words(command)
            if len(words) == 3 and words[0] == "set":
                settings[words[1]] = words[2]
    return settings


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name.strip())
    return int(found[1]) if found else None


def top_of_range(value):
    numbers = [layer_number(part) for part in value.split("-")]
    return max(numbers) if all(numbers) else None


# lef

def read_lefs(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for found in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
            name, body = found[1], found[2]
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([^;]+);", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin[2])
                use = re.search(r"\bUSE\s+(\w+)", pin[2])
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                pins[pin[1]] = direction[1] if direction else "INPUT"
            masters[name] = {
                "width": float(size[1]) if size else 0.0,
                "height": float(size[2]) if size else 0.0,
                "class": " ".join(kind[1].split()) if kind else "CORE",
                "pins": pins,
            }
    return masters


# def

def sections(text):
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        found[match[1]] = match[2]
    return found


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def placement(tokens):
    for at, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and at + 5 < len(tokens) and tokens[at + 1] == "(":
            return float(tokens[at + 2]), float(tokens[at + 3]), tokens[at + 5]
    return None


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    scale = float(units[1]) if units else 1000.0
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    points = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])] if die else []
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    parts = sections(text)

    components = {}
    for statement in statements(parts.get("COMPONENTS", "")):
        tokens = statement.split()
        place = placement(tokens)
        halo = None
        if "HALO" in tokens:
            at = tokens.index("HALO") + 1
            if tokens[at] == "SOFT":
                at += 1
            halo = [float(value) / scale for value in tokens[at:at + 4]]
        components[unescape(tokens[1])] = {
            "master": tokens[2],
            "at": (place[0] / scale, place[1] / scale) if place else None,
            "orient": place[2] if place else None,
            "halo": halo,
        }

    pins, supply_layers = {}, set()
    for statement in statements(parts.get("PINS", "")):
        tokens = statement.split()
        place = placement(tokens)
        layer = tokens[tokens.index("LAYER") + 1] if "LAYER" in tokens else None
        net = tokens[tokens.index("NET") + 1] if "NET" in tokens else tokens[1]
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        if use in ("POWER", "GROUND"):
            supply_layers.update(tokens[at + 1] for at, token in enumerate(tokens) if token == "LAYER")
            continue
        pins[unescape(tokens[1])] = {
            "net": unescape(net),
            "at": (place[0] / scale, place[1] / scale) if place else None,
            "layer": layer,
        }

    nets, wire_layers = {}, defaultdict(set)
    for statement in statements(parts.get("NETS", "")):
        head, _, rest = statement.partition("+")
        tokens = head.split()
        name = unescape(tokens[1])
        nets[name] = [(unescape(comp), unescape(pin)) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", rest):
            wire_layers[layer].add(name)
    for statement in statements(parts.get("SPECIALNETS", "")):
        name = unescape(statement.split()[1])
        for layer in re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)", statement):
            if layer_number(layer):
                wire_layers[layer].add(name)
    for layer in supply_layers:
        wire_layers[layer].add("supply pins")
    return {"die": points, "components": components, "pins": pins, "nets": nets, "wire_layers": wire_layers}


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def box_of(component, master):
    x, y = component["at"]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def side_of(point, die):
    xs, ys = [p[0] for p in die], [p[1] for p in die]
    x, y = point
    gaps = {"west": abs(x - min(xs)), "east": abs(max(xs) - x), "south": abs(y - min(ys)), "north": abs(max(ys) - y)}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= EDGE_UM else "inside"


def wanted_side(name, target):
    base = re.sub(r"\[\d+\]$", "", name)
    if base in target["corners"]:
        return target["corners"][base]
    for side, patterns in target["sides"].items():
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return side
    return None


# checks

def check_utilization(report, design, masters, target):
    die_area = polygon_area(design["die"])
    cells = taps = macros = outlines = 0.0
    missing = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        area = master["width"] * master["height"]
        kind = master["class"]
        if kind.startswith("BLOCK"):
            if component["master"] == PARTITION:
                outlines += area
            else:
                macros += area
        elif kind == "CORE WELLTAP":
            taps += area
        elif kind.startswith("CORE") and kind != "CORE SPACER":
            cells += area
    if missing:
        report.item("utilization", False, f"no LEF for {', '.join(sorted(missing)[:5])}")
        return
    area = die_area - outlines
    used = 100.0 * (cells + taps + macros) / area if area > 0 else float("inf")
    limit = target["utilization"] + TOLERANCE
    report.item("utilization", used <= limit,
                f"{used:.1f}% (cells {cells:.0f}, taps {taps:.0f}, macros {macros:.0f} um2 over {area:.0f} um2), "
                f"target {target['utilization']:.0f}%, fails above {limit:.0f}%")


def check_outline(report, design, target):
    xs, ys = [p[0] for p in design["die"]], [p[1] for p in design["die"]]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    aspect = width / height if height > 0 else float("inf")
    low, high = target["aspect"] * (1 - ASPECT_TOLERANCE), target["aspect"] * (1 + ASPECT_TOLERANCE)
    report.item("outline", low <= aspect <= high,
                f"die {width:g} x {height:g} um, {aspect:.2f}:1, planned {target['aspect']:g}:1 ({low:.1f} to {high:.1f})")


def check_macros(report, design, masters, target, settings):
    placed = {name: c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    srams = {name: c for name, c in placed.items() if c["master"] == SRAM}
    partitions = {name: c for name, c in placed.items() if c["master"] == PARTITION}

    if target["srams"] or srams:
        report.item("srams", len(srams) == target["srams"], f"{len(srams)} placed, {target['srams']} planned")
    if target["partitions"] or partitions:
        report.item("partitions", len(partitions) == target["partitions"],
                    f"{len(partitions)} placed, {target['partitions']} planned")

    unplaced = sorted(name for name, c in placed.items() if c["at"] is None)
    if unplaced:
        report.item("macros/placed", False, f"not placed: {', '.join(unplaced[:5])}")
        return
    turned = sorted(f"{name} ({c['orient']})" for name, c in placed.items() if c["orient"] not in ALLOWED_ORIENTS)
    if placed:
        report.item("macros/orientation", not turned,
                    f"{len(turned)} of {len(placed)} macros off R0, R180, MX and MY" + (f": {', '.join(turned[:5])}" if turned else ""))

    if partitions:
        die_top = max(p[1] for p in design["die"])
        boxes = sorted((box_of(c, masters[c["master"]]), name) for name, c in partitions.items())
        far = [name for box, name in boxes if die_top - box[3] > target["north_gap"]]
        report.item("partitions/north", not far,
                    f"top edges within {target['north_gap']:g} um of the north edge" + (f", except {', '.join(far)}" if far else ""))
        gaps = [round(b[0][0] - a[0][2], 3) for a, b in zip(boxes, boxes[1:])]
        off = [gap for gap in gaps if gap < target["partition_gap"] - 0.1 or abs(gap - gaps[0]) > 0.1]
        report.item("partitions/gaps", not off,
                    f"gaps {', '.join(f'{gap:g}' for gap in gaps)} um, planned equal and at least {target['partition_gap']:g}")

    if not placed:
        return
    halo = settings.get("macro_halo")
    if halo is None or not re.fullmatch(r"[\d.]+", halo):
        report.item("macros/keepout", False, "the settings give no macro_halo")
        return
    keepout = float(halo)
    boxes = []
    for name, c in placed.items():
        x1, y1, x2, y2 = box_of(c, masters[c["master"]])
        left, bottom, right, top = c["halo"] or (keepout,) * 4
        boxes.append((name, (x1 - max(left, keepout), y1 - max(bottom, keepout), x2 + max(right, keepout), y2 + max(top, keepout))))
    bucket = 20.0
    grid = defaultdict(list)
    for name, box in boxes:
        for i in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
            grid[i].append((name, box))
    intruders = []
    for cname, c in design["components"].items():
        master = masters.get(c["master"])
        if master is None or c["at"] is None or master["class"].startswith("BLOCK") or master["class"] == "CORE SPACER":
            continue
        box = box_of(c, master)
        for name, keep in grid.get(int(box[0] // bucket), []) + grid.get(int(box[2] // bucket), []):
            if overlaps(box, keep):
                intruders.append(f"{cname} in {name}")
                break
    report.item("macros/keepout", not intruders,
                f"{len(intruders)} cells within {keepout:g} um of a macro" + (f": {', '.join(intruders[:3])}" if intruders else ""))


def check_pins(report, design, target, settings):
    wrong, unplaced, unknown = [], [], []
    for name, pin in sorted(design["pins"].items()):
        want = wanted_side(name, target)
        if want is None:
            unknown.append(name)
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        side = side_of(pin["at"], design["die"])
        if want == "southwest":
            x0, y0 = min(p[0] for p in design["die"]), min(p[1] for p in design["die"])
            good = side in ("south", "west") and pin["at"][0] - x0 <= CORNER_UM and pin["at"][1] - y0 <= CORNER_UM
        else:
            good = side == want
        if not good:
            wrong.append(f"{name} on {side}, planned {want}")
    report.item("pins/sides", not wrong and not unplaced and not unknown,
                f"{len(design['pins'])} pins" + "".join(
                    f"; {label}: {', '.join(names[:4])}" + (f" and {len(names) - 4} more" if len(names) > 4 else "")
                    for label, names in (("off their side", wrong), ("not placed", unplaced), ("with no planned side", unknown)) if names))

    listed = []
    for side in ("north", "south", "east", "west"):
        for name in tcl_words(settings.get(f"{side}_pins", "")):
            want = wanted_side(name, target)
            if want != side and not (want == "southwest" and side in ("south", "west")):
                listed.append(f"{name} in {side}_pins, planned {want}")
    for name in tcl_words(settings.get("line_pins", "")):
        if wanted_side(name, target) != "south":
            listed.append(f"{name} in line_pins, planned {wanted_side(name, target)}")
    report.item("settings/pins", not listed, "pin lists of the settings agree with the plan" if not listed else "; ".join(listed[:4]))


def check_layers(report, design, target, settings):
    top = target["top_layer"]
    for key in ("routing_layers", "clock_routing_layers"):
        value = settings.get(key)
        found = top_of_range(value) if value else None
        report.item(f"settings/{key}", found == top, f"{value or 'not set'}, planned up to M{top}")
    high = sorted(f"{name} ({pin['layer']})" for name, pin in design["pins"].items()
                  if pin["layer"] and (layer_number(pin["layer"]) or 0) > top)
    report.item("pins/layers", not high, f"pins at or below M{top}" if not high else f"above M{top}: {', '.join(high[:4])}")
    wires = sorted(layer for layer in design["wire_layers"] if (layer_number(layer) or 0) > top)
    if design["wire_layers"]:
        report.item("wires/layers", not wires, f"wires at or below M{top}" if not wires else f"wires on {', '.join(wires)}")


def check_settings(report, target, settings):
    key = target["utilization_setting"]
    value = settings.get(key)
    good = value is not None and re.fullmatch(r"[\d.]+", value) and 100 * float(value) <= target["utilization"] + 1e-9
    report.item(f"settings/{key}", bool(good), f"{value or 'not set'}, target {target['utilization'] / 100:.2f}")
    if "partition_gap" in target:
        value = settings.get("partition_gap")
        good = value is not None and re.fullmatch(r"[\d.]+", value) and abs(float(value) - target["partition_gap"]) < 1e-6
        report.item("settings/partition_gap", bool(good), f"{value or 'not set'}, planned least {target['partition_gap']:g} um")
    if "aspect" in target:
        value = settings.get("outline_aspect")
        good = value is not None and re.fullmatch(r"[\d.]+", value) and abs(float(value) - target["aspect"]) < 1e-6
        report.item("settings/outline_aspect", bool(good), f"{value or 'not set'}, planned {target['aspect']:g}")
    words = tcl_words(settings.get("chain_groups", ""))
    groups = {words[i]: dict(zip(tcl_words(words[i + 1])[::2], tcl_words(words[i + 1])[1::2])) for i in range(0, len(words) - 1, 2)}
    found = {clock: (int(group.get("first", -1)), int(group.get("count", -1))) for clock, group in groups.items()}
    report.item("settings/chain_groups", found == target["chain_groups"],
                f"{found or 'not set'}, planned {target['chain_groups']}")


def check_chains(report, design, masters, target):
    components, nets, pins = design["components"], design["nets"], design["pins"]
    net_of = {}
    for net, conns in nets.items():
        for conn in conns:
            net_of[conn] = net

    def master(comp):
        return masters.get(components.get(comp, {}).get("master"), {"pins": {}, "class": ""})

    def scan_flop(comp):
        return {"SI", "SE"} <= master(comp)["pins"].keys()

    def passing(comp):
        pins_of = master(comp)["pins"]
        ins = [p for p, d in pins_of.items() if d == "INPUT"]
        outs = [p for p, d in pins_of.items() if d == "OUTPUT"]
        if len(ins) == 1 and len(outs) == 1 and "CLK" not in pins_of:
            return ins[0], outs[0]
        return None

    def output_of(comp):
        return next((p for p, d in master(comp)["pins"].items() if d == "OUTPUT"), None)

    roots = {}

    def clock_root(net):
        path, result = [], "?"
        while net is not None:
            if net in roots:
                result = roots[net]
                break
            if net in path:
                break
            path.append(net)
            driver = None
            for comp, pin in nets.get(net, []):
                if comp == "PIN":
                    driver = ("PIN", pin)
                    break
                if master(comp)["pins"].get(pin) == "OUTPUT":
                    driver = (comp, pin)
            if driver is None:
                break
            if driver[0] == "PIN":
                result = driver[1]
                break
            through = passing(driver[0])
            if through:
                net = net_of.get((driver[0], through[0]))
            elif "GCLK" in master(driver[0])["pins"]:
                net = net_of.get((driver[0], "CLK"))
            else:
                break
        for seen in path:
            roots[seen] = result
        return result

    def stops(net):
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for comp, pin in nets.get(current, []):
                if comp == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin))
                elif scan_flop(comp) and pin == "SI":
                    found.append(("flop", comp))
                elif master(comp)["class"].startswith("BLOCK") and pin.startswith("scan_in["):
                    found.append(("block", comp, pin))
                else:
                    through = passing(comp)
                    if through and through[0] == pin:
                        stack.append(net_of.get((comp, through[1])))
        return found

    inputs = sorted((int(re.search(r"\[(\d+)\]", name)[1]), name) for name in pins if re.fullmatch(r"scan_in\[\d+\]", name))
    traced, faults = {}, []
    for index, name in inputs:
        flops, blocks, net, seen = [], [], pins[name]["net"], set()
        end = None
        while True:
            found = stops(net)
            if not found:
                break
            if len(found) > 1:
                faults.append(f"chain {index} forks after {flops[-1] if flops else name}")
                break
            stop = found[0]
            if stop[0] == "port":
                end = stop[1]
                break
            if stop[0] == "block":
                blocks.append((stop[1], stop[2]))
                net = net_of.get((stop[1], stop[2].replace("scan_in", "scan_out")))
                continue
            comp = stop[1]
            if comp in seen:
                faults.append(f"chain {index} loops at {comp}")
                break
            seen.add(comp)
            flops.append(comp)
            net = net_of.get((comp, output_of(comp)))
        if flops or blocks or end:
            traced[index] = (flops, blocks, end)

    if not traced:
        report.note("chains", "the DEF shows no stitched chain, so chains were not judged")
        return
    wanted = target["chains"]
    lengths = [len(flops) for flops, _, _ in traced.values()]
    report.item("chains/count", sorted(traced) == sorted(wanted) and not faults,
                f"{len(traced)} stitched, {len(wanted)} planned, {min(lengths)} to {max(lengths)} registers a chain"
                + (f"; {'; '.join(faults[:3])}" if faults else ""))
    wrong = []
    for index, (flops, blocks, end) in sorted(traced.items()):
        if end != f"scan_out[{index}]":
            wrong.append(f"chain {index} ends at {end or 'nothing'}")
            continue
        want = wanted.get(index)
        if want and want.startswith("partition"):
            expected = [(f"u_{want}", f"scan_in[{index % 11}]")]
            if flops or blocks != expected:
                wrong.append(f"chain {index} should run through u_{want} alone")
            continue
        domains = {clock_root(net_of.get((flop, "CLK"))) for flop in flops}
        if blocks or domains != {want}:
            wrong.append(f"chain {index} on {', '.join(sorted(domains)) or 'no clock'}" + (" and a partition" if blocks else "") + f", planned {want}")
        if flops and "stage1" in flops[-1] and re.search(r"sync|reset", flops[-1]):
            wrong.append(f"chain {index} ends on the synchronizer stage {flops[-1]}")
    report.item("chains/domains", not wrong,
                "one planned clock domain a chain" if not wrong else "; ".join(wrong[:4]) + (f" and {len(wrong) - 4} more" if len(wrong) > 4 else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets of the plan.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", default=[], help="settings file of the flow (repeatable)")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell and macro sizes (repeatable)")
    arguments = parser.parse_args()

    report = Report()
    for path in [arguments.def_file, *arguments.settings, *arguments.lef]:
        if not Path(path).is_file():
            report.item("inputs", False, f"there is no file {path}")
    if report.failed or not arguments.settings or not arguments.lef:
        if not arguments.settings or not arguments.lef:
            report.item("inputs", False, "the settings and at least one LEF are needed")
        print(f"floorplan of {arguments.level}: {report.passed} checks passed, {report.failed} failed")
        return 1

    target = LEVELS[arguments.level]
    settings = read_settings(arguments.settings)
    masters = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    if len(design["die"]) < 3:
        report.item("die", False, "the DEF has no DIEAREA")
    else:
        check_utilization(report, design, masters, target)
        if "aspect" in target:
            check_outline(report, design, target)
        check_macros(report, design, masters, target, settings)
        check_pins(report, design, target, settings)
        check_layers(report, design, target, settings)
        check_settings(report, target, settings)
        check_chains(report, design, masters, target)
    print(f"floorplan of {arguments.level}: {report.passed} checks passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
