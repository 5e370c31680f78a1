proc fail {message} {
  puts "CLOCK CHECK FAIL: $message"
  exit 1
}

# DATABASE AND PARASITICS
set database $::env(FLOW_DATABASE)
set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : "[file rootname $database].spef"}]
foreach file [list $database $spef] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}
source flow/openroad.tcl
# The interface SDC then takes each port delay's reference pin from the built tree.
set ::clock_tree_built 1
load_stage $database
set_propagated_clock [all_clocks]
# Insertion delay and skew are the tree's own delays at the slow corner, so the SDC's OCV derates are taken off.
unset_timing_derate
set failures {}

# read_spef only warns about a node that it cannot place, and drops the resistors and capacitors at that node.
if {[catch {tee -quiet -variable spef_log [list read_spef -corner slow $spef]} message]} {
  fail "read_spef stopped: $message"
}
set spef_messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $spef_log]
if {[llength $spef_messages]} {
  lappend failures "read_spef printed [llength $spef_messages] warnings or errors, the first: [lindex $spef_messages 0]"
}

# ANNOTATION
# An unannotated driver with no load is a floating output and is left alone.
tee -quiet -variable annotation_log {report_parasitic_annotation -report_unannotated}
set section ""
set partial 0
set unannotated_loads {}
foreach line [split $annotation_log \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    if {$section eq "partially unannotated"} {
      set partial $count
    }
    continue
  }
  set pin [get_pins -quiet [string trim $line]]
  if {$section eq "" || $pin eq ""} {
    fail "cannot read this line of report_parasitic_annotation: $line"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$section eq "unannotated" && $net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend unannotated_loads [$net getName]
        break
      }
    }
  }
}
if {$section eq ""} {
  fail "report_parasitic_annotation printed no count of unannotated drivers"
}
if {$partial} {
  lappend failures "$partial drivers have nets that $spef annotates only in part"
}
if {[llength $unannotated_loads]} {
  lappend failures "[llength $unannotated_loads] loaded nets have no parasitics in $spef, such as [lindex $unannotated_loads 0]"
}

# ARRIVALS
# A pin's arrival properties take the worst of both corners, so the slow corner's late paths are picked out by their tags.
proc late_arrival {pin clock edge} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set mark [dict get {rise ^ fall v} $edge]
  set edge_time [[sta::find_clock $clock] time $edge]
  set latest ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (\S+)\)} [$path tag] -> scene path_clock clock_edge kind]} {
      continue
    }
    if {$scene ne "slow" || $path_clock ne $clock || $clock_edge ne $mark} {
      continue
    }
    if {$kind ne "prop"} {
      fail "$clock reaches [get_full_name $pin] as an ideal clock"
    }
    set time [expr {([$path arrival] - $edge_time) * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# SRAM CLOCK PINS
# all_registers takes the SRAMs for registers too, so they are set apart by name and kept out of the skew.
set sram_pins {}
set sram_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      lappend sram_pins $pin
      dict set sram_names [get_full_name $pin] 1
    }
  }
}
if {[llength $sram_pins] != 7} {
  lappend failures "[llength $sram_pins] SRAM clock pins found, not 7"
}

# Each SRAM clock pin hangs alone on the output of its wrapper's clock gate.
foreach pin $sram_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] || [llength [$net getITerms]] != 2} {
    lappend failures "[get_full_name $pin] is not driven by a clock gate of its own"
  }
}

