# HAND-OFF VIEWS
# Both levels' views for chip integration, from their final databases, in build/handoff/LEVEL/. A level's
# final views are read from LEVEL_HANDOFF_BUILD (build/LEVEL unless set), its blocks' views from build/BLOCK.
HANDOFF := build/handoff
HANDOFF_MODES := func mbist shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEVELS := bfr_part bfr_top
PYTHON_EXE ?= python3

define handoff_rules
$(1)_HANDOFF_BUILD ?= build/$(1)
$(1)_HANDOFF_ENV = LEVEL=$(1) OUT=$$($(1)_HANDOFF_BUILD) VIEWS=$(HANDOFF)/$(1) THREADS=$(THREADS)
$(1)_HANDOFF_VIEWS := $$(foreach suffix,.gds .v _pg.v .lef .spef _scan_chains.txt _final_timing.txt \
  $$(foreach corner,$(HANDOFF_CORNERS),_$$(corner).lib) $$(foreach mode,$(HANDOFF_MODES),_$$(mode).sdc),$(HANDOFF)/$(1)/$(1)$$(suffix))

$(HANDOFF)/$(1):
	mkdir -p $$@

# Views taken as the final stage wrote them.
$(HANDOFF)/$(1)/$(1).gds: $$($(1)_HANDOFF_BUILD)/final.gds | $(HANDOFF)/$(1)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $$($(1)_HANDOFF_BUILD)/final.v | $(HANDOFF)/$(1)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).spef: $$($(1)_HANDOFF_BUILD)/final.spef | $(HANDOFF)/$(1)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1)_final_timing.txt: $$($(1)_HANDOFF_BUILD)/final_modes.txt | $(HANDOFF)/$(1)
	cp $$< $$@

# Views written from the final database, each in a session of its own.
$(HANDOFF)/$(1)/views.key: $$($(1)_HANDOFF_BUILD)/final.odb FORCE | $(HANDOFF)/$(1)
	@$(STAMP) $$@ $$($(1)_HANDOFF_BUILD)/final.odb $$($(1)_HANDOFF_BUILD)/final.spef $$($(1)_BLOCK_VIEWS) \
	  $(FLOW_COMMON) flow/handoff.tcl $$($(1)_SETUP) $$($(1)_SDC)

$(HANDOFF)/$(1)/$(1)_pg.v: $(HANDOFF)/$(1)/views.key
	$$($(1)_HANDOFF_ENV) VIEW=pg $(OPENROAD) flow/handoff.tcl > $(HANDOFF)/$(1)/pg.log 2>&1

$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/$(1)/views.key
	$$($(1)_HANDOFF_ENV) VIEW=sdc MODE=$$* $(OPENROAD) flow/handoff.tcl > $(HANDOFF)/$(1)/sdc_$$*.log 2>&1

# The chains are traced by the scan list target on the same final database.
$(HANDOFF)/$(1)/$(1)_scan_chains.txt: $$($(1)_HANDOFF_BUILD)/final.odb \
  $$(foreach block,$$($(1)_BLOCKS),$(HANDOFF)/$$(block)/$$(block)_scan_chains.txt) | $(HANDOFF)/$(1)
	$(MAKE) --no-print-directory scan-lists-$(1) SCAN_DB=$$($(1)_HANDOFF_BUILD)/final.odb
	cp build/$(1)/handoff/scan_chains.txt $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# PARTITION
# Its abstract and timing models are those of the partition's views, which the top was built on.
$(HANDOFF)/bfr_part/bfr_part.lef: build/bfr_part/bfr_part.lef | $(HANDOFF)/bfr_part
	cp $< $@
$(HANDOFF)/bfr_part/bfr_part_%.lib: build/bfr_part/bfr_part_%.lib | $(HANDOFF)/bfr_part
	cp $< $@

$(HANDOFF)/bfr_part/bfr_part_budgets.csv: flow/handoff_budgets.py $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/bfr_part/bfr_part_$(mode).sdc)
	python3 flow/handoff_budgets.py $@ $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF)/bfr_part/bfr_part_$(mode).sdc)

