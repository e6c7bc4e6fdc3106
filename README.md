# Furud-OSB

Furud-OSB is the operand staging buffer of a matrix unit. Every cycle it feeds the outer-product array one
512-bit A vector and one 512-bit B vector, realigned and broadcast to the four array quadrants (2,048 bits), while
the other half of its 64 KiB of SRAM fills from the cluster L2 at one 64-byte line per cycle. It is built in
ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C) as a top level (`osb_top`) with two hardened partitions: the
bank slice (`osb_slice`, placed four times, four 256x128 SRAMs each) and the crossbar (`osb_xbar`). The same
layout is also signed off as a 1.25 GHz speed grade (800 ps at the same corner). It reports credit overruns and
wrong pair lengths of the L2 in `STATUS`, and drops a line that the L2 sends without a credit into a full fill
buffer, so the link rides through such an overrun without a core reset (`ID_VERSION` 0x0103). Release 1.5.2
mends the top's fill control of release 1.5.1: when more lines with `fill_last` were dropped than lines waited,
the extra pair ends were taken by lines sent after the drops, and the pair that those lines began was read with
older rows. Every dropped pair end now keeps its place in arrival order. The top is laid out again from `rtl/`,
and the partitions are those of release 1.5.

<img src="doc/images/osb_top_final.png" width="520" alt="osb_top routed">

*`osb_top` of release 1.5.2 routed: four slices at the corners, the crossbar at the north edge under its port band,
the register block in the west band and the top's logic in the centre. Written by `make final`
(flow/image.tcl). `doc/images/osb_top_spares.png`, `osb_slice_spares.png` and `osb_xbar_spares.png` mark each
level's spare cells.*

**Status:** release 1.5.2 is the commit tagged `v1.5.2` (`doc/release.rst`, section Release 1.5.2). Every level
is built from `rtl/` and `tb/`, and the partitions' final DEFs equal release 1.5's. A clean-checkout `make signoff
SIGNOFF_FLAGS=--release` of commit ec30826, which differs from the tagged commit in documents only, went through
in one pass in 49 minutes (runs/release-1.5.2.rst): all six configurations gave `SIGNOFF PASS` and every own
check passed at both grades, the crosstalk bound among them with four hold classes listed after three attempts
each. The figures below come from the record runs of this layout and `make own-checks` on the same build, and
the release run gave the same. Figures that
rest on the SRAM macro's typical-only Liberty carry a 10% derate and are estimates. Releases 1.0 to 1.5.1 are
commits 5002b33, a2c8dc8, 253da41, d0efccd, cd63fe3, 3c9a6ea and 6d79897. The ECO stages (`make eco`) take this
top as their base; with `ECO_BASE_RELEASE=1.5.1` they run on a build of 6d79897, with `ECO_BASE_RELEASE=1.5` on a
build of 3c9a6ea, and the patch and change of release 1.4 run at cd63fe3. One target is missed: the placed cells
of the whole design, 50,098 against the 49,900 of release 1.5, since the mend adds 37 registers to the top's fill
control and their logic. The commits after the tag change only documents and the testbench, which now also
runs every test on a build at `REUSE_DEPTH` 4 and checks the register addresses against the interface's table
(doc/verification.rst, section Runs); `rtl/` and the layout are those of the release.

## Targets and results

