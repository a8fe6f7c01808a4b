#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import REPO, CannotRun, prepare

BENCH = Path(__file__).resolve().parent / "four_state_tb.sv"
SRAM_MODEL = REPO / "tb" / "models" / "fakeram7_256x32.sv"


def rtl_sources(design_file, replacements):
    design = json.loads((REPO / design_file).read_text())
    files = [REPO / name for name in design["files"]]
    for replacement in replacements:
        matches = [index for index, path in enumerate(files) if path.name == Path(replacement).name]
        if len(matches) != 1:
            raise CannotRun(f"{replacement} replaces no file of {design_file}")
        files[matches[0]] = Path(replacement).resolve()
    files += sorted((REPO / "tb" / "models").glob("*.sv")) + sorted((REPO / "tb" / "models").glob("*.v"))
    for path in files:
        if not path.is_file():
            raise CannotRun(f"missing file {path}")
    return [str(path) for path in files]


def simulate(sources, folder, cycles):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not installed")
    binary = folder / "four_state.vvp"
    compile_log = folder / "compile.log"
    with open(compile_log, "w") as stream:
        result = subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(binary), *sources, str(BENCH)],
                                stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in compile_log.read_text().splitlines() if "error" in line.lower()]
        raise CannotRun("iverilog failed: " + " | ".join(errors[:3]))
    run_log = folder / "run.log"
    with open(run_log, "w") as stream:
        result = subprocess.run(["vvp", "-n", str(binary), f"+cycles={cycles}"], stdout=stream, stderr=subprocess.STDOUT)
    text = run_log.read_text()
    if result.returncode != 0:
        raise CannotRun(f"vvp exited with {result.returncode}, see {run_log}")
    return text


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of bcu_top after reset")
    parser.add_argument("--netlist", nargs="+", metavar="FILE",
                        help="gate netlists (top first, then the tile) in place of the RTL")
    parser.add_argument("--design", default="design.json", help="design description whose RTL files are simulated")
    parser.add_argument("--replace", nargs="+", default=[], metavar="FILE",
                        help="RTL files that stand in for those of the same name")
    parser.add_argument("--cycles", type=int, default=300, help="core cycles checked after the resets")
    parser.add_argument("--out", default=str(REPO / "build" / "checks" / "four_state"))
    args = parser.parse_args()

    mode = "netlist" if args.netlist else "rtl"
    folder = Path(args.out) / mode
    folder.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        if args.netlist:
            sources, _ = prepare([Path(name).resolve() for name in args.netlist], "bcu_top", [SRAM_MODEL], folder)
        else:
            sources = rtl_sources(args.design, args.replace)
        text = simulate(sources, folder, args.cycles)
        summary = re.search(r"^summary samples (\d+) unknown (\d+) accesses (\d+)$", text, re.M)
        observed = re.search(r"^observed scan_out (\d+) (\d+) (\d+) ntt_data (\d+) (\d+) (\d+) reg_rdata (\d+) (\d+) (\d+)$", text, re.M)
        final = re.search(r"^final (.*)$", text, re.M)
        if not summary or not observed or not final:
            raise CannotRun(f"the bench printed no summary, see {folder / 'run.log'}")
    except CannotRun as error:
        print(f"FOUR_STATE FAIL ({mode}): cannot run: {error}")
        return 1

    samples, unknown, accesses = (int(value) for value in summary.groups())
    for line in re.findall(r"^unknown .*$", text, re.M):
        print(line)
    print(final.group(1))

    # outputs reported only
    print("judged: sp_ready, ntt_valid, reg_ack, reg_err; reported only: scan_out, ntt_data, reg_rdata")
    counts = [int(value) for value in observed.groups()]
    for index, name in enumerate(("scan_out", "ntt_data", "reg_rdata")):
        unknown_samples, unknown_bits, width = counts[3 * index:3 * index + 3]
        print(f"{name} unknown in {unknown_samples} of {samples} samples, {unknown_bits} of {width} bits unknown at the end")

    figures = (f"{samples} samples after reset, {unknown} with sp_ready, ntt_valid, reg_ack or reg_err unknown, "
               f"{accesses} of 2 reads acknowledged, {time.time() - start:.0f} s")
    if unknown == 0 and accesses == 2 and samples >= args.cycles:
        print(f"FOUR_STATE PASS ({mode}): {figures}")
        return 0
    print(f"FOUR_STATE FAIL ({mode}): {figures}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
