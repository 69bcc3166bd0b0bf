import sys

import klayout.db as db

TOPMETAL2 = 134
SPACING_UM = 5.0
WIDE_UM = 5.0
PARALLEL_UM = 50.0


def main():
    if len(sys.argv) != 2:
        print("usage: check_topmetal2.py LAYOUT.gds")
        return 2
    layout = db.Layout()
    try:
        layout.read(sys.argv[1])
    except Exception as error:
        print(f"TOPMETAL2 FAIL: cannot read {sys.argv[1]}: {error}")
        return 1
    top = layout.top_cell()
    if top is None:
        print("TOPMETAL2 FAIL: the layout has no top cell")
        return 1

    # Every datatype of TopMetal2 counts: drawing, pin, fill and text alike
    shapes = db.Region()
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        count += region.count()
        shapes += region
    print(f"{top.name}: {count} TopMetal2 shapes")

    # TM2.bR: lines wider than 5 um keep 5 um to their neighbours over a run of more than 50 um
    dbu = layout.dbu
    merged = shapes.merged()
    half = int(round(WIDE_UM / 2 / dbu))
    wide = merged.sized(-half).sized(half) & merged
    markers = wide.separation_check(merged - wide, int(round(SPACING_UM / dbu)), False, db.Metrics.Projection,
                                    None, int(round(PARALLEL_UM / dbu)))
    markers += wide.space_check(int(round(SPACING_UM / dbu)), False, db.Metrics.Projection, None,
                                int(round(PARALLEL_UM / dbu)))
    print(f"{top.name}: {markers.count()} TM2.bR spacing markers")

    if count or markers.count():
        print("TOPMETAL2 FAIL: the block must draw no TopMetal2")
        return 1
    print("TOPMETAL2 PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
