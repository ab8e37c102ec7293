# Physical flow of the top: lane views, floorplan, power grid, placement and reports

TOP := $(BUILD)/senna_re
LANE_VIEWS := $(BUILD)/senna_re_lane_abstract
TOP_NETLIST ?= $(BUILD)/synth/senna_re.v
TOP_SDC ?= constraints/senna_re.sdc
LANE_SDC ?= constraints/senna_lane.sdc
# The lane's views come from its latest stage: the routed lane, its placement, or else its floorplan.
LANE_DB ?= $(firstword $(wildcard $(addprefix $(BUILD)/senna_lane/,6_final.odb 3_place.odb)) \
  $(BUILD)/senna_lane/2_floorplan.odb)
# Planned power of one lane for the drop analysis, until the lane's own run gives it
LANE_POWER_MW ?= 40

TOP_ENV := BUILD=$(BUILD) THREADS=$(THREADS) TOP_BUILD=$(TOP) LANE_ABSTRACT=$(LANE_VIEWS) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) LANE_SDC=$(LANE_SDC) LANE_DB=$(LANE_DB) \
  LANE_POWER_MW=$(LANE_POWER_MW)
TOP_COMMON := flow/top/settings.tcl $(wildcard flow/common/*.tcl)
TOP_OPENROAD := openroad -no_init -no_splash -exit

# A stage reruns when the content of its inputs or its settings changes.
define top_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-stamps
top-stamps:

# Lane views, one corner a session
$(LANE_VIEWS)/views.stamp: top-stamps
	$(call top_stamp,$(LANE_DB) $(LANE_SDC) flow/top/lane_abstract.tcl $(TOP_COMMON),$(LANE_DB))

$(LANE_VIEWS)/senna_lane_%.lib: $(LANE_VIEWS)/views.stamp | kit-liberty
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) CORNER=$* $(TOP_OPENROAD) flow/top/lane_abstract.tcl > $(TOP)/logs/lane_views_$*.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/lane_views_$*.log; exit 1; }

$(LANE_VIEWS)/senna_lane.lef: $(LANE_VIEWS)/senna_lane_slow.lib

TOP_LANE_VIEWS := $(LANE_VIEWS)/senna_lane.lef $(foreach corner,slow typical fast,$(LANE_VIEWS)/senna_lane_$(corner).lib)

# Floorplan
$(TOP)/2_1_floorplan.stamp: top-stamps
	$(call top_stamp,$(TOP_NETLIST) $(TOP_SDC) flow/top/floorplan.tcl flow/top/pins.tcl $(TOP_COMMON),)

$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.stamp $(TOP_LANE_VIEWS)
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP)/logs/2_1_floorplan.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/2_1_floorplan.log; exit 1; }

# Power grid and bumps
$(TOP)/2_floorplan.odb: $(TOP)/2_1_floorplan.odb flow/top/pdn.tcl
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP)/logs/2_2_pdn.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/2_2_pdn.log; exit 1; }

# Placement
$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb flow/top/place.tcl
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/place.tcl > $(TOP)/logs/3_place.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/3_place.log; exit 1; }

# Reports, drop and the reserved tracks
$(TOP)/3_place.rpt: $(TOP)/3_place.odb flow/top/report.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) $(TOP_OPENROAD) flow/top/report.tcl > $(TOP)/logs/3_report.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/3_report.log; exit 1; }

$(TOP)/3_place_ir.rpt: $(TOP)/3_place.odb flow/top/ir.tcl
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/ir.tcl > $(TOP)/logs/3_ir.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/3_ir.log; exit 1; }

$(TOP)/3_place.tracks: $(TOP)/3_place.odb flow/top/check_tracks.tcl
	$(TOP_ENV) CHECK_DB=$< $(TOP_OPENROAD) flow/top/check_tracks.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }
	mv $@.log $@

.PHONY: top-views top-floorplan top-place top-report top-check-tracks
top-views: $(TOP_LANE_VIEWS)
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-report: $(TOP)/3_place.rpt $(TOP)/3_place_ir.rpt $(TOP)/3_place.tracks
top-check-tracks: $(TOP)/3_place.tracks
