#!/usr/bin/env python3
"""Bad inputs for eco/check_kit_update.py, each made from an updated platform copy."""

import argparse
import shutil
from pathlib import Path

FILES = ("setRC.tcl", "rcx_patterns.rules", "config.mk")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--kit", required=True, type=Path)
parser.add_argument("--copy", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
arguments = parser.parse_args()


def case(name):
    folder = arguments.out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for file in FILES:
        shutil.copy(arguments.copy / file, folder / file)
    return folder


def first_row(lines, header):
    start = lines.index(header)
    for number in range(start + 1, len(lines)):
        tokens = lines[number].split()
        if len(tokens) == 4 and float(tokens[1]) > 0:
            return number
    raise SystemExit(f"no nonzero row under {header.strip()}")


kit_rules = (arguments.kit / "rcx_patterns.rules").read_text().splitlines(keepends=True)
copy_rules = (arguments.copy / "rcx_patterns.rules").read_text().splitlines(keepends=True)

# One row of an M3 table left at the kit's figures
folder = case("row_reverted")
number = first_row(copy_rules, "Metal 3 OVER 2 UNDER 4\n")
lines = list(copy_rules)
lines[number] = kit_rules[number]
(folder / "rcx_patterns.rules").write_text("".join(lines))
print(f"row_reverted: rules line {number + 1} is the kit's: {kit_rules[number].strip()}")

# A row cut short, which the check must not skip
folder = case("row_cut")
number = first_row(copy_rules, "Metal 2 UNDER 3\n")
lines = list(copy_rules)
lines[number] = " ".join(lines[number].split()[:3]) + "\n"
(folder / "rcx_patterns.rules").write_text("".join(lines))
print(f"row_cut: rules line {number + 1} has three columns")

# The plain SLVT flops dropped from the copy's don't-use list
folder = case("flops_allowed")
config = (folder / "config.mk").read_text()
if " DFF*_ASAP7_75t_SL" not in config:
    raise SystemExit("the copy's config.mk bans no DFF*_ASAP7_75t_SL")
(folder / "config.mk").write_text(config.replace(" DFF*_ASAP7_75t_SL", ""))
print("flops_allowed: DFF*_ASAP7_75t_SL taken out of DONT_USE_CELLS")

# No layer RC file
folder = case("no_layer_rc")
(folder / "setRC.tcl").unlink()
print("no_layer_rc: setRC.tcl removed")
