#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of one level."""

import argparse
import fnmatch
import re
import sys

# targets by level
TARGETS = {
    "hpp_part": {
        "utilization": 0.66,
        "utilization_tolerance": 0.01,
        "top_layer": "M6",
        "pin_sides": [
            ("rt_*", "N"), ("clk_trc", "N"),
            ("ev_*", "S"), ("st_*", "S"), ("cfg_*", "S"), ("clk_prof", "S"),
        ],
        "chains": 2,
    },
    "hpp_top": {
        "utilization": None,
        "utilization_tolerance": None,
        "top_layer": "M7",
        "pin_sides": [("clk_prof", "W"), ("axil_*", "W"), ("exp_*", "W"), ("cfg_phase", "W")]
        + [(f"rt{core}_*", "N" if core < 4 else "S") for core in range(8)],
        "chains": 32,
    },
}

PARTITION_MASTER = "hpp_part"
SRAM_MASTER = "fakeregfile_128x64"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB\d)")


def parse_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pins = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and name is None:
                name = words[1]
                pins = {}
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": pins}
            elif name and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pins[words[1]] = None
            elif name and words[0] == "DIRECTION" and pins:
                last = list(pins)[-1]
                if pins[last] is None:
                    pins[last] = words[1]
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def parse_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count_x), int(count_y), float(step_x) / units, float(step_y) / units))

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[unescape(words[1])] = {
            "net": unescape(words[4]) if len(words) > 4 and words[3] == "NET" else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "layer": layer.group(1) if layer else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    wire_layers = set()
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        head = statement.split("+")[0]
        nets[name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    special_layers = set()
    for statement in statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", statement))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers, "special_layers": special_layers}


def parse_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def outline(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def side_of(x, y, die):
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def gap(box_a, box_b):
    dx = max(box_b[0] - box_a[2], box_a[0] - box_b[2], 0.0)
    dy = max(box_b[1] - box_a[3], box_a[1] - box_b[3], 0.0)
    return max(dx, dy) if dx == 0.0 or dy == 0.0 else (dx * dx + dy * dy) ** 0.5


class Report:
    def __init__(self, level):
        self.level = level
        self.misses = []

    def miss(self, check, message):
        self.misses.append((f"floorplan/{self.level}/{check}", message))
        print(f"MISS  floorplan/{self.level}/{check}: {message}")

    def note(self, check, message):
        print(f"ok    floorplan/{self.level}/{check}: {message}")


def utilization_of(design, macros):
    """Cell area over free row area, or a reason why it can't be measured."""
    core = 0.0
    for site, _, _, count_x, count_y, _, _ in design["rows"]:
        if site not in macros:
            return None, f"row site {site} is in no LEF"
        width, height = macros[site]["size"]
        core += count_x * count_y * width * height
    blocked = 0.0
    cells = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            return None, f"{name}: master {component['master']} is in no LEF"
        width, height = master["size"]
        if master["class"] == "BLOCK":
            blocked += width * height
        elif not PHYSICAL.match(component["master"]):
            cells += width * height
    free = core - blocked
    if free <= 0:
        return None, "the DEF has no free row area"
    return (cells / free, cells, free), None


# The target holds for the routed cells, since the clock tree, repair and the
# ECO add to what placement leaves. The placed figure is shown beside it.
def check_utilization(design, routed, macros, targets, report):
    if targets["utilization"] is None:
        report.note("utilization", "no target at this level")
        return
    placed, problem = utilization_of(design, macros)
    if placed is None:
        report.miss("utilization", f"placed layout: {problem}")
        return
    if routed is None:
        report.miss("utilization", f"no routed layout given (placed {100 * placed[0]:.1f}%)")
        return
    measured, problem = utilization_of(routed, macros)
    if measured is None:
        report.miss("utilization", f"routed layout: {problem}")
        return
    utilization, cells, free = measured
    low = targets["utilization"] - targets["utilization_tolerance"]
    high = targets["utilization"] + targets["utilization_tolerance"]
    text = (f"routed {100 * utilization:.1f}% ({cells:.1f} of {free:.1f} um2), placed {100 * placed[0]:.1f}% "
            f"(target {100 * low:.0f} to {100 * high:.0f}%)")
    if low <= utilization <= high:
        report.note("utilization", text)
    else:
        report.miss("utilization", text)


def check_keepouts(design, macros, halo, report):
    boxes = {n: outline(c, macros) for n, c in design["components"].items()
             if macros[c["master"]]["class"] == "BLOCK" and c["x"] is not None}
    if not boxes:
        report.note("keepout", "no macro")
        return
    if halo is None:
        report.miss("keepout", "no keep-out given (--halo, or MACRO_PLACE_HALO in the settings)")
        return
    near = []
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if master["class"] == "BLOCK" or component["x"] is None or PHYSICAL.match(component["master"]):
            continue
        box = outline(component, macros)
        for macro, macro_box in boxes.items():
            if gap(box, macro_box) < halo - 1e-6:
                near.append(f"{name} {gap(box, macro_box):.2f} um from {macro}")
    if near:
        report.miss("keepout", f"{len(near)} cells inside the {halo} um keep-out, such as {near[0]}")
    else:
        report.note("keepout", f"no cell within {halo} um of {len(boxes)} macros")


def check_pin_sides(design, targets, report):
    wrong = []
    missing = []
    for pattern, side in targets["pin_sides"]:
        matched = [n for n in design["pins"] if fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", n), pattern)]
        if not matched:
            missing.append(pattern)
        for name in matched:
            pin = design["pins"][name]
            if pin["x"] is None:
                wrong.append(f"{name} is not placed")
            elif side_of(pin["x"], pin["y"], design["die"]) != side:
                wrong.append(f"{name} on {side_of(pin['x'], pin['y'], design['die'])}, not {side}")
    if missing:
        report.miss("pins", f"no pin matches {', '.join(missing)}")
    if wrong:
        report.miss("pins", f"{len(wrong)} pins on the wrong edge, such as {wrong[0]}")
    if not missing and not wrong:
        report.note("pins", f"{len(targets['pin_sides'])} pin groups on their edges")


def check_partitions(design, macros, report):
    parts = {n: c for n, c in design["components"].items() if c["master"] == PARTITION_MASTER}
    expected = [f"u_part{k}" for k in range(8)]
    if sorted(parts) != expected:
        report.miss("partitions", f"expected partitions {expected[0]} to {expected[-1]}, found {sorted(parts)}")
        return
    problems = []
    centre = (design["die"][1] + design["die"][3]) / 2
    for k, name in enumerate(expected):
        component = parts[name]
        north = k < 4
        orient = "N" if north else "FS"
        box = outline(component, macros)
        if component["orient"] != orient:
            problems.append(f"{name} is {component['orient']}, not {'R0' if north else 'MX'}")
        if (box[1] > centre) != north:
            problems.append(f"{name} is not in the {'north' if north else 'south'} row")
        if k % 4 and outline(parts[expected[k - 1]], macros)[0] >= box[0]:
            problems.append(f"{name} is not east of {expected[k - 1]}")
        if k % 4:
            channel = box[0] - outline(parts[expected[k - 1]], macros)[2]
            if channel > 12.0 + 1e-6:
                problems.append(f"{channel:.1f} um channel west of {name}, more than 12")
        strip = design["die"][3] - box[3] if north else box[1] - design["die"][1]
        if strip > 12.0 + 1e-6:
            problems.append(f"{name} lies {strip:.1f} um from its edge, more than 12")
    if problems:
        report.miss("partitions", f"{len(problems)} placement faults, such as {problems[0]}")
    else:
        report.note("partitions", "four R0 partitions north and four MX south, in order, channels within 12 um")


def check_srams(design, macros, report):
    srams = {n: c for n, c in design["components"].items() if c["master"] == SRAM_MASTER}
    if not srams:
        report.note("srams", "no register file macro")
        return
    problems = []
    for name, component in srams.items():
        if component["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        # every signal pin is on the macro's west edge, so N and FS face west and FN and S face east
        faces_west = component["orient"] in ("N", "FS")
        if component["orient"] not in ("N", "FS", "FN", "S"):
            problems.append(f"{name} is turned {component['orient']}")
            continue
        parts = re.split(r"[./]", name)
        prefix = ".".join(parts[:-2])
        logic = [c for n, c in design["components"].items()
                 if ".".join(re.split(r"[./]", n)).startswith(prefix + ".") and c["x"] is not None
                 and macros[c["master"]]["class"] != "BLOCK" and not PHYSICAL.match(c["master"])]
        if not prefix or not logic:
            problems.append(f"{name}: no bank logic found under {prefix or 'its name'}")
            continue
        box = outline(component, macros)
        logic_x = sum(c["x"] for c in logic) / len(logic)
        if faces_west != (logic_x < (box[0] + box[2]) / 2):
            problems.append(f"{name} faces {'west' if faces_west else 'east'}, its bank logic lies {'east' if faces_west else 'west'}")
    if problems:
        report.miss("srams", f"{len(problems)} of {len(srams)} register files misplaced, such as {problems[0]}")
    else:
        report.note("srams", f"{len(srams)} register files with pins towards their bank logic")


def check_layers(design, settings, targets, report):
    top = targets["top_layer"]
    allowed = LAYERS[:LAYERS.index(top) + 1]
    problems = []
    if settings is not None:
        value = settings.get("MAX_ROUTING_LAYER")
        if value != top:
            problems.append(f"the flow's MAX_ROUTING_LAYER is {value}, not {top}")
    pin_layers = {p["layer"] for p in design["pins"].values() if p["layer"] and p["use"] not in ("POWER", "GROUND")}
    above = sorted((pin_layers | design["wire_layers"]) - set(allowed))
    if above:
        problems.append(f"signal pins or wires on {', '.join(above)}")
    if problems:
        report.miss("layers", "; ".join(problems))
    else:
        report.note("layers", f"signal pins and wires on {top} and below")


def chain_links(design, macros, net, owners):
    """Scan inputs and scan outputs that a net reaches, through buffers and inverters."""
    links = []
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    links.append(("port", pin))
                continue
            master = design["components"][instance]["master"]
            if SCAN_FLOP.match(master) and pin == "SI":
                links.append(("flop", instance))
            elif master == PARTITION_MASTER and pin.startswith("scan_in"):
                links.append(("partition", instance, pin))
            elif PASS_THROUGH.match(master) and macros[master]["pins"].get(pin) == "INPUT":
                frontier.append(owners.get((instance, "Y")))
    return links


def follow(design, macros, start_net, owners):
    """Walks a chain from a net to its end and returns (flop count, end)."""
    seen = set()
    count = 0
    net = start_net
    while net is not None and net not in seen:
        seen.add(net)
        links = chain_links(design, macros, net, owners)
        if len(links) != 1:
            return count, None
        link = links[0]
        if link[0] == "port":
            return count, link[1]
        if link[0] == "flop":
            count += 1
            net = owners.get((link[1], "QN")) or owners.get((link[1], "Q"))
        else:
            net = owners.get((link[1], link[2].replace("scan_in", "scan_out")))
    return count, None


def check_scan(design, macros, targets, non_scan, report):
    flops = {n: c["master"] for n, c in design["components"].items() if FLOP.match(c["master"])}
    plain = sorted(n for n, m in flops.items() if not SCAN_FLOP.match(m) and not any(fnmatch.fnmatchcase(n, p) for p in non_scan))
    if plain:
        report.miss("scan", f"{len(plain)} of {len(flops)} flops are not scan flops, such as {plain[0]}")
    owners = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            owners[connection] = net
    chains = 0
    broken = []
    for name, pin in sorted(design["pins"].items()):
        if not name.startswith("scan_in"):
            continue
        count, end = follow(design, macros, pin["net"], owners)
        expected_end = name.replace("scan_in", "scan_out")
        if end == expected_end and (count > 0 or design["components"]):
            chains += 1
        else:
            broken.append(f"{name} reaches {end or 'no scan_out'} after {count} flops")
    if broken:
        report.miss("chains", f"{len(broken)} chains broken, such as {broken[0]}")
    if chains != targets["chains"]:
        report.miss("chains", f"{chains} stitched chains, target {targets['chains']}")
    if not plain and not broken and chains == targets["chains"]:
        report.note("scan", f"{len(flops)} flops, {chains} chains from scan_in to scan_out")


def read_pending(path):
    rows = set()
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            rows.add(words[0])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="the placed layout")
    parser.add_argument("--routed-def", help="the routed layout, on which utilization is judged")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", help="the flow's make settings for this level")
    parser.add_argument("--halo", type=float, help="macro keep-out in um (default: the flow's MACRO_PLACE_HALO)")
    parser.add_argument("--non-scan", nargs="*", default=[], help="instances allowed to stay plain flops")
    parser.add_argument("--pending", help="misses listed here are reported and do not fail")
    args = parser.parse_args()

    targets = TARGETS[args.level]
    report = Report(args.level)
    macros = parse_lef(args.lef)
    design = parse_def(args.def_file)
    settings = parse_settings(args.settings) if args.settings else None

    unknown = sorted({c["master"] for c in design["components"].values()} - set(macros))
    if unknown:
        print(f"ERROR masters in no LEF: {', '.join(unknown[:5])}")
        return 2
    unplaced = [n for n, c in design["components"].items() if c["x"] is None]
    if unplaced:
        report.miss("placed", f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")

    halo = args.halo
    if halo is None and settings is not None and settings.get("MACRO_PLACE_HALO"):
        halo = max(float(v) for v in settings["MACRO_PLACE_HALO"].split())
    check_keepouts(design, macros, halo, report)

    if settings is None:
        report.miss("settings", "no flow settings given, so the routing layer setting is unchecked")
    routed = parse_def(args.routed_def) if args.routed_def else None
    check_utilization(design, routed, macros, targets, report)
    check_pin_sides(design, targets, report)
    if args.level == "hpp_top":
        check_partitions(design, macros, report)
    check_srams(design, macros, report)
    check_layers(design, settings, targets, report)
    check_scan(design, macros, targets, args.non_scan, report)

    keys = {key for key, _ in report.misses}
    pending = {row for row in read_pending(args.pending) if row.startswith(f"floorplan/{args.level}/")} if args.pending else set()
    open_misses = sorted(keys - pending)
    stale = sorted(pending - keys)
    for key in sorted(keys & pending):
        print(f"pending {key}")
    for key in stale:
        print(f"STALE {key}: listed in {args.pending} but met")
    if open_misses or stale:
        print(f"FLOORPLAN FAIL {args.level}: {len(open_misses)} misses not pending, {len(stale)} stale pending rows")
        return 1
    print(f"FLOORPLAN PASS {args.level}" + (f" ({len(keys)} pending)" if keys else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
