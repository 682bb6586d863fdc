import json
import sys

# An ECO round is done when the sign-off's parasitics, electrical and slack checks have no failing item. Items that
# only report a pending row are not counted, since the list is renewed after the closing run. The parasitics check
# fails on a net left open, which a round's incremental routing once did to two trunk nets.
checks = ["parasitics", "electrical", "slack"]
report_path = sys.argv[1]
try:
    with open(report_path) as report_file:
        report = json.load(report_file)
except (OSError, ValueError) as error:
    print(f"eco_verdict: cannot read {report_path}: {error}")
    sys.exit(1)

misses = []
for name in checks:
    check = report.get("checks", {}).get(name)
    if check is None or check.get("status") in (None, "not run", "error") or not check.get("items"):
        misses.append(f"{name}: not run")
        continue
    for item in check["items"]:
        if item.get("name", "").startswith("pending/"):
            continue
        if item.get("status") != "pass":
            misses.append(f"{name}: {item.get('name')} {item.get('text', '')}")

for miss in misses:
    print(f"eco_verdict: {miss}")
print(f"eco_verdict: {len(misses)} items miss in {report_path}")
sys.exit(1 if misses else 0)
