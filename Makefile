LEVELS := bdf_group bdf_top
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export FLOW_HOME ?= /opt/orfs/flow

STAGE := flow/stage.sh
OPENROAD := openroad -no_init -no_splash -exit
KIT := flow/config/kit.tcl flow/load.tcl flow/setup.tcl
VIEWS := build/bdf_group/views
CORNERS := slow typ fast

sdc = constraints/$(1).func.sdc
sdc_files = $(call sdc,$(1)) $(wildcard constraints/bdf_common.sdc)
env = FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) FLOW_SDC=$(call sdc,$(1)) FLOW_VIEWS=$(VIEWS)
views_bdf_top := $(VIEWS)/bdf_group.lef $(foreach corner,$(CORNERS),$(VIEWS)/bdf_group_$(corner).lib)

.PHONY: all ci-flow views-bdf_group $(addprefix clean-,$(LEVELS))
all: place-bdf_group place-bdf_top

synth-%:
	@$(STAGE) synth-$* build/$*/logs/1_synth.log \
	  -i "$(RTL_FILES) flow/synth.tcl flow/scan_flops.v flow/abc_delay.script $(KIT) flow/config/$*.tcl" \
	  -o build/$*/1_synth.v \
	  -- env $(call env,$*) FLOW_RTL="$(RTL_FILES)" yosys -c flow/synth.tcl
	@cat build/$*/reports/synth_stat.rpt

floorplan-bdf_top: views-bdf_group
floorplan-%: synth-%
	@$(STAGE) floorplan-$* build/$*/logs/2_floorplan.log \
	  -i "build/$*/1_synth.v $(call sdc_files,$*) flow/floorplan.py flow/tracks.tcl flow/pdn_$*.tcl $(KIT) flow/config/$*.tcl $(views_$*)" \
	  -o build/$*/2_floorplan.odb \
	  -- env $(call env,$*) openroad -no_init -no_splash -exit -python flow/floorplan.py
	@grep -h "^floorplan:" build/$*/logs/2_floorplan.log

# placement repairs with scan_en and test_mode left free, so that their nets are buffered like any
# other, and reports in the functional mode, as sign-off times it
gpl-%: floorplan-%
	@$(STAGE) gpl-$* build/$*/logs/3_gpl.log \
	  -i "build/$*/2_floorplan.odb $(call sdc_files,$*) flow/gpl.tcl $(KIT) flow/config/$*.tcl $(views_$*)" \
	  -o build/$*/3_gpl.odb \
	  -- env $(call env,$*) BDF_SCAN_FREE=1 $(OPENROAD) flow/gpl.tcl

place-%: gpl-%
	@$(STAGE) place-$* build/$*/logs/3_place.log \
	  -i "build/$*/3_gpl.odb $(call sdc_files,$*) flow/place.tcl flow/report.tcl flow/timing_setup.tcl flow/timing_report.tcl flow/image.tcl $(KIT) flow/config/$*.tcl $(views_$*)" \
	  -o "build/$*/3_place.odb build/$*/reports/place_timing.rpt build/$*/reports/place.png" \
	  -- sh -c '$(call env,$*) BDF_SCAN_FREE=1 $(OPENROAD) flow/place.tcl && \
	    $(call env,$*) $(OPENROAD) flow/report.tcl && \
	    $(call env,$*) FLOW_DB=build/$*/3_place.odb FLOW_PNG=build/$*/reports/place.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui flow/image.tcl'
	@grep -h "^timing:\|^Design area" build/$*/logs/3_place.log

views-bdf_group: place-bdf_group
	@$(STAGE) views-bdf_group build/bdf_group/logs/views.log \
	  -i "build/bdf_group/3_place.odb $(call sdc_files,bdf_group) flow/views.tcl $(KIT) flow/config/bdf_group.tcl" \
	  -o "$(views_bdf_top)" \
	  -- sh -c '$(foreach corner,$(CORNERS),$(call env,bdf_group) FLOW_CORNER=$(corner) BDF_TIMING_VIEWS=1 \
	    $(OPENROAD) flow/views.tcl &&) true'

# the checks pass on the placed partition, and catch every fault planted in a broken copy of it
ci-flow: gpl-bdf_group
	@env $(call env,bdf_group) $(OPENROAD) flow/ci_checks.tcl > build/bdf_group/logs/ci_checks.log 2>&1; \
	  status=$$?; grep -v "INFO ODB" build/bdf_group/logs/ci_checks.log; exit $$status
	@mkdir -p build/flow/ci_bad
	@FLOW_DB_IN=build/bdf_group/3_gpl.odb FLOW_DB_OUT=build/flow/ci_bad/3_gpl.odb \
	  $(OPENROAD) tests/cases/flow/break_layout.tcl > build/flow/ci_bad/break.log 2>&1 || \
	  { cat build/flow/ci_bad/break.log; exit 1; }
	@if env $(call env,bdf_group) FLOW_DB=build/flow/ci_bad/3_gpl.odb FLOW_SDC=tests/cases/flow/bad.sdc \
	    $(OPENROAD) flow/ci_checks.tcl > build/flow/ci_bad/checks.log 2>&1; then \
	  echo "ci-flow: the checks passed a broken partition"; exit 1; \
	fi
	@while read -r pattern; do \
	  grep -q -e "$$pattern" build/flow/ci_bad/checks.log || \
	    { echo "ci-flow: the broken partition was not caught on: $$pattern"; exit 1; }; \
	done < tests/cases/flow/bad.expected
	@echo "ci-flow: every planted fault caught"

$(addprefix clean-,$(LEVELS)):
	rm -rf build/$(subst clean-,,$@)

-include scripts/ci.mk
