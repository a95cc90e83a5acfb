# ============================================================================
# fix_packet_discard_tb.mk  Packets taken while quads are discarded
# ============================================================================

BUILD          ?= build
FIX_SRC        ?= .
FIX_PACKET_RTL ?= $(FIX_SRC)/rtl

# Set for sources whose reports count events since the previous report
FIX_REPORT_STAMP ?=

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
FIX_PACKET_TOP    := fix_packet_discard_tb
FIX_PACKET_DIR    := $(BUILD)/$(FIX_PACKET_TOP)
FIX_PACKET_TESTS  := power_up power_up_base power_up_header dec_reset both_resets
FIX_PACKET_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
FIX_PACKET_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FIX_PACKET_FILES   = $(addprefix $(FIX_SRC)/,model/ctw_ref_pkg.sv tb/ctw_tb_pkg.sv tb/ctw_scoreboard_pkg.sv \
	tb/ctw_axi_memory.sv tb/ctw_compositor.sv) $(sort $(wildcard $(FIX_SRC)/tb/models/*.sv)) \
	$(patsubst rtl/%,$(FIX_PACKET_RTL)/%,$(FIX_PACKET_RTL_FILES)) tests/$(FIX_PACKET_TOP).sv

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run prints its verdict line, exit status and wall time, then its
# first ERROR lines. A run passes only with BENCH PASS, exit 0 and no ERROR.
.PHONY: fix-packet-bench
fix-packet-bench:
	@mkdir -p $(FIX_PACKET_DIR)
	@printf '%s\n' $(if $(FIX_REPORT_STAMP),+define+REPORT_STAMP) $(FIX_PACKET_FILES) > $(FIX_PACKET_DIR)/files.f
	@failed=0; \
	for test in $(FIX_PACKET_TESTS); do \
	    log=$(FIX_PACKET_DIR)/$$test.log; \
	    start=$$(date +%s%N); \
	    if $(call run_sim,$(FIX_PACKET_DIR)/files.f,$(FIX_PACKET_TOP),$$log,+test=$$test +period_ns=$(FIX_PACKET_PERIOD)); \
	    then status=0; else status=$$?; fi; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    line=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1 || true); \
	    line=$${line:-BENCH NONE}; \
	    printf '%-20s %s, exit %d, %d.%d s\n' $$test "$$line" $$status $$((milliseconds / 1000)) \
	        $$((milliseconds % 1000 / 100)); \
	    { grep -E 'ERROR' $$log || true; } | head -8 | sed 's/^/    /'; \
	    if [[ "$$line" != "BENCH PASS" || $$status -ne 0 ]] || grep -q 'ERROR' $$log; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "fix-packet-bench failed on $(FIX_PACKET_RTL), logs in $(FIX_PACKET_DIR)"; exit 1; fi
	@echo "fix-packet-bench passed"
