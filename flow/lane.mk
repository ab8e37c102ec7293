# Synthesis of both levels and the lane's physical flow

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LANE_DIR := $(BUILD)/senna_lane
SYNTH_DIR := $(BUILD)/synth
FLOW_ENV := BUILD=$(BUILD) THREADS=$(THREADS)

# Unpacked Liberty
KIT_PACKED := $(foreach vt,LVT SLVT RVT,$(foreach corner,SS TT FF,$(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(vt)_$(corner)_nldm_*.lib.gz)))
KIT_UNPACKED := $(patsubst $(KIT_LIB)/%.lib.gz,$(SYNTH_DIR)/lib/%.lib,$(KIT_PACKED))

$(SYNTH_DIR)/lib/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part && mv $@.part $@

# A stage reruns when the hash of its inputs changes, so a fresh checkout with new file times rebuilds nothing.
# The stamp is rewritten only when the hash differs, and each stage's target depends on its stamp alone. The
# previous stage is a prerequisite of the stamp, so that it is rebuilt before it is hashed.
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Each level's RTL is the file list of its design description.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call design_files,designs/senna_lane.json)
TOP_RTL := $(call design_files,design.json)
SYNTH_SCRIPTS := flow/synth/synth.tcl flow/common/kit.tcl

# Lane synthesis
LANE_MACROS := fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64
LANE_SYNTH_ENV := SYNTH_TOP=senna_lane SYNTH_CLOCK_PS=943 SYNTH_MACROS="$(LANE_MACROS)"

$(LANE_DIR)/1_synth.stamp: FORCE
	$(call content_stamp,$(LANE_RTL) $(SYNTH_SCRIPTS),$(LANE_SYNTH_ENV))

$(LANE_DIR)/1_synth.v: $(LANE_DIR)/1_synth.stamp | $(KIT_UNPACKED)
	@mkdir -p $(LANE_DIR)/logs
	$(FLOW_ENV) $(LANE_SYNTH_ENV) SYNTH_RTL="$(LANE_RTL)" SYNTH_OUT=$@ \
	  yosys -c flow/synth/synth.tcl -l $(LANE_DIR)/logs/1_synth.log > /dev/null

# Top synthesis, with the lanes as black boxes
# The lane RAMs are read too, since their wrappers are among the top's files.
TOP_MACROS := fakeram7_256x32 $(LANE_MACROS)
TOP_SYNTH_ENV := SYNTH_TOP=senna_re SYNTH_CLOCK_PS=943 SYNTH_MACROS="$(TOP_MACROS)" SYNTH_PARTITIONS=senna_lane

$(SYNTH_DIR)/senna_re.stamp: FORCE
	$(call content_stamp,$(TOP_RTL) $(SYNTH_SCRIPTS),$(TOP_SYNTH_ENV))

$(SYNTH_DIR)/senna_re.v: $(SYNTH_DIR)/senna_re.stamp | $(KIT_UNPACKED)
	@mkdir -p $(SYNTH_DIR)/logs
	$(FLOW_ENV) $(TOP_SYNTH_ENV) SYNTH_RTL="$(TOP_RTL)" SYNTH_OUT=$@ \
	  yosys -c flow/synth/synth.tcl -l $(SYNTH_DIR)/logs/senna_re.log > /dev/null

# Lane floorplan and placement
# The physical stages run at a fixed 8 threads, so that a rerun gives the same layout whatever THREADS says.
LANE_THREADS := 8
LANE_ENV := BUILD=$(BUILD) THREADS=$(LANE_THREADS) LANE_BUILD=$(LANE_DIR)
LANE_COMMON := $(addprefix flow/common/,kit.tcl views.tcl checks.tcl scan.tcl lef_rules.tcl) \
  constraints/senna_lane.sdc constraints/asap7.sdc

$(LANE_DIR)/2_floorplan.stamp: $(LANE_DIR)/1_synth.v FORCE
	$(call content_stamp,flow/lane/floorplan.tcl $(LANE_COMMON) $(LANE_DIR)/1_synth.v,$(LANE_THREADS))

