#!/usr/bin/env python3
# ============================================================================
# compare_lef_pins.py
# Pins of two LEF abstracts compared
# ============================================================================
"""Compares the pins of a candidate LEF abstract of the block with those of
a reference release, so that the candidate can be placed on the base die
where the reference was. The macro name, CLASS, ORIGIN, SIZE and FOREIGN,
the pin order, and the DIRECTION, USE, SHAPE and port shapes of every pin
must be equal as written. The shapes of one port are compared as a set,
and the ports of a pin in file order. OBS is not compared, because the
obstructions follow the cells."""

import argparse
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

MACRO_STATEMENTS = ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY", "SITE")
PIN_STATEMENTS   = ("DIRECTION", "USE", "SHAPE")
SUPPLY_USES      = ("POWER", "GROUND")
DEFAULTS         = {"ORIGIN": "0 0"}
LISTED           = 20


class LefError(Exception):
    pass


@dataclass
class Pin:
    name: str
    statements: dict = field(default_factory=dict)
    ports: list = field(default_factory=list)

    @property
    def kind(self):
        return "supply" if self.statements.get("USE") in SUPPLY_USES else "signal"


@dataclass
class Macro:
    name: str
    statements: dict
    pins: list


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Source:
    """Statement lines of a LEF file, as words, with their line numbers."""

    def __init__(self, path):
        self.path = path
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"{path} cannot be read ({error})")
        self.lines = []
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if words:
                self.lines.append((number, words))
        self.position = 0

    def __iter__(self):
        return self

    def __next__(self):
        if self.position == len(self.lines):
            raise StopIteration
        self.position += 1
        return self.lines[self.position - 1]

    def error(self, number, message):
        return LefError(f"{self.path} line {number}: {message}")

    def ended(self, inside):
        return LefError(f"{self.path} ends inside {inside}, so it is truncated")


def arguments(source, number, words, inside):
    if len(words) < 3 or words[-1] != ";" or ";" in words[:-1]:
        raise source.error(number, f"not understood inside {inside}: {' '.join(words)}")
    return " ".join(words[1:-1])


def is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def read_port(source, pin):
    shapes = []
    layer = None
    for number, words in source:
        if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and all(map(is_number, words[1:5])):
            if layer is None:
                raise source.error(number, f"RECT of PIN {pin} comes before any LAYER")
            shapes.append((layer, " ".join(words[1:5])))
        elif words == ["END"]:
            if not shapes:
                raise source.error(number, f"PORT of PIN {pin} has no shapes")
            return shapes
        else:
            raise source.error(number, f"not understood inside PIN {pin}: {' '.join(words)}")
    raise source.ended(f"PIN {pin}")


def read_pin(source, number, words):
    if len(words) != 2:
        raise source.error(number, f"not understood: {' '.join(words)}")
    pin = Pin(words[1])
    for number, words in source:
        if words[0] in PIN_STATEMENTS:
            pin.statements[words[0]] = arguments(source, number, words, f"PIN {pin.name}")
        elif words == ["PORT"]:
            pin.ports.append(read_port(source, pin.name))
        elif words == ["END", pin.name]:
            if not pin.ports:
                raise source.error(number, f"PIN {pin.name} has no PORT")
            return pin
        else:
            raise source.error(number, f"not understood inside PIN {pin.name}: {' '.join(words)}")
    raise source.ended(f"PIN {pin.name}")


def skip_obstructions(source):
    for number, words in source:
        if words == ["END"]:
            return
    raise source.ended("OBS")


def read_macro(source, number, words):
    if len(words) != 2:
        raise source.error(number, f"not understood: {' '.join(words)}")
    name = words[1]
    statements = {}
    pins = []
    for number, words in source:
        if words[0] == "PIN":
            pin = read_pin(source, number, words)
            if any(other.name == pin.name for other in pins):
                raise source.error(number, f"PIN {pin.name} is written twice")
            pins.append(pin)
        elif words == ["OBS"]:
            skip_obstructions(source)
        elif words == ["END", name]:
            return Macro(name, statements, pins)
        elif words[0] in MACRO_STATEMENTS:
            statements[words[0]] = arguments(source, number, words, f"MACRO {name}")
        else:
            raise source.error(number, f"not understood inside MACRO {name}: {' '.join(words)}")
    raise source.ended(f"MACRO {name}")


def read_lef(path):
    source = Source(path)
    macros = []
    for number, words in source:
        if words[0] == "MACRO":
            macros.append(read_macro(source, number, words))
        elif words == ["END", "LIBRARY"]:
            break
    else:
        if macros:
            raise source.ended("the library (no END LIBRARY)")
    if not macros:
        raise LefError(f"{path} has no MACRO")
    if len(macros) > 1:
        raise LefError(f"{path} has {len(macros)} macros, but one abstract of the block is expected")
    return macros[0]


