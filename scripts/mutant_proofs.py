#!/usr/bin/env python3
"""Prove surviving mutants of the top equal to the RTL at their module's ports, and see the proof fail on a
mutant that the bench catches."""

import argparse
import concurrent.futures
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SBY_FILE = ROOT / "formal" / "mutants.sby"
WORK = ROOT / "build" / "formal"

SLOT_TOKEN_BLOCK = """
  always_ff @(posedge clk) begin
    if (!entry_valid) begin
      slot_token <= entry[25:19];
    end
  end
"""

SKEW_WEIGHT_BLOCK = """
  always_ff @(posedge clk) begin
    skew_wgt <= load_data;
  end
"""

# task: (module, edits, block added to the module, expected status)
# Each edit replaces text that must occur exactly once in the module's file.
MUTANTS = {
    # token register loaded while the entry is not valid
    "drain_slot_token": ("moe_drain", [("      slot_token <= entry[25:19];\n", "")], SLOT_TOKEN_BLOCK, "PASS"),
    # control: gate bit 11 stuck at 0, which the bench catches
    "drain_control": ("moe_drain", [("      slot_gate  <= entry[15:0];\n",
                                     "      slot_gate  <= {entry[15:12], 1'b0, entry[10:0]};\n")], "", "FAIL"),
    # weight data register loaded every cycle, equal only where the weight valid is high
    "sched_weight_data": ("moe_sched", [("      skew_wgt   <= load_data;\n", "")], SKEW_WEIGHT_BLOCK, "PASS"),
    "sched_weight_data_always": ("moe_sched", [("      skew_wgt   <= load_data;\n", "")], SKEW_WEIGHT_BLOCK, "FAIL"),
    # control: slice_first stuck at 0, which the bench catches
    "sched_control": ("moe_sched", [("      slice_first     <= abuf_meta[3*load_q + 1];\n",
                                     "      slice_first     <= 1'b0;\n")], "", "FAIL"),
}


def write_mutant(task):
    module, edits, block, _ = MUTANTS[task]
    text = (ROOT / "rtl" / f"{module}.sv").read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            raise SystemExit(f"{task}: the text to change occurs {count} times in rtl/{module}.sv: {old.strip()}")
        text = text.replace(old, new)
    header = f"module {module}\n"
    if text.count(header) != 1:
        raise SystemExit(f"{task}: no single module header in rtl/{module}.sv")
    text = text.replace(header, f"module {module}_mutant\n")
    if block:
        end = text.rindex("endmodule")
        text = text[:end] + block.lstrip("\n") + "\n" + text[end:]
    path = WORK / "mutants" / f"{task}.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def read_status(task):
    try:
        words = (WORK / task / "status").read_text().split()
    except OSError:
        return "ERROR"
    return words[0] if words else "ERROR"


def prove(task):
    start = time.time()
    log = WORK / f"{task}.log"
    with open(log, "w") as handle:
        subprocess.run(["sby", "-f", "-d", str(WORK / task), str(SBY_FILE), task], cwd=SBY_FILE.parent, stdout=handle,
                       stderr=subprocess.STDOUT)
    return task, read_status(task), time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tasks", nargs="*", help="tasks of formal/mutants.sby (default: all)")
    parser.add_argument("-j", "--jobs", type=int, default=2, help="proofs at once")
    arguments = parser.parse_args()

    tasks = arguments.tasks or list(MUTANTS)
    for task in tasks:
        if task not in MUTANTS:
            raise SystemExit(f"unknown task {task}")
        write_mutant(task)

    # only PASS or FAIL as expected counts; an undecided or timed-out proof is a failure
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for task, status, seconds in pool.map(prove, tasks):
            expected = MUTANTS[task][3]
            good = status == expected
            print(f"{task}: {status}, expected {expected}, {seconds:.0f} s{'' if good else ' (see build/formal/' + task + '.log)'}",
                  flush=True)
            if not good:
                failed.append(task)

    print(f"{len(tasks) - len(failed)} of {len(tasks)} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
