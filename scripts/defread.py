"""LEF and DEF readers shared by the layout checks."""

import argparse
import os
import re
import sys
from dataclasses import dataclass, field

PASS, FAIL, ERROR = 0, 1, 2

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Where an edge of a cell's own outline lands after the DEF orientation is applied
EDGE_AFTER_ORIENT = {
    "N":  {"N": "N", "S": "S", "E": "E", "W": "W"},
    "S":  {"N": "S", "S": "N", "E": "W", "W": "E"},
    "W":  {"N": "W", "S": "E", "E": "N", "W": "S"},
    "E":  {"N": "E", "S": "W", "E": "S", "W": "N"},
    "FN": {"N": "N", "S": "S", "E": "W", "W": "E"},
    "FS": {"N": "S", "S": "N", "E": "E", "W": "W"},
    "FE": {"N": "W", "S": "E", "E": "S", "W": "N"},
    "FW": {"N": "E", "S": "W", "E": "N", "W": "S"},
}


class ReadError(Exception):
    """A file that is missing, or text that the readers can't follow."""


# LEF

@dataclass
class Pin:
    direction: str = ""
    use: str = "SIGNAL"
    rects: list = field(default_factory=list)


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    source: str = ""
    pins: dict = field(default_factory=dict)

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_filler(self):
        return self.kind == "CORE SPACER"

    def signal_pins(self, direction=None):
        return [name for name, pin in self.pins.items()
                if pin.use not in ("POWER", "GROUND")
                and (direction is None or pin.direction == direction)]


@dataclass
class Library:
    macros: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)
    via_layers: dict = field(default_factory=dict)
    routing_layers: list = field(default_factory=list)
    files: list = field(default_factory=list)

    def layer_rank(self, layer):
        """Height of a routing layer, 1 for the lowest; None for one that is not known."""
        if layer in self.routing_layers:
            return self.routing_layers.index(layer) + 1
        match = re.fullmatch(r"M(\d+)", layer)
        if match and not self.routing_layers:
            return int(match.group(1))
        return None


LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')


def lef_tokens(text):
    for match in LEF_TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("#"):
            continue
        yield token


def skip_to(tokens, position, end):
    while position < len(tokens) and tokens[position] != end:
        position += 1
    return position + 1


def skip_block(tokens, position, name):
    """Skip to the token after 'END name'."""
    while position < len(tokens) - 1:
        if tokens[position] == "END" and tokens[position + 1] == name:
            return position + 2
        position += 1
    raise ReadError(f"no END {name}")


def read_macro(tokens, position, macro):
    while position < len(tokens):
        token = tokens[position]
        if token == "END":
            if tokens[position + 1] != macro.name:
                raise ReadError(f"macro {macro.name}: unexpected END {tokens[position + 1]}")
            return position + 2
        if token == "CLASS":
            end = skip_to(tokens, position, ";")
            macro.kind = " ".join(tokens[position + 1:end - 1])
            position = end
        elif token == "SIZE":
            macro.width = float(tokens[position + 1])
            macro.height = float(tokens[position + 3])
            position = skip_to(tokens, position, ";")
        elif token == "PIN":
            pin = Pin()
            pin_name = tokens[position + 1]
            macro.pins[pin_name] = pin
            position = read_pin(tokens, position + 2, pin_name, pin)
        elif token == "OBS":
            position = skip_to(tokens, position, "END")
        else:
            position = skip_to(tokens, position, ";")
    raise ReadError(f"macro {macro.name} has no END")


def read_pin(tokens, position, name, pin):
    layer = None
    while position < len(tokens):
        token = tokens[position]
        if token == "END":
            if tokens[position + 1] == name:
                return position + 2
            position += 1
        elif token == "DIRECTION":
            pin.direction = tokens[position + 1]
            position = skip_to(tokens, position, ";")
        elif token == "USE":
            pin.use = tokens[position + 1]
            position = skip_to(tokens, position, ";")
        elif token == "PORT":
            position += 1
        elif token == "LAYER":
            layer = tokens[position + 1]
            position = skip_to(tokens, position, ";")
        elif token == "RECT":
            end = skip_to(tokens, position, ";")
            values = [value for value in tokens[position + 1:end - 1] if value != "MASK"]
            coordinates = [float(value) for value in values[-4:]]
            pin.rects.append((layer, *coordinates))
            position = end
        else:
            position = skip_to(tokens, position, ";")
    raise ReadError(f"pin {name} has no END")


