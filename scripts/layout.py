import gzip
import os
import re
import sys
from dataclasses import dataclass, field


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = []

    def figure(self, name, value):
        if isinstance(value, float):
            value = f"{value:.3f}"
        print(f"FIGURE {name} {value}", flush=True)

    def check(self, name, passed, reason):
        verdict = "PASS" if passed else "FAIL"
        print(f"CHECK {name} {verdict} {reason}", flush=True)
        if not passed:
            self.failed.append(name)

    def finish(self):
        return 1 if self.failed else 0


def run(name, body):
    report = Report()
    try:
        body(report)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        report.check(name, False, f"could not run: {error}")
    sys.exit(report.finish())


def need_file(path):
    if not path or not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    return path


def plain(name):
    return name.replace("\\", "").replace(".", "/")


def open_text(path):
    need_file(path)
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


COMMENT = re.compile(r"#[^\n]*")
QUOTED = re.compile(r'"[^"]*"')


def tokens(path):
    with open_text(path) as text:
        for line in text:
            hash_at = line.find("#")
            if hash_at >= 0:
                line = line[:hash_at]
            yield from line.split()


# lef

@dataclass
class LefPin:
    direction: str = "INPUT"
    use: str = "SIGNAL"
    rects: list = field(default_factory=list)


@dataclass
class LefMacro:
    name: str
    kind: str = "CORE"
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    def signal_pins(self, direction):
        return [name for name, pin in self.pins.items()
                if pin.direction == direction and pin.use not in ("POWER", "GROUND")]


class Lef:
    def __init__(self, paths):
        self.macros = {}
        self.sites = {}
        self.routing_layers = []
        for path in paths:
            self._read(path)

    def _read(self, path):
        with open_text(path) as text:
            content = QUOTED.sub(" ", COMMENT.sub("", text.read()))
        words = content.split()
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("PROPERTYDEFINITIONS", "UNITS"):
                index = self._block_end(words, index, word)
            elif word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                name = words[index + 1]
                close = self._block_end(words, index + 1, name)
                body = words[index + 2:close]
                if word == "LAYER" and self._value(body, "TYPE") == ["ROUTING"]:
                    self.routing_layers.append(name)
                elif word == "SITE":
                    size = self._value(body, "SIZE")
                    self.sites[name] = (float(size[0]), float(size[2]))
                elif word == "MACRO":
                    self.macros[name] = self._macro(name, body)
                index = close
            index += 1

    @staticmethod
    def _block_end(words, index, name):
        for close in range(index + 1, len(words) - 1):
            if words[close] == "END" and words[close + 1] == name:
                return close + 1
        raise CheckError(f"LEF block {name} has no end")

    @staticmethod
    def _value(body, key):
        for index, word in enumerate(body):
            if word == key:
                return body[index + 1:body.index(";", index)]
        return None

    def _macro(self, name, body):
        macro = LefMacro(name)
        macro.kind = " ".join(self._value(body, "CLASS") or ["CORE"])
        size = self._value(body, "SIZE")
        if size:
            macro.width = float(size[0])
            macro.height = float(size[2])
        index = 0
        while index < len(body):
            if body[index] == "PIN":
                pin_name = body[index + 1]
                close = self._block_end(body, index + 1, pin_name)
                macro.pins[pin_name] = self._pin(body[index + 2:close])
                index = close
            elif body[index] == "OBS":
                index = body.index("END", index)
            index += 1
        return macro

    def _pin(self, body):
        pin = LefPin()
        pin.direction = (self._value(body, "DIRECTION") or ["INPUT"])[0]
        pin.use = (self._value(body, "USE") or ["SIGNAL"])[0]
        layer = None
        for index, word in enumerate(body):
            if word == "LAYER":
                layer = body[index + 1]
            elif word == "RECT":
                values = body[index + 1:body.index(";", index)]
                if values[0] == "MASK":
                    values = values[2:]
                x1, y1, x2, y2 = (float(value) for value in values)
                pin.rects.append((layer, x1, y1, x2, y2))
        return pin

    def layer_index(self, name):
        if name not in self.routing_layers:
            raise CheckError(f"layer {name} is not a routing layer of the technology LEF")
        return self.routing_layers.index(name)


# def

@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    halo: tuple = None


@dataclass
class DefPin:
    name: str
    net: str = ""
    direction: str = "INPUT"
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Net:
    name: str
    use: str = "SIGNAL"
    connections: list = field(default_factory=list)
    wires: list = field(default_factory=list)
    patches: list = field(default_factory=list)


def place_point(orient, x, y, width, height):
    table = {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FW": (y, x), "FE": (height - y, width - x),
    }
    return table[orient]


def pin_offset(orient, x, y):
    table = {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x),
    }
    return table[orient]


