# ============================================================================
# own_layout.py  routed DEF and LEF reading for the own checks
# ============================================================================

import re
import sys

# Hold repair names every buffer it inserts hold<number>, in the flow and in
# the partition's repair after routing.
HOLD_BUFFER   = re.compile(r"hold\d+$")
SLVT_CELL     = re.compile(r"_SL$")
NO_LOGIC      = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
            elif master and words[:2] == ["END", master]:
                master = None
    if not sizes:
        raise CheckError("no MACRO with a SIZE in the LEF files")
    return sizes


class Layout:
    """Components and core rows of one DEF."""

    def __init__(self, path):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read DEF {path}: {error.strerror}")
        header = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
        if not header or not units:
            raise CheckError(f"{path}: no DESIGN or UNITS line")
        self.design = header.group(1)
        self.dbu = float(units.group(1))

        self.rows = []
        for match in re.finditer(r"^ROW\s+(.*);", text, re.M):
            words = match.group(1).split()
            if len(words) < 10 or words[5] != "DO" or words[7] != "BY":
                raise CheckError(f"{path}: unparsed ROW line: {match.group(0)}")
            x, y, count, step = int(words[2]), int(words[3]), int(words[6]), int(words[10])
            self.rows.append((x, y, x + count * step, y))
        if not self.rows:
            raise CheckError(f"{path}: no ROW lines")

        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise CheckError(f"{path}: no COMPONENTS section")
        self.components = []
        for statement in section.group(2).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 3:
                raise CheckError(f"{path}: unparsed component: {statement.strip()[:80]}")
            self.components.append((words[1].replace("\\", ""), words[2]))
        if len(self.components) != int(section.group(1)):
            raise CheckError(f"{path}: {len(self.components)} components read, {section.group(1)} declared")

    def core_area(self, row_height):
        """Area of the bounding box of the rows, as the layout tool takes the core."""
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[2] for row in self.rows)
        y1 = max(row[3] for row in self.rows) + row_height * self.dbu
        return (x1 - x0) * (y1 - y0) / self.dbu ** 2


class Cells:
    """Standard cells of a level that carry logic, by area, its spares and its macros."""

    def __init__(self, layout, sizes, blocks=(), spare_prefix=None):
        self.logic = []
        self.spares = []
        self.macros = []
        self.blocks = []
        for name, master in layout.components:
            if master in blocks:
                self.blocks.append((name, master))
                continue
            if master not in sizes:
                raise CheckError(f"{layout.path}: no LEF size for {master} ({name})")
            width, height = sizes[master]
            if not STANDARD_CELL.search(master):
                self.macros.append((name, master, width * height))
            elif spare_prefix and name.startswith(f"{spare_prefix}_"):
                self.spares.append((name, master, width * height))
            elif not NO_LOGIC.match(master):
                self.logic.append((name, master, width * height))
        if not self.logic:
            raise CheckError(f"{layout.path}: no logic cells")

    def area(self, cells=None):
        return sum(cell[2] for cell in (self.logic if cells is None else cells))


def finish(name, passed, text):
    verdict = "PASS" if passed else "FAIL"
    print(f"{name:<26} {verdict}  {text}")
    return 0 if passed else 1


def run(name, body):
    try:
        return body()
    except CheckError as error:
        print(f"{name:<26} FAIL  cannot run: {error}")
        return 1
