source [file join [file dirname [info script]] .. openroad.tcl]
read_db $out/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps are the block's supply pins, where the stack's M8 and M9 grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 pitch leaves 34 nm between cuts, and the rule wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
# The SRAM supply is horizontal M4 rails, joined by the core's M5 straps where they cross the macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_names -orient {R0 MX MY R180} \
  -halo [lrepeat 4 [lindex $row_halo 0]]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
write_db $out/3_pdn.odb
