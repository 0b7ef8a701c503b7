#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_map.py    combined static IR drop of every lane in the top
# ------------------------------------------------------------------

import argparse
import csv
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

from check_common import ROOT, CannotRun, Report, main_guard, need_file, run

NETS = ("VDD", "VSS")
LANE_MASTER = "rse_lane"
SUPPLY_V = 0.7
PEAK_SCALE = 1.25
LIMIT_PCT = 3.0
LIMIT_MV = SUPPLY_V * 1e3 * LIMIT_PCT / 100

# A lane point takes the worst top drop within one M6 strap pitch of
# the lane, which always reaches the straps of its net on both sides.
NEAR_UM = 5.4

# Each feed point stands for the 2 um of strap up to the next point,
# which is the step bumps.py writes them at.
FEED_UM = 2.0

TILE_UM = 2.0
PIXEL_UM = 1.0
ZOOM = 2
THREADS = 3


# ==================================================================
# power
# ==================================================================

def read_table(path):
    """Instance power table of a sign-off power check: name to (cell, W)."""
    rows = {}
    with open(need_file(path, "power table")) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, [])
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise CannotRun(f"{path}: header '{' '.join(header)}' is not instance, cell, ..., total_w")
        column = header.index("total_w")
        for number, row in enumerate(reader, 2):
            try:
                name, watts = row[0].replace("\\", ""), float(row[column])
            except (IndexError, ValueError):
                raise CannotRun(f"{path}:{number}: unparsed row '{' '.join(row)}'")
            if not math.isfinite(watts) or watts < 0:
                raise CannotRun(f"{path}:{number}: power {row[column]} W")
            if name in rows:
                raise CannotRun(f"{path}:{number}: {name} appears twice")
            rows[name] = (row[1], watts)
    if not rows:
        raise CannotRun(f"{path} lists no instance")
    return rows


def sram_estimates(level):
    """Each SRAM's power estimate in W from the level's sign-off limits,
    added to its table figure as the level's sign-off power figure does,
    and the level's macros, each of which needs an estimate."""
    limits = tomllib.loads(need_file(ROOT / f"signoff/{level}.limits.toml").read_text())
    config = tomllib.loads(need_file(ROOT / f"signoff/{level}.toml").read_text())
    estimates = {name: mw * 1e-3 for name, mw in limits.get("power", {}).get("macro_mw", {}).items()}
    macros = {macro["name"] for macro in config.get("macro", [])} - {LANE_MASTER}
    return estimates, macros, f"signoff/{level}.limits.toml"


def level_power(table, srams, skip=()):
    """Instance power at 1.25 times peak, with the SRAM estimates."""
    estimates, macros, source = srams
    powers = {}
    peak = extra = 0.0
    for name, (cell, watts) in table.items():
        if cell in skip:
            continue
        if cell in macros and cell not in estimates:
            raise CannotRun(f"{source} gives no power estimate for {cell}")
        extra += estimates.get(cell, 0.0)
        peak += watts + estimates.get(cell, 0.0)
        powers[name] = (watts + estimates.get(cell, 0.0)) * PEAK_SCALE
    return powers, peak, extra


def write_power(powers, path):
    with open(path, "w") as handle:
        for name, watts in powers.items():
            handle.write(f"{name}\t{watts:.6e}\n")


# ==================================================================
# OpenROAD sessions
# ==================================================================

def session(folder, odb, powers, timeout, taps="", feed="", em=False):
    folder.mkdir(parents=True, exist_ok=True)
    write_power(powers, folder / "power.tsv")
    log = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", THREADS,
               ROOT / "flow/common/ir_map.tcl"], folder / "session.log", timeout, env={
        "IR_DB": str(need_file(odb, "database")),
        "IR_POWER": str(folder / "power.tsv"),
        "IR_VOLTAGE": str(SUPPLY_V),
        "IR_LANE_MASTER": LANE_MASTER,
        "IR_TAPS": str(taps),
        "IR_FEED": str(feed),
        "IR_EM": "1" if em else "0",
        "IR_OUT": str(folder),
    })
    facts = dict(line.split()[1:3] for line in log.splitlines() if line.startswith("IR ") and len(line.split()) == 3)
    if facts.get("done") != "1":
        raise CannotRun(f"the session did not finish, see {folder / 'session.log'}")
    solved = {}
    for block in log.split("########## IR report")[1:]:
        net = re.search(r"Net\s+:\s*(\S+)", block)
        total = re.search(r"Total power\s*:\s*(\S+) W", block)
        worst = re.search(r"Worstcase IR drop:\s*(\S+) V", block)
        if net and total and worst:
            solved[net.group(1)] = (float(total.group(1)), float(worst.group(1)) * 1e3)
    if set(solved) != set(NETS):
        raise CannotRun(f"psm reported {sorted(solved)} of {list(NETS)}, see {folder / 'session.log'}")
    return facts, solved


