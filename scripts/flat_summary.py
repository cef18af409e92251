#!/usr/bin/env python3
"""Flat timing results of every mode and corner"""

import pathlib
import re
import sys

RESULT = re.compile(
    r"^flat: result (\w+) (\w+) setup_wns (-?[\d.]+) setup_tns (-?[\d.]+) setup_failing (\d+) "
    r"hold_wns (-?[\d.]+) hold_tns (-?[\d.]+) hold_failing (\d+) unannotated (\d+)$")


def judge(log):
    if not log.exists():
        return f"{log.stem}: FAIL, no log {log}"
    lines = log.read_text(errors="replace").splitlines()
    results = [RESULT.match(line) for line in lines if line.startswith("flat: result")]
    if len(results) != 1 or results[0] is None:
        reasons = [line for line in lines if line.startswith("flat: FAIL")] or ["no result line that parses"]
        return f"{log.stem}: FAIL, {reasons[-1].removeprefix('flat: FAIL, ')} ({log})"
    mode, corner, *figures = results[0].groups()
    setup_wns, setup_tns, setup_failing, hold_wns, hold_tns, hold_failing, unannotated = map(float, figures)
    clean = min(setup_wns, setup_tns, hold_wns, hold_tns) >= 0 and setup_failing + hold_failing + unannotated == 0
    return (f"{mode} {corner}: setup WNS {setup_wns:.1f} ps TNS {setup_tns:.1f} ps ({setup_failing:.0f} failing), "
            f"hold WNS {hold_wns:.1f} ps TNS {hold_tns:.1f} ps ({hold_failing:.0f} failing), "
            f"{unannotated:.0f} unannotated: {'PASS' if clean else 'FAIL'}")


def main():
    lines = [judge(pathlib.Path(name)) for name in sys.argv[1:]]
    for line in lines:
        print(f"flat-timing: {line}")
    failed = sum(not line.endswith(": PASS") for line in lines)
    if failed or not lines:
        print(f"flat-timing: FAIL, {failed} of {len(lines)} mode and corner runs failed")
        return 1
    print(f"flat-timing: PASS, {len(lines)} mode and corner runs clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
