# ============================================================================
# scan_netlist.tcl
# Verilog netlist of the placed, scan-stitched database
# ============================================================================

read_db $::env(HDRM_SCAN_ODB)
write_verilog $::env(HDRM_SCAN_NETLIST)