def check_powers(report, label, facts, folder, solved, expected):
    unpowered = (folder / "unpowered.txt").read_text().split()
    report.expect(facts.get("unknown") == "0" and not unpowered,
                  f"{label}: every table row is an instance of the database and every instance has a row"
                  + (f" ({facts.get('unknown')} rows unknown, {len(unpowered)} instances without power, "
                     f"first {' '.join(unpowered[:3])})" if facts.get("unknown") != "0" or unpowered else ""))
    for net in NETS:
        # psm prints three figures, so agreement to 1% is all it can show
        total = solved[net][0]
        report.expect(abs(total - expected) <= 0.01 * expected,
                      f"{label} {net}: psm draws {total * 1e3:.2f} mW against {expected * 1e3:.2f} mW expected")


def check_worst(report, label, solved, maps):
    """The terminal map must hold psm's worst node, or the drop would
    peak somewhere the map does not show."""
    for net in NETS:
        mapped = max(point[-1] for point in maps[net])
        worst = solved[net][1]
        report.expect(abs(mapped - worst) <= 0.006 * worst + 0.01,
                      f"{label} {net}: worst terminal {mapped:.2f} mV, psm's worst node {worst:.2f} mV")


def read_boxes(path):
    boxes = {net: [] for net in NETS}
    for number, line in enumerate(need_file(path, "pin list").read_text().splitlines(), 1):
        words = line.split("\t")
        try:
            boxes[words[0]].append((words[1], *map(float, words[2:6])))
        except (KeyError, IndexError, ValueError):
            raise CannotRun(f"{path}:{number}: unparsed line '{line}'")
    return boxes


def read_voltages(path, net):
    """Drop in mV at every supply terminal: (instance, x, y, mV)."""
    points = []
    with open(need_file(path, "voltage file")) as handle:
        reader = csv.reader(handle)
        header = next(reader, [])
        if header[:1] != ["Instance"] or len(header) != 6:
            raise CannotRun(f"{path}: header '{','.join(header)}'")
        for number, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise CannotRun(f"{path}:{number}: unparsed row '{','.join(row)}'")
            drop = (SUPPLY_V - volts if net == "VDD" else volts) * 1e3
            points.append((row[0].replace("\\", ""), x, y, drop))
    if not points:
        raise CannotRun(f"{path} holds no terminal")
    return points


# ==================================================================
# lane level
# ==================================================================

def via_currents(path, boxes):
    """Current of each via under the supply pins, in A, from psm's EM
    file. The pins are held at the supply, so every such via carries
    current away from them."""
    layers = {box[0] for box in boxes}
    if len(layers) != 1:
        raise CannotRun(f"the lane's supply pins lie on {sorted(layers)}, not one layer")
    pin_layer = layers.pop()
    below = f"M{int(pin_layer[1:]) - 1}"
    currents = {}
    with open(need_file(path, "EM file")) as handle:
        reader = csv.reader(handle)
        next(reader, None)
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise CannotRun(f"{path}:{number}: unparsed row '{','.join(row)}'")
            if {row[0], row[3]} != {pin_layer, below}:
                continue
            x, y = (row[1], row[2]) if row[0] == pin_layer else (row[4], row[5])
            x, y = float(x), float(y)
            if any(x0 <= x <= x1 and y0 <= y <= y1 for _, x0, y0, x1, y1 in boxes):
                currents[(x, y)] = currents.get((x, y), 0.0) + float(row[6])
    return currents