Sign-off figures come from the record runs of release 1.5.2 (runs/signoff.csv) and the own checks from `make
own-checks` on the same build (runs/release-1.5.2.rst). Where a row gives two figures, the first is at 1,125 MHz
and the second at 1,250 MHz.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS with extracted parasitics and 5% OCV | 889 ps and 800 ps, slack >= 0 | slice +101.4 / +101.4 ps, crossbar +135.8 / +135.8 ps, top +105.2 / +60.2 ps; flat hierarchy +103 / +58 ps | sign-off slack; `make flat-timing` |
| hold at FF, both modes | slack >= 0 | slice +9.6 ps, crossbar +9.9 ps, top +10.1 ps; flat hierarchy +10 ps (both grades) | sign-off slack; `make flat-timing` |
| shift mode, 10 ns | slack >= 0 | flat setup +366 / +277 ps (SS), hold +10 ps (FF) | `make flat-timing` |
| fabric clock | 1.666 ns | met (top sign-off slack covers both clocks) | sign-off slack |
| read latency, issue to array port | at most 10 cycles | 8 from command acceptance (7 from issue) at both grades, RTL and final netlist | bench `workload`, `make latency` |
| array feed over four swaps at full fill rate | 100% | 100% at both grades | bench `workload` (`FIGURE feed_pct`) |
| core-domain skew across partitions | at most 100 ps | 17.4 ps; partition means within 3.3 ps of the top's registers | `make skew` |
| idle standard-cell power | at most 15% of full load | 2.33% (1.175 mW idle, 50.53 mW busy) / 2.29% (1.284 mW idle, 56.13 mW busy), TT, SRAMs left out | `make idle-ratio` |
| full-load standard-cell power, release 1.5 target | at most 51.2 / 56.9 mW (1.3: 50.2 / 55.8) | 50.53 / 56.13 mW, spares included (50.32 mW without them) | `make power-groups` |
| placed standard cells, release 1.5 target | at most 49,900, spares aside (1.3: 48,880) | missed: 50,098, and 1,015 spare cells (1.5.1: 49,828) | `make power-groups` |
| static IR drop | 3% per rail: 1% per partition, 2% top | slice 0.28 / 0.31%, crossbar 0.31 / 0.35%, top 1.24 / 1.37% | sign-off ir |
| SLVT share of cells | at most 28% | slice 4.4%, crossbar 0.4%, top 3.8% | `make utilization` |
| starting utilization | slice 52%, crossbar 50% | 54.8% and 45.4% placed, at the outlines of release 1.2 | `make utilization` |
| die area (outline goals) | slice 8,632, crossbar 4,848, top 66,088 um2 | 8,631 (99.9 x 86.4 um), 4,847 (88.3 x 54.9 um), 66,087 um2 (314.2 x 210.3 um, 1.49:1) | sign-off goals |
| plain channels between partitions | at most 12 um | 11.99 um (gaps to the die edge up to 12.86 um, not channels) | `make channels` |
| routing layers | partitions M1-M6, top M1-M7, power M8-M9 | as set; sign-off routing check on each level | sign-off routing |
| scan chains | at most 1,500 flops | 20 chains, longest 994 (top 478, 478, 478 and 56), spare flops included; all flushed | `make scan-flush` |
| no control output unknown after reset | all known | 124 of 124 items, RTL and netlist | `make reset-xcheck` |
| synthesized cells | at most 1.5 times the plan (10,100, 20,600, 9,100) | 4,988, 9,276, 4,823 | sign-off size |
| spare cells | on every level, on the chains, in the hand-off | slice 116 (4 groups), crossbar 290 (10), top 261 (9), two of each logic kind and the strongest AO and OA cells in every group | `make handoff`, doc/integration.rst |
| crosstalk delay bound (no limit) | coupling doubled late, removed early, every class >= 0 | every setup class met at both grades; four hold classes listed after three attempts: slice registers -2.0 ps, slice inputs -4.8 ps, flat inputs -1.4 ps, flat slice registers -2.0 ps (1.5.1: flat inputs -2.3 ps) | `make crosstalk` (runs/crosstalk-1.5.rst, runs/release-1.5.2.rst) |

## Size

The requirements estimate about 106,000 cells as placed. The design is smaller because its contents need fewer
cells than the estimate assumed (doc/spec.rst, section Sizes), and nothing was added to reach a size. The routed
levels of release 1.5.2 hold, without fill, decap and tap cells (`make power-groups`; release 1.5.1 in brackets
where it differs):

| level | placed, spares aside | registers and logic | hold repair | setup and slew repair | port buffers | clock tree and gates | spare cells |
|---|---|---|---|---|---|---|---|
| `osb_slice` (each of 4) | 6,779 | 4,949 | 763 | 395 | 426 | 246 | 116 |
| `osb_xbar` | 14,014 | 9,199 | 165 | 1,426 | 3,087 | 137 | 290 |
| `osb_top` own cells | 8,968 (8,698) | 4,795 (4,632) | 652 (556) | 707 (716) | 2,678 | 136 (116) | 261 |
| whole design | 50,098 (49,828) | 33,790 (33,627) | 3,869 (3,773) | 3,713 (3,722) | 7,469 | 1,257 (1,237) | 1,015 |

runs/power-baseline.rst holds release 1.2's figures by group and runs/power-recovery.rst how each class was
fixed or why it was kept.

## Open

The weaknesses and estimates that remain are listed in `doc/release.rst` (sections Release 1.5.2, 1.5.1 and 1.5,
Weaknesses and estimates), `runs/integration-1.5.rst`, `runs/clock-ndr.rst`, `runs/power-recovery.rst` and
`doc/verification.rst`:

- the crosstalk delay bound leaves four hold classes below zero at both grades, listed with what limits each in
  `scripts/timing/crosstalk_misses.txt`: the slice's register class (-2.0 ps) and inputs (-4.8 ps) and, flat,
  the inputs (-1.4 ps) and the slices' register class (-2.0 ps); the bound covers delay only, and glitches are
  not analysed
- the placed cells of the whole design miss the 49,900 of release 1.5 by 198: the top's fill control keeps an end
  flag and a 4-bit count of pairs of no line for each of its 8 entries (37 registers more, 166 more cells in
  synthesis)
- an overrun line that enters the fill buffer at a pop edge or the edge after, while 8 lines waited, replaces the
  popped line in its SRAM write, as the specification states, so the popped line's pair is undefined as well
- an L2 that counted a dropped line against its own credits stays one credit short until a core reset
- no bench run sends an overrun at the edge that pops a pair's last line; only the scoped proof of
  `tests/cases/push_register_proof.sh` catches a registered push that reads the wrong fill bank
- no run shows the fabric-reset condition of the core's `CTRL` capture, and the bench's check of when a command on
  a pair of no line starts was never seen to fail on a late start, since no copy of the RTL gives one
