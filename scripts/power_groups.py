#!/usr/bin/env python3
"""Group the standard-cell power of a sign-off power run's instances.tsv by cell and name."""

import argparse
import gzip
import math
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KIT_CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<vt>SL|L|R|SRAM)$")
MACRO_CELL = re.compile(r"^fakeram\w*$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

# Clock tree above the gates, on clk before the root gate and on core_clk after it
UNGATED_TREE = re.compile(r"^clkbuf_\d+(_\d+)*_(core_)?clk$")

# Buffers that repair and placement add on data nets
DATA_BUFFER = re.compile(r"^(wire|place|input|output|rebuffer|max_length|load_slew|clone|split)(\d+)?$")
HOLD_BUFFER = re.compile(r"^hold\d")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")

NON_LOGIC = ("FILLER", "TAPCELL", "DECAP", "TIELO", "TIEHI")
REGISTER = ("SDF", "DFF", "DHL", "DLL", "ASYNC")


class ParseError(Exception):
    pass


def open_table(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_instances(path):
    rows = []
    with open_table(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise ParseError(f"{path}: missing column(s) {', '.join(missing)} in header {header}")
        index = {name: header.index(name) for name in COLUMNS}

        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ParseError(f"{path}:{number}: {len(fields)} fields, header has {len(header)}: {line!r}")
            try:
                internal, switching, leakage, total = (
                    float(fields[index[name]]) for name in ("internal_w", "switching_w", "leakage_w", "total_w")
                )
            except ValueError as error:
                raise ParseError(f"{path}:{number}: {error}: {line!r}") from None
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise ParseError(f"{path}:{number}: value not finite: {line!r}")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise ParseError(f"{path}:{number}: internal + switching + leakage differs from total: {line!r}")
            rows.append((fields[index["instance"]], fields[index["cell"]], internal + switching, leakage))
    if not rows:
        raise ParseError(f"{path}: no instances")
    return rows


def register_group(name):
    # Yosys keeps the register's RTL name ahead of a $_ suffix; bit and generate indices are folded
    name = name.split("$", 1)[0]
    name = re.sub(r"_reg$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def classify(name, base):
    if base.startswith("ICG"):
        return ("ICGs", base)
    if name.startswith("spare_"):
        return ("spare cells", base)
    if name.startswith("clock_pin") or name.startswith("clock_always_on"):
        return ("clock pin and always-on buffers", base)
    if name.startswith("clock_balance"):
        return ("clock_balance chains", base)
    if UNGATED_TREE.match(name):
        return ("clock tree above the gates", base)
    if name.startswith("clkbuf_"):
        return ("clock tree below the gates", base)
    if base.startswith(REGISTER):
        return ("registers", register_group(name))
    if DATA_BUFFER.match(name):
        return ("data buffers", re.match(r"[a-z_]+", name).group(0))
    if HOLD_BUFFER.match(name):
        return ("hold buffers", base)
    if SYNTHESIS_NAME.match(name.rsplit(".", 1)[-1]):
        return ("other logic", "logic gates")
    if base.startswith("BUF") or base.startswith("HB"):
        raise ParseError(f"buffer {name} ({base}) matches no group: add its name pattern")
    return ("other logic", "logic gates")


def group(rows):
    dynamic = {}
    counts = {}
    leakage = {}
    macros = {}
    for name, cell, power, leak in rows:
        if MACRO_CELL.match(cell):
            entry = macros.setdefault(cell, [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += power
            entry[2] += leak
            continue
        match = KIT_CELL.match(cell)
        if not match:
            raise ParseError(f"instance {name}: cell {cell} is neither a kit cell nor a memory")
        base = match.group("base")
        vt = VT_NAMES[match.group("vt")]
        leakage[vt] = leakage.get(vt, 0.0) + leak
        if base.startswith(NON_LOGIC):
            key = ("other logic", "fill, tap and tie cells")
        else:
            key = classify(name, base)
        dynamic[key] = dynamic.get(key, 0.0) + power
        counts[key] = counts.get(key, 0) + 1
    return dynamic, counts, leakage, macros


GROUP_ORDER = [
    "clock pin and always-on buffers",
    "clock tree above the gates",
    "clock tree below the gates",
    "ICGs",
    "clock_balance chains",
    "data buffers",
    "hold buffers",
    "registers",
    "other logic",
    "spare cells",
]


def print_table(path, rows, registers_shown, macro_assumed):
    dynamic, counts, leakage, macros = group(rows)
    unknown = {key[0] for key in dynamic} - set(GROUP_ORDER)
    if unknown:
        raise ParseError(f"groups without a place in the table: {sorted(unknown)}")

    print(f"# {path}")
    print(f"| group | part | instances | mW |")
    print(f"|---|---|---:|---:|")
    total = 0.0
    for name in GROUP_ORDER:
        parts = sorted(((key[1], value) for key, value in dynamic.items() if key[0] == name), key=lambda item: -item[1])
        if not parts:
            continue
        group_total = sum(value for _, value in parts)
        group_count = sum(counts[(name, part)] for part, _ in parts)
        total += group_total
        print(f"| {name} | all (dynamic) | {group_count} | {group_total * 1e3:.3f} |")
        shown = parts if name != "registers" else parts[:registers_shown]
        for part, value in shown:
            print(f"| | {part} | {counts[(name, part)]} | {value * 1e3:.3f} |")
        rest = parts[len(shown):]
        if rest:
            rest_count = sum(counts[(name, part)] for part, _ in rest)
            print(f"| | {len(rest)} other groups | {rest_count} | {sum(value for _, value in rest) * 1e3:.3f} |")

    leak_total = sum(leakage.values())
    total += leak_total
    print(f"| leakage of standard cells | all | | {leak_total * 1e3:.3f} |")
    for vt, value in sorted(leakage.items(), key=lambda item: -item[1]):
        print(f"| | {vt} | | {value * 1e3:.3f} |")

    if sum(counts.values()) + sum(entry[0] for entry in macros.values()) != len(rows):
        raise ParseError("some instances were left out of the groups")
    print(f"| standard cells in all | | {sum(counts.values())} | {total * 1e3:.3f} |")

    print()
    print("| memory | instances | Liberty dynamic mW | Liberty leakage mW | assumed full access mW | total mW |")
    print("|---|---:|---:|---:|---:|---:|")
    sums = [0, 0.0, 0.0, 0.0]
    for cell in sorted(macros):
        number, power, leak = macros[cell]
        if macro_assumed is not None and cell not in macro_assumed:
            raise ParseError(f"memory {cell} has no entry in [power.macro_mw]")
        assumed = number * macro_assumed[cell] * 1e-3 if macro_assumed is not None else 0.0
        for position, value in enumerate((number, power, leak, assumed)):
            sums[position] += value
        shown = f"{assumed * 1e3:.3f}" if macro_assumed is not None else "not given"
        print(f"| {cell} | {number} | {power * 1e3:.3f} | {leak * 1e3:.3f} | {shown} | {(power + leak + assumed) * 1e3:.3f} |")
    shown = f"{sums[3] * 1e3:.3f}" if macro_assumed is not None else "not given"
    print(f"| all memories | {sums[0]} | {sums[1] * 1e3:.3f} | {sums[2] * 1e3:.3f} | {shown} | {(sums[1] + sums[2] + sums[3]) * 1e3:.3f} |")
    print()
    print(f"standard cells {total * 1e3:.3f} mW, memories {(sums[1] + sums[2] + sums[3]) * 1e3:.3f} mW, "
          f"in all {(total + sums[1] + sums[2] + sums[3]) * 1e3:.3f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off power run (or .tsv.gz)")
    parser.add_argument("--limits", help="limits file whose [power.macro_mw] gives the assumed memory power")
    parser.add_argument("--registers", type=int, default=8, help="register groups listed by name")
    arguments = parser.parse_args()

    macro_assumed = None
    if arguments.limits:
        with open(arguments.limits, "rb") as handle:
            limits = tomllib.load(handle)
        try:
            macro_assumed = limits["power"]["macro_mw"]
        except KeyError:
            sys.exit(f"error: {arguments.limits} has no [power.macro_mw] table")

    try:
        rows = read_instances(arguments.instances)
        print_table(arguments.instances, rows, arguments.registers, macro_assumed)
    except ParseError as error:
        sys.exit(f"error: {error}")


if __name__ == "__main__":
    main()
