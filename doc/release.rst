Releases
========

Release 1.2
-----------

Release 1.2 of Furud-OSB is commit 253da41 (tag ``v1.2``). It adds the link checks: two sticky flags in ``STATUS`` that
report a credit overrun and a wrong pair length from the L2, cleared by a core reset or by the new
``CTRL.ERROR_CLEAR``, with ``ID_VERSION`` 0x0102 (doc/interface.rst). The change is an ECO on the routed top of
release 1.1: the partitions are not rebuilt, no pin moves, and the top's routed database takes the new netlist in
place. The ECO is recorded in runs/eco-1.2.rst.

Verdicts
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the release commit rebuilt every level of
release 1.1 to GDS, ran the ECO of the top, and ran ``signoff run --release`` on all six configurations, with the
locked limits compared, nothing open and every figure compared with runs/signoff.csv, then every own check at
both grades and both top proofs, in 71 minutes:

==============  ================================================================
configuration   verdict
==============  ================================================================
osb_slice       SIGNOFF PASS (29 passed)
osb_slice_1250  SIGNOFF PASS (29 passed)
osb_xbar        SIGNOFF PASS (28 passed)
osb_xbar_1250   SIGNOFF PASS (28 passed)
osb_top         SIGNOFF PASS (31 passed, frozen among them)
osb_top_1250    SIGNOFF PASS (31 passed, frozen among them)
==============  ================================================================

The lock check ran and passed in each. Every figure that the run printed equals the one below and in the README,
the own checks' figures are those of the record run to the last digit, and the ECO'd top's DEF equals the
development build's. The rebuilt levels of 1.1 equal a clean build of release 1.1 (runs/eco-1.2.rst, section
Partitions). At their own commits, ``make final`` still rebuilds release 1.1 (a2c8dc8) and release 1.0 (5002b33)
with the DEFs of all three levels equal to those of their clean release builds.

Before it, ``make signoff SIGNOFF_FLAGS=--record`` on the development build rebuilt what had changed, ran the ECO and
``signoff run --record`` on all six configurations, then every own check at both grades and both top proofs, in
71 minutes:

==============  ================================================================
configuration   verdict
==============  ================================================================
osb_slice       SIGNOFF PASS (28 passed)
osb_slice_1250  SIGNOFF PASS (28 passed)
osb_xbar        SIGNOFF PASS (27 passed)
osb_xbar_1250   SIGNOFF PASS (27 passed)
osb_top         SIGNOFF PASS (30 passed, frozen among them)
osb_top_1250    SIGNOFF PASS (30 passed, frozen among them)
==============  ================================================================

The lock check ran and passed in each. The record check does not apply while recording, and runs/signoff.csv
holds the figures of these runs. The testbench gained two port checks after this run (doc/verification.rst),
which sign-off's bench and gate simulation then passed at the top and in the slice.

``make handoff`` on the development build collected the ECO'd top's views and the partitions' files of 1.1 and
passed all 104 items of its check, and ``make handoff-selftest`` saw the check fail on a copy without one view.
CI (``.ci/run``) passed on a clean clone of the release commit, with an empty home folder, in 13.5 minutes.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- The matrix unit's driver had no way to know that the operands it computed on were not the ones it sent when the
  L2 broke the link protocol. ``osb_link_check`` in the top now counts the L2's credits as the L2 must and the
  lines of each pair, from registered signals one edge behind the fill input register, behind a clock gate of its
  own. What the datapath does with a bad line is unchanged, and no other behaviour moves by a cycle.
- The RTL stays frozen at 97707d0 in ``rtl/``, and the change and its tests are ``eco/link_errors.patch``, which
  make applies to a copy. The released top is rebuilt from the frozen sources and is the layout of 1.1 (same
  cells, places and wires), and the partitions' files are those of 1.1.
- The top is synthesized from the patched RTL by the released script. The new netlist takes the scan chains of
  the released layout, with its 21 new flops at the heads of chains 18 and 19, and the router's layout update
  applies it to the routed top: 149 cells added, 9 removed, 7 resized, 207 nets rerouted, +1,115 um of wire.
  The ECO stage also moves the new clock gate up the tree so its flops see the top's latency, gives
  ``ahb_hwdata[2]`` a port buffer, and ``constraints/osb_top.eco.sdc`` bounds the new held bit of the ``CTRL``
  handshake as the others are.
