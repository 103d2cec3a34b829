# Pinfish-CCU

Pinfish-CCU is the uniform constant cache of one GPU streaming multiprocessor. Each of the four
warp schedulers sends decoded constant loads (warp, bank slot, 32 lane offsets, active mask) to its
own quadrant partition, which finds the 32-byte lines the lanes touch, reads them from a 4 KB L0 and
drives every lane's word onto a 1,024-bit operand bus. A uniform load that hits returns in exactly
6 cycles. L0 misses go to a 32 KB L1 in the central partition, which refills over a 256-bit fill
port from the L2 crossbar. The top level decodes configuration packets, runs the launch preload
sequencer and registers the links between partitions. It is built in ASAP7 for 1.0 GHz, from
hand-written SystemVerilog, with OpenROAD-flow-scripts for synthesis and our own Tcl stages after it.

![Routed top level](runs/images/ccu_top_r18.png)

The routed top level (run R18 in `runs/`): the four quadrant partitions in the corners, the
central partition between them, the top's configuration and fill logic in the west strip, and
the port buffers in the strips along the north and south edges.

## Status

The design is **not signed off**. The RTL is frozen (see below); one change since the freeze,
the fill request FIFO of the top (ae3b5a0), has the flat timing of R16 as its reason. In run R18
`make signoff` rebuilt every level from an empty build folder to GDS and completed end to end for
the first time, with the scripts of 30dc0eb: 13 of its 15 items pass. The quadrant ends
**SIGNOFF PASS**. The central partition ends **SIGNOFF FAIL** on two small misses that its ECO's
whole reroute left: port-register skew 55.1 ps at FF against 50 ps, and one pin at 0.3201 ns
against 0.32 ns of slew. The top ends **SIGNOFF FAIL** on levels alone, which reads the central
partition's run; every other check of the top passes. These three items stand in
`signoff/pending`. Flat timing across the hierarchy, the scan flush and every own check pass.
Figures come from run R18 (`runs/r18_rebuild_on_new_machine.rst`):

- Every level: `make signoff SIGNOFF_RECORD=1` from an empty build folder, synthesis to routing
  of the partitions with the scripts of a6147b3, everything after with those of 30dc0eb (the
  quadrant's ECO database is the same file under both), the top from synthesis at 30dc0eb.

| target | specification | measured | run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | quadrant +4.3 ps; central +2.1 ps; top +37.8 ps (TT +134.1, FF +187.8; R17 +57.3) | R18 sign-off |
| Hold at FF | 8 ps uncertainty | quadrant +16.0 ps; central +6.1 ps at FF, +25.1 ps at SS (first R18 build: -1.1 ps at SS, miss); top +6.2 ps at FF, +5.3 ps at SS (R11: -4.8 ps at SS) | R18 sign-off |
| Flat timing across the hierarchy | same limits | setup +4.3 ps at SS in func mode (R17 +9.3 ps; R16 -22.8 ps, miss), hold +5.2 ps at SS and +6.0 ps at FF; shift mode passes | R18 |
| Modes | func and shift | both timed at SS, TT and FF at every level | sign-off |
| Port budgets | requests 400 ps in, operands 450 ps out, configuration 500/550 ps, fill 550/550 ps | in the SDCs; sign-off's sdc check passes at every level | sign-off, CI |
| DRC and antenna | clean | top: no judged marker in the windows the deck ran on (303 of 1512), routing and LVS clean (R18, R17, R15; R09: one short and one marker; R10: a supply short and via-enclosure markers of the new grid, fixed); partitions: no judged marker in the windows the deck ran on (quadrant 47 of 231, central 65 of 325, R18); router's rules clean and LVS passing at every level; antenna not judged by sign-off, since the ASAP7 kit has no antenna rules | R18 sign-off |
| Vt mix | SLVT at most 35% of cells | quadrant 1.74%, central 0.42%, top 0.55% after routing | R18 |
| Partition outlines | 2:1 from 46% (quadrant) and 52% (central) | quadrant 203.040 x 101.520 um from 46.4%; central 248.400 x 124.200 um from 52.3%; die 416.016 x 356.400 um | R04 |
| Utilization after routing | none set | quadrant 54.1%, central 56.0%, top 78.3% of the core (cells and macros, fill aside) | R18 sign-off |
| Channels | at most 10 um | 9.936, 9.616 and 9.544 um | R05 |
| Pin edges | quadrants 0, 1 north, 2, 3 south; fill and configuration west | checked by the floorplan check at every level | R04, CI |
| Routing layers | partitions M2 to M6; top to M7 with every third M7 track reserved; M8, M9 power | partitions M2 to M6; top M2 to M7, the reservation obstructed and no routed shape within spacing of a reserved track | R04, R11 |
| Static IR drop | 1.5% per partition + 1.0% top, per rail | quadrant 0.96%, central 1.02% of the worst rail; top 0.90% (VDD) and 0.76% (VSS), passing the 1% share (R09 2.22% and 2.10%), fed at the assumed bump array | R18 sign-off |
| Uniform L0 hit latency | at most 6 cycles | 6 | bench |
| Operand throughput | 512 bytes per cycle | 512 | bench |
| Spare cells | at most 4% of cell area, a kit within 20 um of every cell | quadrant 0.52%, 17.3 um; central 0.90%, 17.9 um; top 3.86%, 18.1 um (R14: 26.5 um, miss) | R18 |
| Clock | skew at port registers at most 50 ps, clock slew at most 60 ps | quadrant 34.0 ps (worst corner) and 48.1 ps; central 55.1 ps at FF (miss; R16 48.6 ps) and 51.5 ps; top 26.0 ps at SS, 8.1 ps at FF (R14: 51.6 ps at FF, miss) and 48.1 ps | R18 sign-off |
| Scan | 44 chains flushed on the routed netlists | 44 of 44, each of the 36,825 scan flops on exactly one chain | R18 |
| Size (estimate) | 23,000 / 19,500 / 10,000 cells | 35,618 / 24,300 logic cells after routing (53,298 / 37,599 placed with taps and repair); top 20,304 placed | R08, R11 |
| Power (workload, TT) | none set | quadrant 39.2 mW, central 67.9 mW, top 234.0 mW for the whole CCU | R18 sign-off |
| Bench on RTL | every run passes | 13 of 13 items at every level's run | CI, sign-off |
| Mutants | 26 of 30, and 14 of 20 in control logic | pass at every level | CI |
| Coverage | 90% of lines and branches | passes at every level | CI |

Closed:

- Specification, interface and review table, with the second review's six cases decided and
  the model findings recorded (`doc/`).
- Both Murphi models pass, and seven variants that must fail do (`make model`).
- RTL of all three levels; the bench passes every run on it, mutants and coverage pass.
- Constraints by level and mode; sign-off's early check passes at every level.
- Scan: 8 chains per partition and 4 at the top (`scan_in[43:0]`, `scan_out[43:0]`), spare flops
  on chains; the shift flush passes on all 44 chains of the routed netlists (R11).
- The quadrant partition: SIGNOFF PASS, rebuilt from an empty build folder by `make signoff`
  (R18, 27 passed; R13 before it), and its own layout and floorplan checks pass.
- The central partition's hold after its whole reroute (R18: +25.1 ps at SS, +6.1 ps at FF; the
  first R18 build -1.1 ps at SS), by 12 ps of hold and 10% of slew kept in hand before the
  reroute, and the closing stage's slew round (30dc0eb). Its own layout and floorplan checks pass.
