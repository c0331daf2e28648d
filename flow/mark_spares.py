"""Marks the spare clusters on a layout picture, from more views of it.

With a view of the used spares alone, those are marked in a colour of their
own, and with a view of the bank clock gates alone and its empty view, the
gates in a third colour.
"""

import sys

from klayout import lay

MARGIN = 3
COLOUR = 0xFF00FF40
USED_COLOUR = 0xFFFF2020
USED_MARGIN = 6
GATE_COLOUR = 0xFF2060FF
GATE_MARGIN = 1


def differing(first, second):
    width, height = first.width(), first.height()
    return {(x, y) for y in range(height) for x in range(width) if first.pixel(x, y) != second.pixel(x, y)}


def paint(picture, pixels, margin, colour):
    width, height = picture.width(), picture.height()
    for x, y in pixels:
        for dx in range(-margin, margin + 1):
            for dy in range(-margin, margin + 1):
                if 0 <= x + dx < width and 0 <= y + dy < height:
                    picture.set_pixel(x + dx, y + dy, colour)


def main():
    args = sys.argv[1:]
    gate_views = []
    if "--gates" in args:
        index = args.index("--gates")
        gate_views = args[index + 1:index + 3]
        args = args[:index] + args[index + 3:]
        if len(gate_views) != 2:
            sys.exit("mark_spares: --gates takes the view of the gates and its empty view")
    if len(args) not in (3, 4):
        sys.exit("usage: mark_spares.py PICTURE SPARES EMPTY [USED] [--gates GATES GATES_EMPTY]")
    picture_path = args[0]
    views = [lay.PixelBuffer.read_png(path) for path in args + gate_views]
    picture = views[0]
    if any((view.width(), view.height()) != (picture.width(), picture.height()) for view in views):
        sys.exit("mark_spares: the views differ in size")
    gates = set()
    if gate_views:
        gates = differing(views[-2], views[-1])
        if not gates:
            sys.exit("mark_spares: no bank clock gate is seen in the views")
        views = views[:-2]
    spares, empty = views[1], views[2]
    marked = differing(spares, empty)
    used = set()
    if len(views) == 4:
        used = differing(views[3], empty)
        if not used:
            sys.exit("mark_spares: no used spare cell is seen in the views")
    if not marked:
        sys.exit("mark_spares: no spare cell is seen in the views")
    paint(picture, marked, MARGIN, COLOUR)
    paint(picture, used, USED_MARGIN, USED_COLOUR)
    paint(picture, gates, GATE_MARGIN, GATE_COLOUR)
    picture.write_png(picture_path)
    print(f"mark_spares: {len(marked)} pixels of spare cells marked, {len(used)} of them used, "
          f"{len(gates)} pixels of bank clock gates")


if __name__ == "__main__":
    main()
