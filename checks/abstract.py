#!/usr/bin/env python3
# ============================================================================
# abstract.py
# Slice abstract and pin order held to a reference
# ============================================================================

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

CHECK = "abstract"
LISTED = 20
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}

# Coordinates are compared as whole database units of 0.001 um
DBU_PER_UM = 1000


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------
def tokens_of(path):
    """Every token of a LEF file with its line number, comments removed."""
    found = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0]
        for token in text.replace(";", " ; ").split():
            found.append((token, number))
    return found


class Statement:
    def __init__(self, words, line):
        self.words = words
        self.line = line

    @property
    def keyword(self):
        return self.words[0]


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.position = 0

    def fail(self, line, text):
        raise CannotRun(f"input  {self.path} line {line}: {text}")

    def next_statement(self, block_words):
        """One statement up to its semicolon, or a block header or END line."""
        if self.position >= len(self.tokens):
            line = self.tokens[-1][1] if self.tokens else 0
            self.fail(line, "the file ends inside a statement or block")
        first, line = self.tokens[self.position]
        if first in block_words or first == "END":
            words = []
            while self.position < len(self.tokens) and self.tokens[self.position][1] == line \
                    and self.tokens[self.position][0] != ";":
                words.append(self.tokens[self.position][0])
                self.position += 1
            return Statement(words, line)
        words = []
        while self.position < len(self.tokens):
            token = self.tokens[self.position][0]
            self.position += 1
            if token == ";":
                if not words:
                    self.fail(line, "a semicolon ends an empty statement")
                return Statement(words, line)
            words.append(token)
        self.fail(line, f"'{first}' has no closing semicolon")

    def done(self):
        return self.position >= len(self.tokens)


def micron_units(text, reader, line):
    try:
        value = Decimal(text) * DBU_PER_UM
    except InvalidOperation:
        reader.fail(line, f"'{text}' is not a number")
    if value != value.to_integral_value():
        reader.fail(line, f"{text} is not on the 0.001 um grid")
    return int(value)


def micron_text(units):
    return f"{Decimal(units) / DBU_PER_UM:f}"


def read_lef(path):
    if not path.is_file():
        raise CannotRun(f"input  {path} cannot be read")
    if path.stat().st_size == 0:
        raise CannotRun(f"input  {path} is empty")
    reader = LefReader(path)
    macros = []
    header_words = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}

    while not reader.done():
        statement = reader.next_statement({"MACRO", "UNITS"})
        keyword = statement.keyword
        if keyword in header_words:
            continue
        if keyword == "UNITS":
            read_units(reader)
        elif keyword == "MACRO" and len(statement.words) == 2:
            macros.append(read_macro(reader, statement.words[1], statement.line))
        elif statement.words == ["END", "LIBRARY"]:
            if not reader.done():
                reader.fail(reader.tokens[reader.position][1], "text after END LIBRARY")
        else:
            reader.fail(statement.line, f"'{' '.join(statement.words)}' is not understood")

    if not macros:
        raise CannotRun(f"input  {path} has no MACRO")
    if len(macros) > 1:
        raise CannotRun(f"input  {path} has {len(macros)} MACROs, the check takes one")
    return macros[0]


def read_units(reader):
    while True:
        statement = reader.next_statement(set())
        if statement.words == ["END", "UNITS"]:
            return
        if statement.keyword not in ("DATABASE", "TIME", "CAPACITANCE", "RESISTANCE",
                                     "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"):
            reader.fail(statement.line, f"'{' '.join(statement.words)}' is not understood in UNITS")


class Macro:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.items = {}
        self.pins = {}
        self.obstruction_layers = 0
        self.obstruction_rects = 0
        self.antenna_lines = 0


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.use = None
        self.ports = []

    def shapes(self):
        total = Counter()
        for port in self.ports:
            total.update(port)
        return total


def read_macro(reader, name, line):
    macro = Macro(name, line)
    while True:
        statement = reader.next_statement({"PIN", "OBS"})
        words = statement.words
        keyword = statement.keyword
        if words == ["END", name]:
            return macro
        if keyword == "PIN" and len(words) == 2:
            if words[1] in macro.pins:
                reader.fail(statement.line, f"pin {words[1]} is defined twice")
            macro.pins[words[1]] = read_pin(reader, macro, words[1], statement.line)
        elif words == ["OBS"]:
            read_obstruction(reader, macro)
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY") and len(words) > 1:
            if keyword in macro.items:
                reader.fail(statement.line, f"{keyword} is given twice")
            macro.items[keyword] = macro_item(reader, words, statement.line)
        else:
            reader.fail(statement.line, f"'{' '.join(words)}' is not understood in MACRO {name}")


