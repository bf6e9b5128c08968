#!/usr/bin/env python3
import argparse
import collections
import json
import math
import pathlib
import re
import sys

REPO = pathlib.Path(__file__).resolve().parents[1]
TRELLIS_DB = pathlib.Path("/usr/local/share/trellis/database")
SPEED_INDEX = {6: 0, 7: 1, 8: 2}
ASYNC = ("<async>", "")

DESCRIPTION = """\
Estimate the worst register-to-register paths of a placed but unrouted ECP5
netlist, as written by nextpnr-ecp5 --no-route --write placed.json.

Cell delays come from the Trellis timing database of the speed grade. Every
connection is given nextpnr-ecp5's own placement estimate from the source and
sink locations, and global clock nets have no delay. Clock targets are taken
from the FREQUENCY lines of the LPF. Paths between different clocks, and to
or from I/O, are listed apart and do not count in a clock's fmax.

The exit status is 0 when the estimate was made, whatever the slack, and 2
when the netlist, constraints or timing database cannot be read or are not
what the estimate needs."""


class InputError(Exception):
    pass


# timing database

def load_cell_timing(db_root, speed):
    path = pathlib.Path(db_root) / "ECP5" / "timing" / f"speed_{speed}" / "cells.json"
    try:
        raw = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read timing database {path}: {error}")

    delays, setups = {}, {}
    for cell, entries in raw.items():
        delays[cell], setups[cell] = {}, {}
        for entry in entries:
            if entry["type"] == "IOPath":
                source = entry["from_pin"][1] if isinstance(entry["from_pin"], list) else entry["from_pin"]
                # worst corner, taken the way nextpnr's chipdb import takes it
                value = min(entry["rising"][2], entry["falling"][2])
                delays[cell][(source, entry["to_pin"])] = value
            elif entry["type"] == "SetupHold" and not isinstance(entry["pin"], list):
                key = (entry["clock"][1], entry["pin"])
                setups[cell][key] = max(setups[cell].get(key, 0), entry["setup"][2])
    return delays, setups


class Timing:
    def __init__(self, db_root, speed):
        delays, setups = load_cell_timing(db_root, speed)
        self.delays, self.setups = delays, setups
        # per-tile figure fitted to nextpnr-ecp5 0.11.1 arc predictions at speed grades 6, 7 and 8
        self.unit = 80 - 9 * SPEED_INDEX[speed]
        try:
            slice_delays = delays["SLOGICB"]
            carry = delays["SCCU2C"]
            self.comb = {}
            for pin in "ABCD":
                self.comb[(pin, "F")] = slice_delays[(pin + "0", "F0")]
                self.comb[(pin, "OFX")] = slice_delays[(pin + "0", "OFX0")]
            self.comb[("M", "OFX")] = slice_delays[("M0", "OFX0")]
            self.comb[("F1", "OFX")] = slice_delays[("A1", "OFX0")] - slice_delays[("A1", "F1")]
            self.comb[("FXA", "OFX")] = slice_delays[("FXA", "OFX1")]
            self.comb[("FXB", "OFX")] = slice_delays[("FXB", "OFX1")]
            self.carry = [{}, {}]
            for half in (0, 1):
                for pin in "ABCD":
                    self.carry[half][(pin, "F")] = carry[(f"{pin}{half}", f"F{half}")]
                    self.carry[half][(pin, "FCO")] = carry[(f"{pin}{half}", "FCO")]
            self.carry[0][("FCI", "F")] = carry[("FCI", "F0")]
            self.carry[0][("FCI", "FCO")] = carry[("FCI", "FCO")]
            self.carry[1][("FCI", "F")] = carry[("FCI", "F1")] - carry[("FCI", "FCO")]
            self.carry[1][("FCI", "FCO")] = 0
            self.ff_clock_to_q = slice_delays[("CLK", "Q0")]
            self.ff_setup = {port: setups["SLOGICB"][("CLK", key)]
                             for port, key in (("DI", "DI0"), ("M", "M0"), ("CE", "CE"), ("LSR", "LSR"))}
            self.lutram_setup = {port: setups["SDPRAME"][("WCK", "WD0" if port == "WD" else port)]
                                 for port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")}
        except KeyError as error:
            raise InputError(f"timing database lacks the slice arc {error}")

    def route(self, source, sink):
        # nextpnr-ecp5 predictDelay, the figure its placer and placement timing report use
        (sx, sy, sz, source_pin), (dx_, dy_, dz, sink_pin) = source, sink
        if (source_pin == "FCO" and sink_pin == "FCI") or sink_pin in ("FXA", "FXB") \
                or (source_pin == "F" and sink_pin == "DI"):
            return 0
        if sx == dx_ and sy == dy_ and sink_pin in ("A", "B", "C", "D"):
            if source_pin == "Q" and (sz >> 2) == (dz >> 2):
                return 0
            if source_pin == "F" and (sz >> 2) not in (1, 6):
                return 0
        dx, dy = abs(sx - dx_), abs(sy - dy_)
        return self.unit * (6 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5)))


