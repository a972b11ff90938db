# Writes the block's footprint: a DEF of the die area, the placement rows and every pin, signal and supply,
# with their layers, shapes and places, and no components and no nets. This is the floorplan view that the
# SoC holds for the block, and the outline and pins that the flow starts from.
#
# Usage: openroad -python -exit flow/footprint.py FINAL.odb OUT.def
# (run by 'make footprint' on release 1.2's final database, build/flow/results/.../rev12/6_final.odb of
# commit 7808abd; release 1.1's final database gives the same file)
import sys

import odb

ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}


def main(source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    lines = [
        "# The footprint of ouse_acq: die, rows and pins, written by flow/footprint.py from "
        + source.rsplit("/", 1)[-1] + ". Generated: do not edit.",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN %s ;" % block.getName(),
        "UNITS DISTANCE MICRONS %d ;" % dbu,
        "",
    ]
    die = block.getDieArea()
    lines.append("DIEAREA ( %d %d ) ( %d %d ) ;" % (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    lines.append("")
    rows = list(block.getRows())
    if not rows:
        sys.exit("footprint: %s has no rows" % source)
    for row in rows:
        x, y = row.getOrigin()
        site = row.getSite()
        if row.getDirection() != "HORIZONTAL":
            sys.exit("footprint: row %s is not horizontal" % row.getName())
        lines.append("ROW %s %s %d %d %s DO %d BY 1 STEP %d 0 ;" % (
            row.getName(), site.getName(), x, y, ORIENTS[row.getOrient()], row.getSiteCount(), row.getSpacing()))
    lines.append("")
    bterms = list(block.getBTerms())
    lines.append("PINS %d ;" % len(bterms))
    for bterm in bterms:
        net = bterm.getNet()
        text = "- %s + NET %s %s+ DIRECTION %s + USE %s" % (
            bterm.getName(), net.getName() if net else bterm.getName(),
            "+ SPECIAL " if net and net.isSpecial() else "", bterm.getIoType(), bterm.getSigType())
        bpins = list(bterm.getBPins())
        if not bpins:
            sys.exit("footprint: pin %s has no shape" % bterm.getName())
        for bpin in bpins:
            boxes = list(bpin.getBoxes())
            if not boxes:
                sys.exit("footprint: pin %s has a port without a shape" % bterm.getName())
            bbox = bpin.getBBox()
            cx = (bbox.xMin() + bbox.xMax()) // 2
            cy = (bbox.yMin() + bbox.yMax()) // 2
            status = bpin.getPlacementStatus()
            if status not in ("PLACED", "FIXED", "FIRM", "COVER"):
                sys.exit("footprint: pin %s is %s" % (bterm.getName(), status))
            text += "\n  + PORT"
            for box in boxes:
                text += "\n    + LAYER %s ( %d %d ) ( %d %d )" % (
                    box.getTechLayer().getName(), box.xMin() - cx, box.yMin() - cy, box.xMax() - cx, box.yMax() - cy)
            text += "\n    + %s ( %d %d ) N" % ("FIXED" if status in ("FIXED", "FIRM", "COVER") else "PLACED", cx, cy)
        lines.append(text + " ;")
    lines.append("END PINS")
    lines.append("")
    lines.append("END DESIGN")
    with open(target, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("footprint: %s: die %.2f x %.2f um, %d rows, %d pins" % (
        target, die.dx() / dbu, die.dy() / dbu, len(rows), len(bterms)))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit flow/footprint.py FINAL.odb OUT.def")
    main(sys.argv[1], sys.argv[2])