def analyse_lane(args, folder, report):
    table = read_table(args.lane_power)
    powers, peak, srams = level_power(table, sram_estimates("rse_lane"))
    total = peak * PEAK_SCALE
    report.note(f"lane power {peak * 1e3:.2f} mW at peak ({srams * 1e3:.2f} mW of it SRAM estimates), "
                f"{total * 1e3:.2f} mW at {PEAK_SCALE} times")

    facts, solved = session(folder, args.lane_odb, powers, args.timeout, em=True)
    check_powers(report, "lane", facts, folder, solved, total)
    pins = read_boxes(folder / "pins.tsv")

    maps, taps = {}, []
    for net in NETS:
        if not pins[net]:
            raise CannotRun(f"the lane database has no {net} pin")
        maps[net] = read_voltages(folder / f"{net}.voltage.csv", net)
        currents = via_currents(folder / f"{net}.em.csv", pins[net])
        drawn = sum(currents.values()) * SUPPLY_V
        report.expect(abs(drawn - total) <= 0.005 * total,
                      f"lane {net}: {len(currents)} vias under the pins carry {drawn * 1e3:.2f} mW "
                      f"of {total * 1e3:.2f} mW")
        taps += [(net, x, y, amps * SUPPLY_V) for (x, y), amps in sorted(currents.items())]
    check_worst(report, "lane", solved, maps)
    with open(folder / "taps.tsv", "w") as handle:
        for net, x, y, watts in taps:
            handle.write(f"{net}\t{x:.4f}\t{y:.4f}\t{watts:.6e}\n")
    return maps, pins, total, folder / "taps.tsv"


# ==================================================================
# top level
# ==================================================================

def feed_points(path):
    """Bump feed points of each net as (layer, x, y)."""
    data = tomllib.loads(need_file(path, "bump list").read_text())
    sources = data.get("power", {}).get("sources", {})
    points = {}
    for net in NETS:
        points[net] = [tuple(point) for point in sources.get(net, [])]
        if not points[net] or any(len(point) != 3 for point in points[net]):
            raise CannotRun(f"{path}: [power] sources.{net} is missing or not a list of [layer, x, y]")
    return points


def place(lane, x, y):
    """A lane point in top coordinates, for the orientations a row allows."""
    orient, x0, y0, x1, y1 = lane
    if orient not in ("R0", "MX", "MY", "R180"):
        raise CannotRun(f"a lane is placed {orient}")
    return (x1 - x if orient in ("MY", "R180") else x0 + x,
            y1 - y if orient in ("MX", "R180") else y0 + y)


def analyse_top(args, folder, report, lane_pins, lane_total, taps):
    table = read_table(args.top_power)
    powers, peak, srams = level_power(table, sram_estimates("rse_top"), skip={LANE_MASTER})
    report.note(f"top's own power {peak * 1e3:.2f} mW at peak ({srams * 1e3:.2f} mW of it SRAM estimates), "
                f"{peak * PEAK_SCALE * 1e3:.2f} mW at {PEAK_SCALE} times")

    feeds = feed_points(args.bumps)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "feed.tsv", "w") as handle:
        for net in NETS:
            for layer, x, y in feeds[net]:
                handle.write(f"{net}\t{layer}\t{x:.3f}\t{y:.3f}\t{FEED_UM}\n")

    facts, solved = session(folder, args.top_odb, powers, args.timeout, taps=taps, feed=folder / "feed.tsv")
    lanes = {row[0]: (row[1], *row[2:]) for row in read_rows(folder / "lanes.tsv", 6, 4, "\t", False)}
    if not lanes:
        raise CannotRun(f"the top database holds no {LANE_MASTER}")
    check_powers(report, "top", facts, folder, solved, peak * PEAK_SCALE + len(lanes) * lane_total)
    for net in NETS:
        off = facts.get(f"feed_off_{net}")
        report.expect(off == "0", f"top {net}: {len(feeds[net])} feed points, {off} of them off the "
                      f"{feeds[net][0][0]} straps of the net")

    # ---- lane abstract against the lane ----------------------------
    abstract = read_boxes(folder / "lane_pins.tsv")
    def shapes(boxes):
        return sorted((layer, *(round(value, 3) for value in box)) for layer, *box in boxes)
    report.expect(all(shapes(abstract[net]) == shapes(lane_pins[net]) for net in NETS),
                  f"the top's {LANE_MASTER} abstract has the lane database's "
                  f"{sum(len(lane_pins[net]) for net in NETS)} supply pin shapes")

    # ---- taps ------------------------------------------------------
    owners = {}
    placed = read_rows(folder / "taps.tsv", 8, 5, "\t", False)
    for name, lane, net, x, y, px, py, watts in placed:
        expected = place(lanes[lane], x, y)
        if max(abs(expected[0] - px), abs(expected[1] - py)) > 0.002:
            raise CannotRun(f"tap {name} of {lane} lies at ({px}, {py}) instead of {expected}")
        owners[name] = lane

    maps = {}
    for net in NETS:
        maps[net] = [(owners.get(name, "top"), name, x, y, drop)
                     for name, x, y, drop in read_voltages(folder / f"{net}.voltage.csv", net)]
        found = sum(1 for point in maps[net] if point[0] != "top")
        count = sum(1 for row in placed if row[2] == net)
        report.expect(found == count > 0, f"top {net}: {found} of {count} tap cells on the lanes' straps solved")
    check_worst(report, "top", solved, maps)
    return maps, lanes


