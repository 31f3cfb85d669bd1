#!/usr/bin/env python3
# Scan shift check of a routed netlist

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist
from cell_models import model_outputs

SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
EXTRA_CYCLES = 256


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.chains = {}

    def outputs_of(self, cell):
        if cell in self.outputs:
            return self.outputs[cell]
        if cell in self.modules:
            module = self.modules[cell]
            return {port for port, (kind, *_) in module.ports.items() if kind == "output"}
        raise gate_netlist.NetlistError(f"cell {cell} has no model")

    # Find the pin bit that an instance connection position stands for
    def pin_bit(self, cell, pin, position):
        if cell not in self.modules:
            return pin
        bits = gate_netlist.port_bits(self.modules[cell], pin)
        return bits[position]

    # Follow a net through buffers and inverters to the next chain element
    def next_element(self, module, net, inversions):
        found = []
        pending = [(net, inversions)]
        while pending:
            current, flips = pending.pop()
            port = re.sub(r"\[\d+\]$", "", current)
            if port == "scan_out" and module.ports.get(port, ("",))[0] == "output":
                found.append(("port", current, flips))
            for name, pin, position, cell in module.loads.get(current, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, flips))
                elif cell in self.modules and pin == "scan_in":
                    found.append(("partition", (name, cell, self.pin_bit(cell, pin, position)), flips))
                elif gate_netlist.BUFFER_CELL.match(cell) and pin == "A":
                    pending.append((self.instance_pins(module, name)["Y"][0], flips))
                elif gate_netlist.INVERTER_CELL.match(cell) and pin == "A":
                    pending.append((self.instance_pins(module, name)["Y"][0], flips + 1))
        return found

    def instance_pins(self, module, name):
        return module.by_name[name][1]

    # Trace chain bit of a module from its scan_in to its scan_out
    def trace(self, module_name, bit):
        key = (module_name, bit)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        net = f"scan_in[{bit}]"
        flops = []
        length = 0
        inversions = 0
        while True:
            found = self.next_element(module, net, 0)
            if len(found) != 1:
                where = ", ".join(f"{kind} {item}" for kind, item, _ in found) or "nothing"
                raise gate_netlist.NetlistError(
                    f"{module_name} chain {bit}: net {net} after {length} flops leads to {where}")
            kind, item, flips = found[0]
            inversions += flips
            if kind == "port":
                if item != f"scan_out[{bit}]":
                    raise gate_netlist.NetlistError(f"{module_name} chain {bit} ends on {item}")
                break
            if kind == "flop":
                flops.append(item)
                length += 1
                inversions += 1
                net = self.instance_pins(module, item)["QN"][0]
            else:
                instance, cell, inner = item
                inner_bit = int(re.search(r"\[(\d+)\]", inner).group(1))
                inner_length, inner_inversions, _ = self.trace(cell, inner_bit)
                length += inner_length
                inversions += inner_inversions
                pins = self.instance_pins(module, instance)
                out_bits = gate_netlist.port_bits(self.modules[cell], "scan_out")
                net = pins["scan_out"][out_bits.index(f"scan_out[{inner_bit}]")]
                flops.append(f"{instance}:{inner_bit}")
        self.chains[key] = (length, inversions % 2, flops)
        return self.chains[key]


def index_module(tracer, module):
    module.by_name = {name: (cell, pins) for cell, name, pins in module.instances}
    gate_netlist.index_nets(module, tracer.outputs_of)


