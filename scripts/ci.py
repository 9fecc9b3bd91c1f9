#!/usr/bin/env python3
"""Run the landing checks in order and print one closing line of passes and failures."""

import subprocess
import sys
import time

# each step: name, command, text that the last lines of its output must hold (or None)
STEPS = [
    ("model", "python3 -m pytest -q model", None),
    ("tile function", "signoff run signoff/moe_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/tile_function", "SIGNOFF "),
    ("engine function", "signoff run signoff/moe_engine.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/engine_function", "SIGNOFF "),
    ("tile fast function", "signoff run signoff/moe_tile_fast.toml --only lock,design,bench -j 4 --out build/ci/tile_fast_function", "SIGNOFF "),
    ("engine fast function", "signoff run signoff/moe_engine_fast.toml --only lock,design,bench -j 8 --out build/ci/engine_fast_function", "SIGNOFF "),
    ("mutant proofs", "python3 scripts/mutant_proofs.py -j 2", None),
    ("tile flow cases", "make tile-cases", None),
    ("tile placement and proof", "make tile-ci", None),
    ("scripts", "python3 -m pytest -q tests", None),
    ("tile floorplan targets", "python3 scripts/check_floorplan.py tile --def build/moe_tile/3_1_stitch.def --settings flow/tile/tile.mk --stitched", None),
    ("tile early", "signoff run signoff/moe_tile.toml --early build/moe_tile/3_1_stitch.def --out build/ci/tile_early", "SIGNOFF "),
    ("tile fast placement and proof", "make tile-ci GRADE=fast", None),
    ("tile fast early", "signoff run signoff/moe_tile_fast.toml --early build/moe_tile_fast/3_1_stitch.def --out build/ci/tile_fast_early", "SIGNOFF "),
    ("engine synthesis", "make top-synth", None),
    ("engine early", "signoff run signoff/moe_engine.toml --early build/moe_engine/1_synth.v --out build/ci/engine_early", "SIGNOFF "),
    ("engine floorplan and grid", "make top-grid", None),
    ("engine floorplan targets", "python3 scripts/check_floorplan.py top --stage floorplan --def build/moe_engine/2_1_floorplan.def --grid build/moe_engine/2_2_pdn.def --settings flow/top/top.mk --pins flow/top/pins.txt --lef build/moe_tile/views/moe_tile.lef", None),
]

ACCEPTED = ("SIGNOFF PASS", "SIGNOFF OPEN", "SIGNOFF PARTIAL")


def verdict(text):
    for line in reversed(text.splitlines()):
        if line.startswith("SIGNOFF "):
            return line.strip()
    return None


def main():
    only = set(sys.argv[1:])
    passed = 0
    failed = []
    for name, command, expect in STEPS:
        if only and name not in only:
            continue
        start = time.time()
        print(f"== {name}: {command}", flush=True)
        run = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        output = run.stdout
        print("\n".join(output.splitlines()[-25:]), flush=True)
        good = run.returncode == 0
        if expect is not None:
            line = verdict(output)
            good = good and line is not None and line.startswith(ACCEPTED)
        seconds = time.time() - start
        print(f"== {name}: {'pass' if good else 'FAIL'} in {seconds:.0f} s", flush=True)
        if good:
            passed += 1
        else:
            failed.append(name)

    if failed:
        print("failed steps: " + ", ".join(failed))
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
