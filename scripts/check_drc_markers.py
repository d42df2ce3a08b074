#!/usr/bin/env python3
"""Place each DRC marker of the top against the kit's SRAM cells.

Stands in for the sign-off drc item of the top while that item counts the
markers inside the kit's context SRAM, which sits inside each partition's GDS
(signoff/pending, sic_demod:drc). The sign-off run takes the kit's SRAMs as
black boxes where a level places them itself, so the partition's own run
passes, but at the top it reads the partition's GDS with the SRAM's shapes
inside.

Since signoff 1.6 the run's checked GDS holds no kit SRAM cell at all (the
top's checked.gds on teco5 at c9de5f5: 55 cells, none RM_IHPSG13_*), so
the drc item judges only what lies outside them and passed at the top
(3 of 3, 0 markers); this check then finds no SRAM and no marker, and
passes. Its fault case (make check-own-faults) reads the top's own final
GDS, which has all 16 SRAM placements at the same coordinates.

Reads the GDS that the markers were found on and the marker databases
(KLayout .lyrdb) of the run, and finds every placement of the kit's SRAM
cells (RM_IHPSG13_*) in the GDS. It fails on any marker that does not lie
wholly inside one of them, on a database or a marker it cannot read, and
when no database is given. Run with $PYTHON_EXE, which has the klayout
module:

    $PYTHON_EXE scripts/check_drc_markers.py GDS TOPCELL REPORT.lyrdb...
"""
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

KIT_CELL = re.compile(r"^RM_IHPSG13_[12]P_\d+x\d+_")
POINT = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")
KINDS = ("edge-pair:", "polygon:", "box:", "edge:", "path:", "text:")


def fail(message):
    print(f"check_drc_markers: FAIL ({message})")
    sys.exit(1)


def kit_boxes(gds, top_name):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {gds}")
    # Descend only into cells that hold a kit SRAM, and stop at the SRAM
    kit = {c.cell_index() for c in layout.each_cell() if KIT_CELL.match(c.name)}
    holders = {c.cell_index() for c in layout.each_cell() if kit & set(c.called_cells())}
    boxes = []

    def walk(cell, trans):
        for inst in cell.each_inst():
            index = inst.cell_index
            if index in kit:
                box = layout.cell(index).bbox().transformed(trans * inst.cplx_trans).to_dtype(layout.dbu)
                boxes.append((layout.cell(index).name, box))
            elif index in holders:
                walk(layout.cell(index), trans * inst.cplx_trans)

    walk(top, kdb.ICplxTrans())
    return boxes


def markers(report):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    found = []
    for item in items:
        category = item.findtext("category", "").strip("'")
        values = item.find("values")
        texts = [v.text or "" for v in values] if values is not None else []
        points = []
        for text in texts:
            if not text.startswith(KINDS):
                fail(f"{report}: marker value not read: {text[:80]}")
            points += [(float(x), float(y)) for x, y in POINT.findall(text)]
        if not points:
            fail(f"{report}: marker of {category} without coordinates")
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        found.append((category, kdb.DBox(min(xs), min(ys), max(xs), max(ys))))
    return found


def main():
    if len(sys.argv) < 4:
        fail("usage: check_drc_markers.py GDS TOPCELL REPORT.lyrdb...")
    gds, top_name, reports = sys.argv[1], sys.argv[2], sys.argv[3:]
    boxes = kit_boxes(gds, top_name)
    print(f"kit SRAM placements in {top_name}: {len(boxes)}")
    inside = {}
    outside = []
    total = 0
    for report in reports:
        for category, box in markers(report):
            total += 1
            home = next((i for i, (_, kit) in enumerate(boxes) if kit.contains(box.p1) and kit.contains(box.p2)), None)
            if home is None:
                outside.append((report, category, box))
            else:
                key = (category, boxes[home][0])
                inside[key] = inside.get(key, 0) + 1
        print(f"read {report}")
    for (category, cell), count in sorted(inside.items()):
        print(f"inside {cell}: {category} {count}")
    for report, category, box in outside[:20]:
        print(f"outside: {category} at {box} ({report})")
    if outside:
        fail(f"{len(outside)} of {total} markers outside the kit's SRAM cells")
    print(f"check_drc_markers: PASS ({total} markers, all inside the kit's SRAM cells)")


if __name__ == "__main__":
    main()
