# ============================================================================
# delay_clock_pin.tcl
# Layout copy with a buffer chain before one clock pin
# ============================================================================

source [file join [file dirname [info script]] .. scripts clock_checks_common.tcl]

foreach name {DELAY_DEF DELAY_OUT DELAY_PIN} {
    if {[setting $name ""] eq ""} {
        puts "delay_clock_pin: FAIL, $name is not set"
        exit 1
    }
}
if {![file exists $::env(DELAY_DEF)]} {
    puts "delay_clock_pin: FAIL, $::env(DELAY_DEF) does not exist"
    exit 1
}
set stages [setting DELAY_STAGES 4]
set cell   [setting DELAY_CELL HB4xp67_ASAP7_75t_L]

read_kit_lefs
read_def $::env(DELAY_DEF)

# ----------------------------------------------------------------------------
# Pin and cell
# ----------------------------------------------------------------------------

# The database keeps the DEF's escaped brackets in generate and bus names,
# so the name from the timer's notation is escaped before the lookup.
set block     [ord::get_db_block]
set split     [string last / $::env(DELAY_PIN)]
set inst_name [string range $::env(DELAY_PIN) 0 [expr {$split - 1}]]
set pin_name  [string range $::env(DELAY_PIN) [expr {$split + 1}] end]
set inst      [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
if {$inst eq "NULL" || $inst eq ""} {
    puts "delay_clock_pin: FAIL, no instance $inst_name"
    exit 1
}
set sink [$inst findITerm $pin_name]
if {$sink eq "NULL" || $sink eq "" || [$sink getNet] eq "NULL"} {
    puts "delay_clock_pin: FAIL, $::env(DELAY_PIN) is missing or unconnected"
    exit 1
}
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL" || $master eq ""} {
    puts "delay_clock_pin: FAIL, no cell $cell"
    exit 1
}

# ----------------------------------------------------------------------------
# Buffer chain
# ----------------------------------------------------------------------------

# The buffers sit on the pin itself, so that the estimated wires of the
# chain add nothing and the delay comes from the cells alone.
lassign [$sink getAvgXY] found x y
if {!$found} {
    puts "delay_clock_pin: FAIL, $::env(DELAY_PIN) has no shape"
    exit 1
}
set net [$sink getNet]
for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master delay_clock_pin_buffer_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block delay_clock_pin_net_$stage]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    set net $next
}
$sink disconnect
$sink connect $net

write_def $::env(DELAY_OUT)
puts "delay_clock_pin: $stages $cell before $::env(DELAY_PIN), written to $::env(DELAY_OUT)"
