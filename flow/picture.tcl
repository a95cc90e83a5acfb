# ============================================================================
# picture.tcl  Layout picture of hoiho_ctw
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $final_dir/$design_top.def

# Supply wires would hide the cells and signal routes.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file normalize $final_dir/$design_top.png]
