# Configuration and weight register fanout check

import os
import re
import sys

from layout_text import (BUFFER_MASTER, CLOCK_GATE_MASTER, REGISTER_MASTER, Design, connectivity, pin_nets,
                         read_libraries, run)

LIMIT = 24

# Register names by group, each a pattern for a whole part of the instance path
GROUPS = {
    "weight word": [r"hidden_weights", r"hidden_triples", r"hidden_bias", r"output_weights", r"late_weights",
                    r"late_triples"],
    "shifts": [r"shift1_local", r"shift2_local", r"coarse_shift", r"fine_shift", r"overflow_mask",
               r"hidden_constant", r"u_core\.shift[12]", r"u_slave\.shift[12]"],
    "threshold": [r"threshold_local", r"threshold_scaled", r"output_round", r"output_constant", r"accept_all",
                  r"u_core\.threshold", r"u_slave\.threshold"],
    "slot control": [r"u_core\.slot_length", r"u_slave\.slot_length", r"u_timer\.\w+"],
}
WEIGHT_MACRO = "fakeram7_64x256"


def name_pattern(part):
    return re.compile(r"(^|[/.])" + part + r"(\[|\$|$)")


def main():
    place_dir = sys.argv[1] if len(sys.argv) > 1 else "build/flow/place"
    path = os.path.join(place_dir, "cluster_refiner.def")
    print(f"fanout check of {path}")
    design = Design(path)
    masters, _ = read_libraries({component["master"] for component in design.components.values()})
    drivers, loads = connectivity(design, masters)
    nets = pin_nets(design)
    components = design.components

    def master_of(name):
        return masters[components[name]["master"]]

    def outputs(name):
        return [nets[(name, pin)] for pin, info in master_of(name).pins.items()
                if info["direction"] == "OUTPUT" and (name, pin) in nets]

    def sinks(net):
        """Return the direct loads of a net and the loads reached through buffers and inverters."""
        direct = len(loads.get(net, []))
        reached = 0
        stack = [net]
        while stack:
            for component, pin in loads.get(stack.pop(), []):
                if component != "PIN" and BUFFER_MASTER.match(master_of(component).name):
                    stack.extend(outputs(component))
                else:
                    reached += 1
        return direct, reached

    registers = [name for name, component in components.items() if REGISTER_MASTER.match(component["master"])]
    print(f"  {len(registers)} registers in the placed netlist")

    # Query the registers of each group by name
    members = {}
    unmatched = []
    for group, parts in GROUPS.items():
        for part in parts:
            pattern = name_pattern(part)
            found = [name for name in registers if pattern.search(name)]
            print(f"  {group:12s} {part:20s} {len(found):5d} registers")
            members.setdefault(group, set()).update(found)
            if not found:
                unmatched.append(part)

    # Add every register loaded from the weight memory outputs, through logic of any depth
    weight_macros = [name for name, component in components.items() if component["master"] == WEIGHT_MACRO]
    loaded = set()
    seen = set()
    stack = [net for macro in weight_macros for net in outputs(macro)]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for component, pin in loads.get(net, []):
            if component == "PIN":
                continue
            master = master_of(component)
            if REGISTER_MASTER.match(master.name):
                loaded.add(component)
            elif master.kind != "BLOCK" and not CLOCK_GATE_MASTER.match(master.name):
                stack.extend(outputs(component))
    print(f"  weight word  loaded from {len(weight_macros)} weight memories: {len(loaded)} registers")
    members["weight word"].update(loaded)

    # Count the sinks of every register in each group
    print("  sinks are counted through buffers and inverters, scan inputs included")
    over = []
    empty = []
    for group, names in members.items():
        if not names:
            print(f"  {group:12s} the query found no register")
            empty.append(group)
            continue
        figures = []
        for name in names:
            for net in outputs(name):
                direct, reached = sinks(net)
                figures.append((reached, direct, name))
        worst = max(figures)
        print(f"  {group:12s} {len(names):5d} registers, most sinks {worst[0]} ({worst[1]} direct loads) "
              f"on {worst[2]}, limit {LIMIT}")
        over += [(reached, direct, name, group) for reached, direct, name in figures if reached > LIMIT]

    # List every register over the limit
    for reached, direct, name, group in sorted(over, reverse=True):
        print(f"    over: {name} {reached} sinks ({direct} direct loads), {group}")
    print(f"  registers over the limit: {len(over)}, groups that the query found empty: {len(empty)}, "
          f"names that match no register: {len(unmatched)}")
    for part in unmatched:
        print(f"    no register: {part}")
    return not over and not empty and not unmatched

if __name__ == "__main__":
    run(main, "check-fanout")
