#!/usr/bin/env python3
"""Hand-off views of the routed block against its netlist, DEF and own timing: Liberty per corner, abstract LEF, SDC."""
import argparse
import re
import sys

# Each corner's worst clk-to-output must exceed the next one's by this factor.
# A model written with several corners loaded takes the slow arrival and only the
# last driver's table of its own corner, so it comes within 1% of the slow model;
# adjacent corners of the kit differ by more than 20%.
CORNER_ORDER = ["SS", "TT", "FF"]
CORNER_RATIO = 1.10
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SIZE_TOLERANCE_UM = 0.0005

# A model arc may differ from the block's own timing by at most this much. The reference
# comes from the same timer, database and parasitics under the model's conditions, so
# what is left is the model's linear load table between its points, its lumped load on
# the last driver, and rounding: up to 0.05 ps on final-04. An arc a corner off, a load
# counted twice (7 ps and more) or a driving cell left on clk (about 25 ps) exceeds it.
ARC_TOLERANCE_PS = 1.0

failures = []


def report(passed, message):
    print(("PASS " if passed else "FAIL ") + message)
    if not passed:
        failures.append(message)


def read_text(path, what):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        print(f"FAIL {what} {path}: {error}")
        sys.exit(1)


def netlist_ports(path, top):
    """Port bits of the top module and their directions, from its declarations."""
    ports = []
    directions = {}
    in_top = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    try:
        with open(path) as file:
            for line in file:
                if not in_top:
                    in_top = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
                    continue
                match = declaration.match(line)
                if match:
                    direction, msb, lsb, names = match.groups()
                    for name in names.split(","):
                        name = name.strip()
                        if msb is None:
                            ports.append(name)
                            directions[name] = direction
                            continue
                        low = min(int(msb), int(lsb))
                        high = max(int(msb), int(lsb))
                        for bit in range(low, high + 1):
                            ports.append(f"{name}[{bit}]")
                            directions[f"{name}[{bit}]"] = direction
                elif ports and re.match(r"^\s*(wire|assign|endmodule|\S+\s+\S+\s*\()", line):
                    break
    except OSError as error:
        print(f"FAIL netlist {path}: {error}")
        sys.exit(1)
    return ports, directions


