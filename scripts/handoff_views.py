# Hand-off view readers

import bisect
import re
from pathlib import Path


class ViewError(Exception):
    pass


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    matches = list(TOKEN.finditer(text))
    tokens = [match.group() for match in matches]
    breaks = [index for index, character in enumerate(text) if character == "\n"]
    lines = [bisect.bisect_left(breaks, match.start()) for match in matches]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: the file ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ViewError(f"{path}: expected '{expected}' near token {position}, found '{token}'")
        position += 1
        return token

    def arguments():
        values = []
        take("(")
        while tokens[position] != ")":
            token = take()
            if token != ",":
                values.append(unquote(token))
        take(")")
        return values

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            if tokens[position] == ":":
                # A simple attribute may end at its line instead of a semicolon.
                line = lines[position]
                take(":")
                value = []
                while tokens[position] not in (";", "}") and lines[position] == line:
                    value.append(unquote(take()))
                if tokens[position] == ";":
                    take(";")
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    take("{")
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        take(";")
                    group.complex.setdefault(name, []).append(values)
            else:
                raise ViewError(f"{path}: cannot read the statement at '{name}'")

    kind = take()
    values = arguments()
    take("{")
    library = Group(kind, values)
    body(library)
    if library.kind != "library":
        raise ViewError(f"{path}: not a Liberty library")
    return library


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values

    def lookup(self, point):
        if not self.variables:
            return self.values[0][0]
        coordinates = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise ViewError(f"no value given for the table variable {variable}")
            coordinates.append((index, point[variable]))
        if len(coordinates) == 1:
            index, x = coordinates[0]
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(index, row, x)
        (index_1, x), (index_2, y) = coordinates
        column = [interpolate(index_2, row, y) for row in self.values]
        return interpolate(index_1, column, x)

    def points(self):
        """Every index point of the table, as variable to value."""
        if not self.variables:
            return [{}]
        if len(self.variables) == 1:
            return [{self.variables[0]: x} for x in self.indices[0]]
        return [{self.variables[0]: x, self.variables[1]: y} for x in self.indices[0] for y in self.indices[1]]


def interpolate(index, values, x):
    """Linear in each segment, and extended from the end segments."""
    if len(index) == 1:
        return values[0]
    slot = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[slot], index[slot + 1]
    v0, v1 = values[slot], values[slot + 1]
    return v0 + (v1 - v0) * (x - x0) / (x1 - x0)


class Model:
    """One cell of a timing model: its ports and arcs with their tables."""

    def __init__(self, path, cell_name):
        self.path = path
        library = read_liberty(path)
        self.library = library
        self.templates = {}
        for template in library.find("lu_table_template"):
            variables = [template.attributes[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in template.attributes]
            indices = [numbers(template.complex[f"index_{n}"][0][0]) for n in range(1, len(variables) + 1)]
            self.templates[template.args[0]] = (variables, indices)
        cells = library.find("cell", cell_name)
        if not cells:
            raise ViewError(f"{path}: no cell {cell_name}")
        self.cell = cells[0]
        self.area = float(self.cell.attributes.get("area", "nan"))
        self.supplies = [pin.args[0] for pin in self.cell.find("pg_pin")]
        self.voltage = float(library.attributes.get("nom_voltage", "nan"))
        self.temperature = float(library.attributes.get("nom_temperature", "nan"))
        self.ports = {}
        self.arcs = []
        for pin in self.collect_pins(self.cell):
            name = pin.args[0]
            self.ports[name] = {
                "direction": pin.attributes.get("direction", ""),
                "clock": pin.attributes.get("clock", "false") == "true",
            }
            for timing in pin.find("timing"):
                tables = {}
                for table in timing.groups:
                    tables[table.kind] = self.table(table)
                self.arcs.append({
                    "pin": name,
                    "related": timing.attributes.get("related_pin", ""),
                    "type": timing.attributes.get("timing_type", "combinational"),
                    "early": "sdf_cond" in timing.attributes,
                    "tables": tables,
                })

    def collect_pins(self, group):
        pins = []
        for child in group.groups:
            if child.kind == "pin":
                pins.append(child)
            elif child.kind == "bus":
                pins.extend(self.collect_pins(child))
        return pins

    def table(self, group):
        template = group.args[0] if group.args else "scalar"
        variables, indices = self.templates.get(template, ([], []))
        indices = list(indices)
        for n in range(len(variables)):
            if f"index_{n + 1}" in group.complex:
                indices[n] = numbers(group.complex[f"index_{n + 1}"][0][0])
        rows = [numbers(row) for row in group.complex.get("values", [[]])[0]]
        if not rows or not rows[0]:
            raise ViewError(f"{self.path}: a table of template {template} has no values")
        if len(variables) == 2 and (len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows)):
            raise ViewError(f"{self.path}: a table of template {template} does not match its indices")
        return Table(variables, indices, rows)

    def find_arcs(self, pin, related=None, kind=None, early=None):
        return [arc for arc in self.arcs
                if arc["pin"] == pin
                and (related is None or arc["related"] == related)
                and (kind is None or arc["type"] == kind)
                and (early is None or arc["early"] == early)]


# DEF

def read_def_ports(path):
    """Signal and supply ports of a DEF, as name to direction and use."""
    ports = {}
    in_pins = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            if not in_pins:
                if line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (\S+)", entry)
            if match:
                name = match.group(1).replace("\\", "")
                direction = re.search(r"\+ DIRECTION (\w+)", entry)
                use = re.search(r"\+ USE (\w+)", entry)
                ports[name] = {
                    "direction": direction.group(1).lower() if direction else "",
                    "use": use.group(1).lower() if use else "signal",
                }
            entry = ""
    if not ports:
        raise ViewError(f"{path}: no PINS section")
    return ports


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)