# TOP
$(HANDOFF)/bfr_top/bfr_top.lef: $(HANDOFF)/bfr_top/views.key
	$(bfr_top_HANDOFF_ENV) VIEW=lef $(OPENROAD) flow/handoff.tcl > $(HANDOFF)/bfr_top/lef.log 2>&1

$(HANDOFF)/bfr_top/bfr_top_%.lib: $(HANDOFF)/bfr_top/views.key
	$(bfr_top_HANDOFF_ENV) VIEW=lib CORNER=$* TIMING_VIEW=1 $(OPENROAD) flow/handoff.tcl > $(HANDOFF)/bfr_top/lib_$*.log 2>&1

# The partitions' chains that the top passes on between its own scan pins, from the trace's log.
$(HANDOFF)/bfr_top/bfr_top_block_chains.txt: $(HANDOFF)/bfr_top/bfr_top_scan_chains.txt
	echo "# SCAN_IN BLOCK_INSTANCE/CHAIN SCAN_OUT" > $@
	sed -n 's/^scan_trace: block chain //p' build/bfr_top/handoff/scan_trace.log >> $@
	@test $$(grep -vc '^#' $@) -gt 0 || { echo "handoff: no block chain in build/bfr_top/handoff/scan_trace.log"; exit 1; }

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_VIEWS)) \
  $(HANDOFF)/bfr_part/bfr_part_budgets.csv $(HANDOFF)/bfr_top/bfr_top_block_chains.txt

# The view list with sizes and checksums.
$(HANDOFF)/views.txt: $(HANDOFF_VIEWS)
	cd $(HANDOFF) && for view in $(patsubst $(HANDOFF)/%,%,$^); do \
	  printf '%-36s %12d  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d' ' -f1); \
	done > views.txt

.PHONY: handoff handoff-views
handoff-views: $(HANDOFF)/views.txt
handoff: handoff-check
	@cat $(HANDOFF)/views.txt

# READ-BACK CHECKS
# Each view is read back in a fresh session. CHECK_VIEWS may name a copy of build/handoff to check instead,
# and the checks never build views then. Timing sessions run THREADS / 2 at a time on two threads each.
CHECK_VIEWS ?= $(HANDOFF)
CHECK_OUT ?= $(CHECK_VIEWS)/check
CHECK_JOBS = $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))
CHECK_ENV = VIEWS=$(CHECK_VIEWS) CHECK_OUT=$(CHECK_OUT) THREADS=$(THREADS)
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),link-$(level)-v link-$(level)-pg spef-$(level) gds-$(level)) \
  budgets-bfr_part timing

.PHONY: handoff-check $(addprefix handoff-check-,$(HANDOFF_CHECKS))
handoff-check: $(if $(filter $(HANDOFF),$(CHECK_VIEWS)),handoff-views)
	@rm -rf $(CHECK_OUT)
	@mkdir -p $(CHECK_OUT)
	@status=0; for check in $(HANDOFF_CHECKS); do \
	  start=$$SECONDS; \
	  $(MAKE) --no-print-directory handoff-check-$$check > $(CHECK_OUT)/$$check.log 2>&1 || status=1; \
	  lines=$$(grep -E '^handoff-check: (PASS|FAIL) ' $(CHECK_OUT)/$$check.log || true); \
	  if [ -z "$$lines" ]; then lines="handoff-check: FAIL $$check: no verdict, see $(CHECK_OUT)/$$check.log"; status=1; fi; \
	  echo "$$lines" | sed "s/\$$/ ($$((SECONDS - start)) s)/" | tee -a $(CHECK_OUT)/summary.txt; \
	done; \
	if grep -q '^handoff-check: FAIL' $(CHECK_OUT)/summary.txt; then status=1; fi; \
	echo "handoff-check: $$([ $$status -eq 0 ] && echo PASS || echo FAIL), summary in $(CHECK_OUT)/summary.txt"; \
	exit $$status