class Def:
    def __init__(self, path, routes=False):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.routes = routes
        self._read()

    def _statements(self):
        words = []
        for word in tokens(self.path):
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)

    def _read(self):
        section = None
        for words in self._statements():
            if not words:
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                words = words[2:]
                section = None
                if not words:
                    continue
            if section is None:
                head = words[0]
                if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                            "NONDEFAULTRULES", "GROUPS", "REGIONS", "PROPERTYDEFINITIONS", "SCANCHAINS",
                            "FILLS"):
                    section = head
                elif head == "UNITS":
                    self.units = float(words[3])
                elif head == "DIEAREA":
                    self.die = self._box(words[1:])
                elif head == "ROW":
                    self._row(words)
                continue
            if section in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES") and words[0] != "-":
                raise CheckError(f"{self.path}: unexpected text in {section}: {' '.join(words[:6])}")
            if section == "COMPONENTS":
                self._component(words)
            elif section == "PINS":
                self._pin(words)
            elif section == "NETS":
                self._net(words, self.nets)
            elif section == "BLOCKAGES":
                self._blockage(words)
        if self.die is None:
            raise CheckError(f"{self.path} has no DIEAREA")

    def _number(self, word):
        return round(float(word) / self.units, 6)

    def _points(self, words):
        points = []
        index = 0
        while index < len(words):
            if words[index] == "(":
                points.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                index += 1
        return points

    def _box(self, words):
        points = [(self._number(x), self._number(y)) for x, y in self._points(words)]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return (min(xs), min(ys), max(xs), max(ys))

    def _row(self, words):
        site = words[2]
        x = self._number(words[3])
        y = self._number(words[4])
        count_x = int(words[7]) if len(words) > 7 else 1
        count_y = int(words[9]) if len(words) > 9 else 1
        step_x = self._number(words[11]) if len(words) > 11 else 0.0
        step_y = self._number(words[12]) if len(words) > 12 else 0.0
        self.rows.append((site, x, y, count_x, count_y, step_x, step_y))

    def _component(self, words):
        component = Component(words[1], words[2])
        index = 3
        while index < len(words):
            word = words[index]
            if word in ("PLACED", "FIXED", "COVER"):
                component.status = word
                component.x = self._number(words[index + 2])
                component.y = self._number(words[index + 3])
                component.orient = words[index + 5]
                index += 6
            elif word == "HALO":
                index += 1
                if words[index] == "SOFT":
                    index += 1
                component.halo = tuple(self._number(value) for value in words[index:index + 4])
                index += 4
            else:
                index += 1
        self.components[component.name] = component

    def _pin(self, words):
        pin = DefPin(words[1])
        layer = None
        rects = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin.net = words[index + 1]
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                first = words.index("(", index)
                rects.append((layer, (words[first + 1], words[first + 2]),
                              (words[first + 5], words[first + 6])))
            elif word in ("PLACED", "FIXED", "COVER"):
                x = self._number(words[index + 2])
                y = self._number(words[index + 3])
                orient = words[index + 5]
                for shape_layer, low, high in rects:
                    corners = [pin_offset(orient, self._number(px), self._number(py)) for px, py in (low, high)]
                    pin.shapes.append((shape_layer,
                                       round(x + min(c[0] for c in corners), 6),
                                       round(y + min(c[1] for c in corners), 6),
                                       round(x + max(c[0] for c in corners), 6),
                                       round(y + max(c[1] for c in corners), 6)))
                rects = []
                index += 5
            index += 1
        self.pins[pin.name] = pin

    def _net(self, words, into):
        net = Net(words[1])
        index = 2
        while index < len(words) and words[index] == "(":
            net.connections.append((words[index + 1], words[index + 2]))
            index = words.index(")", index) + 1
        while index < len(words):
            word = words[index]
            if word == "USE":
                net.use = words[index + 1]
            elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and self.routes:
                index = self._wire(words, index + 1, net)
                continue
            index += 1
        into[net.name] = net

    def _wire(self, words, index, net):
        layer = words[index]
        index += 1
        points = []
        vias = []
        previous = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                x = previous[0] if x == "*" else self._number(x)
                y = previous[1] if y == "*" else self._number(y)
                previous = (x, y)
                points.append(previous)
                index = close + 1
            elif word in ("RECT", "VIRTUAL"):
                if word == "RECT" and previous is not None:
                    net.patches.append((layer, previous))
                index = words.index(")", index) + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                index += 1
            else:
                if previous is not None:
                    vias.append((word, previous))
                index += 1
        net.wires.append((layer, points, vias))
        return index

    def _blockage(self, words):
        kind = words[1]
        if kind == "PLACEMENT" and ("SOFT" in words or "PARTIAL" in words):
            kind = "SOFT"
        layer = words[2] if kind == "LAYER" else None
        for index, word in enumerate(words):
            if word == "RECT":
                self.blockages.append((kind, layer, self._box(words[index + 1:index + 9])))

    def row_boxes(self, sites):
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            if site not in sites:
                raise CheckError(f"row site {site} is not in the LEF")
            width, height = sites[site]
            boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width,
                          y + max(count_y - 1, 0) * step_y + height))
        return boxes


