import json
import re
import sys

report_path, log_path = sys.argv[1], sys.argv[2]
report = json.load(open(report_path))
log = open(log_path).read()

clocks = report.get("fmax")
if not clocks:
    sys.exit("timing_summary: report has no fmax section")

failed = 0
for name, value in sorted(clocks.items()):
    achieved = value["achieved"]
    target = value["constraint"]
    verdict = "met" if achieved >= target else "FAILED"
    failed += achieved < target
    print(f"{name}: {achieved:.1f} MHz against {target:.1f} MHz, {verdict}")

if "Routing complete" not in log:
    print("routing: not complete")
    failed += 1

# nextpnr checks hold after routing and prints its worst hold paths only when one fails
hold = re.search(r"(\d+) Hold/min time violations?", log)
if hold:
    print(f"hold: {hold.group(1)} violations reported in the log")
    failed += 1
elif "Hold/min time violation" in log:
    print("hold: violations reported in the log")
    failed += 1
else:
    print("hold: no violation reported")

util = report.get("utilization", {})
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL"):
    if cell in util:
        print(f"{cell}: {util[cell]['used']} of {util[cell]['available']}")

sys.exit(1 if failed else 0)
