LEVELS := bdf_group bdf_top
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
# the partition's own units, so that a change to the top's units leaves the partition's build as it is
# (synthesis stops on a missing module, so the list cannot silently fall short)
RTL_UNITS_bdf_group := bdf_group bdf_burst_framer bdf_clock_gate bdf_descrambler bdf_group_registers \
  bdf_link_transmit bdf_llr_writer bdf_peak_search bdf_pilot_strip bdf_pingpong_control bdf_ram_2p_512x32 \
  bdf_reset_sync bdf_snr_estimator bdf_symbol_capture bdf_sync bdf_uw_correlator
rtl_files = $(if $(RTL_UNITS_$(1)),$(sort $(RTL_UNITS_$(1):%=rtl/%.sv)),$(RTL_FILES))
export FLOW_HOME ?= /opt/orfs/flow

STAGE := flow/stage.sh
OPENROAD := openroad -no_init -no_splash -exit
KIT := flow/config/kit.tcl flow/load.tcl flow/setup.tcl
CORNERS := slow typ fast
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# the top places against the partition's placed views, and builds its tree and routes against the routed ones
VIEWS := build/bdf_group/views
EARLY_VIEWS := build/bdf_group/views_place
view_files = $(1)/$(2).lef $(foreach corner,$(CORNERS),$(1)/$(2)_$(corner).lib)

sdc = constraints/$(1).func.sdc
sdc_files = $(call sdc,$(1)) $(wildcard constraints/bdf_common.sdc)
env = FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) FLOW_SDC=$(call sdc,$(1)) FLOW_VIEWS=$(VIEWS)
early_env = FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) FLOW_SDC=$(call sdc,$(1)) FLOW_VIEWS=$(EARLY_VIEWS)
early_views_bdf_top := $(call view_files,$(EARLY_VIEWS),bdf_group)
views_bdf_top := $(call view_files,$(VIEWS),bdf_group)

# layout of the cells and macros for the GDS
sram_masters := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
gds_lefs = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(sram_masters:%=$(SRAM)/lef/%.lef) \
  $(if $(filter bdf_top,$(1)),$(VIEWS)/bdf_group.lef)
gds_inputs = $(PLATFORM)/gds/sg13g2_stdcell.gds $(sram_masters:%=$(SRAM)/gds/%.gds) \
  $(if $(filter bdf_top,$(1)),build/bdf_group/6_final.gds)

.PHONY: all ci-flow handoff signoff views-early $(addprefix clean-,$(LEVELS))
all: final-bdf_group final-bdf_top

synth-%:
	@$(STAGE) synth-$* build/$*/logs/1_synth.log \
	  -i "$(call rtl_files,$*) flow/synth.tcl flow/scan_flops.v flow/abc_delay.script $(KIT) flow/config/$*.tcl" \
	  -o build/$*/1_synth.v \
	  -- env $(call env,$*) FLOW_RTL="$(call rtl_files,$*)" yosys -c flow/synth.tcl
	@cat build/$*/reports/synth_stat.rpt

floorplan-bdf_top: views-early
floorplan-%: synth-%
	@$(STAGE) floorplan-$* build/$*/logs/2_floorplan.log \
	  -i "build/$*/1_synth.v $(call sdc_files,$*) flow/floorplan.py flow/tracks.tcl flow/pdn_$*.tcl $(KIT) flow/config/$*.tcl $(early_views_$*)" \
	  -o build/$*/2_floorplan.odb \
	  -- env $(call early_env,$*) openroad -no_init -no_splash -exit -python flow/floorplan.py
	@grep -h "^floorplan:" build/$*/logs/2_floorplan.log

# placement repairs with scan_en and test_mode left free, so that their nets are buffered like any
# other, and reports in the functional mode, as sign-off times it
gpl-%: floorplan-%
	@$(STAGE) gpl-$* build/$*/logs/3_gpl.log \
	  -i "build/$*/2_floorplan.odb $(call sdc_files,$*) flow/gpl.tcl $(KIT) flow/config/$*.tcl $(early_views_$*)" \
	  -o build/$*/3_gpl.odb \
	  -- env $(call early_env,$*) BDF_SCAN_FREE=1 $(OPENROAD) flow/gpl.tcl

