# DEF and LEF text reader

import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]

BUFFER_MASTER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
REGISTER_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def run(check, title):
    """Run a check function, turning any error into a FAIL line and exit status 1."""
    try:
        passed = check()
    except CheckError as error:
        print(f"{title}: FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"{title}: FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
    print(f"{title}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def layer_level(name):
    """Order of a metal or cut layer from the bottom: M1 2, V1 3, M2 4 ... M9 18, V9 19, Pad 20."""
    match = re.fullmatch(r"([MV])(\d)", name)
    if match:
        return 2 * int(match.group(2)) + (1 if match.group(1) == "V" else 0)
    if name == "Pad":
        return 20
    fail(f"unknown layer {name}")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_shapes = []


def read_lef(path, masters, vias):
    """Add the macros and vias of a LEF file to the given tables."""
    master = None
    pin = None
    in_port = False
    port_layer = None
    via = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("MACRO", "SITE") and len(words) == 2:
            master = Master(words[1])
            masters[("site " if words[0] == "SITE" else "") + master.name] = master
        elif words[0] == "VIA" and master is None:
            via = words[1]
            vias[via] = set()
        elif via and words[0] == "LAYER":
            vias[via].add(words[1])
        elif via and words[0] == "END" and words[1:2] == [via]:
            via = None
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master.kind = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            master.width = float(words[1])
            master.height = float(words[3])
        elif words[0] == "PIN":
            pin = words[1]
            master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
        elif pin and words[0] == "DIRECTION":
            master.pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            master.pins[pin]["use"] = words[1]
        elif pin and words[0] == "PORT":
            in_port = True
        elif in_port and words[0] == "LAYER":
            port_layer = words[1]
        elif in_port and words[0] == "RECT":
            values = words[3:7] if words[1] == "MASK" else words[1:5]
            box = [float(value) for value in values]
            master.pin_shapes.append((pin, port_layer, box))
        elif words[0] == "END" and pin and words[1:2] == [pin]:
            pin = None
            in_port = False
        elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
            master = None


def read_libraries(def_masters):
    """Read the technology, cell and macro LEF files of the kit for the masters that a DEF uses."""
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    masters = {}
    vias = {}
    paths = [os.path.join(LEF_DIR, name) for name in [TECH_LEF] + CELL_LEFS]
    for name in sorted(def_masters):
        if name.startswith(("fakeram", "fakeregfile")):
            paths.append(os.path.join(LEF_DIR, name + ".lef"))
    for path in paths:
        read_lef(path, masters, vias)
    print(f"read {len(paths)} LEF files from {LEF_DIR}")
    if "site asap7sc7p5t" not in masters:
        fail("no row site in the LEF files")
    missing = sorted(set(def_masters) - set(masters))
    if missing:
        fail(f"no LEF view of {', '.join(missing[:5])}")
    return masters, vias


def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    """Join the lines of a DEF section into statements, each a list of words without the closing ';'."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def parse_wiring(words, start):
    """Read routed wiring from words[start] (after ROUTED, FIXED, COVER or NEW) to the next option.

    Returns (shapes, next index). Each shape is ("wire", layer, x1, y1, x2, y2, width) or ("via", name, x, y).
    """
    shapes = []
    index = start
    layer = None
    width = 0
    point = None
    while index < len(words):
        word = words[index]
        if word == "NEW" or word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
            layer = words[index + 1]
            index += 2
            point = None
            width = 0
            if index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index])
                index += 1
            continue
        if word == "+":
            if words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            if words[index + 1] in ("ROUTED", "FIXED", "COVER"):
                index += 1
                continue
            break
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                shapes.append(("wire", layer, point[0], point[1], x, y, width))
            point = (x, y)
            index = end + 1
            continue
        if word == "RECT":
            end = words.index(")", index)
            values = [int(value) for value in words[index + 2:end]]
            shapes.append(("wire", layer, point[0] + values[0], point[1] + values[1],
                           point[0] + values[2], point[1] + values[3], 0))
            index = end + 1
            continue
        if word == "VIRTUAL":
            end = words.index(")", index)
            point = (int(words[index + 2]), int(words[index + 3]))
            index = end + 1
            continue
        if word in ("MASK", "TAPERRULE"):
            index += 2
            continue
        if word == "TAPER":
            index += 1
            continue
        if re.fullmatch(r"[A-Za-z_][\w\-]*", word) and point is not None:
            shapes.append(("via", word, point[0], point[1]))
            index += 1
            continue
        fail(f"unparsed wiring word '{word}'")
    return shapes, index


class Design:
    """The parts of a DEF file that the checks read, in DEF units."""

    def __init__(self, path):
        self.path = path
        self.units = 0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.vias = {}
        self.nets = {}
        self.special_nets = {}
        self.blockages = []
        self.read(path)

    def read(self, path):
        sections = {}
        section = None
        body = []
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and words[1:2] == [section]:
                    sections[section] = body
                    section = None
                else:
                    body.append(line)
                continue
            if words[0] in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
                body = []
            elif words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                self.die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
            elif words[0] == "ROW":
                self.rows.append({"name": words[1], "x": int(words[3]), "y": int(words[4]),
                                  "orient": words[5], "count": int(words[7]) * int(words[9]),
                                  "step": int(words[11])})
        if not self.units or not self.die:
            fail(f"{path} has no UNITS or DIEAREA line")
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in sections:
                fail(f"{path} has no complete {name} section")
        self.read_vias(sections.get("VIAS", []))
        self.read_components(sections["COMPONENTS"])
        self.read_pins(sections["PINS"])
        self.read_blockages(sections.get("BLOCKAGES", []))
        self.special_nets = self.read_nets(sections.get("SPECIALNETS", []))
        self.nets = self.read_nets(sections["NETS"])

    def read_vias(self, lines):
        for words in statements(lines):
            layers = set()
            if "LAYERS" in words:
                position = words.index("LAYERS")
                layers.update(words[position + 1:position + 4])
            for index, word in enumerate(words):
                if word == "RECT":
                    layers.add(words[index + 1])
            self.vias[words[1]] = layers

    def read_components(self, lines):
        for words in statements(lines):
            if words[0] != "-":
                fail(f"unparsed component line: {' '.join(words[:6])}")
            component = {"name": unescape(words[1]), "master": words[2], "status": None}
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    position = words.index(status)
                    component["status"] = status
                    component["x"] = int(words[position + 2])
                    component["y"] = int(words[position + 3])
                    component["orient"] = words[position + 5]
            self.components[component["name"]] = component

    def read_pins(self, lines):
        for words in statements(lines):
            pin = {"name": unescape(words[1]), "net": None, "direction": "", "use": "SIGNAL", "ports": []}
            port = {"shapes": [], "place": None}
            index = 2
            while index < len(words):
                word = words[index]
                if word == "NET":
                    pin["net"] = unescape(words[index + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "PORT" and (port["shapes"] or port["place"]):
                    pin["ports"].append(port)
                    port = {"shapes": [], "place": None}
                elif word == "LAYER":
                    values = [int(value) for value in words[index + 2:index + 10] if value not in ("(", ")")]
                    if len(values) != 4:
                        fail(f"unparsed shape of pin {pin['name']}")
                    port["shapes"].append((words[index + 1], values))
                    index += 10
                    continue
                elif word in ("PLACED", "FIXED", "COVER"):
                    port["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 1
            pin["ports"].append(port)
            self.pins[pin["name"]] = pin

    def read_blockages(self, lines):
        for words in statements(lines):
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else "PLACEMENT"
            values = [int(value) for value in words[words.index("RECT") + 1:] if value not in ("(", ")")]
            self.blockages.append((layer, values[:4]))

    def read_nets(self, lines):
        nets = {}
        for words in statements(lines):
            if words[0] != "-":
                fail(f"unparsed net line: {' '.join(words[:6])}")
            net = {"name": unescape(words[1]), "use": "SIGNAL", "connections": [], "shapes": []}
            index = 2
            while index < len(words) and words[index] == "(":
                end = words.index(")", index)
                connection = words[index + 1:end]
                net["connections"].append((unescape(connection[0]), unescape(connection[1])))
                index = end + 1
            while index < len(words):
                if words[index] != "+":
                    fail(f"unparsed word '{words[index]}' in net {net['name']}")
                option = words[index + 1]
                if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                    shapes, index = parse_wiring(words, index + 1)
                    net["shapes"].extend(shapes)
                    continue
                if option == "USE":
                    net["use"] = words[index + 2]
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            nets[net["name"]] = net
        return nets

    def microns(self, value):
        return value / self.units


def placed_box(component, master, units):
    """Return the placed outline of a component in DEF units."""
    width = round(master.width * units)
    height = round(master.height * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def pin_boxes(pin):
    """Return the absolute shapes (layer, box) of a block pin."""
    boxes = []
    for port in pin["ports"]:
        if port["place"] is None:
            continue
        x, y, orient = port["place"]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            corners = [transform(px, py, orient) for px, py in ((x1, y1), (x2, y2))]
            xs = [corner[0] + x for corner in corners]
            ys = [corner[1] + y for corner in corners]
            boxes.append((layer, [min(xs), min(ys), max(xs), max(ys)]))
    return boxes


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def overlaps(box, other):
    """True when two boxes share area, not only an edge."""
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def touches(box, other):
    """True when two boxes share area or an edge."""
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def connectivity(design, masters):
    """Map each net to its driver and loads, each (component, pin) or ("PIN", port)."""
    drivers = {}
    loads = {}
    for net in design.nets.values():
        driving = []
        loading = []
        for component, pin in net["connections"]:
            if component == "PIN":
                port = design.pins.get(pin)
                direction = port["direction"] if port else ""
                (driving if direction == "INPUT" else loading).append((component, pin))
                continue
            if component not in design.components:
                fail(f"net {net['name']} names unknown component {component}")
            master = masters[design.components[component]["master"]]
            if pin not in master.pins:
                fail(f"net {net['name']} names unknown pin {component}/{pin}")
            direction = master.pins[pin]["direction"]
            (driving if direction == "OUTPUT" else loading).append((component, pin))
        drivers[net["name"]] = driving
        loads[net["name"]] = loading
    return drivers, loads


def pin_nets(design):
    """Map each (component, pin) to its net name."""
    nets = {}
    for net in design.nets.values():
        for connection in net["connections"]:
            nets[connection] = net["name"]
    return nets
