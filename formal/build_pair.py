#!/usr/bin/env python3
# ============================================================================
# build_pair.py
# Design and mutant netlists joined for the equivalence proof
# ============================================================================

import argparse
import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
MACRO_PREFIX = "RM_IHPSG13_"
FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$dffe": "$dffe", "$adffe": "$adffe"}
CONSTANTS = ("0", "1", "x", "z")


class PairError(Exception):
    pass


def load(path, top):
    with open(path) as handle:
        return json.load(handle)["modules"][top]


def highest_bit(module):
    top = 1
    for port in module["ports"].values():
        top = max([top] + [b for b in port["bits"] if b not in CONSTANTS])
    for net in module["netnames"].values():
        top = max([top] + [b for b in net["bits"] if b not in CONSTANTS])
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            top = max([top] + [b for b in bits if b not in CONSTANTS])
    return top


def binary(value, width):
    return format(value, "0%db" % width)


# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The kit's gate latches GATE | SCE while CLK is low and passes CLK when the
# latch is set. A register behind it is therefore a register on CLK that
# loads only when GATE | SCE was high at the edge. Behind a chain of gates it
# loads when every gate of the chain was open.
def ungate(module, name):
    cells = module["cells"]
    next_bit = highest_bit(module) + 1
    gated = {}
    for cell_name in [n for n, c in cells.items() if c["type"] == GATE_CELL]:
        pins = cells.pop(cell_name)["connections"]
        gated[pins["GCLK"][0]] = (pins["CLK"][0], pins["GATE"][0], pins["SCE"][0])

    def gate_cell(kind, left, right, output):
        return {
            "hide_name": 1, "type": kind,
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": binary(1, 32),
                           "B_WIDTH": binary(1, 32), "Y_WIDTH": binary(1, 32)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [left], "B": [right], "Y": [output]},
        }

    used = set()
    added = {}
    for cell_name, cell in list(cells.items()):
        for pin, bits in list(cell["connections"].items()):
            if not any(b in gated for b in bits):
                continue
            if cell["type"] not in FLOPS or pin != "CLK":
                raise PairError("%s: %s.%s reads a gated clock" % (name, cell_name, pin))
            parameters = cell["parameters"]
            if int(parameters["CLK_POLARITY"], 2) != 1:
                raise PairError("%s: %s is clocked on the falling edge" % (name, cell_name))

            clock = bits[0]
            enable = None
            depth = 0
            while clock in gated:
                used.add(clock)
                clock, gate, test = gated[clock]
                term = next_bit
                added["%s.enable%d" % (cell_name, depth)] = gate_cell("$or", gate, test, term)
                next_bit += 1
                if enable is not None:
                    added["%s.chain%d" % (cell_name, depth)] = gate_cell("$and", enable, term,
                                                                        next_bit)
                    term = next_bit
                    next_bit += 1
                enable = term
                depth += 1

            if "EN" in cell["connections"]:
                if int(parameters["EN_POLARITY"], 2) != 1:
                    raise PairError("%s: %s has a low-active enable" % (name, cell_name))
                added["%s.enable_and" % cell_name] = gate_cell(
                    "$and", cell["connections"]["EN"][0], enable, next_bit)
                enable = next_bit
                next_bit += 1
            cell["type"] = FLOPS[cell["type"]]
            parameters["EN_POLARITY"] = "1"
            cell["connections"]["CLK"] = [clock]
            cell["connections"]["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
    cells.update(added)

    idle = set(gated) - used
    if idle:
        raise PairError("%s: %d gates drive no register" % (name, len(idle)))
    return len(gated)


# ----------------------------------------------------------------------------
# Pair
# ----------------------------------------------------------------------------

def rename_bits(bits, table):
    return [table.get(b, b) if b not in CONSTANTS else b for b in bits]


def net_bits(module, name, label):
    if name not in module["netnames"]:
        raise PairError("%s has no net %s" % (label, name))
    return module["netnames"][name]["bits"]


def macro_pins(cell):
    return [(pin, cell["connections"][pin]) for pin in sorted(cell["connections"])
            if cell["port_directions"][pin] == "input"]


def compare(cells, name, left, right, output):
    cells[name] = {
        "hide_name": 0, "type": "$ne",
        "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": binary(len(left), 32),
                       "B_WIDTH": binary(len(right), 32), "Y_WIDTH": binary(1, 32)},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": left, "B": right, "Y": [output]},
    }


