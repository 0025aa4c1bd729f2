#!/usr/bin/env python3
"""The kit's full DRC, its extra rules included, on windows cut out of a GDS.

Run with: $PYTHON_EXE scripts/layout_drc.py GDS TOPCELL WINDOWS OUTDIR [THREADS]

Sign-off's DRC of the top takes the signed-off partition as a black box and leaves the kit's
extra rules out on a die of this size, so neither the shapes where the two levels' layers meet
nor the filler rules of the extra deck (TM1Fil.a, TM2Fil.a, ...) are checked there. This script
cuts each window of the WINDOWS file (lines of 'name x0 y0 x1 y1' in microns; '#' starts a
comment) out of the GDS flat, every layer's polygons with the partitions' and macros' content
and without labels, into a layout of its own, and runs the kit's
run_drc.py on it, main and extra rules, without the density rules, which a window's edge
makes meaningless. Each window is cut with a border of 15 um around it, and markers that do not
reach into the window itself are left out, since the cut leaves cells and fill shapes broken at
the border; a window therefore checks its own area, whose shapes lie at least 15 um from the
cut. A marker that lies wholly inside one of the kit's SRAM macros is the macro's own and is
counted apart, as sign-off takes those macros as black boxes; every other marker fails the
check. The check also fails on a missing or unreadable file, a window over half outside the
layout or with no shape in it, a run that ends without its report, and a report it cannot read.
"""
import glob
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

MACRO_PATTERN = re.compile(r"RM_IHPSG13_.*")
BORDER_UM = 15.0
RUN_DRC = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout",
                       "tech", "drc", "run_drc.py")


def fail(message):
    print(f"layout DRC FAIL: {message}")
    sys.exit(1)


def read_windows(path):
    windows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the windows file {path}: {error}")
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}:{number}: expected 'name x0 y0 x1 y1', read '{line}'")
        try:
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
        except ValueError:
            fail(f"{path}:{number}: coordinates are not numbers: '{line}'")
        if x1 <= x0 or y1 <= y0:
            fail(f"{path}:{number}: empty window")
        windows.append((fields[0], db.DBox(x0, y0, x1, y1)))
    if not windows:
        fail(f"no window in {path}")
    return windows


def macro_boxes(layout, top_cell, window):
    """boxes in microns of the kit's macros placed under the top cell that touch the window"""
    boxes = []
    macros = [cell.cell_index() for cell in layout.each_cell() if MACRO_PATTERN.fullmatch(cell.name)]
    if not macros:
        return boxes
    iterator = top_cell.begin_instances_rec_touching(window.to_itype(layout.dbu))
    iterator.targets = macros
    while not iterator.at_end():
        cell = iterator.inst_cell()
        box = cell.bbox().transformed(iterator.trans() * iterator.inst_trans())
        boxes.append(box.to_dtype(layout.dbu))
        iterator.next()
    return boxes


def cut_flat(layout, top_cell, cut, name, path):
    """writes the shapes of every layer inside the cut, flattened, as the top cell of a GDS of its
    own, and returns how many polygons it holds; labels are left out"""
    window_layout = db.Layout()
    window_layout.dbu = layout.dbu
    window_cell = window_layout.create_cell(name)
    cut_region = db.Region(cut.to_itype(layout.dbu))
    count = 0
    for layer in layout.layer_indexes():
        shapes = db.Region(top_cell.begin_shapes_rec_touching(layer, cut.to_itype(layout.dbu)))
        shapes.merged_semantics = False
        inside = shapes & cut_region
        if inside.is_empty():
            continue
        target = window_layout.layer(layout.get_info(layer))
        window_cell.shapes(target).insert(inside)
        count += inside.count()
    window_layout.write(path)
    return count


def marker_box(value):
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: layout_drc.py GDS TOPCELL WINDOWS OUTDIR [THREADS]")
    gds, top, windows_file, out = sys.argv[1:5]
    threads = sys.argv[5] if len(sys.argv) == 6 else "1"
    if not os.path.isfile(RUN_DRC):
        fail(f"no kit DRC runner at {RUN_DRC}")
    windows = read_windows(windows_file)

    layout = db.Layout()
    try:
        layout.read(gds)
    except Exception as error:  # a missing or unreadable file fails the check
        fail(f"cannot read {gds}: {error}")
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"no cell {top} in {gds}")
    die = top_cell.dbbox()
    os.makedirs(out, exist_ok=True)

    failed = []
    for name, window in windows:
        inside = window & die
        if inside.empty() or inside.area() < 0.5 * window.area():
            fail(f"window {name} {window} lies over half outside the layout's extent {die}")
        cut = window.enlarged(BORDER_UM, BORDER_UM)
        path = os.path.join(out, f"{name}.gds")
        if cut_flat(layout, top_cell, cut, name, path) == 0:
            fail(f"window {name} holds no shape")
        boxes = macro_boxes(layout, top_cell, cut)

        run_dir = os.path.join(out, name)
        for old in glob.glob(os.path.join(run_dir, "*.lyrdb")):
            os.remove(old)
        command = [sys.executable, RUN_DRC, f"--path={path}", f"--topcell={name}", f"--run_dir={run_dir}",
                   "--no_density", f"--mp={threads}"]
        with open(os.path.join(out, f"{name}.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        text = open(os.path.join(out, f"{name}.log")).read()
        if result.returncode not in (0, 1) or "Total DRC Run time" not in text:
            fail(f"window {name}: the kit's DRC ended without finishing (exit {result.returncode}), see {out}/{name}.log")
        reports = glob.glob(os.path.join(run_dir, "*_full.lyrdb"))
        if len(reports) != 1:
            fail(f"window {name}: expected one full report in {run_dir}, found {len(reports)}")
        report = rdb.ReportDatabase("")
        try:
            report.load(reports[0])
        except Exception as error:
            fail(f"window {name}: cannot read {reports[0]}: {error}")

        own = {}
        macro = {}
        border = 0
        examples = []
        for item in report.each_item():
            rule = report.category_by_id(item.category_id()).name()
            boxes_of_item = [marker_box(value) for value in item.each_value()]
            boxes_of_item = [box for box in boxes_of_item if box is not None]
            if not boxes_of_item:
                fail(f"window {name}: a {rule} marker without a shape in {reports[0]}")
            if not any(box.touches(window) for box in boxes_of_item):
                border += 1
                continue
            inside = all(any(macro_box.contains(box.p1) and macro_box.contains(box.p2) for macro_box in boxes)
                         for box in boxes_of_item)
            counts = macro if inside else own
            counts[rule] = counts.get(rule, 0) + 1
            if not inside and len(examples) < 5:
                centre = boxes_of_item[0].center()
                examples.append(f"{rule} at ({centre.x:.3f}, {centre.y:.3f})")
        if result.returncode == 1 and not own and not macro and not border:
            fail(f"window {name}: the kit's DRC reported violations that its report does not hold")
        summary = ", ".join(f"{rule} {count}" for rule, count in sorted(own.items())) or "none"
        macro_summary = ", ".join(f"{rule} {count}" for rule, count in sorted(macro.items())) or "none"
        print(f"window {name} {window}: markers {summary}; inside the kit's macros {macro_summary}; "
              f"in the border alone {border}")
        if own:
            failed.append(f"{name}: " + "; ".join(examples))

    if failed:
        fail("markers outside the kit's macros in " + " | ".join(failed))
    print(f"layout DRC PASS: {len(windows)} windows, no marker outside the kit's macros")


main()
