#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sizes.py  Lane side, spine width and west column from synthesis
# ----------------------------------------------------------------------------
import math
import re
import sys

GRID          = 0.192      # lcm of the M5, M6 and M7 pitches
UTILIZATION   = 0.52
SCAN_DELTA    = 0.3645 - 0.2916   # SDFHx1 over DFFHQNx1, um2
SRAM_AREA     = 6 * 16.72 * 42.0 + 2 * 8.36 * 42.0 + 14.63 * 6.0
SRAM_COLUMN   = 3 * 42.0   # three 256x64 stacked on the west and east edges
CORE_MARGIN   = 2 * 0.54 + 2 * 3.0   # row inset and pin-edge keep-out
CHANNEL       = 11.904     # 62 x 0.192, the largest grid step within 12 um
TRACKS_PER_UM = 1 / 0.048 + 1 / 0.064   # M4 and M6, the spine's east-west layers
TRACK_USE     = 0.70
SHARED_FEED   = 1 + 2 + 1 + 128         # feed bus shared by every lane


def read_stat(path):
    flops = 0
    std_area = 0.0
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+([0-9.Ee+]+)\s+(\S+)$", line)
        if not match:
            continue
        count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
        if "_ASAP7_" not in cell:
            continue
        if cell.startswith(("DFF", "SDF")):
            flops += count
        std_area += area
    return flops, std_area


def read_port_bits(path):
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+- port bits", line)
        if match:
            return int(match.group(1))
    raise SystemExit(f"sizes.py: no port count in {path}")


def snap_up(value):
    return math.ceil(value / GRID) * GRID


stat, out = sys.argv[1], sys.argv[2]
flops, std_area = read_stat(stat)
port_bits = read_port_bits(stat)

scan_area = flops * SCAN_DELTA
cell_area = std_area + scan_area
side_area = math.sqrt((cell_area + SRAM_AREA) / UTILIZATION)
side_sram = SRAM_COLUMN + CORE_MARGIN
side      = snap_up(max(side_area, side_sram))

signal_pins = port_bits - 1   # core_clk has its own trunk
cut   = 4 * (signal_pins - SHARED_FEED) + SHARED_FEED
spine = snap_up(cut / (TRACKS_PER_UM * TRACK_USE))
west  = 2 * spine - 4 * CHANNEL
height = 2 * side + spine
width  = 2 * height

lines = [
    "Lane and top sizes from the lane's synthesis",
    "",
    f"lane flops                      {flops:10d}",
    f"lane standard-cell area, um2    {std_area:10.0f}",
    f"scan swap, um2                  {scan_area:10.0f}  ({flops} x {SCAN_DELTA:.4f})",
    f"SRAM area (LEF), um2            {SRAM_AREA:10.0f}",
    f"side at {UTILIZATION:.0%}, um                {side_area:10.1f}  sqrt((cells + scan + SRAM) / {UTILIZATION})",
    f"side from SRAM column, um       {side_sram:10.1f}  3 x 42 + row inset + keep-outs",
    f"lane side, um                   {side:10.3f}  larger of the two, on the {GRID} um grid",
    "",
    f"lane signal pins                {signal_pins:10d}",
    f"spine cut, wires                {cut:10d}  4 lanes east of the centre, feed bus once",
    f"spine width, um                 {spine:10.3f}  cut / ({TRACKS_PER_UM:.2f} M4+M6 tracks per um x {TRACK_USE})",
    f"channels, um                    {CHANNEL:10.3f}",
    f"west column, um                 {west:10.3f}  2 x spine - 4 x channel (2:1 outline)",
    f"top die, um                     {width:10.3f} x {height:.3f}",
]
open(out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