$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/2_floorplan.stamp
	@mkdir -p $(LANE_DIR)/logs
	$(LANE_ENV) openroad -no_init -exit flow/lane/floorplan.tcl > $(LANE_DIR)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/2_floorplan.log; exit 1; }

$(LANE_DIR)/3_place.stamp: $(LANE_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,flow/lane/place.tcl flow/common/clock.tcl $(LANE_COMMON) $(LANE_DIR)/2_floorplan.odb,$(LANE_THREADS))

$(LANE_DIR)/3_place.odb: $(LANE_DIR)/3_place.stamp
	$(LANE_ENV) openroad -no_init -exit flow/lane/place.tcl > $(LANE_DIR)/logs/3_place.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/3_place.log; exit 1; }

# Reports, picture and drop of the placed lane
$(LANE_DIR)/3_place.rpt $(LANE_DIR)/3_place.def &: $(LANE_DIR)/3_place.odb flow/lane/report.tcl flow/common/report.tcl
	$(LANE_ENV) REPORT_STAGE=3_place openroad -no_init -exit flow/lane/report.tcl > $(LANE_DIR)/logs/3_report.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/3_report.log; exit 1; }
	sed -n '/^== /,$$p' $(LANE_DIR)/logs/3_report.log > $(LANE_DIR)/3_place.rpt

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(wildcard $(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(foreach macro,$(LANE_MACROS),$(KIT_LEF)/$(macro).lef)

$(LANE_DIR)/3_place.png: $(LANE_DIR)/3_place.def flow/common/picture.py
	klayout -zz -rd layout=$< -rd lefs="$(PICTURE_LEFS)" -rd image=$@ -rd width=900 -rd height=1900 \
	  -r flow/common/picture.py

$(LANE_DIR)/3_place.ir.rpt: $(LANE_DIR)/3_place.odb flow/lane/power.tcl
	$(LANE_ENV) openroad -no_init -exit flow/lane/power.tcl > $(LANE_DIR)/logs/3_power.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/3_power.log; exit 1; }
	grep -E "^power:|Total|Macro|Sequential|Combinational|Clock" $(LANE_DIR)/logs/3_power.log > $@

# Both modes of both levels' SDC on the synthesized netlists, since the flow stages read the functional mode only
check_sdc = SIGNOFF_MODE=$(1) BUILD=$(BUILD) CHECK_NETLIST=$(2) CHECK_TOP=$(3) CHECK_SDC=constraints/$(3).sdc \
  CHECK_MACROS="$(4)" sta -no_init -exit flow/common/check_modes.tcl > $(SYNTH_DIR)/logs/sdc_$(3)_$(1).log 2>&1 \
  && tail -1 $(SYNTH_DIR)/logs/sdc_$(3)_$(1).log || { tail -5 $(SYNTH_DIR)/logs/sdc_$(3)_$(1).log; exit 1; }

.PHONY: sdc-check
sdc-check: $(LANE_DIR)/1_synth.v $(SYNTH_DIR)/senna_re.v
	@mkdir -p $(SYNTH_DIR)/logs
	@$(call check_sdc,func,$(LANE_DIR)/1_synth.v,senna_lane,$(LANE_MACROS))
	@$(call check_sdc,shift,$(LANE_DIR)/1_synth.v,senna_lane,$(LANE_MACROS))
	@$(call check_sdc,func,$(SYNTH_DIR)/senna_re.v,senna_re,$(TOP_MACROS))
	@$(call check_sdc,shift,$(SYNTH_DIR)/senna_re.v,senna_re,$(TOP_MACROS))

.PHONY: lane lane-synth top-synth kit-liberty lane-floorplan lane-place lane-report lane-ir
lane: lane-place lane-report lane-ir check-floorplan
lane-report: $(LANE_DIR)/3_place.rpt $(LANE_DIR)/3_place.png
lane-ir: $(LANE_DIR)/3_place.ir.rpt
kit-liberty: $(KIT_UNPACKED)
lane-synth: $(LANE_DIR)/1_synth.v
top-synth: $(SYNTH_DIR)/senna_re.v
lane-floorplan: $(LANE_DIR)/2_floorplan.odb
lane-place: $(LANE_DIR)/3_place.odb

# Clock tree, routing and the final views
LANE_OPENROAD = $(LANE_ENV) openroad -no_init -exit flow/lane/$(1).tcl > $(LANE_DIR)/logs/$(2).log 2>&1 \
  || { tail -20 $(LANE_DIR)/logs/$(2).log; exit 1; }

$(LANE_DIR)/4_cts.stamp: $(LANE_DIR)/3_place.odb FORCE
	$(call content_stamp,flow/lane/cts.tcl flow/common/clock.tcl $(LANE_COMMON) $(LANE_DIR)/3_place.odb,$(LANE_THREADS))

$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/4_cts.stamp | $(KIT_UNPACKED)
	$(call LANE_OPENROAD,cts,4_cts)

$(LANE_DIR)/5_1_grt.stamp: $(LANE_DIR)/4_cts.odb FORCE
	$(call content_stamp,flow/lane/grt.tcl flow/common/clock.tcl $(LANE_COMMON) $(LANE_DIR)/4_cts.odb,$(LANE_THREADS))

$(LANE_DIR)/5_1_grt.odb: $(LANE_DIR)/5_1_grt.stamp | $(KIT_UNPACKED)
	$(call LANE_OPENROAD,grt,5_1_grt)

# Detailed routing, the clock trunks first (flow/common/trunk_route.sh), then filler (flow/lane/route.tcl)
TRUNK_ROUTE := $(addprefix flow/common/,trunk_route.sh trunk_route.py trunk_segments.tcl wire_boxes.tcl clock.tcl \
  lef_rules.tcl)

$(LANE_DIR)/5_2_trunks.stamp: $(LANE_DIR)/5_1_grt.odb FORCE
	$(call content_stamp,$(TRUNK_ROUTE) $(LANE_DIR)/5_1_grt.odb,$(LANE_THREADS))

$(LANE_DIR)/5_2_trunks.odb: $(LANE_DIR)/5_2_trunks.stamp
	bash flow/common/trunk_route.sh lane $(LANE_DIR)/5_1_grt.odb $(LANE_DIR)/trunks $@ $(LANE_THREADS) $(LANE_THREADS) \
	  > $(LANE_DIR)/logs/5_2_trunks.log 2>&1 || { tail -20 $(LANE_DIR)/logs/5_2_trunks.log; exit 1; }

# The last router pass runs again, with the nets of the pins named unrouted, while it stops on pins with no
# access point (flow/common/route_retry.sh).
ROUTE_RETRY := flow/common/route_retry.sh flow/common/unwire_pins.py

$(LANE_DIR)/5_route.stamp: $(LANE_DIR)/5_2_trunks.odb FORCE
	$(call content_stamp,flow/lane/route.tcl $(ROUTE_RETRY) $(LANE_COMMON) $(LANE_DIR)/5_2_trunks.odb,$(LANE_THREADS))

$(LANE_DIR)/5_route.odb: $(LANE_DIR)/5_route.stamp
	$(LANE_ENV) bash flow/common/route_retry.sh 8 $(LANE_DIR)/logs/5_route.log ROUTE_DB $(LANE_DIR)/5_2_trunks.odb \
	  $(LANE_DIR)/5_route_retry.odb -- openroad -no_init -exit flow/lane/route.tcl

# The final database, then the ECO on it (flow/lane/eco.tcl), which rewrites the database, DEF and netlist.
# The SPEF's header carries the time it was written, and the top's final stage hashes it, so this stage is
# stamped by content too: a new checkout must not rewrite the SPEF.
$(LANE_DIR)/6_final.stamp: $(LANE_DIR)/5_route.odb FORCE
	$(call content_stamp,flow/lane/finish.tcl flow/lane/eco.tcl flow/common/swaps.tcl $(LANE_COMMON) \
	  $(LANE_DIR)/5_route.odb,$(LANE_THREADS))

$(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.spef $(LANE_DIR)/6_final.v &: $(LANE_DIR)/6_final.stamp
	$(call LANE_OPENROAD,finish,6_finish)
	$(call LANE_OPENROAD,eco,6_eco)

# GDS with the kit's cell layouts as instances. The RAMs have no layout in the kit and stay black boxes.
KIT_GDS := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)
LANE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(LANE_MACROS),$(KIT_LEF)/$(macro).lef)

