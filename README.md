# Pinfish-CCU

Pinfish-CCU is the uniform constant cache of one GPU streaming multiprocessor. Each of the four
warp schedulers sends decoded constant loads (warp, bank slot, 32 lane offsets, active mask) to its
own quadrant partition, which finds the 32-byte lines the lanes touch, reads them from a 4 KB L0 and
drives every lane's word onto a 1,024-bit operand bus. A uniform load that hits returns in exactly
6 cycles. L0 misses go to a 32 KB L1 in the central partition, which refills over a 256-bit fill
port from the L2 crossbar. The top level decodes configuration packets, runs the launch preload
sequencer and registers the links between partitions. It is built in ASAP7 for 1.0 GHz, from
hand-written SystemVerilog, with OpenROAD-flow-scripts for synthesis and our own Tcl stages after it.

![Routed top level](runs/images/ccu_top_r09.png)

The routed top level (run R09 in `runs/`): the four quadrant partitions in the corners, the
central partition between them, the top's configuration and fill logic in the west strip, and
the port buffers in the strips along the north and south edges.

## Status

The design is **not signed off**. The RTL is frozen (see below). Every level is routed to GDS and
has had a whole sign-off run. The quadrant partition ends **SIGNOFF PASS** (run R08). The central
partition (R08) ends SIGNOFF OPEN. The top (R09) ends SIGNOFF FAIL: besides the misses it was run
with in `signoff/pending`, its port-register skew, one routing short and that short in LVS were
not yet listed; they are now. Figures come from runs R08 and R09
(`runs/r08_partitions_second_pass.rst`, `runs/r09_top_third_pass.rst`):

- ccu_quadrant: R08, placement with the scripts of commit fbbe646, tree and global routing with
  those of 97507e5, ECO, final stage, views, GDS and sign-off with those of 05875b2.
- ccu_central: R08, placement to global routing with the scripts of fbbe646, ECO, final stage,
  views, GDS and sign-off with those of 05875b2.
- ccu_top: R09, floorplan to GDS with the scripts of 05875b2, on the partitions' views before
  their last ECO round (one quadrant input register swapped to SLVT); GDS merge and sign-off on
  the final views.

