# Flat netlist reader

import re
from pathlib import Path


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.read(Path(path).read_text())

    def read(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("module", "endmodule", "wire", "supply0", "supply1"):
                continue
            if keyword in ("input", "output", "inout"):
                self.read_port(keyword, words[1])
            elif keyword == "assign":
                target, source = words[1].split("=", 1)
                self.assigns.append((target.strip(), source.strip()))
            else:
                self.read_instance(statement)

    def read_port(self, direction, text):
        match = re.match(r"(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)", text.strip())
        high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def read_instance(self, statement):
        master, rest = statement.split(None, 1)
        name, rest = identifier(rest)
        rest = rest.strip()
        if not rest.startswith("("):
            raise ValueError(f"cannot read the statement: {statement[:120]}")
        connections = {}
        index = 1
        while True:
            match = re.compile(r"\s*\.(\w+)\s*\(").match(rest, index)
            if not match:
                break
            pin = match.group(1)
            index = match.end()
            net, index = connection(rest, index)
            if net:
                connections[pin] = net
            comma = re.compile(r"\s*,").match(rest, index)
            if comma:
                index = comma.end()
        self.instances[name] = (master, connections)


def statements(text):
    # Split at semicolons outside escaped identifiers.
    found = []
    start = 0
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            found.append(text[start:index].strip())
            start = index + 1
        index += 1
    return found


def identifier(text):
    text = text.lstrip()
    if text.startswith("\\"):
        end = 0
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[1:end], text[end:]
    match = re.match(r"[\w$]+(?:\[\d+\])?", text)
    return match.group(0), text[match.end():]


def connection(text, index):
    # Read a net up to the closing parenthesis of its pin.
    net = []
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            net.append(text[index + 1:end])
            index = end
            continue
        if char == ")":
            return "".join(net).strip(), index + 1
        net.append(char)
        index += 1
    raise ValueError("unterminated pin connection")


class Cells:
    """Pin directions and simple functions of the cell models."""

    def __init__(self, paths):
        self.inputs = {}
        self.outputs = {}
        self.inverting = {}
        for path in paths:
            self.read(Path(path).read_text())

    def read(self, text):
        for match in re.finditer(r"^module\s+(\S+?)\s*(?:#\s*\(.*?\)\s*)?\((.*?)^endmodule", text, re.M | re.S):
            name, body = match.groups()
            inputs = re.findall(r"\binput\s+(?:wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body)
            outputs = re.findall(r"\boutput\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body)
            self.inputs[name] = inputs
            self.outputs[name] = outputs
            if len(inputs) == 1 and len(outputs) == 1 and "always" not in body:
                self.inverting[name] = "~" in body

    def single_input(self, master):
        return master in self.inverting