$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_final.def flow/common/stream.py
	klayout -zz -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd def_file=$< -rd lefs="$(LANE_LEFS)" \
	  -rd cells="$(KIT_GDS)" -rd top=senna_lane -rd allow_empty='fake.*' -rd out=$(LANE_DIR)/6_final.part.gds \
	  -r flow/common/stream.py > $(LANE_DIR)/logs/6_stream.log 2>&1 || { tail -20 $(LANE_DIR)/logs/6_stream.log; exit 1; }
	mv $(LANE_DIR)/6_final.part.gds $@

# Views for the top, one corner a session
LANE_VIEWS_DIR := $(LANE_DIR)/views
LANE_VIEW_CORNERS := slow typical fast

$(LANE_VIEWS_DIR)/senna_lane_%.lib: $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.spef flow/lane/views.tcl \
  constraints/senna_lane.sdc constraints/asap7.sdc | $(KIT_UNPACKED)
	VIEW_CORNER=$* $(call LANE_OPENROAD,views,6_views_$*)

$(LANE_VIEWS_DIR)/senna_lane.lef $(LANE_VIEWS_DIR)/senna_lane.v: $(LANE_VIEWS_DIR)/senna_lane_slow.lib

# Reports and picture of the routed lane
$(LANE_DIR)/6_final.rpt: $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.spef flow/lane/report.tcl flow/common/report.tcl
	$(LANE_ENV) REPORT_STAGE=6_final openroad -no_init -exit flow/lane/report.tcl > $(LANE_DIR)/logs/6_report.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/6_report.log; exit 1; }
	sed -n '/^== /,$$p' $(LANE_DIR)/logs/6_report.log > $@

