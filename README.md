# Pinfish-CCU

Pinfish-CCU is the uniform constant cache of one GPU streaming multiprocessor. Each of the four
warp schedulers sends decoded constant loads (warp, bank slot, 32 lane offsets, active mask) to its
own quadrant partition, which finds the 32-byte lines the lanes touch, reads them from a 4 KB L0 and
drives every lane's word onto a 1,024-bit operand bus. A uniform load that hits returns in exactly
6 cycles. L0 misses go to a 32 KB L1 in the central partition, which refills over a 256-bit fill
port from the L2 crossbar. The top level decodes configuration packets, runs the launch preload
sequencer and registers the links between partitions. It is built in ASAP7 for 1.0 GHz, from
hand-written SystemVerilog, with OpenROAD-flow-scripts for synthesis and our own Tcl stages after it.

![Routed top level](runs/images/ccu_top_r23.png)

The routed top level (run R23 in `runs/`): the four quadrant partitions in the corners, the
central partition between them, the top's configuration and fill logic in the west strip, and
the port buffers in the strips along the north and south edges.

## Status

The base revision passes sign-off: `make signoff` (run R23, `runs/r23_closing_rounds.rst`)
from a clean clone of bbc04a5 ended **SIGNOFF PASS** at every level (quadrant 27 passed,
central 27, top 29) and passed every own script, 18 of 18 items, and a second call from a clean
clone of 02fba86 gave the same, with sign-off's record check comparing every level's figures
with `runs/signoff.csv` (28, 28 and 30 passed). Both calls reused the build folder: the partitions' stages up to the routed ECO come from run R22, built from an empty build
folder on scripts of the same content, their closing stage onward ran at 3593a1c, and the top
was built from its floorplan inside the call. A `make signoff` from an empty build folder has not
run on these scripts. Revision B is not built, so `make signoff` builds no ECO yet and the design
as specified, both revisions, is not signed off. The RTL is frozen (see below); three changes
since the freeze have their reasons in the table there. Commits after bbc04a5 change documents
and run records only.

- Partitions: `make eco-LEVEL` (`FLOW_THREADS=4`, `ROUTE_THREADS` 8) from an empty build folder
  (R22), then `make gds-LEVEL abstract-LEVEL` at 3593a1c (R23).
- Top and sign-off: `make signoff SIGNOFF_RECORD=1` (`THREADS=4`) from a clean clone of
  bbc04a5, which wrote `runs/signoff.csv` (R23).

