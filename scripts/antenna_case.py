"""Writes the test layouts of the stricter antenna check (make antenna-gds-case): gates of 0.13 um2,
each joined by Metal1 and Metal2 stubs to a Metal3 strip 1 um wide, with no diode.

  fail.gds: strips of 30 um and 27 um (ratios 238.8 and 215.8 summed up to Metal3)
  pass.gds: the 27 um strip alone

klayout -b -r scripts/antenna_case.py -rd out=FOLDER
"""
import os

import pya

out = globals().get("out") or os.environ.get("out")


def write(name, strips):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, 0)).insert(pya.DBox(x0, y0, x1, y1))

    for index, length in enumerate(strips):
        x = 50.0 * index
        box(1, x, 0, x + 1, 1)                       # Activ
        box(5, x + 0.45, -0.5, x + 0.58, 1.5)        # GatPoly: gate of 0.13 x 1 um
        box(5, x + 0.3, 1.5, x + 0.7, 1.9)
        box(6, x + 0.42, 1.62, x + 0.58, 1.78)       # Cont
        box(8, x + 0.3, 1.5, x + 1.0, 2.0)           # Metal1
        box(19, x + 0.6, 1.6, x + 0.79, 1.79)        # Via1
        box(10, x + 0.3, 1.5, x + 1.0, 2.5)          # Metal2
        box(29, x + 0.6, 2.2, x + 0.79, 2.39)        # Via2
        box(30, x + 0.3, 2.0, x + 0.3 + length, 3.0)  # Metal3
    layout.write(os.path.join(out, name))


write("fail.gds", [30.0, 27.0])
write("pass.gds", [27.0])
