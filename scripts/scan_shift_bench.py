import argparse
import csv
import re
import sys

SCAN_PORTS = {"clk", "axil_clk", "rst_n", "axil_rst_n", "test_mode", "scan_en", "scan_in", "scan_out"}
HELD_HIGH = {"rst_n", "axil_rst_n", "test_mode", "scan_en"}


SHIFT_START = """\
  function automatic bit next_bit(int chain, int cycle);
    case (cycle / SEGMENT)
      1: return 1'b0;
      2: return 1'b1;
      default: begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        return state[chain][0];
      end
    endcase
  endfunction

  initial begin"""

SHIFT_LOOP = """\
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = SEED ^ (32'h9e3779b9 * (chain + 1));
      compared[chain] = 0;
      unknown[chain] = 0;
      for (int kind = 0; kind < 3; kind++) mismatched[chain][kind] = 0;
      first_bad[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
      #10 clk = 1'b1;
      axil_clk = 1'b1;
      #20 clk = 1'b0;
      axil_clk = 1'b0;
      #10;

      // After this edge the last flop holds the bit sent length - 1 edges earlier.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle + 1 - length[chain];
        if (source >= 0) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end else if (scan_out[chain] != (sent[chain][source] ^ INVERTED[chain])) begin
            mismatched[chain][(source / SEGMENT) % 3]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
      end
    end
"""

SHIFT_END = """\
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_bad[chain] >= 0 || compared[chain] == 0) begin
        failures++;
        $display("chain %0d: first bad bit after edge %0d", chain, first_bad[chain]);
      end
    end
    $display("SCAN SHIFT %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule"""


def fail(message):
    print(f"scan_shift_bench: {message}", file=sys.stderr)
    sys.exit(1)


def top_ports(netlist, top):
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if re.match(rf"\s*module\s+{top}\b", line):
                inside = True
            elif inside and re.match(r"\s*(endmodule|wire|sg13g2_|RM_)", line):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", line)
                if match:
                    ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not ports:
        fail(f"no ports of module {top} in {netlist}")
    missing = SCAN_PORTS - {name for _, _, name in ports}
    if missing:
        fail(f"module {top} lacks {', '.join(sorted(missing))}")
    return ports


def read_chains(summary):
    with open(summary) as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    chains = sorted(rows, key=lambda row: int(row["chain"]))
    if [int(row["chain"]) for row in chains] != list(range(8)):
        fail(f"{summary} does not list chains 0 to 7")
    for row in chains:
        if int(row["length"]) < 1:
            fail(f"chain {row['chain']} holds no flop")
    return chains


def bench(ports, chains, top, extra, seed):
    lengths = [int(row["length"]) for row in chains]
    segment = max(lengths) + extra
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]

    # PORTS
    # Shift mode with both resets released. Functional inputs stay low, as the tester holds them.
    for direction, width, name in ports:
        if direction == "input":
            value = "'1" if name in HELD_HIGH else "'0"
            lines.append(f"  logic {width + ' ' if width else ''}{name} = {value};")
        else:
            lines.append(f"  wire {width + ' ' if width else ''}{name};")
    lines += ["", f"  {top} dut (.*);", ""]

    inverted = "".join(row["inversion"] for row in reversed(chains))
    lines += [
        "  localparam int CHAINS = 8;",
        f"  localparam int SEGMENT = {segment};",
        "  localparam int CYCLES = 4 * SEGMENT;",
        f"  localparam bit [CHAINS-1:0] INVERTED = {len(chains)}'b{inverted};",
        f"  localparam int unsigned SEED = 32'd{seed};",
        "",
        "  int length [CHAINS];",
        "  bit sent [CHAINS][CYCLES];",
        "  int unsigned state [CHAINS];",
        "  int compared [CHAINS];",
        "  int unknown [CHAINS];",
        "  int mismatched [CHAINS][3];",
        "  int first_bad [CHAINS];",
        "  int failures;",
        "",
    ]

    # SHIFT
    # Segments of random, all-zero, all-one and random bits, each longer than every chain, so the
    # zeros and the ones both fill each chain completely and are read out entirely.
    lines += SHIFT_START.splitlines()
    lines += [f"    length[{index}] = {length};" for index, length in enumerate(lengths)]
    lines += SHIFT_LOOP.splitlines()

    # RESULTS
    for index, row in enumerate(chains):
        described = (f"chain {index}: %0d flops, {row['clock']}, "
                     f"{'inverted' if row['inversion'] == '1' else 'not inverted'}, {row['buffers']} buffers, "
                     "%0d bits compared, %0d/%0d/%0d random/zero/one mismatches, %0d unknown, %s")
        lines += [
            f'    $display("{described}", length[{index}], compared[{index}],',
            f"             mismatched[{index}][0], mismatched[{index}][1], mismatched[{index}][2], unknown[{index}],",
            f'             first_bad[{index}] < 0 && compared[{index}] > 0 ? "PASS" : "FAIL");',
        ]
    lines += SHIFT_END.splitlines()
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("summary")
    parser.add_argument("output")
    parser.add_argument("--top", default="spf")
    parser.add_argument("--extra", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    text = bench(top_ports(options.netlist, options.top), read_chains(options.summary), options.top,
                 options.extra, options.seed)
    with open(options.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
