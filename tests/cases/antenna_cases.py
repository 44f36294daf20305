import os
import sys

import klayout.db as kdb

# One gate (GatPoly over Activ, 0.13 um by 1 um) with a Metal1 plate on its
# poly, in um: (name, expected verdict, how a diode joins the plate)
CASES = [
    ("plate_alone", "FAIL", None),
    ("diode_on_metal2", "FAIL", "metal2"),
    ("diode_on_metal1", "PASS", "metal1"),
]

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0)}
PLATE = (40.0, 20.0)


def write_case(folder, name, diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_" + name)
    um = lambda value: int(round(value / layout.dbu))
    box = lambda layer, x1, y1, x2, y2: top.shapes(layout.layer(*LAYERS[layer])).insert(
        kdb.Box(um(x1), um(y1), um(x2), um(y2)))

    # GATE AND PLATE
    box("Activ", 0.0, 0.0, 1.0, 1.0)
    box("GatPoly", 0.435, -0.5, 0.565, 2.0)
    box("GatPoly", 0.3, 1.5, 0.7, 2.0)
    box("Cont", 0.42, 1.67, 0.58, 1.83)
    box("Metal1", 0.0, 1.5, PLATE[0], 1.5 + PLATE[1])

    # DIODE
    # Activ with a contact, joined to the plate on Metal1, or by its own
    # Metal1 island and a Metal2 bridge
    if diode is not None:
        box("Activ", -3.0, 1.5, -2.0, 2.5)
        box("Cont", -2.58, 1.92, -2.42, 2.08)
        if diode == "metal1":
            box("Metal1", -3.0, 1.5, 0.0, 2.5)
        else:
            box("Metal1", -3.0, 1.5, -1.5, 2.5)
            box("Via1", -2.0, 1.9, -1.81, 2.09)
            box("Via1", 1.0, 1.9, 1.19, 2.09)
            box("Metal2", -2.2, 1.7, 1.4, 2.3)
    path = os.path.join(folder, name + ".gds")
    layout.write(path)
    return path


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
for name, verdict, diode in CASES:
    print(verdict, write_case(folder, name, diode))
