# Run by nextpnr after placement, in the namespace of constraints/floorplan.py. The static placer
# treats a region as a target rather than a bound and leaves a few blocks just outside, so they are
# listed here and the run goes on.
outside = []
# the cell map's iterator has no __iter__ of its own, so it is walked in a plain loop
cells = {}
for cell_name, cell in ctx.cells:
    cells[cell_name] = cell
for cell_name, region in sorted(bound.items()):
    cell = cells.get(cell_name)
    if cell is None or cell.bel is None:
        raise RuntimeError(f"region_report: bound block {cell_name} not placed")
    loc = ctx.getBelLocation(cell.bel)
    x0, y0, x1, y1 = regions[region]
    if not (x0 <= loc.x <= x1 and y0 <= loc.y <= y1):
        outside.append(f"{cell_name} at ({loc.x},{loc.y}) outside {region}")

print(f"region_report: {len(bound)} bound blocks, {len(outside)} outside their regions")
for line in outside:
    print(f"region_report: {line}")
