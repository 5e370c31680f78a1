yosys -import
source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

# LIBRARIES
# The elaborator compiles every module in the file list, the black box's too, so the leg's cells and macros must be known.
foreach lib [concat $liberty_files(slow) $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --blackboxed-module $black_box_module \
  --top $design_top {*}$::env(FLOW_SOURCES)
hierarchy -check -top $design_top

# MAPPING
synth -top $design_top
opt_clean -purge

# The elaborator writes each default parameter onto the black box instances, and OpenSTA can't read one there.
foreach parameter $black_box_parameters {
  setparam -unset $parameter t:$black_box_module
}

# REPORTS
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -top $design_top
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
