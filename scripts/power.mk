# ============================================================================
# power.mk
# Standard-cell power on the three bench workloads
# ============================================================================

SIGNOFF      ?= signoff
RUNS         ?= runs
POWER_CASES  := workload lowlight idle
POWER_OUT    ?= build/signoff/power
POWER_REPORT := $(RUNS)/power.rst

.PHONY: power

# Every case runs even when one fails, so that the summary shows all three.
# The ratio script rejects a run whose power check did not pass.
power:
	@status=0; \
	for case in $(POWER_CASES); do \
	    echo "power: case $$case"; \
	    $(SIGNOFF) run signoff/hdrm.toml --only power -D power_case=$$case -D results=$(RESULTS) \
	        --out $(POWER_OUT)-$$case -j 2 || status=1; \
	done; \
	mkdir -p $(RUNS); \
	python3 scripts/power_ratios.py --full $(POWER_OUT)-workload \
	    --lowlight $(POWER_OUT)-lowlight --idle $(POWER_OUT)-idle \
	    --report $(POWER_REPORT) || status=1; \
	exit $$status
