import argparse
import os
import re
import sys
import time

import klayout.db as db

SHOWN = 4


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# metal layers of the stream
# The LEF/DEF layer map of the KLayout technology gives each metal's drawing and pin numbers.
def stream_layers(tech, names):
    with open(tech) as stream:
        text = stream.read()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        fail(f"{tech} holds no LEF/DEF layer map")
    pairs = dict(re.findall(r"'([\w.]+) : (\d+/\d+)'", found.group(1)))
    layers = {}
    for name in names:
        numbers = [pairs.get(name), pairs.get(f"{name}.PIN")]
        if None in numbers:
            fail(f"the layer map of {tech} gives no {name} or {name}.PIN")
        layers[name] = [tuple(int(part) for part in number.split("/")) for number in numbers]
    return layers


# obstructions and pin shapes of the abstract, in microns
def abstract_shapes(lef, macro):
    outline = None
    shapes = {"OBS": {}, "PIN": {}}
    inside = False
    section = None
    layer = None
    header = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "NAMESCASESENSITIVE"}
    macro_statements = {"FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "DIRECTION", "USE", "SHAPE", "PROPERTY",
                        "MUSTJOIN", "EEQ", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
    with open(lef) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if section:
                if keyword == "END":
                    section = None
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword in ("RECT", "POLYGON") and words[-1] == ";" and layer:
                    values = words[1:-1]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    try:
                        points = [float(value) for value in values]
                    except ValueError:
                        fail(f"{lef} line {number} is not understood: {line.strip()}")
                    if keyword == "RECT" and len(points) == 4:
                        shape = db.DPolygon(db.DBox(*points))
                    elif keyword == "POLYGON" and len(points) >= 6 and len(points) % 2 == 0:
                        shape = db.DPolygon([db.DPoint(points[i], points[i + 1]) for i in range(0, len(points), 2)])
                    else:
                        fail(f"{lef} line {number} is not understood: {line.strip()}")
                    shapes[section].setdefault(layer, []).append(shape)
                else:
                    fail(f"{lef} line {number} is not understood: {line.strip()}")
            elif keyword == "MACRO":
                inside = words[1] == macro
            elif keyword in ("PORT", "OBS") and inside:
                section = "PIN" if keyword == "PORT" else "OBS"
                layer = None
            elif keyword == "SIZE" and inside:
                outline = db.DBox(0, 0, float(words[1]), float(words[3]))
            elif keyword in header | macro_statements or keyword.startswith("ANTENNA") or keyword in ("PIN", "END"):
                continue
            else:
                fail(f"{lef} line {number} is not understood: {line.strip()}")
    if outline is None:
        fail(f"{lef} holds no macro {macro} with a size")
    return outline, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-layer", required=True)
    arguments = parser.parse_args()
    start = time.time()
    for path in (arguments.gds, arguments.lef, arguments.tech):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    top_level = int(arguments.max_layer.lstrip("M"))
    names = [f"M{level}" for level in range(1, top_level + 1)]
    layers = stream_layers(arguments.tech, names)
    outline, shapes = abstract_shapes(arguments.lef, arguments.top)

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.gds} holds no cell {arguments.top}")
    dbu = layout.dbu
    print(f"{arguments.gds}: top cell {arguments.top}, box {top.dbbox()} um, flattened with every cell's contents")
    print(f"{arguments.lef}: macro {arguments.top}, outline {outline} um")
    misses = 0
    if top.bbox() != outline.to_itype(dbu):
        print(f"FAIL  the layout's box {top.dbbox()} differs from the abstract's outline {outline}")
        misses += 1

    # every layout shape against the union of obstructions and pins
    # A shape counts as covered only when it lies wholly inside that union, edges included.
    for name in names:
        layout_shapes = db.Region()
        layout_shapes.merged_semantics = False
        for layer, datatype in layers[name]:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                layout_shapes.insert(top.begin_shapes_rec(index))
        cover = db.Region()
        for polygon in shapes["OBS"].get(name, []) + shapes["PIN"].get(name, []):
            cover.insert(polygon.to_itype(dbu))
        numbers = " and ".join(f"{layer}/{datatype}" for layer, datatype in layers[name])
        obstructions = len(shapes["OBS"].get(name, []))
        pins = len(shapes["PIN"].get(name, []))
        compared = (f"{name} ({numbers}): {layout_shapes.count()} layout shapes against {obstructions} obstruction "
                    f"and {pins} pin shapes")
        if layout_shapes.is_empty():
            print(f"FAIL  {compared}, so the layer numbers do not match the layout")
            misses += 1
            continue
        outside = layout_shapes.not_inside(cover)
        if outside.is_empty():
            print(f"pass  {compared}, none outside")
        else:
            misses += 1
            uncovered = (layout_shapes.merged() - cover).area() * dbu * dbu
            examples = " ".join(str(polygon.bbox().to_dtype(dbu)) for polygon in list(outside.each())[:SHOWN])
            print(f"FAIL  {compared}, {outside.count()} outside them ({uncovered:.3f} um2 uncovered), such as "
                  f"{examples}")

    print(f"{arguments.top} abstract against layout: {misses} failed of {len(names)} layers and the outline, "
          f"{time.time() - start:.0f} s")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, RuntimeError) as error:
        fail(str(error))
