source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] $::env(FLOW_BLOCK) settings.tcl]
set start [clock seconds]
set out $::env(FLOW_OUT)
set corner $::env(VIEWS_CORNER)
set work $out/views_work/$corner
file mkdir $work $out/views
set_thread_count $::env(FLOW_THREADS)
suppress_message STA 1212

# ROUTED DESIGN AT ONE CORNER
# Every corner gets a session of its own. With several corners loaded, write_timing_model takes each
# output's clock-to-output from the slowest of them.
array set library_corner {ss slow tt typical ff fast}
set cell_libs $liberty_files($library_corner($corner))
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_db $out/final.odb
read_spef $out/final.spef
set ::clock_tree_built 1
foreach sdc $flow_sdc_files {
  read_sdc $sdc
}

# test_mode is left free, so that the views keep each chain's arc to scan_out, which the AND with
# test_mode holds low in functional mode. Without it a top could not time its scan outputs.
unset_case_analysis [get_ports test_mode]

# PORT DRIVERS
# write_timing_model adds each input's driving cell into its arcs, and the clock port's into every arc.
# The BUFx2 of the interface constraints is therefore replaced by a driver without delay that keeps the
# BUFx2's slew at each port, because the delay of the first cell inside still depends on that slew.
sta::find_delays
set port_slews {}
foreach port [all_inputs] {
  set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
  foreach side {min max} {
    dict set port_slews $port $side [list [sta::time_sta_ui [$vertex slew rise $side]] [sta::time_sta_ui [$vertex slew fall $side]]]
  }
}

