# Base layout digest

import argparse
import hashlib
import os
import sys
import time
from collections import Counter, defaultdict

FORMAT = 1
BUCKETS = 256
SHOWN = 20
LISTED = 200
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# Routing layers by GDS number, from the ASAP7 platform's KLayout/asap7.lyp (and the DEF reader's
# layer map in KLayout/asap7.lyt), each with its drawing (0), label (2) and pin (251) datatypes.
# Every other layer and datatype is base, M8, M9, V7 and V8 included, because they carry only the
# supply and must not change.
ROUTING_NUMBERS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7",
                   21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6"}
ROUTING_DATATYPES = {0: "", 2: " label", 251: " pin"}

# Names of the other layers, for the report only, from the same .lyp. Layer 31 is not in the kit's map
# and holds the DEF's placement blockage, which the DEF reader writes on a layer of its own.
OTHER_NUMBERS = {1: "well", 2: "fin", 3: "P_SUB", 7: "gate", 10: "GCut", 11: "active", 12: "Nselect",
                 13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 31: "placement blockage", 75: "V7", 80: "M8",
                 85: "V8", 88: "SDT", 90: "M9", 97: "SLVT", 98: "LVT", 100: "boundary", 235: "die area"}
OTHER_DATATYPES = {0: "", 2: " label", 251: " pin", 4: " blockage"}


class DigestError(Exception):
    pass


def say(text):
    print(f"base-digest: {text}", flush=True)


def layer_class(key):
    number, datatype = key
    return "routing" if number in ROUTING_NUMBERS and datatype in ROUTING_DATATYPES else "base"


def layer_name(key):
    number, datatype = key
    if layer_class(key) == "routing":
        return ROUTING_NUMBERS[number] + ROUTING_DATATYPES[datatype]
    if number in OTHER_NUMBERS and datatype in OTHER_DATATYPES:
        return OTHER_NUMBERS[number] + OTHER_DATATYPES[datatype]
    return ""


def layer_text(key):
    name = layer_name(key)
    return f"{key[0]}/{key[1]}" + (f" ({name})" if name else "")


def bucket(name):
    return hashlib.sha256(name.encode()).digest()[0] % BUCKETS


