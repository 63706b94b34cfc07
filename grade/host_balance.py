#!/usr/bin/env python3

import argparse
import csv
import itertools
import sys

# DELAY CELLS
# Delay of each master at the fast and the slow corner, from the kit's
# Liberty tables at a sharp input and a load of about 23 fF, with the
# sign-off's 5% derates: early at the fast corner, late at the slow one.
DELAY_NS = {
    "sg13g2_buf_1": (0.098, 0.229),
    "sg13g2_buf_2": (0.111, 0.250),
    "sg13g2_dlygate4sd1_1": (0.139, 0.343),
    "sg13g2_dlygate4sd2_1": (0.178, 0.428),
    "sg13g2_dlygate4sd3_1": (0.307, 0.744),
}
START = ("sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd1_1", "sg13g2_buf_1")
# The project's hold bar at the fast corner, and a guard for the balance's
# own timing, which read host_data[7] 11 ps above the sign-off's (0.109
# against 0.098 ns on ring-1.3).
HOLD_BAR_NS = 0.10
HOLD_GUARD_NS = 0.015


def slacks(path, check):
    found = {}
    with open(path) as text:
        for row in csv.DictReader(text, delimiter="\t"):
            if row["check"] == check and row["mode"] == "func":
                found[row["endpoint"]] = float(row["slack_ns"])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    args = parser.parse_args()

    setup = slacks(args.slow, "setup")
    hold = slacks(args.fast, "hold")
    start_fast = sum(DELAY_NS[cell][0] for cell in START)
    start_slow = sum(DELAY_NS[cell][1] for cell in START)
    print("# port\tmasters from the register to the pad\tsetup_slow\thold_fast\tpredicted_setup\tpredicted_hold")
    for port in args.ports:
        if port not in setup or port not in hold:
            sys.exit(f"no setup or hold path to {port}")

        # The window is shared so that setup at the slow corner and hold
        # above its bar at the fast corner keep margins in the ratio of the
        # corners' delays, and the inserted chain stays where it serves.
        best = None
        chains = [START] + [chain for chain in itertools.product(DELAY_NS, repeat=len(START)) if chain != START]
        for chain in chains:
            new_hold = hold[port] + sum(DELAY_NS[cell][0] for cell in chain) - start_fast
            new_setup = setup[port] - sum(DELAY_NS[cell][1] for cell in chain) + start_slow
            margin = min(new_setup, 2.4 * (new_hold - HOLD_BAR_NS - HOLD_GUARD_NS))
            if best is None or margin > best[0] + 0.005:
                best = (margin, chain, new_setup, new_hold)
        margin, chain, new_setup, new_hold = best
        print(f"{port}\t" + "\t".join(chain) + f"\t# {setup[port]:.3f}\t{hold[port]:.3f}\t{new_setup:.3f}\t{new_hold:.3f}")


if __name__ == "__main__":
    main()
