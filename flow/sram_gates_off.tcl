# ============================================================================
# sram_gates_off.tcl  Gated SRAM clocks taken off before the tree
# ============================================================================
# Each macro clock pin is driven by the gate in its wrapper. The macro pin
# and the gate's clock input both come off, so that the tree builder sees
# neither. The gate's output net stays for the step after the tree.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set gated_net [$clock_pin getNet]
    set gate_output [$gated_net getFirstOutput]
    if {$gate_output eq "NULL" || ![string match ICG* [[[$gate_output getInst] getMaster] getName]]} {
        error "[$inst getName]: clock pin is not driven by a clock gate"
    }
    set gate       [$gate_output getInst]
    set gate_clock [$gate findITerm CLK]
    lappend sram_clock_pins [list [$inst getName] [[$gate_clock getNet] getName]]
    dict set sram_gates [$inst getName] [list [$gate getName] [$gated_net getName]]
    $clock_pin disconnect
    $gate_clock disconnect
}
