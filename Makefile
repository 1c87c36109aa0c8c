# ============================================================================
# Makefile
# Implementation flow of hdrm on ORFS
# ============================================================================

# Runs repeat exactly only at one thread count, and every stage key holds it
NUM_CORES     ?= 8
BUILD_DIR     ?= build/flow
FLOW_VARIANT  ?= base
VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
FLOW_HOME     ?= /opt/orfs/flow
SIGNOFF       ?= signoff

ROOT     := $(CURDIR)
WORK     := $(abspath $(BUILD_DIR))
RESULTS  := $(WORK)/results/ihp-sg13g2/hdrm/$(FLOW_VARIANT)
STAMPS   := $(WORK)/stamps
KIT      := $(WORK)/kit
RUNS     := runs
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(ROOT)/flow/config.mk HDRM_ROOT=$(ROOT) HDRM_KIT=$(KIT) WORK_HOME=$(WORK) \
       NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(VERILOG_FILES))" FLOW_VARIANT=$(FLOW_VARIANT)

# An own script in the flow's environment: $(call run,SCRIPT,LOG)
run = $(ORFS) run RUN_SCRIPT=$(ROOT)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: all kit synth floorplan place reports ci-flow check-flow check-floorplan \
        early image clean-flow model-test cases cases-check bench ci cts grt route final gds clock-report signoff eco grt-correlation

all: place

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
# A stage is rebuilt when the content of its inputs changes, not their dates,
# because the build folder outlives the checkout. Its key hashes the inputs,
# the settings and the previous stage's key.
COMMON_INPUTS    = flow/config.mk flow/setup.tcl
SYNTH_INPUTS     = $(VERILOG_FILES) flow/hdrm.sdc constraints/func.sdc $(addprefix $(KIT)/,$(SRAM_LIBS))
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/macros.tcl flow/rows.tcl flow/capture.tcl flow/pdn.tcl \
                   flow/tracks.tcl flow/fastroute.tcl
PLACE_INPUTS     = flow/scan.tcl flow/pins.tcl flow/resize.tcl flow/place.tcl
CTS_INPUTS       = flow/clock.mk flow/clock_tree.tcl flow/clock_balance.tcl flow/clock.tcl
GRT_INPUTS       = flow/route.mk flow/fastroute.tcl flow/global_route.tcl
ROUTE_INPUTS     = flow/route.mk
ECO_INPUTS       = flow/eco.mk flow/eco.tcl

key = $(shell (cat $(COMMON_INPUTS) $(2); echo $(NUM_CORES) $(FLOW_HOME) $(abspath $(VERILOG_FILES)); \
       cat $(STAMPS)/$(3).key 2>/dev/null) | sha256sum | cut -c1-16)

# $(call stage,NAME,KEY,RESULT,COMMANDS)
define stage
	@mkdir -p $(STAMPS)
	@if [ -f $(3) ] && [ "$$(cat $(STAMPS)/$(1).key 2>/dev/null)" = "$(2)" ]; then \
	    echo "$(1): up to date ($(2))"; \
	else \
	    rm -f $(STAMPS)/$(1).key && start=$$(date +%s) && \
	    $(4) && \
	    echo "$(1) $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(STAMPS)/times.log && \
	    echo $(2) > $(STAMPS)/$(1).key; \
	fi