# LEF, netlist, Liberty and scan lists of a level, on its plain netlist (v) or the one with supplies (pg).
define handoff_check_rules
handoff-check-link-$(1)-v handoff-check-link-$(1)-pg:
	@mkdir -p $(CHECK_OUT)
	$(CHECK_ENV) LEVEL=$(1) NETLIST=$$(lastword $$(subst -, ,$$@)) $(OPENROAD) check/handoff_link.tcl

handoff-check-spef-$(1):
	@mkdir -p $(CHECK_OUT)
	$(CHECK_ENV) LEVEL=$(1) $(STA) -threads $(THREADS) check/handoff_spef.tcl
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_check_rules,$(level))))

handoff-check-gds-bfr_part:
	$(PYTHON_EXE) check/handoff_gds.py --design bfr_part --gds $(CHECK_VIEWS)/bfr_part/bfr_part.gds \
	  --lef $(CHECK_VIEWS)/bfr_part/bfr_part.lef

handoff-check-gds-bfr_top:
	$(PYTHON_EXE) check/handoff_gds.py --design bfr_top --gds $(CHECK_VIEWS)/bfr_top/bfr_top.gds \
	  --lef $(CHECK_VIEWS)/bfr_top/bfr_top.lef --netlist $(CHECK_VIEWS)/bfr_top/bfr_top.v \
	  --block bfr_part=$(CHECK_VIEWS)/bfr_part/bfr_part.gds

handoff-check-budgets-bfr_part:
	python3 check/handoff_budgets.py --design bfr_part --table $(CHECK_VIEWS)/bfr_part/bfr_part_budgets.csv \
	  --netlist $(CHECK_VIEWS)/bfr_part/bfr_part.v --config signoff/bfr_part.toml

# Both levels on their own views in every mode and corner, the top flat on the same views beside them, then
# the comparison.
CHECK_TIMING_SESSIONS := $(foreach level,$(HANDOFF_LEVELS) flat,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(CHECK_OUT)/timing/$(level)_$(mode)_$(corner).result)))

handoff-check-timing:
	@rm -rf $(CHECK_OUT)/timing
	@mkdir -p $(CHECK_OUT)/timing
	@$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) $(CHECK_TIMING_SESSIONS) || true
	$(CHECK_ENV) STEP=summary $(STA) check/handoff_timing.tcl

# A session that fails still leaves its result, which the summary reads.
$(CHECK_OUT)/timing/flat_%.result:
	$(CHECK_ENV) STEP=session FLAT=1 LEVEL=bfr_top MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(STA) -threads 2 check/handoff_timing.tcl > $(CHECK_OUT)/timing/flat_$*.log 2>&1 || true

$(CHECK_OUT)/timing/%.result:
	$(CHECK_ENV) STEP=session LEVEL=$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)) MODE=$(word 3,$(subst _, ,$*)) \
	  CORNER=$(word 4,$(subst _, ,$*)) $(STA) -threads 2 check/handoff_timing.tcl > $(CHECK_OUT)/timing/$*.log 2>&1 || true

# BROKEN VIEWS
# Each copy of build/handoff has one or two views broken, and its check must fail with the line named here.
# The views that stay are hard links to the good ones.
HANDOFF_FAULTS := build/handoff_fault
HANDOFF_FAULT_CASES := lef pg scan spef gds gds-top gds-double budgets timing

define handoff_fault
	@rm -rf $(HANDOFF_FAULTS)/$(1)
	@mkdir -p $(HANDOFF_FAULTS)/$(1)
	@cp -al $(wildcard $(HANDOFF)/bfr_part $(HANDOFF)/bfr_top) $(HANDOFF_FAULTS)/$(1)/
endef

