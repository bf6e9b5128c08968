#!/usr/bin/env python3
"""Run units with block RAM as RTL and as synthesized netlist side by side on random inputs."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

# one unit for every DP16KD mode of the image: 2048 x 9, 1024 x 18, 512 x 36, ROMs, and NORMAL on one port
CASES = [
    ("corr_sdp_ram", {"WIDTH": 34, "DEPTH": 2048}, ["rtl/signal/corr_sdp_ram.sv"]),
    ("corr_sdp_ram", {"WIDTH": 54, "DEPTH": 1024}, ["rtl/signal/corr_sdp_ram.sv"]),
    ("corr_sdp_ram", {"WIDTH": 64, "DEPTH": 512}, ["rtl/signal/corr_sdp_ram.sv"]),
    ("fft_twiddle_rom", {"STAGE": 0}, ["rtl/signal/fft_twiddle_rom.sv"]),
    ("fft_twiddle_rom", {"STAGE": 1}, ["rtl/signal/fft_twiddle_rom.sv"]),
    ("pair_split", {}, ["rtl/ffts_pkg.sv", "rtl/signal/pair_split.sv"]),
]

PORT = re.compile(r"^\s*(input|output)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", re.MULTILINE)
CYCLES = 20000


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def modes(netlist):
    found = set()
    for match in re.finditer(r"DP16KD #\((.*?)\) ", netlist, re.S):
        params = dict(re.findall(r"\.(\w+)\(([^)]*)\)", match.group(1)))
        init = any(k.startswith("INITVAL") and int(v.split("'h")[1], 16) for k, v in params.items())
        found.add(f"{params['DATA_WIDTH_A'].split('d')[-1]}/{params['DATA_WIDTH_B'].split('d')[-1]} "
                  f"{params.get('WRITEMODE_A', '-').strip(chr(34))}/{params.get('WRITEMODE_B', '-').strip(chr(34))}"
                  f"{' init' if init else ''}")
    return sorted(found)


def harness(module, params, ports):
    inputs = [(n, w) for d, w, n in ports if d == "input" and n not in ("clk", "rst")]
    outputs = [(n, w) for d, w, n in ports if d == "output"]
    has_reset = any(n == "rst" for _, _, n in ports)
    parameter_list = ", ".join(f".{k}({v})" for k, v in params.items())
    lines = ["module bram_tb;", "  logic clk = 1'b0;", "  logic rst = 1'b1;"]
    for name, width in inputs + outputs:
        lines.append(f"  logic [{width - 1}:0] {name};")
    for name, width in outputs:
        lines.append(f"  logic [{width - 1}:0] {name}_netlist;")
    connections = ["clk"] + (["rst"] if has_reset else []) + [n for n, _ in inputs]
    rtl = ", ".join(f".{n}({n})" for n in connections + [n for n, _ in outputs])
    net = ", ".join(f".{n}({n})" for n in connections) + ", " + ", ".join(f".{n}({n}_netlist)" for n, _ in outputs)
    lines.append(f"  {module} {'#(' + parameter_list + ') ' if params else ''}rtl ({rtl});")
    lines.append(f"  {module}_netlist netlist ({net});")
    lines.append("  always #5 clk = ~clk;")
    lines.append("  integer errors = 0;")
    lines.append("  initial begin")
    lines.append(f"    for (int cycle = 0; cycle < {CYCLES}; cycle++) begin")
    lines.append("      @(negedge clk);")
    lines.append("      if (cycle > 4) begin")
    for name, _ in outputs:
        lines.append(f"        if ({name} !== {name}_netlist) begin")
        lines.append("          errors++;")
        lines.append(f'          if (errors <= 5) $display("ERROR bram_check: cycle %0d {name} rtl %h netlist %h", '
                     f"cycle, {name}, {name}_netlist);")
        lines.append("        end")
    lines.append("      end")
    lines.append("      rst = (cycle < 3);")
    for name, width in inputs:
        lines.append(f"      {name} = {{{(width + 31) // 32}{{$urandom}}}};")
    # a RAM without the collision bypass leaves a read of the word being written undefined, so
    # its reads are all used and never meet a write of their word
    if any(name == "read_used" for name, _ in inputs):
        lines.append("      read_used = 1'b1;")
        lines.append("      if (write_enable && read_addr == write_addr) read_addr = read_addr ^ 1'b1;")
    lines.append("    end")
    lines.append(f'    if (errors == 0) $display("RESULT bram_check PASS {CYCLES} cycles");')
    lines.append('    else $display("RESULT bram_check FAIL %0d mismatches", errors);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/gate/bram_check")
    parser.add_argument("--model", default="tb/gate/DP16KD.v")
    args = parser.parse_args()

    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    cells = f"{datdir}/ecp5"
    failed = 0
    for index, (module, params, sources) in enumerate(CASES):
        build = Path(args.build) / f"case{index}"
        build.mkdir(parents=True, exist_ok=True)
        label = f"{module} {' '.join(f'{k}={v}' for k, v in params.items())}".strip()
        overrides = " ".join(f"-G {k}={v}" for k, v in params.items())
        netlist = build / "netlist.v"
        simulated = build / "sim.v"
        script = (f"read_slang -D SYNTHESIS --top {module} {overrides} {cells}/cells_bb.v {' '.join(sources)}; "
                  f"synth_ecp5 -nowidelut -top {module}; rename {module} {module}_netlist; "
                  f"write_verilog -noattr {netlist}")
        flatten = (f"read_verilog -lib {cells}/cells_bb.v; read_verilog -sv {netlist}; "
                   f"read_verilog -overwrite -I{cells} {cells}/cells_sim.v; read_verilog -overwrite tb/gate/LUT4.v; "
                   f"hierarchy -top {module}_netlist; proc; flatten; delete t:$scopeinfo; opt_expr; opt_clean; "
                   f"write_verilog -noattr {simulated}")
        if run(["yosys", "-q", "-p", script], build / "synth.log") or \
           run(["yosys", "-q", "-p", flatten], build / "flatten.log"):
            print(f"bram_check: {label}: synthesis failed, see {build}")
            failed += 1
            continue
        found = modes(netlist.read_text())
        ports = [(d, abs(int(m or 0) - int(l or 0)) + 1, n)
                 for d, m, l, n in PORT.findall(simulated.read_text().split(f"module {module}_netlist", 1)[1])]
        (build / "bram_tb.sv").write_text(harness(module, params, ports))
        command = ["verilator", "--binary", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "bram_tb", "-Mdir", str(build / "obj"), "-o", "bram_tb",
                   *sources, args.model, "tb/ecp5/MULT18X18D.v", str(simulated), str(build / "bram_tb.sv")]
        if run(command, build / "build.log"):
            print(f"bram_check: {label}: build failed, see {build}/build.log")
            failed += 1
            continue
        run([str(build / "obj" / "bram_tb")], build / "sim.log")
        log = (build / "sim.log").read_text()
        result = re.search(r"^RESULT bram_check (PASS|FAIL).*$", log, re.MULTILINE)
        if not found:
            print(f"bram_check: {label}: no DP16KD in the netlist")
            failed += 1
        elif not result or result.group(1) != "PASS":
            print(f"bram_check: {label}: {result.group(0) if result else 'no result line'} ({', '.join(found)})")
            for line in log.splitlines():
                if line.startswith("ERROR"):
                    print("  " + line)
            failed += 1
        else:
            print(f"bram_check: {label}: {result.group(0)[len('RESULT bram_check '):]} ({', '.join(found)})")
    print(f"{len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
