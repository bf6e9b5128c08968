import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

REPO = pathlib.Path(__file__).resolve().parents[2]
TOOL = REPO / "flow" / "hold_check.py"
sys.path.insert(0, str(TOOL.parent))
import hold_check  # noqa: E402
CASES = REPO / "tests" / "cases"
BUILD = pathlib.Path(os.environ.get("HOLD_CHECK_BUILD", REPO / "build" / "hold" / "pytest"))

ARC_DUMP = """
with open({out!r}, "w") as out:
    for name, net in ctx.nets:
        if net.driver.cell is None:
            continue
        for user in net.users:
            out.write(f"{{user.cell.name}} {{user.port}} {{ctx.getNetinfoRouteDelay(net, user)}}\\n")
"""


def run(*args):
    return subprocess.run([sys.executable, str(TOOL), *map(str, args)], capture_output=True, text=True, timeout=300)


@pytest.fixture(scope="module")
def routed():
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not on PATH"
    BUILD.mkdir(parents=True, exist_ok=True)
    files = {name: BUILD / name for name in ("small.json", "routed.json", "report.json", "arcs.txt", "pnr.log")}
    for stale in files.values():
        stale.unlink(missing_ok=True)
    hook = BUILD / "dump_arcs.py"
    hook.write_text(ARC_DUMP.format(out=str(files["arcs.txt"])))

    env = dict(os.environ, TMPDIR="/tmp")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang {CASES / 'hold_check_small.sv'} --top hold_check_small; "
                    f"synth_ecp5 -nowidelut -top hold_check_small -json {files['small.json']}"],
                   check=True, env=env, timeout=300)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--threads", "1",
                    "--json", files["small.json"], "--lpf", CASES / "hold_check_small.lpf", "--seed", "1",
                    "--write", files["routed.json"], "--report", files["report.json"], "--detailed-timing-report",
                    "--post-route", hook, "--log", files["pnr.log"], "-q"],
                   check=True, env=env, timeout=300, capture_output=True)
    return files


def table_rows(text, title):
    lines = text.split(title, 1)[1].lstrip("\n").splitlines()
    rows = {}
    for line in lines[2:]:
        if not line.startswith("|"):
            break
        cells = [cell.strip() for cell in line.strip("|").split("|")]
        rows[cells[0]] = cells
    return rows


def worst_slack(text, clock):
    return float(table_rows(text, "hold slack per clock, primary lines")[clock][2])


def test_routed_delays_match_nextpnr(routed):
    # every analysed sink, LUT inputs included, against nextpnr's own routed delay of the arc
    database = hold_check.Database(hold_check.TRELLIS_DB, 8)
    design = hold_check.Design(routed["routed.json"])
    analysis = hold_check.Analysis(design, database, hold_check.Classifier(database, {}))
    reference = {}
    for line in routed["arcs.txt"].read_text().splitlines():
        cell, port, delay = line.split()
        reference[(cell, port)] = int(delay)
    compared = [key for key in analysis.routing.slow if key in reference]
    assert len(compared) >= 15
    for key in compared:
        assert analysis.routing.slow[key] == reference[key], key
    assert not analysis.routing.unmatched


def test_worst_path_is_a_shift_register_hop(routed):
    result = run(routed["routed.json"], routed["report.json"], "--paths", "20")
    assert result.returncode == 0, result.stderr
    report = result.stdout
    row = table_rows(report, "hold slack per clock, primary lines")["clk_a$TRELLIS_IO_IN"]
    assert float(row[2]) > 0 and row[3] == "9" and row[4] == "0", row

    block = report.split("worst paths of clk_a$TRELLIS_IO_IN")[1]
    hop = r"\n +[\d.]+ +[\d.]+  "
    first = re.search(r"path 1: slack ([\d.]+) ns.*" + hop + r"Q +(\S+)  TRELLIS_FF .*clock-to-output"
                      + hop + r"M +(\S+)  TRELLIS_FF .*net shift\[(\d)\]\n", block)
    assert first, block[:1500]
    assert float(first[1]) == float(row[2])

    # figures typed in from the speed grade 8 database: flip-flop clock-to-output at the fast corner
    # and the largest M0 hold figure
    path = re.search(r"path 1: slack ([\d.]+) ns, arrival ([\d.]+) ns, hold ([\d.]+) ns" + hop
                     + r"Q .*clock-to-output", block)
    assert path and path[0].split("\n")[1].split()[:2] == ["0.328", "0.328"], block[:600]
    assert float(path[3]) == 0.231
    assert abs(float(path[1]) - (float(path[2]) - float(path[3]))) < 0.0015
    design = hold_check.Design(routed["routed.json"])
    start_q = design.net_name(design.cells[first[2]]["ports"]["Q"])
    end_q = design.net_name(design.cells[first[3]]["ports"]["Q"])
    assert start_q == f"shift[{first[4]}]" and end_q == f"shift[{int(first[4]) + 1}]", (start_q, end_q)

    # the parity register is reached through its LUT
    lut = re.search(hop + r"F +\S+  TRELLIS_COMB .* cell" + hop + r"DI +parity\S*  TRELLIS_FF", block)
    assert lut, block

    # of the one- and two-LUT paths into mixed, the shorter one is reported
    mixed = [path for path in block.split("\npath ")[1:] if re.search(r"  DI +mixed\S*  TRELLIS_FF", path)]
    assert len(mixed) == 1, block
    assert len(re.findall(r"TRELLIS_COMB .* cell\n", mixed[0])) == 1, mixed[0]


