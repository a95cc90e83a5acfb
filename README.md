# Hoiho-CTW

Hoiho-CTW is the compressed tile writer and chain-walking read engine of a 4K
display-path decoder SoC. It sits between the video decoder and the display
compositor, stores each 64x64 tile of 4:2:0 10-bit video losslessly
compressed as a chain of 1 KB segments in a 16 MB DRAM pool, and returns any
segment of a stored tile to the compositor. It is one flat block,
`hoiho_ctw`, of 40,000 to 50,000 standard cells and 18 SRAM macros on ASAP7,
with core_clk at 1.067 GHz.

Eight steppings have been released. A0 and its metal-only change A1 lie on
an L-shaped outline, B0 is the 1.2 GHz speed grade on A0's floorplan, C0 is
a full-mask derivative on a rectangle at 65% utilization, D0 is the
low-power stepping of C0, D1 is a metal-only change of D0, E0 is the
area-recovery stepping of D1 on D0's rectangle, and F0 is the cost-down
derivative of E0 with its link banks on eight 256x128 macros on a 47,053 um2
rectangle. After release 1.6 three function faults were mended in the RTL
that every stepping builds from (packets met while quads are discarded,
header fills answered with an R error, error beats under a full R channel).
Every stepping was then laid out again, A1 and D1 as metal-only changes of
the new A0 and D0, and each new layout ended in SIGNOFF PASS in a whole
sign-off run with `--record`. Release 1.7, which is to take these layouts
(`runs/release_1_7_defs.sha256`), has not been run. The Hoiho-CTW Release
History in `doc/` describes each stepping and release with its figures, and
the Function mends record in `runs/` the faults and the runs.

![Routed layout of F0, run FL15, 217.836 x 216.000 um](doc/hoiho_ctw_f0_layout.png)

## Targets and results

The following table compares the specification's targets with each
stepping's current layout. Every figure comes from the whole sign-off run at
the head of its column (setup at SS, hold at FF, extracted parasitics, 5%
OCV) unless a note says otherwise. The SRAM views are typical only, so timing and power are
estimates.

| Target | Specification | A0 | A1 | B0 | C0 | D0 | D1 | E0 | F0 |
|---|---|---|---|---|---|---|---|---|---|
| Layout, commit |  | L10, 83cbaf6 | E4, a1add3f | BL3, 86e062d | CL4, a5231a0 | DL10, e5392f7 | D1E13, e5392f7 | EL5, 86e062d | FL15, 86e062d |
| Sign-off run |  | L10 whole run | S4 | BL3 whole run | CS4 | DS4 | D1S2 | ES2 | FS4 |
| core_clk period (ps) | 937, B0 833 | 937 | 937 | 833 | 937 | 937 | 937 | 937 | 937 |
| Die area (um2) | at most 104,200 (L), from C0 on at most 71,000 (rectangle), F0 at most 47,500 | 103,315 | 103,315 | 103,315 | 70,249 | 70,249 | 70,249 | 70,249 | 47,053 |
| Utilization placed, final (%) | 53 over the L, from C0 on at least 65.0 | 53.46, 54.03 | A0's | 53.57, 54.21 | 66.02, 66.82 | 66.09, 67.76 | D0's | 66.10, 66.87 | 65.11, 66.32 |
| Standard-cell area (um2) | E0 at most 6,300, F0 at most 6,700 | 6,056.9 | 6,056.9 | 6,212.0 | 6,183.3 | 6,848.9 | 6,848.9 | 6,219.5 | 6,390.3 |
| Power, workload at TT (mW) | D0 and D1 at most 80, E0 at most 70, F0 at most 55 | 123.9 | 123.9 | 139.5 | 124.3 | 69.1 | 69.1 | 68.8 | 51.1 |
| Setup slack, function (ps) | 0 or more, 3% uncertainty | +46.3 | +10.5 | +28.1 | +59.4 | +18.5 | +18.9 | +31.2 | +38.6 |
| Hold slack (ps) | 0 or more, 8 ps uncertainty | +11.8 | +11.8 | +10.0 | +12.0 | +18.8 | +19.7 | +15.7 | +17.4 |
| Static IR drop, worst rail (%) | at most 2.5 | 0.81 | 0.81 | 0.81 | 0.91 | 0.58 | 0.58 | 0.77 | 1.00 |
| SLVT share (%) | at most 25 | 3.55 | A0's | 8.90 | 1.90 | 3.10 | D0's | 2.02 | 5.53 |
| Spares (% of instances) | 2 | 2.14 | 18 and 11 used | 2.12 | 2.14 | 2.09 | 18 and 25 used | 2.53 | 2.53 |
| Mutants caught, all and control (%) [1] | 85 and 70 | 96.7, 95 | 96.7, 95 | 96.7, 95 | 100.0, 95 | 100.0, 100 | 100.0, 100 | 100.0, 100 | 100.0, 95 |
| Coverage, lines and branches (%) [1] | 90 and 90 | 98.3, 95.7 | 98.4, 95.8 | 98.4, 95.8 | 99.2, 97.2 | 99.1, 97.0 | 99.1, 97.2 | 99.1, 97.2 | 99.1, 97.4 |
| Whole run with `--record` | SIGNOFF PASS | 28 checks | 29 checks | 28 checks | 28 checks | 28 checks | 29 checks | 28 checks | 28 checks |

