#!/usr/bin/env python3
# ==============================================================================
# endpoint_stages.py
# Setup endpoints counted by pipeline stage
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Stage of a register, macro pin or port
# ------------------------------------------------------------------------------

# First match wins. Names are those of the flat netlist, with the escapes and
# bit indices taken off.
STAGES = [
    ("scan enable",              r"^scan_en$"),
    ("input ports",              r"^(rst_n|send_valid|send_data|ack_valid|ack_data|sample_ready|scan_in)$"),
    ("bus input",                r"^txbus_in$"),
    ("output ports",             r"^(send_ready|ack_ready|sample_valid|sample_data|scan_out)$"),
    ("bus output",               r"^txbus_out$"),
    ("gate enables",             r"(^|\.)u_[a-z0-9_]*gate(\.|/)"),
    ("bank macros",              r"u_bank_arbiter\.gen_bank.*\.u_(low|high|sram)\.u_macro"),
    ("conn-state macros",        r"u_conn_state\.u_copy[01]\.u_macro"),
    ("P port registers",         r"u_range_walker\.(u_ack_port|u_send_port|ack_head_entry|send_head_entry)"),
    ("S0 slot register",         r"u_range_walker\.s0_"),
    ("S1 slot decode",           r"u_range_walker\.s1_"),
    ("S2 bank commands",         r"u_range_walker\.s2_|u_bank_arbiter\.s2_"),
    ("walker control",           r"u_range_walker\."),
    ("S3 bank read registers",   r"u_bank_arbiter\.gen_bank.*\.s3_"),
    ("S4 lanes",                 r"u_read_lanes\."),
    ("S5 reduction 8 to 4",      r"u_reduction\.pair_"),
    ("S6 reduction 4 to 1",      r"u_reduction\."),
    ("S5/S6 slot registers",     r"u_sample_arith\.(s5_|s6_)"),
    ("S7 state registers",       r"u_sample_arith\.(s7_|u_conn_state)"),
    ("S8 sample assembly",       r"u_sample_arith\.(sample_word|sequence_count|sample_push)"),
    ("S8 append path",           r"u_append\."),
    ("S9 output queue",          r"u_sample_queue\."),
    ("segment table",            r"u_segment_table\."),
    ("configuration decoder",    r"u_config_decoder\."),
    ("reset tree",               r"u_reset_tree\."),
    ("bus stages",               r"u_through_bus\."),
    ("spare flops",              r"^spare_\d+_flop"),
]

# Macro pins split by what they take: the bank read address and enables are the
# S2 commands, the write data comes from the append path.
MACRO_PIN_GROUPS = {
    "bank macros":       [("S2 bank commands", r"/(addr_in|ce_in|we_in|w_mask_in)"),
                          ("S2 bank write data", r"/wd_in")],
    "conn-state macros": [("S5 conn-state read address", r"/(addr_in|ce_in)"),
                          ("S7 conn-state write", r"/(we_in|wd_in|w_mask_in)")],
}


def plain(name):
    name = name.replace("\\", "")
    name = re.sub(r"\[\d+\]", "", name)
    return name


def stage_of(name):
    text = plain(name)
    instance = text.split("/")[0]
    for stage, pattern in STAGES:
        target = text if stage in MACRO_PIN_GROUPS or stage == "gate enables" else instance
        if re.search(pattern, target):
            for sub_stage, pin in MACRO_PIN_GROUPS.get(stage, []):
                if re.search(pin, text):
                    return sub_stage
            if stage in MACRO_PIN_GROUPS and "/clk" not in text and "/rd_out" not in text:
                raise ValueError(f"macro pin without a stage: {name}")
            return stage
    raise ValueError(f"no stage for {name}")


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def read_rows(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "startpoint", "endpoint"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: cannot parse {line!r}")
            rows.append((float(fields[0]), fields[1], fields[2]))
    return rows


def summarize(rows):
    by_stage = defaultdict(lambda: {"count": 0, "worst": float("inf"), "tns": 0.0, "starts": defaultdict(int)})
    for slack, start, end in rows:
        entry = by_stage[stage_of(end)]
        entry["count"] += 1
        entry["worst"] = min(entry["worst"], slack)
        entry["tns"] += min(slack, 0.0)
        entry["starts"][stage_of(start)] += 1
    return by_stage


def report(by_stage):
    lines = [f"{'stage of the endpoint':28s} {'count':>6s} {'WNS ps':>8s} {'TNS ps':>10s}  worst paths start in"]
    order = sorted(by_stage.items(), key=lambda item: item[1]["worst"])
    for stage, entry in order:
        starts = sorted(entry["starts"].items(), key=lambda item: -item[1])
        text = ", ".join(f"{name} {count}" for name, count in starts[:3])
        lines.append(f"{stage:28s} {entry['count']:6d} {entry['worst']:8.1f} {entry['tns']:10.1f}  {text}")
    total = sum(entry["count"] for entry in by_stage.values())
    lines.append(f"{'all':28s} {total:6d}")
    return "\n".join(lines)


def self_test():
    good = [(-5.0, "u_range_walker.s1_row_reg[3]/CLK", "u_bank_arbiter.gen_bank[2].u_low.u_macro/addr_in[3]"),
            (-2.0, "scan_en", "u_read_lanes.record_reg[5]/D")]
    summary = summarize(good)
    if summary["S2 bank commands"]["count"] != 1 or summary["S4 lanes"]["starts"]["scan enable"] != 1:
        return "self-test: good input misread"
    try:
        summarize([(-1.0, "u_unknown.x_reg/CLK", "u_read_lanes.record_reg[5]/D")])
    except ValueError:
        return None
    return "self-test: an unknown name was not refused"


def main():
    parser = argparse.ArgumentParser(description="Count failing endpoints by pipeline stage.")
    parser.add_argument("table", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        failure = self_test()
        print(failure or "self-test: an unknown name is refused")
        return 1 if failure else 0
    if not args.table:
        parser.error("a table is needed")
    try:
        print(report(summarize(read_rows(args.table))))
    except ValueError as error:
        print(f"endpoint_stages: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
