#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys

# plan figures, in um
CHANNEL = 10.0
SKEW_WIDTH = 40.0
ASPECT = 1.5
GRID = 4

# core inset of 20 sites and 4 rows
CORE_MARGIN_SITES = 20
CORE_MARGIN_ROWS = 4

# rows north of the array for the ties on tile row 0's sum inputs
TIE_ROWS = 5

# channel facing a macro's pins, wide enough for 14 um of rows with taps inside the halos
PIN_CHANNEL = 17.28

# macro origins on the M4 to M7 track pitches (0.048, 0.064), and SRAMs also on a row edge (2.16 is both)
TRACK_GRID = 0.192
ROW_TRACK_GRID = 2.16

# The regfile's M4 pins are 0.024 um deep and stand 0.024 um from the ends of its own supply rails. A via
# dropped from an M5 track inside that strip breaks the end-of-line rules of the rails, so each strip is
# centred between two M5 tracks and crossed by an M3 track. The mirrored regfile of a pair therefore stands
# a little apart, at least the M1 to M3 spacing, because both macros' obstructions reach their edges.
M3_TRACK = (0.009, 0.036)
M5_TRACK = (0.012, 0.048)
REGFILE_PIN_DEPTH = 0.024
REGFILE_GAP = 0.018
MANUFACTURING_GRID = 0.001

PIN_LAYER = "M5"
PIN_TRACK = (0.012, 0.048)
PIN_PITCH = 0.24
PIN_SIZE = (0.024, 0.24)

TILE_MASTER = "moe_tile"
TILE_NAME = re.compile(r"u_tile_(\d+)_(\d+)$")
ACT_MASTER = "fakeram7_64x256"
ACC_MASTER = "fakeregfile_128x64"
MAP_MASTER = "fakeram7_64x28"


def snap_down(value, grid, origin=0.0):
    return origin + math.floor((value - origin) / grid + 1e-9) * grid


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil((value - origin) / grid - 1e-9) * grid


def pins_on_track(x, width, orient, depth):
    start = x if orient == "R0" else x + width - depth
    offset, pitch = M3_TRACK
    crossed = offset + math.ceil((start - offset) / pitch - 1e-9) * pitch <= start + depth + 1e-9
    offset, pitch = M5_TRACK
    centred = abs((start + depth / 2 - offset) % pitch - pitch / 2) < 1e-6
    return crossed and centred


def pin_aligned(x, width, orient, depth, step):
    for count in range(1000):
        if pins_on_track(x + count * step, width, orient, depth):
            return round(x + count * step, 3)
    sys.exit(f"floorplan: no place near {x:.3f} puts the {orient} macro's pins between tracks")


def natural_key(name):
    return [int(text) if text.isdigit() else text for text in re.split(r"(\d+)", name)]


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def __repr__(self):
        return f"{self.x0:.3f} {self.y0:.3f} {self.x1:.3f} {self.y1:.3f}"


def read_objects(path):
    site = None
    blocks = {}
    ports = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "site":
            site = (float(words[1]), float(words[2]))
        elif words[0] == "block":
            name, master, width, height = words[1], words[2], float(words[3]), float(words[4])
            blocks.setdefault(master, []).append((name, width, height))
        elif words[0] == "port":
            ports.append(words[1])
    for master in blocks:
        blocks[master].sort(key=lambda item: natural_key(item[0]))
    return site, blocks, ports


def only_size(blocks, master):
    sizes = {(width, height) for _, width, height in blocks[master]}
    if len(sizes) != 1:
        sys.exit(f"floorplan: {master} has {len(sizes)} sizes")
    return sizes.pop()