- The testbench is the project's again: the new cases ride in the twelve released runs, and every run ends with
  both flags checked. The fill link model shows that a correct L2 never sets a flag. The proofs show the ECO'd
  netlist equal to the new RTL, and equal to the RTL of 1.1 but for the new bits.
- Both top configurations sign off the ECO'd layout, with a ``[frozen]`` table that holds its ports, pin shapes,
  pin order and outline to those of 1.1. The own checks read the release's views and sources.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1,125 MHz
     - 1,250 MHz
     - run
   * - setup slack at SS, func
     - slice +98.5, crossbar +154.6, top +127.9 ps
     - slice +98.5, crossbar +154.6, top +82.9 ps
     - sign-off
   * - hold slack at FF
     - slice +6.7, crossbar +9.5, top +9.9 ps
     - the same
     - sign-off
   * - flat timing of the hierarchy, func
     - setup +129 ps, hold +5 ps
     - setup +84 ps, hold +5 ps
     - ``make flat-timing``
   * - flat timing of the hierarchy, shift
     - setup +492 ps, hold +5 ps
     - setup +403 ps, hold +5 ps
     - ``make flat-timing``
   * - skew across partitions
     - 29.3 ps (limit 100); the top's own registers 13.1 ps
     - the same
     - ``make skew``, sign-off clocks
   * - read latency
     - 8 cycles (limit 10), RTL and final netlist
     - the same
     - ``make latency``
   * - array feed
     - 100% over four swaps
     - the same
     - bench ``workload``
   * - idle ratio
     - 1.80% (0.958 mW idle), limit 15%
     - 1.76% (1.041 mW idle), limit 15%
     - ``make idle-ratio``
   * - IR drop, worse rail
     - top 1.38%, slice 0.26%, crossbar 0.30%
     - top 1.53%, slice 0.29%, crossbar 0.33%
     - sign-off
   * - workload power
     - top 107.3 mW with the partitions
     - top 119.0 mW with the partitions
     - sign-off
   * - ECO footprint
     - 149 cells added, 9 removed, 7 resized, 2 moved, 207 nets rerouted
     - the same layout
     - sign-off frozen
   * - placed cells
     - 54,569 in the design (13,142 in the top), 16 SRAMs
     - the same
     - ``make hold-classes``
   * - reset check, scan flush
     - 124 items, 23 items
     - the same
     - ``make reset-xcheck``, ``make scan-flush``
   * - top proofs
     - equal to the patched RTL, and to the RTL of 1.1 but for the new bits
     - the same netlist
     - ``make equiv-top``, ``make equiv-contain``

Weaknesses and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

Every weakness of releases 1.0 and 1.1 below still stands, with these additions:

- An overrun into a full fill buffer takes the buffer's occupancy above 8, and past 15 it wraps, so waiting lines
  can be lost and the link can stall until a core reset. The flag reports the overrun, and the interface states
  the outcome, but the block does not protect itself against it.
- The layout has no spare cells, so the ECO changed base layers. runs/eco-1.2.rst says what spare cells a
  metal-only change of this size would need.
- The top's registers span 13.5 ps at SS, against 9.2 ps in 1.1, because the new clock gate stands where a
  leaf buffer would. Skew across partitions is unchanged at 29.3 ps.
- The proof against the RTL of 1.1 runs against a stand-in: the equivalence checker has no cut points, so the
  reference is the 1.1 RTL with exactly the new bits made unknown (tools/README.rst). With two clocks, both top
  proofs leave glitches and crossings unchecked, to sign-off's crossing check.
- Sign-off's default draws leave the survivors of 1.1 (top 7 and 18, as numbered now, slice 3, 5, 10, 93 and
  103, crossbar 25, 90, 97, 99, 100, 103 and 109), all in clock gates and one SRAM write enable. A second draw at
  the top leaves 11 (crossbar clock enable stuck on, power only) and 94 (a slice's bypass operand register, never
  used by legal traffic). The crossbar's control figure stays at 14 of 20 (doc/verification.rst).
- The link checks' idle cost is 7 uW at TT (0.951 to 0.958 mW at 1,125 MHz), and the top's workload power rose by
  0.05 mW.

Release 1.1
-----------

