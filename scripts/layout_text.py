# LEF and DEF text reader

import re

CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
ATTRIBUTE = re.compile(r"\s\+\s")


class ReadError(Exception):
    pass


class Library:
    """Cell masters with their class and pin directions, and the layers of every via, from LEF files."""

    def __init__(self, paths):
        self.masters = {}
        self.via_layers = {}
        self.routing_layers = set()
        for path in paths:
            self._read(path)
        if not self.masters:
            raise ReadError(f"no MACRO in {', '.join(paths)}")

    def _read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error}")

        # Collect the routing layers
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
            if re.search(r"^\s*TYPE\s+ROUTING\b", body, re.M | re.I):
                self.routing_layers.add(name)

        # Collect the layers of each via
        for name, body in re.findall(r"^\s*VIA\s+(\S+).*?$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
            self.via_layers[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)

        # Collect each master's class and pin directions
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                pins[pin] = direction.group(1) if direction else "INPUT"
            self.masters[name] = {"class": kind.group(1) if kind else "CORE", "pins": pins}


class DefText:
    """The sections of a DEF, kept as text and split into statements on demand."""

    def __init__(self, path):
        try:
            self.text = open(path).read()
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error}")
        self.path = path
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", self.text, re.M)
        if units is None:
            raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))

    def statements(self, section, required=True):
        """The statements of a section as text, without the leading dash and the closing semicolon."""
        start = re.search(rf"^\s*{section} (\d+) ;", self.text, re.M)
        if start is None:
            if required:
                raise ReadError(f"{self.path}: no {section} section")
            return []
        end = self.text.find(f"\nEND {section}", start.end())
        if end < 0:
            raise ReadError(f"{self.path}: {section} section has no end")
        body = self.text[start.end():end].strip()
        statements = [part.strip() for part in re.split(r";\s*\n", body) if part.strip()]
        if statements and statements[-1].endswith(";"):
            statements[-1] = statements[-1][:-1].rstrip()
        declared = int(start.group(1))
        if len(statements) != declared or any(not part.startswith("- ") for part in statements):
            raise ReadError(f"{self.path}: {section} declares {declared} statements, {len(statements)} read")
        return statements

    def components(self):
        """Instance name to (master, status, x, y, orientation)."""
        cells = {}
        for statement in self.statements("COMPONENTS"):
            fields = statement.split(None, 3)
            if len(fields) < 3:
                raise ReadError(f"{self.path}: unreadable component {statement[:60]}")
            place = PLACEMENT.search(statement)
            cells[fields[1]] = (fields[2],) + (place.groups() if place else ("UNPLACED", None, None, None))
        return cells

    def nets(self, section="NETS"):
        """Net name to (connections, attribute text) of every statement in a net section."""
        nets = {}
        for statement in self.statements(section, required=section == "NETS"):
            name = statement.split(None, 2)[1]
            cut = ATTRIBUTE.search(statement)
            head = statement if cut is None else statement[:cut.start()]
            rest = "" if cut is None else statement[cut.start():]
            nets[name] = (tuple(CONNECTION.findall(head)), rest)
        return nets
