#!/usr/bin/env python3
# ============================================================================
# lef_pins.py
# Signal pin table of the hand-off LEF
# ============================================================================

import argparse
import sys
import textwrap

EDGE_ORDER = ["west", "east", "south", "north"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------
def tokenize(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            tokens.append((word, number))
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def at_end(self):
        return self.index >= len(self.tokens)

    def line(self):
        if self.at_end():
            return "end of file"
        return "line %d" % self.tokens[self.index][1]

    def next(self):
        if self.at_end():
            raise LefError("unexpected end of file")
        word = self.tokens[self.index][0]
        self.index += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name):
        while not self.at_end():
            word = self.next()
            if word == "END" and not self.at_end() and self.tokens[self.index][0] == name:
                self.index += 1
                return
        raise LefError("%s has no END %s" % (name, name))


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise LefError("%s: '%s' is not a number" % (where, word))


# ----------------------------------------------------------------------------
# Macro
# ----------------------------------------------------------------------------
def read_port(reader, pin):
    shapes = []
    layer = None
    while True:
        where = reader.line()
        word = reader.next()
        if word == "END":
            return shapes
        words = reader.statement()
        if word == "LAYER":
            layer = words[0]
        elif word == "RECT":
            if words and words[0] == "MASK":
                words = words[2:]
            if len(words) != 4 or layer is None:
                raise LefError("%s: pin %s has a RECT that can't be read" % (where, pin))
            shapes.append((layer, [number(value, where) for value in words]))
        elif word == "CLASS":
            continue
        else:
            raise LefError("%s: pin %s has a %s shape, which the table can't place" % (where, pin, word))


def read_pin(reader, name):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        where = reader.line()
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise LefError("%s: pin %s ends with another name" % (where, name))
            return pin
        if word == "PORT":
            pin["shapes"].extend(read_port(reader, name))
            continue
        words = reader.statement()
        if word == "DIRECTION":
            pin["direction"] = words[0]
        elif word == "USE":
            pin["use"] = words[0]
        elif word == "SHAPE" or word.startswith("ANTENNA") or word in ("TAPERRULE", "NETEXPR", "PROPERTY"):
            continue
        else:
            raise LefError("%s: unknown statement %s in pin %s" % (where, word, name))


def read_macro(reader, name):
    macro = {"name": name, "origin": (0.0, 0.0), "size": None, "pins": []}
    while True:
        where = reader.line()
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise LefError("%s: macro %s ends with another name" % (where, name))
            return macro
        if word == "PIN":
            macro["pins"].append(read_pin(reader, reader.next()))
            continue
        if word == "OBS":
            while reader.next() != "END":
                reader.statement()
            continue
        words = reader.statement()
        if word == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                raise LefError("%s: SIZE can't be read" % where)
            macro["size"] = (number(words[0], where), number(words[2], where))
        elif word == "ORIGIN":
            macro["origin"] = (number(words[0], where), number(words[1], where))
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "DENSITY"):
            continue
        else:
            raise LefError("%s: unknown statement %s in macro %s" % (where, word, name))


def read_lef(text, wanted):
    reader = Reader(tokenize(text))
    found = None
    while not reader.at_end():
        where = reader.line()
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            if name == wanted:
                found = read_macro(reader, name)
            else:
                reader.skip_to_end(name)
        elif word == "END":
            block = reader.next()
            if block == "LIBRARY":
                break
            raise LefError("%s: END %s outside a block" % (where, block))
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_to_end(word)
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            reader.skip_to_end(reader.next())
        else:
            reader.statement()
    if found is None:
        raise LefError("no MACRO %s in the LEF" % wanted)
    if found["size"] is None:
        raise LefError("MACRO %s has no SIZE" % wanted)
    return found


