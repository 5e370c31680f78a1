# INPUT HOLD AND SETUP MARGINS
# Every input that the constraints give a clocked delay gets it again for repair, the minimum input_hold_margin ps
# earlier and the maximum input_setup_margin ps later, with the same clock and reference pin. Hold repair then pads
# the inputs for the stack's leg-to-leg clock skew, and stops short of padding them past the same skew on setup.
proc set_input_margins {hold_offset setup_offset} {
  foreach budget $::input_budgets {
    lassign $budget port clock edge side reference delay limit
    set offset [expr {$limit eq "min" ? $hold_offset : $setup_offset}]
    set options [list -clock [get_clocks $clock] {*}$edge {*}$side -$limit]
    if {$reference ne ""} {
      lappend options -reference_pin [get_pins $reference]
    }
    set_input_delay [expr {$delay + $offset}] {*}$options [get_ports $port]
  }
}

proc restore_input_hold {} {
  set_input_margins 0 0
  unset ::input_budgets
}

# Budgets from the constraints
# They are read once, so that sourcing this file a second time before restore_input_hold adds no second margin.
if {![info exists ::input_budgets]} {
  set channel [file tempfile sdc_file /tmp/input_hold.sdc]
  close $channel
  write_sdc -no_timestamp $sdc_file
  set channel [open $sdc_file]
  set lines [split [read $channel] \n]
  close $channel
  file delete $sdc_file

  set ::input_budgets {}
  foreach line $lines {
    if {![string match "set_input_delay *" $line]} {
      continue
    }
    if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\]} $line -> delay clock]
        || ![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]
        || ![regexp { -(min|max) } $line -> limit]} {
      error "Input margins: unread constraint: $line"
    }
    set edge [expr {[string match "* -clock_fall *" $line] ? "-clock_fall" : ""}]
    set side [string trim [lindex [regexp -inline { -(rise|fall) } $line] 0]]
    set reference ""
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference
    lappend ::input_budgets [list $port $clock $edge $side $reference $delay $limit]
  }
  foreach limit {min max} {
    if {![llength [lsearch -all -index 6 $::input_budgets $limit]]} {
      error "Input margins: no input has a $limit delay"
    }
  }
}

set_input_margins [expr {-$::input_hold_margin}] $::input_setup_margin
puts [format "Input margins: %d budgets, minimum %.1f ps earlier, maximum %.1f ps later than the constraints" \
  [llength $::input_budgets] $::input_hold_margin $::input_setup_margin]
