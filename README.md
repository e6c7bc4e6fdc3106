# Furud-OSB

Furud-OSB is the operand staging buffer of a matrix unit. Every cycle it feeds the outer-product array one
512-bit A vector and one 512-bit B vector, realigned and broadcast to the four array quadrants (2,048 bits), while
the other half of its 64 KiB of SRAM fills from the cluster L2 at one 64-byte line per cycle. It is built in
ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C) as a top level (`osb_top`) with two hardened partitions: the
bank slice (`osb_slice`, placed four times, four 256x128 SRAMs each) and the crossbar (`osb_xbar`). The same
layout is also signed off as a 1.25 GHz speed grade (800 ps at the same corner). It reports credit overruns and
wrong pair lengths of the L2 in `STATUS`. Release 1.4 drops a line that the L2 sends without a credit into a
full fill buffer, so the link rides through such an overrun without a core reset (`ID_VERSION` 0x0103). It is
made in metal only, by connecting sixteen spare cells of the routed top of release 1.3, the base revision, whose
partitions and base layers it leaves as they were.

<img src="doc/images/osb_top_final.png" width="520" alt="osb_top routed">

*`osb_top` of release 1.4 routed: four slices at the corners, the crossbar at the north edge under its port band,
the register block in the west band and the top's logic in the centre. Written by `make eco` (flow/image.tcl).
`doc/images/osb_top_eco_1_4_zoom.png` marks the spares that the change used and the wires it drew, and
`doc/images/osb_top_spares.png`, `osb_slice_spares.png` and `osb_xbar_spares.png` mark each level's spare cells.*

**Status:** release 1.4 is the commit tagged `v1.4` (`doc/release.rst`, section Release 1.4). All six
configurations give `SIGNOFF PASS` with `--release` (each level at 1,125 MHz, `signoff/LEVEL.toml`, and at
1,250 MHz, `signoff/LEVEL_1250.toml`) with the locked limits and the outline goals, the top's on its ECO'd layout
with sign-off's frozen check against release 1.3, in a clean-checkout `make signoff SIGNOFF_FLAGS=--release`
(whose tops were run again in the same build once `make eco` made the patched synthesis that three of their
checks read: `doc/release.rst`, section Release run); every own check of `make own-checks` passes at both
grades, and `make handoff` passes its 111 items. No `signoff/pending` or `tb/pending` file exists,
since nothing in sign-off is open. The crosstalk bound, which no limit sets, misses in places
(runs/crosstalk-1.4.rst). Figures that rest on the SRAM macro's typical-only Liberty carry a 10% derate and are
estimates. Releases 1.0 to 1.3 are commits 5002b33, a2c8dc8, 253da41 and d0efccd.

## Targets and results

