#!/usr/bin/env python3
# ============================================================================
# path_table.py : worst paths, slice packing and control sets
# ============================================================================
"""Tabulate the worst paths of each clock from a routed nextpnr design.

Needs the routed JSON (--write) and the report written with
--detailed-timing-report, whose endpoint arrival times let each path be
walked back from its endpoint to its launching register.
"""

import argparse
import collections
import json
import re
import sys

LOCAL_HOP_NS = 0.35
NS_PER_TILE = 0.045


def location(cell):
    bel = cell["attributes"].get("NEXTPNR_BEL", "")
    match = re.match(r"X(\d+)/Y(\d+)/(.*)", bel)
    if not match:
        return None, ""
    return (int(match.group(1)), int(match.group(2))), match.group(3)


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    if len(parts) >= 2 and re.match(r"(link|port|sram)\[\d\]$", parts[0]):
        return parts[0] + "." + parts[1]
    return parts[0] if len(parts) > 1 else "(top)"


def load(routed_path, report_path):
    with open(routed_path) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))
    cells = module["cells"]
    bits = {}
    for name, net in module["netnames"].items():
        bits.setdefault(tuple(net["bits"]), name)
    with open(report_path) as handle:
        report = json.load(handle)
    if not report.get("detailed_net_timings"):
        sys.exit(f"{report_path}: no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    if "fmax" not in report:
        sys.exit(f"{report_path}: no fmax section")
    return cells, bits, report


def build_arrivals(report):
    # Worst arrival at every timing endpoint, per launching clock
    arrival = {}
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            key = ((end["cell"], end["port"]), end["event"])
            arrival[key] = max(arrival.get(key, -1.0), max(end["delay"]))
    return arrival


def build_graph(cells):
    # Driver of every net bit and the sinks of every driver bit
    driver = {}
    sinks = collections.Counter()
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    driver[bit] = (name, port)
                else:
                    sinks[bit] += 1
    return driver, sinks


def hop_estimate(source, target):
    if source is None or target is None:
        return LOCAL_HOP_NS
    distance = abs(source[0] - target[0]) + abs(source[1] - target[1])
    return LOCAL_HOP_NS + NS_PER_TILE * distance


START_TYPES = {"TRELLIS_FF": 0.4, "DP16KD": 2.5, "TRELLIS_IO": 0.0, "IOLOGIC": 0.5,
               "SIOLOGIC": 0.5, "TRELLIS_RAMW": 0.5, "MULT18X18D": 2.0}
COMB_INPUTS = ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "DI0", "DI1",
               "WAD0", "WAD1", "WAD2", "WAD3", "WD", "WRE")


def walk(endpoint, cells, driver, sinks, memo):
    # Path walked back with estimated hop delays; placement facts are exact
    def estimate(cell_name):
        if cell_name in memo:
            return memo[cell_name]
        cell = cells[cell_name]
        memo[cell_name] = (0.0, None)
        if cell["type"] in START_TYPES:
            memo[cell_name] = (START_TYPES[cell["type"]], None)
            return memo[cell_name]
        best = (0.0, None)
        here = location(cell)[0]
        for port in COMB_INPUTS:
            for bit in cell["connections"].get(port, []):
                if bit not in driver:
                    continue
                source = driver[bit][0]
                if source.startswith("$PACKER_"):
                    continue
                value = estimate(source)[0] + hop_estimate(location(cells[source])[0], here) + 0.2
                if value > best[0]:
                    best = (value, bit)
        memo[cell_name] = best
        return best

    cell_name, port = endpoint
    bits = [bit for bit in cells[cell_name]["connections"].get(port, []) if isinstance(bit, int)]
    hops = []
    bit = bits[0] if bits else None
    sink = cell_name
    guard = 0
    while bit is not None and bit in driver and guard < 64:
        guard += 1
        source = driver[bit][0]
        constant = source.startswith("$PACKER_")
        hops.append({"driver": source, "sink": sink, "fanout": 0 if constant else sinks[bit],
                     "from": location(cells[source])[0], "to": location(cells[sink])[0]})
        if cells[source]["type"] in START_TYPES:
            break
        sink = source
        bit = estimate(source)[1]
    hops.reverse()
    return hops


