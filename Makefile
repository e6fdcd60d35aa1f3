# Monazite-GSE build

SHELL := /bin/bash
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
BUILD := build/flow
KEYS := $(BUILD)/keys
# Thread counts are fixed, not taken from the command line, since a stage repeats its result exactly only at the same
# count: run 23's detailed route started from pin access at 6 threads and that of a clean build at 8, and the two routes
# differed from their first iteration (41,512 and 41,546 violations)
override THREADS := 8
# Pin access, the detailed route and the ECO's route
override ROUTE_THREADS := 14
# Cores of the sign-off command; the rest of the machine stays free for light work beside it
SIGNOFF_JOBS ?= 12

RTL_FILES = $(shell python3 -c "import json;print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

OPENROAD = GSE_BUILD=$(abspath $(BUILD)) QT_QPA_PLATFORM=offscreen /usr/bin/time -f "%e s, %M kB" -o $(@D)/$(basename $(@F)).time \
  openroad -threads $(THREADS) -no_init -no_splash -exit
YOSYS = GSE_BUILD=$(abspath $(BUILD)) TMPDIR=/tmp /usr/bin/time -f "%e s, %M kB" -o $(@D)/synth.time yosys -q -c

SETUP := flow/setup.tcl
SDC_FUNC := constraints/func.sdc

# Each stage's side products that a later rule or stage reads are targets of the stage's rule with its database (grouped
# targets, &:). Left out, a file that the stage wrote during the run was unknown to make, which had read the folder
# before: a make signoff from an empty build folder stopped at the views with no rule for the tree stage's scan chain
# record, and a missing side product now makes its stage run again.

# Keep every file that a pattern rule makes, the stage keys above all: make deletes such intermediate files after a
# run, and a key made again gets a new date, so that the views, timing sessions and layout after it were all made
# again in the next run although no input had changed
.SECONDARY:

.PHONY: ci-layout check-router-memory check-router-memory-cases all libs synth floorplan pdn power-sources check-power-sources check-gds-cases global place ir cts grt congestion route gds views signoff ci-flow check-floorplan check-floorplan-cases early early-global function ci FORCE
all: place

# Rewrite a stage key only when the content of its inputs changes, so that dates alone rebuild nothing
define update_key
	@mkdir -p $(KEYS)
	@sha256sum $(sort $(filter-out FORCE,$^)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Run-time Liberty copies
$(KEYS)/libs.key: flow/libs.tcl FORCE
	$(update_key)
$(BUILD)/lib/done: $(KEYS)/libs.key
	GSE_BUILD=$(abspath $(BUILD)) tclsh flow/libs.tcl
	touch $@
libs: $(BUILD)/lib/done

# Synthesis, keyed on the settings that it reads, so that later stages' settings leave it alone
$(KEYS)/synth.settings: $(SETUP) FORCE
	@mkdir -p $(KEYS)
	@echo 'source $(SETUP); puts [list $$design $$flavours $$base_flavour $$cell_groups $$cell_dates $$macros $$dont_use]' | tclsh > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(KEYS)/synth.key: flow/synth.tcl $(KEYS)/synth.settings $(DESIGN_JSON) $(RTL_FILES) FORCE | $(BUILD)/lib/done
	$(update_key)
$(BUILD)/synth/gse.v: $(KEYS)/synth.key
	@mkdir -p $(@D)
	GSE_RTL="$(RTL_FILES)" $(YOSYS) flow/synth.tcl -l $(@D)/synth.log
	@grep -A12 "design hierarchy" $(@D)/cells_by_unit.txt | tail -n +8
synth: $(BUILD)/synth/gse.v

# Floorplan, scan swap, pins and taps, then the region check
$(KEYS)/floorplan.key: flow/floorplan.tcl flow/scan_swap.tcl scripts/check_regions.tcl $(SETUP) $(BUILD)/synth/gse.v FORCE
	$(update_key)
$(BUILD)/floorplan/floorplan.odb: $(KEYS)/floorplan.key
	@mkdir -p $(@D)
	$(OPENROAD) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -40 $(@D)/floorplan.log; exit 1; }
	GSE_BUILD=$(abspath $(BUILD)) openroad -no_init -no_splash -exit scripts/check_regions.tcl
floorplan: $(BUILD)/floorplan/floorplan.odb

# Power grid
$(KEYS)/pdn.key: flow/pdn.tcl $(SETUP) $(BUILD)/floorplan/floorplan.odb FORCE
	$(update_key)
$(BUILD)/pdn/pdn.odb $(BUILD)/pdn/VDD.vsrc $(BUILD)/pdn/VSS.vsrc &: $(KEYS)/pdn.key
	@mkdir -p $(@D)
	$(OPENROAD) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -40 $(@D)/pdn.log; exit 1; }
