#!/usr/bin/env python3
# ============================================================================
# check_pins.py : pin constraint check against the device database
# ============================================================================
import argparse
import json
import os
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# ============================================================================
# Device and board facts
# ============================================================================
SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom",
        6: "left", 7: "left", 8: "bottom"}
CONFIG_BANK = 8
LVDS_BANKS = {2, 3, 6, 7}

# Bank 8 pins of the flash, each on the configuration function that the
# flash is wired to. The reload pin needs one that master SPI configuration
# never drives.
CONFIG_PINS = {
    "flash_mosi":     "D0/MOSI/IO0",
    "flash_miso":     "D1/MISO/IO1",
    "flash_cs_n":     "HOLDN/DI/BUSY/CSSPIN/CEN",
    "flash_wp_n":     "D2/IO2",
    "flash_hold_n":   "D3/IO3",
    "flash_reload_n": "WRITEN",
}
PULL_UP_PORTS = {"geo_address_n", "geo_parity_n", "flash_reload_n"}
BOARD_VCCIO = "2.5"

# top or bottom bank of an SRAM and the side bank at the same corner
SRAM_CORNER = {0: 7, 1: 2, 4: 3}

LINK_SIDE = {0: "left", 1: "left", 2: "left", 3: "right", 4: "right", 5: "right"}

IO_VOLTAGE = {"LVDS": "2.5", "LVCMOS33": "3.3", "LVCMOS25": "2.5",
              "LVCMOS18": "1.8", "LVCMOS15": "1.5", "LVCMOS12": "1.2"}

