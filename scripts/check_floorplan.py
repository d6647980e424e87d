#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import subprocess
import sys

# Bounds of each floorplan, release 2.0's by default. Release 1.2's outline
# was sized at the starting utilization of 62%, and release 1.4 takes the
# outline a tenth smaller, which raises it to about 69.4% with spare cells.
# Release 2.0 keeps that outline with a larger netlist, about 71.4%, and its
# added stages lengthen the core chains to about 1,056 flip-flops.
BOUNDS = {
    "2.0": {"utilization": 71.4, "tolerance": 1.0, "outline": (1896.96, 2846.34), "west_column": 225.0,
            "ring_chains": (14, 15), "longest_chain": 1100},
    "1.4": {"utilization": 69.4, "tolerance": 1.0, "outline": (1896.96, 2846.34), "west_column": 225.0,
            "ring_chains": (14, 15), "longest_chain": 1000},
    "1.2": {"utilization": 62.0, "tolerance": 2.0, "outline": (2001.60, 3001.32), "west_column": 340.0,
            "ring_chains": (15,), "longest_chain": 1145},
}
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
CHANNEL = 100.0
PS_CHANNEL = 160.0
CHANNEL_TOLERANCE = 1.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
ORIENTATIONS = {"N": "R0", "FS": "MX"}
# regions that hold spare-cell clusters: the west column, the pipeline in thirds and the reorder channel
SPARE_REGIONS = ["west", "front", "lanes", "back", "reorder"]

# band layout: SRAM, row, column (0 west, 1 east), orientation
SRAM_PLAN = [
    ("LB0", "lb_upper", 0, "R0"), ("LB1", "lb_upper", 1, "R0"),
    ("LB2", "lb_lower", 0, "R0"), ("LB3", "lb_lower", 1, "R0"),
    ("RB0", "rb_lower", 0, "MX"), ("RB1", "rb_lower", 1, "MX"),
    ("RB2", "rb_upper", 0, "R0"), ("RB3", "rb_upper", 1, "R0"),
    ("PS0", "ps_lower", 0, "MX"), ("PS1", "ps_lower", 1, "MX"),
    ("PS2", "ps_upper", 1, "R0"),
]

