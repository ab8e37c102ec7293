# Bad database for check_pins: port MOVE_PORT moved to the middle of edge MOVE_EDGE on MOVE_LAYER

read_db $::env(MOVE_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set layer $::env(MOVE_LAYER)
set wire [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]

switch $::env(MOVE_EDGE) {
  north { set location [list [expr {$width / 2}] [expr {$height - 0.1}]]; set size [list $wire 0.2] }
  south { set location [list [expr {$width / 2}] 0.1]; set size [list $wire 0.2] }
  east { set location [list [expr {$width - 0.1}] [expr {$height / 2}]]; set size [list 0.2 $wire] }
  west { set location [list 0.1 [expr {$height / 2}]]; set size [list 0.2 $wire] }
}
place_pin -pin_name $::env(MOVE_PORT) -layer $layer -location $location -pin_size $size -placed_status
write_db $::env(MOVE_OUT)
