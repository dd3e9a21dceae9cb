#!/usr/bin/env python3
"""Hand-off views of the routed block against its netlist and DEF: Liberty per corner, abstract LEF, SDC."""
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
    """Port bits of the top module, from its declarations."""
    ports = []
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
                            continue
                        low = min(int(msb), int(lsb))
                        high = max(int(msb), int(lsb))
                        ports.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
                elif ports and re.match(r"^\s*(wire|assign|endmodule|\S+\s+\S+\s*\()", line):
                    break
    except OSError as error:
        print(f"FAIL netlist {path}: {error}")
        sys.exit(1)
    return ports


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

    clock_to_output = {}
    for name, pin in pins.items():
        for timing in pin[3]:
            if timing[0] != "timing" or timing[2].get("timing_type") != "rising_edge":
                continue
            for table in timing[3]:
                if table[0] not in ("cell_rise", "cell_fall"):
                    continue
                values = table[2].get("values")
                if not values:
                    return None, f"pin {name}: {table[0]} has no values"
                first = float(values[0].strip('"').split(",")[0])
                clock_to_output[name] = max(first, clock_to_output.get(name, first))
    if not clock_to_output:
        return None, "has no rising_edge arc on any pin"
    worst_pin = max(clock_to_output, key=clock_to_output.get)
    return {"pins": set(pins), "worst": clock_to_output[worst_pin], "worst_pin": worst_pin,
            "outputs": len(clock_to_output)}, None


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
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    arguments = parser.parse_args()

    ports = netlist_ports(arguments.netlist, arguments.top)
    report(len(ports) > 0, f"netlist {arguments.netlist}: {len(ports)} port bits in module {arguments.top}")
    die = def_die_um(arguments.def_file)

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

    # Constraints
    sdc = read_text(arguments.sdc, "sdc")
    clock = re.search(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+\{clk\}\]", sdc, re.M)
    report(clock is not None, f"sdc {arguments.sdc}: create_clock on port clk"
           + (f", period {clock.group(2)} ps" if clock else " not found"))

    if failures:
        print(f"FAIL check_views: {len(failures)} of the checks above failed")
        sys.exit(1)
    print("PASS check_views")


if __name__ == "__main__":
    main()
