#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import make_cases
import ufd_model
import workload

CASE = "swoff_clocked"
ROUNDS = 6


# Detection events written directly in each round, by rule per mesh row.
def rows_segment(rules):
    load = workload.Workload(9)
    for t in range(ROUNDS):
        load.add_events([(r, c) for r, c in load.patch.positions if r in rules and rules[r](c, t)])
    return workload.Segment(load, row_active=False)


# Row 3 full and every third vertex of row 2 give each vertex of row 4 a piece of its own, so that all 16 slots of
# tiles 1 and 3 are filled and hang in the arbiter's forest. Row 4 full with alternate vertices of rows 1 and 3
# does the same for tiles 0 and 2, up to OVERFLOW.
def segments():
    return [
        rows_segment({2: lambda c, t: (c + t) % 3 == 0, 3: lambda c, t: True}),
        rows_segment({1: lambda c, t: (c + t) % 2 == 0, 3: lambda c, t: (c + t) % 2 == 0, 4: lambda c, t: True}),
    ]


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the d = 9 rounds that fill every slot of the lower row")
    parser.add_argument("--out", required=True, help="folder of the cases")
    parser.add_argument("--window", type=int, help="window depth (default: from the RTL package)")
    args = parser.parse_args(argv)
    window = args.window or ufd_model.read_window()
    files = make_cases.case_files(CASE, segments(), window)
    make_cases.write(files, args.out)
    print("wrote %d files of case %s at WINDOW %d into %s" % (len(files), CASE, window, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
