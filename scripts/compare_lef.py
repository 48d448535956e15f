#!/usr/bin/env python3
import argparse
import sys
from decimal import Decimal, InvalidOperation

# Statements that are read but not compared, by where they may stand.
LIBRARY_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE"}
PIN_SKIPPED = {"SHAPE"}


class Macro:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.size = None
        self.origin = (Decimal(0), Decimal(0))
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []  # (layer, x1, y1, x2, y2) or (layer, "POLYGON", points)


class Parser:
    """Reads the subset of LEF that a block abstract holds, and keeps every statement that it
    does not know as a parse error with its line."""

    def __init__(self, path):
        self.path = path
        self.errors = []
        self.macros = {}
        self.tokens = []
        self.first = set()  # positions of tokens that open their line
        with open(path, errors="replace") as handle:
            for number, text in enumerate(handle, 1):
                text = text.split("#", 1)[0]
                for index, word in enumerate(text.replace(";", " ; ").split()):
                    if index == 0:
                        self.first.add(len(self.tokens))
                    self.tokens.append((word, number, text.strip()))
        self.position = 0

    # TOKENS
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None, "")

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def statement(self):
        words = []
        line = self.peek()[1]
        while self.position < len(self.tokens):
            word, _, _ = self.take()
            if word == ";":
                return words, line
            words.append(word)
        self.error(line, "statement without ';' at the end of the file")
        return words, line

    def error(self, line, message):
        self.errors.append(f"{self.path}:{line}: {message}")

    # After a line it cannot read, the parser goes on at the next line that opens with one of the
    # keywords of the enclosing block, or with the END of that block.
    def recover(self, keywords, ending=None):
        word, line, text = self.peek()
        self.error(line, f"cannot parse '{text}'")
        self.position += 1
        while self.position < len(self.tokens):
            word = self.tokens[self.position][0]
            if self.position in self.first:
                if word in keywords:
                    return
                if word == "END" and self.position + 1 < len(self.tokens) and self.tokens[self.position + 1][0] == ending:
                    return
            self.position += 1

    def number(self, word, line):
        try:
            return Decimal(word)
        except InvalidOperation:
            self.error(line, f"'{word}' is not a number")
            return None

    # LIBRARY
    def parse(self):
        while self.position < len(self.tokens):
            word, line, text = self.peek()
            if word in LIBRARY_SKIPPED:
                self.statement()
            elif word == "UNITS":
                self.take()
                self.units()
            elif word == "MACRO":
                self.take()
                name, line, _ = self.take()
                self.macro(name, line)
            elif word == "END" and self.position + 1 < len(self.tokens) and self.tokens[self.position + 1][0] == "LIBRARY":
                self.position += 2
                if self.position < len(self.tokens):
                    self.error(self.peek()[1], "text after END LIBRARY")
                return
            else:
                self.recover(LIBRARY_SKIPPED | {"UNITS", "MACRO"}, "LIBRARY")
        self.error("end", "no END LIBRARY")

    def units(self):
        while self.position < len(self.tokens):
            word, line, _ = self.peek()
            if word == "END":
                self.take()
                if self.take()[0] != "UNITS":
                    self.error(line, "UNITS does not end with END UNITS")
                return
            words, line = self.statement()
            if words[:2] != ["DATABASE", "MICRONS"] or len(words) != 3:
                self.error(line, f"cannot parse '{' '.join(words)} ;' in UNITS")

    # MACRO
    def macro(self, name, line):
        if name in self.macros:
            self.error(line, f"macro {name} is defined twice")
        macro = Macro(name, line)
        self.macros[name] = macro
        while self.position < len(self.tokens):
            word, line, _ = self.peek()
            if word == "END":
                self.take()
                ending, line, _ = self.take()
                if ending != name:
                    self.error(line, f"MACRO {name} ends with END {ending}")
                return
            if word in MACRO_SKIPPED:
                self.statement()
            elif word == "SIZE":
                words, line = self.statement()
                if len(words) == 4 and words[2] == "BY":
                    macro.size = (self.number(words[1], line), self.number(words[3], line))
                else:
                    self.error(line, f"cannot parse '{' '.join(words)} ;'")
            elif word == "ORIGIN":
                words, line = self.statement()
                if len(words) == 3:
                    macro.origin = (self.number(words[1], line), self.number(words[2], line))
                else:
                    self.error(line, f"cannot parse '{' '.join(words)} ;'")
            elif word == "PIN":
                self.take()
                pin_name, line, _ = self.take()
                pin = self.pin(pin_name)
                if pin_name in macro.pins:
                    self.error(line, f"pin {pin_name} is defined twice")
                macro.pins[pin_name] = pin
            elif word == "OBS":
                self.take()
                self.geometry("OBS", None)
            else:
                self.recover(MACRO_SKIPPED | {"SIZE", "ORIGIN", "PIN", "OBS"}, name)
        self.error(macro.line, f"MACRO {name} has no END")

    def pin(self, name):
        pin = Pin(name)
        while self.position < len(self.tokens):
            word, line, _ = self.peek()
            if word == "END":
                self.take()
                ending, line, _ = self.take()
                if ending != name:
                    self.error(line, f"PIN {name} ends with END {ending}")
                return pin
            if word == "DIRECTION":
                words, line = self.statement()
                pin.direction = " ".join(words[1:])
            elif word == "USE":
                words, line = self.statement()
                pin.use = " ".join(words[1:])
            elif word in PIN_SKIPPED:
                self.statement()
            elif word == "PORT":
                self.take()
                self.geometry(f"PIN {name}", pin.shapes)
            else:
                self.recover(PIN_SKIPPED | {"DIRECTION", "USE", "PORT"}, name)
        self.error("end", f"PIN {name} has no END")
        return pin

    # GEOMETRY
    # A PORT or OBS block: layers and their rectangles or polygons, kept in shapes when given.
    def geometry(self, owner, shapes):
        layer = None
        while self.position < len(self.tokens):
            word, line, _ = self.peek()
            if word == "END":
                self.take()
                return
            words, line = self.statement()
            if not words:
                self.error(line, "empty statement")
                continue
            if words[0] == "LAYER" and len(words) >= 2:
                layer = words[1]
                continue
            if words[0] not in ("RECT", "POLYGON") or layer is None:
                self.error(line, f"cannot parse '{' '.join(words)} ;' in {owner}")
                continue
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            points = [self.number(value, line) for value in values]
            if None in points:
                continue
            if words[0] == "RECT" and len(points) == 4:
                x1, y1, x2, y2 = points
                shape = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif words[0] == "POLYGON" and len(points) >= 6 and len(points) % 2 == 0:
                shape = (layer, "POLYGON", tuple(points))
            else:
                self.error(line, f"cannot parse '{' '.join(words)} ;' in {owner}")
                continue
            if shapes is not None:
                shapes.append(shape)
        self.error("end", f"{owner} has no END")


