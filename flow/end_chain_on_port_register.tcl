# A bad input for the floorplan check: the up_q[4] register is taken out of its chain and stitched in again as
# the chain's last flop, so that it drives the scan output gate as well as its port.
read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set register [$block findInst {u_fast_loop/up_q\[4\]_reg}]
if {$register eq "NULL"} {
  error "no up_q\[4\] register"
}

# The scan input that a net reaches, through buffers, or the scan output gate's input.
proc chain_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_*_gate [$inst getName]]} {
      return $iterm
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [chain_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set before [[$register findITerm SI] getNet]
set after [chain_load [[$register findITerm QN] getNet]]
if {$after eq "" || [string match scan_out_* [[$after getInst] getName]]} {
  error "up_q\[4\] has no flop after it in its chain"
}
# The register's follower takes its place.
$after disconnect
$after connect $before
# The chain's end is found from the follower on, and the register goes after it.
set load $after
while {![string match scan_out_* [[$load getInst] getName]]} {
  set load [chain_load [[[$load getInst] findITerm QN] getNet]]
  if {$load eq ""} {
    error "the chain of up_q\[4\] breaks"
  }
}
set last_net [$load getNet]
[$register findITerm SI] disconnect
[$register findITerm SI] connect $last_net
$load disconnect
$load connect [[$register findITerm QN] getNet]
puts "up_q\[4\] now ends the chain of [[$load getInst] getName]"
write_db $::env(FLOW_BAD_DATABASE)
