"""Instances of a flat netlist (Verilog) or placed design (DEF), by cell name."""

import re

MACROS = {
    "fakeregfile_128x64": 4,
    "fakeram7_64x28": 4,
    "fakeram_256x128": 4,
    "fakeram7_256x34": 1,
    "fakeregfile_64x64": 8,
}
STANDARD = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, flags=re.S)
    if not body:
        raise NetlistError(f"{path}: no module body")
    cells = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first in KEYWORDS:
            continue
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement, flags=re.S)
        if not match:
            raise NetlistError(f"{path}: cannot read statement: {statement[:80]}")
        cells.append((match.group(2), match.group(1)))
    return cells


def read_def(path):
    cells = []
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif inside and words[:2] == ["END", "COMPONENTS"]:
            return cells
        elif inside and words[0] == "-":
            if len(words) < 3:
                raise NetlistError(f"{path}: cannot read component line: {line.strip()}")
            cells.append((words[1], words[2]))
    raise NetlistError(f"{path}: no complete COMPONENTS section")


def read_instances(path):
    if path.endswith(".def"):
        return read_def(path)
    return read_verilog(path)


def classify(cell):
    """Return (kind, flavour) of a cell: kind is macro, physical or standard."""
    if cell in MACROS:
        return "macro", None
    match = STANDARD.match(cell)
    if not match:
        raise NetlistError(f"unknown cell {cell}")
    if match.group(1).startswith(PHYSICAL):
        return "physical", match.group(2)
    return "standard", match.group(2)
