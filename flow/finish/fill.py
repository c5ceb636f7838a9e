#!/usr/bin/env python3
"""Add Activ and GatPoly fill outside every cell, pad, macro and seal ring of a GDS, and
Metal2 to Metal5 fill in the room between the routes."""

import argparse
import multiprocessing
import sys

import klayout.db as db

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
LIBRARY_CELLS = ("sg13g2_", "RM_IHPSG13_", "bondpad_")
SEAL_RING_BAND = 50.0          # um from the die edge, the seal ring reaching 45 um in at its corners
KEEP_OUT = 1.5                 # um around any instance outline
PITCH_X = 5.0
PITCH_Y = 6.5

METALS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
METAL_TO_FILL = 0.42           # um, from drawn metal, pins and the kit's fill
METAL_FILL_WIDTH = 1.0         # um, least width of a fill shape
METAL_FILL_CELL = 5.0          # um, most extent of a fill shape
METAL_TARGET = 0.40            # density a tile is filled up to
TILE = 200.0                   # um


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    # FREE AREA
    # The outline of every cell, pad, bond pad and SRAM is kept clear, so the
    # fill never meets a device, a well or a pad opening. Vias and metal fill
    # are instances as well but hold no devices, and the seal ring lies within
    # the band at the die edge.
    die = top.bbox()
    inner = db.Region(die.enlarged(-um(SEAL_RING_BAND + KEEP_OUT), -um(SEAL_RING_BAND + KEEP_OUT)))
    outlines = db.Region()
    for inst in top.each_inst():
        if inst.cell.name.startswith(LIBRARY_CELLS):
            outlines.insert(inst.bbox())
    outlines.merge()
    free = inner - outlines.sized(um(KEEP_OUT))
    free_area = free.area() * dbu * dbu

    # FILL CELL
    # One Activ square and one GatPoly bar a cell. They never overlap, so no
    # fill forms a transistor. Squares stay 1 um apart and bars 0.8 um.
    fill = layout.create_cell("lacewing_fill_activ_gatpoly")
    activ = db.Box(um(0.5), um(0.5), um(4.5), um(4.5))
    gatpoly = db.Box(um(0.4), um(4.8), um(4.6), um(6.2))
    fill.shapes(layout.layer(*ACTIV_FILL)).insert(activ)
    fill.shapes(layout.layer(*GATPOLY_FILL)).insert(gatpoly)

    footprint = db.Box(0, 0, um(PITCH_X), um(PITCH_Y))
    top.fill_region(free, fill.cell_index(), footprint, db.Point(0, 0))
    count = sum(inst.na * inst.nb if inst.is_regular_array() else 1
                for inst in top.each_inst() if inst.cell_index == fill.cell_index())
    if count == 0:
        sys.exit("fill: no room for a single fill cell")

    # METAL FILL
    # The kit's fill steps its squares on one grid for the whole die, so it
    # leaves most of the room between routes over the logic and the SRAMs
    # empty. This fill takes the free room itself, one process a layer.
    core = db.Region()
    for inst in top.each_inst():
        if inst.cell.name.startswith(("sg13g2_", "RM_IHPSG13_")) and not inst.cell.name.startswith("sg13g2_IOPad"):
            core.insert(inst.bbox())
    core_box = core.bbox()
    jobs = [(args.gds, number, (core_box.left, core_box.bottom, core_box.right, core_box.top))
            for number in METALS.values()]
    with multiprocessing.Pool(args.threads) as pool:
        results = pool.starmap(metal_fill, jobs)
    for (name, number), polygons in zip(METALS.items(), results):
        cell = layout.create_cell(f"lacewing_fill_{name.lower()}")
        region = db.Region()
        for hull, holes in polygons:
            polygon = db.Polygon([db.Point(x, y) for x, y in hull])
            for hole in holes:
                polygon.insert_hole([db.Point(x, y) for x, y in hole])
            region.insert(polygon)
        cell.shapes(layout.layer(number, 22)).insert(region)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
        area = region.area() * dbu * dbu
        print(f"fill: {name} {region.count()} shapes, {area / 1e6:.3f} mm2 ({100 * area / (die.area() * dbu * dbu):.1f}% of the die)")

    die_area = die.area() * dbu * dbu
    activ_area = count * activ.area() * dbu * dbu
    gatpoly_area = count * gatpoly.area() * dbu * dbu
    print(f"fill: {free_area / 1e6:.3f} mm2 free, {count} cells, Activ fill {activ_area / 1e6:.3f} mm2 "
          f"({100 * activ_area / die_area:.1f}% of the die), "
          f"GatPoly fill {gatpoly_area / 1e6:.3f} mm2 ({100 * gatpoly_area / die_area:.1f}%)")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.write_context_info = False
    layout.write(args.out, options)


