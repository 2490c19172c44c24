#!/usr/bin/env python3
# ============================================================================
# crossing_check.py : structural check of clock crossings in a netlist
# ============================================================================
"""Find every clock crossing of a synth_ecp5 netlist and check its synchronizer.

Each register input is traced back through combinational cells to the
registers, memories and pads that launch it. An input launched in another
clock domain must be the first stage of a synchronizer, the asynchronous reset
of a reset synchronizer, data held by a handshake, or the read side of an
asynchronous FIFO, and every crossing must match a row of the crossing table.
"""

import argparse
import collections
import json
import re
import resource
import sys
import time

COMBINATIONAL = {"LUT4", "CCU2C", "MULT18X18D", "$_TBUF_", "L6MUX21", "PFUMX"}
CLOCK_PORTS = {"TRELLIS_FF": ("CLK",), "DP16KD": ("CLKA", "CLKB"), "TRELLIS_DPR16X4": ("WCK",),
               "IDDRX1F": ("SCLK",), "ODDRX1F": ("SCLK",)}
IGNORED = {"$scopeinfo", "EHXPLLL", "DCCA", "DELAYF", "USRMCLK"}
AUTONAME = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|TRELLIS_DPR16X4|DP16KD|MULT18X18D)_|\$")

# Synchronizer modules, told apart by the net names inside one instance. A
# port net that yosys merged away leaves only the stages, and such a
# shift_register is a sync_bit or a reset_sync by how its first stage is fed.
SIGNATURES = (
    ("async_fifo",       {"wr_gray", "rd_gray", "wr_binary", "rd_binary"}),
    ("handshake_bridge", {"request_hold", "response_hold", "request_level"}),
    ("config_bridge",    {"held", "request_at_dst", "acknowledge_at_src"}),
    ("gray_count_sync",  {"gray_meta", "gray_sync", "src_gray"}),
    ("reset_sync",       {"stages", "arst"}),
    ("sync_bit",         {"stages", "d"}),
    ("cdc_capture",      {"stage", "d"}),
    ("shift_register",   {"stages"}),
)
CONTAINERS = {"async_fifo": "fifo", "handshake_bridge": "handshake", "config_bridge": "handshake"}
HOLD_REGISTERS = {"handshake_bridge": ("request_hold", "response_hold"), "config_bridge": ("held",)}
METHODS = {"fifo", "sync", "gray", "handshake", "held", "reset", "pad"}

# PDP mode of DP16KD: every output and these inputs belong to port B
PDP_READ_INPUTS = {"OCEB", "CEB"} | {f"ADB{i}" for i in range(5, 14)}


class CheckError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"{path}: cannot read netlist ({error})")
        tops = [m for m in design.get("modules", {}).values()
                if str(m.get("attributes", {}).get("top", "0")).strip("0")]
        if len(tops) != 1:
            raise CheckError(f"{path}: expected one top module, found {len(tops)}")
        top = tops[0]
        self.cells = top["cells"]

        self.driver = {}
        self.used = set()
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.used.add(bit)

        self.pad = {}
        for port, info in top["ports"].items():
            for index, bit in enumerate(info["bits"]):
                if info["direction"] in ("input", "inout") and isinstance(bit, int):
                    self.pad[bit] = f"{port}[{index}]" if len(info["bits"]) > 1 else port
                if info["direction"] in ("output", "inout") and isinstance(bit, int):
                    self.used.add(bit)

        # public names of every bit, and the local names under every instance
        self.names = collections.defaultdict(list)
        self.locals = collections.defaultdict(set)
        for name, net in top["netnames"].items():
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            offset = int(net.get("offset", 0))
            upto = bool(net.get("upto", 0))
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    number = offset + (len(bits) - 1 - index if upto else index)
                    self.names[bit].append(f"{name}[{number}]" if len(bits) > 1 else name)
            if "." in name and not AUTONAME.search(name):
                prefix, local = name.rsplit(".", 1)
                self.locals[prefix].add(local)

        self.modules = {}
        for prefix, local in self.locals.items():
            for module, signature in SIGNATURES:
                if signature <= local:
                    self.modules[prefix] = module
                    break

    def register_names(self, bit):
        """Public names of a net, hand-written ones first."""
        names = self.names.get(bit, [])
        chosen = [n for n in names if not AUTONAME.search(n)]
        return chosen or names

    def label(self, bit):
        names = self.register_names(bit)
        return min(names, key=len) if names else f"net {bit}"

    def clock_label(self, bit):
        """Name of a clock net, a top-level name first, as the table uses.

        A port of a unit can be as short as the top-level net, and the
        shorter name alone would then depend on the netlist order."""
        names = self.register_names(bit)
        return min(names, key=lambda n: ("." in n, len(n), n)) if names else f"net {bit}"

    def enclosing(self, path, modules):
        """Outermost instance above path whose module is one of modules."""
        parts = split_path(path)
        for count in range(1, len(parts)):
            prefix = ".".join(parts[:count])
            if self.modules.get(prefix) in modules:
                return prefix, self.modules[prefix]
        return None, None


