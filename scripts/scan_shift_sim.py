#!/usr/bin/env python3
# ==============================================================================
# scan_shift_sim.py
# Shift simulation through every scan chain of a netlist
# ==============================================================================

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_chains  # noqa: E402
import gatesim  # noqa: E402
import netlist as verilog  # noqa: E402

SHIFT_PERIOD_NS = 10      # 100 MHz shift clock


def testbench(design, chains, extra, seed):
    """Shifts length + extra random bits into each chain with scan_en high and
    checks that the first extra + 1 of them come out at scan_out after exactly
    length clocks, inverted where the chain inverts."""
    declarations, connections = gatesim.port_declarations(design)
    generator = random.Random(seed)
    longest = max(length for _, length, _ in chains) + extra
    patterns, checks = [], []
    for index, length, parity in chains:
        bits = "".join(str(generator.randint(0, 1)) for _ in range(longest))
        patterns.append(f"  localparam [{longest - 1}:0] pattern_{index} = {longest}'b{bits[::-1]};")
        checks.append(f"""      if (step >= {length - 1} && step <= {length - 1 + extra}) begin
        expected = pattern_{index}[step - {length - 1}] ^ 1'b{parity};
        checked[{index}] = checked[{index}] + 1;
        if (scan_out[{index}] !== expected) begin
          mismatches[{index}] = mismatches[{index}] + 1;
          if (mismatches[{index}] <= 3)
            $display("SCAN chain {index}: clock %0d gives %b, %b expected", step, scan_out[{index}], expected);
        end
      end""")
    others = [name for name, (direction, _, _) in design.ports.items()
              if direction == "input" and name not in ("clk", "scan_en", "scan_in")]
    count = len(chains)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
{declarations}
{chr(10).join(patterns)}
  integer step;
  integer checked [0:{count - 1}];
  integer mismatches [0:{count - 1}];
  integer chain;
  integer failed;
  reg expected;

  drs dut (
{connections}
  );

  initial clk = 1'b0;
  always #{SHIFT_PERIOD_NS // 2} clk = ~clk;

  initial begin
{chr(10).join(f"    {name} = '0;" for name in others)}
    scan_en = 1'b1;
    for (chain = 0; chain < {count}; chain = chain + 1) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
{chr(10).join(f"    scan_in[{index}] = pattern_{index}[0];" for index, _, _ in chains)}
    for (step = 0; step < {longest}; step = step + 1) begin
      @(negedge clk);
{chr(10).join(checks)}
      if (step + 1 < {longest}) begin
{chr(10).join(f"        scan_in[{index}] = pattern_{index}[step + 1];" for index, _, _ in chains)}
      end
    end
    failed = 0;
    for (chain = 0; chain < {count}; chain = chain + 1) begin
      $display("SCAN chain %0d: %0d bits checked, %0d mismatches", chain, checked[chain], mismatches[chain]);
      if (checked[chain] != {extra + 1} || mismatches[chain] != 0)
        failed = 1;
    end
    if (failed)
      $error("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end
endmodule
"""


def cut_chain(path, flop, target):
    """Copies a netlist with the SI pin of one flop tied low."""
    with open(path) as source:
        text = source.read()
    escaped = re.escape("\\" + flop + " ") if re.search(r"[^\w]", flop) else re.escape(flop) + r"\s"
    match = re.search(escaped + r"\s*\(", text)
    if not match:
        raise ValueError(f"no instance {flop} in {path}")
    end = text.index(";", match.end())
    block = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[match.start():end], count=1)
    with open(target, "w") as copy:
        copy.write(text[:match.start()] + block + text[end:])


def simulate(netlist_path, kit_models, macro_models, work, simulator, extra, seed, cut=None):
    design = verilog.read(netlist_path)
    chain_count = len(design.port_bits("scan_in")) if "scan_in" in design.ports else 0
    traced, faults = check_chains.trace(design, chain_count, "scan_en")
    if faults or not traced:
        for fault in faults[:10]:
            print(f"FAIL {fault}")
        print("scan_shift_sim: FAIL, the chains could not be traced")
        return False
    chains = [(index, length, parity) for index, length, parity, _, _ in traced]
    for index, length, parity in chains:
        print(f"chain {index}: {length} flops, {'inverting' if parity else 'non-inverting'}")

    os.makedirs(work, exist_ok=True)
    simulated = netlist_path
    if cut is not None:
        flops = check_chains.chain_flops(design, cut)
        victim = flops[len(flops) // 2]
        simulated = os.path.join(work, "cut_netlist.v")
        cut_chain(netlist_path, victim, simulated)
        print(f"chain {cut} cut at {victim}: its SI is tied low in a copy of the netlist")

    cells = {instance.cell for instance in design.instances}
    models, defined = gatesim.prepare_models(kit_models, cells, os.path.join(work, "models"))
    macro_modules = set()
    for path in macro_models:
        with open(path) as source:
            macro_modules.update(re.findall(r"^\s*module\s+(\w+)", source.read(), flags=re.M))
    missing = gatesim.missing_models(cells, defined | macro_modules)
    if missing:
        print(f"scan_shift_sim: FAIL, no model for {', '.join(missing[:8])}")
        return False

    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as source:
        source.write(testbench(design, chains, extra, seed))
    code, output = gatesim.run(simulator, models + list(macro_models) + [simulated, bench],
                               "scan_shift_tb", work, os.path.join(work, "simulation.log"))
    for line in output.splitlines():
        if line.startswith("SCAN"):
            print(line)
    passed = code == 0 and "SCAN PASS" in output and "SCAN FAIL" not in output
    if not passed and not any(line.startswith("SCAN") for line in output.splitlines()):
        print("\n".join(output.splitlines()[-15:]))
    print(f"scan_shift_sim: simulator exit {code}, {'PASS' if passed else 'FAIL'}")
    return passed


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def self_test(kit_models, work, simulator):
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, "small_chains.v")
    with open(path, "w") as source:
        source.write(check_chains.small_netlist(2, 5))
    print("self-test intact chains:")
    intact = simulate(path, kit_models, [], os.path.join(work, "intact"), simulator, 16, 1)
    print("self-test chain 1 cut:")
    cut = simulate(path, kit_models, [], os.path.join(work, "cut"), simulator, 16, 1, cut=1)
    passed = intact and not cut
    print(f"scan_shift_sim self-test: {'PASS' if passed else 'FAIL'}")
    return passed


def same_chains(table, netlist_path):
    """The table that check_chains.py wrote must describe this netlist."""
    with open(table) as source:
        rows = [line.rstrip("\n").split("\t") for line in source][1:]
    design = verilog.read(netlist_path)
    count = len(design.port_bits("scan_in")) if "scan_in" in design.ports else 0
    traced, _ = check_chains.trace(design, count, "scan_en")
    listed = [(int(row[0]), int(row[1])) for row in rows]
    found = [(index, length) for index, length, _, _, _ in traced]
    if listed != found:
        print(f"scan_shift_sim: FAIL, {table} lists {listed}, the netlist has {found}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist")
    parser.add_argument("--chains", help="table of check_chains.py, compared with the trace")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--macros", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--extra", type=int, default=256, help="bits checked at each scan_out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", type=int, help="cut this chain in a copy of the netlist; the run must fail")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test(args.models, args.work, args.simulator) else 1)
    if not args.netlist:
        parser.error("--netlist is required")
    if args.chains and not same_chains(args.chains, args.netlist):
        sys.exit(1)
    passed = simulate(args.netlist, args.models, args.macros, args.work, args.simulator,
                      args.extra, args.seed, args.cut)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
