============================
R14: the top on the R13 views
============================

The top was built from synthesis in a work tree of commit 5c502bc, on the
partitions' R13 views, with the partitions' build folders copied in and
their tree stamps held (``make -o``), since 2d3c9d0 changed the tree
stage's file after the partitions' tree had run. Its sign-off run used the
configuration of d8ffa19. The partitions were not rebuilt.

What changed
============

- The fill request link takes a constant for ``fill_req_id[1]`` (35c97d8),
  which R11's constrained check found untimed. The sign-off configuration
  now allows ``fill_req_id[1]`` as a constant output in place of the static
  crossing that R11 listed for the pin.
- The tree takes delay buffers off partition and far-group chains that come
  out later than the registers by more than half a stage, one buffer a pass.
- Hold is repaired at the tree stage with the global-route margins, as in
  R13, and the routed ECO swaps the clock paths of late port registers.

The tree's log::

   CTS ccu_top: late chains pass 0, 2 delay buffers taken out
   CTS ccu_top: late chains pass 9, 1 delay buffers taken out
   CTS ccu_top: port registers round 0, 0 of 477 outside the window (30 ps) around the mean of 715.8 ps, 0 more than 50 ps (worst 23.0 ps)

The trim ran all ten passes and took out 11 buffers. Far groups 5 to 32 still
end 60 to 130 ps after the top's registers on the estimate (for example
``clkbuf_far_group_28 at 880.4 ps``), because most of their delay is in the
chain that they share, which the trim does not touch. No port register lies
in those groups now, and the hold repair covers them with its extra
uncertainty.

Routing and ECO
===============

Global routing left 2 congested tiles, and detailed routing took 5,018 s
with 8 threads (R11: 2,009 s). From 5,583 violations after the first
iteration it fell below 200 by the tenth and then stayed between 138 and
230, most of them M5 spacing, until the last iteration (the 21st) cleared
them::

   ROUTE ccu_top: 0 router violations

The routed ECO::

   TIMING ccu_top eco before ss setup WNS -28.6 ps, hold WNS 43.8 ps
   CLOCK ccu_top eco before: 3 port registers more than 40 ps after the mean and 0 before it (worst 41.3 ps)
   ECO ccu_top: 54 cells swapped between LVT and SLVT, no rerouting
   TIMING ccu_top eco after ss setup WNS 5.2 ps, hold WNS 43.8 ps
   TIMING ccu_top eco after ff setup WNS 158.4 ps, hold WNS 13.0 ps
   CLOCK ccu_top eco after: 0 port registers more than 40 ps after the mean and 0 before it (worst -30.8 ps)

The top's stages took about 2 hours 20 minutes, 84 minutes of it in
detailed routing.

Sign-off
========

Whole run, recorded, in the work tree of 5c502bc with the configuration of
d8ffa19 and a pending list without R11's top rows. Slack, electrical,
constrained, crossings, structure, the IR drop, LVS, the bench, mutants and
coverage pass. Slack at the top, from the run's reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +3.6 / +108.8 / +161.8 ps
     - +43.7 / +26.3 / +13.0 ps
   * - shift
     - +7,468.9 / +7,617.1 / +7,694.4 ps
     - +43.7 / +26.3 / +13.0 ps

The run ends::

   SIGNOFF FAIL ccu_top (not signed off): 27 passed; failed: clocks; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

It is FAIL rather than OPEN because its pending list had no row for the
port-register skew at FF, which was written while the run went on; the
row now stands in ``signoff/pending``. Levels is open while the central
partition is OPEN. The DRC deck ran on 303 of 1,512 windows with no judged
marker, and the static drop is 0.90% (VDD) and 0.76% (VSS), within the
top's 1% share. The own drop-split check was not run on R14.

The one timing miss is port-register skew at FF::

   fail port_skew/func/FF/clk: 0.051578 ns (at most 0.05), u_fill_port.entry_valid_q[1]$_SDFF_PN0_/CLK at 0.4415, mean 0.3899; 5 of 477 port registers over

The routed ECO judged the port registers by their arrival at the slow
corner, where they pass; at FF five of them are 1.6 ps over.

Own checks on this run: the SLVT share is 1.59% of cells, the channels and
the M7 reservation pass, and the floorplan check passes. The spare-kit
check fails: kits are 3.52% of cell area, but three cells lie beyond 20 um
of a whole kit (``wire12800`` at 26.5 um, ``hold9011``, ``hold9092``), all
put in by repair at global routing, after the kits. The scan flush passes
on all 44 chains (36,818 scan flops, each on exactly one chain), and its
fault run fails the chains concerned.

Flat timing across the hierarchy (our own script in sta, on the three sign-off
runs' netlists and parasitics, each copy's SPEF by its instance path) passes
in both modes for the first time (R09: hold -15.0 ps at SS and -7.7 ps at
FF)::

   PASS func SS setup: WNS +2.3 ps
   PASS func SS hold: WNS +21.9 ps
   PASS func FF hold: WNS +5.3 ps
   PASS flat_timing: 2 modes at SS and FF

.. image:: images/ccu_top_r14.png
