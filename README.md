# Furud-OSB

Furud-OSB is the operand staging buffer of a matrix unit. Every cycle it feeds the outer-product array one
512-bit A vector and one 512-bit B vector, realigned and broadcast to the four array quadrants (2,048 bits), while
the other half of its 64 KiB of SRAM fills from the cluster L2 at one 64-byte line per cycle. It is built in
ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C) as a top level (`osb_top`) with two hardened partitions: the
bank slice (`osb_slice`, placed four times, four 256x128 SRAMs each) and the crossbar (`osb_xbar`). The same
layout is also signed off as a 1.25 GHz speed grade (800 ps at the same corner). Release 1.2 reports credit
overruns and wrong pair lengths of the L2 in `STATUS`, added to the routed top of release 1.1 by an ECO.

<img src="doc/images/osb_top_final.png" width="520" alt="osb_top routed">

*`osb_top` of release 1.2 routed: four slices at the corners, the crossbar at the north edge under its port band,
the register block in the west band and the top's logic in the centre. Written by `make eco` (flow/image.tcl);
`doc/images/osb_top_eco.png` marks the cells that the ECO added.*

**Status:** all six configurations give `SIGNOFF PASS` with `--release` (each level at 1,125 MHz,
`signoff/LEVEL.toml`, and at 1,250 MHz, `signoff/LEVEL_1250.toml`) with the locked limits and outline goals, on
the partitions of release 1.1 and the ECO'd top of `runs/eco-1.2.rst`, and every own check of `make own-checks`
passes at both grades. No `signoff/pending` or `tb/pending` file exists, since nothing is open. Figures that rest
on the SRAM macro's typical-only Liberty carry a 10% derate and are estimates. Release 1.0 is commit 5002b33,
release 1.1 is commit a2c8dc8 and release 1.2 is commit 253da41 (`doc/release.rst`).

## Targets and results

Figures come from the runs of release 1.2 (`runs/eco-1.2.rst`): sign-off of all six configurations with
`--record` and `make own-checks` on the release's views, the partitions of release 1.1 with the ECO'd top. The
clean-checkout `make signoff SIGNOFF_FLAGS=--release` of release 1.2 (commit 253da41) printed the same figures.
Where a row gives two figures, the first is at 1,125 MHz and the second at 1,250 MHz.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS with extracted parasitics and 5% OCV | 889 ps and 800 ps, slack >= 0 | slice +98.5 / +98.5 ps, crossbar +154.6 / +154.6 ps, top +127.9 / +82.9 ps; flat hierarchy +129 / +84 ps | sign-off slack; `make flat-timing` |
| hold at FF, both modes | slack >= 0 | slice +6.7 ps, crossbar +9.5 ps, top +9.9 ps; flat hierarchy +5 ps (both grades) | sign-off slack; `make flat-timing` |
| shift mode, 10 ns | slack >= 0 | flat setup +492 / +403 ps (SS), hold +5 ps (FF) | `make flat-timing` |
| fabric clock | 1.666 ns | met (top sign-off slack covers both clocks) | sign-off slack |
| read latency, issue to array port | at most 10 cycles | 8 from command acceptance (7 from issue) at both grades, RTL and final netlist | bench `workload`, `make latency` |
| array feed over four swaps at full fill rate | 100% | 100% at both grades | bench `workload` (`FIGURE feed_pct`) |
| core-domain skew across partitions | at most 100 ps | 29.3 ps; partition means within 6.9 ps of the top's registers | `make skew` |
| idle standard-cell power | at most 15% of full load | 1.80% (0.958 mW idle, 53.3 mW busy) / 1.76% (1.041 and 59.2 mW), TT, SRAMs left out; the link checks add 7 uW idle | `make idle-ratio` |
| static IR drop | 3% per rail: 1% per partition, 2% top | slice 0.26 / 0.29%, crossbar 0.30 / 0.33%, top 1.38 / 1.53%; at most 1.86% with a partition's own drop added | sign-off ir |
| SLVT share of cells | at most 28% | slice 4.7%, crossbar 0.2%, top 0.6% placed; the ECO'd top 2.3% routed | `make utilization` |
| starting utilization | slice 52%, crossbar 50% | 53.9% and 51.3% placed, at the frozen outlines | `make utilization` |
| die area (outline goals) | slice 8,632, crossbar 4,848, top 66,088 um2 | 8,631 (99.9 x 86.4 um), 4,847 (88.3 x 54.9 um), 66,087 um2 (314.2 x 210.3 um, 1.49:1) | sign-off goals |
| plain channels between partitions | at most 12 um | 11.99 um (gaps to the die edge up to 12.86 um, not channels) | `make channels` |
| routing layers | partitions M1-M6, top M1-M7, power M8-M9 | as set; sign-off routing check on each level | sign-off routing |
| scan chains | at most 1,500 flops | 20 chains, longest 1,033 (top 446, 446, 463 and 56); all flushed | `make scan-flush` |
| no control output unknown after reset | all known | 124 of 124 items, RTL and netlist, the link error flags included | `make reset-xcheck` |
| synthesized cells | at most 1.5 times the plan (10,100, 20,600, 9,100) | 4,983, 10,300, 4,759; 34,948 in the design | sign-off size |
| ECO footprint (release 1.2) | partitions and pins unchanged | 149 cells added, 9 removed, 7 resized, 207 nets rerouted; partitions' files and the top's pins those of 1.1 | sign-off frozen; `runs/eco-1.2.rst` |

