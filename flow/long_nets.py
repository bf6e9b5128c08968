#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import hold_check  # noqa: E402

DESCRIPTION = """\
List the longest routed connections of a routed ECP5 netlist, as written by
nextpnr-ecp5 --write after routing. Each connection's delay is the slow-corner
sum of its pips as nextpnr times them, taken from the Trellis database in the
same way as the hold check. Connections on primary clock lines are left out.

Each end is named by its cell and by the floorplan region its hierarchy
belongs to, and the connections are also counted by the pair of regions they
join, so that a net between the system logic and a subband stands out.

The exit status is 0 when the list was made and 2 when the netlist or the
database cannot be read."""

REGIONS = [
    (re.compile(r"^core\.(subband|capture)_a\."), "subband_a"),
    (re.compile(r"^core\.(subband|capture)_b\."), "subband_b"),
    (re.compile(r"^(core|clocks)\."), "system"),
]


def region(name):
    for pattern, label in REGIONS:
        if pattern.match(name):
            return label
    return "top"


def main(argv=None):
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("routed", help="routed netlist from nextpnr-ecp5 --write")
    parser.add_argument("--count", type=int, default=60, help="connections listed (default 60)")
    parser.add_argument("--above", type=float, default=2.5, help="region pairs count connections above this, ns")
    parser.add_argument("--speed", type=int, choices=(6, 7, 8), default=8, help="speed grade (default 8)")
    parser.add_argument("--trellis-db", default=str(hold_check.TRELLIS_DB), help="Trellis database")
    args = parser.parse_args(argv)

    try:
        database = hold_check.Database(pathlib.Path(args.trellis_db), args.speed)
        design = hold_check.Design(args.routed)
        routing = hold_check.Routing(design, database, lambda sink: True)
    except hold_check.InputError as error:
        print(f"long_nets: {error}", file=sys.stderr)
        return 2

    sink_net = {}
    for bit, sinks in design.sinks.items():
        for sink in sinks:
            sink_net[sink] = bit

    rows = []
    for (cell_name, port), delay in routing.slow.items():
        bit = sink_net[(cell_name, port)]
        if bit in design.global_bits or bit not in design.driver:
            continue
        driver, driver_port = design.driver[bit]
        # the constant nets are not timed
        if design.cells[driver]["type"] == "TRELLIS_COMB" and driver in ("$PACKER_VCC", "$PACKER_GND"):
            continue
        rows.append((delay / 1000, design.net_name(bit), driver, driver_port, cell_name, port))
    if not rows:
        print("long_nets: no routed connection found", file=sys.stderr)
        return 2
    rows.sort(reverse=True)

    def describe(name, port):
        cell = design.cells[name]
        x, y, _ = cell["loc"]
        return f"{cell['type']}.{port} X{x}Y{y} {region(name)}"

    print(f"longest {args.count} of {len(rows)} routed connections (slow corner, ns)")
    for delay, net, driver, driver_port, sink, port in rows[:args.count]:
        print(f"{delay:6.3f}  {net}")
        print(f"        from {describe(driver, driver_port)}  {driver}")
        print(f"        to   {describe(sink, port)}  {sink}")

    pairs = collections.Counter()
    buses = collections.defaultdict(lambda: [0, 0.0])
    for delay, net, driver, driver_port, sink, port in rows:
        if delay > args.above:
            pairs[(region(driver), region(sink))] += 1
            bus = buses[(re.sub(r"\[\d+\]", "[]", net), region(driver), region(sink))]
            bus[0] += 1
            bus[1] = max(bus[1], delay)
    print(f"\nconnections above {args.above} ns by region pair")
    for (source, target), count in pairs.most_common():
        print(f"{count:8d}  {source} -> {target}")

    print(f"\nnets with connections above {args.above} ns, by bus, worst first")
    for (net, source, target), (count, worst) in sorted(buses.items(), key=lambda item: -item[1][1])[:args.count]:
        print(f"{worst:6.3f} {count:6d}  {source} -> {target}  {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
