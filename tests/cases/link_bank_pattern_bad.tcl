# ============================================================================
# link_bank_pattern_bad.tcl  Link bank pattern that names no instance
# ============================================================================
set link_bank_pattern u_link_store*
