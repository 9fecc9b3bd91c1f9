import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
FLOORPLAN = CASES / "floorplan"
CHECK = ROOT / "scripts" / "check_floorplan.py"
VT_MIX = ROOT / "scripts" / "vt_mix.py"


def run(*words):
    result = subprocess.run([sys.executable, *map(str, words)], cwd=ROOT, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def failed_items(output, level):
    return {match.group(1) for match in re.finditer(rf"^{level} ([a-z -]+): FAIL", output, flags=re.M)}


def check_tile(definition, *extra, settings=FLOORPLAN / "tile.mk"):
    return run(CHECK, "tile", "--def", definition, "--settings", settings, *extra)


def check_top(definition, *extra, settings=FLOORPLAN / "top.mk"):
    return run(CHECK, "top", "--def", definition, "--settings", settings, "--pins", FLOORPLAN / "pins.txt",
               "--lef", FLOORPLAN / "moe_tile.lef", *extra)


def check_top_floorplan(definition, grid=FLOORPLAN / "top_grid.def", settings=FLOORPLAN / "top.mk"):
    return check_top(definition, "--stage", "floorplan", "--grid", grid, settings=settings)


# threshold-voltage mix

def test_vt_mix_fails_on_slvt_heavy_netlist():
    code, output = run(VT_MIX, CASES / "vt_mix_slvt_heavy.v")
    assert code == 1, output
    assert "FAIL SLVT" in output


def test_vt_mix_fails_under_rvt_share():
    code, output = run(VT_MIX, CASES / "vt_mix_slvt_heavy.v", "--max-slvt", "100", "--min-rvt", "35")
    assert code == 1, output
    assert "FAIL RVT" in output


def test_vt_mix_passes_on_rvt_netlist(tmp_path):
    netlist = tmp_path / "rvt_mostly.v"
    netlist.write_text(
        "module rvt_mostly (input a, output y);\n"
        "  wire n1, n2, n3;\n"
        "  INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));\n"
        "  INVx1_ASAP7_75t_R u2 (.A(n1), .Y(n2));\n"
        "  INVx1_ASAP7_75t_L u3 (.A(n2), .Y(n3));\n"
        "  BUFx2_ASAP7_75t_SL u4 (.A(n3), .Y(y));\n"
        "endmodule\n")
    code, output = run(VT_MIX, netlist, "--min-rvt", "35")
    assert code == 0, output
    assert "vt_mix: PASS" in output


# floorplan check, tile

def test_tile_good_case_passes_with_chain():
    code, output = check_tile(FLOORPLAN / "tile_good.def", "--stitched")
    assert code == 0, output
    assert "tile scan chain: PASS one chain of 4 flops" in output


@pytest.mark.parametrize("case, item", [
    ("tile_pin_side.def", "pin sides"),
    ("tile_misaligned.def", "abutment"),
    ("tile_utilization.def", "utilization"),
    ("tile_plain_flop.def", "scan flops"),
    ("tile_chain_gap.def", "scan chain"),
])
def test_tile_bad_case_fails_on_its_item(case, item):
    code, output = check_tile(FLOORPLAN / case, "--stitched")
    assert code == 1, output
    assert failed_items(output, "tile") == {item}, output


def test_tile_unstitched_chain_fails_only_when_demanded(tmp_path):
    text = (FLOORPLAN / "tile_good.def").read_text()
    for flop in range(4):
        text = text.replace(f" ( flop_{flop} SI )", "")
        text = text.replace(f"( flop_{flop} QN )", f"( flop_{flop} QN ) ( flop_{flop} SI )")
    definition = tmp_path / "unstitched.def"
    definition.write_text(text)

    code, output = check_tile(definition)
    assert code == 0, output
    assert "tile scan chain: NOT STITCHED 4 of 4 flops" in output

    code, output = check_tile(definition, "--stitched")
    assert code == 1, output
    assert failed_items(output, "tile") == {"scan chain"}


def test_tile_routing_layer_setting_above_m6_fails(tmp_path):
    settings = tmp_path / "tile.mk"
    settings.write_text((FLOORPLAN / "tile.mk").read_text().replace("MAX_ROUTING_LAYER=M6", "MAX_ROUTING_LAYER=M7"))
    code, output = check_tile(FLOORPLAN / "tile_good.def", settings=settings)
    assert code == 1, output
    assert failed_items(output, "tile") == {"routing layer setting"}


def test_unreadable_inputs_fail(tmp_path):
    code, output = check_tile(tmp_path / "absent.def")
    assert code == 1 and "tile input: FAIL" in output

    cut = tmp_path / "cut.def"
    cut.write_text((FLOORPLAN / "tile_good.def").read_text().split("END NETS")[0])
    code, output = check_tile(cut)
    assert code == 1 and "section NETS has no END" in output

    code, output = check_tile(FLOORPLAN / "tile_good.def", settings=tmp_path / "absent.mk")
    assert code == 1 and "cannot read settings" in output

    code, output = run(CHECK, "top", "--def", FLOORPLAN / "top_good.def", "--settings", FLOORPLAN / "top.mk",
                       "--pins", FLOORPLAN / "pins.txt")
    assert code == 1 and "masters without a LEF size: moe_tile" in output

    code, output = check_top_floorplan(FLOORPLAN / "top_floorplan.def", grid=tmp_path / "absent.def")
    assert code == 1 and "top input: FAIL cannot read DEF" in output

    code, output = check_top(FLOORPLAN / "top_floorplan.def")
    assert code == 1 and "no GROUPS, SPECIALNETS section" in output


def placed_tile():
    for name in ("3_place.def", "3_1_global_place.def"):
        path = ROOT / "build" / "moe_tile" / name
        if path.exists():
            return path
    return None


@pytest.mark.skipif(placed_tile() is None, reason="no placed tile in build/moe_tile, the flow builds it first")
def test_placed_tile_meets_floorplan_targets():
    code, output = check_tile(placed_tile(), settings=ROOT / "flow" / "tile" / "tile.mk")
    assert code == 0, output


# floorplan check, top

def test_top_good_case_passes():
    code, output = check_top(FLOORPLAN / "top_good.def")
    assert code == 0, output


@pytest.mark.parametrize("case, item", [
    ("top_sram_r180.def", "macro orientation"),
    ("top_channel.def", "tile grid"),
    ("top_port_side.def", "port sides"),
    ("top_outline.def", "outline"),
    ("top_halo.def", "sram halos"),
    ("top_tile_overlap.def", "tile keep-out"),
    ("top_skew_region.def", "skew regions"),
])
def test_top_bad_case_fails_on_its_item(case, item):
    code, output = check_top(FLOORPLAN / case)
    assert code == 1, output
    assert failed_items(output, "top") == {item}, output


def test_top_floorplan_case_passes_before_placement():
    code, output = check_top_floorplan(FLOORPLAN / "top_floorplan.def")
    assert code == 0, output
    assert "top placement: NOT PLACED floorplan stage, 3 of 38 instances" in output
    assert "top pin order: PASS 17 ports" in output

    code, output = check_top(FLOORPLAN / "top_floorplan.def", "--grid", FLOORPLAN / "top_grid.def")
    assert code == 1, output


@pytest.mark.parametrize("case, item", [
    ("top_floorplan_pin_order.def", "pin order"),
    ("top_floorplan_halo.def", "sram halos"),
    ("top_floorplan_row_tile.def", "tile keep-out"),
    ("top_floorplan_channel.def", "tile grid"),
    ("top_floorplan_tile_flip.def", "macro orientation"),
    ("top_floorplan_unplaced_sram.def", "macro placement"),
    ("top_floorplan_skew_region.def", "skew regions"),
])
def test_top_floorplan_bad_case_fails_on_its_item(case, item):
    code, output = check_top_floorplan(FLOORPLAN / case)
    assert code == 1, output
    assert failed_items(output, "top") == {item}, output


def test_top_grid_without_m9_fails():
    code, output = check_top_floorplan(FLOORPLAN / "top_floorplan.def", grid=FLOORPLAN / "top_grid_no_m9.def")
    assert code == 1, output
    assert failed_items(output, "top") == {"supply layers"}, output
    assert "VSS has no straps on M9" in output


def test_top_routing_layer_setting_above_m7_fails(tmp_path):
    settings = tmp_path / "top.mk"
    settings.write_text((FLOORPLAN / "top.mk").read_text().replace("MAX_ROUTING_LAYER=M7", "MAX_ROUTING_LAYER=M8"))
    code, output = check_top_floorplan(FLOORPLAN / "top_floorplan.def", settings=settings)
    assert code == 1, output
    assert failed_items(output, "top") == {"routing layer setting"}, output


def test_top_port_outside_the_pin_order_fails(tmp_path):
    order = tmp_path / "pins.txt"
    order.write_text((FLOORPLAN / "pins.txt").read_text().replace(" scan_en scan_in scan_out", " scan_en scan_in"))
    code, output = run(CHECK, "top", "--def", FLOORPLAN / "top_floorplan.def", "--settings", FLOORPLAN / "top.mk",
                       "--pins", order, "--lef", FLOORPLAN / "moe_tile.lef", "--stage", "floorplan",
                       "--grid", FLOORPLAN / "top_grid.def")
    assert code == 1, output
    assert failed_items(output, "top") == {"pin order"}, output
    assert "1 ports in no group" in output


# IR-drop split between the levels

IR_SPLIT = ROOT / "tests" / "cases" / "ir_split"


def ir_split(tile, top):
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "ir_split.py"), "--tile", str(tile), "--top", str(top)],
                         capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


