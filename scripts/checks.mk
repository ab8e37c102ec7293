# Floorplan and scan targets of the placed lane

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(BUILD)/senna_lane/3_place.odb
	CHECK_LEVEL=lane CHECK_DB=$< openroad -no_init -exit scripts/check_floorplan.tcl

# The same check on the lane with one level RAM turned to face the west edge must fail.
check-floorplan-bad: $(BUILD)/senna_lane/3_place.odb
	! CHECK_LEVEL=lane CHECK_DB=$< CHECK_FLIP_MACRO=fakeram7_64x256 openroad -no_init -exit scripts/check_floorplan.tcl

# Manufacturability rules of the routed lane: clock trunks on M4 and M5, padding, reserved tracks
.PHONY: check-rules check-rules-bad
check-rules: $(BUILD)/senna_lane/6_final.odb
	CHECK_LEVEL=lane CHECK_DB=$< openroad -no_init -exit scripts/check_rules.tcl

# The same check with one padded cell moved to abut its neighbour must fail.
check-rules-bad: $(BUILD)/senna_lane/6_final.odb
	! CHECK_LEVEL=lane CHECK_DB=$< CHECK_ABUT=1 openroad -no_init -exit scripts/check_rules.tcl
