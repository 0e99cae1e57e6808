# FLAT TIMING
# Both levels' final netlists and extractions in one analysis, one session for each mode and corner.
FLAT_TOP_BUILD ?= build/bfr_top
FLAT_PART_BUILD ?= build/bfr_part
FLAT_OUT ?= build/flat
FLAT_THREADS ?= 2
FLAT_MODES := func mbist shift
FLAT_CORNERS := SS FF
STA ?= sta -no_init -no_splash -exit
FLAT_ENV = FLAT_TOP_BUILD=$(FLAT_TOP_BUILD) FLAT_PART_BUILD=$(FLAT_PART_BUILD)

.PHONY: flat-timing flat-timing-fault
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.result
	@status=0; sessions=""; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(FLAT_ENV) FLAT_OUT=$(FLAT_OUT) FLAT_STEP=session FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      $(STA) -threads $(FLAT_THREADS) check/flat_timing.tcl > $(FLAT_OUT)/$${mode}_$${corner}.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	  done; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	$(FLAT_ENV) FLAT_OUT=$(FLAT_OUT) FLAT_STEP=summary $(STA) check/flat_timing.tcl || status=1; \
	exit $$status

# BROKEN INPUTS
# Each copy carries one fault and must fail the check with its own reason: the top netlist without
# u_part3, and the partition extraction without the net _00000_, which every instance then misses.
FLAT_FAULT_OUT := build/flat_fault
FLAT_FAULT_SESSION = FLAT_STEP=session FLAT_MODE=func FLAT_CORNER=SS $(STA) -threads $(FLAT_THREADS) check/flat_timing.tcl

flat-timing-fault:
	@rm -rf $(FLAT_FAULT_OUT)
	@mkdir -p $(FLAT_FAULT_OUT)/netlist/top $(FLAT_FAULT_OUT)/spef/part
	awk '/^ *bfr_part u_part3 \(/ {cut = 1} !cut {print} cut && /\);$$/ {cut = 0}' $(FLAT_TOP_BUILD)/final.v \
	  > $(FLAT_FAULT_OUT)/netlist/top/final.v
	ln -s $(abspath $(FLAT_TOP_BUILD))/final.spef $(FLAT_FAULT_OUT)/netlist/top/final.spef
	awk '$$2 == "_00000_" && net == "" {net = $$1} $$1 == "*D_NET" && $$2 == net {cut = 1} !cut {print} \
	  cut && $$1 == "*END" {cut = 0}' $(FLAT_PART_BUILD)/final.spef > $(FLAT_FAULT_OUT)/spef/part/final.spef
	ln -s $(abspath $(FLAT_PART_BUILD))/final.v $(FLAT_FAULT_OUT)/spef/part/final.v
	@test $$(grep -c 'bfr_part u_part3 ' $(FLAT_FAULT_OUT)/netlist/top/final.v) -eq 0
	@test $$(grep -c '^\*D_NET' $(FLAT_FAULT_OUT)/spef/part/final.spef) -eq \
	  $$(( $$(grep -c '^\*D_NET' $(FLAT_PART_BUILD)/final.spef) - 1 ))
	@status=0; \
	FLAT_TOP_BUILD=$(FLAT_FAULT_OUT)/netlist/top FLAT_PART_BUILD=$(FLAT_PART_BUILD) FLAT_OUT=$(FLAT_FAULT_OUT)/netlist \
	  $(FLAT_FAULT_SESSION) > $(FLAT_FAULT_OUT)/netlist.log 2>&1 & netlist=$$!; \
	FLAT_TOP_BUILD=$(FLAT_TOP_BUILD) FLAT_PART_BUILD=$(FLAT_FAULT_OUT)/spef/part FLAT_OUT=$(FLAT_FAULT_OUT)/spef \
	  $(FLAT_FAULT_SESSION) > $(FLAT_FAULT_OUT)/spef.log 2>&1 & spef=$$!; \
	if wait $$netlist; then echo "flat-timing-fault: the check passed without u_part3"; status=1; fi; \
	if wait $$spef; then echo "flat-timing-fault: the check passed without net _00000_"; status=1; fi; \
	grep '^flat-timing: FAIL func SS no partition instance u_part3 ' $(FLAT_FAULT_OUT)/netlist.log || \
	  { echo "flat-timing-fault: no FAIL line for the missing u_part3"; status=1; }; \
	lines=$$(grep -c '^flat-timing: FAIL func SS u_part[0-3] has 1 unannotated driver with a load' $(FLAT_FAULT_OUT)/spef.log || true); \
	grep '^flat-timing: FAIL func SS u_part[0-3] has 1 unannotated driver with a load' $(FLAT_FAULT_OUT)/spef.log || true; \
	if [ "$$lines" -ne 4 ]; then echo "flat-timing-fault: $$lines FAIL lines for net _00000_, not one per partition"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "flat-timing-fault: both broken inputs fail the check"; fi; \
	exit $$status
