# ============================================================================
# timing_table.py
# Read-back slack against the sign-off figures
# ============================================================================
import glob
import json
import sys

results_glob, signoff_root, table_path, tolerance_ps = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

rows = []
failed = 0
for path in sorted(glob.glob(results_glob)):
    with open(path) as result:
        fields = result.read().split()
    if len(fields) != 6:
        sys.exit(f"timing_table: unreadable result {path}")
    level, corner, mode = fields[:3]
    setup, hold = float(fields[3]), float(fields[4])
    with open(f"{signoff_root}/{level}/report.json") as report:
        figures = json.load(report)["figures"]
    for check, value in (("setup", setup), ("hold", hold)):
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in figures:
            sys.exit(f"timing_table: sign-off of {level} has no figure {key}")
        reference = figures[key]
        difference = (value - reference) * 1000
        verdict = "ok"
        if value < 0:
            verdict = "negative"
        elif abs(difference) > tolerance_ps:
            verdict = "differs"
        failed += verdict != "ok"
        rows.append([level, corner, mode, check, f"{value * 1000:+.1f}", f"{reference * 1000:+.1f}",
                     f"{difference:+.1f}", verdict])

if not rows:
    sys.exit(f"timing_table: no results match {results_glob}")
header = ["level", "corner", "mode", "check", "read_back_ps", "signoff_ps", "difference_ps", "verdict"]
with open(table_path, "w") as table:
    for row in [header] + rows:
        table.write("\t".join(row) + "\n")
for row in [header] + rows:
    print("  ".join(f"{value:<13}" for value in row))
sys.exit(1 if failed else 0)
