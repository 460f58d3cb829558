export FLOW_HOME ?= /opt/orfs/flow

MEASURE := build/measure
MEASURE_LEVELS := bdf_group bdf_top
MEASURE_STAGE ?= 6_final
HOLD_CELLS ?= hold*
SPEF ?= build/LEVEL/$(MEASURE_STAGE)_CORNER.spef
# SPEF_CORNER_typ = slow would time the typical corner on the slow extraction
FLAT_SESSIONS := func_slow func_typ func_fast shift_slow shift_typ shift_fast

measure_openroad := openroad -no_init -no_splash -exit
measure_db = build/$(1)/$(MEASURE_STAGE).odb
measure_spef = $(subst LEVEL,$(1),$(subst CORNER,$(or $(SPEF_CORNER_$(2)),$(2)),$(SPEF)))
measure_netlist = $(or $(wildcard build/$(1)/$(MEASURE_STAGE).v),$(MEASURE)/$(MEASURE_STAGE)/$(1).v)
measure_env = FLOW_VIEWS=build/bdf_group/views MEASURE_LEVEL=$(1) MEASURE_DB=$(2)
flat_env = MEASURE_TOP_NETLIST=$(call measure_netlist,bdf_top) MEASURE_GROUP_NETLIST=$(call measure_netlist,bdf_group) \
  MEASURE_TOP_SPEF=$(call measure_spef,bdf_top,$(2)) MEASURE_GROUP_SPEF=$(call measure_spef,bdf_group,$(2)) \
  MEASURE_MODE=$(1) MEASURE_CORNER=$(2)

# run a step into its log, show the log without the tools' chatter, keep the step's status
define measure_step
{ $(2); } > $(1) 2>&1; status=$$?; \
grep -v -e '^\[INFO' -e '^\[WARNING' -e '^Warning' $(1); \
exit $$status
endef

# a step on a bad input must fail, and its log must hold every line of the expected file
define measure_bad
if { $(2); } > $(1) 2>&1; then \
  cat $(1); echo "$@: passed a bad input"; exit 1; \
fi; \
grep -v -e '^\[INFO' -e '^\[WARNING' -e '^Warning' $(1); \
test -s $(3) || { echo "$@: no expected lines in $(3)"; exit 1; }; \
while read -r pattern; do \
  grep -q -e "$$pattern" $(1) || { echo "$@: not reported: $$pattern"; exit 1; }; \
done < $(3); \
echo "$@: failed as expected"
endef

.PHONY: measure-bdf_group measure-bdf_top measure-flat measure-bad measure-floorplan-bad measure-clock-bad \
  measure-flat-bad measure-hold-bad measure-hold-carry-bad

# every step runs, and the level fails if one of them does
$(addprefix measure-,$(MEASURE_LEVELS)): measure-%:
	@mkdir -p $(MEASURE)/$*
	@status=0; \
	for step in floorplan clock hold; do \
	  $(MAKE) -f scripts/measure.mk --no-print-directory measure-$$step-$* || status=1; \
	done; \
	scripts/measure_figures.py $(MEASURE)/$*.json $(MEASURE)/$*/floorplan.log $(MEASURE)/$*/clock.log \
	  $(MEASURE)/$*/hold.log; \
	echo "figures in $(MEASURE)/$*.json"; \
	exit $$status

# utilization and aspect of the partition, channels of the top's stack
$(addprefix measure-floorplan-,$(MEASURE_LEVELS)): measure-floorplan-%:
	@mkdir -p $(MEASURE)/$*
	@$(call measure_step,$(MEASURE)/$*/floorplan.log,\
	  $(measure_openroad) -python scripts/measure_floorplan.py --level $* --odb $(call measure_db,$*))

# insertion delay and skew of the level's own flops, from its clock ports
$(addprefix measure-clock-,$(MEASURE_LEVELS)): measure-clock-%:
	@mkdir -p $(MEASURE)/$*
	@$(call measure_step,$(MEASURE)/$*/clock.log,\
	  env $(call measure_env,$*,$(call measure_db,$*)) MEASURE_SPEF=$(call measure_spef,$*,slow) \
	    MEASURE_ARRIVALS=$(MEASURE)/$*/arrivals.txt $(measure_openroad) scripts/measure_clock_tree.tcl && \
	  scripts/measure_clock_tree.py --scope $* --arrivals $(MEASURE)/$*/arrivals.txt)

# hold cells by cause against the level's standard-cell area
$(addprefix measure-hold-,$(MEASURE_LEVELS)): measure-hold-%:
	@mkdir -p $(MEASURE)/$*
	@rm -f $(MEASURE)/$*/hold_func.txt $(MEASURE)/$*/hold_cells.txt
	@$(call measure_step,$(MEASURE)/$*/hold.log,\
	  env $(call measure_env,$*,$(call measure_db,$*)) MEASURE_HOLD_CELLS='$(HOLD_CELLS)' MEASURE_MODE=func \
	    MEASURE_CARRY=$(MEASURE)/$*/hold_func.txt $(measure_openroad) scripts/measure_hold_cells.tcl && \
	  env $(call measure_env,$*,$(call measure_db,$*)) MEASURE_HOLD_CELLS='$(HOLD_CELLS)' MEASURE_MODE=shift \
	    MEASURE_CARRY=$(MEASURE)/$*/hold_func.txt \
	    MEASURE_TABLE=$(MEASURE)/$*/hold_cells.txt $(measure_openroad) scripts/measure_hold_cells.tcl)

