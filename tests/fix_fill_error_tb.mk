# ============================================================================
# fix_fill_error_tb.mk  Header fills answered with R errors
# ============================================================================

# The extra bench on the RTL folder FIX_FILL_RTL: a header fill answered
# with SLVERR after a lookup and inside an install, and with EXOKAY and
# DECERR after a lookup. Each run ends with its verdict line and exits 1
# when it fails.
.PHONY: fix-fill-bench

BUILD        ?= build
FIX_SRC      ?= .
FIX_FILL_RTL ?= $(FIX_SRC)/rtl

FIX_FILL_DIR   := $(BUILD)/fix_fill_error_tb
FIX_FILL_TOP   := fix_fill_error_tb
FIX_FILL_TESTS := fill_error_read fill_error_install fill_error_codes

# $(call fix_fill_json,EXPRESSION)
fix_fill_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')

FIX_FILL_BENCH   = $(addprefix $(FIX_SRC)/,$(filter-out %/hoiho_ctw_tb.sv,$(call fix_fill_json," ".join(d["bench"]["files"]))))
FIX_FILL_MODELS  = $(sort $(wildcard $(FIX_SRC)/tb/models/*.sv))
FIX_FILL_SOURCES = $(patsubst rtl/%,$(FIX_FILL_RTL)/%,$(call fix_fill_json," ".join(d["files"])))
FIX_FILL_PERIOD  = $(call fix_fill_json,d["clocks"][0]["period_ns"])

fix-fill-bench:
	@test -d $(FIX_FILL_RTL) || { echo "no RTL folder $(FIX_FILL_RTL)"; exit 1; }
	@mkdir -p $(FIX_FILL_DIR)
	@printf '%s\n' $(if $(FIX_REPORT_STAMP),+define+REPORT_STAMP) $(FIX_FILL_BENCH) $(FIX_FILL_MODELS) $(FIX_FILL_SOURCES) tests/$(FIX_FILL_TOP).sv \
	    > $(FIX_FILL_DIR)/files.f
	@failed=0; \
	for test in $(FIX_FILL_TESTS); do \
	    log=$(FIX_FILL_DIR)/$$test.log; \
	    start=$$(date +%s%N); \
	    if $(call run_sim,$(FIX_FILL_DIR)/files.f,$(FIX_FILL_TOP),$$log,+test=$$test +period_ns=$(FIX_FILL_PERIOD)); \
	    then status=0; else status=$$?; fi; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    line=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1 || true); \
	    line=$${line:-BENCH NONE}; \
	    printf '%-24s %s, exit %d, %d.%d s\n' $$test "$$line" $$status $$((milliseconds / 1000)) \
	        $$((milliseconds % 1000 / 100)); \
	    { grep -E 'ERROR|status report|SLVERR|EXOKAY|DECERR' $$log || true; } | head -8 | sed 's/^/    /'; \
	    if [[ "$$line" != "BENCH PASS" || $$status -ne 0 ]] || grep -q 'ERROR' $$log; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "fix-fill-bench failed on $(FIX_FILL_RTL), logs in $(FIX_FILL_DIR)"; exit 1; fi
	@echo "fix-fill-bench passed"
