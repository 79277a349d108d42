# ============================================================================
# eco1_settings.tcl
# Settings of the ECO 1 stages
# ============================================================================

# Cells of the patch and the repair buffers carry this prefix
set prefix           eco1_

# Target density of the incremental placement of the patch's cells: near the
# routed utilization, so that they take the whitespace among the locked cells
set eco_density      0.65

# New flops that one clock leaf may take: the leaves' slew is within 2 ps of
# the 60 ps bound at the typical corner, and 16 new flops on one leaf broke it
set eco_leaf_limit   2