# netlist

def parse_bel(name):
    match = re.fullmatch(r"X(\d+)/Y(\d+)/(.+)", name)
    if not match:
        raise InputError(f"unexpected bel name {name!r}")
    x, y, site = int(match[1]), int(match[2]), match[3]
    slot = re.fullmatch(r"SLICE([A-D])\.(K|FF)([01])|SLICE([A-D])\.RAMW", site)
    z = 0
    if slot and slot[1]:
        z = (((ord(slot[1]) - ord("A")) * 2 + int(slot[3])) << 2) | (0 if slot[2] == "K" else 1)
    elif slot:
        z = (((ord(slot[4]) - ord("A")) * 2) << 2) | 2
    return x, y, z


def int_param(value, default=0):
    if value is None:
        return default
    text = str(value).strip()
    if re.fullmatch(r"[01]+", text) and len(text) > 8:
        return int(text, 2)
    try:
        return int(float(text))
    except ValueError:
        return default


class Netlist:
    def __init__(self, path):
        try:
            data = json.loads(pathlib.Path(path).read_text())
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        except ValueError as error:
            raise InputError(f"{path} is not valid JSON: {error}")
        modules = data.get("modules") if isinstance(data, dict) else None
        if not isinstance(modules, dict) or not modules:
            raise InputError(f"{path} has no modules")
        tops = [m for m in modules.values() if isinstance(m, dict) and int_param(m.get("attributes", {}).get("top"))]
        if len(tops) != 1 and len(modules) == 1:
            tops = list(modules.values())
        if len(tops) != 1:
            raise InputError(f"{path} has no single top module")
        top = tops[0]
        if not isinstance(top.get("cells"), dict) or not isinstance(top.get("netnames"), dict):
            raise InputError(f"{path}: top module lacks cells or netnames")

        self.names = collections.defaultdict(list)
        self.global_bits = set()
        for name, net in top["netnames"].items():
            if not isinstance(net, dict) or not isinstance(net.get("bits"), list):
                raise InputError(f"{path}: net {name!r} has no bits")
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append((int_param(net.get("hide_name")), name))
            if int_param(net.get("attributes", {}).get("ECP5_IS_GLOBAL")):
                self.global_bits.update(b for b in net["bits"] if isinstance(b, int))

        self.cells = []
        unplaced = []
        for name, cell in top["cells"].items():
            try:
                kind = cell["type"]
                directions = cell["port_directions"]
                connections = cell["connections"]
                parameters = cell.get("parameters", {})
                attributes = cell.get("attributes", {})
            except (KeyError, TypeError):
                raise InputError(f"{path}: cell {name!r} lacks type, port_directions or connections")
            ports = {}
            for port, bits in connections.items():
                if not isinstance(bits, list):
                    raise InputError(f"{path}: cell {name!r} port {port} is not a bit list")
                live = [b for b in bits if isinstance(b, int)]
                if len(bits) > 1:
                    raise InputError(f"{path}: cell {name!r} port {port} has {len(bits)} bits, "
                                     "so the netlist is not packed")
                if live:
                    ports[port] = live[0]
            bel = attributes.get("NEXTPNR_BEL")
            if bel is None:
                unplaced.append(name)
                location = None
            else:
                location = parse_bel(bel)
            self.cells.append({"name": name, "type": kind, "ports": ports, "dirs": directions,
                               "params": parameters, "attrs": attributes, "loc": location, "bel": bel})
        if not self.cells:
            raise InputError(f"{path} has no cells")
        if unplaced:
            raise InputError(f"{path}: {len(unplaced)} of {len(self.cells)} cells carry no NEXTPNR_BEL "
                             f"(first {unplaced[0]!r}), so it is not a placed netlist")

        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for index, cell in enumerate(self.cells):
            for port, bit in cell["ports"].items():
                direction = cell["dirs"].get(port)
                if direction == "output":
                    self.driver[bit] = (index, port)
                elif direction == "input":
                    self.sinks[bit].append((index, port))

    def net_name(self, bit):
        names = self.names.get(bit)
        if not names:
            return f"<net {bit}>"
        return min(names, key=lambda item: (item[0], len(item[1]), item[1]))[1]

    def aliases(self, bit):
        return [name for _, name in self.names.get(bit, [])]


