#!/usr/bin/env python3
"""ADC-domain register depth from each adc_sample pin group of rbb_top to its partition."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
ANTENNAS = 8
WORD = 24
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
MAX_DEPTH = 8


def fail(message):
    print(f"ADC DEPTH FAIL: {message}")
    sys.exit(1)


def load_netlists(top_netlist, rx_netlist, work):
    """Yosys JSON of rbb_top, flattened except for the partition, and of rbb_rx flattened."""
    libraries = sorted(glob.glob(os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM/*_SS_nldm_2*.lib*")))
    libraries = [path for path in libraries if "_SRAM_" not in path]
    libraries += [os.path.join(FLOW_HOME, f"platforms/asap7/lib/NLDM/{name}.lib")
                  for name in ("fakeram7_256x32", "fakeram7_128x64")]
    if len(libraries) < 17 or not all(os.path.isfile(path) for path in libraries):
        fail(f"kit Liberty files missing under {FLOW_HOME}")
    if shutil.which("yosys") is None:
        fail("yosys not found")
    # Taps, fill and decap have no Liberty view, so they stand in as empty black boxes
    physical = set()
    for path in (top_netlist, rx_netlist):
        physical |= set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", open(path).read(), re.M))
    stubs = os.path.join(work, "physical_cells.v")
    with open(stubs, "w") as out:
        for name in sorted(physical):
            out.write(f"(* blackbox *) module {name} (); endmodule\n")
    output = os.path.join(work, "netlist.json")
    commands = [f"read_liberty -lib {path}" for path in libraries]
    commands += [f"read_verilog {stubs}", f"read_verilog {top_netlist}", f"read_verilog {rx_netlist}", "hierarchy -top rbb_top",
                 "setattr -mod -unset keep_hierarchy *", "setattr -mod -set keep_hierarchy 1 rbb_rx", "flatten -noscopeinfo", f"write_json {output}"]
    with open(os.path.join(work, "yosys.log"), "w") as log:
        status = subprocess.run(["yosys", "-p", "; ".join(commands)], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"yosys exited with {status}, see {work}/yosys.log")
    modules = json.load(open(output))["modules"]
    for name in ("rbb_top", "rbb_rx"):
        if name not in modules or is_leaf(modules[name]):
            fail(f"no netlist of {name}")
        for cell_name, cell in modules[name]["cells"].items():
            if cell["type"] != "rbb_rx" and (cell["type"] not in modules or not is_leaf(modules[cell["type"]])):
                fail(f"{cell_name} in {name} is a {cell['type']}, not a library cell")
    return modules


def is_leaf(module):
    return bool(int(module.get("attributes", {}).get("blackbox", 0) or 0))


class Module:
    """Drivers and loads of every net bit of one flattened module."""

    def __init__(self, body):
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.loads = defaultdict(list)
        self.driver = {}
        self.output_ports = {}
        for name, port in self.ports.items():
            for bit in port["bits"]:
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name)
                else:
                    self.output_ports[bit] = name
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    fail(f"no direction for {cell['type']} pin {pin} of {name}")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin, index))

    def clock_source(self, bit):
        """Port behind a clock pin, through buffers, inverters and clock gates."""
        for _ in range(64):
            if bit not in self.driver:
                return None
            name, pin = self.driver[bit]
            if name == "port":
                return pin
            cell = self.cells[name]
            if PASS_THROUGH.match(cell["type"]):
                bit = cell["connections"]["A"][0]
            elif cell["type"].startswith("ICG"):
                bit = cell["connections"]["CLK"][0]
            else:
                return f"{name}/{pin}"
        return None

    def outputs(self, name):
        cell = self.cells[name]
        return [bit for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "output" for bit in bits if not isinstance(bit, str)]

    def trace(self, start, stop):
        """Every endpoint forward of a net bit, with the registers passed on the way.

        stop(name, pin, index) names an endpoint to record instead of entering the cell.
        Registers are entered only at D, and macros and other cells' inputs end the walk."""
        endpoints = set()
        registers = defaultdict(set)
        seen = set()
        frontier = [(start, 0)]
        while frontier:
            bit, depth = frontier.pop()
            if (bit, depth) in seen:
                continue
            seen.add((bit, depth))
            # A scan output reads the chain's last register in shift mode only
            if bit in self.output_ports and not self.output_ports[bit].startswith("scan_out"):
                endpoints.add((f"port {self.output_ports[bit]}", depth))
            for name, pin, index in self.loads[bit]:
                found = stop(name, pin, index)
                if found is not None:
                    endpoints.add((found, depth))
                    continue
                cell = self.cells[name]
                if SEQUENTIAL.match(cell["type"]):
                    # A scan input carries the chain in shift mode only
                    if pin == "SI":
                        continue
                    if pin != "D":
                        endpoints.add((f"{cell['type']} pin {pin}", depth))
                        continue
                    registers[depth + 1].add(name)
                    if depth + 1 > MAX_DEPTH:
                        endpoints.add(("more registers than expected", depth + 1))
                        continue
                    for output in self.outputs(name):
                        frontier.append((output, depth + 1))
                elif cell["type"].startswith(("fakeram", "ICG")) or cell["type"] == "rbb_rx":
                    endpoints.add((f"{cell['type']} pin {pin}", depth))
                else:
                    for output in self.outputs(name):
                        frontier.append((output, depth))
        return endpoints, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/rbb_top/synth.v", help="netlist of rbb_top")
    parser.add_argument("--rx", default="build/rbb_rx/synth.v", help="netlist of rbb_rx")
    parser.add_argument("--work", default="build/adc_depth")
    args = parser.parse_args()

    for path in (args.top, args.rx):
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
    os.makedirs(args.work, exist_ok=True)
    modules = load_netlists(os.path.abspath(args.top), os.path.abspath(args.rx), args.work)
    top = Module(modules["rbb_top"])
    rx = Module(modules["rbb_rx"])
    misses = 0

    # Partition copies and the bits of their adc_sample ports
    partitions = {}
    for name, cell in top.cells.items():
        if cell["type"] == "rbb_rx":
            found = re.fullmatch(r"u_rx(\d)", name)
            if not found:
                fail(f"partition instance {name} is not named u_rxN")
            partitions[name] = int(found.group(1))
    if sorted(partitions.values()) != list(range(ANTENNAS)):
        fail(f"partition copies {sorted(partitions)} are not u_rx0 to u_rx7")
    for port in ("adc_sample", "adc_clk"):
        if port not in top.ports or port not in rx.ports:
            fail(f"no port {port} on both levels")
    if len(top.ports["adc_sample"]["bits"]) != ANTENNAS * WORD or len(rx.ports["adc_sample"]["bits"]) != WORD:
        fail("adc_sample widths are not 192 at the top and 24 in the partition")

    def partition_input(name, pin, index):
        if top.cells[name]["type"] == "rbb_rx":
            return (partitions[name], pin, index)
        return None

    # Top: pin bit 24k+j must reach only bit j of partition k, through ADC-domain registers alone
    top_depths = defaultdict(set)
    for pin_bit, bit in enumerate(top.ports["adc_sample"]["bits"]):
        antenna, position = divmod(pin_bit, WORD)
        endpoints, registers = top.trace(bit, partition_input)
        wrong_domain = [name for names in registers.values() for name in names
                        if top.clock_source(top.cells[name]["connections"]["CLK"][0]) != "adc_clk"]
        depths = {depth for found, depth in endpoints if found == (antenna, "adc_sample", position)}
        strays = sorted({str(found) for found, _ in endpoints if found != (antenna, "adc_sample", position)})
        if not depths or strays or wrong_domain or len(depths) != 1:
            misses += 1
            print(f"adc_sample[{pin_bit}]: depths {sorted(depths)} to u_rx{antenna}/adc_sample[{position}], "
                  f"other endpoints {strays[:4]}, registers off adc_clk {sorted(wrong_domain)[:4]}")
        top_depths[antenna] |= depths

    # Partition: each adc_sample bit reaches ADC-domain registers through logic alone
    def nothing(name, pin, index):
        return None

    inside = set()
    for position, bit in enumerate(rx.ports["adc_sample"]["bits"]):
        endpoints, registers = rx.trace(bit, nothing)
        first = registers.get(1, set())
        wrong_domain = [name for name in first if rx.clock_source(rx.cells[name]["connections"]["CLK"][0]) != "adc_clk"]
        stops = sorted({str(found) for found, depth in endpoints if depth == 0})
        if not first or stops or wrong_domain:
            misses += 1
            print(f"rbb_rx adc_sample[{position}]: {len(first)} first registers, endpoints before them {stops[:4]}, "
                  f"off adc_clk {sorted(wrong_domain)[:4]}")
        inside.add(1 if first and not stops else 0)

    # One depth for every antenna
    print(f"{'antenna':<10}{'top registers':<16}{'partition':<12}total")
    totals = set()
    for antenna in range(ANTENNAS):
        depths = sorted(top_depths[antenna])
        total = ", ".join(str(depth + 1) for depth in depths) if inside == {1} else "?"
        print(f"{antenna:<10}{', '.join(map(str, depths)) or 'none':<16}{'1' if inside == {1} else '?':<12}{total}")
        totals.add(tuple(depths))
    if len(totals) != 1 or len(next(iter(totals))) != 1 or inside != {1}:
        misses += 1
        print("the antennas do not all see the same number of ADC-domain registers")
    if misses:
        fail(f"{misses} misses")
    print(f"ADC DEPTH PASS: every antenna {next(iter(totals))[0]} registers at the top and 1 in the partition")


if __name__ == "__main__":
    main()
