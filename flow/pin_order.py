import re
import sys

def_file, order_file = sys.argv[1:3]
text = open(def_file).read()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)

# PORTS
# Supply pins are left out, since they cover the die on M8 and M9 and
# belong to no edge
pins = []
for entry in section.split("\n    - ")[1:]:
    name = entry.split()[0].replace("\\", "")
    if "+ SPECIAL" in entry or "+ USE POWER" in entry or "+ USE GROUND" in entry:
        continue
    direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
    layer, *box = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry).groups()
    x, y = (int(value) for value in re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry).groups())
    x0, y0, x1, y1 = x + int(box[0]), y + int(box[1]), x + int(box[2]), y + int(box[3])
    if x0 == die[0]:
        edge, along = "west", y
    elif x1 == die[2]:
        edge, along = "east", y
    elif y0 == die[1]:
        edge, along = "south", x
    elif y1 == die[3]:
        edge, along = "north", x
    else:
        sys.exit(f"pin_order: {name} lies on no edge of the die")
    pins.append((edge, along, name, direction, layer, x / units, y / units))

# ORDER
# North and south edges run from west to east, west and east edges from
# south to north
edges = ["north", "east", "south", "west"]
pins.sort(key=lambda pin: (edges.index(pin[0]), pin[1], pin[2]))
with open(order_file, "w") as handle:
    handle.write("edge position port direction layer x_um y_um\n")
    position = {}
    for edge, _, name, direction, layer, x, y in pins:
        index = position.get(edge, 0)
        position[edge] = index + 1
        handle.write(f"{edge} {index} {name} {direction} {layer} {x:.3f} {y:.3f}\n")
counts = ", ".join(f"{position.get(edge, 0)} {edge}" for edge in edges)
print(f"pin_order: {len(pins)} ports ({counts}) in {order_file}")
