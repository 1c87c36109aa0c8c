# ============================================================================
# slew.sdc
# Data slew bound of release 2.0
# ============================================================================

# A transition beyond 1.0 ns at the slow corner marks a driver too weak for
# its load, and such pins set release 1.1's worst setup path. Every pin is
# held to it, clock pins too, which the tree meets well inside the bound.
set_max_transition 1.0 [current_design]
