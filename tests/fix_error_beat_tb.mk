# ============================================================================
# fix_error_beat_tb.mk  Error beat under a saturated R channel
# ============================================================================

.PHONY: fix-error-beat-bench

BUILD              ?= build
FIX_SRC            ?= .
FIX_ERROR_BEAT_RTL ?= $(FIX_SRC)/rtl

FIX_ERROR_BEAT       := $(BUILD)/fix_error_beat_tb
FIX_ERROR_BEAT_TOP   := fix_error_beat_tb
FIX_ERROR_BEAT_SEEDS := 1 2 3
FIX_ERROR_BEAT_RUNS  := saturated two_errors

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The locked bench's packages and models, the macro models, the RTL from
# FIX_ERROR_BEAT_RTL and the bench itself
fix_error_beat_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); \
	print(" ".join(d["files"] if "$(1)" == "files" else d["bench"]["files"]))')

FIX_ERROR_BEAT_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
FIX_ERROR_BEAT_FILES   = $(addprefix $(FIX_SRC)/,$(filter-out %/hoiho_ctw_tb.sv,$(call fix_error_beat_json,bench))) \
	$(sort $(wildcard $(FIX_SRC)/tb/models/*.sv)) \
	$(patsubst rtl/%,$(FIX_ERROR_BEAT_RTL)/%,$(call fix_error_beat_json,files)) \
	tests/$(FIX_ERROR_BEAT_TOP).sv

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run once for each seed, under the saturated load. Each prints its
# verdict line, its figures and wall time, and any ERROR lines of its log.
fix-error-beat-bench:
	@mkdir -p $(FIX_ERROR_BEAT)
	@printf '%s\n' $(FIX_ERROR_BEAT_FILES) > $(FIX_ERROR_BEAT)/files.f
	@failed=0; \
	for run in $(FIX_ERROR_BEAT_RUNS); do \
	for seed in $(FIX_ERROR_BEAT_SEEDS); do \
	    log=$(FIX_ERROR_BEAT)/$${run}_$$seed.log; \
	    start=$$(date +%s%N); \
	    if $(call run_sim,$(FIX_ERROR_BEAT)/files.f,$(FIX_ERROR_BEAT_TOP),$$log,\
	        +test=$$run +seed=$$seed +period_ns=$(FIX_ERROR_BEAT_PERIOD)); then status=0; else status=$$?; fi; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    line=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1 || true); \
	    line=$${line:-BENCH NONE}; \
	    printf '%-10s seed %-4s %s, exit %d, %d.%d s\n' $$run $$seed "$$line" $$status $$((milliseconds / 1000)) \
	        $$((milliseconds % 1000 / 100)); \
	    { grep -E 'ERROR|^FIGURE' $$log || true; } | head -8 | sed 's/^/    /'; \
	    if [[ "$$line" != "BENCH PASS" || $$status -ne 0 ]] || grep -q 'ERROR' $$log; then failed=1; fi; \
	done; \
	done; \
	if [ $$failed -ne 0 ]; then \
	    echo "error beat bench failed on $(FIX_ERROR_BEAT_RTL), logs in $(FIX_ERROR_BEAT)"; exit 1; fi
	@echo "fix-error-beat-bench passed"
