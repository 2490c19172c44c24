#!/usr/bin/env python3
# ============================================================================
# sim_summary.py : verdict of a top-level run list against its known misses
# ============================================================================
"""Summarize the logs of one run list of the top-level testbench.

Every case named in the list must report a verdict. A failing case passes the
summary only when the known-miss list names it or its run, and a listed case
that passes fails the summary, so the list always matches what the card does.
A run is named when one case runs in several runs and only some of them fail.
"""
import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"case (\S+): (pass|FAIL)")


def read_list(path):
    runs = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        runs.append((fields[0], fields[1].split(",")))
    return runs


def read_misses(path):
    misses = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                name, _, reason = line.strip().partition(" ")
                misses[name] = reason.strip()
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case_list")
    parser.add_argument("log_folder")
    parser.add_argument("--known-misses")
    args = parser.parse_args()

    misses = read_misses(args.known_misses)
    passed, unexpected, listed = 0, [], []
    runs = read_list(args.case_list)
    if not runs:
        print("sim_summary: the case list is empty")
        return 1
    for run, cases in runs:
        log = Path(args.log_folder) / f"{run}.log"
        text = log.read_text(errors="replace") if log.exists() else ""
        verdicts = dict(VERDICT.findall(text))
        exit_zero = "\nexit 0" in text
        for case in cases:
            verdict = verdicts.get(case)
            name = run if run in misses else case
            if verdict == "pass":
                if name in misses:
                    unexpected.append(f"{name}: passes but is listed as a known miss")
                else:
                    passed += 1
            elif verdict == "FAIL" and name in misses:
                listed.append(name)
            else:
                reason = "failed" if verdict == "FAIL" else "gave no verdict"
                unexpected.append(f"{case}: {reason}, see {log}")
        if not exit_zero and all(verdicts.get(case) == "pass" for case in cases):
            unexpected.append(f"{run}: run ended with an error, see {log}")

    for case in listed:
        print(f"known miss, failed as listed: {case} ({misses[case]})")
    for line in unexpected:
        print(f"FAIL {line}")
    print(f"{passed} passed, {len(unexpected)} failed")
    return 1 if unexpected or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
