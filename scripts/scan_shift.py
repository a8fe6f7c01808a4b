#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import REPO, CannotRun, kit_cells, prepare

SRAM_MODEL = REPO / "tb" / "models" / "fakeram7_256x32.sv"
HALF_PERIOD_NS = 5
BUFFERS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF")
LATCHES = re.compile(r"^(DLL|DHL)")


class ChainFault(Exception):
    pass


def base_name(cell_type):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell_type)


class Netlist:
    def __init__(self, module, directions):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.names or net.get("hide_name", 0) == 0):
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            pins = directions.get(base_name(cell["type"]), cell.get("port_directions", {}))
            for pin, bits in cell["connections"].items():
                if pins.get(pin) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.loads[bit].append((name, pin))
        self.scan_out = {}
        for index, bit in enumerate(self.ports["scan_out"]["bits"]):
            if isinstance(bit, int):
                self.scan_out.setdefault(bit, []).append(index)

    def net_name(self, bit):
        return self.names.get(bit, str(bit))

    def output_bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None

    def endpoints(self, bit):
        """chain endpoints that a net reaches through buffers and inverters,
        {(kind, name): {parity}}"""
        found = defaultdict(set)
        stack = [(bit, 0)]
        seen = set()
        while stack:
            bit, parity = stack.pop()
            if (bit, parity) in seen:
                continue
            seen.add((bit, parity))
            for index in self.scan_out.get(bit, []):
                found[("port", index)].add(parity)
            for cell, pin in self.loads[bit]:
                base = base_name(self.cells[cell]["type"])
                if SCAN_FLOPS.match(base) and pin == "SI":
                    found[("flop", cell)].add(parity)
                elif LATCHES.match(base) and pin == "D":
                    found[("latch", cell)].add(parity)
                elif (BUFFERS.match(base) or INVERTERS.match(base)) and pin == "A":
                    following = self.output_bit(cell, "Y")
                    if following is not None:
                        stack.append((following, parity ^ (1 if INVERTERS.match(base) else 0)))
        return found

    def trace(self, chain):
        """(flops, parity, latches, falling-edge flops) from scan_in[chain] to scan_out[chain]"""
        bit = self.ports["scan_in"]["bits"][chain]
        if not isinstance(bit, int):
            raise ChainFault(f"scan_in[{chain}] is tied to {bit}")
        flops = []
        last = f"scan_in[{chain}]"
        latches = 0
        falling = 0
        parity = 0
        visited = set()
        while True:
            found = self.endpoints(bit)
            if not found:
                raise ChainFault(f"chain {chain} is broken after {len(flops)} flops: net {self.net_name(bit)} from {last} reaches no SI, latch or scan_out")
            if len(found) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name in sorted(found, key=str)[:4])
                raise ChainFault(f"chain {chain} forks after {last}: {names}")
            (kind, name), parities = next(iter(found.items()))
            if len(parities) > 1:
                raise ChainFault(f"chain {chain} reaches {name} with both polarities")
            parity ^= next(iter(parities))
            if kind == "port":
                if not flops:
                    raise ChainFault(f"chain {chain} holds no flop")
                if name != chain:
                    raise ChainFault(f"chain {chain} leaves at scan_out[{name}] after {len(flops)} flops")
                return flops, parity, latches, falling
            if name in visited:
                raise ChainFault(f"chain {chain} loops at {name}")
            visited.add(name)
            last = name
            if kind == "flop":
                flops.append(name)
                parity ^= 1
                if base_name(self.cells[name]["type"]).startswith("SDFL"):
                    falling += 1
                bit = self.output_bit(name, "QN")
            else:
                latches += 1
                bit = self.output_bit(name, "Q")
            if bit is None:
                raise ChainFault(f"chain {chain} is broken at {name}, whose output is open")


def port_connections(ports, clocks, scan_in, scan_out, clock):
    connections = []
    for name, port in ports.items():
        width = len(port["bits"])
        if name == "scan_in":
            connections.append(f".{name}({scan_in})")
        elif name == "scan_out":
            connections.append(f".{name}({scan_out})")
        elif port["direction"] != "input":
            continue
        elif name in clocks:
            connections.append(f".{name}({clock})")
        elif name == "scan_en" or name.endswith("_n"):
            connections.append(f".{name}({width}'b{'1' * width})")
        else:
            connections.append(f".{name}({width}'b0)")
    return connections