# ==================================================================
# maps
# ==================================================================

def read_rows(path, width, numbers, separator=",", header=True):
    """Rows of a map or list, whose last numbers columns are numbers."""
    rows = []
    text = need_file(path, "map").read_text().splitlines()
    start = 1 if header else 0
    for number, line in enumerate(text[start:], start + 1):
        words = line.split(separator)
        try:
            if len(words) != width:
                raise ValueError
            values = [float(word) for word in words[width - numbers:]]
            if not all(map(math.isfinite, values)):
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line '{line}'")
        rows.append((*words[:width - numbers], *values))
    return rows


MAP_HEADERS = {"lanes": "instance,orient,x0,y0,x1,y1", "lane": "instance,x,y,drop_mv",
               "top": "owner,instance,x,y,drop_mv"}


def write_maps(folder, lanes, lane_maps, top_maps):
    folder.mkdir(parents=True, exist_ok=True)
    def write(name, header, rows):
        with open(folder / name, "w") as handle:
            handle.write(header + "\n")
            for row in rows:
                handle.write(",".join(f"{value:.4f}" if isinstance(value, float) else value for value in row) + "\n")
    write("lanes.csv", MAP_HEADERS["lanes"], [(name, *lane) for name, lane in lanes.items()])
    for net in NETS:
        write(f"lane_{net}.csv", MAP_HEADERS["lane"], lane_maps[net])
        write(f"top_{net}.csv", MAP_HEADERS["top"], top_maps[net])


def read_maps(folder):
    folder = Path(folder)
    for name in ["lanes"] + [f"{level}_{net}" for level in ("lane", "top") for net in NETS]:
        header = need_file(folder / f"{name}.csv", "map").read_text().split("\n", 1)[0]
        if header != MAP_HEADERS[name.split("_")[0]]:
            raise CannotRun(f"{folder / name}.csv: header '{header}'")
    def rows(name, width, numbers):
        found = read_rows(folder / f"{name}.csv", width, numbers)
        if not found:
            raise CannotRun(f"{folder / name}.csv holds no point")
        return found
    lanes = {row[0]: (row[1], *row[2:]) for row in rows("lanes", 6, 4)}
    lane_maps = {net: rows(f"lane_{net}", 4, 3) for net in NETS}
    top_maps = {net: rows(f"top_{net}", 5, 3) for net in NETS}
    return lanes, lane_maps, top_maps


# ==================================================================
# combination
# ==================================================================

def share(drop):
    return 100 * drop / (SUPPLY_V * 1e3)


def verdict(over):
    if over:
        return f", over the limit of {LIMIT_MV:.1f} mV at {over} point{'s' * (over > 1)}"
    return f", within {LIMIT_MV:.1f} mV"


def worst_near(buckets, x, y):
    column, row = math.floor(x / NEAR_UM), math.floor(y / NEAR_UM)
    worst = None
    for i in (column - 1, column, column + 1):
        for j in (row - 1, row, row + 1):
            for px, py, drop in buckets.get((i, j), ()):
                if abs(px - x) <= NEAR_UM and abs(py - y) <= NEAR_UM and (worst is None or drop > worst):
                    worst = drop
    return worst


