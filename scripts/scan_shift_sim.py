#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist"""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
PERIOD_NS = 40
SRAMS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]

TESTBENCH = """`timescale 1ns/1ps

module scan_shift_tb;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  reg [7:0] pattern [0:{cycles}];
  integer cycle;
  integer samples;

  htd dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .pix_tdata  (32'd0),
    .pix_tvalid (1'b0),
    .pix_tlast  (1'b0),
    .pix_tready (),
    .res_tdata  (),
    .res_tvalid (),
    .res_tready (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (10'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run both clocks in phase at the shift period
  always #{half} clk = ~clk;
  always #{half} reg_clk = ~reg_clk;

  // Drive each bit after the falling edge and sample before the rising edge
  initial begin
    $readmemb("{pattern}", pattern);
    samples = $fopen("{samples}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #{drive} scan_in = pattern[cycle];
      #{sample} $fwrite(samples, "%b\\n", scan_out);
      #{rest};
      if (cycle % 500 == 499) begin
        $display("shifted %0d of %0d cycles at %0d ns", cycle + 1, {cycles}, $time);
        $fflush;
      end
    end
    $fclose(samples);
    $display("shift done");
    $finish;
  end

endmodule
"""


def log(text):
    print(text, flush=True)


def read_chains(path):
    lengths = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: cannot read '{line}'")
            lengths[int(fields[1])] = int(fields[3])
        elif not line.startswith("  ") or not line.strip():
            sys.exit(f"{path}:{number}: cannot read '{line}'")
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def make_streams(cycles, steady, seed):
    # Start every chain on 0011 and follow with random bits of its own
    # The first bits in are the ones compared on the longest chain.
    generator = random.Random(seed)
    streams = []
    for chain in range(CHAINS):
        bits = [(cycle // 2) % 2 for cycle in range(steady)]
        bits += [generator.randint(0, 1) for _ in range(cycles - steady)]
        streams.append(bits)
    return streams


def copy_sram_models(pdk_root, work):
    models = []
    for sram in SRAMS:
        source = pdk_root / "sky130A/libs.ref/sky130_sram_macros/verilog" / f"{sram}.v"
        text = source.read_text()

        # Silence the models, which print every read and write
        quiet = text.replace("parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;")

        # Declare the memory ahead of its first use, which Icarus requires
        memory = re.search(r"^\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", quiet, re.M)
        first_block = quiet.find("  always")
        if quiet == text or not memory or first_block < 0 or first_block > memory.start():
            sys.exit(f"cannot adapt {source} for the simulation")
        quiet = quiet[:memory.start()] + quiet[memory.end():]
        quiet = quiet[:first_block] + memory.group(0) + quiet[first_block:]
        copy = work / f"{sram}.v"
        copy.write_text(quiet)
        models.append(copy)
    return models


def run(command, log_path, work):
    log("$ " + " ".join(str(part) for part in command))
    start = time.time()
    with open(log_path, "w") as output:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            if line.startswith(("shifted", "shift done", "%Error", "%Warning")) or "error" in line.lower():
                print("  " + line.rstrip(), flush=True)
        status = process.wait()
    log(f"  took {time.time() - start:.0f} s, exit {status}")
    if status != 0:
        sys.exit(f"{command[0]} failed, see {log_path}")


def best_delay(samples, bits, chain, length, cycles):
    # Find the shift length that the output follows, for the failure report
    for offset in sorted(range(-16, 17), key=abs):
        delay = length + offset
        if delay <= 0 or delay >= cycles:
            continue
        if all(samples[cycle][7 - chain] == str(bits[cycle - delay]) for cycle in range(delay, cycles)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="chain order written by stitching")
    parser.add_argument("--work", required=True, type=Path, help="folder for the bench, build and results")
    parser.add_argument("--extra", type=int, default=256, help="bits compared after the longest chain fills")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    cells = pdk_root / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    netlist = arguments.netlist.resolve()
    for path in [netlist, arguments.chains, cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]:
        if not path.exists():
            sys.exit(f"missing {path}")
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Plan the shift
    lengths = read_chains(arguments.chains)
    cycles = max(lengths.values()) + arguments.extra
    streams = make_streams(cycles, arguments.extra // 4, arguments.seed)
    log(f"netlist {netlist}")
    log("chain lengths " + ", ".join(f"{chain}: {lengths[chain]}" for chain in range(CHAINS)))
    log(f"shifting {cycles} cycles at {PERIOD_NS} ns with scan_en and test_mode high")

    # Write the pattern and the bench
    pattern = work / "pattern.txt"
    with open(pattern, "w") as output:
        for cycle in range(cycles):
            output.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    samples_path = work / "samples.txt"
    if samples_path.exists():
        samples_path.unlink()
    bench = work / "scan_shift_tb.v"
    bench.write_text(TESTBENCH.format(cycles=cycles, half=PERIOD_NS // 2, pattern=pattern, samples=samples_path,
                                      drive=5, sample=10, rest=PERIOD_NS - 15))

    # Build and run with the kit's cell models
    # Flop outputs get a 1 ns delay, so that a flop behind a clock gate never
    # takes its neighbour's new value in the same time step as the edge.
    models = copy_sram_models(pdk_root, work)
    binary = work / "scan_shift.vvp"
    run(["iverilog", "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", binary,
         cells / "primitives.v", cells / "sky130_fd_sc_hd.v", *models, netlist, bench],
        work / "build.log", work)
    run(["vvp", "-n", binary], work / "simulate.log", work)

    # Compare every scan_out with its delayed input
    if not samples_path.exists():
        sys.exit(f"the simulation wrote no {samples_path}")
    samples = samples_path.read_text().split()
    if len(samples) != cycles or any(len(sample) != CHAINS for sample in samples):
        sys.exit(f"{samples_path} has {len(samples)} samples, expected {cycles} of {CHAINS} bits")
    passed = 0
    failed = 0
    log(f"{'chain':<6} {'flops':>6} {'compared':>9} {'mismatches':>11}  result")
    for chain in range(CHAINS):
        length = lengths[chain]
        bits = streams[chain]
        mismatches = [cycle for cycle in range(length, cycles)
                      if samples[cycle][7 - chain] != str(bits[cycle - length])]
        compared = cycles - length
        if mismatches:
            failed += 1
            delay = best_delay(samples, bits, chain, length, cycles)
            follows = f", output follows a shift of {delay}" if delay else ", output follows no shift within 16"
            detail = f"FAIL, first at cycle {mismatches[0]}{follows}"
        else:
            passed += 1
            detail = "PASS"
        log(f"{chain:<6} {length:>6} {compared:>9} {len(mismatches):>11}  {detail}")
    log(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
