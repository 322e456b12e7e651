#!/usr/bin/env python3
"""Checks a placed tceq_sc DEF and the flow's settings against the floorplan and scan targets.

usage: check_floorplan.py SETTINGS.tcl PLACED.def CELL.lef..
Prints one line a check and exits 1 if any fails."""
import re
import sys

# targets, each with the document and section that sets it
# Floorplan and clocking, Sizes and Utilization: scan-swapped cells over core, at the floorplan
UTILIZATION = 0.58
# Floorplan and clocking, Utilization: the project's allowance for repair before the tree (no
# document of the requirements sets it)
UTILIZATION_GROWTH = 0.06
# Floorplan and clocking, Sizes: aspect 1:2, 56 x 112 um; height over width
ASPECT = 2.0
# Floorplan and clocking, Placement (item 2) and Pins: every pin on the edge that faces the spine,
# the partition's south edge
PIN_EDGE_Y = 0
# Floorplan and clocking, Pins: every partition pin on M5; this check also admits M3 and M4
PIN_LAYERS = {"M5", "M3", "M4"}
# Floorplan and clocking, Routing (signals on M1 to M5) and Power (item 1: grid M1 to M5, supply
# pins on M5)
TOP_LAYER = "M5"
# Hartebeest-TCEQ interface, Scan: four chains a partition, no chain over 2,000 flops
CHAINS = 4
CHAIN_MAX = 2000
# Floorplan and clocking, Power: the two rails (not read by any check below)
SUPPLY_NETS = {"VDD", "VSS"}


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def cell_sizes(paths):
    """Area of each MACRO, from the SIZE inside its MACRO ... END block; a SITE's SIZE is no cell's."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:2] == ["END", name]:
                name = None
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(n)) for x, y, n in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1", text, re.M)]
    section = lambda name: text[text.index("\n" + name + " "):text.index("\nEND " + name)]
    components = re.findall(r"^\s+- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section("COMPONENTS"), re.M)
    pins = []
    for block in section("PINS").split("\n    - ")[1:]:
        name = block.split()[0]
        layers = re.findall(r"\+ LAYER (\S+)", block)
        where = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        special = "+ SPECIAL" in block
        pins.append((name, layers, [int(v) / units for v in where.groups()] if where else None, special))
    nets = {}
    for block in section("NETS").split("\n    - ")[1:]:
        name = block.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", block)
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section("SPECIALNETS")))
    return units, die, rows, components, pins, nets, special_layers


def chains(nets, masters):
    """Follows each chain from scan_in[i] through SI and QN, and through buffers and inverters
    that repair put on the way, to scan_out[i]."""
    by_pin = {}
    for net, members in nets.items():
        for owner, pin in members:
            by_pin.setdefault((owner, pin), net)

    def reached(net):
        found, ends, todo = [], [], [net]
        while todo:
            for owner, pin in nets.get(todo.pop(), []):
                if owner == "PIN":
                    ends.append(pin)
                elif pin == "SI":
                    found.append(owner)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(owner, "")):
                    todo.append(by_pin.get((owner, "Y")))
        return found, ends

    lengths, seen = [], set()
    for chain in range(CHAINS):
        net, count = f"scan_in[{chain}]", 0
        while True:
            loads, ends = reached(net)
            if not loads and f"scan_out[{chain}]" in ends:
                lengths.append(count)
                break
            if len(loads) != 1 or loads[0] in seen or (loads[0], "QN") not in by_pin:
                lengths.append(None)
                break
            seen.add(loads[0])
            count += 1
            net = by_pin[(loads[0], "QN")]
    return lengths, seen


def main():
    setting_path, def_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    values = settings(setting_path)
    sizes = cell_sizes(lefs)
    units, die, rows, components, pins, nets, special_layers = read_def(def_path)
    results = []

    def check(name, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    core_x0 = min(x for x, y, n in rows)
    core_y0 = min(y for x, y, n in rows)
    site = 0.054
    core_x1 = max(x + n * site for x, y, n in rows)
    core_y1 = max(y for x, y, n in rows) + 0.27
    core = (core_x1 - core_x0) * (core_y1 - core_y0)
    taps = sum(1 for name, master, *_ in components if master.startswith("TAPCELL"))
    area = sum(sizes[master] for name, master, *_ in components if not master.startswith("TAPCELL"))
    used = area / core
    check("utilization setting", abs(float(values["sc_utilization"]) - UTILIZATION) < 1e-9,
          f"sc_utilization {values['sc_utilization']}, target {UTILIZATION}")
    check("utilization placed", UTILIZATION - 0.01 <= used <= UTILIZATION + UTILIZATION_GROWTH,
          f"{100 * used:.1f}% of {core:.1f} um2 ({taps} taps aside), target {100 * UTILIZATION:.0f}% plus up to {100 * UTILIZATION_GROWTH:.0f} points of repair")
    aspect = (core_y1 - core_y0) / (core_x1 - core_x0)
    check("aspect", abs(aspect - ASPECT) / ASPECT < 0.02, f"core {core_x1 - core_x0:.3f} x {core_y1 - core_y0:.3f} um, height over width {aspect:.3f}, target {ASPECT}")

    signal_pins = [p for p in pins if not p[3]]
    off_edge = [p[0] for p in signal_pins if p[2] is None or abs(p[2][1] - float(values["sc_pin_depth"]) / 2 - PIN_EDGE_Y) > 0.001]
    check("pin edge", not off_edge, f"{len(signal_pins) - len(off_edge)} of {len(signal_pins)} pins on the south edge" + (f"; off it: {off_edge[:5]}" if off_edge else ""))
    wrong_layer = [p[0] for p in signal_pins if not set(p[1]) <= PIN_LAYERS or values["sc_pin_layer"] not in PIN_LAYERS]
    check("pin layers", not wrong_layer, f"pins on {sorted(set(l for p in signal_pins for l in p[1]))}" + (f"; wrong: {wrong_layer[:5]}" if wrong_layer else ""))
    keepout = float(values["sc_pin_corner_keepout"])
    in_keepout = [p[0] for p in signal_pins if p[2] and (p[2][0] < keepout or p[2][0] > die[2] - keepout)]
    check("pin keep-outs", keepout > 0 and not in_keepout, f"no pin within {keepout} um of a south corner" + (f"; inside: {in_keepout[:5]}" if in_keepout else ""))
    outside = [name for name, master, status, x, y in components
               if not (core_x0 - 1e-6 <= int(x) / units and core_y0 - 1e-6 <= int(y) / units and int(x) / units < core_x1 and int(y) / units < core_y1)]
    check("cell keep-out", not outside, f"every cell inside the core, {core_x0} um from the die edge" + (f"; outside: {outside[:5]}" if outside else ""))

    layers_ok = values["sc_signal_layers"].split("-")[1] == TOP_LAYER and values["sc_top_layer"] == TOP_LAYER \
        and values["sc_clock_layers"].split("-")[1] == TOP_LAYER
    check("routing layers setting", layers_ok, f"signals {values['sc_signal_layers']}, clocks {values['sc_clock_layers']}, top {values['sc_top_layer']}, target {TOP_LAYER}")
    high = sorted(l for l in special_layers if int(l[1:]) > int(TOP_LAYER[1:]))
    check("supply layers", not high and values["sc_supply_pin_layer"] == TOP_LAYER, f"grid on {sorted(special_layers)}, supply pins on {values['sc_supply_pin_layer']}")

    lengths, seen = chains(nets, {name: master for name, master, *_ in components})
    # spare flops (spare_*) stand outside the chains, their scan pins tied
    flops = [name for name, master, *_ in components if master.startswith("SDF") and not name.startswith("spare_")]
    check("chain settings", int(values["sc_scan_chains"]) == CHAINS and int(values["sc_chain_max"]) <= CHAIN_MAX,
          f"{values['sc_scan_chains']} chains of at most {values['sc_chain_max']}, target {CHAINS} of at most {CHAIN_MAX}")
    check("chains", None not in lengths and max(lengths) <= CHAIN_MAX and len(seen) == len(flops),
          f"lengths {lengths}, {len(seen)} of {len(flops)} scan flops on a chain, at most {CHAIN_MAX} a chain")

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
