import bisect
import gzip
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    # A simple attribute may end at the line without its semicolon.
    return text.replace("\\\n", " ").replace("\n", " ;\n")


def parse(path):
    tokens = TOKEN.findall(read_text(path))
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position] != value:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise LibertyError(f"{path}: expected '{value}', found '{found}' at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] not in (",", ";"):
                values.append(tokens[position].strip('"'))
            position += 1
        expect(")")
        return values

    def body(group):
        nonlocal position
        while position < len(tokens):
            name = tokens[position]
            if name == ";":
                position += 1
                continue
            if name == "}":
                position += 1
                return group
            position += 1
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    value.append(tokens[position].strip('"'))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif following == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(body(Group(name, values)))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes[name] = values
            else:
                raise LibertyError(f"{path}: unparsed statement '{name} {following}' at token {position}")
        raise LibertyError(f"{path}: file ends inside group {group.kind}")

    while position < len(tokens) and tokens[position] == ";":
        position += 1
    if position >= len(tokens) or tokens[position] != "library":
        raise LibertyError(f"{path}: no library group")
    position += 1
    library_args = arguments()
    expect("{")
    library = body(Group("library", library_args))
    return library


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    def __init__(self, group, templates, scale):
        template = templates.get(group.args[0] if group.args else "", {})
        first = group.attributes.get("index_1") or template.get("index_1")
        second = group.attributes.get("index_2") or template.get("index_2")
        rows = group.attributes.get("values")
        if first is None or rows is None:
            raise LibertyError(f"table {group.kind} without index or values")
        self.first = numbers(first[0])
        self.second = numbers(second[0]) if second else [0.0]
        self.values = [numbers(row) for row in rows]
        if len(self.values) == 1 and len(self.first) > 1 and len(self.values[0]) == len(self.first) and not second:
            self.values = [[value] for value in self.values[0]]
        self.first_scale, self.second_scale, self.value_scale = scale

    def at(self, first, second):
        first /= self.first_scale
        second /= self.second_scale
        return interpolate(self.first, self.second, self.values, first, second) * self.value_scale


def bracket(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    return index, index + 1, (value - low) / (high - low)


def interpolate(first_axis, second_axis, values, first, second):
    i0, i1, fi = bracket(first_axis, first)
    j0, j1, fj = bracket(second_axis, second)
    low = values[i0][j0] + (values[i0][j1] - values[i0][j0]) * fj
    high = values[i1][j0] + (values[i1][j1] - values[i1][j0]) * fj
    return low + (high - low) * fi


class Library:
    """Cells with area, pin directions and capacitance, and timing in ps and fF."""

    def __init__(self):
        self.cells = {}

    def add(self, path):
        library = parse(path)
        time_scale = 1000.0 if library.attributes.get("time_unit", "1ps").strip('"') == "1ns" else 1.0
        load_unit = library.attributes.get("capacitive_load_unit", ["1", "ff"])
        cap_scale = 1000.0 if load_unit[-1].lower() == "pf" else 1.0
        templates = {}
        for kind in ("lu_table_template", "power_lut_template"):
            for template in library.find(kind):
                templates[template.args[0]] = template.attributes
        for cell in library.find("cell"):
            pins = {}
            for pin in cell.find("pin") + cell.find("bus"):
                entry = {
                    "direction": pin.attributes.get("direction", ""),
                    "capacitance": float(pin.attributes.get("capacitance", "0") or 0) * cap_scale,
                    "timing": [],
                    "clock": pin.attributes.get("clock", "") == "true",
                }
                for timing in pin.find("timing"):
                    arc = {"related": timing.attributes.get("related_pin", "").strip('"'),
                           "type": timing.attributes.get("timing_type", "combinational"), "tables": {}}
                    for table in timing.groups:
                        if "values" not in table.attributes:
                            continue
                        if table.kind.endswith("constraint"):
                            scale = (time_scale, time_scale, time_scale)
                        else:
                            scale = (time_scale, 1.0 / cap_scale, time_scale)
                        arc["tables"][table.kind] = Table(table, templates, scale)
                    entry["timing"].append(arc)
                pins[pin.args[0]] = entry
            self.cells[cell.args[0]] = {"area": float(cell.attributes.get("area", "0")), "pins": pins}
        return library

    def pin(self, master, name):
        cell = self.cells.get(master)
        if cell is None:
            raise LibertyError(f"no Liberty for {master}")
        if name in cell["pins"]:
            return cell["pins"][name]
        base = name.split("[")[0]
        if base in cell["pins"]:
            return cell["pins"][base]
        raise LibertyError(f"no pin {name} on {master}")

    def arc(self, master, pin, related=None, kind=None):
        for arc in self.pin(master, pin)["timing"]:
            if (related is None or arc["related"] == related) and (kind is None or arc["type"] == kind):
                return arc
        raise LibertyError(f"no {kind or 'delay'} arc to {master}/{pin}")

    def delay(self, master, slew, load):
        """Mean of rise and fall delay and output slew of a one-input cell."""
        arc = self.arc(master, "Y", "A")
        tables = arc["tables"]
        delay = (tables["cell_rise"].at(slew, load) + tables["cell_fall"].at(slew, load)) / 2
        out = (tables["rise_transition"].at(slew, load) + tables["fall_transition"].at(slew, load)) / 2
        return delay, out

    def hold(self, master, pin, data_slew, clock_slew):
        best = None
        for arc in self.pin(master, pin)["timing"]:
            if arc["type"] != "hold_rising":
                continue
            for kind in ("rise_constraint", "fall_constraint"):
                if kind in arc["tables"]:
                    value = arc["tables"][kind].at(data_slew, clock_slew)
                    best = value if best is None else max(best, value)
        if best is None:
            raise LibertyError(f"no hold arc on {master}/{pin}")
        return best


def scan_pins(path, cells):
    """Pin directions and capacitance of every cell, read line by line for the large files."""
    opener = gzip.open if path.endswith(".gz") else open
    cap_scale = 1.0
    cell = pin = None
    depth = 0
    pin_depth = cell_depth = -1
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("capacitive_load_unit") and "pf" in text.lower():
                cap_scale = 1000.0
            match = re.match(r"(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
            if match:
                if match.group(1) == "cell":
                    cell = cells.setdefault(match.group(2), {"area": 0.0, "pins": {}})
                    cell_depth = depth
                elif cell is not None and pin is None:
                    pin = cell["pins"].setdefault(match.group(2), {"direction": "", "capacitance": 0.0})
                    pin_depth = depth
            elif cell is not None and pin is None and text.startswith("area"):
                cell["area"] = float(text.split(":")[1].strip(" ;"))
            elif pin is not None and depth == pin_depth + 1:
                if text.startswith("direction"):
                    pin["direction"] = text.split(":")[1].strip(" ;")
                elif text.startswith("capacitance"):
                    pin["capacitance"] = float(text.split(":")[1].strip(" ;")) * cap_scale
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if depth != 0:
        raise LibertyError(f"{path}: braces do not balance, file cut short")
