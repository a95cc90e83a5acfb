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

DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SETTINGS  := flow/settings.tcl
FLOW_SDC  := flow/hoiho_ctw_func_flow.sdc flow/hoiho_ctw_slew_repair.sdc
FUNC_SDC  ?= constraints/$(TOP)_func.sdc

# C0's rectangle has a floorplan script and a pin order of its own.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
PIN_FILE         ?= flow/hoiho_ctw_pins.csv

# A stepping's settings, read by every layout script after the settings
# above. A0 reads its own repair settings, and every other stepping's make
# call names its files.
GRADE_SETTINGS ?= flow/settings_a0.tcl
export GRADE_SETTINGS
ifdef PLACE_SEED
export PLACE_SEED
endif

# Layout timer settings of a stepping, read by every layout session
ifdef LAYOUT_TIMER
export LAYOUT_TIMER
endif

# The own layout checks read the placed DEF, or the final one when given.
CHECK_DEF ?= $(BUILD)/place/$(TOP).def

.PHONY: all synth floorplan scan pdn place cts route final views signoff ci-flow floorplan-check floorplan-check-bad \
        floorplan-check-moved-pin early model FORCE
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds a hash over the inputs and the text given, and is
# rewritten, and so made newer, only when that hash changes. The new hash
# goes to a file of the shell's own, because with make -j two makes can
# check the same stamp at once.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/inputs.sha: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(DESIGN_JSON) FORCE
	$(call stamp,$(NUM_CORES) $(SYNTH_LEAK_PRICE) $(TOOL_VERSIONS))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	@printf '%s\n' $(RTL_FILES) > $(@D)/sources.f
	$(call run_synth,$(TOP),$(@D)/sources.f,$(FUNC_SDC),$@,$(@D)/reports) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------
floorplan: $(BUILD)/floorplan/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v $(FLOORPLAN_SCRIPT) $(PIN_FILE) $(SETTINGS) $(GRADE_SETTINGS) $(SDC_FILES) tools/tools.mk FORCE
	$(call stamp,$(NUM_CORES) $(TOOL_VERSIONS))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	$(call run_layout,$(FLOORPLAN_SCRIPT),$(@D)/floorplan.log) || { tail -20 $(@D)/floorplan.log; exit 1; }

$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/$(TOP).odb flow/scan_swap.tcl $(SETTINGS) $(GRADE_SETTINGS) tools/tools.mk FORCE
	$(call stamp,$(NUM_CORES) $(TOOL_VERSIONS))

$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/inputs.sha
	$(call run_layout,flow/scan_swap.tcl,$(@D)/scan_swap.log) || { tail -20 $(@D)/scan_swap.log; exit 1; }

$(BUILD)/pdn/inputs.sha: $(BUILD)/scan/$(TOP).odb flow/pdn.tcl $(SETTINGS) $(GRADE_SETTINGS) tools/tools.mk FORCE
	$(call stamp,$(NUM_CORES) $(TOOL_VERSIONS))

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha
	$(call run_layout,flow/pdn.tcl,$(@D)/pdn.log) || { tail -20 $(@D)/pdn.log; exit 1; }

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place: $(BUILD)/place/$(TOP).odb

$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(TOP).odb flow/place.tcl flow/estimate_rc.tcl flow/spares.tcl flow/scan_stitch.tcl $(SETTINGS) $(GRADE_SETTINGS) $(LAYOUT_TIMER) \
                           $(SDC_FILES) $(FLOW_SDC) tools/tools.mk FORCE
	$(call stamp,$(NUM_CORES) $(TOOL_VERSIONS))

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	$(call run_layout,flow/place.tcl,$(@D)/place.log) || { tail -20 $(@D)/place.log; exit 1; }

$(BUILD)/place/$(TOP).def: $(BUILD)/place/$(TOP).odb ;

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
cts: $(BUILD)/cts/$(TOP).odb

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(TOP).odb flow/cts.tcl flow/port_skew.tcl flow/estimate_rc.tcl flow/scan_restitch.tcl flow/sram_gates_off.tcl flow/sram_gates_on.tcl $(SETTINGS) $(GRADE_SETTINGS) $(LAYOUT_TIMER) $(SDC_FILES) $(FLOW_SDC) tools/tools.mk FORCE
	$(call stamp,$(NUM_CORES) $(TOOL_VERSIONS))

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	$(call run_layout,flow/cts.tcl,$(@D)/cts.log) || { tail -20 $(@D)/cts.log; exit 1; }

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
route: $(BUILD)/route/$(TOP).odb

$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(TOP).odb flow/route.tcl flow/estimate_rc.tcl $(SETTINGS) $(GRADE_SETTINGS) $(LAYOUT_TIMER) $(SDC_FILES) $(FLOW_SDC) tools/tools.mk FORCE
	$(call stamp,$(NUM_CORES) $(TOOL_VERSIONS))

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	$(call run_layout,flow/route.tcl,$(@D)/route.log) || { tail -20 $(@D)/route.log; exit 1; }

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
FINAL := $(BUILD)/final

final: $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).png paths

# Worst path of each class, setup at the slow corner and hold at the fast
# one, each corner in its own session
.PHONY: paths
paths: $(BUILD)/route/reports/paths_slow.rpt $(BUILD)/route/reports/paths_fast.rpt $(BUILD)/route/reports/paths_slow_flow.rpt

$(BUILD)/route/reports/paths_%.rpt: $(BUILD)/route/$(TOP).odb flow/report_paths.tcl $(SETTINGS) $(GRADE_SETTINGS) $(SDC_FILES)
	$(call run_layout,flow/report_paths.tcl,$(@D)/paths_$*.log,PATH_CORNER=$* PATH_DB=$< PATH_REPORT=$@) \
	    || { tail -20 $(@D)/paths_$*.log; exit 1; }
	@cat $@

# The same classes at the slow corner under the flow's function mode, whose
# bound on the hop loop's stop paths keeps a reserve for later metal changes
$(BUILD)/route/reports/paths_slow_flow.rpt: $(BUILD)/route/$(TOP).odb flow/report_paths.tcl $(SETTINGS) $(GRADE_SETTINGS) \
                                            $(SDC_FILES) $(FLOW_SDC)
	$(call run_layout,flow/report_paths.tcl,$(@D)/paths_slow_flow.log,PATH_CORNER=slow PATH_SDC=flow PATH_DB=$< \
	    PATH_REPORT=$@) || { tail -20 $(@D)/paths_slow_flow.log; exit 1; }
	@cat $@

# Demand of the global route by layer and its tightest area, from the
# router's own log, on the clock tree's database
.PHONY: congestion
congestion: $(BUILD)/route/reports/congestion.log

$(BUILD)/route/reports/congestion.log: $(BUILD)/cts/$(TOP).odb flow/congestion.tcl $(SETTINGS) $(GRADE_SETTINGS)
	@mkdir -p $(@D)
	$(call run_layout,flow/congestion.tcl,$@.new) || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@sed -n '/Final congestion report/,/Total wirelength/p' $@

$(FINAL)/inputs.sha: $(BUILD)/route/$(TOP).odb flow/finish.tcl flow/merge_gds.py $(SETTINGS) $(GRADE_SETTINGS) tools/tools.mk FORCE
	$(call stamp,$(NUM_CORES) $(TOOL_VERSIONS))

$(FINAL)/$(TOP).gds: $(FINAL)/inputs.sha
	$(call run_layout,flow/finish.tcl,$(@D)/finish.log) || { tail -20 $(@D)/finish.log; exit 1; }

$(FINAL)/$(TOP).def $(FINAL)/$(TOP).v: $(FINAL)/$(TOP).gds ;

# The picture is drawn by OpenROAD from the final DEF.
# The viewer reads none of the layout timer's settings.
$(FINAL)/$(TOP).png: $(FINAL)/$(TOP).def flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) NUM_CORES=$(NUM_CORES) QT_QPA_PLATFORM=offscreen LAYOUT_TIMER= \
	    openroad -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# The README's picture is the final one reduced to 640 pixels wide.
.PHONY: doc-picture
DOC_PICTURE ?= doc/$(TOP)_layout.png

doc-picture: $(FINAL)/$(TOP).png
	convert $< -resize 640x -colors 256 $(DOC_PICTURE)

# Clock gates with their sinks and enable slack, and the macros' clock
# arrivals, one corner a session
.PHONY: clock-gates
clock-gates: $(BUILD)/route/reports/gates_slow.tsv $(BUILD)/route/reports/gates_fast.tsv

$(BUILD)/route/reports/gates_%.tsv: $(BUILD)/route/$(TOP).odb flow/clock_gates.tcl $(SETTINGS) $(GRADE_SETTINGS) $(SDC_FILES)
	$(call run_layout,flow/clock_gates.tcl,$(@D)/gates_$*.log,GATE_CORNER=$* GATE_DB=$< GATE_REPORT=$@) \
	    || { tail -20 $(@D)/gates_$*.log; exit 1; }

# The same lists with the parasitics of the SPEF files SS.spef and FF.spef in
# GATE_SPEF_DIR, such as a sign-off run's
.PHONY: clock-gates-spef
GATE_SPEF_DIR ?=

clock-gates-spef: $(BUILD)/route/$(TOP).odb flow/clock_gates.tcl
	@test -n "$(GATE_SPEF_DIR)" || { echo "GATE_SPEF_DIR names no folder"; exit 1; }
	@mkdir -p $(BUILD)/route/reports/spef
	@for corner in slow fast; do \
	    spef=$(GATE_SPEF_DIR)/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
	    test -f $$spef || { echo "no SPEF $$spef"; exit 1; }; \
	    log=$(BUILD)/route/reports/spef/gates_$$corner.log; \
	    $(call run_layout,flow/clock_gates.tcl,$$log,GATE_CORNER=$$corner GATE_DB=$< \
	        GATE_REPORT=$(BUILD)/route/reports/spef/gates_$$corner.tsv GATE_SPEF=$$spef) || { tail -20 $$log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# A0 is written from the routed database of the flow and A1 from that of its
# ECO. Each corner's timing model comes from a session of its own, because
# with several corners loaded the fast model took the slow clock-to-output.
# The slow session also writes the LEF, the netlist and the SDC of each mode.
.PHONY: views-a0 views-a1 liberty-check liberty-check-a0 liberty-check-a1 liberty-check-bad

VIEWS        := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_DB_a0   := $(BUILD)/route/$(TOP).odb
VIEW_DB_a1   := $(BUILD)/a1/route/$(TOP).odb
VIEW_GDS_a0  := $(BUILD)/final/$(TOP).gds
VIEW_GDS_a1  := $(BUILD)/a1/final/$(TOP).gds
VIEW_DB_b0   := $(BUILD)/b0/route/$(TOP).odb
VIEW_GDS_b0  := $(BUILD)/b0/final/$(TOP).gds

VIEW_DB_c0   := $(BUILD)/c0/route/$(TOP).odb
VIEW_GDS_c0  := $(BUILD)/c0/final/$(TOP).gds
VIEW_DB_d0   := $(BUILD)/d0/route/$(TOP).odb
VIEW_GDS_d0  := $(BUILD)/d0/final/$(TOP).gds
VIEW_DB_d1   := $(BUILD)/d1/route/$(TOP).odb
VIEW_GDS_d1  := $(BUILD)/d1/final/$(TOP).gds
VIEW_DB_e0   := $(BUILD)/e0/route/$(TOP).odb
VIEW_GDS_e0  := $(BUILD)/e0/final/$(TOP).gds
VIEW_DB_f0   := $(BUILD)/f0/route/$(TOP).odb
VIEW_GDS_f0  := $(BUILD)/f0/final/$(TOP).gds

# B0 reads its own constraints, and C0, D0 and D1 their own outline, through
# their settings.
VIEW_SETTINGS_b0 := flow/settings_b0.tcl
VIEW_SETTINGS_c0 := flow/settings_c0.tcl
VIEW_SETTINGS_d0 := flow/settings_c0.tcl flow/settings_d0.tcl
VIEW_SETTINGS_d1 := flow/settings_c0.tcl flow/settings_d0.tcl
VIEW_SETTINGS_e0 := flow/settings_c0.tcl flow/settings_d0.tcl e0/settings_e0.tcl
VIEW_SETTINGS_f0 := flow/settings_c0.tcl flow/settings_d0.tcl e0/settings_e0.tcl f0/settings_f0.tcl

# E0's views are timed as its layout was, each input of a gate alone.
VIEW_TIMER_e0 := $(LAYOUT_TIMER_HOOK)
VIEW_TIMER_f0 := $(LAYOUT_TIMER_HOOK)

views: views-a0 views-a1
liberty-check: liberty-check-a0 liberty-check-a1

# $(call view_rules,STEPPING)
define view_rules
views-$(1): $(addprefix $(VIEWS)/$(1)/$(TOP),.gds .lef .v _func.sdc _shift.sdc) \
            $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(TOP)_$(corner).lib $(VIEWS)/$(1)/$(TOP)_$(corner).spef)

$(VIEWS)/$(1)/$(TOP).gds: $(VIEW_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(TOP)_%.lib: $(VIEW_DB_$(1)) flow/views.tcl $(SETTINGS) $(VIEW_SETTINGS_$(1)) $(SDC_FILES) tools/tools.mk
	@mkdir -p $$(@D)/logs
	@TIMEFORMAT='views $(1) $$* %0R s'; time $$(call run_layout,flow/views.tcl,$$(@D)/logs/views_$$*.log,\
	    VIEW_CORNER=$$* VIEW_DB=$$< VIEW_DIR=$$(@D) $(if $(VIEW_SETTINGS_$(1)),GRADE_SETTINGS="$(VIEW_SETTINGS_$(1))") \
	    $(if $(VIEW_TIMER_$(1)),LAYOUT_TIMER=$(VIEW_TIMER_$(1)))) \
	    || { tail -20 $$(@D)/logs/views_$$*.log; exit 1; }

$(VIEWS)/$(1)/$(TOP)_%.spef: $(VIEWS)/$(1)/$(TOP)_%.lib ;
$(addprefix $(VIEWS)/$(1)/$(TOP),.lef .v _func.sdc _shift.sdc): $(VIEWS)/$(1)/$(TOP)_ss.lib ;

# Port timing of the routed block at each corner, in a session of its own
$(VIEWS)/$(1)/check/ports_%.rpt: $(VIEWS)/$(1)/$(TOP)_%.lib flow/port_timing.tcl $(SETTINGS) $(GRADE_SETTINGS)
	@mkdir -p $$(@D)
	@TIMEFORMAT='port timing $(1) $$* %0R s'; time $$(call run_layout,flow/port_timing.tcl,$$(@D)/ports_$$*.log,\
	    VIEW_CORNER=$$* VIEW_DB=$(VIEW_DB_$(1)) VIEW_DIR=$(VIEWS)/$(1) PORT_REPORT=$$@ \
	    $(if $(VIEW_SETTINGS_$(1)),GRADE_SETTINGS="$(VIEW_SETTINGS_$(1))") \
	    $(if $(VIEW_TIMER_$(1)),LAYOUT_TIMER=$(VIEW_TIMER_$(1)))) \
	    || { tail -20 $$(@D)/ports_$$*.log; exit 1; }

liberty-check-$(1): $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/check/ports_$(corner).rpt) scripts/check_liberty.py
	@status=0; for corner in $(VIEW_CORNERS); do \
	    echo "$(1) $$$$corner"; \
	    python3 scripts/check_liberty.py $(VIEWS)/$(1)/$(TOP)_$$$$corner.lib $(VIEWS)/$(1)/check/ports_$$$$corner.rpt \
	        > $(VIEWS)/$(1)/check/liberty_$$$$corner.log || status=1; \
	    grep -v '^FAIL  arc moved' $(VIEWS)/$(1)/check/liberty_$$$$corner.log; \
	    grep -m 10 '^FAIL  arc moved' $(VIEWS)/$(1)/check/liberty_$$$$corner.log || true; \
	done; exit $$$$status
endef

$(foreach stepping,a0 a1 b0 c0 d0 d1 e0 f0,$(eval $(call view_rules,$(stepping))))

# The case holds a setup arc moved by 15 ps, a missing clock-to-output arc
# and an unparsed line. The slow A0 model read against the typical report
# stands for a view written with the wrong corner loaded.
liberty-check-bad: $(VIEWS)/a0/check/ports_tt.rpt
	@mkdir -p $(CHECKS)
	@if python3 scripts/check_liberty.py tests/cases/liberty_bad.lib tests/cases/liberty_bad.rpt \
	    > $(CHECKS)/liberty_bad.log; then echo "the bad Liberty passed"; exit 1; fi
	@for fault in 'arc moved: setup rise axi_awready core_clk at point A' 'missing arc: late fall axi_arvalid core_clk' \
	    'line 27: unparsed line' 'LIBERTY CHECK FAIL: 3 faults'; do \
	    grep -q "$$fault" $(CHECKS)/liberty_bad.log || { echo "missed: $$fault"; cat $(CHECKS)/liberty_bad.log; exit 1; }; \
	done
	@if python3 scripts/check_liberty.py $(VIEWS)/a0/$(TOP)_ss.lib $< > $(CHECKS)/liberty_corner.log; then \
	    echo "the slow model passed against the typical timing"; exit 1; fi
	@grep -q 'FAIL  arc moved' $(CHECKS)/liberty_corner.log || { tail -5 $(CHECKS)/liberty_corner.log; exit 1; }
	@grep -c 'FAIL  arc moved' $(CHECKS)/liberty_corner.log | sed 's/$$/ readings of the slow model moved against the typical timing/'
	@echo "bad Liberty views rejected as expected"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole sign-off: the layout to GDS, the own checks with the scan shift on
# the routed netlist, the long bench run, then the sign-off command.
# A0 is built first, then the A1 change on its routed database, then the
# views of both. The own checks, the proofs and the long run come ahead of
# the two sign-off runs. SIGNOFF_FLAGS carries --record or --release; the
# sign-off command takes them only in separate runs, because a release
# compares its figures with the record.
SIGNOFF_FLAGS ?=

# With make -j the five steppings build and check side by side, and their
# sign-off runs take a lock, so that one whole run goes at a time.
SIGNOFF_RUN = mkdir -p $(BUILD) && flock $(BUILD)/signoff.lock signoff run

.PHONY: signoff-checks signoff-checks-b0 signoff-checks-c0 signoff-checks-d0 signoff-checks-d1 signoff-checks-e0 \
        signoff-checks-f0 signoff-a0 signoff-a1 signoff-b0 signoff-c0 signoff-d0 signoff-d1 signoff-e0 signoff-f0
signoff: signoff-a0 signoff-a1 signoff-b0 signoff-c0 signoff-d0 signoff-d1 signoff-e0 signoff-f0

signoff-checks: final a1-final
	$(MAKE) release-defs release-defs-bad
	$(MAKE) paths a1-timing
	$(MAKE) own-checks SCAN_DB=$(BUILD)/route/$(TOP).odb CHECK_DEF=$(FINAL)/$(TOP).def
	$(MAKE) scan-shift SCAN_DB=$(A1_ROUTE)/$(TOP).odb CHECKS=$(BUILD)/a1/checks
	$(MAKE) eco-check eco-check-bad xor-check xor-check-bad
	$(MAKE) a0-equiv-final a1-equiv
	$(MAKE) views liberty-check liberty-check-bad
	$(MAKE) bench-long pack-proof pack-proof-bad

# Every stepping must rebuild to the final DEF that release 1.7 takes. Each
# target checks its own lines of the list. The bad cases hold A1's and B0's
# DEFs to A0's hash.
RELEASE_DEFS := runs/release_1_7_defs.sha256

# $(call release_defs,FOLDERS) checks the DEFs of build/FOLDER/final
release_defs = for folder in $(1); do \
	    grep -E "  build/$${folder%.}/?final/$(TOP).def$$" $(RELEASE_DEFS) \
	        || { echo "$(RELEASE_DEFS) holds no DEF of build/$$folder"; exit 1; }; \
	done | sha256sum --strict -c

# $(call release_defs_bad,FOLDER) holds FOLDER's DEF to A0's hash
define release_defs_bad
	@mkdir -p $(CHECKS)
	@sed -n 's|  build/final/|  build/$(1)/final/|p' $(RELEASE_DEFS) > $(CHECKS)/release_defs_bad_$(1).sha256
	@test -s $(CHECKS)/release_defs_bad_$(1).sha256 || { echo "$(RELEASE_DEFS) holds no DEF of A0"; exit 1; }
	@if sha256sum --strict -c $(CHECKS)/release_defs_bad_$(1).sha256 > $(CHECKS)/release_defs_bad_$(1).log 2>&1; then \
	    echo "$(1)'s DEF passed for A0's"; exit 1; fi
	@grep -qx 'build/$(1)/final/$(TOP).def: FAILED' $(CHECKS)/release_defs_bad_$(1).log \
	    || { cat $(CHECKS)/release_defs_bad_$(1).log; exit 1; }
	@echo "wrong $(1) DEF rejected as expected"
endef

.PHONY: release-defs release-defs-bad release-defs-b0 release-defs-b0-bad release-defs-c0 release-defs-d0 \
        release-defs-d1 release-defs-e0 release-defs-f0

release-defs: $(FINAL)/$(TOP).def $(BUILD)/a1/final/$(TOP).def
	@$(call release_defs,. a1)

release-defs-bad: $(FINAL)/$(TOP).def $(BUILD)/a1/final/$(TOP).def
	$(call release_defs_bad,a1)

release-defs-b0:
	@$(call release_defs,b0)

release-defs-b0-bad:
	$(call release_defs_bad,b0)

release-defs-c0:
	@$(call release_defs,c0)

release-defs-d0:
	@$(call release_defs,d0)

release-defs-d1:
	@$(call release_defs,d1)

release-defs-e0:
	@$(call release_defs,e0)

release-defs-f0:
	@$(call release_defs,f0)

# With make -k the A1 run goes ahead when the A0 run fails.
signoff-a0: signoff-checks
	$(SIGNOFF_RUN) signoff/$(TOP).toml $(SIGNOFF_FLAGS)

signoff-a1: signoff-checks
	$(SIGNOFF_RUN) signoff/$(TOP)_a1.toml $(SIGNOFF_FLAGS)

# B0 is built in its own folder and compared with A0's final floorplan.
signoff-checks-b0: final b0-final
	$(MAKE) release-defs-b0 release-defs-b0-bad
	$(MAKE) b0-paths
	$(MAKE) b0-own-checks b0-floorplan-check-moved-pin SCAN_DB=$(B0)/route/$(TOP).odb \
	    CHECK_DEF=$(B0)/final/$(TOP).def SCAN_REPORT=$(B0)/place/place.log B0_REFERENCE_DEF=$(FINAL)/$(TOP).def
	$(MAKE) b0-equiv-final
	$(MAKE) views-b0 liberty-check-b0
	$(MAKE) b0-bench-long

signoff-b0: signoff-checks-b0
	$(SIGNOFF_RUN) signoff/$(TOP)_b0.toml $(SIGNOFF_FLAGS)

# C0 is held to its rectangle on the placed and on the final layout.
signoff-checks-c0: c0-final
	$(MAKE) release-defs-c0
	$(MAKE) c0-paths
	$(MAKE) c0-floorplan-check floorplan-check-rectangle-bad spare-check-rectangle-bad
	$(MAKE) c0-own-checks SCAN_DB=$(C0)/route/$(TOP).odb CHECK_DEF=$(C0)/final/$(TOP).def SCAN_REPORT=$(C0)/place/place.log
	$(MAKE) c0-equiv-final
	$(MAKE) views-c0 liberty-check-c0
	$(MAKE) c0-bench-long

signoff-c0: signoff-checks-c0
	$(SIGNOFF_RUN) signoff/$(TOP)_c0.toml $(SIGNOFF_FLAGS)

# D0 is held to C0's final floorplan, its clock gates are listed against
# C0's macro clocks, and it runs the lockstep bench against C0's RTL.
signoff-checks-d0: c0-final d0-final
	$(MAKE) release-defs-d0
	$(MAKE) d0-paths clock-gate-table
	$(MAKE) d0-floorplan-check d0-floorplan-check-moved-pin D0_REFERENCE_DEF=$(C0)/final/$(TOP).def \
	    CHECK_DEF=$(D0)/final/$(TOP).def
	$(MAKE) d0-own-checks SCAN_DB=$(D0)/route/$(TOP).odb CHECK_DEF=$(D0)/final/$(TOP).def SCAN_REPORT=$(D0)/place/place.log
	$(MAKE) d0-lockstep d0-lockstep-bad
	$(MAKE) d0-equiv-final
	$(MAKE) views-d0 liberty-check-d0
	$(MAKE) d0-bench-long

signoff-d0: signoff-checks-d0
	$(SIGNOFF_RUN) signoff/$(TOP)_d0.toml $(SIGNOFF_FLAGS)

# D1 is the change on D0's routed database, checked against D0's layout and
# run in lockstep against D0's RTL. It starts once D0's layout is built,
# because this make has no rule for D0's database.
signoff-checks-d1: d0-final
	$(MAKE) d1-final
	$(MAKE) release-defs-d1
	$(MAKE) d1-paths
	$(MAKE) d1-own-checks
	$(MAKE) d1-lockstep d1-lockstep-bad
	$(MAKE) d1-synth
	$(MAKE) d1-equiv
	$(MAKE) views-d1 liberty-check-d1
	$(MAKE) d1-bench-long

