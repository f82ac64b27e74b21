#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py : hold the layout to the floorplan and scan targets
# ------------------------------------------------------------------------------
"""Floorplan and scan targets of a placed Bijapur-GFP, and its scan chains once routed."""

import argparse
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION = 54.0        # percent of the core less the keep-out
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.2              # die width over height
ASPECT_TOLERANCE = 0.01
KEEPOUT = 40.0            # south-east corner, um
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4", "M5")
CHANNEL = 18.0            # between the banks of a pair, um
CHAIN_COUNT = 16
TOP_SIGNAL_LAYER = 7
ODU_CLOCK_WINDOW = 10.0   # odu_clk lies this close north of the keep-out, um
CLOCKS = ("core_clk", "pkt_clk", "odu_clk", "pclk")

EDGES = (("west", ("ing_", "pkt_clk", "pkt_rst_n"), ("M4", "M6")),
         ("east", ("egr_", "odu_clk", "odu_rst_n"), ("M4", "M6")),
         ("north", ("apb_", "pclk", "presetn", "core_clk", "core_rst_n", "scan_", "test_mode"), ("M5", "M7")))

# Banks in west-to-east order face their pair's channel; the FIFO and the
# staging face east. DEF names R0 as N and MY as FN.
BANK_ORIENTS = ("FN", "N", "FN", "N")
FACING_EAST = {"fakeregfile_128x64": "FN", "fakeregfile_64x64": "FN"}

SCAN_FLOP = re.compile(r"^SDF[HL]x")
REGISTER = re.compile(r"^(SDF|DFF)")
LOCKUP = re.compile(r"^DLL")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
TRACE_DEPTH = 64          # nets traced from one register to the next
PROBLEMS_LISTED = 20

# Rules that a key in the pending list can leave open, with the reason given
# there
PENDING_RULES = {"utilization": "target_utilization"}

failures = []
listed = set()
opened = []


def report(rule, ok, text):
    if not ok and PENDING_RULES.get(rule) in listed:
        print(f"OPEN {rule}: {text}, listed in the pending list as {PENDING_RULES[rule]}")
        opened.append(rule)
        return
    print(f"{'pass' if ok else 'FAIL'} {rule}: {text}")
    if not ok:
        failures.append(rule)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef(paths):
    """Masters: size, class and pin directions."""
    masters = {}
    for path in paths:
        with open(path) as lef:
            macro = pin = None
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"size": (0.0, 0.0), "class": "CORE", "pins": {}}
                elif macro and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and pin is None:
                    masters[macro]["class"] = " ".join(words[1:])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    masters[macro]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not masters:
        raise SystemExit("check_floorplan: no masters in the LEF files")
    return masters


def def_statements(path):
    """Sections of a DEF, each a list of its statements split into words."""
    sections, current, statement, ended = defaultdict(list), None, [], False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    current = words[0]
                elif words[0] in ("DIEAREA", "UNITS", "ROW"):
                    sections[words[0]].append(words)
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement += words
            if statement[-1] == ";":
                sections[current].append(statement)
                statement = []
    if not ended:
        raise SystemExit(f"check_floorplan: {path} ends before END DESIGN")
    return sections


