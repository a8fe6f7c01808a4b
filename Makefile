SHELL := /bin/bash
.DEFAULT_GOAL := views
THREADS ?= 8
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_2[12]*.lib*)
RTL := $(sort $(wildcard rtl/*.sv))
PLACE_SCRIPTS := flow/lib/kit.tcl flow/lib/open.tcl flow/lib/place.tcl flow/lib/scan.tcl flow/lib/vt.tcl flow/lib/report.tcl flow/lib/picture.tcl flow/lib/picture.py
LIB := flow/lib
OPENROAD := openroad -no_init -exit

# A level pair: the base, or a speed grade (GRADE=g11), whose levels have settings,
# functional SDCs and build folders of their own and keep the cells' names.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
TILE_LEVEL := bcu_tile$(GRADE_SUFFIX)
TOP_LEVEL := bcu_top$(GRADE_SUFFIX)
TILE := build/$(TILE_LEVEL)
TOP := build/$(TOP_LEVEL)
TILE_FUNC_SDC := constraints/$(TILE_LEVEL)_func.sdc
TOP_FUNC_SDC := constraints/$(TOP_LEVEL)_func.sdc
TILE_SETUP := flow/bcu_tile/setup.tcl $(if $(GRADE),flow/$(TILE_LEVEL)/setup.tcl)
TOP_SETUP := flow/bcu_top/setup.tcl $(if $(GRADE),flow/$(TOP_LEVEL)/setup.tcl)
# $(call steps,LEVEL,NAMES): the level's own steps at those points of a stage (open.tcl)
steps = $(if $(GRADE),$(wildcard $(foreach name,$(2),flow/$(1)/$(name).tcl)))
TILE_RNE_LEVEL := bcu_tile_rne$(GRADE_SUFFIX)
TOP_RNE_LEVEL := bcu_top_rne$(GRADE_SUFFIX)
TILE_RNE := build/$(TILE_RNE_LEVEL)
TOP_RNE := build/$(TOP_RNE_LEVEL)
TILE_SO := build/so_tile$(GRADE_SUFFIX)_full
TOP_SO := build/so_top$(GRADE_SUFFIX)_full
TILE_RNE_SO := build/so_tile_rne$(GRADE_SUFFIX)_full
TOP_RNE_SO := build/so_top_rne$(GRADE_SUFFIX)_full
TILE_ENV := DESIGN=bcu_tile LEVEL=$(TILE_LEVEL)
TOP_ENV := DESIGN=bcu_top LEVEL=$(TOP_LEVEL) TILE_VIEWS=$(CURDIR)/$(TILE)
VIEW := $(TILE_ENV) SOURCE=3_place THREADS=$(THREADS)

# $(call stage,OUTPUT,INPUTS,LOG,COMMAND) runs COMMAND unless OUTPUT exists and
# the inputs still have the content that built it
define stage
	@mkdir -p $(dir $(1)) $(dir $(3))
	@sum=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ -e $(1) ] && [ "$$sum" = "$$(cat $(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1) is current"; \
	else \
	  rm -f $(1).sha256; \
	  echo "building $(1)"; \
	  start=$$(date +%s); \
	  { $(4); } > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
	  echo "$(1) built in $$(( $$(date +%s) - start )) s"; \
	  echo $$sum > $(1).sha256; \
	fi
endef

.PHONY: kit synth-tile floorplan-tile place-tile abstract-tile synth-top floorplan-top place-top place check-place

kit:
	$(call stage,build/kit/lib,$(KIT_LIBS),build/kit/logs/kit.log,$(LIB)/unpack_kit.sh build/kit/lib $(KIT_LIBS))

synth-tile: kit
	$(call stage,$(TILE)/1_synth.v,$(RTL) $(TILE_FUNC_SDC) $(LIB)/kit.tcl $(LIB)/synth.tcl,$(TILE)/logs/1_synth.log,$(TILE_ENV) yosys -c $(LIB)/synth.tcl)

floorplan-tile: synth-tile
	$(call stage,$(TILE)/2_floorplan.odb,$(TILE)/1_synth.v $(TILE_FUNC_SDC) $(LIB)/kit.tcl $(LIB)/open.tcl $(LIB)/floorplan.tcl $(LIB)/scan.tcl $(LIB)/report.tcl $(TILE_SETUP) flow/bcu_tile/floorplan.tcl flow/bcu_tile/pdn.tcl $(LIB)/spares.tcl flow/bcu_tile/spares.tcl flow/bcu_tile/change_kit.tsv,$(TILE)/logs/2_floorplan.log,$(TILE_ENV) THREADS=$(THREADS) $(OPENROAD) $(LIB)/floorplan.tcl)

place-tile: floorplan-tile
	$(call stage,$(TILE)/3_place.odb,$(TILE)/2_floorplan.odb $(PLACE_SCRIPTS) $(TILE_SETUP) $(call steps,$(TILE_LEVEL),place) flow/bcu_tile/scan.tcl,$(TILE)/logs/3_place.log,$(TILE_ENV) THREADS=$(THREADS) $(OPENROAD) $(LIB)/place.tcl)
	$(call stage,$(TILE)/reports/3_place_route.txt,$(TILE)/3_place.odb $(LIB)/congestion.tcl $(LIB)/report.tcl,$(TILE)/logs/3_place_route.log,$(TILE_ENV) THREADS=$(THREADS) $(OPENROAD) $(LIB)/congestion.tcl)

abstract-tile: place-tile
	$(call stage,$(TILE)/bcu_tile.lef,$(TILE)/3_place.odb $(TILE_FUNC_SDC) $(LIB)/kit.tcl $(LIB)/open.tcl $(LIB)/abstract.tcl,$(TILE)/logs/abstract.log,$(VIEW) CORNERS=SS $(OPENROAD) $(LIB)/abstract.tcl && $(VIEW) CORNERS=TT $(OPENROAD) $(LIB)/abstract.tcl && $(VIEW) CORNERS=FF $(OPENROAD) $(LIB)/abstract.tcl)

synth-top: kit
	$(call stage,$(TOP)/1_synth.v,$(RTL) $(TOP_FUNC_SDC) $(LIB)/kit.tcl $(LIB)/synth.tcl,$(TOP)/logs/1_synth.log,$(TOP_ENV) yosys -c $(LIB)/synth.tcl)

# the routed tile's views overwrite the placed abstract, so the top starts after them
floorplan-top: synth-top views-tile
	$(call stage,$(TOP)/2_floorplan.odb,$(TOP)/1_synth.v $(TILE)/bcu_tile.lef $(TILE)/bcu_tile_SS.lib $(TILE)/bcu_tile_FF.lib $(TOP_FUNC_SDC) $(LIB)/kit.tcl $(LIB)/open.tcl $(LIB)/floorplan.tcl $(LIB)/scan.tcl $(LIB)/report.tcl $(TOP_SETUP) flow/bcu_top/floorplan.tcl flow/bcu_top/pdn.tcl $(LIB)/spares.tcl flow/bcu_top/spares.tcl,$(TOP)/logs/2_floorplan.log,$(TOP_ENV) THREADS=$(THREADS) $(OPENROAD) $(LIB)/floorplan.tcl)

place-top: floorplan-top
	$(call stage,$(TOP)/3_place.odb,$(TOP)/2_floorplan.odb $(TILE)/bcu_tile_SS.lib $(TILE)/bcu_tile_FF.lib $(PLACE_SCRIPTS) $(TOP_SETUP) $(call steps,$(TOP_LEVEL),place) flow/bcu_top/scan.tcl,$(TOP)/logs/3_place.log,$(TOP_ENV) THREADS=$(THREADS) $(OPENROAD) $(LIB)/place.tcl)
	$(call stage,$(TOP)/reports/3_place_route.txt,$(TOP)/3_place.odb $(LIB)/congestion.tcl $(LIB)/report.tcl,$(TOP)/logs/3_place_route.log,$(TOP_ENV) THREADS=$(THREADS) $(OPENROAD) $(LIB)/congestion.tcl)

place: place-tile place-top

check-place: place
	$(TILE_ENV) $(OPENROAD) $(LIB)/check_targets.tcl
	$(TOP_ENV) $(OPENROAD) $(LIB)/check_targets.tcl

CI := build/ci

.PHONY: test test-model test-tile test-top test-flow test-rne

test:
	$(MAKE) -j 4 test-model test-tile test-top test-flow test-rne test-grade

test-model:
	python3 -m pytest -q -p no:cacheprovider model

test-tile:
	signoff run signoff/bcu_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI)/bcu_tile

test-top:
	signoff run signoff/bcu_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI)/bcu_top

# the round-to-nearest revision's bench, on a copy of the sources with its patches
test-rne: rne-sources
	signoff run signoff/bcu_tile_rne.toml --only lock,design,bench -j 2 --out $(CI)/bcu_tile_rne

test-flow: place-tile synth-top
	$(TILE_ENV) $(OPENROAD) $(LIB)/check_targets.tcl
	signoff run signoff/bcu_tile.toml --early $(TILE)/3_place.odb -j 2
	signoff run signoff/bcu_top.toml --early $(TOP)/1_synth.v -j 2 -D tile_views=$(TILE)/none

# a speed grade's functional SDCs are the base's at the grade's clk period
GRADE_PERIODS := g11:909

.PHONY: grade-sdc test-grade

grade-sdc:
	for grade in $(GRADE_PERIODS); do for cell in bcu_tile bcu_top; do \
	  python3 scripts/grade_sdc.py --base constraints/$${cell}_func.sdc --period $${grade#*:} --out constraints/$${cell}_$${grade%%:*}_func.sdc || exit 1; done; done

test-grade:
	for grade in $(GRADE_PERIODS); do for cell in bcu_tile bcu_top; do \
	  python3 scripts/grade_sdc.py --check --base constraints/$${cell}_func.sdc --period $${grade#*:} --out constraints/$${cell}_$${grade%%:*}_func.sdc || exit 1; done; done

# mutants that change no result the tile can produce, which no test can catch
.PHONY: proofs

proofs: rne-sources
	@mkdir -p $(CI)/proofs
	z3 -T:600 tests/proofs/reducer_estimate.smt2 | tee $(CI)/proofs/reducer_estimate.log | grep -qx unsat
	cd tests/proofs && sby -f -d $(CURDIR)/$(CI)/proofs/issue_running issue_running.sby
	cd tests/proofs && sby -f -j $(THREADS) --prefix $(CURDIR)/$(CI)/proofs/results_left results_left.sby
	cd tests/proofs && sby -f -j $(THREADS) --prefix $(CURDIR)/$(CI)/proofs/command_idle command_idle.sby

BACKEND_SCRIPTS := flow/lib/kit.tcl flow/lib/open.tcl flow/lib/report.tcl flow/lib/timing.tcl
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram7_256x32.lef
KIT_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS := $(PYTHON_EXE) $(LIB)/gds.py --tech $(PLATFORM)/KLayout/asap7.lyt
TILE_VIEW := $(TILE_ENV) THREADS=$(THREADS)
TOP_VIEW = OUT_DIR=$(CURDIR)/$(TOP_FINAL) $(TOP_ENV) THREADS=$(THREADS)

.PHONY: cts-tile route-tile hold-tile final-tile views-tile cts-top route-top eco-top repair-top final-top views-top views signoff

cts-tile: place-tile
	$(call stage,$(TILE)/4_cts.odb,$(TILE)/3_place.odb $(TILE_FUNC_SDC) $(BACKEND_SCRIPTS) $(LIB)/cts.tcl $(LIB)/taps.tcl $(LIB)/scan.tcl $(TILE_SETUP) $(call steps,$(TILE_LEVEL),tree cts) flow/bcu_tile/clock.tcl,$(TILE)/logs/4_cts.log,$(TILE_ENV) THREADS=$(THREADS) $(OPENROAD) $(LIB)/cts.tcl)

route-tile: cts-tile
	$(call stage,$(TILE)/5_route.odb,$(TILE)/4_cts.odb $(BACKEND_SCRIPTS) $(LIB)/route.tcl $(TILE_SETUP) $(call steps,$(TILE_LEVEL),route),$(TILE)/logs/5_route.log,$(TILE_ENV) THREADS=$(THREADS) $(OPENROAD) $(LIB)/route.tcl)

# hold that the route stage left short of the tile's margin, repaired on extracted wires
hold-tile: route-tile
	$(call stage,$(TILE)/5_3_hold.odb,$(TILE)/5_route.odb $(BACKEND_SCRIPTS) $(LIB)/incremental.tcl $(LIB)/extract.tcl $(LIB)/hold_eco.tcl $(TILE_SETUP),$(TILE)/logs/5_3_hold.log,$(TILE_ENV) THREADS=$(THREADS) $(OPENROAD) $(LIB)/hold_eco.tcl)

final-tile: hold-tile
	$(call stage,$(TILE)/6_final.odb,$(TILE)/5_3_hold.odb $(BACKEND_SCRIPTS) $(LIB)/final.tcl $(LIB)/routed_report.tcl,$(TILE)/logs/6_final.log,$(TILE_ENV) ROUTED=5_3_hold THREADS=$(THREADS) $(OPENROAD) $(LIB)/final.tcl)
	$(call stage,$(TILE)/6_final.gds,$(TILE)/6_final.odb $(LIB)/gds.py,$(TILE)/logs/6_final_gds.log,$(GDS) bcu_tile $(TILE)/6_final.def $(TILE)/6_final.gds --lef $(KIT_LEFS) --gds $(KIT_GDS) --picture $(TILE)/reports/6_final.png)

# the routed tile's views replace the placed abstract that the top's first placement used
views-tile: final-tile abstract-tile
	$(call stage,$(TILE)/bcu_tile_FF.spef,$(TILE)/6_final.odb $(TILE_FUNC_SDC) $(BACKEND_SCRIPTS) $(LIB)/views.tcl $(LIB)/view_derate.tcl,$(TILE)/logs/views.log,$(TILE_VIEW) CORNERS=SS $(OPENROAD) $(LIB)/views.tcl && $(TILE_VIEW) CORNERS=TT $(OPENROAD) $(LIB)/views.tcl && $(TILE_VIEW) CORNERS=FF $(OPENROAD) $(LIB)/views.tcl)

cts-top: views-tile place-top
	$(call stage,$(TOP)/4_cts.odb,$(TOP)/3_place.odb $(TILE)/bcu_tile_SS.lib $(TILE)/bcu_tile_FF.lib $(TOP_FUNC_SDC) $(BACKEND_SCRIPTS) $(LIB)/cts.tcl $(LIB)/taps.tcl $(LIB)/scan.tcl $(TOP_SETUP) $(call steps,$(TOP_LEVEL),tree cts) flow/bcu_top/clock.tcl,$(TOP)/logs/4_cts.log,$(TOP_ENV) THREADS=$(THREADS) $(OPENROAD) $(LIB)/cts.tcl)

route-top: cts-top
	$(call stage,$(TOP)/5_route.odb,$(TOP)/4_cts.odb $(BACKEND_SCRIPTS) $(LIB)/route.tcl $(TOP_SETUP) $(call steps,$(TOP_LEVEL),route),$(TOP)/logs/5_route.log,$(TOP_ENV) THREADS=$(THREADS) $(OPENROAD) $(LIB)/route.tcl)

# the top's timing stage balances its clock leaves on the routed database, routes it
# again with the critical nets on the upper layers, then repairs slew, setup and hold on
# extracted parasitics in passes; the final stage runs on its database
TOP_FINAL := $(TOP)/eco
TOP_FINAL_ENV := OUT_DIR=$(CURDIR)/$(TOP_FINAL) $(TOP_ENV) THREADS=$(THREADS)

eco-top: route-top
	$(call stage,$(TOP_FINAL)/5_route.odb,$(TOP)/5_route.odb $(TILE)/bcu_tile_SS.lib $(TILE)/bcu_tile_FF.lib $(BACKEND_SCRIPTS) $(LIB)/incremental.tcl $(LIB)/timing_eco.tcl $(LIB)/routed_report.tcl $(LIB)/taps.tcl $(TOP_SETUP) $(call steps,$(TOP_LEVEL),timing),$(TOP)/logs/5_3_eco.log,$(TOP_FINAL_ENV) $(OPENROAD) $(LIB)/timing_eco.tcl)

# slew and hold that the timing stage's last pass left, repaired on extracted wires
repair-top: eco-top
	$(call stage,$(TOP_FINAL)/5_4_repair.odb,$(TOP_FINAL)/5_route.odb $(BACKEND_SCRIPTS) $(LIB)/incremental.tcl $(LIB)/extract.tcl $(LIB)/repair_eco.tcl $(TOP_SETUP),$(TOP)/logs/5_4_repair.log,$(TOP_FINAL_ENV) $(OPENROAD) $(LIB)/repair_eco.tcl)

final-top: repair-top final-tile
	$(call stage,$(TOP_FINAL)/6_final.odb,$(TOP_FINAL)/5_4_repair.odb $(BACKEND_SCRIPTS) $(LIB)/final.tcl $(LIB)/routed_report.tcl,$(TOP)/logs/6_final.log,$(TOP_FINAL_ENV) ROUTED=5_4_repair $(OPENROAD) $(LIB)/final.tcl)
	$(call stage,$(TOP_FINAL)/6_final.gds,$(TOP_FINAL)/6_final.odb $(TILE)/6_final.gds $(LIB)/gds.py,$(TOP)/logs/6_final_gds.log,$(GDS) bcu_top $(TOP_FINAL)/6_final.def $(TOP_FINAL)/6_final.gds --lef $(KIT_LEFS) $(TILE)/bcu_tile.lef --gds $(KIT_GDS) $(TILE)/6_final.gds --picture $(TOP_FINAL)/reports/6_final.png)

# the top's hand-off views, written like the tile's, one corner a session
views-top: final-top
	$(call stage,$(TOP_FINAL)/bcu_top_FF.spef,$(TOP_FINAL)/6_final.odb $(TILE)/bcu_tile_SS.lib $(TILE)/bcu_tile_TT.lib $(TILE)/bcu_tile_FF.lib $(TOP_FUNC_SDC) $(BACKEND_SCRIPTS) $(LIB)/views.tcl $(LIB)/view_derate.tcl,$(TOP)/logs/views.log,$(TOP_VIEW) CORNERS=SS $(OPENROAD) $(LIB)/views.tcl && $(TOP_VIEW) CORNERS=TT $(OPENROAD) $(LIB)/views.tcl && $(TOP_VIEW) CORNERS=FF $(OPENROAD) $(LIB)/views.tcl)

# GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF of both levels and both revisions;
# the SDCs are in constraints/
views: views-tile views-top views-tile-rne views-top-rne

# Both revisions build and sign off side by side. Each top's run reads its tile's report
# (power, IR drop, levels), and each revision's own scripts follow its top's run.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

.PHONY: signoff-tile signoff-top signoff-tile-rne signoff-top-rne signoff-base signoff-rne release

# a release: the same run from a clean checkout, at the release bars, named by RUN
# (its record in runs/), which the hand-off folders carry
release:
	@test -n "$(RUN)" || { echo "make release needs RUN=<the run's name in runs/>" >&2; exit 1; }
	$(MAKE) signoff SIGNOFF_FLAGS=--release RUN=$(RUN)

signoff:
	$(MAKE) -k -j 6 signoff-base signoff-rne
	$(MAKE) handoff

signoff-base: signoff-top
	$(MAKE) -k -j 4 own-checks THREADS=2

signoff-rne: signoff-top-rne
	$(MAKE) -k -j 4 own-checks-rne THREADS=2

signoff-tile: views-tile
	signoff run signoff/$(TILE_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(TILE_SO)

signoff-top: signoff-tile views-top
	signoff run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(TOP_SO)

signoff-tile-rne: views-tile-rne
	signoff run signoff/$(TILE_RNE_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(TILE_RNE_SO)

signoff-top-rne: signoff-tile-rne views-top-rne
	signoff run signoff/$(TOP_RNE_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(TOP_RNE_SO)

# the top's IR source points, on its M7 straps where the chip's M8 straps cross them
.PHONY: power-sources
power-sources: final-top
	$(OPENROAD) scripts/power_sources.tcl

# the own scripts read one revision's runs and databases, the base's unless named
TOP_IR_SO = $(TOP_SO)
CHECKS := build/checks$(GRADE_SUFFIX)
RTL_DESIGN := design.json
TILE_PLACED_DB := $(TILE)/3_place.odb
TILE_DB := $(TILE)/6_final.odb
TOP_DB := $(TOP_FINAL)/6_final.odb

.PHONY: own-checks-rne
own-checks-rne:
	$(MAKE) -k own-checks TILE_SO=$(TILE_RNE_SO) TOP_SO=$(TOP_RNE_SO) CHECKS=build/checks_rne$(GRADE_SUFFIX) \
	  RTL_DESIGN=designs/bcu_top_rne.json TILE_DB=$(TILE_RNE)/6_final.odb TOP_DB=$(TOP_RNE)/6_final.odb

.PHONY: own-checks four-state scan-shift-tile scan-shift-top flat-timing targets flop-to-flop

# each check runs on its own, so that one miss does not hide the others (make -k)
own-checks: four-state scan-shift-tile scan-shift-top flat-timing targets flop-to-flop

four-state:
	python3 scripts/four_state.py --design $(RTL_DESIGN) --out $(CHECKS)/four_state
	python3 scripts/four_state.py --netlist $(TOP_SO)/layout/final.v $(TILE_SO)/layout/final.v --out $(CHECKS)/four_state

# The scan shift simulations are kept while their netlists and scripts keep their
# content (Verilator, about 4 minutes for the top).
SCAN_SCRIPTS := scripts/scan_shift.py scripts/gate_netlist.py tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.v

scan-shift-tile:
	$(call stage,$(CHECKS)/scan_shift_tile/passed,$(TILE_SO)/layout/final.v $(SCAN_SCRIPTS),$(CHECKS)/scan_shift_tile.log,python3 scripts/scan_shift.py $(TILE_SO)/layout/final.v --top bcu_tile --clocks clk --jobs $(THREADS) --out $(CHECKS)/scan_shift_tile && touch $(CHECKS)/scan_shift_tile/passed)
	@grep -h "SCAN_SHIFT" $(CHECKS)/scan_shift_tile.log

# a second make waits for a simulation that is still running, then finds it current
scan-shift-top:
	@mkdir -p $(CHECKS)
	flock $(CHECKS)/scan_shift_top.lock $(MAKE) --no-print-directory scan-shift-top-stage TOP_SO=$(TOP_SO) TILE_SO=$(TILE_SO)

.PHONY: scan-shift-top-stage
scan-shift-top-stage:
	$(call stage,$(CHECKS)/scan_shift_top/passed,$(TOP_SO)/layout/final.v $(TILE_SO)/layout/final.v $(SCAN_SCRIPTS),$(CHECKS)/scan_shift_top.log,python3 scripts/scan_shift.py $(TOP_SO)/layout/final.v $(TILE_SO)/layout/final.v --top bcu_top --jobs $(THREADS) --out $(CHECKS)/scan_shift_top && touch $(CHECKS)/scan_shift_top/passed)
	@grep -h "SCAN_SHIFT" $(CHECKS)/scan_shift_top.log

flat-timing:
	failed=0; for pair in func:$(TOP_FUNC_SDC) shift:constraints/bcu_top_shift.sdc; do for corner in SS FF; do \
	  mode=$${pair%%:*}; MODE=$$mode CORNER=$$corner TOP_NETLIST=$(TOP_SO)/layout/final.v TILE_NETLIST=$(TILE_SO)/layout/final.v \
	  TOP_SPEF=$(TOP_SO)/parasitics/$$corner.spef TILE_SPEF=$(TILE_SO)/parasitics/$$corner.spef \
	  TOP_SDC=$${pair#*:} TOP_REPORT=$(TOP_SO)/report.json TILE_REPORT=$(TILE_SO)/report.json \
	  OUT=$(CHECKS)/flat_timing sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl || failed=1; done; done; exit $$failed

# the top's worst path between edge-triggered registers at SS, which the sign-off's
# reports leave behind the scan lockup latches
flop-to-flop:
	SO=$(TOP_SO) MODE=func CORNER=SS $(OPENROAD) scripts/flop_to_flop.tcl

targets:
	python3 scripts/targets.py --tile-placed-db $(TILE_PLACED_DB) --tile-db $(TILE_DB) \
	  --top-db $(TOP_DB) --tile-report $(TILE_SO)/report.json --top-report $(TOP_SO)/report.json \
	  --top-ir-report $(TOP_IR_SO)/report.json \
	  --tile-sdc $(TILE_FUNC_SDC) constraints/bcu_tile_shift.sdc --top-sdc $(TOP_FUNC_SDC) constraints/bcu_top_shift.sdc

# the round-to-nearest revision builds from a copy of the frozen sources with its patches applied
RNE_SRC := build/rne/src
RNE_SOURCES := $(RTL) $(sort $(wildcard tb/*.sv tb/models/* tests/cases/* model/*.py))
RNE_PATCHES := eco/rne_rtl.patch $(wildcard eco/rne_bench.patch)
RNE_COPY = rm -rf $(RNE_SRC) && mkdir -p $(RNE_SRC) && cp --parents $(RNE_SOURCES) $(RNE_SRC) \
  $(foreach patch,$(RNE_PATCHES),&& patch -p1 --batch --fuzz=0 -d $(RNE_SRC) -i $(CURDIR)/$(patch))

# spare cells for the round-to-nearest change, by kind (flow/bcu_tile/change_kit.tsv, committed)
.PHONY: change-kit
change-kit: kit rne-sources
	tclsh flow/bcu_tile/change_kit_table.tcl

.PHONY: rne-sources synth-tile-rne

rne-sources:
	$(call stage,$(RNE_SRC),$(RNE_SOURCES) $(RNE_PATCHES),build/rne/logs/sources.log,$(RNE_COPY))

synth-tile-rne: kit rne-sources
	$(call stage,$(TILE_RNE)/1_synth.v,$(RTL) eco/rne_rtl.patch $(TILE_FUNC_SDC) $(LIB)/kit.tcl $(LIB)/synth.tcl,$(TILE_RNE)/logs/1_synth.log,$(TILE_ENV) OUT_DIR=$(CURDIR)/$(TILE_RNE) RTL_DIR=$(CURDIR)/$(RNE_SRC)/rtl yosys -c $(LIB)/synth.tcl)

# the round-to-nearest ECO on the routed tile, then its GDS and hand-off views as the base tile's
TILE_RNE_ENV := OUT_DIR=$(CURDIR)/$(TILE_RNE) $(TILE_ENV) THREADS=$(THREADS)

.PHONY: eco-tile-rne final-tile-rne views-tile-rne

eco-tile-rne: final-tile synth-tile-rne
	$(call stage,$(TILE_RNE)/6_final.odb,$(TILE)/6_final.odb $(TILE_RNE)/1_synth.v $(TILE_FUNC_SDC) $(BACKEND_SCRIPTS) $(LIB)/scan.tcl $(LIB)/taps.tcl $(LIB)/spares.tcl $(TILE_SETUP) flow/bcu_tile/eco.tcl,$(TILE_RNE)/logs/6_eco.log,$(TILE_RNE_ENV) $(OPENROAD) flow/bcu_tile/eco.tcl)

final-tile-rne: eco-tile-rne
	$(call stage,$(TILE_RNE)/6_final.gds,$(TILE_RNE)/6_final.odb $(LIB)/gds.py,$(TILE_RNE)/logs/6_final_gds.log,$(GDS) bcu_tile $(TILE_RNE)/6_final.def $(TILE_RNE)/6_final.gds --lef $(KIT_LEFS) --gds $(KIT_GDS) --picture $(TILE_RNE)/reports/6_final.png)

views-tile-rne: final-tile-rne
	$(call stage,$(TILE_RNE)/bcu_tile_FF.spef,$(TILE_RNE)/6_final.odb $(TILE_FUNC_SDC) $(BACKEND_SCRIPTS) $(LIB)/views.tcl $(LIB)/view_derate.tcl,$(TILE_RNE)/logs/views.log,$(TILE_RNE_ENV) CORNERS=SS $(OPENROAD) $(LIB)/views.tcl && $(TILE_RNE_ENV) CORNERS=TT $(OPENROAD) $(LIB)/views.tcl && $(TILE_RNE_ENV) CORNERS=FF $(OPENROAD) $(LIB)/views.tcl)

# The round-to-nearest top is the base top's routed database with the revised tile in
# it. The tile's abstract is the base's, which the copy checks, so only the GDS, the
# views and the sign-off take the revised tile.
TOP_RNE_ENV := OUT_DIR=$(CURDIR)/$(TOP_RNE) $(TOP_ENV) TILE_VIEWS=$(CURDIR)/$(TILE_RNE) THREADS=$(THREADS)
TOP_RNE_FILES := 6_final.odb 6_final.def 6_final.v 6_final.spef

.PHONY: synth-top-rne final-top-rne views-top-rne

synth-top-rne: kit rne-sources
	$(call stage,$(TOP_RNE)/1_synth.v,$(RTL) eco/rne_rtl.patch $(TOP_FUNC_SDC) $(LIB)/kit.tcl $(LIB)/synth.tcl,$(TOP_RNE)/logs/1_synth.log,$(TOP_ENV) OUT_DIR=$(CURDIR)/$(TOP_RNE) RTL_DIR=$(CURDIR)/$(RNE_SRC)/rtl yosys -c $(LIB)/synth.tcl)

final-top-rne: final-top views-tile-rne synth-top-rne
	$(call stage,$(TOP_RNE)/6_final.odb,$(addprefix $(TOP_FINAL)/,$(TOP_RNE_FILES)) $(TILE)/bcu_tile.lef $(TILE_RNE)/bcu_tile.lef,$(TOP_RNE)/logs/6_final.log,cmp $(TILE)/bcu_tile.lef $(TILE_RNE)/bcu_tile.lef && cp $(addprefix $(TOP_FINAL)/,$(TOP_RNE_FILES)) $(TOP_RNE)/)
	$(call stage,$(TOP_RNE)/6_final.gds,$(TOP_RNE)/6_final.odb $(TILE_RNE)/6_final.gds $(LIB)/gds.py,$(TOP_RNE)/logs/6_final_gds.log,$(GDS) bcu_top $(TOP_RNE)/6_final.def $(TOP_RNE)/6_final.gds --lef $(KIT_LEFS) $(TILE_RNE)/bcu_tile.lef --gds $(KIT_GDS) $(TILE_RNE)/6_final.gds --picture $(TOP_RNE)/reports/6_final.png)

views-top-rne: final-top-rne
	$(call stage,$(TOP_RNE)/bcu_top_FF.spef,$(TOP_RNE)/6_final.odb $(TILE_RNE)/bcu_tile_SS.lib $(TILE_RNE)/bcu_tile_TT.lib $(TILE_RNE)/bcu_tile_FF.lib $(TOP_FUNC_SDC) $(BACKEND_SCRIPTS) $(TOP_SETUP) $(LIB)/views.tcl $(LIB)/view_derate.tcl,$(TOP_RNE)/logs/views.log,$(TOP_RNE_ENV) CORNERS=SS $(OPENROAD) $(LIB)/views.tcl && $(TOP_RNE_ENV) CORNERS=TT $(OPENROAD) $(LIB)/views.tcl && $(TOP_RNE_ENV) CORNERS=FF $(OPENROAD) $(LIB)/views.tcl)

# the hand-off folders of both revisions
include flow/handoff.mk