# SINKS BY CLOCK
# The path iterator reads arrivals as they stand, so a full timing update comes first.
report_worst_slack -max -digits 1
set insertion_limit 350.0
set skew_limit 80.0
set clocked_srams {}
foreach clock {clk ring_clk} {
  set registers {}
  foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [get_pins -of_objects [all_registers $option $clock -edge_triggered] -filter "is_register_clock==1"] {
      if {[dict exists $sram_names [get_full_name $pin]]} {
        continue
      }
      set arrival [late_arrival $pin $clock $edge]
      if {$arrival eq ""} {
        fail "no slow-corner arrival of $clock at [get_full_name $pin]"
      }
      lappend registers [list $arrival [get_full_name $pin]]
    }
  }
  if {![llength $registers]} {
    fail "$clock reaches no register"
  }
  set srams {}
  foreach pin $sram_pins {
    set arrival [late_arrival $pin $clock rise]
    if {$arrival ne ""} {
      lappend srams [list $arrival [get_full_name $pin]]
      dict set clocked_srams [get_full_name $pin] $clock
    }
  }
  set registers [lsort -real -index 0 $registers]
  set sinks [lsort -real -index 0 [concat $registers $srams]]

  # Figures
  set arrivals [lmap sink $registers {lindex $sink 0}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lassign [lindex $registers 0] earliest earliest_pin
  lassign [lindex $registers end] latest latest_pin
  lassign [lindex $sinks end] insertion insertion_pin
  set skew [expr {$latest - $earliest}]
  puts ""
  puts "Clock $clock at the slow corner, late arrivals with propagated clocks and no derates"
  puts [format "  %-28s %d registers, %d SRAMs" "sinks" [llength $registers] [llength $srams]]
  puts [format "  %-28s %6.1f ps" "register mean" $mean]
  puts [format "  %-28s %6.1f ps  %s" "register earliest" $earliest $earliest_pin]
  puts [format "  %-28s %6.1f ps  %s" "register latest" $latest $latest_pin]
  if {[llength $srams]} {
    puts [format "  %-28s %6.1f ps  %s" "SRAM latest" {*}[lindex [lsort -real -index 0 $srams] end]]
  }
  puts [format "  %-28s %6.1f ps  limit %.0f ps" "skew" $skew $skew_limit]
  puts [format "  %-28s %6.1f ps  limit %.0f ps" "insertion delay" $insertion $insertion_limit]
  puts "  Latest sinks"
  foreach sink [lreverse [lrange $sinks end-4 end]] {
    puts [format "    %6.1f ps  %s" {*}$sink]
  }
  puts "  Earliest sinks"
  foreach sink [lrange $sinks 0 4] {
    puts [format "    %6.1f ps  %s" {*}$sink]
  }

  # Limits
  if {$insertion > $insertion_limit} {
    lappend failures [format "%s insertion delay is %.1f ps at %s, over %.0f ps" $clock $insertion $insertion_pin $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew is %.1f ps, from %s to %s, over %.0f ps" $clock $skew $earliest_pin $latest_pin $skew_limit]
  }
}

foreach pin $sram_pins {
  if {![dict exists $clocked_srams [get_full_name $pin]]} {
    lappend failures "no clock reaches [get_full_name $pin]"
  }
}

# CLOCK NETS OVER MACROS
# No clock net may cross a macro or its pin channel, so the box around each clock net's pins must stay clear of
# every macro. A micron is allowed for an SRAM's clock pin, which lies just inside its macro's edge.
source flow/clock_regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [expr {[$box xMin] + $dbu}] [expr {[$box yMin] + $dbu}] \
      [expr {[$box xMax] - $dbu}] [expr {[$box yMax] - $dbu}]]
  }
}
set crossing {}
set clock_nets 0
foreach port {clk ring_clk} {
  foreach net [clock_network $block $port] {
    incr clock_nets
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      lappend points [list $x $y]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    foreach macro $macro_boxes {
      lassign $macro name x0 y0 x1 y1
      if {[lindex $xs 0] < $x1 && [lindex $xs end] > $x0 && [lindex $ys 0] < $y1 && [lindex $ys end] > $y0} {
        lappend crossing "[$net getName] over $name"
        break
      }
    }
  }
}
puts ""
puts "Clock nets: $clock_nets, [llength $crossing] over a macro"
foreach line [lrange $crossing 0 9] {
  puts "  $line"
}
if {[llength $crossing]} {
  lappend failures "[llength $crossing] of $clock_nets clock nets cross a macro, the first [lindex $crossing 0]"
}

puts ""
foreach failure $failures {
  puts "CLOCK CHECK FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CLOCK CHECK PASS"
