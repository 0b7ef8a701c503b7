#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_layout.py    floorplan and scan targets of a placed level
# ------------------------------------------------------------------

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

# ==================================================================
# targets by level
# ==================================================================

LEVELS = {
    "lane": {
        # The outline was sized at 53% and frozen with the RTL. Logic that
        # a later RTL change removes lowers the start in the same outline,
        # so the start may lie below 53% down to 50%, never above 54%.
        "utilization": 0.53,
        "utilization_range": (0.50, 0.54),
        "aspect": (4.5, 5.5),
        "keep_x": 4.32,
        "keep_y": 2.16,
        "orients": {"R0", "MY"},
        "sides": [
            ("west", r"^(ring_in_|fill_|trk_|csr_|mbist_|scan_in|scan_enable$|test_mode$|clk$|rst_n$)"),
            ("east", r"^(ring_out_|scan_out)"),
        ],
        "chains": 17,
        "chain_max": 700,
        "scan_in": "scan_in",
        "scan_out": "scan_out",
        "scan_enable": "scan_enable",
        "first_bit": 0,
        "top_layer": "M6",
        "supply_layer": "M6",
        "blocks": None,
        "keepout_blockage": True,
        "lanes": None,
    },
    "top": {
        "level_um": 0.01,
        "utilization": None,
        "aspect": (1.225, 1.275),
        "keep_x": 4.32,
        "keep_y": 2.16,
        "orients": {"R0", "MY"},
        "sides": [],
        "chains": 10,
        "chain_max": 700,
        "scan_in": "scan_in",
        "scan_out": "scan_out",
        "scan_enable": "scan_enable",
        "first_bit": 0,
        "top_layer": "M7",
        "supply_layer": "M9",
        "blocks": {"master": "rse_lane", "channel_max": 12.0},
        "keepout_blockage": True,
        "lanes": None,
    },
}

# A level's targets file (TOML) overrides these keys. halo and
# halo_pin are read as keep_y and the wider of the two as keep_x.
# Tables that this script does not check make it fail by name, so
# that no target passes unread.
CHECKED_TABLES = {"blocks", "lanes", "srams", "sides", "pass"}


def load_targets(level, path):
    target = dict(LEVELS.get(level, LEVELS["top"]))
    if path is None:
        return target, []
    data = tomllib.loads(Path(path).read_text())
    unread = []
    for key, value in data.items():
        if key == "level":
            continue
        if key in ("halo", "halo_pin"):
            target["keep_y"] = data.get("halo", value)
            target["keep_x"] = max(data.get("halo", value), data.get("halo_pin", value))
        elif key == "utilization":
            target["utilization"] = None if value == "none" else float(value)
        elif key == "orients":
            target["orients"] = set(value)
        elif key == "aspect":
            target["aspect"] = tuple(value)
        elif key == "sides":
            target["sides"] = [(entry["side"], entry["pattern"]) for entry in value]
            target["lane_sides"] = [entry["pattern"] for entry in value if entry.get("lane")]
        elif key == "srams":
            target["keepout_blockage"] = value.get("keepout") != "rows"
            target["srams"] = value
        elif key in target or key in CHECKED_TABLES or key == "level_um":
            target[key] = value
        else:
            unread.append(key)
    return target, unread

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# ==================================================================
# database facts
# ==================================================================

