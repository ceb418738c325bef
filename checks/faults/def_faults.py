# Planted faults in a copy of the placed DEF

import os
import re
import sys

NAME = "cluster_refiner.def"
PLACED = re.compile(r"\+ PLACED \( (-?\d+) (-?\d+) \) (\w+)")

# Pins are placed at fixed positions, so their status may be either
PIN_PLACED = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
COMPONENT_PLACED = re.compile(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
SPARE_CELL = re.compile(r"(spare_\d+_\d+)_[a-z]\w*\d")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END " + name))
    return start + 1, end


def statements(lines, name):
    """Index ranges of the statements of a DEF section, each from its '-' line to its ';'."""
    start, end = section(lines, name)
    ranges = []
    first = None
    for index in range(start, end):
        if lines[index].lstrip().startswith("- "):
            first = index
        if lines[index].rstrip().endswith(";") and first is not None:
            ranges.append((first, index))
            first = None
    return ranges


def die(lines):
    values = next(line for line in lines if line.startswith("DIEAREA")).split()
    return int(values[6]), int(values[7])


# Move one logic cell into the keep-out
def keepout_cell(lines):
    width, _ = die(lines)
    for index, line in enumerate(lines):
        if "+ PLACED" in line and "TAPCELL" not in line:
            lines[index] = PLACED.sub(f"+ PLACED ( {width - 15000} 15000 ) N", line)
            return f"moved {line.split()[1]} to ({width - 15000}, 15000)"


# Mirror one macro so that its pins face the back of its neighbour
def macro_mirror(lines):
    for index, line in enumerate(lines):
        if re.search(r" fake\w+ \+ FIXED \( \d+ \d+ \) FN ;", line):
            lines[index] = line.replace(") FN ;", ") N ;")
            return f"turned {line.split()[1]} from MY to R0"


# Move a node input pin to the east edge
def pin_side(lines):
    width, _ = die(lines)
    for index, line in enumerate(lines):
        if line.strip().startswith("- node_data[0] "):
            position = next(offset for offset in range(index, index + 8) if PIN_PLACED.search(lines[offset]))
            lines[position] = PIN_PLACED.sub(
                lambda match: f"+ {match.group(1)} ( {width - 42} {match.group(3)} ) N", lines[position])
            return "moved node_data[0] to the east edge"


# Move an AHB-Lite output pin along the north edge, east of the AHB gap
def ahb_pin(lines):
    width, _ = die(lines)
    for index, line in enumerate(lines):
        if line.strip().startswith("- hrdata[0] "):
            position = next(offset for offset in range(index, index + 8) if PIN_PLACED.search(lines[offset]))
            lines[position] = PIN_PLACED.sub(
                lambda match: f"+ {match.group(1)} ( {width - 40000} {match.group(3)} ) N", lines[position])
            return f"moved hrdata[0] along the north edge to x = {(width - 40000) / 1000:g} um"


# Widen the die by one row step, away from the build's settings
def die_outline(lines):
    width, height = die(lines)
    for index, line in enumerate(lines):
        if line.startswith("DIEAREA"):
            lines[index] = f"DIEAREA ( 0 0 ) ( {width + 2160} {height} ) ;"
            return f"widened the die from {width / 1000:g} to {(width + 2160) / 1000:g} um"


# Route a piece of a signal net on M8
def signal_layer(lines):
    for first, last in statements(lines, "NETS"):
        if lines[first].strip().startswith("- node_data[0] "):
            lines[last] = lines[last].rstrip()[:-1] + "+ ROUTED M8 ( 20000 48876 ) ( 40000 * ) ;"
            return "routed node_data[0] on M8 from x = 20 to 40 um"


# End the fab chain on a synchronizer's first stage
def scan_end(lines):
    port = "( PIN scan_out[15] )"
    target = None
    for first, last in statements(lines, "NETS"):
        text = " ".join(lines[first:last + 1])
        if port in text:
            for index in range(first, last + 1):
                lines[index] = lines[index].replace(port + " ", "")
        if re.search(r"\( u_control/u_fab_reset\.u_sync\.first_stage\S* QN \)", text):
            target = (first, last)
    if target is None:
        return None
    lines[target[1]] = lines[target[1]].replace(" + USE SIGNAL ;", f" {port} + USE SIGNAL ;")
    return "connected scan_out[15] to the fab reset synchronizer's first stage"


# Mark every second logic cell SLVT
def slvt_cells(lines):
    start, end = section(lines, "COMPONENTS")
    changed = 0
    for index in range(start, end):
        words = lines[index].split()
        if len(words) > 2 and words[0] == "-" and "TAPCELL" not in words[2] and index % 2:
            master = re.sub(r"_(L|R)$", "_SL", words[2])
            if master != words[2]:
                lines[index] = lines[index].replace(f" {words[2]} ", f" {master} ", 1)
                changed += 1
    return f"marked {changed} cells SLVT"


# Give one layer-2 weight register 30 more loads, taken from other nets
def fanout_loads(lines):
    register = re.compile(r"\( g_engine\\\[0\\\]\.u_engine/late_weights\\\[0\\\]\S* QN \)")
    load = re.compile(r" \( [^()\s]+ (A|B|C|A\d|B\d|C\d) \)")
    target = None
    taken = []
    for first, last in statements(lines, "NETS"):
        if any(register.search(line) for line in lines[first:last + 1]):
            target = last
        elif first == last and len(taken) < 30 and lines[first].count("(") >= 4:
            matches = list(load.finditer(lines[first]))
            if matches:
                taken.append(matches[-1].group(0))
                lines[first] = lines[first][:matches[-1].start()] + lines[first][matches[-1].end():]
    if target is None:
        return None
    lines[target] = lines[target].replace(" + USE SIGNAL ;", "".join(taken) + " + USE SIGNAL ;")
    return f"moved {len(taken)} loads onto g_engine[0].u_engine/late_weights[0]"


# Take out the spare groups near the middle of the slot timer's registers, with their pins in NETS
def spare_group(lines):
    start, end = section(lines, "COMPONENTS")
    timer = []
    groups = {}
    for index in range(start, end):
        words = lines[index].split()
        place = COMPONENT_PLACED.search(lines[index])
        if len(words) < 3 or words[0] != "-" or not place:
            continue
        name = words[1].replace("\\", "")
        point = (int(place.group(2)), int(place.group(3)))
        spare = SPARE_CELL.fullmatch(name)
        if spare:
            groups.setdefault(spare.group(1), []).append((index, point))
        elif name.startswith("u_loader/u_timer.") and REGISTER.match(words[2]):
            timer.append(point)
    if not timer or not groups:
        return None
    middle_x = sum(x for x, _ in timer) / len(timer)
    middle_y = sum(y for _, y in timer) / len(timer)

    def center(cells):
        xs = [x for _, (x, _) in cells]
        ys = [y for _, (_, y) in cells]
        return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2

    def distance(cells):
        x, y = center(cells)
        return abs(x - middle_x) + abs(y - middle_y)

    def reach(cells):
        x, y = center(cells)
        return min(abs(x - timer_x) + abs(y - timer_y) for timer_x, timer_y in timer)

    # Take away every group within 15 um of the middle of the slot timer's registers, the nearest one at
    # least, and every group within 12 um of one of them, so that its region keeps no complete group in
    # the check's reach of 10 um. A small region, such as one bin, may lie far from the middle.
    nearest = min(sorted(groups), key=lambda name: distance(groups[name]))
    taken = [name for name in sorted(groups)
             if name == nearest or distance(groups[name]) <= 15000 or reach(groups[name]) <= 12000]
    removed = {index for name in taken for index, _ in groups[name]}
    cells = sum(len(groups[name]) for name in taken)

    # Drop the groups' pins from every net, and the nets left with no pin
    pin = re.compile(r"\( (" + "|".join(taken) + r")_[a-z]\w* \S+ \) ?")
    emptied = 0
    for first, last in statements(lines, "NETS"):
        if not any(name + "_" in lines[index] for name in taken for index in range(first, last + 1)):
            continue
        for index in range(first, last + 1):
            lines[index] = pin.sub("", lines[index])
        if "( " not in " ".join(lines[first:last + 1]).split(" + ")[0]:
            removed.update(range(first, last + 1))
            emptied += 1
    for name, count in (("COMPONENTS", cells), ("NETS", emptied)):
        header = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
        total = int(lines[header].split()[1])
        lines[header] = f"{name} {total - count} ;"
    lines[:] = [line for index, line in enumerate(lines) if index not in removed]
    return f"removed {len(taken)} groups ({', '.join(taken)}), {cells} cells, and {emptied} nets left without " \
        f"pins, within 15 um of the middle of {len(timer)} slot timer registers or 12 um of one of them"


# Let one spare NAND2 drive the net of a register's D input
def spare_output(lines):
    start, end = section(lines, "COMPONENTS")
    masters = {}
    for index in range(start, end):
        words = lines[index].split()
        if len(words) > 2 and words[0] == "-":
            masters[words[1]] = words[2]
    spare = next((name for name, master in masters.items()
                  if SPARE_CELL.fullmatch(name) and master.startswith("NAND2")), None)
    if spare is None:
        return None
    for first, last in statements(lines, "NETS"):
        text = " ".join(lines[first:last + 1])
        for component in re.findall(r"\( (\S+) D \)", text):
            if not component.startswith("spare_") and REGISTER.match(masters.get(component, "")):
                net = lines[first].split()[1]
                lines[first] = lines[first].replace(f"- {net} ", f"- {net} ( {spare} Y ) ", 1)
                return f"connected {spare} Y to net {net}, which drives {component} D"
    return None


def spare_enable(lines):
    """Move a spare flop's scan enable behind the first inverter of a pair on the scan enable's tree."""
    start, end = section(lines, "COMPONENTS")
    masters = {}
    for index in range(start, end):
        words = lines[index].split()
        if len(words) > 2 and words[0] == "-":
            masters[words[1]] = words[2]
    nets = {}
    for first, last in statements(lines, "NETS"):
        text = " ".join(lines[first:last + 1]).split(" + ")[0]
        nets[lines[first].split()[1]] = (first, last, re.findall(r"\( (\S+) (\S+) \)", text))
    outputs = {(component, pin): name for name, (_, _, pins) in nets.items() for component, pin in pins if pin == "Y"}
    spare_pin = None
    inverted = None
    for name, (first, last, pins) in nets.items():
        if not any(pin == "SE" for _, pin in pins):
            continue
        for component, pin in pins:
            if SPARE_CELL.fullmatch(component) and pin == "SE" and spare_pin is None:
                spare_pin = (name, component)
            if pin == "A" and masters.get(component, "").startswith("INV") and inverted is None:
                inverted = outputs.get((component, "Y"))
    if spare_pin is None or inverted is None:
        return None
    old_net, flop = spare_pin
    first, last, _ = nets[old_net]
    for index in range(first, last + 1):
        lines[index] = lines[index].replace(f"( {flop} SE ) ", "", 1).replace(f"( {flop} SE )", "", 1)
    first, _, _ = nets[inverted]
    lines[first] = lines[first].replace(f"- {inverted} ", f"- {inverted} ( {flop} SE ) ", 1)
    return f"moved {flop} SE from net {old_net} to net {inverted}, which an inverter drives"


FAULTS = {function.__name__: function for function in
          (keepout_cell, macro_mirror, pin_side, ahb_pin, die_outline, signal_layer, scan_end, slvt_cells, fanout_loads, spare_group,
           spare_output, spare_enable)}


def main():
    fault, source, target = sys.argv[1:4]
    with open(os.path.join(source, NAME)) as handle:
        lines = handle.read().split("\n")
    done = FAULTS[fault](lines)
    if not done:
        print(f"fault {fault}: found nothing to damage in {source}")
        sys.exit(1)
    os.makedirs(target, exist_ok=True)
    with open(os.path.join(target, NAME), "w") as handle:
        handle.write("\n".join(lines))
    print(f"fault {fault}: {done}, written to {target}/{NAME}")


if __name__ == "__main__":
    main()
