#!/usr/bin/env python3
# ============================================================================
# hold_report.py : hold check of nextpnr runs
# ============================================================================
"""Report hold violations of nextpnr-ecp5 runs, per log and per SDF.

nextpnr-ecp5 0.11.1 analyses hold after routing but prints nothing about it
when no path violates. A log therefore passes only when its post-route timing
section is present and holds no hold violation. An SDF of the routed design,
when given, is timed here as well, so the worst hold slack is known even for a
clean run.
"""

import argparse
import collections
import re
import sys

ROUTED = re.compile(r"^Info: Routing complete\.")
FMAX = re.compile(r"Max frequency for clock|No Fmax available")
PATHS = re.compile(r"Critical path report for")
COUNT = re.compile(r"(\d+) Hold/min time violations? \(showing")
HEADER = re.compile(r"Hold/min time violation for (?:clock|path) '([^']*)'(?: -> '([^']*)')?")
HOLD_STEP = re.compile(r"^Info:\s+hold\s+(-?[\d.]+)\s+(-?[\d.]+)\s+Source (\S+)")
PATH_END = re.compile(r"^Info: -?[\d.]+ ns logic, -?[\d.]+ ns routing")
SHOWN = 10


class ReportError(Exception):
    pass


# ============================================================================
# nextpnr log
# ============================================================================
def read_log(path):
    """Hold violations of the post-route timing section of one log."""
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: cannot read log ({error})")

    routed = [i for i, line in enumerate(lines) if ROUTED.match(line)]
    if not routed:
        raise ReportError(f"{path}: routing did not complete, no post-route timing")
    # Hold violations are printed with the path reports, so both the
    # frequency summary and the path reports must follow the routing.
    section = lines[routed[-1] + 1:]
    if not any(FMAX.search(line) for line in section) or not any(PATHS.search(line) for line in section):
        raise ReportError(f"{path}: no post-route timing section with path reports")

    counts = [int(m.group(1)) for m in (COUNT.search(line) for line in section) if m]
    if len(counts) > 1:
        raise ReportError(f"{path}: {len(counts)} hold summaries after routing")
    count = counts[0] if counts else 0

    violations = []
    current = None
    for line in section:
        header = HEADER.search(line)
        if header:
            current = {"clocks": " -> ".join(g for g in header.groups() if g), "slack": None}
            violations.append(current)
            continue
        if current is None:
            continue
        step = HOLD_STEP.match(line)
        if step:
            current["slack"] = float(step.group(2))
            current["endpoint"] = step.group(3)
        elif PATH_END.match(line):
            current = None

    if len(violations) != min(count, SHOWN) or any(v["slack"] is None for v in violations):
        raise ReportError(f"{path}: hold summary of {count} violations does not match "
                          f"{len(violations)} path reports")
    return count, violations


# ============================================================================
# SDF of the routed design
# ============================================================================
TRIPLE = r"\((-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?)\)"
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]*)"\)')
INSTANCE = re.compile(r"^\s*\(INSTANCE ?(.*)\)\s*$")
INTERCONNECT = re.compile(rf"^\s*\(INTERCONNECT (\S+) (\S+) {TRIPLE} {TRIPLE}\)")
IOPATH = re.compile(rf"^\s*\(IOPATH (\S+) (\S+) {TRIPLE} {TRIPLE}\)")
SETUPHOLD = re.compile(rf"^\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                       rf"{TRIPLE} {TRIPLE}\)")
HOLD = re.compile(rf"^\s*\(HOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) {TRIPLE}\)")
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    match = re.match(r"^(.*?)(?<!\\)/([^/]*)$", text)
    if not match:
        raise ReportError(f"pin '{text}' has no instance")
    return unescape(match.group(1)), match.group(2)


