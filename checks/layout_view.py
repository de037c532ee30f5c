import gzip
import re
from dataclasses import dataclass, field
from pathlib import Path


class CheckError(Exception):
    """A check that can't run: a missing file, an unparsed line or an empty section."""


def need_file(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing input: {path}")
    if path.stat().st_size == 0:
        raise CheckError(f"empty input: {path}")
    return path


def open_text(path):
    path = need_file(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def plain(name):
    return name.replace("\\", "")


# LEF

@dataclass
class LefPin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    rects: list = field(default_factory=list)  # (layer, x0, y0, x1, y1) in um


@dataclass
class LefMacro:
    name: str
    klass: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "INPUT" and pin.use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "OUTPUT" and pin.use not in ("POWER", "GROUND")]

    @property
    def is_block(self):
        return self.klass.startswith("BLOCK")

    @property
    def is_physical(self):
        return self.klass in ("CORE SPACER", "CORE WELLTAP", "ENDCAP") or self.klass.startswith("CORE ENDCAP")


class Library:
    """Routing layers of the technology LEF and the masters of the cell and macro LEFs."""

    def __init__(self):
        self.routing_layers = []
        self.macros = {}
        self.sites = {}

    def read(self, path):
        macro = None
        pin = None
        layer_block = None
        rect_layer = None
        in_obs = False
        skip_block = None
        site = None
        quoted = False
        with open_text(path) as stream:
            for number, line in enumerate(stream, 1):
                # Properties may hold quoted text over several lines, whose words are not statements
                if line.count('"') % 2:
                    quoted = not quoted
                    continue
                if quoted:
                    continue
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                key = words[0]
                if skip_block:
                    if key == "END" and len(words) > 1 and words[1] == skip_block:
                        skip_block = None
                    continue
                if site is not None:
                    if key == "SIZE":
                        self.sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END" and len(words) > 1 and words[1] == site:
                        site = None
                    continue
                if macro is None:
                    if key == "MACRO":
                        macro = LefMacro(words[1])
                    elif key == "LAYER" and len(words) == 2:
                        layer_block = words[1]
                    elif key == "TYPE" and layer_block and words[1] == "ROUTING" and layer_block not in self.routing_layers:
                        self.routing_layers.append(layer_block)
                    elif key == "END" and layer_block and len(words) > 1 and words[1] == layer_block:
                        layer_block = None
                    elif key in ("PROPERTYDEFINITIONS", "UNITS"):
                        skip_block = key
                    elif key == "SITE" and len(words) == 2:
                        site = words[1]
                    elif key in ("VIA", "VIARULE", "NONDEFAULTRULE") and len(words) >= 2:
                        skip_block = words[1]
                    continue
                if pin is not None:
                    if key == "END" and len(words) > 1 and words[1] == pin.name:
                        macro.pins[pin.name] = pin
                        pin = None
                    elif key == "DIRECTION":
                        pin.direction = words[1]
                    elif key == "USE":
                        pin.use = words[1]
                    elif key == "LAYER":
                        rect_layer = words[1]
                    elif key == "RECT":
                        pin.rects.append((rect_layer, *[float(value) for value in words[1:5]]))
                    continue
                if in_obs:
                    if key == "END":
                        in_obs = False
                    continue
                if key == "END" and len(words) > 1 and words[1] == macro.name:
                    self.macros[macro.name] = macro
                    macro = None
                elif key == "CLASS":
                    macro.klass = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise CheckError(f"{path}:{number}: unparsed SIZE line")
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "PIN":
                    pin = LefPin(plain(words[1]))
                elif key == "OBS":
                    in_obs = True
        if macro is not None or pin is not None:
            raise CheckError(f"{path}: ends inside a MACRO or PIN block")

    def master(self, name):
        if name not in self.macros:
            raise CheckError(f"master {name} is in no LEF that was read")
        return self.macros[name]

    def layer_index(self, name):
        if name not in self.routing_layers:
            raise CheckError(f"layer {name} is not a routing layer of the technology LEF")
        return self.routing_layers.index(name)


def read_library(paths):
    library = Library()
    for path in paths:
        library.read(path)
    if not library.routing_layers:
        raise CheckError("no routing layer found: the technology LEF is missing from the list")
    if not library.macros:
        raise CheckError("no MACRO found in the LEFs")
    return library


# DEF

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def transform(orient, width, height, x, y):
    """A point of a master (um, from its origin) in the placed instance's frame, for a DEF orientation."""
    return {
        "N": (x, y),
        "S": (width - x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }[orient]


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"
    region: str = ""


@dataclass
class PinPort:
    rects: list = field(default_factory=list)  # (layer, x0, y0, x1, y1) relative, DEF units
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    special: bool = False
    ports: list = field(default_factory=list)


HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "HISTORY"}
SKIPPED = {"VIAS", "SPECIALNETS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS",
           "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES", "SLOTS"}
COMPONENT_KEYS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "REGION", "WEIGHT", "HALO", "ROUTEHALO",
                  "PROPERTY", "EEQMASTER", "GENERATE", "MASKSHIFT"}
