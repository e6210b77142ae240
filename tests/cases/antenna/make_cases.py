import os
import sys
from xml.etree import ElementTree

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit("usage: make_cases.py FOLDER")
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
library_gds = os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layer_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.lyp")
for path in (library_gds, layer_file):
    if not os.path.isfile(path):
        sys.exit(f"make_cases.py: missing {path}")

# KIT LAYERS
# Layer numbers by name and purpose (Metal1.drawing), from the kit's layer properties
layers = {}
properties = ElementTree.parse(layer_file).getroot()
for entry in properties.iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name and source and "/" in source:
        number, datatype = source.split("@")[0].split("/")
        layers[name] = (int(number), int(datatype))
metals = ["Metal1", "Metal2", "Metal3", "Metal4"]
cuts = ["Via1", "Via2", "Via3"]
for name in ["Activ.drawing", "GatPoly.drawing", "Metal1.pin", "Metal1.text"] \
        + [f"{name}.drawing" for name in metals + cuts]:
    if name not in layers:
        sys.exit(f"make_cases.py: no layer {name} in {layer_file}")

library = db.Layout()
library.read(library_gds)

# Sizes in um
cut = 0.19
pad = 0.31
wire_width = 0.5
long_wire = 200.0
margin_ratio = 210.0


def pin_shape(cell_name, pin):
    """Center and box in um of the Metal1 pin shape under the pin's label, in the cell's frame."""
    cell = library.cell(cell_name)
    labels = [shape.text for shape in cell.shapes(library.layer(*layers["Metal1.text"])).each()
              if shape.is_text() and shape.text.string == pin]
    if len(labels) != 1:
        sys.exit(f"make_cases.py: {len(labels)} labels {pin} in {cell_name}")
    point = db.Point(labels[0].x, labels[0].y)
    shapes = [shape.box for shape in cell.shapes(library.layer(*layers["Metal1.pin"])).each()
              if shape.is_box() and shape.box.contains(point)]
    if len(shapes) != 1:
        sys.exit(f"make_cases.py: {len(shapes)} pin shapes under {pin} of {cell_name}")
    return shapes[0].center().to_dtype(library.dbu), shapes[0].to_dtype(library.dbu)


def area(cell_name, layer_names):
    """Area in um2 of the merged product of the layers in one cell."""
    cell = library.cell(cell_name)
    region = None
    for name in layer_names:
        shapes = db.Region(cell.begin_shapes_rec(library.layer(*layers[f"{name}.drawing"])))
        region = shapes if region is None else region & shapes
    return region.area() * library.dbu ** 2


input_pin, input_pin_box = pin_shape("sg13g2_inv_1", "A")
output_pin, _ = pin_shape("sg13g2_inv_1", "Y")
diode_pin, _ = pin_shape("sg13g2_antennanp", "A")
gate_area = area("sg13g2_inv_1", ["GatPoly", "Activ"])
if gate_area <= 0:
    sys.exit("make_cases.py: no gate area in sg13g2_inv_1")


class Case:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = library.dbu
        self.top = self.layout.create_cell("spf")
        self.cells = {}

    def place(self, cell_name, x, y):
        if cell_name not in self.cells:
            cell = self.layout.create_cell(cell_name)
            cell.copy_tree(library.cell(cell_name))
            self.cells[cell_name] = cell
        offset = db.DVector(x, y)
        self.top.insert(db.DCellInstArray(self.cells[cell_name].cell_index(), db.DTrans(offset)))
        return offset

    def shape(self, layer_name, shape):
        self.top.shapes(self.layout.layer(*layers[f"{layer_name}.drawing"])).insert(shape)

    def stack(self, point, top_metal):
        """Cuts and pads from a Metal1 pin at point up to top_metal."""
        for index in range(metals.index(top_metal)):
            self.shape(cuts[index], db.DBox(point.x, point.y, point.x, point.y).enlarged(cut / 2))
            self.shape(metals[index + 1], db.DBox(point.x, point.y, point.x, point.y).enlarged(pad / 2))

    def wire(self, layer_name, points, width):
        self.shape(layer_name, db.DPath([db.DPoint(x, y) for x, y in points], width, width / 2, width / 2))

    def write(self, name):
        path = os.path.join(folder, f"{name}.gds")
        self.layout.write(path)
        print(f"make_cases.py: {path}")


def receiver(case, x, length):
    """An inverter whose input pin carries a Metal3 wire running north for length um."""
    pin = case.place("sg13g2_inv_1", x, 0) + input_pin
    case.stack(db.DPoint(pin.x, pin.y), "Metal3")
    case.wire("Metal3", [(pin.x, pin.y), (pin.x, pin.y + length)], wire_width)
    return pin


def join(case, start, end, metal):
    """Joins two Metal1 pins through a stack to metal and one wire on it."""
    for point in (start, end):
        case.stack(db.DPoint(point.x, point.y), metal)
    case.wire(metal, [(start.x, start.y), (end.x, start.y), (end.x, end.y)], pad)


# CASES
# Each case holds two inverters with a 200 um Metal3 wire on the input, one guarded by an antenna
# diode and one by the output of a third inverter. In the bad case both guards reach the wire only
# through Metal4, so the Metal3 wire is etched while the gate has no diode. In the good case both
# are joined on Metal2, below the wire.
def guarded(name, metal):
    case = Case()
    first = receiver(case, 0.0, long_wire)
    diode = case.place("sg13g2_antennanp", 10.0, 0) + diode_pin
    join(case, first, diode, metal)
    second = receiver(case, 20.0, long_wire)
    driver = case.place("sg13g2_inv_1", 30.0, 0) + output_pin
    join(case, second, driver, metal)
    case.write(name)


guarded("bad", "Metal4")
guarded("good", "Metal2")

# The margin case has one unguarded inverter whose Metal3 wire gives a cumulative ratio of 210,
# above the rule's 200 and inside the 220 that the check lets stand. The inverter's input net on
# Metal1 is its pin shape alone, and the wire's square ends add half its width at each end.
metal1_area = input_pin_box.area()
metal2_area = pad * pad
metal3_length = (margin_ratio * gate_area - metal1_area - metal2_area) / wire_width - wire_width
case = Case()
receiver(case, 0.0, metal3_length)
case.write("margin")
print(f"make_cases.py: inverter gate area {gate_area:.4f} um2, margin wire {metal3_length:.2f} um "
      f"for a ratio of {margin_ratio:.0f}")