class Plan:
    def __init__(self, site, blocks, halo):
        self.site_w, self.row_h = site
        self.halo = halo
        self.blocks = blocks
        self.places = []
        self.regions = []
        self.anchors = {}
        self.tile_w, self.tile_h = only_size(blocks, TILE_MASTER)
        self.outline()
        self.tiles()
        self.activation_buffer()
        self.accumulators()
        self.slot_map()
        self.skew_regions()

    # outline from the tile array, the skew column and the channels, at 3:2
    def outline(self):
        core_w = SKEW_WIDTH + CHANNEL + GRID * self.tile_w + (GRID - 1) * CHANNEL
        margin_x = CORE_MARGIN_SITES * self.site_w
        margin_y = CORE_MARGIN_ROWS * self.row_h
        sites = math.ceil(core_w / self.site_w - 1e-9)
        self.die_w = round(sites * self.site_w + 2 * margin_x, 3)
        rows = math.floor((self.die_w / ASPECT - 2 * margin_y) / self.row_h)
        self.die_h = round(rows * self.row_h + 2 * margin_y, 3)
        self.core = Box(margin_x, margin_y, round(margin_x + sites * self.site_w, 3), round(margin_y + rows * self.row_h, 3))

    # tile array in the north-east corner, row 0 at the north
    def tiles(self):
        pitch_x = snap_down(self.tile_w + CHANNEL, TRACK_GRID)
        pitch_y = snap_down(self.tile_h + CHANNEL, TRACK_GRID)
        x_east = snap_down(self.core.x1 - self.tile_w, TRACK_GRID)
        y_north = snap_down(self.core.y1 - TIE_ROWS * self.row_h - self.tile_h, TRACK_GRID)
        self.column_x = [round(x_east - (GRID - 1 - j) * pitch_x, 3) for j in range(GRID)]
        self.row_y = [round(y_north - i * pitch_y, 3) for i in range(GRID)]
        found = set()
        for name, _, _ in self.blocks[TILE_MASTER]:
            match = TILE_NAME.search(name)
            if not match:
                sys.exit(f"floorplan: tile {name} does not match {TILE_NAME.pattern}")
            row, column = int(match.group(1)), int(match.group(2))
            found.add((row, column))
            self.places.append((name, self.column_x[column], self.row_y[row], "R0"))
        if len(found) != GRID * GRID:
            sys.exit(f"floorplan: {len(found)} tiles placed, {GRID * GRID} expected")
        self.array = Box(self.column_x[0], self.row_y[-1], self.column_x[-1] + self.tile_w, self.row_y[0] + self.tile_h)
        self.anchors["south_east"] = (self.column_x[-1], self.core.x1)

    def south_top(self, height):
        return snap_down(self.array.y0 - CHANNEL - height, ROW_TRACK_GRID)

    # four SRAMs in a row from the west edge; each pair faces one channel
    def activation_buffer(self):
        names = [name for name, _, _ in self.blocks[ACT_MASTER]]
        width, height = only_size(self.blocks, ACT_MASTER)
        y = self.south_top(height)
        x = self.core.x0
        boxes = []
        for index, name in enumerate(names):
            if index % 2 == 1:
                x = snap_up(x + PIN_CHANNEL, self.site_w, self.core.x0)
            orient = "MY" if index % 2 == 0 else "R0"
            self.places.append((name, round(x, 3), y, orient))
            boxes.append(Box(x, y, x + width, y + height))
            x += width
        self.act = Box(boxes[0].x0, y, boxes[-1].x1, y + height)
        self.anchors["activation_buffer"] = (self.act.x0, self.act.x1)

    # regfile pairs back to back, 2j facing west and 2j+1 facing east, under tile column j;
    # column 1's pair reaches to the middle of the next channel, and column 0's sits west of it
    def accumulators(self):
        names = [name for name, _, _ in self.blocks[ACC_MASTER]]
        width, height = only_size(self.blocks, ACC_MASTER)
        y = self.south_top(height)
        centers = [None, self.column_x[1] + self.tile_w + CHANNEL / 2 - width,
                   self.column_x[2] + 0.5 * self.tile_w, self.column_x[3] + 0.5 * self.tile_w]
        centers[0] = (self.act.x1 + centers[1] - width) / 2
        self.pairs = []
        for pair, center in enumerate(centers):
            x = pin_aligned(snap_down(center - width, self.site_w, self.core.x0), width, "R0", REGFILE_PIN_DEPTH,
                            -self.site_w)
            mirrored = pin_aligned(x + width + REGFILE_GAP, width, "MY", REGFILE_PIN_DEPTH, MANUFACTURING_GRID)
            self.places.append((names[2 * pair], round(x, 3), y, "R0"))
            self.places.append((names[2 * pair + 1], mirrored, y, "MY"))
            self.pairs.append(Box(x, y, x + 2 * width, y + height))
        gap = min(self.pairs[0].x0 - self.act.x1, self.pairs[1].x0 - self.pairs[0].x1)
        if gap < PIN_CHANNEL:
            sys.exit(f"floorplan: accumulator channel of {gap:.2f} um")

    # slot map in two facing pairs, between the activation buffer and the accumulators
    def slot_map(self):
        names = [name for name, _, _ in self.blocks[MAP_MASTER]]
        width, height = only_size(self.blocks, MAP_MASTER)
        cluster_w = 2 * width + PIN_CHANNEL
        center = (self.act.x1 + self.pairs[1].x0) / 2
        x0 = snap_down(center - cluster_w / 2, self.site_w, self.core.x0)
        x1 = snap_up(x0 + width + PIN_CHANNEL, self.site_w, self.core.x0)
        pitch = snap_up(height + ROW_TRACK_GRID, ROW_TRACK_GRID)
        y_top = snap_down(self.pairs[0].y0 - CHANNEL - height, ROW_TRACK_GRID)
        for pair in range(2):
            y = round(y_top - pair * pitch, 3)
            self.places.append((names[2 * pair], round(x0, 3), y, "MY"))
            self.places.append((names[2 * pair + 1], round(x1, 3), y, "R0"))
        self.anchors["slot_map"] = (x0, x1 + width)

    # one region per tile row in the west column, bounded at the middle of the tile rows, so that the
    # southern rows with the deepest delay lines get the tallest regions down to the activation buffer
    def skew_regions(self):
        x0 = self.core.x0
        x1 = snap_down(self.core.x0 + SKEW_WIDTH, self.site_w, self.core.x0)
        middles = [snap_down(y + self.tile_h / 2, self.row_h, self.core.y0) for y in self.row_y]
        for i in range(GRID):
            top = self.core.y1 if i == 0 else middles[i - 1]
            bottom = middles[i] if i < GRID - 1 else snap_up(self.act.y1 + self.halo, self.row_h, self.core.y0)
            self.regions.append((f"skew_row_{i}", Box(x0, round(bottom, 3), x1, round(top, 3))))


