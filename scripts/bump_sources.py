#!/usr/bin/env python3
"""Feed points under the top's bumps"""

import sys

# Bump rows at a quarter and three quarters of the 97.2 um height
ROWS = (24.3, 72.9)

# Bump columns, each on an M9 strap of its net, 50 um apart with VSS 23.4 um from VDD
COLUMNS = {
    "VDD": (24.7, 76.7, 123.5, 175.5, 227.5, 274.3, 326.3, 373.1, 425.1, 477.1, 523.9, 575.9,
            622.7, 674.7, 726.7, 773.5, 825.5, 877.5, 924.3),
    "VSS": (48.1, 100.1, 152.1, 198.9, 250.9, 297.7, 349.7, 401.7, 448.5, 500.5, 552.5, 599.3,
            651.3, 698.1, 750.1, 802.1, 848.9, 900.9),
}

# A 16 um pad covers three straps of its net (5.2 um pitch) over its whole height
STRAP_PITCH = 5.2
PAD_STRAPS = (-1, 0, 1)
PAD_ROWS = (-6.4, -3.2, 0.0, 3.2, 6.4)
DIE_WIDTH = 931.338


def points(net):
    for column in COLUMNS[net]:
        for row in ROWS:
            for strap in PAD_STRAPS:
                x = round(column + strap * STRAP_PITCH, 3)
                if not 0.0 < x < DIE_WIDTH:
                    sys.exit(f"bump_sources: {net} point at x = {x} lies outside the die")
                for offset in PAD_ROWS:
                    yield x, round(row + offset, 3)


def main():
    print("# Written by scripts/bump_sources.py")
    for net in ("VDD", "VSS"):
        entries = [f'["M9", {x}, {y}]' for x, y in points(net)]
        print(f"sources.{net} = [")
        for start in range(0, len(entries), 5):
            print("  " + ", ".join(entries[start:start + 5]) + ",")
        print("]")


if __name__ == "__main__":
    main()
