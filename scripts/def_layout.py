"""Cells, pins and net connections of a placed DEF, for the layout scripts."""

import re
from dataclasses import dataclass, field


@dataclass
class Cell:
    name: str
    master: str
    x: float
    y: float
    status: str


@dataclass
class Layout:
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    cells: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read(path, with_nets=True):
    """Reads the parts of a DEF that the scripts use. Special nets and wiring are skipped."""
    layout = Layout()
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout.die = tuple(value / layout.units for value in numbers[:4])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("NETS ") and with_nets:
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                statement = ""
                continue
            # Only the connections of a net are kept, not its wiring
            if section == "nets" and "+" in statement:
                if line.rstrip().endswith(";"):
                    statement = statement.split("+", 1)[0] + ";"
                else:
                    continue
            else:
                statement += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "components":
                match = COMPONENT.match(statement)
                place = PLACEMENT.search(statement)
                if match and place:
                    name = unescape(match.group(1))
                    layout.cells[name] = Cell(name, match.group(2), int(place.group(2)) / layout.units,
                                              int(place.group(3)) / layout.units, place.group(1))
            elif section == "pins":
                match = re.match(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
                place = PLACEMENT.search(statement)
                if match:
                    xy = (int(place.group(2)) / layout.units, int(place.group(3)) / layout.units) if place else None
                    layout.pins[unescape(match.group(1))] = (unescape(match.group(2)), xy)
            elif section == "nets":
                head = statement.split("+", 1)[0]
                match = re.match(r"^\s*-\s+(\S+)(.*)$", head, re.S)
                if match:
                    layout.nets[unescape(match.group(1))] = [
                        (unescape(owner), unescape(pin)) for owner, pin in CONNECTION.findall(match.group(2))]
            statement = ""
    return layout


def read_lef_pins(paths):
    """Output pins and sizes of the masters in LEF files: ({master: {pin, ...}}, {master: (width, height)})."""
    outputs = {}
    sizes = {}
    for path in paths:
        master = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif master and words[0] == "SIZE" and len(words) >= 4:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin = unescape(words[1])
                elif master and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs, sizes


def connectivity(layout, outputs):
    """Driver of each net and the nets that each cell reads, from the masters' output pins."""
    driver = {}
    reads = {}
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                driver.setdefault(net, ("PIN", pin))
                continue
            cell = layout.cells.get(owner)
            if cell is None:
                continue
            if pin in outputs.get(cell.master, ()):
                driver[net] = (owner, pin)
            else:
                reads.setdefault(owner, []).append(net)
    return driver, reads
