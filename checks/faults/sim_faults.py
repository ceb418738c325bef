# Planted faults for the scan and four-state simulations

import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from scan_chains import read_def, trace  # noqa: E402

SWAP_CHAIN = 3
SWAP_POSITIONS = (100, 110)
CUT_CHAIN = 9
CUT_POSITION = 500


def instance_span(text, name):
    """Find the text of a flop instance, from its cell name to its closing parenthesis."""
    pattern = re.compile(r"\bSDF\w+\s+(?:\\" + re.escape(name) + r"|" + re.escape(name) + r")\s+\((.*?)\);", re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise ValueError(f"{len(matches)} instances named {name} in the netlist")
    return matches[0].span(1)


SCAN_INPUT = re.compile(r"\.SI\(([^()]*?)\s*\)")


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = SCAN_INPUT.search(text, start, end)
    if match is None:
        raise ValueError(f"{name} has no SI connection")
    return match.group(1)


def set_scan_input(text, name, net):
    start, end = instance_span(text, name)
    body = SCAN_INPUT.sub(lambda _: f".SI({net} )", text[start:end], count=1)
    return text[:start] + body + text[end:]


# Swap two flops of one chain and cut a link of another, in a copy of the routed netlist
def scan_sim(netlist, def_path, target):
    masters, nets = read_def(def_path)
    net_of = {connection: net for net, connections in nets.items() for connection in connections}
    with open(netlist) as handle:
        text = handle.read()

    # Exchange the places of two flops, keeping the chain whole and its length and polarity
    flops = [name for name, _ in trace(SWAP_CHAIN, masters, nets, net_of)[0]]
    first, second = SWAP_POSITIONS
    names = [flops[first], flops[second], flops[first + 1], flops[second + 1]]
    inputs = [scan_input(text, name) for name in names]
    for name, net in zip(names, [inputs[1], inputs[0], inputs[3], inputs[2]]):
        text = set_scan_input(text, name, net)
    print(f"sim faults: chain {SWAP_CHAIN} positions {first} and {second} swapped ({names[0]}, {names[1]})")

    # Tie one scan input low, which cuts the chain there
    flops = [name for name, _ in trace(CUT_CHAIN, masters, nets, net_of)[0]]
    text = set_scan_input(text, flops[CUT_POSITION], "1'b0")
    print(f"sim faults: chain {CUT_CHAIN} cut at position {CUT_POSITION} ({flops[CUT_POSITION]})")

    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"sim faults: wrote {target}")


# Take the reset off the output streaming flag, in a copy of the RTL
def xprop_sim(rtl, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(rtl, target)
    path = os.path.join(target, "cluster_builder.sv")
    with open(path) as handle:
        text = handle.read()
    reset_line = re.compile(r"^\s*streaming <= 1'b0;\n", re.M)
    if len(reset_line.findall(text)) != 1:
        raise ValueError(f"{path}: the reset of streaming is not a single line")
    with open(path, "w") as handle:
        handle.write(reset_line.sub("", text))
    print(f"sim faults: reset of streaming removed in {path}")


def main():
    try:
        if len(sys.argv) == 5 and sys.argv[1] == "scan_sim":
            scan_sim(*sys.argv[2:])
        elif len(sys.argv) == 4 and sys.argv[1] == "xprop_sim":
            xprop_sim(*sys.argv[2:])
        else:
            print("usage: sim_faults.py scan_sim NETLIST DEF TARGET | xprop_sim RTL_DIR TARGET_DIR")
            sys.exit(2)
    except (OSError, ValueError) as error:
        print(f"sim faults: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
