#!/usr/bin/env python3
"""Write the scan shift testbench from the layout's chain list.

Usage: scan_shift_tb.py CHAINS OUTPUT [SEED]
"""
import os
import random
import re
import sys

CHAINS = 24
PATTERN_BITS = 128
PERIOD_NS = 40


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            header = re.fullmatch(r"chain (\d+) (\w+) (\d+)", text)
            if header:
                if current is not None:
                    sys.exit(f"{path}:{number}: chain starts before the last one ended")
                index = int(header.group(1))
                if index in chains:
                    sys.exit(f"{path}:{number}: chain {index} listed twice")
                current = (index, header.group(2), int(header.group(3)), [])
            elif not text:
                if current is None:
                    continue
                index, clock, length, flops = current
                if len(flops) != length:
                    sys.exit(f"{path}: chain {index} lists {len(flops)} flip-flops, header says {length}")
                chains[index] = (clock, flops)
                current = None
            elif current is not None and re.fullmatch(r"\S+", text):
                current[3].append(text)
            else:
                sys.exit(f"{path}:{number}: cannot read line: {text}")
    if current is not None:
        sys.exit(f"{path}: chain {current[0]} has no closing empty line")
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{path}: expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    names = [name for _, flops in chains.values() for name in flops]
    if len(set(names)) != len(names):
        sys.exit(f"{path}: a flip-flop is listed in more than one place")
    return [chains[index] for index in range(CHAINS)]


def stream_for(chain, bits, generator):
    # 0011 repeated, shifted by one bit per chain, then random bits to the end
    head = [(1 if (position + chain) % 4 >= 2 else 0) for position in range(32)]
    tail = [generator.getrandbits(1) for _ in range(bits - len(head))]
    return head + tail


def literal(bits):
    value = sum(bit << position for position, bit in enumerate(bits))
    return f"{len(bits)}'h{value:x}"


def flop_output(name):
    return f"dut.\\{name} .Q"


def write_bench(chains, path, seed):
    longest = max(len(flops) for _, flops in chains)
    stream_bits = longest + PATTERN_BITS
    generator = random.Random(seed)
    lines = []
    out = lines.append

    out("`timescale 1ns/1ps")
    out("")
    out("module scan_shift_tb;")
    out("")
    out(f"  localparam int CHAINS = {CHAINS};")
    out(f"  localparam int LONGEST = {longest};")
    out(f"  localparam int STREAM_BITS = {stream_bits};")
    out(f"  localparam int PATTERN_BITS = {PATTERN_BITS};")
    out(f"  localparam int WATCHDOG_CYCLES = {4 * (stream_bits + longest) + 100};")
    out("")
    out("  logic clk_core = 1'b0;")
    out("  logic pclk = 1'b0;")
    out("  logic scan_en = 1'b1;")
    out("  logic test_mode = 1'b1;")
    out("  logic [CHAINS-1:0] scan_in = '0;")
    out("  wire [CHAINS-1:0] scan_out;")
    out("")
    out(f"  always #{PERIOD_NS // 2} clk_core = ~clk_core;")
    out(f"  always #{PERIOD_NS // 2} pclk = ~pclk;")
    out("")
    out("  // resets held high, test_mode takes them past the synchronizers")
    out("  zsm dut (")
    out("    .clk_core(clk_core), .rst_core_n(1'b1), .pclk(pclk), .presetn(1'b1),")
    for antenna in range(4):
        out(f"    .ant{antenna}_tdata(32'd0), .ant{antenna}_tvalid(1'b0), .ant{antenna}_tuser(1'b0),")
    out("    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0),")
    out("    .apb_pwdata(32'd0), .apb_prdata(), .apb_pready(), .apb_pslverr(),")
    out("    .trace_tdata(), .trace_tvalid(), .trace_tlast(), .trace_tready(1'b1),")
    out("    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)")
    out("  );")
    out("")
    out("  // chain lengths, streams and flip-flop outputs, bit 0 next to scan_in")
    out("  int length [CHAINS];")
    out("  logic [STREAM_BITS-1:0] stream [CHAINS];")
    out("  wire [LONGEST-1:0] state [CHAINS];")
    out("")
    out("  initial begin")
    for index, (_, flops) in enumerate(chains):
        out(f"    length[{index}] = {len(flops)};")
    for index in range(CHAINS):
        out(f"    stream[{index}] = {literal(stream_for(index, stream_bits, generator))};")
    out("  end")
    out("")
    for index, (clock, flops) in enumerate(chains):
        out(f"  // chain {index}, {clock}")
        padding = longest - len(flops)
        terms = [flop_output(name) for name in reversed(flops)]
        if padding:
            terms.insert(0, f"{padding}'b0")
        out(f"  assign state[{index}] = {{")
        out(",\n".join(f"    {term}" for term in terms))
        out("  };")
        out("")
    run = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_run.svh")
    out(f'  `include "{run}"')
    out("")
    out("endmodule")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return longest, sum(len(flops) for _, flops in chains)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: scan_shift_tb.py CHAINS OUTPUT [SEED]")
    seed = int(sys.argv[3]) if len(sys.argv) == 4 else 1
    chains = read_chains(sys.argv[1])
    longest, flops = write_bench(chains, sys.argv[2], seed)
    print(f"{len(chains)} chains, {flops} flip-flops, longest {longest}")


if __name__ == "__main__":
    main()
