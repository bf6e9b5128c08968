import re
from collections import Counter

# device grid of the LFE5U-85F: columns 0 to 126, rows 0 to 95, bank 0 and 1 at row 0
regions = {
    "subband_a": (1, 1, 62, 94),
    "subband_b": (63, 1, 125, 94),
}

patterns = [
    (re.compile(r"^core\.(subband|capture)_a\."), "subband_a"),
    (re.compile(r"^core\.(subband|capture)_b\."), "subband_b"),
]

# Only block RAMs and multipliers are constrained. With logic cells in regions, HeAP either gave up
# on a carry cell that the packer adds or did not finish its first iteration, because packed slice
# clusters can mix cells of two regions. The logic follows its blocks, and the system units' blocks
# follow their logic.
site_type = {"DP16KD": "DP16KD", "PDPW16KD": "DP16KD", "MULT18X18D": "MULT18X18D", "ALU54B": "ALU54B"}

for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

sites = Counter()
site_locations = {}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in site_type.values():
        loc = ctx.getBelLocation(bel)
        site_locations.setdefault(kind, set()).add((loc.x, loc.y))
        for name, (x0, y0, x1, y1) in regions.items():
            if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                sites[name, kind] += 1

placed = Counter()
free = Counter()
for cell_name, cell in ctx.cells:
    kind = site_type.get(str(cell.type))
    if kind is None:
        continue
    for pattern, region in patterns:
        if pattern.match(cell_name):
            ctx.constrainCellToRegion(cell_name, region)
            placed[region, kind] += 1
            break
    else:
        free[kind] += 1

# A block placed outside its region stops nextpnr's refinement for good unless a site of its type
# lies within one tile of the point where the region's edge clamps it, on the block's own row or
# column. So every region edge with sites beyond it must hold sites next to it, and every region
# must place its blocks even when all free blocks of the type land in it.
faults = []
for name, (x0, y0, x1, y1) in regions.items():
    for kind in sorted({k for (r, k) in placed if r == name}):
        room = sites[name, kind] - free[kind]
        print(f"floorplan: {name} {kind} {placed[name, kind]} cells, {sites[name, kind]} sites, "
              f"{room} after the free blocks")
        if placed[name, kind] > room:
            faults.append(f"{name} {kind}: {placed[name, kind]} cells, {room} sites")
        locations = site_locations.get(kind, set())
        near = lambda x, y: any((a, b) in locations for a in (x - 1, x, x + 1) for b in (y - 1, y, y + 1)
                                if x0 <= a <= x1 and y0 <= b <= y1)
        for x, y in sorted(locations):
            if y0 <= y <= y1 and (x < x0 or x > x1) and not near(min(max(x, x0), x1), y):
                faults.append(f"{name} {kind}: no site next to the edge on row {y}")
            if x0 <= x <= x1 and (y < y0 or y > y1) and not near(x, min(max(y, y0), y1)):
                faults.append(f"{name} {kind}: no site next to the edge in column {x}")

for name in regions:
    print(f"floorplan: {name} {sum(n for (r, k), n in placed.items() if r == name)} cells")
print(f"floorplan: unconstrained {sum(free.values())} cells")
if faults:
    raise RuntimeError("floorplan: " + "; ".join(sorted(set(faults))))
