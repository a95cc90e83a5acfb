# ============================================================================
# Makefile  Build of hoiho_ctw from RTL to placement
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP          := hoiho_ctw
BUILD        := build
NUM_CORES    := 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SETTINGS  := flow/settings.tcl

.PHONY: all synth floorplan scan pdn place ci-flow floorplan-check floorplan-check-bad early model FORCE
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds a hash over the inputs and the text given, and is
# rewritten, and so made newer, only when that hash changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/inputs.sha: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk design.json FORCE
	$(call stamp,$(NUM_CORES) $(SYNTH_LEAK_PRICE) $(TOOL_VERSIONS))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	@printf '%s\n' $(RTL_FILES) > $(@D)/sources.f
	$(call run_synth,$(TOP),$(@D)/sources.f,constraints/$(TOP)_func.sdc,$@,$(@D)/reports) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------
floorplan: $(BUILD)/floorplan/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v flow/floorplan.tcl $(SETTINGS) $(SDC_FILES) tools/tools.mk FORCE
	$(call stamp,$(NUM_CORES) $(TOOL_VERSIONS))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	$(call run_layout,flow/floorplan.tcl,$(@D)/floorplan.log) || { tail -20 $(@D)/floorplan.log; exit 1; }

$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/$(TOP).odb flow/scan_swap.tcl $(SETTINGS) tools/tools.mk FORCE
	$(call stamp,$(NUM_CORES) $(TOOL_VERSIONS))

$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/inputs.sha
	$(call run_layout,flow/scan_swap.tcl,$(@D)/scan_swap.log) || { tail -20 $(@D)/scan_swap.log; exit 1; }

$(BUILD)/pdn/inputs.sha: $(BUILD)/scan/$(TOP).odb flow/pdn.tcl $(SETTINGS) tools/tools.mk FORCE
	$(call stamp,$(NUM_CORES) $(TOOL_VERSIONS))

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha
	$(call run_layout,flow/pdn.tcl,$(@D)/pdn.log) || { tail -20 $(@D)/pdn.log; exit 1; }

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place: $(BUILD)/place/$(TOP).odb

$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(TOP).odb flow/place.tcl flow/scan_stitch.tcl $(SETTINGS) $(SDC_FILES) \
                           tools/tools.mk FORCE
	$(call stamp,$(NUM_CORES) $(TOOL_VERSIONS))

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	$(call run_layout,flow/place.tcl,$(@D)/place.log) || { tail -20 $(@D)/place.log; exit 1; }

$(BUILD)/place/$(TOP).def: $(BUILD)/place/$(TOP).odb ;

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The flow through placement fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply,
# in either mode.
ci-flow: $(BUILD)/place/check_func.ok $(BUILD)/place/check_shift.ok floorplan-check floorplan-check-bad

$(BUILD)/place/check_%.ok: $(BUILD)/place/$(TOP).odb flow/check.tcl $(SDC_FILES)
	@rm -f $@
	$(call run_layout,flow/check.tcl,$(@D)/check_$*.log,CHECK_MODE=$*) \
	    || { grep -E 'FAULT|Error' $(@D)/check_$*.log; exit 1; }
	@if grep -E '$(LAYOUT_UNMATCHED)' $(@D)/check_$*.log; then echo "$* constraints match nothing"; exit 1; fi
	@touch $@

floorplan-check: $(BUILD)/place/$(TOP).def
	python3 scripts/check_floorplan.py $< $(SETTINGS)

# The bad floorplan must fail, and for its own faults.
floorplan-check-bad:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def $(SETTINGS) > $(BUILD)/floorplan_bad.log; then \
	    echo "the bad floorplan passed"; exit 1; fi
	@for fault in 'link pair 1 not facing' 'notch not blocked on M7' 'compositor responses: 1 of' 'scan: 0 complete'; do \
	    grep -q "$$fault" $(BUILD)/floorplan_bad.log || { echo "missed: $$fault"; cat $(BUILD)/floorplan_bad.log; exit 1; }; \
	done
	@echo "bad floorplan rejected as expected"

early: $(BUILD)/place/$(TOP).def
	signoff run signoff/$(TOP).toml --early $<

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------
model:
	bash scripts/run_models.sh
