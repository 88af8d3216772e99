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
FLOW_BASE := flow/config.tcl $(SDC_FILES)

export FLOW_SDC := $(FUNC_SDC)
export THREADS

.PHONY: all synth floorplan place cts route final views check-floorplan check-cases clean FORCE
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
	$$(LAYPNR_RUN) -log $$(@D)/$(1).log flow/$(2).tcl > /dev/null 2>&1 \
	  || { tail -30 $$(@D)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,floorplan,$(SYNTH_NETLIST),flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl))
$(eval $(call layout_stage,place,place,$(BUILD)/floorplan/floorplan.odb,flow/scan_stitch.tcl))
$(eval $(call layout_stage,cts,cts,$(BUILD)/place/place.odb,))
$(eval $(call layout_stage,route,route,$(BUILD)/cts/cts.odb,))
$(eval $(call layout_stage,final,final,$(BUILD)/route/route.odb,))

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/floorplan/floorplan.odb
	CHECK_DB=$< $(LAYPNR_RUN) scripts/check_floorplan.tcl

# Each case under tests/cases spoils the floorplan in one way; its check
# must then fail.
check-cases: $(BUILD)/floorplan/floorplan.odb
	LAYPNR_RUN="$(LAYPNR_RUN)" sh scripts/check_cases.sh $<

views: $(BUILD)/final/final.odb
	@echo "views: the hand-off views are not written yet" >&2
	@exit 1

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/final
