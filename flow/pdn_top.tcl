# top power grid
# Rails on M1 and M2 for the top's own rows, M7 straps up and down that cross
# the partitions' M6 supply pins, and an M8 and M9 mesh above, which carries
# power only. Cut pitches keep the V6 and V8 arrays to the deck's spacing.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and the mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# At a 10 um pitch every 16 um bump pad covers a strap of its own net,
# wherever the bumps fall. At 20 um the drop from the bumps to the adapters'
# SRAM columns reached the top's 2%.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the M7 straps that pass over them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {pta_adapter pta_hub} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
