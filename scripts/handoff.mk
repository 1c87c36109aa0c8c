# ============================================================================
# handoff.mk
# Hand-off views of the final layout and their read-back check
# ============================================================================

HANDOFF_MK := $(lastword $(MAKEFILE_LIST))

HANDOFF          ?= build/handoff
HANDOFF_RESULTS  ?= $(RESULTS)
HANDOFF_SIGNOFF  ?= $(or $(SIGNOFF_OUT),build/signoff/hdrm)
HANDOFF_KIT      ?= $(KIT)
HANDOFF_LOGS     ?= $(HANDOFF)-logs
HANDOFF_DAMAGED  ?= $(HANDOFF)-damaged
HANDOFF_THREADS  ?= 4
# Constraint files that the sign-off configuration adds to each mode's own
HANDOFF_EXTRA_SDC ?=
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2

HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_SRAMS   := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# The SRAM views have no fast corner at -40 C, only at -55 C
HANDOFF_CELLS_slow := slow_1p08V_125C
HANDOFF_CELLS_typ  := typ_1p20V_25C
HANDOFF_CELLS_fast := fast_1p32V_m40C
HANDOFF_SRAM_slow  := slow_1p08V_125C
HANDOFF_SRAM_typ   := typ_1p20V_25C
HANDOFF_SRAM_fast  := fast_1p32V_m55C

# Timing models join the expected views once the flow writes them
HANDOFF_MODELS ?=
HANDOFF_OWN    := hdrm.gds hdrm.v hdrm.lef $(foreach corner,$(HANDOFF_CORNERS),hdrm_$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),hdrm_$(mode)_$(corner).sdc))
HANDOFF_VIEWS  := $(HANDOFF_OWN) $(HANDOFF_MODELS)

HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)-$(corner)))
HANDOFF_WRITE    := $(addprefix handoff-sdc-,$(HANDOFF_SESSIONS))
HANDOFF_READ     := $(addprefix handoff-timing-,$(HANDOFF_SESSIONS))

handoff_mode   = $(word 1,$(subst -, ,$(1)))
handoff_corner = $(word 2,$(subst -, ,$(1)))
handoff_spef   = $(abspath $(HANDOFF_SIGNOFF))/parasitics/$(HANDOFF_CELLS_$(1)).spef
handoff_timing = $(abspath $(HANDOFF_SIGNOFF))/timing/$(1)/$(HANDOFF_CELLS_$(2))

# Liberty of a corner, with the SRAM views from a folder: $(call handoff_liberty,CORNER,FOLDER)
handoff_liberty = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_CELLS_$(1)).lib \
                  $(foreach sram,$(HANDOFF_SRAMS),$(2)/$(sram)_$(HANDOFF_SRAM_$(1)).lib)

# The sessions run in a make of this file alone, three at a time
handoff_make = $(MAKE) --no-print-directory -f $(HANDOFF_MK) HANDOFF_RESULTS=$(HANDOFF_RESULTS) \
               HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_KIT=$(HANDOFF_KIT) \
               HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) HANDOFF_THREADS=$(HANDOFF_THREADS) \
               HANDOFF_EXTRA_SDC="$(HANDOFF_EXTRA_SDC)"

.PHONY: handoff-views handoff-manifest handoff-check handoff-check-damaged handoff-abstract \
        $(HANDOFF_WRITE) $(HANDOFF_READ)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The views are read from a built database and a sign-off run and build
# neither. The SRAM views are the flow's corrected run-time copies, but they
# are named only in recipes, so that no rule of the flow remakes them here.
HANDOFF_INPUTS = $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.gds \
                 $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(corner)) \
                     $(call handoff_liberty,$(corner),$(HANDOFF_KIT)))

