# ============================================================================
# grade.sdc
# Period of the A clock in the 1.25 GHz grade
# ============================================================================

# Every bound that follows the A clock in this grade reads this value.
set a_period 800.0
