#!/usr/bin/env python3
"""Integrator's check of the hand-off views."""

import argparse
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import klayout.db as db

from grades import DEM_INPUT_DELAY_NS, DEM_PERIOD_NS, FUNCTIONAL_MODES, GRADES, REF_PERIOD_NS, chosen

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
TOP = "panpipe_acq"
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
GDS_METALS = {68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
GDS_PIN, GDS_LABEL, GDS_BOUNDARY = 16, 5, (235, 4)
KEEPOUT_FRACTION, SITE_WIDTH = 0.2, 0.46
EDGES = ("north", "south", "east", "west")
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups", "create_generated_clock")
# Let the model give a port at most half the 50 ps hold uncertainty more slack than the flat block,
# and at most a quarter of the grade's clk_pll setup uncertainty less (0.40 ns at 75 MHz)
OPTIMISTIC_NS = 0.025
SESSION_SECONDS = 900
NUMBER = r"-?\d+(?:\.\d+)?"

failures = []


def item(name, good, detail=""):
    print(f"handoff check: {'PASS' if good else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)
    if not good:
        failures.append(name)


def run(command, environment, log):
    """Run one tool session, keep its log and return its exit status and output."""
    try:
        result = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **environment), stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=SESSION_SECONDS)
        status, text = result.returncode, result.stdout
    except OSError as error:
        status, text = -1, f"cannot start {command[0]}: {error}\n"
    except subprocess.TimeoutExpired:
        status, text = -2, f"timed out after {SESSION_SECONDS} s\n"
    Path(log).write_text(text)
    return status, text


# Interface page

def read_interface(path):
    """Return the ports of the interface page, bit by bit, and its pin placement rows."""
    lines = Path(path).read_text().splitlines()
    chapter, section = "", ""
    tables, prose = [], {}
    index = 0
    while index < len(lines):
        line = lines[index]
        underline = lines[index + 1].strip() if index + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"([=~^-])\1{2,}", underline):
            if underline[0] == "-":
                chapter, section = line.strip(), ""
            elif underline[0] in "~^":
                section = line.strip()
            index += 2
            continue
        if line.strip().startswith(".. list-table::"):
            rows = []
            index += 1
            while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
                text = lines[index].strip()
                if text.startswith("* -"):
                    rows.append([text[3:].strip()])
                elif text.startswith("-") and rows:
                    rows[-1].append(text[1:].strip())
                elif text and not text.startswith(":") and rows:
                    rows[-1][-1] += " " + text
                index += 1
            tables.append((chapter, section, rows))
            continue
        prose.setdefault((chapter, section), []).append(line)
        index += 1

    ports = {}
    placement = []
    for chapter, section, rows in tables:
        if not rows:
            continue
        header = [cell.lower() for cell in rows[0]]
        if header[0] in ("port", "ports") and "edge" in header:
            for row in rows[1:]:
                patterns = re.findall(r"``([^`]+)``", row[0])
                edges = set(re.findall(r"north|south|east|west", row[header.index("edge")].lower()))
                layer = row[header.index("layer")].strip() if "layer" in header else ""
                placement.append((patterns, edges, layer))
        if chapter != "Ports" or header[0] != "port":
            continue
        for row in rows[1:]:
            cells = dict(zip(header, row))
            width = re.match(r"\d+", cells.get("width", "1"))
            if "direction" in cells:
                direction = cells["direction"].strip()
            elif "input" in section.lower():
                direction = "in"
            elif "output" in section.lower():
                direction = "out"
            else:
                direction = None
            for name in re.findall(r"``([A-Za-z_]\w*)``", row[0]):
                ports[name] = (int(width.group(0)) if width else 1, direction, section)

    # Take the ports that a section without a port table names in its text, such as the register port's
    tabled = {section for chapter, section, rows in tables if rows and rows[0][0].lower() == "port"}
    for (chapter, section), text in prose.items():
        if chapter != "Ports" or section in tabled:
            continue
        for name, high, low in re.findall(r"``([A-Za-z_]\w*)(?:\[(\d+):(\d+)\])?``", " ".join(text)):
            if name not in ports:
                width = abs(int(high) - int(low)) + 1 if high else 1
                ports[name] = (width, None, section)

    bits = {}
    for name, (width, direction, section) in ports.items():
        for bit in ([name] if width == 1 else [f"{name}[{index}]" for index in range(width)]):
            bits[bit] = (name, direction, section)
    return bits, placement


# Abstract and layout

def read_lef(path):
    """Return the block's size, its pins with direction, use and shapes, and its blockages."""
    size, pins, blockages = None, {}, []
    pin, layer, in_obs = None, None, False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obs, pin = True, None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[-5:-1])
            if in_obs:
                blockages.append((layer, box))
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif words[0] == "POLYGON":
            blockages.append((layer, None))
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in pins:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    return size, pins, blockages


