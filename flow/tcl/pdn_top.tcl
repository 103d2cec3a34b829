# STANDARD CELL GRID
# Rails and M5 and M6 straps serve the top's own rows in the strips,
# channels and side regions.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The first M5 strap stands 1.04 um in from the west edge: at 0.08 um its M4
# via pads broke the end-of-line keep-out of the west-edge port pins (R05).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 1.04
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M8 AND M9 MESH
# Every third M7 track belongs to the SM dispatch buses, so supply stacks
# through M7 are single columns on free tracks. The M5 and M9 pitches are
# whole multiples of three M7 tracks, and their offsets put every stack on
# a free one, which the reservation step checks.
#
# The stacks from M5 land on M8 in the gaps between the M6 strap pairs,
# so they never touch an M6 strap of the other net (in R05 that cut off
# every VSS stack in the middle band). Both M8 sets repeat every five M6
# periods (27 um). The narrow set also puts a pair in each 4.46 um port
# strip, at least 1.6 um from the quadrants, since pdngen cuts straps that
# come closer to a partition.
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 0.2 -pitch 27.0 -offset 1.76
add_pdn_stripe -grid core -layer M8 -width 1.3 -spacing 0.3 -pitch 27.0 -offset 13.405

# Each partition takes its current at the middle of its M6 pins, so an M9
# pair passes within 2.1 um of the middle of every partition. The straps'
# edges keep the M7 grid's phase, which puts the split cuts below on free
# tracks. At 1.6 um the straps held eight split cuts a stack and the drop
# at the partitions was 3.53% (R07); at 3.2 um they hold sixteen, and the
# strap beside each middle covers it closely enough for the M6 pin's
# current to spread over them.
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 0.064 -pitch 21.504 -offset 12.688
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
# V6 cuts must stand 45 nm apart (80 nm pitch) and an M6 pad may be at most
# 640 nm tall, so the stacks are six cuts high.
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows 6 -cut_pitch {0.08 0.08} \
  -fixed_vias {VIA56 VIA67 VIA78}

# PARTITIONS
# Each partition's M6 supply pins join the M9 straps through stacked vias.
# The V6 and V7 cuts are split into single vias on every third M7 track,
# all of them free, eight under each strap: one column of three cuts, as in
# R06, was 7.6 ohm a stack and set most of the drop at the partitions. The
# 100 nm pitch keeps the V8 cuts apart (40 nm wide, 57 nm apart).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ccu_quadrant ccu_central}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.1 0.1} -split_cuts {M7 0.192} \
  -fixed_vias {VIA67 VIA78 VIA89}

# M8 over the partitions is a bar beside each M6 pin, laid by
# pdn_stacks.tcl after pdngen; the bars replace the 1.2 um straps in the
# gaps, which left the middles' current to a single M9 strap.
