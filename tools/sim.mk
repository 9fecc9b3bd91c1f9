# Benches of designs/moe_NAME.json, built with Verilator as sign-off builds them (bench-NAME), or under
# Poppy (bench-NAME-poppy). Files, bench top, runs and the first clock's period come from that JSON.

SIM_THREADS ?= 3
POPPY ?= poppy
VERILATOR ?= verilator
PYTHON ?= python3

# kit cells that the RTL instantiates (the clock gate)
SIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sim_json = designs/moe_$(1).json
sim_dir = build/sim_$(1)
sim_query = $(shell $(PYTHON) -c 'import json; import sys; d = json.load(open(sys.argv[1])); print($(2))' $(call sim_json,$(1)))
sim_files = $(call sim_query,$(1)," ".join(dict.fromkeys(d["files"] + [m for x in d.get("macros") or [] for m in x.get("model") or []] + d["bench"]["files"])))
sim_top = $(call sim_query,$(1),d["bench"]["top"])
sim_period = $(call sim_query,$(1),d["clocks"][0]["period_ns"])
sim_runs = $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(call sim_json,$(1))

# A run passes when it exits with 0, its last line of its own is BENCH PASS and nothing failed on the way.
# $(1) design, $(2) command that takes the plusargs, $(3) log folder
define sim_run_all
	@$(call sim_runs,$(1)) | { failed=0; while read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  log=$(3)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(2) $$run +period_ns=$(call sim_period,$(1)) > $$log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$end - $$start }"); \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	  if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qi 'BENCH FAIL\|%Error\|assertion failed\|\$$error' $$log; then \
	    echo "PASS $$name ($$seconds s) $$(grep -h '^FIGURE\|cycles [0-9]' $$log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL $$name ($$seconds s), see $$log"; grep -v '^- ' $$log | tail -6 | sed 's/^/    /'; failed=1; \
	  fi; \
	done; exit $$failed; }
endef

.PHONY: bench-engine bench-tile bench-engine-poppy bench-tile-poppy

bench-engine bench-tile: bench-%:
	@mkdir -p $(call sim_dir,$*)
	$(VERILATOR) --binary --timing --assert --x-initial unique --x-assign unique -Wno-fatal --timescale 1ns/1ps \
	  -j $(SIM_THREADS) \
	  --top-module $(call sim_top,$*) -Mdir $(call sim_dir,$*)/obj $(SIM_CELLS) $(call sim_files,$*) \
	  > $(call sim_dir,$*)/build.log 2>&1 || { tail -20 $(call sim_dir,$*)/build.log; exit 1; }
	$(call sim_run_all,$*,$(call sim_dir,$*)/obj/V$(call sim_top,$*),$(call sim_dir,$*))

bench-engine-poppy bench-tile-poppy: bench-%-poppy:
	@mkdir -p $(call sim_dir,$*)/poppy
	@printf '%s\n' $(SIM_CELLS) $(call sim_files,$*) > $(call sim_dir,$*)/poppy/files.f
	$(call sim_run_all,$*,$(POPPY) sim -f $(call sim_dir,$*)/poppy/files.f --top $(call sim_top,$*) \
	  --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS) --cache $(call sim_dir,$*)/poppy/cache,$(call sim_dir,$*)/poppy)

# scan shift through every chain of the stitched netlists
# The kit models the RVT cells only. The LVT cells, and the SLVT cells of the fast grade, take a renamed copy
# each, without the primitives that the RVT files already define.
SCAN_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_MACRO_MODELS := tb/macros/fakeram7_64x28.sv tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_128x64.sv
SCAN_TOP_WORDS = --tile-netlist $(TILE_BUILD)/3_1_stitch.v --tile-chains $(TILE_BUILD)/3_1_chains.txt