# Write the shift bench of a level
def write_bench(path, module, chains, clocks):
    width = len(chains)
    lengths = ", ".join(str(chains[bit][0]) for bit in range(width))
    parities = ", ".join(str(chains[bit][1]) for bit in range(width))
    longest = max(chains[bit][0] for bit in range(width))
    cycles = longest + EXTRA_CYCLES
    connections = []
    for port, (kind, msb, lsb, size) in module.ports.items():
        if port in clocks:
            connections.append(f"    .{port}(clock)")
        elif port in ("scan_en", "test_mode"):
            connections.append(f"    .{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f"    .{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f"    .{port}(scan_out)")
        elif kind == "input":
            connections.append(f"    .{port}({size}'d0)")
        else:
            connections.append(f"    .{port}()")
    text = f"""// Scan shift bench of {module.name}

module scan_shift_tb;

  localparam int CHAINS = {width};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit PARITY [CHAINS] = '{{{parities}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int ones [CHAINS];
  logic [63:0] state = 64'h9e3779b97f4a7c15;

  {module.name} dut (
{("," + chr(10)).join(connections)}
  );

  always #5ns clock = ~clock;

  initial begin
    // fill the pattern from a shift register generator
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        pattern[cycle][chain] = state[31];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      checked[chain] = 0;
      ones[chain] = 0;
    end

    // shift on falling edges and compare what leaves each chain
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[cycle - LENGTH[chain]][chain] ^ PARITY[chain])) begin
            mismatches[chain]++;
          end
          if (scan_out[chain] === 1'b1) begin
            ones[chain]++;
          end
        end
      end
      scan_in = pattern[cycle];
    end

    // report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d parity %0d checked %0d ones %0d mismatches %0d",
               chain, LENGTH[chain], PARITY[chain], checked[chain], ones[chain], mismatches[chain]);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
"""
    with open(path, "w") as target:
        target.write(text)


# Leave the functional inputs of the chain cells out of the bench
# A scan flop shifts from SI while scan_en is high, and a clock gate must pass
# the clock on its SE pin alone, so D and ENA are tied low.
def cut_pin(cell, pin):
    return (pin == "D" and SCAN_FLOP.match(cell)) or (pin == "ENA" and CLOCK_GATE.match(cell))


# Run a step in its own process group
# The simulator build starts make and the compiler below it, so a time-out ends
# the whole group rather than leave them running.
def run(command, log, timeout, cwd=None):
    started = time.time()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    return code, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a routed level")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partitions", nargs="*", default=[], help="netlists of the partitions under the level")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro model files")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--balance", nargs="*", type=int, default=None,
                        help="chains of one clock whose lengths may differ by one flop at most")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", default=os.environ.get("VERILATOR", "verilator"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("TOOL_THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Read the cell outputs and the netlists
    outputs = {}
    for path in args.models:
        if not os.path.exists(path):
            fail(f"model {path} is missing")
        outputs.update(model_outputs(path))
    modules = {}
    for path in [args.netlist] + args.partitions:
        if not os.path.exists(path):
            fail(f"netlist {path} is missing")
        started = time.time()
        try:
            read = gate_netlist.read_netlist(path)
        except (gate_netlist.NetlistError, StopIteration, ValueError) as error:
            fail(f"{path} is not read: {error}")
        modules.update(read)
        print(f"scan: read {path} ({', '.join(read)}) in {time.time() - started:.1f} s")
    if args.top not in modules:
        fail(f"{args.top} is not in {args.netlist}")

    # Give the cells with no pins an empty model
    tracer = Tracer(modules, outputs)
    empty = set()
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell not in outputs and cell not in modules and not pins:
                empty.add(cell)
    for cell in empty:
        outputs[cell] = set()
    print(f"scan: {len(empty)} kinds of cell without pins are left out")

    # Trace every chain
    try:
        for module in modules.values():
            index_module(tracer, module)
        top = modules[args.top]
        if "scan_in" not in top.ports or top.ports["scan_in"][3] != args.chains:
            fail(f"{args.top} has no scan_in of {args.chains} bits")
        chains = {bit: tracer.trace(args.top, bit) for bit in range(args.chains)}
    except gate_netlist.NetlistError as error:
        fail(str(error))
    for bit, (length, parity, _) in chains.items():
        print(f"scan: chain {bit} has {length} flops and {'odd' if parity else 'even'} inversions")

    # Check that every scan flop is on exactly one chain
    failures = []
    for name, module in modules.items():
        members = {}
        for (owner, bit), (_, _, flops) in tracer.chains.items():
            if owner == name:
                for flop in flops:
                    members.setdefault(flop, []).append(bit)
        scan_flops = [instance for cell, instance, _ in module.instances if SCAN_FLOP.match(cell)]
        off_chain = [flop for flop in scan_flops if flop not in members]
        repeated = [flop for flop, bits in members.items() if len(bits) > 1]
        print(f"scan: {name} has {len(scan_flops)} scan flops, {len(off_chain)} on no chain")
        if off_chain and name in [owner for owner, _ in tracer.chains]:
            failures.append(f"{len(off_chain)} scan flops of {name} are on no chain, first {off_chain[0]}")
        if repeated:
            failures.append(f"{len(repeated)} flops of {name} are on several chains")

    # Check the balance of the chains of one clock
    if args.balance:
        lengths = [chains[bit][0] for bit in args.balance]
        print(f"scan: chains {' '.join(map(str, args.balance))} hold {min(lengths)} to {max(lengths)} flops")
        if max(lengths) - min(lengths) > 1:
            failures.append(f"chains {args.balance} differ by {max(lengths) - min(lengths)} flops")

    # Cut every level to the cells that shift the chains
    started = time.time()
    try:
        cone = gate_netlist.fan_in_cone(modules, args.top, gate_netlist.port_bits(top, "scan_out"),
                                        tracer.outputs_of, cut_pin)
    except gate_netlist.NetlistError as error:
        fail(f"the scan paths of {args.top} are not cut out: {error}")
    for name, module in cone.items():
        kinds = {}
        for cell, _, _ in module.instances:
            kind = "partition" if cell in modules else "scan flop" if SCAN_FLOP.match(cell) else \
                "clock gate" if CLOCK_GATE.match(cell) else "other"
            kinds[kind] = kinds.get(kind, 0) + 1
        counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        print(f"scan: {name} keeps {len(module.instances)} of {len(modules[name].instances)} cells ({counts})")
    cone_path = os.path.join(args.out, "scan_paths.v")
    gate_netlist.write_netlist(cone_path, list(cone.values()))
    print(f"scan: wrote {cone_path} ({os.path.getsize(cone_path) / 1e6:.1f} MB) in {time.time() - started:.1f} s")

    # Build the shift bench
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    write_bench(bench, top, chains, set(args.clocks))
    build_dir = os.path.join(args.out, "obj")
    command = shlex.split(args.simulator) + [
        "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "scan_shift_tb", "-Mdir", build_dir, "-o", "scan_shift",
        *args.models, cone_path, bench]
    print(f"scan: building the bench of {args.top}")
    code, took = run(command, os.path.join(args.out, "build.log"), args.timeout)
    if code != 0:
        fail(f"the simulator build exited {code}, see {args.out}/build.log")
    print(f"scan: built in {took:.0f} s")

    # Shift every chain
    log = os.path.join(args.out, "shift.log")
    code, took = run([os.path.join(build_dir, "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                     log, args.timeout)
    print(f"scan: shifted in {took:.1f} s")
    with open(log) as source:
        lines = source.read().splitlines()
    if code != 0 or "SCAN DONE" not in lines:
        fail(f"the shift run exited {code} without finishing, see {log}")
    reported = 0
    for line in lines:
        match = re.match(r"SCAN chain (\d+) length (\d+) parity (\d) checked (\d+) ones (\d+) mismatches (\d+)$", line)
        if not match:
            continue
        bit, length, parity, checked, ones, mismatches = map(int, match.groups())
        reported += 1
        state = "shifts" if mismatches == 0 and checked > 0 else "BROKEN"
        print(f"scan: chain {bit} {state}, {checked - mismatches} of {checked} bits out as expected")
        if mismatches or not checked or ones in (0, checked):
            failures.append(f"chain {bit} gives {mismatches} wrong bits of {checked}")
    if reported != args.chains:
        failures.append(f"the run reported {reported} of {args.chains} chains")

    for failure in failures:
        print(f"scan: {failure}")
    if failures:
        fail(f"{args.top}: {len(failures)} problems")
    print(f"scan: PASS {args.top}, {args.chains} chains")


if __name__ == "__main__":
    main()
