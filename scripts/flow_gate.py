#!/usr/bin/env python3
"""Flow gate of a routed level."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"gate: FAIL {message}")
    return 1


def count_unrouted(def_path):
    text = def_path.read_text()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{def_path} has no NETS section")
    unrouted = []
    nets = 0
    for entry in match.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        nets += 1
        name = entry.split()[1]
        connections = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry.split("+")[0]))
        if connections >= 2 and "ROUTED" not in entry:
            unrouted.append(name)
    if nets == 0:
        raise ValueError(f"{def_path} lists no nets")
    return nets, unrouted


def count_violations(drc_path):
    return sum(1 for line in drc_path.read_text().splitlines() if line.strip().startswith("violation"))


def read_slack(log_path):
    text = log_path.read_text()
    setup = re.findall(r"^worst slack max (-?[\d.]+)", text, re.M)
    hold = re.findall(r"^worst slack min (-?[\d.]+)", text, re.M)
    if not setup or not hold:
        raise ValueError(f"{log_path} gives no worst slack")
    return float(setup[-1]), float(hold[-1])


def pending_keys(pending_path):
    keys = set()
    if pending_path.exists():
        for line in pending_path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--drc", required=True, type=Path)
    parser.add_argument("--log", required=True, type=Path, nargs="+")
    parser.add_argument("--pending", default=Path("signoff/pending"), type=Path)
    args = parser.parse_args()

    for path in [args.def_path, args.drc, *args.log]:
        if not path.exists():
            return fail(f"{path} is missing")

    failures = 0
    print(f"gate: {args.level} from {args.def_path}")

    # Unrouted nets
    try:
        nets, unrouted = count_unrouted(args.def_path)
    except ValueError as error:
        return fail(str(error))
    pending = pending_keys(args.pending)
    routing_listed = f"{args.level}:routing" in pending
    print(f"gate: {len(unrouted)} of {nets} nets unrouted")
    if unrouted:
        if routing_listed:
            print(f"gate: unrouted nets listed as {args.level}:routing in {args.pending}, first {unrouted[:5]}")
        else:
            failures += fail(f"unrouted nets that {args.pending} does not list, first {unrouted[:5]}")

    # Router DRC, unless the pending list holds the level's routing
    violations = count_violations(args.drc)
    print(f"gate: {violations} router DRC violations in {args.drc}")
    if violations:
        if routing_listed:
            print(f"gate: router DRC violations listed as {args.level}:routing in {args.pending}")
        else:
            failures += fail(f"router DRC violations that {args.pending} does not list")

    # Slack, unless the pending list holds the level's slack
    for log in args.log:
        try:
            setup, hold = read_slack(log)
        except ValueError as error:
            return fail(str(error))
        print(f"gate: {log}: setup {setup:.2f} ps, hold {hold:.2f} ps")
        if min(setup, hold) < 0:
            # A miss that sign-off also finds stands under its own slack row, one that only the flow's report
            # shows under the gate's own key
            listed = [key for key in (f"{args.level}:slack", f"{args.level}-flow-slack") if key in pending]
            if listed:
                print(f"gate: negative slack listed as {listed[0]} in {args.pending}")
            else:
                failures += fail(f"negative slack in {log} that {args.pending} does not list")

    print(f"gate: {args.level} {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
