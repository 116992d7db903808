source $::env(FLOW_LIB)/floorplan.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2; straps on M5 and M6 at the engine's 5.4 um pitch, so
# that the top's logic hangs on the grid as densely as the engine's; sparse
# M7 straps, which share their layer with signals; M8 and M9, power alone, as
# a dense mesh of 1.6 um straps at 5 um, so that a 20 um bump covers four of
# its net's straps. pdngen needs every strap layer between M5 and M7 to join
# them. The first grid (M5 and M6 at 10.8 um, M8 and M9 at 25 um) dropped
# 4.4% at 1.25 times the power (runs/ir_1.rst)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# via spacing rules of the deck above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# engines: their M6 straps are their supply pins, reached from the M7 straps
define_pdn_grid -name engine -macro -cells dbf_engine -halo {1 1 1 1} -voltage_domains CORE
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM supply pins are M4 bars, reached from the M5 straps over them
set sram_masters [lsort -unique [lmap inst [insts_of_master fakeram*] {[$inst getMaster] getName}]]
define_pdn_grid -name sram -macro -cells $sram_masters -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
