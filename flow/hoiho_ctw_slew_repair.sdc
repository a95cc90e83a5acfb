# ============================================================================
# hoiho_ctw_slew_repair.sdc  Function constraints with the test inputs free
# ============================================================================

# Case analysis holds scan_en and test_mode constant in both modes, so no
# slew reaches their trees and slew repair passes them by. Sign-off checks
# their slews from the port driver, so this view frees them for slew repair
# alone.
source [file join [file dirname [info script]] hoiho_ctw_func_flow.sdc]
unset_case_analysis [get_ports {scan_en test_mode}]