- The central partition's hold and slew (R15: hold +27.7 ps at SS and +6.6 ps at FF, no slew miss;
  R13 -0.37 ps and 0.3295 ns), by the routed ECO's hold buffer and slew buffers and a whole
  reroute on the guides, which the router closed in nine passes where rerouting the changed nets
  alone stopped with DRT-1231. Its own layout checks pass.
- The top rebuilt on the R18 partitions: every check of its whole run passes but levels (see
  the open list), setup +37.8 ps at SS, hold +5.3 ps at SS and +6.2 ps at FF, port-register skew
  26.0 ps. Its own layout and floorplan checks pass, and the scan flush passes on all 44 chains
  (R18; R17 on the earlier partitions).
- `make signoff` end to end from an empty build folder (R18): 13 of 15 items pass, the misses
  being the central partition's and the top's sign-off verdicts.
- Flat timing across the hierarchy (R18: setup +4.3 ps at SS, hold +5.2 ps at SS and +6.0 ps
  at FF, both modes; R17 +9.3 ps; R16 -22.8 ps), after the fill request FIFO let `fill_req_ready` select at the flops (ae3b5a0,
  proven equivalent) and the routed ECO's swaps took the input paths under 40 ps (c8fcff8).
- Hold repair moved to the tree stage: the central partition's global routing took 15 minutes
  (R12: about two hours).
- The top's supply: the static drop passes sign-off's 1% with the M8 feed bars over the
  partitions' pins (R11; R09 2.22%).
- The top's routing short beside the central partition is gone, LVS passes, and its electrical
  limits and clock slew pass (R11, R14).
- The top's hold (R15: +26.9 ps at SS, +13.1 ps at FF; R11 -4.8 ps at SS) and its untimed link
  register (the link takes a constant for `fill_req_id[1]`, 35c97d8).
- The top's port-register skew (R15: 43.7 ps at FF; R14 51.6 ps) and spare-kit reach (R15: 18.0 um;
  R14 26.5 um), by the routed ECO, which now judges port registers at SS and FF and moves repair
  cells into a kit's reach. Its rerouting repair routed the top clean in one pass of the router.
