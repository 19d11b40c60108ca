#!/usr/bin/env python3
# ==============================================================================
# stage_slack.py          Slack in the reports of the stages after the hold stage
# ==============================================================================
# Usage: scripts/stage_slack.py REPORT...
#
# Each REPORT is a stage report written by stage_report (flow/procs.tcl):
# one "key value" pair a line, with the stage's name, cell count, cell area,
# worst setup slack, total negative setup slack and worst hold slack in ps,
# timed on the stage's own extraction at both corners. The hold stage and the
# finish must leave no negative slack: the hold stage's fallback routes the
# whole die after its hold repair and does not repair hold again, so only
# this check stops a build that fell back with a hold miss (runs.csv run 93
# ended at -3.7 ps). The ECO's own report is not given here, since its hold
# misses are the hold stage's input.
#
# Prints one PASS or FAIL line an item and STAGE SLACK PASS or FAIL. A missing
# file, a missing or repeated key, an unknown key or an unparsed line fails.

import math
import sys

KEYS = ("stage", "cells", "cell_area_um2", "worst_setup_ps", "total_setup_ps", "worst_hold_ps")
SLACKS = ("worst_setup_ps", "total_setup_ps", "worst_hold_ps")


def read_report(path):
    """Return the report's pairs, or a list of problems."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        return None, [f"cannot read {path}: {error.strerror}"]
    pairs, problems = {}, []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or fields[0] not in KEYS:
            problems.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        if fields[0] in pairs:
            problems.append(f"{path}:{number}: {fields[0]} given twice")
            continue
        pairs[fields[0]] = fields[1]
    for key in KEYS:
        if key not in pairs:
            problems.append(f"{path}: no {key}")
    return pairs, problems


def main(paths):
    if not paths:
        print("FAIL no stage report given")
        print("STAGE SLACK FAIL")
        return 1
    failed = False
    for path in paths:
        pairs, problems = read_report(path)
        for problem in problems:
            print(f"FAIL {problem}")
            failed = True
        if problems:
            continue
        stage = pairs["stage"]
        for key in SLACKS:
            text = pairs[key]
            try:
                value = float(text)
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                print(f"FAIL {stage} {key:<15} '{text}' is not a finite slack")
                failed = True
            elif value < 0:
                print(f"FAIL {stage} {key:<15} {value:8.1f} ps  target at least 0 ps")
                failed = True
            else:
                print(f"PASS {stage} {key:<15} {value:8.1f} ps  target at least 0 ps")
    print("STAGE SLACK FAIL" if failed else "STAGE SLACK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