class Sdf:
    def __init__(self, path):
        self.path = path
        self.pins = {}
        self.names = []
        self.fanout = collections.defaultdict(list)
        self.fanin = collections.defaultdict(list)
        self.launch = []
        self.checks = {}
        try:
            handle = open(path)
        except OSError as error:
            raise ReportError(f"{path}: cannot read SDF ({error})")
        with handle:
            self.parse(handle)
        if not self.checks or not self.fanin:
            raise ReportError(f"{path}: no interconnect or timing checks")

    def pin(self, instance, port):
        key = f"{instance}/{port}"
        if key not in self.pins:
            self.pins[key] = len(self.names)
            self.names.append(key)
        return self.pins[key]

    def parse(self, handle):
        instance = None
        paths = []
        for line in handle:
            match = INTERCONNECT.match(line)
            if match:
                source = self.pin(*split_pin(match.group(1)))
                sink = self.pin(*split_pin(match.group(2)))
                low, high = delay_range(match.groups()[2:])
                self.fanout[source].append((sink, low, high))
                self.fanin[sink].append((source, low, high))
                continue
            match = IOPATH.match(line)
            if match:
                paths.append((instance, match.group(1), match.group(2), *delay_range(match.groups()[2:])))
                continue
            match = SETUPHOLD.match(line) or HOLD.match(line)
            if match:
                data, clock = match.group(1), match.group(3)
                hold = float(match.groups()[-1]) / 1000.0
                key = (self.pin(instance, data), self.pin(instance, clock))
                self.checks[key] = max(hold, self.checks.get(key, hold))
                continue
            match = INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1).strip())
                continue
            if CELLTYPE.match(line):
                instance = None

        # An arc out of a register's clock pin launches data, every other arc
        # is combinational.
        clocks = {clock for data, clock in self.checks}
        for instance, source_port, sink_port, low, high in paths:
            source = self.pin(instance, source_port)
            sink = self.pin(instance, sink_port)
            if source in clocks or source_port in CLOCK_PINS:
                self.launch.append((source, sink, low))
                clocks.add(source)
            else:
                self.fanout[source].append((sink, low, high))
                self.fanin[sink].append((source, low, high))
        self.clock_pins = clocks

    # ------------------------------------------------------------------------
    # Clock tree
    # ------------------------------------------------------------------------
    def clock_arrival(self, pin, memo):
        """Root, earliest and latest arrival, and the chain of pins from the root."""
        chain = []
        current = pin
        while current not in memo:
            incoming = self.fanin.get(current, [])
            if not incoming:
                memo[current] = (current, 0.0, 0.0, (current,))
                break
            if len(incoming) > 1:
                raise ReportError(f"{self.path}: clock pin {self.names[current]} has "
                                  f"{len(incoming)} inputs, a clock through logic")
            chain.append((current, incoming[0]))
            current = incoming[0][0]
        for current, (source, low, high) in reversed(chain):
            root, early, late, path = memo[source]
            memo[current] = (root, early + low, late + high, path + (current,))
        return memo[pin]

    # ------------------------------------------------------------------------
    # Earliest data arrival and hold slack
    # ------------------------------------------------------------------------
    def hold(self):
        memo = {}
        arrival = {}
        for clock, output, low in self.launch:
            root, early, late, path = self.clock_arrival(clock, memo)
            key = (root, output)
            value = early + low
            if key not in arrival or value < arrival[key][0]:
                arrival[key] = (value, clock)

        # Walk forward in topological order. Pads and constants start the walk
        # too, so that a gate with such an input is reached.
        indegree = collections.Counter()
        for sink, sources in self.fanin.items():
            if sink not in self.clock_pins:
                indegree[sink] = len(sources)
        nodes = set(self.fanout) | set(indegree) | {output for clock, output, low in self.launch}
        ready = [pin for pin in nodes if indegree[pin] == 0 and pin not in self.clock_pins]
        earliest = collections.defaultdict(dict)
        for (root, output), value in arrival.items():
            earliest[output][root] = value
        while ready:
            pin = ready.pop()
            for sink, low, high in self.fanout.get(pin, []):
                if sink in self.clock_pins:
                    continue
                for root, (value, clock) in earliest[pin].items():
                    best = earliest[sink].get(root)
                    if best is None or value + low < best[0]:
                        earliest[sink][root] = (value + low, clock)
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    ready.append(sink)
        stuck = [pin for pin, count in indegree.items() if count > 0]
        if stuck:
            raise ReportError(f"{self.path}: {len(stuck)} pins on combinational loops, "
                              f"for example {self.names[stuck[0]]}")

        results = []
        skipped = collections.Counter()
        for (data, clock), hold in self.checks.items():
            root, early, late, path = self.clock_arrival(clock, memo)
            launches = earliest.get(data, {})
            found = launches.get(root)
            if found is None:
                skipped["other clocks" if launches else "no launching register"] += 1
                continue
            value, launch = found
            launch_path = self.clock_arrival(launch, memo)[3]
            common = 0
            while common < min(len(path), len(launch_path)) and path[common] == launch_path[common]:
                common += 1
            shared = path[common - 1]
            credit = memo[shared][2] - memo[shared][1]
            slack = value - (late + hold) + credit
            results.append((slack, self.names[launch], self.names[data], self.names[root]))
        results.sort()
        return results, skipped


def delay_range(groups):
    values = [float(v) for v in groups]
    return min(values[0], values[3]) / 1000.0, max(values[2], values[5]) / 1000.0


# ============================================================================
# Report
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="nextpnr logs, one per seed")
    parser.add_argument("--sdf", nargs="+", default=[],
                        help="SDF written by nextpnr --sdf, one per log and in the same order")
    parser.add_argument("--paths", type=int, default=3, help="worst SDF paths to print")
    args = parser.parse_args()

    if args.sdf and len(args.sdf) != len(args.logs):
        parser.error("give one SDF per log")

    failed = False
    width = max(len(path) for path in args.logs)
    print(f"{'log':<{width}} {'violations':>10} {'worst shown ns':>15}  result")
    for path in args.logs:
        try:
            count, violations = read_log(path)
        except ReportError as error:
            print(f"{path:<{width}} {'-':>10} {'-':>15}  FAIL: {error}")
            failed = True
            continue
        worst = min((v["slack"] for v in violations), default=None)
        shown = f"{worst:.2f}" if worst is not None else "-"
        print(f"{path:<{width}} {count:>10} {shown:>15}  {'pass' if count == 0 else 'FAIL'}")
        for violation in sorted(violations, key=lambda v: v["slack"]):
            print(f"    {violation['slack']:7.2f} ns  {violation['clocks']}  {violation['endpoint']}")
        failed |= count > 0

    for path in args.sdf:
        try:
            sdf = Sdf(path)
            results, skipped = sdf.hold()
        except ReportError as error:
            print(f"{path}: FAIL: {error}")
            failed = True
            continue
        negative = sum(1 for r in results if r[0] < 0)
        worst = results[0][0] if results else None
        print(f"{path}: {len(results)} hold checks, {negative} negative, worst slack {worst:.3f} ns; "
              f"not timed: {skipped['other clocks']} from other clocks only, "
              f"{skipped['no launching register']} from pads or constants only" if results else
              f"{path}: FAIL: no hold check found a launching register")
        failed |= not results or negative > 0
        for slack, launch, data, root in results[:args.paths]:
            print(f"    {slack:7.3f} ns  {launch} -> {data}  (clock {root})")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