$(LANE_DIR)/6_final.png: $(LANE_DIR)/6_final.def flow/common/picture.py
	klayout -zz -rd layout=$< -rd lefs="$(PICTURE_LEFS)" -rd image=$@ -rd width=500 -rd height=1000 \
	  -rd wires="M2 M3 M4 M5" -r flow/common/picture.py

# Sign-off of the whole lane
$(BUILD)/signoff/lane_full/report.json: $(LANE_DIR)/6_final.gds $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEWS_DIR)/senna_lane_$(corner).lib)
	signoff run signoff/senna_lane.toml --out $(BUILD)/signoff/lane_full -j $(LANE_THREADS) > $(LANE_DIR)/logs/signoff.log 2>&1; \
	  status=$$?; tail -3 $(LANE_DIR)/logs/signoff.log; exit $$status

.PHONY: lane-cts lane-grt lane-route lane-final lane-gds lane-views lane-final-report lane-signoff
lane-cts: $(LANE_DIR)/4_cts.odb
lane-grt: $(LANE_DIR)/5_1_grt.odb
lane-route: $(LANE_DIR)/5_route.odb
lane-final: $(LANE_DIR)/6_final.odb
lane-gds: $(LANE_DIR)/6_final.gds
lane-views: $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEWS_DIR)/senna_lane_$(corner).lib)
lane-final-report: $(LANE_DIR)/6_final.rpt $(LANE_DIR)/6_final.png
lane-signoff: $(BUILD)/signoff/lane_full/report.json
