# Netlist of a scan-stitched database, for the shift simulation

read_db $::env(SCAN_DB)

# A net that lost its port in the stitching can still carry the port's name, and write_verilog
# then prints it as the port bit, which gives that port two drivers. We rename such nets in
# memory before writing; the database on disk is not touched.
set block [ord::get_db_block]
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    dict set port_nets [$bterm getName] [$net getName]
  }
}

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $port_nets $name] && [dict get $port_nets $name] ne $name} {
    $net rename "${name}_detached"
    puts "write_netlist: net $name no longer reaches port $name, written as ${name}_detached"
    incr renamed
  }
}

write_verilog $::env(SCAN_NETLIST)
puts "write_netlist: [llength [$block getInsts]] instances written, $renamed nets renamed"