def join(gold, mutant, cuts, observed):
    offset = highest_bit(gold)
    table = {}
    for bit in range(2, highest_bit(mutant) + 1):
        table[bit] = bit + offset

    # shared inputs
    for port_name, port in mutant["ports"].items():
        gold_port = gold["ports"].get(port_name)
        if gold_port is None or gold_port["direction"] != port["direction"]:
            raise PairError("port %s differs" % port_name)
        if port["direction"] == "input":
            for bit, gold_bit in zip(port["bits"], gold["ports"][port_name]["bits"]):
                table[bit] = gold_bit

    # The macros read the same data in both, so each macro's output becomes a
    # shared input and its input pins are compared
    macro_data = []
    gold_pins = []
    mutant_pins = []
    macros = sorted(n for n, c in gold["cells"].items() if c["type"].startswith(MACRO_PREFIX))
    for cell_name in macros:
        gold_cell = gold["cells"].pop(cell_name)
        mutant_cell = mutant["cells"].pop(cell_name, None)
        if mutant_cell is None or mutant_cell["type"] != gold_cell["type"]:
            raise PairError("macro %s differs" % cell_name)
        for pin, direction in gold_cell["port_directions"].items():
            if direction == "output":
                gold_bits = gold_cell["connections"][pin]
                for bit, gold_bit in zip(mutant_cell["connections"][pin], gold_bits):
                    table[bit] = gold_bit
                macro_data += gold_bits
        for pin, bits in macro_pins(gold_cell):
            gold_pins += bits
        for pin, bits in macro_pins(mutant_cell):
            mutant_pins += bits
    mutant_pins = rename_bits(mutant_pins, table)
    if [n for n, c in mutant["cells"].items() if c["type"].startswith(MACRO_PREFIX)]:
        raise PairError("the mutant has macros that the design lacks")

    # Cut points: the mutant's readers take the design's nets instead
    readers = {}
    cut_gold = []
    cut_mutant = []
    for name in cuts:
        gold_bits = net_bits(gold, name, "the design")
        mutant_bits = rename_bits(net_bits(mutant, name, "the mutant"), table)
        cut_gold += gold_bits
        cut_mutant += mutant_bits
        for bit, gold_bit in zip(mutant_bits, gold_bits):
            readers[bit] = gold_bit

    next_bit = highest_bit(mutant) + offset + 1
    cells = {}
    for cell_name, cell in gold["cells"].items():
        cells["gold." + cell_name] = cell
    rewired = 0
    for cell_name, cell in mutant["cells"].items():
        connections = {}
        for pin, bits in cell["connections"].items():
            bits = rename_bits(bits, table)
            if cell["port_directions"][pin] == "input":
                moved = [readers.get(b, b) if b not in CONSTANTS else b for b in bits]
                rewired += sum(1 for a, b in zip(bits, moved) if a != b)
                bits = moved
            connections[pin] = bits
        cell = dict(cell, connections=connections)
        cells["mutant." + cell_name] = cell
    if cuts and not rewired:
        raise PairError("no reader of the cut nets in the mutant")

    ports = {}
    netnames = {}

    def output(name, bits):
        ports[name] = {"direction": "output", "bits": bits}

    def flag(name):
        nonlocal next_bit
        bit = next_bit
        next_bit += 1
        output(name, [bit])
        return bit

    for port_name, port in gold["ports"].items():
        if port["direction"] == "input":
            ports[port_name] = port
    ports["macro_data"] = {"direction": "input", "bits": macro_data}

    gold_outputs = []
    mutant_outputs = []
    for port_name, port in gold["ports"].items():
        if port["direction"] == "output":
            gold_outputs += port["bits"]
            mutant_outputs += rename_bits(mutant["ports"][port_name]["bits"], table)
    compare(cells, "compare.outputs", gold_outputs, mutant_outputs, flag("outputs_differ"))
    compare(cells, "compare.pins", gold_pins, mutant_pins, flag("pins_differ"))
    if cuts:
        compare(cells, "compare.cut", cut_gold, cut_mutant, flag("cut_differ"))
    for alias, name in observed:
        bits = net_bits(gold, name, "the design")
        if len(bits) != 1:
            raise PairError("observed net %s is %d bits wide" % (name, len(bits)))
        output(alias, bits)

    for net_name, net in gold["netnames"].items():
        netnames["gold." + net_name] = net
    for net_name, net in mutant["netnames"].items():
        netnames["mutant." + net_name] = dict(net, bits=rename_bits(net["bits"], table))
    for port_name, port in ports.items():
        netnames.setdefault(port_name, {"hide_name": 0, "bits": port["bits"], "attributes": {}})

    return {"attributes": {"top": "00000000000000000000000000000001"}, "ports": ports,
            "cells": cells, "netnames": netnames}, len(macros), rewired


def main(argv):
    parser = argparse.ArgumentParser(description="Join the design and a mutant for a proof")
    parser.add_argument("gold")
    parser.add_argument("mutant")
    parser.add_argument("out")
    parser.add_argument("--top", default="hdrm")
    parser.add_argument("--cut", action="append", default=[])
    parser.add_argument("--observe", action="append", default=[], metavar="ALIAS=NET")
    arguments = parser.parse_args(argv[1:])

    try:
        gold = load(arguments.gold, arguments.top)
        mutant = load(arguments.mutant, arguments.top)
        gates = ungate(gold, "design")
        ungate(mutant, "mutant")
        observed = [tuple(item.split("=", 1)) for item in arguments.observe]
        pair, macros, rewired = join(gold, mutant, arguments.cut, observed)
    except PairError as error:
        print("build_pair: %s" % error)
        return 1

    with open(arguments.out, "w") as handle:
        json.dump({"creator": "build_pair.py", "modules": {"hdrm_pair": pair}}, handle)
    print("build_pair: %d clock gates each, %d shared macros, %d mutant pins on cut nets"
          % (gates, macros, rewired))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
