# ============================================================================
# checks.mk
# Clock tree and clock gating checks of the final layout
# ============================================================================

.PHONY: clock-check gating-check

CLOCK_CORNERS ?= slow typ fast
CLOCK_MODES   ?= func shift
SIGNOFF_SPEFS ?= $(or $(SIGNOFF_OUT),build/signoff/hdrm)/parasitics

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
	    echo "clock-check: $$corner corner, parasitics from $$spef"; \
	    for mode in $(CLOCK_MODES); do \
	        $(call run,scripts/clock_report.tcl,hdrm_clock_check_$${mode}_$$corner) \
	            CORNERS=$$corner HDRM_STAGE=6_final HDRM_MODE=$$mode HDRM_SPEF=$$spef || status=1; \
	    done; \
	done; \
	echo "clock-check: exit $$status"; exit $$status

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------
gating-check:
	$(call run,scripts/gating_report.tcl,hdrm_gating_check) HDRM_STAGE=6_final CORNERS=slow
