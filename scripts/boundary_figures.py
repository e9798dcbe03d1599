import re

# FIGURES OF ONE SESSION
FIGURE_LINE = re.compile(r"(setup|hold|late|early)\t(\w+)\t(none|-?\d+\.\d+)\t(\S+)\t(\S+)\t(\d+)")
BIT_LINE = re.compile(r"bit\t(setup|hold|late|early)\t(\S+)\t(-?\d+\.\d+)")
REGISTERS_LINE = re.compile(r"registers\t(\S+)\t(none|-?\d+\.\d+)\t(none|-?\d+\.\d+)\t(\d+)")


class FiguresError(Exception):
    pass


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def number(text):
    return None if text == "none" else float(text)


def read_figures(path):
    """The corner, buses, figures, bit figures and register windows of one boundary timing session."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise FiguresError(f"cannot read {path}: {error.strerror}")
    figures = {}
    bits = {}
    buses = {}
    registers = {}
    corner = None
    ended = False
    for line_number, line in enumerate(lines, 1):
        if ended:
            raise FiguresError(f"{path}:{line_number}: text after the end line")
        fields = line.split("\t")
        figure = FIGURE_LINE.fullmatch(line)
        bit = BIT_LINE.fullmatch(line)
        window = REGISTERS_LINE.fullmatch(line)
        if figure:
            kind, bus, value, port, other, covered = figure.groups()
            figures[(bus, kind)] = (number(value), int(covered), port, other)
        elif bit:
            kind, port, value = bit.groups()
            bits.setdefault((bus_of(port), kind), {})[port] = float(value)
        elif window:
            bus, early, late, count = window.groups()
            registers[bus] = (number(early), number(late), int(count))
        elif re.fullmatch(r"corner\t(SS|TT|FF)", line):
            corner = fields[1]
        elif re.fullmatch(r"bus\t\w+\t(input|output)\t\w+\t\d+\t\d+", line):
            buses[fields[1]] = {"direction": fields[2], "clock": fields[3], "bits": int(fields[4]),
                                "tied": int(fields[5])}
        elif line == "end":
            ended = True
        else:
            raise FiguresError(f"{path}:{line_number}: unparsed line: {line[:80]}")
    if not ended:
        raise FiguresError(f"{path}: no end line, so the session stopped early")
    if corner is None or not buses:
        raise FiguresError(f"{path}: no corner or no buses")
    for (bus, kind), (value, covered, port, other) in figures.items():
        if value is not None and len(bits.get((bus, kind), {})) != covered:
            raise FiguresError(f"{path}: {bus} has {covered} bits with a {kind} figure but "
                               f"{len(bits.get((bus, kind), {}))} bit lines")
    return corner, buses, figures, bits, registers
