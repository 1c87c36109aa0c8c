# ============================================================================
# rev2_checks.mk
# Own checks of release 2.0 (flow variant rev2)
# ============================================================================

.PHONY: io-check spare-check cell-report

REV2_RESULTS  ?= $(WORK)/results/ihp-sg13g2/hdrm/rev2
REV2_STAGE    ?= 3_place
REV2_OUT      ?= build/rev2-checks
REV2_THREADS  ?= 4
REV2_TIMEOUT  ?= 600

# A check in the flow's environment, with its log under REV2_OUT and a time
# limit: $(call rev2_run,SCRIPT,LOG)
rev2_run = timeout $(REV2_TIMEOUT) $(call run,$(1),$(2)) \
    WORK_HOME=$(abspath $(REV2_OUT)) NUM_CORES=$(REV2_THREADS) FLOW_VARIANT=rev2

# ----------------------------------------------------------------------------
# Interface registers
# ----------------------------------------------------------------------------
# Every cell from an in_* pin to its capturing registers and from the
# launching registers to an out_* pin, held within IO_CHECK_LIMIT um of the
# pin. Placed database in CI, the final one for sign-off
# (REV2_STAGE=6_final).
IO_CHECK_ODB   ?= $(REV2_RESULTS)/$(REV2_STAGE).odb
IO_CHECK_LIMIT ?= 100

io-check:
	$(call rev2_run,scripts/io_check.tcl,hdrm_io_check) \
	    HDRM_IO_ODB=$(abspath $(IO_CHECK_ODB)) HDRM_IO_LIMIT=$(IO_CHECK_LIMIT)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Share of the function's cells (percent), cluster radius, distance to the
# nearest cluster and coverage of the core in um. The clusters are placed
# after the clock tree, so the placed database holds none and the check reads
# a later stage.
SPARE_STAGE     ?= 6_final
SPARE_ODB       ?= $(REV2_RESULTS)/$(SPARE_STAGE).odb
SPARE_CHAINS    ?= $(REV2_RESULTS)/hdrm_scan_chains.txt
SPARE_SHARE     ?= 0.8 1.5
SPARE_RADIUS    ?= 30
SPARE_NEIGHBOUR ?= 200
SPARE_REACH     ?= 150
SPARE_GRID      ?= 25
SPARE_HALO      ?= 10

spare-check:
	$(call rev2_run,scripts/spare_check.tcl,hdrm_spare_check) \
	    HDRM_SPARE_ODB=$(abspath $(SPARE_ODB)) HDRM_SPARE_CHAINS=$(abspath $(SPARE_CHAINS)) \
	    HDRM_SPARE_SHARE="$(SPARE_SHARE)" HDRM_SPARE_RADIUS=$(SPARE_RADIUS) \
	    HDRM_SPARE_NEIGHBOUR=$(SPARE_NEIGHBOUR) HDRM_SPARE_REACH=$(SPARE_REACH) \
	    HDRM_SPARE_GRID=$(SPARE_GRID) HDRM_SPARE_HALO=$(SPARE_HALO)

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------
# A report, which fails only on an unreadable database or a cell of unknown
# kind. The table goes to the log and as TSV to CELL_TABLE.
CELL_ODB    ?= $(REV2_RESULTS)/$(REV2_STAGE).odb
CELL_TABLE  ?= $(REV2_OUT)/cell_report_$(basename $(notdir $(CELL_ODB))).tsv
CELL_CLOCKS ?= clk

cell-report:
	$(call rev2_run,scripts/cell_report.tcl,hdrm_cell_report) \
	    HDRM_CELL_ODB=$(abspath $(CELL_ODB)) HDRM_CELL_TABLE=$(abspath $(CELL_TABLE)) HDRM_CELL_CLOCKS="$(CELL_CLOCKS)"

# ----------------------------------------------------------------------------
# Timing correlation
# ----------------------------------------------------------------------------
# Endpoint slacks of one check in each mode, once on the flow's extraction
# and once on sign-off's, each session with one corner: setup at the slow
# corner, hold at the fast one. Sign-off's worst CORR_WORST endpoints must
# agree within CORR_LIMIT ns. It reads built results and a sign-off run and
# builds nothing.
.PHONY: setup-correlation hold-correlation-rev2 rev2-correlation

CORR_OUT          ?= $(REV2_OUT)/correlation
CORR_ODB          ?= $(REV2_RESULTS)/6_final.odb
CORR_FLOW_SLOW    ?= $(REV2_RESULTS)/5_5_repair_slow.spef
CORR_FLOW_FAST    ?= $(REV2_RESULTS)/5_5_repair_fast.spef
CORR_SIGNOFF      ?= $(SIGNOFF_SPEFS)
CORR_SIGNOFF_SLOW ?= $(firstword $(wildcard $(abspath $(CORR_SIGNOFF))/slow*.spef))
CORR_SIGNOFF_FAST ?= $(firstword $(wildcard $(abspath $(CORR_SIGNOFF))/fast*.spef))
CORR_MODES        ?= func shift
CORR_EXTRA_SDC    ?= constraints/slew.sdc
CORR_WORST        ?= 100
CORR_LIMIT        ?= 0.020

