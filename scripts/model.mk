# ============================================================================
# model.mk
# Functional timing models and their port arc check
# ============================================================================

.PHONY: handoff-models model-check model-check-damaged

HANDOFF         ?= build/handoff
HANDOFF_RESULTS ?= $(or $(RESULTS),build/flow/results/ihp-sg13g2/hdrm/base)
HANDOFF_SIGNOFF ?= $(or $(SIGNOFF_OUT),build/signoff/hdrm)
HANDOFF_KIT     ?= $(or $(KIT),build/flow/kit)
MODEL_LIBS      ?= $(HANDOFF)
MODEL_OUT       ?= $(or $(HANDOFF_LOGS),$(HANDOFF)-logs)/model
MODEL_CORNERS   ?= slow typ fast
MODEL_THREADS   ?= $(or $(HANDOFF_THREADS),4)
MODEL_PLATFORM  ?= $(or $(HANDOFF_PLATFORM),$(FLOW_HOME)/platforms/ihp-sg13g2)/lib

# The sessions read the built results and build nothing, so that no stage
# starts from here. Each corner is a session of its own, because with several
# corners loaded the fast model gets the slow corner's clock-to-output.
model_name = case $$corner in slow) name=slow_1p08V_125C;; typ) name=typ_1p20V_25C;; \
             fast) name=fast_1p32V_m40C;; *) echo "model: unknown corner $$corner"; exit 1;; esac

# $(call model_session,TOOL,VIEW,LOG,SETTINGS)
model_session = env HDRM_ROOT=$(CURDIR) HDRM_CORNER=$$corner HDRM_VIEW=$(2) \
    PLATFORM_LIB=$(abspath $(MODEL_PLATFORM)) $(4) \
    $(1) -no_init -no_splash -exit -threads $(MODEL_THREADS) $(CURDIR)/scripts/timing_model.tcl > $(3) 2>&1

block_inputs = HDRM_ODB=$(abspath $(HANDOFF_RESULTS))/6_final.odb \
    HDRM_SPEF=$(abspath $(HANDOFF_SIGNOFF))/parasitics/$$name.spef HDRM_KIT=$(abspath $(HANDOFF_KIT))

# Waits for the sessions in pids, then shows each log's errors or last line
define model_wait
for pid in $$pids; do wait $$pid || status=1; done; \
for log in $$logs; do \
    echo "---- $$log"; grep -E '^(Error|\[ERROR)' $$log || tail -n 1 $$log; \
done
endef

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
# One functional model a corner, from the final database with sign-off's
# extraction of that corner, three sessions at once
handoff-models:
	@mkdir -p $(HANDOFF) $(MODEL_OUT)
	@for corner in $(MODEL_CORNERS); do \
	    $(model_name); \
	    for file in $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_SIGNOFF)/parasitics/$$name.spef; do \
	        test -f $$file || { echo "handoff-models FAIL: $$file not found"; exit 1; }; \
	    done; \
	done
	@status=0; pids=""; logs=""; \
	for corner in $(MODEL_CORNERS); do \
	    $(model_name); \
	    rm -f $(HANDOFF)/hdrm_func_$$corner.lib; \
	    log=$(MODEL_OUT)/timing_model_$$corner.log; logs="$$logs $$log"; \
	    echo "handoff-models: $$corner corner, parasitics $(HANDOFF_SIGNOFF)/parasitics/$$name.spef"; \
	    $(call model_session,openroad,block,$$log,$(block_inputs) \
	        HDRM_MODEL=$(abspath $(HANDOFF))/hdrm_func_$$corner.lib) & \
	    pids="$$pids $$!"; \
	done; \
	$(model_wait); \
	for corner in $(MODEL_CORNERS); do \
	    grep -q 'cell ("hdrm")' $(HANDOFF)/hdrm_func_$$corner.lib 2>/dev/null || \
	        { echo "handoff-models FAIL: no model of the $$corner corner"; status=1; }; \
	done; \
	echo "handoff-models: exit $$status"; exit $$status

# ----------------------------------------------------------------------------
# Port arc check
# ----------------------------------------------------------------------------
# The block with sign-off's extraction, then the model of each corner in a
# wrapper, under the same functional constraints. Every session runs even
# when another fails, and the comparison fails on a missing table.
model-check:
	@mkdir -p $(MODEL_OUT)
	@status=0; pairs=""; \
	for corner in $(MODEL_CORNERS); do \
	    $(model_name); \
	    rm -f $(MODEL_OUT)/block_$$corner.tsv $(MODEL_OUT)/model_$$corner.tsv; \
	    pairs="$$pairs --pair $$name $(MODEL_OUT)/block_$$corner.tsv $(MODEL_OUT)/model_$$corner.tsv"; \
	done; \
	pids=""; logs=""; \
	for corner in $(MODEL_CORNERS); do \
	    $(model_name); \
	    log=$(MODEL_OUT)/block_$$corner.log; logs="$$logs $$log"; \
	    $(call model_session,openroad,block,$$log,$(block_inputs) \
	        HDRM_ARCS=$(abspath $(MODEL_OUT))/block_$$corner.tsv) & \
	    pids="$$pids $$!"; \
	done; \
	$(model_wait); \
	pids=""; logs=""; \
	for corner in $(MODEL_CORNERS); do \
	    log=$(MODEL_OUT)/model_$$corner.log; logs="$$logs $$log"; \
	    $(call model_session,sta,model,$$log,HDRM_MODEL=$(abspath $(MODEL_LIBS))/hdrm_func_$$corner.lib \
	        HDRM_ARCS=$(abspath $(MODEL_OUT))/model_$$corner.tsv) & \
	    pids="$$pids $$!"; \
	done; \
	$(model_wait); \
	python3 scripts/model_compare.py check $$pairs --out $(MODEL_OUT)/model_check.rpt || status=1; \
	echo "model-check: exit $$status"; exit $$status

# The check on two wrong models, each of which must fail it: the slow model
# with the setup of in_valid 20 ps later, and the typical model in place of
# the slow one
MODEL_DAMAGED  = $(MODEL_OUT)/damaged

model-check-damaged:
	@rm -rf $(MODEL_DAMAGED) && mkdir -p $(MODEL_DAMAGED)/shifted $(MODEL_DAMAGED)/crossed
	python3 scripts/model_compare.py damage $(MODEL_LIBS)/hdrm_func_slow.lib \
	    $(MODEL_DAMAGED)/shifted/hdrm_func_slow.lib --pin in_valid --timing-type setup_rising --shift 0.020
	cp $(MODEL_LIBS)/hdrm_func_typ.lib $(MODEL_DAMAGED)/crossed/hdrm_func_slow.lib
	@status=0; \
	for wrong in shifted crossed; do \
	    if $(MAKE) --no-print-directory model-check MODEL_CORNERS=slow \
	           MODEL_LIBS=$(MODEL_DAMAGED)/$$wrong MODEL_OUT=$(MODEL_DAMAGED)/$$wrong; then \
	        echo "model-check-damaged: the $$wrong model passed the check"; status=1; \
	    else \
	        echo "model-check-damaged: the $$wrong model failed the check"; \
	    fi; \
	done; \
	exit $$status
