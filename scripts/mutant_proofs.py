#!/usr/bin/env python3
"""Prove surviving mutants of the top equal to the RTL at their module's ports, and see the proof fail on a
mutant that the bench catches. The scheduler's environment, which the release guard proof assumes, is checked in
every bench run on a copy of the top."""

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SBY_FILE = ROOT / "formal" / "mutants.sby"
WORK = ROOT / "build" / "formal"
DESIGN = ROOT / "designs" / "moe_engine.json"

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

SPACING_CHECK = ("  assign slot_issue = slice_valid & group_loaded & port_free & ~recent_hit;\n",
                 "  assign slot_issue = slice_valid & group_loaded & port_free;\n")
PENDING_CHECK = ("  assign port_free  = slice_first ? ~pending[slot] : (drains_owed == 2'd0);\n",
                 "  assign port_free  = slice_first ? 1'b1 : (drains_owed == 2'd0);\n")

# task: (module, edits, block added to the module, expected status)
# Each edit replaces text that must occur exactly once in the module's file. A miter task compares the module
# with a copy renamed to NAME_mutant; a guard task proves properties bound into an edited copy of the module itself.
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
    # release guard of load never decides, so removing it changes nothing
    "sched_release_guard": ("moe_sched", [], "", "PASS"),
    # controls: no slot spacing, and first slices that ignore the pending bits, which the bench catches
    "sched_release_guard_spacing": ("moe_sched", [SPACING_CHECK], "", "FAIL"),
    "sched_release_guard_pending": ("moe_sched", [PENDING_CHECK], "", "FAIL"),
    # the environment leaves room for a load at a slice's end, two full buffers and two batches with a drain
    "sched_release_guard_reach": ("moe_sched", [], "", "PASS"),
}

# the reader takes none of the RTL's concurrent assertions, so the guard tasks drop them as the miters do
GUARD_TASKS = ("sched_release_guard", "sched_release_guard_spacing", "sched_release_guard_pending",
               "sched_release_guard_reach")
RTL_ASSERTION = "  assert property ("

# the checker of the scheduler's environment, instantiated at the end of a copy of the top
ENVIRONMENT_CHECKER = """
  // scheduler environment that the release guard proof assumes
  moe_sched_environment #(
    .CHECK (1'b1)
  ) u_sched_environment (
    .clk             (clk),
    .reset           (reset),
    .ctx_base        (ctx_base),
    .ctx_count       (ctx_count),
    .ctx_nonempty    (ctx_nonempty),
    .abuf_full       (abuf_full),
    .abuf_meta       (abuf_meta),
    .abuf_release    (abuf_release),
    .drain_slot_read (drain_slot_read),
    .drain_slot      (drain_slot),
    .drain_done      (drain_done),
    .acc_valid       (acc_valid),
    .acc_batch_end   (acc_batch_end),
    .fill_next       (),
    .expect_later    (),
    .expect_pair     (),
    .batches_owed    (),
    .slot0_read      ()
  );
"""

# control: the checker sees every buffer release one cycle late, so a buffer empties while the checker still
# holds it full, which properties 2 to 4 must report
LATE_RELEASE = """
  logic [1:0] abuf_release_late;

  always_ff @(posedge clk) begin
    abuf_release_late <= abuf_release;
  end
"""
CONTROL_RUN = "+test=idle"

# the kit's cell model for the clock gate, as sign-off's bench build uses it
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODEL = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"


def write_mutant(task):
    module, edits, block, _ = MUTANTS[task]
    text = (ROOT / "rtl" / f"{module}.sv").read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            raise SystemExit(f"{task}: the text to change occurs {count} times in rtl/{module}.sv: {old.strip()}")
        text = text.replace(old, new)
    if task in GUARD_TASKS:
        lines = text.splitlines(keepends=True)
        kept = [line for line in lines if not line.startswith(RTL_ASSERTION)]
        if len(lines) - len(kept) != text.count("assert property"):
            raise SystemExit(f"{task}: an assertion of rtl/{module}.sv spans more than one line")
        text = "".join(kept)
    else:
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


