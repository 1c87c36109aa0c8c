# ============================================================================
# hdrm_rev21.toml
# Sign-off of release 2.1
# ============================================================================

# The same limits and goals as release 2.0, on release 2.1's database, with
# the clock transition bound added to both modes. [frozen] holds it to the
# outline, ports and pins that release 2.0 keeps, on the placed database of
# the base stages.
include = "signoff/hdrm.limits.toml"
name    = "hdrm-rev21"
design  = "design.json"

# Bench case that gives the power activity (-D power_case=lowlight or idle),
# the corner of the power check (-D power_corner=slow_1p08V_125C), and the
# flow's result folder (-D results=... judges a copy of a run)
[vars]
power_case   = "workload"
power_corner = "typ_1p20V_25C"
results      = "build/flow/results/ihp-sg13g2/hdrm/rev21"
base         = "build/flow/results/ihp-sg13g2/hdrm/base"

# Functional operation first; shift is the tester's mode
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/slew.sdc", "constraints/clock_slew.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/slew.sdc", "constraints/clock_slew.sdc"]

[files]
synth = "$base/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# Release 2.1 keeps release 2.0's placement and clocks and routes anew, so
# only what the chip sees of the block is frozen, as for release 2.0. The
# base stages' placed database is the first to hold every pin.
[frozen]
start  = "$base/3_place.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "chip integration drops release 2.1 in where release 2.0 stands"

[timing]
max_slew_ns = 1.0

# Timing margins of release 2.0, kept by release 2.1, beyond the locked limits
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.300

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.100

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min    = 0.100

# Clock energy of release 2.1: 85% of release 2.0's clock group at full load
# at the typical corner (17.961 mW in run release-3b). A power run of another
# case or corner reads less.
[[goal]]
figure = "clock_power_mw"
max    = 15.27

# Budgets for the ports and modes that the specification leaves open. Every
# port is timed in every mode, so each gets an entry.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_4"
load_ff   = 15

[[timing.port]]
name     = "in_*"
modes    = ["shift"]
input_ns = [0.0, 3.3]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 3.75]
load_ff   = 15

[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_4"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches ten chains after placement, so scan_out no longer reads the RTL's constant"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through the two-stage hdrm_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchroniser and the tester holds rst_n high for the whole shift"

# A unit clock declared after the generate blocks that use it becomes an
# undriven implicit net of each block in synthesis, while the bench passes
[[fault]]
name    = "undriven_unit_clock"
patch   = "tests/faults/undriven_unit_clock.patch"
command = "make net-check"
says    = "implicit net 'unit_clk' created"

# The kit's extra rules take over an hour at this size, and a release of a
# block over 10,000 cells leaves them out, so routine runs do too.
[decks]
extra_rules = false

# Signals end on Metal5; the supply pins are on TopMetal1 and TopMetal2 stays empty
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[power]
mode     = "func"
corner   = "$power_corner"
workload = "case=$power_case"
from_ns  = "power_start_ns"
to_ns    = "power_end_ns"

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
