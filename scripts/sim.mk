# Scan shift and four-state reset simulations of the layout netlist

NETLIST ?= build/flow/route/gse.v
CHAINS ?= build/flow/cts/scan_chains.txt
SIM_BUILD ?= $(or $(BUILD),build/flow)/sim

.PHONY: scan-sim reset-sim scan-sim-cases reset-sim-cases

# Shift a random stream through every chain and compare each scan_out with its traced chain
scan-sim: $(NETLIST)
	python3 scripts/scan_shift_sim.py --netlist $(NETLIST) --chains $(CHAINS) --out $(SIM_BUILD)/scan

# Reset from an unknown state and look for unknown control outputs
reset-sim: $(NETLIST)
	python3 scripts/reset_four_state.py --netlist $(NETLIST) --out $(SIM_BUILD)/reset

# Each bad netlist must make its check fail for the stated reason
scan-sim-cases: $(NETLIST)
	python3 tests/cases/scan/cases.py --netlist $(NETLIST) --chains $(CHAINS) --out $(SIM_BUILD)/scan_cases

reset-sim-cases: $(NETLIST)
	python3 tests/cases/reset/cases.py --netlist $(NETLIST) --out $(SIM_BUILD)/reset_cases

# Testbench at 16 contexts, the top of the accepted range
# The sign-off bench may not override parameters, so the count comes from the RTL's GSE_NUM_CONTEXTS define.
BENCH_CONTEXTS ?= 16
BENCH_BUILD ?= build/bench$(BENCH_CONTEXTS)
BENCH_MODELS := models/ICGx1_ASAP7_75t_L.v models/fakeram7_64x256.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v
BENCH_SOURCES := $(wildcard tb/*.sv tb/*.svh)

.PHONY: bench-16

$(BENCH_BUILD)/Vgse_tb: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_SOURCES) $(DESIGN_JSON)
	@mkdir -p $(BENCH_BUILD)
	@echo "bench-$(BENCH_CONTEXTS): building with GSE_NUM_CONTEXTS=$(BENCH_CONTEXTS), log in $(BENCH_BUILD)/build.log"
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps -DGSE_NUM_CONTEXTS=$(BENCH_CONTEXTS) \
	  --top-module gse_tb -Itb -Mdir $(BENCH_BUILD)/obj $(RTL_FILES) $(BENCH_MODELS) tb/gse_tb.sv \
	  > $(BENCH_BUILD)/build.log 2>&1 || { tail -20 $(BENCH_BUILD)/build.log; exit 1; }
	cp $(BENCH_BUILD)/obj/Vgse_tb $@

# Run every plusargs entry of the sign-off bench; a run passes only on BENCH PASS with no failure printed
bench-16: $(BENCH_BUILD)/Vgse_tb
	@period=$$(python3 -c "import json;print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])"); \
	failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_BUILD)/$$name.log; \
	  timeout 120 $(BENCH_BUILD)/Vgse_tb $$args +contexts=$(BENCH_CONTEXTS) +period_ns=$$period > $$log 2>&1; \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    echo "bench-$(BENCH_CONTEXTS): $$name PASS"; \
	  else \
	    echo "bench-$(BENCH_CONTEXTS): $$name FAIL, log in $$log"; grep -m 3 'BENCH FAIL\|%Error' $$log; failed=$$((failed + 1)); \
	  fi; \
	done < <(python3 -c "import json;print('\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))"); \
	echo "bench-$(BENCH_CONTEXTS): $$failed failing runs"; \
	test $$failed -eq 0

# Each directed check of the bench against a deliberately wrong expectation, on the same build:
# the run must fail, and on that check
.PHONY: bench-wrong

bench-wrong: $(BENCH_BUILD)/Vgse_tb
	@period=$$(python3 -c "import json;print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])"); \
	failed=0; \
	while IFS='|' read -r args check text; do \
	  case "$$args" in '#'* | '') continue ;; esac; \
	  args=$$(echo $$args); check=$$(echo $$check); text=$$(echo "$$text" | sed 's/^ *//;s/ *$$//'); \
	  log=$(BENCH_BUILD)/wrong.$$check.$$(echo "$$args" | tr -d '+' | tr ' ' ',').log; \
	  timeout 120 $(BENCH_BUILD)/Vgse_tb $$args +wrong=$$check +contexts=$(BENCH_CONTEXTS) +period_ns=$$period > $$log 2>&1; \
	  if grep -q '^BENCH FAIL$$' $$log && grep '^BENCH FAIL t=' $$log | grep -qF "$$text"; then \
	    echo "bench-wrong: $$check in $$args fails as it must"; \
	  else \
	    echo "bench-wrong: $$check in $$args did not fail on its wrong expectation, log in $$log"; failed=$$((failed + 1)); \
	  fi; \
	done < tests/cases/bench_wrong.txt; \
	echo "bench-wrong: $$failed checks did not fail"; \
	test $$failed -eq 0

# Listed misses of the bench: each run must still fail, on every check that its line names, and on no other. A run
# that passes or fails elsewhere means that the list is out of date.
.PHONY: bench-misses
BENCH_MISSES ?= tests/cases/bench_misses.txt

bench-misses: $(BENCH_BUILD)/Vgse_tb
	@period=$$(python3 -c "import json;print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])"); \
	wrong=0; runs=0; \
	while IFS='|' read -r args texts; do \
	  case "$$args" in '#'* | '') continue ;; esac; \
	  runs=$$((runs + 1)); args=$$(echo $$args); \
	  log=$(BENCH_BUILD)/miss.$$(echo "$$args" | tr -d '+' | tr ' ' ',').log; \
	  timeout 300 $(BENCH_BUILD)/Vgse_tb $$args +contexts=$(BENCH_CONTEXTS) +period_ns=$$period > $$log 2>&1; \
	  grep '^FIGURE' $$log | sed 's/^/bench-misses: /'; \
	  if ! grep -q '^BENCH FAIL$$' $$log; then \
	    echo "bench-misses: $$args did not fail, log in $$log"; wrong=$$((wrong + 1)); continue; \
	  fi; \
	  grep '^BENCH FAIL t=' $$log > $$log.fails; \
	  echo "$$texts" | tr ';' '\n' | sed 's/^ *//;s/ *$$//' | grep -v '^$$' > $$log.texts; \
	  missing=0; \
	  while read -r text; do \
	    grep -qF "$$text" $$log.fails || { echo "bench-misses: $$args: did not fail: $$text"; missing=$$((missing + 1)); }; \
	  done < $$log.texts; \
	  others=$$(grep -vFf $$log.texts $$log.fails | wc -l); \
	  if [ $$missing -ne 0 ] || [ $$others -ne 0 ]; then \
	    echo "bench-misses: $$args: $$missing listed checks did not fail, $$others other failures, log in $$log"; \
	    grep -vFf $$log.texts $$log.fails | head -5; wrong=$$((wrong + 1)); \
	  else \
	    echo "bench-misses: $$args fails on its $$(wc -l < $$log.texts) listed checks only"; \
	  fi; \
	done < $(BENCH_MISSES); \
	[ $$runs -gt 0 ] || { echo "bench-misses: no run listed in $(BENCH_MISSES)"; exit 1; }; \
	echo "bench-misses: $$runs runs, $$wrong not as listed"; \
	test $$wrong -eq 0
