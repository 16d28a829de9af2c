import json
import sys

# The drops of the two levels add, so together they keep to the specification's 2.5% per rail and each to its
# share in the plan.
TOTAL_PCT = 2.5
SHARES = {"rtu_slice": 1.0, "shama_rtu": 1.5}


# A report names its configuration (rtu_slice, or rtu_slice-eco for a variant), so two reports given in the wrong
# order, or one level's report twice, fail here.
def drop_of(path, level):
    try:
        with open(path) as stream:
            report = json.load(stream)
        figures = report["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"FAIL {path}: no sign-off figures ({error})")
    name = report.get("name", level)
    if name != level and not name.startswith(level + "-"):
        raise SystemExit(f"FAIL {path}: the report of {name}, not of {level}")
    status = report.get("checks", {}).get("ir", {}).get("status")
    if status in ("error", "n/a"):
        raise SystemExit(f"FAIL {path}: the ir check ended as {status}")
    if "ir_drop_pct" not in figures:
        raise SystemExit(f"FAIL {path}: no ir_drop_pct figure; the ir check did not run")
    return float(figures["ir_drop_pct"])


def main(arguments):
    if len(arguments) != 2:
        raise SystemExit("usage: ir_split.py SLICE_REPORT_JSON TOP_REPORT_JSON")
    drops = {level: drop_of(path, level) for level, path in zip(SHARES, arguments)}
    failures = 0
    for level, drop in drops.items():
        if drop > SHARES[level]:
            print(f"FAIL {level}: {drop:.3f}% static drop, above its share of {SHARES[level]}%")
            failures += 1
    total = sum(drops.values())
    if total > TOTAL_PCT:
        print(f"FAIL slice and top together: {total:.3f}%, above {TOTAL_PCT}%")
        failures += 1
    print(f"CHECK IR split: slice {drops['rtu_slice']:.3f}%, top {drops['shama_rtu']:.3f}%, "
          f"together {total:.3f}% of {TOTAL_PCT}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
