import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

REPO = pathlib.Path(__file__).resolve().parents[2]
TOOL = REPO / "flow" / "place_paths.py"
sys.path.insert(0, str(TOOL.parent))
import place_paths  # noqa: E402
CASES = REPO / "tests" / "cases"
BUILD = pathlib.Path(os.environ.get("PLACE_PATHS_BUILD", REPO / "build" / "est" / "pytest"))


def run(*args, check=True):
    result = subprocess.run([sys.executable, str(TOOL), *map(str, args)], capture_output=True, text=True)
    if check:
        assert result.returncode == 0, result.stderr
    return result


@pytest.fixture(scope="module")
def placed():
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not on PATH"
    BUILD.mkdir(parents=True, exist_ok=True)
    netlist = BUILD / "small.json"
    placement = BUILD / "placed.json"
    log = BUILD / "pnr.log"
    for stale in (netlist, placement, log):
        stale.unlink(missing_ok=True)

    env = dict(os.environ, TMPDIR="/tmp")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang {CASES / 'place_paths_small.sv'} --top place_paths_small; "
                    f"synth_ecp5 -nowidelut -top place_paths_small -json {netlist}"],
                   check=True, env=env, timeout=300)
    # the small case leaves its I/O to the placer, which only this flag allows
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                    "--json", netlist, "--lpf", CASES / "place_paths_small.lpf", "--lpf-allow-unconstrained",
                    "--no-route", "--write", placement, "--log", log, "--seed", "1", "-q"],
                   check=True, env=env, timeout=300, capture_output=True)
    return {"netlist": netlist, "placed": placement, "log": log}


ARC_DUMP = """
with open({out!r}, "w") as out:
    for name, net in ctx.nets:
        driver = net.driver
        if driver.cell is None:
            continue
        for user in net.users:
            delay = ctx.getNetinfoRouteDelay(net, user)
            out.write(f"{{driver.cell.bel}} {{driver.port}} {{user.cell.bel}} {{user.port}} {{delay}}\\n")
"""


def test_arc_delays_match_nextpnr(placed):
    # nextpnr predicts every unrouted arc just before routing, which a hook script can read out
    arcs = BUILD / "arcs.txt"
    hook = BUILD / "dump_arcs.py"
    arcs.unlink(missing_ok=True)
    hook.write_text(ARC_DUMP.format(out=str(arcs)))
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                    "--json", placed["netlist"], "--lpf", CASES / "place_paths_small.lpf", "--lpf-allow-unconstrained",
                    "--seed", "1", "-q", "--log", BUILD / "pnr_arcs.log", "--pre-route", hook],
                   check=True, timeout=300, capture_output=True, env=dict(os.environ, TMPDIR="/tmp"))

    timing = place_paths.Timing(place_paths.TRELLIS_DB, 8)
    lines = arcs.read_text().splitlines()
    assert len(lines) > 400
    for line in lines:
        source, source_pin, sink, sink_pin, delay = line.split()
        expected = 0 if source_pin == "CLKO" else \
            timing.route(place_paths.parse_bel(source) + (source_pin,), place_paths.parse_bel(sink) + (sink_pin,))
        assert int(delay) == expected, line


def clock_block(report, clock):
    start = report.index(f"\nclock {clock}:")
    end = report.find("\nclock ", start + 1)
    return report[start:end if end > 0 else len(report)]


def summary(report):
    rows = {}
    for line in report.splitlines():
        cells = [cell.strip() for cell in line.strip("|").split("|")]
        if len(cells) >= 8 and cells[0].startswith("$glbnet$"):
            rows[cells[0]] = cells
    return rows


def test_worst_path_endpoints(placed):
    report = run(placed["placed"], "--lpf", CASES / "place_paths_small.lpf", "--paths", "3").stdout
    adder = clock_block(report, "$glbnet$clk_a$TRELLIS_IO_IN")
    first = re.search(r"path 1: .*\n  from (.*)\n  to   (.*)\n  registers (\S+) -> (\S+)", adder)
    assert first, adder[:2000]
    assert re.fullmatch(r"[ab]\[\d\]", first[3]), first[0]
    assert first[4] == "sum[31]", first[0]
    assert re.search(r"0 logic levels and 3\d carry steps", adder.split("path 2:")[0])

    parity = clock_block(report, "$glbnet$clk_b$TRELLIS_IO_IN")
    first = re.search(r"path 1: .*\n.*\n.*\n  registers (\S+) -> (\S+)", parity)
    assert re.fullmatch(r"sum_b\[\d+\]", first[1]) and first[2].startswith("parity_out"), first[0]


