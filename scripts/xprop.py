#!/usr/bin/env python3
# ==============================================================================
# xprop.py
# Four-state reset check of the control outputs
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim  # noqa: E402
import netlist as verilog  # noqa: E402

PERIOD_NS = 800 / 1000.0
CONTROLS = ("send_ready", "ack_ready", "sample_valid")
GATE_CELL = re.compile(r"^ICGx")
GATE_ENABLE = "ENA"


def gate_enables(design):
    """Hierarchical names of the enable pins of every clock gate."""
    return [f"dut.\\{instance.name} .{GATE_ENABLE}" for instance in design.instances
            if GATE_CELL.match(instance.cell)]


def testbench(design, controls, gates, reset_cycles, cycles):
    """Every register and memory starts unknown. rst_n is held low for the
    minimum reset length with all other inputs low, then released, and the
    control outputs and the clock-gate enables are checked at every falling
    edge that follows."""
    declarations, connections = gatesim.port_declarations(design)
    others = [name for name, (direction, _, _) in design.ports.items()
              if direction == "input" and name not in ("clk", "rst_n")]
    watched = " ".join(f"{name}=%b" for name in controls)
    values = ", ".join(controls)
    any_unknown = " || ".join(f"$isunknown({name})" for name in controls)
    gate_checks = "\n".join(
        f"""      if ($isunknown({pin})) begin
        gate_unknown = gate_unknown + 1;
        if (gate_unknown <= 5)
          $display("XPROP cycle %0d after reset: unknown enable at {pin.replace(chr(92), chr(92) * 2)}", cycle);
      end""" for pin in gates)
    return f"""`timescale 1ns/1ps
module xprop_tb;
{declarations}
  integer cycle;
  integer unknown;
  integer gate_unknown;

  drs dut (
{connections}
  );

  initial clk = 1'b0;
  always #{PERIOD_NS / 2:.4f} clk = ~clk;

  initial begin
{chr(10).join(f"    {name} = '0;" for name in others)}
    rst_n = 1'b0;
    unknown = 0;
    gate_unknown = 0;
    repeat ({reset_cycles}) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      if ({any_unknown}) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("XPROP cycle %0d after reset: {watched}", cycle, {values});
      end
{gate_checks}
    end
    $display("XPROP %0d cycles checked, %0d with an unknown control output", {cycles}, unknown);
    $display("XPROP {len(gates)} clock-gate enables checked, %0d unknown in a cycle", gate_unknown);
    if (unknown != 0 || gate_unknown != 0)
      $error("XPROP FAIL");
    else
      $display("XPROP PASS");
    $finish;
  end
endmodule
"""


def simulate(netlist_path, kit_models, macro_models, work, simulator, reset_cycles, cycles):
    design = verilog.read(netlist_path)
    missing_ports = [name for name in ("clk", "rst_n") + CONTROLS if name not in design.ports]
    if missing_ports:
        print(f"xprop: FAIL, the netlist has no port {', '.join(missing_ports)}")
        return False
    os.makedirs(work, exist_ok=True)
    cells = {instance.cell for instance in design.instances}
    models, defined = gatesim.prepare_models(kit_models, cells, os.path.join(work, "models"))
    macro_modules = set()
    for path in macro_models:
        with open(path) as source:
            macro_modules.update(re.findall(r"^\s*module\s+(\w+)", source.read(), flags=re.M))
    missing = gatesim.missing_models(cells, defined | macro_modules)
    if missing:
        print(f"xprop: FAIL, no model for {', '.join(missing[:8])}")
        return False
    bench = os.path.join(work, "xprop_tb.sv")
    with open(bench, "w") as source:
        source.write(testbench(design, CONTROLS, gate_enables(design), reset_cycles, cycles))
    code, output = gatesim.run(simulator, models + list(macro_models) + [netlist_path, bench],
                               "xprop_tb", work, os.path.join(work, "simulation.log"))
    for line in output.splitlines():
        if line.startswith("XPROP"):
            print(line)
    passed = code == 0 and "XPROP PASS" in output and "XPROP FAIL" not in output
    if not passed and not any(line.startswith("XPROP") for line in output.splitlines()):
        print("\n".join(output.splitlines()[-15:]))
    print(f"xprop: simulator exit {code}, {'PASS' if passed else 'FAIL'}")
    return passed


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def small_netlist(reset_all, reset_gate=True):
    """Three control registers with a synchronous reset and a clock gate whose
    enable comes from a fourth. Without reset_all the last control register is
    not reset and stays unknown; without reset_gate the enable register is not
    reset."""
    lines = ["module drs (clk, rst_n, go, send_ready, ack_ready, sample_valid);",
             " input clk;", " input rst_n;", " input go;",
             " output send_ready;", " output ack_ready;", " output sample_valid;"]
    if reset_gate:
        lines.append(" AND2x2_ASAP7_75t_R g_enable (.A(go), .B(rst_n), .Y(d_enable));")
    else:
        lines.append(" OR2x2_ASAP7_75t_R g_enable (.A(go), .B(q_enable), .Y(d_enable));")
    lines.append(" DFFHQNx1_ASAP7_75t_L r_enable (.CLK(clk), .D(d_enable), .QN(q_enable));")
    lines.append(" ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(q_enable), .SE(go), .GCLK(gated));")
    for index, name in enumerate(CONTROLS):
        held = reset_all or index < len(CONTROLS) - 1
        data = f"d_{index}"
        if held:
            lines.append(f" AND2x2_ASAP7_75t_R g_{index} (.A(go), .B(rst_n), .Y({data}));")
        else:
            lines.append(f" OR2x2_ASAP7_75t_R g_{index} (.A(go), .B(q_{index}), .Y({data}));")
        lines.append(f" DFFHQNx1_ASAP7_75t_L r_{index} (.CLK(clk), .D({data}), .QN(q_{index}));")
        lines.append(f" INVx1_ASAP7_75t_SL o_{index} (.A(q_{index}), .Y({name}));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def self_test(kit_models, work, simulator):
    os.makedirs(work, exist_ok=True)
    passed = True
    for name, reset_all, reset_gate, expected in (("all reset", True, True, True),
                                                  ("one not reset", False, True, False),
                                                  ("gate enable not reset", True, False, False)):
        path = os.path.join(work, f"{name.replace(' ', '_')}.v")
        with open(path, "w") as source:
            source.write(small_netlist(reset_all, reset_gate))
        print(f"self-test {name}:")
        result = simulate(path, kit_models, [], os.path.join(work, name.replace(" ", "_")),
                          simulator, 4, 20)
        if result != expected:
            print(f"self-test {name}: expected {'pass' if expected else 'fail'}")
            passed = False
    print(f"xprop self-test: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--netlist")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--macros", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--reset-cycles", type=int, default=4, help="the minimum reset length")
    parser.add_argument("--cycles", type=int, default=200, help="cycles checked after reset")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test(args.models, args.work, args.simulator) else 1)
    if not args.netlist:
        parser.error("--netlist is required")
    sys.exit(0 if simulate(args.netlist, args.models, args.macros, args.work, args.simulator,
                           args.reset_cycles, args.cycles) else 1)


if __name__ == "__main__":
    main()