- Every level through clock tree, routing, extraction and GDS; the partitions' LEF and Liberty
  views at SS, TT and FF, each corner written in a session of its own from an SDC without
  set_driving_cell.
- Own checks, each seen to fail on a bad input: SLVT share, spare kits, channels, the M7
  reservation, the drop split, the floorplan and scan check, the four-state reset run, the
  scan flush and the fill port's equivalence proof.

Open:

- The central partition (R18) misses two limits after its ECO's whole reroute: port-register skew
  55.1 ps at FF (3 of 1,559 port registers, limit 50 ps; R16 48.6 ps) and one pin at 0.3201 ns of
  slew (limit 0.32 ns). The closing stage's SLVT swap of the late registers' leaf broke setup
  (-1.9 ps), and the slow pin's driver has no LVT twin. Both are rows in `signoff/pending`. Each
  whole reroute moves these figures by a few ps, so the repair after it must not depend on one
  more reroute.
- The top's levels check fails while the central partition's run fails (R18). It is a row in
  `signoff/pending`, and clears once the central partition passes.
- The top's routing stage has no guard against a large hold repair. A probe build on the first
  R18 central views met timing at the tree stage but collapsed in global routing (setup -3.2 ns
  on the router's estimate): 593 hold misses, 679 delay cells with no room near their nets, and
  4,940 cells moved in legalization, whose nets the incremental route sent around the central
  partition (3,075 congested tiles). On the final views the same stage put in 199 cells and
  went through. The cause of the difference was not studied (R18).
- `make signoff` takes about 6.5 hours from an empty build folder (R18, in two calls), most of
  it in the partitions' detailed routing and the central partition's whole reroute.
- Sizes are well above the plan's estimates (R01); the outlines were made from the measured area.
- The refill rate measured by the bench is 0.68 lines per cycle for the whole CCU; the quadrant
  works through one missing line of a late load at a time.
- Under fill back-pressure a load can wait several thousand cycles for the fill register of its
  bank; the interface sets no bound, and the central partition bounds the wait to two batches.

### RTL freeze

The RTL is frozen as of commit c75eb59, the last change being the reset of `opnd_last` and
`opnd_late`, which the four-state reset run found unknown after reset. From here on an RTL change
needs a reason from a report, a review or a failing test, named in its commit.

Changes since the freeze:

| commit | change | reason |
|---|---|---|
| 35c97d8 | The top's fill request link takes a constant for `fill_req_id[1]` | Sign-off's constrained check on the top of R11: the two-bank central partition ties that output low, its timing view gives the pin no arc, and the link register behind it was untimed |
| ae3b5a0 | The top's fill request FIFO forms its next state for `fill_req_ready` low and high and lets the pin select at the flops; the FIFO behaves as before (`bash scripts/fill_port_equiv.sh`, a Yosys equivalence proof against the FIFO of 34f151b: 451 of 451 points proven; with `--fault`, a wrong pop term, 148 unproven) | Flat timing of R16, func mode at SS: -22.8 ps on the paths from `fill_req_ready` through 13 cells into the fill-port entries |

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
| `make views` | the hand-off views of every level under `build/views` (GDS, DEF, netlists, SPEF, database; LEF and Liberty at SS, TT and FF for the partitions) |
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
| `bash scripts/checks/run_layout_checks.sh LEVEL [DB]` | SLVT share, spare kits, channels, the M7 reservation and the drop split |
| `bash scripts/run_clock_report.sh LEVEL` | clock arrival, spread and skew at the registers, port registers and SRAMs of a level, or across the hierarchy with `flat` |

Each flow stage runs in a fresh OpenROAD session and leaves a database; a stage runs again when
the content of its inputs changes, not their dates. Detailed routing is pinned to 8 threads
(`ROUTE_THREADS`), so that its results repeat.
The routed ECO (`ECO_REPAIR`) first swaps LVT cells for their SLVT twins, which share outline and
pins, to repair setup, slew and late port registers without rerouting. Where misses are left
after the swaps (hold, slew, a late port register, a cell beyond a spare kit's reach), it adds or
moves cells and reroutes their nets and those of the cells beside them, with the old fillers put
back (`auto`, the default). `swap` stops after the swaps, `1` goes to the rerouting repair at
once, and `0` keeps the routed database.

Results go to `build/`, which is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file: `common/` (package, SRAM wrappers), `quadrant/`, `central/`, `top/` |
| `tb/` | the top-level testbench, its reference model and L2 channel model; `tb/models/` holds our models of the fakeram macros |
| `tests/cases/` | directed cases that the bench reads |
| `model/` | Murphi models of the lookup pipeline and of the protocol messages |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | synthesis configuration, the Tcl stages (scan, floorplan, power grid, placement, spares, clock tree, routing, ECO, extraction, views) and GDS streaming |
| `designs/`, `signoff/` | sign-off configuration; `signoff/*.limits.toml` are the specification's locked limits |
| `scripts/` | CI recipe and our own checks |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