# $(1) work folder, $(2) top, $(3) netlist, $(4) chain report, $(5) words for scripts/scan_shift.py,
# $(6) more netlists
# Shifting drives arbitrary addresses into both regfile ports, so the model's collision check is off.
define scan_shift_run
	@mkdir -p $(1)
	$(foreach vt,$(filter-out RVT,$(VTS)),awk '/^primitive/,/^endprimitive/ {next} {print}' $(SCAN_CELL_MODELS) | \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(call vt_tag,$(vt))/g' > $(1)/cells_$(vt).v;)
	$(PYTHON) scripts/scan_shift.py --netlist $(3) --top $(2) --chains $(4) $(5) --out $(1)/scan_setup.sv
	@printf '%s\n' $(SCAN_CELL_MODELS) $(foreach vt,$(filter-out RVT,$(VTS)),$(1)/cells_$(vt).v) $(SCAN_MACRO_MODELS) \
	  $(3) $(6) $(1)/scan_setup.sv tb/scan_shift_tb.sv > $(1)/files.f
	$(POPPY) sim -f $(1)/files.f --top scan_shift_tb -nospecify --timescale 1ns/1ps --threads 1 \
	  --build-threads $(SIM_THREADS) --cache $(1)/cache +allow_regfile_collisions > $(1)/scan_shift.log 2>&1; \
	  echo $$? > $(1)/status
endef

# four-state reset check of a level's RTL
# $(1) design, $(2) work folder, $(3) RTL and macro models
define xcheck_run
	@mkdir -p $(2)
	@printf '%s\n' $(SIM_CELLS) $(3) tb/moe_$(1)_xcheck_tb.sv > $(2)/files.f
	$(POPPY) sim -f $(2)/files.f --top moe_$(1)_xcheck_tb --timescale 1ns/1ps --threads 1 \
	  --build-threads $(SIM_THREADS) --cache $(2)/cache > $(2)/xcheck.log 2>&1; echo $$? > $(2)/status
endef

# A run passes when the simulator exits with 0 and the testbench printed $(3) PASS. A case passes when the
# testbench printed $(3) FAIL and the log holds $(4), where given, the sign of the fault that was put in.
# $(1) work folder, $(2) log name, $(3) word
define sim_verdict
	@grep -h '^chain\|^clock\|^core\|^apb\|^tile' $(1)/$(2).log || true
	@if [ "$$(cat $(1)/status)" = 0 ] && grep -q '^$(3) PASS' $(1)/$(2).log; then echo "$(3) PASS $(1)"; \
	else echo "$(3) FAIL, see $(1)/$(2).log"; tail -5 $(1)/$(2).log; exit 1; fi
endef

define sim_must_fail
	@grep -h '^chain\|^clock\|^core\|^apb\|^tile' $(1)/$(2).log || true
	@if [ "$$(cat $(1)/status)" = 0 ] || grep -q '^$(3) PASS' $(1)/$(2).log; then \
	  echo "case $(1): the check passed a bad input"; exit 1; \
	elif grep -q '$(3) FAIL' $(1)/$(2).log $(if $(4),&& grep -q '$(4)' $(1)/$(2).log); then \
	  echo "case $(1): caught"; \
	else echo "case $(1): failed for another reason, see $(1)/$(2).log"; tail -5 $(1)/$(2).log; exit 1; fi
endef

xcheck_files = $(call sim_query,$(1)," ".join(d["files"] + [m for x in d.get("macros") or [] for m in x.get("model") or []]))

.PHONY: scan-shift scan-shift-tile scan-shift-engine scan-shift-cases xcheck xcheck-tile xcheck-engine xcheck-cases

scan-shift: scan-shift-tile scan-shift-engine

scan-shift-tile: tile-stitch
	$(call scan_shift_run,$(TILE_BUILD)/scan_shift,moe_tile,$(TILE_BUILD)/3_1_stitch.v,$(TILE_BUILD)/3_1_chains.txt)
	$(call sim_verdict,$(TILE_BUILD)/scan_shift,scan_shift,SCAN)

scan-shift-engine: top-stitch tile-stitch
	$(call scan_shift_run,$(TOP_BUILD)/scan_shift,moe_engine,$(TOP_BUILD)/3_1_stitch.v,\
	  $(TOP_BUILD)/3_1_chains.txt,$(SCAN_TOP_WORDS),$(TILE_BUILD)/3_1_stitch.v)
	$(call sim_verdict,$(TOP_BUILD)/scan_shift,scan_shift,SCAN)

# one link of a chain broken at each level
scan-shift-cases: top-stitch tile-stitch
	@mkdir -p $(TILE_BUILD)/scan_shift_case $(TOP_BUILD)/scan_shift_case
	sed -f tests/cases/scan/moe_tile.sed $(TILE_BUILD)/3_1_stitch.v > $(TILE_BUILD)/scan_shift_case/broken.v
	$(call scan_shift_run,$(TILE_BUILD)/scan_shift_case,moe_tile,$(TILE_BUILD)/scan_shift_case/broken.v,\
	  $(TILE_BUILD)/3_1_chains.txt)
	$(call sim_must_fail,$(TILE_BUILD)/scan_shift_case,scan_shift,SCAN)
	sed -f tests/cases/scan/moe_engine.sed $(TOP_BUILD)/3_1_stitch.v > $(TOP_BUILD)/scan_shift_case/broken.v
	$(call scan_shift_run,$(TOP_BUILD)/scan_shift_case,moe_engine,$(TOP_BUILD)/scan_shift_case/broken.v,\
	  $(TOP_BUILD)/3_1_chains.txt,$(SCAN_TOP_WORDS),$(TILE_BUILD)/3_1_stitch.v)
	$(call sim_must_fail,$(TOP_BUILD)/scan_shift_case,scan_shift,SCAN)

xcheck: xcheck-tile xcheck-engine

xcheck-tile:
	$(call xcheck_run,tile,$(TILE_BUILD)/xcheck,$(call xcheck_files,tile))
	$(call sim_verdict,$(TILE_BUILD)/xcheck,xcheck,XCHECK)

xcheck-engine:
	$(call xcheck_run,engine,$(TOP_BUILD)/xcheck,$(call xcheck_files,engine))
	$(call sim_verdict,$(TOP_BUILD)/xcheck,xcheck,XCHECK)

# a control flop's reset taken out at each level, in a copy of its RTL file
xcheck-cases:
	@mkdir -p $(TILE_BUILD)/xcheck_case $(TOP_BUILD)/xcheck_case
	sed -f tests/cases/reset/moe_pe.sed rtl/moe_pe.sv > $(TILE_BUILD)/xcheck_case/moe_pe.sv
	$(call xcheck_run,tile,$(TILE_BUILD)/xcheck_case,\
	  $(patsubst rtl/moe_pe.sv,$(TILE_BUILD)/xcheck_case/moe_pe.sv,$(call xcheck_files,tile)))
	$(call sim_must_fail,$(TILE_BUILD)/xcheck_case,xcheck,XCHECK,unknown control)
	sed -f tests/cases/reset/moe_result_fifo.sed rtl/moe_result_fifo.sv > $(TOP_BUILD)/xcheck_case/moe_result_fifo.sv
	$(call xcheck_run,engine,$(TOP_BUILD)/xcheck_case,\
	  $(patsubst rtl/moe_result_fifo.sv,$(TOP_BUILD)/xcheck_case/moe_result_fifo.sv,$(call xcheck_files,engine)))
	$(call sim_must_fail,$(TOP_BUILD)/xcheck_case,xcheck,XCHECK,unknown core control)
