"""The global-route overflow gates, run on congestion reports and stage logs from tests/cases/flow.

The top's gate in flow/top/global_route.tcl is taken from the stage script as committed and run in a plain
Tcl shell with the report named, so that the case tests the gate that the flow runs. The reports follow the
global router's congestion report of the closed top of release 1.0 (one gcell edge over by one track).
scripts/check_global_route.py judges both levels' stage logs by their final congestion table, which the
router prints whether or not it writes a report.
"""

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "flow"
STAGE = ROOT / "flow" / "top" / "global_route.tcl"
START = "if {[file exists $congestion]} {"
LOG_CHECK = ROOT / "scripts" / "check_global_route.py"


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


# stage logs

def check_log(log, report, limit=3):
    result = subprocess.run([sys.executable, str(LOG_CHECK), str(CASES / log), "--report", str(report),
                             "--limit", str(limit)], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_log_passes_a_route_without_overflow_or_report(tmp_path):
    code, output = check_log("route_clean.log", tmp_path / "none.rpt", limit=0)
    assert code == 0 and "overflow 0 tracks" in output and "PASS on the final congestion table, no congestion report" in output, output


def test_log_passes_one_track_with_its_report():
    code, output = check_log("route_one_track.log", CASES / "congestion_one_track.rpt")
    assert code == 0 and "layers over: M4 1" in output, output


def test_log_fails_overflow_without_report(tmp_path):
    code, output = check_log("route_one_track.log", tmp_path / "none.rpt")
    assert code == 1 and "overflows 1 tracks, but" in output, output


def test_log_fails_a_stale_report():
    code, output = check_log("route_clean.log", CASES / "congestion_one_track.rpt")
    assert code == 1 and "from another run" in output, output


def test_log_fails_over_the_limit():
    code, output = check_log("route_four_tracks.log", CASES / "congestion_four_places.rpt")
    assert code == 1 and "overflow of 4 tracks over the limit of 3" in output, output


def test_log_fails_one_track_at_the_tile(tmp_path):
    code, output = check_log("route_one_track.log", CASES / "congestion_one_track.rpt", limit=0)
    assert code == 1 and "over the limit of 0" in output, output


def test_log_without_table_is_an_error(tmp_path):
    code, output = check_log("route_no_table.log", tmp_path / "none.rpt")
    assert code == 2 and "no final congestion table" in output, output


def test_log_with_an_unread_row_is_an_error(tmp_path):
    code, output = check_log("route_unread_row.log", tmp_path / "none.rpt")
    assert code == 2 and "unread row" in output, output


def test_log_whose_total_disagrees_is_an_error(tmp_path):
    code, output = check_log("route_total_mismatch.log", tmp_path / "none.rpt")
    assert code == 2 and "adds to 1, the total reads 0" in output, output


def test_log_that_is_missing_is_an_error(tmp_path):
    code, output = check_log("route_missing.log", tmp_path / "none.rpt")
    assert code == 2 and "ERROR" in output, output