def edges_of(box, width, height, tolerance=0.005):
    x1, y1, x2, y2 = box
    found = set()
    if x1 <= tolerance:
        found.add("west")
    if x2 >= width - tolerance:
        found.add("east")
    if y1 <= tolerance:
        found.add("south")
    if y2 >= height - tolerance:
        found.add("north")
    return found


def read_gds(path):
    """Return the die box and each label's layer and pin shape box, in microns."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(TOP)
    if top is None:
        return None, {}
    boundary = layout.find_layer(*GDS_BOUNDARY)
    die = top.dbbox_per_layer(boundary) if boundary is not None else top.dbbox()
    labels = {}
    for number, name in GDS_METALS.items():
        label_layer = layout.find_layer(number, GDS_LABEL)
        pin_layer = layout.find_layer(number, GDS_PIN)
        if label_layer is None or pin_layer is None:
            continue
        pins = db.Region(top.shapes(pin_layer))
        for shape in top.shapes(label_layer).each(db.Shapes.STexts):
            text = shape.text
            spot = db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1)
            hits = [polygon.bbox() for polygon in pins.interacting(db.Region(spot)).each()]
            box = hits[0].to_dtype(layout.dbu) if hits else None
            labels.setdefault(text.string, []).append((name, box))
    return die, labels


def check_pins(handoff, interface):
    print("handoff check: pins of the abstract and the layout against the interface page", flush=True)
    expected, placement = read_interface(interface)
    item("interface page ports", bool(expected), f"{len(expected)} pins in its tables and text")
    size, lef_pins, blockages = read_lef(handoff / f"{TOP}.lef")
    width, height = size
    die, labels = read_gds(handoff / f"{TOP}.gds")
    item("layout top cell", die is not None, f"{TOP} in {TOP}.gds")
    if die is None:
        return
    gds_width, gds_height = die.width(), die.height()
    item("layout outline equals the abstract's", abs(gds_width - width) < 0.01 and abs(gds_height - height) < 0.01,
         f"{gds_width:.2f} x {gds_height:.2f} um against {width:.2f} x {height:.2f} um")

    # Compare the pin names
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    gds_names = set(labels)
    for label, names in (("abstract", lef_signals), ("layout", gds_names - lef_supplies)):
        missing = sorted(set(expected) - names)
        extra = sorted(names - set(expected))
        item(f"signal pins of the {label}", not missing and not extra,
             f"{len(names)} pins, {len(missing)} missing {missing[:4]}, {len(extra)} not on the page {extra[:4]}")

    # Compare directions where the page gives them
    wrong = [bit for bit, (_, direction, _) in expected.items() if direction and bit in lef_pins
             and lef_pins[bit]["direction"] != {"in": "INPUT", "out": "OUTPUT"}[direction]]
    undirected = sorted({name for name, direction, _ in expected.values() if direction is None})
    item("pin directions of the abstract", not wrong, f"{len(wrong)} differ from the page {wrong[:4]}")
    if undirected:
        print(f"handoff check: note: the page gives no direction for {len(undirected)} ports, such as "
              f"{', '.join(undirected[:4])}", flush=True)

    # Find each pin's edge and layer on the page
    if not placement:
        item("edges and layers on the interface page", False,
             "the page has no table with an Edge and a Layer column, so no pin's edge or layer can be compared")
    rows_of = {}
    for bit in sorted(set(expected) | lef_supplies):
        base = bit.split("[")[0]
        rows_of[bit] = [row for row in placement if any(fnmatch.fnmatchcase(base, pattern) for pattern in row[0])]
    if placement:
        unplaced = sorted({bit.split("[")[0] for bit, rows in rows_of.items() if len(rows) != 1})
        item("one edge and layer for each port on the page", not unplaced,
             f"{len(unplaced)} ports with none or several rows {unplaced[:6]}")

    # Compare the edges and layers of the abstract and the layout with the page
    for label in ("abstract", "layout"):
        wrong = []
        for bit, rows in rows_of.items():
            if len(rows) != 1:
                continue
            _, edges, layer = rows[0]
            if label == "abstract":
                shapes = lef_pins.get(bit, {"shapes": []})["shapes"]
                found = [(shape_layer, box) for shape_layer, box in shapes]
            else:
                found = [(name, (box.left, box.bottom, box.right, box.top) if box else None)
                         for name, box in labels.get(bit, [])]
            have_layers = {shape_layer for shape_layer, _ in found}
            have_edges = set()
            for _, box in found:
                have_edges |= edges_of(box, width, height) if box else {"no shape"}
            if not found or have_layers != {layer} or have_edges != edges:
                wrong.append(f"{bit} on {'/'.join(sorted(have_layers)) or 'nothing'} at "
                             f"{'/'.join(sorted(have_edges)) or 'no edge'}")
        if not placement:
            item(f"edges and layers of the {label}", False, "not compared")
            continue
        item(f"edges and layers of the {label}", not wrong,
             f"{len(rows_of) - len(wrong)} of {len(rows_of)} as on the page" + (f", such as {wrong[:3]}" if wrong else ""))

    # Open the keep-out on every layer of the abstract and the layout
    check_keepout(handoff, width, height, lef_pins, blockages)


def keepout_box(width, height):
    """Return the keep-out square at the northeast corner, a fifth of the width on whole sites, in nm."""
    side = round(KEEPOUT_FRACTION * width / SITE_WIDTH) * SITE_WIDTH
    return db.Box(round((width - side) * 1000), round((height - side) * 1000), round(width * 1000),
                  round(height * 1000))


def check_keepout(handoff, width, height, lef_pins, blockages):
    keepout = keepout_box(width, height)
    inside = db.Region(keepout)
    print(f"handoff check: keep-out {keepout.to_dtype(0.001)} um", flush=True)

    # Find blockages and pin shapes of the abstract that reach into the keep-out
    unread = [layer for layer, box in blockages if box is None]
    item("abstract blockages read", not unread, f"{len(unread)} polygons on {sorted(set(unread))[:4]}" if unread else
         f"{len(blockages)} rectangles")
    reaching = {}
    shapes = list(blockages) + [(layer, box) for pin in lef_pins.values() for layer, box in pin["shapes"]]
    for layer, box in shapes:
        if box is None:
            continue
        overlap = db.Region(db.Box(*[round(value * 1000) for value in box])) & inside
        if not overlap.is_empty():
            reaching[layer] = reaching.get(layer, 0) + 1
    item("keep-out open in the abstract", not reaching,
         f"shapes inside on {reaching}" if reaching else f"no blockage or pin on any of {len(set(l for l, _ in shapes))} layers")

    # Find every shape of the layout in the keep-out, the cells' own included
    layout = db.Layout()
    layout.read(str(handoff / f"{TOP}.gds"))
    top = layout.cell(TOP)
    scale = 0.001 / layout.dbu
    inside = db.Region(db.Box(*[round(value * scale) for value in (keepout.left, keepout.bottom, keepout.right,
                                                                        keepout.top)]))
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        overlap = db.Region(top.begin_shapes_rec(index)) & inside
        if not overlap.is_empty():
            found[f"{info.layer}/{info.datatype}"] = (overlap.count(), overlap.bbox().to_dtype(layout.dbu))
    item("keep-out open in the layout", top is not None and not found,
         f"shapes inside on {', '.join(f'{name} ({count} shapes at {box})' for name, (count, box) in found.items())}"
         if found else f"no shape on any of {len(layout.layer_indexes())} layers")

    # Compare the layout's outline with the die less the keep-out
    boundary = layout.find_layer(*GDS_BOUNDARY)
    outline = db.Region(top.shapes(boundary)) if boundary is not None else db.Region()
    expected = db.Region(outline.bbox()) - inside
    item("outline of the layout is the die less the keep-out", not outline.is_empty()
         and (outline ^ expected).is_empty(), f"{outline.count()} shapes on {GDS_BOUNDARY[0]}/{GDS_BOUNDARY[1]}, "
         f"{outline.area() * layout.dbu ** 2 / 1e6:.4f} mm2")


# Constraints

def read_sdc_commands(path):
    """Return the SDC's commands with their line numbers and the lines."""
    lines = Path(path).read_text().splitlines()
    return [(number, line) for number, line in enumerate(lines, 1)
            if line.strip() and not line.strip().startswith("#")], lines


