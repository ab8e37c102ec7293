# The project's own checks beside sign-off, on the routed databases and final netlists of both levels

OWN_DIR := $(BUILD)/own
OWN_LANE_DIR := $(BUILD)/senna_lane
OWN_TOP_DIR := $(BUILD)/senna_re
OWN_LANE_DB ?= $(OWN_LANE_DIR)/6_final.odb
OWN_TOP_DB ?= $(OWN_TOP_DIR)/6_final.odb
OWN_LANE_SPEF ?= $(OWN_LANE_DIR)/6_final.spef
OWN_TOP_SPEF ?= $(OWN_TOP_DIR)/6_final.spef
OWN_TOP_NETLIST ?= $(OWN_TOP_DIR)/6_final.v
# The lane's finish stage writes no netlist of its own, so the one its views write from 6_final.odb stands in.
OWN_LANE_NETLIST ?= $(firstword $(wildcard $(OWN_LANE_DIR)/6_final.v) $(OWN_LANE_DIR)/views/senna_lane.v)
OWN_ENV := OWN_BUILD=$(OWN_DIR) BUILD=$(BUILD) THREADS=$(THREADS)
OWN_OPENROAD := openroad -no_init -exit

# Four-state simulation after reset
.PHONY: fourstate fourstate-netlist fourstate-lane-netlist fourstate-top-netlist
fourstate:
	$(OWN_ENV) scripts/fourstate/fourstate.sh rtl

fourstate-netlist: fourstate-lane-netlist fourstate-top-netlist

fourstate-lane-netlist:
	$(OWN_ENV) scripts/fourstate/fourstate.sh lane $(OWN_LANE_NETLIST)

fourstate-top-netlist:
	$(OWN_ENV) scripts/fourstate/fourstate.sh top $(OWN_TOP_NETLIST) $(OWN_LANE_NETLIST)

# Scan shift through every chain of the final netlists; the top's shift takes the lane's netlist too.
.PHONY: scan-shift scan-shift-lane scan-shift-top
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	$(OWN_ENV) scripts/scan_shift/scan_shift.sh lane $(OWN_LANE_NETLIST)

scan-shift-top:
	$(OWN_ENV) scripts/scan_shift/scan_shift.sh top $(OWN_TOP_NETLIST) $(OWN_LANE_NETLIST)

# SLVT share; the top counts with the cells of its four lanes.
.PHONY: check-vt check-vt-lane check-vt-top
check-vt: check-vt-lane check-vt-top

check-vt-lane:
	@CHECK_DB=$(OWN_LANE_DB) $(OWN_OPENROAD) scripts/check_vt.tcl 2>&1 | grep '^check_vt:'; exit $${PIPESTATUS[0]}

check-vt-top:
	@CHECK_DB=$(OWN_TOP_DB) CHECK_PARTS="senna_lane=$(OWN_LANE_DB)" \
	  $(OWN_OPENROAD) scripts/check_vt.tcl 2>&1 | grep '^check_vt:'; exit $${PIPESTATUS[0]}

# Pin edges and layers
.PHONY: check-pins check-pins-lane check-pins-top
check-pins: check-pins-lane check-pins-top

check-pins-lane:
	@CHECK_LEVEL=lane CHECK_DB=$(OWN_LANE_DB) $(OWN_OPENROAD) scripts/check_pins.tcl 2>&1 \
	  | grep -A21 '^check_pins:'; exit $${PIPESTATUS[0]}

check-pins-top:
	@CHECK_LEVEL=top CHECK_DB=$(OWN_TOP_DB) $(OWN_OPENROAD) scripts/check_pins.tcl 2>&1 \
	  | grep -A21 '^check_pins:'; exit $${PIPESTATUS[0]}

