"""Marks the spare clusters on a layout picture, from two more views of it."""

import sys

from klayout import lay

MARGIN = 3
COLOUR = 0xFF00FF40


def main():
    picture_path, spares_path, empty_path = sys.argv[1:4]
    picture = lay.PixelBuffer.read_png(picture_path)
    spares = lay.PixelBuffer.read_png(spares_path)
    empty = lay.PixelBuffer.read_png(empty_path)
    width, height = picture.width(), picture.height()
    if (spares.width(), spares.height()) != (width, height) or (empty.width(), empty.height()) != (width, height):
        sys.exit("mark_spares: the three views differ in size")
    marked = set()
    for y in range(height):
        for x in range(width):
            if spares.pixel(x, y) != empty.pixel(x, y):
                marked.add((x, y))
    if not marked:
        sys.exit("mark_spares: no spare cell is seen in the views")
    painted = set()
    for x, y in marked:
        for dx in range(-MARGIN, MARGIN + 1):
            for dy in range(-MARGIN, MARGIN + 1):
                if 0 <= x + dx < width and 0 <= y + dy < height:
                    painted.add((x + dx, y + dy))
    for x, y in painted:
        picture.set_pixel(x, y, COLOUR)
    picture.write_png(picture_path)
    print(f"mark_spares: {len(marked)} pixels of spare cells marked")


if __name__ == "__main__":
    main()