# west edge groups, north to south
WEST_GROUPS = [
    ("ring in", ["ring_clk", "ring_rst_n", "ring_in_data*", "ring_in_frame"]),
    ("pixel in", ["pix_in_tdata*", "pix_in_tvalid", "pix_in_tuser", "pix_in_tlast"]),
    ("core clock", ["clk", "rst_n"]),
    ("pixel out", ["pix_out_tdata*", "pix_out_tvalid", "pix_out_tuser", "pix_out_tlast"]),
    ("ring out", ["ring_out_data*", "ring_out_frame"]),
]
SOUTH_GROUP = ["scan_en", "scan_mode", "scan_in*", "scan_out*"]

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def read_settings(path):
    script = "source " + path + r"""; foreach name [info globals] { if {[array exists ::$name]} continue; puts "$name\t[string map {\n { }} [set ::$name]]" }"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        if "\t" in line:
            key, value = line.split("\t", 1)
            settings[key] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / dbu, float(y) / dbu, int(count_x) * float(step_x) / dbu, site))
    design["rows"] = rows
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        location = None
        if placed:
            location = (float(placed.group(2)) / dbu, float(placed.group(3)) / dbu, placed.group(4))
        components[match.group(1)] = (match.group(2), location)
    design["components"] = components
    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        location = (float(placed.group(2)) / dbu, float(placed.group(3)) / dbu) if placed else None
        pins[match.group(1)] = (layers, location, "USE POWER" in entry or "USE GROUND" in entry)
    design["pins"] = pins
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", section(text, "SPECIALNETS")))
    nets = section(text, "NETS")
    design["net_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", nets))
    connections = {}
    for entry in nets.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            connections[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    design["nets"] = connections
    return design


def box(location, size, orientation):
    x, y, _ = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_matches(name, patterns):
    for pattern in patterns:
        if pattern.endswith("*"):
            if name.startswith(pattern[:-1]):
                return True
        elif name == pattern:
            return True
    return False


def check_settings(settings, bounds):
    print("settings")
    check("utilization setting", abs(float(settings["UTILIZATION_TARGET"]) - bounds["utilization"]) < 1e-6,
          f"{settings['UTILIZATION_TARGET']} %")
    check("west column setting", float(settings["WEST_COLUMN_MIN"]) >= bounds["west_column"],
          f"{settings['WEST_COLUMN_MIN']} um")
    outline = (float(settings["DIE_WIDTH"]), float(settings["DIE_HEIGHT"]))
    check("outline setting", all(abs(a - b) < 1e-6 for a, b in zip(outline, bounds["outline"])),
          f"{outline[0]:.2f} x {outline[1]:.2f} um")
    check("channel setting", abs(float(settings["MACRO_CHANNEL"]) - CHANNEL) < 1e-6, f"{settings['MACRO_CHANNEL']} um")
    check("PS channel setting", abs(float(settings["PS_CHANNEL"]) - PS_CHANNEL) < 1e-6, f"{settings['PS_CHANNEL']} um")
    layers = [settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]]
    check("routing layers", all(layer in SIGNAL_LAYERS for layer in layers), "-".join(layers))
    pin_layers = [settings["IO_PLACER_H"], settings["IO_PLACER_V"]]
    check("pin layers", pin_layers == ["Metal3", "Metal4"], " ".join(pin_layers))


def spare_cells(design, settings):
    prefix = settings["SPARE_PREFIX"]
    return {name: component for name, component in design["components"].items()
            if name.replace("\\", "").startswith(prefix)}


def component_area(components, sizes):
    area = 0.0
    for master, _ in components.values():
        width, height = sizes[master]
        area += width * height
    return area


def check_utilization(floorplan, design, sizes, settings, bounds):
    # The spare cells join the design after global placement, so the placed
    # design's are added to the floorplan's cells.
    print("utilization at floorplan")
    rows = floorplan["rows"]
    core_width = max(x + width for x, _, width, _ in rows) - min(x for x, _, _, _ in rows)
    row_height = sizes[rows[0][3]][1]
    core_height = max(y for _, y, _, _ in rows) + row_height - min(y for _, y, _, _ in rows)
    core_area = core_width * core_height
    spares = spare_cells(design, settings)
    area = component_area(floorplan["components"], sizes)
    spare_area = component_area(spares, sizes)
    without = 100.0 * area / core_area
    utilization = 100.0 * (area + spare_area) / core_area
    clusters = {}
    for name in spares:
        match = re.match(rf"{re.escape(settings['SPARE_PREFIX'])}([a-z]+)_(\d+)_", name.replace("\\", ""))
        if match:
            clusters.setdefault(match.group(1), set()).add(match.group(2))
    empty = [region for region in SPARE_REGIONS if region not in clusters]
    check("spare clusters", bool(spares) and not empty,
          f"{len(spares)} cells of {spare_area:.0f} um2, clusters "
          + ", ".join(f"{region} {len(clusters.get(region, ()))}" for region in SPARE_REGIONS)
          + (f"; none in {' '.join(empty)}" if empty else ""))
    check("utilization", abs(utilization - bounds["utilization"]) <= bounds["tolerance"],
          f"{utilization:.2f} % of a {core_width:.2f} x {core_height:.2f} um core with the spare cells, "
          f"{without:.2f} % without")


def check_outline(design, bounds):
    print("outline")
    width, height = bounds["outline"]
    x0, y0, x1, y1 = design["die"]
    aspect = (y1 - y0) / (x1 - x0)
    check("die", abs(x1 - x0 - width) < 1e-3 and abs(y1 - y0 - height) < 1e-3,
          f"{x1 - x0:.2f} x {y1 - y0:.2f} um against the reserved {width:.2f} x {height:.2f} um")
    check("aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"{x1 - x0:.2f} x {y1 - y0:.2f} um, height over width {aspect:.4f}")


def core_of(design, sizes):
    x0 = min(x for x, _, _, _ in design["rows"])
    y0 = min(y for _, y, _, _ in design["rows"])
    x1 = max(x + width for x, _, width, _ in design["rows"])
    y1 = max(y + sizes[site][1] for _, y, _, site in design["rows"])
    return x0, y0, x1, y1


def check_srams(design, sizes, settings, core, bounds):
    print("SRAMs")
    master = settings["SRAM_MASTER"]
    halo = float(settings["MACRO_HALO"])
    srams = {}
    for name, (component_master, location) in design["components"].items():
        if component_master != master:
            continue
        match = re.search(r"u_(lb|ps|rb)(\d)[./_]u_macro", name.replace("\\", ""))
        if match and location:
            srams[match.group(1).upper() + match.group(2)] = box(location, sizes[master], location[2]) + (location[2],)
    check("SRAM count", len(srams) == 11, f"{len(srams)} of 11 found by master and name")
    if len(srams) != 11:
        return
    for group, _, _, orientation in SRAM_PLAN:
        actual = ORIENTATIONS.get(srams[group][4], srams[group][4])
        check(f"{group} orientation", actual == orientation, f"{actual}, pins face {'south' if actual == 'R0' else 'north'}")
    core_x0, core_y0, core_x1, core_y1 = core
    east = [srams[group] for group, _, column, _ in SRAM_PLAN if column == 1]
    west = [srams[group] for group, _, column, _ in SRAM_PLAN if column == 0]
    check("east column flush", all(core_x1 - b[2] < 0.5 for b in east),
          f"largest gap to the core east edge {max(core_x1 - b[2] for b in east):.2f} um")
    pairs = (("LB0", "LB1"), ("LB2", "LB3"), ("RB0", "RB1"), ("RB2", "RB3"), ("PS0", "PS1"))
    column_gap = float(settings["MACRO_COLUMN_GAP"])
    gaps = [srams[east][0] - srams[west][2] for west, east in pairs]
    check("side by side", all(2 * halo - 0.01 <= gap <= column_gap + 0.5 for gap in gaps),
          f"gaps {min(gaps):.2f} to {max(gaps):.2f} um between the columns")
    west_column = min(b[0] for b in west) - core_x0
    check("west column", west_column >= bounds["west_column"],
          f"{west_column:.1f} um free of SRAMs, at least {bounds['west_column']:.0f} um")
    check("north band flush", core_y1 - srams["LB0"][3] < 0.5 and core_y1 - srams["LB1"][3] < 0.5,
          f"LB0 top {core_y1 - srams['LB0'][3]:.2f} um below the core edge")
    check("south band flush", srams["RB0"][1] - core_y0 < 0.5 and srams["RB1"][1] - core_y0 < 0.5,
          f"RB0 bottom {srams['RB0'][1] - core_y0:.2f} um above the core edge")
    for lower, upper, width in (("LB2", "LB0", CHANNEL), ("RB0", "RB2", CHANNEL), ("PS1", "PS2", PS_CHANNEL)):
        gap = srams[upper][1] - srams[lower][3]
        check(f"channel {lower}-{upper}", abs(gap - width) <= CHANNEL_TOLERANCE, f"{gap:.2f} um")
    gap = srams["PS0"][1] - srams["RB2"][3]
    check("RB2-PS0 back to back", 0 <= gap <= 2 * halo + 0.5, f"{gap:.2f} um")
    slot = (srams["PS0"][0], srams["PS2"][1], srams["PS0"][2], srams["PS2"][3])
    blocked = [group for group, b in srams.items()
               if b[0] < slot[2] and b[2] > slot[0] and b[1] < slot[3] and b[3] > slot[1]]
    check("slot west of PS2", not blocked, "free" if not blocked else f"taken by {' '.join(blocked)}")
    return srams


def check_keepouts(design, sizes, settings, srams):
    print("keep-outs")
    halo = float(settings["MACRO_HALO"]) - 0.01
    master = settings["SRAM_MASTER"]
    inside = 0
    for name, (component_master, location) in design["components"].items():
        if component_master == master or not location or component_master not in sizes:
            continue
        cell = box(location, sizes[component_master], location[2])
        for b in srams.values():
            if cell[0] < b[2] + halo and cell[2] > b[0] - halo and cell[1] < b[3] + halo and cell[3] > b[1] - halo:
                inside += 1
                break
    check("SRAM halos", inside == 0, f"{inside} cells inside a {settings['MACRO_HALO']} um halo")


def check_pins(design, settings, srams):
    print("pins")
    x0, y0, x1, y1 = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin[2]}
    unplaced = [name for name, pin in signal_pins.items() if pin[1] is None]
    check("pins placed", not unplaced, f"{len(signal_pins) - len(unplaced)} of {len(signal_pins)}")
    previous_bottom = None
    grouped = set()
    for group, patterns in WEST_GROUPS:
        members = {name: pin for name, pin in signal_pins.items() if pin_matches(name, patterns) and pin[1]}
        grouped.update(members)
        on_edge = all(abs(pin[1][0] - x0) < 2.0 for pin in members.values())
        layers = {layer for pin in members.values() for layer in pin[0]}
        ys = [pin[1][1] for pin in members.values()]
        ordered = previous_bottom is None or (ys and max(ys) < previous_bottom)
        check(f"west {group}", bool(members) and on_edge and layers == {settings["IO_PLACER_H"]} and ordered,
              f"{len(members)} pins on {' '.join(sorted(layers))} from y {max(ys, default=0):.2f} to {min(ys, default=0):.2f}")
        previous_bottom = min(ys, default=previous_bottom)
    members = {name: pin for name, pin in signal_pins.items() if pin_matches(name, SOUTH_GROUP) and pin[1]}
    grouped.update(members)
    column_east = min(b[0] for b in srams.values()) if srams else x1
    on_edge = all(abs(pin[1][1] - y0) < 2.0 and pin[1][0] < column_east for pin in members.values())
    layers = {layer for pin in members.values() for layer in pin[0]}
    check("south scan", bool(members) and on_edge and layers == {settings["IO_PLACER_V"]},
          f"{len(members)} pins on {' '.join(sorted(layers))} below the west column")
    stray = sorted(set(signal_pins) - grouped)
    check("no other pins", not stray, " ".join(stray) if stray else "every signal pin is in a group")


def check_layers(design):
    print("layers")
    pin_layers = {layer for name, pin in design["pins"].items() if not pin[2] for layer in pin[0]}
    supply_pin_layers = {layer for name, pin in design["pins"].items() if pin[2] for layer in pin[0]}
    check("signal pin layers", pin_layers <= set(SIGNAL_LAYERS), " ".join(sorted(pin_layers)))
    check("supply pins", supply_pin_layers == {"TopMetal1"}, " ".join(sorted(supply_pin_layers)) or "none")
    special = design["special_layers"] & set(SUPPLY_LAYERS + ["TopMetal2"])
    check("grid layers", special <= set(SUPPLY_LAYERS), " ".join(sorted(special)))
    routed = design["net_layers"] & set(SUPPLY_LAYERS + ["TopMetal2"])
    check("signal routing layers", routed <= set(SIGNAL_LAYERS), " ".join(sorted(routed)) or "not routed yet")


def check_scan(design, settings, bounds):
    print("scan")
    twins = settings["SCAN_TWINS"].split()
    plain = set(twins[0::2])
    scan = set(twins[1::2])
    masters = [master for master, _ in design["components"].values()]
    plain_count = sum(master in plain for master in masters)
    scan_count = sum(master in scan for master in masters)
    check("scan flops", plain_count == 0 and scan_count > 0, f"{scan_count} scan flops, {plain_count} plain flops")
    check_chains(design, twins, set(spare_cells(design, settings)), bounds)


CHAIN_COUNT = 16
# Each domain's chains are balanced among themselves, and no chain may be
# longer than the bound on which the chip's shift time is planned.
CHAIN_BALANCE = 0.10
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK")
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")


def check_chains(design, twins, spares, bounds):
    """Trace every chain from scan_in[i] through the flops' scan data pins to scan_out[i]."""
    components = design["components"]
    scan_masters = set(twins[1::2])
    # Spare flops stay off the chains with their inputs tied until a metal change takes them up.
    flops = {name for name, (master, _) in components.items() if master in scan_masters and name not in spares}
    spare_flops = {name for name, (master, _) in components.items() if master in scan_masters and name in spares}
    net_of = {}
    driver = {}
    loads = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance != "PIN" and pin in OUTPUT_PINS:
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    def passes(instance):
        return instance != "PIN" and components.get(instance, ("",))[0].startswith(PASS_THROUGH)

    def output_net(instance):
        for pin in OUTPUT_PINS:
            if (instance, pin) in net_of:
                return net_of[(instance, pin)]
        return None

    # scan data pins and chain outputs that a net reaches through buffers, delay cells and inverters
    def next_on_chain(net):
        found = []
        inversions = {}
        work = [(net, 0)]
        seen = set()
        while work:
            current, parity = work.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                    inversions[("PIN", pin)] = parity
                elif pin == "SCD":
                    found.append((instance, pin))
                    inversions[(instance, pin)] = parity
                elif passes(instance) and pin == "A":
                    inverts = components[instance][0].startswith("sg13g2_inv_")
                    work.append((output_net(instance), parity ^ inverts))
        return found, inversions

    # the clock port behind a flop, through the tree's buffers and the clock gates
    def clock_port(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(200):
            if net is None:
                return None
            ports = [pin for owner, pin in loads.get(net, []) if owner == "PIN"]
            if ports:
                return ports[0]
            source = driver.get(net)
            if source is None:
                return None
            owner, _pin = source
            net = net_of.get((owner, "CLK")) or net_of.get((owner, "A"))
        return None

    chains = {}
    problems = []
    for chain in range(CHAIN_COUNT):
        members = []
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        end = None
        while net is not None and len(members) <= len(flops):
            found, inversions = next_on_chain(net)
            if len(found) != 1:
                problems.append(f"chain {chain} reaches {len(found)} scan inputs after {len(members)} flops")
                break
            instance, pin = found[0]
            if inversions[found[0]]:
                problems.append(f"chain {chain} inverts before {instance}")
            if instance == "PIN":
                end = pin
                break
            members.append(instance)
            net = net_of.get((instance, "Q"))
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end or 'no output'}")
        chains[chain] = members

    on_chains = [flop for members in chains.values() for flop in members]
    missing = len(flops - set(on_chains))
    repeated = len(on_chains) - len(set(on_chains))
    ring_chains = bounds["ring_chains"]
    for domain, numbers in (("core", [c for c in range(CHAIN_COUNT) if c not in ring_chains]), ("ring", ring_chains)):
        lengths = [len(chains[chain]) for chain in numbers]
        mean = sum(lengths) / len(lengths)
        spread = max(abs(length - mean) / mean for length in lengths) if mean else 1.0
        check(f"chain balance, {domain}", spread <= CHAIN_BALANCE,
              f"{domain} chains {min(lengths)} to {max(lengths)} flops, at most {100 * spread:.1f}% from their mean of {mean:.0f}")
    longest = max(len(members) for members in chains.values())
    spare_on_chains = len(spare_flops & set(on_chains))
    check("scan chains", not problems and missing == 0 and repeated == 0 and spare_on_chains == 0,
          f"{len(on_chains)} of {len(flops)} scan flops on {CHAIN_COUNT} chains, {missing} left off, "
          f"{repeated} on two chains, {spare_on_chains} of {len(spare_flops)} spare flops on a chain"
          + (f"; {'; '.join(problems[:4])}" if problems else ""))
    check("longest chain", longest <= bounds["longest_chain"],
          f"{longest} flops, at most {bounds['longest_chain']}")
    wrong_domain = []
    for chain, members in chains.items():
        wanted = "ring_clk" if chain in ring_chains else "clk"
        wrong_domain += [f"{chain}:{flop}" for flop in members if clock_port(flop) != wanted]
    ring_names = " and ".join(str(chain) for chain in ring_chains)
    check("chain domains", not wrong_domain,
          f"chains {ring_names} on ring_clk and the rest on clk" if not wrong_domain
          else f"{len(wrong_domain)} flops on another clock than their chain's, first {wrong_domain[0]}")
    ends = [f"{chain}:{members[-1]}" for chain, members in chains.items() if members and "first_stage" in members[-1]]
    check("chain ends", not ends, "no chain ends on a synchronizer's first stage" if not ends else " ".join(ends))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap")
    parser.add_argument("--bounds", default="2.0", choices=sorted(BOUNDS), help="release whose bounds apply")
    parser.add_argument("placed", help="placed DEF")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes([settings["SC_LEF"], settings["SRAM_LEF"]])
    print(f"reading {arguments.floorplan}")
    floorplan = read_def(arguments.floorplan)
    print(f"reading {arguments.placed}")
    design = read_def(arguments.placed)

    bounds = BOUNDS[arguments.bounds]
    print(f"bounds of release {arguments.bounds}")
    check_settings(settings, bounds)
    check_utilization(floorplan, design, sizes, settings, bounds)
    check_outline(design, bounds)
    core = core_of(floorplan, sizes)
    srams = check_srams(design, sizes, settings, core, bounds) or {}
    check_keepouts(design, sizes, settings, srams)
    check_pins(design, settings, srams)
    check_layers(design)
    check_scan(design, settings, bounds)

    if failures:
        print(f"floorplan check FAILED: {len(failures)} checks")
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
