#!/usr/bin/env python3
"""Lists a level's spare cells from its routed DEF: each cell's master, place, state (free,
or used by a change) and, for a spare flop, the clock root that its leaf hangs from. With
--power, the sign-off's per-instance power table adds what the spares draw.

A spare is named spare_ISLAND_KIND_N (flow/lib/spares.tcl). It is free while every input
other than CLK, SE and SI sits on its island's tie net (spare_ISLAND_low) and a gate's
output is open; a spare flop's QN always drives its scan chain, so for a flop only D
counts. The tie cells themselves (spare_ISLAND_tie) are listed as kind tie.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

NAME = re.compile(r"^spare_(.+)_([a-z]+[0-9]*)_([0-9]+)$")
TIE = re.compile(r"^spare_(.+)_tie$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
# output pins of the kit's cells that a clock tree passes through
OUTPUTS = {"Y", "GCLK", "Q", "QN"}
INPUT_PINS_IGNORED = {"CLK", "SE", "SI"}


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """components {name: (master, x_um, y_um, orient)} and pins {(inst, pin): net}"""
    units = None
    components = {}
    pins = {}
    drivers = {}
    section = None
    net = None
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components[unescape(name)] = (master, int(x), int(y), orient)
                elif line.strip().startswith("-"):
                    raise DefError(f"{path}: unparsed component line: {line.strip()}")
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = unescape(stripped.split()[1])
                    wiring = False
                    stripped = stripped[2 + len(stripped.split()[1]):]
                if net is None:
                    continue
                if stripped.startswith("+"):
                    wiring = True
                if not wiring:
                    for inst, pin in CONNECTION.findall(stripped):
                        inst = unescape(inst)
                        pins[(inst, pin)] = net
                        if pin in OUTPUTS:
                            drivers[net] = (inst, pin)
                if stripped.endswith(";"):
                    net = None
    if units is None or not components:
        raise DefError(f"{path}: no units or no components read")
    scale = float(units)
    components = {name: (master, x / scale, y / scale, orient) for name, (master, x, y, orient) in components.items()}
    return components, pins, drivers


def clock_root(net, components, pins, drivers):
    """the first net up the tree that no buffer or inverter drives: a port's, a clock gate's"""
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        inst, pin = drivers[net]
        master = components.get(inst, ("",))[0]
        if not re.match(r"^(BUF|CKINV|INV|HB)", master):
            return f"{inst}/{pin}"
        upstream = pins.get((inst, "A"))
        if upstream is None:
            return f"{inst}/{pin}"
        net = upstream
    return f"port {net}"


def spares(components, pins, drivers):
    cells = []
    by_inst = defaultdict(dict)
    for (inst, pin), net in pins.items():
        if inst.startswith("spare_"):
            by_inst[inst][pin] = net
    for name, (master, x, y, orient) in sorted(components.items()):
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        tie = TIE.match(name)
        if not match and not tie:
            raise DefError(f"spare cell {name} does not follow spare_ISLAND_KIND_N")
        island, kind = (match.group(1), match.group(2)) if match else (tie.group(1), "tie")
        connections = by_inst.get(name, {})
        low = f"spare_{island}_low"
        clock = ""
        if kind == "tie":
            state = "tie"
        else:
            inputs = {pin: net for pin, net in connections.items()
                      if pin not in OUTPUTS and pin not in INPUT_PINS_IGNORED}
            used = any(net != low for net in inputs.values())
            if kind != "flop" and "Y" in connections:
                used = True
            state = "used" if used else "free"
            if kind == "flop":
                leaf = connections.get("CLK")
                if leaf is None:
                    raise DefError(f"spare flop {name} has no clock")
                clock = clock_root(leaf, components, pins, drivers)
        cells.append((name, master, kind, island, x, y, orient, state, clock))
    return cells


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise DefError(f"{path}: unexpected header {header}")
        column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[unescape(fields[0])] = float(fields[column])
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="the level's routed DEF")
    parser.add_argument("--out", help="TSV to write, one row a spare cell")
    parser.add_argument("--power", help="the sign-off's power/instances.tsv of the same database")
    arguments = parser.parse_args()
    try:
        components, pins, drivers = read_def(arguments.def_file)
        cells = spares(components, pins, drivers)
        if not cells:
            raise DefError(f"{arguments.def_file}: no spare cells")
        if arguments.out:
            with open(arguments.out, "w") as out:
                out.write(f"# written by scripts/spare_list.py from {arguments.def_file}\n")
                out.write("instance\tmaster\tkind\tisland\tx_um\ty_um\torient\tstate\tclock_root\n")
                for name, master, kind, island, x, y, orient, state, clock in cells:
                    out.write(f"{name}\t{master}\t{kind}\t{island}\t{x:.3f}\t{y:.3f}\t{orient}\t{state}\t{clock}\n")
        kinds = Counter(cell[2] for cell in cells)
        used = Counter(cell[2] for cell in cells if cell[7] == "used")
        print(f"spare cells: {len(cells)}, {sum(used.values())} used")
        for kind in sorted(kinds):
            print(f"  {kind:6s} {kinds[kind]:5d}, used {used[kind]}")
        roots = Counter(cell[8] for cell in cells if cell[2] == "flop")
        for root, count in sorted(roots.items()):
            print(f"  spare flops on clock root {root}: {count}")
        if arguments.power:
            power = read_power(arguments.power)
            missing = [cell[0] for cell in cells if cell[0] not in power]
            if missing:
                raise DefError(f"{arguments.power}: {len(missing)} spare cells have no power row, first {missing[0]}")
            spare_power = sum(power[cell[0]] for cell in cells)
            total = sum(power.values())
            print(f"spare power: {spare_power * 1e3:.3f} mW of {total * 1e3:.2f} mW over the level's instances")
    except (DefError, OSError) as error:
        print(f"SPARE_LIST FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
