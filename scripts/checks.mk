# ============================================================================
# checks.mk
# Clock tree and clock gating checks of the final layout
# ============================================================================

.PHONY: clock-check gating-check

CLOCK_CORNERS ?= slow typ fast
CLOCK_MODES   ?= func shift
SIGNOFF_SPEFS ?= $(or $(SIGNOFF_OUT),build/signoff/hdrm)/parasitics

# Skew bound at each corner, the specification's unless an ECO tightens it
CLOCK_SKEW_LIMITS ?= slow=0.6 typ=0.6 fast=0.6

# Clock transition bound at every tree pin, for a release whose SDC sets one
CLOCK_SLEW_LIMIT ?=

# The checks read the final database as it stands and build nothing, so that
# they never start a stage under a running sign-off; make signoff builds the
# database first.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Insertion delay and skew in both sign-off modes at every corner, one session
# each, on sign-off's own extraction of that corner. Without a sign-off run
# there is none, and the corner fails. Every session runs even when another
# fails, and the target fails if any did.
clock-check:
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    spef=$$(ls $(abspath $(SIGNOFF_SPEFS))/$$corner*.spef 2>/dev/null | head -n 1); \
	    if [ -z "$$spef" ]; then \
	        echo "clock-check FAIL: no sign-off extraction for the $$corner corner in $(SIGNOFF_SPEFS)"; \
	        status=1; continue; \
	    fi; \
	    limit=$$(echo "$(CLOCK_SKEW_LIMITS)" | tr ' ' '\n' | sed -n "s/^$$corner=//p"); \
	    if [ -z "$$limit" ]; then \
	        echo "clock-check FAIL: no skew bound for the $$corner corner in '$(CLOCK_SKEW_LIMITS)'"; \
	        status=1; continue; \
	    fi; \
	    echo "clock-check: $$corner corner, parasitics from $$spef, skew bound $$limit ns$(if $(CLOCK_SLEW_LIMIT), and clock slew bound $(CLOCK_SLEW_LIMIT) ns)"; \
	    for mode in $(CLOCK_MODES); do \
	        $(call run,scripts/clock_report.tcl,hdrm_clock_check_$${mode}_$$corner) \
	            CORNERS=$$corner HDRM_STAGE=6_final HDRM_MODE=$$mode HDRM_SPEF=$$spef \
	            HDRM_SKEW_LIMIT=$$limit $(if $(CLOCK_SLEW_LIMIT),HDRM_CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT)) || status=1; \
	    done; \
	done; \
	echo "clock-check: exit $$status"; exit $$status

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------
gating-check:
	$(call run,scripts/gating_report.tcl,hdrm_gating_check) HDRM_STAGE=6_final CORNERS=slow

# ----------------------------------------------------------------------------
# Hold correlation
# ----------------------------------------------------------------------------
# Hold in mode func at the fast corner alone, once on the flow's extraction
# after the repair on the routed database and once on sign-off's extraction
# of the fast corner, endpoint by endpoint. It reads built results and a
# sign-off run, and fails on any missing file.
.PHONY: hold-correlation

HOLD_OUT          ?= build/hold
HOLD_THREADS      ?= 4
HOLD_NEAR         ?= 0.15
HOLD_ODB          ?= $(RESULTS)/6_final.odb
HOLD_FLOW_SPEF    ?= $(RESULTS)/5_4_eco_after.spef
HOLD_SIGNOFF_SPEF ?= $(firstword $(wildcard $(abspath $(SIGNOFF_SPEFS))/fast*.spef))

hold_session = $(call run,scripts/hold_correlation.tcl,hdrm_hold_$(1)) \
    WORK_HOME=$(abspath $(HOLD_OUT)) NUM_CORES=$(HOLD_THREADS) CORNERS=fast \
    HDRM_HOLD_ODB=$(abspath $(HOLD_ODB)) HDRM_HOLD_SPEF=$(abspath $(2)) HDRM_HOLD_VIEW=$(1) \
    HDRM_HOLD_TABLE=$(abspath $(HOLD_OUT))/hold_$(1).tsv

hold-correlation:
	@test -n "$(HOLD_SIGNOFF_SPEF)" || { echo "hold-correlation FAIL: no fast-corner extraction in $(SIGNOFF_SPEFS)"; exit 1; }
	@for file in $(HOLD_ODB) $(HOLD_FLOW_SPEF) $(HOLD_SIGNOFF_SPEF); do \
	    test -f $$file || { echo "hold-correlation FAIL: $$file not found"; exit 1; }; \
	done
	@mkdir -p $(HOLD_OUT) && rm -f $(HOLD_OUT)/hold_flow.tsv $(HOLD_OUT)/hold_signoff.tsv $(HOLD_OUT)/hold_correlation.rpt
	$(call hold_session,flow,$(HOLD_FLOW_SPEF))
	$(call hold_session,signoff,$(HOLD_SIGNOFF_SPEF))
	python3 scripts/hold_compare.py $(HOLD_OUT)/hold_flow.tsv $(HOLD_OUT)/hold_signoff.tsv \
	    --near $(HOLD_NEAR) --out $(HOLD_OUT)/hold_correlation.rpt

# ----------------------------------------------------------------------------
# Skew between stages
# ----------------------------------------------------------------------------
# Clock arrivals at every sink and tree pin in mode func, once on the global
# route's estimate and once on sign-off's extraction of the final layout,
# compared net by net. It reads built results and a sign-off run and builds
# nothing.
.PHONY: skew-compare

SKEW_OUT    ?= build/skew
SKEW_CORNER ?= slow
SKEW_SPEF   ?= $(firstword $(wildcard $(abspath $(SIGNOFF_SPEFS))/$(SKEW_CORNER)*.spef))

skew-compare:
	@test -n "$(SKEW_SPEF)" || { echo "skew-compare FAIL: no $(SKEW_CORNER)-corner extraction in $(SIGNOFF_SPEFS)"; exit 1; }
	@mkdir -p $(SKEW_OUT) && rm -f $(SKEW_OUT)/skew_5_1_grt.tsv $(SKEW_OUT)/skew_6_final.tsv
	$(call run,scripts/skew_compare.tcl,hdrm_skew_5_1_grt) CORNERS=$(SKEW_CORNER) \
	    HDRM_STAGE=5_1_grt HDRM_SKEW_TABLE=$(abspath $(SKEW_OUT))/skew_5_1_grt.tsv
	$(call run,scripts/skew_compare.tcl,hdrm_skew_6_final) CORNERS=$(SKEW_CORNER) \
	    HDRM_STAGE=6_final HDRM_SPEF=$(SKEW_SPEF) HDRM_SKEW_TABLE=$(abspath $(SKEW_OUT))/skew_6_final.tsv \
	    HDRM_SKEW_REFERENCE=$(abspath $(SKEW_OUT))/skew_5_1_grt.tsv