def test_ir_split_passes_within_shares():
    code, output = ir_split(IR_SPLIT / "tile_within.json", IR_SPLIT / "top_within.json")
    assert code == 0, output


def test_ir_split_fails_over_the_top_share():
    code, output = ir_split(IR_SPLIT / "tile_within.json", IR_SPLIT / "top_over_share.json")
    assert code == 1, output
    assert "FAIL moe_engine" in output


def test_ir_split_fails_without_the_figure():
    code, output = ir_split(IR_SPLIT / "tile_within.json", IR_SPLIT / "no_figure.json")
    assert code == 1, output
    assert "no ir_drop_pct" in output


# repair cells by cause

BUFFERS = CASES / "buffers"


def buffer_causes(definition, synth=BUFFERS / "synth.v"):
    return run(ROOT / "scripts" / "buffer_causes.py", definition, "--synth", synth, "--liberty", BUFFERS / "cells.lib")


def test_buffer_causes_counts_each_tree_once():
    code, output = buffer_causes(BUFFERS / "placed.def")
    assert code == 0, output
    assert "2 cells added after synthesis in 2 trees" in output
    assert re.search(r"^INVxp33\s+1\s+0\.1\s+1$", output, flags=re.M), output
    assert re.search(r"^u_lane data\s+2\s", output, flags=re.M), output


