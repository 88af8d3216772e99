# ============================================================================
# Makefile : synthesis, layout and checks of ojai_vmw
# ============================================================================

include tools/tools.mk

BUILD     ?= build
CONTEXTS  ?= 32
RTL_FILES ?= rtl/vmw_pkg.sv \
             $(filter-out rtl/vmw_pkg.sv rtl/ojai_vmw.sv,$(sort $(wildcard rtl/*.sv))) \
             rtl/ojai_vmw.sv

FUNC_SDC  := constraints/func.sdc
SDC_FILES := $(FUNC_SDC) constraints/scan_shift.sdc constraints/ojai_vmw_common.sdc
FLOW_SDC_FILE := constraints/flow.sdc
FLOW_BASE := flow/config.tcl $(SDC_FILES) $(FLOW_SDC_FILE)

export FLOW_SDC := $(FLOW_SDC_FILE)
export THREADS

.PHONY: all synth floorplan place cts groute route eco final views check-floorplan check-cases clean FORCE
.PHONY: b0 b0-eco eqcheck-b0 layout-check layout-check-b0 slvt-check slvt-check-final eco-changes-cases frozen-check b0-rounds
.PHONY: lint xcheck formal formal-cases reset-start unit bench-contexts bench-contexts-profile bench mutants ci-bench early eqcheck scan-sim clock-report picture picture-place picture-units signoff ci
all: place

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------

# Each stage depends on a file of hashes of its inputs, which is rewritten
# only when a hash changes, so a stage reruns on new content and never on a
# new date alone.
define inputs_hash
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_NETLIST := $(BUILD)/synth/ojai_vmw.v

$(eval $(call inputs_hash,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,CONTEXTS=$(CONTEXTS)))

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha256
	SYNTH_DIR=$(@D) CONTEXTS=$(CONTEXTS) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SIGNOFF_HOME=$(SIGNOFF_HOME) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	python3 scripts/unit_cells.py $@ > $(@D)/unit_cells.txt
	cat $(@D)/unit_cells.txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# stage name, script, database read, other inputs
define layout_stage
$(eval $(call inputs_hash,$(1),$(3) flow/$(2).tcl $(4) $(FLOW_BASE)))
$(1): $(BUILD)/$(1)/$(1).odb
$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha256
	STAGE_DIR=$$(@D) STAGE_INPUT=$(3) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	$$(PNR_RUN) --log $$(@D)/$(1).log flow/$(2).tcl > /dev/null 2>&1 \
	  || { tail -30 $$(@D)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,floorplan,$(SYNTH_NETLIST),flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl))
$(eval $(call layout_stage,place,place,$(BUILD)/floorplan/floorplan.odb,flow/scan_stitch.tcl))
$(eval $(call layout_stage,cts,cts,$(BUILD)/place/place.odb,))
$(eval $(call layout_stage,groute,groute,$(BUILD)/cts/cts.odb,))
$(eval $(call layout_stage,route,route,$(BUILD)/groute/groute.odb,))
$(eval $(call layout_stage,eco,eco,$(BUILD)/route/route.odb,))
$(eval $(call layout_stage,final,final,$(BUILD)/eco/eco.odb,))

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

KIT        := $(FLOW_HOME)/platforms/asap7
MACROS     := fakeram_256x128 fakeram_256x64 fakeram7_128x64
KIT_LEFS   := $(KIT)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
KIT_GDS    := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

FINAL_DIR  := $(BUILD)/final
FINAL_DB   := $(FINAL_DIR)/final.odb
FINAL_DEF  := $(FINAL_DIR)/ojai_vmw.def
FINAL_GDS  := $(FINAL_DIR)/ojai_vmw.gds
FINAL_PNG  := $(FINAL_DIR)/ojai_vmw.png

final: $(FINAL_GDS) $(FINAL_PNG)
picture: $(FINAL_PNG)

# The memory macros have no layout in the kit and stay black boxes.
define gds_merge
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(1) --top ojai_vmw \
	  --tech $(KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	  --black-box 'fakeram.*' -o $@.new > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; exit 1; }
	mv $@.new $@
endef

$(FINAL_GDS): $(FINAL_DB) scripts/gds_merge.py
	$(call gds_merge,$(FINAL_DEF))

$(FINAL_PNG): $(FINAL_DB) scripts/picture.tcl
	$(PICTURE_RUN) $(FINAL_DEF) $@ $(@D)/picture.log

# The final block of revision A0, each unit's cells in a colour
FINAL_UNITS_PNG := $(FINAL_DIR)/ojai_vmw_units.png
picture-units: $(FINAL_UNITS_PNG)
$(FINAL_UNITS_PNG): $(FINAL_DB) scripts/picture_units.py
	$(KLAYOUT_PYTHON) scripts/picture_units.py --def $(FINAL_DEF) --width 1200 \
	  $(addprefix --lef ,$(KIT_LEFS)) -o $@ > $(@D)/picture_units.txt
	cat $(@D)/picture_units.txt

# The placed block, before the clock tree, each unit's cells in a colour
PLACE_PNG := $(BUILD)/place/ojai_vmw_units.png
picture-place: $(PLACE_PNG)
$(PLACE_PNG): $(BUILD)/place/place.odb scripts/picture_units.py
	$(KLAYOUT_PYTHON) scripts/picture_units.py --def $(BUILD)/place/place.def \
	  $(addprefix --lef ,$(KIT_LEFS)) -o $@ > $(@D)/picture_units.txt
	cat $(@D)/picture_units.txt

# ----------------------------------------------------------------------------
# Revision B0
# ----------------------------------------------------------------------------

# clk_core rises to 1.12 GHz by timing ECO rounds on A0's routed layout,
# whose floorplan, macros, pins, power grid and clock tree stay as they are.
# Each round is a stage of its own (flow/b0_round.tcl): round 1 reads A0's
# repaired layout, round N round N-1's database. After each round its
# changes are counted against the round limits (resized and re-Vt cells at
# most 5% of the instances, added, moved and removed at most 2%), and a
# round over them is deleted. B0_ROUNDS is the round that is handed over.
B0_PERIOD := 892.9
B0_ROUNDS := 1
B0_DIR    := $(BUILD)/b0
B0_DB     := $(B0_DIR)/final/final.odb
B0_DEF    := $(B0_DIR)/final/ojai_vmw.def
B0_GDS    := $(B0_DIR)/final/ojai_vmw.gds
B0_PNG    := $(B0_DIR)/final/ojai_vmw.png
ECO_MAX_SIZE_PCT  := 5
ECO_MAX_PLACE_PCT := 2

b0: $(B0_GDS) $(B0_PNG) $(B0_DIR)/design.json

# The design description for B0's sign-off, at B0's period
$(B0_DIR)/design.json: design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  [c.update(period_ns=$(B0_PERIOD) / 1000, target_ns=$(B0_PERIOD) / 1000) for c in d["clocks"] if c["port"] == "clk_core"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@

# round number, database read
define b0_round
$(eval $(call inputs_hash,b0/eco$(1),$(2) flow/b0_round.tcl scripts/eco_changes.py $(FLOW_BASE),CORE_PERIOD=$(B0_PERIOD) ECO_ROUND=$(1) LIMITS=$(ECO_MAX_SIZE_PCT)/$(ECO_MAX_PLACE_PCT)))
$(B0_DIR)/eco$(1)/eco$(1).odb: $(B0_DIR)/eco$(1)/inputs.sha256
	CORE_PERIOD=$(B0_PERIOD) ECO_ROUND=$(1) STAGE_DIR=$$(@D) STAGE_INPUT=$(2) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	$$(PNR_RUN) --log $$(@D)/eco$(1).log flow/b0_round.tcl > /dev/null 2>&1 || { tail -30 $$(@D)/eco$(1).log; exit 1; }
	python3 scripts/eco_changes.py $(2:.odb=.def) $$(@D)/eco$(1).def \
	  --max-size-pct $(ECO_MAX_SIZE_PCT) --max-place-pct $(ECO_MAX_PLACE_PCT) \
	  --json $$(@D)/changes.json > $$(@D)/changes.txt; status=$$$$?; cat $$(@D)/changes.txt; \
	  if [ $$$$status -ne 0 ]; then rm -f $$@; exit 1; fi
endef

$(eval $(call b0_round,1,$(BUILD)/eco/eco.odb))
$(foreach round,$(shell seq 2 $(B0_ROUNDS)),$(eval $(call b0_round,$(round),$(B0_DIR)/eco$(shell expr $(round) - 1)/eco$(shell expr $(round) - 1).odb)))
B0_ECO_DB := $(B0_DIR)/eco$(B0_ROUNDS)/eco$(B0_ROUNDS).odb

$(eval $(call inputs_hash,b0/final,$(B0_ECO_DB) flow/final.tcl $(FLOW_BASE),CORE_PERIOD=$(B0_PERIOD)))
$(B0_DB): $(B0_DIR)/final/inputs.sha256
	CORE_PERIOD=$(B0_PERIOD) STAGE_DIR=$(@D) STAGE_INPUT=$(B0_ECO_DB) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	$(PNR_RUN) --log $(@D)/final.log flow/final.tcl > /dev/null 2>&1 || { tail -30 $(@D)/final.log; exit 1; }

$(B0_GDS): $(B0_DB) scripts/gds_merge.py
	$(call gds_merge,$(B0_DEF))

$(B0_PNG): $(B0_DB) scripts/picture.tcl
	$(PICTURE_RUN) $(B0_DEF) $@ $(@D)/picture.log

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/floorplan/floorplan.odb
	CHECK_DB=$< $(PNR_RUN) scripts/check_floorplan.tcl

# Each case under tests/cases spoils the floorplan in one way; its check
# must then fail.
check-cases: $(BUILD)/floorplan/floorplan.odb
	PNR_RUN="$(PNR_RUN)" sh scripts/check_cases.sh $<

# SLVT share of the cells on A0's repaired layout and B0's last round,
# then on both final layouts, each within the cap (scripts/cells.tcl). The
# bad case must fail the check on A0's repaired layout.
SLVT_CHECK = CHECK_DB=$(1) $(PNR_RUN) scripts/check_slvt.tcl
slvt-check: $(BUILD)/eco/eco.odb $(B0_ECO_DB)
	$(call SLVT_CHECK,$(BUILD)/eco/eco.odb)
	$(call SLVT_CHECK,$(B0_ECO_DB))
	PNR_RUN="$(PNR_RUN)" sh scripts/check_cases.sh $(BUILD)/eco/eco.odb scripts/check_slvt.tcl tests/cases/slvt_share.tcl

slvt-check-final: $(FINAL_DB) $(B0_DB)
	$(call SLVT_CHECK,$(FINAL_DB))
	$(call SLVT_CHECK,$(B0_DB))

# ----------------------------------------------------------------------------
# Revision B0: rounds, their checks and the frozen macros
# ----------------------------------------------------------------------------

b0-eco: $(B0_ECO_DB)

# The handed-over round's netlist against the RTL
eqcheck-b0: $(B0_ECO_DB)
	BUILD=$(BUILD) CONTEXTS=$(CONTEXTS) RTL_FILES="$(RTL_FILES)" $(EQUIV_RUN) $(B0_ECO_DB:.odb=.v)

# The handed-over round's router markers and slack at B0's period, against
# the pending rows of B0's sign-off (ojai_vmw_b0); layout-check runs the bad
# cases of both revisions.
layout-check-b0: $(B0_ECO_DB)
	python3 scripts/layout_check.py --eco-log $(B0_ECO_DB:.odb=.log) --design ojai_vmw_b0 --period $(B0_PERIOD)

# The round-change check must fail on each spoiled copy of round 1's end
# (tests/cases/eco_changes).
eco-changes-cases: $(B0_DIR)/eco1/eco1.odb
	bash scripts/eco_changes_cases.sh $(BUILD)/eco/eco.def $(B0_DIR)/eco1/eco1.def $(B0_DIR)/eco_changes_cases

# B0 keeps A0's macros, each in its place and orientation.
frozen-check: $(FINAL_DB) $(B0_DB)
	python3 scripts/eco_changes.py $(FINAL_DEF) $(B0_DEF) --macros-only

# Each round's figures by the sign-off timer (slack and electrical, in a
# folder of its own), its netlist's equivalence with the RTL and its
# changes, in one table. Round 0 is A0's final layout at B0's period; each
# round's layout is its stage's DEF, before filler.
B0_ROUND_LIST := $(shell seq 1 $(B0_ROUNDS))
B0_SLACK_RUN   = $(SIGNOFF) run $(SIGNOFF_B0_CONFIG) --only slack,electrical -j $(THREADS)
b0-rounds: $(FINAL_GDS) $(B0_GDS) $(B0_DIR)/design.json $(foreach round,$(B0_ROUND_LIST),$(B0_DIR)/eco$(round)/eco$(round).odb)
	@mkdir -p $(B0_DIR)/round0
	-$(B0_SLACK_RUN) -D b0_def=$(FINAL_DEF) -D b0_gds=$(FINAL_GDS) --out $(B0_DIR)/round0/signoff \
	  > $(B0_DIR)/round0/signoff.txt 2>&1
	tail -3 $(B0_DIR)/round0/signoff.txt
	@for round in $(B0_ROUND_LIST); do \
	  dir=$(B0_DIR)/eco$$round; \
	  $(EQUIV_RUN) $$dir/eco$$round.v > $$dir/eqcheck.txt 2>&1; tail -2 $$dir/eqcheck.txt; \
	  $(B0_SLACK_RUN) -D b0_def=$$dir/eco$$round.def --out $$dir/signoff > $$dir/signoff.txt 2>&1; \
	  tail -3 $$dir/signoff.txt; \
	done
	python3 scripts/eco_round_table.py 0=$(B0_DIR)/round0 \
	  $(foreach round,$(B0_ROUND_LIST),$(round)=$(B0_DIR)/eco$(round)) > $(B0_DIR)/rounds.rst
	cat $(B0_DIR)/rounds.rst

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's timing model is written in a session of its own, from an SDC
# without the input driving cell, which the model would otherwise add to
# every arc. Revision A0's views go to build/views, B0's to build/b0/views;
# the abstract is the same for both, since B0 keeps A0's pins and outline,
# and each revision writes its own.
VIEW_CORNERS  := SS TT FF
VIEW_MODES    := func scan_shift
VIEW_NAMES     = $(addprefix $(1)/ojai_vmw,.gds .lef .v) $(foreach mode,$(VIEW_MODES),$(1)/ojai_vmw_$(mode).sdc) \
                 $(foreach corner,$(VIEW_CORNERS),$(1)/ojai_vmw_$(corner).lib $(1)/ojai_vmw_$(corner).spef)

# views folder, final stage folder, clk_core period in ps
define views_rules
$(1)/ojai_vmw.gds: $(2)/ojai_vmw.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/ojai_vmw.v: $(2)/final.odb
	@mkdir -p $$(@D)
	cp $(2)/ojai_vmw.v $$@

$(1)/run/model.sdc: $(SDC_FILES) scripts/sdc_no_drivers.py
	@mkdir -p $$(@D)
	python3 scripts/sdc_no_drivers.py $(FUNC_SDC) > $$@

$(1)/ojai_vmw_%.lib $(1)/ojai_vmw_%.spef: $(2)/final.odb $(1)/run/model.sdc flow/views.tcl flow/config.tcl
	CORE_PERIOD=$(3) VIEWS_CORNER=$$* VIEWS_DIR=$(1) VIEWS_DB=$(2)/final.odb VIEWS_SDC=$(1)/run/model.sdc \
	$$(PNR_RUN) --log $(1)/run/views_$$*.log flow/views.tcl > /dev/null 2>&1 \
	  || { tail -30 $(1)/run/views_$$*.log; exit 1; }

$(1)/ojai_vmw.lef: $(2)/final.odb flow/abstract.tcl flow/config.tcl
	@mkdir -p $(1)/run
	VIEWS_DIR=$(1) VIEWS_DB=$(2)/final.odb \
	$$(PNR_RUN) --log $(1)/run/abstract.log flow/abstract.tcl > /dev/null 2>&1 \
	  || { tail -30 $(1)/run/abstract.log; exit 1; }

$(1)/ojai_vmw_%.sdc: $(2)/final.odb $(SDC_FILES) flow/view_sdc.tcl flow/config.tcl
	@mkdir -p $(1)/run
	CORE_PERIOD=$(3) VIEWS_MODE=$$* VIEWS_DIR=$(1) VIEWS_DB=$(2)/final.odb VIEWS_SDC=constraints/$$*.sdc \
	$$(PNR_RUN) --log $(1)/run/sdc_$$*.log flow/view_sdc.tcl > /dev/null 2>&1 \
	  || { tail -30 $(1)/run/sdc_$$*.log; exit 1; }
endef

VIEWS_DIR    := $(BUILD)/views
B0_VIEWS_DIR := $(B0_DIR)/views
A0_PERIOD    := 925.9
$(eval $(call views_rules,$(VIEWS_DIR),$(FINAL_DIR),$(A0_PERIOD)))
$(eval $(call views_rules,$(B0_VIEWS_DIR),$(B0_DIR)/final,$(B0_PERIOD)))

.PHONY: views-b0 views-commit views-manifest
views: $(call VIEW_NAMES,$(VIEWS_DIR))
views-b0: $(call VIEW_NAMES,$(B0_VIEWS_DIR))

# The abstract and timing models that chip integration reads are committed
# under views/; each revision's sign-off run compares them with the ones
# just built ([[rebuilt]]).
# Sizes and sha256 of the views that stay build products, for the record of
# a release (runs/views_manifest.txt). The GDS carries its writing time, so
# its hash changes with each build; the other files repeat exactly.
BUILT_VIEWS := ojai_vmw.gds ojai_vmw.v $(foreach corner,$(VIEW_CORNERS),ojai_vmw_$(corner).spef) \
               $(foreach mode,$(VIEW_MODES),ojai_vmw_$(mode).sdc)
views-manifest: views views-b0
	@{ echo "# Built hand-off views: bytes, sha256 and path, written by make views-manifest at commit $$(git rev-parse --short HEAD)"; \
	  for file in $(addprefix $(VIEWS_DIR)/,$(BUILT_VIEWS)) $(addprefix $(B0_VIEWS_DIR)/,$(BUILT_VIEWS)); do \
	    echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file"; \
	  done; } > runs/views_manifest.txt
	cat runs/views_manifest.txt

COMMITTED_VIEWS := ojai_vmw.lef $(foreach corner,$(VIEW_CORNERS),ojai_vmw_$(corner).lib)
views-commit: views views-b0
	mkdir -p views/a0 views/b0
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/a0/
	cp $(addprefix $(B0_VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/b0/

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Shell: the first of the files given that exists
first_file = for file in $(1); do if [ -f $$file ]; then echo $$file; break; fi; done

lint:
	LINT_DIR=$(BUILD)/lint $(LINT_RUN) $(RTL_FILES)

xcheck:
	XCHECK_DIR=$(BUILD)/xcheck scripts/xcheck.sh

formal:
	@mkdir -p $(BUILD)/formal
	cd formal && $(SBY) -f --prefix $(abspath $(BUILD))/formal/range_check range_check.sby

# The reset run from random, all-zero and all-one start states in poppy; the
# bad case under tests/cases/reset_start must fail it.
reset-start:
	THREADS=$(THREADS) scripts/reset_start.sh $(abspath $(BUILD))/reset_start

# Each bad range check under tests/cases/range_check must fail both proofs.
formal-cases:
	SBY=$(SBY) scripts/formal_cases.sh $(abspath $(BUILD))/formal_cases

# The walk rate with the most contexts that the specification accepts, at a
# read latency of 120 clk_noc cycles, in a bench built for it; the run fails
# below the target of 85% (doc/spec.rst section 8).
bench-contexts:
	CONTEXTS=100 BENCH_BUILD=$(BUILD)/bench_contexts THREADS=$(THREADS) \
	  tests/run_bench.sh verilator "+test=misses +contexts=100 +lines=2400 +read_ns=96"

# The same run with tb/profile/vmw_walk_profile.sv bound into the block
bench-contexts-profile:
	PROFILE=1 CONTEXTS=100 BENCH_BUILD=$(BUILD)/bench_contexts_profile THREADS=$(THREADS) \
	  tests/run_bench.sh verilator "+test=misses +contexts=100 +lines=2400 +read_ns=96"

unit:
	BUILD_DIR=$(BUILD)/unit_axi tests/unit/run_axi.sh
	tests/unit/run_walk.sh $(abspath $(BUILD))/unit_walk
	@mkdir -p $(BUILD)/unit_lookup
	cd $(BUILD)/unit_lookup && $(CURDIR)/tests/unit/run_lookup.sh

# Router violations and slack of the repaired layout, against the pending
# list; each bad case of either revision under tests/cases must fail it.
layout-check: $(BUILD)/eco/eco.odb
	python3 scripts/layout_check.py --route-log $(BUILD)/route/route.log --eco-log $(BUILD)/eco/eco.log --period $(A0_PERIOD)
	sh scripts/check_layout_cases.sh

# The last netlist that the flow has written, against the RTL
eqcheck:
	BUILD=$(BUILD) CONTEXTS=$(CONTEXTS) RTL_FILES="$(RTL_FILES)" $(EQUIV_RUN)

# The newest netlist with stitched scan chains
scan-sim:
	@netlist=$$($(call first_file,$(FINAL_DIR)/ojai_vmw.v $(BUILD)/eco/eco.v $(BUILD)/route/route.v $(BUILD)/groute/groute.v $(BUILD)/cts/cts.v $(BUILD)/place/place.v)); \
	if [ -z "$$netlist" ]; then echo "scan-sim: no stitched netlist in $(BUILD)"; exit 1; fi; \
	echo "SCAN_DIR=$(BUILD)/scan_sim scripts/scan_sim.sh $$netlist"; \
	SCAN_DIR=$(BUILD)/scan_sim scripts/scan_sim.sh $$netlist

# The final layout of each revision, with the parasitics of its views
CLOCK_REPORT_RUN = CLOCK_SPEF_SS=$(1)/ojai_vmw_SS.spef CLOCK_SPEF_TT=$(1)/ojai_vmw_TT.spef CLOCK_SPEF_FF=$(1)/ojai_vmw_FF.spef \
	CLOCK_OUT=$(2) scripts/clock_report.sh $(3)

.PHONY: clock-report-b0
clock-report: $(FINAL_DB) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ojai_vmw_$(corner).spef)
	$(call CLOCK_REPORT_RUN,$(VIEWS_DIR),$(BUILD)/clock_report,$(FINAL_DB))

clock-report-b0: $(B0_DB) $(foreach corner,$(VIEW_CORNERS),$(B0_VIEWS_DIR)/ojai_vmw_$(corner).spef)
	CORE_PERIOD=$(B0_PERIOD) $(call CLOCK_REPORT_RUN,$(B0_VIEWS_DIR),$(B0_DIR)/clock_report,$(B0_DB))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every run empties its output folder, so each partial run has its own.
SIGNOFF_CONFIG := signoff/ojai_vmw.toml
SIGNOFF_B0_CONFIG := signoff/ojai_vmw_b0.toml
SIGNOFF_DIR    := $(BUILD)/signoff
SIGNOFF_RUN     = $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS)

bench:
	$(SIGNOFF_RUN) --only design,bench --out $(SIGNOFF_DIR)/ojai_vmw.bench

mutants:
	$(SIGNOFF_RUN) --only bench,mutants --out $(SIGNOFF_DIR)/ojai_vmw.mutants

ci-bench:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ojai_vmw.ci

# Constraints and taps on the placed design, else on the synthesized netlist
early:
	@design=$$($(call first_file,$(BUILD)/place/place.def $(SYNTH_NETLIST))); \
	if [ -z "$$design" ]; then echo "early: no placed design and no netlist in $(BUILD)"; exit 1; fi; \
	echo "$(SIGNOFF_RUN) --early $$design --out $(SIGNOFF_DIR)/ojai_vmw.early"; \
	$(SIGNOFF_RUN) --early $$design --out $(SIGNOFF_DIR)/ojai_vmw.early

# The configuration names the files under build/, so the whole run needs
# the default build folder. The revisions' release runs go side by side,
# each with SIGNOFF_JOBS cores, since each spends most of its time in the
# single-threaded timing audit; the used memory is sampled every 30 s.
# SIGNOFF_REVISIONS=a0 or b0 runs one revision alone, where both do not fit
# in the time at hand; alone, a run takes 8 cores (run B11: its other checks
# then end before the audit's first pass, at up to 41 GB of used memory), and
# side by side 2 each. The layouts are built at 8 threads, as were the
# committed views that [[rebuilt]] compares them with.
SIGNOFF_REVISIONS ?= a0 b0
SIGNOFF_JOBS      ?= $(if $(word 2,$(SIGNOFF_REVISIONS)),2,8)
RELEASE_THREADS   := 8
SIGNOFF_CONFIG_a0 := $(SIGNOFF_CONFIG)
SIGNOFF_CONFIG_b0 := $(SIGNOFF_B0_CONFIG)
signoff:
	@if [ "$(BUILD)" != build ]; then echo "signoff: $(SIGNOFF_CONFIG) reads build/, so BUILD must be build"; exit 1; fi
	$(MAKE) clean
	$(MAKE) final b0 views views-b0 THREADS=$(RELEASE_THREADS)
	@mkdir -p $(SIGNOFF_DIR)
	@failed=""; started=$$(date +%s); pids=""; \
	( while sleep 30; do echo "$$(date +%s) $$(free -m | awk '/^Mem:/ {print $$3}')"; done ) > $(SIGNOFF_DIR)/memory.txt & sampler=$$!; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  case $$revision in a0) config=$(SIGNOFF_CONFIG_a0);; b0) config=$(SIGNOFF_CONFIG_b0);; *) echo "signoff: no revision $$revision"; exit 1;; esac; \
	  $(SIGNOFF) run $$config --release -j $(SIGNOFF_JOBS) > $(SIGNOFF_DIR)/$$revision.txt 2>&1 & pids="$$pids $$revision:$$!"; \
	done; \
	for entry in $$pids; do \
	  wait $${entry#*:} || failed="$$failed signoff-$${entry%%:*}"; \
	  tail -1 $(SIGNOFF_DIR)/$${entry%%:*}.txt; \
	done; \
	kill $$sampler; \
	echo "signoff: $(SIGNOFF_REVISIONS) took $$(( ($$(date +%s) - started) / 60 )) minutes, at most $$(sort -k2 -n $(SIGNOFF_DIR)/memory.txt | tail -1 | cut -d' ' -f2) MB used"; \
	for check in xcheck scan-sim clock-report clock-report-b0 formal frozen-check eco-changes-cases slvt-check-final; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: all passed"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each step with the step it needs
CI_STEPS := lint xcheck formal formal-cases reset-start unit ci-bench bench-contexts synth floorplan:synth place:floorplan \
            check-floorplan:floorplan check-cases:floorplan early:place cts:place groute:cts \
            route:groute eco:route layout-check:eco eqcheck:eco b0-eco:eco eqcheck-b0:b0-eco \
            eco-changes-cases:b0-eco layout-check-b0:b0-eco slvt-check:b0-eco

ci:
	@mkdir -p $(BUILD)
	scripts/ci.sh $(BUILD)/ci.txt $(CI_STEPS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/groute $(BUILD)/route $(BUILD)/eco $(BUILD)/final
	rm -rf $(B0_DIR)
	rm -rf $(BUILD)/views $(BUILD)/equiv $(BUILD)/lint $(BUILD)/xcheck $(BUILD)/formal $(BUILD)/formal_cases $(BUILD)/reset_start $(BUILD)/scan_sim
	rm -rf $(BUILD)/clock_report $(BUILD)/unit_axi $(BUILD)/unit_walk $(BUILD)/unit_lookup $(BUILD)/bench_contexts