# The session prints one record a line. Chains are traced here from
# each scan input through buffers, inverters and lockup latches, QN to
# SI, to the scan output, so the check does not rely on the stitcher's
# report.
DUMP = r"""
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {v} { return [expr {$v / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }

puts "DIE [box [$block getDieArea]]"
puts "CORE [box [$block getCoreArea]]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    puts "MACRO [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]"
  } elseif {[string match CORE* $type]} {
    puts "CELL $type [$inst getPlacementStatus] [box [$inst getBBox]] [$inst getName]"
  }
}
foreach blockage [$block getBlockages] {
  puts "BLOCKAGE [$blockage isSoft] [box [$blockage getBBox]]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pbox [$bpin getBoxes] {
      puts "PIN [$bterm getName] [$bterm getSigType] [[$pbox getTechLayer] getName] [box $pbox]"
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { puts "SUPPLY [$net getName] [[$sbox getTechLayer] getName] [box $sbox]" }
    }
  }
}

# ---- pins to blocks ---------------------------------------------
# Each port is followed through port buffers to the block pins on
# its net, which a top's pins are placed level with.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        puts "PINLINK [$bterm getName] [$inst getName] [[$iterm getMTerm] getName] [box [$iterm getBBox]]"
      } elseif {[regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]] && [$iterm isInputSignal] == [expr {[$bterm getIoType] eq "INPUT"}]} {
        set other [expr {[$iterm isInputSignal] ? [$inst getFirstOutput] : [$inst getFirstInput]}]
        if {$other ne "NULL"} { set next [$other getNet] }
      }
    }
    set net $next
  }
}

# ---- scan -------------------------------------------------------
proc passes {inst} { return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }
proc inverts {inst} { return [regexp {^INV} [[$inst getMaster] getName]] }

# Returns {SI-iterms port-names inversions} reached from a net.
proc reach {net} {
  set found {}
  set ports {}
  set todo [list [list $net 0]]
  set seen {}
  while {[llength $todo]} {
    lassign [lindex $todo 0] net parity
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] { lappend ports [list [$bterm getName] $parity] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} [[$inst getMaster] getName]]} {
        lappend found [list $iterm $parity]
      } elseif {[passes $inst] || ([regexp {^DLL} [[$inst getMaster] getName]]
                                   && [[$iterm getMTerm] getName] eq "D")} {
        set out [$inst getFirstOutput]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend todo [list [$out getNet] [expr {$parity ^ [inverts $inst]}]]
        }
      }
    }
  }
  return [list $found $ports]
}

set flops 0
set enable_net [[$block findBTerm $::env(CHECK_SCAN_ENABLE)] getNet]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  incr flops
  foreach pin {SI SE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} { puts "SCANOPEN [$inst getName] $pin" }
  }
}
puts "SCANFLOPS $flops"

# Scan enable reaches each SE pin through buffers only. Hold repair
# after the tree may put HB delay cells, which are buffers too, on it.
set todo [list $enable_net]
set enabled 0
set seen {}
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" && [regexp {^SDF} [[$inst getMaster] getName]]} {
      incr enabled
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [$inst getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
    }
  }
}
puts "SCANENABLED $enabled"

for {set k 0} {$k < $::env(CHECK_CHAINS)} {incr k} {
  set bit [expr {$::env(CHECK_FIRST_BIT) + $k}]
  set in [$block findBTerm "$::env(CHECK_SCAN_IN)\[$bit\]"]
  set want "$::env(CHECK_SCAN_OUT)\[$bit\]"
  if {$in eq "NULL"} { puts "CHAIN $k missing-port 0"; continue }
  set net [$in getNet]
  set length 0
  set visited {}
  while 1 {
    lassign [reach $net] found ports
    if {[llength $found] == 1} {
      set inst [[lindex $found 0 0] getInst]
      if {[dict exists $visited [$inst getName]]} { puts "CHAIN $k loop $length"; break }
      dict set visited [$inst getName] 1
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} { puts "CHAIN $k open $length"; break }
    } elseif {[llength $found] == 0 && [lsearch -exact -index 0 $ports $want] >= 0} {
      puts "CHAIN $k ok $length"
      break
    } else {
      puts "CHAIN $k broken $length"
      break
    }
  }
}
"""


