"""The top's global-route overflow gate (flow/top/global_route.tcl), run on congestion reports from tests/cases/flow.

The gate's own lines are taken from the stage script as committed and run in a plain Tcl shell with the
report named, so that the case tests the gate that the flow runs. The reports follow the global router's
congestion report of the closed top (one gcell edge over by one track).
"""

import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "flow"
STAGE = ROOT / "flow" / "top" / "global_route.tcl"
START = "if {[file exists $congestion]} {"


def gate_text():
    lines = STAGE.read_text().splitlines()
    starts = [number for number, line in enumerate(lines) if line.strip() == START]
    assert len(starts) == 1, f"{STAGE}: the gate's first line '{START}' stands {len(starts)} times"
    depth = 0
    block = []
    for line in lines[starts[0]:]:
        block.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            return "\n".join(block)
    raise AssertionError(f"{STAGE}: the gate's block does not close")


def run_gate(report, folder):
    tclsh = shutil.which("tclsh")
    assert tclsh, "tclsh is missing"
    script = folder / "gate.tcl"
    script.write_text(f"set congestion {{{report}}}\n{gate_text()}\nputs {{gate passed}}\n")
    result = subprocess.run([tclsh, str(script)], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_gate_passes_one_track_in_one_place(tmp_path):
    code, output = run_gate(CASES / "congestion_one_track.rpt", tmp_path)
    assert code == 0 and "1 gcell edges over capacity" in output and "gate passed" in output, output


def test_gate_stops_four_places(tmp_path):
    code, output = run_gate(CASES / "congestion_four_places.rpt", tmp_path)
    assert code != 0 and "global route overflows in 4 places" in output, output


def test_gate_stops_two_tracks_in_one_place(tmp_path):
    code, output = run_gate(CASES / "congestion_two_tracks.rpt", tmp_path)
    assert code != 0 and "overflows one place by 2 tracks" in output, output


def test_gate_stops_an_entry_it_cannot_read(tmp_path):
    code, output = run_gate(CASES / "congestion_unread.rpt", tmp_path)
    assert code != 0 and "0 of 1 places" in output, output