place-%: scan-stitch-%
	@$(STAGE) place-$* build/$*/logs/3_place.log \
	  -i "build/$*/3_scan.odb $(call sdc_files,$*) flow/place.tcl flow/report.tcl flow/timing_setup.tcl flow/timing_report.tcl flow/image.tcl $(KIT) flow/config/$*.tcl $(early_views_$*)" \
	  -o "build/$*/3_place.odb build/$*/reports/place_timing.rpt build/$*/reports/place.png" \
	  -- sh -c '$(call early_env,$*) BDF_SCAN_FREE=1 $(OPENROAD) flow/place.tcl && \
	    $(call early_env,$*) $(OPENROAD) flow/report.tcl && \
	    $(call early_env,$*) FLOW_DB=build/$*/3_place.odb FLOW_PNG=build/$*/reports/place.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui flow/image.tcl'
	@grep -h "^timing:\|^Design area" build/$*/logs/3_place.log

# extra hold margin at the partition's SRAM inputs: placement's estimate puts the registers' clock up to 0.5 ns later
# than extraction does, and the SRAM taps, with less tree below them, much less so
SRAM_HOLD_MARGIN_bdf_group := 0.6

# the tree, then setup and hold repair with the slow and fast corners loaded together
cts-bdf_top: views-bdf_group
cts-%: place-%
	@$(STAGE) cts-$* build/$*/logs/4_cts.log \
	  -i "build/$*/3_place.odb $(call sdc_files,$*) flow/cts.tcl flow/clock_procs.tcl flow/timing_setup.tcl $(KIT) flow/config/$*.tcl $(views_$*)" \
	  -o build/$*/4_cts.odb \
	  -- env $(call env,$*) BDF_SCAN_FREE=1 FLOW_CORNERS="slow fast" FLOW_SRAM_HOLD_MARGIN=$(SRAM_HOLD_MARGIN_$*) $(OPENROAD) flow/cts.tcl
	@grep -h "^cts:\|^worst slack\|^tns" build/$*/logs/4_cts.log

views-early: place-bdf_group
	@$(STAGE) views-early build/bdf_group/logs/views_place.log \
	  -i "build/bdf_group/3_place.odb $(call sdc_files,bdf_group) flow/views.tcl $(KIT) flow/config/bdf_group.tcl" \
	  -o "$(early_views_bdf_top)" \
	  -- sh -c '$(foreach corner,$(CORNERS),$(call early_env,bdf_group) FLOW_DB=build/bdf_group/3_place.odb \
	    FLOW_CORNER=$(corner) BDF_TIMING_VIEWS=1 $(OPENROAD) flow/views.tcl &&) true'

# the top repairs setup on the global routes' parasitics too (see flow/grt.tcl)
GRT_SETUP_bdf_top := 1
# and leaves its detailed route TopMetal1 tracks at the layer's width plus spacing (see flow/grt.tcl)
DRT_TOPMETAL1_PITCH_bdf_top := 3.28

# global route, antenna repair and the timing read that decide whether detailed routing starts
# With scan_en and test_mode free, as at placement and in the tree stage: held by case analysis, the scan
# enable's nets were left out of slew repair on the routes (3.37 ns at the decoder ports' clock gates).
grt-%: cts-%
	@$(STAGE) grt-$* build/$*/logs/5_1_grt.log \
	  -i "build/$*/4_cts.odb $(call sdc_files,$*) flow/grt.tcl flow/clock_balance.tcl flow/clock_procs.tcl flow/timing_setup.tcl flow/timing_report.tcl $(KIT) flow/config/$*.tcl $(views_$*)" \
	  -o "build/$*/5_1_grt.odb build/$*/reports/grt_timing.rpt" \
	  -- env $(call env,$*) BDF_SCAN_FREE=1 FLOW_CORNERS="slow fast" FLOW_SRAM_HOLD_MARGIN=$(SRAM_HOLD_MARGIN_$*) \
	    $(if $(GRT_SETUP_$*),FLOW_GRT_SETUP=1) $(if $(DRT_TOPMETAL1_PITCH_$*),FLOW_DRT_TOPMETAL1_PITCH=$(DRT_TOPMETAL1_PITCH_$*)) \
	    $(OPENROAD) flow/grt.tcl
	@grep -h "^timing:\|overflow\|^grt:\|violations" build/$*/logs/5_1_grt.log | grep -v "^\[INFO GRT-0" | tail -20

