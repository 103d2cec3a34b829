# Pinfish-CCU

Pinfish-CCU is the uniform constant cache of one GPU streaming multiprocessor. Each of the four
warp schedulers sends decoded constant loads (warp, bank slot, 32 lane offsets, active mask) to its
own quadrant partition, which finds the 32-byte lines the lanes touch, reads them from a 4 KB L0 and
drives every lane's word onto a 1,024-bit operand bus. A uniform load that hits returns in exactly
6 cycles. L0 misses go to a 32 KB L1 in the central partition, which refills over a 256-bit fill
port from the L2 crossbar. The top level decodes configuration packets, runs the launch preload
sequencer and registers the links between partitions. It is built in ASAP7 for 1.0 GHz, from
hand-written SystemVerilog, with OpenROAD-flow-scripts for synthesis and our own Tcl stages after it.

![Routed quadrant partition](runs/images/ccu_quadrant_final.png)

The routed quadrant partition (run R04 in `runs/`): the L0 tag and data macros on the south edge,
scheduler and operand pins along the north edge, the L1 link pins in the middle of the south edge.

## Status

The design is **not signed off**. The RTL is frozen (see below). Both partitions are routed to
GDS and have had a whole sign-off run, each ending SIGNOFF OPEN with the misses in
`signoff/pending`; the top level is placed, clocked and globally routed but not yet detail-routed,
so it has no whole run. Figures come from run R04 (`runs/r04_first_pass.rst`): the partitions'
stages up to global routing ran at commit 66bfb80, their detailed routing with the stage script of
commit 0cc4c87, and their ECO, extraction, GDS, views and sign-off runs at commit d888e50 (later
changes to the shared stage scripts are guarded to the top); the top's stages ran at commit
b1d341d.

| target | specification | measured | run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | quadrant -23.1 ps (18 endpoints, TNS -143.9 ps, miss); central +14.4 ps; top not routed | R04 sign-off |
| Hold at FF | 8 ps uncertainty | quadrant -5.6 ps (3 endpoints, miss); central -8.8 ps (6 endpoints, miss); top not routed | R04 sign-off |
| Modes | func and shift | both timed at SS, TT and FF at every routed level | R04 sign-off |
| Port budgets | requests 400 ps in, operands 450 ps out, configuration 500/550 ps, fill 550/550 ps | in the SDCs; sign-off's sdc check passes at both partitions | R04, CI |
| DRC and antenna | clean | DRC clean at both partitions (KLayout deck and the router's rules); antenna not judged by sign-off, since the ASAP7 kit has no antenna rules (the router's own check finds 0) | R04 sign-off |
| Vt mix | SLVT at most 35% of cells | 0.52% quadrant, 0.30% central after routing; 0.95% top after the tree | R04 |
| Partition outlines | 2:1 from 46% (quadrant) and 52% (central) | quadrant 203.040 x 101.520 um from 46.4%; central 248.400 x 124.200 um from 52.3%; die 416.016 x 356.400 um | R04 |
| Utilization after routing | none set | quadrant 52.6%, central 54.6% of the core (cells and macros, fill aside) | R04 sign-off |
| Channels | at most 10 um | 9.936, 9.616 and 9.544 um | R04 |
| Pin edges | quadrants 0, 1 north, 2, 3 south; fill and configuration west | checked by the floorplan check at every level | R04, CI |
| Routing layers | partitions M2 to M6; top to M7 with every third M7 track reserved; M8, M9 power | partitions M2 to M6 (checked); the top's reservation is built and its supply vias checked against it | R04 |
| Static IR drop | 1.5% per partition + 1.0% top, per rail | quadrant 0.92%, central 1.02% of the worst rail; top not measured | R04 sign-off |
| Uniform L0 hit latency | at most 6 cycles | 6 | bench |
| Operand throughput | 512 bytes per cycle | 512 | bench |
| Spare cells | at most 4% of cell area, a kit within 20 um of every cell | quadrant 0.54%, 17.3 um; central 0.99%, 19.4 um (routed); top 3.05%, but 12 tree buffers beyond 20 um, farthest 30.9 um (after the tree, miss) | R04 |
| Clock | skew at port registers at most 50 ps, clock slew at most 60 ps | quadrant 46 ps, one register at 63.4 ps slew (miss); central 92.6 ps and 154.7 ps (miss) | R04 sign-off |
| Size (estimate) | 23,000 / 19,500 / 10,000 cells | 35,618 / 24,300 logic cells after routing (50,265 / 33,834 placed with taps and repair); top 12,654 placed | R04 |
| Power (workload, TT) | none set | quadrant 38.8 mW, central 67.8 mW | R04 sign-off |
| Bench on RTL | every run passes | 13 of 13 items at each partition's run | CI, R04 |
| Mutants | 26 of 30, and 14 of 20 in control logic | pass at every level | CI |
| Coverage | 90% of lines and branches | passes at every level | CI |

Closed:

- Specification, interface and review table, with the second review's six cases decided and
  the model findings recorded (`doc/`).
- Both Murphi models pass, and seven variants that must fail do (`make model`).
- RTL of all three levels; the bench passes every run on it, mutants and coverage pass.
- Constraints by level and mode; sign-off's early check passes at every level.
- Scan: 8 chains per partition and 4 at the top (`scan_in[43:0]`, `scan_out[43:0]`), spare flops
  on chains, all 44 traced by the floorplan check.
- Both partitions through clock tree, routing, extraction and GDS, with LEF and Liberty views at
  SS, TT and FF, each corner written in a session of its own from an SDC without
  set_driving_cell; gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing,
  power, ir, drc, lvs, corners, parasitics, sdc, constrained and exceptions pass at both.
- Own checks, each seen to fail on a bad input: SLVT share, spare kits, channels, the M7
  reservation, the drop split, the floorplan and scan check, the four-state reset run and the
  scan flush.

Open (each with its figure in `signoff/pending`):

- The top: detailed routing, GDS and its whole run; the flat timing across the hierarchy and the
  scan flush of the routed top wait on it.
- Timing misses at both partitions: the routed ECO's reroute ended in a router segmentation
  fault on the quadrant, so neither partition's last setup and hold misses were repaired.
- Scan-enable slew and port buffers on some scan_in ports at both partitions; clock slew and
  port-register skew at the central partition.
- Spare kits at the top: the tree's buffers, placed after the kits, leave 12 cells beyond 20 um
  of a kit.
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

Each flow stage runs in a fresh OpenROAD session and leaves a database; a stage runs again when
the content of its inputs changes, not their dates. Detailed routing is pinned to 8 threads
(`ROUTE_THREADS`), so that its results repeat.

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