def metal_fill(path, number, bounds):
    """Return the fill polygons of one metal layer as hulls and holes in database units."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    keep = [((number, 0), METAL_TO_FILL), ((number, 2), METAL_TO_FILL), ((number, 22), METAL_TO_FILL),
            ((number, 23), METAL_TO_FILL), ((number, 24), METAL_TO_FILL), ((26, 0), 1.0), ((160, 0), 0)]
    metal = [layout.find_layer(number, datatype) for datatype in (0, 2, 22)]
    metal = [index for index in metal if index is not None]
    keep = [(layout.find_layer(*layer), distance) for layer, distance in keep]
    keep = [(index, distance) for index, distance in keep if index is not None]

    # Cuts on a 5 um grid keep every shape within the largest fill size, and
    # the tiles lie on the same grid, so shapes never meet across a tile edge.
    cell = um(METAL_FILL_CELL)
    cut = um(METAL_TO_FILL)
    half_width = um(METAL_FILL_WIDTH) // 2
    tile_size = um(TILE)
    left, bottom, right, top_edge = bounds
    left -= left % cell
    bottom -= bottom % cell

    polygons = []
    for x in range(left, right, tile_size):
        for y in range(bottom, top_edge, tile_size):
            tile = db.Box(x, y, min(x + tile_size, right), min(y + tile_size, top_edge))
            free = db.Region(tile)
            search = tile.enlarged(um(2), um(2))
            for index, distance in keep:
                shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, search, True))
                free -= shapes.sized(um(distance)) if distance else shapes
            cuts = db.Region()
            for line in range(x, tile.right + 1, cell):
                cuts.insert(db.Box(line - cut // 2, tile.bottom, line + cut - cut // 2, tile.top))
            for line in range(y, tile.top + 1, cell):
                cuts.insert(db.Box(tile.left, line - cut // 2, tile.right, line + cut - cut // 2))
            free -= cuts
            free = free.sized(-half_width).sized(half_width)

            # Each tile is filled only up to the target, so the die stays
            # below the kit's global maximum of 60%. The shapes taken are
            # spread evenly over the tile.
            present = db.Region()
            for index in metal:
                present += db.Region(db.RecursiveShapeIterator(layout, top, index, tile, True))
            present = present.merged() & db.Region(tile)
            wanted = METAL_TARGET * tile.area() - present.area()
            if wanted <= 0:
                continue
            share = min(1.0, wanted / max(free.area(), 1))

            # Opening can leave two pieces closer than the fill spacing, or a
            # notch in one piece. Such pieces are dropped.
            faults = free.space_check(cut).polygons(1) + free.notch_check(cut).polygons(1)
            faults += free.width_check(um(METAL_FILL_WIDTH)).polygons(1)
            if not faults.is_empty():
                free -= free.interacting(faults)
            for number_taken, polygon in enumerate(free.each()):
                if int((number_taken + 1) * share) == int(number_taken * share):
                    continue
                hull = [(point.x, point.y) for point in polygon.each_point_hull()]
                holes = [[(point.x, point.y) for point in polygon.each_point_hole(hole)]
                         for hole in range(polygon.holes())]
                polygons.append((hull, holes))
    return polygons


if __name__ == "__main__":
    main()