@pytest.mark.parametrize("case, message", [
    ("no_nets.def", "FAIL no NETS"),
    ("unknown_cell.def", "FAIL cells in no library: BUFx3_ASAP7_75t_R"),
    ("unparsed_net.def", "FAIL unparsed net net2"),
])
def test_buffer_causes_stops_on_bad_def(case, message):
    code, output = buffer_causes(BUFFERS / case)
    assert code == 1, output
    assert message in output, output


def test_buffer_causes_stops_without_netlist(tmp_path):
    code, output = buffer_causes(BUFFERS / "placed.def", synth=tmp_path / "absent.v")
    assert code == 1, output
    assert "FAIL cannot read" in output


# slacks of written constraints and timing views

COMPARE = ROOT / "scripts" / "compare_slacks.py"
HANDOFF = CASES / "handoff"


def compare(*words):
    return run(COMPARE, *words)


def test_written_constraints_within_tolerance_pass():
    code, output = compare(HANDOFF / "original.txt", HANDOFF / "within.txt")
    assert code == 0, output
    assert "largest difference 0.050 ps at setup north_sum[0]" in output


@pytest.mark.parametrize("case, fault", [
    ("budget_late.txt", "setup north_sum[0]: 20.111 ps against 19.911 ps"),
    ("worst_hold.txt", "worst hold: 23.525 ps against 23.325 ps"),
    ("missing_port.txt", "setup south_sum[0] is missing"),
    ("lost_exception.txt", "hold rst_n: INF against 52.396 ps"),
])
def test_written_constraints_that_differ_fail(case, fault):
    code, output = compare(HANDOFF / "original.txt", HANDOFF / case)
    assert code == 1, output
    assert fault in output, output