def commented(lines, number):
    """Tell whether a comment stands above a command in its paragraph, or right after it."""
    index = number - 2
    while index >= 0 and lines[index].strip() and not lines[index].strip().startswith("#"):
        index -= 1
    after = lines[number].strip() if number < len(lines) else ""
    return (index >= 0 and lines[index].strip().startswith("#")) or after.startswith("#")


def check_sdc_text(path):
    commands, lines = read_sdc_commands(path)
    text = Path(path).read_text()
    machine = re.findall(r"(?<![\w.\]])/(?:opt|var|work|home|tmp|usr|root|etc)/\S*", text)
    helpers = re.findall(r"(?<!-)\b(?:source|at_mean_arrival|mean_clock_arrival|clock_arrival|expr|sdc\.tcl|PDK_ROOT)\b|::env",
                         "\n".join(line for _, line in commands))
    item(f"{path.name}: no path of this machine", not machine, f"{machine[:2]}" if machine else "")
    item(f"{path.name}: no helper or script", not helpers, f"{sorted(set(helpers))}" if helpers else "")

    budgets, unnumbered, bare = 0, [], []
    for number, line in commands:
        words = line.split()
        if words[0] in ("set_input_delay", "set_output_delay"):
            budgets += 1
            value = re.search(r"\s-(?:max|min)\s+(\S+)", line)
            if value is None:
                value = re.search(r"\s(-?[\d.]+)\s", line)
            if value is None or not re.fullmatch(r"-?\d+(\.\d+)?", value.group(1)):
                unnumbered.append(number)
        if words[0] in EXCEPTIONS and not commented(lines, number):
            bare.append(number)
    item(f"{path.name}: every port budget a number", budgets > 0 and not unnumbered,
         f"{budgets} budgets" + (f", lines {unnumbered[:5]} not a number" if unnumbered else ""))
    exceptions = sum(1 for _, line in commands if line.split()[0] in EXCEPTIONS)
    item(f"{path.name}: every exception with its written reason", not bare,
         f"{exceptions} exceptions" + (f", lines {bare[:5]} without a comment" if bare else ""))