def run_bench(binary, plusargs, period, folder):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = folder / f"{name}.log"
    with open(log, "w") as handle:
        result = subprocess.run([str(binary), *plusargs.split(), f"+period_ns={period}"], cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT)
    # the simulator's own closing lines start with "- "
    lines = [line for line in log.read_text().splitlines() if line.strip() and not line.startswith("- ")]
    summary = [line for line in lines if line.startswith("scheduler environment:")]
    own = [line for line in lines if not line.startswith("scheduler environment:")]
    failed = any("%Error" in line or "BENCH FAIL" in line or "environment property" in line for line in lines)
    good = result.returncode == 0 and own and own[-1] == "BENCH PASS" and not failed and len(summary) == 1
    return name, good, summary[0] if summary else "no summary"


def check_environment(jobs, control=False):
    """Run every bench run on a copy of the top that asserts the scheduler's environment. The control copy
    feeds the checker late releases, and its one run must fail on an environment property."""
    design = json.loads(DESIGN.read_text())
    folder = WORK / ("environment_control" if control else "environment")
    folder.mkdir(parents=True, exist_ok=True)

    top = (ROOT / "rtl" / "moe_engine.sv").read_text()
    end = top.rindex("endmodule")
    checker = ENVIRONMENT_CHECKER
    if control:
        wiring = "    .abuf_release    (abuf_release),\n"
        if checker.count(wiring) != 1:
            raise SystemExit("environment control: the checker's release wiring is not found once")
        checker = LATE_RELEASE + checker.replace(wiring, "    .abuf_release    (abuf_release_late),\n")
    (folder / "moe_engine.sv").write_text(top[:end] + checker.lstrip("\n") + "\n" + top[end:])

    files = [str(folder / "moe_engine.sv") if name == "rtl/moe_engine.sv" else name for name in design["files"]]
    models = [model for macro in design.get("macros") or [] for model in macro.get("model") or []]
    sources = [str(CELL_MODEL), *files, "formal/moe_sched_environment.sv", *models, *design["bench"]["files"]]
    bench_top = design["bench"]["top"]
    build = subprocess.run(["verilator", "--binary", "--timing", "--assert", "--x-initial", "unique", "--x-assign",
                            "unique", "-Wno-fatal", "--timescale", "1ns/1ps", "-j", str(jobs), "--top-module",
                            bench_top, "-Mdir", str(folder / "obj"), *sources], cwd=ROOT, capture_output=True,
                           text=True)
    (folder / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print(f"environment: bench build failed (see {folder / 'build.log'})", flush=True)
        return False

    binary = folder / "obj" / f"V{bench_top}"
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if control:
        if CONTROL_RUN not in runs:
            raise SystemExit(f"environment control: no bench run {CONTROL_RUN}")
        name, good, summary = run_bench(binary, CONTROL_RUN, period, folder)
        log = (folder / f"{name}.log").read_text()
        caught = not good and "scheduler environment property" in log
        print(f"environment control {name}: {'FAIL as expected' if caught else 'not caught'}"
              f"{'' if caught else ' (see ' + str(folder / (name + '.log')) + ')'}", flush=True)
        return caught
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda plusargs: run_bench(binary, plusargs, period, folder), runs))
    for name, good, summary in results:
        print(f"environment {name}: {'PASS' if good else 'FAIL'}, {summary.split(': ', 1)[-1]}", flush=True)
    passed = sum(good for _, good, _ in results)
    print(f"environment: {passed} of {len(runs)} bench runs hold it")
    return passed == len(runs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tasks", nargs="*", help="tasks of formal/mutants.sby (default: all)")
    parser.add_argument("-j", "--jobs", type=int, default=2, help="proofs or bench runs at once")
    parser.add_argument("--no-bench", action="store_true", help="leave out the bench check of the environment")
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

    # the guard proof stands only with its environment held in every bench run
    if not arguments.no_bench and any(task in GUARD_TASKS for task in tasks):
        if not check_environment(arguments.jobs + 1):
            failed.append("environment")
        if not check_environment(arguments.jobs + 1, control=True):
            failed.append("environment control")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
