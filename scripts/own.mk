# The project's own checks beside sign-off: four-state reset, scan shift, SLVT share, pin edges

OWN_DIR := $(BUILD)/own
OWN_LANE_DIR := $(BUILD)/senna_lane
OWN_TOP_DIR := $(BUILD)/senna_re
OWN_LANE_NETLIST ?= $(OWN_LANE_DIR)/1_synth.v
OWN_TOP_NETLIST ?= $(BUILD)/synth/senna_re.v
OWN_ENV := OWN_BUILD=$(OWN_DIR) BUILD=$(BUILD) THREADS=$(THREADS)
OWN_OPENROAD := openroad -no_init -exit

.PHONY: fourstate fourstate-netlist fourstate-lane-netlist fourstate-top-netlist
fourstate:
	$(OWN_ENV) scripts/fourstate/fourstate.sh rtl

fourstate-netlist: fourstate-lane-netlist fourstate-top-netlist

fourstate-lane-netlist:
	$(OWN_ENV) scripts/fourstate/fourstate.sh lane $(OWN_LANE_NETLIST)

fourstate-top-netlist:
	$(OWN_ENV) scripts/fourstate/fourstate.sh top $(OWN_TOP_NETLIST) $(OWN_LANE_NETLIST)

# The shift takes the latest stitched stage of each level that the back end has written, and the
# top's shift also the lane's.
.PHONY: scan-shift scan-shift-lane scan-shift-top
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	$(OWN_ENV) scripts/scan_shift/scan_shift.sh lane

scan-shift-top:
	$(OWN_ENV) scripts/scan_shift/scan_shift.sh top

# The top counts with the cells of its four lanes.
.PHONY: check-vt check-vt-lane check-vt-top
check-vt: check-vt-lane check-vt-top

check-vt-lane:
	@CHECK_DB=$(OWN_LANE_DIR)/3_place.odb $(OWN_OPENROAD) scripts/check_vt.tcl 2>&1 | grep '^check_vt:'; exit $${PIPESTATUS[0]}

check-vt-top:
	@CHECK_DB=$(OWN_TOP_DIR)/3_place.odb CHECK_PARTS="senna_lane=$(OWN_LANE_DIR)/3_place.odb" \
	  $(OWN_OPENROAD) scripts/check_vt.tcl 2>&1 | grep '^check_vt:'; exit $${PIPESTATUS[0]}

.PHONY: check-pins check-pins-lane check-pins-top
check-pins: check-pins-lane check-pins-top

check-pins-lane:
	@CHECK_LEVEL=lane CHECK_DB=$(OWN_LANE_DIR)/3_place.odb $(OWN_OPENROAD) scripts/check_pins.tcl 2>&1 \
	  | grep -A21 '^check_pins:'; exit $${PIPESTATUS[0]}

check-pins-top:
	@CHECK_LEVEL=top CHECK_DB=$(OWN_TOP_DIR)/3_place.odb $(OWN_OPENROAD) scripts/check_pins.tcl 2>&1 \
	  | grep -A21 '^check_pins:'; exit $${PIPESTATUS[0]}

# Every check whose input exists, with the others listed as not run
OWN_STITCHED := 6_final.v 6_final.odb 4_cts.v 4_cts.odb 3_place.odb
OWN_SCAN_LANE := $(wildcard $(addprefix $(OWN_LANE_DIR)/,$(OWN_STITCHED)))
OWN_SCAN_TOP := $(wildcard $(addprefix $(OWN_TOP_DIR)/,$(OWN_STITCHED)))
OWN_CHECKS := fourstate:design.json \
  fourstate-lane-netlist:$(OWN_LANE_NETLIST) \
  fourstate-top-netlist:$(OWN_TOP_NETLIST) \
  scan-shift-lane:$(or $(firstword $(OWN_SCAN_LANE)),$(OWN_LANE_DIR)/4_cts.odb) \
  scan-shift-top:$(or $(firstword $(OWN_SCAN_TOP)),$(OWN_TOP_DIR)/4_cts.odb) \
  check-vt-lane:$(OWN_LANE_DIR)/3_place.odb \
  check-vt-top:$(OWN_TOP_DIR)/3_place.odb \
  check-pins-lane:$(OWN_LANE_DIR)/3_place.odb \
  check-pins-top:$(OWN_TOP_DIR)/3_place.odb