# $(call slack_session,CHECK,CORNER,MODE,VIEW,SPEF) in a shell loop
slack_session = $(call rev2_run,scripts/slack_table.tcl,hdrm_$(1)_$(3)_$(4)) CORNERS=$(2) \
    HDRM_SLACK_ODB=$(abspath $(CORR_ODB)) HDRM_SLACK_SPEF=$(abspath $(5)) \
    HDRM_SLACK_SDC="constraints/$(3).sdc $(CORR_EXTRA_SDC)" HDRM_SLACK_CHECK=$(1) HDRM_SLACK_VIEW=$(4) \
    HDRM_SLACK_TABLE=$(abspath $(CORR_OUT))/$(1)_$(3)_$(4).tsv

# $(call correlation,CHECK,CORNER,FLOW_SPEF,SIGNOFF_SPEF), one shell line.
# Every mode runs even when another fails, and the check fails if any did.
correlation = \
    test -n "$(4)" || { echo "CORRELATION FAIL: no $(2)-corner extraction in $(CORR_SIGNOFF)"; exit 1; }; \
    for file in $(CORR_ODB) $(3) $(4); do \
        test -f $$file || { echo "CORRELATION FAIL: $$file not found"; exit 1; }; \
    done; \
    mkdir -p $(CORR_OUT); status=0; \
    for mode in $(CORR_MODES); do \
        rm -f $(CORR_OUT)/$(1)_$${mode}_flow.tsv $(CORR_OUT)/$(1)_$${mode}_signoff.tsv $(CORR_OUT)/$(1)_$${mode}.rpt; \
        $(call slack_session,$(1),$(2),$${mode},flow,$(3)) && \
        $(call slack_session,$(1),$(2),$${mode},signoff,$(4)) && \
        python3 scripts/slack_compare.py $(CORR_OUT)/$(1)_$${mode}_flow.tsv $(CORR_OUT)/$(1)_$${mode}_signoff.tsv \
            --worst $(CORR_WORST) --limit $(CORR_LIMIT) --out $(CORR_OUT)/$(1)_$${mode}.rpt || \
        { echo "CORRELATION FAIL: $(1) in mode $$mode"; status=1; }; \
    done; \
    test $$status -eq 0

setup-correlation:
	@($(call correlation,setup,slow,$(CORR_FLOW_SLOW),$(CORR_SIGNOFF_SLOW)))

hold-correlation-rev2:
	@($(call correlation,hold,fast,$(CORR_FLOW_FAST),$(CORR_SIGNOFF_FAST)))

# Both checks, each even when the other fails
rev2-correlation:
	@status=0; \
	($(call correlation,setup,slow,$(CORR_FLOW_SLOW),$(CORR_SIGNOFF_SLOW))) || status=1; \
	($(call correlation,hold,fast,$(CORR_FLOW_FAST),$(CORR_SIGNOFF_FAST))) || status=1; \
	echo "rev2-correlation: exit $$status"; exit $$status

# ----------------------------------------------------------------------------
# Data slew
# ----------------------------------------------------------------------------
# Data nets whose driver slew exceeds SLEW_BOUND ns at the slow corner in
# mode func, for the before-and-after table. A report, not a check.
.PHONY: slew-report

SLEW_ODB   ?= $(CORR_ODB)
SLEW_SPEF  ?= $(CORR_SIGNOFF_SLOW)
SLEW_BOUND ?= 1.0
SLEW_TABLE ?= $(REV2_OUT)/slew_report.tsv

slew-report:
	@test -n "$(SLEW_SPEF)" || { echo "slew-report FAIL: no slow-corner extraction in $(CORR_SIGNOFF)"; exit 1; }
	$(call rev2_run,scripts/slew_report.tcl,hdrm_slew_report) CORNERS=slow \
	    HDRM_SLEW_ODB=$(abspath $(SLEW_ODB)) HDRM_SLEW_SPEF=$(abspath $(SLEW_SPEF)) HDRM_SLEW_SDC=constraints/func.sdc \
	    HDRM_SLEW_BOUND=$(SLEW_BOUND) HDRM_SLEW_TABLE=$(abspath $(SLEW_TABLE))

# ----------------------------------------------------------------------------
# Global-route correlation
# ----------------------------------------------------------------------------
# The global-route stage's slack estimate against sign-off's on sign-off's
# worst GRT_WORST endpoints of each check and mode, setup at the slow corner
# and hold at the fast one. A figure without a bound, which fails only when
# it cannot run. It reads built results and a sign-off run and builds
# nothing. The Makefile's grt-correlation is release 1.0's comparison of net
# loads, so this target carries the release's prefix.
.PHONY: rev2-grt-correlation

