yosys -import
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] $::env(FLOW_BLOCK) settings.tcl]
set out $::env(FLOW_OUT)

# LIBRARIES
foreach lib [concat $liberty_files(slow) $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design_top {*}$::env(FLOW_SOURCES)
hierarchy -check -top $design_top

# Register arrays are mapped to flops here, before synth's memory pass widens them: widened, the rotating
# accumulators and coefficient banks came out under other array indices, which the RTL comparison could
# not pair (r07b).
yosys proc
memory -nowiden

# Every module stays a module, so cells keep their unit's name and the small wrappers stay visible.
# State machines keep their RTL encoding. Recoded, the ring's command register found no partner in the
# RTL comparison of r08, where 105 registers differed, nearly all of them in the ring and its side of the CDC.
synth -top $design_top -nofsm -run :fine

# The fast loop's shared products are flattened into the fast loop, so that ABC sees the gain-sum adder and the
# partial-product tree as one cone. Kept apart, each side met the delay target alone, and the adder came out as a
# ripple chain that missed by 25 ps at placement (r20).
flatten rgc_fast_loop*/c:*u_product_shared*
keep_hierarchy
synth -top $design_top -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES AND FLOPS
# clockgate passes over flops whose synchronous reset overrides their enable, so about 600 flops of registers and
# counters written as "if (rst) ... else if (load)" kept their clock in every cycle. They are recast here as flops
# whose enable holds the reset as well, which gives the same function and lets their banks be gated.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN1_} 01 -cell {$_DFFE_PP_} 01 -cell {$_SDFF_PP0_} 01 -cell {$_SDFF_PP1_} 01 \
  -cell {$_SDFFCE_PP0P_} 01 -cell {$_SDFFCE_PP1P_} 01
opt_merge
opt_clean
# The inferred gates get their test enable tied low here, and the scan step ties it to scan_en.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
splitnets
yosys rename -wire -suffix _reg t:*DFF*
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

# LOGIC MAPPING
# ABC sizes each output for four minimum buffer inputs, as the platform's own flow does.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $buffer_cell 0]"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $liberty_files(slow) {
  lappend liberty_args -liberty $lib
}
# ABC's own script with a delay target: the platform's speed script ignores -D, and in a module of
# dozens of multipliers it relaxed every path to the deepest one (r03).
abc {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr -D $synth_abc_target
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell

# REPORTS
tee -o $out/synth_check.txt check
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat -top $design_top {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
