# Floorplan and scan check

import glob
import os
import re
import sys

from layout_text import (BUFFER_MASTER, CLOCK_GATE_MASTER, REGISTER_MASTER, Design, connectivity, fail,
                         layer_level, overlaps, pin_boxes, pin_nets, placed_box, read_libraries, read_text, run,
                         touches)

TOP_SIGNAL_LAYER = "M7"
UTILIZATION_TARGET = 64.0
UTILIZATION_RANGE = (60.0, 70.0)
ASPECT = 1.5
KEEPOUT = 30.0
CORE_CHAINS = 15
CHAIN_BALANCE = 0.10
ORIENTATION_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90",
                     "FW": "MY90"}
MACRO_ORIENTATIONS = ("R0", "MY", "MX", "R180")
MACRO_FACING_DEPTH = 4.0
MACRO_FACING_COVER = 0.5

# Band rules of the floorplan. Engines 0 and 1 lie along the north edge and engines 2 and 3 along the
# south edge, the even ones facing east. A band holds these macros from west to east, each in the
# orientation of its row and facing, and lies within one row step of the core's edge.
BAND_MACROS = ["u_weights.u_macro", "u_nodes_i.u_macro", "u_nodes_j.u_macro", "g_edges[0].u_edges.u_macro",
               "g_edges[1].u_edges.u_macro"]
BAND_ORIENTATIONS = {
    ("north", "east"): ["MY", "R0", "MY", "MX", "R180"],
    ("north", "west"): ["R0", "MY", "R0", "R180", "MX"],
    ("south", "east"): ["R180", "MX", "R180", "R0", "MY"],
    ("south", "west"): ["MX", "R180", "MX", "MY", "R0"],
}
BAND_FLUSH = 2.16
AHB_SIDE = "north"

# Expected die edge of each port, first match wins
PIN_SIDES = [
    (r"node_", "west"),
    (r"cluster_", "east"),
    (r"(fab_clk|fab_rst_n|h)", "north"),
    (r"(core_clk|core_rst_n|scan_)", "south"),
]

failures = []


def judge(passed, line):
    print(f"  {'ok  ' if passed else 'FAIL'} {line}")
    if not passed:
        failures.append(line)


def build_settings():
    """Read the numbers that the build's settings file sets, and the build's engine count."""
    path = os.environ.get("FLOW_SETTINGS", "")
    engines = os.environ.get("CHECK_ENGINES", "")
    if not path or not engines.isdigit():
        fail("FLOW_SETTINGS or CHECK_ENGINES is not set, so the build is unknown (run it through make)")
    numbers = {name: float(value) for name, value in
               re.findall(r"^set (\w+)\s+(-?\d+(?:\.\d+)?)\s*$", read_text(path), re.M)}
    for name in ("die_width", "die_height"):
        if name not in numbers:
            fail(f"no numeric setting {name} in {path}")
    print(f"build settings {path}: die {numbers['die_width']:g} x {numbers['die_height']:g} um, {engines} engines")
    return path, numbers, int(engines)


def flow_layer_settings(settings_path):
    """Collect the routing layers named by the flow scripts and the build's settings."""
    print("flow settings: routing layers")
    found_signal = False
    for path in sorted(glob.glob("flow/*.tcl")) + [settings_path]:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.lstrip().startswith("#"):
                    continue
                if not re.search(r"set_routing_layers|-hor_layers|-ver_layers|routing_layer|-max_layer", line):
                    continue
                layers = re.findall(r"\b(M\d)\b", line)
                if not layers:
                    judge(False, f"{path}:{number} names no layer: {line.strip()}")
                    continue
                found_signal |= "set_routing_layers" in line and "-signal" in line
                top = max(layers, key=layer_level)
                judge(layer_level(top) <= layer_level(TOP_SIGNAL_LAYER),
                      f"{path}:{number} uses {'/'.join(layers)}, top {top} (limit {TOP_SIGNAL_LAYER}): {line.strip()}")
    judge(found_signal, "the flow sets the signal routing layers (set_routing_layers -signal)")


