# ============================================================================
# margin.mk
# Settings of the timing-margin ECO
# ============================================================================

# Clock balance aims 0.05 ns inside the skew target of 0.45 ns, for the
# routes that the ECO lays anew
export HDRM_MARGIN_SKEW_GOAL = 0.40

# Registers on paths short of the setup margin whose output slews beyond
# this bound at the slow corner take the double-strength twin
export HDRM_MARGIN_SLEW_BOUND = 1.0

# Round 1 repairs on sign-off's parasitics, where changed nets carry the
# placement estimate until routed, so its hold margin stands well above the
# target of 0.1 ns. Round 2 mends hold on an extraction of the routed round,
# where only the few new nets are estimated.
export HDRM_MARGIN_SETUP_MARGIN = 0.40
export HDRM_MARGIN_HOLD_MARGIN  = 0.13
export HDRM_MARGIN_MEND_MARGIN  = 0.115