set drive [open $work/port_drive.lib w]
puts $drive "library (views_port_drive) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  capacitive_load_unit (1,ff);
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1pW\";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  lu_table_template (pass_slew) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 (\"0, 10000\");
    index_2 (\"0, 10000\");
  }
  cell (port_drive) {
    pin (A) {
      direction : input;
      capacitance : 0;
    }
    pin (Y) {
      direction : output;
      function : \"A\";
      timing () {
        related_pin : \"A\";
        timing_sense : positive_unate;
        cell_rise (pass_slew) {
          values (\"0, 0\", \"0, 0\");
        }
        cell_fall (pass_slew) {
          values (\"0, 0\", \"0, 0\");
        }
        rise_transition (pass_slew) {
          values (\"0, 0\", \"10000, 10000\");
        }
        fall_transition (pass_slew) {
          values (\"0, 0\", \"10000, 10000\");
        }
      }
    }
  }
}"
close $drive
read_liberty $work/port_drive.lib

dict for {port sides} $port_slews {
  dict for {side slews} $sides {
    set_driving_cell -$side -lib_cell port_drive -pin Y \
      -input_transition_rise [lindex $slews 0] -input_transition_fall [lindex $slews 1] $port
  }
}

# OUTPUT LOADS
# The model's clock-to-output tables add the load on top of the arrival without one.
set_load 0 [all_outputs]

# OpenSTA keeps each net reduced for the drivers and loads that it had when the SPEF was read, so the SPEF is
# read again. Without that the clock-to-output counted the 5 fF output load twice, 14 ps at the slow corner.
read_spef $out/final.spef

# NOMINAL MODEL
# write_timing_model sets the derates of the constraints aside, so this model has none.
write_timing_model -library_name rgc_$corner -cell_name rgc $work/nominal.lib

# DERATED MODEL
# A top derates the view's clock-to-output like any cell's delay, but it cannot derate the paths inside the block
# that a setup or hold arc stands for. Those arcs come from a second model with early and late copies of the
# corner's libraries and parasitics, scaled as the interface constraints derate cells (5%, the SRAMs 10%) and
# nets (5%, by their resistance).
proc copy_library {source target suffix factor {least_capacitance 0}} {
  set channel [open $source rb]
  if {[string match *.gz $source]} {
    zlib push gunzip $channel
  }
  set lines [split [read $channel] \n]
  close $channel
  set copy [open $target w]
  set state outside
  foreach line $lines {
    if {[regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set line "library (${name}_$suffix) \{"
    } elseif {$least_capacitance && [regexp {^(\s*(?:rise|fall)_capacitance_range\s*\(\s*)([^,\s]+)(\s*,)} $line -> head low comma]} {
      set line "$head$low$comma $low);"
    } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
      set state table
    } elseif {$state ne "outside" && ($state eq "values" || [regexp {^\s*values\s*\(} $line])} {
      set state values
      set line [subst -nobackslashes -novariables \
        [regsub -all {[-+]?(?:[0-9]+\.?[0-9]*|\.[0-9]+)(?:[eE][-+]?[0-9]+)?} $line "\[format %.6g \[expr {\\0 * $factor}\]\]"]]
      if {[string first ")" $line] >= 0} {
        set state outside
      }
    }
    puts $copy $line
  }
  close $copy
}

foreach {side cell_factor macro_factor} {min 0.95 0.90 max 1.05 1.10} {
  foreach lib [concat $cell_libs $macro_libs] {
    set factor [expr {$lib in $macro_libs ? $macro_factor : $cell_factor}]
    set copy $work/[file rootname [file tail [string map {.gz ""} $lib]]]_$side.lib
    copy_library $lib $copy $side $factor
    read_liberty -$side $copy
  }
  exec awk -v factor=$cell_factor {
    /^\*RES/ { resistances = 1; print; next }
    /^\*(CONN|CAP|END)/ { resistances = 0 }
    resistances && NF == 4 { printf "%s %s %s %.6g\n", $1, $2, $3, $4 * factor; next }
    { print }
  } $out/final.spef > $work/final_$side.spef
  read_spef -$side $work/final_$side.spef
  file delete $work/final_$side.spef
}
write_timing_model -library_name rgc_$corner -cell_name rgc $work/derated.lib

# EARLY CLOCK-TO-OUTPUT MODEL
# The model gives an output only its latest arrival, and a top's early derate of it misses the block's own early
# paths, which see the low end of each pin's capacitance range (up to 28 ps at the slow corner). A third model times
# the early case as its late one and becomes the min library of the view.
foreach lib [concat $cell_libs $macro_libs] {
  set copy $work/[file rootname [file tail [string map {.gz ""} $lib]]]_early.lib
  copy_library $lib $copy early 1.0 1
  read_liberty -max $copy
}
dict for {port sides} $port_slews {
  set slews [dict get $sides min]
  set_driving_cell -max -lib_cell port_drive -pin Y \
    -input_transition_rise [lindex $slews 0] -input_transition_fall [lindex $slews 1] $port
}
read_spef $out/final.spef
write_timing_model -library_name rgc_${corner}_min -cell_name rgc $work/early.lib

# HAND-OFF LIBERTY
# Setup and hold values come from the derated model, clock-to-output tables from the nominal model for the
# view and from the early model for its min library.
proc check_values {file} {
  set values {}
  set edge ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set edge ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
    } elseif {$edge ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> value]} {
      dict set values [list $pin $related $type $edge] $value
      set edge ""
    }
  }
  close $channel
  return $values
}

set derated [check_values $work/derated.lib]
foreach {model view} [list nominal rgc_$corner.lib early rgc_${corner}_min.lib] {
  set values [check_values $work/$model.lib]
  if {![dict size $values] || [lsort [dict keys $values]] ne [lsort [dict keys $derated]]} {
    error "Views: the $model and derated models of $corner have different check arcs"
  }
  set source [open $work/$model.lib]
  set target [open $out/views/$view w]
  set edge ""
  foreach line [split [string trimright [read $source] \n] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set edge ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
    } elseif {$edge ne "" && [regexp {^(\s*values\(")[^"]+("\).*)$} $line -> head tail]} {
      set line $head[dict get $derated [list $pin $related $type $edge]]$tail
      set edge ""
    }
    puts $target $line
  }
  close $source
  close $target
}
puts "Views: rgc_$corner.lib and rgc_${corner}_min.lib written with [dict size $derated] setup and hold values\
  from the derated model, [expr {[clock seconds] - $start}] s"
