#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan.py : die, keep-out, macro and pin plan for Bijapur-GFP
# ------------------------------------------------------------------------------
"""Floorplan of Bijapur-GFP from its synthesized netlist."""

import argparse
import math
import re
import sys
from dataclasses import dataclass, field

# ------------------------------------------------------------------------------
# Plan settings
# ------------------------------------------------------------------------------

UTILIZATION = 0.54
ASPECT = 1.2              # die width over height
KEEPOUT = 40.0            # south-east corner, square, um
HALO = 2.0                # macro halo on every side, um
CHANNEL = 18.0            # bank channel, macro edge to macro edge, um
MIN_ROW = 14.0            # shortest row that the tap cells reach, um
CORE_MARGIN_ROWS = 4      # core inset from the die, in rows
TAP_DISTANCE = 25.0       # as the platform's tapcell script places them, um
LOCKUP_ESTIMATE = 16      # lockup latches expected from stitching
MACRO_ROWS = 8            # macros stand on every eighth row above the core's edge
PIN_PITCH = 0.4           # along an edge, um
PIN_DEPTH = 0.6           # pin length into the die, um

BANK_MASTER = "fakeram_256x128"
INGRESS_MASTER = "fakeregfile_128x64"
STAGING_MASTER = "fakeregfile_64x64"

# Scan twins of the functional flops; each keeps its drive and threshold.
SCAN_TWIN = re.compile(r"^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$")
LOCKUP_MASTER = "DLLx1_ASAP7_75t_L"
TAP_MASTER = "TAPCELL_ASAP7_75t_L"

WEST = ("ing_", "pkt_clk", "pkt_rst_n")
RESET_ARC_EAST = ("odu_rst_n", "egr_data_valid")
EAST = ("egr_", "odu_clk", "odu_rst_n")
NORTH = ("apb_", "pclk", "presetn", "core_clk", "core_rst_n", "scan_", "test_mode")

# Layers by edge: horizontal on west and east, vertical on north.
EDGE_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5", "M7")}
TRACK = {"M4": (0.012, 0.048, 0.024), "M5": (0.012, 0.048, 0.024),
         "M6": (0.016, 0.064, 0.032), "M7": (0.016, 0.064, 0.032)}


@dataclass
class Master:
    name: str
    width: float
    height: float
    kind: str

    @property
    def area(self):
        return self.width * self.height


@dataclass
class Macro:
    name: str
    master: Master
    x: float = 0.0
    y: float = 0.0
    orient: str = "R0"

    def box(self, halo=0.0):
        return (self.x - halo, self.y - halo, self.x + self.master.width + halo,
                self.y + self.master.height + halo)


@dataclass
class Plan:
    die_w: float
    die_h: float
    margin: float
    macros: list = field(default_factory=list)
    arrangement: str = ""
    needed_width: float = 0.0

    @property
    def core(self):
        return (self.margin, self.margin, self.die_w - self.margin, self.die_h - self.margin)

    @property
    def keepout(self):
        return (self.die_w - KEEPOUT, 0.0, self.die_w, KEEPOUT)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef(paths):
    masters, site = {}, None
    for path in paths:
        name, kind, size, is_site = None, "", None, False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and name is None and len(words) == 2:
                    name, kind, size, is_site = words[1], "CORE", None, words[0] == "SITE"
                elif words[0] == "CLASS" and name:
                    kind = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE" and name:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if is_site and site is None:
                        site = size
                    elif not is_site and size:
                        masters[name] = Master(name, size[0], size[1], kind)
                    name = None
    if site is None:
        sys.exit("floorplan: no placement site in the LEF files")
    return masters, site