# A check run on a broken copy: it must fail, and with the expected line.
define handoff_fault_check
	@if $(MAKE) --no-print-directory handoff-check-$(1) CHECK_VIEWS=$(HANDOFF_FAULTS)/$(2) > $(HANDOFF_FAULTS)/$(2).log 2>&1; then \
	  echo "handoff-check-faults: handoff-check-$(1) passed on the broken views of $(2)"; exit 1; fi
	@grep -E '^handoff-check: FAIL $(3)' $(HANDOFF_FAULTS)/$(2).log || \
	  { echo "handoff-check-faults: handoff-check-$(1) failed on $(2) without the line '$(3)'"; exit 1; }
endef

.PHONY: handoff-check-faults $(addprefix handoff-fault-,$(HANDOFF_FAULT_CASES))
handoff-check-faults: $(addprefix handoff-fault-,$(HANDOFF_FAULT_CASES))
	@echo "handoff-check-faults: every broken view fails its check"

# The partition's abstract without the pin cp_stall.
handoff-fault-lef:
	$(call handoff_fault,lef)
	rm $(HANDOFF_FAULTS)/lef/bfr_part/bfr_part.lef
	awk '$$1 == "PIN" && $$2 == "cp_stall" {cut = 1} !cut {print} cut && $$1 == "END" && $$2 == "cp_stall" {cut = 0}' \
	  $(HANDOFF)/bfr_part/bfr_part.lef > $(HANDOFF_FAULTS)/lef/bfr_part/bfr_part.lef
	$(call handoff_fault_check,link-bfr_part-v,lef,link bfr_part v: port cp_stall has no LEF pin)

# The partition's netlist with supplies, with one instance's VDD pin left open.
handoff-fault-pg:
	$(call handoff_fault,pg)
	rm $(HANDOFF_FAULTS)/pg/bfr_part/bfr_part_pg.v
	sed '0,/\.VDD(VDD)/s/\.VDD(VDD)/.VDD()/' $(HANDOFF)/bfr_part/bfr_part_pg.v > $(HANDOFF_FAULTS)/pg/bfr_part/bfr_part_pg.v
	$(call handoff_fault_check,link-bfr_part-pg,pg,link bfr_part pg: 1 supply pins unconnected)

# The partition's chain list without the first flop of its first chain.
handoff-fault-scan:
	$(call handoff_fault,scan)
	rm $(HANDOFF_FAULTS)/scan/bfr_part/bfr_part_scan_chains.txt
	awk '!cut && seen && !/^#/ {cut = 1; next} /^chain / {seen = 1} {print}' $(HANDOFF)/bfr_part/bfr_part_scan_chains.txt \
	  > $(HANDOFF_FAULTS)/scan/bfr_part/bfr_part_scan_chains.txt
	$(call handoff_fault_check,link-bfr_part-v,scan,link bfr_part v: scan0 lists)

# The partition's extraction without the net _00000_.
handoff-fault-spef:
	$(call handoff_fault,spef)
	rm $(HANDOFF_FAULTS)/spef/bfr_part/bfr_part.spef
	awk '$$2 == "_00000_" && net == "" {net = $$1} $$1 == "*D_NET" && $$2 == net {cut = 1} !cut {print} \
	  cut && $$1 == "*END" {cut = 0}' $(HANDOFF)/bfr_part/bfr_part.spef > $(HANDOFF_FAULTS)/spef/bfr_part/bfr_part.spef
	$(call handoff_fault_check,spef-bfr_part,spef,spef bfr_part: 1 unannotated drivers)

# The partition's layout without the label of the pin cp_stall.
handoff-fault-gds:
	$(call handoff_fault,gds)
	rm $(HANDOFF_FAULTS)/gds/bfr_part/bfr_part.gds
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  top = layout.top_cell(); texts = [shape for index in layout.layer_indexes() for shape in top.shapes(index).each() \
	  if shape.is_text() and shape.text_string == "cp_stall"]; [shape.delete() for shape in texts]; \
	  layout.write(sys.argv[2]); print(f"{len(texts)} labels cp_stall taken out")' \
	  $(HANDOFF)/bfr_part/bfr_part.gds $(HANDOFF_FAULTS)/gds/bfr_part/bfr_part.gds
	$(call handoff_fault_check,gds-bfr_part,gds,gds bfr_part: LEF pin cp_stall has no label)