def def_die_um(path):
    """Die width and height in um, from the DEF header."""
    units = None
    with open(path) as file:
        for line in file:
            units_match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if units_match:
                units = int(units_match.group(1))
            die_match = re.match(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if die_match and units:
                x0, y0, x1, y1 = (int(value) for value in die_match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith("COMPONENTS"):
                break
    print(f"FAIL def {path}: no UNITS and DIEAREA before COMPONENTS")
    sys.exit(1)


def liberty_groups(text):
    """Liberty as nested groups: (name, argument, attributes, children)."""
    token = re.compile(r'\s*(?:(\})|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;\n]*);?)')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = token.match(text, position)
        if not match:
            raise ValueError(f"unparsed text at character {position}: {text[position:position + 60]!r}")
        close, name, argument, opener, attribute, value = match.groups()
        if close:
            if len(stack) == 1:
                raise ValueError(f"unmatched brace at character {position}")
            stack.pop()
        elif name and opener == "{":
            group = (name, argument.strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif name:
            stack[-1][2].setdefault(name, []).append(argument.strip())
        else:
            stack[-1][2][attribute] = value.strip().strip('"')
        position = match.end()
    if len(stack) != 1:
        raise ValueError("unclosed group at end of file")
    return root


def liberty_model(path, top):
    """Pin names and the worst clk-to-output delay (ps, at the first load point) of the top cell."""
    try:
        root = liberty_groups(read_text(path, "liberty"))
    except ValueError as error:
        return None, f"does not parse: {error}"
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        return None, f"holds {len(libraries)} libraries, not 1"
    library = libraries[0]
    if library[2].get("time_unit") != "1ps":
        return None, f"time_unit is {library[2].get('time_unit')!r}, not 1ps"
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == top]
    if len(cells) != 1:
        return None, f"holds no cell {top}"

    pins = {}
    for group in cells[0][3]:
        if group[0] == "pin":
            pins[group[1]] = group
        elif group[0] == "bus":
            for member in group[3]:
                if member[0] == "pin":
                    pins[member[1]] = member

    # arcs[(kind, pin, edge)] = (loads, delays); checks are scalars with loads None
    kinds = {"rising_edge": "clock_to_output", "setup_rising": "setup", "hold_rising": "hold"}
    tables = {"cell_rise": "rise", "cell_fall": "fall", "rise_constraint": "rise", "fall_constraint": "fall"}
    arcs = {}
    clock_to_output = {}
    for name, pin in pins.items():
        for timing in pin[3]:
            kind = kinds.get(timing[2].get("timing_type")) if timing[0] == "timing" else None
            if kind is None:
                continue
            for table in timing[3]:
                if table[0] not in tables:
                    continue
                try:
                    values = numbers(table[2].get("values"))
                    loads = numbers(table[2]["index_1"]) if "index_1" in table[2] else None
                except ValueError as error:
                    return None, f"pin {name}: {table[0]} {error}"
                if (loads is None and len(values) != 1) or (loads is not None and len(loads) != len(values)):
                    return None, f"pin {name}: {table[0]} has {len(values)} values for its index"
                arcs[(kind, name, tables[table[0]])] = (loads, values)
                if kind == "clock_to_output":
                    clock_to_output[name] = max(values[0], clock_to_output.get(name, values[0]))
    if not clock_to_output:
        return None, "has no rising_edge arc on any pin"
    worst_pin = max(clock_to_output, key=clock_to_output.get)
    return {"pins": set(pins), "worst": clock_to_output[worst_pin], "worst_pin": worst_pin,
            "outputs": len(clock_to_output), "arcs": arcs}, None


def numbers(attribute):
    """Floats of a complex attribute such as values("1.0, 2.0")."""
    if not attribute:
        raise ValueError("has no values")
    text = " ".join(attribute).replace('"', " ").replace(",", " ")
    return [float(value) for value in text.split()]


def at_load(loads, values, load):
    """A load table at one load, linear between its points and beyond its ends."""
    if loads is None:
        return values[0]
    index = 0
    while index < len(loads) - 2 and load > loads[index + 1]:
        index += 1
    low, high = loads[index], loads[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (load - low) / (high - low)


def read_reference(path):
    """Port timing of the block under the model's conditions, written by flow/scripts/views.tcl."""
    rows = []
    text = read_text(path, "reference")
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != ["kind", "port", "edge", "ps", "load_ff"]:
        print(f"FAIL reference {path}: no header line")
        sys.exit(1)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            kind, port, edge, value, load = fields
            if kind not in ("clock_to_output", "setup", "hold") or edge not in ("rise", "fall"):
                raise ValueError
            rows.append((kind, port, edge, float(value), None if load == "-" else float(load)))
        except ValueError:
            print(f"FAIL reference {path} line {number}: cannot read {line!r}")
            sys.exit(1)
    return rows


def check_arcs(corner, model, reference, inputs, outputs):
    """Every arc of the model against the block's own timing at that corner."""
    worst = {}
    over = {"clock_to_output": 0, "setup": 0, "hold": 0}
    compared = dict(over)
    missing = []
    seen = set()
    for kind, port, edge, value, load in reference:
        seen.add((kind, port, edge))
        arc = model["arcs"].get((kind, port, edge))
        if arc is None:
            missing.append(f"{kind} {port} {edge}")
            continue
        difference = at_load(*arc, load if load is not None else 0.0) - value
        compared[kind] += 1
        over[kind] += abs(difference) > ARC_TOLERANCE_PS
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port, edge, value)
    extra = sorted(f"{kind} {port} {edge}" for kind, port, edge in set(model["arcs"]) - seen)
    report(not missing, f"liberty {corner}: {len(reference) - len(missing)} of {len(reference)} reference arcs in the model"
           + (f", missing {' '.join(missing[:4])}" if missing else ""))
    report(not extra, f"liberty {corner}: {len(extra)} model arcs without a reference"
           + (f" ({' '.join(extra[:4])})" if extra else ""))

    # Every data port is covered in both edges
    expected = {("clock_to_output", port, edge) for port in outputs for edge in ("rise", "fall")}
    expected |= {(kind, port, edge) for port in inputs for kind in ("setup", "hold") for edge in ("rise", "fall")}
    uncovered = sorted(f"{kind} {port} {edge}" for kind, port, edge in expected - seen)
    report(not uncovered, f"reference {corner}: {len(expected) - len(uncovered)} of {len(expected)} port arcs"
           + (f", missing {' '.join(uncovered[:4])}" if uncovered else ""))

    for kind in ("clock_to_output", "setup", "hold"):
        if kind not in worst:
            report(False, f"liberty {corner}: no {kind} arc compared")
            continue
        difference, port, edge, value = worst[kind]
        report(over[kind] == 0,
               f"liberty {corner} {kind}: {over[kind]} of {compared[kind]} arcs beyond {ARC_TOLERANCE_PS} ps of the block,"
               f" worst {difference:+.3f} ps at {port} {edge} (block {value:.1f} ps)")


def lef_macro(path, top):
    """SIZE, PIN names and OBS layers of the macro."""
    text = read_text(path, "lef")
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        return None
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", body, re.M))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructed = set()
    if obstruction:
        obstructed = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", obstruction.group(1), re.M))
    return {"size": size and (float(size.group(1)), float(size.group(2))), "pins": pins,
            "obstructed": obstructed}


def check_port_list(what, ports, names):
    missing = [port for port in ports if port not in names]
    extra = sorted(names - set(ports))
    message = f"{what}: {len(ports) - len(missing)} of {len(ports)} netlist ports as pins"
    if extra:
        message += f" ({len(extra)} more: {' '.join(extra[:6])})"
    if missing:
        message += f", missing {' '.join(missing[:8])}"
    report(not missing, message)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", action="append", default=[], required=True, metavar="MODE=FILE")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--reference", action="append", default=[], metavar="CORNER=FILE",
                        help="the block's port timing at that corner under the model's conditions")
    arguments = parser.parse_args()

    ports, directions = netlist_ports(arguments.netlist, arguments.top)
    report(len(ports) > 0, f"netlist {arguments.netlist}: {len(ports)} port bits in module {arguments.top}")
    inputs = [port for port in ports if directions[port] == "input" and port != "clk"]
    outputs = [port for port in ports if directions[port] == "output"]
    die = def_die_um(arguments.def_file)
    references = dict(entry.partition("=")[::2] for entry in arguments.reference)

    # Liberty per corner
    models = {}
    for entry in arguments.liberty:
        corner, _, path = entry.partition("=")
        model, problem = liberty_model(path, arguments.top)
        if problem:
            report(False, f"liberty {corner} {path} {problem}")
            continue
        report(True, f"liberty {corner} {path}: cell {arguments.top}")
        check_port_list(f"liberty {corner}", ports, model["pins"])
        print(f"     {corner} worst clk-to-output {model['worst']:.1f} ps at {model['worst_pin']} "
              f"({model['outputs']} outputs, first load point of each table)")
        models[corner] = model
        if corner not in references:
            report(False, f"liberty {corner}: no reference timing to hold it to")
            continue
        check_arcs(corner, model, read_reference(references[corner]), inputs, outputs)

    for corner in sorted(set(references) - {entry.partition("=")[0] for entry in arguments.liberty}):
        report(False, f"reference {corner}: no Liberty model of that corner")

    ordered = [corner for corner in CORNER_ORDER if corner in models]
    for required in ("SS", "FF"):
        if required not in models:
            report(False, f"clk-to-output order: no readable {required} model")
    for slower, faster in zip(ordered, ordered[1:]):
        slow = models[slower]["worst"]
        fast = models[faster]["worst"]
        report(slow >= CORNER_RATIO * fast,
               f"worst clk-to-output {slower} {slow:.1f} ps >= {CORNER_RATIO:.2f} x {faster} {fast:.1f} ps"
               f" (ratio {slow / fast:.3f})")

    # Abstract LEF
    macro = lef_macro(arguments.lef, arguments.top)
    if macro is None:
        report(False, f"lef {arguments.lef}: no MACRO {arguments.top}")
    else:
        size = macro["size"]
        if size is None:
            report(False, f"lef {arguments.lef}: MACRO {arguments.top} has no SIZE")
        else:
            same = all(abs(lef - def_value) <= SIZE_TOLERANCE_UM for lef, def_value in zip(size, die))
            report(same, f"lef SIZE {size[0]} by {size[1]} um against the DEF's die {die[0]} by {die[1]} um")
        check_port_list("lef", ports, macro["pins"])
        missing_layers = [layer for layer in ROUTING_LAYERS if layer not in macro["obstructed"]]
        report(not missing_layers, f"lef OBS on {' '.join(ROUTING_LAYERS)}"
               + (f", missing {' '.join(missing_layers)}" if missing_layers else ""))

    # Constraints of each mode
    for entry in arguments.sdc:
        mode, _, path = entry.partition("=")
        sdc = read_text(path, "sdc")
        clock = re.search(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+\{clk\}\]", sdc, re.M)
        report(clock is not None, f"sdc {mode} {path}: create_clock on port clk"
               + (f", period {clock.group(2)} ps" if clock else " not found"))

    if failures:
        print(f"FAIL check_views: {len(failures)} of the checks above failed")
        sys.exit(1)
    print("PASS check_views")


if __name__ == "__main__":
    main()