def describe(shape):
    if shape[1] == "POLYGON":
        return f"{shape[0]} polygon ({' '.join(str(value) for value in shape[2])})"
    return f"{shape[0]} ({shape[1]} {shape[2]} {shape[3]} {shape[4]})"


def compare_shapes(name, first, second, labels):
    lines = []
    only_first = list(first)
    only_second = list(second)
    for shape in first:
        if shape in only_second:
            only_second.remove(shape)
            only_first.remove(shape)

    # A rectangle found on another layer is reported as a change of layer.
    for shape in list(only_first):
        for other in only_second:
            if other[1:] == shape[1:]:
                lines.append(f"FAIL pin {name}: shape {describe(shape)[len(shape[0]) + 1:]} on layer {shape[0]} "
                             f"in {labels[0]}, {other[0]} in {labels[1]}")
                only_first.remove(shape)
                only_second.remove(other)
                break
    for shape in only_first:
        lines.append(f"FAIL pin {name}: shape {describe(shape)} only in {labels[0]}")
    for shape in only_second:
        lines.append(f"FAIL pin {name}: shape {describe(shape)} only in {labels[1]}")
    return lines


def compare(first, second, labels):
    lines = []
    for name in sorted(set(first.macros) - set(second.macros)):
        lines.append(f"FAIL macro {name} missing from {labels[1]}")
    for name in sorted(set(second.macros) - set(first.macros)):
        lines.append(f"FAIL macro {name} missing from {labels[0]}")
    pins = 0
    for name in sorted(set(first.macros) & set(second.macros)):
        one = first.macros[name]
        other = second.macros[name]
        if one.size is None or other.size is None:
            lines.append(f"FAIL macro {name} has no SIZE in {labels[0] if one.size is None else labels[1]}")
        elif one.size != other.size:
            lines.append(f"FAIL macro {name}: size {one.size[0]} BY {one.size[1]} in {labels[0]}, "
                         f"{other.size[0]} BY {other.size[1]} in {labels[1]}")
        if one.origin != other.origin:
            lines.append(f"FAIL macro {name}: origin {one.origin[0]} {one.origin[1]} in {labels[0]}, "
                         f"{other.origin[0]} {other.origin[1]} in {labels[1]}")

        # PINS
        for pin in sorted(set(one.pins) - set(other.pins)):
            lines.append(f"FAIL pin {pin} missing from {labels[1]}")
        for pin in sorted(set(other.pins) - set(one.pins)):
            lines.append(f"FAIL pin {pin} missing from {labels[0]}")
        for pin in sorted(set(one.pins) & set(other.pins)):
            pins += 1
            a = one.pins[pin]
            b = other.pins[pin]
            if a.direction != b.direction:
                lines.append(f"FAIL pin {pin}: direction {a.direction} in {labels[0]}, {b.direction} in {labels[1]}")
            if a.use != b.use:
                lines.append(f"FAIL pin {pin}: use {a.use} in {labels[0]}, {b.use} in {labels[1]}")
            if not a.shapes or not b.shapes:
                lines.append(f"FAIL pin {pin} has no shape in {labels[0] if not a.shapes else labels[1]}")
            lines += compare_shapes(pin, a.shapes, b.shapes, labels)
    return lines, pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and size of two LEF abstracts.")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    labels = (args.first, args.second)

    failures = []
    files = []
    for path in labels:
        try:
            lef = Parser(path)
        except OSError as error:
            failures.append(f"FAIL cannot read {path}: {error.strerror}")
            continue
        lef.parse()
        if not lef.macros:
            lef.errors.append(f"{path}: no MACRO")
        failures += [f"FAIL unparsed {error}" for error in lef.errors]
        files.append(lef)

    pins = 0
    if len(files) == 2:
        differences, pins = compare(files[0], files[1], labels)
        failures += differences
    for line in failures:
        print(line)
    if failures:
        print(f"FAIL compare_lef: {len(failures)} differences or unparsed lines")
        return 1
    print(f"PASS compare_lef: size and {pins} pins agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
