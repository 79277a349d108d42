# ============================================================================
# utilization_stop.tcl
# Utilization stop against a budget below the layout's
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
load_stage 3_3_detail_place

# A stop of 50% must refuse the grade's placement at about 55%.
set utilization_stop 0.50
if {[catch {save_stage utilization_stop_bad} message]} {
    if {[string match "*is over the budget of 50%*" $message]} {
        puts "utilization stop: refused, $message"
        exit 0
    }
    puts "utilization stop: FAIL, another error: $message"
    exit 1
}
puts "utilization stop: FAIL, a layout over the budget was saved"
exit 1