# netlists for flat timing, written from the database where the flow has not written one
.SECONDEXPANSION:
$(MEASURE)/$(MEASURE_STAGE)/%.v: $$(wildcard build/%/$(MEASURE_STAGE).odb) scripts/measure_netlist.tcl
	@test -f build/$*/$(MEASURE_STAGE).odb || { echo "measure_flat: FAIL, no netlist and no database of $* at $(MEASURE_STAGE)"; exit 1; }
	@mkdir -p $(@D)
	MEASURE_DB=build/$*/$(MEASURE_STAGE).odb MEASURE_NETLIST=$@ $(measure_openroad) scripts/measure_netlist.tcl \
	  > $(@D)/$*.log 2>&1

# flat timing, one mode and corner a session (make -j runs them side by side), then the tree through the hierarchy
# from the slow functional session
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

measure-flat: $(call measure_netlist,bdf_top) $(call measure_netlist,bdf_group)
	@mkdir -p $(MEASURE)/flat
	@rm -f $(MEASURE)/flat/arrivals.txt
	@status=0; \
	$(MAKE) -f scripts/measure.mk --no-print-directory --output-sync=target -k \
	  $(addprefix measure-flat-,$(FLAT_SESSIONS)) || status=1; \
	echo "== flat clock tree"; \
	( $(call measure_step,$(MEASURE)/flat/clock.log,\
	  scripts/measure_clock_tree.py --scope flat --arrivals $(MEASURE)/flat/arrivals.txt) ) || status=1; \
	scripts/measure_figures.py $(MEASURE)/flat.json $(foreach session,$(FLAT_SESSIONS),$(MEASURE)/flat/$(session).log) \
	  $(MEASURE)/flat/clock.log; \
	echo "figures in $(MEASURE)/flat.json"; \
	exit $$status

$(addprefix measure-flat-,$(FLAT_SESSIONS)): measure-flat-%: $(call measure_netlist,bdf_top) $(call measure_netlist,bdf_group)
	@mkdir -p $(MEASURE)/flat
	@echo "== flat $*"
	@$(call measure_step,$(MEASURE)/flat/$*.log,\
	  env $(call flat_env,$(call flat_mode,$*),$(call flat_corner,$*)) \
	    MEASURE_ARRIVALS=$(MEASURE)/flat/arrivals.txt sta -no_init -no_splash -exit scripts/measure_flat.tcl)

measure-bad: measure-floorplan-bad measure-clock-bad measure-flat-bad measure-hold-bad measure-hold-carry-bad

measure-floorplan-bad:
	@mkdir -p $(MEASURE)/bad
	@$(measure_openroad) -python tests/cases/measure/partition_moved.py $(call measure_db,bdf_top) \
	  $(MEASURE)/bad/partition_moved.odb > $(MEASURE)/bad/partition_moved.log 2>&1 || \
	  { cat $(MEASURE)/bad/partition_moved.log; exit 1; }
	@$(call measure_bad,$(MEASURE)/bad/floorplan.log,\
	  $(measure_openroad) -python scripts/measure_floorplan.py --level bdf_top --odb $(MEASURE)/bad/partition_moved.odb,\
	  tests/cases/measure/partition_moved.expected)

measure-clock-bad:
	@mkdir -p $(MEASURE)/bad
	@$(call measure_bad,$(MEASURE)/bad/clock.log,\
	  scripts/measure_clock_tree.py --scope bdf_group --arrivals tests/cases/measure/late_flop.arrivals,\
	  tests/cases/measure/late_flop.expected)

measure-flat-bad: $(call measure_netlist,bdf_top) $(call measure_netlist,bdf_group)
	@mkdir -p $(MEASURE)/bad
	@tests/cases/measure/spef_net_removed.py $(call measure_spef,bdf_group,slow) $(MEASURE)/bad/bdf_group.spef
	@$(call measure_bad,$(MEASURE)/bad/flat.log,\
	  env $(call flat_env,func,slow) MEASURE_GROUP_SPEF=$(MEASURE)/bad/bdf_group.spef \
	    sta -no_init -no_splash -exit scripts/measure_flat.tcl,\
	  tests/cases/measure/spef_net_removed.expected)

measure-hold-bad:
	@mkdir -p $(MEASURE)/bad
	@$(measure_openroad) -python tests/cases/measure/hold_cells_added.py $(call measure_db,bdf_group) \
	  $(MEASURE)/bad/hold_cells_added.odb > $(MEASURE)/bad/hold_cells_added.log 2>&1 || \
	  { cat $(MEASURE)/bad/hold_cells_added.log; exit 1; }
	@$(call measure_bad,$(MEASURE)/bad/hold.log,\
	  env $(call measure_env,bdf_group,$(MEASURE)/bad/hold_cells_added.odb) MEASURE_HOLD_CELLS='$(HOLD_CELLS)' \
	    MEASURE_TABLE=$(MEASURE)/bad/hold_cells.txt $(measure_openroad) scripts/measure_hold_cells.tcl,\
	  tests/cases/measure/hold_cells_added.expected)

# the scan-shift session must refuse a functional class that it cannot read
measure-hold-carry-bad:
	@mkdir -p $(MEASURE)/bad
	@$(call measure_bad,$(MEASURE)/bad/hold_carry.log,\
	  env $(call measure_env,bdf_group,$(call measure_db,bdf_group)) MEASURE_HOLD_CELLS='$(HOLD_CELLS)' MEASURE_MODE=shift \
	    MEASURE_CARRY=tests/cases/measure/hold_carry_unparsed.txt MEASURE_TABLE=$(MEASURE)/bad/hold_carry.txt \
	    $(measure_openroad) scripts/measure_hold_cells.tcl,\
	  tests/cases/measure/hold_carry_unparsed.expected)
