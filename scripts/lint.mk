# ============================================================================
# lint.mk
# Implicit and undriven net check of the RTL
# ============================================================================

.PHONY: net-check

# Top, RTL and kit views as synthesis reads them
NET_CHECK_DIR   ?= build/net-check
NET_CHECK_TOP   ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
NET_CHECK_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NET_CHECK_LIBS  ?= $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lib/, \
                       sg13g2_stdcell_slow_1p08V_125C.lib \
                       RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                       RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib)

# A run with an implicit net stops after elaboration, so undriven loads are
# listed only once every implicit net is gone. A pass needs the check's own
# count of zero problems in the log.
net-check:
	@test -n "$(NET_CHECK_TOP)" && test -n "$(NET_CHECK_FILES)" || \
	    { echo "net-check FAIL: no top or RTL files from design.json"; exit 1; }
	@for lib in $(NET_CHECK_LIBS); do \
	    test -f $$lib || { echo "net-check FAIL: $$lib is missing"; exit 1; }; \
	done
	@mkdir -p $(NET_CHECK_DIR)
	@start=$$(date +%s); log=$(NET_CHECK_DIR)/net_check.log; rm -f $$log; \
	HDRM_NET_TOP="$(NET_CHECK_TOP)" HDRM_NET_FILES="$(NET_CHECK_FILES)" HDRM_NET_LIBS="$(NET_CHECK_LIBS)" \
	    timeout 300 yosys -q -l $$log -c scripts/net_check.tcl > /dev/null 2>&1; \
	status=$$?; \
	test -f $$log || { echo "net-check FAIL: yosys wrote no log, exit $$status"; exit 1; }; \
	grep -E ': (error|warning): |^Warning: |^ERROR: ' $$log; \
	implicit=$$(grep -c "implicit net '" $$log); \
	undriven="$$(grep -c 'is used but has no driver' $$log) undriven wires with a load"; \
	grep -q '^Build succeeded: 0 errors' $$log || { status=1; undriven="undriven wires not checked"; }; \
	grep -q '^Found and reported 0 problems\.$$' $$log || status=1; \
	echo "net-check: $$implicit implicit net errors, $$undriven, $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -eq 0 ]; then echo "net-check PASS"; else echo "net-check FAIL: see $$log"; fi; \
	exit $$status
