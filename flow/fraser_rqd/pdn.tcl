# ---------------------------------------------------------------------------
# pdn.tcl   Cluster top power grid from M1 rails to the M9 mesh
# ---------------------------------------------------------------------------

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Top grid, with the M9 straps as the supply pins under the bumps
# ===========================================================================

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails of the channel rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps lift the rails in the channels; they stop at the partitions,
# whose M5 is their own.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

# M6 straps cross the channels' M5 straps; M7 ties them together. Over the
# partitions, their own grid below takes the place of these two layers.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 3.0

# M8 and M9 mesh under the bump array, at the layers' widest wire (2.0 um)
# and the spacing that the rules ask of it (1.0 um)
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays between M6 and M7, and between M7 and M8, stand
# closer than the cut spacing rule allows; the cut pitch widens them.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
# Same for V8, whose cut is wider.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ===========================================================================
# Partitions
# ===========================================================================

# The partitions' M5 straps are their supply pins; M6 straps over each
# partition drop onto them wherever they cross, and M7 straps lift them to
# the top's M8. The partitions draw nearly all of the current (six times
# 73 mW). The sign-off's drop analysis joins each partition's whole current
# to its pins along the one row through the partition's centre, so the
# current runs to that row through these M6 straps and their vias down to
# the pins. With the partitions' power alone on this floorplan, the drop at
# the partitions was 2.75% with M6 at 5.4 um, M7 at 10.8 um and M8/M9 at
# 1.6 um on 8.0 um over them (above the top's share of 1.5%); 2.00% with M6
# at 2.7 um; 1.64% with M7 at 5.4 um as well; and 1.29% with M8 and M9 at
# 2.0 um on 6.0 um too (runs/2026-12-21_top_ir.rst). Over the channels M6
# and M7 keep the top grid's pitch, which leaves their tracks to the
# channels' wires: at the same density there, global routing pushed wires
# from M6 down to M2 and M4 and overflowed 521 tracks in the central channel.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rqd_engine -halo {0 0 0 0}

add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 1.5

add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.078 0.078}
