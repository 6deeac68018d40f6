# ----------------------------------------------------------------------------
# layout.py : LEF and DEF reader for the project's checks
# ----------------------------------------------------------------------------

import gzip
import re
from dataclasses import dataclass, field


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def _statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


# ============================================================================
# LEF
# ============================================================================

@dataclass
class Layer:
    name: str
    kind: str
    direction: str = ""
    pitch: float = 0.0
    width: float = 0.0
    spacing: float = 0.0
    offset: float = None
    spacing_table: list = field(default_factory=list)   # (width, spacing) at zero run length

    def spacing_for(self, width):
        needed = self.spacing
        for least_width, value in self.spacing_table:
            if width >= least_width - 1e-9:
                needed = max(needed, value) if least_width > 0 else value
        return needed


@dataclass
class Pin:
    name: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)            # (layer, x1, y1, x2, y2)


@dataclass
class Master:
    name: str
    cls: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)
    obstructions: list = field(default_factory=list)

    def signal_pins(self):
        return [pin for pin in self.pins.values() if pin.use not in ("POWER", "GROUND")]


class Lef:
    def __init__(self):
        self.layers = {}
        self.layer_order = []
        self.vias = {}                                    # name -> [(layer, x1, y1, x2, y2)]
        self.masters = {}
        self.sites = {}

    def read(self, path):
        with _open(path) as handle:
            lines = handle.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split("#")[0].split()
            index += 1
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                index, _ = self._block(lines, index, "PROPERTYDEFINITIONS")
            elif words[0] == "LAYER" and len(words) == 2:
                index = self._layer(lines, index, words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                index = self._via(lines, index, words[1])
            elif words[0] == "MACRO":
                index = self._macro(lines, index, words[1])
            elif words[0] == "SITE":
                index = self._site(lines, index, words[1])
        return self

    def _block(self, lines, index, name):
        body = []
        while index < len(lines):
            line = lines[index].split("#")[0]
            index += 1
            if line.split()[:2] == ["END", name]:
                break
            body.append(line)
        return index, body

    def _layer(self, lines, index, name):
        index, body = self._block(lines, index, name)
        text = "\n".join(body)
        layer = Layer(name, "")
        for words in _statements(re.sub(r'PROPERTY\s+\S+\s+"[^"]*"', "", text, flags=re.S)):
            key = words[0]
            if key == "TYPE":
                layer.kind = words[1]
            elif key == "DIRECTION":
                layer.direction = words[1]
            elif key == "PITCH":
                layer.pitch = float(words[1])
            elif key == "WIDTH" and len(words) == 2:
                layer.width = float(words[1])
            elif key == "SPACING" and len(words) == 2:
                layer.spacing = float(words[1])
            elif key == "OFFSET":
                layer.offset = float(words[1])
            elif key == "SPACINGTABLE":
                rows = " ".join(words).split("WIDTH")[1:]
                for row in rows:
                    values = [float(value) for value in row.split()]
                    layer.spacing_table.append((values[0], values[1]))
        self.layers[name] = layer
        self.layer_order.append(name)
        return index

    def _via(self, lines, index, name):
        index, body = self._block(lines, index, name)
        shapes = []
        layer = None
        for words in _statements("\n".join(body)):
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                shapes.append((layer, x1, y1, x2, y2))
        self.vias[name] = shapes
        return index

    def _site(self, lines, index, name):
        index, body = self._block(lines, index, name)
        for words in _statements("\n".join(body)):
            if words[0] == "SIZE":
                self.sites[name] = (float(words[1]), float(words[3]))
        return index

    def _macro(self, lines, index, name):
        master = Master(name)
        pin = None
        in_obs = False
        layer = None
        while index < len(lines):
            words = lines[index].split("#")[0].replace(";", " ; ").split()
            index += 1
            if not words:
                continue
            key = words[0]
            if key == "END" and len(words) > 1 and words[1] == name:
                break
            if key == "PIN":
                pin = Pin(words[1])
                master.pins[pin.name] = pin
                in_obs = False
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin.name:
                pin = None
            elif key == "OBS":
                in_obs = True
            elif key == "END" and in_obs:
                in_obs = False
            elif key == "CLASS" and pin is None and not in_obs:
                master.cls = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif key == "DIRECTION" and pin is not None:
                pin.direction = words[1]
            elif key == "USE" and pin is not None:
                pin.use = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and layer is not None:
                values = [word for word in words[1:] if word not in (";", "MASK")]
                if values and values[0].isdigit() and len(values) == 5:
                    values = values[1:]
                x1, y1, x2, y2 = (float(value) for value in values[:4])
                if pin is not None:
                    pin.shapes.append((layer, x1, y1, x2, y2))
                elif in_obs:
                    master.obstructions.append((layer, x1, y1, x2, y2))
        self.masters[name] = master
        return index

    def routing_layers(self):
        return [name for name in self.layer_order if self.layers[name].kind == "ROUTING"]


# ============================================================================
# DEF
# ============================================================================

def transform(orient, x, y, width, height):
    """Master coordinates to placed offsets for a cell of the given size."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise ValueError(f"unknown orientation {orient}")


def place_rect(rect, origin, orient, width, height):
    layer, x1, y1, x2, y2 = rect
    ax, ay = transform(orient, x1, y1, width, height)
    bx, by = transform(orient, x2, y2, width, height)
    return (layer, origin[0] + min(ax, bx), origin[1] + min(ay, by),
            origin[0] + max(ax, bx), origin[1] + max(ay, by))


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    halo: tuple = None                                    # left bottom right top


@dataclass
class Net:
    name: str
    use: str = "SIGNAL"
    connections: list = field(default_factory=list)       # (component or PIN, pin)
    shapes: list = field(default_factory=list)            # (layer, x1, y1, x2, y2, kind)
    special: bool = False


@dataclass
class Port:
    name: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    net: str = ""
    shapes: list = field(default_factory=list)            # (layer, x1, y1, x2, y2)
    status: str = ""


class Def:
    def __init__(self, lef):
        self.lef = lef
        self.units = 1000.0
        self.design = ""
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []                                    # (site, x, y, orient, count, step)
        self.tracks = []                                  # (axis, start, count, step, layers)
        self.vias = {}
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.blockages = []                               # (kind, layer, x1, y1, x2, y2)
        self.regions = {}

    def read(self, path):
        with _open(path) as handle:
            text = handle.read()
        text = re.sub(r"(?m)^\s*#.*$", "", text)
        sections = re.split(r"(?m)^\s*END\s+(VIAS|COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|REGIONS|GROUPS|SCANCHAINS|NONDEFAULTRULES|PROPERTYDEFINITIONS|FILLS|STYLES|PINPROPERTIES)\s*$", text)
        header = sections[0]
        body_by_name = {}
        for position in range(1, len(sections), 2):
            name = sections[position]
            preceding = sections[position - 1]
            start = re.search(r"(?m)^\s*" + name + r"\s+\d+\s*;", preceding)
            body_by_name[name] = preceding[start.end():] if start else ""
            if position == 1:
                header = preceding[:start.start()] if start else preceding
        self._header(header, text)
        self._vias(body_by_name.get("VIAS", ""))
        self._components(body_by_name.get("COMPONENTS", ""))
        self._pins(body_by_name.get("PINS", ""))
        self._blockages(body_by_name.get("BLOCKAGES", ""))
        self._nets(body_by_name.get("NETS", ""), special=False)
        self._nets(body_by_name.get("SPECIALNETS", ""), special=True)
        return self

    def um(self, value):
        return float(value) / self.units

    def _header(self, header, text):
        for words in _statements(header):
            key = words[0]
            if key == "DESIGN":
                self.design = words[1]
            elif key == "UNITS":
                self.units = float(words[3])
            elif key == "DIEAREA":
                numbers = [self.um(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                site, x, y, orient = words[2], self.um(words[3]), self.um(words[4]), words[5]
                count_x, count_y = int(words[7]), int(words[9])
                step = self.um(words[12]) if len(words) > 12 and words[10] == "STEP" else 0.0
                self.rows.append((site, x, y, orient, count_x * count_y, step))
            elif key == "TRACKS":
                axis, start, count, step = words[1], self.um(words[2]), int(words[4]), self.um(words[6])
                layers = words[words.index("LAYER") + 1:]
                self.tracks.append((axis, start, count, step, layers))

    def _vias(self, body):
        for words in _statements(body):
            if words[0] != "-":
                continue
            name = words[1]
            shapes = []
            if "VIARULE" in words:
                options = {}
                position = 2
                while position < len(words):
                    if words[position] == "+":
                        key = words[position + 1]
                        options[key] = words[position + 2:position + 8]
                        position += 2
                    else:
                        position += 1
                cut_x, cut_y = (self.um(value) for value in options["CUTSIZE"][:2])
                bottom, cut, top = options["LAYERS"][:3]
                space_x, space_y = (self.um(value) for value in options["CUTSPACING"][:2])
                enclosure = [self.um(value) for value in options["ENCLOSURE"][:4]]
                rows, cols = (int(value) for value in options.get("ROWCOL", ["1", "1"])[:2])
                origin = [self.um(value) for value in options.get("ORIGIN", ["0", "0"])[:2]]
                offset = [self.um(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])[:4]]
                array_x = cols * cut_x + (cols - 1) * space_x
                array_y = rows * cut_y + (rows - 1) * space_y
                x0, y0 = origin[0] - array_x / 2, origin[1] - array_y / 2
                shapes.append((cut, x0, y0, x0 + array_x, y0 + array_y))
                shapes.append((bottom, x0 - enclosure[0] + offset[0], y0 - enclosure[1] + offset[1],
                               x0 + array_x + enclosure[0] + offset[0], y0 + array_y + enclosure[1] + offset[1]))
                shapes.append((top, x0 - enclosure[2] + offset[2], y0 - enclosure[3] + offset[3],
                               x0 + array_x + enclosure[2] + offset[2], y0 + array_y + enclosure[3] + offset[3]))
            else:
                for match in re.finditer(r"\+\s*RECT\s+(\S+)\s*(?:\+\s*MASK\s+\d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words)):
                    layer = match.group(1)
                    values = [self.um(match.group(index)) for index in range(2, 6)]
                    shapes.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3])))
            self.vias[name] = shapes

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef.vias:
            return self.lef.vias[name]
        raise KeyError(f"via {name} is defined neither in the DEF nor in the LEF")

    def _components(self, body):
        for words in _statements(body):
            if words[0] != "-":
                continue
            component = Component(words[1], words[2])
            position = 3
            while position < len(words):
                if words[position] == "+" and words[position + 1] in ("PLACED", "FIXED", "COVER"):
                    component.status = words[position + 1]
                    component.x = self.um(words[position + 3])
                    component.y = self.um(words[position + 4])
                    component.orient = words[position + 6]
                    position += 7
                elif words[position] == "+" and words[position + 1] == "HALO":
                    values = [word for word in words[position + 2:position + 7] if word != "SOFT"]
                    component.halo = tuple(self.um(value) for value in values[:4])
                    position += 2
                else:
                    position += 1
            self.components[component.name] = component

    def _pins(self, body):
        for words in _statements(body):
            if words[0] != "-":
                continue
            port = Port(words[1])
            layer_rects = []
            place = None
            position = 2
            while position < len(words):
                if words[position] != "+":
                    position += 1
                    continue
                key = words[position + 1]
                if key == "NET":
                    port.net = words[position + 2]
                elif key == "DIRECTION":
                    port.direction = words[position + 2]
                elif key == "USE":
                    port.use = words[position + 2]
                elif key == "LAYER":
                    layer = words[position + 2]
                    numbers = [word for word in words[position + 3:position + 15] if re.fullmatch(r"-?\d+", word)]
                    values = [self.um(value) for value in numbers[:4]]
                    layer_rects.append((layer, *values))
                elif key in ("PLACED", "FIXED", "COVER"):
                    port.status = key
                    place = (self.um(words[position + 3]), self.um(words[position + 4]), words[position + 6])
                position += 2
            if place:
                for layer, x1, y1, x2, y2 in layer_rects:
                    a = _rotate(place[2], x1, y1)
                    b = _rotate(place[2], x2, y2)
                    port.shapes.append((layer, place[0] + min(a[0], b[0]), place[1] + min(a[1], b[1]),
                                        place[0] + max(a[0], b[0]), place[1] + max(a[1], b[1])))
            self.ports[port.name] = port

    def _blockages(self, body):
        for words in _statements(body):
            if words[0] != "-":
                continue
            kind = words[1]
            layer = words[2] if kind == "LAYER" else ""
            numbers = [self.um(word) for word in words if re.fullmatch(r"-?\d+", word)]
            for start in range(0, len(numbers) - 3, 4):
                x1, y1, x2, y2 = numbers[start:start + 4]
                self.blockages.append((kind, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def _nets(self, body, special):
        for words in _statements(body):
            if words[0] != "-":
                continue
            net = Net(words[1], special=special)
            position = 2
            while position < len(words) and words[position] != "+":
                if words[position] == "(":
                    net.connections.append((words[position + 1], words[position + 2]))
                    position += 4
                else:
                    position += 1
            while position < len(words):
                if words[position] != "+":
                    position += 1
                    continue
                key = words[position + 1]
                if key == "USE":
                    net.use = words[position + 2]
                    position += 3
                elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    end = position + 2
                    while end < len(words) and not (words[end] == "+" and end + 1 < len(words)
                                                     and words[end + 1] in ("USE", "ROUTED", "FIXED", "COVER", "SOURCE",
                                                                            "WEIGHT", "PROPERTY", "NONDEFAULTRULE",
                                                                            "SHIELD", "RECT", "POLYGON", "VIA")):
                        end += 1
                    self._wiring(net, words[position + 2:end], special)
                    position = end
                elif key == "RECT" and special:
                    layer = words[position + 2]
                    numbers = [self.um(word) for word in words[position + 3:position + 12] if re.fullmatch(r"-?\d+", word)]
                    x1, y1, x2, y2 = numbers[:4]
                    net.shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), "rect"))
                    position += 3
                else:
                    position += 2
            if special and net.name in self.nets:
                self.nets[net.name].shapes.extend(net.shapes)
                self.nets[net.name].special = True
            else:
                self.nets[net.name] = net

    def _wiring(self, net, words, special):
        paths = []
        current = []
        for word in words:
            if word == "NEW":
                paths.append(current)
                current = []
            else:
                current.append(word)
        paths.append(current)
        for path in paths:
            if not path:
                continue
            layer = path[0]
            position = 1
            width = None
            if special:
                width = self.um(path[1])
                position = 2
            if width is None or width == 0:
                width = self.lef.layers[layer].width if layer in self.lef.layers else 0.0
            last = None
            while position < len(path):
                word = path[position]
                if word == "(":
                    close = path.index(")", position)
                    values = path[position + 1:close]
                    x = last[0] if values[0] == "*" else self.um(values[0])
                    y = last[1] if values[1] == "*" else self.um(values[1])
                    extension = self.um(values[2]) if len(values) > 2 else width / 2
                    if last is not None:
                        self._segment(net, layer, last, (x, y), width, extension)
                    last = (x, y, extension)
                    position = close + 1
                elif word == "RECT":
                    values = [self.um(value) for value in path[position + 2:position + 6] if value not in "()"]
                    dx1, dy1, dx2, dy2 = values
                    net.shapes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2, "rect"))
                    position += 7
                elif word in ("+", "SHAPE", "STYLE", "MASK", "TAPER", "TAPERRULE", "VIRTUAL"):
                    if word in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
                        position += 2
                    elif word == "VIRTUAL":
                        close = path.index(")", position)
                        values = path[position + 2:close]
                        last = (self.um(values[0]), self.um(values[1]), 0.0)
                        position = close + 1
                    else:
                        position += 1
                elif word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    position += 1
                else:
                    repeat = None
                    if position + 1 < len(path) and path[position + 1] == "DO":
                        repeat = path[position + 2:position + 7]
                    for layer_name, x1, y1, x2, y2 in self.via_shapes(word):
                        net.shapes.append((layer_name, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2, "via"))
                        if layer_name in self.lef.layers and self.lef.layers[layer_name].kind == "ROUTING":
                            pass
                    position += 8 if repeat else 1
                    if special and repeat:
                        count_x, count_y = int(repeat[0]), int(repeat[2])
                        step_x, step_y = self.um(repeat[4]), self.um(path[position - 1])
                        shapes = self.via_shapes(word)
                        for column in range(count_x):
                            for row in range(count_y):
                                if column == 0 and row == 0:
                                    continue
                                for layer_name, x1, y1, x2, y2 in shapes:
                                    net.shapes.append((layer_name, last[0] + column * step_x + x1, last[1] + row * step_y + y1,
                                                       last[0] + column * step_x + x2, last[1] + row * step_y + y2, "via"))

    def _segment(self, net, layer, start, end, width, extension):
        half = width / 2
        begin_extension, end_extension = start[2], extension
        x1, y1 = start[0], start[1]
        x2, y2 = end
        if x1 == x2:
            low, high = min(y1, y2), max(y1, y2)
            net.shapes.append((layer, x1 - half, low - begin_extension, x1 + half, high + end_extension, "wire"))
        else:
            low, high = min(x1, x2), max(x1, x2)
            net.shapes.append((layer, low - begin_extension, y1 - half, high + end_extension, y1 + half, "wire"))

    # ------------------------------------------------------------------------
    # Queries
    # ------------------------------------------------------------------------

    def master(self, component):
        return self.lef.masters[self.components[component].master]

    def core_rows(self):
        return [row for row in self.rows]


def _rotate(orient, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "E":
        return y, -x
    if orient == "W":
        return -y, x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FE":
        return y, x
    if orient == "FW":
        return -y, -x
    raise ValueError(f"unknown orientation {orient}")
