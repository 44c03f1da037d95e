"""Writes the bad input of the full-die layout checks: a GDS whose faults each check must find.

python layout_bad_cases.py OUT.gds

The file is generated at test time and never committed. Top cell BAD, units of 1 nm. Each fault
stands alone, 5 um from the next, with a legal twin beside it that no check may flag:
- M7.W.3: an M7 pad 64 nm wide and 384 nm tall (the deck's rule); its twin is 32 nm wide.
- line ends on adjacent M7 tracks 20 nm apart along the track, and on adjacent M5 tracks 20 nm
  apart; their twins are 40 nm apart.
- M7 line ends 36 nm apart across the tracks (more than adjacent tracks) and 10 nm along them, whose
  corners are 37.4 nm apart; their twins are 20 nm along, 41.2 nm apart.
- wires on adjacent M7 tracks side by side for 20 nm; their twins for 44 nm.
- an M8 line end 40 nm wide whose corner is 30 nm from another wire's corner; its twin is 50 nm away.
"""

import sys

import klayout.db as db

LAYERS = {"M5": (50, 0), "M7": (70, 0), "M8": (80, 0)}


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("BAD")
    shapes = {name: top.shapes(layout.layer(*number)) for name, number in LAYERS.items()}

    def box(layer, x0, y0, x1, y1):
        shapes[layer].insert(db.Box(x0, y0, x1, y1))

    # M7.W.3 at (0, 0) and its twin at (5 um, 0); M7 tracks at 64 nm from x = 16 nm.
    box("M7", 0, 0, 64, 384)
    box("M7", 5000, 0, 5032, 384)

    # Line ends on adjacent vertical M7 tracks: 20 nm apart at y = 10 um, 40 nm apart at 15 um.
    for y, gap in ((10000, 20), (15000, 40)):
        box("M7", 0, y - 1000, 32, y)
        box("M7", 64, y + gap, 96, y + gap + 1000)

    # Line ends on adjacent vertical M5 tracks (pitch 48 nm, width 24 nm): 20 nm and 40 nm apart.
    for y, gap in ((20000, 20), (25000, 40)):
        box("M5", 0, y - 1000, 24, y)
        box("M5", 48, y + gap, 72, y + gap + 1000)

    # M7 line ends diagonal to each other, 36 nm apart across the tracks: 10 nm along them at y = 40 um,
    # 20 nm at 45 um.
    for y, gap in ((40000, 10), (45000, 20)):
        box("M7", 0, y - 1000, 32, y)
        box("M7", 68, y + gap, 100, y + gap + 1000)

    # Wires on adjacent vertical M7 tracks that run side by side for 20 nm at y = 50 um, and for 44 nm at
    # 55 um.
    for y, run in ((50000, 20), (55000, 44)):
        box("M7", 0, y - 1000, 32, y)
        box("M7", 64, y - run, 96, y - run + 1000)

    # M8 line ends (horizontal, 40 nm wide) corner to corner: 30 nm apart diagonally (18 by 24 nm)
    # at y = 30 um, and 50 nm (30 by 40 nm) at y = 35 um.
    for y, dx, dy in ((30000, 18, 24), (35000, 30, 40)):
        box("M8", 0, y, 1000, y + 40)
        box("M8", 1000 + dx, y + 40 + dy, 2000 + dx, y + 80 + dy)

    layout.write(path)


if __name__ == "__main__":
    main(sys.argv[1])