| target | specification | measured | run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | quadrant +14.2 ps; central +10.6 ps; top +23.0 ps (TT +121.5, FF +171.9) | R08, R08, R09 sign-off |
| Hold at FF | 8 ps uncertainty | quadrant +14.3 ps; central +0.96 ps; top -4.5 ps (one endpoint, a scan hop into a far group; miss) | R08, R08, R09 sign-off |
| Flat timing across the hierarchy | same limits | setup +14.2 ps at SS; hold -15.0 ps at SS and -7.7 ps at FF in both modes (miss), the worst at FF on input ports into quadrant 0 that the top's own run passes | R09 |
| Modes | func and shift | both timed at SS, TT and FF at every level | sign-off |
| Port budgets | requests 400 ps in, operands 450 ps out, configuration 500/550 ps, fill 550/550 ps | in the SDCs; sign-off's sdc check passes at every level | sign-off, CI |
| DRC and antenna | clean | top: one M3 corner-spacing marker 0.5 um inside the central partition's edge, in the 303 of 1,512 windows the deck ran on (miss); partitions: no marker in the windows the deck ran on (quadrant 47 of 231, central 65 of 325); router's rules clean and LVS passing at both partitions; at the top one routing short on M3 that LVS also finds (miss); antenna not judged by sign-off, since the ASAP7 kit has no antenna rules | R08, R09 sign-off |
| Vt mix | SLVT at most 35% of cells | quadrant 1.86%, central 0.41%, top 0.88% after routing | R08, R08, R09 |
| Partition outlines | 2:1 from 46% (quadrant) and 52% (central) | quadrant 203.040 x 101.520 um from 46.4%; central 248.400 x 124.200 um from 52.3%; die 416.016 x 356.400 um | R04 |
| Utilization after routing | none set | quadrant 54.1%, central 55.9% of the core (cells and macros, fill aside) | R08 sign-off |
| Channels | at most 10 um | 9.936, 9.616 and 9.544 um | R05 |
| Pin edges | quadrants 0, 1 north, 2, 3 south; fill and configuration west | checked by the floorplan check at every level | R04, CI |
| Routing layers | partitions M2 to M6; top to M7 with every third M7 track reserved; M8, M9 power | partitions M2 to M6; top M2 to M7, the reservation obstructed and no routed shape within spacing of a reserved track | R04, R07 |
| Static IR drop | 1.5% per partition + 1.0% top, per rail | quadrant 0.95%, central 1.02% of the worst rail; top 2.22% (VDD) and 2.10% (VSS) fed at the assumed bump array, at the middles of the partitions' supply pins (miss) | R08, R09 sign-off |
| Uniform L0 hit latency | at most 6 cycles | 6 | bench |
| Operand throughput | 512 bytes per cycle | 512 | bench |
| Spare cells | at most 4% of cell area, a kit within 20 um of every cell | quadrant 0.52%, 17.4 um; central 0.91%, but one repair buffer at 20.1 um (miss); top 3.23%, but 356 cells beyond 20 um, farthest 22.9 um (miss) | R08, R08, R09 |
| Clock | skew at port registers at most 50 ps, clock slew at most 60 ps | quadrant 44.5 ps and 49.1 ps; central 67.2 ps (miss) and 51.7 ps; top 60.4 ps (miss) and 36.9 ps | R08, R08, R09 sign-off |
| Scan | 44 chains flushed on the routed netlists | 44 of 44, each of the 36,814 scan flops on exactly one chain | R09 |
| Size (estimate) | 23,000 / 19,500 / 10,000 cells | 35,618 / 24,300 logic cells after routing (53,298 / 37,599 placed with taps and repair); top 19,508 placed | R08, R09 |
| Power (workload, TT) | none set | quadrant 39.2 mW, central 67.9 mW, top 233.8 mW for the whole CCU (the partitions at their own runs' power) | R08, R09 sign-off |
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
- The top's electrical limits and clock slew pass, and its setup passes at every corner (R09).
- Every level through clock tree, routing, extraction and GDS; the partitions' LEF and Liberty
  views at SS, TT and FF, each corner written in a session of its own from an SDC without
  set_driving_cell. At every level design, bench, coverage, mutants, size, structure, equiv, rtl,
  gatesim, crossings, placement, macros, grid, parasitics, corners, power, sdc and exceptions
  pass; routing, lvs and drc pass at both partitions (drc in the windows that the deck ran on),
  ir and slack at both partitions.
- Own checks, each seen to fail on a bad input: SLVT share, spare kits, channels, the M7
  reservation, the drop split, the floorplan and scan check, the four-state reset run and the
  scan flush. The flat timing and the clock report across the hierarchy ran on the routed top.

Open (each with its figure in `signoff/pending`):

- The central partition: port-register skew 67.2 ps at SS against 50 ps (132 of 1,559 port
  registers), and ten pins at up to 0.344 ns of slew against 0.32 ns, on logic nets whose drivers
  are SLVT already, so a stronger driver needs rerouting. One repair buffer lies 20.1 um from a
  spare kit (R08).
- The top (R09): one M3 short between the top's net `_1009_` and the central partition's pin
  `central_rsp_data[161]`, which LVS finds too, and one M3 corner-spacing marker, both just
  inside the central partition's lower edge, where its LEF now gives its own shapes as
  obstructions; hold -4.5 ps at FF on one scan hop into a spare flop; port-register skew 60.4 ps
  at SS (3 of 480 port registers); 356 cells beyond 20 um of a spare kit. Fixing the short needs
  a rerouting ECO for one net, which the flow does not have yet.
- The top's supply: fed at the assumed bump array, the static drop is 2.22% (VDD) and 2.10% (VSS)
  against the top's 1% share (R09; R07: 3.53% and 2.94%). Sign-off feeds each partition's current
  into the middle of each of its M6 supply pins, over an M6 pin of 1.3 ohm per um, so the stacks
  next to those points carry each pin's current; the rest needs more M6 pins per partition.
- Flat timing: hold -15.0 ps at SS and -7.7 ps at FF in both modes, the worst at FF on input ports
  into quadrant 0 that the top's own run passes with the quadrant's timing view.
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
