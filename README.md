# Pinfish-CCU

Pinfish-CCU is the uniform constant cache of one GPU streaming multiprocessor. Each of the four
warp schedulers sends decoded constant loads (warp, bank slot, 32 lane offsets, active mask) to its
own quadrant partition, which finds the 32-byte lines the lanes touch, reads them from a 4 KB L0 and
drives every lane's word onto a 1,024-bit operand bus. A uniform load that hits returns in exactly
6 cycles. L0 misses go to a 32 KB L1 in the central partition, which refills over a 256-bit fill
port from the L2 crossbar. The top level decodes configuration packets, runs the launch preload
sequencer and registers the links between partitions. It is built in ASAP7 for 1.0 GHz, from
hand-written SystemVerilog, with OpenROAD-flow-scripts for synthesis and our own Tcl stages after it.

![Placed top level](doc/images/ccu_top_place.png)

The top level after placement (run R03 in `runs/`): quadrants 0 and 1 on the north edge, 2 and 3
mirrored on the south edge, the central partition between them, port strips along both long edges
and the configuration and fill pipeline in the west strip.

## Status

The figures below come from the runs named in the table; R03's quadrant figures are from commit
882d52b. The design is **not signed off**: it has been
taken through placement at every level, and clock tree, routing, GDS and the whole sign-off run
are still to come. Open items, each with its figure, are listed in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | placed WNS +84.0 ps quadrant, +141.7 ps central, +6.5 ps top, TNS 0 (ideal clocks, placement wires) | R03 |
| Hold at SS and FF | 8 ps uncertainty | not measured: no clock tree yet | |
| Modes | func and shift | SDCs for both at every level; sign-off's early check passes in both | CI |
| Port budgets | requests 400 ps in, operands 450 ps out, configuration 500/550 ps, fill 550/550 ps | in the SDCs; held to the limits by the early check | CI |
| Vt mix | SLVT at most 35% of cells | 0.0% quadrant, 0.0% central, 0.0% top after placement | R03 |
| Partition outlines | 2:1 from 46% (quadrant) and 52% (central) | quadrant 197.4 x 98.8 um at 46.3%; central 244.9 x 122.6 um at 52%; die 404.8 x 349.4 um | R03 |
| Channels | at most 10 um | 9.9 and 9.6 um | R03 |
| Pin edges | quadrants 0, 1 north, 2, 3 south; fill and configuration west | quadrant pins checked by the floorplan check; top placed as the plan | CI, R03 |
| Routing layers | partitions M1 to M6; top to M7 with every third M7 track reserved; M8, M9 power | partitions set to M2 to M6 (checked); top reservation and M8/M9 mesh built, not yet checked | R03 |
| Static IR drop | 2.5% per rail (1.5% partition + 1.0% top) | not measured | |
| Uniform L0 hit latency | at most 6 cycles | 6 | bench, workload |
| Operand throughput | 512 bytes per cycle | 512 | bench, workload |
| Spare cells | at most 4% of cell area, a kit within 20 um of every cell | quadrant 0.65%, 17.4 um; central 1.32%, 16.8 um; top 3.59%, 36.8 um with 12 cells beyond 20 um (miss) | R03 |
| Size (estimate) | 23,000 / 19,500 / 10,000 cells | 40,883 / 29,146 / 12,565 placed standard cells; L1_BANKS = 2 | R01, R03 |
| Bench on RTL | every run passes | 10 of 10 runs | CI |
| Mutants | 26 of 30, and 14 of 20 in control logic | quadrant 29/30, 20/20; central 30/30, 16/20; top 29/30, 18/20 | bench |
| Coverage | 90% of lines and branches | above 99% at every level | bench |

Closed:

- Specification, interface and review table, with the second review's six cases decided and
  the model findings recorded (`doc/`).
- Both Murphi models pass, and seven variants that must fail do (`make model`).
- RTL of all three levels; the bench passes every run on it, mutants and coverage pass.
- L1_BANKS set to 2 from the first synthesis (R01).
- Constraints by level and mode; sign-off's early check passes at every level.
- Placement at every level with setup met at SS on placement wires (R03).

Open:

- Clock tree, routing, GDS and the whole sign-off run at every level; every check that needs them
  stands in `signoff/pending`.
- Spare kits at the top: 12 cells lie beyond 20 um of a kit.
- Sizes are well above the plan's estimates (R01); the outlines were made from the measured area.
- Scan flush simulation, the four-state reset simulation, flat timing across the hierarchy, the
  M7 reservation check and the drop split have no script of their own yet.
- The refill rate measured by the bench is 0.68 lines per cycle for the whole CCU; the quadrant
  works through one missing line of a late load at a time.
- Under fill back-pressure a load can wait several thousand cycles for the fill register of its
  bank; the interface sets no bound, and the central partition bounds the wait to two batches.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD and OpenSTA, Yosys with read_slang, OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform and fakeram macros, KLayout (GDS streaming), Verilator, Icarus Verilog
(the four-state reset run and the scan flush), Python 3, and for `make model` the Murphi model
checker rumur (Debian package `rumur`). CI installs the Debian packages it is missing.

## Use

The test command is `make ci` (CI runs it through `.ci/run`). It runs sign-off's lock, design,
bench and mutants groups at every level, the flow of the quadrant through placement, sign-off's
early constraint check at every level and the floorplan and scan target check, and closes with a
`N passed, N failed` line.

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