pdn: $(BUILD)/pdn/pdn.odb

# IR sources of sign-off, written from the power grid into the committed include
power-sources: $(BUILD)/pdn/pdn.odb
	GSE_BUILD=$(abspath $(BUILD)) openroad -threads 1 -no_init -no_splash -exit flow/power_sources.tcl

# The committed IR sources must be those of the current power grid
check-power-sources: $(BUILD)/pdn/pdn.odb
	GSE_BUILD=$(abspath $(BUILD)) openroad -threads 1 -no_init -no_splash -exit scripts/check_power_sources.tcl

# Global placement and scan stitching
$(KEYS)/global.key: flow/global_place.tcl flow/scan_stitch.tcl $(SETUP) $(SDC_FUNC) $(BUILD)/pdn/pdn.odb FORCE
	$(update_key)
$(BUILD)/place/global.odb $(BUILD)/place/scan_chains.txt &: $(KEYS)/global.key
	@mkdir -p $(@D)
	$(OPENROAD) flow/global_place.tcl > $(@D)/global.log 2>&1 || { tail -40 $(@D)/global.log; exit 1; }
global: $(BUILD)/place/global.odb

# Timing repair and detailed placement
$(KEYS)/place.key: flow/place.tcl flow/report.tcl $(SETUP) $(SDC_FUNC) $(BUILD)/place/global.odb FORCE
	$(update_key)
$(BUILD)/place/placed.odb: $(KEYS)/place.key
	$(OPENROAD) flow/place.tcl > $(@D)/placed.log 2>&1 || { tail -40 $(@D)/placed.log; exit 1; }
place: $(BUILD)/place/gse_placed.png

# Picture of the placed block. This rule and the ones after the route are keyed on content too, so that a fresh
# checkout with the build cache in place does not redo them for the scripts' dates alone.
$(KEYS)/placed_png.key: flow/image.tcl flow/shrink_image.py $(BUILD)/place/placed.odb FORCE
	$(update_key)
$(BUILD)/place/gse_placed.png: $(KEYS)/placed_png.key
	$(OPENROAD) flow/image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }

# Picture of the routed block
$(KEYS)/routed_png.key: flow/image.tcl flow/shrink_image.py $(KEYS)/routed.key FORCE
	$(update_key)
$(BUILD)/route/gse_routed.png: $(KEYS)/routed_png.key
	GSE_IMAGE=route $(OPENROAD) flow/image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }

# Static IR drop on the placed database
$(KEYS)/ir.key: flow/ir.tcl $(SETUP) $(SDC_FUNC) $(BUILD)/place/placed.odb FORCE
	$(update_key)
$(BUILD)/ir/ir.summary: $(KEYS)/ir.key
	@mkdir -p $(@D)
	$(OPENROAD) flow/ir.tcl > $(@D)/ir.log 2>&1 || { tail -40 $(@D)/ir.log; exit 1; }
ir: $(BUILD)/ir/ir.summary

