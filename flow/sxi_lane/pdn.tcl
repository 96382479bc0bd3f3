# =============================================================================
# pdn.tcl : lane grid, M1/M2 rails, M5/M6 straps, M6 pins
# =============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memory grid
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $memory_masters} {
    lappend memory_masters [$master getName]
  }
}

# The memories carry their supply on M4 bars. The core M5 straps run on over
# them and take vias down to every bar they cross.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $memory_masters \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid memory -layers {M4 M5}