GRT_ODB    ?= $(REV2_RESULTS)/5_1_grt.odb
GRT_OUT    ?= $(REV2_OUT)/grt-correlation
GRT_REPORT ?= $(GRT_OUT)/grt_correlation.rpt
GRT_WORST  ?= 100
GRT_SHOWN  ?= 10

# $(call grt_session,CHECK,CORNER,MODE,VIEW,ODB,PARASITICS) in a shell loop.
# Release 2.0's settings hold the capacitance scale of each corner.
grt_session = $(call rev2_run,scripts/slack_table.tcl,hdrm_grt_$(1)_$(3)_$(4)) \
    DESIGN_CONFIG=$(ROOT)/flow/rev2.mk CORNERS=$(2) HDRM_SLACK_ODB=$(abspath $(5)) $(6) \
    HDRM_SLACK_SDC="constraints/$(3).sdc $(CORR_EXTRA_SDC)" HDRM_SLACK_CHECK=$(1) HDRM_SLACK_VIEW=$(4) \
    HDRM_SLACK_TABLE=$(abspath $(GRT_OUT))/$(1)_$(3)_$(4).tsv

# $(call grt_correlation,CHECK,CORNER,SIGNOFF_SPEF), one shell line.
# Every mode runs even when another fails, and the target fails if any did.
grt_correlation = \
    test -n "$(3)" || { echo "GRT CORRELATION FAIL: no $(2)-corner extraction in $(CORR_SIGNOFF)"; exit 1; }; \
    for file in $(GRT_ODB) $(CORR_ODB) $(3); do \
        test -f $$file || { echo "GRT CORRELATION FAIL: $$file not found"; exit 1; }; \
    done; \
    mkdir -p $(GRT_OUT); status=0; \
    for mode in $(CORR_MODES); do \
        rm -f $(GRT_OUT)/$(1)_$${mode}_grt.tsv $(GRT_OUT)/$(1)_$${mode}_signoff.tsv $(GRT_OUT)/$(1)_$${mode}.rpt; \
        $(call grt_session,$(1),$(2),$${mode},grt,$(GRT_ODB),HDRM_SLACK_PARASITICS=global_route) && \
        $(call grt_session,$(1),$(2),$${mode},signoff,$(CORR_ODB),HDRM_SLACK_SPEF=$(abspath $(3))) && \
        python3 scripts/slack_compare.py $(GRT_OUT)/$(1)_$${mode}_grt.tsv $(GRT_OUT)/$(1)_$${mode}_signoff.tsv \
            --worst $(GRT_WORST) --no-limit --shown $(GRT_SHOWN) --out $(GRT_OUT)/$(1)_$${mode}.rpt || \
        { echo "GRT CORRELATION FAIL: $(1) in mode $$mode"; status=1; }; \
    done; \
    test $$status -eq 0

# Both checks, each even when the other fails, then one report of the four
rev2-grt-correlation:
	@start=$$(date +%s); status=0; rm -f $(GRT_REPORT); \
	($(call grt_correlation,setup,slow,$(CORR_SIGNOFF_SLOW))) || status=1; \
	($(call grt_correlation,hold,fast,$(CORR_SIGNOFF_FAST))) || status=1; \
	if [ $$status -eq 0 ]; then \
	    { echo "# Generated by make rev2-grt-correlation from the reports of scripts/slack_compare.py"; \
	      echo "# Global-route estimate minus sign-off, slack in ns"; echo; \
	      for check in setup hold; do for mode in $(CORR_MODES); do tail -n 1 $(GRT_OUT)/$${check}_$${mode}.rpt; done; done; \
	      for check in setup hold; do for mode in $(CORR_MODES); do echo; sed 1d $(GRT_OUT)/$${check}_$${mode}.rpt; done; done; \
	    } > $(GRT_REPORT) && echo "report $(GRT_REPORT)" || status=1; \
	fi; \
	echo "rev2-grt-correlation: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# ----------------------------------------------------------------------------
# Clock tree settled in the clock stage
# ----------------------------------------------------------------------------
# Tree cells of the clock stage against the final database: none added or
# removed, sizes listed.
.PHONY: tree-check

TREE_BEFORE ?= $(REV2_RESULTS)/4_cts.odb
TREE_AFTER  ?= $(REV2_RESULTS)/6_final.odb
TREE_OUT    ?= $(REV2_OUT)/tree

tree-check:
	@mkdir -p $(TREE_OUT)
	openroad -python -no_splash scripts/clock_parts.py $(abspath $(TREE_BEFORE)) $(abspath $(TREE_OUT))/before.tsv
	openroad -python -no_splash scripts/clock_parts.py $(abspath $(TREE_AFTER)) $(abspath $(TREE_OUT))/after.tsv
	python3 scripts/tree_compare.py $(TREE_OUT)/before.tsv $(TREE_OUT)/after.tsv
