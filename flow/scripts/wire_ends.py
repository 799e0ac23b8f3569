"""Metal that the database draws at a routed wire's end and the GDS stream leaves out.

OpenDB draws each segment of a wire path extended at both ends. Where the router ends a path
with a short collinear step that carries its own extension, for example ( 128820 3663 )
( 128817 * 0 ) after a longer M2 run, the segment before it reaches past the last point by
half its width. KLayout's DEF reader draws the whole path as one polyline that stops at the
last point, so 6 nm of the database's metal are missing from the GDS.

    openroad -python wire_ends.py find DB.odb LIST      square of each such segment end
    $PYTHON_EXE wire_ends.py patch GDS LIST             adds the squares to the GDS, in place

Only a path's last point is taken, when it lies less than half a width past the point before
it. The square is that segment's own end, the width of the wire on a side and centred on the
point before, so it adds no metal that the database does not hold, and it is merged into the
wire's polygon so that the wire stays one shape.
"""
import sys


def find(database, listing):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    decoder = odb.dbWireDecoder()
    points = (decoder.POINT, decoder.POINT_EXT)
    squares = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        layer = rule = before = pending = None
        while True:
            op = decoder.next()
            if op == decoder.END_DECODE:
                break
            if op in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
                layer = decoder.getLayer()
                rule = None
                before = None
            elif op == decoder.RULE:
                rule = decoder.getRule()
            elif op in (decoder.VIA, decoder.TECH_VIA):
                via = decoder.getTechVia() if op == decoder.TECH_VIA else decoder.getVia()
                top = via.getTopLayer()
                layer = via.getBottomLayer() if layer is not None and top.getName() == layer.getName() else top
                before = None
            elif op in points:
                point = decoder.getPoint()
                if pending is not None:
                    pending = None
                if op == decoder.POINT_EXT and before is not None:
                    width = rule.getWidth() if rule is not None else layer.getWidth()
                    step = abs(point[0] - before[0]) + abs(point[1] - before[1])
                    if step < width / 2:
                        pending = (layer.getName(), before[0], before[1], width, net.getName())
                before = point
                continue
            if pending is not None and op not in (decoder.VIA, decoder.TECH_VIA):
                squares.append(pending)
            pending = None
        if pending is not None:
            squares.append(pending)
    with open(listing, "w") as handle:
        handle.write("# layer x y width net (database units), written by flow/scripts/wire_ends.py\n")
        for square in squares:
            handle.write(" ".join(str(value) for value in square) + "\n")
    print(f"wire_ends: {len(squares)} extended path ends in {database}")


def patch(gds, listing):
    import klayout.db as kdb

    numbers = {f"M{index}": (index * 10, 0) for index in range(2, 10)}
    numbers["M1"] = (19, 0)
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    scale = 1 / layout.dbu / 1000
    count = 0
    with open(listing) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, x, y, width = line.split()[:4]
            if name not in numbers:
                raise SystemExit(f"wire_ends: no GDS layer for {name}")
            half = int(width) / 2
            box = kdb.Box(round((int(x) - half) * scale), round((int(y) - half) * scale),
                          round((int(x) + half) * scale), round((int(y) + half) * scale))
            # The square joins the wire polygon it touches, so that the wire stays one shape.
            shapes = top.shapes(layout.layer(*numbers[name]))
            touching = [shape for shape in shapes.each_overlapping(box)]
            region = kdb.Region(box)
            for shape in touching:
                region.insert(shape.polygon)
            for shape in touching:
                shapes.erase(shape)
            for polygon in region.merged().each():
                shapes.insert(polygon)
            count += 1
    layout.write(gds)
    print(f"wire_ends: {count} wire ends added to {gds}")


if __name__ == "__main__":
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("-")]
    if len(arguments) != 3 or arguments[0] not in ("find", "patch"):
        raise SystemExit(__doc__)
    (find if arguments[0] == "find" else patch)(arguments[1], arguments[2])
