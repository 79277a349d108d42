# ============================================================================
# eco1_settings.tcl
# Settings of the ECO 1 stages
# ============================================================================

# Cells of the patch and the repair buffers carry this prefix
set prefix           eco1_

# Target density of the incremental placement of the patch's cells: near the
# routed utilization, so that they take the whitespace among the locked cells
set eco_density      0.65
