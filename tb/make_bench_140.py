#!/usr/bin/env python3
"""Testbench of turtledove_hdr_140 and its DRAM model, made from the released
testbench and DRAM model.

The testbench changes the module of its dut and takes the release check of
the 4K testbench unchanged. The interface description (resets) requires that
a request raised at the first cfg_clk edge after a configuration reset is
acknowledged at least one cfg_clk cycle later than the fastest access made
while the port runs, because the release passes through the two flops of the
port's reset synchronizer. The released testbench judges register values and
not that edge, so a synchronizer that releases the port one edge early
passes it. The copy times every access, keeps those raised at the first edge
after a release apart, judges them at the end of the run and prints how many
it checked.

The DRAM model changes only its bounds of reads in flight, which the speed
grade raises to 10 bursts and 80 words to cover its 105-cycle read latency.

With --check, compare instead of writing."""

import argparse
import difflib
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# release check of the 4K testbench
RELEASE_TIME = """\
    cfg_release_at = $realtime;
  end

"""

RELEASE_TIME_NEW = RELEASE_TIME + """\
  realtime cfg_last_release = -1.0;

  always @(posedge cfg_rst_n)
    cfg_last_release = $realtime;

"""

ACCESS_START = """\
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(posedge cfg_clk);
"""

ACCESS_START_NEW = """\
  // A configuration reset is released through the two flops of its
  // synchronizer, so a request raised at the first cfg_clk edge after the
  // release is taken at the third edge, one later than a request raised
  // while the port runs. Its acknowledge is therefore at least one cfg_clk
  // cycle later than that of the fastest other access of the run.
  int idle_access_edges = -1;
  int released_access_edges [$];
  realtime released_access_time [$];

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    bit released;
    @(posedge cfg_clk);
    released = cfg_rst_n === 1'b1 && cfg_last_release >= 0.0
               && $realtime - cfg_last_release > 0.5
               && $realtime - cfg_last_release < CFG_PERIOD_NS;
"""

ACCESS_ACKNOWLEDGE = """\
    ack_cycle = cycle;
    read_data = reg_rdata;
"""

ACCESS_ACKNOWLEDGE_NEW = """\
    ack_cycle = cycle;
    if (released) begin
      released_access_edges.push_back(waited);
      released_access_time.push_back($realtime);
    end else if (idle_access_edges < 0 || waited < idle_access_edges) begin
      idle_access_edges = waited;
    end
    read_data = reg_rdata;
"""

REGISTER_SEQUENCE = """\
  // register sequence
"""

REGISTER_SEQUENCE_NEW = """\
  task automatic check_released_accesses();
    int fastest;
    fastest = -1;
    foreach (released_access_edges[i]) begin
      if (fastest < 0 || released_access_edges[i] < fastest)
        fastest = released_access_edges[i];
      if (idle_access_edges >= 0 && released_access_edges[i] < idle_access_edges + 1)
        fail($sformatf("access raised at the first cfg_clk edge after a configuration reset acknowledged at %0.1f ns after %0d edges, below %0d",
                       released_access_time[i], released_access_edges[i],
                       idle_access_edges + 1));
    end
    $display("checked %0d accesses raised at the first cfg_clk edge after a configuration reset, fastest %0d edges against %0d for the fastest other access",
             released_access_edges.size(), fastest, idle_access_edges);
  endtask

""" + REGISTER_SEQUENCE

END_CHECKS = """\
          check_prefetch();
"""

END_CHECKS_NEW = END_CHECKS + """\
          check_released_accesses();
"""

# source, target, and each block of whole lines with its replacement, every
# block found exactly once
FILES = [
    ("tb/tb_turtledove_hdr.sv", "tb/tb_turtledove_hdr_140.sv", [
        ("  turtledove_hdr dut (\n", "  turtledove_hdr_140 dut (\n"),
        (RELEASE_TIME, RELEASE_TIME_NEW),
        (ACCESS_START, ACCESS_START_NEW),
        (ACCESS_ACKNOWLEDGE, ACCESS_ACKNOWLEDGE_NEW),
        (REGISTER_SEQUENCE, REGISTER_SEQUENCE_NEW),
        (END_CHECKS, END_CHECKS_NEW),
    ]),
    ("tb/axi_dram_model.sv", "tb/axi_dram_model_140.sv", [
        ("  localparam int MAX_READS = 8;\n", "  localparam int MAX_READS = 10;\n"),
        ("  localparam int MAX_READ_WORDS = 64;\n", "  localparam int MAX_READ_WORDS = 80;\n"),
    ]),
]


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")


def generate(source, changes):
    text = read(os.path.join(ROOT, source))
    for old, new in changes:
        found = [index for index in range(len(text))
                 if text.startswith(old, index) and (index == 0 or text[index - 1] == "\n")]
        if len(found) != 1:
            first = old.splitlines()[0].strip()
            sys.exit(f"{source} has {len(found)} blocks starting '{first}', expected exactly 1")
        text = text[:found[0]] + new + text[found[0] + len(old):]
    return f"// generated by tb/make_bench_140.py from {source}, do not edit\n" + text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="exit 1 unless every target equals its generated text")
    parser.add_argument("--root", default=ROOT, help="folder that holds the targets")
    arguments = parser.parse_args()
    status = 0
    for source, target, changes in FILES:
        text = generate(source, changes)
        path = os.path.join(arguments.root, target)
        if not arguments.check:
            with open(path, "w") as handle:
                handle.write(text)
            continue
        committed = read(path)
        if committed == text:
            print(f"{target} equals its generated text from {source}")
            continue
        difference = difflib.unified_diff(text.splitlines(keepends=True),
                                          committed.splitlines(keepends=True), "generated", target)
        sys.stdout.writelines(list(difference)[:40])
        print(f"{target} differs from its generated text; run tb/make_bench_140.py")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
