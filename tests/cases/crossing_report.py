#!/usr/bin/env python3
"""usage: crossing_report.py NETLIST.json OUT.json DELAY_NS|missing

Writes a routed report in nextpnr's form for the test of flow/crossings.py: the
synchronizer's first flip-flop gets the given arrival from clk_sys, or no entry."""
import json
import sys

netlist, out, delay = sys.argv[1:4]
cells = [m for m in json.load(open(netlist))["modules"].values()
         if m.get("attributes", {}).get("top")][0]["cells"]
meta = [name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF" and "meta" in name]
if len(meta) != 1:
    sys.exit("crossing_report: no single synchronizer flip-flop in the netlist")
endpoints = [] if delay == "missing" else [
    {"cell": meta[0], "port": "DI", "delay": [0.5, float(delay)], "event": "posedge $glbnet$clk_sig"}]
report = {"detailed_net_timings": [
    {"driver": "source", "net": "source", "port": "Q", "event": "posedge $glbnet$clk_sys",
     "endpoints": endpoints, "sources": []},
    {"driver": "other", "net": "other", "port": "Q", "event": "posedge $glbnet$clk_sig",
     "endpoints": [{"cell": "other_sink", "port": "DI", "delay": [0.1, 0.2], "event": "x"}],
     "sources": []}]}
json.dump(report, open(out, "w"))
