#!/usr/bin/env python3
# ============================================================================
# pin_tables.py : generated bank and pin tables of the pinout
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_pins  # noqa: E402

BLOCK_RE = re.compile(r'^\.\. generated (\w+) begin\n(.*?)^\.\. generated \1 end\n',
                      re.MULTILINE | re.DOTALL)
SRAM_PINS = 59


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule]) + "\n"


def site_name(info):
    side = check_pins.SIDE[info["bank"]]
    if side in ("left", "right"):
        return f"P{side[0].upper()}{info['row']}{info['pio']}"
    return f"P{side[0].upper()}{info['col']}{info['pio']}"


def words(numbers):
    numbers = [str(n) for n in sorted(numbers)]
    if len(numbers) == 1:
        return numbers[0]
    return ", ".join(numbers[:-1]) + " and " + numbers[-1]


# ============================================================================
# Bank table
# ============================================================================
def bank_table(result):
    pins, placed, bits, ports = result["pins"], result["placed"], result["bits"], result["ports"]
    available, used, blocked, groups = {}, {}, {}, {}
    for info in pins.values():
        available[info["bank"]] = available.get(info["bank"], 0) + 1

    for bit, pin in placed.items():
        bank = pins[pin]["bank"]
        used[bank] = used.get(bank, 0) + 1
        name, index = bits[bit]
        kind, group = check_pins.role(name, index, ports[name])
        key = (kind, group) if kind != "board" else (kind, name)
        groups.setdefault(bank, {}).setdefault(key, 0)
        groups[bank][key] += 1
        if result["iobufs"][bit][0][0].get("IO_TYPE") == "LVDS":
            blocked[bank] = blocked.get(bank, 0) + 1

    rows = []
    for bank in sorted(available):
        found = groups.get(bank, {})
        uses = []
        links = [g for k, g in found if k == "link"]
        if links:
            uses.append(("Links " if len(links) > 1 else "Link ") + words(links))
        for (kind, group), count in sorted(found.items(), key=lambda item: str(item[0])):
            if kind == "sram":
                if bank in check_pins.SRAM_CORNER:
                    uses.append(f"SRAM {group} ({count} of {SRAM_PINS})")
                else:
                    uses.append(f"SRAM {group} overflow ({count})")
            elif kind == "ethernet":
                uses.append(f"Ethernet {group} ({count})")
            elif kind == "flash":
                uses.append(f"configuration flash and reload ({count})")
            elif kind == "slot":
                uses.append(f"crate slot ({count})")
        if ("board", "clk_ref") in found:
            uses.append("reference clock")
        if ("board", "board_reset_n") in found:
            uses.append("board reset")
        if bank == check_pins.CONFIG_BANK and uses:
            uses[0] = uses[0][0].upper() + uses[0][1:]
        count = used.get(bank, 0)
        lost = blocked.get(bank, 0)
        rows.append([bank, check_pins.SIDE[bank].capitalize(), available[bank], count, lost,
                     available[bank] - count - lost, result["banks"].get(bank, "-") + " V",
                     ", ".join(uses)])
    total = [sum(row[column] for row in rows) for column in (2, 3, 4, 5)]
    rows.append(["All", "", *total, "", ""])
    return table(["Bank", "Side", "Pins", "Used", "Blocked", "Free", "VCCIO", "Use"], rows)


# ============================================================================
# Clock input table
# ============================================================================
def clock_table(result):
    pins, placed = result["pins"], result["placed"]
    rows = []
    for bit in ["clk_ref"] + [f"link_clk[{n}]" for n in range(6)] + \
            [f"rgmii_rxc[{p}]" for p in range(2)]:
        pin = placed[bit]
        info = pins[pin]
        io_type = result["iobufs"][bit][0][0]["IO_TYPE"]
        rows.append([bit, pin, info["bank"], site_name(info), info["function"], io_type])
    return table(["Clock", "Pin", "Bank", "Site", "Function", "I/O type"], rows)


# ============================================================================
# Pin tables per interface
# ============================================================================
INTERFACES = [
    ("Board clock and reset", lambda kind, group: kind == "board"),
    ("Links 0 to 2", lambda kind, group: kind == "link" and group < 3),
    ("Links 3 to 5", lambda kind, group: kind == "link" and group >= 3),
    ("SRAM 0", lambda kind, group: kind == "sram" and group == 0),
    ("SRAM 1", lambda kind, group: kind == "sram" and group == 1),
    ("SRAM 2", lambda kind, group: kind == "sram" and group == 2),
    ("Ethernet 0", lambda kind, group: kind == "ethernet" and group == 0),
    ("Ethernet 1", lambda kind, group: kind == "ethernet" and group == 1),
    ("Configuration flash", lambda kind, group: kind == "flash"),
    ("Crate slot", lambda kind, group: kind == "slot"),
]


