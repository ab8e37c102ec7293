# Floorplan and scan targets of the placed lane

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(BUILD)/senna_lane/3_place.odb
	CHECK_LEVEL=lane CHECK_DB=$< openroad -no_init -exit scripts/check_floorplan.tcl

# The same check on the lane with one level RAM turned to face the west edge must fail.
check-floorplan-bad: $(BUILD)/senna_lane/3_place.odb
	! CHECK_LEVEL=lane CHECK_DB=$< CHECK_FLIP_MACRO=fakeram7_64x256 openroad -no_init -exit scripts/check_floorplan.tcl
