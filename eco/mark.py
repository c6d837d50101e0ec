"""Marks the cells that an ECO added on a picture of the changed layout.

The picture is the whole die at RESOLUTION um a pixel (eco/image.tcl). A
cell is new when the release's DEF has no component of its name."""

import argparse
import re
import sys

import klayout.lay as lay


def components(path):
    """Each component's name and placed origin, and the die, in DEF units."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section, re.M):
        places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return units, die, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="the release's routed DEF")
    parser.add_argument("--changed", required=True, help="the ECO's routed DEF")
    parser.add_argument("--image", required=True, help="the picture of the ECO's layout, marked in place")
    parser.add_argument("--resolution", type=float, required=True)
    parser.add_argument("--skip", default="FILLER|TAPCELL|DECAP", help="masters or names not marked")
    arguments = parser.parse_args()

    _, _, before = components(arguments.release)
    units, die, after = components(arguments.changed)
    skip = re.compile(arguments.skip)
    added = [name for name in after if name not in before and not skip.search(name)]
    if not added:
        sys.exit("mark: no added cell found")

    picture = lay.PixelBuffer.read_png(arguments.image)
    scale = units * arguments.resolution
    expected = (round((die[2] - die[0]) / scale), round((die[3] - die[1]) / scale))
    if abs(picture.width() - expected[0]) > 1 or abs(picture.height() - expected[1]) > 1:
        sys.exit(f"mark: picture is {picture.width()} x {picture.height()}, expected {expected[0]} x {expected[1]}")
    for name in added:
        x, y = after[name]
        column = int((x - die[0]) / scale)
        row = int((die[3] - y) / scale)
        for dx in range(-2, 3):
            for dy in range(-2, 3):
                if 0 <= column + dx < picture.width() and 0 <= row + dy < picture.height():
                    picture.set_pixel(column + dx, row + dy, 0xffff00ff)
    picture.write_png(arguments.image)
    print(f"mark: {len(added)} added cells marked on {arguments.image}")


if __name__ == "__main__":
    main()
