# Spare cell check

import os
import re
import sys

from floorplan import KEEPOUT
from layout_text import (BUFFER_MASTER, Design, connectivity, fail, overlaps, pin_nets, placed_box,
                         read_libraries, read_text, run)

REACH = 25.0
LISTED_REACH = 10.0
CLOCK_PORTS = ("core_clk", "fab_clk")
SCAN_ENABLE_PORT = "scan_en"
SCAN_OUT_PORT = re.compile(r"scan_out\[\d+\]$")
PLAIN_BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_([a-z]\w*?\d)")
SUPPLY_USES = ("POWER", "GROUND")
EXAMPLES = 4
USED_LIST_VARIABLE = "SPARES_USED"
ENGINES_VARIABLE = "CHECK_ENGINES"
ENGINE_UNIT = re.compile(r"engine_(\d+)")
MAX_USED_FLOPS = 2
MAX_USED_GATES = 20

failures = []


def judge(what, problems):
    """Print one item with its count, and a few examples when it fails."""
    if problems:
        examples = ", ".join(problems[:EXAMPLES]) + (", ..." if len(problems) > EXAMPLES else "")
        print(f"  FAIL {what}: {len(problems)} ({examples})")
        failures.append(what)
    else:
        print(f"  ok   {what}: 0")


def judge_limit(what, names, limit):
    """Print a count against its limit, with a few examples when it is over."""
    if len(names) > limit:
        examples = ", ".join(names[:EXAMPLES]) + (", ..." if len(names) > EXAMPLES else "")
        print(f"  FAIL {what}: {len(names)}, more than {limit} ({examples})")
        failures.append(what)
    else:
        print(f"  ok   {what}: {len(names)}, at most {limit}")


def tcl_list(text):
    """Split a Tcl list into its elements, with braced elements kept whole and without their braces."""
    elements = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                fail(f"unbalanced braces in the Tcl list {text[index:index + 40]!r}")
            elements.append(text[index + 1:end])
            index = end + 1
            continue
        end = index
        while end < len(text) and not text[end].isspace():
            end += 1
        elements.append(text[index:end])
        index = end
    return elements


def braced_setting(text, name, path):
    match = re.search(rf"^set {name} \{{", text, re.M)
    if not match:
        fail(f"no braced setting {name} in {path}")
    return tcl_list(text[match.end() - 1:])[0]


def number_setting(text, name, path):
    match = re.search(rf"^set {name}\s+(-?\d+(\.\d+)?)\s*$", text, re.M)
    if not match:
        fail(f"no numeric setting {name} in {path}")
    return float(match.group(1))


def tcl_glob(pattern):
    """Turn a Tcl string match pattern into a regular expression."""
    parts = []
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "*":
            parts.append(".*")
        elif char == "?":
            parts.append(".")
        elif char == "\\" and index + 1 < len(pattern):
            index += 1
            parts.append(re.escape(pattern[index]))
        elif char == "[":
            end = pattern.find("]", index + 1)
            if end < 0:
                fail(f"unparsed pattern {pattern}")
            parts.append("[" + pattern[index + 1:end].replace("\\", "\\\\") + "]")
            index = end
        else:
            parts.append(re.escape(char))
        index += 1
    return re.compile("".join(parts), re.S)