handoff-views:
	@start=$$(date +%s); \
	for file in $(HANDOFF_INPUTS); do \
	    test -f $$file || { echo "handoff-views FAIL: $$file not found"; exit 1; }; \
	done; \
	mkdir -p $(HANDOFF)/reports $(HANDOFF_LOGS) && \
	rm -f $(addprefix $(HANDOFF)/,manifest.txt $(HANDOFF_OWN)) $(HANDOFF)/reports/*.rpt && \
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/hdrm.gds && \
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_spef,$(corner)) $(HANDOFF)/hdrm_$(corner).spef && ) \
	$(handoff_make) -j 3 HANDOFF=$(HANDOFF) HANDOFF_LOGS=$(HANDOFF_LOGS) handoff-abstract $(HANDOFF_WRITE); \
	status=$$?; \
	echo "handoff-views: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

handoff-abstract:
	@HANDOFF_ODB=$(abspath $(HANDOFF_RESULTS))/6_final.odb HANDOFF_LEF=$(abspath $(HANDOFF))/hdrm.lef \
	HANDOFF_NETLIST=$(abspath $(HANDOFF))/hdrm.v \
	openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_abstract.tcl \
	    > $(HANDOFF_LOGS)/abstract.log 2>&1 \
	    || { tail -n 5 $(HANDOFF_LOGS)/abstract.log; echo "handoff-views FAIL: abstract, see $(HANDOFF_LOGS)/abstract.log"; exit 1; }
	@echo "handoff-views: hdrm.lef and hdrm.v written"

# One timing session of the final database for each mode and corner
$(HANDOFF_WRITE): handoff-sdc-%:
	@HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	HANDOFF_ODB=$(abspath $(HANDOFF_RESULTS))/6_final.odb \
	HANDOFF_SPEF=$(call handoff_spef,$(call handoff_corner,$*)) \
	HANDOFF_LIBERTY="$(call handoff_liberty,$(call handoff_corner,$*),$(abspath $(HANDOFF_KIT)))" \
	HANDOFF_ROOT=$(CURDIR) HANDOFF_EXTRA_SDC="$(HANDOFF_EXTRA_SDC)" \
	HANDOFF_SDC=$(abspath $(HANDOFF))/hdrm_$(subst -,_,$*).sdc \
	HANDOFF_REPORTS=$(abspath $(HANDOFF))/reports \
	openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
	    > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 \
	    || { tail -n 5 $(HANDOFF_LOGS)/sdc_$*.log; echo "handoff-views FAIL: $* session, see $(HANDOFF_LOGS)/sdc_$*.log"; exit 1; }
	@echo "handoff-views: hdrm_$(subst -,_,$*).sdc written"

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
handoff-manifest:
	python3 scripts/handoff_manifest.py write $(HANDOFF)

# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------
# Every view is read back in a fresh session with the kit's own views alone.
# Each part runs even when another fails, and the target fails if any did.
HANDOFF_DIE := 1990.08 1326.78

# The SRAM bit-cell kit places empty placeholder cells of its own
HANDOFF_GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

handoff-check:
	@start=$$(date +%s); failed=""; \
	rm -rf $(HANDOFF_LOGS)/check && mkdir -p $(HANDOFF_LOGS)/check; \
	python3 scripts/handoff_manifest.py verify $(HANDOFF) $(HANDOFF_VIEWS) || failed="$$failed manifest"; \
	if [ -z "$(PYTHON_EXE)" ]; then \
	    echo "handoff-check FAIL: hdrm.gds: PYTHON_EXE with the klayout module is not set"; failed="$$failed gds"; \
	else \
	    $(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF)/hdrm.gds $(HANDOFF)/hdrm.v --die $(HANDOFF_DIE) \
	        --allow-empty '$(HANDOFF_GDS_EMPTY)' || failed="$$failed gds"; \
	fi; \
	HANDOFF=$(abspath $(HANDOFF)) HANDOFF_DIE="$(HANDOFF_DIE)" \
	HANDOFF_KIT_LEFS="$(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef" \
	openroad -no_init -no_splash -threads 1 -exit scripts/handoff_lef_check.tcl \
	    > $(HANDOFF_LOGS)/check/lef.log 2>&1; status=$$?; \
	grep -E '^handoff-check' $(HANDOFF_LOGS)/check/lef.log; \
	if [ $$status -ne 0 ]; then \
	    grep -q 'handoff-check FAIL' $(HANDOFF_LOGS)/check/lef.log || tail -n 5 $(HANDOFF_LOGS)/check/lef.log; \
	    failed="$$failed lef"; \
	fi; \
	$(foreach session,$(HANDOFF_SESSIONS),python3 scripts/handoff_compare.py sdc \
	    $(HANDOFF)/hdrm_$(subst -,_,$(session)).sdc \
	    $(call handoff_timing,$(call handoff_mode,$(session)),$(call handoff_corner,$(session)))/effective.sdc \
	    || failed="$$failed sdc-$(session)";) \
	$(handoff_make) -k -j 3 HANDOFF=$(HANDOFF) HANDOFF_LOGS=$(HANDOFF_LOGS) $(HANDOFF_READ) \
	    || failed="$$failed timing"; \
	echo "handoff-check: $$(( $$(date +%s) - start )) s, failed:$${failed:- none}"; \
	test -z "$$failed"

# Netlist, SPEF and SDC of one mode and corner in OpenSTA, then its port
# slacks against sign-off's table of the same mode and corner
$(HANDOFF_READ): handoff-timing-%:
	@HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	HANDOFF=$(abspath $(HANDOFF)) HANDOFF_TABLE=$(abspath $(HANDOFF_LOGS))/check/slacks_$*.tsv \
	HANDOFF_LIBERTY="$(call handoff_liberty,$(call handoff_corner,$*),$(HANDOFF_PLATFORM)/lib)" \
	sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_check.tcl \
	    > $(HANDOFF_LOGS)/check/timing_$*.log 2>&1; status=$$?; \
	grep -E '^handoff-check' $(HANDOFF_LOGS)/check/timing_$*.log; \
	if [ $$status -ne 0 ]; then \
	    grep -q 'handoff-check FAIL' $(HANDOFF_LOGS)/check/timing_$*.log || \
	        { tail -n 5 $(HANDOFF_LOGS)/check/timing_$*.log; echo "handoff-check FAIL: $* session, exit $$status"; }; \
	    exit 1; \
	fi
	@python3 scripts/handoff_compare.py slacks \
	    $(call handoff_timing,$(call handoff_mode,$*),$(call handoff_corner,$*))/sta.tsv \
	    $(HANDOFF_LOGS)/check/slacks_$*.tsv --mode $(call handoff_mode,$*) --corner $(call handoff_corner,$*) \
	    > $(HANDOFF_LOGS)/check/slacks_$*.txt; status=$$?; \
	cat $(HANDOFF_LOGS)/check/slacks_$*.txt; exit $$status

# ----------------------------------------------------------------------------
# Damaged copy
# ----------------------------------------------------------------------------
# The check of a copy with one fault in each kind of view must fail, and name
# every fault.
HANDOFF_DAMAGE_FAILS := 'manifest.txt: ' 'hdrm.gds: ' 'hdrm.lef: ' 'func slow: read_spef' 'shift slow: read_spef' \
                        'func typ: read_sdc' 'hdrm_shift_fast.sdc: ' 'shift fast: port slacks'

handoff-check-damaged:
	@test -f $(HANDOFF)/manifest.txt || { echo "handoff-check-damaged FAIL: no manifest in $(HANDOFF)"; exit 1; }
	rm -rf $(HANDOFF_DAMAGED) $(HANDOFF_DAMAGED)-logs && cp -r $(HANDOFF) $(HANDOFF_DAMAGED)
	PYTHON_EXE=$(PYTHON_EXE) sh scripts/handoff_damage.sh $(HANDOFF_DAMAGED)
	@$(handoff_make) HANDOFF=$(HANDOFF_DAMAGED) HANDOFF_LOGS=$(HANDOFF_DAMAGED)-logs handoff-check \
	    > $(HANDOFF_DAMAGED).log 2>&1; status=$$?; \
	grep -E 'FAIL|failed:' $(HANDOFF_DAMAGED).log; \
	if [ $$status -eq 0 ]; then echo "handoff-check-damaged FAIL: the check passed the damaged copy"; exit 1; fi; \
	for fault in $(HANDOFF_DAMAGE_FAILS); do \
	    grep -q "handoff-check FAIL: .*$$fault" $(HANDOFF_DAMAGED).log || \
	        { echo "handoff-check-damaged FAIL: no failure '$$fault' reported"; exit 1; }; \
	done; \
	echo "handoff-check-damaged: the check failed the damaged copy at every fault"
