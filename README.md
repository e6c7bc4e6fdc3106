# Furud-OSB

Furud-OSB is the operand staging buffer of a matrix unit. Every cycle it feeds the outer-product array one
512-bit A vector and one 512-bit B vector, realigned and broadcast to the four array quadrants (2,048 bits), while
the other half of its 64 KiB of SRAM fills from the cluster L2 at one 64-byte line per cycle. It is built in
ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C) as a top level (`osb_top`) with two hardened partitions: the
bank slice (`osb_slice`, placed four times, four 256x128 SRAMs each) and the crossbar (`osb_xbar`).

<img src="doc/images/osb_top_placed.png" width="520" alt="osb_top after placement">

*`osb_top` after placement: four slices at the corners, the crossbar at the north edge, the top's logic in the
centre. Written by `make place` (flow/image.tcl).*

**Status: not signed off.** The design is placed at every level. Clock trees, routing, GDS and the full sign-off
run are not done yet; open items are listed in `signoff/pending` and below.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, placed, ideal clocks | 889 ps, WNS >= 0 | slice +50.7 ps, crossbar +186.8 ps, top +162.5 ps | `make place`, runs/reuse-depth-6.rst |
| fabric clock | 1.666 ns | met at placement (top WNS above covers both clocks) | `make place` |
| read latency, issue to array port | at most 10 cycles | 8 cycles from command acceptance (7 from issue) | bench run `workload`, `FIGURE read_latency` |
| array feed over four swaps at full fill rate | 100% | 100% | bench run `workload`, `FIGURE feed_pct` |
| SLVT share of cells | at most 28% | slice 0.5%, crossbar 0.2%, top 0.0% | `make utilization` on the placed levels |
| starting utilization | slice 52%, crossbar 50% | slice 52.0% (54.3% placed), crossbar 50.0% (51.2% placed) | floorplan log, `make utilization` |
| plain channels between partitions | at most 12 um | 11.99 um as floorplanned | build/osb_top/2_floorplan.log (own width check not written yet) |
| die aspect | about 3:2, long side north | 314.2 x 210.3 um (1.49:1) | `make place` |
| routing layers | partitions M1-M6, top M1-M7, power M8-M9 | as set; checked on pins at placement | `make ci-floorplan` |
| cells | 106,000 estimated | 34,875 synthesized (16 SRAMs) | runs/first-synthesis.rst, runs/reuse-depth-6.rst |
| core-domain skew across partitions | at most 100 ps | not measured (no clock tree yet) | |
| static IR drop per rail | 3% (1% per partition, 2% top) | not measured at sign-off | |
| idle standard-cell power | at most 15% of full load | not measured | |
| setup and hold in both modes, SS and FF, extracted | slack >= 0 | not run (no routed layout) | |

## Using it

The project needs the `signoff` command of this machine (sign-off), OpenROAD, Verilator and the four tools that
`tools/README.rst` lists with their versions and steps.

| command | what it does |
|---|---|
| `tb/run.sh` | the test command: builds the testbench and runs its twelve runs, ending with `N passed, N failed` |
| `make place` | synthesis, floorplan, power grid, scan, placement and partition views of every level into `build/` |
| `make model` | the Murphi models of the fill link and the sequencer pipeline (needs the Debian package rumur) |
| `make ci-floorplan` | the own check of the placed levels against the floorplan and scan rules |
| `make equivalence` | equivalence of the placed, stitched slice with its RTL |
| `.ci/run` | what CI runs on every landing |

`build/` is where every result goes; make it a link to a cache folder if you like. Sign-off is
`signoff run signoff/NAME.toml` for `osb_slice`, `osb_xbar` and then `osb_top`; only `SIGNOFF PASS` is signed off.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers and protocols, with the outcome wherever requests meet
- `doc/integration.rst`: what chip integration must provide
- `doc/budgets.rst`: partition port budgets and pin orders
- `doc/protocol.rst`: the protocol models and what they found
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: the testbench, its runs, mutants and their survivors
- `runs/`: the table of runs and a record of each run that decided something
