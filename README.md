# Hoiho-CTW

Hoiho-CTW is the compressed tile writer and chain-walking read engine of a 4K
display-path decoder SoC. It sits between the video decoder and the display
compositor, stores each 64x64 tile of 4:2:0 10-bit video losslessly compressed
as a chain of 1 KB segments in a 16 MB DRAM pool, and returns any segment of a
stored tile to the compositor. It is one flat block, `hoiho_ctw`, on ASAP7 at
1.067 GHz with 18 SRAM macros.

![Routed layout of hoiho_ctw, run L8](doc/hoiho_ctw_layout.png)

The picture is drawn from the final DEF by `flow/picture.tcl` and reduced by
`make doc-picture`.

The A0 layout of commit 18d4d39 (run L8 of `runs/runs.rst`) is on the
specification's 4:3 outline, 371.142 x 278.370 um with a 148.446 x 111.510 um
notch (53.4% over the L). Its whole sign-off run from a clean checkout ends in
SIGNOFF PASS with 28 checks passed (`runs/signoff.csv`). The A1 stepping is a
metal-only change on spare cells of that layout (run E2), proved equal to the
patched RTL, with every layer up to V0 unchanged, and its whole sign-off run
ends in SIGNOFF PASS with 29 checks passed, the frozen check included. The
release build of commit ea7594e (a clean checkout, run R2 of
`runs/release_1_0.rst`) passed every own check and proof. Its sign-off runs,
given by hand after the build because the command refuses `--release` and
`--record` together, recorded A1 and then passed with the release bars on both
steppings (A0 29 checks, A1 30).

## Targets and results

The table compares the specification's targets with the latest measured
figures. Timing figures come from the sign-off command's whole run on the
routed layout (extracted parasitics, 5% OCV, 10% on the SRAMs, which have
typical views only, so every figure that rests on them is an estimate).

The figures below come from the whole sign-off run of the layout of commit
18d4d39 (run L8 of `runs/runs.rst`, recorded in `runs/closure_43.rst`, RTL
frozen at 36bbd5e, 40,106 routed standard cells) unless the row names another
source.

| Target | Specification | Measured | Status |
|---|---|---|---|
| core_clk setup at SS, func | 937 ps, 3% uncertainty, 5% OCV | +78.9 ps slack | met |
| Setup at SS, shift (both clocks 10 ns) | 10 ns | +382.5 ps slack | met |
| Hold at FF, both modes | 8 ps uncertainty | +7.7 ps slack | met |
| Hop loop reserve for A1 | 60 ps on the enable paths | +161.9 ps enables, +209.1 ps addresses at SS (`make paths`) | met |
| dec_clk | 800 MHz, asynchronous | timed in both modes, crossings bounded to 937 ps | met |
| Port budgets | AXI4 515 ps, compositor 330 ps, decoder 560 ps | sign-off sdc and clocks checks pass, port skew 11.8 ps | met |
| Clock tree | none beyond sign-off's | core_clk latency 270 ps, skew 19.0 ps, slew 24.9 ps | met |
| SLVT share | at most 25% of cells | 5.4% of the routed cells (2,167 of 40,106, Vt check) | met |
| Outline | 4:3 with a 40% x 40% notch, die area at most 104,200 um2 | 371.142 x 278.370 um (1.3333), notch 40.0% x 40.1%, 103,315 um2 | met |
| Utilization over the L | 53% | 53.4% placed, 54.0% routed (floorplan check) | met |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations | met |
| Static IR drop | 2.5% per rail | VDD 0.75%, VSS 0.81% | met |
| Spares | 2% of instances, 20 um cover | 2.16% (865 in 115 clusters), worst site 19.0 um from a cluster (spare check) | met |
| Full scan | 16 chains | 16 chains of 8,378 flops (floorplan check) | met |
| tile_cycles | at most 1,024 | 1,024 | met |
| read_beats_pct | at least 95 | 100 | met |
| eighth_segment_cycles | at most 13 | 12 | met |
| Instances | about 52,000 (estimate) | 40,106 routed at WALK_CONTEXTS = 24 | estimate corrected |
| DRC, LVS | no error beyond a stock block | pass | met |
| Mutants, coverage | 85% and 70%, 90% lines and branches | 96.7%, 95%, 98.3% lines, 95.7% branches | met |
| Power (workload, TT) | none | 123.9 mW, 110 mW of it in the SRAMs | recorded |
| A1: spare cells per change | at most 30 | 16 for the hop limit, 8 for the parity flag (ECO spare check, run E2) | met |
| A1: cells added, removed, moved, resized | none | 0, 0, 0, 0 (ECO spare check; sign-off frozen check) | met |
| A1: layers up to V0 | identical to A0, by XOR | 15 layer purposes, 0 differences (XOR check, run E2) | met |
| A1: equivalence to the changed RTL | proved | EQUIVALENT (`make a1-equiv`, run E2) | met |
| A1: hop loop after the change | enables keep their setup | +114.9 ps enables at SS (`make a1-timing`, run E2) | met |
| A1: sign-off | both modes, every corner | SIGNOFF PASS, 29 checks; setup +79.5 ps at SS, hold +7.7 ps at FF (whole run with `--record`, run E2) | met |

