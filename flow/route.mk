# CLOCK TREE, ROUTING, ECO AND FINAL VIEWS
# $(1) is the level. Each stage reads the database of the stage before from build/LEVEL/.
define route_rules
$$($(1)_BUILD)/cts.key: $$($(1)_BUILD)/place.odb FORCE
	@$(STAMP) $$@ $$($(1)_BUILD)/place.odb $(FLOW_COMMON) flow/cts.tcl $$(wildcard flow/$(1)/clock.tcl) flow/report.tcl \
	  $$($(1)_SETUP) $$($(1)_SDC)

$$($(1)_BUILD)/cts.odb: $$($(1)_BUILD)/cts.key
	$$($(1)_ENV) $(OPENROAD) flow/cts.tcl > $$($(1)_BUILD)/cts.log 2>&1
	cat $$($(1)_BUILD)/cts_modes.txt

# A level may bring its own route script.
$(1)_ROUTE := $$(or $$(wildcard flow/$(1)/route.tcl),flow/route.tcl)

$$($(1)_BUILD)/route.key: $$($(1)_BUILD)/cts.odb FORCE
	@$(STAMP) $$@ $$($(1)_BUILD)/cts.odb $(FLOW_COMMON) $$($(1)_ROUTE) flow/report.tcl $$($(1)_SETUP) $$($(1)_SDC)

$$($(1)_BUILD)/route.odb: $$($(1)_BUILD)/route.key
	$$($(1)_ENV) $(OPENROAD) $$($(1)_ROUTE) > $$($(1)_BUILD)/route.log 2>&1
	cat $$($(1)_BUILD)/route_modes.txt
	cat $$($(1)_BUILD)/route_counts.txt

$$($(1)_BUILD)/eco.key: $$($(1)_BUILD)/route.odb FORCE
	@STAMP_SETTINGS="$(STAMP_SETTINGS) eco_rounds=$$($(1)_ECO_ROUNDS) eco_iterations=$$($(1)_ECO_ITERATIONS)" \
	  $(STAMP) $$@ $$($(1)_BUILD)/route.odb $(FLOW_COMMON) flow/routed.tcl flow/extract.tcl flow/eco.tcl \
	  flow/eco_steps.tcl flow/route_changes.tcl flow/route_changes.sh flow/report.tcl $$(wildcard flow/$(1)/clock.tcl) \
	  $$($(1)_SETUP) $$($(1)_SDC)

# A level with $(1)_ECO = no takes its routed database as it is. The ECO runs in $(1)_ECO_ROUNDS rounds,
# each on the extraction of the last, with $(1)_ECO_ITERATIONS detailed routing iterations. Each round's
# repairs and its routing run in sessions of their own (flow/route_changes.sh).
# A level with $(1)_FIX = yes mends the ECO's last misses in a stage of its own (flow/fix.tcl): the
# ECO's rounds then end in eco_rounds.odb, and that stage writes eco.odb, which the final stage reads.
$(1)_ECO_ENV = $$($(1)_ENV) ECO_ROUNDS=$$($(1)_ECO_ROUNDS) ECO_ITERATIONS=$$($(1)_ECO_ITERATIONS)
$(1)_ECO_DB := $$(if $$(filter yes,$$($(1)_FIX)),eco_rounds.odb,eco.odb)
$$($(1)_BUILD)/$$($(1)_ECO_DB): $$($(1)_BUILD)/eco.key
ifeq ($$($(1)_ECO),no)
	cp $$($(1)_BUILD)/route.odb $$@
	echo "eco: not run on $(1)" > $$($(1)_BUILD)/eco_counts.txt
else
	$$($(1)_ENV) DB=$$($(1)_BUILD)/route.odb SPEF=$$($(1)_BUILD)/route.spef $(OPENROAD) flow/extract.tcl \
	  > $$($(1)_BUILD)/route_extract.log 2>&1
	$$($(1)_ECO_ENV) ECO_ROUND=1 $(OPENROAD) flow/eco.tcl > $$($(1)_BUILD)/eco.log 2>&1
	$$($(1)_ECO_ENV) STAGE=eco PREFIX=eco TARGET=$$(if $$(filter 2,$$($(1)_ECO_ROUNDS)),eco_round1,eco) \
	  flow/route_changes.sh $$($(1)_BUILD)/eco_route.log $(OPENROAD)
	cat $$($(1)_BUILD)/eco_before.txt
	cat $$($(1)_BUILD)/eco_counts.txt
ifeq ($$($(1)_ECO_ROUNDS),2)
	$$($(1)_ENV) DB=$$($(1)_BUILD)/eco_round1.odb SPEF=$$($(1)_BUILD)/eco_round1.spef $(OPENROAD) flow/extract.tcl \
	  > $$($(1)_BUILD)/eco_round1_extract.log 2>&1
	$$($(1)_ECO_ENV) ECO_ROUND=2 $(OPENROAD) flow/eco.tcl > $$($(1)_BUILD)/eco_round2.log 2>&1
	$$($(1)_ECO_ENV) STAGE=eco PREFIX=eco_round2 TARGET=eco \
	  flow/route_changes.sh $$($(1)_BUILD)/eco_round2_route.log $(OPENROAD)
	cat $$($(1)_BUILD)/eco_round2_before.txt
	cat $$($(1)_BUILD)/eco_round2_counts.txt
