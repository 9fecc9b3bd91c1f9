#!/usr/bin/env python3
"""Writes the tile's pin placement as place_pin commands."""

import argparse
import json
import re

TILE_ROWS = 8
COLS_PER_TILE = 4
COL_BITS = 4

# keep-out around power straps, so that each pin enters the core on a free track
STRAP_CLEARANCE = 0.1
CORNER_CLEARANCE = 1.0
CONTROL_HALF_WIDTH = 1.5


def bit(name, index):
    return f"{name}[{index}]"


def row_bits(side, row):
    bits = [bit(f"{side}_valid", row), bit(f"{side}_bank", row), bit(f"{side}_wvalid", row),
            bit(f"{side}_wbank", row)]
    bits += [bit(f"{side}_wcol", COL_BITS * row + index) for index in reversed(range(COL_BITS))]
    bits += [bit(f"{side}_act", 8 * row + index) for index in reversed(range(8))]
    bits += [bit(f"{side}_wgt", 8 * row + index) for index in reversed(range(8))]
    return bits


def tracks(grid, low, high):
    first = grid["origin"] + grid["step"] * max(0, int((low - grid["origin"]) / grid["step"]) + 1)
    positions = []
    position = first
    while position < high:
        positions.append(round(position, 4))
        position += grid["step"]
    return positions


def clear(positions, blocked):
    return [p for p in positions if not any(a - STRAP_CLEARANCE <= p <= b + STRAP_CLEARANCE for a, b in blocked)]


def spread(positions, count):
    # Every second track at most, so that neighbouring pins on one layer never share a track gap.
    usable = positions[::2]
    if len(usable) < count:
        raise SystemExit(f"pins: {count} pins do not fit on {len(usable)} tracks")
    return [usable[int((index + 0.5) * len(usable) / count)] for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="outline, tracks, straps and ports of the floorplan stage")
    parser.add_argument("output", help="Tcl file of place_pin commands")
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        plan = json.load(handle)
    left, bottom, right, top = plan["die"]
    blocked = {"M5": [], "M6": []}
    for strap in plan["straps"]:
        x0, y0, x1, y1 = strap["box"]
        blocked[strap["layer"]].append((x0, x1) if strap["layer"] == "M5" else (y0, y1))

    placed = {}

    # rows: west and east at the same height, element row 0 at the north edge, M4 and M6 alternating
    band = (top - bottom - 2 * CORNER_CLEARANCE) / TILE_ROWS
    for row in range(TILE_ROWS):
        high = top - CORNER_CLEARANCE - row * band
        low = high - band
        west = row_bits("west", row)
        east = row_bits("east", row)
        layers = {"M4": clear(tracks(plan["tracks"]["M4"], low, high), []),
                  "M6": clear(tracks(plan["tracks"]["M6"], low, high), blocked["M6"])}
        slots = {layer: list(reversed(spread(positions, len(west) // 2))) for layer, positions in layers.items()}
        for index, (west_bit, east_bit) in enumerate(zip(west, east)):
            layer = "M4" if index % 2 == 0 else "M6"
            y = slots[layer][index // 2]
            placed[west_bit] = (layer, left, y)
            placed[east_bit] = (layer, right, y)

    # control pins in the middle of the north edge, clk at the centre
    middle = (left + right) / 2
    control = ["scan_in", "scan_en", "clk", "rst_n", "scan_out"]
    middle_tracks = clear(tracks(plan["tracks"]["M5"], middle - CONTROL_HALF_WIDTH, middle + CONTROL_HALF_WIDTH),
                          blocked["M5"])
    centre = min(range(len(middle_tracks)), key=lambda index: abs(middle_tracks[index] - middle))
    for offset, name in zip(range(-8, 9, 4), control):
        placed[name] = ("M5", middle_tracks[centre + offset], top)

    # sums: north and south in the same column, column c over a quarter of the width
    width = (right - left - 2 * CORNER_CLEARANCE) / COLS_PER_TILE
    for column in range(COLS_PER_TILE):
        low = left + CORNER_CLEARANCE + column * width
        high = low + width
        positions = [p for p in clear(tracks(plan["tracks"]["M5"], low, high), blocked["M5"])
                     if abs(p - middle) > CONTROL_HALF_WIDTH + STRAP_CLEARANCE]
        for index, x in enumerate(spread(positions, 32)):
            placed[bit("north_sum", 32 * column + index)] = ("M5", x, top)
            placed[bit("south_sum", 32 * column + index)] = ("M5", x, bottom)

    ports = set(plan["ports"])
    missing = sorted(ports - set(placed))
    extra = sorted(set(placed) - ports)
    if missing or extra:
        raise SystemExit(f"pins: ports without a place {missing[:8]}, places without a port {extra[:8]}")

    def order(name):
        match = re.match(r"(\w+)\[(\d+)\]", name)
        return (match.group(1), int(match.group(2))) if match else (name, -1)

    with open(args.output, "w") as handle:
        for name in sorted(placed, key=order):
            layer, x, y = placed[name]
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
                         f"-force_to_die_boundary\n")


if __name__ == "__main__":
    main()
