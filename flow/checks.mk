# OWN CHECKS
# Four-state start-up of the synthesized top, and of the top's RTL around the partition's netlist.
.PHONY: check-xprop check-xprop-rtl check-vt-share check-cells check-own
check-xprop: build/bfr_top/synth.v build/bfr_part/synth.v
	VIEW=netlist WORK=build/checks/xprop_netlist check/xprop.sh

check-xprop-rtl: build/bfr_part/synth.v
	VIEW=rtl WORK=build/checks/xprop_rtl check/xprop.sh

# SLVT share and cell and macro counts on the placed databases of both levels.
check-vt-share: build/bfr_part/place.odb build/bfr_top/place.odb
	$(OPENROAD) check/vt_share.tcl

check-cells: build/bfr_part/place.odb build/bfr_top/place.odb
	$(OPENROAD) check/cells.tcl

check-own: check-xprop check-xprop-rtl check-vt-share check-cells

# Cell count by class on both levels, and the cells added since synthesis on one level. A database
# that ends in .v is a netlist, read into a database of its own under build/checks/cell_classes first.
PART_DB ?= build/bfr_part/final.odb
TOP_DB ?= build/bfr_top/final.odb
ADDED_LEVEL ?= bfr_top
ADDED_DB ?= build/$(ADDED_LEVEL)/final.odb
ADDED_SYNTH ?= build/$(ADDED_LEVEL)/synth.v
CLASS_DIR := build/checks/cell_classes
class_db = $(if $(filter %.v,$(2)),$(CLASS_DIR)/$(1)_$(notdir $(basename $(2))).odb,$(2))
netlist_db = $(if $(filter %.v,$(2)),LEVEL=$(1) NETLIST=$(2) DB=$(call class_db,$(1),$(2)) \
  $(OPENROAD) check/netlist_db.tcl > $(CLASS_DIR)/$(1)_netlist.log 2>&1)

.PHONY: cell-classes added-cells
cell-classes: $(PART_DB) $(TOP_DB)
	mkdir -p $(CLASS_DIR)
	$(call netlist_db,bfr_part,$(PART_DB))
	$(call netlist_db,bfr_top,$(TOP_DB))
	PART_DB=$(call class_db,bfr_part,$(PART_DB)) TOP_DB=$(call class_db,bfr_top,$(TOP_DB)) \
	  $(OPENROAD) check/cell_classes.tcl

added-cells: $(ADDED_SYNTH) $(ADDED_DB)
	mkdir -p $(CLASS_DIR)
	$(call netlist_db,$(ADDED_LEVEL),$(ADDED_SYNTH))
	SYNTH_DB=$(call class_db,$(ADDED_LEVEL),$(ADDED_SYNTH)) DB=$(ADDED_DB) $(OPENROAD) check/added_cells.tcl

# Hold cells, skew and slack on the scan links of a level, by the clock nets of their two flops. SCAN_LINKS_SPEF,
# when set, replaces the placement estimate with the database's extraction.
SCAN_LINKS_LEVEL ?= bfr_part
SCAN_LINKS_DB ?= build/$(SCAN_LINKS_LEVEL)/cts.odb
SCAN_LINKS_SPEF ?=
.PHONY: scan-links
scan-links: $(SCAN_LINKS_DB) $(SCAN_LINKS_SPEF)
	LEVEL=$(SCAN_LINKS_LEVEL) DB=$(SCAN_LINKS_DB) $(if $(SCAN_LINKS_SPEF),SPEF=$(SCAN_LINKS_SPEF)) THREADS=$(THREADS) \
	  $(OPENROAD) check/scan_links.tcl

# Scan links by class, leaf and gate changes and scan wire of a tree stage database, with its chains ordered
# again in memory by the stitch's and the regroup's procedures.
SCAN_ORDER_DB ?= build/bfr_top/cts.odb
.PHONY: scan-order-model
scan-order-model: $(SCAN_ORDER_DB)
	DB=$(SCAN_ORDER_DB) $(OPENROAD) check/scan_order_model.tcl

# Collar paths through the macro edge of a level's own macro types in mbist, on its final database in
# MACRO_EDGE_BUILD (build/LEVEL unless set).
MACRO_EDGE_BUILD ?=
macro-edge-%: $(if $(MACRO_EDGE_BUILD),$(MACRO_EDGE_BUILD),build/%)/final.odb
	LEVEL=$* OUT=$(or $(MACRO_EDGE_BUILD),build/$*) THREADS=$(THREADS) REPORT=build/$*/macro_edge.txt \
	  $(OPENROAD) check/macro_edge.tcl > build/$*/macro_edge.log 2>&1 || { tail -3 build/$*/macro_edge.log; exit 1; }
	cat build/$*/macro_edge.txt
	grep '^macro-edge:' build/$*/macro_edge.log