def read_spare_settings():
    path = "flow/spares.tcl"
    text = read_text(path)
    suffixes = set(re.findall(r"\$\{master\}(_ASAP7_75t_\w+)", text))
    if len(suffixes) != 1:
        fail(f"no single master suffix in {path}: {sorted(suffixes)}")
    suffix = suffixes.pop()

    # Take the cells of each layout, which must all agree
    layouts = tcl_list(braced_setting(text, "layouts", path))
    if not layouts or len(layouts) % 2:
        fail(f"unparsed layouts in {path}")
    plan = None
    for name, rows in zip(layouts[0::2], layouts[1::2]):
        cells = {}
        for row in tcl_list(rows):
            words = tcl_list(row)
            if not words or len(words) % 2:
                fail(f"unparsed row {row!r} of layout {name} in {path}")
            for kind, master in zip(words[0::2], words[1::2]):
                if kind in cells:
                    fail(f"layout {name} names {kind} twice")
                cells[kind] = master + suffix
        print(f"  layout {name}: {len(tcl_list(rows))} rows, {len(cells)} cells")
        if plan is not None and cells != plan:
            fail(f"layout {name} holds other cells than the first layout of {path}")
        plan = cells
    if not plan:
        fail(f"no layouts in {path}")
    settings = {
        "plan": plan,
        "region_bin": number_setting(text, "region_bin", path),
        "region_cells": int(number_setting(text, "region_cells", path)),
    }
    print(f"  {len(plan)} cells a group, masters *{suffix}, regions of {settings['region_bin']:g} um bins "
          f"with at least {settings['region_cells']} cells")

    halo_path = "flow/macros.tcl"
    settings["macro_halo"] = number_setting(read_text(halo_path), "macro_halo", halo_path)
    print(f"  macro halo {settings['macro_halo']:g} um ({halo_path}), keep-out {KEEPOUT:g} x {KEEPOUT:g} um")
    return settings


def read_unit_settings():
    path = "flow/units.tcl"
    text = read_text(path)
    elements = tcl_list(braced_setting(text, "unit_table", path))
    if not elements or len(elements) % 3:
        fail(f"unparsed unit_table in {path}")
    engines = os.environ.get(ENGINES_VARIABLE, "")
    if not engines.isdigit():
        fail(f"{ENGINES_VARIABLE} is not set, so the build's engine count is unknown (run it through make)")

    # Set the units of the engines that the build lacks apart
    table = []
    absent = []
    for unit, patterns, listed in zip(elements[0::3], elements[1::3], elements[2::3]):
        if listed not in ("listed", ""):
            fail(f"unit {unit} in {path} is marked '{listed}'")
        entry = (unit, [tcl_glob(pattern) for pattern in tcl_list(patterns)], listed == "listed")
        engine = ENGINE_UNIT.fullmatch(unit)
        if engine and int(engine.group(1)) >= int(engines):
            absent.append(entry)
        else:
            table.append(entry)

    # Take the sequential masters, the cell types that are no logic and the pins where a fan-in stops
    sequential = re.search(r"proc is_sequential .*?regexp \{([^}]+)\}", text, re.S)
    physical = re.search(r"proc is_logic_cell .*?getType\] ni \{([^}]+)\}", text, re.S)
    stops = re.search(r"getMTerm\] getName\] in \{([^}]+)\}", text)
    if not (sequential and physical and stops):
        fail(f"no register pattern, logic cell types or fan-in stop pins in {path}")
    print(f"  {len(table)} units, {sum(listed for _, _, listed in table)} listed ({path}), "
          f"{engines} engines" + (f", without {' '.join(unit for unit, _, _ in absent)}" if absent else ""))
    return {"table": table, "absent": absent, "sequential": re.compile(sequential.group(1)),
            "physical": set(physical.group(1).split()), "stops": set(stops.group(1).split())}


def module_of(name):
    return name.split("/", 1)[0] if "/" in name else ""


