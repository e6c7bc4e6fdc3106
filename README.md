# Furud-OSB

Furud-OSB is the operand staging buffer of a matrix unit. Every cycle it feeds the outer-product array one
512-bit A vector and one 512-bit B vector, realigned and broadcast to the four array quadrants (2,048 bits), while
the other half of its 64 KiB of SRAM fills from the cluster L2 at one 64-byte line per cycle. It is built in
ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C) as a top level (`osb_top`) with two hardened partitions: the
bank slice (`osb_slice`, placed four times, four 256x128 SRAMs each) and the crossbar (`osb_xbar`).

<img src="doc/images/osb_top_final.png" width="520" alt="osb_top routed">

*`osb_top` routed: four slices at the corners, the crossbar at the north edge under its port band, the register
block in the west band and the top's logic in the centre. Written by `make final` (flow/image.tcl).*

**Status:** all three levels give `SIGNOFF PASS` (`osb_slice`, `osb_xbar`, then `osb_top`) on the layouts of
`runs/full-pass.rst`, and every own check of `make own-checks` passes. Figures that rest on the SRAM macro's
typical-only Liberty carry a 10% derate and are estimates.

## Targets and results

Figures come from the runs recorded in `runs/full-pass.rst` (sign-off of every level and `make own-checks` on the
routed hierarchy) unless the row says otherwise.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS with extracted parasitics and 5% OCV | 889 ps, slack >= 0 | slice +79 ps, crossbar +155 ps, top +117 ps; flat hierarchy +88 ps | sign-off slack; `make flat-timing` |
| hold at FF, both modes | slack >= 0 | slice +9.6 ps, crossbar +9.6 ps, top +9.1 ps; flat hierarchy +9 ps | sign-off slack; `make flat-timing` |
| shift mode, 10 ns | slack >= 0 | flat setup +489 ps (SS), hold +9 ps (FF) | `make flat-timing` |
| fabric clock | 1.666 ns | met (top sign-off slack covers both clocks) | sign-off slack |
| read latency, issue to array port | at most 10 cycles | 8 from command acceptance (7 from issue), RTL and final netlist | bench `workload`, `make latency` |
| array feed over four swaps at full fill rate | 100% | 100% | bench `workload` (`FIGURE feed_pct`) |
| core-domain skew across partitions | at most 100 ps | 23.6 ps; partitions within 10 ps of the top's registers | `make skew` |
| idle standard-cell power | at most 15% of full load | 1.59% (0.89 mW idle with both banks and the fill buffer full, 56.2 mW busy, TT, SRAMs left out) | `make idle-ratio` |
| static IR drop | 3% per rail: 1% per partition, 2% top | slice 0.19%, crossbar 0.28%, top 1.88%; slice and top add to 2.07%, crossbar and top to 2.16% | sign-off ir |
| SLVT share of cells | at most 28% | slice 0.9%, crossbar 0.2%, top 0.1% | `make utilization` |
| starting utilization | slice 52%, crossbar 50% | 52.0% and 50.0% at the floorplan; 54.4% and 51.2% placed | `make utilization` |
| plain channels between partitions | at most 12 um | 11.99 um (gaps to the die edge up to 12.86 um, not channels) | `make channels` |
| die aspect | about 3:2, long side north | 314.2 x 210.3 um (1.49:1) | floorplan log |
| routing layers | partitions M1-M6, top M1-M7, power M8-M9 | as set; sign-off routing check on each level | sign-off routing |
| scan chains | at most 1,500 flops | 20 chains, longest 1,033; all flushed | `make scan-flush` |
| no control output unknown after reset | all known | 122 of 122 items, RTL and netlist | `make reset-xcheck` |
| cells | 106,000 estimated | 34,875 synthesized, 16 SRAMs (runs/reuse-depth-6.rst) | synthesis |

## Using it

The project needs the `signoff` command of this machine (sign-off), OpenROAD, Verilator, KLayout and the four
tools that `tools/README.rst` lists with their versions and the steps they run.

| command | what it does |
|---|---|
| `tb/run.sh` | the test command: builds the testbench and runs its twelve runs, ending with `N passed, N failed` |
| `make place` | synthesis, floorplan, power grid, scan, placement of every level (partitions through routing) |
| `make final` | every level to GDS: clock tree, global and detailed route, ECO stage, fill and views |
| `make handoff` | GDS, LEF, Liberty (SS, FF), netlists, SPEF and SDC into `build/handoff/` |
| `make signoff` | everything above from a clean checkout, sign-off of each level, then `make own-checks` |
| `make own-checks` | floorplan rules, utilization, scan flush, reset check, flat timing, skew, channels, latency, idle ratio |
| `make model` | the Murphi models of the fill link and the sequencer pipeline (needs the Debian package rumur) |
| `.ci/run` | what CI runs on every landing |

`build/` is where every result goes; it may be a link to a cache folder. Sign-off is
`signoff run signoff/NAME.toml` for `osb_slice`, `osb_xbar` and then `osb_top`; only `SIGNOFF PASS` is signed off.
The RTL is frozen at commit 97707d0.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers and protocols, with the outcome wherever requests meet
- `doc/integration.rst`: what chip integration must provide
- `doc/budgets.rst`: partition port budgets and pin orders
- `doc/protocol.rst`: the protocol models and what they found
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: the testbench, its runs, mutants and their survivors
- `runs/`: the table of runs and a record of each run that decided something