def unit_of(netlist, index, depth):
    cell = netlist.cells[index]
    hdlname = cell["attrs"].get("hdlname")
    levels = []
    if hdlname:
        levels = hdlname.split(" ")[:-1]
    else:
        name = cell["name"]
        if name.startswith("$"):
            name = ""
            for port in ("F", "OFX", "Q", "FCO", "A", "B", "C", "D", "FCI"):
                bit = cell["ports"].get(port)
                if bit is not None and not netlist.net_name(bit).startswith("$"):
                    name = netlist.net_name(bit)
                    break
        levels = name.split(".")[:-1]
    if levels:
        return ".".join(levels[:depth])

    # a register that synthesis named after a top-level net keeps its source file
    source = str(cell["attrs"].get("src", "")).split("|")[0].split(":")[0]
    if source and not source.startswith("/"):
        return "(top) " + pathlib.Path(source).stem
    return "(top)"


# timing classes

def pin_class(netlist, timing, index, port):
    cell = netlist.cells[index]
    kind, ports, params = cell["type"], cell["ports"], cell["params"]
    output = cell["dirs"].get(port) == "output"

    if kind == "TRELLIS_COMB":
        if port == "WCK":
            return ("clock",)
        if port in ("A", "B", "C", "D", "FCI", "FXA", "FXB", "F1", "M"):
            return ("comb_in",)
        if port == "F" and not any(p in ports for p in ("A", "B", "C", "D", "FCI")):
            return None
        if port in ("F", "FCO", "OFX"):
            return ("comb_out",)
        if port in timing.lutram_setup:
            inverted = params.get("WCKMUX", "WCK").strip() in ("INV", "0")
            return ("reg_in", "WCK", timing.lutram_setup[port], inverted)
        return None

    if kind == "TRELLIS_FF":
        inverted = params.get("CLKMUX", "CLK").strip() in ("INV", "0")
        if port == "CLK":
            return ("clock",)
        if port in ("DI", "M", "CE", "LSR"):
            return ("reg_in", "CLK", timing.ff_setup[port], inverted)
        if port == "Q":
            return ("reg_out", "CLK", timing.ff_clock_to_q, inverted)
        return None

    if kind == "TRELLIS_RAMW":
        if re.fullmatch(r"[ABCD][01]", port):
            return ("comb_in",)
        if re.fullmatch(r"WA?DO[0-3]", port):
            return ("comb_out",)
        return None

    if kind == "DP16KD":
        if port in ("CLKA", "CLKB"):
            return ("clock",)
        match = re.fullmatch(r"\D*?([AB])\d*", port)
        if not match:
            return None
        half = match[1]
        regmode = f"DP16KD:REGMODE_A={params.get('REGMODE_A', 'NOREG')},REGMODE_B={params.get('REGMODE_B', 'NOREG')}"
        if regmode not in timing.delays:
            raise InputError(f"no timing for {regmode} ({cell['name']})")
        clock = "CLK" + half
        # in pseudo dual port mode the read side, outputs included, runs on CLKB
        if int_param(params.get("DATA_WIDTH_A"), 18) == 36:
            read_side = output or port in ("OCEB", "CEB") or re.fullmatch(r"ADB([5-9]|1[0-3])", port)
            clock = "CLKB" if read_side else "CLKA"
        inverted = params.get(clock + "MUX", clock).strip() == "INV"
        if output:
            value = timing.delays[regmode].get(("CLK" + half, port))
            if value is None:
                return None
            return ("reg_out", clock, value, inverted)
        value = timing.setups[regmode].get(("CLK" + half, port), 0)
        return ("reg_in", clock, value, inverted)

    if kind == "MULT18X18D":
        if port in ("CLK0", "CLK1", "CLK2", "CLK3"):
            return ("clock",)
        timing_id = mult_timing_id(params)
        clocked = timing_id != "MULT18X18D:REGS=NONE"
        group = None
        if re.fullmatch(r"[AB]\d+", port):
            group = port[0]
        elif re.fullmatch(r"P\d+", port):
            group = "P"
        elif port.startswith("CE"):
            group = "CE0"
        elif port.startswith("RST"):
            group = "RST0"
        elif port in ("SIGNEDA", "SIGNEDB"):
            group = port
        if group is None:
            return None
        if not clocked:
            return ("comb_out",) if group == "P" else ("comb_in",)
        if group == "P":
            return ("reg_out", "CLK0", timing.delays[timing_id].get(("CLK0", "P"), 0), False)
        return ("reg_in", "CLK0", timing.setups[timing_id].get(("CLK0", group), 0), False)

    if kind == "TRELLIS_IO":
        if port in ("T", "I"):
            return ("end",)
        if port == "O":
            return ("start",)
        return None

    if kind in ("DCCA", "DCSC", "TRELLIS_ECLKBUF", "ECLKBRIDGECS"):
        if kind == "ECLKBRIDGECS" and port == "SEL":
            return ("end",)
        return ("comb_out",) if output else ("comb_in",)

    if kind == "ECLKSYNCB":
        if port == "STOP":
            return ("end",)
        return ("comb_out",) if output else ("comb_in",)

    if kind in ("IOLOGIC", "SIOLOGIC"):
        if port in ("CLK", "ECLK"):
            return ("clock",)
        if port in ("IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"):
            return None
        if output:
            return ("reg_out", "CLK", 500, False)
        return ("reg_in", "CLK", 100, False)

    if kind in ("DTR", "USRMCLK", "SEDGA", "GSR", "JTAGG", "DDRDLL", "DQSBUFM"):
        return ("start",) if output else ("end",)

    if kind == "CLKDIVF":
        if port == "CLKI":
            return ("clock",)
        if port in ("RST", "ALIGNWD"):
            return ("end",)
        return None

    if kind in ("EHXPLLL", "ALU54B", "OSCG", "DCUA", "EXTREFB", "PCSCLKDIV", "DLLDELD"):
        return None

    raise InputError(f"cell type {kind} ({cell['name']}) is not a packed ECP5 cell")


