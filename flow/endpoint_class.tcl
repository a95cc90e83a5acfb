# ============================================================================
# endpoint_class.tcl  Hold endpoint classes of hoiho_ctw
# ============================================================================

proc register_master {master} { regexp {^(SDF|DFF|DHL|DLL|ASYNC|ICG)} [$master getName] }

# Gate of each register clock net, found back through the clock buffers
proc clock_gate {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return ungated }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} { return ungated }
        set net $input
    }
    return ungated
}

proc endpoint_class {iterm} {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        if {[string match $::link_bank_pattern $name]} { return "link banks" }
        return "other SRAM inputs"
    }
    if {[string match ICG* [$master getName]]} { return "clock gate enables" }
    if {$pin eq "SI"} { return "scan chains" }
    if {$pin eq "SE"} { return "scan enable" }
    if {[string match u_axi_read.edge_* $name]} { return "AXI4 R edge registers" }
    if {[string match u_axi_write.axi_wdata* $name]} { return "AXI4 W data" }
    if {[string match *sync_stage* $name]} { return "synchronizers" }
    if {[string match u_in_fifo.* $name]} { return "input FIFO" }
    set gate [clock_gate [[$inst findITerm CLK] getNet]]
    if {$gate eq "ungated"} { return "other ungated registers" }
    return "gated bank $gate"
}
