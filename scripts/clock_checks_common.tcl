# ============================================================================
# clock_checks_common.tcl
# Layout loading for the clock tree and gating checks
# ============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set kit         [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set macro_name  [setting CLOCK_MACRO fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Cell and macro abstracts
# ----------------------------------------------------------------------------

proc read_kit_lefs {} {
    global kit macro_name
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $kit/lef/$macro_name.lef
}

# ----------------------------------------------------------------------------
# Libraries, layout, constraints and parasitics of one mode and corner
# ----------------------------------------------------------------------------

proc load_layout {tag mode corner def_file spef_file} {
    global kit project_dir macro_name

    set views {slow SS typical TT fast FF}
    if {![dict exists $views $corner]} {
        puts "$tag: FAIL, unknown corner $corner"
        exit 1
    }
    set view    [dict get $views $corner]
    set lib_dir $kit/lib/NLDM

    read_kit_lefs

    # LVT first, so that it sets the units (ps, fF). The macro has one view.
    foreach vt {LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${view}_nldm_*.lib.gz]] end]
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib
    }
    read_liberty $lib_dir/$macro_name.lib

    read_def $def_file
    read_sdc $project_dir/[setting CONSTRAINT_DIR constraints]/$mode.sdc
    set_propagated_clock [all_clocks]

    if {$spef_file ne ""} {
        read_spef $spef_file
    } else {
        source $kit/setRC.tcl
        # Clock nets are routed on M5 to M7, as in the layout's own estimate
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
}
