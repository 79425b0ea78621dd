source flow/common.tcl
open_design $::env(BUILD)/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6. The straps
# stand every 2.7 um: at 5.4 um the slice's drop was 1.25% (VDD) and 1.35%
# (VSS) in sign-off (run R8) and the lookup's 0.523% and 0.531% (run R9),
# against a 0.5% share, most of it along the register files' M4 bars to the
# few M5 straps that cross them. The own drop model of the slice's grid
# (memories' current along their bars, cells left out; run R10) read 1.61%
# at 5.4 um, 1.25% with M6 alone at 2.7, 0.69% with M5 alone at 2.7, 0.61%
# with both at 2.7 and M6 0.16 um wide, and 0.49% with both at 2.7 at these
# widths, which is the grid taken.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro supply pins are M4 bars, reached by the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
write_db $::env(BUILD)/3_pdn.odb