# The top's layout with one M3 shape of the partition's cell taken out.
handoff-fault-gds-top:
	$(call handoff_fault,gds-top)
	rm $(HANDOFF_FAULTS)/gds-top/bfr_top/bfr_top.gds
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  shapes = layout.cell("bfr_part").shapes(layout.find_layer(30, 0)); shape = next(shapes.each()); \
	  print(f"M3 shape at {shape.bbox()} taken out of bfr_part"); shapes.erase(shape); layout.write(sys.argv[2])' \
	  $(HANDOFF)/bfr_top/bfr_top.gds $(HANDOFF_FAULTS)/gds-top/bfr_top/bfr_top.gds
	$(call handoff_fault_check,gds-bfr_top,gds-top,gds bfr_top: 1 of [0-9]+ cells of block bfr_part differ)

# The top's layout with the shapes of one kit cell of the partition in it twice, as the final stage's merge
# once left every kit cell and via that both levels use.
handoff-fault-gds-double:
	$(call handoff_fault,gds-double)
	rm $(HANDOFF_FAULTS)/gds-double/bfr_top/bfr_top.gds
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  cell = min((layout.cell(index) for index in layout.cell("bfr_part").called_cells()), \
	  key=lambda cell: (not cell.name.endswith("_ASAP7_75t_L"), cell.name)); \
	  copies = {index: db.Region(cell.shapes(index)) for index in layout.layer_indexes()}; \
	  [cell.shapes(index).insert(region) for index, region in copies.items()]; \
	  print(f"shapes of {cell.name} put in twice"); layout.write(sys.argv[2])' \
	  $(HANDOFF)/bfr_top/bfr_top.gds $(HANDOFF_FAULTS)/gds-double/bfr_top/bfr_top.gds
	$(call handoff_fault_check,gds-bfr_top,gds-double,gds bfr_top: 1 of [0-9]+ cells of block bfr_part hold more shapes)

# The partition's budget table with the segment input's maximum delay at 500 ps in func.
handoff-fault-budgets:
	$(call handoff_fault,budgets)
	rm $(HANDOFF_FAULTS)/budgets/bfr_part/bfr_part_budgets.csv
	sed 's/^seg_valid,,input,func,core_clk,0.0,520.0,/seg_valid,,input,func,core_clk,0.0,500.0,/' \
	  $(HANDOFF)/bfr_part/bfr_part_budgets.csv > $(HANDOFF_FAULTS)/budgets/bfr_part/bfr_part_budgets.csv
	$(call handoff_fault_check,budgets-bfr_part,budgets,budgets bfr_part: seg_valid in func)

# The partition's fast timing model in place of its slow one, and the partition's func SDC with the port
# cp_stall misspelt. The first must fail the comparison with flat timing at SS, the second the SDC read-back.
handoff-fault-timing:
	$(call handoff_fault,timing)
	rm $(HANDOFF_FAULTS)/timing/bfr_part/bfr_part_SS.lib $(HANDOFF_FAULTS)/timing/bfr_part/bfr_part_func.sdc
	cp $(HANDOFF)/bfr_part/bfr_part_FF.lib $(HANDOFF_FAULTS)/timing/bfr_part/bfr_part_SS.lib
	sed 's/get_ports {cp_stall}/get_ports {cp_stal}/' $(HANDOFF)/bfr_part/bfr_part_func.sdc \
	  > $(HANDOFF_FAULTS)/timing/bfr_part/bfr_part_func.sdc
	$(call handoff_fault_check,timing,timing,timing bfr_top: func SS top hold slack)
	@grep -E '^handoff-check: FAIL sdc bfr_part: ' $(HANDOFF_FAULTS)/timing.log || \
	  { echo "handoff-check-faults: the misspelt port did not fail the SDC read-back"; exit 1; }