# the top's router stops after 20 passes (see flow/drt.tcl)
DRT_END_ITER_bdf_top := 20
# ROUTE_END_ITER and ROUTE_ANTENNA=0 make the route stage a quick one whose only use is the ECO's parasitics, where
# the ECO routes the level again from its guides (the top's eighth pass: pass cap 3, no antenna round).
route_iter = $(or $(ROUTE_END_ITER_$(1)),$(DRT_END_ITER_$(1)))

route-%: grt-%
	@$(STAGE) route-$* build/$*/logs/5_2_route.log \
	  -i "build/$*/5_1_grt.odb flow/drt.tcl $(KIT) flow/config/$*.tcl $(views_$*)" \
	  -o build/$*/5_route.odb \
	  -- env $(call env,$*) $(if $(call route_iter,$*),FLOW_DRT_END_ITER=$(call route_iter,$*)) \
	    $(if $(ROUTE_ANTENNA_$*),FLOW_DRT_ANTENNA_REPAIR=$(ROUTE_ANTENNA_$*)) $(OPENROAD) flow/drt.tcl
	@grep -h "Total number of violations\|violations =\|antenna" build/$*/logs/5_2_route.log | tail -4

# hold repair on the routed database in scan shift, which the flow's own repairs do not load, then in the
# functional mode again on the new wires
eco_env = $(call env,$(1)) FLOW_CORNERS="slow typ fast" FLOW_ECO_SDC=constraints/$(1).$(2).sdc \
  FLOW_ECO_IN=build/$(1)/$(3).odb FLOW_ECO_OUT=build/$(1)/$(4).odb

# The ECO's passes at each level: scan shift, then the functional mode.
ECO_PASSES_bdf_group := shift func
# The partition's ECO routes end with a round of diodes on the routed wires and a second route where they went
# in: built on the fitted estimates (commit e47b9b0), its functional pass's route left three nets over the
# antenna ratio (201.9, 200.3 and 245.2 against 200), which sign-off failed.
ECO_ANTENNA_bdf_group := 1
# and route the partition once, from a fresh global route: with the antenna round on, the functional pass's
# incremental global route left congestion that the round's reroute then marked on the guides, and the
# detailed router refused them (DRT-0352)
ECO_ONE_ROUTE_bdf_group := 1
# The top's ECO is the functional pass alone: its repairs on the routed wires, an incremental global route that
# keeps the guides of every net it did not touch, and a detailed route from those guides under the route stage's
# pass cap. Both earlier ECO runs on the top gave a worse database than the route alone: the first
# (runs/eco_bdf_top_1.rst) with clock repeaters, sign-off setup -3.900 ns against -2.300; the eighth pass's
# (runs/signoff_bdf_top_8.rst) routed the top again from a fresh global route (ECO_ONE_ROUTE), setup -7.496 ns at
# the flow's extraction against -1.365 ns before it, since the crossbar's long, weakly driven nets got other wires
# than those they were repaired on. The thirteenth pass's functional pass on its route (runs/route_bdf_top_13.rst)
# closed hold and took setup from -0.168 to -1.307 ns: its slew repair put a buf_1 on a net that had no wires yet,
# and the detailed route made that net 0.496 pF. That is the third ECO run on the top to leave a worse database
# than its route. The hold-only pass (ECO_HOLD_ONLY) on the fourteenth route took setup from -0.276 to -0.123 ns
# and hold at fast from -0.092 to -0.045 ns (runs/signoff_bdf_top_15.rst), so it is the top's ECO;
# `make ECO_PASSES_bdf_top= final-bdf_top` takes the route as it is.
ECO_PASSES_bdf_top := func
ECO_HOLD_ONLY_bdf_top := 1
ECO_ONE_ROUTE_bdf_top :=
# With ECO_CLOCK a level's first ECO pass puts repeaters on clock nets whose sinks see over SLEW ns of slew at
# slow and lie over SPAN um from their driver (flow/clock_repeaters.tcl). The top's functional pass leaves
# scan_en and test_mode free, as placement and the tree do, so that the scan enable's long nets get slew repair
# too, and repairs setup with a margin of 0.2 ns.
ECO_CLOCK_bdf_top :=
ECO_SCAN_FREE_bdf_top := 1
ECO_SETUP_MARGIN_bdf_top := 0.2
# With ECO_SECOND a level's functional pass runs again on its own output, repairing setup by sizing alone and
# putting buffers beside SRAM outputs near their capacitance limit (flow/eco.tcl), as well as hold. Its setup
# margin is 0.1 ns: the first pass's extraction read the fifteenth pass's worst setup path as sign-off did
# (-0.123 ns both), so the margin covers only the wires that its own reroute changes.
ECO_SECOND_bdf_top := 1
eco_second = FLOW_ECO_SIZE_SETUP=1 FLOW_ECO_MACRO_OUTPUTS=1 FLOW_ECO_SETUP_MARGIN=0.1
eco_first = $(if $(ECO_CLOCK_$(1)),FLOW_ECO_CLOCK="$(ECO_CLOCK_$(1))")
# ECO_HOLD_ONLY makes the functional pass repair hold alone (no slew, capacitance or setup repair)
eco_func = $(if $(ECO_SCAN_FREE_$(1)),BDF_SCAN_FREE=1) $(if $(ECO_SETUP_MARGIN_$(1)),FLOW_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(1))) \
  $(if $(ECO_HOLD_ONLY_$(1)),FLOW_ECO_HOLD_ONLY=1)
