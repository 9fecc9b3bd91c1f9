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