def read_lef(paths):
    library = Library()
    for path in paths:
        if not os.path.isfile(path):
            raise ReadError(f"LEF {path} not found")
        with open(path) as handle:
            tokens = list(lef_tokens(handle.read()))
        library.files.append(path)
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "MACRO":
                macro = Macro(tokens[position + 1], source=path)
                position = read_macro(tokens, position + 2, macro)
                library.macros[macro.name] = macro
            elif token == "SITE":
                name = tokens[position + 1]
                end = skip_block(tokens, position + 2, name)
                body = tokens[position + 2:end]
                if "SIZE" in body:
                    index = body.index("SIZE")
                    library.sites[name] = (float(body[index + 1]), float(body[index + 3]))
                position = end
            elif token == "LAYER":
                name = tokens[position + 1]
                end = skip_block(tokens, position + 2, name)
                body = tokens[position + 2:end]
                if "TYPE" in body and body[body.index("TYPE") + 1] == "ROUTING":
                    if name not in library.routing_layers:
                        library.routing_layers.append(name)
                position = end
            elif token == "VIA":
                name = tokens[position + 1]
                end = skip_block(tokens, position + 2, name)
                body = tokens[position + 2:end]
                library.via_layers[name] = {body[i + 1] for i, value in enumerate(body) if value == "LAYER"}
                position = end
            elif token in ("VIARULE", "NONDEFAULTRULE", "SPACING"):
                name = tokens[position + 1] if token != "SPACING" else "SPACING"
                position = skip_block(tokens, position + 2, name)
            elif token in ("PROPERTYDEFINITIONS", "UNITS"):
                position = skip_block(tokens, position + 1, token)
            elif token == "END" and tokens[position + 1] == "LIBRARY":
                break
            else:
                position = skip_to(tokens, position, ";")
    return library


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class DefPin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    special: bool = False
    layers: list = field(default_factory=list)
    location: tuple = None


@dataclass
class Net:
    name: str
    use: str = "SIGNAL"
    connections: list = field(default_factory=list)
    wire_layers: dict = field(default_factory=dict)
    vias: dict = field(default_factory=dict)


@dataclass
class Design:
    path: str
    name: str = ""
    dbu: int = 1000
    die: tuple = None
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    special_nets: dict = field(default_factory=dict)
    via_layers: dict = field(default_factory=dict)

    def microns(self, value):
        return value / self.dbu


DEF_TOKEN = re.compile(r'"[^"]*"|[()]|[^\s()]+')


def def_statements(handle):
    """Yield each DEF statement as a token list, and each 'END SECTION' line as one too."""
    pending = []
    for line in handle:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if not pending and stripped.startswith("END "):
            yield stripped.split()
            continue
        tokens = DEF_TOKEN.findall(stripped) if '"' in stripped or "(" in stripped else stripped.split()
        for token in tokens:
            if token == ";":
                yield pending
                pending = []
            elif token.endswith(";") and not token.startswith('"'):
                if token[:-1]:
                    pending.append(token[:-1])
                yield pending
                pending = []
            else:
                pending.append(token)
    if pending:
        raise ReadError(f"unfinished statement at the end of the file: {' '.join(pending[:8])}")


def points_of(tokens):
    values = []
    for token in tokens:
        if token in ("(", ")"):
            continue
        values.append(token)
    return values


