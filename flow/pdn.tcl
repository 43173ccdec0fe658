# Power grid
# Followpin rails on M1 and M2, straps on M5 and M6, and M8 and M9 on top with the supply pins on
# M9. Each M8 strap lies exactly over an M6 strap of its net (same width and offset, twice the
# pitch), and the two are joined later by via stacks on unreserved M7 tracks.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.513
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m6_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
# An M6 strap without an M8 strap above is fed through the M5 straps alone. With M8 at four times
# the M6 pitch the drop along M5 took the VDD rail to 3.6% at sign-off, and at twice the pitch the
# flow reads under 2%.
add_pdn_stripe -grid core -layer M8 -width $m6_width -pitch [expr {2 * $m6_pitch}] -offset $m6_offset \
    -spacing [expr {$m6_pitch / 2 - $m6_width}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch [expr {4 * $m6_pitch}] -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# M5 straps at half the core pitch cross each macro's horizontal M4 supply pins. The halo is
# narrower than the rows' 2 um gap, so the rail next to a macro keeps its vias up to the core's
# M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$m6_pitch / 2}] -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
