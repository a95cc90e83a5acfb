# ============================================================================
# tools.mk  Commands and options of the flow's tools
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_TOOL       := gatesyn
SYNTH_SCRIPT     := tools/synth.tcl
SYNTH_LEAK_PRICE := 0.04

# $(call run_synth,TOP,SOURCE_LIST,SDC,NETLIST,REPORT_DIR)
run_synth = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(NUM_CORES) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
LAYOUT_TOOL := laypnr

# $(call run_layout,SCRIPT,LOG[,VARIABLES])
run_layout = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) NUM_CORES=$(NUM_CORES) $(3) \
	$(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1

# Warnings of the layout tool's timer for an SDC object that matches nothing
LAYOUT_UNMATCHED := \[WARNING STA-[0-9]+\] .*( not found\.|does nothing)

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

# Everything that changes what these tools build, hashed into the stamps
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | tail -1)