# ----------------------------------------------------------------------------
# Comparing
# ----------------------------------------------------------------------------

def shape_text(shape):
    return f"{shape[0]} RECT {shape[1]}"


def compare_ports(reference, candidate):
    differences = []
    if len(reference.ports) != len(candidate.ports):
        differences.append(f"{len(reference.ports)} PORTs in reference, {len(candidate.ports)} in candidate")

    for index, (old, new) in enumerate(zip(reference.ports, candidate.ports), 1):
        lost  = sorted((Counter(old) - Counter(new)).elements())
        found = sorted((Counter(new) - Counter(old)).elements())
        if len(lost) == 1 and len(found) == 1:
            differences.append(f"PORT {index} {shape_text(lost[0])} in reference, "
                               f"{shape_text(found[0])} in candidate")
            continue
        differences += [f"PORT {index} {shape_text(shape)} in reference only" for shape in lost]
        differences += [f"PORT {index} {shape_text(shape)} in candidate only" for shape in found]
    return differences


def compare(reference, candidate):
    differences = []

    # Macro
    if reference.name != candidate.name:
        differences.append(("macro", f"MACRO name {reference.name} in reference, {candidate.name} in candidate"))

    # A macro without ORIGIN has its origin at 0 0, so both spellings are equal
    for keyword in MACRO_STATEMENTS:
        old = reference.statements.get(keyword, DEFAULTS.get(keyword, "(none)"))
        new = candidate.statements.get(keyword, DEFAULTS.get(keyword, "(none)"))
        if old != new:
            differences.append(("macro", f"MACRO {keyword} {old} in reference, {new} in candidate"))

    # Pin names and order
    old_pins = {pin.name: pin for pin in reference.pins}
    new_pins = {pin.name: pin for pin in candidate.pins}
    for pin in reference.pins:
        if pin.name not in new_pins:
            differences.append((pin.kind, f"{pin.kind} pin {pin.name} missing from candidate"))
    for pin in candidate.pins:
        if pin.name not in old_pins:
            differences.append((pin.kind, f"{pin.kind} pin {pin.name} not in reference"))

    old_order = [pin.name for pin in reference.pins if pin.name in new_pins]
    new_order = [pin.name for pin in candidate.pins if pin.name in old_pins]
    for place, (old, new) in enumerate(zip(old_order, new_order), 1):
        if old != new:
            differences.append(("order", f"pin order: place {place} of the shared pins holds {old} in reference, "
                                         f"{new} in candidate"))

    # Each pin
    for name in old_order:
        old, new = old_pins[name], new_pins[name]
        found = []
        for keyword in PIN_STATEMENTS:
            before = old.statements.get(keyword, "(none)")
            after  = new.statements.get(keyword, "(none)")
            if before != after:
                found.append(f"{keyword} {before} in reference, {after} in candidate")
        found += compare_ports(old, new)
        differences += [(old.kind, f"{old.kind} pin {name}: {text}") for text in found]
    return differences


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def tally(macro, kind):
    pins = [pin for pin in macro.pins if pin.kind == kind]
    return len(pins), sum(len(port) for pin in pins for port in pin.ports)


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two LEF abstracts of the block.")
    parser.add_argument("--reference", required=True, help="LEF of the released abstract")
    parser.add_argument("--candidate", required=True, help="LEF that must have the same pins")
    args = parser.parse_args()

    macros = []
    errors = []
    for path in (args.reference, args.candidate):
        try:
            macros.append(read_lef(path))
        except LefError as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"lef_pins: FAIL, {error}")
        print("lef_pins: FAIL, the pins were not compared")
        return 1

    reference, candidate = macros
    differences = compare(reference, candidate)
    if differences:
        for group, text in differences[:LISTED]:
            print(f"lef_pins: FAIL, {text}")
        if len(differences) > LISTED:
            print(f"lef_pins: FAIL, {len(differences) - LISTED} more differences not listed")
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        groups = Counter(group for group, text in differences)
        shares = ", ".join(f"{groups[group]} {group}" for group in ("macro", "order", "signal", "supply") if groups[group])
        print(f"lef_pins: FAIL, {count} ({shares}) between {args.candidate} (candidate) "
              f"and {args.reference} (reference), OBS not compared")
        return 1

    signal_pins, signal_shapes = tally(reference, "signal")
    supply_pins, supply_shapes = tally(reference, "supply")
    statements = reference.statements
    origin = statements.get("ORIGIN", "not written, so 0 0")
    print(f"lef_pins: PASS, macro {reference.name} (CLASS {statements.get('CLASS', '(none)')}, "
          f"ORIGIN {origin}, SIZE {statements.get('SIZE', '(none)')}), "
          f"{signal_pins} signal pins with {signal_shapes} shapes and {supply_pins} supply pins "
          f"with {supply_shapes} shapes equal in order, DIRECTION, USE, LAYER and RECT, OBS not compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
