#!/usr/bin/env python3
# Prints the [power] sources of signoff/ccu_top.toml.

# M9 STRAPS
# As flow/tcl/pdn_top.tcl draws them, VSS first in each pair.
M9_OFFSET = 13.52
M9_PITCH = 21.504
M9_PAIR_STEP = 1.728
DIE_WIDTH = 416.016

# BUMP ARRAY
# VDD and VSS bumps take turns on the strap pairs, so each rail has a bump
# every 43.008 um across and 54 um up. A 16 um pad meets its strap along
# 16 um, which five points on the strap's centre line stand for.
ROW_FIRST = 20.0
ROW_PITCH = 54.0
ROW_COUNT = 7
PAD_POINTS = (-8.0, -4.0, 0.0, 4.0, 8.0)


def strap_pairs():
    index = 0
    while M9_OFFSET + index * M9_PITCH + M9_PAIR_STEP + 0.8 <= DIE_WIDTH:
        vss_x = M9_OFFSET + index * M9_PITCH
        yield index, vss_x, vss_x + M9_PAIR_STEP
        index += 1


def bumps(net):
    for index, vss_x, vdd_x in strap_pairs():
        if net == "VDD" and index % 2 == 0:
            x = vdd_x
        elif net == "VSS" and index % 2 == 1:
            x = vss_x
        else:
            continue
        for row in range(ROW_COUNT):
            y = ROW_FIRST + row * ROW_PITCH
            yield ", ".join('["M9", %.3f, %.3f]' % (x, y + step) for step in PAD_POINTS)


for net in ("VDD", "VSS"):
    print("sources.%s = [" % net)
    print(",\n".join("  " + bump for bump in bumps(net)))
    print("]")
