# STANDARD CELL GRID
# Rails and M5 and M6 straps serve the top's own rows in the strips,
# channels and side regions.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 0.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M8 AND M9 MESH
# Every third M7 track belongs to the SM dispatch buses, so supply stacks
# through M7 are single columns of the default vias (32 nm of M7) on free
# tracks. The M5 and M9 pitches are whole multiples of three M7 tracks, and
# their offsets put every stack on a free one, which the reservation step
# checks.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.128 -pitch 21.504 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.128 -pitch 21.504 -offset 2.0
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -fixed_vias {VIA56 VIA67 VIA78}

# PARTITIONS
# Each partition's M6 supply pins join the M9 straps through stacked vias.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ccu_quadrant ccu_central}
add_pdn_connect -grid partitions -layers {M6 M9} -max_columns 1 -fixed_vias {VIA67 VIA78 VIA89}