def core_box(design, masters, units):
    """Take the core as the bounding box of the rows."""
    if not design.rows:
        fail("the DEF has no rows")
    row_height = masters["site asap7sc7p5t"].height * units
    return [min(row["x"] for row in design.rows), min(row["y"] for row in design.rows),
            max(row["x"] + row["count"] * row["step"] for row in design.rows),
            max(row["y"] for row in design.rows) + round(row_height)]


def check_outline(design, masters, units, settings):
    print("outline and utilization")
    x1, y1, x2, y2 = design.die
    width = (x2 - x1) / units
    height = (y2 - y1) / units
    ratio = width / height
    judge(x1 == 0 and y1 == 0 and x2 == round(settings["die_width"] * units) and
          y2 == round(settings["die_height"] * units),
          f"die from ({x1 / units:g}, {y1 / units:g}) to ({x2 / units:g}, {y2 / units:g}) um, the build's settings "
          f"give (0, 0) to ({settings['die_width']:g}, {settings['die_height']:g}) um")
    judge(width > height and abs(ratio - ASPECT) <= 0.005 * ASPECT,
          f"die {width:.2f} x {height:.2f} um, width to height {ratio:.4f} (3:2 wider than tall is {ASPECT})")

    core = core_box(design, masters, units)
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    core_area = core_width * core_height
    print(f"  core (bounding box of the rows) {core_width:.2f} x {core_height:.2f} um = {core_area:.1f} um2")

    # Add up the cell and macro areas. Fillers of a routed design only fill the rows that are left, so
    # they count apart and not toward the utilization.
    areas = {"logic": 0.0, "physical": 0.0, "macro": 0.0, "filler": 0.0}
    counts = {"logic": 0, "physical": 0, "macro": 0, "filler": 0}
    for component in design.components.values():
        master = masters[component["master"]]
        if master.kind == "BLOCK":
            kind = "macro"
        elif master.kind == "CORE SPACER":
            kind = "filler"
        elif master.kind == "CORE WELLTAP" or master.kind.startswith("ENDCAP"):
            kind = "physical"
        else:
            kind = "logic"
        areas[kind] += master.width * master.height
        counts[kind] += 1
    if not counts["logic"] or not counts["macro"]:
        fail("no standard cells or no macros in the DEF")
    placeable = core_area - KEEPOUT * KEEPOUT
    utilization = 100.0 * (areas["logic"] + areas["physical"] + areas["macro"]) / placeable
    print(f"  standard cells {counts['logic']} ({areas['logic']:.1f} um2), taps {counts['physical']} "
          f"({areas['physical']:.1f} um2), macros {counts['macro']} ({areas['macro']:.1f} um2), "
          f"fillers {counts['filler']} ({areas['filler']:.1f} um2)")
    judge(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
          f"utilization {utilization:.1f}% of the core less the {KEEPOUT:.0f} x {KEEPOUT:.0f} um keep-out "
          f"({placeable:.1f} um2), outline fixed from {UTILIZATION_TARGET:.0f}%, "
          f"limits {UTILIZATION_RANGE[0]:.0f} to {UTILIZATION_RANGE[1]:.0f}%")


