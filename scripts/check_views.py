import os
import sys

import klayout.db as db

# sky130 layer numbers, with the pin and label datatypes
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, LABEL = 16, 5

SHOWN = 20
misses = 0


def miss(message):
    global misses
    misses += 1
    if misses <= SHOWN:
        print(f"MISS: {message}")


def read_lef(path):
    size = None
    pins = {}
    supplies = set()
    name = layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                supplies.add(name)
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                pins[name].append((layer, x1, y1, x2, y2))
    if size is None or not pins:
        raise ValueError(f"{path} has no SIZE or no pins")
    return size, pins, supplies


def main():
    views = os.environ.get("VIEWS_DIR", "")
    if not views:
        print("ERROR: VIEWS_DIR is not set")
        return 2
    size, pins, supplies = read_lef(os.path.join(views, "cbu.lef"))

    layout = db.Layout()
    layout.read(os.path.join(views, "cbu.gds"))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "cbu":
        miss(f"cbu.gds has the top cells {[cell.name for cell in tops]}, not cbu alone")
        return 1
    top = tops[0]
    dbu = layout.dbu

    # outline
    die = db.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))
    if top.bbox() != die:
        miss(f"cbu.gds spans {top.bbox()}, the abstract {die}")

    def layer(number, datatype):
        return layout.find_layer(number, datatype)

    # Every pin shape of the abstract must be marked as a pin, and every signal
    # pin labelled. The GDS labels each supply strap once, at its east end.
    labels = {}
    for number in METALS.values():
        index = layer(number, LABEL)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(number, []).append((shape.text_string, shape.text_pos))
    checked = 0
    for name, shapes in pins.items():
        for metal, x1, y1, x2, y2 in shapes:
            if metal not in METALS:
                miss(f"{name} is on {metal} in cbu.lef")
                continue
            number = METALS[metal]
            box = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
            index = layer(number, PIN)
            found = db.Region() if index is None else db.Region(top.begin_shapes_rec_overlapping(index, box))
            if not (db.Region(box) - found).is_empty():
                miss(f"{name} at {box} on {metal} is not marked as a pin in cbu.gds")
            if name not in supplies and not any(
                    text == name and box.contains(position) for text, position in labels.get(number, [])):
                miss(f"{name} at {box} on {metal} has no label in cbu.gds")
            checked += 1
    for name in sorted(supplies):
        if not any(text == name for found in labels.values() for text, position in found):
            miss(f"supply {name} has no label in cbu.gds")

    # every label in the GDS on a pin of that name
    for number, found in labels.items():
        metal = next(key for key, value in METALS.items() if value == number)
        for text, position in found:
            boxes = [db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
                     for layer_name, x1, y1, x2, y2 in pins.get(text, []) if layer_name == metal]
            if not any(box.contains(position) for box in boxes):
                miss(f"cbu.gds label {text} at {position} on {metal} is on no pin of that name in cbu.lef")

    if misses:
        if misses > SHOWN:
            print(f"MISS: and {misses - SHOWN} more")
        print(f"check_views: {misses} misses in cbu.gds")
        return 1
    print(f"ok:   cbu.gds: {checked} pin shapes of {len(pins)} pins of cbu.lef marked and labelled in place")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError) as error:
        print(f"ERROR: {error}")
        sys.exit(2)
