#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.53
# the tree, hold and repair buffers still to come, as measured at RTL freeze
GROWTH = 1.164
ASPECT = 1.6
# a die on the site and row grid comes within one row (0.27 um) of 1.6:1, 0.09% of its height
ASPECT_TOLERANCE = 0.001
# least clear width in front of a macro's pin edge (the block buffer's channel is the narrowest)
PIN_CHANNEL = 13.0
SCAN_CLOCKS = {0: "cfg_clk"}
SCAN_DEFAULT_CLOCK = "core_clk"
RESET_PORTS = {"core_rst_n", "cfg_rst_n"}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def frozen_south_order():
    order = ["s_axis_tvalid", "s_axis_tready", "s_axis_tuser", "s_axis_tlast"]
    for lane in range(4):
        order += [f"s_axis_tdata[{30 * lane + bit}]" for bit in range(30)]
        order += [f"m_axis_tdata[{16 * lane + bit}]" for bit in range(16)]
    order += [f"m_axis_tkeep[{bit}]" for bit in range(8)]
    return order + ["m_axis_tlast", "m_axis_tvalid", "m_axis_tready"]


def read_lef_sizes(folder):
    sizes = {}
    pin_west = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        pin = None
        xs = []
        width = 0.0
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    xs = []
                elif words[0] == "SIZE" and macro:
                    width = float(words[1])
                    sizes[macro] = (width, float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "RECT" and pin and pin not in ("VDD", "VSS"):
                    xs.append((float(words[1]) + float(words[3])) / 2.0)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if xs:
                        pin_west[macro] = sum(xs) / len(xs) < width / 2.0
                    macro = None
    return sizes, pin_west


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "die": None, "units": 1000.0}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [entry.strip() for entry in found.group(1).split(";")] if found else []

    for entry in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        design["components"][unescape(name)] = (master, location)
    for entry in section("PINS"):
        match = re.match(r"- (\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+ USE (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][unescape(match.group(1))] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }
    for entry in section("BLOCKAGES"):
        if "PLACEMENT" in entry:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                design["blockages"].append(tuple(int(value) / scale for value in box))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    design["routed_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", nets.group(1))) if nets else set()
    for entry in section("NETS"):
        match = re.match(r"- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        terms = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
        design["nets"][unescape(match.group(1))] = [(unescape(inst), unescape(pin)) for inst, pin in terms]
    return design


def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def overlaps(first, second):
    margin = 1e-6
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def inside(box, outer):
    return box[0] >= outer[0] - 1e-6 and box[1] >= outer[1] - 1e-6 and box[2] <= outer[2] + 1e-6 and box[3] <= outer[3] + 1e-6


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults):
        if faults:
            self.failed += 1
            print(f"FAIL {name}")
            for fault in faults[:10]:
                print(f"  {fault}")
            if len(faults) > 10:
                print(f"  and {len(faults) - 10} more")
        else:
            self.passed += 1
            print(f"PASS {name}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    sizes, pin_west = read_lef_sizes(args.lef_dir)
    design = read_def(args.def_file)
    config = read_make_settings(args.config)
    outline = read_make_settings(args.outline)
    core = tuple(float(value) for value in outline["CORE_AREA"].split())
    die = design["die"]
    report = Report()

    # outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    faults = []
    if abs(height / width - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        faults.append(f"die is {width:.3f} x {height:.3f} um, height to width {height / width:.4f} against {ASPECT}")
    if not inside(core, die):
        faults.append(f"core {core} lies outside the die {die}")
    report.check("outline 1.6:1", faults)

    # utilization
    area = 0.0
    macros = {}
    cells = []
    faults = []
    for name, (master, location) in design["components"].items():
        if master not in sizes:
            faults.append(f"{name}: no LEF size for {master}")
            continue
        cell_width, cell_height = sizes[master]
        area += cell_width * cell_height
        if location is None:
            faults.append(f"{name} is not placed")
            continue
        x, y, orientation = location
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = (x, y, x + cell_width, y + cell_height)
        if master.startswith("fakeram"):
            macros[name] = (master, box, orientation)
        else:
            cells.append((name, box))
    utilization = area / (width * height)
    least = UTILIZATION / GROWTH
    if not least <= utilization <= UTILIZATION + 0.005:
        faults.append(f"placed utilization {100 * utilization:.1f}% lies outside {100 * least:.1f}% to {100 * UTILIZATION:.1f}%")
    report.check(f"utilization {100 * utilization:.1f}% (53% once routed)", faults)

    # macros
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    faults = []
    names = sorted(macros)
    for index, name in enumerate(names):
        master, box, orientation = macros[name]
        if not inside(box, core):
            faults.append(f"{name} leaves the core")
        for other in names[index + 1:]:
            if overlaps(box, macros[other][1]):
                faults.append(f"{name} overlaps {other}")
    report.check(f"{len(macros)} macros inside the core, apart", faults)

    faults = []
    for name in names:
        master, box, orientation = macros[name]
        if orientation not in ("N", "FN"):
            faults.append(f"{name} is turned ({orientation}); its pins must stay on a vertical edge")
            continue
        faces_west = pin_west.get(master, True) == (orientation == "N")
        if faces_west:
            front = (box[0] - PIN_CHANNEL, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + PIN_CHANNEL, box[3])
        side = "west" if faces_west else "east"
        if not inside(front, core):
            faults.append(f"{name} faces the core's {side} edge")
        for other in names:
            if other != name and overlaps(front, macros[other][1]):
                faults.append(f"{name} faces {other} across less than {PIN_CHANNEL} um")
    report.check("macro pins face open channels", faults)

    faults = []
    for name in names:
        keep_out = macros[name][1]
        keep_out = (keep_out[0] - halo_x, keep_out[1] - halo_y, keep_out[2] + halo_x, keep_out[3] + halo_y)
        for cell, box in cells:
            if overlaps(box, keep_out) and not design["components"][cell][0].startswith("TAPCELL"):
                faults.append(f"{cell} lies in the halo of {name}")
    report.check("macro halos kept clear", faults)

    # pins
    south = frozen_south_order()
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    faults = []
    for name, pin in signal_pins.items():
        if name in south or pin["location"] is None:
            continue
        x, y = pin["location"]
        if abs(x - die[0]) > 0.5:
            faults.append(f"{name} is not on the west edge")
    previous = None
    for name in south:
        pin = signal_pins.get(name)
        if pin is None or pin["location"] is None:
            faults.append(f"{name} is missing or unplaced")
            continue
        x, y = pin["location"]
        if abs(y - die[1]) > 0.5:
            faults.append(f"{name} is not on the south edge")
        if previous is not None and x <= previous[1]:
            faults.append(f"{name} lies west of {previous[0]}")
        previous = (name, x)
    report.check("pin sides and the frozen south order", faults)

    # scan chains
    flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDFH")}
    faults = []
    pins_of = {}
    driver = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pins_of[(inst, pin)] = net
            if inst != "PIN" and pin in OUTPUT_PINS:
                driver[net] = (inst, pin)
    port_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port_of.setdefault(net, []).append(pin)

    def clock_of(flop):
        net = pins_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for port in port_of.get(net, []):
                return port
            source = driver.get(net)
            if source is None:
                return None
            inst = source[0]
            net = pins_of.get((inst, "CLK"), pins_of.get((inst, "A")))
        return None

    chain_ports = sorted(int(re.search(r"\[(\d+)\]", name).group(1)) for name in signal_pins if name.startswith("scan_in["))
    # buffers and inverters that repair puts on a chain or a reset are passed through
    def reached(net, input_pin="SI"):
        found_flops = []
        found_ports = []
        pending = [net]
        while pending:
            current = pending.pop()
            found_ports += port_of.get(current, [])
            for inst, pin in design["nets"].get(current, []):
                if pin == input_pin and inst in flops:
                    found_flops.append(inst)
                elif pin == "A" and re.match(r"(CK)?(BUF|INV|HB)", design["components"].get(inst, ("", None))[0]):
                    pending.append(pins_of.get((inst, "Y")))
        return found_flops, found_ports

    first_stages = set()
    for net, ports in port_of.items():
        if set(ports) & RESET_PORTS:
            first_stages.update(reached(net, "D")[0])

    seen = set()
    for index in chain_ports:
        net = next((net for net, ports in port_of.items() if f"scan_in[{index}]" in ports), None)
        chain = []
        while net is not None:
            following, ports = reached(net)
            if f"scan_out[{index}]" in ports:
                break
            if len(following) != 1:
                faults.append(f"chain {index} breaks after {len(chain)} flops ({len(following)} scan inputs behind net {net})")
                chain = None
                break
            flop = following[0]
            if flop in seen or flop in chain:
                faults.append(f"chain {index} runs into {flop} twice")
                chain = None
                break
            chain.append(flop)
            net = pins_of.get((flop, "QN"))
        if not chain:
            if chain is not None:
                faults.append(f"chain {index} is not stitched")
            continue
        seen.update(chain)
        wanted = SCAN_CLOCKS.get(index, SCAN_DEFAULT_CLOCK)
        strays = [flop for flop in chain if clock_of(flop) != wanted]
        if strays:
            faults.append(f"chain {index} holds {len(strays)} flops off {wanted}, such as {strays[0]}")
        if chain[-1] in first_stages:
            faults.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
    unchained = flops - seen
    if unchained:
        faults.append(f"{len(unchained)} scan flops are in no chain, such as {sorted(unchained)[0]}")
    report.check(f"{len(chain_ports)} scan chains over {len(flops)} scan flops", faults)

    # routing layers
    faults = []
    low = config.get("MIN_ROUTING_LAYER")
    high = config.get("MAX_ROUTING_LAYER")
    if low not in ROUTING_LAYERS or high != ROUTING_LAYERS[-1]:
        faults.append(f"signal routing runs {low} to {high}, against M1 to M7")
    for layer in sorted(design["routed_layers"] - set(ROUTING_LAYERS)):
        faults.append(f"a signal wire uses {layer}")
    report.check("signal routing on M1 to M7", faults)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
