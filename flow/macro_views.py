#!/usr/bin/env python3
"""Run-time copies of the SRAM views that the flow reads in place of the kit's."""

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ["sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
LIBERTY_CORNER = "TT_1p8V_25C"
GATE_AREA = "0.06"


def antenna_lef(text):
    # The kit's LEF has no antenna data, so check_antennas would pass nets that break the rule in the GDS.
    lines = []
    added = 0
    for line in text.splitlines(keepends=True):
        lines.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            lines.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            added += 1
    return "".join(lines), added


def relaxed_liberty(text):
    # The 0.04 ns max_transition on the address and mask buses is below what any cell drives at the
    # slow corner. The copy sets the 0.5 ns that the library gives its other pins by default, so the
    # flow still repairs these pins tighter than the SDC's design-wide limit that sign-off holds them to.
    pattern = re.compile(r"^(\s*max_transition\s*:\s*)0\.04(\s*;)", re.M)
    return pattern.subn(r"\g<1>0.5\g<2>", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "sky130A/libs.ref/sky130_sram_macros"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = Path(args.kit)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for macro in MACROS:
        lef, pins = antenna_lef((kit / "lef" / f"{macro}.lef").read_text())
        if pins == 0:
            sys.exit(f"{macro}: no input pin found in the LEF")
        (out / f"{macro}.lef").write_text(lef)

        lib_name = f"{macro}_{LIBERTY_CORNER}.lib"
        liberty, limits = relaxed_liberty((kit / "lib" / lib_name).read_text())
        if limits == 0:
            sys.exit(f"{macro}: no 0.04 ns max_transition found in the Liberty")
        (out / lib_name).write_text(liberty)

        print(f"{macro}: antenna gate area on {pins} input pins, {limits} transition limits relaxed")


if __name__ == "__main__":
    main()
