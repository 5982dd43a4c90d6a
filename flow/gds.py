#!/usr/bin/env python3
"""GDS merge of the routed design."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

TOP = "panpipe_acq"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
# met1 to met5: pin shapes are copied from datatype 16 to the drawing datatype 20
METAL_LAYERS = (68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
OUTLINE_LAYER = (235, 4)


def fail(message):
    print(f"gds: FAIL: {message}", flush=True)
    sys.exit(1)


def main():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd"
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", default="build/flow/gds")
    parser.add_argument("--tech", default=str(platform / "sky130hd.lyt"))
    parser.add_argument("--tech-lef", default=str(pdk / "sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"))
    parser.add_argument("--cell-lef", default=str(pdk / "sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"))
    parser.add_argument("--sram-lef", default=f"build/kit/{SRAM}.lef")
    parser.add_argument("--cell-gds", default=str(pdk / "sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"))
    parser.add_argument("--sram-gds", default=str(pdk / f"sky130_sram_macros/gds/{SRAM}.gds"))
    args = parser.parse_args()

    inputs = [args.def_file, args.tech, args.tech_lef, args.cell_lef, args.sram_lef, args.cell_gds, args.sram_gds]
    for path in inputs:
        if not Path(path).is_file():
            fail(f"missing {path}")
    Path(args.work).mkdir(parents=True, exist_ok=True)

    # Read the DEF with the platform's layer map and the LEF files by their full paths
    # The technology's own LEF list counts from the DEF's folder, so it is replaced here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(p).resolve()) for p in (args.tech_lef, args.cell_lef, args.sram_lef)]
    options.lefdef_config.read_lef_with_def = False

    # Leave the DEF's blockages out of the GDS
    # They are no mask layers, and the keep-out must stay empty for the part of the chip placed there.
    options.lefdef_config.produce_blockages = False
    options.lefdef_config.produce_placement_blockages = False
    layout = db.Layout()
    layout.dbu = 0.001
    print(f"gds: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.cell(TOP)
    if top is None:
        fail(f"no cell {TOP} in {args.def_file}")

    # Clear the abstract views of the cells and macros, then fill them from their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in (args.cell_gds, args.sram_gds):
        print(f"gds: merging {path}", flush=True)
        layout.read(path)
    empty = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.parent_cells() > 0]
    if empty:
        fail(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    # Copy the block's pin shapes to the drawing datatype, so that wires from above reach them
    copied = 0
    for layer_number in METAL_LAYERS:
        pin = layout.find_layer(layer_number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(layer_number, DRAWING_DATATYPE)
        shapes = top.shapes(pin)
        region = db.Region(shapes)
        top.shapes(drawing).insert(region)
        copied += shapes.size()
    if copied == 0:
        fail("no pin shapes found on datatype 16")
    print(f"gds: {copied} pin shapes copied to datatype {DRAWING_DATATYPE}", flush=True)

    # Draw the outline as the die less the keep-out, the one hard placement blockage of the DEF
    keepouts = re.findall(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                          Path(args.def_file).read_text(), re.MULTILINE)
    if len(keepouts) != 1:
        fail(f"expected one hard placement blockage for the keep-out, found {len(keepouts)}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", Path(args.def_file).read_text(), re.MULTILINE)
    if units is None:
        fail("no UNITS DISTANCE MICRONS in the DEF")
    scale = 1.0 / (int(units.group(1)) * layout.dbu)
    keepout = db.Box(*[round(int(value) * scale) for value in keepouts[0]])
    outline_layer = layout.find_layer(*OUTLINE_LAYER)
    if outline_layer is None or top.shapes(outline_layer).is_empty():
        fail(f"no die outline on {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}")
    outline = db.Region(top.shapes(outline_layer))
    if outline.count() != 1 or not outline.bbox().contains(keepout.p2):
        fail("the die outline is not one box that holds the keep-out's corner")
    top.shapes(outline_layer).clear()
    top.shapes(outline_layer).insert(outline - db.Region(keepout))
    print(f"gds: outline drawn less the keep-out {keepout.to_dtype(layout.dbu)}", flush=True)

    # Keep only the top cell's tree and write it
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())
    layout.write(args.out)
    print(f"gds: wrote {args.out} with {layout.cells()} cells", flush=True)


if __name__ == "__main__":
    main()