def read_netlist(path, top):
    """Instances (master, name) and port names of the top module."""
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"floorplan: module {top} is not in {path}")
    body = match.group(1)
    ports = []
    for direction, width, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        for port in (n.strip() for n in names.split(",")):
            if not width:
                ports.append((port, direction))
                continue
            high, low = (int(v) for v in re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.append((f"{port}[{bit}]", direction))
    instances = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic"}
    return [(m, n.lstrip("\\")) for m, n in instances if m not in keywords], ports


def natural_key(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

def cell_area(instances, masters):
    """Standard-cell area after the scan swap, the macros and their masters."""
    std, missing, macros = 0.0, set(), []
    for master_name, name in instances:
        master = masters.get(master_name)
        if master is None:
            missing.add(master_name)
            continue
        if master.kind.startswith("BLOCK"):
            macros.append(Macro(name, master))
            continue
        twin = SCAN_TWIN.match(master_name)
        if twin:
            edge, drive, flavour = twin.groups()
            scan_name = f"SDF{edge}x{drive}_ASAP7_75t_{flavour}"
            if scan_name not in masters:
                sys.exit(f"floorplan: no scan twin {scan_name} for {master_name}")
            master = masters[scan_name]
        std += master.area
    if missing:
        sys.exit("floorplan: masters missing from the LEF files: " + " ".join(sorted(missing)))
    std += LOCKUP_ESTIMATE * masters[LOCKUP_MASTER].area
    return std, macros


def blocked_spans(plan, y_low, y_high):
    """x spans that macros with halos and the keep-out take from a row."""
    spans = []
    for macro in plan.macros:
        x0, y0, x1, y1 = macro.box(HALO)
        if y0 < y_high and y1 > y_low:
            spans.append((x0, x1))
    kx0, ky0, kx1, ky1 = plan.keepout
    if ky0 < y_high and ky1 > y_low:
        spans.append((kx0, kx1))
    return sorted(spans)


def tap_estimate(plan, site):
    """Tap and end cells: two per row piece and one per tap distance."""
    core = plan.core
    row_h = site[1]
    count = 0
    rows = int(round((core[3] - core[1]) / row_h))
    for row in range(rows):
        y_low = core[1] + row * row_h
        pieces, start = [], core[0]
        for x0, x1 in blocked_spans(plan, y_low, y_low + row_h):
            if x0 > start:
                pieces.append(x0 - start)
            start = max(start, x1)
        if core[2] > start:
            pieces.append(core[2] - start)
        for length in pieces:
            if length >= 2 * site[0]:
                count += 2 + int(length / (2 * TAP_DISTANCE))
    return count


def free_core_area(plan):
    cx0, cy0, cx1, cy1 = plan.core
    kx0, ky0, kx1, ky1 = plan.keepout
    overlap = max(0.0, min(cx1, kx1) - max(cx0, kx0)) * max(0.0, min(cy1, ky1) - max(cy0, ky0))
    return (cx1 - cx0) * (cy1 - cy0) - overlap


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def on_pin_track(macro, x_grid):
    """Moves a register file east by whole sites until its pin column lies on
    an M5 track. Its pins share rows with its M4 supply stripes, and only a
    via straight up from the pin reaches them without a spacing fault."""
    offset, pitch, _ = TRACK["M5"]
    for step in range(int(round(pitch / 0.006)) + 1):
        x = round(macro.x + step * x_grid, 4)
        pin_x = x + (macro.master.width - 0.012 if macro.orient == "MY" else 0.012)
        error = (pin_x - offset) % pitch
        if min(error, pitch - error) < 0.003:
            macro.x = x
            return
    sys.exit(f"floorplan: no site puts the pins of {macro.name} on an M5 track")


def macro_row_up(value, base, row_h):
    """The first macro row at or above value. The kit's register file pins
    sit between two M4 tracks only on these rows, as at the core's lower
    edge; elsewhere the router leaves spacing faults at their pins."""
    return round(base + snap_up(value - base, MACRO_ROWS * row_h), 4)


# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

def group(macros, master):
    found = sorted((m for m in macros if m.master.name == master), key=lambda m: natural_key(m.name))
    return found


def place_macros(plan, macros, site):
    """Macros per the data flow: banks along the south edge west of the
    keep-out, ingress FIFO on the west side, staging north of the keep-out.
    Macro pins lie on the west edge of the master, so R0 faces west and MY
    faces east."""
    banks = group(macros, BANK_MASTER)
    ingress = group(macros, INGRESS_MASTER)
    staging = group(macros, STAGING_MASTER)
    if (len(banks), len(ingress), len(staging)) != (4, 2, 2):
        sys.exit(f"floorplan: expected 4 {BANK_MASTER}, 2 {INGRESS_MASTER} and 2 {STAGING_MASTER}, "
                 f"found {len(banks)}, {len(ingress)} and {len(staging)}")
    others = [m for m in macros if m not in banks + ingress + staging]
    if others:
        sys.exit("floorplan: macros without a place: " + " ".join(m.name for m in others))

    cx0, cy0, cx1, cy1 = plan.core
    row_h = site[1]
    x_grid = site[0]

    # Packet buffer: two pairs facing their channels, backs together, the
    # east bank's halo ending at the keep-out.
    bank_w = banks[0].master.width
    bank_h = banks[0].master.height
    row_width = 4 * bank_w + 2 * CHANNEL + x_grid
    bank_x0 = snap(plan.die_w - KEEPOUT - HALO - row_width, x_grid)
    offsets = [0.0, bank_w + CHANNEL, 2 * bank_w + CHANNEL + x_grid, 3 * bank_w + 2 * CHANNEL + x_grid]
    # The banks' pins run down to their lower edge. The banks stand one macro
    # row above the core's edge, so that the wires of the lowest pins have
    # room beneath them.
    bank_y = round(cy0 + MACRO_ROWS * row_h, 4)
    for bank, offset, orient in zip(banks, offsets, ("MY", "R0", "MY", "R0")):
        bank.x, bank.y, bank.orient = snap(bank_x0 + offset, x_grid), bank_y, orient
    bank_top = bank_y + bank_h

    # Staging: stacked north of the keep-out, back to the east bank's back,
    # pins east towards the odu_clk strip.
    stage_x = snap(banks[3].x + bank_w + 2 * HALO, x_grid)
    stage_y = macro_row_up(KEEPOUT + HALO, cy0, row_h)
    for macro in staging:
        macro.x, macro.y, macro.orient = stage_x, stage_y, "MY"
        on_pin_track(macro, x_grid)
        stage_y = macro_row_up(stage_y + macro.master.height + 2 * HALO, cy0, row_h)

    # Ingress FIFO: stacked at mid-height, pins east. One channel in from the
    # west edge where the width allows, else the tightest tapped rows, else
    # lifted clear of the banks, else flush with the core edge.
    fifo_w = ingress[0].master.width
    fifo_h = sum(m.master.height for m in ingress) + 2 * HALO
    west_room = bank_x0 - cx0
    mid = snap((cy0 + cy1 - fifo_h) / 2, row_h)
    lifted = snap_up(bank_top + 2 * HALO, row_h)
    options = [
        ("channel", cx0 + CHANNEL, CHANNEL, mid),
        ("tapped rows", cx0 + MIN_ROW + HALO, MIN_ROW + 2 * HALO, mid),
    ]
    arrangement = None
    for label, x, east_gap, y in options:
        if x + fifo_w + east_gap <= bank_x0 + 1e-6:
            arrangement = (label, x, y)
            break
    if arrangement is None and lifted + fifo_h <= cy1 - HALO:
        arrangement = ("lifted", cx0 + CHANNEL, max(lifted, mid))
    if arrangement is None and cx0 + fifo_w + MIN_ROW + 2 * HALO <= bank_x0:
        arrangement = ("flush", cx0, mid)
    if arrangement is None:
        sys.exit(f"floorplan: no legal place for the ingress FIFO in {west_room:.1f} um west of the banks")
    label, fifo_x, fifo_y = arrangement
    plan.needed_width = plan.die_w - west_room + CHANNEL + fifo_w + CHANNEL
    fifo_y = macro_row_up(fifo_y, cy0, row_h)
    for macro in ingress:
        macro.x, macro.y, macro.orient = snap(fifo_x, x_grid), fifo_y, "MY"
        on_pin_track(macro, x_grid)
        fifo_y = macro_row_up(fifo_y + macro.master.height + 2 * HALO, cy0, row_h)
    plan.macros = banks + ingress + staging
    plan.arrangement = label


def size_die(std_area, macros, masters, site):
    tap_area = masters[TAP_MASTER].area
    macro_area = sum(m.master.area for m in macros)
    margin = CORE_MARGIN_ROWS * site[1]
    height = math.sqrt((std_area + macro_area) / UTILIZATION / ASPECT) + 10
    for _ in range(40):
        die_h = snap(height - 2 * margin, site[1]) + 2 * margin
        die_w = snap(ASPECT * die_h - 2 * margin, site[0]) + 2 * margin
        plan = Plan(round(die_w, 4), round(die_h, 4), margin)
        place_macros(plan, macros, site)
        taps = tap_estimate(plan, site)
        used = std_area + macro_area + taps * tap_area
        utilization = used / free_core_area(plan)
        if abs(utilization - UTILIZATION) < 0.0015:
            break
        height *= math.sqrt(utilization / UTILIZATION)
    return plan, taps, utilization, used


# A configuration's outline is sized by the rule above at its RTL freeze and
# kept since; the build gives it as --outline.
def frozen_die(outline, std_area, macros, masters, site):
    tap_area = masters[TAP_MASTER].area
    macro_area = sum(m.master.area for m in macros)
    margin = CORE_MARGIN_ROWS * site[1]
    plan = Plan(outline[0], outline[1], margin)
    place_macros(plan, macros, site)
    taps = tap_estimate(plan, site)
    used = std_area + macro_area + taps * tap_area
    return plan, taps, used / free_core_area(plan), used


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def pin_edge(name):
    for edge, prefixes in (("west", WEST), ("east", EAST), ("north", NORTH)):
        if name.startswith(prefixes):
            return edge
    sys.exit(f"floorplan: port {name} belongs to no edge")


def on_track(value, layer):
    offset, pitch, _ = TRACK[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def spread(names, low, high, centre):
    """Positions at PIN_PITCH, centred where possible, within [low, high]."""
    span = (len(names) - 1) * PIN_PITCH
    if span > high - low:
        sys.exit(f"floorplan: {len(names)} pins do not fit in {high - low:.1f} um")
    start = min(max(centre - span / 2, low), high - span)
    return [start + i * PIN_PITCH for i in range(len(names))]


def pin_order(ports, edge):
    order = {"west": ("pkt_clk", "pkt_rst_n", "ing_tvalid", "ing_tready", "ing_tlast", "ing_tdest",
                      "ing_tkeep", "ing_tdata", "ing_xoff"),
             "east": ("odu_clk", "odu_rst_n", "egr_req_valid", "egr_req_client", "egr_data_valid",
                      "egr_data"),
             "north": ("apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_prdata",
                       "apb_pready", "apb_pslverr", "pclk", "presetn", "core_clk", "core_rst_n",
                       "scan_clk", "test_mode", "scan_en", "scan_in", "scan_out")}[edge]

    def rank(name):
        base = name.split("[")[0]
        position = order.index(base) if base in order else len(order)
        return (position, natural_key(name))
    return sorted((p for p in ports if pin_edge(p) == edge), key=rank)


def place_pins(plan, ports):
    names = [name for name, _ in ports]
    commands = []
    cx0, cy0, cx1, cy1 = plan.core
    ingress = [m for m in plan.macros if m.master.name == INGRESS_MASTER]
    staging = [m for m in plan.macros if m.master.name == STAGING_MASTER]
    fifo_low = min(m.y for m in ingress) - HALO
    fifo_high = max(m.y + m.master.height for m in ingress) + HALO
    west = pin_order(names, "west")
    if plan.arrangement == "flush":
        # The FIFO's back lies on the west edge, so its ports pass it to the
        # south and north, half on each side.
        half = len(west) // 2
        west_positions = (spread(west[:half], cy0 + 1, fifo_low, fifo_low)
                          + spread(west[half:], fifo_high, cy1 - 1, fifo_high))
    else:
        west_positions = spread(west, cy0 + 1, cy1 - 1, (fifo_low + fifo_high) / 2)
    # The reset arc from core_rst_n on the north edge to egr_data_valid has
    # 200 ps, so that output and odu_rst_n, its other reset, stand at the
    # north end of the east edge; the rest rise from the keep-out.
    east = pin_order(names, "east")
    east_top = [name for name in east if name in RESET_ARC_EAST]
    east_low = KEEPOUT + 1.0
    east_positions = dict(zip([name for name in east if name not in RESET_ARC_EAST],
                              spread([name for name in east if name not in RESET_ARC_EAST],
                                     east_low, cy1 - 1, east_low)))
    east_positions.update(zip(east_top, spread(east_top, east_low, cy1 - 1, cy1 - 1)))
    layouts = {
        "west": west_positions,
        "east": [east_positions[name] for name in east],
        "north": spread(pin_order(names, "north"), cx0 + 1, cx1 - 1, plan.die_w / 2),
    }
    for edge, positions in layouts.items():
        for index, (name, where) in enumerate(zip(pin_order(names, edge), positions)):
            layer = EDGE_LAYERS[edge][index % 2]
            thickness = TRACK[layer][2]
            where = on_track(where, layer)
            if edge == "west":
                location, size = (0.0, where), (PIN_DEPTH, thickness)
            elif edge == "east":
                location, size = (plan.die_w, where), (PIN_DEPTH, thickness)
            else:
                location, size = (where, plan.die_h), (thickness, PIN_DEPTH)
            commands.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                            f"-location {{{location[0]:.3f} {location[1]:.3f}}} "
                            f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}} -force_to_die_boundary")
    return commands


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def write_tcl(path, plan, pins, summary):
    kx0, ky0, kx1, ky1 = plan.keepout
    lines = [
        "# ------------------------------------------------------------------------------",
        "# floorplan.tcl : macros, keep-out and pins, generated by flow/floorplan.py",
        "# ------------------------------------------------------------------------------",
        "",
    ]
    lines += [f"# {line}" for line in summary] + [""]
    lines += [
        "set block  [ord::get_db_block]",
        "set dbu    [$block getDbUnitsPerMicron]",
        "",
        "# Macros, found by master and instance name",
        "proc place_named_macro {master name x y orient} {",
        "    set block [ord::get_db_block]",
        "    set inst  [$block findInst $name]",
        "    if {$inst eq \"NULL\" || [[$inst getMaster] getName] ne $master} {",
        "        error \"floorplan: no $master instance named $name\"",
        "    }",
        "    place_macro -macro_name $name -location [list $x $y] -orientation $orient",
        "    $inst setPlacementStatus FIRM",
        "}",
        "",
    ]
    for macro in plan.macros:
        lines.append(f"place_named_macro {macro.master.name} {{{macro.name}}} "
                     f"{macro.x:.3f} {macro.y:.3f} {macro.orient}")
    lines += [
        "",
        "# Keep-out: no cells, and no wires or straps on M1 to M5",
        f"set keepout [list [expr {{round({kx0} * $dbu)}}] [expr {{round({ky0} * $dbu)}}] "
        f"[expr {{round({kx1} * $dbu)}}] [expr {{round({ky1} * $dbu)}}]]",
        "set blockage [odb::dbBlockage_create $block {*}$keepout]",
        "foreach layer {M1 M2 M3 M4 M5} {",
        "    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout",
        "}",
        "",
        "# Rows stop at the keep-out's west edge",
        "foreach row [$block getRows] {",
        "    set box [$row getBBox]",
        "    if {[$box yMin] >= [lindex $keepout 3] || [$box yMax] <= [lindex $keepout 1]",
        "        || [$box xMax] <= [lindex $keepout 0]} {",
        "        continue",
        "    }",
        "    set name   [$row getName]",
        "    set site   [$row getSite]",
        "    set orient [$row getOrient]",
        "    set pitch  [$site getWidth]",
        "    set sites  [expr {([lindex $keepout 0] - [$box xMin]) / $pitch}]",
        "    odb::dbRow_destroy $row",
        "    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $pitch",
        "}",
        "",
        "# Pins by interface",
    ]
    lines += pins
    lines.append("")
    open(path, "w").write("\n".join(lines))


def write_mk(path, plan):
    cx0, cy0, cx1, cy1 = plan.core
    lines = [
        "# ------------------------------------------------------------------------------",
        "# floorplan.mk : die and core, generated by flow/floorplan.py",
        "# ------------------------------------------------------------------------------",
        f"export DIE_AREA  = 0 0 {plan.die_w:.3f} {plan.die_h:.3f}",
        f"export CORE_AREA = {cx0:.3f} {cy0:.3f} {cx1:.3f} {cy1:.3f}",
        "",
    ]
    open(path, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--mk", required=True)
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the frozen die, um; without it the die is sized by the rule")
    args = parser.parse_args()

    masters, site = read_lef(args.lef)
    instances, ports = read_netlist(args.netlist, args.top)
    std_area, macros = cell_area(instances, masters)
    sized, taps, utilization, used = size_die(std_area, macros, masters, site)
    plan = sized
    if args.outline:
        plan, taps, utilization, used = frozen_die(args.outline, std_area, macros, masters, site)
    pins = place_pins(plan, ports)

    summary = [
        f"die {plan.die_w:.3f} x {plan.die_h:.3f} um ({'frozen' if args.outline else 'sized by the rule'}), "
        f"core margin {plan.margin:.3f} um",
        f"the sizing rule alone would give {sized.die_w:.3f} x {sized.die_h:.3f} um",
        f"standard cells after scan swap {std_area:.1f} um2, macros "
        f"{sum(m.master.area for m in macros):.1f} um2, about {taps} taps",
        f"utilization {100 * utilization:.2f}% of {free_core_area(plan):.1f} um2 (core less keep-out)",
        f"ingress FIFO arrangement: {plan.arrangement}"
        + ("" if plan.arrangement == "channel" else
           f" (one channel each side needs a die {plan.needed_width:.1f} um wide)"),
    ]
    write_tcl(args.tcl, plan, pins, summary)
    write_mk(args.mk, plan)
    print("\n".join(summary))


if __name__ == "__main__":
    main()
