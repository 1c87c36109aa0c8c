# ============================================================================
# extract.tcl
# Corner parasitics of a routed database
# ============================================================================

# The rules are nominal. The slow and fast corners scale every capacitance
# by 1.12 and 0.88, as sign-off does. Each adjust_rc scales the extracted
# values, not the last adjusted ones.
read_db $::env(HDRM_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(HDRM_EXTRACT_PREFIX)_fast.spef

adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(HDRM_EXTRACT_PREFIX)_slow.spef