PIN_KEYS = {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER",
            "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
            "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
            "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}


def groups(words):
    """Split a statement's words at each '+' into (keyword, arguments)."""
    found = []
    for word in words:
        if word == "+":
            found.append([])
        elif found:
            found[-1].append(word)
    return [(group[0], group[1:]) for group in found if group]


def point(words, start):
    if words[start] != "(" or words[start + 3] != ")":
        raise ValueError("expected ( x y )")
    return int(float(words[start + 1])), int(float(words[start + 2]))


class Design:
    def __init__(self, path, library):
        self.path = Path(path)
        self.library = library
        self.name = ""
        self.units = 0
        self.die = None
        self.rows = []          # (x0, y0, x1, y1)
        self.components = {}
        self.pins = {}
        self.nets = {}          # net -> [(instance or "PIN", pin)]
        self.connection = {}    # (instance, pin) -> net; ports as ("PIN", port)
        self._read()

    def _read(self):
        section = None
        skipped = None
        statement = []
        statement_line = 0
        counts = {}
        with open_text(self.path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if skipped:
                    if words[0] == "END" and len(words) > 1 and words[1] == skipped:
                        skipped = None
                    continue
                if section:
                    if words[0] == "END" and len(words) == 2 and words[1] == section and not statement:
                        section = None
                        continue
                    for word in words:
                        if word.endswith(";") and word != ";":
                            statement.append(word[:-1])
                            word = ";"
                        if word == ";":
                            try:
                                self._statement(section, statement)
                            except (ValueError, IndexError, KeyError) as error:
                                raise CheckError(f"{self.path}:{statement_line}: unparsed {section} statement "
                                                 f"({error}): {' '.join(statement[:12])}")
                            counts[section] = counts.get(section, 0) + 1
                            statement = []
                        else:
                            if not statement:
                                statement_line = number
                            statement.append(word)
                    continue
                key = words[0]
                if key in ("COMPONENTS", "PINS", "NETS"):
                    section = key
                    counts[key] = 0
                elif key in SKIPPED:
                    skipped = key
                elif key in HEADER:
                    self._header(key, words, number)
                elif key == "END" and len(words) > 1 and words[1] == "DESIGN":
                    break
                else:
                    raise CheckError(f"{self.path}:{number}: unparsed line: {line.strip()[:80]}")
            else:
                raise CheckError(f"{self.path}: no END DESIGN, the file is cut short")
        if section or skipped:
            raise CheckError(f"{self.path}: section {section or skipped} has no END")
        if not self.units or not self.die:
            raise CheckError(f"{self.path}: no UNITS or DIEAREA")
        for key in ("COMPONENTS", "PINS", "NETS"):
            if not counts.get(key):
                raise CheckError(f"{self.path}: empty or missing {key} section")
        if not self.rows:
            raise CheckError(f"{self.path}: no ROW, so the core is unknown")

    def _header(self, key, words, number):
        try:
            if key == "DESIGN":
                self.name = words[1]
            elif key == "UNITS":
                self.units = int(words[3])
            elif key == "DIEAREA":
                (x0, y0), (x1, y1) = point(words, 1), point(words, 5)
                self.die = (x0, y0, x1, y1)
            elif key == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x = count_y = 1
                step_x = step_y = 0
                if len(words) > 6 and words[6] == "DO":
                    count_x, count_y = int(words[7]), int(words[9])
                    if len(words) > 10 and words[10] == "STEP":
                        step_x, step_y = int(words[11]), int(words[12])
                if words[2] not in self.library.sites:
                    raise ValueError(f"site {words[2]} is in no LEF that was read")
                site_width, site_height = (round(value * self.units) for value in self.library.sites[words[2]])
                width = step_x * (count_x - 1) + site_width
                height = step_y * (count_y - 1) + site_height
                self.rows.append((x, y, x + width, y + height))
        except (ValueError, IndexError) as error:
            raise CheckError(f"{self.path}:{number}: unparsed {key} line ({error})")

    def _statement(self, section, words):
        if not words or words[0] != "-":
            raise ValueError("a statement must start with '-'")
        if section == "COMPONENTS":
            component = Component(plain(words[1]), words[2])
            for key, arguments in groups(words[3:]):
                if key not in COMPONENT_KEYS:
                    raise ValueError(f"unknown component keyword {key}")
                if key in ("PLACED", "FIXED", "COVER"):
                    component.status = key
                    component.x, component.y = point(arguments, 0)
                    component.orient = arguments[4]
                    if component.orient not in ORIENTATIONS:
                        raise ValueError(f"orientation {component.orient}")
                elif key == "REGION":
                    component.region = arguments[0]
            self.components[component.name] = component
        elif section == "PINS":
            pin = Pin(plain(words[1]))
            port = None
            for key, arguments in groups(words[2:]):
                if key not in PIN_KEYS:
                    raise ValueError(f"unknown pin keyword {key}")
                if key == "NET":
                    pin.net = plain(arguments[0])
                elif key == "SPECIAL":
                    pin.special = True
                elif key == "DIRECTION":
                    pin.direction = arguments[0]
                elif key == "USE":
                    pin.use = arguments[0]
                elif key == "PORT":
                    port = PinPort()
                    pin.ports.append(port)
                elif key in ("LAYER", "PLACED", "FIXED", "COVER", "POLYGON", "VIA"):
                    if port is None:
                        port = PinPort()
                        pin.ports.append(port)
                    if key == "LAYER":
                        start = arguments.index("(")
                        (x0, y0), (x1, y1) = point(arguments, start), point(arguments, start + 4)
                        port.rects.append((arguments[0], x0, y0, x1, y1))
                    elif key in ("PLACED", "FIXED", "COVER"):
                        port.status = key
                        port.x, port.y = point(arguments, 0)
                        port.orient = arguments[4]
            self.pins[pin.name] = pin
        elif section == "NETS":
            name = plain(words[1])
            members = []
            index = 2
            while index < len(words) and words[index] != "+":
                if words[index] != "(":
                    raise ValueError(f"expected '(' in net {name}")
                close = words.index(")", index)
                instance, pin = words[index + 1], words[index + 2]
                members.append((plain(instance), plain(pin)))
                index = close + 1
            self.nets[name] = members
            for member in members:
                self.connection[member] = name

    # GEOMETRY

    def um(self, value):
        return value / self.units

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))

    def box(self, component):
        """Placed bounding box of an instance, DEF units."""
        master = self.library.master(component.master)
        width = round(master.width * self.units)
        height = round(master.height * self.units)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def pin_center(self, pin):
        """Centre of a port's first shape, DEF units."""
        for port in pin.ports:
            if port.status and port.rects:
                _, x0, y0, x1, y1 = port.rects[0]
                return port.x + (x0 + x1) / 2, port.y + (y0 + y1) / 2
        return None

    def side(self, x, y):
        """The die edge nearest to a point."""
        x0, y0, x1, y1 = self.die
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_pin_side(component, master):
    """The side of a placed macro that its signal pins face, by the majority of their shapes."""
    votes = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in master.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _, x0, y0, x1, y1 in pin.rects:
            corners = [transform(component.orient, master.width, master.height, x, y) for x, y in ((x0, y0), (x1, y1))]
            cx = sum(corner[0] for corner in corners) / 2
            cy = sum(corner[1] for corner in corners) / 2
            width, height = master.width, master.height
            if component.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            distances = {"west": cx, "east": width - cx, "south": cy, "north": height - cy}
            votes[min(distances, key=distances.get)] += 1
    if not any(votes.values()):
        raise CheckError(f"master {master.name} has no signal pin shapes")
    return max(votes, key=votes.get)


def read_settings(*paths):
    """Make variables of the flow's configuration files, later files overriding earlier ones."""
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\+?=|:=|\?=)\s*(.*?)\s*$")
    for path in paths:
        with open_text(path) as stream:
            for line in stream:
                if line.lstrip().startswith("#") or not line.strip():
                    continue
                match = pattern.match(line)
                if not match:
                    continue
                name, operator, value = match.groups()
                if operator == "+=" and name in settings:
                    settings[name] = f"{settings[name]} {value}"
                elif operator == "?=" and name in settings:
                    continue
                else:
                    settings[name] = value
    return settings
