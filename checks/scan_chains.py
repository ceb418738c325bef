# Scan chain listing for the shift simulation

import os
import re
import sys

FLOP_MASTER = re.compile(r"^SDF")
BUFFER_MASTER = re.compile(r"^(BUF|HB\d)")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Return the master of every component and the (component, pin) list of every net."""
    masters = {}
    nets = {}
    section = None
    net = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components":
                if stripped.startswith("- "):
                    words = stripped.split()
                    masters[unescape(words[1])] = words[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = unescape(words[1])
                    nets[net] = []
                    stripped = words[2] if len(words) > 2 else ""
                    collecting = True
                if not collecting:
                    continue
                head, plus, _ = stripped.partition("+")
                for component, pin in CONNECTION.findall(head):
                    nets[net].append((unescape(component), unescape(pin)))
                if plus or head.rstrip().endswith(";"):
                    collecting = False
    return masters, nets


def trace(index, masters, nets, net_of):
    """Follow chain index from its scan input, returning its flops with their parity and its end parity."""
    port_in = f"scan_in[{index}]"
    port_out = f"scan_out[{index}]"
    start = net_of.get(("PIN", port_in))
    if start is None:
        raise ValueError(f"{port_in} has no net")
    flops = []
    seen = set()
    net = start
    inversions = 0
    while True:
        # Find the scan inputs and output ports reached through buffers and inverters
        reached = []
        stack = [(net, 0)]
        while stack:
            current, parity = stack.pop()
            for component, pin in nets.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out["):
                        reached.append(("PIN", pin, parity))
                    continue
                master = masters.get(component, "")
                if FLOP_MASTER.match(master) and pin == "SI":
                    reached.append((component, pin, parity))
                elif (BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master)) and pin == "A":
                    output = net_of.get((component, "Y"))
                    if output is not None:
                        stack.append((output, parity ^ bool(INVERTER_MASTER.match(master))))
        if len(reached) != 1:
            names = ", ".join(f"{component}/{pin}" for component, pin, _ in reached) or "nothing"
            raise ValueError(f"chain {index} forks or ends after {len(flops)} flops on net {net}: reaches {names}")
        component, pin, parity = reached[0]
        inversions += parity
        if component == "PIN":
            if pin != port_out:
                raise ValueError(f"chain {index} ends at {pin} after {len(flops)} flops")
            return flops, inversions % 2
        if component in seen:
            raise ValueError(f"chain {index} loops at {component}")
        seen.add(component)

        # Count the flop's own inversion from SI to QN
        inversions += 1
        flops.append((component, inversions % 2))
        net = net_of.get((component, "QN"))
        if net is None:
            raise ValueError(f"chain {index}: {component} has no QN net")


def escaped(name):
    return f"\\{name} "


def write_header(path, chains, source):
    longest = max(len(flops) for flops, _ in chains)
    lines = [
        "// Scan chains of the routed design",
        f"// Written by checks/scan_chains.py from {source}; not to be edited.",
        "",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(flops)) for flops, _ in chains) + "};",
        "localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(parity) for _, parity in chains) + "};",
        "",
        "// Inversion from each chain's scan input to each flop's output, by position",
    ]
    rows = []
    for flops, _ in chains:
        bits = "".join(str(parity) for _, parity in reversed(flops)) or "0"
        rows.append(f"  {longest}'b{bits.rjust(longest, '0')}")
    lines.append("localparam logic [LONGEST-1:0] FLOP_INVERTS [CHAINS] = '{")
    lines.append(",\n".join(rows))
    lines.append("};")
    lines.append("")
    lines.append("// Read the output of every chained flop, by position")
    lines.append("task automatic read_flops(output logic [LONGEST-1:0] state [CHAINS]);")
    for index, (flops, _) in enumerate(chains):
        lines.append(f"  state[{index}] = '0;")
        for position, (name, _) in enumerate(flops):
            lines.append(f"  state[{index}][{position}] = dut.{escaped(name)}.QN;")
    lines.append("endtask")
    lines.append("")
    lines.append("// Name the flop at a position")
    lines.append("function automatic string flop_name(int chain, int position);")
    lines.append("  case (chain)")
    for index, (flops, _) in enumerate(chains):
        lines.append(f"    {index}: case (position)")
        for position, (name, _) in enumerate(flops):
            lines.append(f"      {position}: return \"{name}\";")
        lines.append("      default: return \"none\";")
        lines.append("    endcase")
    lines.append("    default: return \"none\";")
    lines.append("  endcase")
    lines.append("endfunction")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 3:
        print("usage: scan_chains.py ROUTED_DEF OUTPUT_SVH")
        sys.exit(2)
    source, target = sys.argv[1:]
    if not os.path.isfile(source):
        print(f"scan chains: FAIL: missing {source}")
        sys.exit(1)

    # Read the connectivity
    print(f"scan chains: reading {source}")
    masters, nets = read_def(source)
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    flop_count = sum(1 for master in masters.values() if FLOP_MASTER.match(master))
    print(f"scan chains: {len(masters)} components, {len(nets)} nets, {flop_count} scan flops")

    # Trace every chain
    chains = []
    index = 0
    try:
        while ("PIN", f"scan_in[{index}]") in net_of:
            flops, parity = trace(index, masters, nets, net_of)
            chains.append((flops, parity))
            print(f"scan chains: chain {index:2d} {len(flops):5d} flops, "
                  f"{'inverting' if parity else 'not inverting'}, last {flops[-1][0] if flops else 'none'}")
            index += 1
    except ValueError as error:
        print(f"scan chains: FAIL: {error}")
        sys.exit(1)
    chained = sum(len(flops) for flops, _ in chains)
    if not chains or chained != flop_count:
        print(f"scan chains: FAIL: {len(chains)} chains hold {chained} of {flop_count} scan flops")
        sys.exit(1)

    # Write the listing for the testbench
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    write_header(target, chains, source)
    print(f"scan chains: {len(chains)} chains, {chained} flops, written to {target}")


if __name__ == "__main__":
    main()
