# ============================================================================
# check_gating.tcl
# Clock-gating checks at the port clock mux
# ============================================================================

source [file join [file dirname [info script]] clock_checks_common.tcl]

set margin [setting GATING_MARGIN_PS 0.0]

if {![info exists ::env(GATING_DEF)] || ![file exists $::env(GATING_DEF)]} {
    puts "gating: FAIL, no layout to check (set GATING_DEF to a DEF)"
    exit 1
}

# ----------------------------------------------------------------------------
# Every mode and corner
# ----------------------------------------------------------------------------

# Each mode and corner is timed in an openroad session of its own, so that
# every corner's slack is reported apart.
if {![info exists ::env(GATING_MODE)]} {
    set failed {}
    foreach mode [setting GATING_MODES {func_a func_b}] {
        foreach corner [setting GATING_CORNERS {slow typical fast}] {
            set ::env(GATING_MODE)   $mode
            set ::env(GATING_CORNER) $corner
            if {[catch {exec openroad -no_init -threads 1 -exit [info script] >@ stdout 2>@ stderr}]} {
                lappend failed "$mode/$corner"
            }
        }
    }
    unset ::env(GATING_MODE) ::env(GATING_CORNER)
    if {[llength $failed]} {
        puts "gating: FAIL in [join $failed {, }]"
        exit 1
    }
    puts "gating: PASS, every gating check at the mux has at least $margin ps of slack"
    exit 0
}

# ----------------------------------------------------------------------------
# One mode and corner
# ----------------------------------------------------------------------------

set mode   $::env(GATING_MODE)
set corner $::env(GATING_CORNER)

load_layout gating $mode $corner $::env(GATING_DEF) [setting GATING_SPEF ""]
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Checks at the gates and the OR3
# ----------------------------------------------------------------------------

set rows   {}
set faults {}

# The PLL gates must each carry an enable setup and hold check. The scan
# gate's enable is scan_mode, which is constant in the functional modes.
set gates [get_cells -filter "ref_name =~ ICG*" u_clock_mux.*]
if {[llength $gates] != 3} {
    puts "gating: FAIL $mode/$corner, [llength $gates] clock gates in the mux instead of 3"
    exit 1
}
foreach gate $gates {
    set name [get_full_name $gate]
    set enable [get_pins -of_objects $gate -filter "name == ENA"]
    set worst {}
    foreach path_end [find_timing_paths -to $enable -path_delay min_max -group_path_count 10 -endpoint_path_count 4] {
        set role  [$path_end check_role]
        set slack [expr {[$path_end slack] * 1e12}]
        if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
            dict set worst $role $slack
        }
    }
    if {[string match *gate_scan* $name]} {
        if {[dict size $worst]} {
            lappend faults "$name has an enable check although scan_mode is constant"
        }
        lappend rows [list $name "enable" "constant"]
        continue
    }
    foreach role {setup hold} {
        if {![dict exists $worst $role]} {
            lappend faults "$name has no enable $role check"
            continue
        }
        set slack [dict get $worst $role]
        lappend rows [list $name "enable $role" [format "%.1f ps" $slack]]
        if {$slack < $margin} {
            lappend faults "$name enable $role slack [format %.1f $slack] ps"
        }
    }
}

# Gating checks that the timer infers where a clock meets another signal
set mux_root [get_cells -filter "ref_name =~ OR3*" u_clock_mux.*]
set inferred 0
foreach path_end [find_timing_paths -to [get_pins -of_objects $mux_root -filter "direction == input"] \
                      -path_delay min_max -group_path_count 20 -endpoint_path_count 4] {
    if {![$path_end is_gated_clock]} continue
    incr inferred
    set pin   [get_full_name [$path_end pin]]
    set role  [$path_end check_role]
    set slack [expr {[$path_end slack] * 1e12}]
    lappend rows [list $pin "inferred $role" [format "%.1f ps" $slack]]
    if {$slack < $margin} {
        lappend faults "$pin inferred $role slack [format %.1f $slack] ps"
    }
}
if {$inferred == 0} {
    lappend rows [list [get_full_name $mux_root] "inferred" "none"]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach row $rows {
    puts [format "gating: %-7s %-8s %-32s %-16s %s" $mode $corner {*}$row]
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "gating: FAIL $mode/$corner, $fault"
    }
    exit 1
}
exit 0
