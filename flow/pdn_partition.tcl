# partition power grid
# Rails on M1 and M2, M5 straps up and down and M6 straps across. The M6
# straps become the partition's supply pins, which the top's M7 straps cross.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# A level's config may narrow the M5 pitch. A row between two of the hub's
# SRAMs is about 6 um long, and at 5.4 um it can meet a strap of a net near one
# end only, while the SRAM clock buffers stand at the other end. The hub takes
# half the pitch.
set m5_pitch [expr {[info exists ::env(PDN_M5_PITCH)] ? $::env(PDN_M5_PITCH) : 5.4}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
# A level's config may widen the M6 pitch. The hub's M6 is its only layer
# across the SRAM row for the buses to and from the centre, so the hub takes
# twice the pitch.
set m6_pitch [expr {[info exists ::env(PDN_M6_PITCH)] ? $::env(PDN_M6_PITCH) : 5.4}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply rails run across them on M4, under the core's M5 straps, which
# pass over them and take the rails up.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