The partitions' figures come from the record run of release 1.3, whose layouts release 1.4 keeps, and the top's
from the record runs of its ECO'd layout at both grades (runs/signoff.csv); own checks from `make own-checks` on
the release's views (`doc/release.rst`, section Release 1.4). Where a row gives two figures, the first is at
1,125 MHz and the second at 1,250 MHz.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS with extracted parasitics and 5% OCV | 889 ps and 800 ps, slack >= 0 | slice +99.9 / +99.9 ps, crossbar +145.3 / +145.3 ps, top +105.3 / +16.3 ps; flat hierarchy +100 / +18 ps | sign-off slack; `make flat-timing` |
| hold at FF, both modes | slack >= 0 | slice +4.7 ps, crossbar +9.0 ps, top +10.0 ps; flat hierarchy +8 ps (both grades) | sign-off slack; `make flat-timing` |
| shift mode, 10 ns | slack >= 0 | flat setup +544 / +455 ps (SS), hold +8 ps (FF) | `make flat-timing` |
| fabric clock | 1.666 ns | met (top sign-off slack covers both clocks) | sign-off slack |
| read latency, issue to array port | at most 10 cycles | 8 from command acceptance (7 from issue) at both grades, RTL and final netlist | bench `workload`, `make latency` |
| array feed over four swaps at full fill rate | 100% | 100% at both grades | bench `workload` (`FIGURE feed_pct`) |
| core-domain skew across partitions | at most 100 ps | 26.9 ps; partition means within 7.6 ps of the top's registers | `make skew` |
| idle standard-cell power | at most 15% of full load | 2.02% (1.015 mW idle, 50.2 mW busy) / 1.98% (1.106 mW idle, 55.8 mW busy), TT, SRAMs left out | `make idle-ratio` |
| full-load standard-cell power, release 1.3 target | at most 50.6 / 56.2 mW (5% below release 1.2) | 50.2 / 55.8 mW (53.3 / 59.2 in 1.2) | `make power-groups` |
| placed standard cells, release 1.3 target | at most 49,100, spares aside (10% below release 1.2) | 48,880 (54,569 in 1.2), and 850 spare cells | `make power-groups` |
| static IR drop | 3% per rail: 1% per partition, 2% top | slice 0.19 / 0.21%, crossbar 0.30 / 0.33%, top 1.23 / 1.37%; at most 1.68% with a partition's own drop added | sign-off ir |
| SLVT share of cells | at most 28% | slice 4.6%, crossbar 0.4%, top 3.8% | `make utilization` |
| starting utilization | slice 52%, crossbar 50% | 54.3% and 45.3% placed, at the outlines of release 1.2 | `make utilization` |
| die area (outline goals) | slice 8,632, crossbar 4,848, top 66,088 um2 | 8,631 (99.9 x 86.4 um), 4,847 (88.3 x 54.9 um), 66,087 um2 (314.2 x 210.3 um, 1.49:1) | sign-off goals |
| plain channels between partitions | at most 12 um | 11.99 um (gaps to the die edge up to 12.86 um, not channels) | `make channels` |
| routing layers | partitions M1-M6, top M1-M7, power M8-M9 | as set; sign-off routing check on each level | sign-off routing |
| scan chains | at most 1,500 flops | 20 chains, longest 988 (top 463, 463, 461 and 56), spare flops included; all flushed | `make scan-flush` |
| no control output unknown after reset | all known | 124 of 124 items, RTL and netlist, the link error flags included | `make reset-xcheck` |
| synthesized cells | at most 1.5 times the plan (10,100, 20,600, 9,100) | 4,983, 9,276, 4,658 (the top's patched RTL); 33,866 in the design | sign-off size |
| spare cells | on every level, on the chains, in the hand-off | slice 100 (4 groups), crossbar 250 (10), top 200 (8), of which the ECO of 1.4 uses 16 | `make hold-classes`, `make handoff` |
| ECO of release 1.4, metal only | no cell added, removed, moved or resized; base layers, placement, clock tree, ports, pins, outline kept | 0 / 0 / 0 / 0 cells, 36 nets changed (+243 um), masks M2-M6 and V1-V5 | sign-off frozen; `make eco` (runs/eco-1.4.rst) |
| crosstalk delay bound (no limit) | coupling doubled late, removed early | misses: slice hold -11.9 ps, input hold -6.1 ps (top) and -13.4 ps (flat), the push path into the slices -3.3 / -92.3 ps (flat) | `make crosstalk` (runs/crosstalk-1.4.rst) |

## Size

The requirements estimate about 106,000 cells as placed. The design is smaller because its contents need fewer
cells than the estimate assumed (doc/spec.rst, section Sizes), and nothing was added to reach a size. The routed
levels of release 1.3 hold, without fill, decap and tap cells (`make power-groups`; release 1.2 in brackets):

| level | placed, spares aside | registers and logic | hold repair | setup and slew repair | port buffers | clock tree and gates | spare cells |
|---|---|---|---|---|---|---|---|
| `osb_slice` (each of 4) | 6,524 (6,484) | 4,943 | 580 (609) | 381 (333) | 404 (401) | 216 (208) | 100 |
| `osb_xbar` | 14,124 (15,491) | 9,261 | 129 (1,302) | 1,505 (672) | 3,087 (3,088) | 142 (147) | 250 |
| `osb_top` own cells | 8,660 (13,142) | 4,615 | 549 (1,137) | 701 (4,648) | 2,678 (2,657) | 117 (113) | 200 |
| whole design | 48,880 (54,569) | 33,648 | 2,998 (4,875) | 3,730 (6,652) | 7,381 (7,349) | 1,123 (1,092) | 850 |

runs/power-baseline.rst holds release 1.2's figures by group and runs/power-recovery.rst how each class was
fixed or why it was kept.

## Open

Nothing is open in sign-off at either grade. The weaknesses and estimates that remain are listed in
`doc/release.rst`, `runs/eco-1.4.rst`, `runs/crosstalk-1.4.rst`, `runs/power-recovery.rst` and
`doc/verification.rst`:

- the crosstalk delay bound misses in the slice (hold -11.9 ps, setup -9.1 ps at 1,250 MHz, mostly through its
  clock nets), at the inputs (hold -6.1 ps at the top, -13.4 ps in the flat hierarchy) and on the ECO's push
  path into the slices (setup -3.3 and -92.3 ps in the flat hierarchy); no fix was tried, and glitches are not
  analysed
- the ECO's push gate sets the top's setup slack at 1,250 MHz, +16.3 ps against +60.6 in release 1.3
- a line that reaches a full buffer at an edge at which one leaves is taken, as the specification states, and
  its chunk replaces the leaving line's before that line's SRAM write; that pair's data are undefined
- an L2 that counted a dropped line against its own credits stays one credit short until a core reset
- the SRAM macro's typical-only Liberty (every figure through it is an estimate) and its missing layout
- 14 mutants of sign-off's draws that only the bound cell checks of `tb/run.sh` kill
- the doubled buffering of the array outputs and part of the fill inputs' hold cells kept, no cell-size or
  threshold-voltage recovery, a power target of release 1.3 met by 0.4 mW
- a crossbar clock tree whose depth the placement can tip, and edge gaps of 12.86 um that the channel script
  does not judge

## Using it

The project needs the `signoff` command of this machine (sign-off), OpenROAD, Verilator, KLayout and the four
tools that `tools/README.rst` lists with their versions and the steps they run.

| command | what it does |
|---|---|
| `make bench` | the test command: builds the testbench from `rtl/` and `tb/` and runs its twelve runs, ending with `N passed, N failed` |
| `make place` | synthesis, floorplan, power grid, scan, placement of every level (partitions through routing) |
| `make final` | every level to GDS: clock tree, global and detailed route, ECO stage, fill and views |
| `make eco ECO_PATCH=eco/NAME.patch ECO_CHANGE=eco/NAME.tcl` | a change to the routed top (`ECO_BASE`, by default `build/osb_top`, whose final DEF must have the sum that `eco/bases.txt` gives for `ECO_BASE_RELEASE`): the patched RTL synthesized for the proofs, and the metal-only change connected, routed and taken to GDS in `build/osb_top_eco`, with the footprint (spares used, nets changed), the mask layers that differ and the pictures. With `ECO_CHANGE=` the change places new cells instead. No change is pending |
| `make handoff` | every level's GDS, LEF, Liberty (SS, FF), netlist, SPEF, SDC, pin table by mode and grade and spare-cell list, and the latency and idle-ratio reports of both grades, into `build/handoff/` with a manifest, then checks the folder |
| `make signoff` | everything above from a clean checkout, every level and sign-off of all six configurations, then `make own-checks`; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make own-checks` | floorplan rules, utilization, scan flush, reset check, channels, final-netlist proofs, and at both grades flat timing, skew, latency and idle ratio, on the final views |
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
`rtl/` and `tb/` hold the RTL and testbench of release 1.4, from which every level is built. Release 1.4 itself,
the metal-only ECO of release 1.3, rebuilds at its tagged commit.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers and protocols, with the outcome wherever requests meet
- `doc/integration.rst`: what chip integration must provide: clocks and their insertion delay, power connection,
  scan chains, obligations of the L2 and the issue logic, and the hand-off views
- `doc/release.rst`: releases 1.0 to 1.3, their commits, verdicts, figures and open items
- `doc/budgets.rst`: port budgets at both grades and pin orders
- `doc/protocol.rst`: the protocol models and what they found
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: the testbench, its runs, mutants and their survivors
- `runs/`: the table of runs and a record of each run that decided something