def sta_command(script):
    return ["sta", "-no_init", "-no_splash", "-exit", str(script)]


def check_sdc_reading(handoff, work, views):
    """Read each hand-off SDC in a plain session and return the crossing reports of the acquisition views."""
    print("handoff check: each hand-off SDC read in a plain timing session", flush=True)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for view in views:
            sdc = handoff / f"{TOP}_{view}.sdc"
            if not sdc.is_file():
                item(f"{sdc.name} present", False)
                continue
            check_sdc_text(sdc)
            environment = {"CHECK_HANDOFF": str(handoff), "CHECK_SDC": str(sdc)}
            if view.startswith("acquisition"):
                environment["CHECK_CROSSING"] = "1"
            jobs[view] = pool.submit(run, sta_command(HERE / "read_sdc.tcl"), environment, work / f"read_{view}.log")
    crossings = {}
    for view, job in jobs.items():
        status, text = job.result()
        complaints = [line for line in text.splitlines() if re.match(r"\s*(Warning|Error|\[WARNING|\[ERROR)", line)]
        finished = "read_sdc: read " in text and "read_sdc: done" in text
        item(f"{TOP}_{view}.sdc read without a warning", status == 0 and finished and not complaints,
             f"exit {status}, {len(complaints)} warnings or errors" + (f", first: {complaints[0].strip()}" if complaints else ""))
        crossings[view] = read_crossings(text)
    return crossings


def read_crossings(text):
    """Return {(launch clock, capture clock): capture edge less launch edge} of the crossing reports."""
    relations = {}
    for source, target, report in re.findall(r"^read_sdc: crossing (\S+) (\S+)\n(.*?)(?=^read_sdc: )", text,
                                             re.MULTILINE | re.DOTALL):
        edges = re.findall(rf"^\s*{NUMBER}\s+({NUMBER})\s+clock (\S+) \((?:rise|fall) edge\)", report, re.MULTILINE)
        if len(edges) >= 2 and edges[0][1] == source and edges[1][1] == target:
            relations[(source, target)] = float(edges[1][0]) - float(edges[0][0])
    return relations


# Periods and bounds of each grade

def clocks_text(names):
    return re.escape(f"[get_clocks {names if ' ' not in names else '{' + names + '}'}]")


def max_delay(source, target):
    return rf"set_max_delay ({NUMBER}) -ignore_clock_latency -from {clocks_text(source)} -to {clocks_text(target)}$"


