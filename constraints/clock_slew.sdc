# ============================================================================
# clock_slew.sdc
# Clock transition bound of release 2.1
# ============================================================================

# Every pin of the clock tree, the register and SRAM clock pins included,
# is held to 0.200 ns. Release 2.1 builds its tree to meet this at the slow
# corner, and the clock check measures it on the final layout.
set_max_transition -clock_path 0.200 [get_clocks clk]
