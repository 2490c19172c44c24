#!/usr/bin/env python3
# ============================================================================
# mutate.py : draw planted faults and check that tests catch them
# ============================================================================
"""Planted-fault table and runner.

draw  adds rows to the table: a seeded generator picks a file from the
      targets below, a line where one of the fixed operators applies, and the
      operator. Existing rows are never changed by a draw.
run   applies each active row to a fresh copy of the tracked tree, checks
      that the copy still builds, runs the row's check and fails unless the
      check fails. A row whose line is gone or whose copy does not build is
      reported, and the table must then mark it (status gone or no-build).
find  reports where the line of each active row is now, and fails if the
      text of any is gone.

A row's line is found by its original text. The line number is only a hint
that picks the nearest of several equal lines, so a line that moved keeps
its row. Rows marked gone are never looked for again.
"""
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.tsv"
FIELDS = ["id", "status", "file", "line", "operator", "original", "mutated",
          "check"]

# ============================================================================
# Targets and their checks
# ============================================================================
# file, make target that must fail on a fault in it, build target
TARGETS = [
    ("rtl/dir/directory.sv", "check-directory", "lint"),
    ("rtl/input/input_handler.sv", "check-input_handler", "lint"),
    ("rtl/engine/request_engine.sv", "check-request_engine", "lint"),
    ("rtl/common/async_fifo.sv", "check-async_fifo", "lint"),
    ("constraints/card.lpf", "pins-check", None),
]

# ============================================================================
# Operators
# ============================================================================
RTL_OPERATORS = [
    ("equality_flip", r"(?<![=!<>])==(?!=)", "!="),
    ("inequality_flip", r"!=(?!=)", "=="),
    ("and_to_or", r"&&", "||"),
    ("or_to_and", r"\|\|", "&&"),
    ("less_to_less_equal", r"(?<![<=])<(?![<=])", "<="),
    ("greater_equal_to_greater", r">=", ">"),
    ("plus_to_minus", r"(?<=[\w\)\]] )\+(?= [\w\(])", "-"),
]
LPF_OPERATORS = [
    ("site_move", r'SITE "([A-Z]+)(\d+)"', None),
    ("io_type_swap", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
]
SKIP_LINE = re.compile(r"^\s*(//|#|import|`|localparam|parameter|typedef)")


def code_part(line):
    return line.split("//", 1)[0]


def applicable(path, line):
    found = []
    if path.endswith(".lpf"):
        for name, pattern, _ in LPF_OPERATORS:
            if re.search(pattern, line):
                found.append(name)
        return found
    if SKIP_LINE.match(line):
        return found
    text = code_part(line)
    if not any(keyword in text for keyword in ("assign", "if", "?")):
        return found
    for name, pattern, _ in RTL_OPERATORS:
        if re.search(pattern, text):
            found.append(name)
    return found


def mutate_line(path, line, operator):
    if operator == "site_move":
        match = re.search(LPF_OPERATORS[0][1], line)
        row, number = match.group(1), int(match.group(2))
        return line.replace(match.group(0), f'SITE "{row}{number + 1}"', 1)
    for name, pattern, replacement in RTL_OPERATORS + LPF_OPERATORS:
        if name == operator:
            text = code_part(line)
            mutated = re.sub(pattern, replacement, text, count=1)
            return mutated + line[len(text):]
    raise ValueError(f"unknown operator {operator}")


# ============================================================================
# Table
# ============================================================================
def read_table(table=TABLE):
    if not table.exists():
        return []
    with table.open() as handle:
        rows = [row for row in csv.DictReader(
            (line for line in handle if not line.startswith("#")),
            delimiter="\t")]
    for row in rows:
        if set(row) != set(FIELDS):
            raise SystemExit(f"mutate: malformed row {row}")
    return rows


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        handle.write("# Planted faults, drawn by tools/mutate.py draw; "
                     "rows are only ever added\n")
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t",
                                lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(count, seed):
    rows = read_table()
    generator = random.Random(seed + len(rows))
    targets = [t for t in TARGETS if (ROOT / t[0]).exists()]
    if not targets:
        raise SystemExit("mutate: no target file exists")
    have_lpf = any(r["file"].endswith(".lpf") and r["status"] == "active"
                   for r in rows)
    added = 0
    while added < count:
        if not have_lpf and any(t[0].endswith(".lpf") for t in targets):
            target = next(t for t in targets if t[0].endswith(".lpf"))
            have_lpf = True
        else:
            target = generator.choice([t for t in targets
                                       if not t[0].endswith(".lpf")])
        lines = (ROOT / target[0]).read_text().splitlines()
        candidates = [(number, ops) for number, line in enumerate(lines, 1)
                      for ops in [applicable(target[0], line)] if ops]
        if not candidates:
            continue
        number, ops = generator.choice(candidates)
        operator = generator.choice(ops)
        original = lines[number - 1]
        mutated = mutate_line(target[0], original, operator)
        if mutated == original:
            continue
        rows.append({"id": f"M{len(rows) + 1:03d}", "status": "active",
                     "file": target[0], "line": str(number),
                     "operator": operator, "original": original.strip(),
                     "mutated": mutated.strip(), "check": target[1]})
        added += 1
    write_table(rows)
    for row in rows[-count:]:
        print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}")


