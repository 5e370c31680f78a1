read_db $::env(FLOW_DATABASE)
set register [[ord::get_db_block] findInst u_sync_strobe/sync_out_reg]
lassign [$register getLocation] x y
$register setLocation $x [expr {$y - 50000}]
write_db $::env(FLOW_BAD_DATABASE)