.PHONY: own-checks
own-checks:
	@mkdir -p $(OWN_DIR)/logs; passed=0; failed=0; not_run=""; \
	for entry in $(OWN_CHECKS); do \
	  target=$${entry%%:*}; input=$${entry#*:}; \
	  if [ ! -e "$$input" ]; then not_run="$$not_run $$target"; echo "$$target: not run, no $$input"; continue; fi; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$target > $(OWN_DIR)/logs/$$target.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$target: pass in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); echo "$$target: FAIL in $$((SECONDS - start)) s"; tail -8 $(OWN_DIR)/logs/$$target.log | sed 's/^/    /'; \
	  fi; \
	done; \
	[ -z "$$not_run" ] || echo "not run for want of input:$$not_run"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Bad inputs, each of which its check must refuse for the stated reason
OWN_BAD := $(OWN_DIR)/bad
own_refuses = ( $(2) ) > $(OWN_BAD)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q '$(3)' $(OWN_BAD)/$(1).log; then echo "$(1): refused as expected"; \
  else echo "$(1): NOT refused as expected (exit $$status)"; tail -5 $(OWN_BAD)/$(1).log; exit 1; fi
OWN_TOP_PINS_SOURCE := $(firstword $(wildcard $(OWN_TOP_DIR)/3_place.odb $(OWN_TOP_DIR)/2_floorplan.odb))

.PHONY: own-checks-bad
own-checks-bad:
	@mkdir -p $(OWN_BAD)
	@$(call own_refuses,fourstate_lost_reset,OWN_BUILD=$(OWN_BAD) scripts/fourstate/fourstate.sh rtl tests/cases/own/fourstate_lost_reset.patch,rate_valid unknown)
	@$(call own_refuses,fourstate_lane_lost_reset,OWN_BUILD=$(OWN_BAD) scripts/fourstate/fourstate.sh rtl tests/cases/own/fourstate_lane_lost_reset.patch,u_lane0.slot_running unknown)
	@$(call own_refuses,fourstate_no_netlist,OWN_BUILD=$(OWN_BAD) scripts/fourstate/fourstate.sh lane $(OWN_BAD)/absent.v,missing or empty file)
	@$(call own_refuses,scan_se_tied,OWN_BUILD=$(OWN_BAD) scripts/scan_shift/scan_shift.sh lane tests/cases/own/scan_se_tied.v,SCAN SHIFT FAIL 1 of 4 chains)
	@$(call own_refuses,scan_double_driver,OWN_BUILD=$(OWN_BAD) scripts/scan_shift/scan_shift.sh lane tests/cases/own/scan_double_driver.v,scan_out\[0\] has 2 drivers)
	@$(call own_refuses,scan_unbalanced,OWN_BUILD=$(OWN_BAD) scripts/scan_shift/scan_shift.sh lane tests/cases/own/scan_unbalanced.v,chains 0-3 have lengths 3 3 3 5)
	@$(call own_refuses,scan_unstitched,OWN_BUILD=$(OWN_BAD) scripts/scan_shift/scan_shift.sh lane tests/cases/own/scan_unstitched.v,chain 0 ends after 0 flops)
	@$(call own_refuses,scan_no_netlist,OWN_BUILD=$(OWN_BAD) BUILD=$(OWN_BAD)/empty scripts/scan_shift/scan_shift.sh lane,no stitched netlist of senna_lane yet)
	@$(call own_refuses,vt_slvt_heavy,CHECK_NETLIST=tests/cases/own/vt_slvt_heavy.v $(OWN_OPENROAD) scripts/check_vt.tcl,SLVT share 40.00% of vt_slvt_heavy is above 25%)
	@MOVE_SOURCE=$(OWN_LANE_DIR)/3_place.odb MOVE_OUT=$(OWN_BAD)/pins_lane.odb MOVE_PORT=clk MOVE_EDGE=east MOVE_LAYER=M5 \
	  $(OWN_OPENROAD) tests/cases/own/pins_move.tcl > $(OWN_BAD)/pins_lane_move.log 2>&1
	@$(call own_refuses,pins_lane_clock_on_edge,CHECK_LEVEL=lane CHECK_DB=$(OWN_BAD)/pins_lane.odb $(OWN_OPENROAD) scripts/check_pins.tcl,clk (M5 at .*) is not on M5 inside the outline)
	@MOVE_SOURCE=$(OWN_TOP_PINS_SOURCE) MOVE_OUT=$(OWN_BAD)/pins_top.odb MOVE_PORT='recon_in_data[0]' MOVE_EDGE=north \
	  MOVE_LAYER=M5 $(OWN_OPENROAD) tests/cases/own/pins_move.tcl > $(OWN_BAD)/pins_top_move.log 2>&1
	@$(call own_refuses,pins_top_recon_on_north,CHECK_LEVEL=top CHECK_DB=$(OWN_BAD)/pins_top.odb $(OWN_OPENROAD) scripts/check_pins.tcl,recon_in_data\[0\] (M5 at .*) is not on the west edge)
