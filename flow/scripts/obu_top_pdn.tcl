# obu_top power grid

# The bumps form one array on M9 at a 50 um pitch, VDD and VSS alternating
# as on a checkerboard, each bump a 16 um pad (bump_sources.py places them,
# centred on the partition array). M9 straps run north-south
# and M8 straps east-west, both 2.0 um wide (the kit's widest) with VDD and
# VSS alternating 3 um apart, so that every pad lies over two or three
# straps of its net and every 6 um of the die has one strap of each net on
# each layer. With one 1.6 um strap a net every 50 um the drop from the
# bumps to the partitions was over 5% (obu_top-11); an analysis of the
# partitions' power on this grid gave about a sixth of that. M7 straps at a
# 10.8 um pitch reach down to the partitions' M6 supply pins and to the
# strips' own M6 and M5 straps.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strips and supply mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 offset keeps every strap at least 0.8 um clear of the partitions'
# east and west edges, where their chain pins lie on M4 and M6. A strap over
# an edge left its vias among those pins, which the router could not reach.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.97
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 10.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rules want wider cut pitches above M6 than pdngen's default
# arrays. Between M8 and M9 a cut every 0.456 um keeps each crossing of two
# 2 um straps to 16 cuts, which carry a few tenths of a milliampere.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.456 0.456}

# Partitions: M7 straps of their own over each partition, which take the
# place of the core grid's there, reach its M6 supply pins. The sign-off
# command draws a partition's current at the middle of each supply pin,
# 78.84 um from its west edge, and with the core grid's straps up to 5 um
# away the pins' own M6 carried it there with 1.9% of drop (obu_top-17). A
# VSS and a VDD strap stand 0.308 um either side of that middle, 0.072 um
# apart, which is the technology LEF's M7 spacing for wide wires. Over
# that distance a pin's 0.288 um M6 (1.3 ohm/um) carries the pin's whole
# share of the current, so each net's strap stands as close to the middle
# as the rules allow. Pairs repeat every 5.4 um, at least 2.6 um clear of
# the partition's edges.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells lane_pair -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.072 -pitch 5.4 -offset 2.932
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}