def assign_units(design, masters, units, logic):
    """Give logic cells their unit as the flow does: registers by name, the fan-in walk in table order
    short of the cells that a port drives, then the rest of each module to its last unit."""
    components = design.components
    sequential = units["sequential"]

    def is_sequential(name):
        master = masters[components[name]["master"]]
        return master.kind.startswith("BLOCK") or bool(sequential.match(master.name))

    # Note the cells that a port drives directly or through buffers, such as the port buffers,
    # which belong to no unit
    nets_driven = {}
    for net in design.nets.values():
        for component, pin in net["connections"]:
            if component == "PIN":
                continue
            info = masters[components[component]["master"]].pins.get(pin)
            if info is not None and info["direction"] in ("OUTPUT", "INOUT"):
                nets_driven.setdefault(component, []).append(net)
    port_cells = set()
    port_nets = [net for net in design.nets.values()
                 if any(component == "PIN" for component, _ in net["connections"])]
    while port_nets:
        following = []
        for net in port_nets:
            for component, pin in net["connections"]:
                if component == "PIN" or component in port_cells:
                    continue
                master = masters[components[component]["master"]]
                info = master.pins.get(pin)
                if info is None or info["use"] in SUPPLY_USES or info["direction"] not in ("INPUT", "INOUT"):
                    continue
                port_cells.add(component)
                if master.name.startswith("BUF"):
                    following.extend(nets_driven.get(component, []))
        port_nets = following

    # Note every component's signal inputs and every net's drivers
    inputs = {}
    drivers = {}
    for net in design.nets.values():
        if net["use"] != "SIGNAL":
            continue
        for component, pin in net["connections"]:
            if component == "PIN":
                continue
            info = masters[components[component]["master"]].pins.get(pin)
            if info is None or info["use"] in SUPPLY_USES:
                continue
            if info["direction"] in ("INPUT", "INOUT") and pin not in units["stops"]:
                inputs.setdefault(component, []).append(net["name"])
            if info["direction"] in ("OUTPUT", "INOUT"):
                drivers.setdefault(net["name"], []).append(component)

    assigned = {}
    seeds = {}
    unit_module = {}
    for name in components:
        if name not in logic or not is_sequential(name):
            continue
        for unit, patterns, _ in units["table"]:
            if any(pattern.fullmatch(name) for pattern in patterns):
                assigned[name] = unit
                seeds.setdefault(unit, []).append(name)
                unit_module[unit] = module_of(name)
                break

    # Walk each unit's fan-in
    for unit, _, _ in units["table"]:
        if unit not in seeds:
            continue
        module = unit_module[unit]
        queue = seeds[unit]
        while queue:
            following = []
            for name in queue:
                for net in inputs.get(name, []):
                    for driver in drivers.get(net, []):
                        if driver in assigned or driver not in logic or is_sequential(driver) or \
                                module_of(driver) not in (module, "") or driver in port_cells:
                            continue
                        assigned[driver] = unit
                        following.append(driver)
            queue = following

    # Give the rest of each module to its last unit
    module_unit = {}
    for unit, _, _ in units["table"]:
        if unit in unit_module:
            module_unit[unit_module[unit]] = unit
    for name in components:
        module = module_of(name)
        if module and name not in assigned and module in module_unit and name in logic and \
                name not in port_cells:
            assigned[name] = module_unit[module]
    return assigned


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def read_used_list(path):
    """Read the spares that a metal-only change uses, one 'role cell' a line, with '#' comments."""
    used = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            fail(f"unparsed line {number} of {path}: {line.strip()!r}")
        role, cell = words
        if cell in used:
            fail(f"{path} lists {cell} twice")
        if role in used.values():
            fail(f"{path} gives the role {role} twice")
        used[cell] = role
    if not used:
        fail(f"no cells listed in {path}")
    return used