def combine(lanes, lane_maps, top_maps, report, folder):
    tiles, pixels = {}, {net: {} for net in NETS}
    def mark(net, x, y, total, top, lane, area, name):
        key = (net, math.floor(x / TILE_UM), math.floor(y / TILE_UM))
        if key not in tiles or total > tiles[key][0]:
            tiles[key] = (total, top, lane, area, name)
        pixel = (math.floor(x / PIXEL_UM), math.floor(y / PIXEL_UM))
        pixels[net][pixel] = max(total, pixels[net].get(pixel, total))

    table = ["Lane max is the lane's own worst drop anywhere and top max the top's worst drop over the",
             "lane. Worst is the worst sum at one point, split into its top and lane parts.", "",
             f"{'net':4s} {'area':8s} {'lane max':>8s} {'top max':>8s} {'worst':>7s} {'share':>6s} "
             f"{'top':>6s} {'lane':>6s} {'x':>8s} {'y':>8s}  cell",
             f"{'':4s} {'':8s} {'mV':>8s} {'mV':>8s} {'mV':>7s} {'%':>6s} {'mV':>6s} {'mV':>6s} "
             f"{'um':>8s} {'um':>8s}"]
    for net in NETS:
        lane_alone = max(point[3] for point in lane_maps[net])
        for lane_name, lane in lanes.items():
            buckets, top_alone = {}, None
            for owner, _, x, y, drop in top_maps[net]:
                if owner == lane_name:
                    buckets.setdefault((math.floor(x / NEAR_UM), math.floor(y / NEAR_UM)), []).append((x, y, drop))
                    top_alone = drop if top_alone is None else max(top_alone, drop)
            if top_alone is None:
                raise CannotRun(f"the top's {net} map has no point over {lane_name}")
            worst, over = None, 0
            for name, x, y, drop in lane_maps[net]:
                px, py = place(lane, x, y)
                top = worst_near(buckets, px, py)
                if top is None:
                    raise CannotRun(f"the top's {net} map has no point within {NEAR_UM} um of {name} "
                                    f"in {lane_name} at ({px:.2f}, {py:.2f})")
                total = top + drop
                over += total > LIMIT_MV
                if worst is None or total > worst[0]:
                    worst = (total, top, drop, px, py, name)
                mark(net, px, py, total, top, drop, lane_name, name)
            total, top, drop, px, py, name = worst
            table.append(f"{net:4s} {lane_name:8s} {lane_alone:8.2f} {top_alone:8.2f} {total:7.2f} "
                         f"{share(total):6.2f} {top:6.2f} {drop:6.2f} {px:8.2f} {py:8.2f}  {name}")
            report.expect(over == 0, f"{lane_name} {net}: worst {total:.2f} mV ({share(total):.2f}%) at "
                          f"({px:.2f}, {py:.2f}), top {top:.2f} + lane {drop:.2f}" + verdict(over))

        own = [point for point in top_maps[net] if point[0] == "top"]
        if own:
            worst = max(own, key=lambda point: point[4])
            over = sum(1 for point in own if point[4] > LIMIT_MV)
            for _, name, x, y, drop in own:
                mark(net, x, y, drop, drop, 0.0, "top", name)
            _, name, x, y, drop = worst
            table.append(f"{net:4s} {'top':8s} {'-':>8s} {drop:8.2f} {drop:7.2f} "
                         f"{share(drop):6.2f} {drop:6.2f} {'-':>6s} {x:8.2f} {y:8.2f}  {name}")
            report.expect(over == 0, f"top {net}: own cells worst {drop:.2f} mV ({share(drop):.2f}%) at "
                          f"({x:.2f}, {y:.2f})" + verdict(over))

    with open(folder / "ir_map.csv", "w") as handle:
        handle.write("net,x0,y0,x1,y1,combined_mv,top_mv,lane_mv,area,instance\n")
        for (net, i, j), (total, top, drop, area, name) in sorted(tiles.items()):
            handle.write(f"{net},{i * TILE_UM:.1f},{j * TILE_UM:.1f},{(i + 1) * TILE_UM:.1f},{(j + 1) * TILE_UM:.1f},"
                         f"{total:.3f},{top:.3f},{drop:.3f},{area},{name}\n")
    draw(folder / "ir_map.png", pixels, lanes)
    return "\n".join(table)