# ----------------------------------------------------------------------------
# Pin places
# ----------------------------------------------------------------------------
def place(pin, macro):
    if pin["direction"] not in DIRECTIONS:
        raise LefError("pin %s has no known DIRECTION" % pin["name"])
    if len(pin["shapes"]) != 1:
        raise LefError("pin %s has %d shapes, the table takes one" % (pin["name"], len(pin["shapes"])))
    layer, (x1, y1, x2, y2) = pin["shapes"][0]
    width, height = macro["size"]
    x1, x2 = sorted((x1 + macro["origin"][0], x2 + macro["origin"][0]))
    y1, y2 = sorted((y1 + macro["origin"][1], y2 + macro["origin"][1]))
    touching = []
    if abs(x1) < 1e-6:
        touching.append(("west", (y1 + y2) / 2, y2 - y1, x2 - x1))
    if abs(x2 - width) < 1e-6:
        touching.append(("east", (y1 + y2) / 2, y2 - y1, x2 - x1))
    if abs(y1) < 1e-6:
        touching.append(("south", (x1 + x2) / 2, x2 - x1, y2 - y1))
    if abs(y2 - height) < 1e-6:
        touching.append(("north", (x1 + x2) / 2, x2 - x1, y2 - y1))
    if len(touching) != 1:
        raise LefError("pin %s lies on %d edges of the outline, not one" % (pin["name"], len(touching)))
    edge, position, along, depth = touching[0]
    return {"name": pin["name"], "direction": DIRECTIONS[pin["direction"]], "edge": edge,
            "layer": layer, "position": position, "along": along, "depth": depth}


def natural_key(name):
    if name.endswith("]") and "[" in name:
        base, index = name[:-1].split("[", 1)
        if index.isdigit():
            return (base, int(index))
    return (name, -1)


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def decimals(values):
    if all(abs(round(value, 2) - value) < 1e-6 for value in values):
        return 2
    return 3


def grid_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule, "| " + " | ".join(cell.ljust(width) for cell, width in zip(header, widths)) + " |",
             rule.replace("-", "=")]
    for row in rows:
        lines.append("| " + " | ".join(cell.ljust(width) for cell, width in zip(row, widths)) + " |")
        lines.append(rule)
    return lines


def write_table(macro, pins, lef_name):
    rows = sorted(pins, key=lambda pin: (EDGE_ORDER.index(pin["edge"]), pin["position"],
                                         natural_key(pin["name"])))
    places = decimals([pin["position"] for pin in rows])
    sizes = decimals([pin["along"] for pin in rows] + [pin["depth"] for pin in rows])
    table = []
    for pin in rows:
        table.append(["``%s``" % pin["name"], pin["direction"], pin["edge"], pin["layer"],
                      "{:,.{}f}".format(pin["position"], places),
                      "{:.{}f}".format(pin["along"], sizes), "{:.{}f}".format(pin["depth"], sizes)])
    width, height = macro["size"]
    counts = ["%d on the %s edge" % (sum(1 for pin in rows if pin["edge"] == edge), edge)
              for edge in EDGE_ORDER if any(pin["edge"] == edge for pin in rows)]
    if len(counts) > 1:
        counts = [", ".join(counts[:-1]) + " and " + counts[-1]]
    intro = ("The hand-off LEF gives macro ``{}`` a size of {:,.2f} x {:,.2f} um, with its "
             "origin at the lower-left corner. It has {} signal pins: {}. Each pin is one "
             "rectangle at the outline. The table lists them by edge, in the order of their "
             "centres along it (x on the south and north edges, y on the west and east edges). "
             "Width is measured along the edge and depth into the block.").format(
                 macro["name"], width, height, len(rows), counts[0])
    lines = [
        ".. " + "=" * 76,
        ".. integration_pins.rst",
        ".. Signal pins of the hand-off LEF",
        ".. " + "=" * 76,
        ".. Generated by scripts/lef_pins.py from the hand-off LEF (%s) by" % lef_name,
        ".. make pins-table. Do not edit by hand.",
        "",
    ]
    lines += textwrap.wrap(intro, 78) + [""]
    lines += grid_table(["Pin", "Dir", "Edge", "Layer", "Centre (um)", "Width (um)", "Depth (um)"], table)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the signal pin table of a block's abstract LEF")
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", default="hdrm")
    args = parser.parse_args()
    try:
        with open(args.lef) as handle:
            macro = read_lef(handle.read(), args.macro)
        signals = [pin for pin in macro["pins"] if pin["use"] not in ("POWER", "GROUND")]
        if not signals:
            raise LefError("MACRO %s has no signal pins" % args.macro)
        text = write_table(macro, [place(pin, macro) for pin in signals], args.lef.split("/")[-1])
    except (OSError, LefError) as error:
        print("lef_pins FAIL: %s: %s" % (args.lef, error), file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print("lef_pins: %d signal pins of %s written to %s" % (len(signals), args.macro, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