@pytest.mark.parametrize("case, message", [
    ("unparsed.txt", "unparsed line 'slack of clk is 17.4'"),
    ("no_worst.txt", "no worst setup slack"),
    ("absent.txt", "No such file"),
])
def test_unreadable_slack_tables_fail(case, message):
    code, output = compare(HANDOFF / "original.txt", HANDOFF / case)
    assert code == 1, output
    assert message in output, output


def view(case):
    return compare("--view", "--tolerance", "1.0", "--skip", "clk", HANDOFF / "original.txt", HANDOFF / case)


def test_optimistic_view_fails():
    code, output = view("view_optimistic.txt")
    assert code == 1, output
    assert "most optimism 13.750 ps at setup north_sum[0]" in output


def test_view_close_to_the_netlist_passes_with_its_clock_left_out():
    code, output = view("view_close.txt")
    assert code == 0, output
    code, output = compare("--view", "--tolerance", "1.0", HANDOFF / "original.txt", HANDOFF / "view_close.txt")
    assert code == 1, output
    assert "hold clk" in output


def test_view_with_an_extra_check_passes_and_without_a_path_fails():
    code, output = view("view_extra_path.txt")
    assert code == 0, output
    code, output = view("view_lost_path.txt")
    assert code == 1, output
    assert "hold south_sum[0]: 110.621 ps against INF" in output


# endpoint slacks of the router's sessions against sign-off

ENDPOINTS = ROOT / "scripts" / "compare_endpoints.py"
CORRELATION = CASES / "correlation"


def compare_endpoints(*extra, router_setup="router_SS.tsv", signoff_setup="signoff_SS.tsv"):
    return run(ENDPOINTS, "--level", "top",
               "--router-setup", CORRELATION / router_setup, "--router-hold", CORRELATION / "router_FF.tsv",
               "--flat-setup", CORRELATION / "flat_SS.tsv", "--flat-hold", CORRELATION / "flat_FF.tsv",
               "--signoff-setup", CORRELATION / signoff_setup, "--signoff-hold", CORRELATION / "signoff_FF.tsv",
               *extra)


def test_endpoint_table_gives_the_kindest_endpoint(tmp_path):
    table = tmp_path / "top.txt"
    code, output = compare_endpoints("--output", table)
    assert code == 0, output
    assert "setup at SS: router kinder than sign-off by at most 4.05 ps (u_assign.stage_setup[0][136]" in output
    assert "hold at FF: router kinder than sign-off by at most 1.51 ps" in output
    assert "     5.31      2.86      1.26      4.05  u_assign.stage_setup[0][136]$_DFFE_PP_/D" in table.read_text()


def test_endpoint_table_fails_over_the_limit():
    code, output = compare_endpoints("--limit", "1.0")
    assert code == 1, output
    assert "FAIL setup: 4.05 ps kinder at u_assign.stage_setup[0][136]" in output


@pytest.mark.parametrize("router, signoff, message", [
    ("router_unparsed.tsv", "signoff_SS.tsv", "router_unparsed.tsv:2: unparsed line"),
    ("router_SS.tsv", "signoff_unparsed.tsv", "signoff_unparsed.tsv:2: 'n/a' is not a slack"),
    ("absent.tsv", "signoff_SS.tsv", "absent.tsv: No such file"),
    ("router_SS.tsv", "router_SS.tsv", "router_SS.tsv: no slack lines"),
])
def test_endpoint_table_stops_on_a_bad_input(router, signoff, message):
    code, output = compare_endpoints(router_setup=router, signoff_setup=signoff)
    assert code == 2, output
    assert message in output, output


def test_endpoint_untimed_by_the_router_fails():
    code, output = compare_endpoints(router_setup="router_short.tsv")
    assert code == 1, output
    assert "setup: 2 endpoints untimed by the router" in output


# repair sessions before routing against sign-off

ESTIMATES = ROOT / "scripts" / "compare_estimates.py"
ESTIMATE_CASES = CASES / "estimates"


def compare_estimates(*sessions):
    words = []
    for session in sessions:
        words += ["--session", *session]
    return run(ESTIMATES, "--level", "top", "--signoff-setup", ESTIMATE_CASES / "signoff_SS.tsv",
               "--signoff-hold", ESTIMATE_CASES / "signoff_FF.tsv", *words)


