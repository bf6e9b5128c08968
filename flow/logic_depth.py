#!/usr/bin/env python3
"""usage: logic_depth.py NETLIST.json [--clock TEXT] [--count N] [--paths]

Ranks the register, block RAM and multiplier inputs of a synthesized ECP5 netlist by an estimated
arrival time, to find the paths that will be long once placed. The estimate is no timing analysis:
each routed hop costs 0.5 ns plus 0.3 ns per doubling of its fanout, a LUT 0.25 ns, a carry cell
0.06 ns per bit of chain, a block RAM output 3 ns after its clock. Names are yosys net aliases."""
import argparse
import collections
import json
import math
import sys

SOURCE_DELAY = {"TRELLIS_FF": 0.4, "DP16KD": 3.0, "MULT18X18D": 0.6}
ENDPOINTS = {
    "TRELLIS_FF": ("CLK", lambda port: port in ("DI", "CE", "LSR")),
    "DP16KD": ("CLKA", lambda port: port.startswith(("ADA", "ADB", "DIA", "DIB", "WEA", "WEB", "CEA", "CEB"))),
    "MULT18X18D": ("CLK0", lambda port: port[0] in "AB" and port[1:].isdigit()),
    "TRELLIS_DPR16X4": ("WCK", lambda port: port in ("WAD", "DI", "WRE")),
}


def carry_inputs(port):
    if port == "S0":
        return [(p, 0.45) for p in ("A0", "B0", "C0", "D0")] + [("CIN", 0.3)]
    if port == "S1":
        return [(p, 0.55) for p in ("A1", "B1", "C1", "D1")] + [("CIN", 0.35)]
    return [(p, 0.45) for p in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")] + [("CIN", 0.06)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--clock", default="")
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--paths", action="store_true")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("logic_depth: no single top module in the netlist")
    cells = tops[0]["cells"]

    # the alias with the fewest mapped-cell suffixes is the closest to a source name
    def plainness(name):
        return (name.startswith("$"), sum(name.count(tag) for tag in ("_LUT4_", "_TRELLIS_", "_CCU2C_")), len(name))

    names = {}
    for name, net in tops[0]["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or plainness(name) < plainness(names[bit])):
                names[bit] = name

    driver = {}
    fanout = collections.Counter()
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    driver[bit] = (cell_name, port)
                else:
                    fanout[bit] += 1
    if not driver:
        sys.exit("logic_depth: the netlist has no port directions")

    def hop(bit):
        return 0.5 + 0.3 * math.log2(max(1, fanout[bit]))

    # arrival and the input it came from, worked out without recursion
    arrival = {}

    def settle(start):
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in arrival:
                stack.pop()
                continue
            if bit not in driver:
                arrival[bit] = (0.0, None)
                stack.pop()
                continue
            cell_name, port = driver[bit]
            cell = cells[cell_name]
            kind = cell["type"]
            if kind == "LUT4":
                inputs = [(p, 0.25) for p in "ABCD"]
            elif kind == "CCU2C":
                inputs = carry_inputs(port)
            elif kind == "TRELLIS_DPR16X4":
                inputs = [("RAD", 0.8)]
            else:
                arrival[bit] = (SOURCE_DELAY.get(kind, 0.0), None)
                stack.pop()
                continue
            pending = []
            best = (0.0, None)
            for input_port, delay in inputs:
                for source in cell["connections"].get(input_port, []):
                    if not isinstance(source, int):
                        continue
                    if source not in arrival:
                        pending.append(source)
                        continue
                    value = arrival[source][0] + (0.0 if input_port == "CIN" else hop(source)) + delay
                    if value > best[0]:
                        best = (value, source)
            if pending:
                stack.extend(pending)
            else:
                arrival[bit] = best
                stack.pop()

    ends = []
    for cell_name, cell in cells.items():
        if cell["type"] not in ENDPOINTS:
            continue
        clock_port, wanted = ENDPOINTS[cell["type"]]
        clock = (cell["connections"].get(clock_port) or [None])[0]
        clock_name = names.get(clock, str(clock))
        if args.clock not in clock_name:
            continue
        best = None
        for port, bits in cell["connections"].items():
            if not wanted(port):
                continue
            for bit in bits:
                if isinstance(bit, int):
                    settle(bit)
                    value = arrival[bit][0] + hop(bit)
                    if best is None or value > best[0]:
                        best = (value, port, bit)
        if best:
            ends.append((best[0], cell_name, best[1], best[2], clock_name))
    if not ends:
        sys.exit(f"logic_depth: no endpoint on a clock matching '{args.clock}'")

    def origin(cell_name):
        sources = cells[cell_name].get("attributes", {}).get("src", "").split("|")
        project = [source for source in sources if not source.startswith("/")]
        return project[0].rsplit(".", 1)[0] if project else cell_name.split("_TRELLIS_FF")[0]

    ends.sort(key=lambda end: -end[0])
    for value, cell_name, port, bit, clock_name in ends[:args.count]:
        path = []
        while bit is not None:
            path.append(bit)
            bit = arrival[bit][1]
        start = driver[path[-1]][0] if path[-1] in driver else None
        print(f"{value:6.2f} ns  {len(path):2d} nets  {clock_name}  {origin(start) if start else 'input'} -> "
              f"{origin(cell_name)} {port}  ({cell_name})")
        if args.paths:
            for step in reversed(path):
                print(f"          {arrival[step][0]:6.2f}  fanout {fanout[step]:<4d} {names.get(step, '?')}")


main()