def test_fmax_matches_nextpnr(placed):
    report = run(placed["placed"], "--lpf", CASES / "place_paths_small.lpf", "--compare-log", placed["log"]).stdout
    rows = summary(report)
    assert set(rows) == {"$glbnet$clk_a$TRELLIS_IO_IN", "$glbnet$clk_b$TRELLIS_IO_IN"}
    for name, cells in rows.items():
        estimate, reference = float(cells[2]), float(cells[6])
        assert abs(estimate - reference) <= 0.005 * reference, (name, estimate, reference)


def test_cross_clock_kept_apart(placed):
    report = run(placed["placed"], "--lpf", CASES / "place_paths_small.lpf").stdout
    crossing = report[report.index("cross-clock and I/O paths"):]
    assert re.search(r"\| posedge \$glbnet\$clk_a\S* +\| posedge \$glbnet\$clk_b\S* +\| [\d.]+ +\| 32 ", crossing)
    # the capture of sum in clk_b is a crossing, so no clk_b path may start in clk_a
    parity = clock_block(report, "$glbnet$clk_b$TRELLIS_IO_IN")
    assert "from sum_TRELLIS_FF" not in parity and "from a_TRELLIS_FF" not in parity


def test_failing_endpoints_grouped(placed):
    tight = BUILD / "tight.lpf"
    tight.write_text('FREQUENCY PORT "clk_a" 500 MHz;\nFREQUENCY PORT "clk_b" 200 MHz;\n')
    report = run(placed["placed"], "--lpf", tight, "--fanout", "0").stdout
    adder = clock_block(report, "$glbnet$clk_a$TRELLIS_IO_IN")
    count = int(re.search(r"failing endpoints of \S+ at 500.00 MHz: (\d+)", adder)[1])
    assert 0 < count <= 32
    group = re.search(r"\| \(top\) place_paths_small +\| \(top\) place_paths_small +\| (\d+) +\| (-[\d.]+) +\|", adder)
    assert group and int(group[1]) == count and float(group[2]) < 0
    assert re.search(r"nets over 0 sinks on failing paths of \S+: [1-9]", adder)

    parity = clock_block(report, "$glbnet$clk_b$TRELLIS_IO_IN")
    assert "failing endpoints of $glbnet$clk_b$TRELLIS_IO_IN at 200.00 MHz: 0" in parity


@pytest.mark.parametrize("case", ["missing", "truncated", "not_json_object", "unplaced", "one_cell_unplaced", "no_lpf"])
def test_bad_input_fails(placed, case):
    lpf = CASES / "place_paths_small.lpf"
    if case == "missing":
        target = BUILD / "does_not_exist.json"
    elif case == "truncated":
        target = BUILD / "truncated.json"
        text = placed["placed"].read_text()
        target.write_text(text[: len(text) // 2])
    elif case == "not_json_object":
        target = BUILD / "list.json"
        target.write_text("[1, 2, 3]\n")
    elif case == "unplaced":
        target = placed["netlist"]
    elif case == "one_cell_unplaced":
        target = BUILD / "one_unplaced.json"
        design = json.loads(placed["placed"].read_text())
        cells = design["modules"]["top"]["cells"]
        del next(cell for cell in cells.values() if cell["type"] == "TRELLIS_FF")["attributes"]["NEXTPNR_BEL"]
        target.write_text(json.dumps(design))
    else:
        target, lpf = placed["placed"], BUILD / "no_such.lpf"
    result = run(target, "--lpf", lpf, check=False)
    assert result.returncode == 2, (case, result.returncode, result.stderr)
    assert result.stderr.startswith("place_paths: "), result.stderr
    assert "clock summary" not in result.stdout
