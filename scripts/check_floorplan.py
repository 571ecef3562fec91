#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAIN_DOMAINS = ["clk"] * 8 + ["pclk"]
SYNCHRONIZER_MODULES = ("sync_bit", "reset_sync")

DUMP_TCL = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set out [open $::env(CHECK_DUMP) w]
puts $out "UNITS [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "CORE [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "PIN [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "ROW [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "BLOCKAGE [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    set sides [expr {$halo eq "NULL" ? "none" : "[$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]"}]
    puts $out "MACRO [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $sides"
  } else {
    puts $out "CELL [$inst getName] [$master getName] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

proc net_name {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "-"
  }
  return [[$iterm getNet] getName]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isSequential] && ![$master isBlock]} {
    if {[$master findMTerm GCLK] ne "NULL"} {
      puts $out "GATE [$inst getName] [net_name [$inst findITerm CLK]] [net_name [$inst findITerm GCLK]]"
    } else {
      set module [$inst getModule]
      set type [expr {$module eq "NULL" ? "-" : [lindex [split [$module getName] {$}] 0]}]
      set scan [expr {[$master findMTerm SI] ne "NULL"}]
      puts $out "FLOP [$inst getName] $master_name $type $scan [net_name [$inst findITerm CLK]] [net_name [$inst findITerm SI]] [net_name [$inst findITerm QN]]"
    }
  } elseif {[regexp {^(BUF|INV)} $master_name]} {
    set in [[$inst findITerm A] getNet]
    set outnet [[$inst findITerm Y] getNet]
    if {$in ne "NULL" && $outnet ne "NULL"} {
      puts $out "PASS [$inst getName] [$in getName] [$outnet getName] [string match INV* $master_name]"
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    puts $out "PORTNET [$bterm getName] [$net getName]"
  }
}
close $out
"""


# A target that is known to be unmet stands in signoff/pending under a key without a colon
# (the check's name with underscores). It is then reported as open and does not fail the run.
# A listed check that passes says that its row is to be removed.
def read_pending(path):
    keys = set()
    if os.path.exists(path):
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words and ":" not in words[0] and not words[0].startswith("#"):
                    keys.add(words[0])
    return keys


class Report:
    def __init__(self, pending=frozenset()):
        self.failed = 0
        self.pending = pending

    def check(self, name, ok, detail):
        listed = name.replace(" ", "_") in self.pending
        if ok and listed:
            print(f"PASS  {name}: {detail}; remove its row from signoff/pending")
        elif listed:
            print(f"OPEN  {name}: {detail} (listed in signoff/pending)")
        else:
            print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
            if not ok:
                self.failed += 1


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def dump_database(odb):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        dump = os.path.join(folder, "dump.txt")
        with open(script, "w") as stream:
            stream.write(DUMP_TCL)
        env = dict(os.environ, CHECK_ODB=odb, CHECK_DUMP=dump)
        run = subprocess.run(["openroad", "-no_init", "-exit", script], env=env,
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(dump):
            sys.exit(f"could not read {odb}:\n{run.stdout}{run.stderr}")
        with open(dump) as stream:
            return [line.split() for line in stream]


def bus_bits(names, bus):
    bits = []
    for name in names:
        match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
        if match:
            bits.append((int(match.group(1)), name))
    return [name for _, name in sorted(bits)]


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database and the flow settings to the floorplan targets.")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/mvref/3_2_gpl.odb"))
    parser.add_argument("--settings", nargs="+",
                        default=[os.path.join(ROOT, "flow/config.mk"), os.path.join(ROOT, "flow/settings.mk")])
    parser.add_argument("--stage", choices=("placed", "final"), default="placed",
                        help="placed: the scan netlist after global placement, sized to grow by PLACEMENT_GROWTH; "
                             "final: the routed design, held to CORE_UTILIZATION itself")
    parser.add_argument("--band-max", type=float, default=80.0,
                        help="highest cell density of any horizontal band, in percent of its rows")
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        sys.exit(f"FAIL  database: {args.odb} does not exist")
    settings = read_settings(args.settings)

    def setting(name):
        if name not in settings:
            sys.exit(f"FAIL  settings: {name} is not set in {' '.join(args.settings)}")
        return settings[name]

    records = dump_database(args.odb)
    report = Report(read_pending(os.path.join(ROOT, "signoff", "pending")))

    # DATABASE CONTENTS
    units = next(int(r[1]) for r in records if r[0] == "UNITS")
    die = next(tuple(int(v) for v in r[1:5]) for r in records if r[0] == "DIE")
    core = next(tuple(int(v) for v in r[1:5]) for r in records if r[0] == "CORE")
    rows = [tuple(int(v) for v in r[1:5]) for r in records if r[0] == "ROW"]
    pins = {}
    for r in records:
        if r[0] == "PIN":
            pins[r[1]] = {"type": r[2], "layer": r[3], "box": tuple(int(v) for v in r[4:8])}
    macros = []
    for r in records:
        if r[0] == "MACRO":
            halo = None if r[9] == "none" else tuple(int(v) for v in r[9:13])
            macros.append({"name": r[1], "master": r[2], "orient": r[3], "status": r[4],
                           "box": tuple(int(v) for v in r[5:9]), "halo": halo})
    cells = [(r[1], r[2], r[3], tuple(int(v) for v in r[4:8])) for r in records if r[0] == "CELL"]
    hard_blockages = [tuple(int(v) for v in r[1:5]) for r in records if r[0] == "BLOCKAGE" and r[5] == "0"]
    soft_blockages = [tuple(int(v) for v in r[1:5]) for r in records if r[0] == "BLOCKAGE" and r[5] == "1"]

    def um(value):
        return value / units

    def area(box):
        return um(box[2] - box[0]) * um(box[3] - box[1])

    # UTILIZATION AND OUTLINE
    # The core is sized so that the scan netlist, grown by timing repair and the clock tree, lands on
    # the target. A placed database is therefore held to the target less that growth, and only the
    # routed one to the target itself. Filler and decap cells occupy no logic area.
    logic_cells = [c for c in cells if not re.match(r"(FILLER|DECAP)", c[1])]
    cell_area = sum(area(box) for _, _, _, box in logic_cells)
    macro_area = sum(area(m["box"]) for m in macros)
    utilization = 100.0 * (cell_area + macro_area) / area(core)
    target = float(setting("CORE_UTILIZATION"))
    growth = float(setting("PLACEMENT_GROWTH"))
    if args.stage == "placed":
        expected = target / (1 + growth / 100.0)
        basis = f"{target:.0f}% less {growth:.0f}% growth"
    else:
        expected = target
        basis = "when routed"
    report.check("utilization", abs(utilization - expected) <= 3.0,
                 f"{utilization:.1f}% of the core (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
                 f"expected {expected:.1f} +/- 3 ({basis})")
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    report.check("aspect ratio", 3.5 <= aspect <= 4.5,
                 f"height/width {aspect:.2f} ({um(die[2] - die[0]):.2f} x {um(die[3] - die[1]):.2f} um), allowed 3.5 to 4.5")
    unplaced = [name for name, _, status, _ in cells if status == "NONE"]
    report.check("cells placed", not unplaced, f"{len(unplaced)} of {len(cells)} cells unplaced")

    # PIN SIDES
    def side(box):
        if box[0] == die[0]:
            return "west"
        if box[2] == die[2]:
            return "east"
        if box[3] == die[3]:
            return "north"
        if box[1] == die[1]:
            return "south"
        return "inside"

    signal_pins = {name: pin for name, pin in pins.items() if pin["type"] not in ("POWER", "GROUND")}
    east = sorted(name for name, pin in signal_pins.items() if side(pin["box"]) == "east")
    report.check("east edge", not east, f"{len(east)} pins on the east edge {east[:5]}")
    wrong = []
    for name, pin in signal_pins.items():
        expected = "north" if name.startswith("in_") else "south" if name.startswith("out_") else "west"
        if side(pin["box"]) != expected:
            wrong.append(f"{name} {side(pin['box'])} (planned {expected})")
    report.check("pin sides", not wrong, f"{len(wrong)} pins off their planned edge {wrong[:5]}")
    missing_ports = [name for name in ("clk", "rst_n", "pclk", "presetn", "scan_en", "in_valid", "out_valid")
                     if name not in pins]
    report.check("ports present", not missing_ports, f"missing {missing_ports}")
    if missing_ports:
        return report.failed

    link_layer = setting("LINK_PIN_LAYER")
    west_layer = setting("WEST_PIN_LAYER")
    wrong_layer = [f"{name} on {pin['layer']}" for name, pin in signal_pins.items()
                   if pin["layer"] != (west_layer if side(pin["box"]) == "west" else link_layer)]
    report.check("pin layers", not wrong_layer,
                 f"links on {link_layer}, west on {west_layer}, {len(wrong_layer)} others {wrong_layer[:5]}")

    # LINK SLOTS
    names = list(pins)
    north = ["in_valid", "in_ready", "in_desc_ready"] + bus_bits(names, "in_data")
    south = ["out_valid", "out_ready"] + bus_bits(names, "out_data")

    def center_x(name):
        box = pins[name]["box"]
        return (box[0] + box[2]) // 2

    unmatched = [f"slot {k} {north[k]} {um(center_x(north[k])):.3f} / {south[k]} {um(center_x(south[k])):.3f}"
                 for k in range(min(len(north), len(south))) if center_x(north[k]) != center_x(south[k])]
    report.check("link slots", not unmatched and len(north) == 131 and len(south) == 386,
                 f"{len(north)} north and {len(south)} south slots, {len(unmatched)} unmatched {unmatched[:3]}")
    for edge, order in (("north", north), ("south", south)):
        steps = {center_x(b) - center_x(a) for a, b in zip(order, order[1:])}
        report.check(f"{edge} order", len(steps) == 1 and min(steps) > 0,
                     f"one pitch from west to east, steps {sorted(um(s) for s in steps)[:3]} um")

    # WEST PINS
    middle = (die[1] + die[3]) / 2
    for name in ("clk", "rst_n"):
        y = (pins[name]["box"][1] + pins[name]["box"][3]) / 2
        report.check(f"{name} height", abs(y - middle) <= 10 * units,
                     f"{um(y):.1f} um, mid-height {um(middle):.1f} um")
    band_bottom = min((m["box"][1] for m in macros), default=die[3])
    below = [name for name in signal_pins if name.startswith(("apb_", "scan_")) or name in ("pclk", "presetn")]
    above_band = [name for name in below if pins[name]["box"][3] > band_bottom]
    report.check("APB and scan pins", not above_band,
                 f"{len(below)} pins below the SRAM band at {um(band_bottom):.1f} um, {len(above_band)} above {above_band[:5]}")

    # MACROS
    master = setting("SRAM_MASTER")
    srams = [m for m in macros if m["master"] == master]
    report.check("SRAM count", len(srams) == 4, f"{len(srams)} {master}")
    band_top = die[3] - float(setting("SRAM_BAND_TOP")) * units
    band_low = band_top - float(setting("SRAM_BAND_HEIGHT")) * units
    half = (core[0] + core[2]) / 2
    halo_need = float(setting("MACRO_HALO")) * units
    for m in srams:
        box = m["box"]
        west = "tfield" in m["name"]
        planned = "MY" if west else "R0"
        on_side = box[2] <= half if west else box[0] >= half
        report.check(f"{m['name']} orientation", m["orient"] == planned and on_side,
                     f"{m['orient']} on the {'west' if box[2] <= half else 'east'} side, planned {planned} on the {'west' if west else 'east'}")
        report.check(f"{m['name']} band", box[1] >= band_low - units and box[3] <= band_top + units,
                     f"{um(box[1]):.1f} to {um(box[3]):.1f} um, band {um(band_low):.1f} to {um(band_top):.1f} um")
        report.check(f"{m['name']} fixed", m["status"] in ("FIRM", "LOCKED", "COVER"), m["status"])
        halo = m["halo"]
        ring = (box[0] - halo_need, box[1] - halo_need, box[2] + halo_need, box[3] + halo_need)
        kept = [r for r in rows if overlaps(r, ring)]
        blocked = any(b[0] <= ring[0] and b[1] <= ring[1] and b[2] >= ring[2] and b[3] >= ring[3]
                      for b in hard_blockages)
        report.check(f"{m['name']} halo", halo is not None and min(halo) >= halo_need and not kept and blocked,
                     f"halo {[um(v) for v in halo] if halo else 'missing'}, {len(kept)} rows inside "
                     f"{um(halo_need):.1f} um, placement blockage {'present' if blocked else 'missing'}")
    west_edge = max((m["box"][2] for m in srams if "tfield" in m["name"]), default=core[0])
    east_edge = min((m["box"][0] for m in srams if "above" in m["name"]), default=core[2])
    mouths = [b for b in soft_blockages if b[0] >= west_edge and b[2] <= east_edge and b[1] >= band_low - units]
    report.check("channel mouths", len(mouths) == 2,
                 f"{len(mouths)} soft blockages across the channel between the SRAM columns, planned 2")
    for a in macros:
        for b in macros:
            if a["name"] < b["name"] and overlaps(a["box"], b["box"]):
                report.check("macro overlap", False, f"{a['name']} overlaps {b['name']}")

    # BANDS
    # The outline is cut into the input band, the SRAM band and 40 um bands below it.
    edges = [die[3], band_top, band_low]
    while edges[-1] - 40 * units > core[1]:
        edges.append(edges[-1] - 40 * units)
    edges.append(core[1])
    worst = 0.0
    lines = []
    for top, bottom in zip(edges, edges[1:]):
        row_area = sum(um(r[2] - r[0]) * um(min(r[3], top) - max(r[1], bottom))
                       for r in rows if min(r[3], top) > max(r[1], bottom))
        used = sum(area(cbox) for _, _, _, cbox in logic_cells if bottom <= (cbox[1] + cbox[3]) / 2 < top)
        density = 100.0 * used / row_area if row_area else 0.0
        worst = max(worst, density)
        lines.append(f"{um(bottom):.0f}-{um(top):.0f} um {density:.0f}%")
    report.check("band density", worst <= args.band_max, f"worst {worst:.0f}% (limit {args.band_max:.0f}%): {', '.join(lines)}")

    # ROUTING LAYERS
    top_layer = setting("MAX_ROUTING_LAYER")
    match = re.fullmatch(r"M(\d)", top_layer)
    report.check("signal layers", bool(match) and int(match.group(1)) <= 7,
                 f"MAX_ROUTING_LAYER {top_layer or 'unset'}, limit M7")
    high_pins = [name for name, pin in signal_pins.items() if int(pin["layer"][1:]) > 7]
    report.check("signal pin layers", not high_pins, f"{len(high_pins)} signal pins above M7")

    # SCAN CHAINS
    flops = [r for r in records if r[0] == "FLOP"]
    scan_flops = [r for r in flops if r[4] == "1"]
    by_input = {}
    for r in scan_flops:
        by_input.setdefault(r[6], []).append(r[1])
    output = {r[1]: r[7] for r in scan_flops}
    passes = {}
    driven_by = {}
    for r in records:
        if r[0] == "PASS":
            passes.setdefault(r[2], []).append(r[3])
            driven_by[r[3]] = r[2]
        elif r[0] == "GATE":
            driven_by[r[3]] = r[2]
    port_net = {r[1]: r[2] for r in records if r[0] == "PORTNET"}
    net_port = {net: port for port, net in port_net.items()}

    # A flop's domain is the port reached from its clock pin back through buffers and clock gates.
    def domain(clock_net):
        seen = set()
        while clock_net not in net_port and clock_net in driven_by and clock_net not in seen:
            seen.add(clock_net)
            clock_net = driven_by[clock_net]
        return net_port.get(clock_net, "unknown")

    flop_domain = {r[1]: domain(r[5]) for r in scan_flops}

    # Follow buffers and inverters from a net to the next scan input or the chain's end.
    def next_hop(net, end):
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop(0)
            if current == end or current in by_input:
                return current
            seen.add(current)
            queue.extend(n for n in passes.get(current, []) if n not in seen)
        return None

    chained = set()
    lengths = []
    wrong_domain = []
    for index, planned in enumerate(CHAIN_DOMAINS):
        end = port_net.get(f"scan_out[{index}]")
        net = next_hop(port_net.get(f"scan_in[{index}]"), end)
        chain = []
        fault = ""
        while net is not None and net != end:
            names = by_input[net]
            if len(names) != 1 or names[0] in chained:
                fault = f", {net} feeds {len(names)} scan inputs"
                net = None
                break
            chained.add(names[0])
            chain.append(names[0])
            net = next_hop(output[names[0]], end)
        report.check(f"chain {index}", net is not None and chain,
                     f"{len(chain)} flops from scan_in[{index}] to scan_out[{index}]{fault}")
        lengths.append(len(chain))
        found = sorted({flop_domain[name] for name in chain})
        if found and found != [planned]:
            wrong_domain.append(f"chain {index} in {'+'.join(found)}, planned {planned}")
    report.check("chain domains", not wrong_domain,
                 f"chains 0-{len(CHAIN_DOMAINS) - 2} in clk and {len(CHAIN_DOMAINS) - 1} in pclk, "
                 f"{len(wrong_domain)} off {wrong_domain[:3]}")
    clk_lengths = [n for n, planned in zip(lengths, CHAIN_DOMAINS) if planned == "clk"]
    report.check("chain balance", max(clk_lengths) - min(clk_lengths) <= 1,
                 f"clk chains {min(clk_lengths)} to {max(clk_lengths)} flops, allowed one apart")
    report.check("chains cover flops", len(chained) == len(scan_flops),
                 f"{len(chained)} of {len(scan_flops)} scan flops in chains")

    # Synchronizer stages stay plain flops, so no chain can end on a first stage.
    # A wrapper without flops means the hierarchy was lost, and its stages cannot be told apart.
    synchronizers = [r for r in flops if r[3] in SYNCHRONIZER_MODULES]
    missing = [name for name in SYNCHRONIZER_MODULES if name not in {r[3] for r in synchronizers}]
    scanned = [r[1] for r in synchronizers if r[4] == "1" or r[1] in chained]
    lost = f", none found in {' or '.join(missing)}" if missing else ""
    report.check("synchronizers unchained", not missing and not scanned,
                 f"{len(synchronizers)} synchronizer flops, {len(scanned)} of them scan flops {scanned[:3]}{lost}")

    return report.failed


if __name__ == "__main__":
    failed = main()
    print(f"{failed} checks failed" if failed else "all checks passed")
    sys.exit(1 if failed else 0)
