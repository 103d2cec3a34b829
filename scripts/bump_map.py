#!/usr/bin/env python3
# Prints the [power] sources of signoff/ccu_top.toml.

# M9 STRAPS
# As flow/tcl/pdn_top.tcl draws them, VSS first in each pair.
M9_OFFSET = 13.424
M9_PITCH = 21.504
M9_PAIR_STEP = 1.728
DIE_WIDTH = 416.016

# BUMP ARRAY
# One bump over each strap pair in each row, VDD and VSS in a checkerboard,
# so each rail has a bump every 43.008 um across and 112 um up in a column,
# and both rails reach every strap pair. The first and last rows lie over
# the port strips. A 12 um pad meets its strap along 12 um, which five
# points on the strap's centre line stand for.
ROW_FIRST = 10.0
ROW_PITCH = 56.0
ROW_COUNT = 7
PAD_POINTS = (-6.0, -3.0, 0.0, 3.0, 6.0)


def strap_pairs():
    index = 0
    while M9_OFFSET + index * M9_PITCH + M9_PAIR_STEP + 0.8 <= DIE_WIDTH:
        vss_x = M9_OFFSET + index * M9_PITCH
        yield index, vss_x, vss_x + M9_PAIR_STEP
        index += 1


def bumps(net):
    for index, vss_x, vdd_x in strap_pairs():
        for row in range(ROW_COUNT):
            if (index + row) % 2 == 0:
                if net != "VDD":
                    continue
                x = vdd_x
            else:
                if net != "VSS":
                    continue
                x = vss_x
            y = ROW_FIRST + row * ROW_PITCH
            yield ", ".join('["M9", %.3f, %.3f]' % (x, y + step) for step in PAD_POINTS)


for net in ("VDD", "VSS"):
    print("sources.%s = [" % net)
    print(",\n".join("  " + bump for bump in bumps(net)))
    print("]")
