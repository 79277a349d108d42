# ============================================================================
# scan_replace.tcl
# Plain flops swapped for scan flops
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 2_1_floorplan

# Each DFFHQNxN becomes the SDFHxN of the same threshold. The two share
# D, CLK and QN, so the instance keeps its name and its nets, and SE joins
# scan_en at once. SI stays open until the chains are stitched.
set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
}

set swapped  0
set excluded 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} {
        incr excluded
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin of $master_name"
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    set origin [$inst getOrigin]
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $scan_master $name]
    $inst setOrient $orient
    $inst setOrigin {*}$origin
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped, $excluded left plain"

save_stage 2_2_scan_replace
