add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rows of the channels and margins up to M5, cut about the partitions
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3

# M6 and M7 over the whole die, M6 crossing the partitions' M5 straps
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_PITCH) -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch $::env(M7_PITCH) -offset 1.0

# wide M8 and M9 straps under the bumps, rails alternating
add_pdn_stripe -grid top -layer M8 -width $::env(TOP_STRAP_WIDTH) -spacing $::env(TOP_STRAP_SPACING) \
  -pitch [expr {2 * ($::env(TOP_STRAP_WIDTH) + $::env(TOP_STRAP_SPACING))}] -offset 0.5
add_pdn_stripe -grid top -layer M9 -width $::env(TOP_STRAP_WIDTH) -spacing $::env(TOP_STRAP_SPACING) \
  -pitch [expr {2 * ($::env(TOP_STRAP_WIDTH) + $::env(TOP_STRAP_SPACING))}] -offset 0.5

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 array puts cuts 34 nm apart, against the 45 nm of the rule deck
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# the default V8 array fails the layout's wire check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M5 straps are their supply pins
define_pdn_grid -name partitions -macro -cells broach_slice -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen
