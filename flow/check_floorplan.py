#!/usr/bin/env python3
"""Floorplan and scan check of the placed design."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

# Targets of the specification
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.25
KEEPOUT_FRACTION = 0.20
CHANNEL_UM = 40.0
TAP_ROW_UM = 14.0
SIGNAL_LAYERS = ("met1", "met4")
SIGNAL_PIN_LAYERS = {"met2", "met3"}
SUPPLY_PIN_LAYER = "met5"
METAL_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Edges of each interface
INTERFACES = [
    ("PLL clocks", re.compile(r"^(clk_pll|clk_cfg)$"), "north"),
    ("demodulator", re.compile(r"^(clk_dem|dem_.*)$"), "west"),
    ("register port, reference and test", re.compile(r"^(clk_ref|core_rst_n|test_mode|axi_.*|scan_.*)$"), "south"),
]

# Flips that keep the SRAM's met4 supply stripes upright, by DEF name
UPRIGHT = {"N": (False, False), "FS": (False, True), "FN": (True, False), "S": (True, True)}

results = []


def item(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


# Boxes that only touch do not overlap: coordinates come from database units through
# floating point, so edges that meet may differ by a fraction of a unit.
EDGE_TOLERANCE = 0.001


def overlaps(a, b):
    tolerance = EDGE_TOLERANCE
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_sram_pin_edges(path):
    """Edges of the unflipped SRAM that carry signal pins."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO\s+{SRAM}(.*?)^END\s+{SRAM}", text, re.S | re.M).group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    edges = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin):
            x1, y1, x2, y2 = map(float, rect)
            for edge, touch in (("left", x1 < 0.5), ("right", x2 > width - 0.5),
                                ("bottom", y1 < 0.5), ("top", y2 > height - 0.5)):
                if touch:
                    edges.setdefault(edge, []).append(name)
    return edges


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        return None
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(v) / scale for v in die.groups())
    design["components"] = []
    for statement in statements(text, "COMPONENTS") or []:
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design["components"].append({
            "name": match.group(1), "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None})
    design["pins"] = []
    for statement in statements(text, "PINS") or []:
        name = re.match(r"-\s+(\S+)", statement).group(1)
        special = "+ SPECIAL" in statement or re.search(r"USE\s+(POWER|GROUND)", statement) is not None
        for port in re.split(r"\+\s+PORT", statement):
            layers = re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not layers:
                continue
            if not place:
                design["pins"].append({"name": name, "special": special, "layer": layers[0][0], "box": None})
                continue
            px, py = int(place.group(2)), int(place.group(3))
            for layer, x1, y1, x2, y2 in layers:
                box = ((px + int(x1)) / scale, (py + int(y1)) / scale, (px + int(x2)) / scale, (py + int(y2)) / scale)
                design["pins"].append({"name": name, "special": special, "layer": layer, "box": box})
    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count, _, step, _ = map(int, match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale, y / scale + 2.72))
    design["blockages"] = []
    for statement in statements(text, "BLOCKAGES") or []:
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.match(r"-\s+LAYER\s+(\S+)", statement)
        kind = "layer" if layer else "placement"
        soft = "SOFT" in statement or "PARTIAL" in statement
        design["blockages"].append({"kind": kind, "layer": layer.group(1) if layer else None, "soft": soft,
                                    "box": tuple(int(v) / scale for v in rect.groups())})
    design["wires"] = []
    for section in ("SPECIALNETS", "NETS"):
        for statement in statements(text, section) or []:
            net = re.match(r"-\s+(\S+)", statement).group(1)
            for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
                head = re.match(r"\s*(\S+)\s+(\d+)?", segment)
                layer = head.group(1)
                half = int(head.group(2) or 0) / scale / 2
                points = []
                for x, y, tail in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s*(\S*)", segment):
                    px = points[-1][0] if x == "*" else int(x) / scale
                    py = points[-1][1] if y == "*" else int(y) / scale
                    points.append((px, py))
                if points:
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    design["wires"].append({"net": net, "section": section, "layer": layer,
                                            "box": (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)})
    return design


def main():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
    sram_lef = Path("build/kit") / f"{SRAM}.lef"
    if not sram_lef.is_file():
        sram_lef = pdk / "sky130_sram_macros/lef" / f"{SRAM}.lef"
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default="build/flow/floorplan.def")
    parser.add_argument("--placed", default="build/flow/place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--cell-lef", default=str(pdk / "sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"))
    parser.add_argument("--sram-lef", default=str(sram_lef))
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.floorplan}, {args.placed} and {args.settings}", flush=True)
    settings = read_settings(args.settings)
    sizes = read_lef_sizes([args.cell_lef, args.sram_lef])
    pin_edges = read_sram_pin_edges(args.sram_lef)
    start = read_def(args.floorplan)
    placed = read_def(args.placed)

    # Settings against the targets
    for name, target in (("utilization", UTILIZATION), ("aspect", ASPECT), ("keepout_fraction", KEEPOUT_FRACTION)):
        value = settings.get(name)
        item(f"setting {name}", value is not None and abs(float(value) - target) < 1e-9, f"{value}, target {target}")
    channel = settings.get("macro_channel")
    item("setting macro_channel", channel is not None and float(channel) >= CHANNEL_UM, f"{channel} um, least {CHANNEL_UM}")
    layers = settings.get("signal_layers")
    item("setting signal_layers", layers == "-".join(SIGNAL_LAYERS), f"{layers}, target {'-'.join(SIGNAL_LAYERS)}")

    # Outline and keep-out
    x0, y0, width, height = placed["die"]
    item("outline aspect", abs(width / height - ASPECT) < 0.005 * ASPECT and width > height,
         f"{width:.2f} x {height:.2f} um, {width / height:.4f}")
    item("outline unchanged since the floorplan", start["die"] == placed["die"], f"{start['die']} against {placed['die']}")
    side = round(KEEPOUT_FRACTION * width / 0.46) * 0.46
    keepout = (width - side, height - side, width, height)
    item("keep-out size", abs(side - KEEPOUT_FRACTION * width) < 0.5, f"{side:.2f} um square at the northeast corner")

    # Utilization at the start: the netlist's cells and macros over the outline less the keep-out
    missing = sorted({c["master"] for c in start["components"] if c["master"] not in sizes})
    if missing:
        item("start utilization", False, f"no LEF size for {', '.join(missing[:5])}")
    else:
        area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in start["components"])
        outline = width * height - side * side
        utilization = area / outline
        item("start utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
             f"{100 * utilization:.2f}% of {outline / 1e6:.4f} mm2, target {100 * UTILIZATION:.0f}% within one point")

    # Keep-out: blocked, and empty of cells, rows, pins and wires
    def covers(box):
        return box[0] <= keepout[0] + 1e-3 and box[1] <= keepout[1] + 1e-3 and \
            box[2] >= keepout[2] - 1e-3 and box[3] >= keepout[3] - 1e-3
    hard = [b for b in placed["blockages"] if b["kind"] == "placement" and not b["soft"] and covers(b["box"])]
    item("keep-out placement blockage", bool(hard), f"{len(hard)} hard blockage covers it")
    blocked = {b["layer"] for b in placed["blockages"] if b["kind"] == "layer" and covers(b["box"])}
    unblocked = [layer for layer in METAL_LAYERS if layer not in blocked]
    item("keep-out routing blockage", not unblocked,
         "every layer blocked" if not unblocked else f"open on {', '.join(unblocked)}")
    inside = []
    for component in placed["components"]:
        if component["x"] is None or component["master"] not in sizes:
            continue
        w, h = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        if overlaps((component["x"], component["y"], component["x"] + w, component["y"] + h), keepout):
            inside.append(component["name"])
    item("keep-out free of cells", not inside, f"{len(inside)} cells inside {inside[:3]}")
    rows = [r for r in placed["rows"] if overlaps(r, keepout)]
    item("keep-out free of rows", not rows, f"{len(rows)} rows reach into it")
    wires = [w for w in placed["wires"] if overlaps(w["box"], keepout)]
    item("keep-out free of wires and grid", not wires,
         f"{len(wires)} shapes inside" + (f", first on {wires[0]['net']} {wires[0]['layer']}" if wires else ""))
    pins = [p["name"] for p in placed["pins"] if p["box"] and overlaps(p["box"], keepout)]
    item("keep-out free of pins", not pins, f"{len(pins)} pins inside {pins[:3]}")

    # Every component placed
    unplaced = [c["name"] for c in placed["components"] if c["status"] == "UNPLACED"]
    item("every cell placed", not unplaced and bool(placed["components"]),
         f"{len(placed['components'])} cells, {len(unplaced)} unplaced")

    # Pin sides by interface, and pin layers
    def edge_of(box):
        tolerance = 0.5
        if box[0] <= x0 + tolerance:
            return "west"
        if box[2] >= width - tolerance:
            return "east"
        if box[1] <= y0 + tolerance:
            return "south"
        if box[3] >= height - tolerance:
            return "north"
        return "inside"
    signal_pins = [p for p in placed["pins"] if not p["special"]]
    if not signal_pins:
        item("signal pins", False, "no signal pins in the placed design")
    for label, pattern, edge in INTERFACES:
        members = [p for p in signal_pins if pattern.match(p["name"])]
        wrong = [p["name"] for p in members if p["box"] is None or edge_of(p["box"]) != edge]
        item(f"pins of the {label} on the {edge} edge", bool(members) and not wrong,
             f"{len(members)} pins, {len(wrong)} elsewhere {wrong[:3]}")
    stray = [p["name"] for p in signal_pins if not any(pattern.match(p["name"]) for _, pattern, _ in INTERFACES)]
    item("every signal pin in an interface", not stray, f"{len(stray)} left over {stray[:3]}")
    layers_wrong = [p["name"] for p in signal_pins if p["layer"] not in SIGNAL_PIN_LAYERS]
    item("signal pins on met2 and met3", not layers_wrong, f"{len(layers_wrong)} on other layers {layers_wrong[:3]}")
    north = [p for p in signal_pins if INTERFACES[0][1].match(p["name"]) and p["box"]]
    far = [p["name"] for p in north if keepout[0] - p["box"][2] > 2 * CHANNEL_UM or p["box"][0] > keepout[0]]
    item("PLL clock pins beside the keep-out", bool(north) and not far, f"{len(far)} farther than {2 * CHANNEL_UM:.0f} um")

    # Supply pins on met5 on the west, south and east edges
    supply = [p for p in placed["pins"] if p["special"] and p["box"]]
    def supply_edge(box):
        # The lowest strap of each net serves as its south pin
        if box[3] < y0 + 60.0 and box[2] - box[0] > width / 2:
            return "south"
        return edge_of(box)
    sides = {}
    for p in supply:
        sides.setdefault((p["name"], supply_edge(p["box"])), 0)
        sides[(p["name"], supply_edge(p["box"]))] += 1
    for net in ("VDD", "VSS"):
        have = {edge for (name, edge) in sides if name == net}
        wrong_layer = [p for p in supply if p["name"] == net and p["layer"] != SUPPLY_PIN_LAYER]
        item(f"{net} pins on met5 west, south and east", have == {"west", "south", "east"} and not wrong_layer,
             f"edges {sorted(have)}, {len(wrong_layer)} off met5")

    # South pins leave the gap under the switch clear of the south macros
    macros = []
    for component in placed["components"]:
        if component["master"] == SRAM:
            macros.append(component)
    south_pins = [p for p in signal_pins if INTERFACES[2][1].match(p["name"]) and p["box"]]

    # Macro orientation: flips only, never turned
    item("seven SRAMs", len(macros) == 7, f"{len(macros)} found by master")
    turned = [m["name"] for m in macros if m["orient"] not in UPRIGHT]
    item("SRAMs not turned", bool(macros) and not turned, f"{len(turned)} turned {turned[:3]}")
    loose = [m["name"] for m in macros if m["status"] not in ("FIXED", "FIRM")]
    item("SRAMs fixed", not loose, f"{len(loose)} movable")

    # Channels on every macro edge with pins, to the die edge, the keep-out or the next macro
    mw, mh = sizes.get(SRAM, (0.0, 0.0))
    boxes = {m["name"]: (m["x"], m["y"], m["x"] + mw, m["y"] + mh) for m in macros if m["x"] is not None}
    obstacles = list(boxes.items()) + [("keep-out", keepout)]
    narrow = []
    tight = []
    for m in macros:
        if m["orient"] not in UPRIGHT or m["name"] not in boxes:
            continue
        flip_x, flip_y = UPRIGHT[m["orient"]]
        box = boxes[m["name"]]
        for edge in ("left", "right", "bottom", "top"):
            source = {"left": "right", "right": "left"}.get(edge, edge) if flip_x else edge
            source = {"bottom": "top", "top": "bottom"}.get(source, source) if flip_y else source
            if edge == "left":
                gap = box[0] - x0
                others = [b[2] for n, b in obstacles if n != m["name"] and b[2] <= box[0] and b[1] < box[3] and box[1] < b[3]]
                gap = min([gap] + [box[0] - o for o in others])
            elif edge == "right":
                gap = width - box[2]
                others = [b[0] for n, b in obstacles if n != m["name"] and b[0] >= box[2] and b[1] < box[3] and box[1] < b[3]]
                gap = min([gap] + [o - box[2] for o in others])
            elif edge == "bottom":
                gap = box[1] - y0
                others = [b[3] for n, b in obstacles if n != m["name"] and b[3] <= box[1] and b[0] < box[2] and box[0] < b[2]]
                gap = min([gap] + [box[1] - o for o in others])
            else:
                gap = height - box[3]
                others = [b[1] for n, b in obstacles if n != m["name"] and b[1] >= box[3] and b[0] < box[2] and box[0] < b[2]]
                gap = min([gap] + [o - box[3] for o in others])
            if source in pin_edges and gap < CHANNEL_UM - 1e-3:
                narrow.append(f"{m['name']} {edge} {gap:.1f} um")
            if 1e-3 < gap < TAP_ROW_UM:
                tight.append(f"{m['name']} {edge} {gap:.1f} um")
    item("channels of at least 40 um on pinned macro edges", bool(macros) and not narrow,
         f"{len(narrow)} narrow {narrow[:3]}")
    item("no macro gap under 14 um", not tight, f"{len(tight)} gaps where rows would get no tap {tight[:3]}")
    in_shadow = [p["name"] for p in south_pins
                 if any(b[0] - CHANNEL_UM < (p["box"][0] + p["box"][2]) / 2 < b[2] + CHANNEL_UM and b[1] < 2 * CHANNEL_UM
                        for b in boxes.values())]
    item("south pins in the gap between the south macros", bool(south_pins) and not in_shadow,
         f"{len(south_pins)} pins, {len(in_shadow)} under a macro or its channel {in_shadow[:3]}")

    # Routing layers: no signal wire above met4
    high = [w for w in placed["wires"] if w["section"] == "NETS" and w["layer"] in ("met5",)]
    item("signal wires on met1 to met4", not high, f"{len(high)} signal shapes on met5")

    # Scan: every flop a scan flop
    flops = [c for c in placed["components"] if re.match(r"sky130_fd_sc_hd__(s?e?df|sedf)", c["master"])]
    plain = [c["name"] for c in flops if not re.match(r"sky130_fd_sc_hd__(sdf|sedf)", c["master"])]
    item("every flop a scan flop", bool(flops) and not plain, f"{len(flops)} flops, {len(plain)} without scan {plain[:3]}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError, KeyError, IndexError) as error:
        print(f"FAIL check_floorplan: cannot measure: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