endef

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 against a unit of
# 1 pF, which stops the resizer (RSZ-0169). The flow reads run-time copies
# with the intended 64 fF.
SRAM_LIBS := $(notdir $(wildcard $(PLATFORM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_*.lib \
                                 $(PLATFORM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_*.lib))

$(KIT)/%.lib: $(PLATFORM_LIB)/%.lib
	@mkdir -p $(KIT)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

kit: $(addprefix $(KIT)/,$(SRAM_LIBS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: kit
	$(call stage,synth,$(call key,synth,$(SYNTH_INPUTS),),$(RESULTS)/1_synth.odb,\
	    $(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

# Scan replacement, outline, macros, rows and power grid
floorplan: synth
	$(call stage,floorplan,$(call key,floorplan,$(FLOORPLAN_INPUTS),synth),$(RESULTS)/2_floorplan.odb,\
	    $(ORFS) do-floorplan)

# Stitching, pins, global placement, repair and detailed placement
place: floorplan
	$(call stage,place,$(call key,place,$(PLACE_INPUTS),floorplan),$(RESULTS)/3_place.odb,\
	    $(ORFS) do-place)

# Stock clock tree, then port budgets, repair and legalisation in clock.tcl
cts: place
	$(call stage,cts,$(call key,cts,$(CTS_INPUTS),place),$(RESULTS)/4_cts.odb,\
	    $(ORFS) do-cts)

# Global route with repair on its parasitics
grt: cts
	$(call stage,grt,$(call key,grt,$(GRT_INPUTS),cts),$(RESULTS)/5_1_grt.odb,\
	    $(ORFS) do-grt)

# Detailed route with antenna repair, then fill cells
route: grt
	$(call stage,route,$(call key,route,$(ROUTE_INPUTS),grt),$(RESULTS)/5_route.odb,\
	    $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Repair on extracted parasitics of the routed database. It reads the route
# stage's own result and writes the one that finishing reads.
eco: route
	$(call stage,eco,$(call key,eco,$(ECO_INPUTS),route),$(RESULTS)/5_4_eco_after.spef,\
	    $(call run,flow/eco.tcl,5_4_eco))

# Final database, netlist, DEF and the flow's extraction
final: eco
	$(call stage,final,$(call key,final,,eco),$(RESULTS)/6_final.odb,\
	    $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

# GDS streamed from the final database
gds: final
	$(call stage,gds,$(call key,gds,,final),$(RESULTS)/6_final.gds,\
	    $(ORFS) do-gds)

# ----------------------------------------------------------------------------
# Margin ECO
# ----------------------------------------------------------------------------
# Clock balance, weak drivers and hold on the released database, with
# sign-off's parasitics of the base, as a flow variant of its own. The base
# stages above stay as they are and still build release 1.0.
include eco/margin.mk

MARGIN_RESULTS := $(WORK)/results/ihp-sg13g2/hdrm/margin
MARGIN_SIGNOFF ?= build/signoff/hdrm-margin
BASE_SPEFS      = $(addprefix $(abspath $(SIGNOFF_OUT))/parasitics/,slow_1p08V_125C.spef fast_1p32V_m40C.spef)
MARGIN_INPUTS   = eco/margin.mk eco/margin.tcl $(BASE_SPEFS)

.PHONY: margin
margin: gds
	@for spef in $(BASE_SPEFS); do \
	    test -f $$spef || { echo "margin FAIL: $$spef not found, so the base needs its sign-off run first"; exit 1; }; \
	done
	$(call stage,margin,$(call key,margin,$(MARGIN_INPUTS),gds),$(MARGIN_RESULTS)/6_final.gds,\
	    mkdir -p $(MARGIN_RESULTS) && cp $(RESULTS)/5_route.sdc $(MARGIN_RESULTS)/5_route.sdc && \
	    $(ORFS) FLOW_VARIANT=margin run RUN_SCRIPT=$(ROOT)/eco/margin.tcl RUN_LOG_NAME_STEM=5_4_margin \
	        HDRM_BASE_RESULTS=$(RESULTS) HDRM_SIGNOFF_SPEFS=$(abspath $(SIGNOFF_OUT))/parasitics && \
	    $(ORFS) FLOW_VARIANT=margin do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	    $(ORFS) FLOW_VARIANT=margin do-gds)

# ----------------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------------
# Release 1.0's netlist, floorplan, scan chains and pins, placed, clocked and
# routed anew by the settings of flow/rev2.mk. Its stages carry names of
# their own, so that the base stages above still build release 1.0.
REV2_RESULTS := $(WORK)/results/ihp-sg13g2/hdrm/rev2
ORFS_REV2     = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/rev2.mk FLOW_VARIANT=rev2
REV2_IMPORTS  = 1_2_yosys.v 1_synth.odb 1_synth.sdc 2_floorplan.odb 3_2_place_iop.odb \
                hdrm_scan_chains.txt clock_period.txt

REV2_COMMON        = flow/corners.tcl constraints/slew.sdc
REV2_PLACE_INPUTS  = $(REV2_COMMON) flow/rev2.mk flow/edges.tcl flow/setup.tcl flow/rev2_resize.tcl flow/edge_buffers.tcl flow/resize.tcl flow/rev2_place.tcl \
                     flow/edge_fix.tcl flow/edge_release.tcl
REV2_CTS_INPUTS    = $(REV2_COMMON) flow/rev2.mk $(CTS_INPUTS) flow/rev2_clock.tcl flow/edge_gates.tcl flow/spares.tcl
REV2_GRT_INPUTS    = $(REV2_COMMON) flow/rev2.mk $(GRT_INPUTS) flow/rev2_global_route.tcl
REV2_ROUTE_INPUTS  = $(REV2_COMMON) flow/rev2.mk flow/route.mk flow/decap.tcl
REV2_REPAIR_INPUTS = $(REV2_COMMON) flow/repair.mk flow/repair.tcl flow/clock_fanout.tcl flow/clock_sizing.tcl flow/decap.tcl eco/extract.tcl

.PHONY: rev2-place rev2-cts rev2-grt rev2-route rev2-repair rev2-final rev2-gds

# The placement starts from release 1.0's pin placement, with the data slew
# bound added to the stage SDC.
rev2-place: place
	$(call stage,rev2-place,$(call key,rev2-place,$(REV2_PLACE_INPUTS),place),$(REV2_RESULTS)/3_place.odb,\
	    mkdir -p $(REV2_RESULTS) && \
	    for file in $(REV2_IMPORTS); do cp $(RESULTS)/$$file $(REV2_RESULTS)/$$file || exit 1; done && \
	    cat $(RESULTS)/2_floorplan.sdc constraints/slew.sdc > $(REV2_RESULTS)/2_floorplan.sdc && \
	    $(ORFS_REV2) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

rev2-cts: rev2-place
	$(call stage,rev2-cts,$(call key,rev2-cts,$(REV2_CTS_INPUTS),rev2-place),$(REV2_RESULTS)/4_cts.odb,\
	    $(ORFS_REV2) do-cts)

rev2-grt: rev2-cts
	$(call stage,rev2-grt,$(call key,rev2-grt,$(REV2_GRT_INPUTS),rev2-cts),$(REV2_RESULTS)/5_1_grt.odb,\
	    $(ORFS_REV2) do-grt)

rev2-route: rev2-grt
	$(call stage,rev2-route,$(call key,rev2-route,$(REV2_ROUTE_INPUTS),rev2-grt),$(REV2_RESULTS)/5_3_fillcell.odb,\
	    $(ORFS_REV2) do-5_2_route do-5_3_fillcell)

# Repair on the routed database with the corners' own extraction, then the
# changed nets routed again
rev2-repair: rev2-route
	$(call stage,rev2-repair,$(call key,rev2-repair,$(REV2_REPAIR_INPUTS),rev2-route),$(REV2_RESULTS)/5_route.odb,\
	    cp $(REV2_RESULTS)/5_1_grt.sdc $(REV2_RESULTS)/5_route.sdc && \
	    $(ORFS_REV2) run RUN_SCRIPT=$(ROOT)/flow/repair.tcl RUN_LOG_NAME_STEM=5_5_repair)

rev2-final: rev2-repair
	$(call stage,rev2-final,$(call key,rev2-final,,rev2-repair),$(REV2_RESULTS)/6_final.odb,\
	    $(ORFS_REV2) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

rev2-gds: rev2-final
	$(call stage,rev2-gds,$(call key,rev2-gds,,rev2-final),$(REV2_RESULTS)/6_final.gds,\
	    $(ORFS_REV2) do-gds)

# ----------------------------------------------------------------------------
# Release 2.1
# ----------------------------------------------------------------------------
# Release 2.0's placed database, clocked and routed anew by the settings of
# flow/rev21.mk. The clock stage adds the clock transition bound to the SDC.
REV21_RESULTS := $(WORK)/results/ihp-sg13g2/hdrm/rev21
ORFS_REV21     = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/rev21.mk FLOW_VARIANT=rev21
REV21_IMPORTS  = $(REV2_IMPORTS) 2_floorplan.sdc 3_place.odb

REV21_COMMON        = $(REV2_COMMON) constraints/clock_slew.sdc flow/rev2.mk flow/rev21.mk
REV21_CTS_INPUTS    = $(REV21_COMMON) $(CTS_INPUTS) flow/rev21_tree.tcl flow/rev21_clock.tcl flow/clock_fanout.tcl \
                      flow/clock_slew.tcl flow/clock_levels.tcl flow/edge_gates.tcl flow/spares.tcl
REV21_GRT_INPUTS    = $(REV21_COMMON) $(GRT_INPUTS) flow/rev2_global_route.tcl flow/rev21_global_route.tcl \
                      flow/edge_fix.tcl flow/edge_release.tcl
REV21_ROUTE_INPUTS  = $(REV21_COMMON) flow/route.mk flow/decap.tcl
REV21_REPAIR_INPUTS = $(REV21_COMMON) flow/repair.mk flow/repair.tcl flow/clock_fanout_check.tcl flow/clock_sizing.tcl \
                      flow/decap.tcl eco/extract.tcl

.PHONY: rev21-cts rev21-grt rev21-route rev21-repair rev21-final rev21-gds

rev21-cts: rev2-place
	$(call stage,rev21-cts,$(call key,rev21-cts,$(REV21_CTS_INPUTS),rev2-place),$(REV21_RESULTS)/4_cts.odb,\
	    mkdir -p $(REV21_RESULTS) && \
	    for file in $(REV21_IMPORTS); do cp $(REV2_RESULTS)/$$file $(REV21_RESULTS)/$$file || exit 1; done && \
	    cat $(REV2_RESULTS)/3_place.sdc constraints/clock_slew.sdc > $(REV21_RESULTS)/3_place.sdc && \
	    $(ORFS_REV21) do-cts)

rev21-grt: rev21-cts
	$(call stage,rev21-grt,$(call key,rev21-grt,$(REV21_GRT_INPUTS),rev21-cts),$(REV21_RESULTS)/5_1_grt.odb,\
	    $(ORFS_REV21) do-grt)

rev21-route: rev21-grt
	$(call stage,rev21-route,$(call key,rev21-route,$(REV21_ROUTE_INPUTS),rev21-grt),$(REV21_RESULTS)/5_3_fillcell.odb,\
	    $(ORFS_REV21) do-5_2_route do-5_3_fillcell)

rev21-repair: rev21-route
	$(call stage,rev21-repair,$(call key,rev21-repair,$(REV21_REPAIR_INPUTS),rev21-route),$(REV21_RESULTS)/5_route.odb,\
	    cp $(REV21_RESULTS)/5_1_grt.sdc $(REV21_RESULTS)/5_route.sdc && \
	    $(ORFS_REV21) run RUN_SCRIPT=$(ROOT)/flow/repair.tcl RUN_LOG_NAME_STEM=5_5_repair)

rev21-final: rev21-repair
	$(call stage,rev21-final,$(call key,rev21-final,,rev21-repair),$(REV21_RESULTS)/6_final.odb,\
	    $(ORFS_REV21) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

rev21-gds: rev21-final
	$(call stage,rev21-gds,$(call key,rev21-gds,,rev21-final),$(REV21_RESULTS)/6_final.gds,\
	    $(ORFS_REV21) do-gds)

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------
reports: place
	$(call run,flow/report_synth.tcl,hdrm_synth_report)
	$(call run,flow/report_floorplan.tcl,hdrm_floorplan_report)
	$(call run,flow/report_place.tcl,hdrm_place_report)

CHECK_SDCS = constraints/func.sdc constraints/shift.sdc flow/hdrm.sdc

check-flow: place
	@for sdc in $(CHECK_SDCS); do \
	    $(call run,flow/checks.tcl,hdrm_checks_$$(basename $$sdc .sdc)) HDRM_CHECK_SDC=$$sdc || exit 1; \
	done

# The floorplan figures come from the base stages. HDRM_CHECK_ODB holds a
# later database, such as the ECO's, to the same plan.
HDRM_CHECK_ODB ?= $(WORK)/results/ihp-sg13g2/hdrm/base/3_place.odb

check-floorplan:
	$(call run,flow/report_floorplan.tcl,hdrm_floorplan_report) FLOW_VARIANT=base
	$(call run,scripts/check_floorplan.tcl,hdrm_check_floorplan) FLOW_VARIANT=base HDRM_CHECK_ODB=$(abspath $(HDRM_CHECK_ODB))

# Clock tree and routed timing, one corner a session
clock-report: grt
	$(call run,scripts/clock_report.tcl,hdrm_clock_report_slow) CORNERS=slow
	$(call run,scripts/clock_report.tcl,hdrm_clock_report_fast) CORNERS=fast

# Global route's load estimate against the extraction of the detailed route,
# net by net. It reads the built stages and builds none.
grt-correlation:
	test -f $(RESULTS)/5_1_grt.odb && test -f $(RESULTS)/5_4_eco_before.spef
	$(call run,scripts/grt_correlation.tcl,hdrm_grt_correlation) HDRM_GRT_SPEF=$(WORK)/grt_estimate.spef
	python3 scripts/cap_ratio.py $(WORK)/grt_estimate_slow.spef $(RESULTS)/5_4_eco_before.spef

EARLY_CONFIG ?= signoff/hdrm.toml
EARLY_ODB    ?= $(RESULTS)/3_place.odb

early: place
	$(SIGNOFF) run $(EARLY_CONFIG) --early $(EARLY_ODB)

# Released layout for the README, as a palette PNG of about 150 kB, of
# release 2.2
image: rev21-gds
	@mkdir -p $(RUNS)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/image.tcl RUN_LOG_NAME_STEM=hdrm_image FLOW_VARIANT=rev21 \
	    OPENROAD_ARGS="-no_init -gui -threads $(NUM_CORES)" HDRM_IMAGE_STAGE=6_final \
	    HDRM_IMAGE=$(WORK)/hdrm_final_rgba.png
	python3 flow/png_palette.py $(WORK)/hdrm_final_rgba.png $(RUNS)/hdrm_final.png

# Synthesis to detailed placement of release 1.0 and of release 2.0, whose
# placement release 2.2 clocks, then the checks, the early sign-off with
# release 2.2's configuration. Each check runs even when another fails, and
# the target fails if any did.
REV2_CI_VARS = EARLY_CONFIG=signoff/hdrm_rev21.toml EARLY_ODB=$(REV2_RESULTS)/3_place.odb \
               HDRM_CHECK_ODB=$(REV2_RESULTS)/3_place.odb IO_CHECK_ODB=$(REV2_RESULTS)/3_place.odb

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory rev2-place; status=$$?; \
	if [ $$status -eq 0 ]; then \
	    for target in reports check-flow early; do \
	        $(MAKE) --no-print-directory $$target || status=1; \
	    done; \
	    for target in early check-floorplan io-check; do \
	        $(MAKE) --no-print-directory $$target $(REV2_CI_VARS) || status=1; \
	    done; \
	fi; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

clean-flow:
	rm -rf $(WORK)

# ----------------------------------------------------------------------------
# Model, cases and bench
# ----------------------------------------------------------------------------
model-test:
	python3 model/test_model.py

# The committed cases are generated files: rebuild them into a scratch
# folder and compare, so that a stale case fails
cases:
	python3 model/generate_cases.py

cases-check:
	rm -rf build/cases-check && mkdir -p build/cases-check
	python3 model/generate_cases.py --out build/cases-check
	diff -r -q tests/cases build/cases-check

bench:
	$(SIGNOFF) run signoff/hdrm.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/bench -j 4

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_TARGETS := model-test cases-check net-check xcheck bench ci-flow scan-check

ci:
	@status=0; \
	for target in $(CI_TARGETS); do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "$(words $(CI_TARGETS)) passed, 0 failed"; else echo "CI: a target failed"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Unknown-state check after reset
# ----------------------------------------------------------------------------
# Every register starts unknown in Icarus. XCHECK_FILES can swap in a changed
# copy of an RTL file to show that the check fails.
XCHECK_DIR    ?= build/xcheck
XCHECK_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_LIBS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODELS := $(XCHECK_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(XCHECK_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(XCHECK_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                 $(XCHECK_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(XCHECK_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: xcheck

# Icarus reports every edge-sensitive ifnone path of the cell models as
# unsupported. Those lines are dropped from the compile log shown.
xcheck:
	@test -n "$(PDK_ROOT)" || { echo "XCHECK FAIL: PDK_ROOT is not set"; exit 1; }
	@test -n "$(XCHECK_FILES)" || { echo "XCHECK FAIL: no RTL files from design.json"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@start=$$(date +%s); \
	iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $(XCHECK_DIR)/xcheck.vvp \
	    tb/xcheck_tb.v $(XCHECK_FILES) $(XCHECK_MODELS) 2> $(XCHECK_DIR)/compile.log; \
	status=$$?; \
	grep -v 'sorry: ifnone with an edge-sensitive path' $(XCHECK_DIR)/compile.log; \
	if [ $$status -ne 0 ]; then echo "XCHECK FAIL: compile, exit $$status"; exit 1; fi; \
	timeout 300 vvp -n $(XCHECK_DIR)/xcheck.vvp > $(XCHECK_DIR)/xcheck.log 2>&1; \
	status=$$?; \
	cat $(XCHECK_DIR)/xcheck.log; \
	grep -q '^XCHECK PASS$$' $(XCHECK_DIR)/xcheck.log || status=1; \
	echo "xcheck: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# ----------------------------------------------------------------------------
# Mutant equivalence proof
# ----------------------------------------------------------------------------
# The RTL against a copy with one edit, made here by sed from MUTANT_EDIT.
# The default edit drops the reset of the interpolator's odd_valid. Task
# prove seeks a proof for streams without short lines (abc pdr, one hour,
# and a proof still undecided then fails), task bmc searches the same
# streams 30 cycles deep, and task any searches every stream 30 cycles deep
# (abc bmc3).
PROOF_DIR     ?= build/mutant-proof
PROOF_TASK    ?= prove
MUTANT_FILE   ?= rtl/hdrm_ratio_interp.v
MUTANT_EDIT   ?= /odd_valid <= 1.b0;/d
PROOF_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PROOF_READ    := read_verilog -lib formal/cells.v; read_verilog
PROOF_FLATTEN := hierarchy -check -top hdrm; proc; flatten; opt_clean
PROOF_PAIR    := --cut 'u_ratio_interp.g_blend[0].lane_near' \
                 --cut 'u_ratio_interp.g_blend[0].lane_difference' \
                 --observe position_valid=u_ratio_interp.position_valid \
                 --observe line_valid=u_input.valid_q --observe line_cfg=u_input.cfg_q \
                 --observe line_sof=u_input.sof_q --observe line_sol=u_input.sol_q \
                 --observe line_open=u_input.line_open_q

.PHONY: mutant-proof
mutant-proof:
	@mkdir -p $(PROOF_DIR)
	sed -e '$(MUTANT_EDIT)' $(MUTANT_FILE) > $(PROOF_DIR)/mutant.v
	@! cmp -s $(MUTANT_FILE) $(PROOF_DIR)/mutant.v || { echo "PROOF FAIL: the edit leaves $(MUTANT_FILE) unchanged"; exit 1; }
	@diff $(MUTANT_FILE) $(PROOF_DIR)/mutant.v || true
	yosys -q -l $(PROOF_DIR)/design.log -p "$(PROOF_READ) $(PROOF_FILES); $(PROOF_FLATTEN); write_json $(PROOF_DIR)/design.json"
	yosys -q -l $(PROOF_DIR)/mutant.log -p "$(PROOF_READ) $(subst $(MUTANT_FILE),$(PROOF_DIR)/mutant.v,$(PROOF_FILES)); $(PROOF_FLATTEN); write_json $(PROOF_DIR)/mutant.json"
	python3 formal/build_pair.py $(PROOF_DIR)/design.json $(PROOF_DIR)/mutant.json $(PROOF_DIR)/hdrm_pair.json $(PROOF_PAIR)
	cp formal/proof_top.sv formal/mutant_proof.sby $(PROOF_DIR)/
	@start=$$(date +%s); \
	cd $(PROOF_DIR) && sby -f mutant_proof.sby $(PROOF_TASK) > sby_$(PROOF_TASK).log 2>&1; \
	status=$$?; \
	grep -E 'summary|DONE' sby_$(PROOF_TASK).log; \
	echo "mutant-proof $(PROOF_TASK): $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Flush of every chain, in the placed netlist for CI and in the final one
# for sign-off (SCAN_STAGE=6_final)
SCAN_STAGE  ?= 3_place
SCAN_CHAINS ?= $(RESULTS)/hdrm_scan_chains.txt
SCAN_OUT    ?= build/scan/$(SCAN_STAGE)

.PHONY: scan-check
scan-check:
	python3 scripts/scan_flush.py --odb $(RESULTS)/$(SCAN_STAGE).odb \
	    --chains $(SCAN_CHAINS) --out $(SCAN_OUT) --threads 4

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Clock tree, clock gating and power checks of the final layout
include scripts/checks.mk scripts/power.mk scripts/lint.mk scripts/rev2_checks.mk

# Every stage to GDS, the sign-off command on both modes and all corners, then
# the project's own checks of what the command does not measure. Each part
# runs even when another fails, and the target fails if any did. The
# command's verdict is OPEN (exit 0) while every miss stands in
# signoff/pending.
SIGNOFF_OUT ?= build/signoff/hdrm
OWN_CHECKS  := clock-check gating-check xcheck check-floorplan power

# The ECO's own checks: its clock targets, and the scan flush, gating,
# floorplan and power checks on its netlist. The RTL's four-state check
# serves both.
MARGIN_CHECKS := clock-check gating-check check-floorplan power scan-check
MARGIN_VARS    = FLOW_VARIANT=margin SIGNOFF_OUT=$(MARGIN_SIGNOFF) CLOCK_SKEW_LIMITS="$(MARGIN_SKEW_LIMITS)" \
                 HDRM_CHECK_ODB=$(MARGIN_RESULTS)/6_final.odb SCAN_STAGE=6_final SCAN_CHAINS=$(RESULTS)/hdrm_scan_chains.txt \
                 SCAN_OUT=build/scan/margin POWER_CONFIG=signoff/hdrm_margin.toml POWER_OUT=build/signoff/power-margin \
                 POWER_REPORT=$(RUNS)/power_margin.rst POWER_REFERENCE=build/signoff/power \
                 POWER_TITLE="Loei-HDRM standard-cell power, release 1.1"

# Skew bounds of the ECO at each corner: its target at the slow corner, and
# release 1.0's figures at the others
MARGIN_SKEW_LIMITS := slow=0.450 typ=0.344 fast=0.222

# Release 2.0: every stage of the base through placement, the rev2 stages to
# GDS, the sign-off command with release 2.0's configuration, then the own
# checks on its database.
REV2_SIGNOFF     ?= build/signoff/hdrm-rev2
REV2_SKEW_LIMITS := slow=0.450 typ=0.344 fast=0.222
REV2_CHECKS      := clock-check gating-check xcheck check-floorplan power scan-check io-check spare-check \
                    rev2-correlation cell-report slew-report
REV2_VARS         = FLOW_VARIANT=rev2 RESULTS=$(REV2_RESULTS) SIGNOFF_OUT=$(REV2_SIGNOFF) REV2_STAGE=6_final \
                    CLOCK_SKEW_LIMITS="$(REV2_SKEW_LIMITS)" HDRM_CHECK_ODB=$(REV2_RESULTS)/6_final.odb \
                    SCAN_STAGE=6_final SCAN_OUT=build/scan/rev2 POWER_CONFIG=signoff/hdrm_rev2.toml \
                    POWER_OUT=build/signoff/power-rev2 POWER_REPORT=$(RUNS)/power_rev2.rst \
                    POWER_TITLE="Loei-HDRM standard-cell power, release 2.0"

.PHONY: signoff-2.0
signoff-2.0:
	@start=$$(date +%s); failed=""; \
	$(MAKE) --no-print-directory rev2-gds || failed="rev2-gds"; \
	if [ -z "$$failed" ]; then \
	    $(SIGNOFF) run signoff/hdrm_rev2.toml -D results=$(REV2_RESULTS) -D base=$(RESULTS) \
	        -j $(NUM_CORES) --out $(REV2_SIGNOFF) --record || failed="signoff-run"; \
	    for target in $(REV2_CHECKS); do \
	        $(MAKE) --no-print-directory $$target $(REV2_VARS) || failed="$$failed $$target"; \
	    done; \
	fi; \
	echo "signoff-2.0: $$(( $$(date +%s) - start )) s, failed:$${failed:- none}"; \
	test -z "$$failed"

# Release 2.2 (release 2.1's flow on the mended RTL): the base stages
# through placement, release 2.0's placement, the rev21 stages to GDS, the
# sign-off command with release 2.1's configuration, then the own checks on its database. The clock check adds
# the clock transition bound, and the power targets hold the clock group and
# the three workloads to release 2.0's figures of run release-3b.
REV21_SIGNOFF     ?= build/signoff/hdrm-rev21
REV21_CHECKS      := clock-check gating-check xcheck check-floorplan power power-targets scan-check io-check \
                     spare-check tree-check rev2-correlation rev2-grt-correlation cell-report slew-report clock-power-split
REV21_VARS         = FLOW_VARIANT=rev21 RESULTS=$(REV21_RESULTS) REV2_RESULTS=$(REV21_RESULTS) \
                     SIGNOFF_OUT=$(REV21_SIGNOFF) REV2_STAGE=6_final REV2_OUT=build/rev21-checks \
                     CLOCK_SKEW_LIMITS="$(REV2_SKEW_LIMITS)" CLOCK_SLEW_LIMIT=0.200 \
                     HDRM_CHECK_ODB=$(REV21_RESULTS)/6_final.odb SCAN_STAGE=6_final SCAN_OUT=build/scan/rev21 \
                     POWER_CONFIG=signoff/hdrm_rev21.toml POWER_OUT=build/signoff/power-rev21 \
                     POWER_REPORT=$(RUNS)/power_rev21.rst POWER_TITLE="Loei-HDRM standard-cell power, release 2.2" \
                     CORR_EXTRA_SDC="constraints/slew.sdc constraints/clock_slew.sdc"

.PHONY: signoff
signoff:
	@start=$$(date +%s); failed=""; \
	$(MAKE) --no-print-directory rev21-gds || failed="rev21-gds"; \
	if [ -z "$$failed" ]; then \
	    $(SIGNOFF) run signoff/hdrm_rev21.toml -D results=$(REV21_RESULTS) -D base=$(RESULTS) \
	        -j $(NUM_CORES) --out $(REV21_SIGNOFF) --record || failed="signoff-run"; \
	    for target in $(REV21_CHECKS); do \
	        $(MAKE) --no-print-directory $$target $(REV21_VARS) || failed="$$failed $$target"; \
	    done; \
	fi; \
	echo "signoff: $$(( $$(date +%s) - start )) s, failed:$${failed:- none}"; \
	test -z "$$failed"

.PHONY: signoff-1.1
signoff-1.1:
	@start=$$(date +%s); failed=""; \
	$(MAKE) --no-print-directory gds || failed="gds"; \
	if [ -z "$$failed" ]; then \
	    $(SIGNOFF) run signoff/hdrm.toml -D results=$(RESULTS) -j $(NUM_CORES) --out $(SIGNOFF_OUT) --record || failed="$$failed signoff-run"; \
	    $(MAKE) --no-print-directory scan-check SCAN_STAGE=6_final || failed="$$failed scan-check"; \
	    for target in $(OWN_CHECKS); do \
	        $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	    done; \
	    $(MAKE) --no-print-directory margin || failed="$$failed margin"; \
	fi; \
	if [ -z "$$failed" ] || ! echo "$$failed" | grep -q -e gds -e margin; then \
	    $(SIGNOFF) run signoff/hdrm_margin.toml -D results=$(MARGIN_RESULTS) -D base=$(RESULTS) \
	        -j $(NUM_CORES) --out $(MARGIN_SIGNOFF) --record || failed="$$failed margin-signoff-run"; \
	    for target in $(MARGIN_CHECKS); do \
	        $(MAKE) --no-print-directory $$target $(MARGIN_VARS) || failed="$$failed margin-$$target"; \
	    done; \
	fi; \
	echo "signoff-1.1: $$(( $$(date +%s) - start )) s, failed:$${failed:- none}"; \
	test -z "$$failed"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, abstract LEF, netlist, sign-off's SPEF of each corner, the SDC of each
# mode and corner, a functional timing model of each corner and a manifest in
# build/handoff, then every view read back in a fresh session. The folder is
# cleared first, because the manifest lists whatever it holds.
# Release 2.2 hands off its own database with its own sign-off run.
# Release 1.1's views come from HANDOFF_RESULTS=$(MARGIN_RESULTS) and
# HANDOFF_SIGNOFF=$(MARGIN_SIGNOFF).
HANDOFF         ?= build/handoff
HANDOFF_MODELS  := hdrm_func_slow.lib hdrm_func_typ.lib hdrm_func_fast.lib
HANDOFF_RESULTS ?= $(REV21_RESULTS)
HANDOFF_SIGNOFF ?= $(REV21_SIGNOFF)
HANDOFF_EXTRA_SDC ?= constraints/slew.sdc constraints/clock_slew.sdc

include scripts/handoff.mk scripts/model.mk scripts/doc.mk

.PHONY: handoff
handoff: rev21-gds
	@start=$$(date +%s); failed=""; \
	rm -rf $(HANDOFF) $(HANDOFF)-logs; \
	$(MAKE) --no-print-directory handoff-views handoff-models handoff-manifest || failed="views"; \
	if [ -z "$$failed" ]; then \
	    for target in handoff-check model-check pins-table-check; do \
	        $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	    done; \
	fi; \
	ls -l $(HANDOFF); \
	echo "handoff: $$(( $$(date +%s) - start )) s, failed:$${failed:- none}"; \
	test -z "$$failed"
