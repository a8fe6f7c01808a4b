import os
import re
import subprocess
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
VT_TAGS = ("R", "L", "SL")
VT_LIBRARIES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
ICG_MODEL = REPO / "tb" / "models" / "ICGx1_ASAP7_75t_R.v"

# sequential outputs switch 20 ps after the clock, so that the zero-delay clock
# buffers ahead of one flop cannot let it sample a neighbour's new value
OUTPUT_DELAY_NS = 0.02
DELAYED = re.compile(r"^(DFF|SDF|DHL|DLL)")


class CannotRun(Exception):
    pass


def kit_dir():
    if "FLOW_HOME" not in os.environ:
        raise CannotRun("FLOW_HOME is not set, so the ASAP7 kit cannot be found")
    path = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    if not path.is_dir():
        raise CannotRun(f"no ASAP7 kit at {path}")
    return path


def model_files():
    files = sorted((kit_dir() / "verilog" / "stdcell").glob("asap7sc7p5t_*.v"))
    if not files:
        raise CannotRun("the kit's cell models are missing")
    return files


def kit_cells():
    """{base name: [(direction, port), ...]} from the kit's RVT models"""
    cells = {}
    for path in model_files():
        text = path.read_text()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            base, header, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for name in names.split(","):
                    directions[name.strip()] = kind
            ports = [name.strip() for name in header.split(",") if name.strip()]
            if any(name not in directions for name in ports):
                raise CannotRun(f"cannot read the ports of {base} in {path.name}")
            cells[base] = [(directions[name], name) for name in ports]
    if not cells:
        raise CannotRun("no cell found in the kit's models")
    return cells


def physical_cells():
    """tap, fill and decap masters, which have no function"""
    names = set()
    for tag in VT_TAGS:
        lef = kit_dir() / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        for block in re.split(r"^MACRO ", lef.read_text(), flags=re.M)[1:]:
            if re.search(r"^\s*CLASS CORE (SPACER|WELLTAP)\s*;", block, re.M):
                names.add(block.split()[0])
    return sorted(names)