signoff-d1: signoff-checks-d1
	$(SIGNOFF_RUN) signoff/$(TOP)_d1.toml $(SIGNOFF_FLAGS)

# E0 is held to D0's final floorplan. Its chains are checked for order, ports
# and ends on the stitched, clock-tree and routed databases, its cell area is
# counted by class, and its SRAM gates are listed against D0's.
signoff-checks-e0: d0-final e0-final
	$(MAKE) release-defs-e0
	$(MAKE) e0-paths e0-clock-gate-table
	$(MAKE) e0-floorplan-check e0-floorplan-check-moved-pin CHECK_DEF=$(E0)/final/$(TOP).def
	$(MAKE) e0-own-checks SCAN_DB=$(E0)/route/$(TOP).odb CHECK_DEF=$(E0)/final/$(TOP).def SCAN_REPORT=$(E0)/cts/cts.log
	$(MAKE) e0-scan-checks
	$(MAKE) e0-equiv-final
	$(MAKE) views-e0 liberty-check-e0
	$(MAKE) e0-bench-long

signoff-e0: signoff-checks-e0
	$(SIGNOFF_RUN) signoff/$(TOP)_e0.toml $(SIGNOFF_FLAGS)

# F0 is held to its own floorplan targets on the placed and final DEFs, and
# its link banks are found by instance name. Its chains, cell area and SRAM
# gates are checked as E0's, and its benches run beside the sign-off's.
signoff-checks-f0: f0-final
	$(MAKE) release-defs-f0
	$(MAKE) f0-paths f0-clock-gate-table f0-hop-loop-bad
	$(MAKE) f0-floorplan-check f0-floorplan-check-bad CHECK_DEF=$(F0)/place/$(TOP).def
	$(MAKE) f0-floorplan-check CHECK_DEF=$(F0)/final/$(TOP).def
	$(MAKE) f0-own-checks SCAN_DB=$(F0)/route/$(TOP).odb CHECK_DEF=$(F0)/final/$(TOP).def SCAN_REPORT=$(F0)/cts/cts.log
	$(MAKE) f0-scan-checks
	$(MAKE) f0-equiv-final
	$(MAKE) views-f0 liberty-check-f0
	$(MAKE) f0-bench-long
	$(MAKE) f0-bench f0-bench-model-bad f0-own-bench f0-own-bench-bad f0-lockstep f0-lockstep-bad

signoff-f0: signoff-checks-f0
	$(SIGNOFF_RUN) signoff/$(TOP)_f0.toml $(SIGNOFF_FLAGS)

# The release: the same, with the release bars on both configurations
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The flow through placement fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply,
# in either mode.
ci-flow: $(BUILD)/place/check_func.ok $(BUILD)/place/check_shift.ok floorplan-check floorplan-check-bad \
         floorplan-check-moved-pin

$(BUILD)/place/check_%.ok: $(BUILD)/place/$(TOP).odb flow/check.tcl $(SDC_FILES)
	@rm -f $@
	$(call run_layout,flow/check.tcl,$(@D)/check_$*.log,CHECK_MODE=$*) \
	    || { grep -E 'FAULT|Error' $(@D)/check_$*.log; exit 1; }
	@if grep -E '$(LAYOUT_UNMATCHED)' $(@D)/check_$*.log; then echo "$* constraints match nothing"; exit 1; fi
	@touch $@

floorplan-check: $(CHECK_DEF) $(PIN_FILE) $(FLOORPLAN_REFERENCE)
	python3 scripts/check_floorplan.py $< $(SETTINGS) $(GRADE_SETTINGS)$(if $(FLOORPLAN_REFERENCE), --reference $(FLOORPLAN_REFERENCE))

# A copy of the checked DEF with disp_req_valid moved up its edge by one
# site (54 units at 1000 per um) must fail against the reference, on that
# pin. Without a reference the copy is held to its own original.
floorplan-check-moved-pin: FLOORPLAN_REFERENCE ?= $(CHECK_DEF)
floorplan-check-moved-pin: MOVED_PIN ?= (222.400, 172.866), (222.400, 172.812)
floorplan-check-moved-pin: $(CHECK_DEF)
	@mkdir -p $(BUILD)
	@python3 -c 'import re, sys; print(re.sub(r"(- disp_req_valid \+.*?FIXED \( -?\d+ )(-?\d+)", \
	    lambda found: found[1] + str(int(found[2]) + 54), open(sys.argv[1]).read(), count=1, flags=re.S), end="")' \
	    $< > $(BUILD)/floorplan_moved_pin.def
	@if python3 scripts/check_floorplan.py $(BUILD)/floorplan_moved_pin.def $(SETTINGS) --reference $(FLOORPLAN_REFERENCE) \
	    > $(BUILD)/floorplan_moved_pin.log; then echo "the moved pin passed"; exit 1; fi
	@fault='FAIL  reference: 1 pin positions differ, such as disp_req_valid at $(MOVED_PIN) in the reference'; \
	    grep -qxF "$$fault" $(BUILD)/floorplan_moved_pin.log || { echo "missed: $$fault"; cat $(BUILD)/floorplan_moved_pin.log; exit 1; }
	@echo "moved pin rejected as expected"

# The committed pin order is rewritten from the top RTL's ports with
# 'make pin-order'.
.PHONY: pin-order
pin-order:
	python3 scripts/pin_order.py rtl/$(TOP).sv flow/hoiho_ctw_pins.csv

# The bad floorplan must fail, and for its own faults.
floorplan-check-bad:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def $(SETTINGS) > $(BUILD)/floorplan_bad.log; then \
	    echo "the bad floorplan passed"; exit 1; fi
	@for fault in 'off 4:3 by -4.6%' 'notch height 100.000 um, 34.94%' 'utilization over the L 37.35%' \
	             'link pair 1 not facing' 'head data SRAMs not in one row' 'notch not blocked on M7' \
	             'compositor responses: 2 of' 'pin order: bottom edge out of order' 'scan: 0 complete'; do \
	    grep -q "$$fault" $(BUILD)/floorplan_bad.log || { echo "missed: $$fault"; cat $(BUILD)/floorplan_bad.log; exit 1; }; \
	done
	@echo "bad floorplan rejected as expected"

# Each bad C0 floorplan must fail, and for its own faults. C0 is checked
# with A0's settings followed by its own.
.PHONY: floorplan-check-rectangle-bad
C0_SETTINGS := $(SETTINGS) flow/settings_c0.tcl

floorplan-check-rectangle-bad:
	@mkdir -p $(BUILD)
	@for case in utilization outline macros pins; do \
	    if python3 scripts/check_floorplan.py tests/cases/floorplan_c0_bad_$$case.def $(C0_SETTINGS) \
	        > $(BUILD)/floorplan_c0_bad_$$case.log; then echo "the bad C0 floorplan $$case passed"; exit 1; fi; \
	done
	@for fault in 'die area 72483 um2, over the 71000 um2 limit' \
	             'core_height 212.220 in the settings, 218.970 in the layout' \
	             'utilization 63.99% (at least 65.0%): cells 5928 um2, macros 40454 um2, die 72483 um2'; do \
	    grep -qxF "FAIL  $$fault" $(BUILD)/floorplan_c0_bad_utilization.log \
	        || { echo "missed: $$fault"; cat $(BUILD)/floorplan_c0_bad_utilization.log; exit 1; }; \
	done
	@for fault in 'outline: 6 points, not a rectangle' 'outline: corner (371.142, 278.370) blocked: placement M1' \
	             'die 371.142 x 278.370 um, aspect 1.3333, outside 1.40 to 1.60' 'channels: no macro faces a channel' \
	             '0 staging SRAMs, not 2' '0 head data SRAMs, not 4' '0 tag SRAMs, not 2' '0 free-ID SRAMs, not 2' \
	             'compositor: no pins or no macros of the tag and free-ID pair to check them against'; do \
	    grep -qxF "FAIL  $$fault" $(BUILD)/floorplan_c0_bad_outline.log \
	        || { echo "missed: $$fault"; cat $(BUILD)/floorplan_c0_bad_outline.log; exit 1; }; \
	done
	@for fault in \
	    'channel at x 35.250 to 41.250 (fakeram7_256x256 | fakeram7_2048x39): 6.000 um wide, rows 3.942 um longest, 3.942 um shortest, under 8.0 um' \
	    'channel at x 61.580 to 73.580 (fakeram7_2048x39 | fakeram7_2048x39): 12.000 um wide, rows 2.160 um longest, 2.160 um shortest, no row piece of 2.7 um' \
	    'channel at x 146.570 to 146.570 (fakeram7_2048x39 | fakeram7_2048x39): 0.000 um wide, no rows, under 8.0 um, no row piece of 2.7 um' \
	    'staging SRAMs stacked 1.000 um apart, not one halo of 2.0 um' 'staging SRAMs 2.000 um from the left edge' \
	    'staging channel 6.000 um to the link banks, 8.0 in the settings' \
	    'link pair 2 not facing: u_link_banks.u_link_bank4.u_macro N, u_link_banks.u_link_bank5.u_macro N' \
	    'head data left column not facing right: u_head_cache.u_head_data0.u_macro N' \
	    'head data channel 9.000 um, not 10 to 12 um' \
	    'tag SRAMs not facing right: u_head_cache.u_head_tag0.u_macro N u_head_cache.u_head_tag1.u_macro N' \
	    'tag SRAMs 1.012 um below the top edge' 'free-ID SRAMs not in one column' \
	    'tag and free-ID channel 6.740 um, 8.0 in the settings' 'free-ID SRAMs 1.000 um from the right edge' \
	    'logic strip below 42.220 um: 1 of 19 macros, such as u_spare_ram.u_macro at (250.000, 10.260)'; do \
	    grep -qxF "FAIL  $$fault" $(BUILD)/floorplan_c0_bad_macros.log \
	        || { echo "missed: $$fault"; cat $(BUILD)/floorplan_c0_bad_macros.log; exit 1; }; \
	done
	@for fault in \
	    'AXI4 write: 1 of 3 pins outside the span 4.0 to 176.0 um, such as axi_wdata[255] at 185.004' \
	    'decoder: 1 of 3 pins off the left edge, such as dec_clk at (50.028, 0.200)' \
	    'compositor responses: 6 pins on the right edge from 10.020 to 10.980 um, span 0.960 um, 0.192 um per pin, under 0.30 um' \
	    'compositor requests: 1 of 3 pins outside the span 106.0 to 122.0 um, such as disp_req_tag[7] at 130.020' \
	    'test: 1 of 3 pins outside the macro channels, such as test_mode at 20.028' \
	    'pins of no interface: spare_in' 'bottom edge: AXI4 write reaches past core clock and reset' \
	    'compositor: 1 of 9 pins above the bottom of the tag and free-ID pair at 126.240 um, such as disp_req_tag[7] at 130.020' \
	    'decoder: 1 of 2 pins above the bottom of the staging stack at 42.240 um, such as vdec_data[63] at 45.036' \
	    'pin order: axi_arvalid on M4, listed on M5' 'pin order: bottom edge out of order at axi_wdata[255]'; do \
	    grep -qxF "FAIL  $$fault" $(BUILD)/floorplan_c0_bad_pins.log \
	        || { echo "missed: $$fault"; cat $(BUILD)/floorplan_c0_bad_pins.log; exit 1; }; \
	done
	@echo "bad C0 floorplans rejected as expected"

early: $(BUILD)/place/$(TOP).def
	signoff run signoff/$(TOP).toml --early $<

# C0's flow through placement, with its constraint checks and the checks of
# its rectangle, run as c0-ci-flow-rectangle
.PHONY: ci-flow-rectangle
ci-flow-rectangle: $(BUILD)/place/check_func.ok $(BUILD)/place/check_shift.ok floorplan-check spare-check \
                   floorplan-check-rectangle-bad spare-check-rectangle-bad

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The last placed netlist, with scan flops, chains and repair buffers, is
# proved against the RTL in functional mode. scan_out is left out of both,
# because the RTL ties it to zero. The stages of synthesis guide the proof.
.PHONY: equiv
EQUIV := $(BUILD)/equiv

equiv: $(EQUIV)/equiv.ok

$(EQUIV)/inputs/$(TOP)_func.v: $(BUILD)/place/$(TOP).odb flow/netlist.tcl $(SETTINGS) $(GRADE_SETTINGS)
	@mkdir -p $(EQUIV)
	$(call run_layout,flow/netlist.tcl,$(EQUIV)/netlist.log) || { tail -20 $(EQUIV)/netlist.log; exit 1; }

$(EQUIV)/inputs/$(TOP)_ref.v: $(RTL_FILES) design.json tools/tools.mk
	@mkdir -p $(@D)
	$(call run_equiv_ref,$(TOP),$@,scan_out,$(RTL_FILES)) > $(EQUIV)/reference.log 2>&1 \
	    || { tail -20 $(EQUIV)/reference.log; exit 1; }

$(EQUIV)/inputs/stages/ladder.txt: $(BUILD)/synth/$(TOP).v
	@rm -rf $(@D)
	@mkdir -p $(EQUIV)/inputs
	cp -r $(BUILD)/synth/stages $(@D)

$(EQUIV)/equiv.ok: $(EQUIV)/inputs/$(TOP)_ref.v $(EQUIV)/inputs/$(TOP)_func.v $(EQUIV)/inputs/stages/ladder.txt \
                   $(EQUIV_JOB) tools/tools.mk
	@rm -f $@
	$(call write_equiv_job,$(EQUIV)/job.yaml)
	$(call run_equiv,$(EQUIV),job.yaml,equiv.log) || { echo "placed netlist not proved equal to the RTL"; exit 1; }
	@touch $@

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Function checks of sign-off, the flow through placement with its checks,
# equivalence and the early sign-off run. The script prints a closing count.
.PHONY: ci
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------
model:
	bash scripts/run_models.sh

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
.PHONY: own-checks spare-check spare-check-bad vt-check vt-check-bad scan-shift scan-shift-bad xcheck xcheck-bad

CHECKS       := $(BUILD)/checks
MACROS       := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')
MACRO_MODELS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/verilog/$(macro).v)
CELL_MODELS  := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# The routed database can be given instead; the chains keep their stitch
# report.
SCAN_DB     ?= $(BUILD)/place/$(TOP).odb
SCAN_REPORT ?= $(BUILD)/place/place.log

own-checks: floorplan-check spare-check spare-check-bad vt-check vt-check-bad scan-shift scan-shift-bad \
            xcheck xcheck-bad

# Spare count and cover
spare-check: $(CHECK_DEF)
	python3 scripts/check_spares.py $< $(SETTINGS) $(GRADE_SETTINGS)

spare-check-bad:
	@mkdir -p $(CHECKS)
	@if python3 scripts/check_spares.py tests/cases/spares_bad.def $(SETTINGS) > $(CHECKS)/spares_bad.log; then \
	    echo "the bad spares passed"; exit 1; fi
	@for fault in 'spare count short' 'cluster 0 lacks xor2, ao22, scan flop' 'sites farther than 20.0 um'; do \
	    grep -q "$$fault" $(CHECKS)/spares_bad.log || { echo "missed: $$fault"; cat $(CHECKS)/spares_bad.log; exit 1; }; \
	done
	@echo "bad spares rejected as expected"

# A channel between two facing macros with no cluster in it must fail on
# C0's settings.
.PHONY: spare-check-rectangle-bad
spare-check-rectangle-bad:
	@mkdir -p $(CHECKS)
	@if python3 scripts/check_spares.py tests/cases/spares_c0_bad.def $(SETTINGS) flow/settings_c0.tcl \
	    > $(CHECKS)/spares_c0_bad.log; then echo "the empty channel passed"; exit 1; fi
	@fault='FAIL  channel between u_head_cache.u_head_tag0.u_macro and u_head_cache.u_head_tag1.u_macro (x 8.93 to 20.93 um) holds no cluster'; \
	    grep -qxF "$$fault" $(CHECKS)/spares_c0_bad.log || { echo "missed: $$fault"; cat $(CHECKS)/spares_c0_bad.log; exit 1; }
	@echo "empty channel rejected as expected"

# SLVT share
vt-check: $(CHECK_DEF)
	python3 scripts/check_vt_share.py $<

vt-check-bad:
	@mkdir -p $(CHECKS)
	@if python3 scripts/check_vt_share.py tests/cases/vt_bad.v > $(CHECKS)/vt_bad.log; then \
	    echo "the bad SLVT share passed"; exit 1; fi
	@grep -q 'SLVT share 66.67% above' $(CHECKS)/vt_bad.log || { cat $(CHECKS)/vt_bad.log; exit 1; }
	@echo "bad SLVT share rejected as expected"

# Scan shift through every chain
$(CHECKS)/scan_shift/$(TOP).v: $(SCAN_DB) flow/scan_netlist.tcl
	@mkdir -p $(@D)
	$(call run_layout,flow/scan_netlist.tcl,$(@D)/netlist.log,NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$@) \
	    || { tail -20 $(@D)/netlist.log; exit 1; }

scan-shift: $(CHECKS)/scan_shift/$(TOP).v
	python3 scripts/scan_shift.py $< $(<D) --report $(SCAN_REPORT)
	$(call run_sim,$(<D)/files.f,scan_shift_tb,$(<D)/sim.log,$(SIM_GATE_OPTIONS)) \
	    || { grep -E '^chain|SCAN SHIFT|rror' $(<D)/sim.log | tail -40; exit 1; }
	@grep -E '^chain|SCAN SHIFT' $(<D)/sim.log
	@grep -q 'SCAN SHIFT PASS' $(<D)/sim.log

# Chain 5 is cut at its scan input in a copy of the netlist.
scan-shift-bad: $(CHECKS)/scan_shift/$(TOP).v
	@mkdir -p $(CHECKS)/scan_shift_bad
	@sed -e "s/(scan_in\[5\])/(1'b0)/" $< > $(CHECKS)/scan_shift_bad/$(TOP).v
	@if cmp -s $< $(CHECKS)/scan_shift_bad/$(TOP).v; then echo "chain 5 could not be cut"; exit 1; fi
	@if python3 scripts/scan_shift.py $(CHECKS)/scan_shift_bad/$(TOP).v $(CHECKS)/scan_shift_bad \
	    --report $(SCAN_REPORT) > $(CHECKS)/scan_shift_bad/trace.log; then echo "the cut chain was traced"; exit 1; fi
	@if $(call run_sim,$(CHECKS)/scan_shift_bad/files.f,scan_shift_tb,$(CHECKS)/scan_shift_bad/sim.log,$(SIM_GATE_OPTIONS)); \
	    then echo "the cut chain shifted"; exit 1; fi
	@grep -q 'chain 5 is cut' $(CHECKS)/scan_shift_bad/trace.log || { cat $(CHECKS)/scan_shift_bad/trace.log; exit 1; }
	@grep -Eq '^chain  5 .* [1-9][0-9]* mismatches' $(CHECKS)/scan_shift_bad/sim.log \
	    || { grep -E '^chain|SCAN SHIFT|rror' $(CHECKS)/scan_shift_bad/sim.log; exit 1; }
	@grep -E '^chain  5 ' $(CHECKS)/scan_shift_bad/sim.log
	@echo "cut chain rejected as expected"

# Control outputs known after reset, in four states
xcheck:
	@mkdir -p $(CHECKS)/xcheck
	@printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(addprefix -v ,$(CELL_MODELS)) tests/xcheck_tb.sv \
	    > $(CHECKS)/xcheck/files.f
	$(call run_sim,$(CHECKS)/xcheck/files.f,xcheck_tb,$(CHECKS)/xcheck/sim.log) \
	    || { grep -E 'unknown|XCHECK|rror' $(CHECKS)/xcheck/sim.log | tail -40; exit 1; }
	@grep 'XCHECK' $(CHECKS)/xcheck/sim.log

# scan_out is left undriven in a patched copy of the RTL.
xcheck-bad:
	@rm -rf $(CHECKS)/xcheck_bad
	@mkdir -p $(CHECKS)/xcheck_bad
	@cp -r $(dir $(firstword $(RTL_FILES))) $(CHECKS)/xcheck_bad/rtl
	@patch -s -d $(CHECKS)/xcheck_bad -p1 < tests/cases/xcheck_bad.patch
	@printf '%s\n' $(addprefix $(CHECKS)/xcheck_bad/rtl/,$(notdir $(RTL_FILES))) $(MACRO_MODELS) $(addprefix -v ,$(CELL_MODELS)) \
	    tests/xcheck_tb.sv > $(CHECKS)/xcheck_bad/files.f
	@if $(call run_sim,$(CHECKS)/xcheck_bad/files.f,xcheck_tb,$(CHECKS)/xcheck_bad/sim.log); then \
	    echo "the undriven output passed"; exit 1; fi
	@grep -q 'scan_out unknown' $(CHECKS)/xcheck_bad/sim.log \
	    || { grep -E 'unknown|XCHECK|rror' $(CHECKS)/xcheck_bad/sim.log; exit 1; }
	@echo "undriven output rejected as expected"

# ----------------------------------------------------------------------------
# Packer mutant proof
# ----------------------------------------------------------------------------
# A mutant of the packer's end flag changes no output. The proof runs outside
# the sign-off command, and a mutation that does change an output must fail it.
.PHONY: pack-proof pack-proof-bad
PACK_PROOF := $(BUILD)/proofs

pack-proof:
	@mkdir -p $(PACK_PROOF)
	python3 tb/proofs/pack_issue_end.py --mutation tb/proofs/pack_issue_end.mutation --work $(PACK_PROOF)/pack \
	    > $(PACK_PROOF)/pack.log 2>&1 || { tail -20 $(PACK_PROOF)/pack.log; exit 1; }
	@grep -q 'PROOF PASS' $(PACK_PROOF)/pack.log || { tail -20 $(PACK_PROOF)/pack.log; exit 1; }
	@grep 'PROOF' $(PACK_PROOF)/pack.log

pack-proof-bad:
	@mkdir -p $(PACK_PROOF)
	@if python3 tb/proofs/pack_issue_end.py --mutation tests/cases/pack_issue_end_bad.mutation \
	    --work $(PACK_PROOF)/pack_bad > $(PACK_PROOF)/pack_bad.log 2>&1; then echo "the bad mutation was proved"; exit 1; fi
	@grep -q 'PROOF FAIL' $(PACK_PROOF)/pack_bad.log || { tail -20 $(PACK_PROOF)/pack_bad.log; exit 1; }
	@grep -q 'failed assertion' $(PACK_PROOF)/pack_bad.log || { tail -20 $(PACK_PROOF)/pack_bad.log; exit 1; }
	@echo "bad mutation rejected as expected"

# ----------------------------------------------------------------------------
# Long testbench run
# ----------------------------------------------------------------------------
# Pool exhaustion fills all 16,384 segments, which takes far longer than the
# runs of the sign-off list, so it runs here on its own.
.PHONY: bench-long

