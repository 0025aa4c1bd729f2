# Layouts for the failing case of scripts/layout_drc.py, written with the kit's standard cells
# read from the installed kit at run time.
#
# Run with: $PYTHON_EXE tests/cases/layout_drc_case.py OUTDIR
#
# Both layouts hold a row of eight abutted sg13g2_inv_1 and TopMetal1 and TopMetal2 filler of
# the kit's sizes. layout_drc_bad.gds adds a TopMetal2 filler 12 um long and 4 um wide
# (TM2Fil.a and TM2Fil.a1) and a TopMetal2 filler 2 um from another (TM2Fil.b). The window
# file layout_drc_case.txt covers the whole of each.
import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds",
                   "sg13g2_stdcell.gds")


def write(name, bad):
    layout = db.Layout()
    layout.read(kit)
    top = layout.create_cell("case_top")
    inverter = layout.cell("sg13g2_inv_1")
    um = round(1 / layout.dbu)
    for index in range(8):
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Point(round(index * 1.44 * um), 0))))
    topmetal1_filler = layout.layer(126, 22)
    topmetal2_filler = layout.layer(134, 22)
    top.shapes(topmetal1_filler).insert(db.Box(20 * um, 0, 25 * um, 10 * um))
    top.shapes(topmetal2_filler).insert(db.Box(0, 20 * um, 10 * um, 25 * um))
    top.shapes(topmetal2_filler).insert(db.Box(0, 30 * um, 10 * um, 35 * um))
    if bad:
        top.shapes(topmetal2_filler).insert(db.Box(12 * um, 20 * um, 24 * um, 24 * um))
        top.shapes(topmetal2_filler).insert(db.Box(12 * um, 30 * um, 22 * um, 35 * um))
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(os.path.join(out, name), options)


write("layout_drc_good.gds", False)
write("layout_drc_bad.gds", True)
with open(os.path.join(out, "layout_drc_case.txt"), "w") as windows:
    windows.write("# one window over the whole case layout\ncase_window 0 0 25 35\n")