# Lane utilization, macros, taps, pins and chains, and the top's channels, on the routed databases. These
# targets name no database as a prerequisite, so that they never start the flow.
.PHONY: check-floorplan-lane check-floorplan-top
check-floorplan-lane:
	CHECK_LEVEL=lane CHECK_DB=$(OWN_LANE_DB) $(OWN_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top:
	CHECK_LEVEL=top CHECK_DB=$(OWN_TOP_DB) $(OWN_OPENROAD) scripts/check_floorplan.tcl

# Clock trunks, padding and reserved tracks of both routed levels
.PHONY: check-rules-lane check-rules-top
check-rules-lane:
	CHECK_LEVEL=lane CHECK_DB=$(OWN_LANE_DB) $(OWN_OPENROAD) scripts/check_rules.tcl

check-rules-top:
	CHECK_LEVEL=top CHECK_DB=$(OWN_TOP_DB) $(OWN_OPENROAD) scripts/check_rules.tcl

# Reserved M7 tracks in the top's hand-off abstract
OWN_TOP_LEF ?= $(OWN_TOP_DIR)/views/senna_re.lef
.PHONY: check-lef-top
check-lef-top:
	@$(TOP_ENV) CHECK_LEF=$(OWN_TOP_LEF) $(OWN_OPENROAD) scripts/check_lef_tracks.tcl 2>&1 \
	  | grep -E '^(check_lef_tracks:|  |Error)'; exit $${PIPESTATUS[0]}

# Static drop of the routed top with each lane's current spread over its via stacks (flow/top/ir_taps.tcl and
# flow/top/ir.tcl), against the top's share of 1.5%. It stands in for sign-off's ir check at the top, whose
# solver feeds each lane's whole current into one node.
.PHONY: check-ir-top
check-ir-top:
	@mkdir -p $(OWN_DIR)/logs
	@$(TOP_ENV) IR_STAGE=6_final $(TOP_OPENROAD) flow/top/ir_taps.tcl > $(OWN_DIR)/logs/ir_taps.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/logs/ir_taps.log; exit 1; }
	@$(TOP_ENV) IR_STAGE=6_final IR_STRICT=1 $(TOP_OPENROAD) flow/top/ir.tcl 2>&1 | grep -E '^(ir:|Error)'; \
	  exit $${PIPESTATUS[0]}

# Flat timing of the top with its four lanes at every corner and mode, and the cross-lane skew
FLAT_ENV := FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) \
  FLAT_LANE_NETLIST=$(OWN_LANE_NETLIST) FLAT_TOP_SPEF=$(OWN_TOP_SPEF) FLAT_LANE_SPEF=$(OWN_LANE_SPEF)
SKEW_LIMIT_PS ?= 100

.PHONY: flat-timing cross-lane-skew
flat-timing:
	$(FLAT_ENV) python3 scripts/flat_timing.py --out $(OWN_DIR)/flat_timing --threads $(THREADS) \
	  --skew-limit $(SKEW_LIMIT_PS)

# The skew on its own, from the summary that flat-timing wrote: a figure at each of the three corners, none over
FLAT_SUMMARY ?= $(OWN_DIR)/flat_timing/summary.txt
cross-lane-skew:
	@[ -s $(FLAT_SUMMARY) ] || { echo "cross-lane skew: FAIL no $(FLAT_SUMMARY)"; exit 1; }
	@grep -E ' skew .* ps over|cross-lane skew' $(FLAT_SUMMARY); \
	corners=$$(grep -cE '^(slow|typical|fast) +skew .* ps over' $(FLAT_SUMMARY)); \
	if [ $$corners -ne 3 ] || grep -q 'cross-lane skew' $(FLAT_SUMMARY); then \
	  echo "cross-lane skew: FAIL, $$corners of 3 corners measured"; exit 1; fi; \
	echo "cross-lane skew: PASS at all 3 corners"

# Every check, with the inputs it needs. A check whose input is missing is listed as not run and fails the
# target, unless OWN_PARTIAL=1 asks for whatever can run now.
OWN_PARTIAL ?= 0
OWN_CHECKS := fourstate:design.json \
  fourstate-lane-netlist:$(OWN_LANE_NETLIST) \
  fourstate-top-netlist:$(OWN_TOP_NETLIST):$(OWN_LANE_NETLIST) \
  scan-shift-lane:$(OWN_LANE_NETLIST) \
  scan-shift-top:$(OWN_TOP_NETLIST):$(OWN_LANE_NETLIST) \
  check-vt-lane:$(OWN_LANE_DB) \
  check-vt-top:$(OWN_TOP_DB):$(OWN_LANE_DB) \
  check-pins-lane:$(OWN_LANE_DB) \
  check-pins-top:$(OWN_TOP_DB) \
  check-floorplan-lane:$(OWN_LANE_DB) \
  check-floorplan-top:$(OWN_TOP_DB) \
  check-rules-lane:$(OWN_LANE_DB) \
  check-rules-top:$(OWN_TOP_DB) \
  check-lef-top:$(OWN_TOP_LEF) \
  check-ir-top:$(OWN_TOP_DB) \
  flat-timing:$(OWN_TOP_NETLIST):$(OWN_LANE_NETLIST):$(OWN_TOP_SPEF):$(OWN_LANE_SPEF) \
  cross-lane-skew:$(OWN_TOP_NETLIST):$(OWN_LANE_NETLIST):$(OWN_TOP_SPEF):$(OWN_LANE_SPEF)

