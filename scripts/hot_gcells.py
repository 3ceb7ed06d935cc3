"""Gcells over 90% of their horizontal capacity in any of several maps.

python3 scripts/hot_gcells.py FLOORPLAN_TXT OUT COMMIT:DRAW:MAP.csv...

Each map is a heatmap dump of scripts/congestion_map.tcl, made from the
global route of the given commit's layout at the given placer draw. Gcells under a
macro or its 2 um halo hold no cells and are left out. Hot gcells of one
row that touch are joined into one run.
"""
import csv
import sys

LIMIT = 90.0
HALO = 2.0

floorplan, out, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
if not sources:
    sys.exit("no maps given")
maps = []
draws = {}
for source in sources:
    fields = source.split(":", 2)
    if len(fields) != 3 or not fields[0] or not fields[1].isdigit():
        sys.exit(f"{source} is not COMMIT:DRAW:MAP")
    commit, draw, name = fields
    draws.setdefault(commit, []).append(draw)
    maps.append(name)

macros = []
for line in open(floorplan):
    fields = line.split()
    if fields and fields[0] == "macro":
        macros.append(tuple(float(value) for value in fields[4:8]))
if not macros:
    sys.exit(f"{floorplan} lists no macro")

usage = {}
for name in maps:
    rows = 0
    with open(name) as file:
        reader = csv.reader(file)
        if next(reader, None) != ["x0", "y0", "x1", "y1", "value (%)"]:
            sys.exit(f"{name} is no heatmap dump")
        for row in reader:
            x0, y0, x1, y1, value = (float(field) for field in row)
            key = (round(y0, 3), round(x0, 3))
            usage[key] = max(usage.get(key, (0.0,))[0], value), x1, y1
            rows += 1
    if rows == 0:
        sys.exit(f"{name} has no gcells")


def under_macro(x0, y0, x1, y1):
    return any(x1 > mx0 - HALO and x0 < mx1 + HALO and y1 > my0 - HALO and y0 < my1 + HALO
               for mx0, my0, mx1, my1 in macros)


runs = []
for (y0, x0), (value, x1, y1) in sorted(usage.items()):
    if value <= LIMIT or under_macro(x0, y0, x1, y1):
        continue
    if runs and runs[-1][1] == y0 and abs(runs[-1][2] - x0) < 1e-3:
        runs[-1][2] = x1
        runs[-1][4] = max(runs[-1][4], value)
    else:
        runs.append([x0, y0, x1, y1, value])

with open(out, "w") as file:
    inputs = " and ".join(f"commit {commit} at placer draws {', '.join(numbers[:-1])} and {numbers[-1]}"
                          if len(numbers) > 1 else f"commit {commit} at placer draw {numbers[0]}"
                          for commit, numbers in draws.items())
    file.write(f"# written by scripts/hot_gcells.py from the global routes of {inputs}: "
               "x0 y0 x1 y1 (um) and the highest usage (%)\n")
    for x0, y0, x1, y1, value in runs:
        file.write(f"{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} {value:.0f}\n")
print(f"hot gcells: {len(runs)} runs over {LIMIT:.0f}% of horizontal capacity outside the macros, from {len(maps)} maps")
