#!/usr/bin/env python3
"""Shifts a random stream through every scan chain of the final netlist and checks it at scan_out."""

import argparse
import os
import random
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
SHIFT_PERIOD_NS = 40


def chain_lengths(path):
    counts = Counter(int(line.split()[0]) for line in Path(path).read_text().splitlines() if line.strip())
    return [counts[chain] for chain in sorted(counts)]


def cell_models(work):
    # The kit's flops have no delay on Q, so a flop behind a deeper clock
    # buffer would see its neighbour's new value. A copy with 0.1 ns on Q is
    # simulated instead.
    text = (KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v").read_text()
    text = text.replace("buf (Q, int_fwire_IQ);", "buf #0.1 (Q, int_fwire_IQ);")
    path = work / "sg13g2_stdcell_delayed.v"
    path.write_text(text)
    return path


def bench(design, lengths, seed):
    cycles = max(lengths) + 256
    chains = len(lengths)
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        "  reg clk = 0;",
        f"  reg [{chains - 1}:0] scan_in = 0;",
        f"  wire [{chains - 1}:0] scan_out;",
        f"  reg [{chains - 1}:0] stream [0:{cycles - 1}];",
        "  integer cycle, chain, source, errors, checked;",
        f"  integer length [0:{chains - 1}];",
        f"  always #{SHIFT_PERIOD_NS // 2} clk = ~clk;",
        "",
        f"  {design} dut (",
        "    .clk(clk), .rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1),",
        "    .scan_in(scan_in), .scan_out(scan_out),",
        "    .pix_data(16'd0), .pix_valid(1'b0), .pix_sof(1'b0), .pix_sol(1'b0), .pair_id(2'd0),",
        "    .res_in_valid(1'b0), .res_in_data(40'd0), .cmd_in_valid(1'b0), .cmd_in_data(24'd0),",
        "    .res_out_valid(), .res_out_data(), .cmd_out_valid(), .cmd_out_data()",
        "  );",
        "",
        "  initial begin",
    ]
    generator = random.Random(seed)
    for chain, length in enumerate(lengths):
        lines.append(f"    length[{chain}] = {length};")
    for cycle in range(cycles):
        lines.append(f"    stream[{cycle}] = {chains}'b{generator.getrandbits(chains):0{chains}b};")
    lines += [
        "    errors = 0;",
        "    checked = 0;",
        "    @(negedge clk);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stream[cycle];",
        "      @(negedge clk);",
        f"      for (chain = 0; chain < {chains}; chain = chain + 1) begin",
        "        source = cycle + 1 - length[chain];",
        "        if (source >= 0) begin",
        "          checked = checked + 1;",
        "          if (scan_out[chain] !== stream[source][chain]) begin",
        "            if (errors < 20)",
        '              $display("chain %0d cycle %0d: got %b, sent %b", chain, cycle, scan_out[chain], stream[source][chain]);',
        "            errors = errors + 1;",
        "          end",
        "        end",
        "      end",
        "    end",
        '    $display("FIGURE scan_shift_errors %0d of %0d bits", errors, checked);',
        '    if (errors == 0) $display("PASS scan shift"); else $display("FAIL scan shift");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="scan_chains.txt written by the stitching step")
    parser.add_argument("work")
    parser.add_argument("--design", default="sgm_pair")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    lengths = chain_lengths(arguments.chains)
    (work / "scan_shift_tb.v").write_text(bench(arguments.design, lengths, arguments.seed))

    sram = KIT / "sg13g2_sram/verilog"
    used = set(re.findall(r"\b(RM_IHPSG13_\w+)\s", Path(arguments.netlist).read_text()))
    sources = [str(sram / f"{name}.v") for name in sorted(used)]
    sources += [str(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                str(KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"), str(cell_models(work)), arguments.netlist]
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(work / "scan_shift.vvp"),
                       "-s", "scan_shift_tb", str(work / "scan_shift_tb.v")] + sources
    subprocess.run(compile_command, check=True)
    result = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")], capture_output=True, text=True)
    print(result.stdout, end="")
    print(f"chains {len(lengths)}, lengths {min(lengths)} to {max(lengths)}")
    return 0 if "PASS scan shift" in result.stdout else 1


if __name__ == "__main__":
    sys.exit(main())