.PHONY: own-checks
own-checks:
	@mkdir -p $(OWN_DIR)/logs; passed=0; failed=0; not_run=""; \
	for entry in $(OWN_CHECKS); do \
	  target=$${entry%%:*}; inputs=$${entry#*:}; missing=""; \
	  for input in $${inputs//:/ }; do [ -s "$$input" ] || missing="$$missing $$input"; done; \
	  if [ -n "$$missing" ]; then not_run="$$not_run $$target"; echo "$$target: not run, no$$missing"; continue; fi; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$target > $(OWN_DIR)/logs/$$target.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$target: pass in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); echo "$$target: FAIL in $$((SECONDS - start)) s"; tail -8 $(OWN_DIR)/logs/$$target.log | sed 's/^/    /'; \
	  fi; \
	done; \
	[ -z "$$not_run" ] || echo "not run for want of input:$$not_run"; \
	echo "$$passed passed, $$failed failed, $$(echo $$not_run | wc -w) not run"; \
	[ $$failed -eq 0 ] && { [ -z "$$not_run" ] || [ "$(OWN_PARTIAL)" = 1 ]; }

# Bad inputs, each of which its check must refuse for the stated reason
OWN_BAD := $(OWN_DIR)/bad
own_refuses = ( $(2) ) > $(OWN_BAD)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q '$(3)' $(OWN_BAD)/$(1).log; then echo "$(1): refused as expected"; \
  else echo "$(1): NOT refused as expected (exit $$status)"; tail -5 $(OWN_BAD)/$(1).log; exit 1; fi

# The top's final netlist with lane 1's scan enable tied low, which stops chains 4 to 7
OWN_TIE_LANE_ENABLE := perl -0pe 's/(senna_lane\s+u_lane1\s*\(.*?\.scan_en\s*\()[^()]*\)/$${1}1'"'"'b0)/s \
  or die "no scan_en on u_lane1\n"'

.PHONY: own-checks-bad
own-checks-bad:
	@mkdir -p $(OWN_BAD)
	@$(call own_refuses,fourstate_lost_reset,OWN_BUILD=$(OWN_BAD) scripts/fourstate/fourstate.sh rtl tests/cases/own/fourstate_lost_reset.patch,rate_valid unknown)
	@$(call own_refuses,fourstate_lane_lost_reset,OWN_BUILD=$(OWN_BAD) scripts/fourstate/fourstate.sh rtl tests/cases/own/fourstate_lane_lost_reset.patch,u_lane0.slot_running unknown)
	@$(call own_refuses,fourstate_no_netlist,OWN_BUILD=$(OWN_BAD) scripts/fourstate/fourstate.sh lane $(OWN_BAD)/absent.v,missing or empty file)
	@$(call own_refuses,fourstate_top_no_lane,OWN_BUILD=$(OWN_BAD) scripts/fourstate/fourstate.sh top $(OWN_TOP_NETLIST) $(OWN_BAD)/absent.v,missing or empty file $(OWN_BAD)/absent.v)
	@$(call own_refuses,scan_se_tied,OWN_BUILD=$(OWN_BAD) scripts/scan_shift/scan_shift.sh lane tests/cases/own/scan_se_tied.v,SCAN SHIFT FAIL 1 of 4 chains)
	@$(call own_refuses,scan_double_driver,OWN_BUILD=$(OWN_BAD) scripts/scan_shift/scan_shift.sh lane tests/cases/own/scan_double_driver.v,scan_out\[0\] has 2 drivers)
	@$(call own_refuses,scan_unbalanced,OWN_BUILD=$(OWN_BAD) scripts/scan_shift/scan_shift.sh lane tests/cases/own/scan_unbalanced.v,chains 0-3 have lengths 3 3 3 5)
	@$(call own_refuses,scan_unstitched,OWN_BUILD=$(OWN_BAD) scripts/scan_shift/scan_shift.sh lane tests/cases/own/scan_unstitched.v,chain 0 ends after 0 flops)
	@$(call own_refuses,scan_no_netlist,OWN_BUILD=$(OWN_BAD) BUILD=$(OWN_BAD)/empty scripts/scan_shift/scan_shift.sh lane,no stitched netlist of senna_lane yet)
	@$(OWN_TIE_LANE_ENABLE) $(OWN_TOP_NETLIST) > $(OWN_BAD)/scan_top_lane_enable_tied.v
	@$(call own_refuses,scan_top_lane_enable_tied,OWN_BUILD=$(OWN_BAD) THREADS=$(THREADS) scripts/scan_shift/scan_shift.sh top $(OWN_BAD)/scan_top_lane_enable_tied.v $(OWN_LANE_NETLIST),chains 4-7)
	@$(call own_refuses,vt_slvt_heavy,CHECK_NETLIST=tests/cases/own/vt_slvt_heavy.v $(OWN_OPENROAD) scripts/check_vt.tcl,SLVT share 40.00% of vt_slvt_heavy is above 25%)
	@$(call own_refuses,vt_top_no_lane_db,CHECK_DB=$(OWN_TOP_DB) CHECK_PARTS="senna_lane=$(OWN_BAD)/absent.odb" $(OWN_OPENROAD) scripts/check_vt.tcl,no database $(OWN_BAD)/absent.odb for senna_lane)
	@MOVE_SOURCE=$(OWN_LANE_DB) MOVE_OUT=$(OWN_BAD)/pins_lane.odb MOVE_PORT=clk MOVE_EDGE=east MOVE_LAYER=M5 \
	  $(OWN_OPENROAD) tests/cases/own/pins_move.tcl > $(OWN_BAD)/pins_lane_move.log 2>&1
	@$(call own_refuses,pins_lane_clock_on_edge,CHECK_LEVEL=lane CHECK_DB=$(OWN_BAD)/pins_lane.odb $(OWN_OPENROAD) scripts/check_pins.tcl,clk (M5 at .*) is not on M5 inside the outline)
	@MOVE_SOURCE=$(OWN_TOP_DB) MOVE_OUT=$(OWN_BAD)/pins_top.odb MOVE_PORT='recon_in_data[0]' MOVE_EDGE=north \
	  MOVE_LAYER=M5 $(OWN_OPENROAD) tests/cases/own/pins_move.tcl > $(OWN_BAD)/pins_top_move.log 2>&1
	@$(call own_refuses,pins_top_recon_on_north,CHECK_LEVEL=top CHECK_DB=$(OWN_BAD)/pins_top.odb $(OWN_OPENROAD) scripts/check_pins.tcl,recon_in_data\[0\] (M5 at .*) is not on the west edge)
	@$(call own_refuses,floorplan_lane_ram_flipped,CHECK_LEVEL=lane CHECK_DB=$(OWN_LANE_DB) CHECK_FLIP_MACRO=fakeram7_64x256 $(OWN_OPENROAD) scripts/check_floorplan.tcl,has its pins away from the east side)
	@$(call own_refuses,floorplan_top_ram_flipped,CHECK_LEVEL=top CHECK_DB=$(OWN_TOP_DB) CHECK_FLIP_MACRO=fakeram7_256x32 $(OWN_OPENROAD) scripts/check_floorplan.tcl,must be MY)
	@$(call own_refuses,floorplan_top_wide_channel,CHECK_LEVEL=top CHECK_DB=$(OWN_TOP_DB) CHECK_SHIFT_LANE="u_lane1 1.0" $(OWN_OPENROAD) scripts/check_floorplan.tcl,FAIL channels)
	@$(call own_refuses,rules_lane_abut,CHECK_LEVEL=lane CHECK_DB=$(OWN_LANE_DB) CHECK_ABUT=1 $(OWN_OPENROAD) scripts/check_rules.tcl,FAIL padding)
	@$(call own_refuses,rules_lane_trunk_on_m3,CHECK_LEVEL=lane CHECK_DB=$(OWN_LANE_DB) CHECK_TRUNK_DETOUR=1 $(OWN_OPENROAD) scripts/check_rules.tcl,um segment on M3)
	@$(call own_refuses,rules_top_trunk_on_m3,CHECK_LEVEL=top CHECK_DB=$(OWN_TOP_DB) CHECK_TRUNK_DETOUR=1 $(OWN_OPENROAD) scripts/check_rules.tcl,um segment on M3)
	@$(call own_refuses,rules_top_abut,CHECK_LEVEL=top CHECK_DB=$(OWN_TOP_DB) CHECK_ABUT=1 $(OWN_OPENROAD) scripts/check_rules.tcl,FAIL padding)
	@$(call own_refuses,rules_lane_trunk_neighbour,CHECK_LEVEL=lane CHECK_DB=$(OWN_LANE_DB) CHECK_TRUNK_NEIGHBOUR=1 $(OWN_OPENROAD) scripts/check_rules.tcl,FAIL trunk spacing)
	@$(call own_refuses,rules_top_trunk_neighbour,CHECK_LEVEL=top CHECK_DB=$(OWN_TOP_DB) CHECK_TRUNK_NEIGHBOUR=1 $(OWN_OPENROAD) scripts/check_rules.tcl,FAIL trunk spacing)
	@$(call own_refuses,rules_top_reserved_track,CHECK_LEVEL=top CHECK_DB=$(OWN_TOP_DB) CHECK_TRACK_SHAPE=1 $(OWN_OPENROAD) scripts/check_rules.tcl,FAIL reserved tracks)
	@printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers %s\n' $(OWN_TOP_DB) $(OWN_BAD)/senna_re_bloated.lef \
	  > $(OWN_BAD)/lef_top_bloated.tcl
	@$(OWN_OPENROAD) $(OWN_BAD)/lef_top_bloated.tcl > $(OWN_BAD)/lef_top_bloated_write.log 2>&1
	@$(call own_refuses,lef_top_bloated,$(TOP_ENV) CHECK_LEF=$(OWN_BAD)/senna_re_bloated.lef $(OWN_OPENROAD) scripts/check_lef_tracks.tcl,shapes on reserved M7 tracks)
	@$(call own_refuses,lef_no_file,$(TOP_ENV) CHECK_LEF=$(OWN_BAD)/absent.lef $(OWN_OPENROAD) scripts/check_lef_tracks.tcl,missing or empty file $(OWN_BAD)/absent.lef)
	@$(call own_refuses,ir_top_lanes_fourfold,$(TOP_ENV) IR_STAGE=6_final $(TOP_OPENROAD) flow/top/ir_taps.tcl && \
	  $(TOP_ENV) IR_STAGE=6_final IR_TAG=_bad LANE_POWER_MW=300 IR_STRICT=1 $(TOP_OPENROAD) flow/top/ir.tcl,over the top.s share of 1.5%)
	@$(call own_refuses,flat_timing_no_spef,$(FLAT_ENV) FLAT_LANE_SPEF=$(OWN_BAD)/absent.spef python3 scripts/flat_timing.py --out $(OWN_BAD)/flat_no_spef --threads $(THREADS),missing or empty file $(OWN_BAD)/absent.spef)
	@python3 scripts/spef_drop_net.py $(OWN_TOP_SPEF) > $(OWN_BAD)/top_less_one_net.spef
	@$(call own_refuses,flat_timing_unannotated,$(FLAT_ENV) FLAT_TOP_SPEF=$(OWN_BAD)/top_less_one_net.spef python3 scripts/flat_timing.py --out $(OWN_BAD)/flat_unannotated --threads $(THREADS) --corners slow,drivers carry no parasitics)
	@$(call own_refuses,flat_timing_skew_10ps,$(FLAT_ENV) python3 scripts/flat_timing.py --out $(OWN_BAD)/flat_skew --threads $(THREADS) --corners slow --skew-limit 10,cross-lane skew .* ps is over 10.0 ps)
	@$(call own_refuses,skew_over_10ps,$(MAKE) --no-print-directory cross-lane-skew FLAT_SUMMARY=$(OWN_BAD)/flat_skew/summary.txt,cross-lane skew: FAIL)
	@$(call own_refuses,flat_timing_missing_corner,python3 scripts/flat_timing.py --out $(OWN_BAD)/flat_skew --parse-only --corners slow,typical: corner not run)
	@rm -rf $(OWN_BAD)/flat_unparsed && cp -r $(OWN_BAD)/flat_skew $(OWN_BAD)/flat_unparsed
	@echo 'flat_timing: slow func setup wns n/a' >> $(OWN_BAD)/flat_unparsed/slow_func.log
	@$(call own_refuses,flat_timing_unparsed,python3 scripts/flat_timing.py --out $(OWN_BAD)/flat_unparsed --parse-only,unparsed line: flat_timing: slow func setup wns n/a)