Release 1.1 of Furud-OSB is commit a2c8dc8 (tag ``v1.1``). It adds a 1,250 MHz speed grade: the same layout is
signed off at 1,125 MHz (889 ps) and at 1,250 MHz (800 ps), both at SS (0.63 V, 100 C). The RTL is the one
frozen at 97707d0, and the locked bench is the one released with 1.0, so no cycle moved. The runs are recorded in
runs/grade-1250.rst.

Verdicts
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the release commit rebuilt every level to GDS
and ran ``signoff run --release`` on all six configurations, with the locked limits compared, nothing open and
every figure compared with runs/signoff.csv, then every own check at both grades, in 68 minutes:

==============  ================================================================
configuration   verdict
==============  ================================================================
osb_slice       SIGNOFF PASS (29 passed)
osb_slice_1250  SIGNOFF PASS (29 passed)
osb_xbar        SIGNOFF PASS (28 passed)
osb_xbar_1250   SIGNOFF PASS (28 passed)
osb_top         SIGNOFF PASS (30 passed)
osb_top_1250    SIGNOFF PASS (30 passed)
==============  ================================================================

The lock check ran and passed in each of them. Every figure that the run printed equals the one below and in the
README, and sign-off's main figures equal those of the ``--record`` runs.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- The constraints take the core period and every core-clock port budget from variables of the mode, which each
  grade's configuration sets. One SDC per level and mode serves both grades.
- The partitions keep their internal time at 800 ps, so every partition port maximum is 89 ps lower. The
  released layout showed at least 61 ps of flat setup slack across every partition edge at 800 ps, which is where
  those 89 ps come from (doc/budgets.rst).
- The flow builds the layout to the 1,250 MHz figures. The released layout already met 800 ps at every level and
  flat (top +36.5 ps, flat +25.3 ps), and building to 800 ps raised both to +83 ps.
- The top's M8 and M9 mesh runs at 10.8 um instead of 21.6 um. At 1,250 MHz the partitions draw about 11% more,
  which would have brought the top's drop from 1.81% to about 2.0%, its whole share. It is now 1.53%.
- Each grade's top takes the partitions' power from their runs at the same grade.
- ``make signoff``, the own checks and the hand-off cover both grades.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1,125 MHz
     - 1,250 MHz
     - run
   * - setup slack at SS, func
     - slice +98.5, crossbar +154.6, top +128.1 ps
     - slice +98.5, crossbar +154.6, top +83.1 ps
     - sign-off
   * - hold slack at FF
     - slice +6.7, crossbar +9.5, top +9.9 ps
     - the same
     - sign-off
   * - flat timing of the hierarchy, func
     - setup +128 ps, hold +5 ps
     - setup +83 ps, hold +5 ps
     - ``make flat-timing``
   * - flat timing of the hierarchy, shift
     - setup +492 ps, hold +5 ps
     - setup +403 ps, hold +5 ps
     - ``make flat-timing``
   * - skew across partitions
     - 29.3 ps (limit 100)
     - the same
     - ``make skew``
   * - read latency
     - 8 cycles (limit 10), RTL and final netlist
     - the same
     - ``make latency``
   * - array feed
     - 100% over four swaps
     - the same
     - bench ``workload``
   * - idle ratio
     - 1.79% (limit 15%)
     - 1.75% (limit 15%)
     - ``make idle-ratio``
   * - IR drop, worse rail
     - top 1.38%, slice 0.26%, crossbar 0.30%
     - top 1.53%, slice 0.29%, crossbar 0.33%
     - sign-off
   * - workload power
     - top 107.2 mW with the partitions
     - top 118.9 mW with the partitions
     - sign-off
   * - outlines
     - 8,631, 4,847 and 66,087 um2, at the goals
     - the same
     - sign-off goals
   * - placed cells
     - 54,429 in the design, 16 SRAMs
     - the same
     - ``make hold-classes``

Weaknesses and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

Every weakness of release 1.0 below still stands at both grades, with these changes:

- The hold-repair cells rose from 4,537 to 4,871, since repair now works to 800 ps. The two classes kept by their
  budgets remain (the top's L2 data inputs, 1,090 cells, and the crossbar's slice inputs, 1,147 cells).
- The L2 line header registers still take their hold padding. Clocking them early from their clock gate's
  output was tried and dropped: the extra load on the gate delayed the 530 registers behind it, and two slices'
  clock pins fell 25.4 ps from the top's registers at the tree stage, over the 25 ps allowed
  (runs/grade-1250.rst). The header path ``fill_layout`` to ``u_fill.in_select[2]`` carries one 57 ps delay cell
  and has +106 ps at 800 ps.