| target | specification | measured | run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | quadrant +9.4 ps (TT +248.4, FF +320.2); central +30.4 ps (TT +271.1, FF +324.2); top +33.3 ps (TT +121.2, FF +166.6) | R23 sign-off |
| Hold at FF | 8 ps uncertainty | quadrant +14.5 ps at FF, +29.8 at TT, +32.1 at SS; central +10.4 ps at FF, +19.0 at TT, +16.9 at SS (R19 -45.6 ps at FF, miss); top +6.9 ps at FF, +16.6 at TT, +12.0 at SS | R23 sign-off |
| Flat timing across the hierarchy | same limits | func setup +9.3 ps at SS, hold +12.0 ps at SS and +6.8 ps at FF; shift setup +6,760.0 ps at SS, hold +6.8 ps at FF (R16 -22.8 ps, miss) | R23 |
| Modes | func and shift | both timed at SS, TT and FF at every level; shift mode leaves `scan_enable` free and times it against its 2,000 ps budget (quadrant shift setup +7,306.7 ps and hold +11.8 ps at FF over all 7,203 scan flops, worst at a spare flop's SE; central +7,152.4 ps and +8.4 ps at FF, worst at a queue flop's SE; top +6,804.0 ps at SS and +6.9 ps at FF; a clean build of e14b95d -5.3 ps at FF, miss) | R23 sign-off |
| Port budgets | requests 400 ps in, operands 450 ps out, configuration 500/550 ps, fill 550/550 ps | in the SDCs; sign-off's sdc check passes at every level | sign-off, CI |
| DRC and antenna | clean | no judged marker at any level in the windows the deck ran on (quadrant 47 of 231, central 65 of 325, top 303 of 1512; R19 35 and 52 M2.S.6 markers at the partitions' special-wire stubs, miss); router's rules clean and LVS passing at every level; antenna not judged by sign-off, since the ASAP7 kit has no antenna rules | R23 sign-off |
| Vt mix | SLVT at most 35% of cells | quadrant 1.65%, central 0.43%, top 0.90% of cells after routing | R23 |
| Partition outlines | 2:1 from 46% (quadrant) and 52% (central) | quadrant 203.040 x 101.520 um from 46.4%; central 248.400 x 124.200 um from 52.3%; die 416.016 x 356.400 um | R04 |
| Utilization after routing | none set | quadrant 54.1%, central 56.2%, top 78.3% of the core (cells and macros, fill aside) | R23 |
| Channels | at most 10 um | 9.936, 9.616 and 9.544 um | R05 |
| Pin edges | quadrants 0, 1 north, 2, 3 south; fill and configuration west | checked by the floorplan check at every level | R04, CI |
| Routing layers | partitions M2 to M6; top to M7 with every third M7 track reserved; M8, M9 power | partitions M2 to M6; top M2 to M7, the reservation obstructed and no routed shape within spacing of a reserved track | R04, R11 |
| Static IR drop | 1.5% per partition + 1.0% top, per rail | quadrant 0.78%, central 1.02% of the worst rail; top 0.90% (VDD) and 0.76% (VSS), passing the 1% share, fed at the assumed bump array | R23 sign-off |
| Uniform L0 hit latency | at most 6 cycles | 6 | bench |
| Operand throughput | 512 bytes per cycle | 512 | bench |
| Spare cells | at most 4% of cell area, a kit within 20 um of every cell | quadrant 0.52%, 17.3 um; central 0.97%, 18.4 um; top 3.79%, 18.9 um | R23 |
| Spare pins on M2 | every kit pin brought up through V1 to M2 in the base | quadrant 1,248 of 1,248 kit pins, central 1,600 of 1,600, top 2,752 of 2,752, with each gate output routed to the next kit member's input | R23 |
| L1 compare path | at least 50 ps of setup slack at SS, for revision B's change 1 | +101.3 ps at SS over the 96 endpoints reached from the four L1 tag macros, worst at a clock gate's enable (`scripts/run_compare_margin.sh`) | R23 |
| Clock | skew at port registers at most 50 ps, clock slew at most 60 ps | quadrant 38.6 ps at SS and 47.6 ps; central 45.5 ps at SS and 49.6 ps (R22 62.9 ps at one port register, miss); top 27.9 ps at SS and 40.5 ps | R23 sign-off |
| Data slew | at most 0.32 ns at every pin | quadrant worst 0.2945 ns at SS, 0.3057 at FF; central 0.3003 ns at SS, 0.293 at FF; top 0.2904 ns at SS, 0.2348 at TT, 0.2327 at FF (R20 0.3275 ns at FF, miss) | R23 sign-off |
| Scan | 44 chains flushed on the routed netlists | 44 of 44, each of the 36,838 scan flops on exactly one chain | R23 |
| Size (estimate) | 23,000 / 19,500 / 10,000 cells | 35,618 / 24,274 logic cells (sign-off's count, buffers and ties aside; 53,241 / 38,376 placed with taps and repair); top 4,884 logic cells, 19,072 placed | R23 |
| Power (workload, TT) | none set | quadrant 39.2 mW, central 67.9 mW, top 233.9 mW for the whole CCU | R23 sign-off |
| Bench on RTL | every run passes | 15 of 15 items at every level's run (12 runs, `contended_set` among them) | CI, sign-off |
| Mutants | 26 of 30, and 14 of 20 in control logic | pass at every level | CI |
| Coverage | 90% of lines and branches | passes at every level | CI |

Closed:

- Specification, interface and review table, with the second review's six cases decided and
  the model findings recorded (`doc/`).
- Both Murphi models pass, and seven variants that must fail do (`make model`).
- RTL of all three levels; the bench passes every run on it, mutants and coverage pass.
- Constraints by level and mode; sign-off's early check passes at every level.
- Scan: 8 chains per partition and 4 at the top (`scan_in[43:0]`, `scan_out[43:0]`), spare flops
  on chains; the shift flush passes on all 44 chains of the routed netlists (R23).
- Every level: **SIGNOFF PASS** in one `make signoff` from a clean clone (R23, 18 of 18
  items): quadrant 27 passed, central 27, top 29, with flat timing, the scan flush, the L1
  compare margin and every own check and fault script passing.
- The closing stage, the last stage that changes a level's routing, judges after each of its
  reroutes every item that a new wire can move (setup, hold at every corner with `scan_enable`
  free, data slew and capacitance, register clock-pin slew at TT, port-register offsets) and
  repairs in up to three routed rounds (3593a1c). The central partition's clock slew is 49.6 ps
  (R23; R22 62.9 ps at one port register, miss).
- The central partition's hold in shift mode at FF: the closing stage times `scan_enable`'s own
  paths with shift mode's minimum delay and puts a delay cell in front of each input under 4 ps
  (225fe0a); R23 reads +8.4 ps (a clean build of e14b95d read -5.3 ps).
- Spare kit pins on M2: every kit gate's output is routed to a tied input of the next kit member
  (1dffa84), so every kit pin reaches M2 through a V1 cut at every level (R20), and the DRC
  deck is clean there. The spare check fails a kit pin without a cut; its faults fail it.
- The central partition's hold after its routed ECO: the ECO's clock split now measures and
  places at the pins (1dffa84). In R19 it had moved an L1 data macro's clock pin onto a buffer
  100 um away, 136 ps later at FF; in R20 the whole reroute kept hold at +12.4 ps at FF.
- The L1 compare path keeps +101.3 ps of setup slack at SS for revision B's change 1, measured
  by `scripts/run_compare_margin.sh` on the R23 sign-off netlist and parasitics (96 endpoints of
  the four tag macros); the flow holds those endpoints to 50 ps (71787ca), and the check fails
  on 30-times parasitics (-7,947.5 ps on R23's).
- The L1 livelock of a set wanted by more lines than it has ways (5133422): the bench's
  `contended_set` run, which fails on the earlier RTL, passes at every level's run, and the
  specification states the owed retry and the batch order.
- Shift mode times `scan_enable` against its 2,000 ps budget at every level's constraints
  (71787ca); in R20 it reaches all 7,203 quadrant and 5,759 central scan flops.
- `make views` copies each level's SDC of both modes with the other views (71787ca).
- The interface and specification points on the top's two L1 banks, ignored packets, PRELOAD
  of count 0, when memory under a slot may change, late passes, STATUS bits 6:4 and the L1
  round trip (9 cycles), and what `make signoff` builds now (d71cc89).
- The top on the R23 partitions: **SIGNOFF PASS** (R23: 29 passed; setup +33.3 ps at SS, hold
  +6.9 ps at FF, port-register skew 27.9 ps, worst data slew 0.2904 ns at SS, shift timing of
  `scan_enable`), its levels check reads both partitions' passing runs, and its own layout
  and floorplan checks pass.
- The top's slew after the routed ECO's kit-reach move (R20: 0.3275 ns at FF on two loads of one
  net): the closing stage splits a net still over the limit with a new buffer where its route
  reaches the loads, reroutes it and judges it again (9ff19bf); in R21 that net's worst pin is
  0.1168 ns at SS and FF.
- Flat timing across the hierarchy on the R23 netlists (func setup +9.3 ps at SS, hold +12.0 ps
  at SS and +6.8 ps at FF; shift passes; R16 -22.8 ps), after the fill request FIFO let
  `fill_req_ready` select at the flops (ae3b5a0, proven equivalent) and the routed ECO's swaps
  took the input paths under 40 ps (c8fcff8).
- Hold repair moved to the tree stage: the central partition's global routing takes about 10
  minutes (R20; R12: about two hours).
- The top's supply: the static drop passes sign-off's 1% with the M8 feed bars over the
  partitions' pins (R11; R09 2.22%).
- The top's routing short beside the central partition is gone, LVS passes, and its electrical
  limits and clock slew pass (R11, R14).
- The top's hold (R15: +26.9 ps at SS, +13.1 ps at FF; R11 -4.8 ps at SS) and its untimed link
  register (the link takes a constant for `fill_req_id[1]`, 35c97d8).
- The top's port-register skew (R15: 43.7 ps at FF; R14 51.6 ps) and spare-kit reach (R15: 18.0 um;
  R14 26.5 um), by the routed ECO, which now judges port registers at SS and FF and moves repair
  cells into a kit's reach.
- Every level through clock tree, routing, extraction and GDS; the partitions' LEF and Liberty
  views at SS, TT and FF, each corner written in a session of its own from an SDC without
  set_driving_cell.
- Own checks, each seen to fail on a bad input: SLVT share, spare kits (with the kit pins' V1
  cuts on a routed database), channels, the M7 reservation, the drop split, the L1 compare
  margin (on 30-times parasitics), the floorplan and scan check, the four-state reset run, the
  scan flush and the fill port's equivalence proof.

Open:

- Hold repair before the closing stage does not time `scan_enable`'s own paths, since the
  functional constraints give the port no input delay; the closing stage repairs them on the
  routed database, and on the central partition that costs a whole reroute (3,762 s for the
  closing stage in R23).
- The routed ECO judges clock slew at SS against 70 ps, a loose stand-in for the 60 ps limit at
  TT (a pin read 72.6 ps at SS and 64.1 ps at TT in R22), and leaves what its own reroute makes
  to the closing stage, which judges at TT and needs a routed round to repair it.
- Two builds of the central partition from the same scripts are not the same layout: R22's
  closing stage read -19.6 ps on `spare_7_flop/SE`, where the sign-off run of a clean build of
  e14b95d read -5.3 ps, while R22's quadrant came out within 0.03% of R20's in cell area and
  wire length. The cause was not studied.
- The routed ECO still moves a repair buffer into a kit's reach along the line to the nearest
  kit, without judging the slew of its nets; the closing stage catches a net that goes over the
  limit (R20, R21), at the cost of a further detailed route of the top (45 minutes in R21). A
  double-width reroute of such a net was tried first and stopped with `DRT-0206` after 17
  router passes (R21).
- The top's routing stage has no guard against a large hold repair. A probe build on the first
  R18 central views met timing at the tree stage but collapsed in global routing (setup -3.2 ns
  on the router's estimate): 593 hold misses, 679 delay cells with no room near their nets, and
  4,940 cells moved in legalization, whose nets the incremental route sent around the central
  partition (3,075 congested tiles). On the final views the same stage put in 199 cells and
  went through. The cause of the difference was not studied (R18).
- `make signoff` takes about 6.5 hours from an empty build folder (R18, in two calls), most of
  it in the partitions' detailed routing and the central partition's whole reroutes; it has not
  run from an empty build folder on the current scripts. R23's call, with the partitions built,
  took about two hours, most of it in the top's build (3,940 s) and its sign-off run (3,262 s).
- Sizes are well above the plan's estimates (R01); the outlines were made from the measured area.
- The refill rate measured by the bench is 0.68 lines per cycle for the whole CCU; the quadrant
  works through one missing line of a late load at a time.
- Under fill back-pressure a load can wait several thousand cycles for the fill register of its
  bank. The interface sets no bound in cycles. The central partition bounds the wait to two
  batches of fills, and since 5133422 every demand fill ends with its launcher's retry before the
  bank starts another, so every lookup finishes while the L2 answers. The bench's
  `contended_set` run shows it on ten lines of one L1 set (before 5133422 no load of it
  finished).
- The launcher's debt is kept per bank, so while it stands misses to other sets of the bank
  wait too. The Murphi models leave the debt out, and their liveness check could not show the
  livelock it ends. The four-bank case of the livelock (`L1_BANKS` = 4 at the central
  partition's own ports) was run in a throwaway probe only, since the bench builds the top
  with two banks.
- Revision B is not built: no ECO script, patch, revision B database, sign-off configuration,
  spare-cell map or base-layer comparison exists yet. It is a row in `signoff/pending`.
- Two mutants of the central partition survive its mutants check, which passes. One, the reset
  value of the L1 victim pointers, cannot be seen at the ports: a set shows all four ways valid
  only after four fills, each of which wrote its pointer. The other puts one queue entry's retry
  into the batch being served instead of the forming one, which changes the order of fills in
  a bank but no documented outcome, and the bench has no check of that order.
- `make lint` fails on four Verilator warnings: `accept` in `rtl/top/ccu_top_fill_port.sv` is
  used without a declaration (an implicit one-bit net, which is what is meant) and three
  parameters of the package are unused.

### RTL freeze

The RTL is frozen as of commit c75eb59, the last change being the reset of `opnd_last` and
`opnd_late`, which the four-state reset run found unknown after reset. From here on an RTL change
needs a reason from a report, a review or a failing test, named in its commit.

Changes since the freeze:

| commit | change | reason |
|---|---|---|
| 35c97d8 | The top's fill request link takes a constant for `fill_req_id[1]` | Sign-off's constrained check on the top of R11: the two-bank central partition ties that output low, its timing view gives the pin no arc, and the link register behind it was untimed |
| ae3b5a0 | The top's fill request FIFO forms its next state for `fill_req_ready` low and high and lets the pin select at the flops; the FIFO behaves as before (`bash scripts/fill_port_equiv.sh`, a Yosys equivalence proof against the FIFO of 34f151b: 451 of 451 points proven; with `--fault`, a wrong pop term, 148 unproven) | Flat timing of R16, func mode at SS: -22.8 ps on the paths from `fill_req_ready` through 13 cells into the fill-port entries |
| 5133422 | After a demand fill is written, the L1 bank starts no other fill until the launcher's lookup has passed the compare stage again; the take gains one registered input | A livelock of an L1 set wanted by more lines than it has ways: ten lines of one set of bank 0 from four quadrants, with every fill answered, and no load finished (the bench's `contended_set` run, which fails on the earlier RTL) |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD and OpenSTA, Yosys with read_slang, OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform and fakeram macros, KLayout (GDS streaming), Verilator, Icarus Verilog
(the four-state reset run and the scan flush), Python 3, and for `make model` the Murphi model
checker rumur (Debian package `rumur`). CI installs the Debian packages it is missing.

## Use

The test command is `make ci` (CI runs it through `.ci/run`). It runs sign-off's lock, design,
bench, coverage and mutants checks at every level, the flow of the quadrant through placement
and the synthesis of the other levels, sign-off's early constraint check at every level, the
floorplan and scan check on the placed quadrant with its fault script, the SLVT and spare-kit
checks on it, the fault scripts of the layout checks, and the four-state reset run, and closes
with a `N passed, N failed` line. CI does not route: the routed results come from the runs in
`runs/`.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | every level to GDS, then the sign-off command on each level and our own checks, with one summary |
| `make views` | the hand-off views of every level under `build/views` (GDS, DEF, netlists, SPEF, database, SDC of both modes; LEF and Liberty at SS, TT and FF for the partitions) |
| `make bench` | sign-off's design and bench groups at every level |
| `make model` | both Murphi models and the variants that must fail (about 9 minutes) |
| `make lint` | Verilator lint of the whole RTL |
| `make pictures` | the layout pictures of `runs/images/` (needs ImageMagick's `convert`) |
| `make STAGE-LEVEL` | one flow stage and those it needs: synth, floorplan, pdn, global, place, cts, grt, route, eco, close, final, gds; LEVEL one of ccu_quadrant, ccu_central, ccu_top |
| `make abstract-LEVEL` | a partition's LEF and its Liberty at SS, TT and FF, each corner in a session of its own |
| `bash scripts/run_reset_x.sh` | the four-state reset run of the top RTL in Icarus, and its fault |
| `bash scripts/run_scan_flush.sh` | a shift flush through all 44 chains of the routed netlists, and its fault |
| `bash scripts/fill_port_equiv.sh [--fault] [REVISION]` | equivalence of the top's fill port with an earlier revision of it (Yosys), and its fault |
| `bash scripts/run_flat_timing.sh` | flat timing of the top across the partitions' netlists and SPEFs in sta, both modes, SS setup and FF hold |
| `bash scripts/checks/run_layout_checks.sh LEVEL [DB]` | SLVT share, spare kits (with the V1 cut of every kit pin on a routed database), channels, the M7 reservation and the drop split |
| `bash scripts/run_compare_margin.sh [--fault]` | setup slack at SS of every path from the central partition's L1 tag macros, at least 50 ps, on its sign-off netlist and parasitics; `--fault` runs it on 30-times parasitics, which must fail |
| `bash scripts/run_clock_report.sh LEVEL` | clock arrival, spread and skew at the registers, port registers and SRAMs of a level, or across the hierarchy with `flat` |

Each flow stage runs in a fresh OpenROAD session and leaves a database; a stage runs again when
the content of its inputs changes, not their dates. Detailed routing, the routed ECO and the
closing stage are pinned to 8 threads by default (`ROUTE_THREADS`; R20 ran them with 7 for each
partition, side by side), so that their results repeat on one machine (see the open list for
two builds that differed).
The routed ECO (`ECO_REPAIR`) first swaps LVT cells for their SLVT twins, which share outline and
pins, to repair setup, slew and late port registers without rerouting. Where misses are left
after the swaps (hold, slew, a late port register, a cell beyond a spare kit's reach), it adds or
moves cells and reroutes their nets and those of the cells beside them, with the old fillers put
back (`auto`, the default). `swap` stops after the swaps, `1` goes to the rerouting repair at
once, and `0` keeps the routed database. The closing stage after it is the last stage that
changes the routing. It loads SS, TT and FF, times `scan_enable` with shift mode's minimum
delay, and works in up to three routed rounds: each makes the wire-keeping Vt swaps (setup,
slew drivers, slow clock leaves, late port registers), judges setup, hold, data slew and
capacitance, register clock-pin slew at TT and the port registers, and puts in cells for what
is left (an HB delay cell for hold, a clock buffer for a slow leaf's far sinks, a buffer for
data slew) in the fill nearest their loads. A round's cells are routed together (the whole
level where `ECO_REROUTE` is `all`, as for the central partition), and the next round judges
a new extraction.

`flow/retired/spare_stubs.tcl` drew the spare kits' output stubs on the routed databases of R19
and earlier; the layout no longer needs it, since each kit output is now routed to the next kit
member. It stays in the tree outside the build and CI, and runs in the flow of commit a0d1ec2.

Results go to `build/`, which is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file: `common/` (package, SRAM wrappers), `quadrant/`, `central/`, `top/` |
| `tb/` | the top-level testbench, its reference model and L2 channel model; `tb/models/` holds our models of the fakeram macros |
| `tests/cases/` | directed cases that the bench reads |
| `model/` | Murphi models of the lookup pipeline and of the protocol messages |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | synthesis configuration, the Tcl stages (scan, floorplan, power grid, placement, spares, clock tree, routing, ECO, closing, extraction, views) and GDS streaming; `flow/retired/` holds scripts outside the build |
| `designs/`, `signoff/` | sign-off configuration; `signoff/*.limits.toml` are the specification's locked limits |
| `scripts/` | CI recipe and our own checks |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