# With ECO_ONE_ROUTE the shift pass places its cells and leaves the detailed route to the functional pass, so
# that the level is routed once; the router's pass cap applies to the ECO as well.
# ECO_END_ITER and ECO_ANTENNA=0 give the ECO's route a pass cap of its own and leave its antenna round out, for a
# quicker look at a level's timing on the ECO's wires; by default the ECO routes as the route stage's full route does.
eco_iter = $(or $(ECO_END_ITER_$(1)),$(DRT_END_ITER_$(1)))
eco_antenna = $(if $(ECO_ANTENNA_$(1)), FLOW_DRT_ANTENNA_REPAIR=$(ECO_ANTENNA_$(1)))
eco_route = $(if $(ECO_ONE_ROUTE_$(1)),$(2)) $(if $(call eco_iter,$(1)),FLOW_DRT_END_ITER=$(call eco_iter,$(1)))$(call eco_antenna,$(1))
eco_passes = $(if $(filter shift,$(ECO_PASSES_$(1))),\
  $(call eco_env,$(1),shift,5_route,5_3_eco_shift) $(call eco_first,$(1)) $(call eco_route,$(1),FLOW_ECO_ROUTE=0) $(OPENROAD) flow/eco.tcl && \
    $(call eco_env,$(1),func,5_3_eco_shift,5_3_eco) $(call eco_func,$(1)) $(call eco_route,$(1),FLOW_ECO_ROUTE_PENDING=1) $(OPENROAD) flow/eco.tcl,\
  $(if $(filter func,$(ECO_PASSES_$(1))),\
    $(call eco_env,$(1),func,5_route,$(if $(ECO_SECOND_$(1)),5_3_eco_1,5_3_eco)) $(call eco_first,$(1)) $(call eco_func,$(1)) $(call eco_route,$(1),) $(OPENROAD) flow/eco.tcl\
    $(if $(ECO_SECOND_$(1)), && $(call eco_env,$(1),func,5_3_eco_1,5_3_eco) $(call eco_func,$(1)) $(eco_second) $(call eco_route,$(1),) $(OPENROAD) flow/eco.tcl),\
    cp build/$(1)/5_route.odb build/$(1)/5_3_eco.odb))

eco-%: route-%
	@$(STAGE) eco-$* build/$*/logs/5_3_eco.log \
	  -i "build/$*/5_route.odb constraints/$*.shift.sdc $(call sdc_files,$*) flow/eco.tcl flow/eco_procs.tcl flow/clock_repeaters.tcl flow/timing_setup.tcl $(KIT) flow/config/$*.tcl $(views_$*)" \
	  -o build/$*/5_3_eco.odb \
	  -- sh -c '$(call eco_passes,$*)'
	@grep -h "^eco:\|Total number of violations" build/$*/logs/5_3_eco.log | tail -4