The RTL is frozen at commit 36bbd5e. Later RTL changes name their reason.
The design is flat, so flat timing across a hierarchy does not apply. The SRAM
views are typical only, so every timing and power figure above that involves
them is an estimate. The sign-off command is the project's sign-off; the
project's own scripts (`make own-checks`, `make bench-long`) cover scan shift,
the four-state run, SLVT share, utilization over the L and the spares.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | Self-checking testbench, reference model, Murphi protocol models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Floorplan, scan, power grid, placement, spares, clock tree, routing and finishing scripts, and `settings.tcl` |
| `tools/` | Everything tied to the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `scripts/` | Own checks (floorplan, spares, Vt share, scan shift) and the CI driver |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, protocol models and review table |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Own check benches and bad inputs (`tests/cases/`) |

## Use

Tools needed: the four flow tools of `tools/README.rst`, OpenROAD, Yosys,
SymbiYosys (for `make pack-proof`), Verilator, KLayout, Python 3, ImageMagick
(for `make doc-picture`), rumur (for `make model` only) and the sign-off
command `signoff`, which is the project's sign-off. `build/` may be a link to a
cache folder.

| Command | What it does |
|---|---|
| `make ci` | The CI run: sign-off's lock, design, bench and mutant checks, the flow through global placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off run. It ends with a line `N passed, N failed`. |
| `make place` | Synthesis to placement, each stage redone when its inputs' content changes |
| `make final` | Clock tree, routing, fill and the GDS |
| `make signoff` | From a clean checkout: A0 to GDS, the A1 change, the views of both, every own check and proof, then the sign-off command on A0 and on A1 |
| `make own-checks` | Floorplan, spare, Vt-share, scan-shift and four-state checks, each also run on a bad input |
| `make bench-long` | The long exhaustion run of the testbench (all 16,384 segments) |
| `make model` | The Murphi protocol models (outside CI) |
| `make eco` | The A1 change on the routed A0 database (`flow/eco.tcl`), then `make a1-final` for its DEF, netlist and GDS |
| `make a1-equiv` | Equivalence of the A1 routed netlist with the patched RTL (`a0-equiv-final` for A0) |
| `make eco-check xor-check` | Spare cells of each change, and the XOR of the layers up to V0, each also run on a bad input |
| `make pack-proof` | The proof that the packer's end-flag mutant changes no output, and its bad case |
| `make release` | `make signoff` with the release bars on both steppings, which compare every figure with `runs/signoff.csv` (written by `make signoff SIGNOFF_FLAGS=--record`) |
| `make views` | Hand-off views of A0 and A1: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, and their Liberty check |
| `make paths` | Worst path of each class at SS and FF on the routed layout |
| `make pin-order` | Writes the pin-order file from the top RTL's ports |
