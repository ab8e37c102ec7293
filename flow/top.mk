# Physical flow of the top: lane views, floorplan, power grid, placement, clock tree, routing, GDS and views

TOP := $(BUILD)/senna_re
TOP_NETLIST ?= $(BUILD)/synth/senna_re.v
TOP_SDC ?= constraints/senna_re.sdc
LANE_SDC ?= constraints/senna_lane.sdc
TOP_POWER_INCLUDE := signoff/senna_re.power.toml

# The physical stages run at a fixed 4 threads, so that a rerun gives the same layout whatever THREADS says
# (run E, the top of record, was placed, clocked and globally routed at 4 threads beside another run).
TOP_THREADS := 4
# Detailed routing is most of the top's time and runs at a fixed 10 threads.
TOP_ROUTE_THREADS := 10

# Lane views
# Once the routed lane has written its own views, the top uses them. Until then it takes an abstract of
# the lane's latest database, which serves for the stages but not for the tree's balance.
LANE_ROUTED := $(BUILD)/senna_lane/views
LANE_ROUTED_VIEWS := $(LANE_ROUTED)/senna_lane.lef $(foreach corner,slow typical fast,$(LANE_ROUTED)/senna_lane_$(corner).lib)
ifeq ($(wildcard $(LANE_ROUTED_VIEWS)),$(LANE_ROUTED_VIEWS))
LANE_VIEWS := $(LANE_ROUTED)
TOP_LANE_MADE :=
else
LANE_VIEWS := $(BUILD)/senna_re_lane_abstract
TOP_LANE_MADE = $(TOP_LANE_VIEWS)
endif
TOP_LANE_VIEWS := $(LANE_VIEWS)/senna_lane.lef $(foreach corner,slow typical fast,$(LANE_VIEWS)/senna_lane_$(corner).lib)
LANE_DB ?= $(firstword $(wildcard $(addprefix $(BUILD)/senna_lane/,6_final.odb 3_place.odb)) \
  $(BUILD)/senna_lane/2_floorplan.odb)
LANE_GDS := $(BUILD)/senna_lane/6_final.gds

# Planned power of one lane for the drop analysis, until the lane's own sign-off run gives it
LANE_POWER_MW ?= $(or $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
  $(BUILD)/signoff/lane_full/report.json 2>/dev/null),40)

TOP_ENV := BUILD=$(BUILD) THREADS=$(TOP_THREADS) TOP_BUILD=$(TOP) LANE_ABSTRACT=$(LANE_VIEWS) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) LANE_SDC=$(LANE_SDC) LANE_DB=$(LANE_DB) \
  LANE_POWER_MW=$(LANE_POWER_MW) TOP_POWER_INCLUDE=$(TOP_POWER_INCLUDE)
