# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, M5 and M6 straps over the rows, and M7 straps with the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 4.32 -offset 1.08 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 6.4 -offset 1.6 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.88 -offset 2.72 -snap_to_grid

# Join the layers
# V6 cuts need 0.08 um pitch, which the default via array does not keep.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Join the M5 straps to the SRAMs' M4 pins
define_pdn_grid -name memories -macro -cells {fakeram7_64x256 fakeregfile_128x64} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

# Join the M7 straps to the partitions' M6 pins. The core's M5 and M6
# straps stop 1 um above each partition, where its upper pins leave on M5
# and the top's wires need the room.
define_pdn_grid -name partitions -macro -cells {rob_channel} -voltage_domains CORE -halo {0 0 0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