def check_keepout(design, masters, units):
    print("keep-out at the south-east corner")
    size = round(KEEPOUT * units)
    box = [design.die[2] - size, design.die[1], design.die[2], design.die[1] + size]
    print(f"  keep-out x {box[0] / units:.2f} to {box[2] / units:.2f} um, "
          f"y {box[1] / units:.2f} to {box[3] / units:.2f} um")

    # Look for cells, rows, wires and pins on it

    inside = [name for name, component in design.components.items()
              if component["status"] and overlaps(placed_box(component, masters[component["master"]], units), box)]
    judge(not inside, f"cells in the keep-out: {len(inside)} {inside[:3]}")

    row_height = round(masters["site asap7sc7p5t"].height * units)
    rows = [row["name"] for row in design.rows
            if overlaps([row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + row_height], box)]
    judge(not rows, f"rows reaching into the keep-out: {len(rows)} {rows[:3]}")

    wires = []
    for nets in (design.special_nets, design.nets):
        for net in nets.values():
            for shape in net["shapes"]:
                if shape[0] == "via":
                    if box[0] < shape[2] < box[2] and box[1] < shape[3] < box[3]:
                        wires.append(f"{net['name']} via {shape[1]}")
                    continue
                # Widen the path across its direction only, as special wires end flush at their points
                across = shape[6] // 2
                along_x = across if shape[2] == shape[4] else 0
                along_y = across if shape[3] == shape[5] else 0
                wire = [min(shape[2], shape[4]) - along_x, min(shape[3], shape[5]) - along_y,
                        max(shape[2], shape[4]) + along_x, max(shape[3], shape[5]) + along_y]
                if overlaps(wire, box):
                    wires.append(f"{net['name']} {shape[1]}")
    judge(not wires, f"wires and vias in the keep-out: {len(wires)} {wires[:3]}")

    pins = [name for name, pin in design.pins.items() if any(touches(shape, box) for _, shape in pin_boxes(pin))]
    judge(not pins, f"pins in the keep-out or on its edges: {len(pins)} {pins[:3]}")
    distances = []
    for pin in design.pins.values():
        for _, shape in pin_boxes(pin):
            dx = max(box[0] - shape[2], shape[0] - box[2], 0)
            dy = max(box[1] - shape[3], shape[1] - box[3], 0)
            distances.append((max(dx, dy), pin["name"]))
    if distances:
        distance, name = min(distances)
        print(f"  nearest pin {name}, {distance / units:.2f} um from the keep-out")
    return box


def pin_side(shape, die):
    if shape[0] <= die[0]:
        return "west"
    if shape[2] >= die[2]:
        return "east"
    if shape[1] <= die[1]:
        return "south"
    if shape[3] >= die[3]:
        return "north"
    return "inside"


def check_pins(design, keepout, ahb_gap):
    print("pin sides")
    sides = {}
    wrong = []
    outside_gap = []
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        boxes = pin_boxes(pin)
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        side = pin_side(boxes[0][1], design.die)
        expected = next((want for pattern, want in PIN_SIDES if re.match(pattern, name)), None)
        if expected is None:
            wrong.append(f"{name} matches no side rule")
            continue
        if side != expected:
            wrong.append(f"{name} on the {side} edge, wanted {expected}")
        elif expected == "south" and boxes[0][1][2] > keepout[0]:
            wrong.append(f"{name} on the south edge east of the keep-out's west edge")
        elif expected == AHB_SIDE and ahb_gap and not ahb_gap[0] <= boxes[0][1][0] <= boxes[0][1][2] <= ahb_gap[1]:
            outside_gap.append(name)
        sides.setdefault(expected, []).append(name)
    if not sides:
        fail("no signal pins in the DEF")
    for side in ("west", "east", "north", "south"):
        print(f"  {side}: {len(sides.get(side, []))} pins")
    judge(not wrong, f"pins off their side: {len(wrong)} {wrong[:4]}")
    if ahb_gap:
        units = design.units
        judge(not outside_gap, f"{AHB_SIDE} pins outside the AHB gap from {ahb_gap[0] / units:.2f} to "
              f"{ahb_gap[1] / units:.2f} um: {len(outside_gap)} of {len(sides.get(AHB_SIDE, []))} {outside_gap[:4]}")


