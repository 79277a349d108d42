# ============================================================================
# placed_netlist.tcl
# Verilog netlist of a layout stage
# ============================================================================

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# Ports taken off
# The RTL ties scan_out low and the layout drives it from the chains, so the
# equivalence check takes the port off both sides and the chains are left to
# the scan simulation.
if {[info exists ::env(DROP_PORTS)]} {
    foreach bterm [$block getBTerms] {
        foreach pattern $::env(DROP_PORTS) {
            if {[string match $pattern [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
                break
            }
        }
    }
}

# Cells without function
set physical {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
        lappend physical $master_name
    }
}

write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_FILE)
