#!/usr/bin/env python3
"""Apply the kit update to a run-time copy of the ASAP7 platform."""

import argparse
import datetime
import os
import re
import sys
from pathlib import Path

SCALE = 1.12
LAYERS = ("M1", "M2", "M3", "M4")
RULES_METALS = {1, 2, 3, 4}


class UpdateError(Exception):
    pass


def number(value):
    return f"{value:.9g}"


def write_atomic(path, text):
    staging = path.with_name(f".{path.name}.kit_update")
    staging.write_text(text)
    os.replace(staging, path)


# Layer RC of the flow

def update_layer_rc(source):
    lines = source.splitlines(keepends=True)
    seen = []
    result = []
    for number_of_line, line in enumerate(lines, 1):
        tokens = line.split()
        if not tokens or tokens[0] != "set_layer_rc" or "-layer" not in tokens:
            result.append(line)
            continue
        layer = tokens[tokens.index("-layer") + 1]
        if layer not in LAYERS:
            result.append(line)
            continue
        if "-capacitance" not in tokens:
            raise UpdateError(f"setRC.tcl line {number_of_line}: {layer} has no -capacitance")
        position = tokens.index("-capacitance") + 1
        try:
            capacitance = float(tokens[position])
        except (IndexError, ValueError):
            raise UpdateError(f"setRC.tcl line {number_of_line}: no number after -capacitance") from None
        scaled = number(capacitance * SCALE)
        match = re.match(r"(.*-capacitance\s+)(\S+)(.*)", line, re.S)
        result.append(match.group(1) + scaled + match.group(3))
        seen.append(layer)
        print(f"setRC.tcl {layer}: capacitance {tokens[position]} -> {scaled}")
    for layer in LAYERS:
        if seen.count(layer) != 1:
            raise UpdateError(f"setRC.tcl sets {layer} {seen.count(layer)} times, expected once")
    header = f"# Kit update: {', '.join(LAYERS)} capacitance times {SCALE} (eco/kit_update.py)\n"
    return header + "".join(result)


# Capacitance tables of the extraction rules

def update_rules(source):
    metal = None
    kind = None
    scaled_rows = {metal: 0 for metal in RULES_METALS}
    result = []
    for number_of_line, line in enumerate(source.splitlines(keepends=True), 1):
        tokens = line.split()
        if tokens[:1] == ["Metal"]:
            if len(tokens) < 3 or not tokens[1].isdigit():
                raise UpdateError(f"rules line {number_of_line}: unreadable header: {line.strip()}")
            metal = int(tokens[1])
            kind = tokens[2]
            result.append(line)
            continue
        if tokens[:1] == ["END"]:
            result.append(line)
            continue
        if not tokens or not re.match(r"[-+.\d]", tokens[0]):
            result.append(line)
            continue

        # A row holds a spacing, the coupling and fringe capacitance (diagonal in
        # DIAGUNDER) and a resistance. RESOVER rows hold no capacitance.
        try:
            values = [float(token) for token in tokens]
        except ValueError:
            raise UpdateError(f"rules line {number_of_line}: unreadable row: {line.strip()}") from None
        if len(values) != 4:
            raise UpdateError(f"rules line {number_of_line}: {len(values)} columns, expected 4")
        if metal is None:
            raise UpdateError(f"rules line {number_of_line}: row before any Metal header")
        if metal not in RULES_METALS or kind == "RESOVER":
            result.append(line)
            continue
        row = [tokens[0], number(values[1] * SCALE), number(values[2] * SCALE), tokens[3]]
        result.append(" ".join(row) + "\n")
        scaled_rows[metal] += 1
    for metal, rows in sorted(scaled_rows.items()):
        if rows == 0:
            raise UpdateError(f"rules: no capacitance row of Metal {metal}")
        print(f"rcx_patterns.rules Metal {metal}: {rows} rows scaled by {SCALE}")
    return "".join(result)


# Don't-use list of the copy's configuration

def update_config(source, banned):
    lines = source.splitlines(keepends=True)
    last = max((index for index, line in enumerate(lines)
                if re.match(r"\s*export\s+DONT_USE_CELLS\s*\+?=", line)), default=None)
    if last is None:
        raise UpdateError("config.mk sets no DONT_USE_CELLS")
    added = ["# Kit update: cells banned after the hot-spot review\n",
             f"export DONT_USE_CELLS          += {' '.join(banned)}\n"]
    print(f"config.mk: DONT_USE_CELLS += {' '.join(banned)}")
    return "".join(lines[:last + 1] + added + lines[last + 1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=Path, help="installed platform, read only")
    parser.add_argument("--copy", required=True, type=Path, help="run-time copy to update")
    parser.add_argument("--ban", required=True, nargs="+", help="name patterns of the banned cells")
    arguments = parser.parse_args()

    if arguments.kit.resolve() == arguments.copy.resolve():
        raise UpdateError(f"{arguments.copy} is the installed kit itself")
    names = ("setRC.tcl", "rcx_patterns.rules", "config.mk")
    for name in names:
        for folder in (arguments.kit, arguments.copy):
            if not (folder / name).is_file():
                raise UpdateError(f"no {name} in {folder}")

    # Each file is rebuilt from the installed kit, so a second run does not scale twice.
    updated = {
        "setRC.tcl": update_layer_rc((arguments.kit / "setRC.tcl").read_text()),
        "rcx_patterns.rules": update_rules((arguments.kit / "rcx_patterns.rules").read_text()),
        "config.mk": update_config((arguments.kit / "config.mk").read_text(), arguments.ban),
    }
    for name, text in updated.items():
        write_atomic(arguments.copy / name, text)

    stamp = arguments.copy / "kit_update.txt"
    write_atomic(stamp, "\n".join([
        f"updated {datetime.datetime.now().isoformat(timespec='seconds')} from {arguments.kit}",
        f"capacitance of {' '.join(LAYERS)} times {SCALE}",
        f"banned {' '.join(arguments.ban)}",
        ""]))
    print(f"kit update applied to {arguments.copy}")


if __name__ == "__main__":
    try:
        main()
    except UpdateError as error:
        print(f"kit_update: {error}", file=sys.stderr)
        sys.exit(1)