def signal(name, index, port):
    """Link lane, SRAM bit or Ethernet bit behind a flattened port bit."""
    inner = port.get("inner", 1)
    group, bit = (index // inner, index % inner) if inner > 1 else (index, None)
    if name == "link_data":
        return f"Link {group} lane {bit}"
    if name == "link_clk":
        return f"Link {group} clock"
    if name == "link_bp":
        return f"Link {group} back-pressure"
    if name == "sram_addr":
        return f"SRAM {group} address {bit}"
    if name == "sram_dq":
        return f"SRAM {group} data {bit} (lane {check_pins.sram_lane(name, index)})"
    if name.startswith("sram_"):
        control = {"sram_clk": "clock", "sram_ce_n": "chip enable", "sram_we_n": "write enable"}
        return f"SRAM {group} {control[name]}"
    if name.startswith("rgmii_"):
        return f"Port {group} {name[6:].upper()}{'' if bit is None else bit}"
    if name == "phy_reset_n":
        return f"Port {group} PHY reset"
    if name.startswith("phy_"):
        return f"Port {group} {name[4:].upper()}"
    if name == "geo_address_n":
        return f"Slot bit {index}, inverted"
    return {"clk_ref": "Reference clock", "board_reset_n": "Board reset",
            "flash_cs_n": "Flash select", "flash_mosi": "Flash data in (D0)",
            "flash_miso": "Flash data out (D1)", "flash_wp_n": "Flash write protect (D2)",
            "flash_hold_n": "Flash hold (D3)", "flash_reload_n": "Reload, to PROGRAMN",
            "geo_parity_n": "Slot parity, inverted"}.get(name, name)


def pin_tables(result, section):
    pins, placed, bits, ports = result["pins"], result["placed"], result["bits"], result["ports"]
    order = list(ports)
    text = []
    for number, (title, wanted) in enumerate(INTERFACES, 1):
        selected = []
        for bit, (name, index) in bits.items():
            kind, group = check_pins.role(name, index, ports[name])
            if wanted(kind, group):
                selected.append((group, order.index(name), index, bit))
        rows = []
        for _, _, _, bit in sorted(selected):
            pin = placed[bit]
            info = pins[pin]
            attributes = result["iobufs"][bit][0][0]
            notes = [info["function"]] if info["function"] else []
            if attributes.get("IO_TYPE") == "LVDS":
                other = check_pins.complement(pin, pins, result["by_location"])
                notes.append(f"complement {other}")
            name, index = bits[bit]
            rows.append([bit, signal(name, index, ports[name]), pin, info["bank"],
                         site_name(info), " ".join(f"{k}={v}" for k, v in attributes.items()),
                         ", ".join(notes)])
        heading = f"{section}.{number} {title}"
        text.append(f"{heading}\n{'-' * len(heading)}\n\n")
        subject = title[0].lower() + title[1:] if title.startswith(("Board", "Links")) else title
        if title.startswith(("Configuration", "Crate")):
            subject = "the " + subject.lower()
        text.append(f"The pins of {subject} are listed in the following table.\n\n")
        text.append(table(["Port", "Signal", "Pin", "Bank", "Site", "Buffer", "Note"], rows))
        text.append("\n")
    return "".join(text).rstrip("\n") + "\n"


def render(document, result):
    section = "7"
    match = re.search(r'^(\d+) Pin tables$', document, re.MULTILINE)
    if match:
        section = match.group(1)
    blocks = {"banks": bank_table(result), "clocks": clock_table(result),
              "pins": pin_tables(result, section)}

    def fill(match):
        name = match.group(1)
        if name not in blocks:
            raise ValueError(f"unknown generated block '{name}'")
        return f".. generated {name} begin\n\n{blocks[name]}\n.. generated {name} end\n"

    return BLOCK_RE.sub(fill, document)


def main():
    parser = argparse.ArgumentParser(description="Write the generated tables of the pinout.")
    parser.add_argument("lpf")
    parser.add_argument("document")
    parser.add_argument("--check", action="store_true",
                        help="fail when the document differs from the generated tables")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--iodb", default=os.environ.get("ECP5_IODB", check_pins.DEFAULT_IODB))
    args = parser.parse_args()
    args.netlist, args.source, args.top = None, None, "card_top"

    for path in (args.lpf, args.document, args.interface, args.iodb):
        if not os.path.isfile(path):
            print(f"pin_tables: FAIL: cannot read {path}")
            return 2
    errors, result = check_pins.check(args)
    if errors:
        print(f"pin_tables: FAIL: {args.lpf} does not pass check_pins.py")
        return 1

    with open(args.document) as handle:
        document = handle.read()
    updated = render(document, result)
    if len(BLOCK_RE.findall(document)) != 3:
        print(f"pin_tables: FAIL: {args.document} must hold the banks, clocks and pins blocks")
        return 1
    if args.check:
        if updated != document:
            print(f"pin_tables: FAIL: tables in {args.document} are stale, "
                  f"run tools/pin_tables.py {args.lpf} {args.document}")
            return 1
        print(f"pin_tables: PASS: tables in {args.document} match {args.lpf}")
        return 0
    with open(args.document, "w") as handle:
        handle.write(updated)
    print(f"pin_tables: wrote {args.document}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
