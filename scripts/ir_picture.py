#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_picture.py    combined IR drop picture of each rail
# ------------------------------------------------------------------

import argparse
import math
import struct
import sys
import zlib
from pathlib import Path

import ir_map
from check_common import CannotRun, Report, main_guard

ZOOM = 2
BAR = 10
TICK_MV = 3.0


def combined_pixels(lanes, lane_maps, top_maps, net):
    """Worst combined drop in each 1 um pixel, and the worst point of
    each lane: (total, top, lane, x, y, cell)."""
    pixels, worst = {}, {}
    def mark(x, y, total):
        pixel = (math.floor(x / ir_map.PIXEL_UM), math.floor(y / ir_map.PIXEL_UM))
        pixels[pixel] = max(total, pixels.get(pixel, total))

    for lane_name, lane in lanes.items():
        buckets = {}
        for owner, _, x, y, drop in top_maps[net]:
            if owner == lane_name:
                key = (math.floor(x / ir_map.NEAR_UM), math.floor(y / ir_map.NEAR_UM))
                buckets.setdefault(key, []).append((x, y, drop))
        if not buckets:
            raise CannotRun(f"the top's {net} map has no point over {lane_name}")
        for name, x, y, drop in lane_maps[net]:
            px, py = ir_map.place(lane, x, y)
            top = ir_map.worst_near(buckets, px, py)
            if top is None:
                raise CannotRun(f"no top {net} point within {ir_map.NEAR_UM} um of {name} in {lane_name}")
            mark(px, py, top + drop)
            if lane_name not in worst or top + drop > worst[lane_name][0]:
                worst[lane_name] = (top + drop, top, drop, px, py, name)

    own = [point for point in top_maps[net] if point[0] == "top"]
    for _, name, x, y, drop in own:
        mark(x, y, drop)
    if own:
        _, name, x, y, drop = max(own, key=lambda point: point[4])
        worst["top"] = (drop, drop, 0.0, x, y, name)
    return pixels, worst


def write_png(path, rows, text):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", len(rows[0]) // 3, len(rows), 8, 2, 0, 0, 0)
    data = zlib.compress(b"".join(b"\x00" + bytes(row) for row in rows), 9)
    comment = b"Comment\x00" + text.encode("latin-1")
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", comment)
                           + chunk(b"IDAT", data) + chunk(b"IEND", b""))


def draw(path, pixels, lanes, width, height, caption):
    """North up, lane outlines in black, the colour scale underneath
    with a black tick every TICK_MV."""
    outline = set()
    for _, x0, y0, x1, y1 in lanes.values():
        i0, j0, i1, j1 = (math.floor(value / ir_map.PIXEL_UM) for value in (x0, y0, x1, y1))
        outline |= {(i, j) for i in range(i0, i1 + 1) for j in (j0, j1)}
        outline |= {(i, j) for j in range(j0, j1 + 1) for i in (i0, i1)}

    rows = []
    for j in reversed(range(height)):
        row = []
        for i in range(width):
            row += (0, 0, 0) if (i, j) in outline else ir_map.colour(pixels.get((i, j)))
        rows.append(row)

    # ---- scale -----------------------------------------------------
    scale, ticks = [], []
    step = TICK_MV / ir_map.LIMIT_MV * (width - 1)
    for i in range(width):
        scale += ir_map.colour(ir_map.LIMIT_MV * i / (width - 1))
        near_tick = abs(i - round(i / step) * step) < 0.5
        ticks += (0, 0, 0) if near_tick else (255, 255, 255)
    rows += [[255] * len(rows[0])] * 2 + [scale] * BAR + [ticks] * 3

    zoomed = []
    for row in rows:
        wide = [value for index in range(0, len(row), 3) for _ in range(ZOOM) for value in row[index:index + 3]]
        zoomed += [wide] * ZOOM
    write_png(path, zoomed, caption)


def check(args):
    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    report = Report("ir_picture", folder)
    lanes, lane_maps, top_maps = ir_map.read_maps(args.maps)
    report.note(f"maps from {args.maps}, run {args.run}")

    width = height = 0
    every = {}
    for net in ir_map.NETS:
        for point in top_maps[net]:
            width = max(width, math.floor(point[2] / ir_map.PIXEL_UM) + 1)
            height = max(height, math.floor(point[3] / ir_map.PIXEL_UM) + 1)
    for net in ir_map.NETS:
        pixels, worst = combined_pixels(lanes, lane_maps, top_maps, net)
        every[net] = worst
        caption = (f"Combined static {net} drop at {ir_map.PEAK_SCALE} times peak, top grid plus each lane's own "
                   f"drop, from run {args.run}; drawn by scripts/ir_picture.py")
        picture = folder / f"ir_map_{net.lower()}.png"
        draw(picture, pixels, lanes, width, height, caption)
        size = picture.stat().st_size
        report.expect(size < args.max_bytes, f"{picture.name}: {size} bytes, limit {args.max_bytes}")
        for area, (total, top, drop, x, y, name) in worst.items():
            report.expect(total <= ir_map.LIMIT_MV, f"{net} {area}: worst {total:.2f} mV "
                          f"({ir_map.share(total):.2f}%), top {top:.2f} + lane {drop:.2f} at ({x:.2f}, {y:.2f}) "
                          f"{name}" + ir_map.verdict(int(total > ir_map.LIMIT_MV)))

    lines = [f"{'net':4s} {'area':8s} {'worst':>7s} {'share':>6s} {'top':>6s} {'lane':>6s}"]
    for net, worst in every.items():
        for area, (total, top, drop, *_rest) in worst.items():
            lines.append(f"{net:4s} {area:8s} {total:7.2f} {ir_map.share(total):6.2f} {top:6.2f} {drop:6.2f}")
    table = "\n".join(lines)
    print(table)
    return report.finish(table)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--maps", required=True, help="map folder that ir_map.py wrote")
    parser.add_argument("--run", required=True, help="the run that made the maps, for the caption")
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-bytes", type=int, default=300_000)
    args = parser.parse_args()
    return main_guard("ir_picture", lambda: check(args), args.out)


if __name__ == "__main__":
    sys.exit(main())
