#!/usr/bin/env python3
"""Read a hand-off GDS back against the level's LEF abstract."""

import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class InputError(Exception):
    pass


# LEF reading

def lef_tokens(path):
    tokens = []
    for line in pathlib.Path(path).read_text().splitlines():
        for token in re.findall(r'"[^"]*"|#.*|;|[^\s;#]+', line):
            if not token.startswith("#"):
                tokens.append(token)
    return tokens


class TokenReader:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.position = 0

    def next(self):
        if self.position >= len(self.tokens):
            raise InputError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def done(self):
        return self.position >= len(self.tokens)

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
            if token == "END" and self.next() == name:
                return


def number(text, path, context):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}: {context}: '{text}' is not a number")


def read_port(reader, pin):
    shapes = []
    layer = None
    while True:
        token = reader.next()
        if token == "END":
            return shapes
        words = reader.statement(token)
        if token == "LAYER":
            layer = words[1]
        elif token == "CLASS":
            continue
        elif token == "RECT":
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise InputError(f"{reader.path}: pin {pin}: cannot read '{' '.join(words)}'")
            x1, y1, x2, y2 = (number(value, reader.path, f"pin {pin}") for value in values)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            # POLYGON, PATH, VIA and ITERATE would need geometry we do not build
            raise InputError(f"{reader.path}: pin {pin}: unsupported PORT statement '{' '.join(words)}'")


def read_pin(reader, pin):
    shapes = []
    while True:
        token = reader.next()
        if token == "END":
            name = reader.next()
            if name != pin:
                raise InputError(f"{reader.path}: pin {pin} closed as {name}")
            return shapes
        if token == "PORT":
            shapes += read_port(reader, pin)
        else:
            reader.statement(token)


def read_macro(reader, macro):
    result = {"name": macro, "origin": (0.0, 0.0), "origin_given": False, "size": None,
              "foreign": None, "pins": {}}
    while True:
        token = reader.next()
        if token == "END":
            name = reader.next()
            if name != macro:
                raise InputError(f"{reader.path}: macro {macro} closed as {name}")
            return result
        if token == "PIN":
            pin = reader.next()
            result["pins"][pin] = read_pin(reader, pin)
        elif token in ("OBS", "DENSITY"):
            while True:
                word = reader.next()
                if word == "END":
                    break
                reader.statement(word)
        else:
            words = reader.statement(token)
            if token == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise InputError(f"{reader.path}: cannot read '{' '.join(words)}'")
                result["size"] = (number(words[1], reader.path, "SIZE"), number(words[3], reader.path, "SIZE"))
            elif token == "ORIGIN":
                if len(words) != 3:
                    raise InputError(f"{reader.path}: cannot read '{' '.join(words)}'")
                result["origin"] = (number(words[1], reader.path, "ORIGIN"), number(words[2], reader.path, "ORIGIN"))
                result["origin_given"] = True
            elif token == "FOREIGN":
                result["foreign"] = words[1:]


def read_lef(path):
    reader = TokenReader(path)
    macros = {}
    while not reader.done():
        token = reader.next()
        if token == "MACRO":
            name = reader.next()
            macros[name] = read_macro(reader, name)
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(token)
        elif token == "END":
            if reader.next() != "LIBRARY":
                raise InputError(f"{path}: stray END")
            break
        elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement(token)
        else:
            raise InputError(f"{path}: unexpected statement '{token}'")
    return macros


def read_tech_lef(path):
    layers = {}
    grid = None
    database = None
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        line = re.sub(r'#.*$', '', line).strip()
        match = re.fullmatch(r'LAYER\s+(\S+)', line)
        if match:
            current = match.group(1)
            continue
        match = re.fullmatch(r'TYPE\s+(\S+)\s*;', line)
        if match and current is not None and current not in layers:
            layers[current] = match.group(1)
            continue
        match = re.fullmatch(r'MANUFACTURINGGRID\s+(\S+)\s*;', line)
        if match:
            grid = float(match.group(1))
        match = re.fullmatch(r'DATABASE\s+MICRONS\s+(\S+)\s*;', line)
        if match:
            database = float(match.group(1))
    if not layers:
        raise InputError(f"{path}: no LAYER with a TYPE found")
    if grid is None and database is None:
        raise InputError(f"{path}: neither MANUFACTURINGGRID nor DATABASE MICRONS found")
    return layers, grid if grid is not None else 1.0 / database


# Layer map

