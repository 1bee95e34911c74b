#!/usr/bin/env python3
"""Check a platform copy against the installed kit and the kit update."""

import argparse
import fnmatch
import gzip
import re
import sys
from pathlib import Path

SCALE = 1.12
TOLERANCE = 1e-6
LAYERS = ("M1", "M2", "M3", "M4")
FLOP_GROUPS = ("ff", "ff_bank")
GATES = ("XOR2xp5", "XNOR2xp5")
SLVT_SUFFIX = "_ASAP7_75t_SL"


class CannotCheck(Exception):
    pass


failures = 0


def row(part, item, text, passed):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {part} {item}: {text}")


def read(path):
    if not path.is_file():
        raise CannotCheck(f"no file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def same(value, expected):
    if expected == 0:
        return value == 0
    return abs(value / expected - 1) <= TOLERANCE


def ratio(value, original):
    return f"{value / original:.6f}" if original else "0/0"


# Layer RC, in which every line must be a comment, set_layer_rc or set_wire_rc

def parse_layer_rc(path):
    commands = []
    for number, line in enumerate(read(path).splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        tokens = text.split()
        if tokens[0] not in ("set_layer_rc", "set_wire_rc"):
            raise CannotCheck(f"{path}:{number}: cannot parse: {line}")
        key = None
        figures = {}
        position = 1
        while position < len(tokens):
            option = tokens[position]
            if option in ("-signal", "-clock"):
                key = option
                position += 1
            elif option in ("-layer", "-via") and position + 1 < len(tokens):
                key = tokens[position + 1]
                position += 2
            elif option in ("-resistance", "-capacitance") and position + 1 < len(tokens):
                try:
                    figures[option[1:]] = float(tokens[position + 1])
                except ValueError:
                    raise CannotCheck(f"{path}:{number}: cannot parse: {line}") from None
                position += 2
            else:
                raise CannotCheck(f"{path}:{number}: cannot parse: {line}")
        if key is None or not figures:
            raise CannotCheck(f"{path}:{number}: cannot parse: {line}")
        commands.append((tokens[0], key, figures))
    return commands


def check_layer_rc(kit, copy):
    original = parse_layer_rc(kit / "setRC.tcl")
    patched = parse_layer_rc(copy / "setRC.tcl")
    if [entry[:2] for entry in original] != [entry[:2] for entry in patched]:
        row("setRC.tcl", "commands", "the copy's commands or layers differ from the kit's", False)
        return
    for layer in LAYERS:
        if not any(command == "set_layer_rc" and key == layer and "capacitance" in figures
                   for command, key, figures in original):
            raise CannotCheck(f"the kit's setRC.tcl gives {layer} no capacitance")
    unchanged = 0
    for (command, key, before), (_, _, after) in zip(original, patched):
        if before.keys() != after.keys():
            row("setRC.tcl", key, "the copy gives other figures than the kit", False)
            continue
        for figure, value in before.items():
            scaled = command == "set_layer_rc" and key in LAYERS and figure == "capacitance"
            expected = value * SCALE if scaled else value
            passed = same(after[figure], expected)
            if scaled:
                row("setRC.tcl", f"{key} capacitance",
                    f"{value:g} -> {after[figure]:g}, ratio {ratio(after[figure], value)}", passed)
            elif passed:
                unchanged += 1
            else:
                row("setRC.tcl", f"{command} {key} {figure}", f"{value:g} -> {after[figure]:g}, expected unchanged",
                    False)
    print(f"     setRC.tcl: {unchanged} other figures unchanged")


# Extraction rules

def parse_rules(path):
    """Lines as (kind, tokens); data rows carry their table's metal and kind."""
    lines = []
    metal = kind = table = None
    declared = rows = 0
    text = read(path)
    for number, line in enumerate(text.splitlines(), 1):
        tokens = line.split()
        where = f"{path}:{number}"
        if not tokens:
            continue
        if re.match(r"[-+.\d]", tokens[0]):
            if len(tokens) != 4 or metal is None:
                raise CannotCheck(f"{where}: cannot parse: {line}")
            try:
                values = [float(token) for token in tokens]
            except ValueError:
                raise CannotCheck(f"{where}: cannot parse: {line}") from None
            lines.append(("row", (metal, kind, table, number), values))
            rows += 1
            continue
        if tokens[0] == "Metal" and len(tokens) >= 3 and tokens[1].isdigit():
            metal, kind, table = int(tokens[1]), tokens[2], " ".join(tokens[2:])
        elif tokens[0] == "DIST" and len(tokens) == 5 and tokens[1] == "count" and tokens[3] == "width":
            declared, rows = int(tokens[2]), 0
        elif tokens[:2] == ["END", "DIST"]:
            if rows != declared:
                raise CannotCheck(f"{where}: table holds {rows} rows, its header says {declared}")
        elif tokens[0] == "WIDTH" and len(tokens) >= 4 and tokens[1] == "Table" and tokens[3] == "entries:":
            pass
        elif tokens[0] not in ("Extraction", "DIAGMODEL", "LayerCount", "DensityRate", "DensityModel", "END"):
            raise CannotCheck(f"{where}: cannot parse: {line}")
        lines.append(("text", tokens, None))
    return lines


def routing_widths(lef):
    """Width of each routing layer of the technology LEF, bottom up."""
    widths = []
    layer = None
    routing = False
    for line in read(lef).splitlines():
        tokens = line.split()
        if tokens[:1] == ["LAYER"] and len(tokens) == 2:
            layer, routing = tokens[1], False
        elif tokens[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif routing and tokens[:1] == ["WIDTH"] and len(tokens) >= 2 and layer:
            widths.append((layer, float(tokens[1])))
            layer = None
    return widths


def check_rules(kit, copy):
    original = parse_rules(kit / "rcx_patterns.rules")
    patched = parse_rules(copy / "rcx_patterns.rules")
    if len(original) != len(patched):
        row("rules", "structure", f"{len(patched)} lines against the kit's {len(original)}", False)
        return

    # Metal N of the rules is the Nth routing layer of the technology LEF, so their widths must agree.
    lefs = sorted((kit / "lef").glob("*_tech_*.lef"))
    if len(lefs) != 1:
        raise CannotCheck(f"expected one technology LEF in {kit / 'lef'}, found {len(lefs)}")
    widths = routing_widths(lefs[0])
    metals = {}
    for position, (kind, tokens, _) in enumerate(original):
        if kind == "text" and tokens[:1] == ["Metal"] and tokens[2:] == ["OVER"]:
            following = original[position + 1][1] if position + 1 < len(original) else []
            if following[:1] != ["WIDTH"] or len(following) < 5:
                raise CannotCheck(f"Metal {tokens[1]} OVER has no width table")
            metals[int(tokens[1])] = float(following[4])
    for index, layer in enumerate(LAYERS, 1):
        if index > len(widths) or widths[index - 1][0] != layer or index not in metals:
            raise CannotCheck(f"cannot match Metal {index} of the rules to {layer} of {lefs[0]}")
        if not same(metals[index], widths[index - 1][1]):
            raise CannotCheck(f"Metal {index} is {metals[index]} um wide in the rules, {layer} "
                              f"{widths[index - 1][1]} um in the LEF")

    scaled = {index: [0, 0, None, None] for index in range(1, len(LAYERS) + 1)}
    unchanged = 0
    wrong_rows = {}
    for (kind, key, before), (other_kind, other_key, after) in zip(original, patched):
        if kind != other_kind or (kind == "text" and key != other_key):
            row("rules", "structure", f"line {' '.join(map(str, other_key))} differs from the kit's", False)
            return
        if kind == "text":
            continue
        metal, table_kind, table, number = key
        capacitance = metal in scaled and table_kind != "RESOVER"
        expected = [before[0], before[1] * SCALE, before[2] * SCALE, before[3]] if capacitance else before
        wrong = [column for column in range(4) if not same(after[column], expected[column])]
        if wrong:
            detail = ", ".join(f"column {column + 1} {before[column]:g} -> {after[column]:g}" for column in wrong)
            found = wrong_rows.setdefault((metal, table), [0, 0, number, detail, capacitance])
            found[0] += 1
            continue
        wrong_rows.setdefault((metal, table), [0, 0, None, None, capacitance])[1] += 1
        if not capacitance:
            unchanged += 1
            continue
        summary = scaled[metal]
        summary[0] += 1
        for column in (1, 2):
            if before[column]:
                summary[1] += 1
                value = after[column] / before[column]
                summary[2] = value if summary[2] is None else min(summary[2], value)
                summary[3] = value if summary[3] is None else max(summary[3], value)

    # One row for each table with a wrong figure, naming its first
    for (metal, table), (wrong, right, number, detail, capacitance) in sorted(wrong_rows.items()):
        if wrong:
            goal = f"capacitance times {SCALE}" if capacitance else "unchanged"
            row("rules", f"Metal {metal} {table} line {number}",
                f"{detail}, expected {goal} ({wrong} of {wrong + right} rows wrong)", False)
    for metal, (rows, values, low, high) in scaled.items():
        if not values:
            row("rules", f"Metal {metal}", "no capacitance value scaled", False)
        else:
            print(f"PASS rules Metal {metal}: {rows} rows, {values} nonzero capacitances, ratio {low:.6f} to {high:.6f}")
    print(f"     rules: {unchanged} other rows unchanged")


# Banned cells, found from the kit's Liberty functions, not from name patterns

def kit_cells(kit):
    groups = {}
    libraries = sorted((kit / "lib").rglob("*.lib")) + sorted((kit / "lib").rglob("*.lib.gz"))
    if not libraries:
        raise CannotCheck(f"no Liberty files under {kit / 'lib'}")
    pattern = re.compile(r"^\s*(cell|ff|ff_bank)\s*\(\s*\"?([^\s\",)]*)", re.M)
    for library in libraries:
        cell = None
        for match in pattern.finditer(read(library)):
            if match.group(1) == "cell":
                cell = match.group(2)
                groups.setdefault(cell, set())
            elif cell is not None:
                groups[cell].add(match.group(1))
    lef_only = set()
    for lef in sorted((kit / "lef").glob("*.lef")):
        for name in re.findall(r"^\s*MACRO\s+(\S+)", read(lef), re.M):
            if name not in groups:
                lef_only.add(name)
    return groups, lef_only


def banned_cells(kit):
    groups, lef_only = kit_cells(kit)
    banned = {}
    for cell, found in groups.items():
        if cell.endswith(SLVT_SUFFIX) and found & set(FLOP_GROUPS):
            banned[cell] = "SLVT flip-flop (Liberty ff)"
    # A few flops ship as LEF alone, so their name is all there is to go by.
    for cell in lef_only:
        if cell.endswith(SLVT_SUFFIX) and re.match(r"S?DF", cell):
            banned[cell] = "SLVT flip-flop (LEF only)"
    for cell in list(groups) + sorted(lef_only):
        if cell.split("_ASAP7_75t_")[0] in GATES:
            banned[cell] = cell.split("_ASAP7_75t_")[0]
    for gate in GATES:
        if not any(kind == gate for kind in banned.values()):
            raise CannotCheck(f"the kit has no {gate} cell")
    if not any(kind.startswith("SLVT") for kind in banned.values()):
        raise CannotCheck("the kit has no SLVT flip-flop")
    return banned


def config_dont_use(path):
    patterns = None
    for number, line in enumerate(read(path).splitlines(), 1):
        if "DONT_USE_CELLS" not in line.split("#", 1)[0]:
            continue
        match = re.match(r"\s*(?:export\s+)?DONT_USE_CELLS\s*(\+=|:=|\?=|=)\s*(.*?)\s*$", line.split("#", 1)[0])
        if not match:
            raise CannotCheck(f"{path}:{number}: cannot parse: {line}")
        operator, value = match.groups()
        if operator == "+=":
            patterns = (patterns or []) + value.split()
        elif operator == "?=" and patterns is not None:
            continue
        else:
            patterns = value.split()
    if patterns is None:
        raise CannotCheck(f"{path} sets no DONT_USE_CELLS")
    return patterns


def check_dont_use(kit, copy, lists):
    banned = banned_cells(kit)
    families = sorted(set(banned.values()))
    print(f"     banned cells in the kit: {len(banned)} "
          f"({', '.join(f'{sum(1 for kind in banned.values() if kind == family)} {family}' for family in families)})")
    judged = [(f"{copy / 'config.mk'}", config_dont_use(copy / "config.mk"))]
    for entry in lists:
        name, _, value = entry.partition("=")
        if not value.split():
            raise CannotCheck(f"the don't-use list {name} is empty")
        judged.append((name, value.split()))
    for name, patterns in judged:
        missing = sorted(cell for cell in banned if not any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns))
        for cell in missing:
            row("dont_use", name, f"{cell} ({banned[cell]}) is not in the list", False)
        if not missing:
            row("dont_use", name, f"all {len(banned)} banned cells are in the list", True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=Path, help="installed platform")
    parser.add_argument("--copy", required=True, type=Path, help="updated copy to judge")
    parser.add_argument("--dont-use", action="append", default=[], metavar="NAME=PATTERNS",
                        help="a don't-use list that a flow passes on make's command line")
    arguments = parser.parse_args()

    print(f"kit update of {arguments.copy} against {arguments.kit}")
    for check in (check_layer_rc, check_rules):
        check(arguments.kit, arguments.copy)
    check_dont_use(arguments.kit, arguments.copy, arguments.dont_use)

    if failures:
        print(f"FAIL kit update: {failures} items")
        sys.exit(1)
    print("PASS kit update")


if __name__ == "__main__":
    try:
        main()
    except (CannotCheck, OSError) as error:
        print(f"FAIL kit update: {error}")
        sys.exit(1)
