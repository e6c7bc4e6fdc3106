Releases
========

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
