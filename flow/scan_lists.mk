# SCAN CHAIN LISTS
# The hand-off lists are traced in each level's final database, with the hold buffers and delay cells that the
# later stages put on the links. SCAN_DB traces another database instead. A level with hardened blocks reads
# their hand-off lists for the blocks' scan ports, so with SCAN_DB set those lists must already exist.
SCAN_DB ?=

define scan_list_rules
.PHONY: scan-lists-$(1)
scan-lists-$(1): $$(or $$(SCAN_DB),build/$(1)/final.odb) $$(if $$(SCAN_DB),,$$(foreach block,$$($(1)_BLOCKS),scan-lists-$$(block)))
	mkdir -p build/$(1)/handoff
	LEVEL=$(1) THREADS=$(THREADS) DB=$$< OUT=build/$(1)/handoff/scan_chains.txt $(OPENROAD) flow/scan_trace.tcl \
	  > build/$(1)/handoff/scan_trace.log 2>&1 || { grep '^scan_trace: FAIL' build/$(1)/handoff/scan_trace.log || true; \
	  echo "scan-lists: the chains of $$< were not traced (see build/$(1)/handoff/scan_trace.log)"; exit 1; }
	grep '^scan_trace: [0-9]* chains' build/$(1)/handoff/scan_trace.log
endef

$(eval $(call scan_list_rules,bfr_part))
$(eval $(call scan_list_rules,bfr_top))