ROUTE = ("route", ESTIMATE_CASES / "route.tsv", ESTIMATE_CASES / "route.tsv", "20", "10")


def test_estimates_within_the_margins_pass():
    code, output = compare_estimates(ROUTE)
    assert code == 0, output
    assert "route        setup at SS       20    16.60     7.22  yes" in output
    assert "route        hold at FF        10     8.37     4.02  yes" in output


def test_estimate_kinder_than_its_margin_fails():
    place = ("place", ESTIMATE_CASES / "place_SS.tsv", ESTIMATE_CASES / "place_FF.tsv", "0", "-")
    code, output = compare_estimates(place, ROUTE)
    assert code == 1, output
    assert "FAIL place setup: 260.00 ps kinder at u_dispatch.u_act_skid.out_data[136]$_DFFE_PP_/D, margin 0 ps" in output
    assert "place hold" not in output.split("FAIL")[1]


def test_estimate_that_misses_an_endpoint_fails():
    short = ("route", ESTIMATE_CASES / "route_short.tsv", ESTIMATE_CASES / "route_short.tsv", "20", "10")
    code, output = compare_estimates(short)
    assert code == 1, output
    assert "route setup: 2 endpoints untimed" in output


def test_estimate_margin_must_be_a_number():
    code, output = compare_estimates(ROUTE[:3] + ("twenty", "10"))
    assert code == 2, output
    assert "'twenty' is not a margin in ps" in output


# pin nets

PORT_NETS = ROOT / "scripts" / "check_port_nets.py"


def test_port_nets_fail_on_release_1_tile():
    code, output = run(PORT_NETS, CASES / "port_nets" / "long_pin_nets.tsv")
    assert code == 1
    assert "largest wire capacitance 7.838 fF at scan_in" in output
    assert "FAIL 4 of 5 pin nets with wire over 2 fF" in output


def test_port_nets_pass_short_nets():
    code, output = run(PORT_NETS, CASES / "port_nets" / "short_pin_nets.tsv")
    assert code == 0, output
    assert "PASS 0 of 2" in output


def test_port_nets_stop_on_unparsed_line():
    code, output = run(PORT_NETS, CASES / "port_nets" / "unparsed.tsv")
    assert code == 2
    assert "is not a number" in output


def test_port_nets_stop_on_missing_report(tmp_path):
    code, output = run(PORT_NETS, tmp_path / "missing.tsv")
    assert code == 2


# power by source

POWER_SOURCES = ROOT / "scripts" / "power_sources.py"


def test_power_sources_split_a_report():
    code, output = run(POWER_SOURCES, CASES / "power" / "good")
    assert code == 0, output
    assert "tiles            10.00 mW  (2 at 5.00 mW)" in output
    assert "SRAMs             5.00 mW" in output


def test_power_sources_fail_where_the_table_disagrees():
    code, output = run(POWER_SOURCES, CASES / "power" / "mismatch")
    assert code == 1
    assert "disagree" in output


def test_power_sources_stop_on_missing_report(tmp_path):
    code, output = run(POWER_SOURCES, tmp_path)
    assert code == 2


def test_vt_mix_fails_on_a_stale_goal_constant():
    code, output = run(VT_MIX, CASES / "vt_mix_slvt_heavy.v", "--max-slvt", "100",
                       "--goal-config", CASES / "vt_goal" / "stale.toml")
    assert code == 1
    assert "counts 10675 RVT cells before the recovery, the design holds 1" in output


def test_vt_mix_fails_on_a_goal_without_the_slvt_cells():
    code, output = run(VT_MIX, CASES / "vt_mix_slvt_heavy.v", "--max-slvt", "100",
                       "--goal-config", CASES / "vt_goal" / "no_slvt.toml")
    assert code == 1
    assert "takes off 0 SLVT cells, the design holds 2" in output


def test_vt_mix_passes_a_current_goal_constant():
    code, output = run(VT_MIX, CASES / "vt_mix_slvt_heavy.v", "--max-slvt", "100",
                       "--goal-config", CASES / "vt_goal" / "current.toml")
    assert code == 0, output