def digest_lines(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def shown(names):
    return ", ".join(names[:SHOWN]) + (f", ... ({len(names)} in all)" if len(names) > SHOWN else "")


# Components of the DEF

def parse_component(words, number):
    if len(words) < 4 or words[0] != "-":
        raise DigestError(f"line {number}: unreadable component statement")
    name, master = words[1], words[2]

    # Keep the place and orientation but not the status, since fixing a placed cell leaves the masks as
    # they are
    for index in range(3, len(words) - 6):
        if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTATIONS:
                raise DigestError(f"line {number}: unreadable place of {name}")
            try:
                x, y = int(words[index + 3]), int(words[index + 4])
            except ValueError:
                raise DigestError(f"line {number}: unreadable place of {name}")
            return name, master, f"{x} {y} {words[index + 6]}"
    if "UNPLACED" in words:
        return name, master, "unplaced"
    raise DigestError(f"line {number}: component {name} has no place")


def read_components(path):
    """Units, die area and the component table of a DEF, one (name, master, place) per component."""
    if not os.path.isfile(path):
        raise DigestError(f"missing DEF {path}")
    units = None
    die_area = None
    declared = None
    components = []
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = words[3]
                elif words[:1] == ["DIEAREA"]:
                    die_area = " ".join(word for word in words[1:] if word not in "();")
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement and statement[-1] == ";":
                components.append(parse_component(statement, number))
                statement = []
        else:
            raise DigestError(f"{path}: no complete COMPONENTS section")
    if statement:
        raise DigestError(f"{path}: unfinished component statement before END COMPONENTS")
    if units is None or die_area is None:
        raise DigestError(f"{path}: no UNITS or DIEAREA before COMPONENTS")
    if declared != len(components) or not components:
        raise DigestError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    names = Counter(name for name, _, _ in components)
    repeated = [name for name, count in names.items() if count > 1]
    if repeated:
        raise DigestError(f"{path}: components named twice: {shown(repeated)}")
    return units, die_area, components


def table_digest(components):
    lines = sorted(" ".join(component) for component in components)
    buckets = defaultdict(list)
    for line in lines:
        buckets[bucket(line.split(" ", 1)[0])].append(line)
    return {
        "components": len(lines),
        "table": digest_lines(lines),
        "masters": Counter(master for _, master, _ in components),
        "buckets": {index: (len(buckets[index]), digest_lines(buckets[index])) for index in range(BUCKETS)},
    }


# Layers of the GDS

def shape_text(shape):
    if shape.is_box():
        return "box " + str(shape.box)
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + str(shape.polygon)
    if shape.is_text():
        return "text " + str(shape.text)
    raise DigestError(f"shape of unknown type {shape.type()}")


def placement_text(instance):
    text = str(instance.cplx_trans)
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
        return text, instance.na * instance.nb
    return text, 1


def read_layers(path):
    """Top cell name, database unit, and for each layer/datatype its flat shape count and hash."""
    import klayout.db as kdb

    if not os.path.isfile(path):
        raise DigestError(f"missing GDS {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DigestError(f"{path}: unreadable GDS ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DigestError(f"{path}: {len(tops)} top cells, not one")

    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in keys.values():
            raise DigestError(f"{path}: layer {key[0]}/{key[1]} appears twice")
        keys[index] = key

    # Hash each cell's layers bottom up. A cell's hash on a layer covers its own shapes there and, for
    # each distinct content of its children on that layer, where that content is placed. Children
    # are taken by content, not by name, so that the hash follows the geometry alone.
    content = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        placements = defaultdict(list)
        members = Counter()
        for instance in cell.each_inst():
            text, size = placement_text(instance)
            placements[instance.cell_index].append(text)
            members[instance.cell_index] += size
        layers = {}
        for index, key in keys.items():
            shapes = cell.shapes(index)
            local = [] if shapes.is_empty() else sorted(shape_text(shape) for shape in shapes.each())
            count = len(local)
            groups = defaultdict(list)
            for child in placements:
                if index in content[child]:
                    child_count, child_hash = content[child][index]
                    groups[child_hash].append(child)
                    count += child_count * members[child]
            if not count:
                continue
            hasher = hashlib.sha256()
            hasher.update("\n".join(local).encode())
            for child_hash in sorted(groups):
                where = sorted(text for child in groups[child_hash] for text in placements[child])
                hasher.update(f"\ncell {child_hash}\n".encode())
                hasher.update("\n".join(where).encode())
            layers[index] = (count, hasher.hexdigest())
        content[cell_index] = layers

    top = tops[0]
    result = {keys[index]: value for index, value in content[top.cell_index()].items()}
    if not result:
        raise DigestError(f"{path}: no shape on any layer")
    return top.name, f"{layout.dbu:g}", result


# Digest file

def relative_name(path):
    """The path from its build folder on, so that no machine's folder is written into the digest."""
    parts = os.path.abspath(path).split(os.sep)
    if "build" in parts:
        start = len(parts) - 1 - parts[::-1].index("build")
        return "/".join(parts[start:])
    return os.path.basename(path)


def write_digest(arguments):
    units, die_area, components = read_components(arguments.def_path)
    say(f"read {len(components)} components from {arguments.def_path}")
    table = table_digest(components)
    top, dbu, layers = read_layers(arguments.gds_path)
    say(f"read {len(layers)} layers of top cell {top} from {arguments.gds_path}")

    lines = [
        "# Base digest of the routed layout",
        "",
        f"# Generated by eco/base_digest.py from {arguments.source} ({relative_name(arguments.def_path)} and "
        f"{relative_name(arguments.gds_path)}); regenerate rather than edit.",
        f"format {FORMAT}",
        f"def_units {units}",
        f"die_area {die_area}",
        f"components {table['components']}",
        f"table {table['table']}",
    ]
    lines += [f"master {master} {count}" for master, count in sorted(table["masters"].items())]
    lines += [f"bucket {index} {count} {value}" for index, (count, value) in sorted(table["buckets"].items())]
    lines += [f"gds_top {top}", f"gds_dbu {dbu}"]
    lines += [f"layer {key[0]}/{key[1]} {layer_class(key)} {count} {value}"
              for key, (count, value) in sorted(layers.items())]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {arguments.output}: {table['components']} components, {len(table['masters'])} masters, "
        f"{BUCKETS} buckets, {len(layers)} layers")


def read_digest(path):
    if not os.path.isfile(path):
        raise DigestError(f"missing digest {path}")
    digest = {"masters": {}, "buckets": {}, "layers": {}}
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                kind = words[0]
                record = (kind, words[1]) if kind in ("master", "bucket", "layer") and len(words) > 1 else kind
                if record in seen:
                    raise DigestError(f"{path} line {number}: {' '.join(words[:2])} given twice")
                seen.add(record)
                if kind in ("format", "components") and len(words) == 2:
                    digest[kind] = int(words[1])
                elif kind in ("def_units", "table", "gds_top", "gds_dbu") and len(words) == 2:
                    digest[kind] = words[1]
                elif kind == "die_area" and len(words) >= 5:
                    digest[kind] = " ".join(words[1:])
                elif kind == "master" and len(words) == 3:
                    digest["masters"][words[1]] = int(words[2])
                elif kind == "bucket" and len(words) == 4:
                    digest["buckets"][int(words[1])] = (int(words[2]), words[3])
                elif kind == "layer" and len(words) == 5:
                    number_text, datatype_text = words[1].split("/")
                    key = (int(number_text), int(datatype_text))
                    if words[2] != layer_class(key):
                        raise DigestError(f"{path} line {number}: layer {words[1]} is {words[2]} in the "
                                          f"digest and {layer_class(key)} here")
                    digest["layers"][key] = (int(words[3]), words[4])
                else:
                    raise ValueError
            except ValueError:
                raise DigestError(f"{path} line {number}: unreadable line")

    missing = [kind for kind in ("format", "def_units", "die_area", "components", "table", "gds_top", "gds_dbu")
               if kind not in digest]
    if missing:
        raise DigestError(f"{path}: no {', '.join(missing)}")
    if digest["format"] != FORMAT:
        raise DigestError(f"{path}: format {digest['format']}, this script reads {FORMAT}")
    if sorted(digest["buckets"]) != list(range(BUCKETS)):
        raise DigestError(f"{path}: {len(digest['buckets'])} buckets, not {BUCKETS}")
    counts = (sum(digest["masters"].values()), sum(count for count, _ in digest["buckets"].values()))
    if digest["components"] <= 0 or counts != (digest["components"],) * 2:
        raise DigestError(f"{path}: {digest['components']} components, masters and buckets add up to {counts}")
    if not digest["layers"]:
        raise DigestError(f"{path}: no layer")
    return digest


# Comparison

def name_differences(indexes, components, reference_path, digest):
    """Name the components of the given buckets that differ between the reference DEF and the DEF."""
    _, _, reference = read_components(reference_path)
    reference_table = table_digest(reference)
    say(f"read {len(reference)} components of the reference {reference_path}")
    wanted = set(indexes)
    before = defaultdict(dict)
    after = defaultdict(dict)
    for table, rows in ((before, reference), (after, components)):
        for name, master, place in rows:
            index = bucket(name)
            if index in wanted:
                table[index][name] = f"{master} at {place}"
    named = []
    for index in indexes:
        if reference_table["buckets"][index] != digest["buckets"][index]:
            say(f"bucket {index} of the reference differs from the digest as well, so its names below are "
                f"against the reference only")
        for name in sorted(set(before[index]) | set(after[index])):
            old, new = before[index].get(name), after[index].get(name)
            if old == new:
                continue
            if len(named) < LISTED:
                if new is None:
                    say(f"  missing {name}: {old}")
                elif old is None:
                    say(f"  added {name}: {new}")
                else:
                    say(f"  changed {name}: {old} -> {new}")
            named.append(name)
    if len(named) > LISTED:
        say(f"  ... and {len(named) - LISTED} more")
    return named


def compare(arguments):
    failures = []
    digest = read_digest(arguments.digest)
    say(f"read {arguments.digest}: {digest['components']} components, {len(digest['layers'])} layers")

    # Judge the component table
    started = time.time()
    units, die_area, components = read_components(arguments.def_path)
    table = table_digest(components)
    say(f"read {len(components)} components from {arguments.def_path} in {time.time() - started:.1f} s")
    if (units, die_area) == (digest["def_units"], digest["die_area"]):
        say(f"outline: equal (units {units}, die area {die_area})")
    else:
        say(f"outline: FAIL: units {units}, die area {die_area}; digest has units {digest['def_units']}, "
            f"die area {digest['die_area']}")
        failures.append("outline")

    if table["components"] == digest["components"]:
        say(f"component count: equal ({table['components']})")
    else:
        say(f"component count: FAIL: {table['components']}, digest has {digest['components']}")
        failures.append("component count")

    masters = sorted(set(table["masters"]) | set(digest["masters"]))
    changed = [master for master in masters if table["masters"].get(master, 0) != digest["masters"].get(master, 0)]
    for master in changed:
        say(f"  master {master}: {table['masters'].get(master, 0)}, digest has {digest['masters'].get(master, 0)}")
    if changed:
        say(f"master counts: FAIL: {len(changed)} of {len(masters)} differ")
        failures.append(f"{len(changed)} master counts")
    else:
        say(f"master counts: equal ({len(masters)} masters)")

    differing = [index for index in range(BUCKETS) if table["buckets"][index] != digest["buckets"][index]]
    for index in differing:
        say(f"  bucket {index}: {table['buckets'][index][0]} components, digest has {digest['buckets'][index][0]}, "
            f"contents differ")
    if table["table"] == digest["table"] and not differing:
        say(f"component table: equal (every name, master, place and orientation, {BUCKETS} buckets)")
    else:
        say(f"component table: FAIL: {len(differing)} of {BUCKETS} buckets differ")
        if arguments.reference:
            named = name_differences(differing, components, arguments.reference, digest)
            if named:
                failures.append(f"component table ({len(named)} differ: {shown(named)})")
            else:
                say("the reference has the same components as the DEF, so it cannot name them")
                failures.append(f"component table ({len(differing)} buckets)")
        else:
            say("give a reference DEF to name the components that differ")
            failures.append(f"component table ({len(differing)} buckets)")

    # Judge the layers
    started = time.time()
    top, dbu, layers = read_layers(arguments.gds_path)
    say(f"read {len(layers)} layers of top cell {top} from {arguments.gds_path} in {time.time() - started:.1f} s")
    if (top, dbu) == (digest["gds_top"], digest["gds_dbu"]):
        say(f"top cell and unit: equal ({top}, {dbu} um)")
    else:
        say(f"top cell and unit: FAIL: {top}, {dbu} um; digest has {digest['gds_top']}, {digest['gds_dbu']} um")
        failures.append("top cell or unit")

    bad_layers = defaultdict(list)
    routing_changed = []
    for key in sorted(set(layers) | set(digest["layers"])):
        kind = layer_class(key)
        found = layers.get(key)
        expected = digest["layers"].get(key)
        if found == expected:
            say(f"layer {layer_text(key)} {kind}: unchanged ({found[0]} shapes)")
            continue
        if expected is None:
            state = f"added ({found[0]} shapes)"
        elif found is None:
            state = f"removed (digest has {expected[0]} shapes)"
        else:
            state = f"changed ({found[0]} shapes, digest has {expected[0]})"
        if arguments.mode == "result" and kind == "routing":
            say(f"layer {layer_text(key)} {kind}: {state}, allowed")
            routing_changed.append(f"{key[0]}/{key[1]}")
        else:
            say(f"layer {layer_text(key)} {kind}: FAIL: {state}")
            bad_layers[kind].append(f"{key[0]}/{key[1]}")
    for kind in ("base", "routing"):
        if bad_layers[kind]:
            failures.append(f"{kind} layers {' '.join(bad_layers[kind])}")
    if arguments.mode == "result":
        say(f"routing layers changed: {len(routing_changed)} ({' '.join(routing_changed) or 'none'})")

    if failures:
        raise DigestError("; ".join(failures))


def main():
    parser = argparse.ArgumentParser(prog="base_digest.py")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--def", dest="def_path", required=True)
    writer.add_argument("--gds", dest="gds_path", required=True)
    writer.add_argument("--source", required=True)
    writer.add_argument("--output", required=True)
    comparer = commands.add_parser("compare")
    comparer.add_argument("--mode", choices=("start", "result"), required=True)
    comparer.add_argument("--digest", required=True)
    comparer.add_argument("--def", dest="def_path", required=True)
    comparer.add_argument("--gds", dest="gds_path", required=True)
    comparer.add_argument("--reference")
    arguments = parser.parse_args()

    started = time.time()
    try:
        if arguments.command == "write":
            write_digest(arguments)
        else:
            say(f"{arguments.mode} mode: {arguments.def_path} and {arguments.gds_path} against {arguments.digest}")
            compare(arguments)
    except DigestError as error:
        say(f"took {time.time() - started:.1f} s")
        say(f"FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL: stopped on {type(error).__name__}: {error}")
        sys.exit(1)
    say(f"took {time.time() - started:.1f} s")
    if arguments.command == "compare":
        say("PASS")


if __name__ == "__main__":
    main()