def expected_figures(grade, mode):
    """Return (what, SDC line pattern with the figure as its group, figure) of one grade's mode.

    Every bound that the constraints derive from a clk_pll or clk_cfg period follows the grade."""
    pll, cfg = grade.pll_period, grade.cfg_period
    reset = rf"set_max_delay ({NUMBER}) -ignore_clock_latency -from \[get_ports core_rst_n\]$"
    outputs = rf"set_output_delay -clock clk_core .*-max ({NUMBER}) \[get_ports -filter \{{direction == output\}} dem_\*\]$"
    uncertainty = lambda clock: rf"set_clock_uncertainty -setup ({NUMBER}) \[get_clocks {clock}\]$"
    acknowledge = (rf"set_max_delay ({NUMBER}) -ignore_clock_latency -from \[get_ports dem_slow_ack\] "
                   rf"-to {clocks_text('clk_core')}$")
    if mode == "shift":
        return [("core_rst_n bound, the functional modes' bound of the 75 MHz grade", reset, GRADES["75"].pll_period)]
    figures = [
        ("clk_cfg period, twice clk_pll's", rf"create_clock -name clk_cfg -period ({NUMBER}) ", cfg),
        ("clk_cfg falling edge, edge-aligned with clk_pll", rf"create_clock -name clk_cfg .*-waveform \{{0 ({NUMBER})\}}", pll),
        ("clk_cfg setup uncertainty, 3% of its period", uncertainty("clk_cfg"), grade.cfg_uncertainty),
        ("ready flag from clk_ref to clk_cfg, one clk_cfg period", max_delay("clk_ref", "clk_cfg"), cfg),
        ("core_rst_n bound, one clk_pll period", reset, pll),
    ]
    if mode == "acquisition":
        figures += [
            ("clk_pll period", rf"create_clock -name clk_pll -period ({NUMBER}) ", pll),
            ("clk_pll setup uncertainty, 3% of its period", uncertainty("clk_pll"), grade.pll_uncertainty),
            ("clk_core setup uncertainty, as clk_pll's", uncertainty("clk_core"), grade.pll_uncertainty),
            ("demodulator output budget, 40% of clk_core's period", outputs, round(0.4 * pll, 4)),
            ("FIFOs from clk_dem to clk_core, one clk_pll period", max_delay("clk_dem", "clk_core"), pll),
            ("dem_slow_ack, one clk_pll period after its input delay", acknowledge, round(pll + DEM_INPUT_DELAY_NS, 4)),
            ("FIFO pointers from clk_core to clk_dem, one clk_pll period", max_delay("clk_core", "clk_dem"), pll),
            ("switch crossings from clk_ref, one clk_pll period", max_delay("clk_ref", "clk_pll clk_core"), pll),
            ("switch crossings to clk_ref, one clk_pll period", max_delay("clk_pll clk_core", "clk_ref"), pll),
        ]
    else:
        figures += [
            ("demodulator output budget, 40% of clk_ref's period", outputs, round(0.4 * REF_PERIOD_NS, 4)),
            ("dem_slow_ack and the FIFOs from clk_dem to clk_core, one clk_dem period", max_delay("clk_dem", "clk_core"),
             DEM_PERIOD_NS),
            ("FIFO pointers from clk_core to clk_dem, one clk_dem period", max_delay("clk_core", "clk_dem"), DEM_PERIOD_NS),
            ("register crossing from clk_cfg to clk_core, one clk_pll period", max_delay("clk_cfg", "clk_core"), pll),
            ("register crossing from clk_core to clk_cfg, one clk_pll period", max_delay("clk_core", "clk_cfg"), pll),
        ]
    return figures


def check_grade_figures(handoff, grade, mode, crossings):
    """Hold one grade's hand-off SDC of a mode to the grade's periods and bounds."""
    view = grade.view(mode) if mode != "shift" else "shift"
    path = handoff / f"{TOP}_{view}.sdc"
    if not path.is_file():
        item(f"{path.name} present for the {grade.name}", False)
        return
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.strip().startswith("#")]
    wrong = []
    for what, pattern, figure in expected_figures(grade, mode):
        found = [float(match.group(1)) for match in (re.match(pattern, line) for line in lines) if match]
        if len(found) != 1 or abs(found[0] - figure) > 0.0005:
            wrong.append(f"{what}: {found if found else 'no line'} against {figure:g} ns")
    count = len(expected_figures(grade, mode))
    item(f"{path.name}: periods and bounds of the {grade.name} (clk_pll {grade.pll_period:g} ns)", not wrong,
         f"{count - len(wrong)} of {count} as the grade gives them" + (f", {'; '.join(wrong[:3])}" if wrong else ""))

    # Time the register crossing of acquisition in one clk_pll period each way, with no exception
    if mode == "acquisition":
        relations = crossings.get(view, {})
        excepted = [line for line in lines if line.split()[0] in ("set_false_path", "set_multicycle_path", "set_max_delay",
                                                                  "set_min_delay", "set_clock_groups")
                    and "clk_cfg" in line and "clk_core" in line]
        wrong = [pair for pair in (("clk_cfg", "clk_core"), ("clk_core", "clk_cfg"))
                 if abs(relations.get(pair, -1.0) - grade.pll_period) > 0.0005]
        item(f"{path.name}: register crossing timed in one clk_pll period each way", not wrong and not excepted,
             (", ".join(f"{source} to {target} {value:g} ns" for (source, target), value in sorted(relations.items()))
              or "no crossing reported") + (f", against {grade.pll_period:g} ns" if wrong else "")
             + (f", {len(excepted)} exceptions between the two clocks" if excepted else ""))


# Timing model against the flat block

def port_list(lef_pins):
    """Return the signal ports as (name, direction, width), buses joined."""
    ports = {}
    for name, pin in lef_pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        width = ports.get(base, (None, 0))[1]
        ports[base] = (pin["direction"], max(width, bit + 1) if bit is not None else 0)
    return [(name, direction, width) for name, (direction, width) in sorted(ports.items())]


def declaration(name, direction, width):
    kind = {"INPUT": "input", "OUTPUT": "output"}.get(direction, "inout")
    return f"{kind} {'[' + str(width - 1) + ':0] ' if width else ''}{name}"