class Design:
    def __init__(self, def_path, lef_paths, routes=False):
        self.lef = Lef([need_file(path) for path in lef_paths])
        self.layout = Def(need_file(def_path), routes)
        missing = {c.master for c in self.layout.components.values()} - set(self.lef.macros)
        if missing:
            raise CheckError(f"masters without LEF: {' '.join(sorted(missing)[:5])}")
        self.loads = {}
        self.driver = {}
        self.net_of = {}
        for net in self.layout.nets.values():
            for instance, pin in net.connections:
                self.net_of[(instance, pin)] = net.name
                if instance == "PIN":
                    port = self.layout.pins.get(pin)
                    outward = port is not None and port.direction == "INPUT"
                else:
                    outward = self.direction(instance, pin) == "OUTPUT"
                if outward:
                    self.driver[net.name] = (instance, pin)
                else:
                    self.loads.setdefault(net.name, []).append((instance, pin))

    def core(self):
        boxes = self.layout.row_boxes(self.lef.sites)
        if not boxes:
            raise CheckError(f"{self.layout.path} has no rows")
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def master(self, instance):
        return self.lef.macros[self.layout.components[instance].master]

    def direction(self, instance, pin):
        macro = self.master(instance)
        if pin not in macro.pins:
            raise CheckError(f"{instance} ({macro.name}) has no pin {pin}")
        return macro.pins[pin].direction

    def box(self, instance):
        component = self.layout.components[instance]
        macro = self.lef.macros[component.master]
        width, height = macro.width, macro.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, round(component.x + width, 6), round(component.y + height, 6))

    def pin_box(self, instance, pin):
        if instance == "PIN":
            shapes = self.layout.pins[pin].shapes
            if not shapes:
                raise CheckError(f"port {pin} is not placed")
            xs = [x for shape in shapes for x in (shape[1], shape[3])]
            ys = [y for shape in shapes for y in (shape[2], shape[4])]
            return (min(xs), min(ys), max(xs), max(ys))
        component = self.layout.components[instance]
        macro = self.lef.macros[component.master]
        rects = macro.pins[pin].rects
        if not rects:
            return self.box(instance)
        points = []
        for _, x1, y1, x2, y2 in rects:
            points.append(place_point(component.orient, x1, y1, macro.width, macro.height))
            points.append(place_point(component.orient, x2, y2, macro.width, macro.height))
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return (component.x + min(xs), component.y + min(ys), component.x + max(xs), component.y + max(ys))

    def pin_point(self, instance, pin):
        x0, y0, x1, y1 = self.pin_box(instance, pin)
        return ((x0 + x1) / 2, (y0 + y1) / 2)


# cell kinds of the asap7 library

PHYSICAL_KINDS = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def is_physical(macro):
    return any(macro.kind.startswith(kind) for kind in PHYSICAL_KINDS) or bool(PHYSICAL_NAME.match(macro.name))


def is_block(macro):
    return macro.kind.startswith("BLOCK")


def kit_lefs(platform):
    folder = os.path.join(platform, "lef")
    if not os.path.isdir(folder):
        raise CheckError(f"missing platform LEF folder {folder}")
    names = sorted(os.listdir(folder))
    technology = [name for name in names if "tech" in name]
    cells = [name for name in names if re.match(r"asap7sc7p5t_28_(R|L|SL)_", name)]
    rams = [name for name in names if name.startswith("fakeram")]
    if len(technology) != 1 or len(cells) != 3:
        raise CheckError(f"unexpected platform LEF folder {folder}")
    return [os.path.join(folder, name) for name in technology + cells + rams]


# flow settings, from make or tcl assignments

SETTING = [
    re.compile(r"^\s*(?:export\s+)?([A-Za-z_]\w*)\s*[:?]?=\s*(.*?)\s*$"),
    re.compile(r"^\s*set\s+(?:::)?(?:env\()?([A-Za-z_]\w*)\)?\s+(.*?)\s*$"),
]


def read_settings(paths):
    settings = {}
    for path in paths:
        with open_text(path) as text:
            for line in text:
                line = line.split("#", 1)[0]
                for pattern in SETTING:
                    match = pattern.match(line)
                    if match:
                        settings[match.group(1)] = match.group(2).strip("{}\"' ")
                        break
                layers = re.search(r"set_routing_layers\b.*-signal\s+(\S+)-(\S+)", line)
                if layers:
                    settings["MIN_ROUTING_LAYER"] = layers.group(1)
                    settings["MAX_ROUTING_LAYER"] = layers.group(2)
    return settings