def check_layers(design):
    print("routing layers in the DEF")
    top = layer_level(TOP_SIGNAL_LAYER)
    used = {}
    high = []
    for net in design.nets.values():
        for shape in net["shapes"]:
            layers = [shape[1]] if shape[0] == "wire" else sorted(design.vias.get(shape[1], {"?"}))
            for layer in layers:
                if layer == "?":
                    high.append(f"{net['name']} via {shape[1]} of unknown layers")
                    continue
                used[layer] = used.get(layer, 0) + 1
                if layer_level(layer) > top:
                    high.append(f"{net['name']} on {layer}")
    print(f"  signal wire and via shapes by layer: {dict(sorted(used.items())) or 'none (not routed yet)'}")
    judge(not high, f"signal wires and vias above {TOP_SIGNAL_LAYER}: {len(high)} {high[:3]}")

    pins = [f"{name} on {layer}" for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")
            for layer, _ in pin_boxes(pin) if layer_level(layer) > top]
    judge(not pins, f"signal pins above {TOP_SIGNAL_LAYER}: {len(pins)} {pins[:3]}")

    supply_only = []
    for net in design.special_nets.values():
        if net["use"] in ("POWER", "GROUND"):
            continue
        for shape in net["shapes"]:
            layers = [shape[1]] if shape[0] == "wire" else sorted(design.vias.get(shape[1], set()))
            supply_only += [f"{net['name']} on {layer}" for layer in layers if layer_level(layer) > top]
    judge(not supply_only,
          f"special shapes of non-supply nets above {TOP_SIGNAL_LAYER}: {len(supply_only)} {supply_only[:3]}")


def check_macros(design, masters, units):
    print("macro orientation and pin edges")
    row_height = round(masters["site asap7sc7p5t"].height * units)
    rows = [[row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + row_height] for row in design.rows]
    macros = [(name, component) for name, component in sorted(design.components.items())
              if masters[component["master"]].kind == "BLOCK"]
    if not macros:
        fail("no macros in the DEF")
    wrong = []
    for name, component in macros:
        master = masters[component["master"]]
        edges = set()
        for pin, _, shape in master.pin_shapes:
            if master.pins[pin]["use"] in ("POWER", "GROUND"):
                continue
            if shape[0] <= 0.05:
                edges.add("west")
            elif shape[2] >= master.width - 0.05:
                edges.add("east")
            else:
                edges.add("inside")
        if len(edges) != 1 or "inside" in edges:
            wrong.append(f"{name}: {master.name} has signal pins on {sorted(edges)}")
            continue
        orient = component["orient"]
        if ORIENTATION_NAMES[orient] not in MACRO_ORIENTATIONS:
            wrong.append(f"{name}: orientation {ORIENTATION_NAMES[orient]}, allowed {' and '.join(MACRO_ORIENTATIONS)}")
        if orient not in ("N", "FN", "S", "FS"):
            continue
        facing = edges.pop()
        if orient in ("FN", "S"):
            facing = "east" if facing == "west" else "west"

        # Measure the rows in a strip in front of the pin edge
        box = placed_box(component, master, units)
        depth = round(MACRO_FACING_DEPTH * units)
        if facing == "west":
            strip = [box[0] - depth, box[1], box[0], box[3]]
        else:
            strip = [box[2], box[1], box[2] + depth, box[3]]
        covered = set()
        for row in rows:
            if overlaps(row, strip):
                covered.add(row[1])
        cover = len(covered) * row_height / (box[3] - box[1])
        status = "ok" if cover >= MACRO_FACING_COVER else "faces no logic"
        print(f"  {name} {master.name} {ORIENTATION_NAMES[orient]} pins {facing}, rows beside the pin edge "
              f"cover {100 * cover:.0f}% of its height: {status}")
        if cover < MACRO_FACING_COVER:
            wrong.append(f"{name}: pin edge faces {facing} with rows along {100 * cover:.0f}% of it")
    judge(not wrong, f"macros wrongly oriented or facing no logic: {len(wrong)} of {len(macros)} {wrong[:3]}")