def parse_component(tokens):
    component = Component(tokens[1], tokens[2])
    position = 3
    while position < len(tokens):
        if tokens[position] == "+" and position + 1 < len(tokens):
            keyword = tokens[position + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                if tokens[position + 2] != "(" or tokens[position + 5] != ")":
                    raise ReadError(f"component {component.name}: unreadable placement")
                component.status = keyword
                component.x = int(round(float(tokens[position + 3])))
                component.y = int(round(float(tokens[position + 4])))
                component.orient = tokens[position + 6]
                if component.orient not in ORIENTATIONS:
                    raise ReadError(f"component {component.name}: orientation {component.orient}")
                position += 7
                continue
            if keyword == "UNPLACED":
                component.status = "UNPLACED"
        position += 1
    return component


def parse_pin(tokens):
    pin = DefPin(tokens[1])
    position = 2
    while position < len(tokens):
        token = tokens[position]
        if token == "+" and position + 1 < len(tokens):
            keyword = tokens[position + 1]
            if keyword == "NET":
                pin.net = tokens[position + 2]
            elif keyword == "DIRECTION":
                pin.direction = tokens[position + 2]
            elif keyword == "USE":
                pin.use = tokens[position + 2]
            elif keyword == "SPECIAL":
                pin.special = True
            elif keyword in ("LAYER", "POLYGON"):
                pin.layers.append(tokens[position + 2])
            elif keyword == "VIA":
                pin.layers.append("VIA:" + tokens[position + 2])
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if pin.location is None:
                    if tokens[position + 2] != "(":
                        raise ReadError(f"pin {pin.name}: unreadable placement")
                    pin.location = (int(round(float(tokens[position + 3]))),
                                    int(round(float(tokens[position + 4]))))
            position += 2
            continue
        position += 1
    return pin


ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROUTE_WORDS_WITH_VALUE = {"MASK", "STYLE", "TAPERRULE", "SHAPE", "DO", "BY", "STEP"}


def parse_net(tokens):
    net = Net(tokens[1])
    position = 2
    while position < len(tokens) and tokens[position] != "+":
        if tokens[position] == "(":
            end = tokens.index(")", position)
            inside = tokens[position + 1:end]
            if len(inside) < 2:
                raise ReadError(f"net {net.name}: unreadable connection")
            net.connections.append((inside[0], inside[1]))
            position = end + 1
        else:
            position += 1

    in_route = False
    layer = None
    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
            if keyword in ROUTE_STARTS:
                in_route = True
                layer = tokens[position + 2]
                net.wire_layers[layer] = net.wire_layers.get(layer, 0) + 1
                position += 3
                continue
            if in_route and keyword in ("SHAPE", "MASK"):
                position += 3
                continue
            in_route = False
            if keyword == "USE":
                net.use = tokens[position + 2]
            position += 2
            continue
        if not in_route:
            position += 1
            continue
        if token == "NEW":
            layer = tokens[position + 1]
            net.wire_layers[layer] = net.wire_layers.get(layer, 0) + 1
            position += 2
        elif token == "(":
            position = tokens.index(")", position) + 1
        elif token in ("RECT", "VIRTUAL"):
            position = tokens.index(")", position) + 1
        elif token in ROUTE_WORDS_WITH_VALUE:
            position += 2
        elif token in ORIENTATIONS or token == "TAPER" or token == "*" or re.fullmatch(r"-?[\d.]+", token):
            position += 1
        else:
            net.vias[token] = net.vias.get(token, 0) + 1
            position += 1
    return net


def parse_via(tokens):
    name = tokens[1]
    layers = set()
    for position, token in enumerate(tokens):
        if token == "+" and position + 1 < len(tokens):
            keyword = tokens[position + 1]
            if keyword == "LAYERS":
                layers.update(tokens[position + 2:position + 5])
            elif keyword in ("RECT", "POLYGON"):
                layers.add(tokens[position + 2])
    return name, layers


def read_def(path, keep_routes=True):
    if not os.path.isfile(path):
        raise ReadError(f"DEF {path} not found")
    design = Design(path)
    section = None
    with open(path) as handle:
        for tokens in def_statements(handle):
            if not tokens:
                continue
            head = tokens[0]
            if head == "END":
                if len(tokens) > 1 and tokens[1] == "DESIGN":
                    break
                section = None
                continue
            if section is None:
                if head == "DESIGN":
                    design.name = tokens[1]
                elif head == "UNITS":
                    design.dbu = int(tokens[3])
                elif head == "DIEAREA":
                    values = [int(round(float(value))) for value in points_of(tokens[1:])]
                    xs, ys = values[0::2], values[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    design.rows.append(tokens[1:])
                elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                              "REGIONS", "GROUPS", "FILLS", "PINPROPERTIES", "NONDEFAULTRULES",
                              "PROPERTYDEFINITIONS", "STYLES", "SLOTS", "SCANCHAINS"):
                    section = head
                continue
            if head != "-":
                raise ReadError(f"unexpected statement in {section}: {' '.join(tokens[:8])}")
            if section == "COMPONENTS":
                component = parse_component(tokens)
                design.components[component.name] = component
            elif section == "PINS":
                pin = parse_pin(tokens)
                design.pins[pin.name] = pin
            elif section == "NETS":
                net = parse_net(tokens)
                if not keep_routes:
                    net.wire_layers, net.vias = {}, {}
                design.nets[net.name] = net
            elif section == "SPECIALNETS":
                net = parse_net(tokens)
                design.special_nets[net.name] = net
            elif section == "VIAS":
                name, layers = parse_via(tokens)
                design.via_layers[name] = layers
    if design.die is None:
        raise ReadError(f"{path} has no DIEAREA")
    return design


def core_box(design, library):
    """The core as the bounding box of the rows, as OpenROAD takes it from a DEF."""
    if not design.rows:
        raise ReadError(f"{design.path} has no rows")
    boxes = []
    for row in design.rows:
        site, x, y = row[1], int(row[2]), int(row[3])
        if site not in library.sites:
            raise ReadError(f"site {site} is in no LEF given")
        site_width, site_height = (round(value * design.dbu) for value in library.sites[site])
        count_x, count_y, step_x, step_y = 1, 1, site_width, site_height
        if "DO" in row:
            index = row.index("DO")
            count_x, count_y = int(row[index + 1]), int(row[index + 3])
            if "STEP" in row:
                step_x, step_y = int(row[index + 5]), int(row[index + 6])
        width = (count_x - 1) * step_x + site_width if count_x > 0 else 0
        height = (count_y - 1) * step_y + site_height if count_y > 1 else site_height
        boxes.append((x, y, x + width, y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def box_of(component, macro, dbu):
    """The placed outline of a component in DEF units."""
    width, height = round(macro.width * dbu), round(macro.height * dbu)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def master_of(component, library):
    macro = library.macros.get(component.master)
    if macro is None:
        raise ReadError(f"master {component.master} of {component.name} is in no LEF given")
    return macro


def area_um2(box, dbu):
    return (box[2] - box[0]) * (box[3] - box[1]) / dbu / dbu


def content_area(design, library, skip_masters=()):
    """Area of every cell, tap and macro but fill and decap, in um2, as (cells, macros)."""
    cells = macros = 0.0
    for component in design.components.values():
        if component.master in skip_masters:
            continue
        macro = master_of(component, library)
        if macro.is_filler:
            continue
        if macro.is_block:
            macros += macro.area
        else:
            cells += macro.area
    return cells, macros


def utilization(design, library, blocks=(), partition=None):
    """Cells, taps and macros over the core, in percent, with the partitions counted flat.

    Gives (percent, cell area, macro area, core area, partition instances)."""
    core_area = area_um2(core_box(design, library), design.dbu)
    cells, macros = content_area(design, library, skip_masters=set(blocks))
    instances = [c for c in design.components.values() if c.master in blocks]
    if instances:
        if partition is None:
            raise ReadError("the top is counted flat, so the partition's DEF is needed")
        part_cells, part_macros = content_area(partition, library)
        cells += len(instances) * part_cells
        macros += len(instances) * part_macros
    return 100.0 * (cells + macros) / core_area, cells, macros, core_area, len(instances)


def add_partition_view(partition, library, masters):
    """Give a hardened block the outline and ports of its own DEF where no LEF was given.

    A LEF that was given must have the DEF's outline, since the top was placed with it; a fault
    is returned as text."""
    if partition.name not in masters:
        raise ReadError(f"partition DEF holds {partition.name}, not one of {', '.join(masters)}")
    die = partition.die
    width = (die[2] - die[0]) / partition.dbu
    height = (die[3] - die[1]) / partition.dbu
    macro = library.macros.get(partition.name)
    if macro is None:
        macro = Macro(partition.name, kind="BLOCK", width=width, height=height, source=partition.path)
        for pin in partition.pins.values():
            macro.pins[pin.name] = Pin(direction=pin.direction, use=pin.use)
        library.macros[partition.name] = macro
        print(f"note: {partition.name} outline {width:.3f} x {height:.3f} um taken from {partition.path}")
        return None
    if abs(macro.width - width) > 0.001 or abs(macro.height - height) > 0.001:
        return (f"the top was placed with a {partition.name} abstract of {macro.width:.3f} x {macro.height:.3f} um "
                f"({macro.source}), but the partition's DEF has a die of {width:.3f} x {height:.3f} um")
    print(f"note: {partition.name} abstract {macro.source} matches the outline of {partition.path}")
    return None


def default_lefs():
    """The kit's technology and cell LEFs and the project's SRAM abstracts."""
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise ReadError("neither PLATFORM_DIR nor FLOW_HOME is set, and no --lef was given")
        platform = os.path.join(flow_home, "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    lefs += [os.path.join(root, "views", f"{name}.lef") for name in ("sram_2p_128x64", "sram_1p_256x64")]
    return lefs


def finish(name, failures, figures, notes=()):
    """Print the notes and the verdict line, and give the exit status."""
    for note in notes:
        print(f"note: {note}")
    verdict = "FAIL" if failures else "PASS"
    text = "; ".join(figures)
    if failures:
        text = "failed " + ", ".join(failures) + ("; " + text if text else "")
    print(f"CHECK {name}: {verdict} {text}".rstrip())
    return FAIL if failures else PASS


def could_not_run(name, reason):
    print(f"CHECK {name}: FAIL could not run: {reason}")
    return ERROR


class Arguments(argparse.ArgumentParser):
    """Command line whose faults end as a failure to run, with the verdict line."""

    def error(self, message):
        raise ReadError(f"bad arguments: {message}")


def main_guard(name, function):
    """Run a check; any fault of reading or of the script itself is a failure to run."""
    try:
        status = function()
    except ReadError as error:
        status = could_not_run(name, str(error))
    except Exception as error:
        status = could_not_run(name, f"{type(error).__name__}: {error}")
    sys.exit(status)
