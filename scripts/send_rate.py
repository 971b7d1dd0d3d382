#!/usr/bin/env python3
# ==============================================================================
# send_rate.py
# Records per cycle against send events, by throughput window of a bench run
# ==============================================================================

# The stimulus gives each window's send events, their offered rate and the
# walk cycles of its ranges. The bench log gives each window's records and
# cycles. A window's lost walk cycles are its cycles less the walk cycles of
# its ranges, and the table divides them by its send events. Beside the
# records per cycle it gives LANES less the send events per cycle, the rate
# that one bank cycle per send event would leave.

import argparse
import os
import re
import sys
import tempfile

END, SEND, ACK, MARK = 0, 1, 2, 5
MARK_OPEN, MARK_CLOSE = 1, 2
PAIR = 1 << 19
IDLE_MASK = PAIR - 1
STIM_DIGITS = 34

WINDOW = re.compile(r"^window (\d+): (\d+) records in (\d+) cycles$")
TOTAL = re.compile(r"^throughput: (\d+) records in (\d+) cycles over (\d+) windows$")
BENCH_PASS = "BENCH PASS"
BENCH_FAIL = "BENCH FAIL"


class InputError(ValueError):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_stimulus(path, lanes):
    """Send events, offered edges, records and walk cycles of each window, in
    file order. A pair is offered in one edge, and idle cycles count as
    offered edges without an item."""
    windows, window, paired = [], None, False
    with open(path) as source:
        lines = source.read().splitlines()
    ended = False
    for number, text in enumerate(lines, 1):
        if ended:
            raise InputError(f"{path}:{number}: a line after the end command")
        if len(text) != STIM_DIGITS or not re.fullmatch(r"[0-9a-fA-F]+", text):
            raise InputError(f"{path}:{number}: not a {STIM_DIGITS}-digit stimulus word: {text[:40]!r}")
        word = int(text, 16)
        command, argument, payload = word >> 132, word >> 112 & 0xFFFFF, word & (1 << 112) - 1
        if command == END:
            ended = True
        elif command == MARK and argument == MARK_OPEN:
            if window is not None:
                raise InputError(f"{path}:{number}: a window opens inside window {len(windows) + 1}")
            window = {"sends": 0, "offered": 0, "ranges": 0, "records": 0, "walks": 0}
        elif command == MARK and argument == MARK_CLOSE:
            if window is None:
                raise InputError(f"{path}:{number}: a window closes that never opened")
            windows.append(window)
            window = None
        elif command in (SEND, ACK) and window is not None:
            if not paired:
                window["offered"] += 1 + (argument & IDLE_MASK)
            paired = bool(argument & PAIR)
            if command == SEND:
                window["sends"] += 1
            elif payload & 3 == 0 and payload >> 57 == 0:
                count = (payload >> 46 & 0x7FF) + 1
                window["ranges"] += 1
                window["records"] += count
                window["walks"] += -(-count // lanes)
        elif command in (SEND, ACK):
            paired = bool(argument & PAIR)
    if not ended:
        raise InputError(f"{path}: no end command, the file is cut short")
    if window is not None:
        raise InputError(f"{path}: window {len(windows) + 1} never closes")
    if not windows:
        raise InputError(f"{path}: no throughput window")
    return windows


def read_log(path):
    """Records and cycles of each window of a passing bench run."""
    windows, total, passed = [], None, False
    with open(path, errors="replace") as source:
        lines = source.read().splitlines()
    for number, text in enumerate(lines, 1):
        if text.startswith(BENCH_FAIL):
            raise InputError(f"{path}:{number}: the bench failed: {text[:100]}")
        if text == BENCH_PASS:
            passed = True
        elif text.startswith("window "):
            match = WINDOW.match(text)
            if not match:
                raise InputError(f"{path}:{number}: cannot read the window line {text[:80]!r}")
            index, records, cycles = (int(group) for group in match.groups())
            if index != len(windows) + 1:
                raise InputError(f"{path}:{number}: window {index} follows window {len(windows)}")
            windows.append({"records": records, "cycles": cycles})
        elif text.startswith("throughput:"):
            match = TOTAL.match(text)
            if not match:
                raise InputError(f"{path}:{number}: cannot read the throughput line {text[:80]!r}")
            total = tuple(int(group) for group in match.groups())
    if not passed:
        raise InputError(f"{path}: no {BENCH_PASS} line, the run failed or the log is cut short")
    if not windows:
        raise InputError(f"{path}: no window line")
    if total != (sum(w["records"] for w in windows), sum(w["cycles"] for w in windows), len(windows)):
        raise InputError(f"{path}: the throughput line {total} does not add up the window lines")
    return windows


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def table(stimulus, log, title, lanes):
    if len(stimulus) != len(log):
        raise InputError(f"the stimulus marks {len(stimulus)} windows, the log reports {len(log)}")
    rows = []
    for index, (offered, measured) in enumerate(zip(stimulus, log), 1):
        if offered["records"] != measured["records"]:
            raise InputError(f"window {index}: the stimulus holds {offered['records']} records, "
                             f"the log counts {measured['records']}")
        sends, cycles = offered["sends"], measured["cycles"]
        lost = cycles - offered["walks"]
        rows.append([
            str(index),
            f"{offered['offered'] / sends:.1f}" if sends else "-",
            str(sends),
            str(measured["records"]),
            str(cycles),
            f"{sends / cycles:.3f}",
            f"{measured['records'] / cycles:.3f}",
            f"{lanes - sends / cycles:.3f}",
            str(lost),
            f"{lost / sends:.2f}" if sends else "-",
        ])
    heads = ["window", "edges per send", "send events", "records", "cycles", "sends per cycle",
             "records per cycle", "one bank cycle", "lost walk cycles", "lost per send"]
    widths = [max(len(head), *(len(row[column]) for row in rows)) for column, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(head.rjust(width) for head, width in zip(heads, widths)), rule]
    lines += ["  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def self_test():
    """A window of 4 ranges of 8 with one pair, read back from files, and the
    faults that must stop the script."""
    def word(command, argument, payload=0):
        return f"{command << 132 | argument << 112 | payload:034x}"

    range_word = 7 << 46
    stim = [word(MARK, MARK_OPEN), word(ACK, PAIR, range_word), word(SEND, 0, 5)]
    stim += [word(ACK, 0, range_word)] * 3 + [word(MARK, MARK_CLOSE), word(END, 0)]
    log = ["drs_tb: test x", "window 1: 32 records in 5 cycles",
           "throughput: 32 records in 5 cycles over 1 windows", "records_per_cycle 6.400", BENCH_PASS]
    cases = [
        ("good", stim, log, None),
        ("truncated log", stim, log[:2], "no BENCH PASS"),
        ("failed run", stim, log[:-1] + ["BENCH FAIL: 1 errors"], "failed"),
        ("garbled window line", stim, [log[0], "window 1: 32 records in five cycles"] + log[2:], "cannot read"),
        ("window count", stim[:-1] + [word(MARK, MARK_OPEN), word(ACK, 0, range_word), word(MARK, MARK_CLOSE),
                                       word(END, 0)], log, "2 windows"),
        ("truncated stimulus", stim[:-2], log, "no end command"),
        ("bad stimulus word", stim[:2] + ["zz"] + stim[3:], log, "not a 34-digit"),
    ]
    passed = True
    with tempfile.TemporaryDirectory() as folder:
        for name, stim_lines, log_lines, fault in cases:
            paths = []
            for suffix, lines in ((".stim", stim_lines), (".log", log_lines)):
                paths.append(os.path.join(folder, name.replace(" ", "_") + suffix))
                with open(paths[-1], "w") as target:
                    target.write("\n".join(lines) + "\n")
            try:
                text = table(read_stimulus(paths[0], 8), read_log(paths[1]), name, 8)
                problem = None if "1.00" in text and "0.200" in text else f"unexpected table\n{text}"
                if fault:
                    problem = "read without a failure"
            except InputError as error:
                problem = None if fault and fault in str(error) else f"stopped: {error}"
            print(f"self-test {name}: {problem or ('fails' if fault else 'passes') + ' as expected'}")
            passed = passed and problem is None
    print(f"send_rate self-test: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Records per cycle against send events by throughput window.")
    parser.add_argument("stimulus", nargs="?", help="the case's .stim file")
    parser.add_argument("log", nargs="?", help="the bench log of the case")
    parser.add_argument("--lanes", type=int, default=8, help="records in one walk cycle")
    parser.add_argument("--title", help="line above the table")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    if not args.log:
        parser.error("a stimulus file and a bench log are needed")
    try:
        print(table(read_stimulus(args.stimulus, args.lanes), read_log(args.log), args.title or args.log,
                    args.lanes))
    except (InputError, OSError) as error:
        print(f"send_rate: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
