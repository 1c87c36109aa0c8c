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

# ----------------------------------------------------------------------------
# Power against the previous release
# ----------------------------------------------------------------------------
# Release 2.0's figures of run release-3b: standard-cell power of each
# workload and the clock group at full load, at both power corners. Release
# 2.1 holds the clock group to 85% of them and each workload to no more.
.PHONY: power-targets clock-power-split

PREVIOUS_CELL_MW  ?= typ_1p20V_25C:full=38.633 typ_1p20V_25C:lowlight=21.535 typ_1p20V_25C:idle=4.889 \
                     slow_1p08V_125C:full=31.606 slow_1p08V_125C:lowlight=17.541 slow_1p08V_125C:idle=3.928
PREVIOUS_CLOCK_MW ?= typ_1p20V_25C=17.961 slow_1p08V_125C=14.282
CLOCK_SHARE       ?= 0.85

power-targets:
	python3 scripts/power_targets.py --out $(POWER_OUT) $(addprefix --corner ,$(POWER_CORNERS)) \
	    --cell $(PREVIOUS_CELL_MW) --clock $(PREVIOUS_CLOCK_MW) --clock-share $(CLOCK_SHARE)

# Clock power of the six runs by part of the tree, a report
CLOCK_SPLIT_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPLIT_OUT ?= $(POWER_OUT)-clock-split

clock-power-split:
	@mkdir -p $(CLOCK_SPLIT_OUT)
	openroad -python -no_splash scripts/clock_parts.py $(abspath $(CLOCK_SPLIT_ODB)) $(abspath $(CLOCK_SPLIT_OUT))/parts.tsv
	python3 scripts/clock_power_split.py --parts $(CLOCK_SPLIT_OUT)/parts.tsv \
	    $(foreach corner,$(POWER_CORNERS),$(foreach case,$(POWER_CASES),--run $(case)_$(firstword $(subst _, ,$(corner)))=$(POWER_OUT)-$(corner)-$(case))) \
	    > $(CLOCK_SPLIT_OUT)/split.txt; status=$$?; cat $(CLOCK_SPLIT_OUT)/split.txt; exit $$status
