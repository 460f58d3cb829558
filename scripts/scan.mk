SCAN_ROOT ?= build
SCAN_NETLIST_bdf_group ?= build/scan/bdf_group/3_scan.v
SCAN_NETLIST_bdf_top ?= build/scan/bdf_top/3_scan.v

scan_chains = $(SCAN_ROOT)/$(1)/scan_chains.json
scan_partition_bdf_top := $(call scan_chains,bdf_group)

.PHONY: scan-sim scan-sim-bad fourstate fourstate-bad

ifeq ($(SCAN_ROOT),build)
scan-stitch-bdf_group: gpl-bdf_group
scan-stitch-bdf_top: gpl-bdf_top
endif
scan-stitch-bdf_top: scan-stitch-bdf_group

# 3_gpl.odb in, 3_scan.odb and scan_chains.json out
scan-stitch-%:
	@flow/stage.sh scan-stitch-$* $(SCAN_ROOT)/$*/logs/3_scan.log \
	  -i "$(SCAN_ROOT)/$*/3_gpl.odb flow/scan_stitch.py $(scan_partition_$*)" \
	  -o "$(SCAN_ROOT)/$*/3_scan.odb $(call scan_chains,$*)" \
	  -- openroad -no_init -no_splash -exit -python flow/scan_stitch.py --level $* \
	    --db-in $(SCAN_ROOT)/$*/3_gpl.odb --db-out $(SCAN_ROOT)/$*/3_scan.odb --chains $(call scan_chains,$*) \
	    $(if $(scan_partition_$*),--partition-chains $(scan_partition_$*))
	@grep -h "^scan_stitch:" $(SCAN_ROOT)/$*/logs/3_scan.log

scan-netlist-%: scan-stitch-%
	@flow/stage.sh scan-netlist-$* build/scan/$*/logs/netlist.log \
	  -i "$(SCAN_ROOT)/$*/3_scan.odb flow/scan_netlist.tcl" -o build/scan/$*/3_scan.v \
	  -- env SCAN_DB=$(SCAN_ROOT)/$*/3_scan.odb SCAN_NETLIST=build/scan/$*/3_scan.v \
	    openroad -no_init -no_splash -exit flow/scan_netlist.tcl

# netlists written here from the stitched databases, unless later ones are named on the command line
scan_netlists := $(foreach level,bdf_group bdf_top,$(if $(filter build/scan/%,$(SCAN_NETLIST_$(level))),scan-netlist-$(level)))
scan_sim := scripts/scan_shift_sim.py --top-netlist $(SCAN_NETLIST_bdf_top) --group-netlist $(SCAN_NETLIST_bdf_group) \
  --top-chains $(call scan_chains,bdf_top) --group-chains $(call scan_chains,bdf_group)

scan-sim: $(scan_netlists)
	$(scan_sim) --work build/scan/sim

# a chain description with one flop left out must fail on that chain alone
scan_bad_case := tests/cases/scan/missing_flop

scan-sim-bad: $(scan_netlists)
	@mkdir -p build/scan
	@if $(scan_sim) --drop $(scan_bad_case).json --work build/scan/sim_bad > build/scan/sim_bad.log 2>&1; then \
	  cat build/scan/sim_bad.log; echo "scan-sim-bad: the run passed with a flop left out"; exit 1; \
	fi
	@cat build/scan/sim_bad.log
	@while read -r pattern; do \
	  grep -q -e "$$pattern" build/scan/sim_bad.log || { echo "scan-sim-bad: not reported: $$pattern"; exit 1; }; \
	done < $(scan_bad_case).expected
	@echo "scan-sim-bad: failed as expected"

fourstate:
	scripts/fourstate_sim.sh build/scan/fourstate

# dec_ready left open must show as unknown decoder data
fourstate-bad:
	@mkdir -p build/scan
	@if scripts/fourstate_sim.sh build/scan/fourstate_bad +open=dec_ready > build/scan/fourstate_bad.log 2>&1; then \
	  cat build/scan/fourstate_bad.log; echo "fourstate-bad: the run passed with dec_ready undriven"; exit 1; \
	fi
	@cat build/scan/fourstate_bad.log
	@grep -q "^UNKNOWN dec_data" build/scan/fourstate_bad.log && grep -q "^FOURSTATE FAIL" build/scan/fourstate_bad.log || \
	  { echo "fourstate-bad: failed, but not on the decoder data"; exit 1; }
	@echo "fourstate-bad: failed as expected"
