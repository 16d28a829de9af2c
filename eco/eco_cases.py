import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases  # noqa: E402

# WORST UNGROUPED TRAFFIC
# Edges that alternate between destinations on slots 0 and 2 of one type slot, one packet a cycle into an
# idle slice. Every edge ends the run before it, and both entries share a bank. Pops count from the first
# edge: the first four go at once, then each pop waits for the second merge of its own entry's window and
# for the bank, so two packets go every six cycles. The bench sees the pops as the sender's credits.
RATE_EDGES = 40
RATE_POPS = [0, 1, 2, 3] + [8 + 6 * (number // 2) + number % 2 for number in range(RATE_EDGES - 4)]


def eco_rate(case):
    """The ECO's hit stall at its worst, in slice 0 and both type slots."""
    case.ready(100)
    case.random_weights()
    case.shifts(0, 3, 3)
    case.reducer_shift(9)
    case.drain()

    for type_slot in range(2):
        first = case.index(0)
        second = case.index(2)
        case.watch(gen_cases.link_credits(RATE_POPS))
        for number in range(RATE_EDGES):
            case.edge(second if number % 2 else first, type_slot, case.feature(12))
        case.close(first)
        case.close(second)
        case.drain()


CASES = {
    "eco_rate": (eco_rate, 23),
}


def main():
    parser = argparse.ArgumentParser(description="Writes the ECO revision's own bench cases.")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name, (build, seed) in CASES.items():
        case = gen_cases.Case(name, seed)
        build(case)
        operations, results, limit = case.write(arguments.out)
        print(f"{name:9s} {operations:6d} operations {results:5d} results, watchdog {limit} cycles")


if __name__ == "__main__":
    main()
