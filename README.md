# Pinfish-CCU

Pinfish-CCU is the uniform constant cache of one GPU streaming multiprocessor. Each of the four
warp schedulers sends decoded constant loads (warp, bank slot, 32 lane offsets, active mask) to its
own quadrant partition, which finds the 32-byte lines the lanes touch, reads them from a 4 KB L0 and
drives every lane's word onto a 1,024-bit operand bus. A uniform load that hits returns in exactly
6 cycles. L0 misses go to a 32 KB L1 in the central partition, which refills over a 256-bit fill
port from the L2 crossbar. The top level decodes configuration packets, runs the launch preload
sequencer and registers the links between partitions. It is built in ASAP7 for 1.0 GHz, from
hand-written SystemVerilog, with OpenROAD-flow-scripts for synthesis and our own Tcl stages after it.

![Routed top level](runs/images/ccu_top_final.png)

The routed top level (run R07 in `runs/`): the four quadrant partitions in the corners, the
central partition between them, the top's configuration and fill logic in the west strip, and
the port buffers in the strips along the north and south edges.

## Status

The design is **not signed off**. The RTL is frozen (see below). Every level is routed to GDS and
has had a whole sign-off run. The quadrant partition ends **SIGNOFF PASS** (run R08); the central
partition (R08) and the top (R07) end SIGNOFF OPEN, with their misses in `signoff/pending`.
Figures come from runs R07 and R08 (`runs/r07_top_second_pass.rst`,
`runs/r08_partitions_second_pass.rst`):

- ccu_quadrant: R08, placement with the scripts of commit fbbe646, tree and global routing with
  those of 97507e5, ECO, final stage, views, GDS and sign-off with those of 05875b2.
- ccu_central: R08, placement to global routing with the scripts of fbbe646, ECO, final stage,
  views, GDS and sign-off with those of 05875b2.
- ccu_top: R07, on the partitions' views of R04 and R05: power grid to global routing at commit
  a1371a9, detailed routing with the stage script of de6607d, ECO, final stage, GDS and sign-off
  with the scripts of commit 3b63247. The top's flow has changed since (grid, clock tree, hold
  repair), so its stages would run again from the committed scripts.

