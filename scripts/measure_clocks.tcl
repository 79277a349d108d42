# ============================================================================
# measure_clocks.tcl
# Port clock insertion delay and skew by mode and corner
# ============================================================================

source [file join [file dirname [info script]] clock_checks_common.tcl]

set insertion_limit [setting CLOCK_INSERTION_PS 350.0]
set skew_limit      [setting CLOCK_SKEW_PS 80.0]

if {![info exists ::env(CLOCK_DEF)] || ![file exists $::env(CLOCK_DEF)]} {
    puts "clocks: FAIL, no layout to measure (set CLOCK_DEF to a DEF after the clock tree)"
    exit 1
}

# ----------------------------------------------------------------------------
# Every mode and corner
# ----------------------------------------------------------------------------

# Each mode and corner is timed in an openroad session of its own, because
# the timer's pin arrivals are the worst over every corner it holds.
if {![info exists ::env(CLOCK_MODE)]} {
    set failed {}
    foreach mode [setting CLOCK_MODES {func_a func_b}] {
        foreach corner [setting CLOCK_CORNERS {slow typical fast}] {
            set ::env(CLOCK_MODE)   $mode
            set ::env(CLOCK_CORNER) $corner
            if {[catch {exec openroad -no_init -threads 1 -exit [info script] >@ stdout 2>@ stderr}]} {
                lappend failed "$mode/$corner"
            }
        }
    }
    unset ::env(CLOCK_MODE) ::env(CLOCK_CORNER)
    if {[llength $failed]} {
        puts "clocks: FAIL in [join $failed {, }]"
        exit 1
    }
    puts "clocks: PASS, insertion at most $insertion_limit ps and skew at most $skew_limit ps everywhere"
    exit 0
}

# ----------------------------------------------------------------------------
# One mode and corner
# ----------------------------------------------------------------------------

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

load_layout clocks $mode $corner $::env(CLOCK_DEF) [setting CLOCK_SPEF ""]

# ----------------------------------------------------------------------------
# Sinks of the port clock
# ----------------------------------------------------------------------------

set sinks  [all_registers -clock [get_clocks port_clk] -clock_pins]
set macros [get_cells -quiet -filter "ref_name == $macro_name" *]
set sinks  [concat $sinks [get_pins -quiet -of_objects $macros -filter "is_clock"]]
if {[llength $sinks] == 0} {
    puts "clocks: FAIL $mode/$corner, no register or macro on port_clk"
    exit 1
}

# Before the tree, the mux output drives every sink on one net and the
# figures mean nothing.
set mux_root  [get_cells -filter "ref_name =~ OR3*" u_clock_mux.*]
set root_pin  [get_pins -of_objects $mux_root -filter "direction == output"]
set root_load [llength [get_pins -quiet -of_objects [get_nets -of_objects $root_pin] -filter "direction == input"]]
set no_tree   [expr {$root_load > 64}]
if {$no_tree && [setting CLOCK_NO_TREE_OK 0] != 1} {
    puts "clocks: FAIL $mode/$corner, no clock tree ($root_load pins on the mux output net)"
    exit 1
}

# ----------------------------------------------------------------------------
# Arrivals of the rising edge
# ----------------------------------------------------------------------------

# The late arrival counts for both figures, so that skew is not widened by
# the early and late derates.
set arrivals {}
set unknown  {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unknown [get_full_name $pin]
        continue
    }
    lappend arrivals [list [get_full_name $pin] $arrival]
}
if {[llength $unknown]} {
    puts "clocks: FAIL $mode/$corner, [llength $unknown] sinks without a clock arrival, first [lrange $unknown 0 3]"
    exit 1
}

set arrivals  [lsort -real -index 1 $arrivals]
set earliest  [lindex $arrivals 0]
set latest    [lindex $arrivals end]
set insertion [lindex $latest 1]
set skew      [expr {[lindex $latest 1] - [lindex $earliest 1]}]

puts [format "clocks: %-7s %-8s %5d sinks  insertion %7.1f ps (limit %s)  skew %6.1f ps (limit %s)" \
          $mode $corner [llength $arrivals] $insertion $insertion_limit $skew $skew_limit]
puts [format "clocks:   latest   %7.1f ps  %s" [lindex $latest 1] [lindex $latest 0]]
puts [format "clocks:   earliest %7.1f ps  %s" [lindex $earliest 1] [lindex $earliest 0]]
if {$no_tree} {
    puts "clocks: note, measured without a clock tree"
}

set misses {}
if {$insertion > $insertion_limit} { lappend misses "insertion [format %.1f $insertion] ps" }
if {$skew > $skew_limit}           { lappend misses "skew [format %.1f $skew] ps" }
if {[llength $misses]} {
    puts "clocks: FAIL $mode/$corner, [join $misses { and }] over the limit"
    exit 1
}
exit 0