def parse_map_entries(entries, path):
    layer_map = {}
    for entry in entries:
        entry = entry.strip()
        if not entry or entry.startswith("#"):
            continue
        match = re.fullmatch(r"'?\s*([^':\s]+)\s*:\s*(\d+)\s*/\s*(\d+)\s*'?", entry)
        if not match:
            raise InputError(f"{path}: cannot read layer map entry '{entry}'")
        layer_map[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not layer_map:
        raise InputError(f"{path}: empty layer map")
    return layer_map


def read_layer_map(path):
    path = pathlib.Path(path)
    if path.suffix == ".lyt":
        # The flow's DEF to GDS step takes its LEF/DEF layer map from the
        # technology file, in KLayout's layer_map('NAME : L/D';...) form.
        node = ElementTree.parse(path).getroot().find("reader-options/lefdef/layer-map")
        if node is None or not node.text:
            raise InputError(f"{path}: no reader-options/lefdef/layer-map")
        match = re.fullmatch(r"\s*layer_map\((.*)\)\s*", node.text, re.S)
        if not match:
            raise InputError(f"{path}: cannot read layer map '{node.text[:60]}'")
        return parse_map_entries(match.group(1).split(";"), path)
    return parse_map_entries(path.read_text().splitlines(), path)


def default_layer_map(tech_lef):
    candidates = sorted((pathlib.Path(tech_lef).resolve().parent.parent / "KLayout").glob("*.lyt"))
    if len(candidates) != 1:
        raise InputError(f"no single .lyt beside the platform of {tech_lef}, give --layer-map")
    return candidates[0]


# Instance counts

def placements(layout, top_index):
    counts = {top_index: 1}

    def count(index):
        if index not in counts:
            counts[index] = 0
            total = 0
            for parent in layout.cell(index).each_parent_inst():
                total += parent.inst().size() * count(parent.parent_cell_index())
            counts[index] = total
        return counts[index]

    return count


def direct_placements(layout, top_index, index):
    return sum(parent.inst().size() for parent in layout.cell(index).each_parent_inst()
               if parent.parent_cell_index() == top_index)


def name_count(text, option):
    match = re.fullmatch(r'([^=\s]+)=(\d+)', text)
    if not match:
        raise InputError(f"{option} {text}: expected NAME=COUNT")
    return match.group(1), int(match.group(2))


def micron(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


def check(args):
    failures = []

    def report(ok, text):
        print(f"{'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            failures.append(text)

    def note(text):
        print(f"note {text}")

    try:
        srams = [name_count(text, "--sram") for text in args.sram]
        directs = [name_count(text, "--direct") for text in args.direct]
        macros = read_lef(args.lef)
        if args.level not in macros:
            raise InputError(f"{args.lef}: no MACRO {args.level}")
        macro = macros[args.level]
        if macro["size"] is None:
            raise InputError(f"{args.lef}: MACRO {args.level} has no SIZE")
        tech_layers, tolerance = read_tech_lef(args.tech_lef)
        map_path = args.layer_map or default_layer_map(args.tech_lef)
        layer_map = read_layer_map(map_path)
        layout = db.Layout()
        layout.read(args.gds)
    except (InputError, OSError, RuntimeError, ValueError, IndexError, ElementTree.ParseError) as error:
        print(f"FAIL cannot read inputs: {error}")
        print(f"READBACK FAIL {args.level} gds")
        return 1

    dbu = layout.dbu
    note(f"{args.gds}: database unit {micron(dbu * 1000)} nm, {layout.cells()} cells, layer map {map_path}")

    # Top cell
    top_cells = layout.top_cells()
    names = ", ".join(cell.name for cell in top_cells)
    report(len(top_cells) == 1 and top_cells[0].name == args.level,
           f"top cell: {len(top_cells)} top cell(s) ({names}), expected exactly one named {args.level}")
    top = layout.cell(args.level) if layout.has_cell(args.level) else None
    if top is None and len(top_cells) == 1:
        top = top_cells[0]
        note(f"further checks run on the top cell {top.name}")
    if top is None:
        report(False, "no top cell to check outline, instances and pins on")
        print(f"READBACK FAIL {args.level} gds")
        return 1
    top_index = top.cell_index()

    # Outline
    # The flow writes the die area as one box on the DIEAREA layer of the
    # map. The cell's bounding box is not used, because routing and supply
    # stripes can stand past the die edge.
    foreign = macro["foreign"]
    if foreign is not None:
        offset = [number(value, args.lef, "FOREIGN") for value in foreign[1:3]]
        if foreign[0] != args.level or any(offset) or len(foreign) > 3:
            report(False, f"outline: FOREIGN {' '.join(foreign)} is not handled, only FOREIGN {args.level} 0 0")
    origin = macro["origin"]
    width, height = macro["size"]
    expected = (-origin[0], -origin[1], -origin[0] + width, -origin[1] + height)
    lef_outline = (f"ORIGIN {micron(origin[0])} {micron(origin[1])}{'' if macro['origin_given'] else ' (default)'}"
                   f" SIZE {micron(width)} BY {micron(height)}")
    if "DIEAREA" not in layer_map:
        report(False, f"outline: layer map {map_path} has no DIEAREA layer")
    else:
        outline_layer = layout.find_layer(*layer_map["DIEAREA"])
        shapes = [] if outline_layer is None else list(top.shapes(outline_layer).each())
        boxes = [shape.polygon.bbox() for shape in shapes if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())]
        label = "{}/{}".format(*layer_map["DIEAREA"])
        if len(shapes) != 1 or len(boxes) != 1:
            report(False, f"outline: {len(shapes)} shape(s) on DIEAREA {label} in {top.name}, expected one rectangle")
        else:
            found = boxes[0].to_dtype(dbu)
            actual = (found.left, found.bottom, found.right, found.top)
            worst = max(abs(a - b) for a, b in zip(actual, expected))
            report(worst <= tolerance + 1e-9,
                   f"outline: DIEAREA {label} box {' '.join(micron(value) for value in actual)} um against LEF "
                   f"{lef_outline}, largest difference {micron(worst * 1000)} nm (limit {micron(tolerance * 1000)} nm)")
        box = top.dbbox()
        note(f"outline: cell bounding box {micron(box.left)} {micron(box.bottom)} {micron(box.right)} {micron(box.top)} um")

    # Macros
    count = placements(layout, top_index)
    macro_cells = [cell for cell in layout.each_cell() if cell.name.startswith(args.macro_prefix)]
    placed = {cell.name: count(cell.cell_index()) for cell in macro_cells}
    for name, expected_count in srams:
        found = count(layout.cell(name).cell_index()) if layout.has_cell(name) else 0
        missing = "" if layout.has_cell(name) else " (no such cell)"
        report(found == expected_count, f"sram: {name} {found} placed in the flattened hierarchy{missing}, expected {expected_count}")
    if srams:
        listed = {name for name, _ in srams}
        for name, found in sorted(placed.items()):
            if name not in listed and found:
                report(False, f"sram: {name} {found} placed but not listed")
    for name, expected_count in directs:
        found = direct_placements(layout, top_index, layout.cell(name).cell_index()) if layout.has_cell(name) else 0
        report(found == expected_count, f"direct: {name} {found} placed in {top.name} itself, expected {expected_count}")
    total = sum(placed.values())
    breakdown = ", ".join(f"{name} {found}" for name, found in sorted(placed.items())) or "none"
    if args.macros_total is not None:
        report(total == args.macros_total,
               f"macros: {total} placed in all, counting every cell named {args.macro_prefix}* across the "
               f"flattened hierarchy ({breakdown}), expected {args.macros_total}")
    else:
        note(f"macros: {total} placed in all ({breakdown})")

    # Forbidden cells
    for pattern in args.forbid:
        hits = [cell for cell in layout.each_cell() if pattern.lower() in cell.name.lower()]
        if hits:
            for cell in hits:
                report(False, f"forbid: cell {cell.name} contains '{pattern}', {count(cell.cell_index())} placed")
        else:
            report(True, f"forbid: no cell name contains '{pattern}'")

    # Pins
    # Each LEF rectangle must lie inside the merged pin-purpose shapes of
    # its layer in the top cell, and a label with the pin name must sit in
    # one of the pin's rectangles.
    pins = macro["pins"]
    for pin, shapes in pins.items():
        if not shapes:
            report(False, f"pin {pin}: no RECT in the LEF")
    by_layer = {}
    for pin, shapes in pins.items():
        for layer, x1, y1, x2, y2 in shapes:
            box = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
            by_layer.setdefault(layer, []).append((pin, box))

    missing = {}
    uncovered = {}
    labelled = set()
    shape_count = 0
    summary = []
    for layer, entries in sorted(by_layer.items()):
        pin_key = f"{layer}.PIN"
        label_key = f"{layer}.LABEL"
        if tech_layers.get(layer) not in ("ROUTING", "CUT"):
            report(False, f"pins: layer {layer} is not a routing or cut layer of {args.tech_lef}")
            continue
        if pin_key not in layer_map or layer not in layer_map:
            report(False, f"pins: layer map {map_path} has no {pin_key} or {layer}")
            continue
        pin_layer = layout.find_layer(*layer_map[pin_key])
        drawing_layer = layout.find_layer(*layer_map[layer])
        pin_shapes = db.Region() if pin_layer is None else db.Region(top.shapes(pin_layer))
        pin_shapes.merged_semantics = False
        pin_region = pin_shapes.merged()
        drawing_region = db.Region() if drawing_layer is None else db.Region(top.shapes(drawing_layer))
        drawing_region.merge()

        rectangles = db.Region()
        rectangles.merged_semantics = False
        owners = {}
        for pin, box in entries:
            rectangles.insert(box)
            owners.setdefault(box, set()).add(pin)
            shape_count += 1
        for polygon in rectangles.not_inside(pin_region).each():
            for pin in sorted(owners[polygon.bbox()]):
                missing.setdefault(pin, set()).add((layer, polygon.bbox()))
        for polygon in rectangles.not_inside(drawing_region).each():
            for pin in sorted(owners[polygon.bbox()]):
                uncovered.setdefault(pin, set()).add((layer, polygon.bbox()))

        texts = {}
        if label_key in layer_map:
            label_layer = layout.find_layer(*layer_map[label_key])
            if label_layer is not None:
                for shape in top.shapes(label_layer).each(db.Shapes.STexts):
                    texts.setdefault(shape.text_string, []).append(shape.text.position())
        for pin, box in entries:
            if any(box.contains(point) for point in texts.get(pin, [])):
                labelled.add(pin)
        strays = pin_shapes.not_interacting(rectangles).count()
        if strays:
            note(f"pins: {strays} pin shape(s) on {pin_key} in {top.name} touch no LEF rectangle")
        extra = sorted(set(texts) - set(pins))
        if extra:
            note(f"pins: {len(extra)} label(s) on {label_key} name no LEF pin: {' '.join(extra[:10])}")
        pin_layers = "{}/{}".format(*layer_map[pin_key])
        summary.append(f"{layer} {pin_layers} {len(entries)}")

    limit = 30
    lines = []
    for pin, places in sorted(missing.items()):
        for layer, box in sorted(places, key=lambda place: (place[0], place[1].left, place[1].bottom)):
            area = box.to_dtype(dbu)
            lines.append(f"pin {pin}: {layer} rectangle {micron(area.left)} {micron(area.bottom)} "
                         f"{micron(area.right)} {micron(area.top)} has no pin shape in {top.name}")
    for line in lines[:limit]:
        report(False, line)
    if len(lines) > limit:
        report(False, f"pins: {len(lines) - limit} further rectangles without a pin shape")
    unlabelled = sorted(set(pins) - labelled - set(missing))
    for pin in unlabelled[:limit]:
        report(False, f"pin {pin}: no label '{pin}' inside its rectangles")
    if len(unlabelled) > limit:
        report(False, f"pins: {len(unlabelled) - limit} further pins without a label")
    report(not missing and not unlabelled,
           f"pins: {len(pins)} pins, {shape_count} rectangles ({', '.join(summary)}), "
           f"{len(pins) - len(missing)} pins with every rectangle on a pin shape, {len(labelled)} labelled")
    covered_pins = len(pins) - len(uncovered)
    note(f"pins: {covered_pins} of {len(pins)} pins lie inside drawn metal of the top cell"
         + (f" (not: {' '.join(sorted(uncovered))})" if uncovered else ""))

    print(f"READBACK {'FAIL' if failures else 'PASS'} {args.level} gds")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--sram", action="append", default=[],
                        help="NAME=COUNT, instances of NAME across the flattened hierarchy")
    parser.add_argument("--direct", action="append", default=[],
                        help="NAME=COUNT, instances of NAME placed in the top cell itself")
    parser.add_argument("--macros-total", type=int)
    parser.add_argument("--macro-prefix", default="fakeram")
    parser.add_argument("--forbid", action="append", default=[])
    parser.add_argument("--layer-map")
    args = parser.parse_args()
    try:
        return check(args)
    except Exception as error:
        print(f"FAIL check stopped: {type(error).__name__}: {error}")
        print(f"READBACK FAIL {args.level} gds")
        return 1


if __name__ == "__main__":
    sys.exit(main())