TOP_COMMON := flow/top/settings.tcl $(wildcard flow/common/*.tcl) $(TOP_SDC) constraints/asap7.sdc
TOP_OPENROAD := openroad -no_init -no_splash -exit
top_run = $(TOP_ENV) $(2) $(TOP_OPENROAD) flow/top/$(1).tcl > $(TOP)/logs/$(3).log 2>&1 \
  || { tail -n 20 $(TOP)/logs/$(3).log; exit 1; }

# A stage reruns when the content of its inputs or its settings changes. The stamp is rewritten only when
# the hash differs, and the stage's target depends on its stamp alone.
define top_stamp
	@mkdir -p $(@D)/logs
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-stamps
top-stamps:

# Abstract of the lane's latest database, one corner a session
$(BUILD)/senna_re_lane_abstract/views.stamp: top-stamps
	$(call top_stamp,$(LANE_DB) $(LANE_SDC) flow/top/lane_abstract.tcl $(TOP_COMMON),$(LANE_DB) $(TOP_THREADS))

$(BUILD)/senna_re_lane_abstract/senna_lane_%.lib: $(BUILD)/senna_re_lane_abstract/views.stamp | kit-liberty
	@mkdir -p $(TOP)/logs
	$(call top_run,lane_abstract,CORNER=$*,lane_views_$*)

$(BUILD)/senna_re_lane_abstract/senna_lane.lef: $(BUILD)/senna_re_lane_abstract/senna_lane_slow.lib

# Floorplan
$(TOP)/2_1_floorplan.stamp: $(TOP_NETLIST) $(TOP_LANE_MADE) top-stamps
	$(call top_stamp,$(TOP_NETLIST) $(TOP_LANE_VIEWS) flow/top/floorplan.tcl flow/top/pins.tcl $(TOP_COMMON),$(TOP_THREADS))

$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.stamp | kit-liberty
	$(call top_run,floorplan,,2_1_floorplan)

# Power grid and bumps, with the bumps as sign-off's power sources
$(TOP)/2_floorplan.stamp: $(TOP)/2_1_floorplan.odb top-stamps
	$(call top_stamp,$< flow/top/pdn.tcl $(TOP_COMMON),$(TOP_THREADS))

$(TOP)/2_floorplan.odb $(TOP)/bumps.tcl $(TOP_POWER_INCLUDE) &: $(TOP)/2_floorplan.stamp
	$(call top_run,pdn,,2_2_pdn)

# Placement
$(TOP)/3_place.stamp: $(TOP)/2_floorplan.odb top-stamps
	$(call top_stamp,$< $(TOP_LANE_VIEWS) flow/top/place.tcl $(TOP_COMMON),$(TOP_THREADS))

$(TOP)/3_place.odb: $(TOP)/3_place.stamp
	$(call top_run,place,,3_place)

# Clock trees and repair
$(TOP)/4_cts.stamp: $(TOP)/3_place.odb top-stamps
	$(call top_stamp,$< $(TOP_LANE_VIEWS) flow/top/cts.tcl flow/top/lane_clock.tcl $(TOP_COMMON),$(TOP_THREADS))

$(TOP)/4_cts.odb: $(TOP)/4_cts.stamp
	$(call top_run,cts,,4_cts)

# Global routing and repair
$(TOP)/5_1_grt.stamp: $(TOP)/4_cts.odb top-stamps
	$(call top_stamp,$< $(TOP_LANE_VIEWS) flow/top/grt.tcl $(TOP_COMMON),$(TOP_THREADS))

$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.stamp
	$(call top_run,grt,,5_1_grt)

# Routing: global routing again (flow/top/route.tcl), detailed routing with the clock trunks first
# (flow/common/trunk_route.sh), then the antenna check and filler (flow/top/route_finish.tcl)
$(TOP)/5_2_groute.stamp: $(TOP)/5_1_grt.odb top-stamps
	$(call top_stamp,$< $(TOP_LANE_VIEWS) flow/top/route.tcl $(TOP_COMMON),$(TOP_ROUTE_THREADS))

$(TOP)/5_2_groute.odb: $(TOP)/5_2_groute.stamp
	$(call top_run,route,THREADS=$(TOP_ROUTE_THREADS),5_2_groute)

$(TOP)/5_3_trunks.stamp: $(TOP)/5_2_groute.odb top-stamps
	$(call top_stamp,$< flow/common/trunk_route.sh flow/common/trunk_route.py $(TOP_COMMON),$(TOP_ROUTE_THREADS))

$(TOP)/5_3_trunks.odb: $(TOP)/5_3_trunks.stamp
	bash flow/common/trunk_route.sh top $(TOP)/5_2_groute.odb $(TOP)/trunks $@ $(TOP_ROUTE_THREADS) $(TOP_ROUTE_THREADS) \
	  > $(TOP)/logs/5_3_trunks.log 2>&1 || { tail -n 20 $(TOP)/logs/5_3_trunks.log; exit 1; }

# The last router pass, like the routed ECO below, runs again with the nets of the pins named unrouted while its
# router stops on pins with no access point (flow/common/route_retry.sh).
TOP_ROUTE_RETRY := flow/common/route_retry.sh flow/common/unwire_pins.py
top_retry = $(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) bash flow/common/route_retry.sh 8 $(TOP)/logs/$(2).log ROUTE_DB $(3) $(4) \
  -- $(TOP_OPENROAD) flow/top/$(1).tcl

$(TOP)/5_route.stamp: $(TOP)/5_3_trunks.odb top-stamps
	$(call top_stamp,$< flow/top/route_finish.tcl $(TOP_ROUTE_RETRY) $(TOP_COMMON),$(TOP_ROUTE_THREADS))

$(TOP)/5_route.odb: $(TOP)/5_route.stamp
	$(call top_retry,route_finish,5_route,$(TOP)/5_3_trunks.odb,$(TOP)/5_route_retry.odb)

# Final database, DEF, netlist and parasitics
# The final database, then the ECO on it (flow/top/eco.tcl: flavour swaps only), which rewrites the database,
# DEF and netlist; the parasitics hold, since no cell moves and no wire changes.
TOP_FLAT_HOLD := flow/top/flat_hold.sh scripts/flat_timing.tcl $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.spef

$(TOP)/6_final.stamp: $(TOP)/5_route.odb top-stamps
	$(call top_stamp,$< flow/top/finish.tcl flow/top/eco.tcl flow/top/eco_route.tcl $(TOP_ROUTE_RETRY) $(TOP_FLAT_HOLD) \
	  $(TOP_COMMON),$(TOP_THREADS) $(TOP_ROUTE_THREADS))

# Registers that still miss hold, in this level's timing or in the flat timing of both levels
# (flow/top/flat_hold.sh), then take a delay cell, routed on the final database (flow/top/eco_route.tcl, which
# extracts the parasitics again), and the swaps run once more on the new parasitics. The router moves
# neighbouring wires while it routes the new cells in, which can take hold from registers that had it, so a
# second pass follows on the flat timing of the result.
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/6_final.stamp
	$(call top_run,finish,,6_finish)
	$(call top_run,eco,,6_eco)
	FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) bash flow/top/flat_hold.sh $(TOP)/flat_hold.txt $(TOP) $(LANE_DIR) \
	  > $(TOP)/logs/6_flat_hold.log 2>&1 || { tail -n 20 $(TOP)/logs/6_flat_hold.log; exit 1; }
	ECO_HOLD_PINS=$(TOP)/flat_hold.txt $(call top_retry,eco_route,6_eco_route,$(TOP)/6_final.odb,$(TOP)/6_final.odb)
	$(call top_run,eco,,6_eco_2)
	FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) bash flow/top/flat_hold.sh $(TOP)/flat_hold_2.txt $(TOP) $(LANE_DIR) \
	  > $(TOP)/logs/6_flat_hold_2.log 2>&1 || { tail -n 20 $(TOP)/logs/6_flat_hold_2.log; exit 1; }
	ECO_PASS=2 ECO_HOLD_PINS=$(TOP)/flat_hold_2.txt \
	  $(call top_retry,eco_route,6_eco_route_2,$(TOP)/6_final.odb,$(TOP)/6_final.odb)
	$(call top_run,eco,,6_eco_3)

# GDS: the kit's cells and the routed lane as instances. The stack memories have no layout and stay black boxes.
# KLayout finds a relative LEF path from the DEF's folder, so the lane's abstract is named by its full path.
TOP_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF)/fakeram7_256x32.lef $(abspath $(LANE_VIEWS)/senna_lane.lef)

$(TOP)/6_final_gds.stamp: $(TOP)/6_final.def top-stamps
	$(call top_stamp,$< $(LANE_GDS) flow/top/stream.py,)

$(TOP)/6_final.gds: $(TOP)/6_final_gds.stamp
	klayout -zz -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd def_file=$(TOP)/6_final.def \
	  -rd lefs="$(TOP_LEFS)" -rd cells="$(KIT_GDS)" -rd blocks="$(LANE_GDS)" -rd top=senna_re \
	  -rd allow_empty='fake.*' -rd out=$(TOP)/6_final.part.gds -r flow/top/stream.py > $(TOP)/logs/6_stream.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/6_stream.log; exit 1; }
	mv $(TOP)/6_final.part.gds $@

# Hand-off views: the abstract, netlist, parasitics and constraints, and one timing model a corner
TOP_VIEWS := $(TOP)/views
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/senna_re,.lef .v .spef .sdc _slow.lib _typical.lib _fast.lib)

$(TOP_VIEWS)/views.stamp: $(TOP)/6_final.odb $(TOP)/6_final.spef top-stamps
	$(call top_stamp,$(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_LANE_VIEWS) flow/top/views.tcl $(TOP_COMMON),$(TOP_THREADS))

$(TOP_VIEWS)/senna_re_%.lib: $(TOP_VIEWS)/views.stamp
	$(call top_run,views,VIEW_PART=$*,6_views_$*)

$(addprefix $(TOP_VIEWS)/senna_re,.lef .v .spef .sdc) &: $(TOP_VIEWS)/views.stamp
	$(call top_run,views,VIEW_PART=abstract,6_views_abstract)

# Reports, drop and the reserved tracks of a stage
$(TOP)/3_place.rpt: $(TOP)/3_place.odb flow/top/report.tcl
	$(call top_run,report,QT_QPA_PLATFORM=offscreen,3_report)

$(TOP)/%_ir_taps.odb: $(TOP)/%.odb flow/top/ir_taps.tcl
	$(call top_run,ir_taps,IR_STAGE=$*,$*_ir_taps)

$(TOP)/%_ir.rpt: $(TOP)/%_ir_taps.odb flow/top/ir.tcl $(TOP)/bumps.tcl
	$(call top_run,ir,IR_STAGE=$*,$*_ir)

$(TOP)/%.tracks: $(TOP)/%.odb flow/top/check_tracks.tcl
	$(TOP_ENV) CHECK_DB=$< $(TOP_OPENROAD) flow/top/check_tracks.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }
	mv $@.log $@

$(TOP)/6_final_timing_%.rpt: $(TOP)/6_final.odb $(TOP)/6_final.spef flow/top/final_report.tcl flow/top/lane_clock.tcl
	$(call top_run,final_report,REPORT_CORNER=$*,6_report_$*)

$(TOP)/6_final.png: $(TOP)/6_final.def flow/common/picture.py
	klayout -zz -rd layout=$< -rd lefs="$(TOP_LEFS)" -rd image=$@ -rd width=2000 -rd height=1000 \
	  -rd wires="M2 M3 M4 M5" -r flow/common/picture.py

.PHONY: top-views top-floorplan top-place top-report top-check-tracks top-cts top-grt top-route top-final top-gds \
  top-handoff top-final-report top-signoff
top-views: $(TOP_LANE_VIEWS)
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-report: $(TOP)/3_place.rpt $(TOP)/3_place_ir.rpt $(TOP)/3_place.tracks
top-check-tracks: $(TOP)/3_place.tracks
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds
top-handoff: $(TOP_VIEW_FILES)
top-final-report: $(foreach corner,slow typical fast,$(TOP)/6_final_timing_$(corner).rpt) $(TOP)/6_final_ir.rpt \
  $(TOP)/6_final.tracks $(TOP)/6_final.png

# Sign-off of the whole top
$(BUILD)/signoff/top_full/report.json: $(TOP)/6_final.gds $(TOP_VIEW_FILES) $(TOP_POWER_INCLUDE)
	signoff run signoff/senna_re.toml --out $(BUILD)/signoff/top_full -j $(TOP_THREADS) > $(TOP)/logs/signoff.log 2>&1; \
	  status=$$?; tail -3 $(TOP)/logs/signoff.log; exit $$status

top-signoff: $(BUILD)/signoff/top_full/report.json