# ==================================================================
# picture
# ==================================================================

# Blue at no drop through green and yellow to red at the limit. White
# is over the limit, grey has no terminal.
SCALE = [(0, 0, 128), (0, 0, 255), (0, 255, 255), (0, 255, 0), (255, 255, 0), (255, 0, 0)]


def colour(value):
    if value is None:
        return (70, 70, 70)
    if value > LIMIT_MV:
        return (255, 255, 255)
    position = max(0.0, value / LIMIT_MV) * (len(SCALE) - 1)
    low = min(int(position), len(SCALE) - 2)
    fraction = position - low
    return tuple(round(a + (b - a) * fraction) for a, b in zip(SCALE[low], SCALE[low + 1]))


def write_png(path, rows):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", len(rows[0]) // 3, len(rows), 8, 2, 0, 0, 0)
    data = zlib.compress(b"".join(b"\x00" + bytes(row) for row in rows), 9)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", data) + chunk(b"IEND", b""))


def draw(path, pixels, lanes):
    """VDD on the left and VSS on the right, north up, with the lane
    outlines in black and the colour scale underneath."""
    width = max(max(i for i, _ in pixels[net]) for net in NETS) + 1
    height = max(max(j for _, j in pixels[net]) for net in NETS) + 1
    gap, bar = 6, 8
    outline = set()
    for _, x0, y0, x1, y1 in lanes.values():
        i0, j0, i1, j1 = (math.floor(value / PIXEL_UM) for value in (x0, y0, x1, y1))
        outline |= {(i, j) for i in range(i0, i1 + 1) for j in (j0, j1)}
        outline |= {(i, j) for j in range(j0, j1 + 1) for i in (i0, i1)}

    rows = []
    for j in reversed(range(height)):
        row = []
        for net in NETS:
            for i in range(width):
                row += (0, 0, 0) if (i, j) in outline else colour(pixels[net].get((i, j)))
            row += (255, 255, 255) * gap if net != NETS[-1] else ()
        rows.append(row)
    scale = []
    for i in range(len(rows[0]) // 3):
        scale += colour(LIMIT_MV * i / (width - 1)) if i < width else (255, 255, 255)
    rows += [[255] * len(rows[0])] * 2 + [scale] * bar

    zoomed = []
    for row in rows:
        wide = [value for index in range(0, len(row), 3) for _ in range(ZOOM) for value in row[index:index + 3]]
        zoomed += [wide] * ZOOM
    write_png(path, zoomed)


# ==================================================================
# main
# ==================================================================

def check(args):
    folder = Path(args.out).resolve()
    report = Report("ir_map", folder)
    if args.maps:
        lanes, lane_maps, top_maps = read_maps(args.maps)
        report.note(f"maps from {args.maps}")
    else:
        # The power tables come from each level's full sign-off run.
        inputs = [("lane database", args.lane_odb), ("top database", args.top_odb),
                  ("lane power table", args.lane_power), ("top power table", args.top_power),
                  ("bump list", args.bumps)]
        for what, path in inputs:
            if not path:
                raise CannotRun(f"no {what} given")
            if "table" in what and not Path(path).is_file():
                raise CannotRun(f"{what} {path} is missing, and only the level's full sign-off run writes it")
            need_file(path, what)
        lane_maps, lane_pins, lane_total, taps = analyse_lane(args, folder / "lane", report)
        top_maps, lanes = analyse_top(args, folder / "top", report, lane_pins, lane_total, taps)
        write_maps(folder / "maps", lanes, lane_maps, top_maps)
    table = combine(lanes, lane_maps, top_maps, report, folder)
    print(table)
    return report.finish(table)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-odb", help="the lane's final database")
    parser.add_argument("--top-odb", help="the top's final database")
    parser.add_argument("--lane-power", help="the lane's instance power table at the peak workload")
    parser.add_argument("--top-power", help="the top's instance power table at the peak workload")
    parser.add_argument("--bumps", help="bump feed points, [power] sources of each net")
    parser.add_argument("--maps", help="a folder of maps to combine instead of the databases")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    return main_guard("ir_map", lambda: check(args), args.out)


if __name__ == "__main__":
    sys.exit(main())
