HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_MODES := func shift

# Views and routed database may differ by this much in any port's slack (ns). Views of a neighbouring corner differ
# by 0.45 ns or more, and Integration, Hand-off views gives the reasons. The hand-off SDC must give the routed
# database sign-off's slack to within rounding.
VIEWS_TOLERANCE := 0.15
VIEWS_SDC_TOLERANCE := 0.001

handoff_dir = $(HANDOFF)/$(1)
handoff_work = $(HANDOFF_WORK)/$(1)
handoff_views = $(call handoff_dir,$(1))/$(1).gds $(call handoff_dir,$(1))/$(1).lef $(call handoff_dir,$(1))/$(1).v \
  $(foreach corner,$(CORNERS),$(call handoff_dir,$(1))/$(1)_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(call handoff_dir,$(1))/$(1)_$(mode)_$(corner).lib \
      $(call handoff_dir,$(1))/$(1).$(mode).$(corner).sdc))
handoff_tables = $(foreach corner,$(CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(call handoff_work,$(1))/signoff_$(mode)_$(corner).ports))
routed_tables = $(foreach corner,$(CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(call handoff_work,$(1))/routed_$(mode)_$(corner).ports))
routed_inputs = build/$(1)/6_final.odb build/$(1)/6_final.gds build/$(1)/6_final.v \
  $(foreach corner,$(CORNERS),build/$(1)/6_final_$(corner).spef)

# the top's pins reach into the partitions, whose gate area comes from the partition's own hand-off LEF
handoff_blocks_bdf_top := $(HANDOFF)/bdf_group/bdf_group.lef

handoff_env = FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) FLOW_VIEWS=$(VIEWS) FLOW_DB=build/$(1)/6_final.odb \
  FLOW_SPEF=build/$(1)/6_final_$(2).spef FLOW_CORNER=$(2) FLOW_SDC=constraints/$(1).$(3).sdc

# one session for the hand-off SDC and one for the timing model, in each mode at each corner
handoff_sessions = $(foreach corner,$(CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(call handoff_env,$(1),$(corner),$(mode)) HANDOFF_SDC=$(call handoff_dir,$(1))/$(1).$(mode).$(corner).sdc \
    HANDOFF_MODEL_SDC=$(call handoff_work,$(1))/model_$(mode)_$(corner).sdc \
    HANDOFF_PORTS=$(call handoff_work,$(1))/signoff_$(mode)_$(corner).ports $(OPENROAD) scripts/handoff_sdc.tcl && \
  $(call handoff_env,$(1),$(corner),$(mode)) HANDOFF_MODE=$(mode) HANDOFF_OUT=$(call handoff_dir,$(1)) \
    HANDOFF_MODEL_SDC=$(call handoff_work,$(1))/model_$(mode)_$(corner).sdc \
    $(if $(filter slow.func,$(corner).$(mode)),HANDOFF_ABSTRACT=$(call handoff_work,$(1))/abstract.lef) \
    $(OPENROAD) flow/handoff_views.tcl &&))

.PHONY: views views-manifest views-bad $(addprefix handoff-views-,$(LEVELS)) $(addprefix views-readback-,$(LEVELS))

views: final-bdf_group final-bdf_top
	@$(MAKE) --no-print-directory $(addprefix handoff-views-,$(LEVELS))
	@$(MAKE) --no-print-directory $(addprefix views-readback-,$(LEVELS))

handoff-views-bdf_top: handoff-views-bdf_group

# GDS, abstract with antenna areas, Liberty and SDC for each mode and corner, netlist and SPEF, from the routed level
$(addprefix handoff-views-,$(LEVELS)): handoff-views-%:
	@mkdir -p $(call handoff_dir,$*) $(call handoff_work,$*)
	@$(STAGE) handoff-views-$* $(call handoff_work,$*)/logs/views.log \
	  -i "$(call routed_inputs,$*) $(HANDOFF_MODES:%=constraints/$*.%.sdc) constraints/bdf_common.sdc \
	    flow/handoff_views.tcl scripts/handoff_sdc.tcl scripts/lef_antenna.py $(KIT) flow/config/$*.tcl \
	    $(views_$*) $(handoff_blocks_$*)" \
	  -o "$(call handoff_views,$*) $(call handoff_tables,$*) $(call handoff_work,$*)/origin.txt" \
	  -- sh -c '$(call handoff_sessions,$*) \
	    openroad -no_init -no_splash -exit -python scripts/lef_antenna.py --odb build/$*/6_final.odb \
	      --abstract $(call handoff_work,$*)/abstract.lef --out $(call handoff_dir,$*)/$*.lef \
	      $(foreach lef,$(handoff_blocks_$*),--block-lef $(lef)) && \
	    cp build/$*/6_final.gds $(call handoff_dir,$*)/$*.gds && cp build/$*/6_final.v $(call handoff_dir,$*)/$*.v && \
	    $(foreach corner,$(CORNERS),cp build/$*/6_final_$(corner).spef $(call handoff_dir,$*)/$*_$(corner).spef &&) \
	    { echo commit $$(git describe --always --dirty); \
	      for file in $(call routed_inputs,$*); do echo $$(basename $$file) $$(sha256sum $$file | cut -c1-12); done; } \
	      > $(call handoff_work,$*)/origin.txt'
	@grep -h "^lef_antenna:\|^handoff_sdc:" $(call handoff_work,$*)/logs/views.log