1. With every bench of the configuration, the function mends' benches among
   them. A release counts the locked testbench alone, which catches 86.7% and
   80% on F0 and was not run alone on the other steppings. From D0 on,
   coverage holds the exclusions of the final else of each gated block, whose
   clock gate opens only when one of the block's conditions holds.

Every stepping meets tile_cycles (1,024), read_beats_pct (100) and
eighth_segment_cycles (12), has its routed netlist proved equivalent to its
RTL, routes signals on M2 to M7 with no router violation and passes DRC and
LVS. The metal changes A1 and D1 keep their base layout's cells, placement
and layers up to V0.

## Open items

Every stepping passes sign-off, so `signoff/` holds no pending list. The
following weaknesses stay open.

- Release 1.7 has not been run. Its bars count the locked testbench alone
  for the mutant check: F0 reads 86.7% and 80% that way (run with the extra
  benches left out), against bars of 85% and 70%. The other steppings were
  not run that way.
- Mutant 29 (the free-list count without its reset) survives the locked
  testbench's short runs and is caught by the exhaustion runs, and mutant
  108 (F0's 112) is proved equivalent by the project's own proof (`make
  pack-proof`), which the sign-off command does not read.
- The function mends' benches do not cover REPORT or NEXT_TILE sent early
  at power-up, a core reset alone, EXOKAY or DECERR on a segment read, a
  write-back of a line whose fill had an error, or errors other than
  CHAIN_END and NO_TILE under a full R channel, and their seeds do not move
  the error beat's timing (Function mends record, section 2).
- A1's worst setup path runs into the parity pulse register, a spare flop,
  +10.5 ps at SS in sign-off, against A0's +46.3 ps. D0's and D1's worst setup path is the
  AXI4 W ready input, which the layout tool reads at -21.2 ps and sign-off
  at +18.5 and +18.9 ps.
- The link banks' gated clocks spread over the plan's 15 ps on D0 (32.0 ps
  at SS, 27.0 ps at FF), E0 (22.7 ps at FF) and F0 (21.2 and 20.1 ps) in
  the layout tool's extraction (`make clock-gate-table`,
  `e0-clock-gate-table`, `f0-clock-gate-table`). The hop loop keeps its
  setup on every stepping.
- E0 was not downsized, and the layout tool's routed extraction reads
  capacitance 7% high on M2 to M5 against sign-off's, on the same rules
  (E0 closure record, section 10). F0's estimates take per-layer values
  fitted to sign-off's extraction. F0's hold margins by class were measured
  on FL8 and were not lowered.
- The power total counts the SRAMs twice, from their views and from the
  macro power table of the limits.
- F0's own bench runs on the routed netlist only by `make
  f0-own-bench-netlist`, outside the release, and missed a bad netlist
  whose swapped bits carry equal values in its runs.
- `flow/eco_d1.tcl`, D1's change on release 1.6's D0 (DL8), no longer fits
  D0's netlist and no target calls it. It stays in the tree for that layout
  and runs at commit c9a46ea.

## Build and test

The flow needs the four tools of `tools/README.rst`, OpenROAD, Yosys,
SymbiYosys, Verilator, KLayout, Python 3, ImageMagick, rumur (for `make model`
only) and the sign-off command `signoff`. Everything tied to the synthesis,
layout, simulation and equivalence tools, with their versions and the step
that each runs, is in `tools/`. `build/` may be a link to a cache folder.

The main targets are listed in the following table. Every other stepping
builds in its own folder by a prefix (`a1-`, `b0-`, `c0-`, `d0-`, `d1-`,
`e0-`, `f0-`), and the Hoiho-CTW Release History (section 7) lists those targets.

| Command | What it does |
|---|---|
| `make ci` | The CI run, `scripts/ci.sh`, ending with a line `N passed, N failed` |
| `make place` | Synthesis to placement, each stage redone when its inputs' content changes |
| `make final` | Clock tree, routing, fill, the GDS, the layout picture and the path report |
| `make signoff` | From a clean checkout, every stepping to GDS with its views, own checks and proofs, each held to the final DEF of `runs/release_1_7_defs.sha256`, and the sign-off command on each, one run at a time |
| `make release` | `make signoff` with the release bars, which compare every figure with `runs/signoff.csv` (written by `make signoff SIGNOFF_FLAGS=--record`) |
| `make own-checks` | Floorplan, spare, Vt-share, scan-shift and four-state checks, each also run on a bad input |
| `make bench-long` | The exhaustion run of the testbench over all 16,384 segments |
| `make fix-benches` | The packet, header fill and error beat benches on A0's RTL (`fix-benches-steppings` on every stepping's sources, `fix-benches-bad` on copies with each fault put back) |
| `make views` | Hand-off views of A0 and A1 (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), `views-b0` to `views-f0` for the others |
| `make paths` | Worst path of each class at SS and FF on the routed layout |
| `make model` | The Murphi protocol models, outside CI |

CI starts at `.ci/run`, which runs `make ci`. `scripts/ci.sh` runs 15 steps
today, which took 20.7 minutes beside the sign-off runs (rehearsal C10, a
clean clone of 77352a9 without a HOME: 15 passed). The steppings, whose
final DEFs the release DEF check holds, keep their function checks and drop
their flow steps:

- A0: sign-off's lock, design, bench, mutant and coverage checks.
- A1, B0, D0, D1 and E0: the lock, design and bench checks on their patched
  sources, and C0 the lock and design checks.
- D0 and D1: the lockstep benches against C0 and D0 with their bad copies,
  D1's bench on D0's RTL (which must fail) and the release bench on D0 and
  D1 with mutant 98.
- F0: the lock, design and bench checks, its own extra bench and the
  lockstep bench against E0 with their bad copies and the locked model's
  bad case, and the flow through placement with the floorplan check, the
  constraint, spare, Vt-share and four-state checks, the path report without
  link banks and the placed netlist's equivalence, each with its bad input.
- Every stepping: the packet, header fill and error beat benches on its
  sources, and on copies of A0's RTL with each fault put back.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | Self-checking testbench, reference model, Murphi protocol models |
| `eco/`, `b0/`, `c0/`, `d0/`, `d1/`, `e0/`, `f0/` | Patches, design descriptions, settings and models of A1 and the later steppings |
| `constraints/` | SDC by mode (`func`, `shift`), with a file for each speed grade |
| `flow/` | Floorplan, scan, power grid, placement, spares, clock tree, routing, ECO and finishing scripts with their settings |
| `tools/` | Tool-specific scripts, make include and notes |
| `scripts/` | Own checks and the CI driver |
| `signoff/` | Sign-off configuration and locked limits of each stepping |
| `doc/` | Specification, interface, integration notes, protocol models, review, release history, pictures |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Own check benches, extra and lockstep benches, and bad inputs (`tests/cases/`) |