ATTRIBUTE_VALUES = {
    "IO_TYPE": set(IO_VOLTAGE),
    "SLEWRATE": {"FAST", "SLOW"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
    "DIFFRESISTOR": {"100"},
    "DRIVE": {"4", "8", "12", "16"},
    "TERMINATION": {"50", "75", "150"},
    "OPENDRAIN": {"ON", "OFF"},
    "CLAMP": {"ON", "OFF"},
    "HYSTERESIS": {"ON", "OFF"},
}

# ============================================================================
# LPF parser
# ============================================================================
BANK_RE = re.compile(r'^BANK\s+(\d+)\s+VCCIO\s+(\d\.\d)\s+V\s*;$')
LOCATE_RE = re.compile(r'^LOCATE\s+COMP\s+"([^"\s]+)"\s+SITE\s+"([A-Z]+[0-9]+)"\s*;$')
IOBUF_RE = re.compile(r'^IOBUF\s+PORT\s+"([^"\s]+)"((?:\s+[A-Z_]+=[A-Z0-9_]+)+)\s*;$')


def parse_lpf(path, errors):
    banks, locates, iobufs = {}, {}, {}
    with open(path) as handle:
        text = handle.read().splitlines()

    for number, raw in enumerate(text, 1):
        line = raw.split("#", 1)[0].split("//", 1)[0].strip()
        if not line:
            continue
        where = f"{os.path.basename(path)}:{number}"

        match = BANK_RE.match(line)
        if match:
            bank = int(match.group(1))
            if bank in banks:
                errors.append(f"{where}: bank {bank} given a VCCIO twice")
            banks[bank] = match.group(2)
            continue

        match = LOCATE_RE.match(line)
        if match:
            locates.setdefault(match.group(1), []).append((match.group(2), where))
            continue

        match = IOBUF_RE.match(line)
        if match:
            attributes = {}
            for item in match.group(2).split():
                key, value = item.split("=", 1)
                if key in attributes:
                    errors.append(f"{where}: {key} given twice")
                attributes[key] = value
            iobufs.setdefault(match.group(1), []).append((attributes, where))
            continue

        errors.append(f"{where}: cannot parse '{raw.strip()}'")

    return banks, locates, iobufs


# ============================================================================
# Port lists
# ============================================================================
PORT_ROW_RE = re.compile(r'^(\w+)((?:\[\w\])*)\s+(in|out|inout)\s+(\d+(?:x\d+)?)\s+(\S+)\s')


def ports_from_interface(path, errors):
    """Port table of section 2 of the interface document."""
    ports = {}
    section = False
    with open(path) as handle:
        for line in handle:
            if re.match(r'^2 Top-level ports', line):
                section = True
            elif re.match(r'^3 ', line):
                section = False
            if not section:
                continue
            match = PORT_ROW_RE.match(line)
            if match:
                name, _, direction, width, io_type = match.group(1, 2, 3, 4, 5)
                sizes = [int(x) for x in width.split("x")]
                total = 1
                for size in sizes:
                    total *= size
                ports[name] = {"direction": direction, "width": total,
                               "inner": sizes[-1] if len(sizes) > 1 else 1,
                               "io_type": io_type}
    if not ports:
        errors.append(f"{path}: no port table found")
    return ports


def ports_from_netlist(path, top, errors):
    with open(path) as handle:
        netlist = json.load(handle)
    module = netlist.get("modules", {}).get(top)
    if module is None:
        errors.append(f"{path}: no module {top}")
        return {}
    ports = {}
    directions = {"input": "in", "output": "out", "inout": "inout"}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        ports[name] = {"direction": directions[port["direction"]], "width": width,
                       "offset": offset}
    return ports


PORT_DECLARATION_RE = re.compile(
    r'\b(?:input|output|inout)\s+(?:(?:logic|wire|reg|var|tri|signed|unsigned)\s+)*'
    r'(?:\[[^\]]*\]\s*)*(\w+)\s*((?:\[[^\]]*\]\s*)*)')


def check_unpacked_order(path, ports, errors):
    """Ascending unpacked ranges reverse the unit order of a flattened port."""
    with open(path) as handle:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', handle.read(), flags=re.DOTALL)
    for match in PORT_DECLARATION_RE.finditer(text):
        name, unpacked = match.group(1), match.group(2)
        if name not in ports or not unpacked.strip():
            continue
        dimension = re.match(r'\[\s*([^\]]*?)\s*\]', unpacked.strip()).group(1)
        bounds = [bound.strip() for bound in dimension.split(":")]
        ascending = len(bounds) == 1 or (
            bounds[0].isdigit() and bounds[1].isdigit() and int(bounds[0]) < int(bounds[1]))
        if ascending:
            errors.append(f"{path}: port {name} has the ascending unpacked range [{dimension}], "
                          f"which reverses its unit order against the pin plan")


def port_bits(ports):
    """Names of the single-bit ports, as nextpnr names the I/O cells."""
    bits = {}
    for name, port in ports.items():
        if port["width"] == 1:
            bits[name] = (name, 0)
            continue
        offset = port.get("offset", 0)
        for index in range(offset, offset + port["width"]):
            bits[f"{name}[{index}]"] = (name, index)
    return bits


# ============================================================================
# Device database
# ============================================================================
def load_pins(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(x["row"], x["col"], x["pio"]): x for x in database["pio_metadata"]}
    pins, by_location = {}, {}
    for pin, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        info = metadata[key]
        pins[pin] = {"row": key[0], "col": key[1], "pio": key[2], "bank": info["bank"],
                     "function": info.get("function", "")}
        by_location[key] = pin
    return pins, by_location


def complement(pin, pins, by_location):
    info = pins[pin]
    other = {"A": "B", "C": "D"}.get(info["pio"])
    if other is None:
        return None
    return by_location.get((info["row"], info["col"], other))


# ============================================================================
# Checks
# ============================================================================
def role(name, index, port):
    """Interface and group of one port bit (link, SRAM, Ethernet port)."""
    inner = port.get("inner", 1)
    group = index // inner if inner > 1 else index
    if name.startswith("link_"):
        return "link", group
    if name.startswith("sram_"):
        return "sram", group
    if name.startswith("rgmii_") or name.startswith("phy_"):
        return "ethernet", group
    if name.startswith("flash_"):
        return "flash", 0
    if name.startswith("geo_"):
        return "slot", 0
    return "board", 0


def sram_lane(name, index):
    if name != "sram_dq":
        return None
    bit = index % 36
    return bit // 8 if bit < 32 else bit - 32


def check(args):
    errors = []
    banks, locates, iobufs = parse_lpf(args.lpf, errors)
    pins, by_location = load_pins(args.iodb)
    interface = ports_from_interface(args.interface, errors)

    if args.netlist:
        netlist_ports = ports_from_netlist(args.netlist, args.top, errors)
        for name, port in netlist_ports.items():
            if name not in interface:
                errors.append(f"port {name}: not in the interface port table")
                continue
            if port["width"] != interface[name]["width"]:
                errors.append(f"port {name}: {port['width']} bits in the netlist, "
                              f"{interface[name]['width']} in the interface table")
            port["inner"] = interface[name]["inner"]
            port["io_type"] = interface[name]["io_type"]
            if port["direction"] != interface[name]["direction"]:
                errors.append(f"port {name}: direction {port['direction']} in the netlist, "
                              f"{interface[name]['direction']} in the interface table")
        for name in interface:
            if name not in netlist_ports:
                errors.append(f"port {name}: missing from the netlist")
        ports = netlist_ports
        if args.source:
            check_unpacked_order(args.source, ports, errors)
    else:
        ports = interface
    bits = port_bits(ports)

    # one location and one I/O type per port bit
    placed = {}
    for bit, (name, index) in sorted(bits.items()):
        entries = locates.get(bit, [])
        if not entries:
            errors.append(f"{bit}: no LOCATE")
        elif len(entries) > 1:
            lines = ", ".join(where for _, where in entries)
            errors.append(f"{bit}: {len(entries)} LOCATE lines ({lines})")
        else:
            placed[bit] = entries[0][0]
        types = [a["IO_TYPE"] for a, _ in iobufs.get(bit, []) if "IO_TYPE" in a]
        if not types:
            errors.append(f"{bit}: no IO_TYPE")
        elif len(types) > 1:
            errors.append(f"{bit}: {len(types)} IO_TYPE settings")
        if len(iobufs.get(bit, [])) > 1:
            errors.append(f"{bit}: more than one IOBUF line")
    # Nextpnr skips a constraint on an unknown name without a warning, so a
    # misspelt port would otherwise leave its pin to the placer.
    for bit in sorted(set(locates) | set(iobufs)):
        if bit not in bits:
            errors.append(f"{bit}: constrained but not a port of {args.top}")

    # pins exist and are used once
    users = {}
    for bit, pin in sorted(placed.items()):
        if pin not in pins:
            errors.append(f"{bit}: pin {pin} does not exist in {PACKAGE}")
            continue
        users.setdefault(pin, []).append(bit)
    for pin, names in sorted(users.items()):
        if len(names) > 1:
            errors.append(f"pin {pin} used twice: {', '.join(names)}")

    placed = {bit: pin for bit, pin in placed.items() if pin in pins}

    # I/O standard, attributes and bank voltage
    used_banks = set()
    for bit, (name, index) in sorted(bits.items()):
        entries = iobufs.get(bit, [])
        attributes = entries[0][0] if entries else {}
        io_type = attributes.get("IO_TYPE")
        port = ports[name]
        output = port["direction"] in ("out", "inout")
        for key, value in sorted(attributes.items()):
            if key not in ATTRIBUTE_VALUES:
                errors.append(f"{bit}: unknown attribute {key}")
            elif value not in ATTRIBUTE_VALUES[key]:
                errors.append(f"{bit}: {key}={value} is not a legal value")
        if io_type and io_type != port.get("io_type", io_type):
            errors.append(f"{bit}: IO_TYPE={io_type}, interface table says {port['io_type']}")
        if "SLEWRATE" in attributes and not output:
            errors.append(f"{bit}: SLEWRATE on an input")
        if "DRIVE" in attributes and io_type != "LVCMOS33":
            errors.append(f"{bit}: DRIVE is only applied to 3.3 V pins, so it must not be set")
        if "DIFFRESISTOR" in attributes and (io_type != "LVDS" or output):
            errors.append(f"{bit}: DIFFRESISTOR on a pin that is not an LVDS input")
        if name in PULL_UP_PORTS and attributes.get("PULLMODE") != "UP":
            errors.append(f"{bit}: no pull-up, PULLMODE=UP is required")

        pin = placed.get(bit)
        if pin is None:
            continue
        info = pins[pin]
        bank = info["bank"]
        used_banks.add(bank)
        if name in CONFIG_PINS:
            if info["function"] != CONFIG_PINS[name]:
                errors.append(f"{bit}: pin {pin} ({info['function'] or 'no function'}, bank {bank}), "
                              f"{name} belongs on {CONFIG_PINS[name]} in bank {CONFIG_BANK}")
        elif bank == CONFIG_BANK:
            errors.append(f"{bit}: pin {pin} is in configuration bank {CONFIG_BANK}, "
                          f"which carries the flash pins only")
        if bank not in banks:
            errors.append(f"{bit}: pin {pin} is in bank {bank}, which has no VCCIO line")
        elif io_type in IO_VOLTAGE and IO_VOLTAGE[io_type] != banks[bank]:
            errors.append(f"{bit}: {io_type} needs VCCIO {IO_VOLTAGE[io_type]} V, "
                          f"bank {bank} is at {banks[bank]} V")

        if io_type == "LVDS":
            if bank not in LVDS_BANKS:
                errors.append(f"{bit}: LVDS on pin {pin} in bank {bank} ({SIDE[bank]} side)")
            if info["pio"] not in ("A", "C"):
                errors.append(f"{bit}: LVDS on pin {pin}, which is the complement "
                              f"(PIO {info['pio']}) of its pair")
            elif output and info["pio"] != "A":
                errors.append(f"{bit}: LVDS output on pin {pin}, which is on a C/D pair "
                              f"without a true LVDS driver")
            other = complement(pin, pins, by_location)
            if other is None:
                errors.append(f"{bit}: pin {pin} has no bonded complement")
            elif other in users:
                errors.append(f"{bit}: complement pin {other} of LVDS pin {pin} "
                              f"is used by {', '.join(users[other])}")

    # clock pins
    for bit, pin in sorted(placed.items()):
        name, _ = bits[bit]
        function = pins[pin]["function"]
        if name == "link_clk" and not function.startswith("PCLKT"):
            errors.append(f"{bit}: link clock on pin {pin}, which is not a PCLK true pin")
        if name == "rgmii_rxc" and not function.startswith("PCLKT"):
            errors.append(f"{bit}: RGMII receive clock on pin {pin}, which is not a PCLK true pin")
        if name == "clk_ref" and not re.match(r'^[UL][LR]C_GPLL\dT_IN$', function):
            errors.append(f"{bit}: reference clock on pin {pin}, which is not a PLL input")

    # link sides and banks
    link_banks = {}
    for bit, pin in sorted(placed.items()):
        name, index = bits[bit]
        kind, group = role(name, index, ports[name])
        if kind != "link":
            continue
        bank = pins[pin]["bank"]
        link_banks.setdefault(group, set()).add(bank)
        if SIDE[bank] != LINK_SIDE.get(group):
            errors.append(f"{bit}: link {group} pin {pin} is on the {SIDE[bank]} side, "
                          f"link {group} belongs on the {LINK_SIDE.get(group)} side")
    for group, used in sorted(link_banks.items()):
        if len(used) > 1:
            errors.append(f"link {group}: pins spread over banks {sorted(used)}")

    # SRAMs on top and bottom, overflow at the same corner
    sram_banks, lanes = {}, {}
    for bit, pin in sorted(placed.items()):
        name, index = bits[bit]
        kind, group = role(name, index, ports[name])
        if kind != "sram":
            continue
        bank = pins[pin]["bank"]
        sram_banks.setdefault(group, {}).setdefault(bank, 0)
        sram_banks[group][bank] += 1
        lane = sram_lane(name, index)
        if lane is not None:
            lanes.setdefault((group, lane), set()).add(bank)
    top_bottom_pins = {b: 0 for b in SRAM_CORNER}
    for pin, info in pins.items():
        if info["bank"] in top_bottom_pins:
            top_bottom_pins[info["bank"]] += 1
    top_bottom_free = sum(top_bottom_pins.values()) - sum(
        1 for pin in users if pins[pin]["bank"] in SRAM_CORNER)
    for group, used in sorted(sram_banks.items()):
        home = [b for b in used if b in SRAM_CORNER]
        sides = [b for b in used if b not in SRAM_CORNER]
        if len(home) != 1:
            errors.append(f"SRAM {group}: must sit in exactly one top or bottom bank, "
                          f"uses {sorted(home)}")
            continue
        for bank in sides:
            if bank != SRAM_CORNER[home[0]]:
                errors.append(f"SRAM {group}: {used[bank]} pins in bank {bank}, "
                              f"overflow of bank {home[0]} belongs in bank {SRAM_CORNER[home[0]]}")
            elif top_bottom_free:
                errors.append(f"SRAM {group}: {used[bank]} pins in side bank {bank} while "
                              f"{top_bottom_free} top and bottom pins are free")
    for (group, lane), used in sorted(lanes.items()):
        if len(used) > 1:
            errors.append(f"SRAM {group} byte lane {lane}: split over banks {sorted(used)}")

    # bank voltages
    for bank in sorted(set(info["bank"] for info in pins.values())):
        if bank not in banks:
            errors.append(f"bank {bank}: no VCCIO line")
        elif bank != CONFIG_BANK and banks[bank] != BOARD_VCCIO:
            errors.append(f"bank {bank}: VCCIO {banks[bank]} V, every user bank must be at "
                          f"{BOARD_VCCIO} V")
    for bank in sorted(set(banks) - set(SIDE)):
        errors.append(f"bank {bank}: not a bank of {PACKAGE}")

    result = {"banks": banks, "iobufs": iobufs, "bits": bits, "ports": ports,
              "placed": placed, "pins": pins, "by_location": by_location,
              "sram_banks": sram_banks}
    return errors, result


def main():
    parser = argparse.ArgumentParser(description="Check the card pin constraints.")
    parser.add_argument("lpf")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--netlist", help="yosys JSON netlist holding the top module")
    parser.add_argument("--top", default="card_top")
    parser.add_argument("--source", help="RTL file of the top module, read for unpacked port ranges")
    parser.add_argument("--iodb", default=os.environ.get("ECP5_IODB", DEFAULT_IODB))
    args = parser.parse_args()

    optional = tuple(path for path in (args.netlist, args.source) if path)
    for path in (args.lpf, args.interface, args.iodb) + optional:
        if not os.path.isfile(path):
            print(f"check_pins: FAIL: cannot read {path}")
            return 2

    errors, result = check(args)
    placed, sram_banks = result["placed"], result["sram_banks"]
    for error in errors:
        print(f"check_pins: {error}")
    source = args.netlist if args.netlist else args.interface
    if errors:
        plural = "" if len(errors) == 1 else "s"
        print(f"check_pins: FAIL: {len(errors)} error{plural} in {args.lpf} (ports from {source})")
        return 1
    overflow = ", ".join(
        f"SRAM {g} " + "+".join(f"{n} in bank {b}" for b, n in sorted(used.items()))
        for g, used in sorted(sram_banks.items()))
    print(f"check_pins: PASS: {len(placed)} port bits placed (ports from {source}); {overflow}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_pins: FAIL: internal error: {error!r}")
        sys.exit(2)