def split_path(path):
    """Split a hierarchical name at dots that are outside brackets."""
    parts, depth, current = [], 0, ""
    for char in path:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


# ============================================================================
# Clock domains
# ============================================================================
class Domains:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}

    def of(self, bit, where):
        if not isinstance(bit, int):
            raise CheckError(f"{where}: clock tied to constant {bit}")
        if bit not in self.cache:
            self.cache[bit] = self.resolve(bit, where)
        return self.cache[bit]

    def resolve(self, bit, where):
        netlist = self.netlist
        while True:
            if bit in netlist.pad:
                return netlist.pad[bit]
            if bit not in netlist.driver:
                raise CheckError(f"{where}: clock net {netlist.label(bit)} has no driver")
            name, port = netlist.driver[bit]
            cell = netlist.cells[name]
            if cell["type"] == "EHXPLLL":
                return netlist.clock_label(bit)
            if cell["type"] == "DCCA":
                bit = cell["connections"]["CLKI"][0]
                continue
            raise CheckError(f"{where}: clock {netlist.label(bit)} comes from {cell['type']} {name}; "
                             "clocks must come from a pad, a PLL or a DCCA")


# ============================================================================
# Launch points
# ============================================================================
class Launches:
    """Launching domains of every net, found by walking back through logic.

    A source is (kind, domain). The kind is reg for registers and block RAM
    outputs, memory for data written into distributed RAM, pad, or async for
    the PLL lock. A pad is its own domain until a pad row claims it."""

    def __init__(self, netlist, domains):
        self.netlist = netlist
        self.domains = domains
        self.cache = {}
        self.interned = {}

    def intern(self, value):
        return self.interned.setdefault(value, value)

    def step(self, bit):
        """Sources at this net, or the input nets to walk through."""
        netlist = self.netlist
        if bit in netlist.pad:
            return {("pad", "pad:" + netlist.pad[bit])}, []
        if bit not in netlist.driver:
            raise CheckError(f"net {netlist.label(bit)} has no driver")
        name, port = netlist.driver[bit]
        cell = netlist.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind == "TRELLIS_FF":
            return {("reg", self.domains.of(connections["CLK"][0], name))}, []
        if kind == "DP16KD":
            side = "B" if is_pdp(cell) else port[2]
            return {("reg", self.domains.of(connections["CLK" + side][0], name))}, []
        if kind == "IDDRX1F":
            return {("reg", self.domains.of(connections["SCLK"][0], name))}, []
        if kind == "EHXPLLL":
            return {("async", "async")}, []
        if kind == "TRELLIS_DPR16X4":
            return {("memory", self.domains.of(connections["WCK"][0], name))}, connections["RAD"]
        if kind == "DELAYF":
            inputs = connections["A"] if port == "Z" else (
                connections["LOADN"] + connections["MOVE"] + connections["DIRECTION"])
            return set(), inputs
        if kind in COMBINATIONAL:
            inputs = [b for p, bits in connections.items()
                      if cell["port_directions"][p] == "input" for b in bits]
            return set(), inputs
        raise CheckError(f"{name}: cell type {kind} is not handled")

    def of(self, bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.cache:
            return self.cache[bit]
        stack = [bit]
        pending = {}
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            if current not in pending:
                pending[current] = self.step(current)
                waiting = [b for b in pending[current][1] if isinstance(b, int) and b not in self.cache]
                if waiting:
                    stack.extend(w for w in waiting if w not in pending)
                    continue
            found, inputs = pending.pop(current)
            result = set(found)
            for b in inputs:
                if isinstance(b, int):
                    if b not in self.cache:
                        raise CheckError(f"combinational loop through {self.netlist.label(b)}")
                    result |= self.cache[b]
            self.cache[current] = self.intern(frozenset(result))
            stack.pop()
        return self.cache[bit]

    def foreign(self, bit, domain):
        """Every launch point outside domain that reaches bit, with the logic depth."""
        found, seen, stack = [], set(), [(bit, 0)]
        while stack:
            current, depth = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            if all(source[1] == domain for source in self.of(current)):
                continue
            sources, inputs = self.step(current)
            for source in sources:
                if source[1] != domain:
                    origin = self.netlist.driver.get(current, (None, None))[0]
                    found.append((source, current, origin, depth))
            for b in inputs:
                stack.append((b, depth + 1))
        return found

    def local(self, bit, domain):
        return any(source[1] == domain for source in self.of(bit))


def is_pdp(cell):
    widths = (cell["parameters"].get("DATA_WIDTH_A", "0"), cell["parameters"].get("DATA_WIDTH_B", "0"))
    return any(int(w, 2) == 36 if set(w) <= {"0", "1"} else int(w) == 36 for w in widths)


# ============================================================================
# Crossing table
# ============================================================================
# An instance field names its cell, any bit of it, or anything inside it
TAIL = r"(\[\d+\])?(\..*)?$"


class Row:
    def __init__(self, line_number, name, source, target, method, instance):
        self.line_number = line_number
        self.name = name
        self.source = source
        self.target = target
        self.method = method
        self.instance = instance
        self.matches = collections.Counter()
        variables = {}
        parts = []
        for field in (source, target, instance):
            parts.append(pattern_of(field, variables))
        self.forward = re.compile("^" + r"\|".join(parts[:2]) + r"\|" + parts[2] + TAIL)
        variables = {}
        swapped = [pattern_of(target, variables), pattern_of(source, variables), pattern_of(instance, variables)]
        self.reverse = re.compile("^" + r"\|".join(swapped[:2]) + r"\|" + swapped[2] + TAIL)

    def match(self, method, source, target, instance):
        if method != self.method:
            return False
        key = f"{source}|{target}|{instance}"
        if self.forward.match(key):
            return True
        return self.method in ("fifo", "handshake") and bool(self.reverse.match(key))


def pattern_of(field, variables):
    """Regular expression of a table field: [n] binds an index, [*] takes any."""
    out = ""
    for piece in re.split(r"(\[[a-z*]\])", field):
        match = re.fullmatch(r"\[([a-z*])\]", piece)
        if not match:
            out += re.escape(piece)
        elif match.group(1) == "*":
            out += r"\[\d+\]"
        elif match.group(1) in variables:
            out += rf"\[(?P={match.group(1)})\]"
        else:
            variables[match.group(1)] = True
            out += rf"\[(?P<{match.group(1)}>\d+)\]"
    return out


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: cannot read crossing table ({error})")
    rows = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [f.strip() for f in line.split("\t")]
        if len(fields) != 5 or not all(fields):
            raise CheckError(f"{path}:{number}: expected 5 tab-separated fields")
        if fields[3] not in METHODS:
            raise CheckError(f"{path}:{number}: unknown method '{fields[3]}'")
        rows.append(Row(number, *fields))
    if not rows:
        raise CheckError(f"{path}: crossing table has no rows")
    return rows


# ============================================================================
# Classification
# ============================================================================
class Checker:
    def __init__(self, netlist, rows):
        self.netlist = netlist
        self.rows = rows
        self.domains = Domains(netlist)
        self.launches = Launches(netlist, self.domains)
        self.crossings = collections.Counter()
        self.unsafe = []
        self.pad_rows = [row for row in rows if row.method == "pad"]

    def synchronous_pad(self, pad, domain, capture):
        """A pad row names the clock and the cells that capture this pad."""
        port = base_name(pad[4:])
        return any(row.match("pad", port, domain, capture) for row in self.pad_rows)

    def capture_name(self, name):
        cell = self.netlist.cells[name]
        if cell["type"] == "TRELLIS_FF":
            names = self.netlist.register_names(cell["connections"]["Q"][0])
            if names:
                return min(names, key=len)
        return name

    def endpoints(self):
        """Every clocked input: (cell, port, bits, domain, is asynchronous reset)."""
        for name, cell in self.netlist.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            parameters = cell["parameters"]
            if kind == "MULT18X18D" and any(isinstance(b, int) for p, bits in connections.items()
                                            if p.startswith("CLK") for b in bits):
                raise CheckError(f"{name}: registered multiplier is not handled")
            if kind in COMBINATIONAL or kind in IGNORED:
                continue
            if kind == "TRELLIS_FF":
                domain = self.domains.of(connections["CLK"][0], name)
                yield name, "DI", connections["DI"], domain, False
                if "CE" in connections and parameters.get("CEMUX", "").strip() in ("CE", "INV"):
                    yield name, "CE", connections["CE"], domain, False
                if "LSR" in connections:
                    yield name, "LSR", connections["LSR"], domain, parameters.get("SRMODE") == "ASYNC"
            elif kind == "DP16KD":
                clocks = {side: self.domains.of(connections["CLK" + side][0], name) for side in "AB"}
                for port, bits in connections.items():
                    if cell["port_directions"][port] != "input" or port.startswith("CLK"):
                        continue
                    side = re.sub(r"\d+$", "", port)[-1]
                    if is_pdp(cell):
                        side = "B" if port in PDP_READ_INPUTS else "A"
                    yield name, port, bits, clocks[side], port.startswith("RST")
            elif kind == "TRELLIS_DPR16X4":
                domain = self.domains.of(connections["WCK"][0], name)
                for port in ("DI", "WAD", "WRE"):
                    yield name, port, connections[port], domain, False
            elif kind in ("IDDRX1F", "ODDRX1F"):
                domain = self.domains.of(connections["SCLK"][0], name)
                for port in ("D", "D0", "D1"):
                    if port in connections:
                        yield name, port, connections[port], domain, False
                yield name, "RST", connections["RST"], domain, True
            else:
                raise CheckError(f"{name}: cell type {kind} is not handled")

    def run(self):
        for name, port, bits, domain, asynchronous in self.endpoints():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                foreign = {s for s in self.launches.of(bit) if s[1] != domain}
                if not foreign:
                    continue
                capture = self.capture_name(name)
                synchronous = set()
                for kind, pad in foreign:
                    if kind == "pad" and self.synchronous_pad(pad, domain, capture):
                        synchronous.add(pad)
                        self.crossings[("pad", base_name(pad[4:]), domain, capture)] += 1
                if len(synchronous) < len(foreign):
                    self.classify(name, port, bit, domain, asynchronous, synchronous)
        self.block_rams()
        self.delay_controls()

    # ------------------------------------------------------------------------
    # One crossing input
    # ------------------------------------------------------------------------
    def classify(self, name, port, bit, domain, asynchronous, synchronous):
        netlist = self.netlist
        cell = netlist.cells[name]
        found = []
        for (kind, origin), source, driver, depth in self.launches.foreign(bit, domain):
            if kind == "pad":
                if origin in synchronous:
                    continue
                origin = "async"
            found.append(((kind, origin), source, driver, depth))
        origins = sorted({f[0][1] for f in found})
        registers = [n for n in netlist.register_names(cell["connections"]["Q"][0])] \
            if "Q" in cell["connections"] else [name]
        where = f"{min(registers, key=len) if registers else name}.{port} ({domain})"
        sources_text = ", ".join(sorted({self.source_label(f) for f in found})[:4])

        def unsafe(reason):
            self.unsafe.append(f"{where}: {reason}; launched by {sources_text}")

        if asynchronous:
            roles = self.reset_roles(registers)
            if not roles:
                return unsafe("asynchronous reset from another domain without a reset synchronizer")
            for role in roles:
                for origin in origins:
                    self.crossings[("reset", origin, domain, role)] += 1
            return

        if port != "DI" and cell["type"] == "TRELLIS_FF":
            return unsafe(f"{port} input launched in another domain")

        memory = [f for f in found if f[0][0] == "memory"]
        if memory:
            return self.memory_capture(where, registers, memory, found, domain, unsafe)

        stages = self.first_stages(registers)
        if stages:
            direct = all(f[3] == 0 for f in found)
            if len(found) != 1 or not direct or self.launches.local(bit, domain):
                instance, module = stages[0]
                return unsafe(f"first stage of {module} {instance} is fed through logic or from several sources")
            source_names = netlist.register_names(found[0][1])
            for instance, module in stages:
                method, container = self.container_method(instance)
                if module == "gray_count_sync" and not any(n.startswith(instance + ".src_gray[")
                                                           for n in source_names):
                    return unsafe(f"{instance} takes a value that is not its Gray-coded counter")
                if method == "fifo" and module == "cdc_capture":
                    side = instance.rsplit(".", 1)[-1][:2]
                    allowed = tuple(f"{container}.{side}_{n}" for n in ("gray[", "stop", "done"))
                    if not any(n.startswith(allowed) for n in source_names):
                        return unsafe(f"{instance} takes a value that is not a Gray pointer or a reset flag")
                if method is None:
                    method, container = ("gray" if module == "gray_count_sync" else "sync"), instance
                self.crossings[(method, found[0][0][1], domain, container)] += 1
            return

        held = self.held_data(found)
        if held:
            method, instance = held
            self.crossings[(method, found[0][0][1], domain, instance)] += 1
            return

        unsafe("unsynchronized crossing" + (" through logic" if any(f[3] for f in found) else ""))

    def source_label(self, found):
        (kind, domain), bit, origin, depth = found
        if kind == "pad":
            return f"pad {self.netlist.pad.get(bit, '?')}"
        if kind == "memory":
            return f"memory {origin} ({domain})"
        return f"{self.netlist.label(bit)} ({domain})"

    def first_stages(self, registers):
        """Synchronizer instances whose first stage is this register.

        Yosys merges equal synchronizers, so one register can carry the
        names of several."""
        stages = []
        for name in registers:
            parts = split_path(name)
            if len(parts) < 2:
                continue
            instance = ".".join(parts[:-1])
            local = base_name(parts[-1])
            module = self.netlist.modules.get(instance)
            if (module in ("sync_bit", "shift_register") and parts[-1] == "stages[0]"
                    or module == "cdc_capture" and local in ("stage", "q")
                    or module == "gray_count_sync" and local == "gray_meta"):
                if module == "shift_register":
                    module = "sync_bit"
                if (instance, module) not in stages:
                    stages.append((instance, module))
        return stages

    def container_method(self, instance):
        container, module = self.netlist.enclosing(instance, CONTAINERS)
        return (CONTAINERS[module], container) if container else (None, None)

    def reset_roles(self, registers):
        roles = []
        for name in registers:
            parts = split_path(name)
            for count in range(len(parts) - 1, 0, -1):
                prefix = ".".join(parts[:count])
                role = None
                if self.netlist.modules.get(prefix) in ("reset_sync", "shift_register") \
                        and base_name(parts[count]) == "stages":
                    role = prefix
                    if count > 1 and parts[count - 1] == "root_sync":
                        role = ".".join(parts[:count - 1])
                elif re.fullmatch(r"branch\[\d+\]", parts[count]) and count + 1 < len(parts) \
                        and parts[count + 1] == "reset_copy" \
                        and self.netlist.modules.get(prefix + ".root_sync") == "reset_sync":
                    role = prefix
                if role and role not in roles:
                    roles.append(role)
        return roles

    def memory_capture(self, where, registers, memory, found, domain, unsafe):
        fifos = {self.netlist.enclosing(f[2], ("async_fifo",))[0] for f in memory}
        if None in fifos or len(fifos) != 1:
            return unsafe("read of a distributed RAM written in another domain outside an async_fifo")
        fifo = fifos.pop()
        if not any(r.startswith(fifo + ".rd_data[") or r == fifo + ".rd_data" for r in registers):
            return unsafe(f"distributed RAM of {fifo} read into a register other than its rd_data")
        if len(found) != len(memory):
            return unsafe(f"read of {fifo} mixed with other crossing signals")
        for origin_domain in {f[0][1] for f in memory}:
            self.crossings[("fifo", origin_domain, domain, fifo)] += 1

    def held_data(self, found):
        if any(f[3] != 0 or f[0][0] != "reg" for f in found):
            return None
        holders = set()
        for f in found:
            names = self.netlist.register_names(f[1])
            holder = None
            for name in names:
                parts = split_path(name)
                instance = ".".join(parts[:-1])
                module = self.netlist.modules.get(instance)
                if module in HOLD_REGISTERS and base_name(parts[-1]) in HOLD_REGISTERS[module]:
                    holder = ("handshake", instance)
                    break
            if holder is None:
                held_rows = [r for r in self.rows if r.method == "held"]
                for name in names:
                    candidate = base_name(name)
                    if any(re.fullmatch(pattern_of(r.instance, {}), candidate) for r in held_rows):
                        holder = ("held", candidate)
                        break
            if holder is None:
                return None
            holders.add(holder)
        return holders.pop() if len(holders) == 1 else None

    # ------------------------------------------------------------------------
    # Block RAM and input delays
    # ------------------------------------------------------------------------
    def block_rams(self):
        for name, cell in self.netlist.cells.items():
            if cell["type"] != "DP16KD":
                continue
            connections = cell["connections"]
            clocks = {side: self.domains.of(connections["CLK" + side][0], name) for side in "AB"}
            if is_pdp(cell):
                writes, reads = {"A"}, {"B"}
            else:
                writes = {s for s in "AB" if connections["WE" + s] != ["0"]}
                reads = {s for s in "AB" if any(isinstance(b, int) and b in self.netlist.used
                                                 for p, bits in connections.items()
                                                 if p.startswith("DO" + s) for b in bits)}
            pairs = {(clocks[w], clocks[r]) for w in writes for r in reads if clocks[w] != clocks[r]}
            if not pairs:
                continue
            fifo = self.netlist.enclosing(name, ("async_fifo",))[0]
            for write, read in pairs:
                if fifo is None:
                    self.unsafe.append(f"{name} ({read}): block RAM written in {write} and read "
                                       "outside an async_fifo")
                else:
                    self.crossings[("fifo", write, read, fifo)] += 1

    def delay_controls(self):
        """An input delay must be moved from the clock that samples its output."""
        netlist = self.netlist
        readers = collections.defaultdict(list)
        for name, cell in netlist.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    for bit in bits:
                        readers[bit].append((name, port))
        for name, cell in netlist.cells.items():
            if cell["type"] != "DELAYF":
                continue
            connections = cell["connections"]
            sampling = set()
            for reader, port in readers.get(connections["Z"][0], []):
                kind = netlist.cells[reader]["type"]
                if kind in CLOCK_PORTS:
                    sampling.add(self.domains.of(netlist.cells[reader]["connections"][CLOCK_PORTS[kind][0]][0],
                                                 reader))
            controls = set()
            for port in ("LOADN", "MOVE", "DIRECTION"):
                for bit in connections[port]:
                    controls |= {s[1] for s in self.launches.of(bit)}
            if len(sampling) != 1 or not controls <= sampling:
                self.unsafe.append(f"{name}: delay moved from {sorted(controls)} but sampled in {sorted(sampling)}")

    # ------------------------------------------------------------------------
    # Rows
    # ------------------------------------------------------------------------
    def match_rows(self):
        unmatched = []
        for key, count in sorted(self.crossings.items()):
            rows = [row for row in self.rows if row.match(*key)]
            if not rows:
                unmatched.append((key, count))
            for row in rows:
                row.matches[key] += count
        return unmatched


# ============================================================================
# Report
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON netlist written by synth_ecp5")
    parser.add_argument("--table", required=True, help="crossing table")
    parser.add_argument("--list", action="store_true", help="list every crossing found")
    args = parser.parse_args()

    start = time.time()
    try:
        rows = read_table(args.table)
        netlist = Netlist(args.netlist)
        loaded = time.time()
        checker = Checker(netlist, rows)
        checker.run()
        unmatched = checker.match_rows()
    except CheckError as error:
        print(f"crossing_check: {error}")
        return 1
    finished = time.time()

    print(f"{'row':>4}  {'crossing':<30} {'from':<14} {'to':<14} {'method':<9} {'crossings':>9} {'bits':>6}")
    for row in rows:
        instances = len(row.matches)
        bits = sum(row.matches.values())
        print(f"{row.line_number:>4}  {row.name[:30]:<30} {row.source:<14} {row.target:<14} "
              f"{row.method:<9} {instances:>9} {bits:>6}")
        if args.list:
            for (method, source, target, instance), count in sorted(row.matches.items()):
                print(f"        {source} -> {target}  {instance}  {count} bits")

    failures = 0
    for text in checker.unsafe:
        print(f"UNSAFE: {text}")
        failures += 1
    for (method, source, target, instance), count in unmatched:
        print(f"NO ROW: {method} {source} -> {target} at {instance} ({count} bits)")
        failures += 1
    for row in rows:
        if not row.matches:
            print(f"UNUSED ROW: line {row.line_number}, {row.name}, {row.source} -> {row.target}, "
                  f"{row.method} {row.instance}")
            failures += 1

    found = len(checker.crossings) - sum(1 for key in checker.crossings if key[0] == "pad")
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"{found} crossings and {len(checker.crossings) - found} pad captures in {len(rows)} rows, "
          f"{len(checker.unsafe)} unsafe, {len(unmatched)} without a row, "
          f"{sum(1 for r in rows if not r.matches)} rows unused")
    print(f"load {loaded - start:.1f} s, check {finished - loaded:.1f} s, peak memory {memory:.0f} MB")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