## Size

The requirements estimate about 106,000 cells as placed. The design is smaller because its contents need fewer
cells than the estimate assumed (doc/spec.rst, section Sizes), and nothing was added to reach a size. The routed
levels of release 1.2 hold, without fill, decap and tap cells (`make hold-classes`):

| level | placed | from synthesis | hold repair | setup and slew repair | port buffers | clock tree |
|---|---|---|---|---|---|---|
| `osb_slice` (each of 4) | 6,484 | 4,958 | 609 | 333 | 401 | 183 |
| `osb_xbar` | 15,491 | 10,285 | 1,302 | 672 | 3,088 | 144 |
| `osb_top` own cells | 13,142 | 4,595 | 1,137 | 4,648 | 2,657 | 105 |
| whole design | 54,569 | 34,712 | 4,875 | 6,652 | 7,349 | 981 |

The first full pass placed 70,754 cells, 19,966 of them hold repair. `runs/hold-classes.rst` records how the large
hold classes were fixed at their causes and why two classes (the L2 data inputs at the top, the slice inputs of
the crossbar) stay.

## Open

Nothing is open in sign-off at either grade. The weaknesses and estimates that remain are listed in
`doc/release.rst`, `runs/eco-1.2.rst`, `runs/grade-1250.rst` and `doc/verification.rst`: the SRAM macro's
typical-only Liberty (every figure through it is an estimate) and its missing layout, 14 mutants of sign-off's
draws that only the bound cell checks of `tb/run.sh` kill, two hold-repair classes kept by their budgets, edge
gaps of 12.86 um that the channel script does not judge, an overrun into a full fill buffer that can stall the
link until a core reset (reported, not prevented), a layout without spare cells, and a proof against the RTL of
1.1 that runs against a stand-in.

## Using it

The project needs the `signoff` command of this machine (sign-off), OpenROAD, Verilator, KLayout and the four
tools that `tools/README.rst` lists with their versions and the steps they run.

| command | what it does |
|---|---|
| `make bench` | the test command: builds the testbench on `rtl/` and runs its twelve runs, ending with `N passed, N failed` |
| `make place` | synthesis, floorplan, power grid, scan, placement of every level (partitions through routing) |
| `make final` | every level to GDS: clock tree, global and detailed route, ECO stage, fill and views |
| `make eco ECO_PATCH=eco/NAME.patch` | a change to the released top as an ECO: synthesis of the patched RTL, the base's scan chains on the new netlist, the layout update of the base's routed top (`ECO_BASE`, by default `build/osb_top`), route, repair, fill, GDS, the footprint against the base and the pictures, in `build/osb_top_eco`; `make equiv-top` then proves its netlist against the patched RTL |
| `make handoff` | every level's GDS, LEF, Liberty (SS, FF), netlist, SPEF, SDC and pin table by mode and grade, and the latency and idle-ratio reports of both grades, into `build/handoff/` with a manifest, then checks the folder |
| `make signoff` | everything above from a clean checkout, every level and sign-off of all six configurations, then `make own-checks`; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make own-checks` | floorplan rules, utilization, scan flush, reset check, channels, and at both grades flat timing, skew, latency and idle ratio, on the final views |
| `make hold-classes` | hold-repair cells by endpoint class and placed cells by origin, on the routed levels |
| `make model` | the Murphi models of the fill link and the sequencer pipeline (needs the Debian package rumur) |
| `.ci/run` | what CI runs on every landing |

`build/` is where every result goes; it may be a link to a cache folder. Sign-off is
`signoff run signoff/NAME.toml` for `osb_slice`, `osb_xbar` and then `osb_top`, and for the same names with
`_1250` at 1,250 MHz; only `SIGNOFF PASS` is signed off. Each grade's configuration gives the constraints their
core period and port budgets (doc/budgets.rst), and the flow builds the layout to the 1,250 MHz figures.
`rtl/` and `tb/` hold the RTL and testbench of release 1.2, from which release 1.3 rebuilds every level.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers and protocols, with the outcome wherever requests meet
- `doc/integration.rst`: what chip integration must provide: clocks and their insertion delay, power connection,
  scan chains, obligations of the L2 and the issue logic, and the hand-off views
- `doc/release.rst`: releases 1.0, 1.1 and 1.2, their commits, verdicts, figures and open items
- `doc/budgets.rst`: port budgets at both grades and pin orders
- `doc/protocol.rst`: the protocol models and what they found
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: the testbench, its runs, mutants and their survivors
- `runs/`: the table of runs and a record of each run that decided something
