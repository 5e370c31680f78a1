read_db $::env(FLOW_DATABASE)
set macro [[ord::get_db_block] findInst u_capture/u_bank2/u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM
write_db $::env(FLOW_BAD_DATABASE)