def macro_item(reader, words, line):
    keyword, values = words[0], words[1:]
    if keyword == "SIZE":
        if len(values) != 3 or values[1] != "BY":
            reader.fail(line, "SIZE is not 'SIZE width BY height'")
        return f"{micron_text(micron_units(values[0], reader, line))} BY " \
               f"{micron_text(micron_units(values[2], reader, line))}"
    if keyword == "ORIGIN":
        if len(values) != 2:
            reader.fail(line, "ORIGIN is not 'ORIGIN x y'")
        return " ".join(micron_text(micron_units(value, reader, line)) for value in values)
    if keyword == "FOREIGN":
        if len(values) not in (1, 3, 4):
            reader.fail(line, "FOREIGN is not 'FOREIGN name [x y [orient]]'")
        point = [micron_text(micron_units(value, reader, line)) for value in values[1:3]]
        return " ".join([values[0]] + (point or ["0", "0"]) + values[3:])
    if keyword == "SYMMETRY":
        if not set(values) <= {"X", "Y", "R90"}:
            reader.fail(line, f"SYMMETRY {' '.join(values)} is not understood")
        return " ".join(sorted(set(values), key=["X", "Y", "R90"].index))
    return " ".join(values)


def read_pin(reader, macro, name, line):
    pin = Pin(name, line)
    while True:
        statement = reader.next_statement({"PORT"})
        words = statement.words
        keyword = statement.keyword
        if words == ["END", name]:
            return pin
        if keyword.startswith("ANTENNA"):
            macro.antenna_lines += 1
        elif keyword == "DIRECTION" and len(words) in (2, 3) and pin.direction is None:
            pin.direction = " ".join(words[1:])
        elif keyword == "USE" and len(words) == 2 and pin.use is None:
            pin.use = words[1]
        elif words == ["PORT"]:
            pin.ports.append(read_port(reader, name))
        else:
            reader.fail(statement.line, f"'{' '.join(words)}' is not understood in PIN {name}")


def read_port(reader, pin_name):
    shapes = Counter()
    layer = None
    while True:
        statement = reader.next_statement(set())
        words = statement.words
        if words == ["END"]:
            return shapes
        if statement.keyword == "LAYER" and len(words) == 2:
            layer = words[1]
        elif statement.keyword == "RECT" and len(words) == 5 and layer is not None:
            x1, y1, x2, y2 = (micron_units(value, reader, statement.line) for value in words[1:])
            shapes[(layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))] += 1
        else:
            reader.fail(statement.line, f"'{' '.join(words)}' is not understood in a PORT of PIN {pin_name}")


def read_obstruction(reader, macro):
    while True:
        statement = reader.next_statement(set())
        if statement.words == ["END"]:
            return
        if statement.keyword == "LAYER":
            macro.obstruction_layers += 1
        elif statement.keyword in ("RECT", "POLYGON"):
            macro.obstruction_rects += 1


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def shape_text(shape):
    layer, *corners = shape
    return f"{layer} rectangle {' '.join(micron_text(value) for value in corners)}"