def write_wrapper(ports, path):
    names = [name for name, _, _ in ports]
    lines = [f"module {TOP}_wrapper ({', '.join(names)});"]
    lines += [f"  {declaration(*port)};" for port in ports]
    lines.append(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def boundary_sdc(sdc_lines, side):
    """Take the hand-off SDC to budgets of zero at the ports, without uncertainty or drivers.

    The flat side keeps the derates and exceptions that the block was signed off with. The model side
    keeps the derates that name no object, as a top applies them to every cell, the model included:
    the model's setup and hold arcs carry the block's derates, and its delay arcs don't. The raw model
    side has none. Every side counts the core clock's budgets from its source port, since the flat
    block's clk_core carries the switch's delay as source latency, and every side propagates the clocks,
    since with ideal clocks the timer takes the model's insertion off its arcs."""
    master = None
    for line in sdc_lines:
        found = re.search(r"create_generated_clock .*-master_clock (\S+)", line)
        if found:
            master = found.group(1)
    kept = []
    for line in sdc_lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("set_clock_uncertainty", "set_driving_cell", "set_input_transition"):
            continue
        if words[0] in ("set_input_delay", "set_output_delay"):
            line = re.sub(r"-reference_pin \[get_pins (?:\{[^}]*\}|[^\s\]]+)\]\s*", "", line)
            line = re.sub(r"(-(?:max|min)) \S+", r"\1 0", line)
            if master:
                line = line.replace("-clock clk_core", f"-clock {master}")
        elif side == "model" and words[0] == "set_timing_derate" and "[" not in line:
            pass
        elif side != "flat" and words[0] not in ("create_clock", "set_load", "set_case_analysis",
                                                 "set_propagated_clock"):
            continue
        kept.append(line)
    return "\n".join(kept) + "\n"


def read_paths(text):
    """Return {(port, delay): [(slack, start clock, end clock)]}."""
    paths = {}
    for port, delay, slack, start, end in re.findall(r"^path: (\S+) (max|min) (\S+) (\S+) (\S+)$", text, re.MULTILINE):
        paths.setdefault((port, delay), []).append((float(slack), start, end))
    return paths


def read_flat_latency(text, generated):
    """Return {clock port: (min, max)} of the rising edge at the registers, from report_clock_latency.

    The network latency of a generated clock counts from its master's port, so it joins the master's."""
    latency = {}
    for clock, body in re.findall(r"^Clock (\S+)\s*\nrise -> rise\n(.*?)\n\n", text, re.MULTILINE | re.DOTALL):
        low = re.search(r"^\s*(-?[\d.]+)\s+network latency", body, re.MULTILINE)
        high = re.search(r"^\s+(-?[\d.]+) network latency", body, re.MULTILINE)
        if not low or not high:
            continue
        port = generated.get(clock, clock)
        values = (float(low.group(1)), float(high.group(1)))
        if port in latency:
            values = (min(values[0], latency[port][0]), max(values[1], latency[port][1]))
        latency[port] = values
    return latency


def read_model_latency(path):
    """Return {clock pin: (min, max)} of the model's clock tree paths at the smallest clock slew."""
    text = Path(path).read_text()
    latency = {}
    for pin, body in re.findall(r'pin\("?(\w+)"?\)\s*\{(.*?)\n    \}', text, re.DOTALL):
        values = {}
        for kind, table in re.findall(r"timing_type : (min|max)_clock_tree_path;.*?cell_rise\([^)]*\)\s*\{\s*"
                                      r"values\(\"([^\"]*)\"", body, re.DOTALL):
            values[kind] = float(table.split(",")[0])
        if len(values) == 2:
            latency[pin] = (values["min"], values["max"])
    return latency


def compare_paths(flat, model, master):
    """Compare the worst slack of each port check where the paths stay in one clock.

    Return the rows (model slack minus flat slack, port, check, flat slack), the checks on one side
    only, and the ports with paths between clocks or without a clock, which a model can't compare."""
    same = lambda start, end: start == end or {start, end} <= {"clk_core", master}
    rows, missing, apart = [], [], set()
    for key in sorted(set(flat) | set(model)):
        paths = flat.get(key, []) + model.get(key, [])
        if any(not same(start, end) or "none" in (start, end) for _, start, end in paths):
            apart.add(key[0])
        flat_same = [slack for slack, start, end in flat.get(key, []) if same(start, end) and start != "none"]
        model_same = [slack for slack, start, end in model.get(key, []) if same(start, end) and start != "none"]
        if bool(flat_same) != bool(model_same):
            missing.append(f"{key[0]} {key[1]} ({'flat' if flat_same else 'model'} only)")
        elif flat_same:
            rows.append((min(model_same) - min(flat_same), key[0], "setup" if key[1] == "max" else "hold",
                         min(flat_same)))
    return rows, missing, sorted(apart)


def check_model(handoff, work, lef_pins, grades, corners):
    print("handoff check: timing models against the flat block on the same layout", flush=True)
    ports = port_list(lef_pins)
    wrapper = work / "wrapper.v"
    write_wrapper(ports, wrapper)
    sides = ("flat", "model", "model_raw")
    views = [(grade, mode, grade.view(mode)) for grade in grades for mode in FUNCTIONAL_MODES]
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for grade, mode, view in views:
            sdc_path = handoff / f"{TOP}_{view}.sdc"
            if not sdc_path.is_file():
                item(f"{sdc_path.name} present for the model comparison", False)
                continue
            sdc_lines = sdc_path.read_text().splitlines()
            for side in sides:
                sdc = work / f"boundary_{view}_{side}.sdc"
                sdc.write_text(boundary_sdc(sdc_lines, side))
                for corner in corners:
                    environment = {"CHECK_HANDOFF": str(handoff), "CHECK_SIDE": side, "CHECK_MODE": view,
                                   "CHECK_CORNER": corner, "CHECK_SDC": str(sdc), "CHECK_WRAPPER": str(wrapper)}
                    jobs[(view, corner, side)] = pool.submit(run, sta_command(HERE / "port_timing.tcl"), environment,
                                                             work / f"port_timing_{view}_{corner}_{side}.log")
    figures = {}
    for grade, mode, view in views:
        if (view, corners[0], sides[0]) not in jobs:
            continue
        master = "clk_pll" if mode == "acquisition" else "clk_ref"
        pessimistic_limit = grade.pessimistic_ns
        for corner in corners:
            paths = {}
            for side in sides:
                status, text = jobs[(view, corner, side)].result()
                complaints = [line for line in text.splitlines() if re.match(r"\s*(Warning|Error)", line)
                              and "No common period" not in line]
                item(f"{side} port timing, {view} at {corner}", status == 0 and "port_timing: done" in text
                     and not complaints, f"exit {status}" + (f", {complaints[0].strip()}" if complaints else ""))
                paths[side] = read_paths(text)
                if side == "flat":
                    flat_text = text

            # Compare the port checks
            rows, missing, apart = compare_paths(paths["flat"], paths["model"], master)
            raw_rows, _, _ = compare_paths(paths["flat"], paths["model_raw"], master)
            with open(work / f"compare_{view}_{corner}.txt", "w") as out:
                out.write("difference_ns port check flat_slack_ns\n")
                for difference, port, check, slack in sorted(rows, key=lambda row: -abs(row[0])):
                    out.write(f"{difference:+.4f} {port} {check} {slack:.4f}\n")
            optimistic = max(rows, default=(0.0, "", "", 0.0))
            pessimistic = min(rows, default=(0.0, "", "", 0.0))
            raw = max(raw_rows, key=lambda row: abs(row[0]), default=(0.0, "", "", 0.0))
            item(f"port checks of the {view} model at {corner}", bool(rows) and not missing,
                 f"{len(rows)} compared" + (f", {len(missing)} on one side only {missing[:3]}" if missing else ""))
            item(f"port timing of the {view} model at {corner} within +{OPTIMISTIC_NS * 1000:.0f}/-"
                 f"{pessimistic_limit * 1000:g} ps", bool(rows) and optimistic[0] <= OPTIMISTIC_NS
                 and pessimistic[0] >= -pessimistic_limit,
                 f"model slack minus flat slack from {pessimistic[0] * 1000:+.1f} ps ({pessimistic[1]} "
                 f"{pessimistic[2]}) to {optimistic[0] * 1000:+.1f} ps ({optimistic[1]} {optimistic[2]})")
            print(f"handoff check: note: without the top's derate the model differs by up to {raw[0] * 1000:+.1f} ps "
                  f"({raw[1]} {raw[2]})", flush=True)
            if apart:
                print(f"handoff check: note: {len(apart)} ports have paths between clocks or without a clock, left "
                      f"out of the comparison: {', '.join(apart[:6])}", flush=True)

            # Compare the clock insertion
            generated = dict(re.findall(r"create_generated_clock -name (\S+) .*-master_clock (\S+)",
                                        (handoff / f"{TOP}_{view}.sdc").read_text()))
            flat_latency = read_flat_latency(flat_text, generated)
            model_latency = read_model_latency(handoff / f"{TOP}_{view}_{corner}.lib")
            worst, worst_where = 0.0, ""
            for clock, (low, high) in sorted(model_latency.items()):
                if clock not in flat_latency:
                    item(f"insertion of {clock} in the flat {view} block at {corner}", False)
                    continue
                print(f"handoff check: {view} {corner} {clock} insertion: model {low:.3f} to {high:.3f} ns, flat "
                      f"{flat_latency[clock][0]:.3f} to {flat_latency[clock][1]:.3f} ns", flush=True)
                for label, model_value, flat_value in (("min", low, flat_latency[clock][0]),
                                                       ("max", high, flat_latency[clock][1])):
                    if abs(model_value - flat_value) >= abs(worst):
                        worst, worst_where = model_value - flat_value, f"{clock} {label}"
            item(f"clock insertion of the {view} model at {corner} within {OPTIMISTIC_NS * 1000:.0f} ps",
                 bool(worst_where) and abs(worst) <= OPTIMISTIC_NS,
                 f"{len(model_latency)} clocks, largest difference {worst * 1000:+.1f} ps at {worst_where}")
            figures[(view, corner)] = (pessimistic, optimistic, len(rows), worst, worst_where, raw)
    return figures


# Test top

def port_clocks(sdc_lines, ports):
    """Map each port bit of a budget to its clock, from the SDC's set_input_delay and set_output_delay."""
    clocks = {}
    for line in sdc_lines:
        found = re.match(r"set_(input|output)_delay .*-clock (\S+) .*\[get_ports -filter \{direction == (\w+)\} (.+)\]$",
                         line)
        if not found:
            continue
        patterns = found.group(4).strip("{}").split()
        for name, direction, width in ports:
            if direction.lower() == found.group(3) and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                clocks[name] = found.group(2)
    return clocks


def check_manifest(handoff, grades):
    path = handoff / "manifest.json"
    if not path.is_file():
        item("manifest present", False, str(path))
        return
    manifest = json.loads(path.read_text())
    wrong = []
    for entry in manifest.get("files", []):
        file = handoff / entry["name"]
        if not file.is_file() or hashlib.sha256(file.read_bytes()).hexdigest() != entry["sha256"]:
            wrong.append(entry["name"])
    item("files as the manifest lists them", manifest.get("files") and not wrong,
         f"{len(manifest.get('files', []))} files, commit {manifest.get('commit', '')[:12]}"
         f"{' (dirty)' if manifest.get('dirty') else ''}, signed off {manifest.get('signed_off')}"
         + (f", {len(wrong)} differ {wrong[:3]}" if wrong else ""))

    # Find each grade's constraints and models among the listed files
    listed = {entry["name"]: entry for entry in manifest.get("files", [])}
    for grade in grades:
        names = [f"{TOP}_{grade.view(mode)}.sdc" for mode in FUNCTIONAL_MODES] + [f"{TOP}_shift.sdc"]
        names += [f"{TOP}_{grade.view(mode)}_{corner}.lib" for mode in FUNCTIONAL_MODES
                  for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")]
        missing = [name for name in names if name not in listed]
        untagged = [name for name in names if name in listed and grade.key not in listed[name].get("grades", [])]
        signoff = manifest.get("grades", {}).get(grade.key, {})
        item(f"constraints and models of the {grade.name} in the manifest", not missing and not untagged,
             f"{len(names) - len(missing)} of {len(names)} listed, signed off {signoff.get('signed_off')}"
             + (f", missing {missing[:3]}" if missing else "") + (f", not marked {untagged[:3]}" if untagged else ""))


def layout_from_tools():
    text = (ROOT / "tools" / "tools.mk").read_text()
    match = re.search(r"^LAYOUT\s*:?=\s*(.+)$", text, re.MULTILINE)
    return shlex.split(match.group(1)) if match else []


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views as an integrator reads them.")
    parser.add_argument("--handoff", default="build/handoff", help="hand-off folder")
    parser.add_argument("--interface", default="doc/interface.rst", help="interface page")
    parser.add_argument("--work", default="build/handoff_check", help="folder for the sessions' files and logs")
    parser.add_argument("--grades", nargs="+", default=list(GRADES), help="speed grades to check (75, fast)")
    args = parser.parse_args()
    handoff = Path(args.handoff).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    grades = chosen(args.grades)

    check_manifest(handoff, grades)
    check_pins(handoff, ROOT / args.interface if not Path(args.interface).is_absolute() else Path(args.interface))
    views = [grade.view(mode) for grade in grades for mode in FUNCTIONAL_MODES] + ["shift"]
    crossings = check_sdc_reading(handoff, work, views)
    print("handoff check: periods and bounds of each speed grade", flush=True)
    for grade in grades:
        for mode in FUNCTIONAL_MODES:
            check_grade_figures(handoff, grade, mode, crossings)
    check_grade_figures(handoff, GRADES["75"], "shift", crossings)
    _, lef_pins, _ = read_lef(handoff / f"{TOP}.lef")
    model_figures = check_model(handoff, work, lef_pins, grades, CORNERS)

    # Summarize the figures
    print("handoff check: figures", flush=True)
    for (view, corner), (pessimistic, optimistic, compared, latency, latency_where, raw) in model_figures.items():
        print(f"handoff check:   {view:16} {corner}: model against flat {pessimistic[0] * 1000:+.1f} to "
              f"{optimistic[0] * 1000:+.1f} ps over {compared} port checks ({raw[0] * 1000:+.1f} ps without the top's "
              f"derate), insertion {latency * 1000:+.1f} ps at {latency_where}", flush=True)
    print(f"handoff check: {'PASS' if not failures else 'FAIL'} for the {' and the '.join(grade.name for grade in grades)}" +
          (f" ({len(failures)} failed: {', '.join(failures[:6])})" if failures else ""), flush=True)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
