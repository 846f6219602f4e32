#!/usr/bin/env python3
"""Print the IR feed points of the assumed bump array as TOML for the sign-off configuration."""

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--single", action="store_true", help="one point a bump, on its nearest strap")
parser.add_argument("--die-width", type=float, default=224.208, help="die width in um (release 1.0's by default)")
parser.add_argument("--core-top", type=float, default=None,
                    help="north end of the straps in um; feed points beyond it are left out")
args = parser.parse_args()

# package assumption: each rail's bumps on a 50 um square pitch, the two rails' columns 25 um
# apart, rows at y = 25, 75 and 125 um, 16 um square pads
bump_pitch = 50.0
pad = 16.0
rows = [25.0, 75.0, 125.0]
die_width = args.die_width

# M9 straps of the grid: 1.8 um wide at 10 um pitch per rail, VSS at 4.16 um and VDD at 9.16 um
strap_pitch = 10.0
strap_width = 1.8
straps = {"VSS": 4.16, "VDD": 9.16}

# each pad is centred on a strap of the other rail, so two straps of its own rail lie under it
first_bump = {"VDD": straps["VSS"] + strap_pitch, "VSS": straps["VDD"] + 3 * strap_pitch}

for net in ("VDD", "VSS"):
    print(f"sources.{net} = [")
    x = first_bump[net]
    while x + pad / 2 <= die_width:
        for y in rows:
            own = [straps[net] + k * strap_pitch for k in range(int(die_width // strap_pitch) + 1)]
            covered = [s for s in own if abs(s - x) + strap_width / 2 <= pad / 2]
            if args.single:
                points = [(covered[0], y)]
            else:
                points = [(s, y + dy) for s in covered for dy in (-8.0, -4.0, 0.0, 4.0, 8.0)
                          if args.core_top is None or y + dy <= args.core_top]
            line = ", ".join(f'["M9", {px:.2f}, {py:.1f}]' for px, py in points)
            print(f"  {line},")
        x += bump_pitch
    print("]")