def run_dump(odb, target, tool):
    env = {
        "CHECK_DB": str(odb),
        "CHECK_CHAINS": str(target["chains"]),
        "CHECK_FIRST_BIT": str(target["first_bit"]),
        "CHECK_SCAN_IN": target["scan_in"],
        "CHECK_SCAN_OUT": target["scan_out"],
        "CHECK_SCAN_ENABLE": target["scan_enable"],
    }
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "dump.tcl"
        script.write_text(DUMP)
        result = subprocess.run(
            [tool, "-exit", "-no_init", "-threads", "4", str(script)],
            env={**dict(__import__("os").environ), **env},
            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0:
        raise RuntimeError(f"openroad stopped ({result.returncode}): {result.stderr[-2000:]}")
    return result.stdout.splitlines()


# ==================================================================
# checks
# ==================================================================

def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def synth_std_area(stat, macro_names):
    # The whole design's cell table closes Yosys's report, between the
    # last count of cells and the top module's area.
    text = Path(stat).read_text()
    end = text.rindex("Chip area for top module")
    start = max(m.end() for m in re.finditer(r"^\s+\d+\s+\S+\s+cells\s*$", text[:end], re.M))
    total = float(re.search(r"Chip area for top module '[^']*': ([0-9.]+)", text[end:]).group(1))
    macros = 0.0
    for count, cell_area, name in re.findall(r"^\s+(\d+)\s+([0-9.E+]+)\s+(\S+)\s*$", text[start:end], re.M):
        if name in macro_names:
            macros += float(cell_area)
    return total - macros


def config_value(config, name):
    match = re.search(rf"^export\s+{name}\s*=\s*(\S.*?)\s*$", Path(config).read_text(), re.M)
    return match.group(1) if match else None


def check(args):
    target, unread = load_targets(args.level, args.targets)
    tool = shutil.which("openroad")
    if tool is None:
        raise RuntimeError("openroad is not on PATH")
    for path in (args.odb, args.config) + ((args.synth,) if args.synth else ()):
        if not Path(path).is_file():
            raise RuntimeError(f"{path} is missing")

    die = core = None
    macros, cells, blockages, pins, supply, chains, opens = [], [], [], [], set(), [], []
    straps, links = [], {}
    flops = enabled = None
    for line in run_dump(args.odb, target, tool):
        word = line.split()
        if not word:
            continue
        if word[0] == "DIE":
            die = tuple(map(float, word[1:5]))
        elif word[0] == "CORE":
            core = tuple(map(float, word[1:5]))
        elif word[0] == "MACRO":
            macros.append((word[1], word[2], word[3], word[4], tuple(map(float, word[5:9]))))
        elif word[0] == "CELL":
            cells.append((word[1], word[2], tuple(map(float, word[3:7])), word[7]))
        elif word[0] == "BLOCKAGE":
            blockages.append((word[1] == "1", tuple(map(float, word[2:6]))))
        elif word[0] == "PIN":
            pins.append((word[1], word[2], word[3], tuple(map(float, word[4:8]))))
        elif word[0] == "SUPPLY":
            supply.add(word[2])
            straps.append((word[1], word[2], tuple(map(float, word[3:7]))))
        elif word[0] == "PINLINK":
            links.setdefault(word[1], []).append((word[2], word[3], tuple(map(float, word[4:8]))))
        elif word[0] == "SCANFLOPS":
            flops = int(word[1])
        elif word[0] == "SCANENABLED":
            enabled = int(word[1])
        elif word[0] == "SCANOPEN":
            opens.append(f"{word[1]}/{word[2]}")
        elif word[0] == "CHAIN":
            chains.append((int(word[1]), word[2], int(word[3])))
    if die is None or core is None:
        raise RuntimeError("the database gave no die or core")

    failures = []
    notes = []

    def expect(condition, message):
        (notes if condition else failures).append(message)

    # ---- size and utilization ------------------------------------
    width, height = core[2] - core[0], core[3] - core[1]
    shape = die if target["blocks"] else core
    ratio = (shape[2] - shape[0]) / (shape[3] - shape[1])
    low, high = target["aspect"]
    expect(low <= ratio <= high, f"aspect {ratio:.3f}:1, target {low} to {high}")

    macro_area = sum(area(m[4]) for m in macros)
    if target["utilization"] is not None:
        if not args.synth:
            failures.append("utilization needs the synthesis statistics")
        else:
            std = synth_std_area(args.synth, {m[1] for m in macros})
            start = (std + macro_area) / (width * height)
            low, high = target["utilization_range"]
            expect(low <= start <= high,
                   f"starting utilization {start:.3f} ({std:.0f} um2 cells, {macro_area:.0f} um2 "
                   f"macros, core {width:.3f} x {height:.3f} um), sized at {target['utilization']}, "
                   f"range {low} to {high}")
    placed = sum(area(c[2]) for c in cells if c[0] != "CORE_SPACER") + macro_area
    notes.append(f"placed utilization {placed / (width * height):.3f}")

    # ---- macros --------------------------------------------------
    before = len(failures)
    for name, master, orient, status, box in macros:
        if orient not in target["orients"]:
            failures.append(f"{name} stands in {orient}")
        if status not in ("FIRM", "LOCKED"):
            failures.append(f"{name} is {status}")
        if not (box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and
                box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6):
            failures.append(f"{name} leaves the core")
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            if overlap(a[4], b[4]):
                failures.append(f"{a[0]} overlaps {b[0]}")
    if len(failures) == before:
        notes.append(f"{len(macros)} macros fixed inside the core in {sorted({m[2] for m in macros})}, "
                     "none overlapping")

    # ---- keep-outs -----------------------------------------------
    # Each macro keeps a hard blockage around it, and no logic cell
    # stands in it. Row-end taps abut it from outside.
    keep_x, keep_y = target["keep_x"], target["keep_y"]
    hard = [b for soft, b in blockages if not soft]
    placed_cells = [c[2] for c in cells
                    if c[1] in ("PLACED", "FIRM", "LOCKED") and c[0] != "CORE_WELLTAP"]
    kept = 0
    for name, master, orient, status, box in macros:
        if target["blocks"] and master == target["blocks"]["master"]:
            continue
        zone = (max(core[0], box[0] - keep_x), max(core[1], box[1] - keep_y),
                min(core[2], box[2] + keep_x), min(core[3], box[3] + keep_y))
        covered = any(b[0] <= zone[0] + 1e-3 and b[1] <= zone[1] + 1e-3 and
                      b[2] >= zone[2] - 1e-3 and b[3] >= zone[3] - 1e-3 for b in hard)
        if target["keepout_blockage"] and not covered:
            failures.append(f"{name} has no keep-out blockage")
        intruders = 0 if args.global_placement else sum(1 for c in placed_cells if overlap(c, zone))
        if intruders:
            failures.append(f"{name} keep-out holds {intruders} cells")
        kept += 1 if (covered or not target["keepout_blockage"]) and not intruders else 0
    hard_macros = [m for m in macros if not (target["blocks"] and m[1] == target["blocks"]["master"])]
    expect(kept == len(hard_macros), f"{kept} of {len(hard_macros)} macros keep {keep_x} um clear east and west "
           f"and {keep_y} um north and south")

    # ---- pins ----------------------------------------------------
    signal_pins = [p for p in pins if p[1] not in ("POWER", "GROUND")]
    for side, pattern in target["sides"]:
        for name, kind, layer, box in signal_pins:
            if not re.match(pattern, name):
                continue
            edge = {"west": box[0] - die[0], "east": die[2] - box[2],
                    "south": box[1] - die[1], "north": die[3] - box[3]}[side]
            if abs(edge) > 1e-3:
                failures.append(f"pin {name} not on the {side} edge")
    unsided = [p[0] for p in signal_pins if target["sides"] and
               not any(re.match(pattern, p[0]) for _, pattern in target["sides"])]
    expect(not unsided, f"{len(signal_pins)} signal pins on their sides" if not unsided
           else f"pins with no side: {unsided[:5]}")

    # ---- layers --------------------------------------------------
    top = LAYERS.index(target["top_layer"])
    high_pins = sorted({p[0] for p in signal_pins if LAYERS.index(p[2]) > top})
    expect(not high_pins, f"signal pins at most on {target['top_layer']}" if not high_pins
           else f"signal pins above {target['top_layer']}: {high_pins[:5]}")
    supply_pins = {p[2] for p in pins if p[1] in ("POWER", "GROUND")}
    expect(supply_pins == {target["supply_layer"]},
           f"supply pins on {sorted(supply_pins)}, target {target['supply_layer']}")
    expect(all(LAYERS.index(layer) <= LAYERS.index(target["supply_layer"]) for layer in supply),
           f"supply wires on {sorted(supply)}")
    value = config_value(args.config, "MAX_ROUTING_LAYER")
    expect(value in LAYERS and LAYERS.index(value) <= top,
           f"MAX_ROUTING_LAYER = {value} in {args.config}, at most {target['top_layer']}")

    # ---- scan ----------------------------------------------------
    lengths = [length for _, state, length in chains if state == "ok"]
    expect(len(chains) == target["chains"] and len(lengths) == target["chains"],
           f"{len(lengths)} of {target['chains']} chains traced from input to output: "
           + ", ".join(f"{k}:{state}" for k, state, _ in chains if state != "ok"))
    if lengths:
        expect(max(lengths) <= target["chain_max"],
               f"longest chain {max(lengths)} flops, at most {target['chain_max']}")
        expect(max(lengths) - min(lengths) <= 1, f"chains from {min(lengths)} to {max(lengths)} flops")
    expect(flops is not None and sum(lengths) == flops, f"{sum(lengths)} of {flops} scan flops in chains")
    expect(enabled == flops, f"{enabled} of {flops} scan flops on {target['scan_enable']}")
    expect(not opens, "no open SI or SE pin" if not opens else f"open scan pins: {opens[:5]}")

    # ---- blocks in the top ----------------------------------------
    if target["blocks"]:
        blocks = sorted((m for m in macros if m[1] == target["blocks"]["master"]), key=lambda m: -m[4][1])
        expect(len({m[2] for m in blocks}) <= 1, "lanes in one orientation")
        for upper, lower in zip(blocks, blocks[1:]):
            gap = upper[4][1] - lower[4][3]
            expect(gap <= target["blocks"]["channel_max"],
                   f"channel {gap:.2f} um between {upper[0]} and {lower[0]}")

    if target.get("lanes"):
        lanes = target["lanes"]
        placed = {m[0]: m for m in macros}
        missing = [name for name in lanes["order"] if name not in placed]
        expect(not missing, f"lanes {lanes['order']} placed" if not missing else f"lanes missing: {missing}")
        present = [placed[name] for name in lanes["order"] if name in placed]
        tops = [m[4][3] for m in present]
        expect(tops == sorted(tops, reverse=True), "lanes stacked north to south in order")
        expect(all(m[2] == lanes["orient"] for m in present), f"lanes all in {lanes['orient']}")
        margins = [die[2] - m[4][2] for m in present]
        expect(all(margin <= lanes["east_margin_max"] for margin in margins),
               f"east margins {[round(v, 2) for v in margins]} um, at most {lanes['east_margin_max']}")
    if target.get("srams"):
        srams = target["srams"]
        chosen = [m for m in macros if m[1] in srams["masters"]]
        expect(all(m[2] in srams["orients"] for m in chosen), f"{len(chosen)} top SRAMs in {srams['orients']}")
        if srams.get("column") == "west" and target.get("lanes"):
            lane_west = min((m[4][0] for m in macros if m[1] == target["blocks"]["master"]), default=die[2])
            expect(all(m[4][2] <= lane_west for m in chosen), "top SRAMs wholly west of the lanes")
    # ---- lane pins level with their lane ----------------------------
    lane_boxes = {m[0]: m[4] for m in macros if target["blocks"] and m[1] == target["blocks"]["master"]}
    for pattern in target.get("lane_sides", []):
        matched = [p for p in signal_pins if re.match(pattern, p[0])]
        outside, unlevel, unlinked, offset = [], [], [], 0.0
        for name, kind, layer, box in matched:
            lane = f"u_lane{re.search(r'[0-9]', name).group(0)}"
            lane_box = lane_boxes.get(lane)
            if lane_box is None or box[1] < lane_box[1] - 1e-3 or box[3] > lane_box[3] + 1e-3:
                outside.append(name)
            ends = [link[2] for link in links.get(name, []) if link[0] == lane]
            if not ends:
                unlinked.append(name)
                continue
            gap = min(abs((box[1] + box[3]) / 2 - (end[1] + end[3]) / 2) for end in ends)
            offset = max(offset, gap)
            if gap > target["level_um"]:
                unlevel.append(f"{name} ({gap:.3f} um)")
        expect(matched and not outside, f"{len(matched)} pins '{pattern}' within their lane's height" if not outside
               else f"pins '{pattern}' outside their lane's height: {outside[:5]}")
        expect(not unlinked, f"every pin '{pattern}' reaches its lane's pin" if not unlinked
               else f"pins '{pattern}' with no pin of their lane on the net: {unlinked[:5]}")
        expect(not unlevel, f"pins '{pattern}' level with their lane pins, at most {offset:.3f} um apart"
               if not unlevel else f"pins '{pattern}' more than {target['level_um']} um off their lane pin: "
               f"{unlevel[:5]}")

    # ---- pass-through bus -----------------------------------------
    if target.get("pass"):
        bus = target["pass"]
        ends = {}
        for name, kind, layer, box in signal_pins:
            found = re.match(r"^pass_(in|out)\[(\d+)\]$", name)
            if found:
                ends.setdefault(found.group(1), {})[int(found.group(2))] = (layer, box)
        ins, outs = ends.get("in", {}), ends.get("out", {})
        expect(len(ins) == bus["bits"] and len(outs) == bus["bits"],
               f"pass_in {len(ins)} and pass_out {len(outs)} pins, {bus['bits']} each")
        layers = sorted({layer for layer, _ in list(ins.values()) + list(outs.values())})
        expect(layers == [bus["layer"]], f"pass-through pins on {layers}, target {bus['layer']}")
        if bus.get("aligned"):
            skewed = [bit for bit in ins if bit not in outs or
                      abs((ins[bit][1][0] + ins[bit][1][2]) / 2 - (outs[bit][1][0] + outs[bit][1][2]) / 2) > 1e-3]
            expect(not skewed, f"pass_out[i] directly below pass_in[i] for {len(ins)} bits" if not skewed
                   else f"pass_out not below pass_in for bits {skewed[:8]}")
        clear = bus.get("strap_clear_um", 0.0)
        bus_straps = [b for net, layer, b in straps if layer == bus["layer"]]
        touched = sorted({bit for bit, (layer, box) in ins.items() for strap in bus_straps
                          if strap[0] < box[2] + clear and box[0] - clear < strap[2]})
        expect(not touched, f"no {bus['layer']} supply strap within {clear} um of a bus track "
               f"({len(bus_straps)} straps)" if not touched else f"straps within {clear} um of bus bits {touched[:8]}")
        for stage in bus.get("stages", []):
            upper, lower = (lane_boxes.get(name) for name in stage["between"])
            members = [c for c in cells if re.match(stage["cells"], c[3])]
            if upper is None or lower is None:
                failures.append(f"stage '{stage['cells']}': lanes {stage['between']} not placed")
                continue
            strays = [c[3] for c in members if c[2][1] < lower[3] - 1e-3 or c[2][3] > upper[1] + 1e-3]
            expect(members and not strays, f"{len(members)} cells of '{stage['cells']}' in the channel between "
                   f"{stage['between'][0]} and {stage['between'][1]}" if members and not strays
                   else f"'{stage['cells']}': {len(members)} cells, outside the channel: {strays[:5]}")

    for key in unread:
        failures.append(f"target '{key}' is not checked by this script")

    lines = [f"  ok    {note}" for note in notes] + [f"  FAIL  {failure}" for failure in failures]
    lines.append(f"check_layout {args.level}: {len(notes)} passed, {len(failures)} failed")
    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--synth")
    parser.add_argument("--targets", help="a TOML file of the level's targets")
    parser.add_argument("--report", help="a copy of the printed result")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legal yet, so only the keep-out blockages are held")
    args = parser.parse_args()
    try:
        return check(args)
    except Exception as error:
        print(f"check_layout {args.level}: cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