- the slice's clock tree sits 4.8 ps over its insertion aim at the tree stage, within its 15 ps tolerance, and
  the spare groups at the control trees' roots are placed before the trees are built: on this top the push
  tree's root stands 52.1 um from the root group and 27.2 um from any spare group
- the SRAM macro's typical-only Liberty (every figure through it is an estimate) and its missing layout
- mutants of sign-off's draws that only the bound cell checks of `tb/run.sh` kill
- the bench takes the tile orders' K, the fill depth and the row count from the design's package: a copy with
  `K_3X3` of 84 passes all 24 runs, though its 3x3 commands issue 756 beats where the interface gives 765; no
  build at `REUSE_DEPTH` 5 is run
- one extraction corner for SS and FF, and edge gaps of 12.86 um that the channel script does not judge

## Using it

The project needs the `signoff` command of this machine (sign-off), OpenROAD, Verilator, KLayout and the four
tools that `tools/README.rst` lists with their versions and the steps they run.

| command | what it does |
|---|---|
| `make bench` | the test command: builds the testbench from `rtl/` and `tb/`, and again with `REUSE_DEPTH` 4 in a copy of the package, and runs its twelve runs on each build, ending with `N passed, N failed` |
| `make place` | synthesis, floorplan, power grid, scan, placement of every level (partitions through routing) |
| `make final` | every level to GDS: clock tree, global and detailed route, ECO stage, fill and views |
| `make eco ECO_PATCH=eco/NAME.patch ECO_CHANGE=eco/NAME.tcl` | a change to the routed top (`ECO_BASE`, by default `build/osb_top`, whose final DEF must have the sum that `eco/bases.txt` gives for `ECO_BASE_RELEASE`): the patched RTL synthesized for the proofs, and the metal-only change connected, routed and taken to GDS in `build/osb_top_eco`, with the footprint (spares used, nets changed), the mask layers that differ and the pictures. With `ECO_CHANGE=` the change places new cells instead. No change is pending |
| `make handoff` | every level's GDS, LEF, Liberty (SS, FF), netlist, SPEF, SDC, pin table by mode and grade and spare-cell list, and the latency and idle-ratio reports of both grades, into `build/handoff/` with a manifest, then checks the folder |
| `make signoff` | everything above from a clean checkout, every level and sign-off of all six configurations, with `make own-checks` beside the partitions' runs; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make own-checks` | floorplan rules, utilization, scan flush, reset check, channels, final-netlist proofs, and at both grades flat timing, skew, latency, idle ratio and the crosstalk bound, on the final views |
| `make hold-classes` | hold-repair cells by endpoint class and placed cells by origin, spare cells apart, on the routed levels |
| `make power-groups` | full-load and idle standard-cell power at TT and placed cells by cell group (clock tree, registers, clock gates, logic, hold cells, setup and slew repair, port buffers, spares), at both grades |
| `make spare-images` | each level's final layout with its spare groups marked, in `build/LEVEL/6_final_spares.png` |
| `make crosstalk` | every level and the flat hierarchy at both grades with the coupling capacitance doubled on late paths and removed on early ones, beside the timing as extracted: worst slack by path class and the nets with the most coupling (delay only, no glitches). Fails on a class below zero at the bound unless `scripts/timing/crosstalk_misses.txt` lists it and it is no worse than the listed figure, and writes the classes to `build/scripts/crosstalk.csv` (part of `make own-checks`, runs/crosstalk-check.rst). `make crosstalk-data` keeps the clock nets as extracted, `make crosstalk-table` sets two summaries side by side, `make crosstalk-selftest` checks that bad views and unlisted or worse misses fail |
| `make equiv-final` | proves each level's final netlist, spare cells included, against its RTL (part of `make own-checks`) |
| `make model` | the Murphi models of the fill link and the sequencer pipeline (needs the Debian package rumur) |
| `.ci/run` | what CI runs on every landing |

`build/` is where every result goes; it may be a link to a cache folder. Sign-off is
`signoff run signoff/NAME.toml` for `osb_slice`, `osb_xbar` and then `osb_top`, and for the same names with
`_1250` at 1,250 MHz; only `SIGNOFF PASS` is signed off. Each grade's configuration gives the constraints their
core period and port budgets (doc/budgets.rst), and the flow builds the layout to the 1,250 MHz figures.
`rtl/` and `tb/` hold the RTL and testbench of release 1.5.2, from which every level is built. Release 1.4, the
metal-only ECO of release 1.3, rebuilds at its commit cd63fe3.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers and protocols, with the outcome wherever requests meet
- `doc/integration.rst`: what chip integration must provide: clocks and their insertion delay, power connection,
  scan chains, obligations of the L2 and the issue logic, and the hand-off views
- `doc/release.rst`: releases 1.0 to 1.5.2, their commits, verdicts, figures and open items
- `doc/budgets.rst`: port budgets at both grades and pin orders
- `doc/protocol.rst`: the protocol models and what they found
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: the testbench, its runs, mutants and their survivors
- `runs/`: the table of runs and a record of each run that decided something
