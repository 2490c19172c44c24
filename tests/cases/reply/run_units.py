#!/usr/bin/env python3
# ============================================================================
# run_units.py : engine and reply unit testbenches, with planted bugs
# ============================================================================
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, os.environ.get("BUILD", "build"), "reply", "units")
BUG_LIST = os.path.join(os.path.dirname(os.path.abspath(__file__)), "planted_bugs.txt")

SOURCES = {
    "request_engine": ["rtl/common/rob_pkg.sv", "rtl/common/sync_fifo.sv",
                       "rtl/engine/request_engine.sv", "tb/unit/request_engine_tb.sv"],
    "reply_assembler": ["rtl/common/rob_pkg.sv", "rtl/reply/reply_assembler.sv",
                        "tb/unit/reply_assembler_tb.sv"],
}


def run_testbench(unit, work, overrides):
    """Build and run one testbench; return (passed, last line)."""
    os.makedirs(work, exist_ok=True)
    files = [overrides.get(f, os.path.join(ROOT, f)) for f in SOURCES[unit]]
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-j", "2", "--Mdir", os.path.join(work, "obj_dir"), "--top-module", unit + "_tb",
         "-o", "tb"] + files, capture_output=True, text=True, timeout=900)
    if build.returncode != 0:
        return False, "build failed: " + build.stderr.strip().splitlines()[0]
    try:
        run = subprocess.run([os.path.join(work, "obj_dir", "tb")], capture_output=True,
                             text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return False, "timeout"
    summary = [l for l in run.stdout.splitlines() if l.endswith("failed")]
    line = summary[-1] if summary else "no summary line"
    return run.returncode == 0 and line.endswith(" 0 failed"), line


def main():
    failures = 0

    # clean runs must pass
    for unit in SOURCES:
        passed, line = run_testbench(unit, os.path.join(BUILD, unit), {})
        print(f"{unit:16s} clean        {'pass' if passed else 'FAIL'}  {line}")
        failures += not passed
    if "--clean-only" in sys.argv[1:]:
        print(f"{2 - failures} passed, {failures} failed")
        return 1 if failures else 0

    # every planted bug must make its testbench fail
    with open(BUG_LIST) as handle:
        rows = [l.rstrip("\n") for l in handle if l.strip() and not l.startswith("#")]
    for row in rows:
        name, unit, path, original, planted = [f.strip() for f in row.split(" | ")]
        original = original.replace("\\n", "\n")
        planted = planted.replace("\\n", "\n")
        text = open(os.path.join(ROOT, path)).read()
        if text.count(original) != 1:
            print(f"{unit:16s} {name:12s} FAIL  original text found {text.count(original)} times")
            failures += 1
            continue
        work = os.path.join(BUILD, "planted", name)
        os.makedirs(work, exist_ok=True)
        copy = os.path.join(work, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text.replace(original, planted))
        passed, line = run_testbench(unit, work, {path: copy})
        caught = not passed
        print(f"{unit:16s} {name:16s} {'caught' if caught else 'MISSED'}  {line}")
        failures += not caught

    print(f"{failures} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
