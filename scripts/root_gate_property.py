#!/usr/bin/env python3
"""Root clock gate property, added to the flat netlist of spd_engine in Yosys JSON."""

import argparse
import json
import sys

GATE = "ICGx1_ASAP7_75t_L"
MEMORIES = {"fakeram_256x128", "fakeram7_256x256", "fakeram_256x64"}
TOP = "spd_engine"


def fail(message):
    print(f"FAIL root_gate_property: {message}")
    sys.exit(1)


def binary(value):
    return format(value, "032b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as file:
        design = json.load(file)
    module = design["modules"][TOP]
    cells = module["cells"]
    nets = module["netnames"]

    def net(name):
        bits = nets[name]["bits"]
        if len(bits) != 1:
            fail(f"{name} has {len(bits)} bits")
        return bits[0]

    clk = net("clk")
    core_clk = net("core_clk")
    core_enable = net("core_enable")
    scan_en = net("scan_en")
    rst_n = net("rst_n")

    # Root gate
    roots = [name for name, cell in cells.items()
             if cell["type"] == GATE and cell["connections"]["GCLK"] == [core_clk]]
    if len(roots) != 1:
        fail(f"core_clk has {len(roots)} gates")
    root = cells[roots[0]]["connections"]
    if root["CLK"] != [clk] or root["ENA"] != [core_enable]:
        fail(f"{roots[0]} does not gate clk with core_enable")

    # Leaf gates
    leaves = {name: cell for name, cell in cells.items()
              if cell["type"] == GATE and cell["connections"]["CLK"] == [core_clk]}
    leaf_clocks = {cell["connections"]["GCLK"][0] for cell in leaves.values()}

    # Loads on the core clocks. Any other pin that a core clock reaches fails here, because
    # the property would not cover it.
    direct = {}
    memories = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                continue
            if core_clk not in bits and leaf_clocks.isdisjoint(bits):
                continue
            if cell["type"] == GATE and port == "CLK" and bits == [core_clk]:
                continue
            if cell["type"] == "$dff" and port == "CLK":
                if bits == [core_clk]:
                    direct[name] = cell
                continue
            if cell["type"] in MEMORIES and port == "clk":
                memories[name] = cell
                continue
            fail(f"a core clock reaches {cell['type']} {name} on {port}")

    print(f"root_gate_property: {roots[0]} gates core_clk")
    print(f"root_gate_property: {len(leaves)} gates on core_clk, {len(memories)} memories, "
          f"{len(direct)} registers on core_clk itself")
    for name in sorted(direct):
        print(f"root_gate_property: register {name.removeprefix('$driver$')}")

    next_bit = 1 + max(bit for entry in nets.values() for bit in entry["bits"]
                       if isinstance(bit, int))

    def add_net(name, width=1):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        nets[name] = {"hide_name": 0, "bits": bits, "attributes": {}}
        return bits

    # Cells share the name space of nets, so they take internal names
    def add_cell(name, kind, parameters, connections):
        cells[f"$root_gate${name}"] = {"hide_name": 1, "type": kind, "parameters": parameters,
                                       "attributes": {}, "connections": connections}

    def add_gate(name, kind, inputs, output):
        parameters = {"A_SIGNED": binary(0), "A_WIDTH": binary(len(inputs[0])),
                      "Y_WIDTH": binary(len(output))}
        connections = {"A": inputs[0], "Y": output}
        if len(inputs) == 2:
            parameters |= {"B_SIGNED": binary(0), "B_WIDTH": binary(len(inputs[1]))}
            connections["B"] = inputs[1]
        add_cell(name, kind, parameters, connections)

    # Memory read data is free in every cycle
    for name, cell in memories.items():
        read_data = cell["connections"]["rd_out"]
        del cells[name]
        add_cell(name, "$anyseq", {"WIDTH": binary(len(read_data))}, {"Y": read_data})

    # Scan enable held at 0
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = ["0" if bit == scan_en else bit for bit in bits]

    # Loads that need a core clock edge
    wanted = [cell["connections"]["ENA"][0] for cell in leaves.values()]
    wanted += [cell["connections"]["ce_in"][0] for cell in memories.values()]
    for name, cell in direct.items():
        register = name.removeprefix("$driver$")
        connections = cell["connections"]
        change = add_net(f"root_gate.change.{register}", len(connections["Q"]))
        add_gate(f"change.{register}", "$xor", [connections["D"], connections["Q"]], change)
        wanted += change

    update_wanted = add_net("root_gate.update_wanted")
    add_gate("update_wanted", "$reduce_or", [wanted], update_wanted)
    closed = add_net("root_gate.closed")
    add_gate("closed", "$not", [[core_enable]], closed)
    update_lost = add_net("root_gate.update_lost")
    add_gate("update_lost", "$and", [closed, update_wanted], update_lost)
    no_update_lost = add_net("root_gate.no_update_lost")
    add_gate("no_update_lost", "$not", [update_lost], no_update_lost)

    # Reset in the first cycle, and the check in every later one
    first = add_net("root_gate.first_cycle")
    add_cell("first_cycle", "$initstate", {}, {"Y": first})
    later = add_net("root_gate.later_cycle")
    add_gate("later_cycle", "$not", [first], later)
    reset = add_net("root_gate.reset")
    add_gate("reset", "$not", [[rst_n]], reset)
    add_cell("reset_first", "$assume", {}, {"A": reset, "EN": first})
    add_cell("no_update_lost_check", "$assert", {}, {"A": no_update_lost, "EN": later})

    with open(args.output, "w") as file:
        json.dump({"creator": design.get("creator", ""), "modules": {TOP: module}}, file)


if __name__ == "__main__":
    main()
