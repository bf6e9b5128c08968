import pathlib, re, sys

root = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ".")
rtl = (root / "rtl/control/regfile.sv").read_text()
chapter = (root / "doc/interface.rst").read_text()
section = chapter[chapter.index("Control and settings\n---"):chapter.index("Side effects and domains")]

table = {}
for address, name in re.findall(r"^(0x[0-9A-F]{4})\s+([A-Z_]+)\s", section, re.M):
    table[name] = int(address, 16)
ranges = re.findall(r"^(0x[0-9A-F]{4})-(0x[0-9A-F]{4})\s+([A-Z_]+)\[", section, re.M)

errors = []
rtl_names = dict((n, int(a, 16)) for n, a in re.findall(r"localparam logic \[15:0\] A_(\w+)\s*=\s*16'h([0-9A-F]+);", rtl))
for name, address in rtl_names.items():
    if table.get(name) != address:
        errors.append(f"{name}: RTL 0x{address:04X}, chapter {table.get(name)}")
for name in table:
    if name not in rtl_names:
        errors.append(f"{name}: in the chapter, no address in the RTL")

# register arrays decoded by pattern in the RTL
patterns = {"OFFSET_A": "16'h014?", "OFFSET_B": "16'h015?", "MEAS_BINS_A": "16'h02??", "MEAS_BINS_B": "16'h03??"}
for first, last, name in ranges:
    pattern = patterns.get(name)
    if pattern is None or pattern not in rtl:
        errors.append(f"{name}: no decode {pattern} in the RTL")
        continue
    prefix = pattern[4:].rstrip("?")
    if not (first[2:].startswith(prefix) and last[2:].startswith(prefix)):
        errors.append(f"{name}: chapter {first}-{last}, RTL decode {pattern}")

# reset values written in the chapter against the reset block of the RTL
resets = {"DUMP_FRAMES": r"dump_frames\s*<= 20'd(\d+)", "PPS_WINDOW": r"pps_window\s*<= 32'd([\d_]+)",
          "STITCH_LENGTH": r"stitch_length\s*<= 12'd(\d+)", "STITCH_CROSSOVER": r"stitch_crossover <= 16'd(\d+)",
          "STITCH_B_OFFSET": r"stitch_b_offset\s*<= 16'd(\d+)", "LANE_IDLE_LIMIT": r"lane_idle_limit\s*<= 16'd(\d+)"}
for name, pattern in resets.items():
    found = re.search(pattern, rtl)
    row = re.search(rf"^0x[0-9A-F]{{4}}\s+{name}\s+\w+\s+([\d,]+)\s", section, re.M)
    if not found or not row:
        errors.append(f"{name}: reset value not found ({'RTL' if not found else 'chapter'})")
    elif int(found.group(1).replace("_", "")) != int(row.group(1).replace(",", "")):
        errors.append(f"{name}: reset RTL {found.group(1)}, chapter {row.group(1)}")

# blocks with their own decode: base address, RTL, chapter section, arrays decoded by pattern
blocks = [
    ("queue", 0x0800, "rtl/system/queue_regs.sv", "Dump queue\n----------", {}),
    ("flash", 0x0900, "rtl/control/flash_ctrl.sv", "Flash access\n------------",
     {"FLASH_BUFFER": ("bus_buffer", 0x80, 0xFC)}),
]
block_rows = 0
for block, base, path, heading, arrays in blocks:
    source = (root / path).read_text()
    start = chapter.index(heading) + len(heading)
    following = re.search(r"\n[^\n]+\n(-{3,}|~{3,})\n", chapter[start:])
    text = chapter[start:start + following.start()] if following else chapter[start:]
    rows = {n: int(a, 16) for a, n in re.findall(r"^(0x[0-9A-F]{4})\s+([A-Z_]+)\s", text, re.M)}
    block_rows += len(rows)
    offsets = {n: int(a, 16) for n, a in
               re.findall(r"localparam logic \[7:0\] A_(\w+)\s*=\s*8'h([0-9A-F]+);", source)}
    if not rows or not offsets:
        errors.append(f"{block}: no register table in the chapter or no addresses in {path}")
    for name, offset in offsets.items():
        if rows.get(name) != base + offset:
            found = "none" if name not in rows else f"0x{rows[name]:04X}"
            errors.append(f"{name}: RTL 0x{base + offset:04X}, chapter {found}")
    for name in rows:
        if name not in offsets:
            errors.append(f"{name}: in the chapter, no address in {path}")
    for first, last, name in re.findall(r"^(0x[0-9A-F]{4})-(0x[0-9A-F]{4})\s+([A-Z_]+)\[", text, re.M):
        if name not in arrays:
            errors.append(f"{name}: array in the chapter, not decoded in {path}")
            continue
        signal, low, high = arrays[name]
        if signal not in source or (int(first, 16), int(last, 16)) != (base + low, base + high):
            errors.append(f"{name}: chapter {first}-{last}, RTL 0x{base + low:04X}-0x{base + high:04X}")
    for name in arrays:
        if not re.search(rf"^0x[0-9A-F]{{4}}-0x[0-9A-F]{{4}}\s+{name}\[", text, re.M):
            errors.append(f"{name}: decoded in {path}, not in the chapter")

# queue reset values
queue = (root / "rtl/system/queue_regs.sv").read_text()
queue_text = chapter[chapter.index("Dump queue\n----------"):]
window = re.search(r"WINDOW_RESET\s*=\s*12'd(\d+);", queue)
timeout = re.search(r"TIMEOUT_RESET\s*=\s*32'd([\d_]+);", queue)
control_row = re.search(r"^0x0800\s+QUEUE_CONTROL\s+RW\s+(0x[0-9A-F]{8})\s", queue_text, re.M)
timeout_row = re.search(r"^0x0804\s+ACK_TIMEOUT\s+RW\s+([\d,]+)\s", queue_text, re.M)
if not (window and timeout and control_row and timeout_row):
    errors.append("queue: reset values of QUEUE_CONTROL or ACK_TIMEOUT not found")
else:
    if int(control_row.group(1), 16) != int(window.group(1)) << 16:
        errors.append(f"QUEUE_CONTROL: reset RTL window {window.group(1)}, chapter {control_row.group(1)}")
    if int(timeout_row.group(1).replace(",", "")) != int(timeout.group(1).replace("_", "")):
        errors.append(f"ACK_TIMEOUT: reset RTL {timeout.group(1)}, chapter {timeout_row.group(1)}")

for e in errors:
    print("check_registers:", e)
print(f"check_registers: {len(rtl_names)} RTL addresses, {len(table)} chapter rows, {len(ranges)} arrays, "
      f"{block_rows} queue and flash rows, {len(errors)} errors")
sys.exit(1 if errors or not table else 0)