def check_bands(design, masters, units, engines):
    """Hold each engine's macros to its band, and return the AHB gap between the bands of engines 0 and 1."""
    print("engine bands")
    core = core_box(design, masters, units)
    flush = round(BAND_FLUSH * units)
    macros = {name: component for name, component in design.components.items()
              if masters[component["master"]].kind == "BLOCK"}
    expected = {f"g_engine[{engine}].u_engine/{macro}" for engine in range(engines) for macro in BAND_MACROS}
    judge(set(macros) == expected, f"macros: {len(macros)}, the build's {engines} engines have {len(expected)}, "
          f"missing {sorted(expected - set(macros))[:2]}, not of the build {sorted(set(macros) - expected)[:2]}")

    wrong = []
    extents = {}
    for engine in range(engines):
        row = "north" if engine < 2 else "south"
        facing = "east" if engine % 2 == 0 else "west"
        boxes = []
        orientations = []
        for macro in BAND_MACROS:
            component = macros.get(f"g_engine[{engine}].u_engine/{macro}")
            if component is None or not component["status"]:
                wrong.append(f"engine {engine}: {macro} missing or not placed")
                continue
            boxes.append(placed_box(component, masters[component["master"]], units))
            orientations.append(ORIENTATION_NAMES[component["orient"]])
        if len(boxes) != len(BAND_MACROS):
            continue
        extents[engine] = [min(box[0] for box in boxes), max(box[2] for box in boxes)]
        want = BAND_ORIENTATIONS[(row, facing)]
        print(f"  engine {engine}: {row} band facing {facing}, x {extents[engine][0] / units:.2f} to "
              f"{extents[engine][1] / units:.2f} um, {' '.join(orientations)} (rule {' '.join(want)})")
        if orientations != want:
            wrong.append(f"engine {engine}: orientations {' '.join(orientations)}, the {row} band facing {facing} "
                         f"takes {' '.join(want)}")
        if any(left[2] > right[0] for left, right in zip(boxes, boxes[1:])):
            wrong.append(f"engine {engine}: macros not in band order from west to east")
        if row == "north":
            off = [box for box in boxes if box[3] > core[3] or core[3] - box[3] > flush]
        else:
            off = [box for box in boxes if box[1] < core[1] or box[1] - core[1] > flush]
        if off:
            wrong.append(f"engine {engine}: {len(off)} macros off the core's {row} edge by more than {BAND_FLUSH} um")
    judge(not wrong, f"macros off their band, order or orientation: {len(wrong)} {wrong[:3]}")
    if 0 in extents and 1 in extents:
        return extents[0][1], extents[1][0]
    return None