# the views timed in a wrapper against the routed database under the hand-off SDC, each mode at each corner;
# every pair runs, and the level fails if one of them does
readback_pairs = $(foreach corner,$(CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(call handoff_env,$(1),$(corner),$(mode)) HANDOFF_SDC=$(call handoff_dir,$(1))/$(1).$(mode).$(corner).sdc \
    HANDOFF_PORTS=$(call handoff_work,$(1))/routed_$(mode)_$(corner).ports \
    $(OPENROAD) scripts/views_routed.tcl || status=1; \
  $(call readback_env,$(1),$(corner),$(mode),$(call handoff_dir,$(1))) \
    $(OPENROAD) scripts/views_readback.tcl || status=1;))
readback_env = READBACK_LEVEL=$(1) READBACK_CORNER=$(2) READBACK_MODE=$(3) READBACK_VIEWS=$(4) \
  READBACK_SIGNOFF=$(call handoff_work,$(1))/signoff_$(3)_$(2).ports \
  READBACK_ROUTED=$(call handoff_work,$(1))/routed_$(3)_$(2).ports \
  READBACK_TOLERANCE=$(VIEWS_TOLERANCE) READBACK_SDC_TOLERANCE=$(VIEWS_SDC_TOLERANCE)

$(addprefix views-readback-,$(LEVELS)): views-readback-%:
	@$(STAGE) views-readback-$* $(call handoff_work,$*)/logs/readback.log \
	  -i "$(call routed_inputs,$*) $(call handoff_views,$*) $(call handoff_tables,$*) scripts/views_routed.tcl \
	    scripts/views_readback.tcl $(KIT) flow/config/$*.tcl $(views_$*)" \
	  -o "$(call routed_tables,$*)" \
	  -- sh -c 'status=0; $(call readback_pairs,$*) exit $$status'
	@grep -h "^views_readback" $(call handoff_work,$*)/logs/readback.log

# a Liberty with every delay 0.3 ns slower, beside the partition's other views, must fail the read-back
views-bad: views-readback-bdf_group
	@mkdir -p $(HANDOFF_WORK)/bad/bdf_group
	@for file in $(call handoff_views,bdf_group); do ln -sfn $(CURDIR)/$$file $(HANDOFF_WORK)/bad/bdf_group/; done
	@rm -f $(HANDOFF_WORK)/bad/bdf_group/bdf_group_func_slow.lib
	@tests/cases/views/slow_outputs.py $(HANDOFF)/bdf_group/bdf_group_func_slow.lib \
	  $(HANDOFF_WORK)/bad/bdf_group/bdf_group_func_slow.lib
	@if $(call readback_env,bdf_group,slow,func,$(HANDOFF_WORK)/bad/bdf_group) $(OPENROAD) scripts/views_readback.tcl \
	    > $(HANDOFF_WORK)/bad/readback.log 2>&1; then \
	  cat $(HANDOFF_WORK)/bad/readback.log; echo "views-bad: the read-back passed a skewed Liberty"; exit 1; \
	fi
	@grep "^views_readback" $(HANDOFF_WORK)/bad/readback.log
	@while read -r pattern; do \
	  grep -q -e "$$pattern" $(HANDOFF_WORK)/bad/readback.log || \
	    { echo "views-bad: not reported: $$pattern"; exit 1; }; \
	done < tests/cases/views/slow_outputs.expected
	@echo "views-bad: failed as expected"

# what `make views` wrote and from which databases, for runs/; VIEWS_NOTE adds a paragraph on the run
views-manifest:
	scripts/views_manifest.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) --levels $(LEVELS) --out runs/views.rst \
	  $(if $(VIEWS_NOTE),--note "$(VIEWS_NOTE)")