endif
ifeq ($$($(1)_FIX),yes)
	mv $$($(1)_BUILD)/eco.odb $$@
endif
endif

# The fix stage runs in $(1)_FIX_ROUNDS rounds, each on the extraction of the database before it.
ifeq ($$($(1)_FIX),yes)
$$($(1)_BUILD)/fix.key: $$($(1)_BUILD)/eco_rounds.odb FORCE
	@STAMP_SETTINGS="$(STAMP_SETTINGS) fix_rounds=$$($(1)_FIX_ROUNDS) eco_iterations=$$($(1)_ECO_ITERATIONS)" \
	  $(STAMP) $$@ $$($(1)_BUILD)/eco_rounds.odb $(FLOW_COMMON) flow/routed.tcl flow/extract.tcl flow/fix.tcl \
	  flow/eco_steps.tcl flow/route_changes.tcl flow/route_changes.sh flow/report.tcl $$($(1)_SETUP) $$($(1)_SDC)

$(1)_FIX_ENV = $$($(1)_ENV) FIX_ROUNDS=$$($(1)_FIX_ROUNDS) ECO_ROUNDS=$$($(1)_ECO_ROUNDS) ECO_ITERATIONS=$$($(1)_ECO_ITERATIONS)
$$($(1)_BUILD)/eco.odb: $$($(1)_BUILD)/fix.key
	$$($(1)_ENV) DB=$$($(1)_BUILD)/eco_rounds.odb SPEF=$$($(1)_BUILD)/eco_rounds.spef $(OPENROAD) flow/extract.tcl \
	  > $$($(1)_BUILD)/eco_rounds_extract.log 2>&1
	$$($(1)_FIX_ENV) FIX_ROUND=1 $(OPENROAD) flow/fix.tcl > $$($(1)_BUILD)/fix.log 2>&1
	$$($(1)_FIX_ENV) STAGE=fix PREFIX=fix TARGET=$$(if $$(filter 2,$$($(1)_FIX_ROUNDS)),fix_round1,eco) \
	  flow/route_changes.sh $$($(1)_BUILD)/fix_route.log $(OPENROAD)
	cat $$($(1)_BUILD)/fix_before.txt
	cat $$($(1)_BUILD)/fix_edits.txt
	cat $$($(1)_BUILD)/fix_counts.txt
ifeq ($$($(1)_FIX_ROUNDS),2)
	$$($(1)_ENV) DB=$$($(1)_BUILD)/fix_round1.odb SPEF=$$($(1)_BUILD)/fix_round1.spef $(OPENROAD) flow/extract.tcl \
	  > $$($(1)_BUILD)/fix_round1_extract.log 2>&1
	$$($(1)_FIX_ENV) FIX_ROUND=2 $(OPENROAD) flow/fix.tcl > $$($(1)_BUILD)/fix_round2.log 2>&1
	$$($(1)_FIX_ENV) STAGE=fix PREFIX=fix_round2 TARGET=eco \
	  flow/route_changes.sh $$($(1)_BUILD)/fix_round2_route.log $(OPENROAD)
	cat $$($(1)_BUILD)/fix_round2_before.txt
	cat $$($(1)_BUILD)/fix_round2_edits.txt
	cat $$($(1)_BUILD)/fix_round2_counts.txt
endif
endif

$$($(1)_BUILD)/final.key: $$($(1)_BUILD)/eco.odb $$(foreach block,$$($(1)_BLOCKS),build/$$(block)/final.gds) FORCE
	@$(STAMP) $$@ $$($(1)_BUILD)/eco.odb $$(foreach block,$$($(1)_BLOCKS),build/$$(block)/final.gds) \
	  $(FLOW_COMMON) flow/routed.tcl flow/final.tcl flow/final_gds.tcl flow/gds_blocks.py flow/report.tcl $$($(1)_SETUP) $$($(1)_SDC)

$$($(1)_BUILD)/final.odb: $$($(1)_BUILD)/final.key
	$$($(1)_ENV) $(OPENROAD) flow/final.tcl > $$($(1)_BUILD)/final.log 2>&1
	cat $$($(1)_BUILD)/final_modes.txt

$$($(1)_BUILD)/final.gds $$($(1)_BUILD)/final.v $$($(1)_BUILD)/final.def $$($(1)_BUILD)/final.spef: $$($(1)_BUILD)/final.odb

.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-final
$(1)-cts: $$($(1)_BUILD)/cts.odb
$(1)-route: $$($(1)_BUILD)/route.odb
$(1)-eco: $$($(1)_BUILD)/eco.odb
$(1)-final: $$($(1)_BUILD)/final.odb $$($(1)_BUILD)/final.gds $$($(1)_BUILD)/final.v
endef

# At both levels the second round repairs slew on the wires of the first round's route, where the
# first round's hold buffers have wires of their own. The top's detailed router stops at the iteration
# where its route stage stops too.
bfr_part_ECO_ROUNDS := 2
bfr_part_ECO_ITERATIONS := 64
bfr_top_ECO_ROUNDS := 2
bfr_top_ECO_ITERATIONS := 20
# The partition's run RT8 met sign-off's slack, electrical and clocks checks after its ECO, so it takes no
# fix stage, which keeps its database and views as they were.
bfr_part_FIX := no
bfr_top_FIX := yes
bfr_top_FIX_ROUNDS := 2
$(eval $(call route_rules,bfr_part))
$(eval $(call route_rules,bfr_top))
