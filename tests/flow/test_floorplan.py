"""The checks of constraints/floorplan.py and the report of constraints/region_report.py, run on
the block RAM and multiplier sites of the LFE5U-85F (rows and columns as nextpnr-ecp5 lists them)
with the cell counts of the image."""
import pathlib
import re
from collections import namedtuple

import pytest

REPO = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = REPO / "constraints" / "floorplan.py"
REPORT = REPO / "constraints" / "region_report.py"

Loc = namedtuple("Loc", "x y z")
Cell = namedtuple("Cell", "type")

RAM_COLUMNS = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58,
               60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111,
               114, 116, 118, 120]
MULT_COLUMNS = [4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 41, 44, 45, 49, 50, 53, 54, 58,
                59, 62, 63, 69, 70, 73, 74, 78, 79, 82, 83, 87, 88, 91, 92, 96, 97, 100, 101, 105, 106, 109, 110,
                114, 115, 118, 119]


class Device:
    def __init__(self, cells):
        self.bels = [("DP16KD", Loc(x, y, 0)) for y in (22, 46, 70, 82) for x in RAM_COLUMNS]
        self.bels += [("MULT18X18D", Loc(x, y, 0)) for y in (10, 34, 58) for x in MULT_COLUMNS]
        self.bels += [("TRELLIS_SLICE", Loc(x, y, 0)) for y in (5, 50) for x in (30, 70)]
        self.regions = {}
        self.bound = {}
        self.cells = cells

    def getBels(self):
        return range(len(self.bels))

    def getBelType(self, bel):
        return self.bels[bel][0]

    def getBelLocation(self, bel):
        return self.bels[bel][1]

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = {b for b in self.getBels()
                              if x0 <= self.bels[b][1].x <= x1 and y0 <= self.bels[b][1].y <= y1}

    def addBelToRegion(self, name, bel):
        self.regions[name].add(bel)

    def constrainCellToRegion(self, cell, region):
        self.bound[cell] = region


def image_cells(subband_rams=74):
    cells = []
    for side in "ab":
        cells += [(f"core.subband_{side}.ram{i}", Cell("DP16KD")) for i in range(subband_rams)]
        cells += [(f"core.subband_{side}.mult{i}", Cell("MULT18X18D")) for i in range(55)]
    cells += [(f"core.queue.ram{i}", Cell("DP16KD")) for i in range(11)]
    cells += [("core.readout.convert.mult0", Cell("MULT18X18D")),
              ("core.readout.convert.mult1", Cell("MULT18X18D"))]
    return cells


def run(text, device, namespace=None):
    namespace = {"ctx": device, "__name__": "floorplan"} if namespace is None else namespace
    exec(compile(text, str(SCRIPT), "exec"), namespace)
    return namespace


def test_image_regions():
    device = Device(image_cells())
    run(SCRIPT.read_text(), device)
    counts = {}
    for region in device.bound.values():
        counts[region] = counts.get(region, 0) + 1
    assert counts == {"subband_a": 129, "subband_b_ram": 74, "subband_b_mult": 55, "system_ram": 11,
                      "system_mult": 2}
    # column 63 holds multipliers only and goes to subband B's multipliers, so that their edge has sites
    column = {device.bels[b][0] for b in device.regions["subband_b_mult"] if device.bels[b][1].x == 63}
    assert column == {"MULT18X18D"}


@pytest.mark.parametrize("region, earlier, message", [
    # subband B's multipliers from column 64: one outside the region in column 63 would be clamped to
    # column 64, whose neighbours hold no multiplier inside the region
    ('"subband_b_mult": (63, 1, 125, 94)', '"subband_b_mult": (64, 1, 125, 94)',
     "subband_b_mult MULT18X18D: no site next to the edge on row 10"),
    # the system region before: block RAMs of row 46 clamp to row 40, six rows from any site
    ('"system_ram": (36, 1, 90, 22)', '"system_ram": (36, 1, 90, 40)',
     "system_ram DP16KD: no site next to the edge in column 37"),
])
def test_edge_without_sites_refused(region, earlier, message):
    text = SCRIPT.read_text()
    assert region in text
    with pytest.raises(RuntimeError, match=message):
        run(text.replace(region, earlier), Device(image_cells()))


def test_too_many_cells_refused():
    with pytest.raises(RuntimeError, match="subband_b_ram DP16KD: 101 cells, 100 sites"):
        run(SCRIPT.read_text(), Device(image_cells(subband_rams=101)))


class Placed:
    def __init__(self, kind, bel):
        self.type = kind
        self.bel = bel


def placed_device(move=None):
    # every bound block on a site of its region, and one block moved when asked
    device = Device(image_cells())
    namespace = run(SCRIPT.read_text(), device)
    free = {region: sorted(bels) for region, bels in device.regions.items()}
    taken = set()
    cells = []
    # the system blocks first, since their sites are all shared with a subband
    for name, cell in sorted(device.cells, key=lambda item: not namespace["bound"][item[0]].startswith("system")):
        region = namespace["bound"][name]
        bel = next(b for b in free[region] if device.bels[b][0] == cell.type and b not in taken)
        taken.add(bel)
        cells.append((name, Placed(cell.type, bel)))
    if move is not None:
        name, x, y = move
        bel = next(b for b, (kind, loc) in enumerate(device.bels) if loc.x == x and loc.y == y and kind == "DP16KD")
        cells = [(n, Placed(c.type, bel) if n == name else c) for n, c in cells]
    device.cells = cells
    return device, namespace


def test_placement_inside_regions(capsys):
    device, namespace = placed_device()
    run(REPORT.read_text(), device, namespace)
    assert "region_report: 271 bound blocks, 0 outside their regions" in capsys.readouterr().out


def test_block_outside_its_region_listed(capsys):
    device, namespace = placed_device(("core.queue.ram3", 46, 70))
    run(REPORT.read_text(), device, namespace)
    out = capsys.readouterr().out
    assert "region_report: 271 bound blocks, 1 outside their regions" in out
    assert "region_report: core.queue.ram3 at (46,70) outside system_ram" in out


def test_unplaced_block_refused():
    device, namespace = placed_device()
    device.cells = device.cells[1:]
    with pytest.raises(RuntimeError, match="not placed"):
        run(REPORT.read_text(), device, namespace)