def check_scan(design, masters):
    print("scan chains")
    drivers, loads = connectivity(design, masters)
    nets = pin_nets(design)
    components = design.components

    def master_of(name):
        return masters[components[name]["master"]]

    def output_net(name):
        outputs = [pin for pin, info in master_of(name).pins.items()
                   if info["direction"] == "OUTPUT" and (name, pin) in nets]
        return nets[(name, outputs[0])] if outputs else None

    def clock_port(net, depth=0):
        if depth > 50 or not drivers.get(net):
            return None
        component, pin = drivers[net][0]
        if component == "PIN":
            return pin
        master = master_of(component).name
        if CLOCK_GATE_MASTER.match(master):
            source = (component, "CLK")
        elif BUFFER_MASTER.match(master):
            source = next(((component, name) for name, info in master_of(component).pins.items()
                           if info["direction"] == "INPUT" and info["use"] == "SIGNAL"), None)
        else:
            return None
        return clock_port(nets.get(source), depth + 1)

    def scan_sinks(net):
        """Follow a net through buffers to the scan inputs and ports that it reaches."""
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            for component, pin in loads.get(current, []):
                if component == "PIN":
                    found.append(("PIN", pin))
                elif BUFFER_MASTER.match(master_of(component).name):
                    stack.append(output_net(component))
                elif pin == "SI":
                    found.append((component, pin))
        return found

    flops = [name for name, component in components.items() if REGISTER_MASTER.match(component["master"])]
    scan_flops = {name for name in flops if "SI" in master_of(name).pins}
    print(f"  {len(flops)} registers, {len(scan_flops)} with a scan input")
    if not scan_flops:
        fail("no scan flops in the DEF")

    # Trace each chain from its scan input through SI and the flop output
    chains = []
    chained = set()
    index = 0
    while f"scan_in[{index}]" in design.pins:
        port = f"scan_in[{index}]"
        net = design.pins[port]["net"]
        chain = []
        end = None
        while net is not None:
            sinks = scan_sinks(net)
            ports = [pin for component, pin in sinks if component == "PIN"]
            flops_next = [component for component, pin in sinks if component != "PIN"]
            if f"scan_out[{index}]" in ports:
                end = f"scan_out[{index}]"
                break
            if len(flops_next) != 1 or flops_next[0] in chained:
                break
            chain.append(flops_next[0])
            chained.add(flops_next[0])
            net = output_net(flops_next[0])
        domains = {clock_port(nets.get((flop, "CLK"))) for flop in chain}
        chains.append({"index": index, "flops": chain, "end": end, "domains": domains})
        index += 1

    # Judge the count, ends, domains and lengths
    judge(len(chains) == CORE_CHAINS + 1, f"scan chains: {len(chains)} (wanted {CORE_CHAINS + 1})")
    for chain in chains:
        domain = "/".join(sorted(str(domain) for domain in chain["domains"])) or "none"
        last = chain["flops"][-1] if chain["flops"] else "none"
        print(f"  chain {chain['index']:2d}: {len(chain['flops']):5d} flops on {domain}, "
              f"ends {chain['end'] or 'BROKEN'} after {last}")
    broken = [chain["index"] for chain in chains if not chain["end"] or not chain["flops"]]
    judge(not broken, f"chains broken or empty between scan_in[k] and scan_out[k]: {broken}")
    judge(len(chained) == len(scan_flops), f"scan flops on a chain: {len(chained)} of {len(scan_flops)}")

    core = [chain for chain in chains if chain["domains"] == {"core_clk"}]
    fab = [chain for chain in chains if chain["domains"] == {"fab_clk"}]
    judge(len(core) == CORE_CHAINS and len(fab) == 1,
          f"chains on core_clk alone: {len(core)} (wanted {CORE_CHAINS}), on fab_clk alone: {len(fab)} (wanted 1)")
    if core:
        lengths = [len(chain["flops"]) for chain in core]
        spread = (max(lengths) - min(lengths)) / max(lengths)
        judge(spread <= CHAIN_BALANCE, f"core chain lengths {min(lengths)} to {max(lengths)} flops, "
              f"spread {100 * spread:.1f}% of the longest (limit {100 * CHAIN_BALANCE:.0f}%)")
    ends = [chain["flops"][-1] for chain in chains if chain["flops"] and "first_stage" in chain["flops"][-1]]
    judge(not ends, f"chains ending on a synchronizer's first stage: {len(ends)} {ends[:2]}")


def main():
    place_dir = sys.argv[1] if len(sys.argv) > 1 else "build/flow/place"
    scan_only = sys.argv[2:] == ["scan"]
    path = os.path.join(place_dir, "cluster_refiner.def")
    print(f"{'scan' if scan_only else 'floorplan'} check of {path}")
    if not scan_only:
        settings_path, settings, engines = build_settings()
        flow_layer_settings(settings_path)

    # Read the placed design and the kit's views
    design = Design(path)
    units = design.units
    print(f"read {len(design.components)} components, {len(design.pins)} pins, {len(design.rows)} rows, "
          f"{len(design.nets)} nets, {len(design.special_nets)} special nets")
    masters, vias = read_libraries({component["master"] for component in design.components.values()})
    for name, layers in vias.items():
        design.vias.setdefault(name, layers)

    # Check each target, or the chains alone in a routed design, whose fillers fill the rows
    if not scan_only:
        check_outline(design, masters, units, settings)
        keepout = check_keepout(design, masters, units)
        ahb_gap = check_bands(design, masters, units, engines)
        check_pins(design, keepout, ahb_gap)
        check_layers(design)
        check_macros(design, masters, units)
    check_scan(design, masters)
    print(f"failed items: {len(failures)}")
    return not failures


if __name__ == "__main__":
    run(main, "check-floorplan")