class Layout:
    def __init__(self, path, masters):
        sections = def_statements(path)
        if not sections["DIEAREA"] or not sections["COMPONENTS"]:
            raise SystemExit(f"check_floorplan: {path} has no die or no components")
        self.dbu = float(sections["UNITS"][0][3]) if sections["UNITS"] else 1000.0
        numbers = [float(w) for w in sections["DIEAREA"][0] if re.fullmatch(r"-?\d+", w)]
        self.die = tuple(v / self.dbu for v in numbers[:4])
        self.masters = masters
        self.rows = []
        for row in sections["ROW"]:
            x, y = float(row[3]) / self.dbu, float(row[4]) / self.dbu
            count, step = int(row[7]), float(row[11]) / self.dbu
            site_h = 0.27
            self.rows.append((x, y, x + count * step, y + site_h))
        self.components = {}
        for words in sections["COMPONENTS"]:
            name, master = words[1], words[2]
            status = next((w for w in words if w in ("PLACED", "FIXED", "FIRM", "COVER")), None)
            place = None
            if status:
                at = words.index(status)
                place = (float(words[at + 2]) / self.dbu, float(words[at + 3]) / self.dbu, words[at + 5])
            self.components[name] = (master, place)
        self.pins, self.directions = {}, {}
        for words in sections["PINS"]:
            name = words[1]
            if "DIRECTION" in words:
                self.directions[name] = words[words.index("DIRECTION") + 1]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            spot = None
            for status in ("FIXED", "PLACED"):
                if status in words:
                    at = words.index(status)
                    spot = (float(words[at + 2]) / self.dbu, float(words[at + 3]) / self.dbu)
            self.pins[name] = (layer, spot)
        # Connections only, because the routed points that follow them in a
        # final DEF would read as pins.
        self.nets = {}
        for words in sections["NETS"]:
            name = words[1]
            connections = words[2:words.index("+")] if "+" in words else words[2:]
            members = re.findall(r"\( (\S+) (\S+) \)", " ".join(connections))
            self.nets[name] = members
        self.blockages = []
        for words in sections["BLOCKAGES"]:
            kind = "PLACEMENT" if "PLACEMENT" in words else words[words.index("LAYER") + 1]
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words)):
                self.blockages.append((kind, tuple(float(v) / self.dbu for v in rect)))
        self.special = []
        for words in sections["SPECIALNETS"]:
            text = " ".join(words)
            for layer, width, points in re.findall(r"(?:ROUTED|NEW) (M\d+) (\d+) (?:\+ \S+ \S+ )*((?:\( \S+ \S+(?: \S+)? \) ?)+)", text):
                coordinates = re.findall(r"\( (\S+) (\S+)", points)
                xs, ys, last = [], [], (0.0, 0.0)
                for x, y in coordinates:
                    last = (last[0] if x == "*" else float(x) / self.dbu,
                            last[1] if y == "*" else float(y) / self.dbu)
                    xs.append(last[0])
                    ys.append(last[1])
                half = float(width) / self.dbu / 2
                self.special.append((layer, (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)))

    @property
    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))

    @property
    def keepout(self):
        return (self.die[2] - KEEPOUT, self.die[1], self.die[2], self.die[1] + KEEPOUT)

    def box(self, name):
        master, place = self.components[name]
        width, height = self.masters[master]["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (place[0], place[1], place[0] + width, place[1] + height)

    def is_block(self, master):
        return self.masters[master]["class"].startswith("BLOCK")


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(inner, outer, slack=0.001):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_utilization(layout):
    used = 0.0
    for master, place in layout.components.values():
        width, height = layout.masters[master]["size"]
        used += width * height
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area - overlap(core, layout.keepout)
    value = 100.0 * used / free
    report("utilization", abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{value:.2f}% of the core less the keep-out (target {UTILIZATION}% +- {UTILIZATION_TOLERANCE}), "
           f"{100.0 * used / core_area:.2f}% of the whole core")


# A configuration's outline is frozen with its RTL; until then the die is held
# to the sizing rule's aspect alone (specification, section 9.1).
def check_outline(layout, outline):
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    if outline:
        report("outline", abs(width - outline[0]) < 0.001 and abs(height - outline[1]) < 0.001,
               f"die {width:.3f} x {height:.3f} um, frozen outline {outline[0]:.3f} x {outline[1]:.3f} um")
    else:
        report("outline", abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
               f"die {width:.3f} x {height:.3f} um ({width / height:.3f}:1), no frozen outline: "
               f"held to the rule's {ASPECT}:1 alone")


def check_keepout(layout):
    keepout = layout.keepout
    cells = [name for name, (master, place) in layout.components.items()
             if place and overlap(layout.box(name), keepout) > 0]
    report("keep-out", not cells, f"{len(cells)} cells in the keep-out" + (f", such as {cells[0]}" if cells else ""))
    covered = any(kind == "PLACEMENT" and inside(keepout, rect) for kind, rect in layout.blockages)
    report("keep-out", covered, "placement blockage over the keep-out")
    for layer in KEEPOUT_LAYERS:
        blocked = any(kind == layer and inside(keepout, rect) for kind, rect in layout.blockages)
        report("keep-out", blocked, f"routing blockage on {layer} over the keep-out")
    wires = [(layer, rect) for layer, rect in layout.special if layer in KEEPOUT_LAYERS and overlap(rect, keepout) > 0]
    report("keep-out", not wires, f"{len(wires)} supply wires on M1 to M5 in the keep-out")
    pins = [name for name, (layer, spot) in layout.pins.items()
            if spot and keepout[0] < spot[0] < keepout[2] and keepout[1] <= spot[1] < keepout[3]]
    report("keep-out", not pins, f"{len(pins)} pins beside the keep-out")


def check_pins(layout):
    x0, y0, x1, y1 = layout.die
    wrong = []
    for name, (layer, spot) in sorted(layout.pins.items()):
        if spot is None or layer is None:
            if not (name.startswith(("VDD", "VSS"))):
                wrong.append(f"{name} is not placed")
            continue
        if name.startswith(("VDD", "VSS")):
            continue
        edge_of = {"west": abs(spot[0] - x0) < 1.0, "east": abs(spot[0] - x1) < 1.0,
                   "north": abs(spot[1] - y1) < 1.0}
        for edge, prefixes, layers in EDGES:
            if name.startswith(prefixes):
                if not edge_of[edge]:
                    wrong.append(f"{name} is not on the {edge} edge")
                elif layer not in layers:
                    wrong.append(f"{name} is on {layer}, not {' or '.join(layers)}")
                break
        else:
            wrong.append(f"{name} belongs to no interface")
    report("pins", not wrong, f"{len(layout.pins)} pins, {len(wrong)} misplaced" + (f": {wrong[0]}" if wrong else ""))
    layer, spot = layout.pins.get("odu_clk", (None, None))
    near = spot is not None and layout.keepout[3] <= spot[1] <= layout.keepout[3] + ODU_CLOCK_WINDOW
    report("pins", near, "odu_clk on the east edge just north of the keep-out")


def check_macros(layout):
    blocks = {name: master for name, (master, place) in layout.components.items() if layout.is_block(master)}
    banks = sorted((n for n, m in blocks.items() if m == "fakeram_256x128"), key=lambda n: layout.components[n][1][0])
    report("orientation", len(banks) == 4, f"{len(banks)} packet buffer banks")
    for name, expected in zip(banks, BANK_ORIENTS):
        orient = layout.components[name][1][2]
        report("orientation", orient == expected, f"{name} is {orient}, expected {expected}")
    for name, master in sorted(blocks.items()):
        if master in FACING_EAST:
            orient = layout.components[name][1][2]
            report("orientation", orient == FACING_EAST[master], f"{name} is {orient}, facing east needs FN")
    if len(banks) == 4:
        for west, east in ((banks[0], banks[1]), (banks[2], banks[3])):
            gap = layout.box(east)[0] - layout.box(west)[2]
            report("macros", gap >= CHANNEL - 0.01, f"channel {west} to {east} is {gap:.2f} um")
    names = sorted(blocks)
    for index, first in enumerate(names):
        box = layout.box(first)
        report("macros", inside(box, layout.core), f"{first} inside the core")
        for second in names[index + 1:]:
            if overlap(box, layout.box(second)) > 0:
                report("macros", False, f"{first} overlaps {second}")


def check_layers(config):
    settings = dict(re.findall(r"^export\s+(\w+)\s*=\s*(\S+)", open(config).read(), re.M))
    low, high = settings.get("MIN_ROUTING_LAYER", ""), settings.get("MAX_ROUTING_LAYER", "")
    ok = re.fullmatch(r"M\d", low or "") and re.fullmatch(r"M\d", high or "") and int(high[1]) == TOP_SIGNAL_LAYER
    report("layers", bool(ok), f"signal routing {low} to {high}, top layer M{TOP_SIGNAL_LAYER}")


def check_pin_layers(layout):
    high = [name for name, (layer, spot) in layout.pins.items()
            if layer and not name.startswith(("VDD", "VSS")) and int(layer[1:]) > TOP_SIGNAL_LAYER]
    report("layers", not high, f"{len(high)} signal pins above M{TOP_SIGNAL_LAYER}")


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def check_chains(layout, final=False):
    """On the final layout every flop and lockup latch must also be on a clock
    tree, and each lockup latch on the tree of the flop before it, because the
    trees are built after placement."""
    masters = layout.masters
    kind = {name: master for name, (master, place) in layout.components.items()}
    pin_net, driver, loads = {}, {}, defaultdict(list)
    for net, members in layout.nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                direction = "OUTPUT" if layout.directions.get(pin) == "INPUT" else "INPUT"
            else:
                direction = masters.get(kind.get(inst, ""), {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def outputs(inst):
        pins = masters[kind[inst]]["pins"]
        return [pin_net[(inst, p)] for p, d in pins.items() if d == "OUTPUT" and (inst, p) in pin_net]

    # Clock domain of each scan flop and lockup latch, from the clock ports
    # through any cell, the clock tree's buffers and gates included.
    domain = {}
    for clock in CLOCKS:
        pending, seen = [pin_net.get(("PIN", clock))], set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in loads[net]:
                if inst == "PIN":
                    continue
                master = kind.get(inst, "")
                if (SCAN_FLOP.match(master) or LOCKUP.match(master)) and pin == "CLK":
                    domain[inst] = clock
                if REGISTER.match(master) or LOCKUP.match(master) or layout.is_block(master):
                    continue
                pending += outputs(inst)

    def source_register(net):
        for _ in range(TRACE_DEPTH):
            if net not in driver or driver[net][0] == "PIN":
                return None
            inst = driver[net][0]
            if REGISTER.match(kind[inst]):
                return inst
            if not PASS_THROUGH.match(kind[inst]):
                return None
            net = pin_net.get((inst, "A"))
        return None

    def next_stage(net, chain):
        """The scan input, lockup latch or scan output that a chain net
        reaches, through buffers and inverters only."""
        found, pending, seen = [], [net], set()
        while pending:
            net = pending.pop()
            if net is None or net in seen or len(seen) > TRACE_DEPTH:
                continue
            seen.add(net)
            for inst, pin in loads[net]:
                master = kind.get(inst, "")
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    found.append(("port", pin))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(("lockup", inst))
                elif PASS_THROUGH.match(master) and pin == "A":
                    pending += outputs(inst)
        return found

    def clock_driver(inst):
        return driver.get(pin_net.get((inst, "CLK")), (None,))[0]

    flops = [name for name, master in kind.items() if SCAN_FLOP.match(master)]
    first_stage = set()
    for flop in flops:
        source = source_register(pin_net.get((flop, "D")))
        if source and domain.get(source) and domain.get(flop) and domain[source] != domain[flop]:
            first_stage.add(flop)

    lengths, visited, problems, lockups, hops, shared = [], set(), [], 0, 0, 0
    for chain in range(CHAIN_COUNT):
        net, length, last, through_lockup = pin_net.get(("PIN", f"scan_in[{chain}]")), 0, None, False
        while True:
            found = next_stage(net, chain)
            if len(found) != 1:
                problems.append(f"chain {chain} stops after {length} flops ({len(found)} next stages)")
                break
            what, inst = found[0]
            if what == "port":
                if last in first_stage:
                    problems.append(f"chain {chain} ends on synchronizer first stage {last}")
                break
            if what == "lockup":
                if last in first_stage:
                    problems.append(f"chain {chain} hands synchronizer first stage {last} to a lockup latch")
                if final and last and domain.get(inst) != domain.get(last):
                    problems.append(f"chain {chain} has lockup latch {inst} on {domain.get(inst, 'no tree')}, "
                                    f"the flop before it on {domain.get(last, 'no tree')}")
                through_lockup, lockups, net = True, lockups + 1, pin_net.get((inst, "Q"))
                continue
            if inst in visited:
                problems.append(f"chain {chain} meets {inst} twice")
                break
            if last and domain.get(last) != domain.get(inst) and not through_lockup:
                problems.append(f"chain {chain} changes clock at {inst} without a lockup latch")
            if last:
                hops += 1
                shared += clock_driver(last) is not None and clock_driver(last) == clock_driver(inst)
            visited.add(inst)
            last, through_lockup, length, net = inst, False, length + 1, pin_net.get((inst, "QN"))
        lengths.append(length)

    if final:
        unclocked = sorted(name for name, master in kind.items()
                           if (SCAN_FLOP.match(master) or LOCKUP.match(master)) and name not in domain)
        if unclocked:
            problems.append(f"{len(unclocked)} scan flops and lockup latches on no clock tree, such as {unclocked[0]}")
    longest, shortest = lengths.index(max(lengths)), lengths.index(min(lengths))
    if lengths[longest] - lengths[shortest] > 1:
        problems.append(f"chain {longest} holds {lengths[longest]} flops against {lengths[shortest]} "
                        f"in chain {shortest}")

    missing = len(flops) - len(visited)
    report("chains", not problems and missing == 0 and bool(flops),
           f"{len(flops)} scan flops in chains of {min(lengths)} to {max(lengths)}, {lockups} lockup latches, "
           f"{missing} flops outside the chains"
           + (f"; {problems[0]}" if problems else "") + (f" and {len(problems) - 1} more" if len(problems) > 1 else ""))
    for problem in problems[:PROBLEMS_LISTED]:
        print(f"    {problem}")
    if len(problems) > PROBLEMS_LISTED:
        print(f"    and {len(problems) - PROBLEMS_LISTED} more")
    if final:
        print(f"info chains: {shared} of {hops} hops have both flops on the same last clock buffer")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", help="DEF after placement and stitching")
    parser.add_argument("--config", help="the flow's settings")
    parser.add_argument("--final", help="DEF of the final layout, held to the chains rule alone")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the configuration's frozen die, um")
    parser.add_argument("--pending", help="signoff/pending, whose keys leave the rules named there open")
    args = parser.parse_args()
    if args.pending:
        with open(args.pending) as handle:
            listed.update(line.split()[0] for line in handle if line.split())
    if not args.final and not (args.floorplan and args.placed and args.config):
        parser.error("--floorplan, --placed and --config are needed unless --final is given")

    masters = read_lef(args.lef)

    # Final layout
    if args.final:
        check_chains(Layout(args.final, masters), final=True)
        if failures:
            print(f"check_floorplan: chains rule failed on the final layout {args.final}")
            sys.exit(1)
        print(f"check_floorplan: chains rule held on the final layout {args.final}")
        return

    # Floorplan and placement
    floorplan = Layout(args.floorplan, masters)
    placed = Layout(args.placed, masters) if args.placed != args.floorplan else floorplan

    check_outline(floorplan, args.outline)
    check_utilization(floorplan)
    check_keepout(placed)
    check_pins(placed)
    check_macros(placed)
    check_layers(args.config)
    check_pin_layers(placed)
    check_chains(placed)

    if failures:
        print(f"check_floorplan: {len(failures)} failures ({', '.join(sorted(set(failures)))})")
        sys.exit(1)
    if opened:
        print(f"check_floorplan: all targets held but {', '.join(opened)}, listed open")
        return
    print("check_floorplan: all targets held")


if __name__ == "__main__":
    main()
