import os
import sys

import odb

CROSSBAR_AREA = 1900.0


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: floorplan_break.py FLOORPLAN.odb PLACED.odb OUT_DIR")
    floorplan, placed, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)

    # crossbar region cut to 1,900 um2 from the west, still at the bend, and inclusive
    db, block = load(floorplan)
    region = block.findRegion("crossbar")
    boundary = region.getBoundaries()[0]
    east, south, north = boundary.xMax(), boundary.yMin(), boundary.yMax()
    dbu = block.getDbUnitsPerMicron()
    width = round(CROSSBAR_AREA * dbu * dbu / (north - south))
    # odb cannot destroy a region's boundary, so the region is made again and its groups moved over
    groups = list(region.getGroups())
    for group in groups:
        region.removeGroup(group)
    odb.dbRegion.destroy(region)
    region = odb.dbRegion.create(block, "crossbar")
    odb.dbBox.create(region, east - width, south, east, north)
    region.setRegionType("INCLUSIVE")
    for group in groups:
        region.addGroup(group)
    odb.write_db(db, os.path.join(out, os.path.basename(floorplan)))
    print(f"crossbar region {width * (north - south) / dbu / dbu:.0f} um2, {region.getRegionType()}")

    # global placement without its hard blockages
    db, block = load(placed)
    hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
    for blockage in hard:
        odb.dbBlockage.destroy(blockage)
    odb.write_db(db, os.path.join(out, os.path.basename(placed)))
    print(f"{len(hard)} hard placement blockages removed")


main()