# With FIX a level's routed database goes through an electrical and antenna repair that keeps every wire it does not
# change (flow/eco_fix.tcl): each ECO pass routes every wire again from the guides, and on the top the third such
# pass, which upsized the two drivers over their limits on the sixteenth pass, fixed them but took setup from 0
# to -0.106 ns and put another SRAM output over its capacitance limit (signoff-top-17).
FIX_bdf_top := 1
# With MEND a level's repaired database goes through flow/route_mend.tcl: the nets of MEND_NETS lose their wires,
# the guide edits of MEND_GUIDES move their global route where it led into a place with no track, the detailed
# router routes them again among the other wires, and check_drc reads the region MEND_CHECK.
# On the top's twenty-first pass one TopMetal1 short between two crossbar select lines outlasted the repair
# stage's runs of the router. Its global route took u_crossbar/net30861 across pair 2's upper bank, where the
# bank takes Metal1 to Metal4, in a TopMetal1 guide one GCell wide (x 2,282.4 to 2,289.6 um) whose only tracks
# are taken by a VSS strap and its spacing; over that bank every usable TopMetal1 track from x 2,262 to 2,335 um
# carries a net across the Metal5 straps at y 1,727.6 to 1,733.6 um, so the net borrowed a neighbour's track. Its
# crossing moves to the GCell column at x 2,102.4 to 2,109.6 um, whose track at 2,104.12 um is free from y 1,660
# to 2,095 um, with a Metal5 guide along the channel under the bank back to the old column
# (runs/route_bdf_top_21.rst).
MEND_bdf_top := 1
MEND_NETS_bdf_top := u_crossbar/net30861
MEND_GUIDES_bdf_top := {u_crossbar/net30861 - TopMetal1 TopMetal1 2282.4 1670.4 2289.6 2088.0} \
  {u_crossbar/net30861 + TopMetal1 TopMetal1 2102.4 1670.4 2109.6 2088.0} \
  {u_crossbar/net30861 + Metal5 Metal5 2102.4 1670.4 2289.6 1677.6} \
  {u_crossbar/net30861 + Metal5 TopMetal1 2102.4 1670.4 2109.6 1677.6} \
  {u_crossbar/net30861 + Metal5 TopMetal1 2102.4 2080.8 2109.6 2088.0}
MEND_CHECK_bdf_top := 1600 1560 2560 2830
final_in = build/$(1)/$(if $(MEND_$(1)),5_5_mend,$(if $(FIX_$(1)),5_4_fix,5_3_eco)).odb

fix-%: eco-%
	@$(STAGE) fix-$* build/$*/logs/5_4_fix.log \
	  -i "build/$*/5_3_eco.odb $(call sdc_files,$*) flow/eco_fix.tcl flow/eco_procs.tcl flow/timing_setup.tcl $(KIT) flow/config/$*.tcl $(views_$*)" \
	  -o build/$*/5_4_fix.odb \
	  -- sh -c '$(call env,$*) FLOW_CORNERS="slow typ fast" FLOW_FIX_IN=build/$*/5_3_eco.odb FLOW_FIX_STEP=parasitics \
	    $(OPENROAD) flow/eco_fix.tcl && \
	    $(call env,$*) FLOW_CORNERS="slow typ fast" FLOW_FIX_IN=build/$*/5_3_eco.odb FLOW_FIX_OUT=build/$*/5_4_fix.odb \
	    $(if $(call route_iter,$*),FLOW_DRT_END_ITER=$(call route_iter,$*)) $(OPENROAD) flow/eco_fix.tcl'
	@grep -h "^fix:" build/$*/logs/5_4_fix.log

mend-%: fix-%
	@$(STAGE) mend-$* build/$*/logs/5_5_mend.log \
	  -i "build/$*/5_4_fix.odb flow/route_mend.tcl $(KIT) flow/config/$*.tcl $(views_$*)" \
	  -o build/$*/5_5_mend.odb \
	  -- sh -c '$(call env,$*) FLOW_MEND_IN=build/$*/5_4_fix.odb FLOW_MEND_OUT=build/$*/5_5_mend.odb \
	    FLOW_MEND_NETS="$(MEND_NETS_$*)" FLOW_MEND_GUIDES="$(MEND_GUIDES_$*)" FLOW_MEND_CHECK="$(MEND_CHECK_$*)" \
	    $(if $(call route_iter,$*),FLOW_DRT_END_ITER=$(call route_iter,$*)) $(OPENROAD) flow/route_mend.tcl'
	@grep -h "^mend:" build/$*/logs/5_5_mend.log

