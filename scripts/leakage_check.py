#!/usr/bin/env python3
# ------------------------------------------------------------------
# leakage_check.py  Leakage reduction of a revision against its base
# ------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"FAIL   leakage_check: {message}")
    sys.exit(1)


# Total and the header lines that name the method, of one report of
# leakage.tcl
def read_report(path):
    total = None
    method = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("# Standard-cell leakage") or line.startswith("# libraries"):
                method.append(line.strip())
            found = re.match(r"^LEAKAGE total_uw (\S+)$", line.strip())
            if found:
                if total is not None:
                    raise ValueError(f"{path} gives its total twice")
                total = float(found.group(1))
    if total is None or total <= 0:
        raise ValueError(f"{path} gives no positive total")
    if len(method) != 2:
        raise ValueError(f"{path} does not name its method and libraries")
    return total, method


def main():
    parser = argparse.ArgumentParser(description="Compare the SS leakage of a revision with its base.")
    parser.add_argument("--base", required=True, help="report of the base")
    parser.add_argument("--new", required=True, help="report of the revision")
    parser.add_argument("--reduction", type=float, required=True, help="least reduction, percent")
    arguments = parser.parse_args()

    try:
        base, base_method = read_report(arguments.base)
        new, new_method = read_report(arguments.new)
    except (OSError, ValueError) as error:
        fail(str(error))
    if base_method != new_method:
        fail(f"{arguments.base} and {arguments.new} were measured by different methods")

    reduction = 100 * (base - new) / base
    passed = reduction >= arguments.reduction
    print(f"{'PASS' if passed else 'FAIL':<6} leakage_check  new {new:.3f} uW against base {base:.3f} uW, "
          f"{reduction:.1f}% lower, at least {arguments.reduction:g}% required")
    print(f"       base {arguments.base}")
    print(f"       new  {arguments.new}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
