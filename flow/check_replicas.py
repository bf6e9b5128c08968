#!/usr/bin/env python3
"""usage: check_replicas.py NETLIST.json SOURCE.sv...

Every register declared as NAME_replica[...] in the sources must keep one
flip-flop per bit and copy in the synthesized netlist."""
import json
import re
import sys


def declared_bits(sources):
    bits = {}
    pattern = re.compile(r"logic\s+((?:\[\d+:\d+\])+)\s+(\w+_replica)\s*;")
    for path in sources:
        for dims, name in pattern.findall(open(path).read()):
            width = 1
            for high, low in re.findall(r"\[(\d+):(\d+)\]", dims):
                width *= abs(int(high) - int(low)) + 1
            bits[name] = width
    return bits


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    netlist = json.load(open(sys.argv[1]))
    expected = declared_bits(sys.argv[2:])
    top = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(top) != 1:
        sys.exit("check_replicas: no single top module in the netlist")
    module = top[0]

    flip_flops = {cell["connections"]["Q"][0] for cell in module["cells"].values()
                  if cell["type"] == "TRELLIS_FF"}

    # a folded copy shows up as repeated bits in the net
    found = {}
    for name, net in module["netnames"].items():
        if name.split(".")[-1] in expected:
            found[name] = len({bit for bit in net["bits"] if bit in flip_flops})

    status = 0
    for leaf, width in sorted(expected.items()):
        instances = {name: count for name, count in found.items() if name.split(".")[-1] == leaf}
        if not instances:
            print(f"check_replicas: {leaf}: no flip-flops in the netlist")
            status = 1
        for name, count in sorted(instances.items()):
            if count != width:
                print(f"check_replicas: {name}: {count} flip-flops, {width} declared")
                status = 1
    print(f"check_replicas: {len(expected)} replicated registers, {len(found)} instances, "
          f"{'fail' if status else 'pass'}")
    sys.exit(status)


main()
