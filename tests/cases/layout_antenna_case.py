# Layouts for the failing cases of scripts/layout_antenna.py, written with the kit's standard
# cells read from the installed kit at run time.
#
# Run with: $PYTHON_EXE tests/cases/layout_antenna_case.py OUTDIR
#
# Each layout holds an sg13g2_inv_1 whose input carries a Metal2 wire 200 um long and 0.4 um
# wide, about 330 times the input's gate area, and an sg13g2_antennanp 10 um away.
#   antenna_joined.gds   the diode is joined to the wire on Metal2 (passes)
#   antenna_bare.gds     the diode stands apart, on no net of the wire (fails)
#   antenna_high.gds     the diode is joined to the wire only through Metal3, so that at Metal2
#                        the wire meets no diffusion; the kit's own deck counts the net as
#                        protected (fails the strict deck)
import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds",
                   "sg13g2_stdcell.gds")


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


def write(name, join):
    layout = db.Layout()
    layout.read(kit)
    top = layout.create_cell("case_top")
    top.insert(db.DCellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.DTrans(0, 0)))
    top.insert(db.DCellInstArray(layout.cell("sg13g2_antennanp").cell_index(), db.DTrans(10.0, 0)))
    metal2 = top.shapes(layout.layer(10, 0))
    via1 = top.shapes(layout.layer(19, 0))
    via2 = top.shapes(layout.layer(29, 0))
    metal3 = top.shapes(layout.layer(30, 0))
    # the inverter's input (Metal1 pin at 0.31-0.625, 1.52-1.85) up to the long Metal2 wire
    via1.insert(box(0.37, 1.59, 0.56, 1.78))
    metal2.insert(box(0.30, 1.50, 200.30, 1.90))
    # the diode's pin (Metal1 at 0.38-0.98, 2.08-2.68 in the cell) up to a Metal2 island
    via1.insert(box(10.50, 2.30, 10.69, 2.49))
    if join == "metal2":
        metal2.insert(box(10.40, 1.50, 10.80, 2.60))
    elif join == "metal3":
        metal2.insert(box(10.40, 2.20, 10.80, 2.60))
        via2.insert(box(10.50, 2.32, 10.69, 2.51))
        via2.insert(box(199.90, 1.60, 200.09, 1.79))
        metal3.insert(box(10.40, 2.20, 200.20, 2.60))
        metal3.insert(box(199.80, 1.50, 200.20, 2.60))
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(os.path.join(out, name), options)


write("antenna_joined.gds", "metal2")
write("antenna_bare.gds", None)
write("antenna_high.gds", "metal3")
