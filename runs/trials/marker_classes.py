# Router checker markers sorted by freed and held nets
# Run with openroad -python -exit runs/trials/marker_classes.py DB MARKERS FREED, where DB is a
# database after a marker pass, MARKERS the checker's report on it, and FREED the report whose
# nets the pass routed again. A net is F when that report names it and H otherwise, with p
# when one of its patch rectangles lies within 30 nm of the marker.
import re
import sys

import odb

database_path, marker_path, freed_path = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
layer_names = {layer.getId(): layer.getName() for layer in database.getTech().getLayers()}
block = database.getChip().getBlock()

# Decode the patch rectangles of a wire
# Each is a path start with its layer (opcode 0), a point (4, 5) and a rectangle (14).
def patches(net):
    wire = net.getWire()
    found = []
    if wire is None:
        return found
    for index in range(wire.length()):
        if wire.getOpcode(index) & 31 != 14:
            continue
        heads = [wire.getOpcode(index - offset) & 31 for offset in (3, 2, 1)]
        if heads != [0, 4, 5]:
            sys.exit(f"marker_classes: rectangle at entry {index} of {net.getName()} is not a patch")
        x, y = wire.getData(index - 2), wire.getData(index - 1)
        box = [wire.getData(index + offset) for offset in range(4)]
        found.append((layer_names[wire.getData(index - 3)], (x + box[0], y + box[1], x + box[2], y + box[3])))
    return found

# Read a checker report
def markers(path):
    text = open(path).read()
    found = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                       r"\(([\d.]+), ([\d.]+)\) on Layer (\S+)", text)
    if len(found) != text.count("violation type:"):
        sys.exit(f"marker_classes: {text.count('violation type:') - len(found)} markers of {path} not read")
    return found

print(f"marker_classes: reading {freed_path} and {marker_path}", flush=True)
freed = {source[4:] for marker in markers(freed_path) for source in marker[1].split() if source.startswith("net:")}
classes = {}
for rule, sources, x0, y0, x1, y1, layer in markers(marker_path):
    box = [round(float(value) * 1000) for value in (x0, y0, x1, y1)]
    kinds = []
    for name in [source[4:] for source in sources.split() if source.startswith("net:")]:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"marker_classes: no net {name}")
        near = any(patch_layer == layer and rect[0] - 30 <= box[2] and rect[2] + 30 >= box[0]
                   and rect[1] - 30 <= box[3] and rect[3] + 30 >= box[1] for patch_layer, rect in patches(net))
        kinds.append(("F" if name in freed else "H") + ("p" if near else ""))
    key = (rule, " ".join(sorted(kinds)))
    classes[key] = classes.get(key, 0) + 1
for (rule, kinds), count in sorted(classes.items(), key=lambda item: -item[1]):
    print(f"{count:6d}  {kinds:8s} {rule}")
print(f"marker_classes: {sum(classes.values())} markers")
