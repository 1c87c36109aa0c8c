# ============================================================================
# power.mk
# Standard-cell power on the three bench workloads
# ============================================================================

SIGNOFF       ?= signoff
RUNS          ?= runs
POWER_CASES   := workload lowlight idle
POWER_CORNERS := typ_1p20V_25C slow_1p08V_125C
POWER_OUT     ?= build/signoff/power
POWER_REPORT  ?= $(RUNS)/power.rst
POWER_CONFIG  ?= signoff/hdrm.toml
POWER_REFERENCE ?=
POWER_TITLE     ?= Loei-HDRM standard-cell power

.PHONY: power

# Every run goes ahead even when another fails, so that the summary shows all
# six. The ratio script rejects a run whose power check did not pass.
# Signoff takes activity only from a gate-level run of its own, so each corner
# repeats the run of its case. The two corners of a case run side by side, two
# threads each, and each keeps its output in a log beside its folder.
power:
	@status=0; \
	mkdir -p $(dir $(POWER_OUT)) $(RUNS); \
	for case in $(POWER_CASES); do \
	    pids=""; \
	    for corner in $(POWER_CORNERS); do \
	        echo "power: case $$case, corner $$corner"; \
	        $(SIGNOFF) run $(POWER_CONFIG) --only power -D power_case=$$case \
	            -D power_corner=$$corner -D results=$(RESULTS) \
	            --out $(POWER_OUT)-$$corner-$$case -j 2 \
	            > $(POWER_OUT)-$$corner-$$case.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	    for corner in $(POWER_CORNERS); do \
	        sed "s/^/power $$case $$corner: /" $(POWER_OUT)-$$corner-$$case.log; \
	    done; \
	done; \
	python3 scripts/power_ratios.py --out $(POWER_OUT) $(addprefix --corner ,$(POWER_CORNERS)) \
	    --results $(RESULTS) --report $(POWER_REPORT) --config $(POWER_CONFIG) --title "$(POWER_TITLE)" \
	    $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) || status=1; \
	exit $$status
