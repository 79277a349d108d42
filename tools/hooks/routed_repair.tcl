# ============================================================================
# routed_repair.tcl
# Repair rounds on extracted parasitics of the routed layout
# ============================================================================

# Each round repairs on fresh extraction, routes the touched nets and
# extracts again, and a round that makes timing worse is taken back.
repair_routed_timing \
    -rounds 3 \
    -hold_margin $hold_margin_routed \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $build_dir/reports/${output}_drc.rpt]
