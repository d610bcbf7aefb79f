# One transistor gate whose poly contact carries a 20 x 17.7 um Metal1 plate and
# no diode, so the cumulative metal ratio is about 2,700 against 200.
# Run as: klayout -b -r antenna_bad.py -rd out=FILE.gds
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")


def rectangle(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(pya.DBox(x1, y1, x2, y2))


# Activ, GatPoly across it and a poly landing pad, Cont, Metal1
rectangle(1, 0.0, 0.0, 2.0, 1.0)
rectangle(5, 0.935, -0.5, 1.065, 2.6)
rectangle(5, 0.7, 2.3, 1.3, 2.9)
rectangle(6, 0.92, 2.52, 1.08, 2.68)
rectangle(8, 0.0, 2.3, 20.0, 20.0)

layout.write(out)
