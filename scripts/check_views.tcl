source [file join [file dirname [info script]] .. flow platform.tcl]
set start [clock milliseconds]
set limit_ps 5.0
set groups {ref_ {ref_*} obs_ {obs_*} res_ {res_*} up_ {up_*} sync_ {sync_*} ring_ {ring_in_* ring_out_*} scan_ {scan_in* scan_out*}}

proc fail {message} {
  puts "VIEWS CHECK FAIL: $message"
  exit 1
}

set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set views $::env(VIEWS_DIR)
set check $::env(VIEWS_CHECK)
set view_lib [expr {[info exists ::env(VIEWS_LIB)] ? $::env(VIEWS_LIB) : "$views/rgc_$corner.lib"}]
set min_lib [expr {[info exists ::env(VIEWS_MIN_LIB)] ? $::env(VIEWS_MIN_LIB) : "$views/rgc_${corner}_min.lib"}]
set table $check/${side}_$corner.txt
if {[info exists ::env(VIEWS_TABLE)]} {
  set table $::env(VIEWS_TABLE)
}
array set library_corner {ss slow tt typical ff fast}
if {![info exists library_corner($corner)] || $side ni {design view}} {
  fail "no corner $corner or side $side"
}
set inputs [list $views/rgc.v $views/rgc.sdc]
lappend inputs {*}[expr {$side eq "design" ? [list $views/rgc.spef] : [list $view_lib $min_lib $check/design_$corner.txt]}]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
file mkdir $check

# LIBRARIES
# The cells are read for the driving cell and the SRAM derate in the constraints, also beside the view.
foreach lib [concat $liberty_files($library_corner($corner)) $macro_libs] {
  read_liberty $lib
}

# DESIGN OR VIEW
if {$side eq "design"} {
  read_verilog $views/rgc.v
  link_design rgc
  read_spef $views/rgc.spef
} else {
  set cell_lib [lindex $liberty_files($library_corner($corner)) 0]
  set channel [open $cell_lib rb]
  zlib push gunzip $channel
  regexp {nom_voltage\s*:\s*([0-9.]+)} [read $channel] -> corner_voltage
  close $channel
  foreach lib [list $view_lib $min_lib] {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
      fail "$lib has no nominal voltage"
    }
    if {$voltage != $corner_voltage} {
      fail "$lib is characterized at $voltage V, the $corner libraries at $corner_voltage V"
    }
  }

  # The view times the late paths and its min library the early ones, as a top reads them.
  read_liberty $view_lib
  read_liberty -min $min_lib

  # One instance of the view under a top with the block's own ports.
  set channel [open $views/rgc.v]
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s*)?(\S+)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[llength $declarations] && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $channel
  if {![llength $declarations]} {
    fail "no port declarations found in $views/rgc.v"
  }
  set names [lmap declaration $declarations {lindex $declaration 2}]
  set wrapper [open $check/view_top.v w]
  puts $wrapper "module rgc_view_top ([join $names {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $wrapper "  $direction [string trim "$range $name"];"
  }
  puts $wrapper "  rgc u_rgc ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $check/view_top.v
  link_design rgc_view_top
}

# CONSTRAINTS
# In the view's top the constraints that name cells inside the block find nothing, and OpenSTA drops them.
set ::clock_tree_built 1
read_sdc $views/rgc.sdc
# test_mode is left free on both sides, as the views are written, so that scan_out has a clocked path.
unset_case_analysis [get_ports test_mode]

# PORT TIMING
# An input is compared by its required times at the port and an output by its arrival times. Both count from
# the clock edge at the clock port, so they do not depend on the reference pins of the port delays.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_names [lmap clock [all_clocks] {get_full_name $clock}]

sta::find_delays
sta::find_requireds
set figures {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} {
    continue
  }
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  foreach edge {rise fall} {
    foreach path_side {max min} {
      set worst ""
      set paths [$vertex path_iterator $edge $path_side]
      while {[$paths has_next]} {
        set path [$paths next]
        set slack [$path slack]
        if {abs($slack) > 1e-3 || ![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock] || $clock ni $clock_names} {
          continue
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set time [expr {$direction eq "input" ? [$path required] : [$path arrival]}]
          set worst [list $slack [sta::time_sta_ui $time] $clock]
        }
      }
      $paths finish
      if {$worst ne ""} {
        set kind [dict get {input {max setup min hold} output {max late min early}} $direction $path_side]
        lappend figures [list $name $kind $edge {*}[lrange $worst 1 2]]
      }
    }
  }
}
if {![llength $figures]} {
  fail "no port of the $side has a clocked path at $corner"
}
set channel [open $table w]
foreach figure $figures {
  lassign $figure name kind edge time clock
  puts $channel [format "%s %s %s %.3f %s" $name $kind $edge $time $clock]
}
close $channel
puts [format "Views check %s, %s: %d port figures in %s, %.0f s" $corner $side [llength $figures] $table \
  [expr {([clock milliseconds] - $start) / 1000.0}]]
