"""Access points of the B1 landing plan, run as openroad -python between the scratch steps."""

import os
import sys

import odb
from openroad import Design, Tech


def main():
    scratch = os.environ["B1_SCRATCH_DIR"]
    # The Tech object must outlive the design, or reading the database crashes.
    tech = Tech()
    design = Design(tech)
    design.readDb(os.path.join(scratch, "access.odb"))
    block = design.getBlock()
    m1 = block.getTech().findLayer("M1")
    via12 = block.getTech().findVia("VIA12")

    cells = 0
    points = 0
    preferred = set()
    with open(os.path.join(scratch, "access_plan.txt")) as plan:
        for number, line in enumerate(plan, 1):
            fields = line.rstrip("\n").split("\t")
            inst = block.findInst(fields[0])
            if inst is None or len(fields) not in (3, 5):
                sys.exit(f"eco_b1_access: line {number} of the plan does not parse: {line.strip()}")
            pin_class = int(fields[2])
            if fields[1] == "-":
                inst.setPinAccessIdx(pin_class)
                cells += 1
                continue
            iterm = inst.findITerm(fields[1])
            mpin = iterm.getMTerm().getMPins()[0]
            point = odb.dbAccessPoint.create(block, mpin, pin_class)
            point.setPoint(odb.Point(int(fields[3]), int(fields[4])))
            point.setLayer(m1)
            point.setAccess(True, "UP")
            point.addTechVia(1, via12)
            # The first point of a pin is the one the router prefers.
            if iterm.getId() not in preferred:
                iterm.clearPrefAccessPoints()
                iterm.setAccessPoint(mpin, point)
                preferred.add(iterm.getId())
            points += 1

    if not cells or not points:
        sys.exit("eco_b1_access: the plan holds no cells or no points")
    design.writeDb(os.path.join(scratch, "access_points.odb"))
    print(f"eco_b1_access: {cells} cells in classes of their own, {points} access points")


main()