- Flat hold inside the blocks is 5 ps at FF, against 6 ps in release 1.0.
- Skew across partitions is 29.3 ps, against 21.9 ps in release 1.0, well inside its 100 ps limit.

Release 1.0
-----------

Release 1.0 of Furud-OSB is commit 5002b33 (tag ``v1.0``). The RTL is the one frozen at 97707d0, and the
flow, constraints and sign-off configuration are those of the runs in runs/hold-classes.rst.

Verdicts
~~~~~~~~

``signoff run signoff/NAME.toml --release`` gave these verdicts on the layouts of runs/hold-classes.rst, built
from the content of the release commit, with the locked limits compared, nothing open and every figure compared
with runs/signoff.csv:

=========  ================================================================
level      verdict
=========  ================================================================
osb_slice  SIGNOFF PASS (29 passed)
osb_xbar   SIGNOFF PASS (28 passed)
osb_top    SIGNOFF PASS (30 passed)
=========  ================================================================

``make signoff`` from a clean checkout of the release commit rebuilt every level to GDS, gave ``SIGNOFF PASS`` at
all three levels (28, 27 and 29 checks passed; the checkout had no lock folder beside it, so the lock check was not
applicable there), compared each level's figures with runs/signoff.csv, and passed every own check, in 35 minutes.
Every figure it printed equals the one below and in the README.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - setup slack at SS, func
     - slice +104 ps, crossbar +152 ps, top +82 ps
     - sign-off
   * - hold slack at FF
     - slice +7.6 ps, crossbar +9.8 ps, top +8.0 ps
     - sign-off
   * - flat timing of the hierarchy
     - setup +70 ps, hold +6 ps (func); +538 / +6 (shift)
     - ``make flat-timing``
   * - skew across partitions
     - 21.9 ps (limit 100)
     - ``make skew``
   * - read latency
     - 8 cycles (limit 10), RTL and final netlist
     - ``make latency``
   * - array feed
     - 100% over four swaps
     - bench ``workload``
   * - idle ratio
     - 1.82% (limit 15%)
     - ``make idle-ratio``
   * - IR drop, worse rail
     - top 1.81%, slice 0.23%, crossbar 0.30%
     - sign-off
   * - workload power
     - top 106.9 mW with the partitions
     - sign-off
   * - outlines
     - 8,631, 4,847 and 66,087 um2, at the goals
     - sign-off goals
   * - placed cells
     - 54,343 in the design, 16 SRAMs
     - ``make hold-classes``

Weaknesses and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM macro has a typical-only Liberty. Timing through it carries a 10% derate, and the SRAM timing, the
  power and the IR drop that rest on it are estimates. The macro has no layout in the PDK, so its cells are
  empty in every GDS.
- The PDK has no LVS deck and no antenna rules. Sign-off traced the GDS's metal and vias to the cells' pins
  without extracting devices, and found no antenna rule to check.
- One extraction corner serves SS and FF, as the PDK's rules hold one process corner.
- Power comes from a zero-delay simulation of the workload, so glitch power is left out. The idle ratio is taken
  at TT with the SRAMs left out.
- Sign-off's mutant draws leave 14 survivors (top 6 and 17, slice 3, 5, 10, 93 and 103, crossbar 25, 90, 97, 99,
  100, 103 and 109), all in clock gates and one SRAM write enable. The bound cell checks of ``tb/osb_checks.sv``
  kill every one of them in ``tb/run.sh``, but sign-off's bench refuses checks that reach inside the design. The
  crossbar's control figure stands at 14 of 20, exactly its 70% bar (doc/verification.rst).
- Two hold-repair classes stay: the top's L2 data inputs (1,153 cells, set by the specification's 0 ps minimum
  against a 200 ps tree) and the crossbar's slice inputs (1,006 cells), as runs/hold-classes.rst explains.
- The gaps between slices 1 and 3 and the die's north and south edges are 12.86 um. They are edge gaps, not
  channels between partitions, so the channel script reports them without judging them.
- Flat hold inside the blocks is 6 ps at FF, a few ps under the blocks' own 7.6 to 9.8 ps.
- The design holds 54,343 placed cells against the requirements' estimate of 106,000, because its contents need
  fewer cells. Nothing was added to reach a size.
