# Aktaun-BFR implementation flow. Each stage writes its database under build/LEVEL/ and reruns
# when the content of its inputs changes (flow/stamp.sh), not when their dates do.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Results repeat exactly only at one thread count, so the count is pinned and belongs to every stage's key.
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
CLOCK_PS := 909

# RTL
COMMON_RTL := rtl/common/bfr_pkg.sv $(filter-out rtl/common/bfr_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PART_RTL ?= $(sort $(wildcard rtl/part/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
bfr_part_RTL = $(COMMON_RTL) $(PART_RTL)
bfr_top_RTL = $(COMMON_RTL) $(PART_RTL) $(TOP_RTL)

# Tool versions, the kit's location and the thread count belong to every key.
TOOLS := $(shell $(YOSYS) -V 2>/dev/null | head -1) $(shell openroad -version 2>/dev/null | head -1) $(FLOW_HOME)
export STAMP_SETTINGS = $(TOOLS) clock=$(CLOCK_PS) threads=$(THREADS)

FLOW_COMMON := flow/platform.tcl flow/load.tcl
STAMP := flow/stamp.sh

.PHONY: all part top ci-place ci-place-faults clean-part clean-top FORCE
all: part top
part: bfr_part-final bfr_part-abstract
top: bfr_top-final

# STAGES OF ONE LEVEL
# $(1) is the level; its hardened blocks' views come from their own build folders.
define level_rules
$(1)_BUILD := build/$(1)
$(1)_SETUP := flow/$(1)/setup.tcl
$(1)_SDC := flow/$(1)/$(1).sdc
$(1)_BLOCK_VIEWS := $$(foreach block,$$($(1)_BLOCKS),build/$$(block)/$$(block).lef \
  $$(foreach corner,SS FF TT,build/$$(block)/$$(block)_$$(corner).lib))
$(1)_ENV := LEVEL=$(1) OUT=build/$(1) THREADS=$(THREADS)

$$($(1)_BUILD):
	mkdir -p $$@

$$($(1)_BUILD)/synth.key: FORCE | $$($(1)_BUILD)
	@$(STAMP) $$@ $$($(1)_RTL) flow/synth.tcl flow/platform.tcl $$($(1)_SETUP)

$$($(1)_BUILD)/synth.v: $$($(1)_BUILD)/synth.key
	$$($(1)_ENV) CLOCK_PS=$(CLOCK_PS) RTL_FILES="$$($(1)_RTL)" $(YOSYS) -c flow/synth.tcl > $$($(1)_BUILD)/synth.log 2>&1
	cat $$($(1)_BUILD)/synth_cells.txt

$$($(1)_BUILD)/floorplan.key: $$($(1)_BUILD)/synth.v $$($(1)_BLOCK_VIEWS) FORCE
	@$(STAMP) $$@ $$($(1)_BUILD)/synth.v $$($(1)_BLOCK_VIEWS) $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl \
	  $$($(1)_SETUP) $$($(1)_SDC) flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl flow/scan_swap.tcl

$$($(1)_BUILD)/floorplan.odb: $$($(1)_BUILD)/floorplan.key
	$$($(1)_ENV) $(OPENROAD) flow/floorplan.tcl > $$($(1)_BUILD)/floorplan.log 2>&1

$$($(1)_BUILD)/grid.key: $$($(1)_BUILD)/floorplan.odb FORCE
	@$(STAMP) $$@ $$($(1)_BUILD)/floorplan.odb $(FLOW_COMMON) flow/grid.tcl $$($(1)_SETUP) flow/$(1)/pdn.tcl

$$($(1)_BUILD)/grid.odb: $$($(1)_BUILD)/grid.key
	$$($(1)_ENV) $(OPENROAD) flow/grid.tcl > $$($(1)_BUILD)/grid.log 2>&1

$$($(1)_BUILD)/place.key: $$($(1)_BUILD)/grid.odb FORCE
	@$(STAMP) $$@ $$($(1)_BUILD)/grid.odb $(FLOW_COMMON) flow/place.tcl flow/report.tcl $$($(1)_SETUP) $$($(1)_SDC) \
	  flow/scan_stitch.tcl

$$($(1)_BUILD)/place.odb: $$($(1)_BUILD)/place.key
	$$($(1)_ENV) $(OPENROAD) flow/place.tcl > $$($(1)_BUILD)/place.log 2>&1
	head -4 $$($(1)_BUILD)/place_timing.txt

.PHONY: $(1)-synth $(1)-floorplan $(1)-grid $(1)-place
$(1)-synth: $$($(1)_BUILD)/synth.v
$(1)-floorplan: $$($(1)_BUILD)/floorplan.odb
$(1)-grid: $$($(1)_BUILD)/grid.odb
$(1)-place: $$($(1)_BUILD)/place.odb
endef

bfr_part_BLOCKS :=
bfr_top_BLOCKS := bfr_part
$(eval $(call level_rules,bfr_part))
$(eval $(call level_rules,bfr_top))

# Later stages (scan, clock tree, routing) and their checks.
include $(sort $(wildcard flow/*.mk))

# PARTITION VIEWS
# Each corner's timing model is written in a session of its own.
ABSTRACT_CORNERS := SS FF TT
PART_VIEWS := build/bfr_part/bfr_part.lef $(foreach corner,$(ABSTRACT_CORNERS),build/bfr_part/bfr_part_$(corner).lib)

build/bfr_part/abstract.key: build/bfr_part/final.odb FORCE
	@$(STAMP) $@ build/bfr_part/final.odb build/bfr_part/final.spef $(FLOW_COMMON) flow/abstract.tcl $(bfr_part_SETUP) $(bfr_part_SDC)

build/bfr_part/bfr_part.lef: build/bfr_part/abstract.key
	$(bfr_part_ENV) CORNER=SS VIEW=lef $(OPENROAD) flow/abstract.tcl > build/bfr_part/abstract_lef.log 2>&1

build/bfr_part/bfr_part_%.lib: build/bfr_part/abstract.key
	$(bfr_part_ENV) CORNER=$* VIEW=lib TIMING_VIEW=1 $(OPENROAD) flow/abstract.tcl > build/bfr_part/abstract_$*.log 2>&1

.PHONY: bfr_part-abstract
bfr_part-abstract: $(PART_VIEWS)

# CI: PARTITION THROUGH GLOBAL PLACEMENT
# Constraints are checked in every mode, and the func session goes on through global placement.
CI_MODES := func mbist shift
ci-place: build/bfr_part/grid.odb
	@status=0; for mode in $(CI_MODES); do \
	  $(bfr_part_ENV) CI_MODE=$$mode $(OPENROAD) flow/ci_place.tcl > build/bfr_part/ci_place_$$mode.log 2>&1 || status=1; \
	  grep '^ci-place:' build/bfr_part/ci_place_$$mode.log || { echo "ci-place: FAIL no verdict in $$mode"; status=1; }; \
	done; exit $$status

# Each fault must make the check fail.
CI_FAULTS := sdc_name port_delay unclocked macro_overlap macro_outside macro_grid supply
ci-place-faults: build/bfr_part/grid.odb
	@for fault in $(CI_FAULTS); do \
	  if $(bfr_part_ENV) CI_MODE=func CI_FAULT=$$fault $(OPENROAD) flow/ci_place.tcl > build/bfr_part/ci_fault_$$fault.log 2>&1; then \
	    echo "ci-place passed with fault $$fault"; exit 1; \
	  fi; \
	  echo "fault $$fault: $$(grep -m1 'ci-place: FAIL' build/bfr_part/ci_fault_$$fault.log)"; \
	done

clean-part:
	rm -rf build/bfr_part
clean-top:
	rm -rf build/bfr_top

FORCE:

# CHECKS OF THE PROJECT'S OWN
# Floorplan and scan targets of a level, on its floorplan and its placed database.
check-floorplan-%: build/%/place.odb
	LEVEL=$* FLOORPLAN_DB=build/$*/floorplan.odb PLACE_DB=build/$*/place.odb CHAINS=build/$*/scan_chains.txt \
	  $(OPENROAD) check/floorplan.tcl

# CI
# The sign-off command's function checks on both levels, the partition through global placement, the early
# constraint checks of both levels with the depth of the out_ready paths, and the floorplan targets of the
# placed partition.
SIGNOFF := signoff run
CI_OUT := build/ci

.PHONY: ci ci-function ci-early ci-floorplan
ci: ci-function ci-place ci-early ci-floorplan

ci-function:
	$(SIGNOFF) signoff/bfr_part.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/bfr_part
	$(SIGNOFF) signoff/bfr_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/bfr_top

ci-early: ci-place build/bfr_top/synth.v
	$(SIGNOFF) signoff/bfr_part.toml --early build/bfr_part/ci_place.odb --out $(CI_OUT)/bfr_part.early
	$(SIGNOFF) signoff/bfr_top.toml --early build/bfr_top/synth.v --out $(CI_OUT)/bfr_top.early
	NETLIST=build/bfr_top/synth.v REPORT=$(CI_OUT)/ready_depth.txt sta -no_init -exit -threads $(THREADS) check/ready_depth.tcl

ci-floorplan: ci-place
	LEVEL=bfr_part FLOORPLAN_DB=build/bfr_part/floorplan.odb PLACE_DB=build/bfr_part/ci_place.odb \
	  CHAINS=build/bfr_part/ci/scan_chains.txt $(OPENROAD) check/floorplan.tcl

# Layout picture of a level's placed database, reduced with ImageMagick to commit under runs/.
picture-%: build/%/place.odb
	QT_QPA_PLATFORM=offscreen DB=build/$*/place.odb PNG=build/$*/place.png $(OPENROAD) flow/picture.tcl
	convert build/$*/place.png -resize 640x -colors 16 runs/$*_place.png

# The routed level, with its signal wires above M1 shown.
picture-final-%: build/%/final.odb
	QT_QPA_PLATFORM=offscreen DB=build/$*/final.odb PNG=build/$*/final.png WIRES=1 $(OPENROAD) flow/picture.tcl
	convert build/$*/final.png -resize 640x -colors 32 runs/$*_final.png
