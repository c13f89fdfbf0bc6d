#!/usr/bin/env python3
import argparse
import sys
from decimal import Decimal, InvalidOperation

SUPPLY_USES = ("POWER", "GROUND")

# Statements that the comparison leaves aside: pin attributes other than direction and use, and
# macro attributes other than size and origin.
PIN_IGNORED = ("ANTENNA", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY")
MACRO_IGNORED = ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY",
                 "FIXEDMASK")
# Library-level sections that end with END and their name.
NAMED_SECTIONS = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE")
KEYWORD_SECTIONS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE",
                    "IRDROP", "ARRAY")


class LefError(Exception):
    pass


def number(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise LefError(f"'{text}' is not a number") from None
    if not value.is_finite():
        raise LefError(f"'{text}' is not a number")
    return value


def show(value):
    """A coordinate as the LEF writes it, without trailing zeros."""
    text = format(value.normalize(), "f")
    return text


class Tokens:
    """Words and semicolons of a LEF, with the line of each for messages."""

    def __init__(self, text):
        self.items = []
        for line_number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                self.items.append((word, line_number))
        self.at = 0

    def peek(self):
        return self.items[self.at][0] if self.at < len(self.items) else None

    def line(self):
        if self.at < len(self.items):
            return self.items[self.at][1]
        return self.items[-1][1] if self.items else 0

    def next(self):
        if self.at >= len(self.items):
            raise LefError("unexpected end of file")
        word = self.items[self.at][0]
        self.at += 1
        return word

    def statement(self):
        """The words up to the next semicolon, which is consumed."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name):
        """Skips a section up to END name."""
        while True:
            word = self.next()
            if word == "END" and self.peek() == name:
                self.next()
                return


def parse_port(tokens, pin_name):
    """The shapes of one PORT, as (layer, kind, coordinates) tuples."""
    shapes = []
    layer = None
    while True:
        line = tokens.line()
        word = tokens.next()
        if word == "END":
            return shapes
        words = tokens.statement()
        if word == "LAYER":
            if not words:
                raise LefError(f"line {line}: pin {pin_name} has a LAYER without a name")
            layer = words[0]
        elif word == "CLASS":
            continue
        elif word in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                raise LefError(f"line {line}: pin {pin_name} has a {word} before any LAYER")
            if words and words[0] == "MASK":
                words = words[2:]
            if words and words[0] == "ITERATE":
                raise LefError(f"line {line}: pin {pin_name} has an iterated {word}, which this check does not read")
            coordinates = tuple(number(w) for w in words)
            if word == "RECT" and len(coordinates) != 4:
                raise LefError(f"line {line}: pin {pin_name} has a RECT with {len(coordinates)} numbers")
            if word != "RECT" and (len(coordinates) < 4 or len(coordinates) % 2):
                raise LefError(f"line {line}: pin {pin_name} has a {word} with {len(coordinates)} numbers")
            if word == "RECT":
                x1, y1, x2, y2 = coordinates
                coordinates = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            shapes.append((layer, word.lower(), coordinates))
        elif word == "VIA":
            if words and words[0] == "MASK":
                words = words[2:]
            if len(words) != 3:
                raise LefError(f"line {line}: pin {pin_name} has a VIA that this check does not read")
            shapes.append((words[2], "via", (number(words[0]), number(words[1]))))
        else:
            raise LefError(f"line {line}: pin {pin_name} has a PORT statement {word} that this check does not read")


def parse_pin(tokens, name, line):
    pin = {"name": name, "line": line, "direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        line = tokens.line()
        word = tokens.next()
        if word == "END":
            end_name = tokens.next()
            if end_name != name:
                raise LefError(f"line {line}: PIN {name} ends with END {end_name}")
            return pin
        if word == "PORT":
            pin["shapes"].extend(parse_port(tokens, name))
            continue
        words = tokens.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif word == "USE":
            pin["use"] = " ".join(words)
        elif word.startswith(PIN_IGNORED):
            continue
        else:
            raise LefError(f"line {line}: PIN {name} has a statement {word} that this check does not read")


def parse_macro(tokens, name):
    macro = {"name": name, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    while True:
        line = tokens.line()
        word = tokens.next()
        if word == "END":
            end_name = tokens.next()
            if end_name != name:
                raise LefError(f"line {line}: MACRO {name} ends with END {end_name}")
            return macro
        if word == "PIN":
            pin_name = tokens.next()
            if pin_name in macro["pins"]:
                raise LefError(f"line {line}: MACRO {name} has pin {pin_name} twice")
            macro["pins"][pin_name] = parse_pin(tokens, pin_name, line)
            continue
        if word in ("OBS", "DENSITY"):
            while tokens.next() != "END":
                tokens.statement()
            continue
        words = tokens.statement()
        if word == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                raise LefError(f"line {line}: SIZE of {name} is not 'SIZE width BY height'")
            macro["size"] = (number(words[0]), number(words[2]))
        elif word == "ORIGIN":
            if len(words) != 2:
                raise LefError(f"line {line}: ORIGIN of {name} is not 'ORIGIN x y'")
            macro["origin"] = (number(words[0]), number(words[1]))
        elif word in MACRO_IGNORED:
            continue
        else:
            raise LefError(f"line {line}: MACRO {name} has a statement {word} that this check does not read")


def read_lef(path, macro_name):
    """The named macro of a LEF file, or LefError with the reason it cannot serve."""
    try:
        with open(path, encoding="utf-8") as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}") from None
    tokens = Tokens(text)
    macros = {}
    try:
        while tokens.peek() is not None:
            line = tokens.line()
            word = tokens.next()
            if word == "MACRO":
                name = tokens.next()
                macros[name] = parse_macro(tokens, name)
            elif word == "END":
                if tokens.peek() == "LIBRARY":
                    tokens.next()
                    break
                raise LefError(f"line {line}: END {tokens.peek()} outside any section")
            elif word in NAMED_SECTIONS:
                tokens.skip_to_end(tokens.next())
            elif word in KEYWORD_SECTIONS:
                tokens.skip_to_end(word)
            else:
                tokens.statement()
    except LefError as error:
        raise LefError(f"{path}: {error}") from None
    if macro_name not in macros:
        found = ", ".join(sorted(macros)) or "none"
        raise LefError(f"{path}: no MACRO {macro_name} (macros found: {found})")
    macro = macros[macro_name]
    problems = []
    if macro["size"] is None:
        problems.append(f"{path}: MACRO {macro_name} has no SIZE")
    if not macro["pins"]:
        problems.append(f"{path}: MACRO {macro_name} has no pins")
    for pin in macro["pins"].values():
        if not pin["shapes"]:
            problems.append(f"{path}: pin {pin['name']} (line {pin['line']}) has no shape")
    if problems:
        raise LefError("\n".join(problems))
    return macro


def describe(shape):
    layer, kind, coordinates = shape
    return f"{layer} {kind} ({' '.join(show(c) for c in coordinates)})"


def compare(reference, candidate):
    """FAIL lines for each difference between two macros."""
    failures = []
    if reference["size"] != candidate["size"]:
        failures.append("FAIL size: {} x {} um in the reference, {} x {} um here".format(
            *(show(v) for v in reference["size"] + candidate["size"])))
    if reference["origin"] != candidate["origin"]:
        failures.append("FAIL origin: ({} {}) in the reference, ({} {}) here".format(
            *(show(v) for v in reference["origin"] + candidate["origin"])))
    for name in sorted(set(reference["pins"]) - set(candidate["pins"])):
        failures.append(f"FAIL pin {name} missing")
    for name in sorted(set(candidate["pins"]) - set(reference["pins"])):
        failures.append(f"FAIL pin {name} is not in the reference")
    for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
        ours, theirs = reference["pins"][name], candidate["pins"][name]
        for field in ("direction", "use"):
            if ours[field] != theirs[field]:
                failures.append(f"FAIL pin {name}: {field.upper()} {ours[field]} in the reference, "
                                f"{theirs[field]} here")
        wanted = sorted(ours["shapes"])
        found = sorted(theirs["shapes"])
        if wanted == found:
            continue
        # The shapes that only one side has, paired in order.
        only_wanted = list(wanted)
        only_found = []
        for shape in found:
            if shape in only_wanted:
                only_wanted.remove(shape)
            else:
                only_found.append(shape)
        for index in range(max(len(only_wanted), len(only_found))):
            left = describe(only_wanted[index]) if index < len(only_wanted) else "no shape"
            right = describe(only_found[index]) if index < len(only_found) else "no shape"
            failures.append(f"FAIL pin {name}: {left} in the reference, {right} here")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two LEF abstracts.")
    parser.add_argument("reference", help="LEF abstract of the released block")
    parser.add_argument("candidate", help="LEF abstract to check")
    parser.add_argument("--macro", default="rdi", help="macro name (default rdi)")
    args = parser.parse_args()

    macros = []
    unusable = False
    for path in (args.reference, args.candidate):
        try:
            macros.append(read_lef(path, args.macro))
        except LefError as error:
            for line in str(error).splitlines():
                print(f"FAIL {line}")
            unusable = True
    if unusable:
        print("SAME PINS FAIL: an abstract cannot be read or is incomplete")
        return 2

    reference, candidate = macros
    print(f"Reference {args.reference}: {len(reference['pins'])} pins")
    print(f"Candidate {args.candidate}: {len(candidate['pins'])} pins")
    failures = compare(reference, candidate)
    for line in failures:
        print(line)
    if failures:
        print(f"SAME PINS FAIL: {len(failures)} difference{'' if len(failures) == 1 else 's'}")
        return 1

    supplies = sorted(name for name, pin in candidate["pins"].items() if pin["use"] in SUPPLY_USES)
    supply_shapes = sum(len(candidate["pins"][name]["shapes"]) for name in supplies)
    supply_layers = sorted({shape[0] for name in supplies for shape in candidate["pins"][name]["shapes"]})
    signals = len(candidate["pins"]) - len(supplies)
    width, height = (show(v) for v in candidate["size"])
    print(f"SAME PINS PASS: {len(candidate['pins'])} pins, die {width} x {height} um "
          f"({signals} signal pins; supply pins {', '.join(supplies) or 'none'} with "
          f"{supply_shapes} {'/'.join(supply_layers)} shapes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