# ============================================================================
# Line of a row
# ============================================================================
def find_line(lines, row):
    hint = int(row["line"])
    matches = [number for number, line in enumerate(lines, 1)
               if line.strip() == row["original"]]
    if not matches:
        return None
    return min(matches, key=lambda number: (abs(number - hint), number))


def find(table, root):
    rows = [row for row in read_table(table) if row["status"] == "active"]
    if not rows:
        print(f"mutate: no active row in {table}")
        return 1
    gone = 0
    for row in rows:
        path = root / row["file"]
        if not path.is_file():
            print(f"{row['id']:6s} gone      {row['file']} does not exist")
            gone += 1
            continue
        number = find_line(path.read_text().splitlines(), row)
        if number is None:
            print(f"{row['id']:6s} gone      {row['file']}: text no longer present")
            gone += 1
        elif number != int(row["line"]):
            print(f"{row['id']:6s} moved     {row['file']}:{row['line']} is now line {number}")
        else:
            print(f"{row['id']:6s} in place  {row['file']}:{number}")
    print(f"{len(rows) - gone} found, {gone} gone")
    return 1 if gone else 0


# ============================================================================
# Run
# ============================================================================
def tracked_files():
    result = subprocess.run(["git", "ls-files"], cwd=ROOT, text=True,
                            capture_output=True, check=True)
    return [line for line in result.stdout.splitlines() if line]


def build_target(check):
    for _, target_check, build in TARGETS:
        if target_check == check:
            return build
    return None


def copy_tree(work):
    if work.exists():
        shutil.rmtree(work)
    for name in tracked_files():
        source = ROOT / name
        if source.is_file():
            destination = work / name
            destination.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, destination)
    (work / "build").mkdir(exist_ok=True)


# A copy is made with its own build folder. The flags of a calling make are
# dropped, because a BUILD given on its command line would otherwise reach
# the make of every copy and point them all at one folder.
def copy_environment(work):
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    environment["BUILD"] = str(work / "build")
    return environment


def run_check(work, check, log_name):
    environment = copy_environment(work)
    try:
        result = subprocess.run(["make", "-s", check], cwd=work,
                                env=environment, capture_output=True,
                                text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        (work / log_name).write_text("check timed out\n")
        return None
    (work / log_name).write_text(result.stdout + result.stderr)
    return result.returncode


def run_baseline(check, build_root):
    work = build_root / f"clean-{check}"
    copy_tree(work)
    status = run_check(work, check, "check.log")
    return check, status


def run_row(row, build_root):
    work = build_root / row["id"]
    copy_tree(work)

    path = work / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    number = find_line(lines, row)
    if number is None:
        return row["id"], "gone", "text no longer present"
    indent = lines[number - 1][:len(lines[number - 1]) -
                               len(lines[number - 1].lstrip())]
    lines[number - 1] = indent + row["mutated"] + "\n"
    path.write_text("".join(lines))

    environment = copy_environment(work)
    build = build_target(row["check"])
    if build:
        result = subprocess.run(["make", "-s", build], cwd=work,
                                env=environment, capture_output=True,
                                text=True, timeout=900)
        if result.returncode != 0:
            return row["id"], "no-build", result.stdout[-400:] + result.stderr[-400:]
    status = run_check(work, row["check"], "check.log")
    if status is None:
        return row["id"], "timeout", "check timed out, undecided"
    if status == 0:
        return row["id"], "survived", "check passed"
    return row["id"], "caught", f"check exit {status}, log {work / 'check.log'}"


def run(jobs, build_root):
    rows = [row for row in read_table() if row["status"] == "active"]
    if len(rows) < 3:
        print(f"mutate: {len(rows)} active rows, at least 3 are required")
        return 1
    if not any(row["file"].endswith(".lpf") for row in rows):
        print("mutate: no active row in the constraints")
        return 1
    build_root.mkdir(parents=True, exist_ok=True)
    failures = 0

    # every check must pass on the unchanged tree first
    checks = sorted({row["check"] for row in rows})
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for check, status in pool.map(lambda c: run_baseline(c, build_root), checks):
            print(f"clean  {'pass' if status == 0 else 'FAIL'}      {check}")
            if status != 0:
                failures += 1
    if failures:
        print(f"0 passed, {failures} failed")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for identifier, verdict, detail in pool.map(
                lambda row: run_row(row, build_root), rows):
            print(f"{identifier:6s} {verdict:9s} {detail.strip().splitlines()[-1] if detail.strip() else ''}")
            if verdict != "caught":
                failures += 1
    caught = len(rows) - failures
    print(f"{caught} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, default=20261220)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=3)
    run_parser.add_argument("--build", default=str(ROOT / "build" / "mutants"))
    find_parser = sub.add_parser("find")
    find_parser.add_argument("--table", default=str(TABLE))
    find_parser.add_argument("--root", default=str(ROOT))
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed)
        return 0
    if args.command == "find":
        return find(Path(args.table), Path(args.root))
    return run(args.jobs, Path(args.build).resolve())


if __name__ == "__main__":
    sys.exit(main())
