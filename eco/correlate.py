# ============================================================================
# correlate.py: the ECO's timing sessions against sign-off's, endpoint by
# endpoint, and the margins that follow
# ============================================================================
#
#   python3 eco/correlate.py SIGNOFF_TIMING_DIR --func FUNC.tsv --shift SHIFT.tsv
#       [--setup-corners SS TT FF] [--hold-corners SS TT FF]
#
# SIGNOFF_TIMING_DIR is the timing folder of a sign-off run on the same
# database (MODE/CORNER/sta.tsv, lines 'slack max|min ROLE PORT SLACK_NS
# ENDPOINT STARTPOINT'); FUNC.tsv and SHIFT.tsv are written by
# eco/correlate.tcl. For each mode, corner and check the script prints how
# many endpoints both timed, how many only one of them timed, and the
# difference ECO minus sign-off (positive: the ECO's session is
# optimistic). The margin of setup (of hold) is the largest optimistic
# difference over both modes at the setup (hold) corners named, rounded up
# to the next ps. With --start, sign-off's report.json (beside its timing
# folder) must list that database among its inputs with the same content.
# An endpoint that only one side times, an empty file, a missing file or
# another database fails (exit status 1).

import argparse
import hashlib
import json
import math
import os
import sys


def signoff_slacks(path, side):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            pin = fields[5]
            slack = float(fields[4]) * 1000.0
            slacks[pin] = min(slack, slacks.get(pin, math.inf))
    return slacks


def eco_slacks(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            check, corner, slack, pin = line.rstrip("\n").split("\t")
            slacks.setdefault((check, corner.upper()), {})[pin] = float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser(description="ECO timing against sign-off timing")
    parser.add_argument("timing", help="sign-off's timing folder of the same database")
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--setup-corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--hold-corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--start", help="the database both sides timed")
    args = parser.parse_args()
    if args.start:
        with open(os.path.join(args.timing, "..", "report.json")) as stream:
            inputs = json.load(stream).get("inputs", {})
        with open(args.start, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
        if inputs.get(args.start) != digest:
            print(f"correlate: FAIL: sign-off's run in {args.timing} did not read {args.start} as it is now")
            return 1
    judged = {"setup": [c.upper() for c in args.setup_corners],
              "hold": [c.upper() for c in args.hold_corners]}

    worst = {"setup": -math.inf, "hold": -math.inf}
    failed = False
    print(f"{'mode':<6} {'check':<6} {'corner':<6} {'both':>7} {'only eco':>9} {'only so':>8} "
          f"{'eco-so min':>11} {'eco-so max':>11}  most optimistic endpoint")
    for mode, path in (("func", args.func), ("shift", args.shift)):
        mine = eco_slacks(path)
        if not mine:
            print(f"correlate: {path} holds no slack")
            failed = True
        for (check, corner), ours in sorted(mine.items()):
            side = "max" if check == "setup" else "min"
            theirs = signoff_slacks(os.path.join(args.timing, mode, corner, "sta.tsv"), side)
            both = [pin for pin in ours if pin in theirs]
            only_eco = len(ours) - len(both)
            only_so = len(theirs) - len(both)
            if only_eco or only_so or not both:
                failed = True
                print(f"{mode:<6} {check:<6} {corner:<6} {len(both):>7} {only_eco:>9} {only_so:>8}")
                continue
            diffs = sorted((ours[pin] - theirs[pin], pin) for pin in both)
            if corner in judged[check]:
                worst[check] = max(worst[check], diffs[-1][0])
            print(f"{mode:<6} {check:<6} {corner:<6} {len(both):>7} {only_eco:>9} {only_so:>8} "
                  f"{diffs[0][0]:>11.2f} {diffs[-1][0]:>11.2f}  {diffs[-1][1]}")
    for check in ("setup", "hold"):
        if worst[check] == -math.inf:
            print(f"correlate: no {check} slack at {' '.join(judged[check])}")
            failed = True
            continue
        margin = max(0, math.ceil(round(worst[check], 2)))
        print(f"margin {check} at {' '.join(judged[check])}: largest optimistic difference "
              f"{worst[check]:.2f} ps, margin {margin} ps")
    if failed:
        print("correlate: FAIL")
        return 1
    return 0


sys.exit(main())