def liberty_files():
    files = []
    for family in LIBERTY_FAMILIES:
        for tag in VT_TAGS:
            found = sorted((kit_dir() / "lib" / "NLDM").glob(f"asap7sc7p5t_{family}_{VT_LIBRARIES[tag]}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CannotRun(f"expected one {family} {VT_LIBRARIES[tag]} TT Liberty file in the kit, found {len(found)}")
            files.append(found[0])
    return files


def write_liberty_models(folder, used):
    """zero-delay models of the used cells from the functions, ff and latch
    groups of the kit's TT Liberty, and the project's clock gate model"""
    models = folder / "cell_models.v"
    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files()]
    script.append("select " + " ".join(sorted(used)))

    # Each function is remapped by ABC because the scan flop's Liberty next state
    # carries a consensus term on D. Once it is gone, a scan enable tied to 1
    # lets Verilator drop the functional logic behind every D pin.
    script += ["proc", "abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX", "opt_clean", f"write_verilog -noattr -selected {models}"]
    (folder / "cell_models.ys").write_text("\n".join(script) + "\n")
    models.unlink(missing_ok=True)
    log = folder / "cell_models.log"
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-q", "-s", str(folder / "cell_models.ys")], stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not models.is_file():
        raise CannotRun(f"yosys could not read the kit's Liberty, see {log}")

    # the ICG's statetable has no function that read_liberty takes
    if not ICG_MODEL.is_file():
        raise CannotRun(f"missing file {ICG_MODEL}")
    gate = ICG_MODEL.read_text()
    copies = [re.sub(r"\bICGx1_ASAP7_75t_R\b", cell_name("ICGx1", tag), gate) for tag in VT_TAGS]
    gates = folder / "clock_gate_models.v"
    gates.write_text("\n".join(copies))
    return [models, gates]


def cell_name(base, tag):
    return f"{base}_ASAP7_75t_{tag}"


def write_stubs(cells, path):
    lines = []
    for base, ports in cells.items():
        for tag in VT_TAGS:
            lines.append(f"(* blackbox *) module {cell_name(base, tag)} ({', '.join(name for _, name in ports)});")
            for direction, name in ports:
                lines.append(f"  {direction} {name};")
            lines.append("endmodule")
    for name in physical_cells():
        lines.append(f"(* blackbox *) module {name} ();")
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_wrappers(cells, path):
    """every VT of a cell as the kit's RVT model, sequential outputs delayed"""
    lines = ["`timescale 1ns/1ps"]
    for base, ports in cells.items():
        for tag in VT_TAGS:
            lines.append(f"module {cell_name(base, tag)}_sim ({', '.join(name for _, name in ports)});")
            connections = []
            for direction, name in ports:
                lines.append(f"  {direction} {name};")
                if direction == "output" and DELAYED.match(base):
                    lines.append(f"  wire {name}_cell;")
                    lines.append(f"  assign #{OUTPUT_DELAY_NS} {name} = {name}_cell;")
                    connections.append(f".{name}({name}_cell)")
                else:
                    connections.append(f".{name}({name})")
            lines.append(f"  {cell_name(base, 'R')} model ({', '.join(connections)});")
            lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def prepare(netlists, top, macro_models, folder, json_out=False, engine="iverilog"):
    """flatten the netlists under top and write a simulation copy, returns
    (verilog files to simulate, flat json or None)

    iverilog gets one flat module on the wrapped kit models, and verilator gets
    the hierarchy on cell models made from the Liberty."""
    folder.mkdir(parents=True, exist_ok=True)
    for path in list(netlists) + list(macro_models):
        if not Path(path).is_file():
            raise CannotRun(f"missing file {path}")
    cells = kit_cells()
    stubs = folder / "cell_stubs.v"
    wrappers = folder / "cell_wrappers.v"
    write_stubs(cells, stubs)
    if engine == "iverilog":
        write_wrappers(cells, wrappers)

    flat = folder / f"{top}_flat.v"
    flat_json = folder / f"{top}_flat.json"
    hierarchy = folder / f"{top}_cells.v"
    physical = "delete " + " ".join(f"t:{name}" for name in physical_cells())
    mapping = " ".join(f"-map {cell_name(base, tag)} {cell_name(base, tag)}_sim" for base in cells for tag in VT_TAGS)
    script = [f"read_verilog -lib {stubs}"]
    script += [f"read_verilog -sv -lib {model}" for model in macro_models]
    script += [f"read_verilog {netlist}" for netlist in netlists]
    script.append(f"hierarchy -check -top {top}")
    if engine != "iverilog":
        script += [physical, f"write_verilog -noattr {hierarchy}"]
    script += ["flatten", physical]
    if json_out:
        script.append(f"write_json {flat_json}")
    if engine == "iverilog":
        script += [f"chtype {mapping}", f"write_verilog -noattr {flat}"]
    (folder / "flatten.ys").write_text("\n".join(script) + "\n")
    netlist_out = flat if engine == "iverilog" else hierarchy
    for stale in (netlist_out, flat_json):
        stale.unlink(missing_ok=True)
    log = folder / "flatten.log"
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-q", "-s", str(folder / "flatten.ys")], stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist_out.is_file():
        tail = log.read_text().strip().splitlines()[-5:]
        raise CannotRun("yosys could not flatten the netlist: " + " | ".join(tail))
    if engine == "iverilog":
        sources = [str(wrappers)] + [str(path) for path in model_files()] + [str(model) for model in macro_models] + [str(flat)]
    else:
        used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", hierarchy.read_text(), re.M))
        models = write_liberty_models(folder, used)
        sources = [str(path) for path in models] + [str(model) for model in macro_models] + [str(hierarchy)]
    return sources, (flat_json if json_out else None)