def mult_timing_id(params):
    registered = [params.get(key, "NONE").strip() != "NONE"
                  for key in ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_OUTPUT_CLK")]
    input_a, input_b, output = registered
    if input_a and input_b:
        return "MULT18X18D:REGS=ALL" if output else "MULT18X18D:REGS=INPUT"
    return "MULT18X18D:REGS=OUTPUT" if output else "MULT18X18D:REGS=NONE"


def cell_arc(netlist, timing, index, source, sink):
    cell = netlist.cells[index]
    kind = cell["type"]
    if kind == "TRELLIS_COMB":
        if cell["params"].get("MODE", "LOGIC").strip() == "CCU2":
            half = (cell["loc"][2] >> 2) % 2
            return timing.carry[half].get((source, sink))
        return timing.comb.get((source, sink))
    if kind == "TRELLIS_RAMW":
        pairs = {"A0": "WADO3", "A1": "WDO1", "B0": "WADO1", "B1": "WDO3",
                 "C0": "WADO2", "C1": "WDO0", "D0": "WADO0", "D1": "WDO2"}
        return 0 if pairs.get(source) == sink else None
    if kind == "DCCA":
        return 0 if (source, sink) == ("CLKI", "CLKO") else None
    if kind == "DCSC":
        return 0 if source in ("CLK0", "CLK1") and sink == "DCSOUT" else None
    if kind == "MULT18X18D":
        if re.fullmatch(r"[AB]\d+", source) and re.fullmatch(r"P\d+", sink):
            return timing.delays["MULT18X18D:REGS=NONE"].get((source[0], "P"))
        return None
    return None


# clock targets

def read_lpf(path):
    nets, ports = {}, {}
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read constraints {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#")[0].strip()
        match = re.match(r"(FREQUENCY|PERIOD)\s+(NET|PORT)\s+\"?([^\"\s]+)\"?\s+([\d.]+)\s*(MHZ|KHZ|HZ|NS|PS)?\s*;",
                         line, re.IGNORECASE)
        if not match:
            if re.match(r"(FREQUENCY|PERIOD)\b", line, re.IGNORECASE):
                raise InputError(f"{path}:{number}: cannot parse {line!r}")
            continue
        value, scale = float(match[4]), (match[5] or ("MHZ" if match[1].upper() == "FREQUENCY" else "NS")).upper()
        if match[1].upper() == "FREQUENCY":
            hertz = value * {"MHZ": 1e6, "KHZ": 1e3, "HZ": 1.0}[scale]
            period = 1e12 / hertz
        else:
            period = value * {"NS": 1e3, "PS": 1.0}[scale]
        (nets if match[2].upper() == "NET" else ports)[match[3]] = period
    return nets, ports


def clock_period(netlist, bit, nets, ports, seen=None):
    seen = seen or set()
    if bit in seen:
        return None
    seen.add(bit)
    for alias in netlist.aliases(bit):
        if alias in nets:
            return nets[alias]
        if alias in ports:
            return ports[alias]
    if bit not in netlist.driver:
        return None
    index, port = netlist.driver[bit]
    cell = netlist.cells[index]
    kind, params = cell["type"], cell["params"]

    def through(input_port, scale=1.0):
        source = cell["ports"].get(input_port)
        if source is None:
            return None
        period = clock_period(netlist, source, nets, ports, seen)
        return None if period is None else period * scale

    if kind == "DCCA":
        return through("CLKI")
    if kind in ("TRELLIS_ECLKBUF", "ECLKSYNCB"):
        return through("ECLKI")
    if kind == "DCSC":
        return through("CLK0")
    if kind == "CLKDIVF":
        return through("CLKI", float(str(params.get("DIV", "2.0")).strip()))
    if kind == "TRELLIS_IO":
        name = cell["name"].split("$")[0]
        if name in ports:
            return ports[name]
        return through("B") if "B" in cell["ports"] else None
    if kind == "EHXPLLL" and params.get("FEEDBK_PATH", "CLKOP").strip() == "CLKOP":
        divider = {"CLKOP": "CLKOP_DIV", "CLKOS": "CLKOS_DIV", "CLKOS2": "CLKOS2_DIV", "CLKOS3": "CLKOS3_DIV"}.get(port)
        source = through("CLKI")
        if divider is None or source is None:
            return None
        vco = source * int_param(params.get("CLKI_DIV"), 1) / \
            (int_param(params.get("CLKFB_DIV"), 1) * int_param(params.get("CLKOP_DIV"), 1))
        return vco * int_param(params.get(divider), 1)
    return None


# analysis

class Analysis:
    def __init__(self, netlist, timing):
        self.netlist, self.timing = netlist, timing
        self.classes = {}
        self.pin_id = {}
        self.pins = []
        for index, cell in enumerate(netlist.cells):
            for port in cell["ports"]:
                role = pin_class(netlist, timing, index, port)
                if role is None or role[0] == "clock":
                    continue
                self.pin_id[(index, port)] = len(self.pins)
                self.pins.append((index, port))
                self.classes[len(self.pins) - 1] = role

        self.fanout = {}
        self.arcs = [[] for _ in self.pins]
        for bit, (index, port) in netlist.driver.items():
            source = self.pin_id.get((index, port))
            if source is None or self.classes[source][0] not in ("comb_out", "reg_out", "start"):
                continue
            sinks = netlist.sinks.get(bit, [])
            self.fanout[bit] = len(sinks)
            here = netlist.cells[index]["loc"] + (port,)
            for sink_index, sink_port in sinks:
                sink = self.pin_id.get((sink_index, sink_port))
                if sink is None or self.classes[sink][0] not in ("comb_in", "reg_in", "end"):
                    continue
                delay = 0 if bit in netlist.global_bits else \
                    timing.route(here, netlist.cells[sink_index]["loc"] + (sink_port,))
                self.arcs[source].append((sink, delay, bit))

        by_cell = collections.defaultdict(lambda: ([], []))
        for pin, (index, port) in enumerate(self.pins):
            role = self.classes[pin][0]
            if role == "comb_in":
                by_cell[index][0].append(pin)
            elif role == "comb_out":
                by_cell[index][1].append(pin)
        for index, (inputs, outputs) in by_cell.items():
            for source in inputs:
                for sink in outputs:
                    delay = cell_arc(netlist, timing, index, self.pins[source][1], self.pins[sink][1])
                    if delay is not None:
                        self.arcs[source].append((sink, delay, None))

    def domain(self, pin):
        index, _ = self.pins[pin]
        role = self.classes[pin]
        if role[0] in ("start", "end"):
            return ASYNC
        clock_bit = self.netlist.cells[index]["ports"].get(role[1])
        if clock_bit is None:
            return ASYNC
        return (clock_bit, "negedge" if role[3] else "posedge")

    def propagate(self):
        indegree = [0] * len(self.pins)
        for arcs in self.arcs:
            for sink, _, _ in arcs:
                indegree[sink] += 1
        self.arrival = [None] * len(self.pins)
        ready = []
        for pin in range(len(self.pins)):
            role = self.classes[pin]
            if role[0] == "reg_out":
                self.arrival[pin] = {self.domain(pin): (role[2], None, role[2])}
            elif role[0] == "start":
                self.arrival[pin] = {ASYNC: (0, None, 0)}
            if indegree[pin] == 0:
                ready.append(pin)

        visited = 0
        while ready:
            pin = ready.pop()
            visited += 1
            here = self.arrival[pin]
            for sink, delay, _ in self.arcs[pin]:
                if here:
                    there = self.arrival[sink]
                    if there is None:
                        there = self.arrival[sink] = {}
                    for domain, (time, _, _) in here.items():
                        if domain not in there or time + delay > there[domain][0]:
                            there[domain] = (time + delay, pin, delay)
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    ready.append(sink)
        self.loop_pins = len(self.pins) - visited

    def trace(self, pin, domain):
        steps = []
        while pin is not None:
            time, previous, increment = self.arrival[pin][domain]
            steps.append((pin, time, increment))
            pin = previous
        steps.reverse()
        return steps


def describe(analysis, steps, setup, depth):
    netlist = analysis.netlist
    hops, levels, carries = [], 0, 0
    net_total, worst_net, carry_in = 0, None, False
    for position, (pin, time, increment) in enumerate(steps):
        index, port = analysis.pins[pin]
        cell = netlist.cells[index]
        if position == 0:
            kind = "clk-to-q" if analysis.classes[pin][0] == "reg_out" else "input"
            note = ""
        elif analysis.classes[pin][0] in ("comb_in", "reg_in", "end"):
            previous = analysis.pins[steps[position - 1][0]]
            # a zero-delay hop along a carry chain is folded into the cell line below it
            if port == "FCI" and increment == 0:
                carry_in = True
                continue
            kind = "net"
            bit = netlist.cells[previous[0]]["ports"][previous[1]]
            fanout = analysis.fanout.get(bit, 0)
            x0, y0, _ = netlist.cells[previous[0]]["loc"]
            x1, y1, _ = cell["loc"]
            note = f"{netlist.net_name(bit)}, fanout {fanout}, dx {abs(x1 - x0)} dy {abs(y1 - y0)}"
            net_total += increment
            if worst_net is None or increment > worst_net[0]:
                worst_net = (increment, netlist.net_name(bit), fanout, abs(x1 - x0), abs(y1 - y0))
        else:
            kind = "cell"
            previous_port = analysis.pins[steps[position - 1][0]][1]
            note = ("carry in, " if carry_in else "") + f"{previous_port} -> {port}"
            carry_in = False
            if cell["type"] in ("TRELLIS_COMB", "MULT18X18D"):
                if port == "FCO" or previous_port == "FCI":
                    carries += 1
                else:
                    levels += 1
        hops.append((time, increment, kind, port, cell["name"], cell["type"], cell["bel"], note))
    total = steps[-1][1] + setup
    start_pin, end_pin = analysis.pins[steps[0][0]], analysis.pins[steps[-1][0]]
    return {
        "start": netlist.cells[start_pin[0]]["name"], "end": netlist.cells[end_pin[0]]["name"],
        "end_pin": end_pin[1],
        "start_unit": unit_of(netlist, start_pin[0], depth), "end_unit": unit_of(netlist, end_pin[0], depth),
        "start_net": netlist.net_name(netlist.cells[start_pin[0]]["ports"][start_pin[1]]),
        "end_net": register_net(netlist, end_pin),
        "hops": hops, "setup": setup, "delay": total, "levels": levels, "carry": carries,
        "route": net_total, "worst_net": worst_net,
    }


def register_net(netlist, pin):
    cell = netlist.cells[pin[0]]
    bit = cell["ports"].get("Q", cell["ports"][pin[1]])
    return netlist.net_name(bit)


def analyse(args):
    timing = Timing(args.trellis_db, args.speed)
    netlist = Netlist(args.placed)
    nets, ports = read_lpf(args.lpf)
    analysis = Analysis(netlist, timing)
    analysis.propagate()

    clocks = {}
    crossings = {}
    for pin, role in analysis.classes.items():
        if role[0] not in ("reg_in", "end") or not analysis.arrival[pin]:
            continue
        capture = analysis.domain(pin)
        setup = role[2] if role[0] == "reg_in" else 0
        for launch, (time, _, _) in analysis.arrival[pin].items():
            delay = time + setup
            if launch == ASYNC or capture == ASYNC or launch[0] != capture[0]:
                key = (launch, capture)
                count = crossings[key][4] + 1 if key in crossings else 1
                if key not in crossings or delay > crossings[key][0]:
                    crossings[key] = (delay, pin, launch, setup, count)
                else:
                    crossings[key] = crossings[key][:4] + (count,)
                continue
            clock = clocks.setdefault(launch[0], {"endpoints": []})
            clock["endpoints"].append((delay, launch[1] != capture[1], pin, launch, setup))

    results = []
    for bit, clock in clocks.items():
        period = clock_period(netlist, bit, nets, ports)
        if period is None and args.default_mhz:
            period = 1e6 / args.default_mhz
        rows = []
        for delay, half, pin, launch, setup in clock["endpoints"]:
            budget = None if period is None else (period / 2 if half else period)
            slack = None if budget is None else budget - delay
            fmax = (5e5 if half else 1e6) / delay if delay > 0 else math.inf
            rows.append((slack if slack is not None else -delay, fmax, delay, pin, launch, setup, slack))
        rows.sort(key=lambda row: row[0])
        results.append({"bit": bit, "name": netlist.net_name(bit), "aliases": netlist.aliases(bit),
                        "period": period, "rows": rows,
                        "fmax": min(row[1] for row in rows)})
    results.sort(key=lambda result: result["name"])
    return netlist, analysis, results, crossings


# report

def ns(ps):
    return f"{ps / 1000:.3f}"


def print_report(args, netlist, analysis, results, crossings, out):
    timed_cells = {index for index, _ in analysis.pins}
    print(f"placement timing estimate of {args.placed}", file=out)
    print(f"speed grade {args.speed}, net delay {analysis.timing.unit} ps x (6 + 2 min(dx,5) + 2 min(dy,5) "
          f"+ max(dx-5,0) + max(dy-5,0)), global nets 0, clock targets from {args.lpf}", file=out)
    print(f"{len(netlist.cells)} cells, {len(timed_cells)} timed, {len(analysis.pins)} timed pins, "
          f"{analysis.loop_pins} pins on combinational loops left untimed", file=out)

    logged = parse_log(args.compare_log) if args.compare_log else {}
    print("\nclock summary\n", file=out)
    header = ["clock", "target MHz", "estimated fmax MHz", "worst slack ns", "failing endpoints", "endpoints"]
    if args.compare_log:
        header += ["nextpnr fmax MHz", "difference"]
    table = []
    for result in results:
        failing = sum(1 for row in result["rows"] if row[6] is not None and row[6] < 0)
        target = "none" if result["period"] is None else f"{1e6 / result['period']:.2f}"
        worst = "-" if result["rows"][0][6] is None else ns(result["rows"][0][6])
        line = [result["name"], target, f"{result['fmax']:.2f}", worst, str(failing), str(len(result["rows"]))]
        if args.compare_log:
            figure = next((logged[a] for a in result["aliases"] if a in logged), None)
            line += ["-", "-"] if figure is None else \
                [f"{figure:.2f}", f"{100 * (result['fmax'] - figure) / figure:+.1f} %"]
        table.append(line)
    print_table(header, table, out)

    for result in results:
        print(f"\nclock {result['name']}: estimated fmax {result['fmax']:.2f} MHz"
              + ("" if result["period"] is None else f", target {1e6 / result['period']:.2f} MHz"), file=out)
        paths = [describe(analysis, analysis.trace(row[3], row[4]), row[5], args.depth)
                 for row in result["rows"][:args.paths]]
        print("", file=out)
        print_table(["path", "slack ns", "delay ns", "levels", "carry", "routing ns", "longest net ns",
                     "its fanout", "its dx, dy", "start", "end"],
                    [[str(rank), "-" if row[6] is None else ns(row[6]), ns(row[2]), str(path["levels"]),
                      str(path["carry"]), ns(path["route"])]
                     + (["-", "-", "-"] if not path["worst_net"] else
                        [ns(path["worst_net"][0]), str(path["worst_net"][2]),
                         f"{path['worst_net'][3]}, {path['worst_net'][4]}"])
                     + [path["start_net"], path["end_net"]]
                     for rank, (row, path) in enumerate(zip(result["rows"], paths), 1)], out)
        for rank, (row, path) in enumerate(zip(result["rows"], paths), 1):
            _, fmax, delay, pin, launch, setup, slack = row
            slack_text = "" if slack is None else f"slack {ns(slack)} ns, "
            print(f"\npath {rank}: {slack_text}delay {ns(delay)} ns, {path['levels']} logic levels"
                  f" and {path['carry']} carry steps, routing {ns(path['route'])} ns", file=out)
            print(f"  from {path['start']} ({path['start_unit']})", file=out)
            print(f"  to   {path['end']} pin {path['end_pin']} ({path['end_unit']})", file=out)
            print(f"  registers {path['start_net']} -> {path['end_net']}", file=out)
            if path["worst_net"]:
                increment, name, fanout, dx, dy = path["worst_net"]
                print(f"  longest net {name}, {ns(increment)} ns, fanout {fanout}, dx {dx} dy {dy}", file=out)
            for hop in path["hops"]:
                time, increment, kind, port, name, kind_name, bel, note = hop
                print(f"    {ns(time):>7} {ns(increment):>7}  {kind:<8} {port:<6} {name}  {kind_name}  {bel}"
                      + (f"  ({note})" if note else ""), file=out)
            print(f"    {ns(delay):>7} {ns(setup):>7}  setup", file=out)

        failing = [row for row in result["rows"] if row[6] is not None and row[6] < 0]
        if result["period"] is None:
            continue
        print(f"\nfailing endpoints of {result['name']} at {1e6 / result['period']:.2f} MHz: {len(failing)}",
              file=out)
        if not failing:
            continue
        groups = {}
        heavy = {}
        for _, _, _, pin, launch, setup, slack in failing:
            steps = analysis.trace(pin, launch)
            start = analysis.pins[steps[0][0]][0]
            end = analysis.pins[pin][0]
            key = (unit_of(netlist, start, args.depth), unit_of(netlist, end, args.depth))
            count, worst = groups.get(key, (0, 0))
            groups[key] = (count + 1, min(worst, slack))
            for step in steps[:-1]:
                index, port = analysis.pins[step[0]]
                if analysis.classes[step[0]][0] not in ("comb_out", "reg_out", "start"):
                    continue
                bit = netlist.cells[index]["ports"][port]
                if analysis.fanout.get(bit, 0) > args.fanout:
                    entry = heavy.setdefault(bit, [0, 0])
                    entry[0] += 1
                    entry[1] = min(entry[1], slack)
        rows = sorted(groups.items(), key=lambda item: item[1][1])
        print_table(["start unit", "end unit", "endpoints", "worst slack ns"],
                    [[start, end, str(count), ns(worst)] for (start, end), (count, worst) in rows], out)
        print(f"\nnets over {args.fanout} sinks on failing paths of {result['name']}: {len(heavy)}", file=out)
        if heavy:
            print_table(["net", "fanout", "driver", "failing paths", "worst slack ns"],
                        [[netlist.net_name(bit), str(analysis.fanout[bit]),
                          netlist.cells[netlist.driver[bit][0]]["type"], str(paths), ns(worst)]
                         for bit, (paths, worst) in sorted(heavy.items(), key=lambda item: -item[1][0])], out)

    print("\ncross-clock and I/O paths, not counted in any fmax\n", file=out)

    def domain_name(domain):
        return "<async>" if domain == ASYNC else f"{domain[1]} {netlist.net_name(domain[0])}"

    rows = []
    for (launch, capture), (delay, pin, source, setup, count) in sorted(
            crossings.items(), key=lambda item: -item[1][0]):
        steps = analysis.trace(pin, source)
        start = netlist.cells[analysis.pins[steps[0][0]][0]]["name"]
        end = netlist.cells[analysis.pins[pin][0]]["name"]
        rows.append([domain_name(launch), domain_name(capture), ns(delay), str(count), start, end])
    print_table(["launch", "capture", "worst delay ns", "endpoints", "worst start", "worst end"], rows, out)


def print_table(header, rows, out):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    print("| " + " | ".join(h.ljust(w) for h, w in zip(header, widths)) + " |", file=out)
    print("|" + "|".join("-" * (w + 2) for w in widths) + "|", file=out)
    for row in rows:
        print("| " + " | ".join(str(c).ljust(w) for c, w in zip(row, widths)) + " |", file=out)


def parse_log(path):
    figures = {}
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read log {path}: {error.strerror}")
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz", text):
        name = match[1]
        figures[name] = float(match[2])
        if name.startswith("$glbnet$"):
            figures[name[len("$glbnet$"):]] = float(match[2])
    if not figures:
        raise InputError(f"{path} has no 'Max frequency for clock' line")
    return figures


def main(argv=None):
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("placed", help="placed netlist from nextpnr-ecp5 --no-route --write")
    parser.add_argument("--lpf", default=str(REPO / "constraints" / "ffts.lpf"),
                        help="constraints with the FREQUENCY lines (default: constraints/ffts.lpf)")
    parser.add_argument("--paths", type=int, default=10, help="worst paths listed per clock (default 10)")
    parser.add_argument("--depth", type=int, default=3, help="name levels of a unit in the grouping (default 3)")
    parser.add_argument("--fanout", type=int, default=200, help="fanout above which a net is listed (default 200)")
    parser.add_argument("--speed", type=int, choices=sorted(SPEED_INDEX), default=8, help="speed grade (default 8)")
    parser.add_argument("--trellis-db", default=str(TRELLIS_DB), help=f"Trellis database (default {TRELLIS_DB})")
    parser.add_argument("--default-mhz", type=float, help="target of a clock that no LPF line reaches")
    parser.add_argument("--compare-log", help="nextpnr log of the same placement, to set its fmax beside the estimate")
    parser.add_argument("--out", help="write the report here instead of standard output")
    args = parser.parse_args(argv)

    try:
        netlist, analysis, results, crossings = analyse(args)
        if args.compare_log:
            parse_log(args.compare_log)
        if args.out:
            with open(args.out, "w") as out:
                print_report(args, netlist, analysis, results, crossings, out)
        else:
            print_report(args, netlist, analysis, results, crossings, sys.stdout)
    except InputError as error:
        print(f"place_paths: {error}", file=sys.stderr)
        return 2
    if not results:
        print("place_paths: no register-to-register path in any clock", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
