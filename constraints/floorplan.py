import re
from collections import Counter

# device grid of the LFE5U-85F: columns 0 to 126, rows 0 to 95, bank 0 and 1 at row 0
rectangles = {
    "subband_a": (1, 1, 62, 94),
    "subband_b": (64, 1, 125, 94),
    "system": (36, 1, 90, 40),
}

# The subband regions overlap the system region on purpose, because rows 10 and 34 hold two thirds
# of the multipliers and each subband needs its own share of them. The 23 block RAM sites of row 22
# inside the system region lie in one subband region or the other, so the subbands could take all of
# them. The static placer then legalised the system's block RAMs outside their region, and nextpnr's
# refinement looped for good looking for a site near the region's edge. The middle of that row is
# kept for the system: block RAM sites of row 22 in columns 46 to 82 belong to no subband region.
system_row = (22, 46, 82)

patterns = [
    (re.compile(r"^core\.(subband|capture)_a\."), "subband_a"),
    (re.compile(r"^core\.(subband|capture)_b\."), "subband_b"),
    (re.compile(r"^(core|clocks)\."), "system"),
]

# Only block RAMs and multipliers are constrained. With logic cells in regions, HeAP either gave up
# on a carry cell that the packer adds or did not finish its first iteration, because packed slice
# clusters can mix cells of two regions. The logic follows its blocks.
site_type = {"DP16KD": "DP16KD", "PDPW16KD": "DP16KD", "MULT18X18D": "MULT18X18D", "ALU54B": "ALU54B"}


def kept_for_system(kind, loc):
    row, first, last = system_row
    return kind == "DP16KD" and loc.y == row and first <= loc.x <= last


# regions are built site by site, so the kept sites can be left out of the subband regions
sites = {name: {} for name in rectangles}
for name in rectangles:
    ctx.createRectangularRegion(name, 1, 1, 0, 0)
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    loc = ctx.getBelLocation(bel)
    for name, (x0, y0, x1, y1) in rectangles.items():
        if not (x0 <= loc.x <= x1 and y0 <= loc.y <= y1):
            continue
        if name != "system" and kept_for_system(kind, loc):
            continue
        ctx.addBelToRegion(name, bel)
        if kind in site_type.values():
            sites[name].setdefault(kind, set()).add(bel)

placed = {name: Counter() for name in rectangles}
free = 0
for cell_name, cell in ctx.cells:
    if str(cell.type) not in site_type:
        continue
    for pattern, region in patterns:
        if pattern.match(cell_name):
            ctx.constrainCellToRegion(cell_name, region)
            placed[region][site_type[str(cell.type)]] += 1
            break
    else:
        free += 1

# Each region must place its cells even when every other region fills the sites it shares with it.
short = []
for name in rectangles:
    for kind, count in sorted(placed[name].items()):
        own = sites[name].get(kind, set())
        room = len(own)
        for other in rectangles:
            if other != name:
                room -= min(len(own & sites[other].get(kind, set())), placed[other][kind])
        print(f"floorplan: {name} {kind} {count} cells, {len(own)} sites, {room} not shared away")
        if count > room:
            short.append(f"{name} {kind}: {count} cells, {room} sites left when the overlap is taken")

for name in rectangles:
    print(f"floorplan: {name} {sum(placed[name].values())} cells")
print(f"floorplan: unconstrained {free} cells")
if short:
    raise RuntimeError("floorplan: region too small: " + "; ".join(short))
