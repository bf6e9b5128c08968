import pathlib
import subprocess
import sys

import pytest

REPO = pathlib.Path(__file__).resolve().parents[2]
TOOL = REPO / "flow" / "long_nets.py"
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from test_hold_check import BUILD, routed  # noqa: E402,F401


def run(*args):
    return subprocess.run([sys.executable, str(TOOL), *map(str, args)], capture_output=True, text=True, timeout=300)


def test_longest_connection_matches_nextpnr(routed):
    result = run(routed["routed.json"], "--count", "1", "--above", "0")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[0].startswith("longest 1 of ")
    delay = float(lines[1].split()[0])

    # nextpnr's own route delay of every connection in ps, dumped after routing
    arcs = [line.split() for line in routed["arcs.txt"].read_text().splitlines()]
    longest = max(float(arc[2]) for arc in arcs) / 1000
    assert delay == pytest.approx(longest, abs=0.002), (delay, longest)
    assert "connections above 0.0 ns by region pair" in result.stdout


@pytest.mark.parametrize("case", ["missing", "unrouted"])
def test_bad_input_exits_2(routed, case):
    netlist = BUILD / "does_not_exist.json" if case == "missing" else routed["small.json"]
    result = run(netlist)
    assert result.returncode == 2, (case, result.returncode, result.stdout[-500:])
    assert result.stderr.startswith("long_nets: "), result.stderr