if {$side eq "design"} {
  exit 0
}

# COMPARISON
# A positive difference means that the view is the more optimistic of the two.
proc read_table {file} {
  set entries {}
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {![regexp {^(\S+) (setup|hold|late|early) (rise|fall) (-?[0-9]+\.[0-9]+) (\S+)$} $line -> name kind edge time clock]} {
      fail "$file line $number cannot be read: $line"
    }
    dict set entries [list $name $kind $edge] [list $time $clock]
  }
  close $channel
  if {![dict size $entries]} {
    fail "$file holds no port figures"
  }
  return $entries
}

set design [read_table $check/design_$corner.txt]
set view [read_table $table]
set faults {}
set rows {}
foreach key [lsort -unique [concat [dict keys $design] [dict keys $view]]] {
  lassign $key name kind edge
  if {![dict exists $view $key]} {
    lappend faults "$name $kind $edge has no arc in the view"
    continue
  }
  if {![dict exists $design $key]} {
    lappend faults "$name $kind $edge is timed by the view but not in the design"
    continue
  }
  lassign [dict get $design $key] design_time design_clock
  lassign [dict get $view $key] view_time view_clock
  if {$design_clock ne $view_clock} {
    lappend faults "$name $kind $edge is timed against $design_clock in the design and $view_clock in the view"
    continue
  }
  set difference [expr {$view_time - $design_time}]
  if {$kind in {hold late}} {
    set difference [expr {-$difference}]
  }
  lappend rows [list $name $kind $edge $design_clock $design_time $view_time $difference]
}

set compared [lsort -unique [lmap row $rows {lindex $row 0}]]
foreach port [get_ports *] {
  set name [get_full_name $port]
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $name ni $compared} {
        lappend faults "$name has no compared figure"
      }
    }
  }
}

set rows [lsort -real -decreasing -index 7 [lmap row $rows {linsert $row end [expr {abs([lindex $row 6])}]}]]
puts ""
puts [format "%-8s %6s %12s  %s" group ports "worst (ps)" port]
dict for {group patterns} $groups {
  set members {}
  foreach row $rows {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $row 0]]} {
        lappend members $row
      }
    }
  }
  set ports [llength [lsort -unique [lmap row $members {lindex $row 0}]]]
  if {!$ports} {
    puts [format "%-8s %6d %12s" $group 0 -]
    continue
  }
  lassign [lindex $members 0] name kind edge clock design_time view_time difference
  puts [format "%-8s %6d %12.2f  %s %s %s" $group $ports $difference $name $kind $edge]
}
puts ""
puts [format "%-18s %-6s %-5s %-9s %12s %12s %12s" port check edge clock "design (ps)" "view (ps)" "diff (ps)"]
foreach row [lrange $rows 0 9] {
  lassign $row name kind edge clock design_time view_time difference
  puts [format "%-18s %-6s %-5s %-9s %12.2f %12.2f %12.2f" $name $kind $edge $clock $design_time $view_time $difference]
}
set others {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $compared} {
    lappend others [get_full_name $port]
  }
}
puts ""
puts "Not compared, no clocked path in the design: [join [lsort $others] {, }]"

foreach row $rows {
  lassign $row name kind edge clock design_time view_time difference magnitude
  if {$magnitude > $limit_ps} {
    lappend faults [format "%s %s %s differs by %.2f ps" $name $kind $edge $difference]
  }
}
set worst [lindex $rows 0]
puts [format "Worst difference at %s: %.2f ps (%s %s %s), %d ports compared, %.0f s" $corner [lindex $worst 6] \
  [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] [llength $compared] [expr {([clock milliseconds] - $start) / 1000.0}]]
if {[llength $faults]} {
  puts "VIEWS CHECK FAIL at $corner, [llength $faults] faults, limit $limit_ps ps:"
  foreach fault $faults {
    puts "  $fault"
  }
  exit 1
}
puts "VIEWS CHECK PASS at $corner, limit $limit_ps ps"
