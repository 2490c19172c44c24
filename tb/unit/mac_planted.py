#!/usr/bin/env python3
# ============================================================================
# mac_planted.py : MAC and register testbenches, clean and with planted bugs
# ============================================================================
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests/cases/mac/planted_bugs.txt"

COMMON = ["rtl/common/cdc_capture.sv", "rtl/common/sync_bit.sv", "rtl/common/reset_sync.sv",
          "rtl/common/sync_fifo.sv", "rtl/common/async_fifo.sv", "rtl/common/handshake_bridge.sv"]

SOURCES = {
    "gmac_tb": ["rtl/common/rob_pkg.sv", "rtl/mac/mac_pkg.sv"] + COMMON +
               ["tb/models/ecp5_models.sv", "rtl/regs/config_bridge.sv", "rtl/mac/mac_rx.sv",
                "rtl/mac/word_slice.sv", "rtl/mac/mac_tx.sv", "rtl/mac/mac_journal.sv",
                "rtl/mac/gmac.sv",
                "tb/unit/gmac_tb.sv"],
    "reg_block_tb": ["rtl/common/rob_pkg.sv", "rtl/flash/flash_pkg.sv"] + COMMON +
                    ["rtl/common/gray_count_sync.sv",
                     "rtl/regs/config_bridge.sv", "rtl/regs/counter_bank.sv",
                     "rtl/regs/mgmt_server.sv", "rtl/regs/mdio_master.sv",
                     "rtl/regs/reg_block.sv",
                     "tb/unit/reg_block_tb.sv"],
}

RESULT = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)


def run_testbench(name, work, replaced=None, defines=()):
    """Builds and runs one testbench; returns (built, passed, summary line)."""
    replaced = replaced or {}
    files = [str(replaced.get(f, ROOT / f)) for f in SOURCES[name]]
    objects = work / "obj"
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--output-split", "0", "--output-split-cfuncs", "0", "--top-module", name, "-Mdir", str(objects)] + [f"-D{d}" for d in defines] + files,
        capture_output=True, text=True, cwd=ROOT, timeout=900)
    if build.returncode != 0:
        return False, False, "build failed: " + build.stderr.strip().splitlines()[-1]
    try:
        run = subprocess.run([str(objects / f"V{name}")], capture_output=True, text=True,
                             cwd=ROOT, timeout=900)
    except subprocess.TimeoutExpired:
        return True, False, "timed out"
    found = RESULT.findall(run.stdout)
    if not found:
        return True, False, "no result line"
    passed, failed = (int(x) for x in found[-1])
    return (True, run.returncode == 0 and failed == 0 and passed > 0,
            f"{passed} passed, {failed} failed")


def clean(build):
    ok = True
    for name in SOURCES:
        for defines in ((), ("CDC_JITTER",)):
            label = name + (" with CDC_JITTER" if defines else "")
            work = build / (name + ("_jitter" if defines else ""))
            shutil.rmtree(work, ignore_errors=True)
            work.mkdir(parents=True)
            built, passed, summary = run_testbench(name, work, defines=defines)
            print(f"{label}: {summary}")
            ok = ok and built and passed
    return ok


def planted(build):
    rows = []
    for line in TABLE.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = [f.strip() for f in line.split(" | ")]
        if len(fields) != 4:
            print(f"bad row: {line}")
            return False
        rows.append(fields)

    def plant(number, row):
        name, path, original, bug = row
        work = build / f"bug{number:02d}"
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        text = (ROOT / path).read_text()
        if text.count(original) != 1:
            return number, f"bug {number}: original text not found once in {path}", False
        copy = work / pathlib.Path(path).name
        copy.write_text(text.replace(original, bug))
        # a planted bug that does not build tells nothing, so it counts as missed
        built, passed, summary = run_testbench(name, work, {path: copy})
        verdict = "caught" if built and not passed else "missed"
        return number, f"bug {number} ({name}, {path}): {verdict}, {summary}", verdict == "caught"

    # Each build uses two Verilator threads, so JOBS rows take about twice as
    # many cores.
    jobs = int(os.environ.get("MAC_PLANTED_JOBS", "4"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = sorted(pool.map(lambda item: plant(*item), enumerate(rows, 1)))
    caught = 0
    for _, line, was_caught in results:
        print(line)
        caught += was_caught
    print(f"{caught} of {len(rows)} planted bugs caught")
    return caught == len(rows) and len(rows) > 0


def main():
    mode = sys.argv[1] if len(sys.argv) > 1 else "clean"
    build = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else ROOT / "build/mac/units")
    ok = clean(build) if mode == "clean" else planted(build)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