# database, DEF, netlist and SPEF, a timing report at slow and at fast, the GDS and a picture
final-bdf_top: views-bdf_group $(if $(MEND_bdf_top),mend-bdf_top,fix-bdf_top)
final-%: eco-%
	@$(STAGE) final-$* build/$*/logs/6_final.log \
	  -i "$(call final_in,$*) $(call sdc_files,$*) flow/final.tcl flow/timing_setup.tcl flow/timing_report.tcl flow/gds.py flow/image.tcl $(KIT) flow/config/$*.tcl $(views_$*) $(call gds_inputs,$*)" \
	  -o "build/$*/6_final.odb build/$*/6_final.gds $(CORNERS:%=build/$*/6_final_%.spef) build/$*/reports/route_timing.rpt build/$*/reports/route.png" \
	  -- sh -c '$(call env,$*)$(if $(FIX_$*), FLOW_FINAL_IN=$(call final_in,$*)) FLOW_CORNER=slow $(OPENROAD) flow/final.tcl && \
	    $(call env,$*) FLOW_CORNER=fast $(OPENROAD) flow/final.tcl && \
	    cat build/$*/reports/route_timing_slow.rpt build/$*/reports/route_timing_fast.rpt > build/$*/reports/route_timing.rpt && \
	    klayout -zz -r flow/gds.py -rd tech=$(PLATFORM)/sg13g2.lyt -rd map=$(PLATFORM)/sg13g2.map \
	      -rd lefs="$(call gds_lefs,$*)" -rd def_file=build/$*/6_final.def -rd gds="$(call gds_inputs,$*)" \
	      -rd top=$* -rd out=build/$*/6_final.gds && \
	    $(call env,$*) FLOW_DB=build/$*/6_final.odb FLOW_PNG=build/$*/reports/route.png FLOW_IMAGE_ROUTING=1 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/image.tcl'
	@grep -h "^timing:\|^gds:\|^final:" build/$*/logs/6_final.log

# hand-off views from the routed database: abstract, Liberty a corner a session, netlist, SPEF, GDS and SDC
views-%: final-%
	@$(STAGE) views-$* build/$*/logs/views.log \
	  -i "build/$*/6_final.odb $(CORNERS:%=build/$*/6_final_%.spef) build/$*/6_final.gds $(call sdc_files,$*) flow/views.tcl $(KIT) flow/config/$*.tcl $(views_$*)" \
	  -o "$(call view_files,build/$*/views,$*)" \
	  -- sh -c '$(foreach corner,$(CORNERS),$(call env,$*) FLOW_VIEWS_OUT=build/$*/views FLOW_DB=build/$*/6_final.odb \
	    FLOW_SPEF=build/$*/6_final_$(corner).spef FLOW_CORNER=$(corner) BDF_TIMING_VIEWS=1 \
	    $(OPENROAD) flow/views.tcl &&) \
	    cp build/$*/6_final.v build/$*/views/$*.v && cp build/$*/6_final.gds build/$*/views/$*.gds && \
	    $(foreach corner,$(CORNERS),cp build/$*/6_final_$(corner).spef build/$*/views/$*_$(corner).spef &&) \
	    cp constraints/$*.func.sdc build/$*/views/$*.sdc && cp constraints/$*.shift.sdc build/$*/views/$*.shift.sdc && \
	    cp constraints/bdf_common.sdc build/$*/views/'

# the hand-off views of both levels, read back (scripts/views.mk)
handoff: views

# every level from a clean checkout to GDS, then sign-off and the project's own checks; not for CI
# Every step runs and the target fails if one did. The shift simulation runs on the final netlists.
signoff: $(addprefix clean-,$(LEVELS))
	$(MAKE) --no-print-directory final-bdf_group
	$(MAKE) --no-print-directory final-bdf_top
	$(MAKE) --no-print-directory views
	@status=0; \
	signoff run signoff/bdf_group.toml -j 8 --out build/signoff/bdf_group || status=1; \
	signoff run signoff/bdf_top.toml -j 8 --out build/signoff/bdf_top || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST_bdf_group=build/bdf_group/6_final.v \
	  SCAN_NETLIST_bdf_top=build/bdf_top/6_final.v || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory -f scripts/measure.mk measure-bdf_group measure-bdf_top measure-flat measure-bad || status=1; \
	$(MAKE) --no-print-directory hold-report hold-report-bad views-bad || status=1; \
	exit $$status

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
-include scripts/scan.mk
-include scripts/measure.mk
-include scripts/hold.mk
-include scripts/views.mk
