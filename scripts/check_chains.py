#!/usr/bin/env python3
# ==============================================================================
# check_chains.py
# Scan chain count and lengths of a netlist
# ==============================================================================

import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as verilog  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def is_repeater(cell):
    return bool(re.match(r"(BUF|HB\d|INV|CKINV)", base_cell(cell)))


def is_inverter(cell):
    return bool(re.match(r"(INV|CKINV)", base_cell(cell)))


def is_scan_flop(cell):
    return base_cell(cell).startswith("SDF")


class Connectivity:
    def __init__(self, design):
        self.design = design
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for target, source in design.assigns:
            alias[find(target)] = find(source)
        self.find = find
        self.loads = {}
        self.outputs = {}
        for instance in design.instances:
            for pin, net in instance.pins.items():
                net = find(net)
                if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                    self.outputs.setdefault(instance.name, {})[pin] = net
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.repeater_inputs = {}
        for instance in design.instances:
            if is_repeater(instance.cell) and "A" in instance.pins:
                output = self.outputs.get(instance.name, {}).get("Y")
                if output is not None:
                    self.repeater_inputs[output] = (find(instance.pins["A"]), is_inverter(instance.cell))
        # Functional outputs can share a net with a scan path, so only the scan
        # outputs end a chain.
        self.output_ports = {}
        if "scan_out" in design.ports:
            for bit in design.port_bits("scan_out"):
                self.output_ports.setdefault(find(bit), []).append(bit)

    def scan_targets(self, net):
        """SI pins and output ports that a net reaches through repeaters, with
        the number of inversions on the way."""
        found = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                found.append(("port", port, parity))
            for instance, pin in self.loads.get(net, []):
                if is_scan_flop(instance.cell) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif is_repeater(instance.cell):
                    output = self.outputs.get(instance.name, {}).get("Y")
                    if output is not None:
                        pending.append((output, parity ^ is_inverter(instance.cell)))
        return found

    def reaches(self, net, source):
        """True where a net follows the source net through repeaters with an
        even number of inversions."""
        net, source, parity = self.find(net), self.find(source), 0
        for _ in range(64):
            if net == source:
                return parity == 0
            if net not in self.repeater_inputs:
                return False
            net, inverting = self.repeater_inputs[net]
            parity ^= inverting
        return False


def trace(design, chains, enable):
    """Returns the chains as (index, length, parity, first, last) and a list of
    faults."""
    walked, faults = walk_chains(design, chains, enable)
    results = [(index, len(flops), parity, flops[0] if flops else "-", flops[-1] if flops else "-")
               for index, flops, parity in walked]
    return results, faults


def chain_flops(design, index, enable="scan_en"):
    chains = len(design.port_bits("scan_in"))
    walked, _ = walk_chains(design, chains, enable)
    return walked[index][1]


def walk_chains(design, chains, enable):
    connectivity = Connectivity(design)
    faults = []
    results = []
    in_chain = {}
    scan_in = design.port_bits("scan_in") if "scan_in" in design.ports else []
    if len(scan_in) != chains:
        faults.append(f"{len(scan_in)} scan_in ports for {chains} chains")
    for index, port in enumerate(sorted(scan_in, key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)))):
        net, parity, flops = port, 0, []
        while True:
            targets = connectivity.scan_targets(net)
            if len(targets) != 1:
                where = flops[-1].name if flops else port
                what = "nothing" if not targets else ", ".join(
                    target[1] if target[0] == "port" else target[1].name + "/SI" for target in targets[:4])
                faults.append(f"chain {index}: after {where} the scan path reaches {what}")
                break
            kind, target, inversions = targets[0]
            parity ^= inversions
            if kind == "port":
                if target != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {target}")
                break
            if target.name in in_chain:
                faults.append(f"chain {index}: {target.name} is in chain {in_chain[target.name]} already")
                break
            in_chain[target.name] = index
            flops.append(target)
            parity ^= 1
            net = connectivity.outputs.get(target.name, {}).get("QN")
            if net is None:
                faults.append(f"chain {index}: {target.name} has no QN connection")
                break
        results.append((index, [flop.name for flop in flops], parity))

    for instance in design.instances:
        if not is_scan_flop(instance.cell):
            continue
        if instance.name not in in_chain:
            faults.append(f"{instance.name} is in no chain")
        if not connectivity.reaches(instance.pins.get("SE", ""), enable):
            faults.append(f"{instance.name}: SE is not driven from {enable}")
    return results, faults


def check(path, chains, max_spread, out, enable="scan_en"):
    design = verilog.read(path)
    results, faults = trace(design, chains, enable)
    lengths = [length for _, length, _, _, _ in results]
    if lengths and max(lengths) - min(lengths) > max_spread:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {max_spread}")
    if out:
        with open(out, "w") as table:
            table.write("chain\tlength\tparity\tfirst\tlast\n")
            for row in results:
                table.write("\t".join(str(value) for value in row) + "\n")
    for index, length, parity, first, last in results:
        print(f"chain {index}: {length} flops, {'inverting' if parity else 'non-inverting'}, {first} to {last}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    total = sum(lengths)
    print(f"check_chains: {len(results)} chains, {total} flops, "
          f"{'FAIL' if faults else 'PASS'}")
    return not faults


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def small_netlist(chains, length, cut=None, enable_inverted=False):
    """Chains of scan flops with an inverter after the first flop; cut names a
    flop whose SI is tied low instead."""
    lines = [f"module drs (clk, scan_en, scan_in, scan_out);",
             " input clk;", " input scan_en;",
             f" input [{chains - 1}:0] scan_in;", f" output [{chains - 1}:0] scan_out;"]
    for chain in range(chains):
        previous = f"scan_in[{chain}]"
        for position in range(length):
            name = f"f_{chain}_{position}"
            si = "1'b0" if name == cut else previous
            lines.append(f" SDFHx1_ASAP7_75t_R {name} (.CLK(clk), .D(1'b0), .QN(q_{chain}_{position}), "
                         f".SE(se_buf), .SI({si}));")
            previous = f"q_{chain}_{position}"
            if position == 0:
                lines.append(f" INVx1_ASAP7_75t_L inv_{chain} (.A({previous}), .Y(n_{chain}));")
                previous = f"n_{chain}"
        lines.append(f" assign scan_out[{chain}] = {previous};")
    enable_cell = "INVx1_ASAP7_75t_R" if enable_inverted else "BUFx2_ASAP7_75t_R"
    lines.append(f" {enable_cell} se_tree (.A(scan_en), .Y(se_buf));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def self_test():
    cases = [("good", small_netlist(2, 3), 2, True),
             ("cut chain", small_netlist(2, 3, cut="f_1_1"), 2, False),
             ("wrong count", small_netlist(2, 3), 3, False),
             ("inverted enable", small_netlist(2, 3, enable_inverted=True), 2, False)]
    passed = True
    with tempfile.TemporaryDirectory() as folder:
        for name, text, chains, expected in cases:
            path = os.path.join(folder, "chains.v")
            with open(path, "w") as source:
                source.write(text)
            print(f"self-test {name}:")
            result = check(path, chains, 1, None)
            if result != expected:
                print(f"self-test {name}: expected {'pass' if expected else 'fail'}")
                passed = False
    print(f"check_chains self-test: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("--netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--max-spread", type=int, default=1, help="largest difference of chain lengths")
    parser.add_argument("--out", help="table of the chains")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    if not args.netlist:
        parser.error("--netlist is required")
    sys.exit(0 if check(args.netlist, args.chains, args.max_spread, args.out) else 1)


if __name__ == "__main__":
    main()