def main():
    place_dir = sys.argv[1] if len(sys.argv) > 1 else "build/flow/place"
    path = os.path.join(place_dir, "cluster_refiner.def")
    print(f"spare cell check of {path}")
    print("flow settings")
    spares = read_spare_settings()
    units = read_unit_settings()
    plan = spares["plan"]
    tie_kinds = [kind for kind, master in plan.items() if master.startswith("TIELO")]
    flop_kinds = [kind for kind, master in plan.items() if master.startswith("SDF")]
    gate_kinds = [kind for kind in plan if kind not in tie_kinds + flop_kinds]
    if len(tie_kinds) != 1 or not flop_kinds or not gate_kinds:
        fail(f"the group plan has {len(tie_kinds)} tie cells, {len(flop_kinds)} flops and {len(gate_kinds)} gates")

    # Read the cells that a change uses, when a list is given
    used_path = os.environ.get(USED_LIST_VARIABLE, "")
    listed_cells = read_used_list(used_path) if used_path else {}
    changed = bool(listed_cells)
    if changed:
        print(f"used spare cells listed in {used_path}: {len(listed_cells)}")

    # Read the design and the kit's views
    design = Design(path)
    dbu = design.units
    components = design.components
    print(f"read {len(components)} components, {len(design.pins)} pins, {len(design.nets)} nets")
    masters, _ = read_libraries({component["master"] for component in components.values()} | set(plan.values()))
    nets = pin_nets(design)
    drivers, loads = connectivity(design, masters)

    def master_of(name):
        return masters[components[name]["master"]]

    def box_of(name):
        return placed_box(components[name], master_of(name), dbu)

    def center_of(box):
        return (box[0] + box[2]) // 2, (box[1] + box[3]) // 2

    def signal_pins(name, direction):
        return [pin for pin, info in master_of(name).pins.items()
                if info["direction"] == direction and info["use"] not in SUPPLY_USES]

    # Sort the components into spares and logic cells
    groups = {}
    misnamed = []
    logic = set()
    for name, component in components.items():
        if name.startswith("spare_"):
            match = SPARE_NAME.fullmatch(name)
            if match:
                groups.setdefault(f"spare_{match.group(1)}_{match.group(2)}", {})[match.group(3)] = name
            else:
                misnamed.append(name)
            continue
        kind = masters[component["master"]].kind.replace(" ", "_")
        if kind in units["physical"] or kind.startswith(("BLOCK", "ENDCAP")):
            continue
        logic.add(name)
    if not groups:
        fail("no spare groups in the DEF")
    spare_cells = [name for group in groups.values() for name in group.values()]
    unplaced = sorted(name for name in list(logic) + spare_cells if components[name]["status"] is None)
    print(f"  {len(groups)} spare groups, {len(spare_cells)} spare cells, {len(logic)} logic cells")

    # Judge the count and mix of every group
    print("group count and mix")
    wrong_mix = []
    incomplete = set()
    for group, cells in sorted(groups.items()):
        missing = sorted(set(plan) - set(cells))
        extra = sorted(set(cells) - set(plan))
        wrong = sorted(kind for kind in set(plan) & set(cells) if components[cells[kind]]["master"] != plan[kind])
        notes = []
        if missing:
            notes.append(f"lacks {' '.join(missing)}")
        if extra:
            notes.append(f"has {' '.join(extra)}")
        if wrong:
            notes.append(f"wrong master of {' '.join(wrong)}")
        if notes:
            wrong_mix.append(f"{group} {len(cells)} cells, {'; '.join(notes)}")
            incomplete.add(group)
    complete = {group: cells for group, cells in groups.items() if group not in incomplete and
                all(components[name]["status"] for name in cells.values())}
    judge(f"groups without exactly the {len(plan)} planned cells", wrong_mix)
    judge("components named spare_ outside the naming rule", sorted(misnamed))
    judge("logic and spare cells without a placement", unplaced)
    strays = sorted(name for name in logic for _, patterns, _ in units["absent"]
                    if any(pattern.fullmatch(name) for pattern in patterns))
    judge("logic cells of engines that the build lacks", strays)
    if not complete:
        fail("no complete spare group")

    # Measure each placed group's center
    group_centers = {}
    for group, cells in sorted(groups.items()):
        if not all(components[name]["status"] for name in cells.values()):
            continue
        boxes = [box_of(name) for name in cells.values()]
        group_centers[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    # Find each group's tie net
    tie_nets = {}
    for group, cells in groups.items():
        tie = cells.get(tie_kinds[0])
        outputs = signal_pins(tie, "OUTPUT") if tie else []
        tie_nets[group] = (nets.get((tie, outputs[0])), (tie, outputs[0])) if outputs else (None, None)

    def source_port(net, passes, inverters=None):
        """Walk back from a net through single-input cells that pass, to a port. Where inverters are
        given too, the walk also passes them and names the port only after an even number."""
        seen = set()
        inversions = 0
        while net and net not in seen:
            seen.add(net)
            if len(drivers.get(net, [])) != 1:
                return None
            component, pin = drivers[net][0]
            if component == "PIN":
                return pin if inversions % 2 == 0 else None
            master = master_of(component)
            inputs = signal_pins(component, "INPUT")
            inverting = bool(inverters and inverters.match(master.name))
            if not (passes.match(master.name) or inverting) or len(inputs) != 1:
                return None
            inversions += inverting
            net = nets.get((component, inputs[0]))
        return None

    def scan_ends(net):
        """Follow a flop output through buffers and inverters, as the chains are traced, to what it drives."""
        ends = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads.get(current, []):
                if component != "PIN" and BUFFER_MASTER.match(master_of(component).name):
                    stack.extend(nets[(component, name)] for name in signal_pins(component, "OUTPUT")
                                 if (component, name) in nets)
                else:
                    ends.append((component, pin))
        return ends

    def is_scan_link(end):
        return (end[0] == "PIN" and SCAN_OUT_PORT.match(end[1])) or (end[0] != "PIN" and end[1] == "SI")

    # Note what connects each spare gate and flop beyond its ties and chain
    spare_of = {}
    connected = {}
    for group, cells in groups.items():
        tie_net = tie_nets[group][0]
        for kind, name in cells.items():
            notes = []
            if kind in gate_kinds:
                for pin in signal_pins(name, "INPUT"):
                    net = nets.get((name, pin))
                    if net and net != tie_net:
                        notes.append(f"{pin} on {net}")
                for pin in signal_pins(name, "OUTPUT"):
                    net = nets.get((name, pin))
                    if net and len(design.nets[net]["connections"]) > 1:
                        notes.append(f"{pin} drives {plural(len(design.nets[net]['connections']) - 1, 'pin')}")
            elif kind in flop_kinds:
                net = nets.get((name, "D"))
                if net and net != tie_net:
                    notes.append(f"D on {net}")
                others = [end for end in scan_ends(nets.get((name, "QN"))) if not is_scan_link(end)] \
                    if nets.get((name, "QN")) else []
                if others:
                    notes.append(f"QN reaches {plural(len(others), 'pin')} off the chain")
            else:
                continue
            spare_of[name] = (group, kind)
            connected[name] = notes

    def is_used(name):
        """A gate is used when an input leaves the tie net or its output drives, a flop when D leaves it."""
        group, kind = spare_of[name]
        if kind in flop_kinds:
            net = nets.get((name, "D"))
            return bool(net) and net != tie_nets[group][0]
        return bool(connected[name])

    used_cells = sorted(name for name, notes in connected.items() if notes)
    used_groups = {spare_of[name][0] for name in used_cells} | \
        {spare_of[name][0] for name in listed_cells if name in spare_of}
    complete_after = {group: cells for group, cells in complete.items() if group not in used_groups}

    # Find each unit's region from its logic cells' bins
    print("units and their regions")
    unit_of = assign_units(design, masters, units, logic)
    bin_size = int(spares["region_bin"] * dbu)
    origin_x, origin_y = design.die[0], design.die[1]
    logic_centers = {name: center_of(box_of(name)) for name in components
                     if name in logic and components[name]["status"]}

    def square_of(x, y):
        return int((x - origin_x) // bin_size), int((y - origin_y) // bin_size)

    bin_counts = {}
    for name, (x, y) in logic_centers.items():
        if name in unit_of:
            key = (square_of(x, y), unit_of[name])
            bin_counts[key] = bin_counts.get(key, 0) + 1
    owners = {}
    for (square, unit), count in bin_counts.items():
        if count >= spares["region_cells"] and (square not in owners or owners[square][1] < count):
            owners[square] = (unit, count)
    regions = {}
    for square, (unit, _) in owners.items():
        regions.setdefault(unit, set()).add(square)

    # Count the complete groups in each unit's region, before and after the change
    group_squares = {group: square_of(*center) for group, center in group_centers.items()}
    unit_cells = {}
    for name, unit in unit_of.items():
        unit_cells[unit] = unit_cells.get(unit, 0) + 1
    listed = [unit for unit, _, is_listed in units["table"] if is_listed]
    short = []
    short_after = []
    print(f"  {'unit':16s} {'listed':6s} {'cells':>6s} {'bins':>5s} {'groups':>6s}" +
          (f" {'after':>5s}" if changed else ""))
    for unit, _, is_listed in units["table"]:
        region = regions.get(unit, set())
        inside = [group for group in complete if group_squares[group] in region]
        inside_after = [group for group in inside if group in complete_after]
        mark = "yes" if is_listed else ""
        print(f"  {unit:16s} {mark:6s} {unit_cells.get(unit, 0):6d} {len(region):5d} {len(inside):6d}" +
              (f" {len(inside_after):5d}" if changed else ""))
        if len(inside) < 2:
            short.append(f"{unit} {len(inside)}")
        if len(inside_after) < 2:
            short_after.append(f"{unit} {len(inside_after)}")
    if changed:
        judge("units with fewer than two complete groups in their region at release 2.1", short)
        print(f"  units with fewer than two complete groups in their region after the change: {len(short_after)}" +
              (f" ({', '.join(short_after)})" if short_after else ""))
    else:
        judge("units with fewer than two complete groups in their region", short)

    # Judge the list of used cells and say where each used group lies
    if changed:
        print("used spare cells")
        missing = sorted(name for name in listed_cells if name not in components)
        foreign = sorted(name for name in listed_cells if name in components and name not in spare_of)
        unused = sorted(f"{name} ({listed_cells[name]})" for name in listed_cells
                        if name in spare_of and not is_used(name))
        unlisted = [f"{name} with {' and '.join(connected[name])}" for name in used_cells if name not in listed_cells]
        undriven = []
        for name in sorted(listed_cells):
            if name not in spare_of:
                continue
            pins = signal_pins(name, "INPUT") if spare_of[name][1] in gate_kinds else ["D"]
            undriven += [f"{name}/{pin}" for pin in pins if not drivers.get(nets.get((name, pin)))]
        used_flops = [name for name in used_cells if spare_of[name][1] in flop_kinds]
        used_gates = [name for name in used_cells if spare_of[name][1] in gate_kinds]

        def where(group):
            """Name the unit region that holds a group's center, or else the two nearest regions."""
            if group not in group_centers:
                return "not placed"
            x, y = group_centers[group]
            owner = owners.get(square_of(x, y))
            if owner:
                return f"in {owner[0]}"
            distances = []
            for unit, squares in regions.items():
                nearest = min(max(0, origin_x + column * bin_size - x, x - origin_x - (column + 1) * bin_size) +
                              max(0, origin_y + row * bin_size - y, y - origin_y - (row + 1) * bin_size)
                              for column, row in squares)
                distances.append((nearest / dbu, unit))
            nearest = [f"{unit} ({distance:.1f} um)" for distance, unit in sorted(distances)[:2]]
            return "between " + " and ".join(nearest)

        print(f"  used {plural(len(used_flops), 'flop')} and {plural(len(used_gates), 'gate')} "
              f"in {plural(len(used_groups), 'group')}")
        print(f"  {'group':16s} {'cells used':48s} where")
        for group in sorted(used_groups):
            kinds = [kind for kind, name in sorted(groups[group].items()) if name in used_cells or name in listed_cells]
            print(f"  {group:16s} {' '.join(kinds):48s} {where(group)}")
        judge("listed cells missing from the layout", missing)
        judge("listed cells that are no spare gate or flop", foreign)
        judge("listed spare cells left unused", unused)
        judge("spare cells connected but not listed", unlisted)
        judge("used spare inputs without a driver", undriven)
        judge_limit("used spare flops", used_flops, MAX_USED_FLOPS)
        judge_limit("used spare gates", used_gates, MAX_USED_GATES)

    # Measure every logic cell's reach to the nearest complete group
    def measure_reach(centers):
        worst = {"all": (0.0, "")}
        over = []
        over_listed = {unit: [] for unit in listed}
        in_region = {unit: 0 for unit in listed}
        for name, (x, y) in logic_centers.items():
            reach = min(abs(x - group_x) + abs(y - group_y) for group_x, group_y in centers) / dbu
            if reach > worst["all"][0]:
                worst["all"] = (reach, name)
            if reach > REACH:
                over.append((reach, name))
            unit = unit_of.get(name)
            if unit in in_region and owners.get(square_of(x, y), ("",))[0] == unit:
                in_region[unit] += 1
                if reach > worst.get(unit, (0.0, ""))[0]:
                    worst[unit] = (reach, name)
                if reach > LISTED_REACH:
                    over_listed[unit].append((reach, name))
        return worst, over, over_listed, in_region

    print("reach to the nearest complete group")
    worst, over, over_listed, in_region = measure_reach([group_centers[group] for group in complete])
    if changed:
        if not complete_after:
            fail("no complete spare group after the change")
        worst_after, over_after, over_listed_after, _ = measure_reach(
            [group_centers[group] for group in complete_after])
        print(f"  {'cells':16s} {'count':>6s} {'limit':>6s} {'release 2.1':>12s} {'after':>6s} {'beyond':>6s}  "
              f"worst after the change")
        rows = [("all", len(logic_centers), REACH, over_after)] + \
            [(unit, in_region[unit], LISTED_REACH, over_listed_after[unit]) for unit in listed]
        for unit, count, limit, beyond in rows:
            before = worst.get(unit, (0.0, "none"))[0]
            after, name = worst_after.get(unit, (0.0, "none"))
            print(f"  {unit:16s} {count:6d} {limit:6.1f} {before:12.1f} {after:6.1f} {len(beyond):6d}  {name}")
        print("  reach in um, a unit counts its cells in its own region, beyond counts the cells past the limit "
              "after the change")
        print("  release 2.1 counts every group complete and is held to the limits, the reach after the change "
              "is reported only")
    else:
        print(f"  worst overall {worst['all'][0]:.1f} um at {worst['all'][1]} (limit {REACH:g} um)")
        for unit in listed:
            reach, name = worst.get(unit, (0.0, "none"))
            print(f"  worst in {unit:16s} {reach:5.1f} um over {in_region[unit]:5d} cells in its region, at {name} "
                  f"(limit {LISTED_REACH:g} um)")
    era = " at release 2.1" if changed else ""
    judge(f"logic cells beyond {REACH:g} um of a complete group{era}",
          [f"{name} {reach:.1f} um" for reach, name in sorted(over, reverse=True)])
    for unit in listed:
        judge(f"{unit} cells in its region beyond {LISTED_REACH:g} um of a complete group{era}",
              [f"{name} {reach:.1f} um" for reach, name in sorted(over_listed[unit], reverse=True)])

    # Check the tie nets and the open outputs of the gates that the change leaves alone
    print("tie nets and gate outputs")
    scope = "unlisted " if changed else ""
    off_tie = []
    tie_strays = []
    driving = []
    for group, cells in sorted(groups.items()):
        tie_net, tie_pin = tie_nets[group]
        own = {}
        for kind, name in cells.items():
            if kind in gate_kinds:
                own.update({(name, pin): "input" for pin in signal_pins(name, "INPUT")})
            elif kind in flop_kinds:
                own[(name, "D")] = "input"
        for (name, pin) in own:
            if name in listed_cells:
                continue
            if tie_net is None or nets.get((name, pin)) != tie_net:
                off_tie.append(f"{name}/{pin} on {nets.get((name, pin)) or 'no net'}")
        if tie_net is not None:
            for connection in design.nets[tie_net]["connections"]:
                if connection not in own and connection != tie_pin:
                    tie_strays.append(f"{tie_net} reaches {'/'.join(connection)}")
        for kind in gate_kinds:
            name = cells.get(kind)
            if not name or name in listed_cells:
                continue
            for pin in signal_pins(name, "OUTPUT"):
                net = nets.get((name, pin))
                if net and len(design.nets[net]["connections"]) > 1:
                    others = len(design.nets[net]["connections"]) - 1
                    driving.append(f"{name}/{pin} on net {net} with {others} other pins")
    judge(f"{scope}spare inputs off their group's tie net", off_tie)
    judge("tie net pins outside their own group's inputs", tie_strays)
    judge(f"{scope}spare outputs driving logic", driving)

    # Follow the flops' clock and scan enable back to their ports, and the outputs to the chains
    print("spare flops")
    flop_problems = []
    used_flop_problems = []
    per_clock = {}
    for group, cells in sorted(groups.items()):
        tie_net = tie_nets[group][0]
        for kind in flop_kinds:
            name = cells.get(kind)
            if not name:
                continue
            is_listed = name in listed_cells
            notes = []
            if not is_listed and (tie_net is None or nets.get((name, "D")) != tie_net):
                notes.append("D off the tie net")
            clock = source_port(nets.get((name, "CLK")), BUFFER_MASTER)
            if clock in CLOCK_PORTS:
                per_clock[clock] = per_clock.get(clock, 0) + 1
            else:
                notes.append("CLK not from a clock port through buffers")
            # Timing repair may split the scan enable's tree with inverter pairs
            if source_port(nets.get((name, "SE")), PLAIN_BUFFER, INVERTER) != SCAN_ENABLE_PORT:
                notes.append(f"SE not from {SCAN_ENABLE_PORT} through buffers and inverter pairs")
            ends = scan_ends(nets.get((name, "QN"))) if nets.get((name, "QN")) else []
            links = [end for end in ends if is_scan_link(end)]
            if is_listed:
                # Allow new loads on a used flop's QN beside exactly one scan link
                if len(links) != 1:
                    notes.append(f"QN on {len(links)} scan inputs or scan_out")
                print(f"  {name} ({listed_cells[name]}): D on {nets.get((name, 'D')) or 'no net'}, "
                      f"QN to {plural(len(links), 'scan link')} and {plural(len(ends) - len(links), 'other pin')}")
            elif not ends or len(links) != len(ends):
                notes.append("QN not on a scan input or scan_out")
            if not drivers.get(nets.get((name, "SI"))):
                notes.append("SI undriven")
            if notes:
                (used_flop_problems if is_listed else flop_problems).append(f"{name} {', '.join(notes)}")
    if changed:
        judge("unlisted spare flops off the tie net, clock, scan enable or chain", flop_problems)
        judge("used spare flops off their clock, scan enable or chain", used_flop_problems)
    else:
        judge("spare flops off the tie net, clock, scan enable or chain", flop_problems)

    # Keep the spares out of the macro halos and the keep-out
    print("macro halos and keep-out")
    halo = round(spares["macro_halo"] * dbu)
    blocked = [(name, [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo])
               for name in components if master_of(name).kind.startswith("BLOCK") and components[name]["status"]
               for box in [box_of(name)]]
    size = round(KEEPOUT * dbu)
    blocked.append(("keep-out", [design.die[2] - size, design.die[1], design.die[2], design.die[1] + size]))
    print(f"  {len(blocked) - 1} macros with a {spares['macro_halo']:g} um halo, and the keep-out")
    inside = []
    for name in sorted(spare_cells):
        if not components[name]["status"]:
            continue
        box = box_of(name)
        inside += [f"{name} in {where}" for where, area in blocked if overlaps(box, area)]
    judge("spare cells in a macro halo or the keep-out", inside)

    # Sum up
    area = sum(master_of(name).width * master_of(name).height for name in spare_cells)
    clocks = ", ".join(f"{count} on {clock}" for clock, count in sorted(per_clock.items())) or "none clocked"
    if changed:
        print(f"summary: {len(complete_after)} of {len(groups)} groups complete after the change "
              f"({len(complete)} at release 2.1), {len(spare_cells)} spare cells, {area:.1f} um2, flops {clocks}, "
              f"used {plural(len(used_flops), 'flop')} and {plural(len(used_gates), 'gate')}, "
              f"worst reach {worst['all'][0]:.1f} um at release 2.1 and {worst_after['all'][0]:.1f} um "
              f"after the change")
    else:
        print(f"summary: {len(complete)} of {len(groups)} groups complete, {len(spare_cells)} spare cells, "
              f"{area:.1f} um2, flops {clocks}, worst reach {worst['all'][0]:.1f} um")
    print(f"failed items: {len(failures)}")
    return not failures


if __name__ == "__main__":
    run(main, "check-spares")
