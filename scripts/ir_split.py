import json
import sys

# The drops of the two levels add, so together they keep to the specification's 2.5% per rail and each to its
# share in the plan.
TOTAL_PCT = 2.5
SHARES = {"rtu_slice": 1.0, "shama_rtu": 1.5}


def drop_of(path):
    try:
        with open(path) as report:
            figures = json.load(report)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"FAIL {path}: no sign-off figures ({error})")
    if "ir_drop_pct" not in figures:
        raise SystemExit(f"FAIL {path}: no ir_drop_pct figure; the ir check did not run")
    return float(figures["ir_drop_pct"])


def main(arguments):
    if len(arguments) != 2:
        raise SystemExit("usage: ir_split.py SLICE_REPORT_JSON TOP_REPORT_JSON")
    drops = dict(zip(SHARES, (drop_of(path) for path in arguments)))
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