# Clock trees, macro clock pins on the register tree, trunk rule, repair at both corners
CORNERS_TCL := flow/corners.tcl flow/report.tcl flow/hold.tcl flow/balance.tcl flow/clock_slew.tcl
$(KEYS)/cts.key: flow/cts.tcl flow/cts_repair.tcl flow/scan_restitch.tcl flow/vt_swap.tcl $(CORNERS_TCL) $(SETUP) $(SDC_FUNC) $(BUILD)/place/placed.odb FORCE
	$(update_key)
$(BUILD)/cts/cts.odb $(BUILD)/cts/scan_chains.txt &: $(KEYS)/cts.key
	@mkdir -p $(@D)
	$(OPENROAD) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -40 $(@D)/cts.log; exit 1; }
	$(OPENROAD) flow/cts_repair.tcl > $(@D)/cts_repair.log 2>&1 || { tail -40 $(@D)/cts_repair.log; exit 1; }
cts: $(BUILD)/cts/cts.odb

# Global route and repair on its parasitics
$(KEYS)/grt.key: flow/grt.tcl $(CORNERS_TCL) $(SETUP) $(SDC_FUNC) $(BUILD)/cts/cts.odb FORCE
	$(update_key)
$(BUILD)/route/grt.odb: $(KEYS)/grt.key
	@mkdir -p $(@D)
	$(OPENROAD) flow/grt.tcl > $(@D)/grt.log 2>&1 || { tail -40 $(@D)/grt.log; exit 1; }
grt: $(BUILD)/route/grt.odb

# Congestion picture of the global route; the routing heat map is filled only in a session with the GUI
$(KEYS)/congestion_png.key: flow/congestion.tcl flow/congestion_png.py $(BUILD)/route/grt.odb FORCE
	$(update_key)
$(BUILD)/route/gse_congestion.png: $(KEYS)/congestion_png.key
	GSE_BUILD=$(abspath $(BUILD)) QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -gui \
	  flow/congestion.tcl > $(@D)/congestion.log 2>&1 || { tail -20 $(@D)/congestion.log; exit 1; }
	python3 flow/congestion_png.py $(@D)/congestion_map.csv $@ 2
congestion: $(BUILD)/route/gse_congestion.png

# Pin access in a database of its own, from which the detailed route starts; a new one empties the saved iterations
$(KEYS)/access.key: flow/access.tcl $(SETUP) $(BUILD)/route/grt.odb FORCE
	$(update_key)
$(BUILD)/route/access.odb: private override THREADS = $(ROUTE_THREADS)
$(BUILD)/route/access.odb: $(KEYS)/access.key
	rm -rf $(@D)/iterations
	$(OPENROAD) flow/access.tcl > $(@D)/access.log 2>&1 || { tail -40 $(@D)/access.log; exit 1; }

# Detailed route and fill, alone on the machine. A route that stopped starts again from its newest saved iteration
# when make route runs again; each attempt appends to route.log.
$(KEYS)/route.key: flow/route.tcl flow/memory.tcl $(CORNERS_TCL) $(SETUP) $(SDC_FUNC) $(BUILD)/route/access.odb FORCE
	$(update_key)
$(BUILD)/route/routed.odb: private override THREADS = $(ROUTE_THREADS)
$(BUILD)/route/routed.odb: $(KEYS)/route.key
	echo "== route attempt $$(date -u +%Y-%m-%dT%H:%M:%SZ)" >> $(@D)/route.log
	$(OPENROAD) flow/route.tcl >> $(@D)/route.log 2>&1 || { tail -40 $(@D)/route.log; exit 1; }

# Parasitics of the route for the ECO, extracted in a session that writes no database
$(KEYS)/extract_routed.key: flow/extract.tcl $(SETUP) $(BUILD)/route/routed.odb FORCE
	$(update_key)
$(BUILD)/route/eco.spef: $(KEYS)/extract_routed.key
	GSE_EXTRACT=routed $(OPENROAD) flow/extract.tcl > $(@D)/extract_routed.log 2>&1 || { tail -40 $(@D)/extract_routed.log; exit 1; }

