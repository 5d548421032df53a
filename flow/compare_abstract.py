#!/usr/bin/env python3
# LEF abstract of one macro against its reference: header, pins in order, port shapes and obstructions.
# With --supply-listed, the shapes of the supply pins and the obstructions on layers that carry no wires
# (implants) may differ, and are listed by layer.
import re
import sys
from decimal import Decimal, InvalidOperation

SHAPES = ("RECT", "POLYGON", "PATH", "VIA")
WIRING = re.compile(r"^(M\d+|V\d+|Pad) ")
REPORTED = 10


class LefError(Exception):
    pass


def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}")
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in line.replace(";", " ; ").split():
            found.append((token, number))
    return found


def number(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        return text
    return format(value.normalize(), "f") if value.is_finite() else text


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError(f"{self.path} line {line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("ends early")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    # Tokens up to the semicolon that ends a statement, without it
    def statement(self, first):
        words = [first]
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while True:
            token = self.next()
            if token == "END" and self.peek() == name:
                self.next()
                return

    # Shapes of a PORT or OBS section, each with its layer and the layer's own settings
    def shapes(self):
        found = []
        layer = None
        while True:
            token = self.next()
            if token == "END":
                return found
            words = self.statement(token)
            keyword = words[0]
            if keyword == "LAYER":
                if len(words) < 2:
                    self.fail("LAYER without a name")
                layer = " ".join(words[1:])
            elif keyword in SHAPES or keyword == "WIDTH":
                if layer is None and keyword != "VIA":
                    self.fail(f"{keyword} before any LAYER")
                text = " ".join([keyword] + [number(word) for word in words[1:]])
                found.append(text if keyword == "VIA" else f"{layer} {text}")
            elif keyword == "CLASS":
                found.append(" ".join(words))
            else:
                self.fail(f"unexpected '{keyword}' in a shape section")

    def pin(self, name):
        pin = {"name": name, "DIRECTION": None, "USE": None, "ports": [], "other": []}
        while True:
            token = self.next()
            if token == "END":
                if self.next() != name:
                    self.fail(f"pin {name} ends under another name")
                return pin
            if token == "PORT":
                pin["ports"].append(self.shapes())
                continue
            words = self.statement(token)
            if token in ("DIRECTION", "USE"):
                pin[token] = " ".join(words[1:])
            else:
                pin["other"].append(" ".join(words[:1] + [number(word) for word in words[1:]]))

    def macro(self, name):
        macro = {"name": name, "header": {}, "pins": [], "obs": [], "other": []}
        while True:
            token = self.next()
            if token == "END":
                if self.next() != name:
                    self.fail(f"macro {name} ends under another name")
                return macro
            if token == "PIN":
                macro["pins"].append(self.pin(self.next()))
            elif token == "OBS":
                macro["obs"].extend(self.shapes())
            elif token == "DENSITY":
                macro["other"].append("DENSITY " + " ".join(self.density()))
            else:
                words = self.statement(token)
                if token in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "SOURCE"):
                    macro["header"][token] = " ".join(number(word) for word in words[1:])
                else:
                    macro["other"].append(" ".join(words[:1] + [number(word) for word in words[1:]]))

    def density(self):
        words = []
        while True:
            token = self.next()
            if token == "END":
                return words
            words.append(token)

    def library(self):
        units = None
        macros = []
        while self.peek() is not None:
            token = self.next()
            if token == "MACRO":
                macros.append(self.macro(self.next()))
            elif token == "UNITS":
                while True:
                    token = self.next()
                    if token == "END":
                        self.next()
                        break
                    words = self.statement(token)
                    if words[:2] == ["DATABASE", "MICRONS"]:
                        units = number(words[2]) if len(words) > 2 else None
            elif token == "END":
                if self.next() != "LIBRARY":
                    self.fail("END outside a section")
            elif token in ("PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE"):
                self.skip_block(token)
            elif token in ("SITE", "LAYER", "VIA", "VIARULE"):
                self.skip_block(self.next())
            else:
                self.statement(token)
        return units, macros


def read(path):
    units, macros = Parser(path).library()
    if not macros:
        raise LefError(f"{path} holds no MACRO")
    if len(macros) > 1:
        raise LefError(f"{path} holds {len(macros)} macros, the comparison takes one")
    macro = macros[0]
    if not macro["pins"]:
        raise LefError(f"{path} has no pins in macro {macro['name']}")
    names = [pin["name"] for pin in macro["pins"]]
    if len(set(names)) != len(names):
        raise LefError(f"{path} names a pin twice")
    macro["units"] = units
    return macro


def compare_shapes(label, old, new, differences):
    if old == new:
        return
    removed = [shape for shape in old if shape not in new]
    added = [shape for shape in new if shape not in old]
    if removed and added:
        differences.append(f"{label} shape {removed[0]} is now {added[0]}"
                           + (f" ({len(removed)} shapes differ)" if len(removed) > 1 else ""))
    elif removed:
        differences.append(f"{label} lost {len(removed)} shapes, first {removed[0]}")
    elif added:
        differences.append(f"{label} gained {len(added)} shapes, first {added[0]}")
    elif sorted(old) != sorted(new):
        differences.append(f"{label} repeats its shapes differently")


def supply_changes(name, old_ports, new_ports):
    old_shapes = [shape for port in old_ports for shape in port]
    new_shapes = [shape for port in new_ports for shape in port]
    layers = sorted({shape.split()[0] for shape in old_shapes + new_shapes if shape.split()[0] not in ("VIA", "CLASS")})
    lines = []
    for layer in layers:
        old_layer = [shape for shape in old_shapes if shape.split()[0] == layer]
        new_layer = [shape for shape in new_shapes if shape.split()[0] == layer]
        if old_layer != new_layer:
            lines.append(f"supply pin {name} on {layer}: {len(old_layer)} shapes, now {len(new_layer)}, "
                         f"{len([shape for shape in new_layer if shape not in old_layer])} of them new")
    return lines


def compare(reference, new, supply_listed=False):
    differences = []
    supplies = []
    if reference["name"] != new["name"]:
        differences.append(f"macro name {reference['name']} is now {new['name']}")
    if reference["units"] != new["units"]:
        differences.append(f"database units {reference['units']} are now {new['units']}")
    for key in ("CLASS", "FOREIGN", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "EEQ", "SOURCE"):
        old_value = reference["header"].get(key, "none")
        new_value = new["header"].get(key, "none")
        if old_value != new_value:
            differences.append(f"{key} {old_value} is now {new_value}")
    if reference["other"] != new["other"]:
        differences.append(f"macro statements {reference['other']} are now {new['other']}")

    # Pins by name, then their order
    old_pins = {pin["name"]: pin for pin in reference["pins"]}
    new_pins = {pin["name"]: pin for pin in new["pins"]}
    for name in old_pins:
        if name not in new_pins:
            differences.append(f"pin {name} is missing from the new abstract")
    for name in new_pins:
        if name not in old_pins:
            differences.append(f"pin {name} is only in the new abstract")
    common_old = [name for name in old_pins if name in new_pins]
    common_new = [name for name in new_pins if name in old_pins]
    for index, (old_name, new_name) in enumerate(zip(common_old, common_new)):
        if old_name != new_name:
            differences.append(f"pin order differs at pin {index + 1}: {old_name}, now {new_name}")
            break

    shapes = 0
    for name in common_old:
        old_pin = old_pins[name]
        new_pin = new_pins[name]
        for key in ("DIRECTION", "USE"):
            if old_pin[key] != new_pin[key]:
                differences.append(f"pin {name} {key} {old_pin[key]} is now {new_pin[key]}")
        if old_pin["other"] != new_pin["other"]:
            differences.append(f"pin {name} statements {old_pin['other']} are now {new_pin['other']}")
        if supply_listed and old_pin["USE"] in ("POWER", "GROUND") and old_pin["USE"] == new_pin["USE"]:
            shapes += sum(len(port) for port in old_pin["ports"])
            supplies.extend(supply_changes(name, old_pin["ports"], new_pin["ports"]))
            continue
        if len(old_pin["ports"]) != len(new_pin["ports"]):
            differences.append(f"pin {name} has {len(old_pin['ports'])} ports, now {len(new_pin['ports'])}")
        for index, (old_port, new_port) in enumerate(zip(old_pin["ports"], new_pin["ports"])):
            shapes += len(old_port)
            compare_shapes(f"pin {name} port {index + 1}", old_port, new_port, differences)

    shapes += len(reference["obs"])
    old_obs, new_obs = reference["obs"], new["obs"]
    if supply_listed:
        old_obs = [shape for shape in reference["obs"] if WIRING.match(shape)]
        new_obs = [shape for shape in new["obs"] if WIRING.match(shape)]
        for layer in sorted({shape.split()[0] for shape in reference["obs"] + new["obs"] if not WIRING.match(shape)}):
            old_layer = [shape for shape in reference["obs"] if shape.split()[0] == layer]
            new_layer = [shape for shape in new["obs"] if shape.split()[0] == layer]
            if old_layer != new_layer:
                supplies.append(f"obstruction on {layer}, which carries no wires: {len(old_layer)} shapes, now {len(new_layer)}")
    compare_shapes("OBS", old_obs, new_obs, differences)
    return differences, shapes, supplies


def main():
    arguments = sys.argv[1:]
    supply_listed = "--supply-listed" in arguments
    arguments = [argument for argument in arguments if argument != "--supply-listed"]
    if len(arguments) != 2:
        print("usage: compare_abstract.py [--supply-listed] REFERENCE.lef NEW.lef")
        print("ABSTRACT FAIL: wrong arguments")
        return 1
    reference_path, new_path = arguments
    try:
        reference = read(reference_path)
        new = read(new_path)
    except LefError as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1

    differences, shapes, supplies = compare(reference, new, supply_listed)
    obstructions = len(reference["obs"])
    print(f"abstract of {reference['name']}: {reference_path} against {new_path}")
    print(f"pins compared {len(reference['pins'])}, new {len(new['pins'])}")
    print(f"shapes compared {shapes}, {shapes - obstructions} in ports and {obstructions} in obstructions")
    for text in supplies:
        print(f"  {text}")
    for text in differences[:REPORTED]:
        print(f"  {text}")
    if len(differences) > REPORTED:
        print(f"  and {len(differences) - REPORTED} more")
    if differences:
        count = len(differences)
        print(f"ABSTRACT FAIL: {reference['name']}, {count} difference{'s' if count > 1 else ''}: "
              + "; ".join(differences[:3]))
        return 1
    if supplies:
        print(f"ABSTRACT PASS: {reference['name']}, {len(reference['pins'])} pins and the signal and wiring obstruction "
              f"shapes alike, {len(supplies)} supply or implant layer{'s' if len(supplies) > 1 else ''} changed as listed")
        return 0
    print(f"ABSTRACT PASS: {reference['name']}, {len(reference['pins'])} pins and {shapes} shapes alike")
    return 0


if __name__ == "__main__":
    sys.exit(main())
