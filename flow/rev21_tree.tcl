# ============================================================================
# rev21_tree.tcl
# Tree builder settings of release 2.1
# ============================================================================

# The trunk, H-tree and gate clusters are release 2.0's. Below the taps and
# gates the tree builder gets the smaller buffers, since buf_16 at every
# level spent most of release 2.0's clock energy, and a slew bound for its
# characterization well inside the sign-off bound.
source $::env(HDRM_FLOW)/clock_tree.tcl

set buffers [lsearch -exact $::env(CTS_ARGS) -buf_list]
lset ::env(CTS_ARGS) [expr {$buffers + 1}] $::env(HDRM_TREE_BUFFERS)
set leaf [lsearch -exact $::env(CTS_ARGS) -sink_clustering_buffer]
lset ::env(CTS_ARGS) [expr {$leaf + 1}] $::env(HDRM_LEAF_BUFFER)
lappend ::env(CTS_ARGS) -root_buf $::env(HDRM_ROOT_BUFFER) -tree_buf $::env(HDRM_LEAF_BUFFER)
configure_cts_characterization -max_slew $::env(HDRM_TREE_MAX_SLEW)
utl::info FLW 1470 "Tree builder: buffers $::env(HDRM_TREE_BUFFERS), root $::env(HDRM_ROOT_BUFFER),\
    levels and leaves $::env(HDRM_LEAF_BUFFER), characterization slew $::env(HDRM_TREE_MAX_SLEW) ns."
