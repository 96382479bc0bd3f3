# =============================================================================
# pdn.tcl : top grid on M7 to M9, lanes joined on M6
# =============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Spine rails and local straps, as in the lane
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs start half a pitch in, so that the last pair ends 4.2 um
# short of the east die edge. At an offset of 1.35 it ended 0.126 um from
# the edge, and the via pads that join it to the rails at every row lay in
# the way of the result pins on M4: 5 shorts and spacing misses there (run
# S3).
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35

# Top straps over the whole die, lanes included
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch $strap_pitch_m7 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.8   -spacing 1.6   -pitch $strap_pitch_m8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch $strap_pitch_m9 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays stand 34 nm apart where the rules ask for 45, and
# default V8 arrays break the layout's wire rules, so both get wider pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Lane grid
# -----------------------------------------------------------------------------

# Each lane brings its supply pins up on M6. The top's M7 straps cross them
# and drop vias there, at the same cut pitch as in the spine.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $blocks -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