BENCH_LONG   := $(BUILD)/bench_long
BENCH_TOP    := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
BENCH_MODELS ?= $(sort $(wildcard tb/models/*.sv))

bench-long:
	@mkdir -p $(BENCH_LONG)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	    -j 4 --top-module $(BENCH_TOP) --Mdir $(BENCH_LONG)/obj -o bench \
	    $(BENCH_FILES) $(BENCH_MODELS) $(RTL_FILES) > $(BENCH_LONG)/build.log 2>&1 \
	    || { tail -20 $(BENCH_LONG)/build.log; exit 1; }
	$(BENCH_LONG)/obj/bench +test=exhaustion +period_ns=$(BENCH_PERIOD) > $(BENCH_LONG)/exhaustion.log 2>&1 || true
	@grep -E 'ERROR|status report' $(BENCH_LONG)/exhaustion.log | tail -20 || true
	@test "$$(grep -v '^- ' $(BENCH_LONG)/exhaustion.log | tail -1)" = "BENCH PASS" \
	    || { echo "exhaustion run failed, see $(BENCH_LONG)/exhaustion.log"; exit 1; }
	@echo "exhaustion run passed"

# ----------------------------------------------------------------------------
# Activity counts of the workload run
# ----------------------------------------------------------------------------
# Macro enables, register bank changes, clock gate enables and the run's
# phases, from a value-change dump of the locked bench's workload run.
.PHONY: activity activity-bad

ACTIVITY = $(BUILD)/activity

activity:
	@mkdir -p $(ACTIVITY)
	@rm -f $(ACTIVITY)/workload.vcd $(ACTIVITY)/workload.log $(ACTIVITY)/counts.txt
	@printf '%s\n' $(BENCH_FILES) $(BENCH_MODELS) $(RTL_FILES) > $(ACTIVITY)/files.f
	$(call run_sim,$(ACTIVITY)/files.f,$(BENCH_TOP),$(ACTIVITY)/workload.log,\
	    $(call sim_dump,$(ACTIVITY)/workload.vcd) +test=workload +period_ns=$(BENCH_PERIOD)) \
	    || { tail -20 $(ACTIVITY)/workload.log; exit 1; }
	python3 scripts/activity_counts.py $(DESIGN_JSON) $(ACTIVITY)/workload.vcd $(ACTIVITY)/workload.log \
	    --out $(ACTIVITY)/counts.txt

# The dump is cut at the last whole line before half its length, inside the
# tile writing phase, so that only its end time shows the cut.
activity-bad: activity
	@head -c $$(( $$(stat -c %s $(ACTIVITY)/workload.vcd) / 2 )) $(ACTIVITY)/workload.vcd | sed '$$d' \
	    > $(ACTIVITY)/truncated.vcd
	@if python3 scripts/activity_counts.py $(DESIGN_JSON) $(ACTIVITY)/truncated.vcd $(ACTIVITY)/workload.log \
	    --out $(ACTIVITY)/truncated.txt > $(ACTIVITY)/truncated.log; then echo "the truncated dump was counted"; exit 1; fi
	@rm -f $(ACTIVITY)/truncated.vcd
	@grep -q '^FAIL  activity counts: the dump ends at [0-9]*, before the bench' $(ACTIVITY)/truncated.log \
	    || { cat $(ACTIVITY)/truncated.log; exit 1; }
	@cat $(ACTIVITY)/truncated.log
	@echo "truncated dump rejected as expected"

# ----------------------------------------------------------------------------
# A1 stepping
# ----------------------------------------------------------------------------
# A1 is a metal-only ECO on the routed A0 database. The patches in eco/ are
# applied in name order to a copy of rtl/, tb/ and model/, so rtl/ stays the
# A0 source that rebuilds the A0 layout.
.PHONY: a1-src a1-synth eco a1-final a1-equiv a0-equiv-final eco-check eco-check-bad xor-check xor-check-bad a1-timing

A1          := $(BUILD)/a1
A1_SRC      := $(A1)/src
A1_THREADS  := 4
A1_PATCHES  := $(sort $(wildcard eco/*.patch))
A1_INPUTS   := $(sort $(shell find rtl tb model -type f))

a1-src: $(A1_SRC)/applied

$(A1)/src.sha: $(A1_INPUTS) $(A1_PATCHES) FORCE
	$(call stamp,$(A1_PATCHES))

# A patch that is missing or needs fuzz to apply fails the copy.
$(A1_SRC)/applied: $(A1)/src.sha
	@test -n "$(A1_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	@rm -rf $(A1_SRC)
	@mkdir -p $(A1_SRC)
	@cp -r rtl tb model $(A1_SRC)/
	@for patch in $(A1_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -s -p1 -F 0 --no-backup-if-mismatch -d $(A1_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

# Synthesis of the patched RTL
A1_SYNTH := $(A1)/synth

a1-synth: $(A1_SYNTH)/$(TOP).v

$(A1_SYNTH)/inputs.sha: $(A1)/src.sha $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk design.json FORCE
	$(call stamp,$(A1_THREADS) $(SYNTH_LEAK_PRICE) $(TOOL_VERSIONS))

$(A1_SYNTH)/$(TOP).v: NUM_CORES := $(A1_THREADS)
$(A1_SYNTH)/$(TOP).v: $(A1_SYNTH)/inputs.sha $(A1_SRC)/applied
	@printf '%s\n' $(addprefix $(A1_SRC)/,$(RTL_FILES)) > $(@D)/sources.f
	$(call run_synth,$(TOP),$(@D)/sources.f,constraints/$(TOP)_func.sdc,$@,$(@D)/reports) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Metal-only change on the routed A0 database
A1_ROUTE := $(A1)/route

eco: $(A1_ROUTE)/$(TOP).odb

$(A1_ROUTE)/inputs.sha: $(BUILD)/route/$(TOP).odb flow/eco.tcl $(SETTINGS) $(GRADE_SETTINGS) tools/tools.mk FORCE
	$(call stamp,$(A1_THREADS) $(TOOL_VERSIONS))

$(A1_ROUTE)/$(TOP).odb: $(A1_ROUTE)/inputs.sha
	$(call run_layout,flow/eco.tcl,$(@D)/eco.log,NUM_CORES=$(A1_THREADS)) || { tail -20 $(@D)/eco.log; exit 1; }
	@cat $(@D)/reports/spares.rpt

# Hop loop slack at SS with extracted parasitics, before and after the change
a1-timing: $(A1_ROUTE)/$(TOP).odb flow/eco_timing.tcl
	$(call run_layout,flow/eco_timing.tcl,$(A1_ROUTE)/timing_a0.log,NUM_CORES=$(A1_THREADS) \
	    TIMING_DB=$(BUILD)/route/$(TOP).odb TIMING_REPORT=$(A1_ROUTE)/reports/timing_a0.rpt) \
	    || { tail -20 $(A1_ROUTE)/timing_a0.log; exit 1; }
	$(call run_layout,flow/eco_timing.tcl,$(A1_ROUTE)/timing_a1.log,NUM_CORES=$(A1_THREADS) \
	    TIMING_DB=$< TIMING_REPORT=$(A1_ROUTE)/reports/timing_a1.rpt) || { tail -20 $(A1_ROUTE)/timing_a1.log; exit 1; }
	@head -4 $(A1_ROUTE)/reports/timing_a0.rpt
	@head -4 $(A1_ROUTE)/reports/timing_a1.rpt

# Worst path of each class on the routed A1 layout, by the script and path
# classes of 'make paths', with the hop limit's own class
.PHONY: a1-paths
a1-paths: $(A1_ROUTE)/reports/paths_slow.rpt $(A1_ROUTE)/reports/paths_fast.rpt

$(A1_ROUTE)/reports/paths_%.rpt: $(A1_ROUTE)/$(TOP).odb flow/report_paths.tcl $(SETTINGS) $(SDC_FILES)
	@mkdir -p $(@D)
	$(call run_layout,flow/report_paths.tcl,$(A1_ROUTE)/paths_$*.log,NUM_CORES=$(A1_THREADS) PATH_CORNER=$* PATH_DB=$< \
	    PATH_REGISTERS=$(A1_ROUTE)/reports/registers.txt PATH_REPORT=$@) || { tail -20 $(A1_ROUTE)/paths_$*.log; exit 1; }
	@cat $@

# DEF, netlist and GDS of A1, by the A0 finishing script on the A1 folder
A1_FINAL := $(A1)/final

a1-final: $(A1_FINAL)/$(TOP).gds

$(A1_FINAL)/inputs.sha: $(A1_ROUTE)/$(TOP).odb flow/finish.tcl flow/merge_gds.py $(SETTINGS) $(GRADE_SETTINGS) tools/tools.mk FORCE
	$(call stamp,$(A1_THREADS) $(TOOL_VERSIONS))

$(A1_FINAL)/$(TOP).gds: $(A1_FINAL)/inputs.sha
	$(call run_layout,flow/finish.tcl,$(@D)/finish.log,NUM_CORES=$(A1_THREADS) BUILD_DIR=$(A1)) \
	    || { tail -20 $(@D)/finish.log; exit 1; }

$(A1_FINAL)/$(TOP).def $(A1_FINAL)/$(TOP).v: $(A1_FINAL)/$(TOP).gds ;

# ----------------------------------------------------------------------------
# A1 stepping: equivalence of the routed netlists
# ----------------------------------------------------------------------------
# A1's routed netlist against the patched RTL, and A0's against the frozen
# RTL, both in functional mode as the placed netlist is proved. The checker
# runs in the resolved folder with its inputs one level down.
A1_EQUIV       := $(A1)/equiv
A0_EQUIV_FINAL := $(BUILD)/equiv_final

a1-equiv: $(A1_EQUIV)/equiv.ok
a0-equiv-final: $(A0_EQUIV_FINAL)/equiv.ok

# The routed netlist of the build folder against its own RTL, for B0 as
# b0-equiv-final
.PHONY: equiv-final
equiv-final: a0-equiv-final

$(A1_EQUIV)/inputs/$(TOP)_func.v: $(A1_ROUTE)/$(TOP).odb flow/eco_netlist.tcl $(SETTINGS) $(GRADE_SETTINGS)
	@mkdir -p $(@D)
	$(call run_layout,flow/eco_netlist.tcl,$(A1_EQUIV)/netlist.log,NETLIST_DB=$< NETLIST_OUT=$@) \
	    || { tail -20 $(A1_EQUIV)/netlist.log; exit 1; }

$(A0_EQUIV_FINAL)/inputs/$(TOP)_func.v: $(BUILD)/route/$(TOP).odb flow/eco_netlist.tcl $(SETTINGS) $(GRADE_SETTINGS)
	@mkdir -p $(@D)
	$(call run_layout,flow/eco_netlist.tcl,$(A0_EQUIV_FINAL)/netlist.log,NETLIST_DB=$< NETLIST_OUT=$@) \
	    || { tail -20 $(A0_EQUIV_FINAL)/netlist.log; exit 1; }

$(A1_EQUIV)/inputs/$(TOP)_ref.v: $(A1_SRC)/applied tools/tools.mk
	@mkdir -p $(@D)
	$(call run_equiv_ref,$(TOP),$@,scan_out,$(addprefix $(A1_SRC)/,$(RTL_FILES))) > $(A1_EQUIV)/reference.log 2>&1 \
	    || { tail -20 $(A1_EQUIV)/reference.log; exit 1; }

$(A0_EQUIV_FINAL)/inputs/$(TOP)_ref.v: $(RTL_FILES) design.json tools/tools.mk
	@mkdir -p $(@D)
	$(call run_equiv_ref,$(TOP),$@,scan_out,$(RTL_FILES)) > $(A0_EQUIV_FINAL)/reference.log 2>&1 \
	    || { tail -20 $(A0_EQUIV_FINAL)/reference.log; exit 1; }

# Spare flops hold the RTL registers that A1 adds.
$(A1_EQUIV)/inputs/stages/ladder.txt: $(A1_SYNTH)/$(TOP).v $(A1_ROUTE)/$(TOP).odb
	@mkdir -p $(A1_EQUIV)/inputs
	$(call equiv_held_registers,$(A1_SYNTH)/stages,$(@D),$(A1_ROUTE)/reports/registers.txt)

$(A0_EQUIV_FINAL)/inputs/stages/ladder.txt: $(BUILD)/synth/$(TOP).v
	@rm -rf $(@D)
	@mkdir -p $(A0_EQUIV_FINAL)/inputs
	cp -r $(BUILD)/synth/stages $(@D)

$(A1_EQUIV)/equiv.ok $(A0_EQUIV_FINAL)/equiv.ok: %/equiv.ok: %/inputs/$(TOP)_ref.v %/inputs/$(TOP)_func.v \
                                                     %/inputs/stages/ladder.txt $(EQUIV_JOB) tools/tools.mk
	@rm -f $@
	$(call write_equiv_job,$*/job.yaml,$(A1_THREADS))
	$(call run_equiv,$*,job.yaml,equiv.log) || { echo "routed netlist in $* not proved equal to its RTL"; exit 1; }
	@touch $@

# ----------------------------------------------------------------------------
# A1 stepping: own checks
# ----------------------------------------------------------------------------
ECO_CHECKS    := $(A1)/checks
KIT_LAYER_MAP := $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap

# Spares of each change, from the A0 and A1 netlists
eco-check: $(FINAL)/$(TOP).v $(A1_FINAL)/$(TOP).v
	python3 scripts/check_eco_spares.py $^

eco-check-bad:
	@mkdir -p $(ECO_CHECKS)
	@if python3 scripts/check_eco_spares.py tests/cases/eco_spares_bad_a0.v tests/cases/eco_spares_bad_a1.v \
	    > $(ECO_CHECKS)/spares_bad.log; then echo "the bad spare change passed"; exit 1; fi
	@for fault in 'cell _9_ (BUFx2_ASAP7_75t_R) added' 'cell _3_ (BUFx2_ASAP7_75t_R) removed' \
	    'cell _4_ changed from AND2x2_ASAP7_75t_R to AND2x4_ASAP7_75t_R' 'hop limit uses 31 spares, above 30' \
	    'spares spare_c1_nor2_0 serve both changes'; do \
	    grep -qF "$$fault" $(ECO_CHECKS)/spares_bad.log || { echo "missed: $$fault"; cat $(ECO_CHECKS)/spares_bad.log; exit 1; }; \
	done
	@echo "bad spare change rejected as expected"

# Layers up to V0 of A0 and A1, by XOR
xor-check: $(FINAL)/$(TOP).gds $(A1_FINAL)/$(TOP).gds
	$(PYTHON_EXE) scripts/check_eco_xor.py $^ $(KIT_LAYER_MAP) --threads $(A1_THREADS)

# A copy of the A1 layout gets one LISD box, and a copy of the map moves V0
# to a layer that no layout holds.
xor-check-bad: $(FINAL)/$(TOP).gds $(A1_FINAL)/$(TOP).gds
	@mkdir -p $(ECO_CHECKS)
	@sed -E 's/^(V0[[:space:]]+drawing[[:space:]]+)18([[:space:]])/\1180\2/' $(KIT_LAYER_MAP) > $(ECO_CHECKS)/xor_bad.layermap
	@if cmp -s $(KIT_LAYER_MAP) $(ECO_CHECKS)/xor_bad.layermap; then echo "the layer map could not be changed"; exit 1; fi
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.top_cell().shapes(layout.layer(17, 0)).insert(db.Box(0, 0, 500, 500)); layout.write(sys.argv[2])' \
	    $(A1_FINAL)/$(TOP).gds $(ECO_CHECKS)/xor_bad.gds
	@if $(PYTHON_EXE) scripts/check_eco_xor.py $(FINAL)/$(TOP).gds $(ECO_CHECKS)/xor_bad.gds $(ECO_CHECKS)/xor_bad.layermap \
	    --threads $(A1_THREADS) > $(ECO_CHECKS)/xor_bad.log; then echo "the damaged layout passed"; exit 1; fi
	@for fault in 'layer LISD (17/0): 1 differences' 'layer V0 (180/0) missing from both layouts'; do \
	    grep -qF "$$fault" $(ECO_CHECKS)/xor_bad.log || { echo "missed: $$fault"; cat $(ECO_CHECKS)/xor_bad.log; exit 1; }; \
	done
	@rm -f $(ECO_CHECKS)/xor_bad.gds
	@echo "damaged layout rejected as expected"

# ----------------------------------------------------------------------------
# B0 stepping
# ----------------------------------------------------------------------------
# B0 is a full layout at 1.2 GHz of the A1 RTL with B0's own changes. Its
# sources are a copy of rtl/, tb/ and model/ with the A1 patches and then
# the B0 patches applied in name order. Its stages are those of A0, run by a
# second make in B0's own build folder with B0's constraints and settings.
# Any target of this file runs for B0 as b0-TARGET.
.PHONY: b0-src

B0          := $(BUILD)/b0
B0_SRC      := $(B0)/src
B0_PATCHES  := $(A1_PATCHES) $(sort $(wildcard b0/*.patch))

# B0's floorplan is compared with A0's: placed in CI, final at sign-off.
B0_REFERENCE_DEF ?= $(BUILD)/place/$(TOP).def

B0_MAKE = $(MAKE) --no-print-directory BUILD=$(B0) DESIGN_JSON=b0/hoiho_ctw_b0.json \
	FUNC_SDC=constraints/$(TOP)_b0_func.sdc GRADE_SETTINGS=flow/settings_b0.tcl FLOORPLAN_REFERENCE=$(B0_REFERENCE_DEF) \
	DOC_PICTURE=doc/$(TOP)_b0_layout.png

b0-src: $(B0_SRC)/applied

$(B0)/src.sha: $(A1_INPUTS) $(B0_PATCHES) FORCE
	$(call stamp,$(B0_PATCHES))

$(B0_SRC)/applied: $(B0)/src.sha
	@rm -rf $(B0_SRC)
	@mkdir -p $(B0_SRC)
	@cp -r rtl tb model $(B0_SRC)/
	@for patch in $(B0_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -s -p1 -F 0 --no-backup-if-mismatch -d $(B0_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

b0-%: $(B0_SRC)/applied
	$(B0_MAKE) $*

# The worst path of each class on a second B0 layout, from another
# placement seed and so another clock tree, in a folder of its own
.PHONY: b0-seed-paths
B0_SEED ?= 2

b0-seed-paths: $(B0_SRC)/applied
	$(B0_MAKE) BUILD=$(B0)_seed$(B0_SEED) PLACE_SEED=$(B0_SEED) paths

# ----------------------------------------------------------------------------
# C0 rectangle
# ----------------------------------------------------------------------------
# C0 is a full layout at 1.067 GHz of B0's sources on a rectangle at 65%
# utilization, with A0's constraints and its own floorplan, pins and
# settings. Any target of this file runs for C0 as c0-TARGET in C0's own
# build folder.
C0 := $(BUILD)/c0

C0_MAKE = $(MAKE) --no-print-directory BUILD=$(C0) DESIGN_JSON=c0/hoiho_ctw_c0.json \
	GRADE_SETTINGS="flow/settings_c0.tcl flow/settings_c0_repair.tcl" FLOORPLAN_SCRIPT=flow/floorplan_c0.tcl \
	PIN_FILE=flow/hoiho_ctw_c0_pins.csv \
	DOC_PICTURE=doc/$(TOP)_c0_layout.png

c0-%: $(B0_SRC)/applied
	$(C0_MAKE) $*

# The C0 pin order, rewritten from the top RTL's ports
.PHONY: pin-order-c0
pin-order-c0:
	python3 scripts/pin_order.py rtl/$(TOP).sv flow/hoiho_ctw_c0_pins.csv --rectangle

# ----------------------------------------------------------------------------
# D0 low-power stepping
# ----------------------------------------------------------------------------
# D0 is C0 with gated SRAM and register clocks. Its sources are B0's with the
# patches in d0/ applied in name order, and it keeps C0's floorplan, pin
# order and settings. Any target of this file runs for D0 as d0-TARGET in
# D0's own build folder.
.PHONY: d0-src

D0         := $(BUILD)/d0
D0_SRC     := $(D0)/src
D0_PATCHES := $(B0_PATCHES) $(sort $(wildcard d0/*.patch))

# D0's floorplan is compared with C0's: placed in CI, final at sign-off.
D0_REFERENCE_DEF ?= $(C0)/place/$(TOP).def

D0_MAKE = $(MAKE) --no-print-directory BUILD=$(D0) DESIGN_JSON=d0/hoiho_ctw_d0.json \
	GRADE_SETTINGS="flow/settings_c0.tcl flow/settings_d0.tcl flow/settings_d0_tree.tcl" FLOORPLAN_SCRIPT=flow/floorplan_c0.tcl \
	PIN_FILE=flow/hoiho_ctw_c0_pins.csv FLOORPLAN_REFERENCE=$(D0_REFERENCE_DEF) DOC_PICTURE=doc/$(TOP)_d0_layout.png \
	MOVED_PIN="(330.820, 106.338), (330.820, 106.284)"

d0-src: $(D0_SRC)/applied

$(D0)/src.sha: $(A1_INPUTS) $(D0_PATCHES) FORCE
	$(call stamp,$(D0_PATCHES))

$(D0_SRC)/applied: $(D0)/src.sha
	@rm -rf $(D0_SRC)
	@mkdir -p $(D0_SRC)
	@cp -r rtl tb model $(D0_SRC)/
	@for patch in $(D0_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -s -p1 -F 0 --no-backup-if-mismatch -d $(D0_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

d0-%: $(D0_SRC)/applied $(B0_SRC)/applied
	$(D0_MAKE) $*

# D0's clock gates, each SRAM's clock arrival beside C0's
.PHONY: clock-gate-table
clock-gate-table:
	$(MAKE) c0-clock-gates d0-clock-gates
	python3 scripts/clock_gate_table.py $(addprefix $(D0)/route/reports/gates_,slow.tsv fast.tsv) \
	    $(addprefix $(C0)/route/reports/gates_,slow.tsv fast.tsv) > $(D0)/route/reports/clock_gates.rpt \
	    || { cat $(D0)/route/reports/clock_gates.rpt; exit 1; }
	@cat $(D0)/route/reports/clock_gates.rpt

# ----------------------------------------------------------------------------
# D0 lockstep bench
# ----------------------------------------------------------------------------
# C0's RTL runs beside D0's on the same inputs, and every output is compared
# in every cycle of both clocks. C0's modules are renamed with a prefix in a
# copy, so that both sets compile together. Macros and cells are shared.
# Each run prints one verdict line, and a run without one fails.
.PHONY: d0-lockstep d0-lockstep-bad d0-lockstep-c0

LOCKSTEP        := $(BUILD)/d0_lockstep
LOCKSTEP_TOP    := d0_lockstep_tb
LOCKSTEP_PERIOD := $(shell python3 -c 'import json; print(json.load(open("d0/hoiho_ctw_d0.json"))["clocks"][0]["period_ns"])')
LOCKSTEP_D0_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("d0/hoiho_ctw_d0.json"))["files"]))')
LOCKSTEP_C0_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("c0/hoiho_ctw_c0.json"))["files"]))')
LOCKSTEP_BENCH  := $(filter-out %/hoiho_ctw_tb.sv,\
                   $(shell python3 -c 'import json; print(" ".join(json.load(open("d0/hoiho_ctw_d0.json"))["bench"]["files"]))'))
LOCKSTEP_MODELS := $(patsubst tb/%,$(D0_SRC)/tb/%,$(sort $(wildcard tb/models/*.sv)))
LOCKSTEP_TESTS  := tests/d0_lockstep_pair.sv tests/d0_lockstep_memory.sv tests/d0_lockstep_requester.sv \
                   tests/d0_lockstep_tb.sv

# Runs as TEST:SEED
LOCKSTEP_RUNS := locked_traffic:1 random:1 random:2 random:3 random:4 random:5 random:6 random:7 random:8 \
                 reset_sweep:1 reset_sweep:2 pool_wrap:1 pool_wrap:2

# $(call lockstep_files,LIST,D0_RTL)
lockstep_files = printf '%s\n' $(LOCKSTEP_BENCH) $(LOCKSTEP_MODELS) $(2) \
	$(addprefix $(LOCKSTEP)/c0_rtl/,$(notdir $(LOCKSTEP_C0_RTL))) $(LOCKSTEP_TESTS) > $(1)

# $(call lockstep_run,LIST,LOG,TEST,SEED)
# Leaves the simulator's exit status in status and the run's verdict line,
# or a line of its own when the run left none, in line, and prints the line
# with the wall time.
lockstep_run = start=$$(date +%s%N); \
	if $(call run_sim,$(1),$(LOCKSTEP_TOP),$(2),+test=$(3) +seed=$(4) +period_ns=$(LOCKSTEP_PERIOD)); \
	    then status=0; else status=$$?; fi; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	line=$$(grep -E '^LOCKSTEP (PASS|FAIL) ' $(2) | tail -1 || true); \
	line=$${line:-LOCKSTEP NONE $(3) seed $(4): no verdict line}; \
	printf '%s, exit %d, %d.%d s\n' "$$line" $$status $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100))

d0-lockstep-c0: $(B0_SRC)/applied $(D0_SRC)/applied
	@rm -rf $(LOCKSTEP)/c0_rtl
	@python3 scripts/prefix_modules.py --prefix c0_ --out $(LOCKSTEP)/c0_rtl $(LOCKSTEP_C0_RTL)

d0-lockstep: d0-lockstep-c0
	@$(call lockstep_files,$(LOCKSTEP)/files.f,$(LOCKSTEP_D0_RTL))
	@failed=0; \
	for run in $(LOCKSTEP_RUNS); do \
	    test=$${run%%:*}; seed=$${run##*:}; log=$(LOCKSTEP)/$${test}_$${seed}.log; \
	    $(call lockstep_run,$(LOCKSTEP)/files.f,$$log,$$test,$$seed); \
	    if [[ "$$line" != "LOCKSTEP PASS "* || $$status -ne 0 ]]; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "D0 lockstep bench failed, logs in $(LOCKSTEP)"; exit 1; fi

# Each bad copy of D0 misses one term of one gate's enable and must fail
# with its own mismatch. The link banks' gate without the writer's term
# loses the writer's link writes. They show only once chains are built from
# reused segments, where a walk then reads another segment than C0's. The
# read address gate without its reset term keeps the last address through
# a core reset, where C0's is cleared to 0.
LOCKSTEP_BAD_ACCESS_RUN   := pool_wrap:1
LOCKSTEP_BAD_ACCESS_FAULT := MISMATCH axi_araddr core_clk cycle [0-9]+: C0 [1-9a-f][0-9a-f]* D0 [1-9a-f][0-9a-f]*
LOCKSTEP_BAD_RESET_RUN    := random:1
LOCKSTEP_BAD_RESET_FAULT  := MISMATCH axi_araddr core_clk cycle [0-9]+: C0 0 D0 [0-9a-f]+

# $(call lockstep_bad,CASE,RUN,FAULT)
define lockstep_bad
	@rm -rf $(LOCKSTEP)/bad_$(1)
	@mkdir -p $(LOCKSTEP)/bad_$(1)
	@cp -r $(D0_SRC)/rtl $(LOCKSTEP)/bad_$(1)/rtl
	@patch -s -p1 -F 0 --no-backup-if-mismatch -d $(LOCKSTEP)/bad_$(1) < tests/cases/d0_gate_miss_$(1).patch \
	    || { echo "tests/cases/d0_gate_miss_$(1).patch does not apply"; exit 1; }
	@$(call lockstep_files,$(LOCKSTEP)/bad_$(1)/files.f,$(patsubst $(D0_SRC)/rtl/%,$(LOCKSTEP)/bad_$(1)/rtl/%,$(LOCKSTEP_D0_RTL)))
	@echo "tests/cases/d0_gate_miss_$(1).patch:"
	@log=$(LOCKSTEP)/bad_$(1)/sim.log; \
	$(call lockstep_run,$(LOCKSTEP)/bad_$(1)/files.f,$$log,$(firstword $(subst :, ,$(2))),$(lastword $(subst :, ,$(2)))); \
	if [[ "$$line" != "LOCKSTEP FAIL "* || $$status -eq 0 ]]; then echo "the D0 copy of d0_gate_miss_$(1).patch passed"; exit 1; fi; \
	grep -Em1 '$(3)' $$log || { echo "missed: $(3)"; grep -E 'MISMATCH|ERROR' $$log | head -20; exit 1; }
endef

d0-lockstep-bad: d0-lockstep-c0
	$(call lockstep_bad,access,$(LOCKSTEP_BAD_ACCESS_RUN),$(LOCKSTEP_BAD_ACCESS_FAULT))
	$(call lockstep_bad,reset,$(LOCKSTEP_BAD_RESET_RUN),$(LOCKSTEP_BAD_RESET_FAULT))
	@echo "D0 copies with a gate that misses an access or a reset rejected as expected"

# D0's workload power by share, by macro and by phase, from a sign-off run's
# power check and D0's activity counts
.PHONY: power-shares-d0
POWER_RUN ?= $(BUILD)/signoff/$(TOP)_d0

power-shares-d0:
	$(MAKE) d0-activity
	python3 scripts/power_shares.py $(POWER_RUN)/report.json $(POWER_RUN)/power/instances.tsv $(D0)/activity/counts.txt \
	    signoff/$(TOP)_d0.limits.toml > $(D0)/activity/power_shares.txt || { cat $(D0)/activity/power_shares.txt; exit 1; }
	@cat $(D0)/activity/power_shares.txt

# ----------------------------------------------------------------------------
# D1 stepping
# ----------------------------------------------------------------------------
# D1 is a metal-only change of D0's routed layout: both event counts of the
# status word count since the previous report. Its sources are D0's with the
# patches in d1/ applied in name order (the RTL change and the bench's).
.PHONY: d1-src

D1         := $(BUILD)/d1
D1_SRC     := $(D1)/src
D1_PATCHES := $(D0_PATCHES) $(sort $(wildcard d1/*.patch))

d1-src: $(D1_SRC)/applied

$(D1)/src.sha: $(A1_INPUTS) $(D1_PATCHES) FORCE
	$(call stamp,$(D1_PATCHES))

$(D1_SRC)/applied: $(D1)/src.sha
	@rm -rf $(D1_SRC)
	@mkdir -p $(D1_SRC)
	@cp -r rtl tb model $(D1_SRC)/
	@for patch in $(D1_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -s -p1 -F 0 --no-backup-if-mismatch -d $(D1_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

# D1's layout scripts read D0's settings.
D1_GRADE    := flow/settings_c0.tcl flow/settings_d0.tcl
D1_THREADS  := 4
D1_ROUTE    := $(D1)/route
D1_FINAL    := $(D1)/final
D1_CHECKS   := $(D1)/checks

# The change, on D0's routed database
.PHONY: d1-eco d1-final
d1-eco: $(D1_ROUTE)/$(TOP).odb

$(D1_ROUTE)/inputs.sha: $(D0)/route/$(TOP).odb flow/eco_d1_counts.tcl $(SETTINGS) $(D1_GRADE) tools/tools.mk FORCE
	$(call stamp,$(D1_THREADS) $(TOOL_VERSIONS))

$(D1_ROUTE)/$(TOP).odb: $(D1_ROUTE)/inputs.sha
	$(call run_layout,flow/eco_d1_counts.tcl,$(@D)/eco.log,NUM_CORES=$(D1_THREADS) BUILD_DIR=$(D0) D1_DIR=$(@D) \
	    GRADE_SETTINGS="$(D1_GRADE)") || { tail -20 $(@D)/eco.log; exit 1; }
	@grep '^eco:' $(@D)/eco.log

# DEF, netlist and GDS of D1, by the finishing script on D1's folder
d1-final: $(D1_FINAL)/$(TOP).gds

$(D1_FINAL)/inputs.sha: $(D1_ROUTE)/$(TOP).odb flow/finish.tcl flow/merge_gds.py $(SETTINGS) $(D1_GRADE) tools/tools.mk FORCE
	$(call stamp,$(D1_THREADS) $(TOOL_VERSIONS))

$(D1_FINAL)/$(TOP).gds: $(D1_FINAL)/inputs.sha
	$(call run_layout,flow/finish.tcl,$(@D)/finish.log,NUM_CORES=$(D1_THREADS) BUILD_DIR=$(D1) \
	    GRADE_SETTINGS="$(D1_GRADE)") || { tail -20 $(@D)/finish.log; exit 1; }

$(D1_FINAL)/$(TOP).def $(D1_FINAL)/$(TOP).v: $(D1_FINAL)/$(TOP).gds ;

# Worst path of each class on D1's routed layout beside D0's, and the paths
# of the two status counts on both, each corner in its own session
.PHONY: d1-paths
D1_REPORTS := $(D1_ROUTE)/reports

d1-paths: $(addprefix $(D1_REPORTS)/,paths_slow.rpt paths_fast.rpt paths_slow_flow.rpt \
                                     counts_slow.rpt counts_fast.rpt counts_d0_slow.rpt counts_d0_fast.rpt)
	@for corner in slow fast slow_flow; do \
	    echo "== $$corner: D0 (DL8) and D1"; \
	    paste -d '|' <(cut -c1-36 $(D0)/route/reports/paths_$$corner.rpt) <(cut -c25-200 $(D1_REPORTS)/paths_$$corner.rpt) \
	        | sed 's/|/  /'; \
	done
	@for corner in slow fast; do \
	    echo "== status counts, $$corner: D0 (DL8)"; cat $(D1_REPORTS)/counts_d0_$$corner.rpt; \
	    echo "== status counts, $$corner: D1"; cat $(D1_REPORTS)/counts_$$corner.rpt; \
	done

$(D1_REPORTS)/paths_%.rpt: $(D1_ROUTE)/$(TOP).odb flow/report_paths.tcl $(SETTINGS) $(D1_GRADE) $(SDC_FILES)
	$(call run_layout,flow/report_paths.tcl,$(@D)/paths_$*.log,NUM_CORES=$(D1_THREADS) PATH_CORNER=$* PATH_DB=$< \
	    PATH_REPORT=$@ GRADE_SETTINGS="$(D1_GRADE)") || { tail -20 $(@D)/paths_$*.log; exit 1; }

$(D1_REPORTS)/paths_slow_flow.rpt: $(D1_ROUTE)/$(TOP).odb flow/report_paths.tcl $(SETTINGS) $(D1_GRADE) $(SDC_FILES) $(FLOW_SDC)
	$(call run_layout,flow/report_paths.tcl,$(@D)/paths_slow_flow.log,NUM_CORES=$(D1_THREADS) PATH_CORNER=slow \
	    PATH_SDC=flow PATH_DB=$< PATH_REPORT=$@ GRADE_SETTINGS="$(D1_GRADE)") || { tail -20 $(@D)/paths_slow_flow.log; exit 1; }

$(D1_REPORTS)/counts_%.rpt: $(D1_ROUTE)/$(TOP).odb flow/eco_d1_timing.tcl $(SETTINGS) $(D1_GRADE) $(SDC_FILES)
	$(call run_layout,flow/eco_d1_timing.tcl,$(@D)/counts_$*.log,NUM_CORES=$(D1_THREADS) PATH_CORNER=$* PATH_DB=$< \
	    PATH_REPORT=$@ GRADE_SETTINGS="$(D1_GRADE)") || { tail -20 $(@D)/counts_$*.log; exit 1; }

$(D1_REPORTS)/counts_d0_%.rpt: $(D0)/route/$(TOP).odb flow/eco_d1_timing.tcl $(SETTINGS) $(D1_GRADE) $(SDC_FILES)
	@mkdir -p $(@D)
	$(call run_layout,flow/eco_d1_timing.tcl,$(@D)/counts_d0_$*.log,NUM_CORES=$(D1_THREADS) PATH_CORNER=$* PATH_DB=$< \
	    PATH_REPORT=$@ GRADE_SETTINGS="$(D1_GRADE)") || { tail -20 $(@D)/counts_d0_$*.log; exit 1; }

# Any target of this file runs on D1's sources as d1-TARGET in D1's folder.
D1_MAKE = $(MAKE) --no-print-directory BUILD=$(D1) DESIGN_JSON=d1/hoiho_ctw_d1.json GRADE_SETTINGS="$(D1_GRADE)"

d1-%: $(D1_SRC)/applied
	$(D1_MAKE) $*

# ----------------------------------------------------------------------------
# D1 stepping: synthesis and equivalence
# ----------------------------------------------------------------------------
# D1's RTL is synthesized for the sign-off command's netlist checks only. The
# routed D1 netlist is proved equal to D0's RTL with the D1 patch, in
# functional mode.
.PHONY: d1-synth d1-equiv
D1_EQUIV := $(D1)/equiv
D1_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("d1/hoiho_ctw_d1.json"))["files"]))')

d1-synth: $(D1_SRC)/applied
	$(D1_MAKE) synth NUM_CORES=$(D1_THREADS)

d1-equiv: $(D1_EQUIV)/equiv.ok

$(D1_EQUIV)/inputs/$(TOP)_func.v: $(D1_ROUTE)/$(TOP).odb flow/eco_netlist.tcl $(SETTINGS) $(D1_GRADE)
	@mkdir -p $(@D)
	$(call run_layout,flow/eco_netlist.tcl,$(D1_EQUIV)/netlist.log,NETLIST_DB=$< NETLIST_OUT=$@ \
	    GRADE_SETTINGS="$(D1_GRADE)") || { tail -20 $(D1_EQUIV)/netlist.log; exit 1; }

$(D1_EQUIV)/inputs/$(TOP)_ref.v: $(D1_SRC)/applied tools/tools.mk
	@mkdir -p $(@D)
	$(call run_equiv_ref,$(TOP),$@,scan_out,$(D1_RTL)) > $(D1_EQUIV)/reference.log 2>&1 \
	    || { tail -20 $(D1_EQUIV)/reference.log; exit 1; }

$(D1_EQUIV)/inputs/stages/ladder.txt: $(D1)/synth/$(TOP).v
	@rm -rf $(@D)
	@mkdir -p $(D1_EQUIV)/inputs
	cp -r $(D1)/synth/stages $(@D)

$(D1_EQUIV)/equiv.ok: $(D1_EQUIV)/inputs/$(TOP)_ref.v $(D1_EQUIV)/inputs/$(TOP)_func.v $(D1_EQUIV)/inputs/stages/ladder.txt \
                      $(EQUIV_JOB) tools/tools.mk
	@rm -f $@
	$(call write_equiv_job,$(D1_EQUIV)/job.yaml,$(D1_THREADS))
	$(call run_equiv,$(D1_EQUIV),job.yaml,equiv.log) || { echo "routed D1 netlist not proved equal to its RTL"; exit 1; }
	@touch $@

# ----------------------------------------------------------------------------
# D1 stepping: own checks
# ----------------------------------------------------------------------------
.PHONY: d1-eco-check d1-eco-check-bad d1-xor-check d1-spares-left d1-spares-left-bad d1-scan-shift d1-scan-shift-bad \
        d1-own-checks
D1_CHANGES := --change "drop count=u_config.drop_count" --change "error count=u_config.error_count"

# Spares of each change, from D0's and D1's netlists. A spare that drives
# only a clock gate's enable belongs to the change whose registers the gate
# clocks. The bad case holds such a group, which must be assigned, and one
# that serves both changes, which must fail.
d1-eco-check: $(D0)/final/$(TOP).v $(D1_FINAL)/$(TOP).v
	python3 scripts/check_eco_spares.py $^ $(D1_CHANGES)

d1-eco-check-bad:
	@mkdir -p $(D1_CHECKS)
	@if python3 scripts/check_eco_spares.py tests/cases/eco_spares_d1_bad_d0.v tests/cases/eco_spares_d1_bad_d1.v \
	    $(D1_CHANGES) > $(D1_CHECKS)/spares_bad.log; then echo "the bad D1 spare change passed"; exit 1; fi
	@for line in 'group of 1 spares for drop count: spare_c1_nand2_0' \
	    'FAIL  spares spare_c1_nor2_1 serve both changes (drop count, error count)'; do \
	    grep -qxF "$$line" $(D1_CHECKS)/spares_bad.log || { echo "missed: $$line"; cat $(D1_CHECKS)/spares_bad.log; exit 1; }; \
	done
	@echo "gate-only group assigned and shared group rejected as expected"

# Layers up to V0 of D0 and D1, by XOR. The check's own bad case runs with
# A1's checks.
d1-xor-check: $(D0)/final/$(TOP).gds $(D1_FINAL)/$(TOP).gds
	$(PYTHON_EXE) scripts/check_eco_xor.py $^ $(KIT_LAYER_MAP) --threads $(D1_THREADS)

# Free spares after the change. The bad case drops the first used spare
# from the change's report, so that a used cell would count as free.
d1-spares-left: $(D0)/final/$(TOP).def $(D1_FINAL)/$(TOP).def $(D1_REPORTS)/spares.rpt
	python3 scripts/check_spares_left.py $^

d1-spares-left-bad: $(D0)/final/$(TOP).def $(D1_FINAL)/$(TOP).def $(D1_REPORTS)/spares.rpt
	@mkdir -p $(D1_CHECKS)
	@awk '/^(drop|error) +spare_/ && !dropped { dropped = $$2; next } { print }' $(D1_REPORTS)/spares.rpt \
	    > $(D1_CHECKS)/spares_left_bad.rpt
	@name=$$(awk '/^(drop|error) +spare_/ { print $$2; exit }' $(D1_REPORTS)/spares.rpt); \
	if python3 scripts/check_spares_left.py $(D0)/final/$(TOP).def $(D1_FINAL)/$(TOP).def $(D1_CHECKS)/spares_left_bad.rpt \
	    > $(D1_CHECKS)/spares_left_bad.log; then echo "a used spare passed as free"; exit 1; fi; \
	grep -qxF "FAIL  spare $$name has inputs off its tie net but the change does not list it as used" \
	    $(D1_CHECKS)/spares_left_bad.log || { cat $(D1_CHECKS)/spares_left_bad.log; exit 1; }
	@echo "used spare counted as free rejected as expected"

# The 16 chains shift on the routed D1 netlist, with D0's stitch report. It
# runs from this make, in which D1's database has no rule to rebuild it.
d1-scan-shift: $(D1_ROUTE)/$(TOP).odb
	$(MAKE) scan-shift SCAN_DB=$< SCAN_REPORT=$(D0)/place/place.log CHECKS=$(D1_CHECKS)

# A cell on a count's outputs that also drives a scan input is moved onto
# the error count's one-error event in a copy of the netlist, which must not
# shift.
d1-scan-shift-bad: d1-scan-shift
	@rm -rf $(D1_CHECKS)/scan_shift_moved
	@mkdir -p $(D1_CHECKS)/scan_shift_moved
	@cell=$$(awk 'NR == 1 { print $$1 }' $(D1_REPORTS)/scan_shared.txt); \
	net=$$(awk '$$1 == "one_error" { print $$2 }' $(D1_REPORTS)/nets.txt); \
	test -n "$$cell" -a -n "$$net" || { echo "no scan-shared cell or clear net in the change's reports"; exit 1; }; \
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    new, count = re.subn(r"(\s" + re.escape(sys.argv[3]) + r"\s*\(\s*\.A\()[^)]*\)", r"\g<1>" + sys.argv[4] + ")", text); \
	    sys.exit("cell not found") if count != 1 else open(sys.argv[2], "w").write(new)' \
	    $(D1_CHECKS)/scan_shift/$(TOP).v $(D1_CHECKS)/scan_shift_moved/$(TOP).v $$cell $$net; \
	echo "$$cell moved onto $$net"
	@if python3 scripts/scan_shift.py $(D1_CHECKS)/scan_shift_moved/$(TOP).v $(D1_CHECKS)/scan_shift_moved \
	    --report $(D0)/place/place.log > $(D1_CHECKS)/scan_shift_moved/trace.log; then \
	    if $(call run_sim,$(D1_CHECKS)/scan_shift_moved/files.f,scan_shift_tb,$(D1_CHECKS)/scan_shift_moved/sim.log,$(SIM_GATE_OPTIONS)); \
	    then echo "the moved scan cell shifted"; exit 1; fi; \
	    grep -E '^chain .* [1-9][0-9]* mismatches' $(D1_CHECKS)/scan_shift_moved/sim.log; \
	else grep -E 'is cut' $(D1_CHECKS)/scan_shift_moved/trace.log || { cat $(D1_CHECKS)/scan_shift_moved/trace.log; exit 1; }; fi
	@echo "moved scan cell rejected as expected"

d1-own-checks: d1-eco-check d1-eco-check-bad d1-xor-check d1-spares-left d1-spares-left-bad d1-scan-shift d1-scan-shift-bad
	$(MAKE) d1-xcheck

# ----------------------------------------------------------------------------
# D1 lockstep bench
# ----------------------------------------------------------------------------
# D0's RTL runs beside D1's on the same inputs, and every output is compared
# in every cycle of both clocks. D0 drives the bench, whose scoreboard keeps
# D0's rule for the status word. The two event counts of a report's W beat
# are the only bits allowed to differ, and the bench derives D1's from D0's
# counts at consecutive reports. D0's modules are renamed with a prefix in a
# copy, so that both sets compile together. Each run prints one verdict
# line, and a run without one fails.
.PHONY: d1-lockstep d1-lockstep-bad d1-lockstep-d0

D1_LOCKSTEP        := $(BUILD)/d1_lockstep
D1_LOCKSTEP_TOP    := d1_lockstep_tb
D1_LOCKSTEP_PERIOD := $(shell python3 -c 'import json; print(json.load(open("d1/hoiho_ctw_d1.json"))["clocks"][0]["period_ns"])')
D1_LOCKSTEP_D1_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("d1/hoiho_ctw_d1.json"))["files"]))')
D1_LOCKSTEP_D0_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("d0/hoiho_ctw_d0.json"))["files"]))')
D1_LOCKSTEP_BENCH  := $(filter-out %/hoiho_ctw_tb.sv,\
                      $(shell python3 -c 'import json; print(" ".join(json.load(open("d0/hoiho_ctw_d0.json"))["bench"]["files"]))'))
D1_LOCKSTEP_MODELS := $(patsubst tb/%,$(D0_SRC)/tb/%,$(sort $(wildcard tb/models/*.sv)))
D1_LOCKSTEP_TESTS  := tests/d1_lockstep_pair.sv tests/d1_lockstep_memory.sv tests/d0_lockstep_requester.sv \
                      tests/d1_lockstep_tb.sv

# Runs as TEST:SEED
D1_LOCKSTEP_RUNS := locked_traffic:1 random:1 random:2 random:3 random:4 random:5 random:6 \
                    reset_sweep:1 reset_sweep:2 saturation:7

# $(call d1_lockstep_files,LIST,D1_RTL)
d1_lockstep_files = printf '%s\n' $(D1_LOCKSTEP_BENCH) $(D1_LOCKSTEP_MODELS) $(2) \
	$(addprefix $(D1_LOCKSTEP)/d0_rtl/,$(notdir $(D1_LOCKSTEP_D0_RTL))) $(D1_LOCKSTEP_TESTS) > $(1)

# $(call d1_lockstep_run,LIST,LOG,TEST,SEED)
# Leaves the simulator's exit status in status and the run's verdict line,
# or a line of its own when the run left none, in line, and prints the line
# with the wall time.
d1_lockstep_run = start=$$(date +%s%N); \
	if $(call run_sim,$(1),$(D1_LOCKSTEP_TOP),$(2),+test=$(3) +seed=$(4) +period_ns=$(D1_LOCKSTEP_PERIOD)); \
	    then status=0; else status=$$?; fi; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	line=$$(grep -E '^LOCKSTEP (PASS|FAIL) ' $(2) | tail -1 || true); \
	line=$${line:-LOCKSTEP NONE $(3) seed $(4): no verdict line}; \
	printf '%s, exit %d, %d.%d s\n' "$$line" $$status $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100))

d1-lockstep-d0: $(D0_SRC)/applied $(D1_SRC)/applied
	@rm -rf $(D1_LOCKSTEP)/d0_rtl
	@python3 scripts/prefix_modules.py --prefix d0_ --out $(D1_LOCKSTEP)/d0_rtl $(D1_LOCKSTEP_D0_RTL)

d1-lockstep: d1-lockstep-d0
	@$(call d1_lockstep_files,$(D1_LOCKSTEP)/files.f,$(D1_LOCKSTEP_D1_RTL))
	@failed=0; \
	for run in $(D1_LOCKSTEP_RUNS); do \
	    test=$${run%%:*}; seed=$${run##*:}; log=$(D1_LOCKSTEP)/$${test}_$${seed}.log; \
	    $(call d1_lockstep_run,$(D1_LOCKSTEP)/files.f,$$log,$$test,$$seed); \
	    if [[ "$$line" != "LOCKSTEP PASS "* || $$status -ne 0 ]]; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "D1 lockstep bench failed, logs in $(D1_LOCKSTEP)"; exit 1; fi

# Each bad copy of D1 breaks one half of the change and must fail with its
# own mismatch in a report's W data. The drop count's gate without the
# capture term never clocks the clear, so the count keeps running from the
# last core reset. The error count that is cleared at a capture loses the
# capture cycle's errors, so the next report shows fewer than D0's counts.
D1_LOCKSTEP_BAD_DROP_CASE   := d1_drop_gate_no_capture
D1_LOCKSTEP_BAD_DROP_RUN    := random:1
D1_LOCKSTEP_BAD_DROP_FAULT  := MISMATCH axi_wdata report drops core_clk cycle [0-9]+: D0 [0-9]+, previous report [0-9]+, D1 [0-9]+, expected [0-9]+
D1_LOCKSTEP_BAD_ERROR_CASE  := d1_capture_errors_lost
D1_LOCKSTEP_BAD_ERROR_RUN   := random:1
D1_LOCKSTEP_BAD_ERROR_FAULT := MISMATCH axi_wdata report errors core_clk cycle [0-9]+: D0 [0-9]+, previous report [0-9]+, D1 [0-9]+, expected [0-9]+

# $(call d1_lockstep_bad,CASE,RUN,FAULT)
define d1_lockstep_bad
	@rm -rf $(D1_LOCKSTEP)/bad_$(1)
	@mkdir -p $(D1_LOCKSTEP)/bad_$(1)
	@cp -r $(D1_SRC)/rtl $(D1_LOCKSTEP)/bad_$(1)/rtl
	@patch -s -p1 -F 0 --no-backup-if-mismatch -d $(D1_LOCKSTEP)/bad_$(1) < tests/cases/$(1).patch \
	    || { echo "tests/cases/$(1).patch does not apply"; exit 1; }
	@$(call d1_lockstep_files,$(D1_LOCKSTEP)/bad_$(1)/files.f,$(patsubst $(D1_SRC)/rtl/%,$(D1_LOCKSTEP)/bad_$(1)/rtl/%,$(D1_LOCKSTEP_D1_RTL)))
	@echo "tests/cases/$(1).patch:"
	@log=$(D1_LOCKSTEP)/bad_$(1)/sim.log; \
	$(call d1_lockstep_run,$(D1_LOCKSTEP)/bad_$(1)/files.f,$$log,$(firstword $(subst :, ,$(2))),$(lastword $(subst :, ,$(2)))); \
	if [[ "$$line" != "LOCKSTEP FAIL "* || $$status -eq 0 ]]; then echo "the D1 copy of $(1).patch passed"; exit 1; fi; \
	grep -Em1 '$(3)' $$log || { echo "missed: $(3)"; grep -E 'MISMATCH|ERROR' $$log | head -20; exit 1; }
endef

d1-lockstep-bad: d1-lockstep-d0
	$(call d1_lockstep_bad,$(D1_LOCKSTEP_BAD_DROP_CASE),$(D1_LOCKSTEP_BAD_DROP_RUN),$(D1_LOCKSTEP_BAD_DROP_FAULT))
	$(call d1_lockstep_bad,$(D1_LOCKSTEP_BAD_ERROR_CASE),$(D1_LOCKSTEP_BAD_ERROR_RUN),$(D1_LOCKSTEP_BAD_ERROR_FAULT))
	@echo "D1 copies without the drop gate's capture term or with the capture cycle's errors lost rejected as expected"

# ----------------------------------------------------------------------------
# Hold at the fast corner, flow session against sign-off
# ----------------------------------------------------------------------------
# Each session reads D0's routed database as the routing stage does, or with
# one change or two: the fast corner alone, sign-off's SPEF, sign-off's copy
# of the sequential libraries, parasitics ahead of the constraints. c0_flow
# reads C0's database as its routing stage does. A session without its
# endpoint table fails.
.PHONY: hold-compare hold-compare-bad hold-buffers

HOLD_COMPARE     := $(BUILD)/hold_compare
HOLD_SIGNOFF     := $(BUILD)/signoff/$(TOP)_d0
HOLD_SEQ_SIGNOFF := $(HOLD_SIGNOFF)/liberty$(PLATFORM_DIR)/lib/NLDM
HOLD_SETTINGS    := GRADE_SETTINGS="flow/settings_c0.tcl flow/settings_d0.tcl"

# Session name, then its variables beside the database
HOLD_SESSIONS := \
	flow:HOLD_CORNERS="slow~fast" \
	fast:HOLD_CORNERS=fast \
	flow_spef:HOLD_CORNERS="slow~fast"~HOLD_SPEF=$(HOLD_SIGNOFF)/parasitics \
	fast_spef:HOLD_CORNERS=fast~HOLD_SPEF=$(HOLD_SIGNOFF)/parasitics \
	fast_spef_seq:HOLD_CORNERS=fast~HOLD_SPEF=$(HOLD_SIGNOFF)/parasitics~HOLD_SEQ_LIBS=$(HOLD_SEQ_SIGNOFF) \
	fast_spef_first:HOLD_CORNERS=fast~HOLD_SPEF=$(HOLD_SIGNOFF)/parasitics~HOLD_PARASITICS_FIRST=1 \
	flow_first:HOLD_CORNERS="slow~fast"~HOLD_PARASITICS_FIRST=1 \
	flow_spef_first:HOLD_CORNERS="slow~fast"~HOLD_SPEF=$(HOLD_SIGNOFF)/parasitics~HOLD_PARASITICS_FIRST=1 \
	c0_flow:HOLD_CORNERS="slow~fast"~HOLD_DB=$(C0)/route/$(TOP).odb~GRADE_SETTINGS=flow/settings_c0.tcl

hold_session_name = $(firstword $(subst :, ,$(1)))
hold_session_vars = $(subst ~, ,$(patsubst $(call hold_session_name,$(1)):%,%,$(1)))

$(HOLD_COMPARE)/%: NUM_CORES := 4
hold-compare: $(foreach session,$(HOLD_SESSIONS),$(HOLD_COMPARE)/$(call hold_session_name,$(session))/endpoints.tsv)

# Endpoints reported in full: sign-off's 30 worst at FF in function, and its
# 10 worst at the D pins of the AXI4 R edge registers
$(HOLD_COMPARE)/endpoints.txt: $(HOLD_SIGNOFF)/timing/func/FF/sta.tsv
	@mkdir -p $(@D)
	awk -F'\t' '$$1 == "slack" && $$2 == "min" && $$3 == "hold"' $< | sort -t$$'\t' -k5,5g > $@.all
	{ awk 'NR <= 30' $@.all; awk -F'\t' '$$6 ~ /^u_axi_read\.edge_.*\/D$$/ && ++count <= 10' $@.all; } | cut -f6 | awk '!seen[$$0]++' > $@
	@rm $@.all
	@test $$(wc -l < $@) -ge 30 || { echo "$@: too few endpoints"; exit 1; }

define hold_session_rule
$(HOLD_COMPARE)/$(call hold_session_name,$(1))/endpoints.tsv: $(D0)/route/$(TOP).odb flow/hold_compare.tcl $(SETTINGS) $(SDC_FILES) \
                                                              $(HOLD_COMPARE)/endpoints.txt
	@rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call run_layout,flow/hold_compare.tcl,$$(@D)/session.log,$(HOLD_SETTINGS) HOLD_DB=$(D0)/route/$(TOP).odb \
	    HOLD_OUT=$$(@D) HOLD_ENDPOINTS=$(HOLD_COMPARE)/endpoints.txt $(call hold_session_vars,$(1))) \
	    || { tail -20 $$(@D)/session.log; exit 1; }
	@grep -q '^hold endpoints: [1-9]' $$(@D)/session.log || { echo "$$(@D): no hold endpoints"; exit 1; }
	@test -s $$@ || { echo "$$@ is empty"; exit 1; }
	@grep '^hold endpoints' $$(@D)/session.log
endef
$(foreach session,$(HOLD_SESSIONS),$(eval $(call hold_session_rule,$(session))))

# A session with an unknown corner set must fail.
hold-compare-bad: NUM_CORES := 4
hold-compare-bad:
	@rm -rf $(HOLD_COMPARE)/bad && mkdir -p $(HOLD_COMPARE)/bad
	@if $(call run_layout,flow/hold_compare.tcl,$(HOLD_COMPARE)/bad/session.log,$(HOLD_SETTINGS) \
	    HOLD_DB=$(D0)/route/$(TOP).odb HOLD_OUT=$(HOLD_COMPARE)/bad HOLD_CORNERS=typical); then \
	    echo "hold compare accepted an unknown corner set"; exit 1; \
	else echo "hold compare rejected an unknown corner set as expected"; fi

# Hold buffers of D0 and C0 by the endpoint class that they reach
hold-buffers: NUM_CORES := 4
hold-buffers: $(HOLD_COMPARE)/buffers_d0.txt $(HOLD_COMPARE)/buffers_c0.txt
	@join -t$$'\t' -a1 -a2 -e 0 -o 0,1.2,2.2 $(HOLD_COMPARE)/buffers_d0.txt $(HOLD_COMPARE)/buffers_c0.txt \
	    | sort -t$$'\t' -k2,2nr | awk -F'\t' 'BEGIN { printf "%-40s %8s %8s\n", "class", "D0", "C0" } \
	    { printf "%-40s %8d %8d\n", $$1, $$2, $$3 }'

$(HOLD_COMPARE)/buffers_%.txt: $(BUILD)/%/route/$(TOP).odb flow/hold_compare.tcl $(SETTINGS)
	@mkdir -p $(HOLD_COMPARE)/buffers_$*
	$(call run_layout,flow/hold_compare.tcl,$(HOLD_COMPARE)/buffers_$*/session.log,$(HOLD_SETTINGS) HOLD_TASK=buffers \
	    HOLD_DB=$< HOLD_OUT=$(HOLD_COMPARE)/buffers_$*) || { tail -20 $(HOLD_COMPARE)/buffers_$*/session.log; exit 1; }
	@grep -q '^hold buffers: [1-9]' $(HOLD_COMPARE)/buffers_$*/session.log || { echo "no hold buffers in $<"; exit 1; }
	cut -f3 $(HOLD_COMPARE)/buffers_$*/buffers.tsv | sort | uniq -c | awk '{ count = $$1; $$1 = ""; sub(/^ /, ""); print $$0 "\t" count }' \
	    | sort -t$$'\t' -k1,1 > $@

# ----------------------------------------------------------------------------
# Chain release while the free list is drawn
# ----------------------------------------------------------------------------
# The extra bench of D0's and D1's sign-off configurations runs on each
# stepping's own sources, and on a copy of each with mutant 98 of D0's draw
# (the release term dropped from the free list's gate), which must fail with
# the bench's own error line.
.PHONY: release-wrap release-wrap-bad

RELEASE_WRAP        := $(BUILD)/release_wrap
RELEASE_WRAP_TOP    := d0_release_wrap_tb
RELEASE_WRAP_TESTS  := release_early release_wrap
RELEASE_WRAP_MUTANT := tests/cases/d0_mutant_98.patch
RELEASE_WRAP_FAULT  := ERROR [^:]+: released chain of tile [0-9a-f]+ \(segments [0-9 ]+\) not stored again within [0-9]+ segments
RELEASE_WRAP_PERIOD := $(shell python3 -c 'import json; print(json.load(open("d0/hoiho_ctw_d0.json"))["clocks"][0]["period_ns"])')

# $(call release_wrap_json,STEPPING,KEY) lists the RTL ("files") or the bench
# ("bench") of a stepping's design description.
release_wrap_json = $(shell python3 -c 'import json; d = json.load(open("$(1)/hoiho_ctw_$(1).json")); \
	print(" ".join(d["files"] if "$(2)" == "files" else d["bench"]["files"]))')

# $(call release_wrap_files,LIST,STEPPING,RTL_DIR)
release_wrap_files = printf '%s\n' $(filter-out %/hoiho_ctw_tb.sv,$(call release_wrap_json,$(2),bench)) \
	$(patsubst tb/%,$(BUILD)/$(2)/src/tb/%,$(sort $(wildcard tb/models/*.sv))) \
	$(patsubst $(BUILD)/$(2)/src/rtl/%,$(3)/%,$(call release_wrap_json,$(2),files)) \
	tests/$(RELEASE_WRAP_TOP).sv > $(1)

# $(call release_wrap_run,LIST,LOG,TEST,NAME)
# Leaves the simulator's exit status in status and the bench's verdict line,
# or a line of its own when the run left none, in line, and prints the line
# with the wall time.
release_wrap_run = start=$$(date +%s%N); \
	if $(call run_sim,$(1),$(RELEASE_WRAP_TOP),$(2),+test=$(3) +period_ns=$(RELEASE_WRAP_PERIOD)); \
	    then status=0; else status=$$?; fi; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	line=$$(grep -E '^BENCH (PASS|FAIL)$$' $(2) | tail -1 || true); \
	line=$${line:-BENCH NONE}; \
	printf '%-4s %-14s %s, exit %d, %d.%d s\n' $(4) $(3) "$$line" $$status $$((milliseconds / 1000)) \
	    $$((milliseconds % 1000 / 100))

# $(call release_wrap_pass,STEPPING)
define release_wrap_pass
	@mkdir -p $(RELEASE_WRAP)/$(1)
	@$(call release_wrap_files,$(RELEASE_WRAP)/$(1)/files.f,$(1),$(BUILD)/$(1)/src/rtl)
	@failed=0; \
	for test in $(RELEASE_WRAP_TESTS); do \
	    log=$(RELEASE_WRAP)/$(1)/$$test.log; \
	    $(call release_wrap_run,$(RELEASE_WRAP)/$(1)/files.f,$$log,$$test,$(1)); \
	    grep -E 'ERROR|stored again|free segments' $$log | head -8 | sed 's/^/    /'; \
	    if [[ "$$line" != "BENCH PASS" || $$status -ne 0 ]] || grep -q 'ERROR' $$log; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "release bench failed on $(1), logs in $(RELEASE_WRAP)/$(1)"; exit 1; fi
endef

# $(call release_wrap_bad,STEPPING)
define release_wrap_bad
	@rm -rf $(RELEASE_WRAP)/bad_$(1)
	@mkdir -p $(RELEASE_WRAP)/bad_$(1)
	@cp -r $(BUILD)/$(1)/src/rtl $(RELEASE_WRAP)/bad_$(1)/rtl
	@patch -s -p1 -F 0 --no-backup-if-mismatch -d $(RELEASE_WRAP)/bad_$(1) < $(RELEASE_WRAP_MUTANT) \
	    || { echo "$(RELEASE_WRAP_MUTANT) does not apply to $(1)"; exit 1; }
	@if cmp -s $(BUILD)/$(1)/src/rtl/ctw_allocator.sv $(RELEASE_WRAP)/bad_$(1)/rtl/ctw_allocator.sv; then \
	    echo "$(RELEASE_WRAP_MUTANT) changed nothing on $(1)"; exit 1; fi
	@$(call release_wrap_files,$(RELEASE_WRAP)/bad_$(1)/files.f,$(1),$(RELEASE_WRAP)/bad_$(1)/rtl)
	@for test in $(RELEASE_WRAP_TESTS); do \
	    log=$(RELEASE_WRAP)/bad_$(1)/$$test.log; \
	    $(call release_wrap_run,$(RELEASE_WRAP)/bad_$(1)/files.f,$$log,$$test,$(1)); \
	    if [[ "$$line" == "BENCH NONE" ]]; then \
	        echo "the $(1) copy with mutant 98 left no verdict in $$test, see $$log"; exit 1; fi; \
	    if [[ "$$line" != "BENCH FAIL" || $$status -eq 0 ]]; then \
	        echo "the $(1) copy with mutant 98 passed $$test"; exit 1; fi; \
	    grep -Em1 '$(RELEASE_WRAP_FAULT)' $$log | sed 's/^/    /' \
	        || { echo "missed on $(1) $$test: $(RELEASE_WRAP_FAULT)"; grep -E 'ERROR' $$log | head -10; exit 1; }; \
	done
endef

release-wrap: $(D0_SRC)/applied $(D1_SRC)/applied
	$(call release_wrap_pass,d0)
	$(call release_wrap_pass,d1)

release-wrap-bad: $(D0_SRC)/applied $(D1_SRC)/applied
	$(call release_wrap_bad,d0)
	$(call release_wrap_bad,d1)
	@echo "mutant 98 caught on D0 and D1"

# ----------------------------------------------------------------------------
# D1 wiring against D0
# ----------------------------------------------------------------------------
# Every net whose routed wiring differs between the final DEFs of D0 and D1,
# against the nets that the change itself routed again (both ends of every
# moved pin in the change's report). A net outside that list is printed and
# kept in the record, so status 1 of the script is a result here and only
# status 2 (an unreadable DEF) fails.
# The layouts and the change's report are read where they lie and are never
# prerequisites, so that these rules cannot start the layout flow again.
.PHONY: d1-wire-diff d1-wire-diff-bad d1-wire-inputs

D1_WIRE_DIFF := $(D1)/wire_diff
D1_WIRE_OLD  := $(D0)/final/$(TOP).def
D1_WIRE_NEW  := $(D1_FINAL)/$(TOP).def
D1_SPARES    := $(D1_REPORTS)/spares.rpt

d1-wire-inputs:
	@for file in $(D1_WIRE_OLD) $(D1_WIRE_NEW) $(D1_SPARES); do \
	    test -s $$file || { echo "missing $$file"; exit 1; }; done

$(D1_WIRE_DIFF)/touched.txt: | d1-wire-inputs
	@mkdir -p $(@D)
	awk '/^  [^ ]+  [^ ]+  [^ ]+$$/ { print $$2; print $$3 }' $(D1_SPARES) | sort -u > $@
	@test -s $@ || { echo "no moved pins in $(D1_SPARES)"; exit 1; }

$(D1_WIRE_DIFF)/diff.txt: scripts/def_wire_diff.py $(D1_WIRE_DIFF)/touched.txt
	@if python3 scripts/def_wire_diff.py $(D1_WIRE_OLD) $(D1_WIRE_NEW) \
	    --expect $(D1_WIRE_DIFF)/touched.txt --all-words --out $@.part; then :; \
	    else status=$$?; [ $$status -le 1 ] || exit 1; fi
	@mv $@.part $@

$(D1_WIRE_DIFF)/other_nets.txt: $(D1_WIRE_DIFF)/diff.txt
	awk '/^outside the expected list/ { take = 1; next } /^expected but unchanged/ { take = 0 } take { print $$1 }' $< > $@

d1-wire-diff: $(D1_WIRE_DIFF)/diff.txt $(D1_WIRE_DIFF)/other_nets.txt
	@grep -E '^(nets with|outside|expected|  )' $<

# Three copies of D0's DEF: unchanged, with one point of one net moved by a
# track, and with a word that is no wiring. The first must list no net, the
# second exactly that net, and the third must end with status 2.
WIRE_DIFF_NET := _00001_

d1-wire-diff-bad: scripts/def_wire_diff.py $(D1_WIRE_DIFF)/touched.txt
	@mkdir -p $(D1_WIRE_DIFF)
	@awk -v net='$(WIRE_DIFF_NET)' '$$1 == "-" && $$2 == net { take = 1 } \
	    take && /ROUTED M3/ { sub(/\( [0-9]+ /, "( 217341 "); take = 0 } { print }' \
	    $(D1_WIRE_OLD) > $(D1_WIRE_DIFF)/moved.def
	@awk -v net='$(WIRE_DIFF_NET)' '$$1 == "-" && $$2 == net { take = 1 } \
	    take && /ROUTED M3/ { sub(/ROUTED M3 \(/, "ROUTED M3 ?? ("); take = 0 } { print }' \
	    $(D1_WIRE_OLD) > $(D1_WIRE_DIFF)/garbled.def
	@python3 scripts/def_wire_diff.py $(D1_WIRE_OLD) $(D1_WIRE_OLD) > $(D1_WIRE_DIFF)/same.log
	@grep -qx 'nets with changed wiring: 0 of [0-9]*' $(D1_WIRE_DIFF)/same.log \
	    || { echo "a DEF differs from itself"; cat $(D1_WIRE_DIFF)/same.log; exit 1; }
	@echo '$(WIRE_DIFF_NET)' > $(D1_WIRE_DIFF)/moved_expect.txt
	@if python3 scripts/def_wire_diff.py $(D1_WIRE_OLD) $(D1_WIRE_DIFF)/moved.def \
	    --expect $(D1_WIRE_DIFF)/moved_expect.txt > $(D1_WIRE_DIFF)/moved.log; then :; else \
	    echo "the moved point gave status $$?"; cat $(D1_WIRE_DIFF)/moved.log; exit 1; fi
	@grep -q '^$(WIRE_DIFF_NET) .* same pins ' $(D1_WIRE_DIFF)/moved.log \
	    && grep -qx 'nets with changed wiring: 1 of [0-9]*' $(D1_WIRE_DIFF)/moved.log \
	    || { echo "the moved point was not listed alone"; cat $(D1_WIRE_DIFF)/moved.log; exit 1; }
	@if python3 scripts/def_wire_diff.py $(D1_WIRE_OLD) $(D1_WIRE_DIFF)/moved.def \
	    --expect $(D1_WIRE_DIFF)/touched.txt --all-words > /dev/null 2>&1; then \
	    echo "a net outside the list passed"; exit 1; fi
	@if python3 scripts/def_wire_diff.py $(D1_WIRE_OLD) $(D1_WIRE_DIFF)/garbled.def \
	    > /dev/null 2> $(D1_WIRE_DIFF)/garbled.log; then status=0; else status=$$?; fi; \
	    [ $$status -eq 2 ] || { echo "the unreadable wiring gave status $$status"; exit 1; }
	@grep -q "cannot read '??'" $(D1_WIRE_DIFF)/garbled.log || { cat $(D1_WIRE_DIFF)/garbled.log; exit 1; }
	@rm -f $(D1_WIRE_DIFF)/moved.def $(D1_WIRE_DIFF)/garbled.def
	@echo "moved wire flagged and unreadable wiring rejected as expected"

# ----------------------------------------------------------------------------
# D1 change picture
# ----------------------------------------------------------------------------
# The same region of D0 and D1, with the used spares and the change's nets
# highlighted. The region holds the change's spares and the count registers.
# Highlights are drawn only in the viewer's own mode, so the picture runs
# with -gui under the offscreen platform.
.PHONY: d1-picture

D1_PICTURE      := $(D1)/picture
D1_PICTURE_AREA ?= 120 8 210 64
D1_PICTURE_DOC  := doc/hoiho_ctw_d1_change.png

$(D1_PICTURE)/cells.txt: | d1-wire-inputs
	@mkdir -p $(@D)
	awk '($$1 == "drop" || $$1 == "error") && $$2 ~ /^spare_c/ { print $$2 }' $(D1_SPARES) > $@
	@test -s $@ || { echo "no used spares in $(D1_SPARES)"; exit 1; }

$(D1_PICTURE)/d0.png: PICTURE_DEF = $(D1_WIRE_OLD)
$(D1_PICTURE)/d1.png: PICTURE_DEF = $(D1_WIRE_NEW)
$(D1_PICTURE)/d0.png $(D1_PICTURE)/d1.png: flow/picture_change.tcl $(D1_PICTURE)/cells.txt \
        $(D1_WIRE_DIFF)/touched.txt $(D1_WIRE_DIFF)/other_nets.txt
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) NUM_CORES=$(NUM_CORES) QT_QPA_PLATFORM=offscreen \
	    PICTURE_DEF=$(PICTURE_DEF) PICTURE_AREA="$(D1_PICTURE_AREA)" PICTURE_WIDTH=1000 PICTURE_IMAGE=$@ \
	    PICTURE_CELLS=$(D1_PICTURE)/cells.txt PICTURE_NETS=$(D1_WIRE_DIFF)/touched.txt \
	    PICTURE_OTHER_NETS=$(D1_WIRE_DIFF)/other_nets.txt \
	    openroad -no_splash -gui -exit flow/picture_change.tcl > $(@:.png=.log) 2>&1 \
	    || { tail -20 $(@:.png=.log); exit 1; }

$(D1_PICTURE_DOC): $(D1_PICTURE)/d0.png $(D1_PICTURE)/d1.png
	convert \( $(D1_PICTURE)/d0.png -gravity north -background white -splice 0x60 -font DejaVu-Sans -pointsize 40 -annotate +0+10 D0 \) \
	    \( $(D1_PICTURE)/d1.png -gravity north -background white -splice 0x60 -font DejaVu-Sans -pointsize 40 -annotate +0+10 D1 \) \
	    -bordercolor white -border 10 +append +repage -resize 1000x -colors 256 $@

d1-picture: $(D1_PICTURE_DOC)
	@identify $<

# ----------------------------------------------------------------------------
# Stage delays against sign-off
# ----------------------------------------------------------------------------
# Each session times one corner of D0's routed layout: with the flow's own
# extraction or sign-off's SPEF, and with the timer's default or with each
# input of a gate timed alone. The flow session of a corner picks the sample
# that the other three time again. A session without its tables fails.
.PHONY: stage-compare stage-compare-bad

STAGE_COMPARE  := $(BUILD)/stage_compare
STAGE_SIGNOFF  := $(BUILD)/signoff/$(TOP)_d0
STAGE_SETTINGS := GRADE_SETTINGS="flow/settings_c0.tcl flow/settings_d0.tcl"
STAGE_CORNERS  := slow fast
stage_signoff_corner = $(if $(filter slow,$(1)),SS,FF)
stage_signoff_report = $(foreach side,setup hold,$(STAGE_SIGNOFF)/timing/func/$(call stage_signoff_corner,$(1))/$(side).rpt)
stage_signoff_side   = $(if $(filter slow,$(1)),max,min)

# Sessions of each corner. Those named single time each input of a gate
# alone, and those named spef read sign-off's parasitics.
STAGE_SESSIONS := flow flow_single spef spef_single

stage_session_vars = $(if $(findstring spef,$(1)),STAGE_SPEF=$(STAGE_SIGNOFF)/parasitics) \
	$(if $(findstring single,$(1)),LAYOUT_TIMER=$(LAYOUT_TIMER_HOOK))
stage_session_dirs = $(foreach session,$(STAGE_SESSIONS),$(STAGE_COMPARE)/$(1)_$(session))

$(STAGE_COMPARE)/%: NUM_CORES := 4
stage-compare: $(foreach corner,$(STAGE_CORNERS),$(STAGE_COMPARE)/summary_$(corner).txt)
	@cat $^

# $(call stage_session_rule,CORNER,SESSION)
define stage_session_rule
$(STAGE_COMPARE)/$(1)_$(2)/endpoints.tsv: $(D0)/route/$(TOP).odb flow/stage_compare.tcl $(SETTINGS) \
        $(SDC_FILES) $(call stage_signoff_report,$(1)) $(if $(filter flow,$(2)),,$(STAGE_COMPARE)/$(1)_flow/endpoints.tsv)
	@rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call run_layout,flow/stage_compare.tcl,$$(@D)/session.log,$(STAGE_SETTINGS) STAGE_CORNER=$(1) \
	    STAGE_DB=$(D0)/route/$(TOP).odb STAGE_OUT=$$(@D) STAGE_SIGNOFF_REPORT="$(call stage_signoff_report,$(1))" \
	    $(if $(filter flow,$(2)),,STAGE_SAMPLE=$(STAGE_COMPARE)/$(1)_flow/sample.tsv) \
	    $(call stage_session_vars,$(2))) || { tail -20 $$(@D)/session.log; exit 1; }
	@grep -q '^sample stages: [1-9]' $$(@D)/session.log || { echo "$$(@D): no sample stages"; exit 1; }
	@grep -q '^sign-off stages: [1-9]' $$(@D)/session.log || { echo "$$(@D): no sign-off stages"; exit 1; }
	@grep -q '^endpoints: [1-9]' $$(@D)/session.log || { echo "$$(@D): no endpoints"; exit 1; }
	@test -s $$(@D)/stages.tsv && test -s $(STAGE_COMPARE)/$(1)_flow/sample.tsv && test -s $$@ || { echo "$$(@D): empty tables"; exit 1; }
endef
$(foreach corner,$(STAGE_CORNERS),$(foreach session,$(STAGE_SESSIONS),$(eval $(call stage_session_rule,$(corner),$(session)))))

# Sign-off's worst slack by endpoint, in ps
$(STAGE_COMPARE)/signoff_%.tsv: $(STAGE_SIGNOFF)/timing/func/SS/sta.tsv $(STAGE_SIGNOFF)/timing/func/FF/sta.tsv
	@mkdir -p $(@D)
	awk -F'\t' -v side=$(call stage_signoff_side,$*) '$$1 == "slack" && $$2 == side { slack = 1000 * $$5; \
	    if (!($$6 in worst) || slack < worst[$$6]) worst[$$6] = slack } END { for (pin in worst) printf "%s\t%.2f\n", pin, worst[pin] }' \
	    $(STAGE_SIGNOFF)/timing/func/$(call stage_signoff_corner,$*)/sta.tsv | sort > $@
	@test $$(wc -l < $@) -gt 1000 || { echo "$@: too few endpoints"; exit 1; }

# Stage delay of each session less the flow session's, by group, then the
# sessions' stages of sign-off's reports less sign-off's own figures, then
# each session's worst slack by endpoint less sign-off's, on the cones, the
# other register and macro pins and the ports
define stage_summary_rule
$(STAGE_COMPARE)/summary_$(1).txt: $(addsuffix /endpoints.tsv,$(call stage_session_dirs,$(1))) $(STAGE_COMPARE)/signoff_$(1).tsv
	@{ echo "corner $(1): stage delay of each session less the flow session's (ps)"; \
	  for dir in $(call stage_session_dirs,$(1)); do \
	    awk -F'\t' -v name=$$$$(basename $$$$dir) 'FNR == 1 { next } NR == FNR { base[$$$$2] = $$$$9; next } \
	        { key = $$$$1 " tied=" $$$$5; diff = $$$$9 - base[$$$$2]; count[key]++; sum[key] += diff; \
	          if (!(key in worst) || (diff < 0 ? -diff : diff) > (worst[key] < 0 ? -worst[key] : worst[key])) worst[key] = diff } \
	        END { for (key in count) printf "  %-18s %-24s %4d stages  mean %+7.2f  worst %+7.2f\n", name, key, count[key], sum[key] / count[key], worst[key] }' \
	        $(STAGE_COMPARE)/$(1)_flow/stages.tsv $$$$dir/stages.tsv | sort; \
	  done; \
	  echo "corner $(1): stages of sign-off's report, session less sign-off (ps)"; \
	  for dir in $(call stage_session_dirs,$(1)); do \
	    awk -F'\t' -v name=$$$$(basename $$$$dir) 'FNR == 1 { next } { diff = $$$$9 - $$$$6; count++; sum += diff; \
	        if ((diff < 0 ? -diff : diff) > (worst < 0 ? -worst : worst)) worst = diff } \
	        END { printf "  %-18s %4d stages  mean %+7.2f  worst %+7.2f\n", name, count, sum / count, worst }' $$$$dir/signoff_stages.tsv; \
	  done; \
	  echo "corner $(1): worst slack by endpoint of each session less sign-off's (ps)"; \
	  for dir in $(call stage_session_dirs,$(1)); do \
	    awk -F'\t' -v name=$$$$(basename $$$$dir) 'NR == FNR { signoff[$$$$1] = $$$$2; next } ($$$$1 in signoff) { \
	        if (!($$$$1 in worst) || $$$$2 < worst[$$$$1]) { worst[$$$$1] = $$$$2; cone[$$$$1] = $$$$3 } } \
	        END { for (pin in worst) { key = index(pin, "/") ? (cone[pin] ? "AO32x1/AO332x1 cones" : "other registers") : "ports"; \
	                diff = worst[pin] - signoff[pin]; count[key]++; sum[key] += diff; \
	                if (!(key in high) || diff > high[key]) high[key] = diff; if (!(key in low) || diff < low[key]) low[key] = diff } \
	              for (key in count) printf "  %-18s %-22s %6d ends  mean %+7.2f  from %+7.2f to %+7.2f\n", name, key, count[key], \
	                sum[key] / count[key], low[key], high[key] }' $(STAGE_COMPARE)/signoff_$(1).tsv $$$$dir/endpoints.tsv | sort; \
	  done; } > $$@
endef
$(foreach corner,$(STAGE_CORNERS),$(eval $(call stage_summary_rule,$(corner))))

# A session with an unknown corner must fail.
stage-compare-bad: NUM_CORES := 4
stage-compare-bad:
	@rm -rf $(STAGE_COMPARE)/bad && mkdir -p $(STAGE_COMPARE)/bad
	@if $(call run_layout,flow/stage_compare.tcl,$(STAGE_COMPARE)/bad/session.log,$(STAGE_SETTINGS) \
	    STAGE_DB=$(D0)/route/$(TOP).odb STAGE_OUT=$(STAGE_COMPARE)/bad STAGE_CORNER=typical); then \
	    echo "stage compare accepted an unknown corner"; exit 1; \
	else echo "stage compare rejected an unknown corner as expected"; fi

# ----------------------------------------------------------------------------
# E0 area-recovery stepping
# ----------------------------------------------------------------------------
# E0 takes D1's function into a new base. Its sources are D1's, laid out by
# D0's flow on D0's floorplan and pin order with E0's own settings read last.
# Any target of this file runs for E0 as e0-TARGET in E0's own build folder,
# and as el0-TARGET for the reference layout EL0, the same sources under D0's
# settings alone.
.PHONY: e0-src

E0         := $(BUILD)/e0
E0_SRC     := $(E0)/src
E0_PATCHES := $(D1_PATCHES)
E0_GRADE   := flow/settings_c0.tcl flow/settings_d0.tcl e0/settings_e0.tcl
EL0        := $(BUILD)/e0_el0

# E0's floorplan is compared with D0's final one.
E0_REFERENCE_DEF ?= $(D0)/final/$(TOP).def

E0_MAKE_ARGS = --no-print-directory DESIGN_JSON=e0/hoiho_ctw_e0.json FLOORPLAN_SCRIPT=flow/floorplan_c0.tcl \
	PIN_FILE=flow/hoiho_ctw_c0_pins.csv FLOORPLAN_REFERENCE=$(E0_REFERENCE_DEF) \
	MOVED_PIN="(330.820, 106.338), (330.820, 106.284)"
E0_MAKE  = $(MAKE) $(E0_MAKE_ARGS) BUILD=$(E0) GRADE_SETTINGS="$(E0_GRADE)" LAYOUT_TIMER=$(LAYOUT_TIMER_HOOK) \
	DOC_PICTURE=doc/$(TOP)_e0_layout.png
EL0_MAKE = $(MAKE) $(E0_MAKE_ARGS) BUILD=$(EL0) GRADE_SETTINGS="flow/settings_c0.tcl flow/settings_d0.tcl"

# The comparison layout EM1 at the hold class margins measured on E0, as
# em1-TARGET in a folder of its own
EM1      := $(BUILD)/e0_em1
EM1_MAKE = $(MAKE) $(E0_MAKE_ARGS) BUILD=$(EM1) GRADE_SETTINGS="$(E0_GRADE) e0/settings_e0_measured.tcl" \
	LAYOUT_TIMER=$(LAYOUT_TIMER_HOOK)

e0-src: $(E0_SRC)/applied

$(E0)/src.sha: $(A1_INPUTS) $(E0_PATCHES) FORCE
	$(call stamp,$(E0_PATCHES))

$(E0_SRC)/applied: $(E0)/src.sha
	@rm -rf $(E0_SRC)
	@mkdir -p $(E0_SRC)
	@cp -r rtl tb model $(E0_SRC)/
	@for patch in $(E0_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -s -p1 -F 0 --no-backup-if-mismatch -d $(E0_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

e0-%: $(E0_SRC)/applied
	$(E0_MAKE) $*

el0-%: $(E0_SRC)/applied
	$(EL0_MAKE) $*

em1-%: $(E0_SRC)/applied
	$(EM1_MAKE) $*

# The comparison layout EM2, EL4's flow with cells downsized after hold repair
EM2      := $(BUILD)/e0_em2
EM2_MAKE = $(MAKE) $(E0_MAKE_ARGS) BUILD=$(EM2) GRADE_SETTINGS="$(E0_GRADE) e0/settings_e0_downsized.tcl" \
	LAYOUT_TIMER=$(LAYOUT_TIMER_HOOK)

em2-%: $(E0_SRC)/applied
	$(EM2_MAKE) $*

# ----------------------------------------------------------------------------
# F0, the cost-down derivative on 256x128 link banks
# ----------------------------------------------------------------------------
# F0's sources are E0's with F0's patches. It has its own rectangle, macro
# band and pin order, and reads E0's settings ahead of its own. Any target
# of this file runs for F0 as f0-TARGET in F0's own build folder.
.PHONY: f0-src

F0         := $(BUILD)/f0
F0_SRC     := $(F0)/src
F0_PATCHES := $(E0_PATCHES) $(sort $(wildcard f0/*.patch))
F0_GRADE   := $(E0_GRADE) f0/settings_f0.tcl

# F0's model of the 256x128 macro stands in the bench runs for the locked one.
F0_BENCH_MODELS := $(filter-out tb/models/fakeram_256x128.sv,$(sort $(wildcard tb/models/*.sv))) \
	f0/models/f0_link_probe_pkg.sv f0/models/fakeram_256x128.sv

F0_MAKE_ARGS = --no-print-directory DESIGN_JSON=f0/hoiho_ctw_f0.json FLOORPLAN_SCRIPT=flow/floorplan_f0.tcl \
	PIN_FILE=f0/hoiho_ctw_f0_pins.csv BENCH_MODELS="$(F0_BENCH_MODELS)"
F0_MAKE = $(MAKE) $(F0_MAKE_ARGS) BUILD=$(F0) GRADE_SETTINGS="$(F0_GRADE)" LAYOUT_TIMER=$(LAYOUT_TIMER_HOOK) \
	DOC_PICTURE=doc/$(TOP)_f0_layout.png

f0-src: $(F0_SRC)/applied

$(F0)/src.sha: $(A1_INPUTS) $(F0_PATCHES) FORCE
	$(call stamp,$(F0_PATCHES))

$(F0_SRC)/applied: $(F0)/src.sha
	@rm -rf $(F0_SRC)
	@mkdir -p $(F0_SRC)
	@cp -r rtl tb model $(F0_SRC)/
	@for patch in $(F0_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -s -p1 -F 0 --no-backup-if-mismatch -d $(F0_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

f0-%: $(F0_SRC)/applied
	$(F0_MAKE) $*

# F0's SRAM gates, each macro's clock arrival beside E0's
.PHONY: f0-clock-gate-table f0-scan-checks f0-cell-area
f0-clock-gate-table:
	$(MAKE) e0-clock-gates f0-clock-gates
	python3 scripts/clock_gate_table.py $(addprefix $(F0)/route/reports/gates_,slow.tsv fast.tsv) \
	    $(addprefix $(E0)/route/reports/gates_,slow.tsv fast.tsv) > $(F0)/route/reports/clock_gates.rpt \
	    || { cat $(F0)/route/reports/clock_gates.rpt; exit 1; }
	@cat $(F0)/route/reports/clock_gates.rpt

# F0's SRAM gate table with sign-off's parasitics at SS and FF, from the
# output folder of the sign-off run that F0_SPEF_DIR names, against the
# table of the layout tool's own extraction
.PHONY: f0-clock-gate-table-spef
F0_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)_f0/parasitics

f0-clock-gate-table-spef:
	$(MAKE) f0-clock-gates
	$(F0_MAKE) clock-gates-spef GATE_SPEF_DIR=$(F0_SPEF_DIR)
	python3 scripts/clock_gate_table.py $(addprefix $(F0)/route/reports/spef/gates_,slow.tsv fast.tsv) \
	    $(addprefix $(F0)/route/reports/gates_,slow.tsv fast.tsv) > $(F0)/route/reports/spef/clock_gates.rpt \
	    || { cat $(F0)/route/reports/spef/clock_gates.rpt; exit 1; }
	@cat $(F0)/route/reports/spef/clock_gates.rpt

# F0's chains, scan ports, chain ends and cell area, as E0's, with E0's
# routed chains as the reference. The links are timed with F0's settings,
# whose wire estimates the restitch used, and held to F0's grouping step.
F0_STITCH_STEP := $(shell awk '$$1 == "set" && $$2 == "scan_arrival_step" { step = $$3 } END { print step }' $(SETTINGS) $(F0_GRADE))
F0_AREA_FIGURE := $(shell awk -F, '$$1 == "$(TOP)_f0" && $$2 == "cell_area_um2" { print $$3 }' runs/signoff.csv)

f0-scan-checks: $(F0_SRC)/applied
	@test -n "$(F0_STITCH_STEP)" || { echo "no scan_arrival_step in F0's settings"; exit 1; }
	$(MAKE) E0_CHECK_SETTINGS="$(F0_GRADE)" e0-chain-order e0-chain-order-bad CHAIN_ORDER_DB=$(F0)/cts/$(TOP)_stitched.odb CHAIN_ORDER_STEP=$(F0_STITCH_STEP) \
	    E0_CHECKS=$(F0)/checks/stitched
	$(MAKE) E0_CHECK_SETTINGS="$(F0_GRADE)" e0-chain-order CHAIN_ORDER_DB=$(F0)/route/$(TOP).odb CHAIN_ORDER_REFERENCE=$(E0)/route/$(TOP).odb \
	    E0_CHECKS=$(F0)/checks/routed
	$(MAKE) E0_CHECK_SETTINGS="$(F0_GRADE)" e0-scan-ports e0-scan-ports-bad SCAN_PORTS_DB=$(F0)/cts/$(TOP).odb E0_CHECKS=$(F0)/checks/cts
	$(MAKE) E0_CHECK_SETTINGS="$(F0_GRADE)" e0-scan-ports SCAN_PORTS_DB=$(F0)/route/$(TOP).odb E0_CHECKS=$(F0)/checks/routed
	$(MAKE) E0_CHECK_SETTINGS="$(F0_GRADE)" e0-chain-ends e0-chain-ends-bad CHAIN_ENDS_DB=$(F0)/route/$(TOP).odb CHAIN_ENDS_CONFIG=signoff/$(TOP)_f0.toml \
	    E0_CHECKS=$(F0)/checks/routed
	$(MAKE) f0-cell-area
	$(MAKE) cell-area-classes-bad AREA_DEF=$(F0)/final/$(TOP).def AREA_FIGURE=$(F0_AREA_FIGURE) \
	    AREA_SETTINGS="$(SETTINGS) $(F0_GRADE)" E0_CHECKS=$(F0)/checks/final

f0-cell-area: $(F0)/final/$(TOP).def
	@test -n "$(F0_AREA_FIGURE)" || { echo "runs/signoff.csv holds no cell area of $(TOP)_f0"; exit 1; }
	@mkdir -p $(F0)/checks/final
	python3 scripts/cell_area_classes.py $< $(SETTINGS) $(F0_GRADE) --figure $(F0_AREA_FIGURE) \
	    | tee $(F0)/checks/final/cell_area.txt

# The path classes on F0's placed database with a link bank pattern that
# names no instance must stop, not report the hop loop as empty.
.PHONY: f0-hop-loop-bad
F0_HOP_BAD := $(F0)/checks/hop_loop_bad

f0-hop-loop-bad: $(F0_SRC)/applied
	@mkdir -p $(F0_HOP_BAD)
	@if $(F0_MAKE) --no-print-directory -s place > /dev/null && $(call run_layout,flow/report_paths.tcl,$(F0_HOP_BAD)/paths.log,\
	    PATH_CORNER=slow PATH_DB=$(F0)/place/$(TOP).odb PATH_REPORT=$(F0_HOP_BAD)/paths.rpt \
	    GRADE_SETTINGS="$(F0_GRADE) tests/cases/link_bank_pattern_bad.tcl"); then \
	    echo "the path report without link banks passed"; exit 1; fi
	@grep -F 'no link bank pin rd_out* matches u_link_store*' $(F0_HOP_BAD)/paths.log \
	    || { tail -5 $(F0_HOP_BAD)/paths.log; echo "missed: no link bank found"; exit 1; }
	@echo "path report without link banks rejected as expected"

# F0 in CI: the flow through placement with its constraint, spare, Vt and
# four-state checks, the floorplan check on the placed DEF, the path report without
# link banks and the placed netlist's equivalence, each check with its bad
# input.
.PHONY: f0-ci-flow ci-flow-two-high
ci-flow-two-high: $(BUILD)/place/check_func.ok $(BUILD)/place/check_shift.ok spare-check spare-check-bad \
                  vt-check vt-check-bad xcheck xcheck-bad

f0-ci-flow: $(F0_SRC)/applied
	$(F0_MAKE) ci-flow-two-high equiv
	$(MAKE) f0-floorplan-check f0-floorplan-check-bad f0-hop-loop-bad

# F0's cells at synthesis by class, beside E0's
.PHONY: f0-synth-classes
f0-synth-classes:
	$(MAKE) e0-synth f0-synth
	python3 scripts/synth_cell_classes.py $(E0)/synth/reports/cells.rpt $(F0)/synth/reports/cells.rpt

# ----------------------------------------------------------------------------
# Hold by endpoint class
# ----------------------------------------------------------------------------
# Hold slack at FF of every endpoint at the global route and on the routed
# layout, each read as the routing stage reads it, beside sign-off's figures
# from the run in HOLD_CLASS_SIGNOFF. Each class's drop and the routed flow's
# optimism against sign-off set its margin. The hold buffers of the same
# layout are counted by the class that they serve.
.PHONY: hold-classes

HOLD_CLASS_BUILD   ?= $(E0)
HOLD_CLASS_GRADE   ?= $(E0_GRADE)
HOLD_CLASS_TIMER   ?= $(LAYOUT_TIMER_HOOK)
HOLD_CLASS_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_e0
HOLD_CLASS_DIR     := $(HOLD_CLASS_BUILD)/route/reports/hold_classes

$(HOLD_CLASS_DIR)/global.tsv: $(HOLD_CLASS_BUILD)/route/$(TOP)_global.odb
$(HOLD_CLASS_DIR)/routed.tsv: $(HOLD_CLASS_BUILD)/route/$(TOP).odb
$(HOLD_CLASS_DIR)/global.tsv: SLACK_PARASITICS := global
$(HOLD_CLASS_DIR)/routed.tsv: SLACK_PARASITICS := extract
$(HOLD_CLASS_DIR)/global.tsv: SLACK_DATABASE := $(HOLD_CLASS_BUILD)/route/$(TOP)_global.odb
$(HOLD_CLASS_DIR)/routed.tsv: SLACK_DATABASE := $(HOLD_CLASS_BUILD)/route/$(TOP).odb
$(HOLD_CLASS_DIR)/global.tsv $(HOLD_CLASS_DIR)/routed.tsv: NUM_CORES := 4
$(HOLD_CLASS_DIR)/%.tsv: flow/hold_slack_classes.tcl flow/endpoint_class.tcl $(SETTINGS) $(SDC_FILES) $(FLOW_SDC)
	@mkdir -p $(@D)
	$(call run_layout,flow/hold_slack_classes.tcl,$(@D)/$*.log,GRADE_SETTINGS="$(HOLD_CLASS_GRADE)" SLACK_DB=$(SLACK_DATABASE) \
	    LAYOUT_TIMER=$(HOLD_CLASS_TIMER) \
	    SLACK_PARASITICS=$(SLACK_PARASITICS) SLACK_OUT=$@) || { tail -20 $(@D)/$*.log; exit 1; }
	@grep -q '^hold endpoints: [1-9]' $(@D)/$*.log || { echo "$@: no hold endpoints"; exit 1; }

hold-classes: $(HOLD_CLASS_DIR)/global.tsv $(HOLD_CLASS_DIR)/routed.tsv scripts/hold_class_margins.py
	python3 scripts/hold_class_margins.py $(HOLD_CLASS_DIR)/global.tsv $(HOLD_CLASS_DIR)/routed.tsv \
	    $(HOLD_CLASS_SIGNOFF) > $(HOLD_CLASS_DIR)/margins.txt || { cat $(HOLD_CLASS_DIR)/margins.txt; exit 1; }
	@cat $(HOLD_CLASS_DIR)/margins.txt
	@echo "port delays' reference pins, flow routed:"
	@sed -n 's/^reference pins: //p' $(HOLD_CLASS_DIR)/routed.log | tr ',' '\n' | sed 's/^ */    /'
	@echo "port delays' reference pins, sign-off at FF:"
	@awk -F'\t' '$$1 == "sdc" && $$2 == "set_input_delay"' $(HOLD_CLASS_SIGNOFF)/timing/func/FF/sta.tsv \
	    | grep -o 'pins:[^[:space:]]*' | sort -u | sed 's/^pins:/    /'

# ----------------------------------------------------------------------------
# E0 sign-off's own checks
# ----------------------------------------------------------------------------
# The chain order on the stitched database before repair, where the order
# was chosen and the stitch's step holds, and on the routed one by hold
# alone, since extraction moves the arrivals a few ps, each against D0's, the scan ports after the tree and after routing,
# the chain ends and the cell area by class on the final layout, each with
# its bad input.
.PHONY: e0-scan-checks e0-clock-gate-table
E0_SIGNOFF := $(BUILD)/signoff/$(TOP)_e0

e0-scan-checks: $(E0_SRC)/applied
	$(MAKE) e0-chain-order e0-chain-order-bad CHAIN_ORDER_DB=$(E0)/cts/$(TOP)_stitched.odb CHAIN_ORDER_STEP=$(E0_STITCH_STEP) \
	    E0_CHECKS=$(E0)/checks/stitched
	$(MAKE) e0-chain-order CHAIN_ORDER_DB=$(E0)/route/$(TOP).odb CHAIN_ORDER_REFERENCE=$(D0)/route/$(TOP).odb \
	    E0_CHECKS=$(E0)/checks/routed
	$(MAKE) e0-scan-ports e0-scan-ports-bad SCAN_PORTS_DB=$(E0)/cts/$(TOP).odb E0_CHECKS=$(E0)/checks/cts
	$(MAKE) e0-scan-ports SCAN_PORTS_DB=$(E0)/route/$(TOP).odb E0_CHECKS=$(E0)/checks/routed
	$(MAKE) e0-chain-ends e0-chain-ends-bad CHAIN_ENDS_DB=$(E0)/route/$(TOP).odb CHAIN_ENDS_CONFIG=signoff/$(TOP)_e0.toml \
	    E0_CHECKS=$(E0)/checks/routed
	$(MAKE) e0-cell-area
	$(MAKE) cell-area-classes-bad AREA_DEF=$(E0)/final/$(TOP).def AREA_FIGURE=$(E0_AREA_FIGURE) \
	    AREA_SETTINGS="$(SETTINGS) $(E0_GRADE)" E0_CHECKS=$(E0)/checks/final

# E0 in CI: the layout through the clock tree, with the stitched database's
# chain order (without D0's columns, since CI builds no D0 tree), the scan
# ports and chain ends after the tree, and the cell area script on the tree's
# DEF against its own total, each with its bad input.
.PHONY: e0-ci-flow e0-cell-area-ci
E0_CI_CHECKS := $(E0)/checks/ci

e0-ci-flow: $(E0_SRC)/applied
	$(E0_MAKE) cts
	$(MAKE) e0-chain-order e0-chain-order-bad CHAIN_ORDER_DB=$(E0)/cts/$(TOP)_stitched.odb CHAIN_ORDER_STEP=$(E0_STITCH_STEP) \
	    CHAIN_ORDER_REFERENCE= E0_CHECKS=$(E0_CI_CHECKS)
	$(MAKE) e0-scan-ports e0-scan-ports-bad SCAN_PORTS_DB=$(E0)/cts/$(TOP).odb E0_CHECKS=$(E0_CI_CHECKS)
	$(MAKE) e0-chain-ends e0-chain-ends-bad CHAIN_ENDS_DB=$(E0)/cts/$(TOP).odb CHAIN_ENDS_CONFIG=signoff/$(TOP)_e0.toml \
	    E0_CHECKS=$(E0_CI_CHECKS)
	$(MAKE) e0-cell-area-ci

e0-cell-area-ci: $(E0)/cts/$(TOP).def
	@mkdir -p $(E0_CI_CHECKS)/cell_area
	@python3 scripts/cell_area_classes.py $< $(SETTINGS) $(E0_GRADE) --figure 0 > $(E0_CI_CHECKS)/cell_area/total.log || true
	@total=$$(awk '$$1 == "counted" { print $$5 }' $(E0_CI_CHECKS)/cell_area/total.log); \
	    test -n "$$total" || { cat $(E0_CI_CHECKS)/cell_area/total.log; exit 1; }; \
	    python3 scripts/cell_area_classes.py $< $(SETTINGS) $(E0_GRADE) --figure $$total | tail -2; \
	    $(MAKE) --no-print-directory cell-area-classes-bad AREA_DEF=$< AREA_FIGURE=$$total E0_CHECKS=$(E0_CI_CHECKS) \
	        AREA_SETTINGS="$(SETTINGS) $(E0_GRADE)"

# E0's cell area by class against the figure of its recorded sign-off run
.PHONY: e0-cell-area
E0_AREA_FIGURE := $(shell awk -F, '$$1 == "$(TOP)_e0" && $$2 == "cell_area_um2" { print $$3 }' runs/signoff.csv)

e0-cell-area: $(E0)/final/$(TOP).def
	@test -n "$(E0_AREA_FIGURE)" || { echo "runs/signoff.csv holds no cell area of $(TOP)_e0"; exit 1; }
	@mkdir -p $(E0)/checks/final
	python3 scripts/cell_area_classes.py $< $(SETTINGS) $(E0_GRADE) --figure $(E0_AREA_FIGURE) \
	    | tee $(E0)/checks/final/cell_area.txt

# E0's SRAM gates, each macro's clock arrival beside D0's
e0-clock-gate-table:
	$(MAKE) d0-clock-gates e0-clock-gates
	python3 scripts/clock_gate_table.py $(addprefix $(E0)/route/reports/gates_,slow.tsv fast.tsv) \
	    $(addprefix $(D0)/route/reports/gates_,slow.tsv fast.tsv) > $(E0)/route/reports/clock_gates.rpt \
	    || { cat $(E0)/route/reports/clock_gates.rpt; exit 1; }
	@cat $(E0)/route/reports/clock_gates.rpt

# ----------------------------------------------------------------------------
# E0 scan and area checks
# ----------------------------------------------------------------------------
# Each check reads D0's layout unless its database or DEF is given, and each
# bad case edits a copy of that same input, which the check must reject.
.PHONY: e0-chain-order e0-chain-order-bad e0-scan-ports e0-scan-ports-bad e0-chain-ends e0-chain-ends-bad \
	cell-area-classes cell-area-classes-bad

E0_CHECKS      ?= $(BUILD)/e0_checks
E0_CHECK_SETTINGS ?= flow/settings_c0.tcl flow/settings_d0.tcl
E0_CHECK_GRADE     = GRADE_SETTINGS="$(E0_CHECK_SETTINGS)"

CHAIN_ORDER_DB        ?= $(BUILD)/d0/cts/$(TOP).odb
CHAIN_ORDER_REFERENCE ?= $(BUILD)/d0/cts/$(TOP).odb
SCAN_PORTS_DB         ?= $(BUILD)/d0/route/$(TOP).odb
CHAIN_ENDS_DB         ?= $(BUILD)/d0/route/$(TOP).odb
CHAIN_ENDS_CONFIG     ?= signoff/$(TOP)_d0.toml
AREA_DEF              ?= $(BUILD)/d0/final/$(TOP).def
AREA_REPORT           ?= $(BUILD)/signoff/$(TOP)_d0/report.json
AREA_SETTINGS         ?= $(SETTINGS) flow/settings_c0.tcl flow/settings_d0.tcl

CHAIN_ORDER_DIR := $(E0_CHECKS)/chain_order
SCAN_PORTS_DIR  := $(E0_CHECKS)/scan_ports
CHAIN_ENDS_DIR  := $(E0_CHECKS)/chain_ends
AREA_DIR        := $(E0_CHECKS)/cell_area

# A routed database is timed on extracted parasitics, any other on estimates.
e0_routed = $(if $(findstring /route/,$(1)),1,0)
CHAIN_ORDER_ROUTED ?= $(call e0_routed,$(CHAIN_ORDER_DB))

$(E0_CHECKS)/%: NUM_CORES := 4
e0-chain-order e0-chain-order-bad e0-scan-ports e0-scan-ports-bad e0-chain-ends e0-chain-ends-bad: NUM_CORES := 4

# $(call e0_links,DATABASE,TABLE,ROUTED)
e0_links = $(call run_layout,flow/scan_links.tcl,$(2).log,$(E0_CHECK_GRADE) LINKS_DB=$(1) LINKS_OUT=$(2) \
	LINKS_ROUTED=$(3)) || { tail -20 $(2).log; exit 1; }

# $(call e0_netlist,DATABASE,TABLE)
e0_netlist = $(call run_layout,flow/scan_links.tcl,$(2).log,$(E0_CHECK_GRADE) LINKS_TASK=netlist LINKS_DB=$(1) \
	LINKS_OUT=$(2)) || { tail -20 $(2).log; exit 1; }

# $(call e0_bad_db,CASE,DATABASE,LINKS,OUT)
e0_bad_db = $(call run_layout,flow/scan_bad_cases.tcl,$(4).log,$(E0_CHECK_GRADE) BAD_CASE=$(1) BAD_DB=$(2) \
	BAD_LINKS=$(3) BAD_OUT=$(4)) || { tail -20 $(4).log; exit 1; }

# $(call e0_must_fail,COMMAND,LOG,WHAT) runs a check that must give its FAIL
# verdict (exit 1), not pass and not stop on its input (exit 2).
e0_must_fail = if $(1) > $(2); then status=0; else status=$$?; fi; \
	if [ $$status -eq 0 ]; then tail -3 $(2); echo "$(3) passed"; exit 1; fi; \
	if [ $$status -ne 1 ]; then tail -3 $(2); echo "$(3) stopped with exit $$status, not on its fault"; exit 1; fi

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
E0_LINK_INPUTS := flow/scan_links.tcl flow/estimate_rc.tcl $(SETTINGS) $(SDC_FILES)

$(CHAIN_ORDER_DIR)/links.tsv: $(CHAIN_ORDER_DB) $(E0_LINK_INPUTS)
	@mkdir -p $(@D)
	$(call e0_links,$<,$@,$(CHAIN_ORDER_ROUTED))

$(CHAIN_ORDER_DIR)/reference.tsv: $(CHAIN_ORDER_REFERENCE) $(E0_LINK_INPUTS)
	@mkdir -p $(@D)
	$(call e0_links,$<,$@,$(call e0_routed,$<))

# With CHAIN_ORDER_STEP, the stitch's grouping step, a link later by more
# than the step is out of order.
CHAIN_ORDER_STEP ?=
CHAIN_ORDER_ARGS  = $(if $(CHAIN_ORDER_STEP),--step-ps $(CHAIN_ORDER_STEP))
E0_STITCH_STEP   := $(shell awk '$$2 == "scan_arrival_step" { print $$3 }' e0/settings_e0.tcl)

# An empty CHAIN_ORDER_REFERENCE leaves out the reference's columns.
e0-chain-order: $(CHAIN_ORDER_DIR)/links.tsv $(if $(CHAIN_ORDER_REFERENCE),$(CHAIN_ORDER_DIR)/reference.tsv)
	@if python3 scripts/check_chain_order.py $< $(if $(CHAIN_ORDER_REFERENCE),--reference $(word 2,$^)) \
	    $(CHAIN_ORDER_ARGS) > $(CHAIN_ORDER_DIR)/check.log; \
	    then status=0; else status=$$?; fi; \
	sed -n '/^Chains:/,$$p' $(CHAIN_ORDER_DIR)/check.log; exit $$status

# The link whose capture clock is earliest against its launch is reversed.
$(CHAIN_ORDER_DIR)/reversed.odb: $(CHAIN_ORDER_DIR)/links.tsv flow/scan_bad_cases.tcl
	$(call e0_bad_db,reverse_link,$(CHAIN_ORDER_DB),$<,$@)

$(CHAIN_ORDER_DIR)/reversed.tsv: $(CHAIN_ORDER_DIR)/reversed.odb $(E0_LINK_INPUTS)
	$(call e0_links,$<,$@,$(CHAIN_ORDER_ROUTED))

e0-chain-order-bad: $(CHAIN_ORDER_DIR)/reversed.tsv
	@$(call e0_must_fail,python3 scripts/check_chain_order.py $< $(CHAIN_ORDER_ARGS),$(CHAIN_ORDER_DIR)/bad.log,the reversed link)
	@read chain position <<< "$$(sed -nE 's/^reversed chain ([0-9]+) position ([0-9]+):.*/\1 \2/p' $(CHAIN_ORDER_DIR)/reversed.odb.log)"; \
	grep -E "^ +$$chain +$$position .* (below floor|out of order)$$" $(CHAIN_ORDER_DIR)/bad.log \
	    || { echo "the reversed link of chain $$chain at position $$position is not listed below the floor or out of order"; exit 1; }
	@grep '^reversed chain' $(CHAIN_ORDER_DIR)/reversed.odb.log
	@grep '^CHAIN ORDER FAIL' $(CHAIN_ORDER_DIR)/bad.log
	@echo "reversed link rejected as expected"

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
$(SCAN_PORTS_DIR)/netlist.tsv: $(SCAN_PORTS_DB) flow/scan_links.tcl $(SETTINGS)
	@mkdir -p $(@D)
	$(call e0_netlist,$<,$@)

e0-scan-ports: $(SCAN_PORTS_DIR)/netlist.tsv
	@if python3 scripts/check_scan_ports.py $< > $(SCAN_PORTS_DIR)/check.log; then status=0; else status=$$?; fi; \
	grep -v '^ *[0-9]' $(SCAN_PORTS_DIR)/check.log | tail -20; exit $$status

# Chain 0 starts on the scan_in[0] port net, so that its buffer drives nothing.
$(SCAN_PORTS_DIR)/port_net.odb: $(SCAN_PORTS_DB) flow/scan_bad_cases.tcl $(SETTINGS)
	@mkdir -p $(@D)
	$(call e0_bad_db,port_net,$<,,$@)

$(SCAN_PORTS_DIR)/port_net.tsv: $(SCAN_PORTS_DIR)/port_net.odb flow/scan_links.tcl
	$(call e0_netlist,$<,$@)

e0-scan-ports-bad: $(SCAN_PORTS_DIR)/port_net.tsv
	@$(call e0_must_fail,python3 scripts/check_scan_ports.py $<,$(SCAN_PORTS_DIR)/bad.log,the chain on the port net)
	@grep -F 'scan_in[0] reaches 2 pins' $(SCAN_PORTS_DIR)/bad.log \
	    || { tail -5 $(SCAN_PORTS_DIR)/bad.log; echo "scan_in[0] was not found on two pins"; exit 1; }
	@grep -E '^output .* is unloaded$$' $(SCAN_PORTS_DIR)/bad.log \
	    || { tail -5 $(SCAN_PORTS_DIR)/bad.log; echo "the idle port buffer was not found"; exit 1; }
	@grep '^SCAN PORTS FAIL' $(SCAN_PORTS_DIR)/bad.log
	@echo "chain start on the port net rejected as expected"

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
$(CHAIN_ENDS_DIR)/netlist.tsv: $(CHAIN_ENDS_DB) flow/scan_links.tcl $(SETTINGS)
	@mkdir -p $(@D)
	$(call e0_netlist,$<,$@)

e0-chain-ends: $(CHAIN_ENDS_DIR)/netlist.tsv $(CHAIN_ENDS_CONFIG)
	@if python3 scripts/check_chain_ends.py $< $(CHAIN_ENDS_CONFIG) > $(CHAIN_ENDS_DIR)/check.log; \
	    then status=0; else status=$$?; fi; \
	grep -E '^(asynchronous|first synchronizer|scan_out|CHAIN ENDS)' $(CHAIN_ENDS_DIR)/check.log; exit $$status

# A Gray pointer's first stage is moved to the end of its chain.
$(CHAIN_ENDS_DIR)/links.tsv: $(CHAIN_ENDS_DB) $(E0_LINK_INPUTS)
	@mkdir -p $(@D)
	$(call e0_links,$<,$@,$(call e0_routed,$<))

$(CHAIN_ENDS_DIR)/sync_end.odb: $(CHAIN_ENDS_DIR)/links.tsv flow/scan_bad_cases.tcl
	$(call e0_bad_db,sync_end,$(CHAIN_ENDS_DB),$<,$@)

$(CHAIN_ENDS_DIR)/sync_end.tsv: $(CHAIN_ENDS_DIR)/sync_end.odb flow/scan_links.tcl
	$(call e0_netlist,$<,$@)

e0-chain-ends-bad: $(CHAIN_ENDS_DIR)/sync_end.tsv $(CHAIN_ENDS_CONFIG)
	@$(call e0_must_fail,python3 scripts/check_chain_ends.py $< $(CHAIN_ENDS_CONFIG),$(CHAIN_ENDS_DIR)/bad.log,\
	    the chain end on a first stage)
	@grep -E '^scan_out\[[0-9]+\] ends on first synchronizer stage .*pointer_sync' $(CHAIN_ENDS_DIR)/bad.log \
	    || { tail -5 $(CHAIN_ENDS_DIR)/bad.log; echo "the Gray pointer stage was not found at a chain end"; exit 1; }
	@grep '^chain .* ends at' $(CHAIN_ENDS_DIR)/sync_end.odb.log
	@grep '^CHAIN ENDS FAIL' $(CHAIN_ENDS_DIR)/bad.log
	@echo "chain end on a first synchronizer stage rejected as expected"

# ----------------------------------------------------------------------------
# Cell area by class
# ----------------------------------------------------------------------------
cell-area-classes: $(AREA_DEF) $(AREA_REPORT)
	@mkdir -p $(AREA_DIR)
	python3 scripts/cell_area_classes.py $(AREA_DEF) $(AREA_SETTINGS) --report $(AREA_REPORT)

# The hold buffers are dropped from a copy of the DEF, whose total must then
# miss the sign-off figure.
$(AREA_DIR)/no_hold.def: $(AREA_DEF)
	@mkdir -p $(@D)
	awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && $$2 ~ /^hold[0-9]+$$/ { dropped++; next } { print } \
	    END { print dropped > "$@.count"; exit !dropped }' $< > $@.body
	awk -v dropped=$$(cat $@.count) '/^COMPONENTS / { $$2 = $$2 - dropped } { print }' $@.body > $@
	@rm $@.body $@.count

# AREA_FIGURE, where given, stands for the sign-off report's figure.
AREA_REFERENCE = $(if $(AREA_FIGURE),--figure $(AREA_FIGURE),--report $(AREA_REPORT))

cell-area-classes-bad: $(AREA_DIR)/no_hold.def $(if $(AREA_FIGURE),,$(AREA_REPORT))
	@$(call e0_must_fail,python3 scripts/cell_area_classes.py $< $(AREA_SETTINGS) $(AREA_REFERENCE),\
	    $(AREA_DIR)/bad.log,the DEF without hold buffers)
	@grep -E '^hold buffers +0 ' $(AREA_DIR)/bad.log || { echo "hold buffers are still counted"; exit 1; }
	@grep -E '^CELL AREA FAIL: .* against the sign-off figure' $(AREA_DIR)/bad.log
	@echo "DEF without its hold buffers rejected as expected"

# ----------------------------------------------------------------------------
# D1 bench on D0's RTL
# ----------------------------------------------------------------------------
# The D1 bench's runs of the event counts must fail on D0's RTL, whose counts
# run on from the core reset, and each must fail on a status field. The RTL
# can be given, so that the check is seen to fail on D1's own.
.PHONY: d1-bench-d0

D1_BENCH_D0     := $(BUILD)/d1_bench_d0
D1_BENCH_TESTS  := report_intervals report_sweep report_saturation report_reset
D1_BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("d1/hoiho_ctw_d1.json"))["clocks"][0]["period_ns"])')
D1_BENCH_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("d1/hoiho_ctw_d1.json"))["bench"]["files"]))')
D1_BENCH_MODELS := $(patsubst tb/%,$(D1_SRC)/tb/%,$(sort $(wildcard tb/models/*.sv)))
D1_BENCH_RTL    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("d0/hoiho_ctw_d0.json"))["files"]))')

d1-bench-d0: $(D1_SRC)/applied $(D0_SRC)/applied
	@mkdir -p $(D1_BENCH_D0)
	@printf '%s\n' $(D1_BENCH_FILES) $(D1_BENCH_MODELS) $(D1_BENCH_RTL) > $(D1_BENCH_D0)/files.f
	@for test in $(D1_BENCH_TESTS); do \
	    log=$(D1_BENCH_D0)/$$test.log; \
	    if $(call run_sim,$(D1_BENCH_D0)/files.f,hoiho_ctw_tb,$$log,+test=$$test +period_ns=$(D1_BENCH_PERIOD)); \
	        then status=0; else status=$$?; fi; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	    if [ "$$verdict" = "BENCH PASS" ]; then echo "$$test passed on D0's RTL"; exit 1; fi; \
	    if [ -z "$$verdict" ]; then echo "$$test left no verdict (exit $$status), see $$log"; exit 1; fi; \
	    line=$$(grep -m1 -E 'ERROR status report: (dropped|errors) ' $$log) \
	        || { echo "$$test failed on no status field, see $$log"; grep -m5 ERROR $$log; exit 1; }; \
	    echo "$$test: $${line#*ERROR }"; \
	done
	@echo "D1 bench rejects D0's RTL as expected"

# ----------------------------------------------------------------------------
# F0 testbench runs, extra benches and lockstep bench
# ----------------------------------------------------------------------------
.PHONY: f0-bench f0-bench-model-bad f0-own-bench f0-own-bench-bad f0-lockstep f0-lockstep-bad

F0_BENCH        := $(BUILD)/f0_bench
F0_JSON         := f0/hoiho_ctw_f0.json
F0_BENCH_TOP    := $(shell python3 -c 'import json; print(json.load(open("$(F0_JSON)"))["bench"]["top"])')
F0_BENCH_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(F0_JSON)"))["bench"]["files"]))')
F0_BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(F0_JSON)"))["clocks"][0]["period_ns"])')
F0_RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(F0_JSON)"))["files"]))')

# The locked models, with F0's own model of the 256x128 macro in place of
# the locked one
F0_LOCKED_MODELS := $(patsubst tb/%,$(F0_SRC)/tb/%,$(sort $(wildcard tb/models/*.sv)))
F0_MODEL         := f0/models/f0_link_probe_pkg.sv f0/models/fakeram_256x128.sv
F0_MODELS        := $(filter-out %/fakeram_256x128.sv,$(F0_LOCKED_MODELS)) $(F0_MODEL)

# Each run of the design description, with its plusargs joined by colons
F0_BENCH_RUNS := $(shell python3 -c 'import json; \
	print(" ".join(p.replace(" ", ":") for p in json.load(open("$(F0_JSON)"))["bench"]["plusargs"]))')

# $(call f0_bench_run,LIST,TOP,LOG,PLUSARGS,NAME)
# Leaves the simulator's exit status in status and the bench's verdict line,
# or a line of its own when the run left none, in line, and prints the line
# with the wall time.
f0_bench_run = start=$$(date +%s%N); \
	if $(call run_sim,$(1),$(2),$(3),$(4) +period_ns=$(F0_BENCH_PERIOD)); then status=0; else status=$$?; fi; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	line=$$(grep -E '^BENCH (PASS|FAIL)$$' $(3) | tail -1 || true); \
	line=$${line:-BENCH NONE}; \
	printf '%-60s %s, exit %d, %d.%d s\n' "$(5)" "$$line" $$status $$((milliseconds / 1000)) \
	    $$((milliseconds % 1000 / 100))

# ----------------------------------------------------------------------------
# Locked testbench on F0's RTL
# ----------------------------------------------------------------------------
f0-bench: $(F0_SRC)/applied
	@mkdir -p $(F0_BENCH)/locked
	@printf '%s\n' $(F0_BENCH_FILES) $(F0_MODELS) $(F0_RTL_FILES) > $(F0_BENCH)/locked/files.f
	@failed=0; \
	for run in $(F0_BENCH_RUNS); do \
	    plusargs="$${run//:/ }"; name=$$(echo "$$run" | tr -c 'a-zA-Z0-9_\n' '_' | cut -c1-80); \
	    log=$(F0_BENCH)/locked/$$name.log; \
	    $(call f0_bench_run,$(F0_BENCH)/locked/files.f,$(F0_BENCH_TOP),$$log,$$plusargs,$$plusargs); \
	    { grep -E 'ERROR' $$log || true; } | head -8 | sed 's/^/    /'; \
	    if [[ "$$line" != "BENCH PASS" || $$status -ne 0 ]] || grep -q 'ERROR' $$log; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "locked bench failed on F0, logs in $(F0_BENCH)/locked"; exit 1; fi
	@echo "locked bench passed on F0 with F0's link bank model"

# With the locked model of the 256x128 macro on the link banks no fault is
# injected, and the errors run must fail on the bench's own check. The
# locked bench ends with its verdict line and a clean exit either way.
F0_MODEL_BAD_RUN   := +test=errors
F0_MODEL_BAD_FAULT := ERROR link fault never injected

f0-bench-model-bad: $(F0_SRC)/applied
	@mkdir -p $(F0_BENCH)/model_bad
	@printf '%s\n' $(F0_BENCH_FILES) $(F0_LOCKED_MODELS) $(F0_RTL_FILES) > $(F0_BENCH)/model_bad/files.f
	@log=$(F0_BENCH)/model_bad/errors.log; \
	$(call f0_bench_run,$(F0_BENCH)/model_bad/files.f,$(F0_BENCH_TOP),$$log,$(F0_MODEL_BAD_RUN),locked model: $(F0_MODEL_BAD_RUN)); \
	if [[ "$$line" != "BENCH FAIL" ]]; then echo "the errors run passed with the locked model"; exit 1; fi; \
	grep -m1 '$(F0_MODEL_BAD_FAULT)' $$log || { echo "missed: $(F0_MODEL_BAD_FAULT)"; grep ERROR $$log | head; exit 1; }
	@echo "locked model of the 256x128 macro rejected as expected"

# ----------------------------------------------------------------------------
# F0's own bench
# ----------------------------------------------------------------------------
# Word writes beside each other, beside hops and in resets, the list order
# after the whole-word rewrite and the pool running out. Each run ends with
# its verdict line and exits 1 when it fails.
F0_OWN_TOP   := f0_link_word_tb
F0_OWN_TESTS := word_pair hop_under_write free_beside_link reset_in_write rewrite_order exhaustion
F0_OWN_BENCH := $(filter-out %/hoiho_ctw_tb.sv,$(F0_BENCH_FILES))

# $(call f0_own_files,LIST,RTL_DIR)
f0_own_files = printf '%s\n' $(F0_OWN_BENCH) $(F0_MODELS) $(patsubst $(F0_SRC)/rtl/%,$(2)/%,$(F0_RTL_FILES)) \
	tests/$(F0_OWN_TOP).sv > $(1)

f0-own-bench: $(F0_SRC)/applied
	@mkdir -p $(F0_BENCH)/own
	@$(call f0_own_files,$(F0_BENCH)/own/files.f,$(F0_SRC)/rtl)
	@failed=0; \
	for test in $(F0_OWN_TESTS); do \
	    log=$(F0_BENCH)/own/$$test.log; \
	    $(call f0_bench_run,$(F0_BENCH)/own/files.f,$(F0_OWN_TOP),$$log,+test=$$test,$$test); \
	    { grep -E 'ERROR|^\[[0-9]+\] (word pairs|same word|writes dropped|resets|list order|pool full)' $$log || true; } \
	        | head -8 | sed 's/^/    /'; \
	    if [[ "$$line" != "BENCH PASS" || $$status -ne 0 ]] || grep -q 'ERROR' $$log; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "F0's own bench failed, logs in $(F0_BENCH)/own"; exit 1; fi
	@echo "F0's own bench passed"

# Bad copies of F0's RTL, each a patch on a copy of its sources. Every
# copy must fail at least one run, and every run must fail on at least one
# copy. The table of which run caught which copy is left in catches.txt.
F0_BAD_CASES := f0_merge_zeroes_fields f0_field_select_off_by_one f0_write_not_dropped f0_rewrite_whole_init

# $(call f0_bad_copy,CASE,DIR)
f0_bad_copy = rm -rf $(2) && mkdir -p $(2) && cp -r $(F0_SRC)/rtl $(2)/rtl && \
	patch -s -p1 -F 0 --no-backup-if-mismatch -d $(2) < tests/cases/$(1).patch \
	    || { echo "tests/cases/$(1).patch does not apply"; exit 1; }

f0-own-bench-bad: $(F0_SRC)/applied
	@mkdir -p $(F0_BENCH)/own_bad
	@rm -f $(F0_BENCH)/own_bad/catches.txt
	@for case in $(F0_BAD_CASES); do \
	    $(call f0_bad_copy,$$case,$(F0_BENCH)/own_bad/$$case); \
	    $(call f0_own_files,$(F0_BENCH)/own_bad/$$case/files.f,$(F0_BENCH)/own_bad/$$case/rtl); \
	    for test in $(F0_OWN_TESTS); do \
	        log=$(F0_BENCH)/own_bad/$$case/$$test.log; \
	        $(call f0_bench_run,$(F0_BENCH)/own_bad/$$case/files.f,$(F0_OWN_TOP),$$log,+test=$$test,$$case $$test); \
	        if [[ "$$line" == "BENCH PASS" && $$status -eq 0 ]]; then verdict=passed; else verdict=caught; fi; \
	        printf '%s %s %s\n' $$case $$test $$verdict >> $(F0_BENCH)/own_bad/catches.txt; \
	        { grep -m2 'ERROR' $$log || true; } | sed 's/^/    /'; \
	    done; \
	done
	@failed=0; \
	for case in $(F0_BAD_CASES); do \
	    grep -q "^$$case .* caught$$" $(F0_BENCH)/own_bad/catches.txt || { echo "no run caught $$case"; failed=1; }; \
	done; \
	for test in $(F0_OWN_TESTS); do \
	    grep -q "^[^ ]* $$test caught$$" $(F0_BENCH)/own_bad/catches.txt || { echo "run $$test caught no bad copy"; failed=1; }; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi
	@echo "every bad copy caught, and every run caught one"

# F0's own bench on F0's routed netlist, each run as on the RTL. The netlist's
# LVT and SLVT cells take the RVT cells' models, whose function is the same,
# and the link banks keep F0's model, which finds them by instance path.
.PHONY: f0-own-bench-netlist
F0_NETLIST_BENCH := $(F0_BENCH)/own_netlist
F0_GATE_MODELS   := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

$(F0_NETLIST_BENCH)/$(TOP).v: $(F0)/final/$(TOP).v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

# $(call f0_netlist_files,LIST,NETLIST)
f0_netlist_files = test -n "$(F0_GATE_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }; \
	printf '%s\n' $(F0_OWN_BENCH) $(F0_MODELS) $(2) $(addprefix -v ,$(F0_GATE_MODELS)) tests/$(F0_OWN_TOP).sv > $(1)

f0-own-bench-netlist: $(F0_NETLIST_BENCH)/$(TOP).v
	@$(call f0_netlist_files,$(F0_NETLIST_BENCH)/files.f,$<)
	@failed=0; \
	for test in $(F0_OWN_TESTS); do \
	    log=$(F0_NETLIST_BENCH)/$$test.log; \
	    $(call f0_bench_run,$(F0_NETLIST_BENCH)/files.f,$(F0_OWN_TOP),$$log,+test=$$test $(SIM_GATE_OPTIONS),$$test); \
	    { grep -E 'ERROR|^\[[0-9]+\] (word pairs|same word|writes dropped|resets|list order|pool full)' $$log || true; } \
	        | head -8 | sed 's/^/    /'; \
	    if [[ "$$line" != "BENCH PASS" || $$status -ne 0 ]] || grep -q 'ERROR' $$log; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "F0's own bench failed on the routed netlist, logs in $(F0_NETLIST_BENCH)"; exit 1; fi
	@echo "F0's own bench passed on the routed netlist"

# The bad netlist swaps bits 0 and 1 of field 0 of link bank 0's write data,
# the low bits of the next ID, so that a link written there points elsewhere;
# some run must fail on it. A swap of bit 0 of fields 0 and 1 passed every
# run, likely because the IDs given out in order make those two bits equal.
.PHONY: f0-own-bench-netlist-bad
f0-own-bench-netlist-bad: $(F0_NETLIST_BENCH)/$(TOP).v scripts/swap_bus_nets.py
	@mkdir -p $(F0_NETLIST_BENCH)/bad
	python3 scripts/swap_bus_nets.py $< $(F0_NETLIST_BENCH)/bad/$(TOP).v u_link_banks.u_link_bank0.u_macro wd_in 0 1
	@$(call f0_netlist_files,$(F0_NETLIST_BENCH)/bad/files.f,$(F0_NETLIST_BENCH)/bad/$(TOP).v)
	@caught=0; \
	for test in $(F0_OWN_TESTS); do \
	    log=$(F0_NETLIST_BENCH)/bad/$$test.log; \
	    $(call f0_bench_run,$(F0_NETLIST_BENCH)/bad/files.f,$(F0_OWN_TOP),$$log,+test=$$test $(SIM_GATE_OPTIONS),bad netlist $$test); \
	    if [[ "$$line" != "BENCH PASS" || $$status -ne 0 ]]; then caught=1; { grep -m2 'ERROR' $$log || true; } | sed 's/^/    /'; fi; \
	done; \
	if [ $$caught -eq 0 ]; then echo "every run passed on the bad netlist"; exit 1; fi
	@echo "bad netlist caught as expected"

# ----------------------------------------------------------------------------
# Lockstep bench of F0 against E0
# ----------------------------------------------------------------------------
# E0's RTL runs beside F0's on the same decoder words and compositor
# requests, each design with its own AXI4 memory and at its own pace. Each
# response is compared by request, and each report against the range that
# the stimulus allows, since a word write moves the timing of releases and
# with it the segment IDs and a report's free count. E0's modules are
# renamed with a prefix in a copy, so that both sets compile together.
F0_LOCKSTEP        := $(BUILD)/f0_bench_lockstep
F0_LOCKSTEP_TOP    := f0_lockstep_tb
F0_LOCKSTEP_E0_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("e0/hoiho_ctw_e0.json"))["files"]))')
F0_LOCKSTEP_BENCH  := $(filter %/ctw_ref_pkg.sv %/ctw_tb_pkg.sv,$(F0_BENCH_FILES))
F0_LOCKSTEP_TESTS  := tests/d1_lockstep_memory.sv tests/f0_lockstep_port.sv tests/f0_lockstep_tb.sv

# Runs as TEST:SEED
F0_LOCKSTEP_RUNS := locked_style:1 random:1 random:2 random:3 random:4 wrap:1

# $(call f0_lockstep_files,LIST,F0_RTL_DIR)
f0_lockstep_files = printf '%s\n' $(F0_LOCKSTEP_BENCH) $(F0_MODELS) $(patsubst $(F0_SRC)/rtl/%,$(2)/%,$(F0_RTL_FILES)) \
	$(addprefix $(F0_LOCKSTEP)/e0_rtl/,$(notdir $(F0_LOCKSTEP_E0_RTL))) $(F0_LOCKSTEP_TESTS) > $(1)

# $(call f0_lockstep_run,LIST,LOG,TEST,SEED)
f0_lockstep_run = start=$$(date +%s%N); \
	if $(call run_sim,$(1),$(F0_LOCKSTEP_TOP),$(2),+test=$(3) +seed=$(4) +period_ns=$(F0_BENCH_PERIOD)); \
	    then status=0; else status=$$?; fi; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	line=$$(grep -E '^LOCKSTEP (PASS|FAIL) ' $(2) | tail -1 || true); \
	line=$${line:-LOCKSTEP NONE $(3) seed $(4): no verdict line}; \
	printf '%s, exit %d, %d.%d s\n' "$$line" $$status $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100))

.PHONY: f0-lockstep-e0
f0-lockstep-e0: $(E0_SRC)/applied $(F0_SRC)/applied
	@rm -rf $(F0_LOCKSTEP)/e0_rtl
	@python3 scripts/prefix_modules.py --prefix e0_ --out $(F0_LOCKSTEP)/e0_rtl $(F0_LOCKSTEP_E0_RTL)

f0-lockstep: f0-lockstep-e0
	@$(call f0_lockstep_files,$(F0_LOCKSTEP)/files.f,$(F0_SRC)/rtl)
	@failed=0; \
	for run in $(F0_LOCKSTEP_RUNS); do \
	    test=$${run%%:*}; seed=$${run##*:}; log=$(F0_LOCKSTEP)/$${test}_$${seed}.log; \
	    $(call f0_lockstep_run,$(F0_LOCKSTEP)/files.f,$$log,$$test,$$seed); \
	    if [[ "$$line" != "LOCKSTEP PASS "* || $$status -ne 0 ]]; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "F0 lockstep bench failed, logs in $(F0_LOCKSTEP)"; exit 1; fi

# Each bad copy of F0 must fail its run with a mismatch of its own kind: a
# merge that zeroes the word's other fields breaks stored chains, and a
# field select off by one walks the wrong entries.
F0_LOCKSTEP_BAD_ZERO_RUN    := random:1
F0_LOCKSTEP_BAD_ZERO_FAULT  := MISMATCH request [0-9]+ \(tile [0-9a-f]+ segment [0-7]\): (E0 status|data differs)
F0_LOCKSTEP_BAD_FIELD_RUN   := locked_style:1
F0_LOCKSTEP_BAD_FIELD_FAULT := MISMATCH request [0-9]+ \(tile [0-9a-f]+ segment [0-7]\): (E0 status|data differs)

# $(call f0_lockstep_bad,CASE,RUN,FAULT)
define f0_lockstep_bad
	@$(call f0_bad_copy,$(1),$(F0_LOCKSTEP)/bad_$(1))
	@$(call f0_lockstep_files,$(F0_LOCKSTEP)/bad_$(1)/files.f,$(F0_LOCKSTEP)/bad_$(1)/rtl)
	@echo "tests/cases/$(1).patch:"
	@log=$(F0_LOCKSTEP)/bad_$(1)/sim.log; \
	$(call f0_lockstep_run,$(F0_LOCKSTEP)/bad_$(1)/files.f,$$log,$(firstword $(subst :, ,$(2))),$(lastword $(subst :, ,$(2)))); \
	if [[ "$$line" != "LOCKSTEP FAIL "* || $$status -eq 0 ]]; then echo "the F0 copy of $(1).patch passed"; exit 1; fi; \
	grep -Em1 '$(3)' $$log || { echo "missed: $(3)"; grep -E 'MISMATCH|ERROR' $$log | head -20; exit 1; }
endef

f0-lockstep-bad: f0-lockstep-e0
	$(call f0_lockstep_bad,f0_merge_zeroes_fields,$(F0_LOCKSTEP_BAD_ZERO_RUN),$(F0_LOCKSTEP_BAD_ZERO_FAULT))
	$(call f0_lockstep_bad,f0_field_select_off_by_one,$(F0_LOCKSTEP_BAD_FIELD_RUN),$(F0_LOCKSTEP_BAD_FIELD_FAULT))
	@echo "F0 copies with a zeroing merge or a field select off by one rejected as expected"

# ----------------------------------------------------------------------------
# F0 floorplan check and checks without link banks
# ----------------------------------------------------------------------------
.PHONY: f0-floorplan-check f0-floorplan-check-bad link-bank-names-bad

# The placed F0 DEF unless CHECK_DEF is given on the command line, since the
# Makefile's own default points at A0's placement.
F0_CHECK_DEF      := $(if $(filter command line,$(origin CHECK_DEF)),$(CHECK_DEF),$(F0)/place/$(TOP).def)
F0_CHECK_SETTINGS := $(SETTINGS) $(F0_GRADE)
F0_FLOORPLAN_BAD  := $(F0)/checks/floorplan/$(notdir $(patsubst %/,%,$(dir $(F0_CHECK_DEF))))
LINK_NAMES_BAD    := $(BUILD)/checks/link_bank_names

# $(call f0_floorplan_fails,DEF,LOG,WHAT,SETTINGS) runs the floorplan check,
# which must give its verdict line and fail.
f0_floorplan_fails = $(call e0_must_fail,python3 scripts/check_floorplan.py $(1) $(4),$(2),$(3)); \
	grep -qE '^floorplan check: [1-9][0-9]* faults$$' $(2) || { tail -5 $(2); echo "$(3): no verdict"; exit 1; }

# $(call f0_expect,LOG,FLAGS,LINES) greps each fault line in the log. The
# lines are passed in a variable, since they hold commas.
f0_expect = for fault in $(3); do \
	grep -q $(2) "FAIL  $$fault" $(1) || { grep '^FAIL' $(1); echo "missed: $$fault"; exit 1; }; done

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
f0-floorplan-check: $(F0_CHECK_DEF) $(F0_CHECK_SETTINGS)
	python3 scripts/check_floorplan.py $< $(F0_CHECK_SETTINGS)

# One copy of the checked DEF with link bank 1 out of its pair, bank 7 not
# mirrored and the die 4 um wider, another with every link bank renamed.
# The die is widened by 4 um, not 2, so that it also exceeds the area limit
# at F0's width.
$(F0_FLOORPLAN_BAD)/%.def: $(F0_CHECK_DEF) tests/cases/f0_floorplan_bad.py
	@mkdir -p $(@D)
	python3 tests/cases/f0_floorplan_bad.py $* $< $@

F0_BAD_LINES := \
	'link pair 0 (u_link_banks.u_link_bank0.u_macro, u_link_banks.u_link_bank1.u_macro) channel 8.000 um, 12.0 in the settings' \
	'link pairs 0 and 1 4.000 um apart, not back to back' \
	'link bank u_link_banks.u_link_bank7.u_macro N (R0) under u_link_banks.u_link_bank3.u_macro N (R0), not its mirror in y FS (MX)' \
	'free-ID SRAMs 4.000 um from the right edge'
F0_BAD_PATTERNS := \
	'die area [0-9]+ um2, over the 47500 um2 limit' \
	'core_width [0-9.]+ in the settings, [0-9.]+ in the layout' \
	'utilization [0-9.]+% \(at least 65.0%\).*' \
	'link bank u_link_banks.u_link_bank5.u_macro at \([0-9., ]+\), not one halo under u_link_banks.u_link_bank1.u_macro at .*'
F0_UNNAMED_LINES := 'link banks: 0 found by instance name u_link_banks.u_link_bank*, not 8'

f0-floorplan-check-bad: $(F0_FLOORPLAN_BAD)/arrangement.def $(F0_FLOORPLAN_BAD)/unnamed.def
	@$(call f0_floorplan_fails,$<,$(F0_FLOORPLAN_BAD)/arrangement.log,the bad F0 arrangement,$(F0_CHECK_SETTINGS))
	@$(call f0_expect,$(F0_FLOORPLAN_BAD)/arrangement.log,-xF,$(F0_BAD_LINES))
	@$(call f0_expect,$(F0_FLOORPLAN_BAD)/arrangement.log,-xE,$(F0_BAD_PATTERNS))
	@$(call f0_floorplan_fails,$(word 2,$^),$(F0_FLOORPLAN_BAD)/unnamed.log,the F0 DEF without link banks,$(F0_CHECK_SETTINGS))
	@$(call f0_expect,$(F0_FLOORPLAN_BAD)/unnamed.log,-xF,$(F0_UNNAMED_LINES))
	@grep -h '^FAIL' $(F0_FLOORPLAN_BAD)/arrangement.log $(F0_FLOORPLAN_BAD)/unnamed.log
	@echo "bad F0 floorplans rejected as expected"

# ----------------------------------------------------------------------------
# Link banks found by instance name
# ----------------------------------------------------------------------------
# The L and rectangle checks and the clock gate table each fail when no
# macro matches the link banks' instance name, on copies of their own bad
# cases and of E0's and D0's gate lists with the banks renamed.
LINK_NAMES_GATES := $(E0)/route/reports/gates_slow.tsv $(E0)/route/reports/gates_fast.tsv \
	$(D0)/route/reports/gates_slow.tsv $(D0)/route/reports/gates_fast.tsv

LINK_NAMES_L_LINES         := '0 link banks, not 8'
LINK_NAMES_RECTANGLE_LINES := '0 link banks, not 8' 'staging channel no um to the link banks, 8.0 in the settings'

link-bank-names-bad: tests/cases/floorplan_bad.def tests/cases/floorplan_c0_bad_utilization.def $(LINK_NAMES_GATES)
	@mkdir -p $(LINK_NAMES_BAD)
	python3 tests/cases/f0_floorplan_bad.py unnamed tests/cases/floorplan_bad.def $(LINK_NAMES_BAD)/l_outline.def
	@$(call f0_floorplan_fails,$(LINK_NAMES_BAD)/l_outline.def,$(LINK_NAMES_BAD)/l_outline.log,the L without link banks,$(SETTINGS))
	@$(call f0_expect,$(LINK_NAMES_BAD)/l_outline.log,-xF,$(LINK_NAMES_L_LINES))
	python3 tests/cases/f0_floorplan_bad.py unnamed tests/cases/floorplan_c0_bad_utilization.def $(LINK_NAMES_BAD)/rectangle.def
	@$(call f0_floorplan_fails,$(LINK_NAMES_BAD)/rectangle.def,$(LINK_NAMES_BAD)/rectangle.log,the rectangle without link banks,\
	    $(SETTINGS) flow/settings_c0.tcl)
	@$(call f0_expect,$(LINK_NAMES_BAD)/rectangle.log,-xF,$(LINK_NAMES_RECTANGLE_LINES))
	@for table in $(LINK_NAMES_GATES); do \
	    name=$$(echo $$table | sed 's|^$(BUILD)/||; s|/route/reports/|_|'); \
	    sed 's/u_link_banks\.u_link_bank/u_link_banks.u_link_store/g' $$table > $(LINK_NAMES_BAD)/$$name; \
	    grep -q u_link_store $(LINK_NAMES_BAD)/$$name || { echo "$$table: no link bank to rename"; exit 1; }; \
	done
	@$(call e0_must_fail,python3 scripts/clock_gate_table.py $(addprefix $(LINK_NAMES_BAD)/,e0_gates_slow.tsv \
	    e0_gates_fast.tsv d0_gates_slow.tsv d0_gates_fast.tsv),$(LINK_NAMES_BAD)/clock_gates.rpt,the gate table without link banks)
	@grep -qxF '0 link bank clock gates found by instance name u_link_banks.u_link_bank*, not 8' $(LINK_NAMES_BAD)/clock_gates.rpt \
	    || { tail -3 $(LINK_NAMES_BAD)/clock_gates.rpt; echo "missed: no link bank clock gates"; exit 1; }
	@echo "checks without link banks rejected as expected"

# ----------------------------------------------------------------------------
# Per-layer wire values against sign-off
# ----------------------------------------------------------------------------
.PHONY: f0-layer-rc-compare f0-layer-rc-compare-bad

LAYER_RC          := $(BUILD)/f0_analysis/layer_rc
LAYER_RC_DB       ?= $(E0)/route/$(TOP).odb
LAYER_RC_DEF      ?= $(E0)/route/$(TOP).def
LAYER_RC_SIGNOFF  ?= $(BUILD)/signoff/$(TOP)_e0/parasitics
LAYER_RC_TABLE    ?= $(PLATFORM_DIR)/setRC.tcl
LAYER_RC_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

layer_rc_inputs = $(LAYER_RC_DB) $(LAYER_RC_DEF) $(LAYER_RC_SIGNOFF)/SS.spef $(LAYER_RC_SIGNOFF)/SS.tcl

# $(call layer_rc_script,TABLE,REFERENCE_SPEF,REPORT)
layer_rc_script = python3 scripts/layer_rc_compare.py --def $(LAYER_RC_DEF) --lef $(LAYER_RC_LEF) --layer-table $(1) \
	--reference $(2) --reference-script $(LAYER_RC_SIGNOFF)/SS.tcl --parasitics extracted=$(LAYER_RC)/extracted.spef \
	--estimate global_routing=$(LAYER_RC)/global_routing.spef --estimate placement=$(LAYER_RC)/placement.spef \
	--samples-out $(LAYER_RC)/samples.tsv > $(3)

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# The released databases are read where they lie and never named as
# prerequisites, because their rules would rebuild E0 and D0.
f0-layer-rc-compare f0-layer-rc-compare-bad: NUM_CORES := 4
f0-layer-rc-compare:
	@for input in $(layer_rc_inputs); do [ -f $$input ] || { echo "missing $$input"; exit 1; }; done
	@rm -rf $(LAYER_RC) && mkdir -p $(LAYER_RC)
	$(call run_layout,flow/layer_rc_compare.tcl,$(LAYER_RC)/session.log,GRADE_SETTINGS="$(E0_GRADE)" \
	    RC_DB=$(LAYER_RC_DB) RC_OUT=$(LAYER_RC)) || { tail -20 $(LAYER_RC)/session.log; exit 1; }
	@for spef in extracted global_routing placement; do \
	    [ -s $(LAYER_RC)/$$spef.spef ] || { echo "no $$spef.spef"; tail -20 $(LAYER_RC)/session.log; exit 1; }; done
	$(call layer_rc_script,$(LAYER_RC_TABLE),$(LAYER_RC_SIGNOFF)/SS.spef,$(LAYER_RC)/layer_rc.rpt) \
	    || { cat $(LAYER_RC)/layer_rc.rpt; exit 1; }
	@cat $(LAYER_RC)/layer_rc.rpt

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Sign-off's SPEF with one sample net cut out, and the flow's layer table
# without M4, must both be refused.
f0-layer-rc-compare-bad: f0-layer-rc-compare
	@rm -rf $(LAYER_RC)/bad && mkdir -p $(LAYER_RC)/bad
	@net=$$(awk -F'\t' '$$1 ~ /^_[0-9]+_$$/ { print $$1; exit }' $(LAYER_RC)/samples.tsv); \
	    [ -n "$$net" ] || { echo "no plain sample net to cut out"; exit 1; }; \
	    token=$$(awk -v net="$$net" '$$2 == net { print $$1; exit }' $(LAYER_RC_SIGNOFF)/SS.spef); \
	    [ -n "$$token" ] || { echo "$$net not in the name map"; exit 1; }; \
	    awk -v token="$$token" '$$1 == "*D_NET" { skip = ($$2 == token) } !skip { print } $$1 == "*END" { skip = 0 }' \
	        $(LAYER_RC_SIGNOFF)/SS.spef > $(LAYER_RC)/bad/cut_net.spef; \
	    echo "$$net" > $(LAYER_RC)/bad/cut_net.txt
	@if $(call layer_rc_script,$(LAYER_RC_TABLE),$(LAYER_RC)/bad/cut_net.spef,$(LAYER_RC)/bad/cut_net.rpt) \
	    2> $(LAYER_RC)/bad/cut_net.log; then echo "a SPEF without $$(cat $(LAYER_RC)/bad/cut_net.txt) passed"; exit 1; fi
	@grep -q 'cut_net.spef: 1 sample nets missing' $(LAYER_RC)/bad/cut_net.log \
	    || { echo "missed the cut net"; cat $(LAYER_RC)/bad/cut_net.log; exit 1; }
	@sed '/-layer M4 /d' $(LAYER_RC_TABLE) > $(LAYER_RC)/bad/no_m4.tcl
	@if $(call layer_rc_script,$(LAYER_RC)/bad/no_m4.tcl,$(LAYER_RC_SIGNOFF)/SS.spef,$(LAYER_RC)/bad/no_m4.rpt) \
	    2> $(LAYER_RC)/bad/no_m4.log; then echo "a layer table without M4 passed"; exit 1; fi
	@grep -q 'no_m4.tcl: no value for M4' $(LAYER_RC)/bad/no_m4.log \
	    || { echo "missed the missing layer"; cat $(LAYER_RC)/bad/no_m4.log; exit 1; }
	@echo "layer RC comparison refused the cut net and the missing layer as expected"

# ----------------------------------------------------------------------------
# F0 chain-lifetime model
# ----------------------------------------------------------------------------
# The bad cases must each stop on the entry invariant. A case that passes,
# fails to build, runs out of time or stops on another property fails
# f0-model-bad.
.PHONY: f0-model f0-model-bad

F0_PROTOCOL       := model/chain_lifetime_f0.m
F0_PROTOCOL_CASES := $(sort $(wildcard model/cases/chain_lifetime_f0_*.m))
F0_PROTOCOL_STOP  := invariant "every entry holds its last written value" failed

f0-model:
	bash scripts/run_models.sh $(F0_PROTOCOL)

f0-model-bad:
	@test -n "$(F0_PROTOCOL_CASES)" || { echo "f0-model-bad: no case in model/cases"; exit 1; }
	@missed=0; \
	for model in $(F0_PROTOCOL_CASES); do \
	  line=$$(bash scripts/run_models.sh $$model | head -1 || true); \
	  case "$$line" in \
	    *'FAIL  exit 1: $(F0_PROTOCOL_STOP)') echo "caught  $$line" ;; \
	    *) echo "missed  $$line"; missed=$$((missed + 1)) ;; \
	  esac; \
	done; \
	echo "$$missed of $(words $(F0_PROTOCOL_CASES)) cases missed"; \
	test $$missed -eq 0

# ----------------------------------------------------------------------------
# Extra benches of the packet, header fill and error beat mends
# ----------------------------------------------------------------------------
# Each bench runs on a source tree (rtl, tb and model) given by FIX_SRC. On
# a stepping's sources it runs in the stepping's build folder, since its
# report fields and pipeline follow that stepping. The bad cases put each
# fault back into a copy of A0's RTL, and its own bench must fail there.
.PHONY: fix-benches fix-benches-bad fix-benches-steppings

include tests/fix_packet_discard_tb.mk tests/fix_fill_error_tb.mk tests/fix_error_beat_tb.mk

FIX_BENCHES   := fix-packet-bench fix-fill-bench fix-error-beat-bench
FIX_STEPPINGS := a1 b0 d0 d1 f0
FIX_BAD_CASES := fix-packet-bench:fix_packet_inside_discarded_tile \
	fix-fill-bench:fix_fill_error_data_installed fix-error-beat-bench:fix_error_beat_reads_go_on

fix-benches: $(FIX_BENCHES)

fix-benches-steppings: $(foreach stepping,$(FIX_STEPPINGS),$(BUILD)/$(stepping)/src/applied)
	@for stepping in $(FIX_STEPPINGS); do \
	    for bench in $(FIX_BENCHES); do \
	        echo "$$stepping: $$bench"; \
	        stamp=$$(case $$stepping in d1|f0) echo 1;; esac); \
	        $(MAKE) --no-print-directory $$bench FIX_SRC=$(BUILD)/$$stepping/src BUILD=$(BUILD)/$$stepping \
	            FIX_REPORT_STAMP=$$stamp || exit 1; \
	    done; \
	done
	@echo "extra benches passed on $(FIX_STEPPINGS)"

fix-benches-bad:
	@for case in $(FIX_BAD_CASES); do \
	    bench=$${case%%:*}; name=$${case#*:}; copy=$(BUILD)/fix_bad/$$name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/rtl; \
	    patch -s -p1 -F 0 --no-backup-if-mismatch -d $$copy < tests/cases/$$name.patch \
	        || { echo "tests/cases/$$name.patch does not apply"; exit 1; }; \
	    if $(MAKE) --no-print-directory $$bench FIX_SRC=. FIX_PACKET_RTL=$$copy/rtl FIX_FILL_RTL=$$copy/rtl \
	        FIX_ERROR_BEAT_RTL=$$copy/rtl BUILD=$$copy > $$copy/bench.log 2>&1; then \
	        echo "$$bench passed on $$name"; exit 1; fi; \
	    grep -m 3 'ERROR' $$copy/bench.log | sed "s/^/$$name: /"; \
	    grep -q 'BENCH FAIL' $$copy/bench.log || { echo "$$name: no BENCH FAIL line"; tail -5 $$copy/bench.log; exit 1; }; \
	done
	@echo "every bad copy failed its bench as expected"
