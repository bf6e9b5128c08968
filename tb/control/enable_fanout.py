#!/usr/bin/env python3
# usage: tb/control/enable_fanout.py NETLIST.json SCOPE [--limit N]
# Among the flip-flops whose names contain SCOPE, no enable net may have more than N sinks
# and no asynchronous reset may come from a gate. The data registers of a handshake (.hold,
# .dst_data) must load from a flip-flop and have no reset.

import argparse
import collections
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("scope")
    parser.add_argument("--limit", type=int, default=256)
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    top = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(top) != 1:
        sys.exit("enable_fanout: netlist has no single top module")
    cells = top[0]["cells"]

    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if not isinstance(bit, str):
                        driver[bit] = name

    sinks = collections.Counter()
    for cell in cells.values():
        if cell["type"] == "TRELLIS_FF" and "CE" in cell["connections"]:
            bit = cell["connections"]["CE"][0]
            if not isinstance(bit, str):
                sinks[bit] += 1

    def net(cell, port):
        bits = cell["connections"].get(port)
        return None if not bits or isinstance(bits[0], str) else bits[0]

    failures = []
    scoped = 0
    enables = collections.Counter()
    resets = set()
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or args.scope not in name:
            continue
        scoped += 1
        data = ".hold" in name or ".dst_data" in name
        enable = net(cell, "CE")
        if enable is not None:
            source = driver.get(enable)
            if data and (source is None or cells[source]["type"] != "TRELLIS_FF"):
                failures.append(f"{name}: enable from {source or 'a port'}, not a flip-flop")
            enables[enable] = sinks[enable]
        elif data:
            failures.append(f"{name}: data register without an enable")
        reset = net(cell, "LSR")
        if reset is not None:
            if data:
                failures.append(f"{name}: data register with a reset")
            source = driver.get(reset)
            # a reset may reach the fabric through a global buffer, which is followed to its input
            while source is not None and cells[source]["type"] == "DCCA":
                source = driver.get(net(cells[source], "CLKI"))
            if source is not None and cells[source]["type"] != "TRELLIS_FF" and \
                    cell["parameters"].get("SRMODE", "") == "ASYNC":
                failures.append(f"{name}: asynchronous reset from {cells[source]['type']} {source}")
            resets.add(reset)

    if scoped == 0:
        failures.append(f"no flip-flop named with {args.scope}")
    wide = [f"enable net of {driver.get(enable)} has {count} sinks, over {args.limit}"
            for enable, count in enables.items() if count > args.limit]
    failures = wide + failures

    widest = max(enables.values(), default=0)
    print(f"enable_fanout: {scoped} flip-flops in {args.scope}, {len(enables)} enable nets, "
          f"widest {widest} sinks, {len(resets)} reset nets, {len(failures)} failures")
    for failure in failures[:40]:
        print(f"enable_fanout: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
