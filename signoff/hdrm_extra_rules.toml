# ============================================================================
# hdrm_extra_rules.toml
# The kit's extra DRC rules on the routed hdrm
# ============================================================================

# The release run leaves the extra rules out for a block over 10,000 cells,
# so they are run on their own on the same layout: signoff run
# signoff/hdrm_extra_rules.toml --only drc
include = "signoff/hdrm.limits.toml"
name    = "hdrm-extra"
design  = "design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/hdrm/base"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