def test_skew_beyond_the_slack_fails(routed):
    base = run(routed["routed.json"], routed["report.json"])
    slack = worst_slack(base.stdout, "clk_a$TRELLIS_IO_IN")

    inside = run(routed["routed.json"], routed["report.json"], "--skew", f"{slack - 0.002:.3f}")
    assert inside.returncode == 0, inside.stdout[-2000:]

    beyond = run(routed["routed.json"], routed["report.json"], "--skew", f"{slack + 0.002:.3f}")
    assert beyond.returncode == 1, beyond.stderr
    row = table_rows(beyond.stdout, "hold slack per clock, primary lines")["clk_a$TRELLIS_IO_IN"]
    assert float(row[2]) < 0 and int(row[4]) >= 1, row


def test_clock_kinds_and_crossings(routed):
    report = run(routed["routed.json"], routed["report.json"]).stdout
    clocks = table_rows(report, "\nclocks\n")
    assert clocks["$glbnet$clk_a$TRELLIS_IO_IN"][2] == "primary"
    assert clocks["clk_b$TRELLIS_IO_IN"][2] == "general"
    local = table_rows(report, "not on primary lines, skew not modelled")
    assert local["clk_b$TRELLIS_IO_IN"][3] == "1", local
    assert "clk_b$TRELLIS_IO_IN" not in table_rows(report, "hold slack per clock, primary lines")
    crossings = table_rows(report, "\nnot checked\n")
    assert crossings["clk_a$TRELLIS_IO_IN"][1:] == ["clk_b$TRELLIS_IO_IN", "1"], crossings


def without_hold(target, cell, pin):
    shutil.copytree(hold_check.TRELLIS_DB / "ECP5" / "timing" / "speed_8", target / "ECP5" / "timing" / "speed_8",
                    dirs_exist_ok=True)
    path = target / "ECP5" / "timing" / "speed_8" / "cells.json"
    data = json.loads(path.read_text())
    data[cell] = [entry for entry in data[cell] if not (entry["type"] == "SetupHold" and entry["pin"] == pin)]
    path.write_text(json.dumps(data))
    return target


@pytest.mark.parametrize("case", ["missing", "truncated", "not_object", "unrouted", "no_detailed_timing",
                                  "no_hold_figure", "bad_assumption"])
def test_bad_input_exits_2(routed, case):
    netlist, report, extra = routed["routed.json"], routed["report.json"], []
    if case == "missing":
        netlist = BUILD / "does_not_exist.json"
    elif case == "truncated":
        netlist = BUILD / "truncated.json"
        text = routed["routed.json"].read_text()
        netlist.write_text(text[: len(text) // 2])
    elif case == "not_object":
        report = BUILD / "list.json"
        report.write_text("[1, 2, 3]\n")
    elif case == "unrouted":
        netlist = routed["small.json"]
    elif case == "no_detailed_timing":
        report = BUILD / "summary_only.json"
        data = json.loads(routed["report.json"].read_text())
        del data["detailed_net_timings"]
        report.write_text(json.dumps(data))
    elif case == "no_hold_figure":
        extra = ["--trellis-db", without_hold(BUILD / "db", "SLOGICB", "M0")]
    else:
        extra = ["--assume-hold", "IOLOGIC:MODE=ODDRX1F/TXDATA0=fast"]
    result = run(netlist, report, *extra)
    assert result.returncode == 2, (case, result.returncode, result.stdout[-1000:])
    assert result.stderr.startswith("hold_check: "), result.stderr
    assert "hold slack per clock" not in result.stdout
