# nc_core power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps. The M9 straps are the block's supply pins. M5 and M6 feed the strip's rails,
# M7 crosses the clusters' M6 straps and carries them up to the M8 and M9 mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The top routes few signals on M7 and none above it, so the upper mesh is dense. M9 sits at 0.4 ohm
# a square in sign-off, like the layers below it. Its straps of one rail stand closer than
# a 16 um bump pad is wide, so every pad of the bump array lands on at least one of them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.44 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's cut spacing above M6, so the cuts are spread out:
# V6 to 45 nm apart and V8 to the spacing that the GDS check accepts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Clusters: their M6 straps join the M7 straps that cross them
define_pdn_grid -name clusters -macro -cells nc_cluster -voltage_domains CORE
add_pdn_connect -grid clusters -layers {M6 M7} -cut_pitch 0.078

# Memories: their supply pins are M4 rails across their width, picked up by M5 straps over each.
# Each strip memory draws several mW through its own small area, so its M5 straps are wide and
# close. They are counted so that they end about 1 um short of the east edge and leave the pins
# on the memories' edges their access. The core's M6 straps cross each memory, and an own M7 here
# would cut the core's M7 straps.
foreach {grid master straps} {queue_memories fakeregfile_64x64 7 table_memory fakeram7_64x28 13} {
  define_pdn_grid -name $grid -macro -cells $master -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid $grid -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.5 \
    -number_of_straps $straps
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