# Setup, hold and slew ECO on extracted wires, then the netlist, DEF and SDC
# ECO_SWAPS_ONLY=1 leaves the misses that the swaps cannot close, with no cell change and no reroute; it is keyed
ECO_SWAPS_ONLY ?= 0
$(KEYS)/eco.settings: FORCE
	@mkdir -p $(KEYS)
	@echo "ECO_SWAPS_ONLY=$(ECO_SWAPS_ONLY)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(KEYS)/eco.key: flow/eco.tcl flow/memory.tcl flow/reroute.tcl flow/vt_swap.tcl $(CORNERS_TCL) $(SETUP) $(SDC_FUNC) $(BUILD)/route/routed.odb \
  $(BUILD)/route/eco.spef $(KEYS)/eco.settings FORCE
	$(update_key)
# The ECO routes again only where it changed cells, and the router then takes as much memory as the route stage
ECO_PRODUCTS := $(addprefix $(BUILD)/route/,final.odb gse.v gse.def gse.sdc)
$(ECO_PRODUCTS): private override THREADS = $(ROUTE_THREADS)
$(ECO_PRODUCTS) &: $(KEYS)/eco.key
	GSE_ECO_SWAPS_ONLY=$(ECO_SWAPS_ONLY) $(OPENROAD) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -40 $(@D)/eco.log; exit 1; }
route: $(BUILD)/route/final.odb

# Parasitics
$(KEYS)/extract.key: flow/extract.tcl $(SETUP) $(BUILD)/route/final.odb FORCE
	$(update_key)
$(BUILD)/route/gse.spef: $(KEYS)/extract.key
	$(OPENROAD) flow/extract.tcl > $(@D)/extract.log 2>&1 || { tail -40 $(@D)/extract.log; exit 1; }

# Content of the routed block and its parasitics, which the views, pictures and reports are keyed on
$(KEYS)/routed.key: $(BUILD)/route/final.odb $(BUILD)/route/gse.spef FORCE
	$(update_key)

# Stream out with KLayout; the kit's macros have no layout, so their cells stay empty
KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
KIT_GDS = $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/route/klayout.lyt: $(BUILD)/route/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KIT_LEFS) --reference-dir $(abspath $(@D))
# KLayout's DEF reader merges a closing segment shorter than half the wire width, written with an end extension below
# that (( 15960 * ) ( 15957 * 0 )), into the segment before it, and the merged path then lacks that segment's own
# half-width end (54 M2 shapes of run 16 lost 6 nm each). The stream-out adds the pieces of database shapes that the
# streamed GDS lacks, from the database itself, and fails if any shape is still not covered.
$(KEYS)/gds.key: flow/wire_shapes.tcl flow/gds_wires.py $(BUILD)/route/final.odb FORCE
	$(update_key)
$(BUILD)/route/wire_shapes.txt: $(KEYS)/gds.key
	GSE_BUILD=$(abspath $(BUILD)) openroad -threads 1 -no_init -no_splash -exit flow/wire_shapes.tcl > $(@D)/wire_shapes.log 2>&1 \
	  || { tail -20 $(@D)/wire_shapes.log; exit 1; }
.INTERMEDIATE: $(BUILD)/route/wire_shapes.txt
$(BUILD)/route/gse.gds: $(KEYS)/gds.key $(BUILD)/route/klayout.lyt $(BUILD)/route/wire_shapes.txt
	cd $(@D) && GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=gse -rd in_def=gse.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=gse_def.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	$(PYTHON_EXE) flow/gds_wires.py --gds $(@D)/gse_def.gds --shapes $(@D)/wire_shapes.txt --lyt $(@D)/klayout.lyt --out $@ \
	  > $(@D)/gds_wires.log 2>&1 || { tail -25 $(@D)/gds_wires.log; exit 1; }
	rm $(@D)/gse_def.gds
