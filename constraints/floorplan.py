import re
from collections import Counter

# device grid of the LFE5U-85F: columns 0 to 126, rows 0 to 95, bank 0 and 1 at row 0
regions = {
    "subband_a": (1, 1, 62, 94),
    "subband_b_ram": (64, 1, 125, 94),
    "subband_b_mult": (63, 1, 125, 94),
    "system_ram": (36, 1, 90, 22),
    "system_mult": (36, 1, 91, 34),
}

# The system regions overlap both subband regions on purpose, because rows 10 and 34 hold two thirds
# of the multipliers and each subband needs its own share of them. Each type has its own regions so
# that every edge lies on a row or column of sites of that type (block RAM row 22 and columns 64 and
# 90, multiplier row 34 and columns 63 and 91).
groups = [
    (re.compile(r"^core\.(subband|capture)_a\."), {"DP16KD": "subband_a", "MULT18X18D": "subband_a"}),
    (re.compile(r"^core\.(subband|capture)_b\."), {"DP16KD": "subband_b_ram", "MULT18X18D": "subband_b_mult"}),
    (re.compile(r"^(core|clocks)\."), {"DP16KD": "system_ram", "MULT18X18D": "system_mult"}),
]

# Only block RAMs and multipliers are constrained. With logic cells in regions, HeAP either gave up
# on a carry cell that the packer adds or did not finish its first iteration, because packed slice
# clusters can mix cells of two regions. The logic follows its blocks.
site_type = {"DP16KD": "DP16KD", "PDPW16KD": "DP16KD", "MULT18X18D": "MULT18X18D"}

for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

region_sites = {}
site_locations = {}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in site_type.values():
        loc = ctx.getBelLocation(bel)
        site_locations.setdefault(kind, set()).add((loc.x, loc.y))
        for name, (x0, y0, x1, y1) in regions.items():
            if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                region_sites.setdefault((name, kind), set()).add((loc.x, loc.y))

# bound blocks, which constraints/region_report.py finds again after placement
bound = {}
placed = Counter()
free = Counter()
for cell_name, cell in ctx.cells:
    kind = site_type.get(str(cell.type))
    if kind is None:
        continue
    for pattern, by_type in groups:
        if pattern.match(cell_name):
            ctx.constrainCellToRegion(cell_name, by_type[kind])
            bound[cell_name] = by_type[kind]
            placed[by_type[kind], kind] += 1
            break
    else:
        free[kind] += 1

# A block placed outside its region stops nextpnr's refinement for good unless a site of its type
# lies within one tile of the point where the region's edge clamps it, on the block's own row or
# column. Every region edge with sites beyond it must therefore hold sites next to it.
faults = []
for (name, kind), count in sorted(placed.items()):
    x0, y0, x1, y1 = regions[name]
    own = region_sites.get((name, kind), set())
    shared = sum(min(len(own & region_sites.get((other, kind), set())), placed[other, kind])
                 for other in regions if other != name)
    print(f"floorplan: {name} {kind} {count} cells, {len(own)} sites, {len(own) - shared} when the "
          f"other regions fill the sites they share")
    if count > len(own) - free[kind]:
        faults.append(f"{name} {kind}: {count} cells, {len(own) - free[kind]} sites")
    for x, y in sorted(site_locations.get(kind, ())):
        if y0 <= y <= y1 and (x < x0 or x > x1):
            edge = min(max(x, x0), x1)
            if not any((a, b) in own for a in (edge - 1, edge, edge + 1) for b in (y - 1, y, y + 1)):
                faults.append(f"{name} {kind}: no site next to the edge on row {y}")
        if x0 <= x <= x1 and (y < y0 or y > y1):
            edge = min(max(y, y0), y1)
            if not any((a, b) in own for a in (x - 1, x, x + 1) for b in (edge - 1, edge, edge + 1)):
                faults.append(f"{name} {kind}: no site next to the edge in column {x}")

for name in regions:
    print(f"floorplan: {name} {sum(n for (r, k), n in placed.items() if r == name)} cells")
print(f"floorplan: unconstrained {sum(free.values())} cells")
if faults:
    raise RuntimeError("floorplan: " + "; ".join(sorted(set(faults))))