def write_bench(folder, top, ports, clocks, cycles):
    connections = port_connections(ports, clocks, "scan_in_drive", "scan_out_seen", "clock")
    inputs = len(ports["scan_in"]["bits"])
    outputs = len(ports["scan_out"]["bits"])
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock;
  reg [{inputs - 1}:0] scan_in_drive;
  wire [{outputs - 1}:0] scan_out_seen;
  reg [{inputs - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer samples;

  {top} dut ({", ".join(connections)});

  initial begin
    clock = 1'b0;
    forever #{HALF_PERIOD_NS} clock = ~clock;
  end

  // drive after each falling edge, sample just before the rising edge
  initial begin
    $readmemb("{folder / 'stimulus.txt'}", stimulus);
    samples = $fopen("{folder / 'samples.txt'}", "w");
    scan_in_drive = stimulus[0];
    for (cycle = 1; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      #0.5;
      scan_in_drive = stimulus[cycle];
      #{HALF_PERIOD_NS - 1};
      $fdisplay(samples, "%b", scan_out_seen);
    end
    $fclose(samples);
    $finish;
  end
endmodule
"""
    bench = folder / "scan_shift_tb.v"
    bench.write_text(text)
    return bench


def write_harness(folder, top, ports, clocks):
    """verilator top level and its C++ loop, with the same drive and sample
    points as the iverilog bench"""
    connections = port_connections(ports, clocks, "scan_in_drive", "scan_out_seen", "clock")
    inputs = len(ports["scan_in"]["bits"])
    outputs = len(ports["scan_out"]["bits"])
    if max(inputs, outputs) > 64:
        raise CannotRun("the harness takes at most 64 scan chains")
    wrapper = folder / "scan_shift_top.sv"
    wrapper.write_text(f"""module scan_shift_top (
  input clock,
  input [{inputs - 1}:0] scan_in_drive,
  output [{outputs - 1}:0] scan_out_seen
);
  {top} dut ({", ".join(connections)});
endmodule
""")
    harness = folder / "scan_shift_main.cpp"
    harness.write_text(f"""#include <cstdint>
#include <cstdio>
#include <fstream>
#include <memory>
#include <string>
#include <vector>
#include "Vscan_shift_top.h"
#include "verilated.h"

int main(int argc, char** argv) {{
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto model = std::make_unique<Vscan_shift_top>(context.get());

    std::vector<uint64_t> stimulus;
    std::ifstream input("{folder / 'stimulus.txt'}");
    std::string line;
    while (std::getline(input, line)) {{
        if (!line.empty()) stimulus.push_back(std::stoull(line, nullptr, 2));
    }}
    if (stimulus.empty()) return 2;
    FILE* samples = std::fopen("{folder / 'samples.txt'}", "w");
    if (!samples) return 2;

    model->clock = 0;
    model->scan_in_drive = stimulus[0];
    model->eval();
    for (size_t cycle = 1; cycle < stimulus.size(); ++cycle) {{
        model->clock = 1;
        model->eval();
        model->clock = 0;
        model->eval();

        // drive after the falling edge, sample before the next rising edge
        model->scan_in_drive = stimulus[cycle];
        model->eval();
        uint64_t seen = model->scan_out_seen;
        for (int bit = {outputs - 1}; bit >= 0; --bit) std::fputc('0' + ((seen >> bit) & 1), samples);
        std::fputc('\\n', samples);
    }}
    model->final();
    std::fclose(samples);
    return 0;
}}
""")
    return [wrapper, harness]


def run(command, log, timeout, folder, what):
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=folder, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # the compilers started by verilator's make go with it
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{what} ran past {timeout} s, see {log}")
    if code != 0:
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("%Error")]
        raise CannotRun(f"{what} exited with {code}, see {log}" + (f": {errors[0]}" if errors else ""))


def simulate_iverilog(folder, sources, top, ports, clocks, cycles, timeout):
    bench = write_bench(folder, top, ports, clocks, cycles)
    binary = folder / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(binary), *sources, str(bench)],
        folder / "compile.log", timeout, folder, "iverilog")
    run(["vvp", "-n", str(binary)], folder / "run.log", timeout, folder, "vvp")


def simulate_verilator(folder, sources, top, ports, clocks, jobs, seed, timeout):
    build = folder / "verilator"
    shutil.rmtree(build, ignore_errors=True)
    wrapper, harness = write_harness(folder, top, ports, clocks)

    # The models have zero delay, so a flop takes its neighbour's old value only
    # because every flop writes through a nonblocking assignment and the clock
    # tree settles before the nonblocking region.
    command = ["verilator", "--cc", "--exe", "--build", "--top-module", "scan_shift_top",
               "--Mdir", str(build), "-o", "scan_shift_sim", "--verilate-jobs", str(jobs), "--build-jobs", str(jobs),
               "-Wno-fatal", "-Wwarn-UNDRIVEN", "-Werror-UNDRIVEN", "-Werror-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique",
               "-CFLAGS", "-O1", *sources, str(wrapper), str(harness)]
    run(command, folder / "compile.log", timeout, folder, "verilator")

    # start from a random state in place of the unknowns
    run([str(build / "scan_shift_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
        folder / "run.log", timeout, folder, "the verilated model")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("netlists", nargs="+", help="gate netlists, the top first, then any block it instantiates")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", default="clk,reg_clk", help="clock ports, all driven by one shift clock")
    parser.add_argument("--margin", type=int, default=80, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("verilator", "iverilog"), default="verilator")
    parser.add_argument("--jobs", type=int, default=4, help="verilator and C++ compiler jobs")
    parser.add_argument("--timeout", type=int, help="seconds allowed for each compile and run (verilator 1800, iverilog 14400)")
    parser.add_argument("--out", default=str(REPO / "build" / "checks" / "scan_shift"))
    args = parser.parse_args()
    timeout = args.timeout or {"verilator": 1800, "iverilog": 14400}[args.simulator]

    folder = Path(args.out).resolve() / args.top
    folder.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        tools = ("yosys", "iverilog", "vvp") if args.simulator == "iverilog" else ("yosys", "verilator", "make", "c++")
        for tool in tools:
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} is not installed")
        sources, flat_json = prepare([Path(name).resolve() for name in args.netlists], args.top, [SRAM_MODEL], folder,
                                     json_out=True, engine=args.simulator)
        design = json.loads(flat_json.read_text())
        if args.top not in design["modules"]:
            raise CannotRun(f"no module {args.top} in the flattened netlist")
        module = design["modules"][args.top]
        for name in ("scan_in", "scan_out", "scan_en"):
            if name not in module["ports"]:
                raise CannotRun(f"{args.top} has no port {name}")
        directions = {base: {name: kind for kind, name in ports} for base, ports in kit_cells().items()}
        netlist = Netlist(module, directions)
    except CannotRun as error:
        print(f"SCAN_SHIFT FAIL: cannot run: {error}")
        return 1

    # chains from the netlist itself
    chains = {}
    faults = []
    for chain in range(len(module["ports"]["scan_in"]["bits"])):
        try:
            chains[chain] = netlist.trace(chain)
        except ChainFault as fault:
            faults.append(str(fault))
    scan_flops = {name for name, cell in module["cells"].items() if SCAN_FLOPS.match(base_name(cell["type"]))}
    chained = set()
    for flops, _, _, _ in chains.values():
        chained.update(flops)
    for chain, (flops, parity, latches, falling) in sorted(chains.items()):
        print(f"chain {chain}: {len(flops)} flops, {latches} latches, output {'inverted' if parity else 'true'}"
              + (f", {falling} on the falling edge" if falling else ""))
    for fault in faults:
        print(f"fault: {fault}")
    print(f"chains hold {len(chained)} of {len(scan_flops)} scan flops")
    if faults or not chains:
        print(f"SCAN_SHIFT FAIL: {len(faults)} of {len(module['ports']['scan_in']['bits'])} chains broken in tracing")
        return 1

    # shift a random pattern through all chains at once
    clocks = [name for name in args.clocks.split(",") if name in module["ports"]]
    if not clocks:
        print(f"SCAN_SHIFT FAIL: cannot run: none of the clocks {args.clocks} is a port of {args.top}")
        return 1
    width = len(module["ports"]["scan_in"]["bits"])
    cycles = max(len(flops) for flops, _, _, _ in chains.values()) + args.margin
    generator = random.Random(args.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (folder / "stimulus.txt").write_text("".join("".join(str(row[index]) for index in reversed(range(width))) + "\n" for row in stimulus))
    samples_file = folder / "samples.txt"
    samples_file.unlink(missing_ok=True)
    try:
        if args.simulator == "iverilog":
            simulate_iverilog(folder, sources, args.top, module["ports"], clocks, cycles, timeout)
        else:
            simulate_verilator(folder, sources, args.top, module["ports"], clocks, args.jobs, args.seed, timeout)
    except CannotRun as error:
        print(f"SCAN_SHIFT FAIL: cannot run: {error}")
        return 1
    samples = samples_file.read_text().split() if samples_file.is_file() else []
    if len(samples) != cycles - 1:
        print(f"SCAN_SHIFT FAIL: cannot run: {len(samples)} of {cycles - 1} samples written by {args.simulator}")
        return 1

    # sample k holds what the chain's last flop took at rising edge k - 1
    outputs = len(module["ports"]["scan_out"]["bits"])
    failed = 0
    compared = 0
    for chain, (flops, parity, _, _) in sorted(chains.items()):
        length = len(flops)
        wrong = []
        for cycle in range(length, cycles):
            seen = samples[cycle - 1][outputs - 1 - chain]
            expected = str(stimulus[cycle - length][chain] ^ parity)
            if seen != expected:
                wrong.append((cycle, seen, expected))
        compared += cycles - length
        if wrong:
            failed += 1
            cycle, seen, expected = wrong[0]
            print(f"chain {chain}: {len(wrong)} of {cycles - length} bits wrong, first at cycle {cycle}: {seen} for {expected}")
    figures = (f"{len(chains)} chains, {len(chained)} flops, {cycles} shift cycles, {compared} bits compared, "
               f"{args.simulator}, {time.time() - start:.0f} s")
    if failed or len(chained) != len(scan_flops):
        print(f"SCAN_SHIFT FAIL: {failed} chains shift wrongly, {len(scan_flops) - len(chained)} scan flops off the chains ({figures})")
        return 1
    print(f"SCAN_SHIFT PASS: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
