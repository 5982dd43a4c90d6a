#!/usr/bin/env python3
"""Run-time copies of the SRAM views."""

import os
import re
import sys
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACROS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros"


def fail(message):
    print(f"kit_views: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def liberty_without_pin_limit(text):
    # Drop the 0.04 ns transition limit on the address and mask buses, which no cell can drive
    # at the slow corner, so that repair stops at it. The SDC keeps a limit on these pins instead.
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.MULTILINE)
    result, count = pattern.subn("", text)
    if count == 0:
        fail("no 0.04 ns max_transition found in the SRAM Liberty")
    if "max_transition       : 0.04" in result or re.search(r"max_transition\s*:\s*0\.04\b", result):
        fail("a 0.04 ns max_transition is left in the SRAM Liberty")
    return result, count


def lef_with_antenna_area(text):
    # Give every input pin a gate area, so that the router protects the nets into the macro.
    if "ANTENNAGATEAREA" in text:
        fail("the SRAM LEF already has antenna values")
    pattern = re.compile(r"^(\s*)DIRECTION INPUT ;[ \t]*\n", re.MULTILINE)
    result, count = pattern.subn(lambda m: f"{m.group(0)}{m.group(1)}ANTENNAGATEAREA 0.06 ;\n", text)
    pins = len(re.findall(r"^\s*PIN\s", text, re.MULTILINE))
    if count == 0:
        fail("no input pin found in the SRAM LEF")
    return result, count, pins


def main():
    output = Path(sys.argv[1] if len(sys.argv) > 1 else "build/kit")
    source_lib = Path(sys.argv[2]) if len(sys.argv) > 2 else MACROS / "lib" / f"{MACRO}_TT_1p8V_25C.lib"
    source_lef = Path(sys.argv[3]) if len(sys.argv) > 3 else MACROS / "lef" / f"{MACRO}.lef"
    for path in (source_lib, source_lef):
        if not path.is_file():
            fail(f"{path} is missing")
    output.mkdir(parents=True, exist_ok=True)

    # write the Liberty copy
    liberty, removed = liberty_without_pin_limit(source_lib.read_text())
    (output / f"{MACRO}.lib").write_text(liberty)
    print(f"kit_views: {output / (MACRO + '.lib')}: {removed} pin transition limits removed")

    # write the LEF copy
    lef, inputs, pins = lef_with_antenna_area(source_lef.read_text())
    (output / f"{MACRO}.lef").write_text(lef)
    print(f"kit_views: {output / (MACRO + '.lef')}: ANTENNAGATEAREA on {inputs} of {pins} pins")


if __name__ == "__main__":
    main()