| target | specification | measured | run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | quadrant +14.2 ps; central +10.6 ps; top +5.1 ps (TT +121.2, FF +170.7) | R08, R08, R07 sign-off |
| Hold at FF | 8 ps uncertainty | quadrant +14.3 ps; central +0.96 ps; top -28.7 ps (4 endpoints; -20.5 ps at SS; miss) | R08, R08, R07 sign-off |
| Flat timing across the hierarchy | same limits | setup -3.9 ps at SS on one top input path that the top's own run passes by 5.1 ps; hold -20.5 ps at SS and -28.7 ps at FF in both modes (miss); paths across the partitions' edges pass | R07 |
| Modes | func and shift | both timed at SS, TT and FF at every level | sign-off |
| Port budgets | requests 400 ps in, operands 450 ps out, configuration 500/550 ps, fill 550/550 ps | in the SDCs; sign-off's sdc check passes at every level | sign-off, CI |
| DRC and antenna | clean | no marker in the windows the deck ran on: quadrant 47 of 231, central 65 of 325 (R08), top 303 of 1,512 (R07); the router's rules clean and LVS passing at every level; antenna not judged by sign-off, since the ASAP7 kit has no antenna rules | R08, R07 sign-off |
| Vt mix | SLVT at most 35% of cells | quadrant 1.86%, central 0.41%, top 1.86% after routing | R08, R08, R07 |
| Partition outlines | 2:1 from 46% (quadrant) and 52% (central) | quadrant 203.040 x 101.520 um from 46.4%; central 248.400 x 124.200 um from 52.3%; die 416.016 x 356.400 um | R04 |
| Utilization after routing | none set | quadrant 54.1%, central 55.9% of the core (cells and macros, fill aside) | R08 sign-off |
| Channels | at most 10 um | 9.936, 9.616 and 9.544 um | R05 |
| Pin edges | quadrants 0, 1 north, 2, 3 south; fill and configuration west | checked by the floorplan check at every level | R04, CI |
| Routing layers | partitions M2 to M6; top to M7 with every third M7 track reserved; M8, M9 power | partitions M2 to M6; top M2 to M7, the reservation obstructed and no routed shape within spacing of a reserved track | R04, R07 |
| Static IR drop | 1.5% per partition + 1.0% top, per rail | quadrant 0.95%, central 1.02% of the worst rail; top 3.53% (VDD) and 2.94% (VSS) fed at the assumed bump array, at the middles of the partitions' supply pins (miss) | R08, R07 sign-off |
| Uniform L0 hit latency | at most 6 cycles | 6 | bench |
| Operand throughput | 512 bytes per cycle | 512 | bench |
| Spare cells | at most 4% of cell area, a kit within 20 um of every cell | quadrant 0.52%, 17.4 um; central 0.91%, but one repair buffer at 20.1 um (miss); top 2.77%, but 135 cells beyond 20 um, farthest 27.5 um (miss) | R08, R08, R07 |
| Clock | skew at port registers at most 50 ps, clock slew at most 60 ps | quadrant 44.5 ps and 49.1 ps; central 67.2 ps (miss) and 51.7 ps; top port-register skew 37.8 ps, one register at 92.3 ps slew (miss) | R08, R08, R07 sign-off |
| Scan | 44 chains flushed on the routed netlists | 44 of 44, each scan flop on exactly one chain | R07 |
| Size (estimate) | 23,000 / 19,500 / 10,000 cells | 35,618 / 24,300 logic cells after routing (53,298 / 37,599 placed with taps and repair); top 17,963 placed | R08, R07 |
| Power (workload, TT) | none set | quadrant 39.2 mW, central 67.9 mW, top 232.9 mW for the whole CCU (the partitions at their own runs' power) | R08, R07 sign-off |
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
  on chains; the shift flush passes on all 44 chains of the routed netlists (R07).
- The quadrant partition: SIGNOFF PASS, and its own layout checks pass (R08).
- Every level through clock tree, routing, extraction and GDS; the partitions' LEF and Liberty
  views at SS, TT and FF, each corner written in a session of its own from an SDC without
  set_driving_cell. At every level design, bench, coverage, mutants, size, structure, equiv, rtl,
  gatesim, crossings, placement, macros, grid, parasitics, corners, power, sdc and exceptions
  pass; routing, lvs and drc pass at every level (drc in the windows that the deck ran on), ir
  and slack at both partitions.
- Own checks, each seen to fail on a bad input: SLVT share, spare kits, channels, the M7
  reservation, the drop split, the floorplan and scan check, the four-state reset run and the
  scan flush. The flat timing and the clock report across the hierarchy ran on the routed top.

Open (each with its figure in `signoff/pending`):

- The central partition: port-register skew 67.2 ps at SS against 50 ps (132 of 1,559 port
  registers), and ten pins at up to 0.344 ns of slew against 0.32 ns, on logic nets whose drivers
  are SLVT already, so a stronger driver needs rerouting. One repair buffer lies 20.1 um from a
  spare kit (R08).
- The top (R07, on the partitions' earlier views): hold misses by up to 28.7 ps at FF (4
  endpoints; 9 at SS), on scan hops between spare flops of different far groups and one reset
  register; three clock-path repeaters over the slew limit and one register over the clock slew
  limit; 135 cells beyond 20 um of a spare kit. The flow changes of R08 aim at these (the tree
  builder's wire repair after the far registers are taken off, extra hold uncertainty at the
  far groups' registers, slew margin, kit reach) and have not yet been through a top run.
- The top's supply: fed at the assumed bump array, the static drop is 3.53% (VDD) and 2.94% (VSS)
  against the top's 1% share (R07). Sign-off feeds each partition's current into the middle of
  each of its M6 supply pins, so the stacks next to those points carry each pin's current. The
  grid of R08 (3.2 um M9 straps, stack cuts in columns of three) gave 2.27% and 2.10% in an own
  estimate with sign-off's layer resistances; the rest needs more M6 pins per partition.
- The top's `u_fill_request_link` registers the central partition's constant `fill_req_id[1]`,
  which leaves one register input untimed.
- The routed ECO repairs by Vt swaps only. Its rerouting path, for new cells, stops in the router
  (DRT-1231); routing again after each stop repeats the router's first three iterations over the
  whole block and left about 420 M1 and M2 spacing markers on the quadrant (R07); that path is
  not committed.
- Sizes are well above the plan's estimates (R01); the outlines were made from the measured area.
- The refill rate measured by the bench is 0.68 lines per cycle for the whole CCU; the quadrant
  works through one missing line of a late load at a time.
- Under fill back-pressure a load can wait several thousand cycles for the fill register of its
  bank; the interface sets no bound, and the central partition bounds the wait to two batches.
- `make signoff` has been run in parts only (each stage, each sign-off run and each check), not
  end to end from an empty build folder.

### RTL freeze

The RTL is frozen as of commit c75eb59, the last change being the reset of `opnd_last` and
`opnd_late`, which the four-state reset run found unknown after reset. From here on an RTL change
needs a reason from a report, a review or a failing test, named in its commit.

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
| `make STAGE-LEVEL` | one flow stage and those it needs: synth, floorplan, pdn, global, place, cts, grt, route, eco, final, gds; LEVEL one of ccu_quadrant, ccu_central, ccu_top |
| `make abstract-LEVEL` | a partition's LEF and its Liberty at SS, TT and FF, each corner in a session of its own |
| `bash scripts/run_reset_x.sh` | the four-state reset run of the top RTL in Icarus, and its fault |
| `bash scripts/run_scan_flush.sh` | a shift flush through all 44 chains of the routed netlists, and its fault |
| `bash scripts/run_flat_timing.sh` | flat timing of the top across the partitions' netlists and SPEFs in sta, both modes, SS setup and FF hold |
| `bash scripts/checks/run_layout_checks.sh LEVEL [DB]` | SLVT share, spare kits, channels, the M7 reservation and the drop split |
| `bash scripts/run_clock_report.sh LEVEL` | clock arrival, spread and skew at the registers, port registers and SRAMs of a level, or across the hierarchy with `flat` |

Each flow stage runs in a fresh OpenROAD session and leaves a database; a stage runs again when
the content of its inputs changes, not their dates. Detailed routing is pinned to 8 threads
(`ROUTE_THREADS`), so that its results repeat.
The routed ECO (`ECO_REPAIR`) repairs setup, and slew on nets over the limit, by swapping LVT
cells for their SLVT twins, with no rerouting (`swap`, the default); `1` also adds cells and
reroutes, and `0` keeps the routed database.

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