gds: $(BUILD)/route/gse.gds

# Each DEF in tests/cases/gds must lose a wire piece in the DEF reader and be mended by the stream-out
check-gds-cases:
	GSE_BUILD=$(abspath $(BUILD)) scripts/check_gds_cases.sh

# Floorplan and scan targets on the globally placed design
check-floorplan: $(BUILD)/place/global.odb
	GSE_BUILD=$(abspath $(BUILD)) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Each bad input in tests/cases must make its check fail
check-floorplan-cases: $(BUILD)/place/global.odb $(BUILD)/floorplan/floorplan.odb
	GSE_BUILD=$(abspath $(BUILD)) scripts/check_cases.sh

# Continuous integration: through global placement, chains stitched, with the design held to its constraints and floorplan
ci-flow: check-floorplan
	for mode in func func_bol shift shift_bol; do \
	  GSE_BUILD=$(abspath $(BUILD)) GSE_MODE=$$mode openroad -no_init -no_splash -exit scripts/check_constraints.tcl || exit 1; \
	done

# Constraints and taps in every mode and corner, on the placed database
early: $(BUILD)/place/placed.odb
	signoff run signoff/gse.toml --early $< --out build/flow/early

# Constraints and taps on the globally placed database, as CI places it
early-global: $(BUILD)/place/global.odb
	signoff run signoff/gse.toml --early $< --out build/signoff/early-global

# Sign-off checks that need only the sources
function:
	signoff run signoff/gse.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Sign-off of the block rebuilt to GDS with its ECO: the sign-off command in every mode, recorded in runs/signoff.csv,
# then the project's own checks on the same layout. Every part runs, and the target fails if any part failed.
signoff: views $(BUILD)/route/gse_congestion.png $(BUILD)/route/gse_routed.png
	status=0; \
	signoff run signoff/gse.toml -j $(SIGNOFF_JOBS) --out build/signoff/full --record || status=1; \
	$(MAKE) -k check-views check-clocks check-final scan-sim reset-sim BUILD=$(BUILD) NETLIST=$(BUILD)/route/gse.v \
	  CHAINS=$(BUILD)/cts/scan_chains.txt || status=1; \
	exit $$status

# Test command of the README, run by CI
ci:
	$(MAKE) --no-print-directory -j4 --output-sync=line function bench-16 bench-wrong bench-misses ci-layout

# The detailed router's memory estimate against the peaks of the run records, and each bad input seen to fail for its
# stated reason
check-router-memory:
	tclsh scripts/check_router_memory.tcl tests/cases/memory/router_peaks.csv
check-router-memory-cases:
	@mkdir -p $(BUILD); cases=0; failed=0; \
	for case in tests/cases/memory/*.csv; do \
	  text=$$(sed -n 's/^# expect: fail, //p' $$case); [ -n "$$text" ] || continue; cases=$$((cases + 1)); \
	  if tclsh scripts/check_router_memory.tcl $$case > $(BUILD)/memory_case.log 2>&1; then \
	    echo "case $$case: passed, expected to fail"; failed=$$((failed + 1)); \
	  elif grep -qF "$$text" $(BUILD)/memory_case.log; then \
	    echo "case $$case: fails as it must ($$text)"; \
	  else \
	    echo "case $$case: failed without its reason ($$text)"; cat $(BUILD)/memory_case.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$cases -gt 0 ] || { echo "check-router-memory-cases: no case"; exit 1; }; \
	echo "check-router-memory-cases: $$cases cases, $$failed wrong"; test $$failed -eq 0

# Layout part of CI: the flow through global placement and the checks on it
ci-layout: ci-flow check-power-sources check-floorplan-cases check-gds-cases early-global check-router-memory \
  check-router-memory-cases

-include model/model.mk
-include scripts/sim.mk
-include scripts/checks.mk
include flow/reports.mk
include flow/views.mk

FORCE:
