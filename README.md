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
rectangle. Release 1.6 (run R11 of commit c9a46ea) rebuilt A0 to E0 to their
release DEFs and F0 to that of layout FL14, and each ended in SIGNOFF PASS
with the release bars. The Hoiho-CTW Release History in `doc/` describes
each stepping and release with its figures.

![Routed layout of F0, run FL14, 217.836 x 216.000 um](doc/hoiho_ctw_f0_layout.png)

## Targets and results

The following table compares the specification's targets with each released
stepping. Every figure comes from the whole sign-off run at the head of its
column (setup at SS, hold at FF, extracted parasitics, 5% OCV) unless a note
says otherwise. The SRAM views are typical only, so timing and power are
estimates.

| Target | Specification | A0 | A1 | B0 | C0 | D0 | D1 | E0 | F0 |
|---|---|---|---|---|---|---|---|---|---|
| Layout, commit | | L8, 18d4d39 | E2, ea7594e | BL2, 500c2b5 | CL2, afc99ec | DL8, 6082fc3 | D1E4, 5e24dab | EL4, 5eaae1b | FL14, c2a6236 |
| Sign-off run | | L8 whole run | S2 at 979b00b | BL2 whole run | CS2 at 6444f11 | DS2 | D1S1 at f7a1977 | ES1 | FS3 at c2a6236 |
| core_clk period (ps) | 937, B0 833 | 937 | 937 | 833 | 937 | 937 | 937 | 937 | 937 |
| Die area (um2) | at most 104,200 (L), from C0 on at most 71,000 (rectangle), F0 at most 47,500 | 103,315 | 103,315 | 103,315 | 70,249 | 70,249 | 70,249 | 70,249 | 47,053 |
| Utilization placed, final (%) | 53 over the L, from C0 on at least 65.0 | 53.4, 54.0 | A0's | 53.6, 54.3 | 66.03, 66.73 | 66.06, 67.96 | D0's | 66.10, 66.91 | 65.17, 66.27 |
| Standard-cell area (um2) | E0 at most 6,300, F0 at most 6,700 | 6,024.2 | 6,024.2 | 6,257.7 | 6,120.1 | 6,985.8 | 6,985.8 | 6,246.5 | 6,370.2 |
| Power, workload at TT (mW) | D0 and D1 at most 80, E0 at most 70, F0 at most 55 | 123.9 [1] | 123.9 [1] | 139.3 [1] | 124.3 | 69.5 | 69.5 | 68.8 | 51.6 |
| Setup slack, function (ps) | 0 or more, 3% uncertainty | +78.9 | +79.5 | +39.6 | +67.1 | +6.6 | +5.9 | +66.8 | +33.6 |
| Hold slack (ps) | 0 or more, 8 ps uncertainty | +7.7 | +7.7 | +7.1 | +14.2 | +13.6 | +13.6 | +15.4 | +13.4 |
| Static IR drop, worst rail (%) | at most 2.5 | 0.81 | 0.81 | 0.90 | 0.91 | 0.73 | 0.73 | 0.66 | 0.85 |
| SLVT share (%) | at most 25 | 5.40 | A0's | 9.52 | 1.79 | 1.70 | D0's | 3.80 | 7.27 |
| Spares (% of instances) | 2 | 2.16 | 16 and 8 used | 2.11 | 2.17 | 2.04 | 13 used | 2.51 | 2.54 |
| Mutants caught, all and control (%) | 85 and 70 | 96.7, 95 | 96.7, 95 | 93.3, 95 | 96.7, 95 | 100, 95 [2] | 100, 100 [2] | 100, 100 [3] | 100, 95 [5] |
| Coverage, lines and branches (%) | 90 and 90 | 98.3, 95.7 | 98.3, 95.7 | 98.4, 95.8 | 98.4, 95.8 | 99.1, 97.0 [4] | 99.1, 97.2 | 99.1, 97.2 | 99.1, 97.4 |
| Release 1.6 (R11, c9a46ea) | SIGNOFF PASS | 29 checks | 30 checks | 29 checks | 29 checks | 29 checks | 30 checks | 29 checks | 29 checks |

1. From the sign-off runs of release run R4.
2. With the extra benches, D1's with the release bench. The locked testbench
   alone catches 93.3% and 90%, which the release bars count.
3. With the extra benches. The locked testbench alone was not run on E0.
4. From a coverage run on D0's RTL after DS2, with 38 exclusions, each the
   final else of a block whose clock gate opens only when one of the block's
   conditions holds. The locked testbench alone covers 98.2% and 95.2%, and
   DS2 read 99.2% and 91.3% without the exclusions.
5. With every bench in FS3. The locked testbench alone catches 90% and 80%,
   which the release bars count. The one survivor, 112, is A0's 108.

Every stepping meets tile_cycles (1,024), read_beats_pct (100) and
eighth_segment_cycles (12), has its routed netlist proved equivalent to its
RTL, routes signals on M2 to M7 with no router violation and passes DRC and
LVS. The metal changes A1 and D1 keep their base layout's cells, placement
and layers up to V0.

## Open items

Every stepping passes sign-off, so `signoff/` holds no pending list. The
following weaknesses stay open.

- Mutant 29 (the free-list count without its reset) survives the locked
  testbench's short runs and is caught by the exhaustion runs. Mutants 32
  and 98 are caught by extra benches that the release bars do not count,
  and mutant 108 is proved equivalent by the project's own proof (`make
  pack-proof`), which the sign-off command does not read.
- D0's and D1's worst setup path is the AXI4 W ready input (+6.6 and
  +5.9 ps), whose slack moved by 49 ps between D0's layouts.
- The link banks' gated clocks spread over the plan's 15 ps on D0 (15.8 ps
  at FF) and on E0 (22.0 ps at SS, for the causes in the E0 closure record,
  section 9). F0 holds 8.5 ps at SS and 11.5 ps at FF with sign-off's
  extraction (`make f0-clock-gate-table-spef`).
- E0 was not downsized, and its comparison layout EM1 at the measured hold
  margins (58 um2 less) was not signed off. The layout tool's routed
  extraction reads capacitance 7% high on M2 to M5 against sign-off's, on the
  same rules, and no flow value corrects it (E0 closure record, section 10).
  F0's estimates take per-layer values fitted to sign-off's extraction.
- The power total counts the SRAMs twice, from their views and from the
  macro power table of the limits.
- F0's mutant 112 (the packer's issue end) survives as A0's 108 does. F0's
  own bench runs on the routed netlist only by `make f0-own-bench-netlist`,
  outside the release, and missed a bad netlist whose swapped bits carry
  equal values in its runs. F0's hold margins by
  class were measured on FL8, not on FL14, and were not lowered. Its
  restitch, which passes the chain order check, costs 24.5 um2 of cells
  against FL8 (F0 closure record, section 9).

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
| `make signoff` | From a clean checkout, every stepping to GDS with its views, own checks and proofs, each held to its released final DEF, and the sign-off command on each, one run at a time |
| `make release` | `make signoff` with the release bars, which compare every figure with `runs/signoff.csv` (written by `make signoff SIGNOFF_FLAGS=--record`) |
| `make own-checks` | Floorplan, spare, Vt-share, scan-shift and four-state checks, each also run on a bad input |
| `make bench-long` | The exhaustion run of the testbench over all 16,384 segments |
| `make views` | Hand-off views of A0 and A1 (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), `views-b0` to `views-f0` for the others |
| `make paths` | Worst path of each class at SS and FF on the routed layout |
| `make model` | The Murphi protocol models, outside CI |

CI starts at `.ci/run`, which runs `make ci`. `scripts/ci.sh` runs 14 steps
today, which took 22.3 minutes on an idle machine (rehearsal C9, a clean clone
of ee1d046 without a HOME: 14 passed). The released steppings, whose final DEFs the release DEF check holds,
keep their function checks and drop their flow steps:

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