def classify(hops):
    far = 0
    longest = 0
    for hop in hops:
        if hop["from"] is None or hop["to"] is None:
            continue
        distance = abs(hop["from"][0] - hop["to"][0]) + abs(hop["from"][1] - hop["to"][1])
        longest = max(longest, distance)
        if distance > 20:
            far += 1
    return far, longest


def slice_packing(cells):
    slices = collections.defaultdict(lambda: [0, 0])
    for cell in cells.values():
        loc, site = location(cell)
        if loc is None or not site.startswith("SLICE"):
            continue
        slot = (loc, site.split(".")[0])
        if cell["type"] == "TRELLIS_FF":
            slices[slot][0] += 1
        elif cell["type"] == "TRELLIS_COMB":
            slices[slot][1] += 1
    counts = collections.Counter((ff, lut) for ff, lut in slices.values())
    return len(slices), counts


def control_sets(cells, netnames_by_bit):
    domains = collections.defaultdict(set)
    for cell in cells.values():
        if cell["type"] != "TRELLIS_FF":
            continue
        conn = cell["connections"]
        clock = netnames_by_bit.get(tuple(conn.get("CLK", [])), "?")
        lsr = netnames_by_bit.get(tuple(conn.get("LSR", [])), "-")
        enable = netnames_by_bit.get(tuple(conn.get("CE", [])), "-")
        domains[clock].add((lsr, enable))
    return {clock: len(sets) for clock, sets in domains.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed")
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--clock", action="append", default=[],
                        help="substring of a clock name (default every failing clock)")
    args = parser.parse_args()

    cells, bits, report = load(args.routed, args.report)
    arrival = build_arrivals(report)
    driver, sinks = build_graph(cells)
    memo = {}

    clocks = args.clock or [name for name, entry in report["fmax"].items()
                            if entry["achieved"] < entry["constraint"]]
    if not clocks:
        print("every clock meets its constraint")

    for wanted in clocks:
        ends = [(value, key) for (key, clock), value in arrival.items()
                if clock.endswith(wanted) and key[0] in cells
                and cells[key[0]]["type"] in ("TRELLIS_FF", "DP16KD")]
        if not ends:
            sys.exit(f"no endpoints found for clock {wanted}")
        ends.sort(reverse=True)
        print(f"\n## {wanted}\n")
        print("| # | arrival ns | endpoint unit | levels | units on the path | hops over 20 tiles | longest hop, tiles | largest fanout |")
        print("|---|---|---|---|---|---|---|---|")
        for rank, (value, key) in enumerate(ends[:args.count], 1):
            hops = walk(key, cells, driver, sinks, memo)
            units = sorted({unit_of(h["driver"]) for h in hops})
            far, longest = classify(hops)
            biggest = max((h["fanout"] for h in hops), default=0)
            print(f"| {rank} | {value:.2f} | {unit_of(key[0])} | {len(hops)} | {', '.join(units)} "
                  f"| {far} | {longest} | {biggest} |")

    total, counts = slice_packing(cells)
    print(f"\n## Slice packing\n\n{total} slices in use; "
          f"{counts[(1, 0)]} hold one flip-flop and no LUT, {counts[(0, 1)]} one LUT and no flip-flop, "
          f"{counts[(1, 1)]} one of each, {counts[(2, 2)]} are full.")

    print("\n## Control sets per clock\n")
    print("| clock | reset and enable pairs |")
    print("|---|---|")
    for clock, number in sorted(control_sets(cells, bits).items(), key=lambda item: -item[1]):
        print(f"| {clock} | {number} |")


if __name__ == "__main__":
    main()
