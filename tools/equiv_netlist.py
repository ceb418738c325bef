# Netlist copy for the equivalence proof

import re
import sys

INPUT_PINS = {"CLK", "D", "SE", "SI"}
OUTPUT_PIN = "QN"
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def family(cell):
    return re.sub(r"x\d+[a-z]?_ASAP7_75t_\w+$", "", cell)


def parse_instance(statement):
    match = INSTANCE.match(statement)
    if not match or match.group(1) in {"wire", "input", "output", "inout", "assign", "module", "reg"}:
        return None
    connections = {pin: net for pin, net in CONNECTION.findall(match.group(3))}
    return match.group(1), plain(match.group(2)), connections


def nets_of(value):
    if value.startswith("{"):
        return [net.strip() for net in value.strip("{}").split(",")]
    return [value]


def rename_nets(statement, renamed):
    # An escaped name ends at a space, so each one keeps a space behind it
    def new_name(net):
        if net not in renamed:
            return net
        return renamed[net] + " " if renamed[net].startswith("\\") else renamed[net]

    def replace(match):
        value = match.group(2)
        if value.startswith("{"):
            value = "{" + ",\n    ".join(new_name(net) for net in nets_of(value)) + "}"
        else:
            value = new_name(value)
        return match.group(0).replace(match.group(2), value, 1)
    match = INSTANCE.match(statement)
    return statement[:match.start(3)] + CONNECTION.sub(replace, match.group(3)) + statement[match.end(3):]


def remove_ports(header, body, top, ports):
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv netlist: {top} has no port {', '.join(missing)}")
    new_header = f"module {top} (" + ",\n    ".join(name for name in names if name not in ports) + ");"
    for port in ports:
        pattern = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port)
                             + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"equiv netlist: {count} declarations of {port} in {top}")
    return new_header, body


def merge_clones(body):
    statements = body.split(";")
    instances = {}
    buffers = {}
    for index, statement in enumerate(statements):
        parsed = parse_instance(statement)
        if parsed:
            cell, name, connections = parsed
            instances[name] = (index, cell, connections)
            if re.match(r"(BUF|HB\d|INV|CKINV)", cell) and "A" in connections and "Y" in connections:
                buffers[connections["Y"]] = (connections["A"], re.match(r"(INV|CKINV)", cell) is not None)

    # Follow buffers and inverters back to the net that feeds them, counting the inversions
    def root(net):
        seen = set()
        inverted = False
        while net in buffers and net not in seen:
            seen.add(net)
            net, inverting = buffers[net]
            inverted ^= inverting
        return net, inverted

    # Check each clone against its original: same cell function, same clock, data and scan enable.
    # The scan input may differ, since the proof holds scan_en at 0.
    renamed = {}
    removed = set()
    faults = []
    for name, (index, cell, connections) in instances.items():
        match = re.match(r"(.*)_clone\d+$", name)
        if not match:
            continue
        original = instances.get(match.group(1))
        if original is None:
            faults.append(f"{name}: no original {match.group(1)}")
            continue
        _, original_cell, original_connections = original
        if family(cell) != family(original_cell):
            faults.append(f"{name}: {cell} against {original_cell}")
            continue
        if set(connections) != INPUT_PINS | {OUTPUT_PIN} or set(original_connections) != set(connections):
            faults.append(f"{name}: pins {sorted(connections)} against {sorted(original_connections)}")
            continue
        unlike = [pin for pin in sorted(INPUT_PINS - {"SI"})
                  if root(connections[pin]) != root(original_connections[pin])]
        if unlike:
            faults.append(f"{name}: {', '.join(unlike)} not driven as in {match.group(1)}")
            continue
        renamed[connections[OUTPUT_PIN]] = original_connections[OUTPUT_PIN]
        removed.add(index)
    if faults:
        sys.exit("equiv netlist: clones unlike their originals:\n  " + "\n  ".join(faults))

    # Move the loads of each clone to its original and drop the clone with its output wire
    kept = []
    for index, statement in enumerate(statements):
        declared = re.match(r"\s*wire\s+(\\\S+|[A-Za-z_][\w$]*)\s*$", statement)
        if index in removed or (declared and declared.group(1) in renamed):
            continue
        parsed = parse_instance(statement) if renamed else None
        if parsed and any(net in renamed for value in parsed[2].values() for net in nets_of(value)):
            statement = rename_nets(statement, renamed)
        kept.append(statement)
    return ";".join(kept), len(removed)


def rename_instances(body, renames):
    # Give a register the name of the RTL register that it implements, where a metal-only change made
    # it from a spare flop whose own name nothing in the RTL can match
    for old, new in renames:
        pattern = re.compile(r"^(\s*[A-Za-z_]\w*\s+)" + re.escape(old) + r"(\s*\()", re.M)
        body, count = pattern.subn(lambda match: match.group(1) + new + match.group(2), body)
        if count != 1:
            sys.exit(f"equiv netlist: {count} instances named {old}, where exactly one must be")
        print(f"equiv netlist: {old} renamed {new}")
    return body


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: equiv_netlist.py NETLIST TOP OUTPUT PORT... [INSTANCE=NEW_NAME...]")
    source, top, target = sys.argv[1], sys.argv[2], sys.argv[3]
    ports = [item for item in sys.argv[4:] if "=" not in item]
    renames = [tuple(item.split("=", 1)) for item in sys.argv[4:] if "=" in item]
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"equiv netlist: no module {top}")
    end = text.find("endmodule", header.end())
    new_header, body = remove_ports(header, text[header.end():end], top, ports)
    body = rename_instances(body, renames)
    body, clones = merge_clones(body)
    with open(target, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[end:])
    print(f"equiv netlist: {target} written without {' '.join(ports)}, {clones} register clones merged")


if __name__ == "__main__":
    main()