def pin_groups(path):
    groups = []
    for line in open(path):
        line = line.split("#")[0].split()
        if line:
            groups.append((line[0], line[1], line[2:]))
    return groups


def expand(patterns, ports):
    chosen = []
    for pattern in patterns:
        matched = [port for port in ports if fnmatch.fnmatchcase(port.split("[")[0], pattern)]
        matched.sort(key=natural_key)
        chosen += [port for port in matched if port not in chosen]
    return chosen


def place_pins(plan, groups, ports):
    # groups that share an anchor split its span by pin count
    spans = {}
    members = {}
    for name, anchor, patterns in groups:
        members[name] = expand(patterns, ports)
        spans.setdefault(anchor, []).append(name)
    placed = set()
    pins = []
    cursor = plan.core.x0
    for anchor, names in spans.items():
        if anchor not in plan.anchors:
            sys.exit(f"floorplan: unknown pin anchor {anchor}")
        lo, hi = plan.anchors[anchor]
        total = sum(len(members[name]) for name in names)
        pitch = max(PIN_PITCH, (hi - lo) / max(total, 1))
        start = max(cursor, (lo + hi) / 2 - pitch * (total - 1) / 2)
        ordered = [port for name in names for port in members[name]]
        for index, port in enumerate(ordered):
            x = snap_up(start + index * pitch, PIN_TRACK[1], PIN_TRACK[0])
            pins.append((port, round(x, 3)))
            placed.add(port)
        cursor = pins[-1][1] + pitch
    if pins[-1][1] > plan.core.x1:
        sys.exit("floorplan: the pins run past the east end of the south edge")
    missing = [port for port in ports if port not in placed]
    if missing:
        sys.exit(f"floorplan: {len(missing)} ports in no pin group, such as {missing[0]}")
    return pins


def write_tcl(plan, pins, path):
    lines = [
        f"set die_area {{0 0 {plan.die_w:.3f} {plan.die_h:.3f}}}",
        f"set core_area {{{plan.core}}}",
        "set macros {",
        *[f"    {{{{{name}}} {x:.3f} {y:.3f} {orient}}}" for name, x, y, orient in plan.places],
        "}",
        "set skew_regions {",
        *[f"    {{{name} {{{box}}}}}" for name, box in plan.regions],
        "}",
        f"set pin_layer {PIN_LAYER}",
        f"set pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}}",
        "set pins {",
        *[f"    {{{{{port}}} {x:.3f}}}" for port, x in pins],
        "}",
    ]
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--objects", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--summary")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    site, blocks, ports = read_objects(args.objects)
    plan = Plan(site, blocks, args.halo)
    pins = place_pins(plan, pin_groups(args.pins), ports)
    write_tcl(plan, pins, args.output)

    if args.summary:
        with open(args.summary, "w") as out:
            out.write(f"die {plan.die_w:.3f} x {plan.die_h:.3f} um, core {plan.core}\n")
            out.write(f"tile {plan.tile_w:.3f} x {plan.tile_h:.3f} um, array {plan.array}\n")
            out.write(f"south band {plan.array.y0 - plan.core.y0:.3f} um, activation buffer {plan.act}\n")
            for name, box in plan.regions:
                out.write(f"{name} {box}\n")


if __name__ == "__main__":
    main()
