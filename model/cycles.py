#!/usr/bin/env python3
# Plecotus-DCS cycle budget

import math
import sys

CAPTURE_SAMPLES = 1024
MAX_LAG = 32
PASS2_PRODUCTS = 14
PASS3_PRODUCTS = 4
UNIT_CHOICES = (2, 3, 4)

# Fixed steps, taken from the budget as planned
FIXED_STEPS = {
    "peak and interpolation": 40,
    "solver, transfers included": 400,
    "results": 16,
    "pipeline fill": 200,
}

PLAN_TABLE = {
    "pass 1": (33264, 22187, 17144),
    "peak and interpolation": (40, 40, 40),
    "pass 2": (7168, 4779, 3584),
    "solver, transfers included": (400, 400, 400),
    "pass 3": (2048, 1368, 1024),
    "results": (16, 16, 16),
    "pipeline fill": (200, 200, 200),
    "total": (43136, 28990, 22408),
}

STEP_ORDER = ["pass 1", "peak and interpolation", "pass 2", "solver, transfers included",
              "pass 3", "results", "pipeline fill", "total"]


def pass1_groups(units):
    groups = []
    first = -MAX_LAG
    while first <= MAX_LAG:
        last = min(first + units - 1, MAX_LAG)
        start = max(0, first)
        stop = min(CAPTURE_SAMPLES - 1, CAPTURE_SAMPLES - 1 + last)
        groups.append((first, last, stop - start + 1))
        first += units
    return groups


def pass1_cycles(units):
    return sum(length for _, _, length in pass1_groups(units))


def striped_cycles(units, products):
    rounds, remaining = divmod(CAPTURE_SAMPLES, units)
    return rounds * products + math.ceil(products * remaining / units)


def pass3_cycles(units):
    # A leftover sample keeps its own unit for all four products.
    rounds, remaining = divmod(CAPTURE_SAMPLES, units)
    return (rounds + (1 if remaining else 0)) * PASS3_PRODUCTS


def budget(units):
    steps = {
        "pass 1": pass1_cycles(units),
        "peak and interpolation": FIXED_STEPS["peak and interpolation"],
        "pass 2": striped_cycles(units, PASS2_PRODUCTS),
        "solver, transfers included": FIXED_STEPS["solver, transfers included"],
        "pass 3": pass3_cycles(units),
        "results": FIXED_STEPS["results"],
        "pipeline fill": FIXED_STEPS["pipeline fill"],
    }
    steps["total"] = sum(steps.values())
    return steps


def split_last_group_saving(units):
    first, last, length = pass1_groups(units)[-1]
    lags = last - first + 1
    return length - math.ceil(length * lags / units)


def main():
    budgets = {units: budget(units) for units in UNIT_CHOICES}

    # print the table
    print(f"{'Step':28s}" + "".join(f"{f'{u} units':>12s}" for u in UNIT_CHOICES))
    for step in STEP_ORDER:
        print(f"{step:28s}" + "".join(f"{budgets[u][step]:>12,d}" for u in UNIT_CHOICES))

    # show the pass 1 groups at three units
    print()
    print("pass 1 groups at 3 units (first lag, last lag, cycles):")
    groups = pass1_groups(3)
    print("  " + ", ".join(f"{a}..{b}:{n}" for a, b, n in groups))
    print(f"  splitting the last group by thirds would save {split_last_group_saving(3)} cycles")
    print(f"  margin to the 29,000-cycle limit: {29000 - budgets[3]['total']} cycles")

    # compare with the planned budget
    print()
    mismatches = 0
    for step in STEP_ORDER:
        for column, units in enumerate(UNIT_CHOICES):
            planned = PLAN_TABLE[step][column]
            if budgets[units][step] != planned:
                mismatches += 1
                print(f"MISMATCH {step} at {units} units: model {budgets[units][step]:,d}, "
                      f"plan {planned:,d}")
    if mismatches:
        print(f"{mismatches} figures differ from the planned budget")
        return 1
    print("every figure matches the planned budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
