# ============================================================================
# doc.mk
# Pin table and clock-port load of the integration notes
# ============================================================================

.PHONY: pins-table pins-table-check clock-pin-load

HANDOFF   ?= build/handoff
DOC_CHECK ?= build/doc-check

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------
# The committed table is a generated file: rebuild it from the hand-off LEF
# into a scratch folder and compare, so that a stale table fails.
PINS_LEF   ?= $(HANDOFF)/hdrm.lef
PINS_TABLE := doc/integration_pins.rst

pins-table:
	python3 scripts/lef_pins.py $(PINS_LEF) --out $(PINS_TABLE)

pins-table-check:
	@mkdir -p $(DOC_CHECK)
	@rm -f $(DOC_CHECK)/integration_pins.rst
	python3 scripts/lef_pins.py $(PINS_LEF) --out $(DOC_CHECK)/integration_pins.rst
	@diff -u $(PINS_TABLE) $(DOC_CHECK)/integration_pins.rst || \
	    { echo "pins-table-check FAIL: $(PINS_TABLE) differs from the table of $(PINS_LEF)"; exit 1; }
	@echo "pins-table-check: PASS, $(PINS_TABLE) matches $(PINS_LEF)"

# ----------------------------------------------------------------------------
# Clock-port load
# ----------------------------------------------------------------------------
# Total capacitance on the clk port's net of the final database, with
# sign-off's extraction of each corner. It reads built results and builds
# nothing.
CLOCK_LOAD_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_LOAD_ODB     ?= $(or $(RESULTS),build/flow/results/ihp-sg13g2/hdrm/base)/6_final.odb
CLOCK_LOAD_SPEFS   ?= $(or $(SIGNOFF_OUT),build/signoff/hdrm)/parasitics
CLOCK_LOAD_KIT     ?= $(or $(KIT),build/flow/kit)
CLOCK_LOAD_LIB     ?= $(or $(PLATFORM_LIB),$(FLOW_HOME)/platforms/ihp-sg13g2/lib)

clock-pin-load:
	@mkdir -p $(DOC_CHECK)
	@status=0; \
	for corner in $(CLOCK_LOAD_CORNERS); do \
	    log=$(DOC_CHECK)/clock_pin_load_$$corner.log; \
	    HDRM_CORNER=$$corner HDRM_ODB=$(abspath $(CLOCK_LOAD_ODB)) \
	    HDRM_SPEF=$(abspath $(CLOCK_LOAD_SPEFS))/$$corner.spef \
	    HDRM_KIT=$(abspath $(CLOCK_LOAD_KIT)) HDRM_PLATFORM_LIB=$(CLOCK_LOAD_LIB) \
	        openroad -no_init -exit -threads 4 scripts/clock_pin_load.tcl > $$log 2>&1 || status=1; \
	    grep -h '^clk port load' $$log || { echo "clock-pin-load FAIL: $$corner, see $$log"; tail -n 5 $$log; status=1; }; \
	done; \
	exit $$status
