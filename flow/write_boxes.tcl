read_db $::env(IMAGE_DATABASE)
set block [ord::get_db_block]
set boxes [open $::env(IMAGE_BOXES) w]

# DIE AND KEEP-OUTS
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $boxes "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# INSTANCES BY UNIT
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set unit macro
  } elseif {[regexp {^(u_[a-z_]+)/} $name -> unit]} {
  } else {
    set unit top
  }
  puts $boxes "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