# ----------------------------------------------------------------------------
# Pin order file
# ----------------------------------------------------------------------------
def read_pin_order(path):
    """Lines that are not comments, with their line numbers."""
    if not path.is_file():
        raise CannotRun(f"input  {path} cannot be read")
    lines = []
    comments = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            comments += 1
        else:
            lines.append((number, line))
    if not any(line.strip() for _, line in lines):
        raise CannotRun(f"input  {path} is empty or holds comments only")
    return lines, comments


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare_macros(new, reference):
    differences = []
    if new.name != reference.name:
        differences.append(("macro", f"MACRO {new.name}, reference {reference.name}"))
    for keyword in ("SIZE", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY"):
        new_value = new.items.get(keyword)
        reference_value = reference.items.get(keyword)
        if new_value != reference_value:
            differences.append(("macro", f"{keyword} {new_value or 'not given'}, "
                                         f"reference {reference_value or 'not given'}"))
    # Items that the reference lacks too
    for keyword in ("SIZE", "CLASS", "FOREIGN"):
        if new.items.get(keyword) is None and reference.items.get(keyword) is None:
            differences.append(("macro", f"{keyword} is not given"))
    if new.items.get("SYMMETRY") != "X Y" and new.items.get("SYMMETRY") == reference.items.get("SYMMETRY"):
        differences.append(("macro", f"SYMMETRY {new.items.get('SYMMETRY') or 'not given'}, must be X Y"))
    return differences


def compare_pins(new, reference, names, label):
    differences = []
    new_names = set(new.pins) & names
    reference_names = set(reference.pins) & names
    for name in sorted(reference_names - new_names):
        differences.append((label(name), "missing from the new LEF"))
    for name in sorted(new_names - reference_names):
        differences.append((label(name), "not in the reference"))

    for name in sorted(new_names & reference_names):
        new_pin = new.pins[name]
        reference_pin = reference.pins[name]
        item = label(name)
        if new_pin.direction != reference_pin.direction:
            differences.append((item, f"DIRECTION {new_pin.direction}, reference {reference_pin.direction}"))
        if new_pin.use != reference_pin.use:
            differences.append((item, f"USE {new_pin.use}, reference {reference_pin.use}"))
        if len(new_pin.ports) != len(reference_pin.ports):
            differences.append((item, f"{len(new_pin.ports)} PORTs, reference {len(reference_pin.ports)}"))
        new_shapes = new_pin.shapes()
        reference_shapes = reference_pin.shapes()
        for shape in sorted(reference_shapes - new_shapes):
            differences.append((item, f"{shape_text(shape)} only in the reference"))
        for shape in sorted(new_shapes - reference_shapes):
            differences.append((item, f"{shape_text(shape)} only in the new LEF"))
    return differences


def check_supply(new, reference):
    differences = []
    for name, use in SUPPLY_USE.items():
        pin = new.pins.get(name)
        if pin is None:
            if name not in reference.pins:
                differences.append((f"supply {name}", "is a pin of neither LEF"))
            continue
        if pin.use != use:
            differences.append((f"supply {name}", f"USE {pin.use}, must be {use}"))
        if not pin.shapes():
            differences.append((f"supply {name}", "has no rectangle"))
    return differences + compare_pins(new, reference, set(SUPPLY_USE), lambda name: f"supply {name}")


def compare_pin_order(new_lines, reference_lines):
    differences = []
    for (new_number, new_line), (reference_number, reference_line) in zip(new_lines, reference_lines):
        if new_line != reference_line:
            differences.append((f"pin order line {new_number}",
                                f"'{new_line.strip()}', reference line {reference_number} '{reference_line.strip()}'"))
    for number, line in new_lines[len(reference_lines):]:
        differences.append((f"pin order line {number}", f"'{line.strip()}' not in the reference"))
    for number, line in reference_lines[len(new_lines):]:
        differences.append((f"pin order line {number}", f"reference line '{line.strip()}' missing"))
    return differences


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def run(arguments):
    new = read_lef(Path(arguments.lef))
    reference = read_lef(Path(arguments.ref_lef))
    new_order, new_comments = read_pin_order(Path(arguments.pins))
    reference_order, reference_comments = read_pin_order(Path(arguments.ref_pins))

    signals = (set(new.pins) | set(reference.pins)) - set(SUPPLY_USE)
    groups = [
        ("macro", compare_macros(new, reference)),
        ("pins", compare_pins(new, reference, signals, lambda name: f"pin {name}")),
        ("supply", check_supply(new, reference)),
        ("pin order", compare_pin_order(new_order, reference_order)),
    ]
    differences = [difference for _, found in groups for difference in found]

    def rectangles_of(names):
        return sum(sum(reference.pins[name].shapes().values()) for name in names if name in reference.pins)

    rectangles = rectangles_of(reference.pins)
    reference_signals = signals & set(reference.pins)
    supply_text = " and ".join(
        f"{name} USE {reference.pins[name].use} with {rectangles_of([name])} rectangles"
        for name in SUPPLY_USE if name in reference.pins)
    passes = {
        "macro": f"{new.name} SIZE {new.items.get('SIZE')}, CLASS {new.items.get('CLASS')}, "
                 f"FOREIGN {new.items.get('FOREIGN')}, SYMMETRY {new.items.get('SYMMETRY')}",
        "pins": f"{len(reference_signals)} signal pins with {rectangles_of(reference_signals)} rectangles "
                f"equal in name, direction, use, layer and rectangle",
        "supply": f"{supply_text or 'no supply pin in the reference'}, as in the reference",
        "pin order": f"{len(reference_order)} lines equal, comment lines left out "
                     f"({new_comments} new, {reference_comments} reference)",
    }

    lines = []
    listed = 0
    for group, found in groups:
        if not found:
            lines.append(f"{CHECK}: pass  {group}  {passes[group]}")
        for item, text in found:
            if listed < LISTED:
                lines.append(f"{CHECK}: FAIL  {item}  {text}")
            listed += 1
    if listed > LISTED:
        lines.append(f"{CHECK}: FAIL  {counted(listed - LISTED, 'more difference')} not listed")
    lines.append(f"{CHECK}: pass  not compared  obstructions and antenna figures may differ "
                 f"(the new LEF has OBS on {new.obstruction_layers} layers with {new.obstruction_rects} shapes "
                 f"and {new.antenna_lines} ANTENNA lines)")

    verdict = "FAIL" if differences else "pass"
    lines.append(f"{CHECK}: {verdict}  {len(reference.pins)} pins, {rectangles} rectangles and "
                 f"{len(reference_order)} pin order lines compared, {counted(len(differences), 'difference')}")
    print("\n".join(lines))

    if arguments.report:
        report = [f"{CHECK}: new {arguments.lef} {arguments.pins}",
                  f"{CHECK}: reference {arguments.ref_lef} {arguments.ref_pins}"]
        report += [f"{CHECK}: FAIL  {item}  {text}" for item, text in differences]
        report.append(lines[-1])
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(report) + "\n")
    return 1 if differences else 0


def main():
    parser = argparse.ArgumentParser(description="Compare a slice abstract and pin order with a reference.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--ref-lef", required=True)
    parser.add_argument("--ref-pins", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except CannotRun as error:
        print(f"{CHECK}: FAIL  {error}")
        return 2
    except Exception as error:
        print(f"{CHECK}: FAIL  script error {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
