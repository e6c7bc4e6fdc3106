Releases
========

Release 1.5.2
-------------

Release 1.5.2 of Furud-OSB mends one fault of the top's fill control of release 1.5.1, with no new function and
``ID_VERSION`` kept at 0x0103. The top is synthesized and laid out again from ``rtl/``, and the partitions, whose
sources did not change, rebuild to the final DEFs of release 1.5. The release is the commit tagged ``v1.5.2``,
which adds only documents to commit ec30826, whose clean-checkout release run went through in one pass.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- ``osb_fill``: every dropped ``fill_last`` now ends exactly one pair in arrival order. Release 1.5.1 counted
  the dropped ends, and each pop of a line without its own ``fill_last`` took one. With more dropped ends than
  waiting lines, the extra ends were taken by lines sent after the drops, and the pair that those lines began
  was read with older rows (design review, G4). The count also split a short pair that waited ahead of a
  dropped end. Each fill buffer entry now carries an end flag and a count of pairs of no line behind it. A
  dropped end sets the newest waiting line's flag if it is clear, and otherwise adds a pair of no line behind
  it, up to 15. Once that line is popped, pops wait, and each pair of no line marks a free fill bank full with
  no write. The registered push also waits for them, so the occupancy never passes 8. The interface and the
  specification state the rule once.
- The bench's transposed run adds seven cases at link latencies 1 to 5 (L2 answer times 0 to 4), among them the
  nine dropped ends of G4, fifteen pairs of no line, a lost sixteenth end with the core reset that recovers
  from it, a short pair ahead of a dropped end, and overruns while pairs of no line wait. All of them fail on
  the fill control of release 1.5.1 and pass on 1.5.2. The reference model keeps the ends as the RTL does.
  Each run of the bench now starts from an initial block of its own, which took ``tb/run.sh`` with its build
  from 12.6 minutes to 2.5.
- ``tests/cases/fill_bound_proof.sh`` proves for any inputs that the occupancy never passes 8 and that no line
  is popped while pairs of no line wait. The push register proof is scoped to traces with no dropped
  ``fill_last``.
- The top's repair gives the inputs 12 ps over the hold margin (was 9), after the first layout missed the
  crosstalk bound on the top's input class by 0.2 ps (runs/release-1.5.2.rst).

Verdicts
~~~~~~~~

The tops' record runs (``signoff run --record``, every check, on the development build) passed 28 checks at
both grades and renewed their rows of runs/signoff.csv. Their levels check failed, because the partitions'
sign-off reports in that build predated the change to ``rtl/osb_fill.sv``, which the partitions' bench reads.
Coverage is 461 of 461 lines and 211 of 212 branches (the credit count's hold at -16), and the mutants 28 of 30
and 20 of 20, with survivors 6 and 18 as in release 1.5.1. ``make own-checks`` passed on the same build.

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ec30826 then ran from 07:17 to 08:06 UTC and
exited 0 (runs/release-1.5.2.rst). It rebuilt every level to GDS with the final DEFs of the development build
(top ``ade536f9...``, slice ``33d7c992...``, crossbar ``3a5f1781...``):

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

The lock check compared the six limits files with the lock (2 of 2 items at every level), the tops' levels
check passed 2 of 2 and their record check 24 of 24 items, and ``make own-checks`` passed every own check at both
grades, the crosstalk bound with its listed misses (four classes, each in both modes and at both grades).
``make handoff`` then ran in the same build and passed 113 of 113 items.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1,125 MHz
     - 1,250 MHz
     - run
   * - setup slack at SS, func: top (slice and crossbar as in 1.5)
     - +105.2 ps (1.5.1: +100.1)
     - +60.2 ps (1.5.1: +55.1)
     - sign-off, record runs
   * - hold slack at FF, top
     - +10.1 ps (1.5.1: +10.2)
     - the same
     - sign-off, record runs
   * - flat timing, func
     - setup +103 ps (1.5.1: +97), hold +10 ps
     - setup +58 ps (1.5.1: +52), hold +10 ps
     - ``make flat-timing``
   * - flat timing, shift
     - setup +366 ps (1.5.1: +462), hold +10 ps
     - setup +277 ps (1.5.1: +373), hold +10 ps
     - ``make flat-timing``
   * - skew across partitions, read latency
     - 17.4 ps (1.5.1: 17.3), 8 cycles
     - the same
     - ``make skew``, ``make latency``
   * - IR drop, top
     - 1.24% (1.5.1: 1.23%)
     - 1.37% (1.5.1: 1.37%)
     - sign-off, record runs
   * - power with the partitions
     - 104.82 mW (1.5.1: 104.67)
     - 116.25 mW (1.5.1: 116.09)
     - sign-off, record runs
   * - idle ratio, full-load standard-cell power
     - 2.33%, 50.53 mW (1.5.1: 2.13%, 50.38 mW)
     - 2.29%, 56.13 mW (1.5.1: 2.10%, 55.97 mW)
     - ``make idle-ratio``
   * - placed standard cells, spares aside
     - 50,098 (1.5.1: 49,828; release target 49,900, missed)
     - the same
     - ``make power-groups``
   * - synthesized cells, top
     - 4,823 (1.5.1: 4,657)
     - the same
     - sign-off size

The top's registers now see the clock 346.1 ps (SS) and 203.6 ps (FF) after its clock pin, against 365.7 and
219.1 ps in release 1.5.1, and the chip's tree must follow (doc/integration.rst, section Clock insertion delay).
The top's LEF keeps its pins and outline, and the partitions' views equal release 1.5's.

Weaknesses and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

Every weakness of release 1.5.1 still stands unless this list says otherwise:

- The placed cells of the whole design miss the release 1.5 target of 49,900 by 198. The mend's 37 registers
  and their logic add 166 cells in synthesis, and the top's hold repair 96 cells.
- The idle ratio rises from 2.13 to 2.33%, since the new registers are clocked every cycle (1.175 mW idle
  against 1.075).
- The crosstalk bound leaves four hold classes below zero: the flat input class is now at -1.4 ps (1.5.1:
  -2.3), and the top's input class passes at +0.6 ps.
- The lost sixteenth end is now reached (transposed, ``lost_end``). No run shows a difference without the
  fabric-reset condition of the core's ``CTRL`` capture, and the bench's check of when a command on a pair of
  no line starts was never seen to fail on a late start (doc/verification.rst).
- The push register proof covers the traces in which no line with ``fill_last`` is dropped; the bound proof
  and the bench cover the rest. The bound proof shows no data, only the occupancy and the hold of pops.
- The spare group at the top's control-tree roots stands 52.1 um from the push tree's root on this placement
  (27.2 um from any group).
- Software still cannot tell this release from 1.5 or 1.5.1 by ``ID_VERSION`` (0x0103).

Release 1.5.1
-------------

Release 1.5.1 of Furud-OSB mends two faults of the top's RTL of release 1.5, with no new function and
``ID_VERSION`` kept at 0x0103. The top is synthesized and laid out again from ``rtl/``, and the partitions, whose
sources did not change, rebuild to the final DEFs of release 1.5. The release commit is 6d79897 (tag
``v1.5.1``), whose clean-checkout release run went through in one pass.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- ``osb_regs``: the core takes the value of a core-side read only at the edge that raises the acknowledge, with
  the core out of reset and the fabric reset released. A core reset cleared the acknowledge while the fabric
  still held the request, and the next core edge took the value again, now from inside the reset. Where the
  fabric had already seen the one-cycle acknowledge, the read ended OKAY with 0 (STATUS 0x00000400). The
  capture of the ``CTRL`` copy takes the same fabric-reset condition. The interface now states the outcome: a
  core-side read that the core has not answered when it enters reset ends with ERROR, and one answered just
  before may end OKAY with the value that it returned. The held-data exception of ``constraints/osb_top.sdc``
  and the crossing waiver of ``signoff/osb_top.layout.toml`` rest on that value changing only at its capture,
  which now holds in every case.
- ``osb_fill``: the pair ends of dropped ``fill_last`` lines are counted (``ends_dropped``, four bits, holding
  at 15). Each pop of a line without its own ``fill_last`` takes one and ends its pair, and a popped line with
  its own ``fill_last`` ends only its own pair. Release 1.5 kept one bit, so a second dropped end before a pop
  was lost, and every later command read the pair after the one that it named until a core reset. The count
  steps by enables, so that ``pop_next`` only selects (runs/release-1.5.1.rst).
- The bench sweeps the core reset across reads of each core-side register in the core_reset run and reads every
  register after each reset, and the transposed run drops two ``fill_last`` lines back to back and one behind a
  one-line pair. Both fail on the RTL of release 1.5 at both grades and pass on 1.5.1. The reference model counts
  dropped ends as the RTL does. The proof of the registered push (``tests/cases/push_register_proof.sh``) now
  compares with release 1.4's fill control in the traces where the count acts as 1.4's flag, and a cover task
  shows that those traces reach drops and pushes at a pop edge.
- The interface and the specification state eleven behaviours more exactly, among them the cold-start cost
  (``FILL_DEPTH`` - 4 - d cycles), the wait states of a core-side read (4 to 7) and the time that a ``CTRL``
  write takes to reach the core (within 10 ``fab_clk`` cycles).

Verdicts
~~~~~~~~

On the development build, ``make signoff`` gave ``SIGNOFF PASS`` for the four partitions (29, 29, 28 and 28
checks) with every own check beside them, and the tops then failed only their record check on the figures that
the new layout moved (setup slack and excepted endpoints). The tops' record runs (``signoff run --record``, every
check, on that build with the partitions' runs in place) gave ``SIGNOFF PASS`` at both grades (29 checks each)
and renewed their rows of runs/signoff.csv. Coverage is 443 of 443 lines and 200 of 201 branches (the credit
count's hold at -16), and the mutants 28 of 30 and 20 of 20, with survivors 6 and 18 as in release 1.5.

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 6d79897 then ran from 00:40 to 02:00 UTC and
exited 0 (runs/release-1.5.1.rst). It rebuilt every level to GDS with the final DEFs of the development build
(top ``1e0216fc...``, slice ``33d7c992...``, crossbar ``3a5f1781...``):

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

The lock check compared the six limits files with the lock (2 of 2 items at every level), the tops' record
check passed 24 of 24 items, and ``make own-checks`` passed every own check at both grades, the crosstalk bound
with its listed misses (four classes, each in both modes and at both grades). ``make handoff`` then ran in the same build
and passed 113 of 113 items.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1,125 MHz
     - 1,250 MHz
     - run
   * - setup slack at SS, func: top (slice and crossbar as in 1.5)
     - +100.1 ps (1.5: +121.4)
     - +55.1 ps (1.5: +72.4)
     - sign-off, release run of 6d79897
   * - hold slack at FF, top
     - +10.2 ps (1.5: +10.3)
     - the same
     - sign-off, release run of 6d79897
   * - flat timing, func
     - setup +97 ps (1.5: +117), hold +10 ps
     - setup +52 ps (1.5: +68), hold +10 ps
     - ``make flat-timing``, release run of 6d79897
   * - flat timing, shift
     - setup +462 ps, hold +10 ps
     - setup +373 ps, hold +10 ps
     - ``make flat-timing``, release run of 6d79897
   * - skew across partitions, read latency
     - 17.3 ps (1.5: 18.0), 8 cycles
     - the same
     - ``make skew``, ``make latency``, release run of 6d79897
   * - IR drop, top
     - 1.23% (1.5: 1.23%)
     - 1.37% (1.5: 1.37%)
     - sign-off, release run of 6d79897
   * - idle ratio, full-load standard-cell power
     - 2.13%, 50.38 mW (1.5: 2.16%, 50.24 mW)
     - 2.10%, 55.97 mW (1.5: 2.13%, 55.81 mW)
     - ``make idle-ratio``, release run of 6d79897
   * - placed standard cells, spares aside
     - 49,828 (1.5: 49,786; release target 49,900)
     - the same
     - ``make power-groups``
   * - synthesized cells, top
     - 4,657 (1.5: 4,624)
     - the same
     - sign-off size

The top's registers now see the clock 365.7 ps (SS) and 219.1 ps (FF) after its clock pin, against 341.2 and
205.3 ps in release 1.5, and the chip's tree must follow (doc/integration.rst, section Clock insertion delay).
The top's LEF keeps its pins and outline, and the partitions' views equal release 1.5's.

Weaknesses and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

Every weakness of release 1.5 still stands unless this list says otherwise:

- The crosstalk bound leaves four hold classes below zero: the top's input class now passes (+6.2 ps at the
  bound), and the flat input class is at -2.3 ps (1.5: -11.0 ps).
- No run reaches the hold of the dropped-end count at 15, and no run shows a difference without the
  fabric-reset condition of the core's ``CTRL`` capture (doc/verification.rst).
- The spare group at the top's control-tree roots stands 53.0 um from the push tree's root buffer on this
  placement (11.7 um in 1.5), so a metal-only change to the push tree would need a longer wire or a new cell.
- The push register proof covers the traces in which at most one dropped end waits. The bench checks the rest.

Release 1.5
-----------

Release 1.5 of Furud-OSB is a base revision: every level is rebuilt from ``rtl/`` and ``tb/``, which now hold the
RTL and testbench of release 1.4, with the function and every cycle at the ports unchanged and ``ID_VERSION``
kept at 0x0103. It closes the coupling bound of release 1.4 at its causes, where three attempts allowed, and
takes the top's setup margin at 1,250 MHz back. The release commit is 3c9a6ea (tag ``v1.5``),
whose clean-checkout release run went through in one pass.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- The patch of release 1.4 is folded into ``rtl/``, ``tb/`` and ``tests/``. The two locked bench files are its
  result byte for byte, and sign-off's lock check passes. The patch, its change list and ``build/eco/src`` are
  retired. The ECO stages stay in ``eco/eco.mk`` for the next change and take a named base
  (``ECO_BASE_RELEASE``), whose final DEF must have the sum that ``eco/bases.txt`` gives, now 1.5's
  (``80b555ed...``). A change that alters only a comment (``make eco ECO_PATCH=tests/cases/eco_null.patch
  ECO_CHANGE=tests/cases/eco_null.tcl``) ran on the development build of the release's top in 2.3 minutes: the
  base check took 1.5's sum and refused 1.3's, the patched RTL was synthesized, the metal-only stage changed 0
  nets, kept all 92,897 cells in place and routed with 0 violations, and the footprint counted 0 cells added,
  removed, resized or moved. It stopped at the ECO picture, which refuses a change with nothing to mark, so the
  mask comparison did not run.
- Release 1.4 still rebuilds at its commit. In a work tree of cd63fe3, ``make final`` rebuilt the 1.3 base
  (final DEF ``c5c507b0...``, the released sum) and ``make eco`` the ECO'd top, whose final DEF has the release
  run's sum ``00aa9fdb...``, in 4.5 minutes.
- Clock nets of every level are routed under spacing rules by their place in the tree, set from each class's
  coupling share (runs/clock-ndr.rst). The router has no shielding command, so the roots of the gated branches
  are spaced, not shielded.
- The slice's A read selects have four copies, one per 32 output bits, so that no select net spans the
  operand (runs/slice-read-select.rst). This was the cause of the slice's setup miss at the bound.
- The fill control decides the kept push an edge ahead and registers it, so the push leaves the top from a
  register through a short tree (runs/push-register.rst). A proof against the fill control of release 1.4
  shows every output equal in every cycle after a reset.
- Hold repair adds a margin by class on the slice's SRAM write data (11 ps) and the top's inputs (9 ps), and
  keeps a setup margin of its own (55 ps in the slice, 60 ps at the top), where padding had taken the setup
  margin at 1,250 MHz (runs/integration-1.5.rst). The slice's tree buffers stand at most 60 um apart.
- The spare rule is revised from the ECO of release 1.4 (doc/integration.rst, section Spare cells): every group
  holds two of each logic kind and the strongest AO21, AO221 and OA211, and the top places a group where its
  push, bank select and read command trees meet the slices.
- ``make crosstalk`` is an own check and part of ``make own-checks`` (runs/crosstalk-check.rst). Classes left
  below zero after three attempts stand with their figures in ``scripts/timing/crosstalk_misses.txt``.
- ``make signoff`` runs the own checks beside the partitions' sign-off, which saves their 40 to 60 minutes.

Verdicts
~~~~~~~~

The six configurations were first run with ``--record`` on every check but ``drc``, ``lvs``, ``gatesim``,
``coverage`` and ``mutants`` on the development build of commit a1501e2 (partitions side by side, then the two
tops), every check of that list passing. These runs renewed runs/signoff.csv. The release run below ran every
check on every configuration.

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 3c9a6ea ran from 09:35 to 10:36 UTC and
went through in one pass (runs/release-1.5.rst). It rebuilt every level to GDS, with final DEFs equal to those of
the development build (top ``80b555ed...``, slice ``33d7c992...``, crossbar ``3a5f1781...``), and ran ``signoff
run --release`` with the new lock and the locked limits on the four partitions, with every own check beside
them, and then on the two tops:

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

The record check compared every figure with runs/signoff.csv, all within 2% (the tops 24 of 24), and the lock
check compared ``tb/osb_tb.sv`` and ``tb/osb_ref_pkg.sv`` with the lock byte for byte. ``make own-checks``
passed every own check at both grades, the crosstalk bound with its five listed misses among them. ``make
handoff`` then ran in the same build and passed 113 of 113 items. ``.ci/run`` passed in a clean clone of commit ada83e6,
which adds these notes, with an empty home folder in 19 minutes.

An earlier clean-checkout run, of commit b16a5fe, did not go through. It named the tops for recording, since the
record runs had left their power without the partitions' (9.23 and 10.25 mW), and both tops stopped at once
with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``. A top
counts each partition's power only from a partition run that passed whole, and the record runs had left out
design rules, LVS, gate-level simulation, coverage and mutants. With that run's partitions in place,
``signoff run signoff/osb_top.toml --record --only power`` (and the same for ``osb_top_1250``) renewed the
tops' power in runs/signoff.csv (104.58 and 115.99 mW, commit 49f90bc), and the run above started again from a
clean checkout.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1,125 MHz
     - 1,250 MHz
     - run
   * - setup slack at SS, func: slice, crossbar, top
     - +101.4, +135.8, +121.4 ps (1.3: +99.9, +145.3, +105.6)
     - +101.4, +135.8, +72.4 ps (1.3: +99.9, +145.3, +60.6; 1.4 top +16.3)
     - sign-off, release run of 3c9a6ea
   * - hold slack at FF: slice, crossbar, top
     - +9.6, +9.9, +10.3 ps
     - the same
     - sign-off, release run of 3c9a6ea
   * - flat timing, func
     - setup +117 ps (1.3: +102), hold +10 ps
     - setup +68 ps (1.3: +57), hold +10 ps
     - ``make flat-timing``, release run of 3c9a6ea
   * - flat timing, shift
     - setup +541 ps, hold +10 ps
     - setup +452 ps, hold +10 ps
     - ``make flat-timing``, release run of 3c9a6ea
   * - skew across partitions, read latency
     - 18.0 ps (1.3: 26.9), 8 cycles
     - the same
     - ``make skew``, ``make latency``, release run of 3c9a6ea
   * - IR drop: slice, crossbar, top
     - 0.28%, 0.31%, 1.23%
     - 0.31%, 0.35%, 1.37%
     - sign-off, release run of 3c9a6ea
   * - synthesized cells: slice, crossbar, top
     - 4,988, 9,276, 4,624 (1.3: 4,983, 9,276, 4,640)
     - the same
     - sign-off size

Cells and power against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both targets hold at both grades: 49,786 placed standard cells, spares aside, against 49,900 (1.3: 48,880), and
full-load standard-cell power at TT of 50.24 and 55.81 mW against 51.2 and 56.9 mW (1.3: 50.2 and 55.8)
(``make power-groups``, busy window of the workload, spares included). Whole design, 1,125 MHz:

=====================  ==========  ==========  ===========  ===========
group                  cells 1.3   cells 1.5   mW 1.3       mW 1.5
=====================  ==========  ==========  ===========  ===========
clock tree             1,012       1,120       5.77         5.91
registers              16,311      16,386      19.21        19.43
clock gates            111         111         0.11         0.11
logic                  17,337      17,209      11.16        9.63
hold cells             2,998       3,793       0.99         1.23
setup and slew repair  3,730       3,698       4.70         5.46
port buffers           7,381       7,469       8.10         8.27
all, spares aside      48,880      49,786      50.03        50.03
spare cells            850         1,015       0.21         0.21
=====================  ==========  ==========  ===========  ===========

The slice grew by 255 cells: the read-select copies (about 190 in runs/slice-read-select.rst) and the padding
on its SRAM write data, less the hold cells that the new spare placement saved. The 18 always-clocked select
copies of each slice add to its register power.

What changed in each level's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every level is rebuilt, so every file differs from release 1.4's. The ports, pin places, outlines and port
budgets do not change, so the LEFs and pin tables keep their pins and the written constraints their budgets.

- ``osb_slice``: new netlist (four copies of each A read select), layout, SPEF and GDS. Its timing models carry
  199.1 ps at SS and 114.9 ps at FF (aims 200 and 112) of insertion delay.
- ``osb_xbar``: new layout, SPEF and GDS from the clock rules; the netlist's logic is release 1.4's. Its timing
  models carry 173.9 ps at SS and 97.8 ps at FF.
- ``osb_top``: new netlist (the registered push, with ``push_kept`` from a register), layout, SPEF, GDS and timing
  models. Its spare list now has nine groups and ``osb_top.spare_groups.csv`` gives what each holds, as every
  level's does. The top's registers now see the clock 341.2 ps (SS) and 205.3 ps (FF) after its clock pin,
  against 378.2 and 221.0 ps in release 1.4, and the chip's tree must follow (doc/integration.rst, section
  Clock insertion delay).

Crosstalk bound of 1.4 and 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

runs/crosstalk-1.5.rst sets the two side by side by class. Every setup class now meets the bound at both grades,
among them the push into the slices (flat -92.3 to +93.9 ps at 1,250 MHz) and the slice's register class (-9.1
to +72.0 ps). Of the hold classes, the SRAM write data (-11.9 to +0.5 ps) and the crossbar's inputs (-3.8 to
+3.2 ps) now pass, and five classes stay below zero and are listed (below).

Weaknesses and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

Every weakness of releases 1.0 to 1.4 still stands unless this list says otherwise:

- The coupling bound leaves five hold classes below zero at both grades, each after three or more attempts
  (runs/clock-ndr.rst, runs/integration-1.5.rst): the slice's register class (-2.0 ps, one scan link between two
  clock-gate branches of the reuse file), the slice's inputs (-4.8 ps, 42 of the 1,024 fill chunk inputs), the
  top's inputs (-1.4 ps, one scan input), and in the flat hierarchy the inputs (-11.0 ps, eight ends, all scan
  inputs) and the slices' register class (-2.0 ps). They stand in ``scripts/timing/crosstalk_misses.txt`` with
  what limits each. The bound covers delay only; glitches are not analysed.
- The top's clock nets kept 7.7 to 8.4% coupling under every rule tried, and we did not find where it lies.
- The slice's tree stage sits 4.8 ps over its insertion aim of 200 ps with a tolerance of 15 ps, so a small change
  to the slice's RTL or spares can trip the tree check again.
- The spare groups at the roots of the control trees are placed before the timed placement and repair that
  build those trees, so a root's final place is an estimate. On the release's top the push and bank select
  roots stand 14.6 and 12.7 um from the root group, and one development build put the bank select's root
  35.8 um from any group.
- A line that reaches a full buffer at an edge at which one leaves is taken, and its chunk replaces the leaving
  line's before that line's SRAM write, so that pair's data are undefined (doc/spec.rst).
- An L2 that counted a dropped line against its own credits stays one credit short until a core reset.
- The bench never sends an overrun at the edge that pops a pair's last line. A copy of the registered push that
  reads the current fill bank passes all twelve runs, and only ``tests/cases/push_register_proof.sh`` fails it.
  The stimulus would go into the locked bench, so the case is listed (doc/verification.rst).
- The credit count's hold at -16 still cannot be reached, so coverage misses that one branch (198 of 199).
- Of release 1.4's own list, the rebuild removes three: the top's setup at 1,250 MHz is +72.4 ps again, no cell
  drives nothing, and every spare group is whole.


Release 1.4
-----------

Release 1.4 of Furud-OSB drops a line that the L2 sends without a credit into a full fill buffer, so that the
link rides through such an overrun without a core reset, and sets ``ID_VERSION`` to 0x0103 (doc/spec.rst,
section Link checks, and doc/interface.rst, section Conflicts and resets). It is a metal-only ECO on the routed
top of release 1.3: sixteen spare cells of the top are connected in the routing layers, and no cell of release
1.3 is added, removed, moved or resized. The partitions are those of release 1.3, file for file. The tag
``v1.4`` marks the commit that records the release run below; its design files are those of commit bbe2709,
and commit c9e0819 adds the patched synthesis to ``make eco``.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- The RTL and bench of the release are ``eco/overrun_drop.patch``, which make applies to a copy of ``rtl/``,
  ``tb/`` and ``tests/``. ``rtl/`` and ``tb/`` stay those of release 1.3, from which make rebuilds the base, and
  ``make bench`` runs the patched copy. The bench is the project's again (the lock holds only the limits).
- The change is ``eco/overrun_drop.tcl``, a list of connections, which ``flow/eco_metal.tcl`` applies to the
  routed top of 1.3 after checking that its DEF has the released sum (``ECO_BASE_SUM``). The stage routes the
  changed nets and fails if any cell of the base was added, removed, moved or changed. Nothing is repaired.
- The fill control's groups 4 and 3 give fifteen spares: the push that finds room (two gates, one for the slices'
  push tree and one for the fill control's own counters), the dropped line registered under the core reset in a
  spare flop and its credit back into the link check, and the end of a pair whose last line was dropped. The
  register block's group 0 gives one AO21, which sets bit 16 of the ``ID`` word. runs/eco-1.4.rst has each
  cell, its place, its nets and the layers that changed.
- The first version of the gate into the slices took ``pop_next`` itself and missed setup at 1,250 MHz by
  154.5 ps. With eight lines held the pop waits only on the bank and credit terms, so the gate takes those 110
  ps earlier, in the group's OA211x2, and drives the second level of the push tree (runs/eco-1.4.rst).
- ``make crosstalk`` bounds the delay that coupling can add or take on every level and the flat hierarchy
  (runs/crosstalk-1.4.rst), and ``make flat-timing`` reports the worst paths through the ECO's gates.
- A dropped line that carries ``fill_last`` would leave its pair open, and every later command would read the
  pair after the one it named. A spare flop (``last_dropped``) makes the next pop end that pair instead, so the
  pairs that follow keep their banks (design review, G3).

Verdicts
~~~~~~~~

The partitions are the files of release 1.3, and their sign-off figures are those of its record run. The top's
configurations were run with ``--record`` on the layout, timing and logic checks of the ECO'd layout before the
pair-end spares joined it, every check of that list passing (``goals`` failed there only because the bench was
not run), and again on the final layout with ``--only placement,size,structure,frozen,equiv,rtl,parasitics,
electrical,slack,power,exceptions,clocks,constrained,sdc,ir`` and then ``--only routing``, all passing. These
runs renewed the top's rows of runs/signoff.csv. The bench, coverage and mutants ran in ``--only
lock,design,bench,coverage,mutants`` on the patched sources, and gave the bench's figures of release 1.3
unchanged. The release run below ran every check on every configuration.

Release run
~~~~~~~~~~~

A clean clone of commit 2d7a171 (the design of commit bbe2709; the commits between them change documents only)
rebuilt every level to GDS with ``make -j3 final eco release-views`` in 4 minutes. The ECO stage found release
1.3's sum on the rebuilt base (``c5c507b0...``), and the ECO'd top's DEF came out with the sum of the record
runs' layout (``00aa9fdb...``). ``make signoff SIGNOFF_FLAGS=--release`` then ran ``signoff run --release`` on
all six configurations, with the locked limits, the lock and record checks and nothing open:

==============  ================================================================
configuration   verdict
==============  ================================================================
osb_slice       SIGNOFF PASS (29 passed)
osb_slice_1250  SIGNOFF PASS (29 passed)
osb_xbar        SIGNOFF PASS (28 passed)
osb_xbar_1250   SIGNOFF PASS (28 passed)
osb_top         SIGNOFF PASS (31 passed)
osb_top_1250    SIGNOFF PASS (31 passed)
==============  ================================================================

The four partitions passed in that run, in 65 minutes side by side. At both tops ``size``, ``equiv`` and
``gatesim`` stopped with an error, since the synthesis of the patched RTL that they read was not in the build:
``make eco`` did not make it, and the record runs had found it in a build that had made it for another
target. Commit c9e0819 makes it part of ``make eco``. In the same build, once ``make eco`` had made it, the two
top configurations ran again with the command that ``make signoff`` gives them (``signoff run
signoff/osb_top.toml -j 6 --release``, and the same for ``osb_top_1250``), reading the partitions' reports of
this run; the table gives those verdicts. The first start of these reruns was stopped, at both tops, by a kill
of processes on the machine that ended their mutant and gate-level builds, not by a check, and each was
started again: ``osb_top`` took 78 minutes and ``osb_top_1250`` 73 minutes, most of it in the design-rule
check. The record check compared 24 figures at each level, all equal to runs/signoff.csv, and the frozen check
counted 0 cells added, removed, resized or moved and 36 nets rerouted against the rebuilt base.

The check lines of ``osb_top_1250`` in that run, as sign-off printed them:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  parasitics   3 of 3 items passed, 84 s
    PASS  electrical   13 of 13 items passed, 87 s
    PASS  size         2 of 2 items passed, 96 s
    PASS  slack        42 of 42 items passed, 96 s
    PASS  corners      11 of 11 items passed, 100 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  placement    4 of 4 items passed, 104 s
    PASS  frozen       7 of 7 items passed, 132 s
    PASS  design       14 of 14 items passed, 133 s
    PASS  grid         7 of 7 items passed, 323 s
    PASS  clocks       16 of 16 items passed, 367 s
    PASS  exceptions   3 of 3 items passed, 384 s
    PASS  constrained  19 of 19 items passed, 387 s
    PASS  crossings    5 of 5 items passed, 394 s
    PASS  sdc          21 of 21 items passed, 402 s
    PASS  lvs          7 of 7 items passed, 1007 s
    PASS  equiv        6 of 6 items passed, 1495 s
    PASS  rtl          6 of 6 items passed, 1529 s
    PASS  routing      6 of 6 items passed, 1621 s
    PASS  bench        16 of 16 items passed, 2205 s
    PASS  macros       11 of 11 items passed, 2208 s
    PASS  power        4 of 4 items passed, 2252 s
    PASS  coverage     3 of 3 items passed, 2738 s
    PASS  gatesim      24 of 24 items passed, 2932 s
    PASS  ir           2 of 2 items passed, 2963 s
    PASS  mutants      2 of 2 items passed, 4058 s
    PASS  drc          3 of 3 items passed, 4375 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS osb_top_1250: 31 passed; not applicable: antenna, rebuilt, faults

``make own-checks`` in the same build passed every own check at both grades: flat timing setup +100 / +18 ps
and hold +8 ps, skew across the partitions 26.9 ps, read latency 8 on the RTL and the final netlist, idle ratio
2.02% and 1.98%, channels up to 11.99 um, the scan flush of all 20 chains and the reset check. ``make
equiv-final`` found the final netlists of the slice, the crossbar and the ECO'd top equivalent to their RTL. A
first ``make own-checks``, started beside ``make signoff`` on the same build, stopped at once on a content sum
that both makes wrote (``3_pdn.sum.new``); started alone afterwards, it passed. ``make crosstalk`` on the same
build gave the figures of runs/crosstalk-1.4.rst, section On the ECO'd top. ``make handoff`` on the same build
collected every level's views and spare list and passed all 111 items of its check. CI (``.ci/run``) passed on
a clean clone of commit c9e0819, under ``env -i`` with an empty home folder, in 54 minutes while the tops'
sign-off shared the machine.

Figures of the ECO'd top
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1,125 MHz
     - 1,250 MHz
     - run
   * - top setup slack at SS, func
     - +105.3 ps (1.3: +105.6)
     - +16.3 ps (1.3: +60.6), the push gate into ``u_slice3``
     - sign-off record
   * - top hold slack at FF
     - +10.0 ps
     - the same
     - sign-off record
   * - flat timing, func
     - setup +100 ps (1.3: +102), hold +8 ps
     - setup +18 ps (1.3: +57), hold +8 ps
     - ``make flat-timing``
   * - flat timing, shift
     - setup +544 ps (1.3: +545), hold +8 ps
     - setup +455 ps (1.3: +456), hold +8 ps
     - ``make flat-timing``
   * - skew across partitions, read latency
     - 26.9 ps, 8 cycles
     - the same
     - ``make skew``, ``make latency``
   * - workload power with the partitions, IR drop
     - 104.56 mW, 1.23%
     - 115.96 mW, 1.37%
     - sign-off record
   * - frozen
     - 0 cells added, removed, resized or moved; 36 nets rerouted
     - the same
     - sign-off frozen
   * - synthesized cells of the patched RTL
     - 4,658 (1.3: 4,640)
     - the same
     - sign-off size

What changed in each level's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``osb_slice`` and ``osb_xbar``: nothing. Every file is that of release 1.3 (runs/eco-1.4.rst, section Hand-off).
- ``osb_top``: the netlist, SPEF, DEF and GDS (layers M2 to M6 and V1 to V5), and the timing models, whose
  delays through the push and set-full logic moved. The LEF and the pin tables are those of release 1.3, and the
  written constraints differ only in the register that the port budgets take as their reference. The spare
  list leaves out the sixteen used spares, and ``osb_top.spare_groups.csv`` gives what each group has left.

Weaknesses and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

Every weakness of releases 1.0 to 1.3 still stands unless this list says otherwise:

- The stall of release 1.2 is gone: the bench drops lines into a full buffer, one at a time and 22 in a row,
  and reads the pairs after them word for word with no reset (doc/verification.rst).
- The crosstalk bound misses in the slice, at the top's inputs and on the ECO's push path into the slices
  (runs/crosstalk-1.4.rst). No metal-only fix was tried. The next base revision should put a spare group with a
  strong AO or OA cell at the root of the slices' push tree, or register the drop ahead of the push stage.
- The top's setup slack at 1,250 MHz fell from +60.6 to +16.3 ps, on the push gate into the slices.
- A line that reaches a full buffer at an edge at which one leaves is taken, and its chunk replaces the leaving
  line's before that line's SRAM write, so that pair's data are undefined (doc/spec.rst).
- An L2 that counted a dropped line against its own credits stays one credit short until a core reset.
- ``rebuffer7062`` of release 1.3 now drives nothing, and the credit count's hold at -16 can no longer be reached,
  so coverage misses that one branch.
- Group 4 has no AO21, AO221, NAND2 or OA211 left, so the next change at the fill control takes them from groups
  3 and 5.


Release 1.3
-----------

Release 1.3 of Furud-OSB is commit d0efccd (tag ``v1.3``). It is a base revision for the next tape-out: every
level is rebuilt from the RTL of release 1.2 with the function unchanged, the repair and buffer cells that the
flow set rather than the design are recovered, and every level carries spare cells for later metal-only
changes. ``rtl/`` and ``tb/`` hold the block's RTL and testbench again, and the testbench of release 1.2 is in
the lock. ``ID_VERSION`` stays 0x0102, since software sees no change.

Verdicts
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit adfa137 (the design of this release; the
commits after it change documents, CI and the CI placement check only) rebuilt every level to GDS, ran
``signoff run --record`` on all six configurations with the new lock and the locked limits, then every own check
at both grades and the final-netlist proofs:

==============  ================================================================
configuration   verdict
==============  ================================================================
osb_slice       SIGNOFF PASS (28 passed)
osb_slice_1250  SIGNOFF PASS (28 passed)
osb_xbar        SIGNOFF PASS (27 passed)
osb_xbar_1250   SIGNOFF PASS (27 passed)
osb_top         SIGNOFF PASS (29 passed)
osb_top_1250    SIGNOFF PASS (29 passed)
==============  ================================================================

The lock check ran and passed in each, with ``tb/osb_tb.sv`` and ``tb/osb_ref_pkg.sv`` in the lock. The record
check does not apply while recording, and runs/signoff.csv holds the figures of these runs. Sign-off's gate
simulation passed every run on the synthesized and final netlists of every level, spares in. The frozen check no
longer applies: every level is rebuilt, and the top's configurations freeze nothing.

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the release commit d0efccd rebuilt every level
to GDS and ran ``signoff run --release`` on all six configurations, with the locked limits and the new lock
compared, nothing open and every figure compared with runs/signoff.csv, then every own check at both grades and
the final-netlist proofs, in 160 minutes:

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

The lock and record checks ran and passed in each (the record check compared 24 figures). The DEFs of all three
levels equal those of the record run's build (sha256), and every figure that sign-off printed equals the record
run's, so the README and runs/signoff.csv hold the release's figures. Every own check passed at both grades with the record run's figures to
the last digit, and ``make equiv-final`` found all three final netlists equivalent. The run took longer than
release 1.2's 71 minutes, mostly in the top's design-rule check (about 58 minutes a grade).

``make handoff`` on the record run's build collected every level's views and spare list and passed all 110 items
of its check, and ``make handoff-selftest`` saw the check fail on a copy without one view. CI (``.ci/run``) passed
on a clean clone of the release commit, under ``env -i`` with an empty home folder, in 33.8 minutes while the
release run shared the machine.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- The link checks of release 1.2 are folded into ``rtl/``, ``tb/`` and ``tests/``, and the two locked bench
  files are the patch's result byte for byte. The patch and its copy under ``build/eco/src`` are retired, and
  the constraint of the held ``ERROR_CLEAR`` bit joins the others in ``constraints/osb_top.sdc``.
- The ECO stages of 1.2 stay in ``eco/eco.mk`` for the next change: they take a named patch (``ECO_PATCH``) and a
  released base (``ECO_BASE``), and move every clock gate that the change adds up the tree. At its commit,
  ``make eco`` in a clean checkout rebuilt release 1.2 with the DEFs of all four layouts (both partitions, the
  released top of 1.1 and the ECO'd top) equal to those of its clean release build.
- The crossbar holds each broadcast half once and drives the ports of both its quadrants from it. The two copies
  held the same bits, and its flops drew 10.4 of release 1.2's 53.3 mW. No cycle moves, and the bench passes.
- The top's timed placement keeps none of its own buffering, and the router's noise cures are off for the top's
  nets into and over the partitions. Together they had placed 4,648 setup and slew repair cells at the top.
- The partitions' hold minima rest on the clock order that the routed top gives them, which the top's final
  stage now checks (doc/budgets.rst). The crossbar's slice inputs and the top's fill inputs take delay cells
  as their port buffers, and the top repairs hold on global routes only.
- Every level carries spare groups, one per 1,600 placed cells of release 1.2 (doc/integration.rst, section
  Spare cells), on the scan chains and in the hand-off (``LEVEL/LEVEL.spares.csv``).
- ``make power-groups`` gives standard-cell power and placed cells by cell group, and ``make equiv-final`` proves
  every level's final netlist, spares included, against its RTL.

The classes, their causes and the runs are in runs/power-recovery.rst, against the baseline of
runs/power-baseline.rst.

Cells and power against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both targets are met at both grades. Placed standard cells, spares aside, fell from 54,569 to 48,880 (10.4%), and
full-load standard-cell power at TT from 53.3 to 50.2 mW at 1,125 MHz (5.8%) and from 59.2 to 55.8 mW at
1,250 MHz (5.8%), spares included (``make power-groups``, busy window of the workload). Whole design, 1,125 MHz:

=====================  ==========  ==========  ===========  ===========
group                  cells 1.2   cells 1.3   mW 1.2       mW 1.3
=====================  ==========  ==========  ===========  ===========
clock tree             981         1,012       6.21         5.77
registers              17,335      16,311      21.13        19.21
clock gates            111         111         0.12         0.11
logic                  17,266      17,337      10.52        11.16
hold cells             4,875       2,998       1.20         0.99
setup and slew repair  6,652       3,730       6.23         4.70
port buffers           7,349       7,381       7.91         8.10
all, spares aside      54,569      48,880      53.31        50.03
spare cells            0           850         0            0.21
=====================  ==========  ==========  ===========  ===========

The classes, one by one:

- Setup and slew repair at the top, 4,648 to 701 cells: fixed at its cause, the timed placement's own buffering
  and the router's noise cures on nets into the partitions.
- Crossbar registers, 4,132 to 3,108 flops and 10.41 to 7.76 mW: one broadcast register per half. The split nets
  took about 830 more repair cells in the crossbar (672 to 1,505), which draw 0.70 mW more.
- Hold cells at the partition edges: the crossbar's slice inputs from 1,147 to 5, the slices' inputs from 181
  to 42 each, fixed by the budgets' clock order and delay-cell port buffers. The slices' SRAM and output classes
  grew (33 to 115, 204 to 218 each) with a clock tree whose spread rose when the spare flops joined it.
- The top's fill inputs, 1,093 to about 530 hold cells: kept in part. The specification's minimum input delay of
  0 against the derated tree needs about 50 ps at FF, now one HB4 port buffer and one hold buffer a bit.
- The doubled buffering of the array outputs, 4,098 cells and 4.9 mW: kept. Sign-off wants a buffer at every port
  of both levels, and counts the crossbar's pin as logic (seen with eight of the top's buffers removed).
- Cell sizes and threshold voltage: not changed, and no recovery pass was run. At TT leakage is 0.10 mW of the
  50.2, so a threshold swap could save at most that, and downsizing would trade the top's setup slack at
  1,250 MHz (+60.6 ps) for part of the 8.1 mW of port buffers and repair, which was not tried.

Power moved between groups where a buffer went: the top's fill registers and rotation logic now drive their own
wires, which took the top's registers from 2.89 to 3.57 mW and its logic from 0.76 to 1.03 mW, while the buffers
they replaced drew more. Sign-off's workload power with the partitions and SRAMs:

==============  ======================  ======================
level           1.2 (1,125 / 1,250)     1.3 (1,125 / 1,250)
==============  ======================  ======================
osb_slice       20.22 / 22.42 mW        20.34 / 22.54 mW
osb_xbar        15.91 / 17.68 mW        13.96 / 15.51 mW
osb_top         107.29 / 118.99 mW      104.56 / 115.96 mW
==============  ======================  ======================

The slice's workload power rose by 0.12 mW: it holds about 140 cells more than in release 1.2, spares, tree and
hold cells, and its hold minima moved. The crossbar's fell by 1.95 mW and the top's, with the partitions, by
2.73 mW (sign-off's power check, runs/signoff.csv).

The outlines are kept. Placed, the slice fills 54.3% of its core outside the SRAMs (53.9% in release 1.2) and
the crossbar 45.3% (51.3%), against the specification's starting utilization of 52% and 50% (``make
utilization``, whose rule for the crossbar now allows 42% to 53%). The crossbar's outline was sized for its two
broadcast copies, and keeping it keeps the top's floorplan and every pin of the release.

Spare cells
~~~~~~~~~~~

=========  ======  ======  =====  ============  ===========================================================
level      groups  cells   flops  area (um2)    placed near
=========  ======  ======  =====  ============  ===========================================================
osb_top    8       200     32     28.2          register block (3), fill control (3), sequencer (2)
osb_slice  4       100     16     14.1          fill control (1), read select (2), reuse control (1)
osb_xbar   10      250     40     35.3          valid pipeline and its gates (4), rotation select (6)
=========  ======  ======  =====  ============  ===========================================================

With four slices that is 850 cells in 34 groups. Each group holds 4 scan flops on the register tree, a clock
gate on the tree with its enable tied low, 19 gates, buffers and hold buffers with their inputs tied low, and a
tie cell: 25 cells, about 3.5 um2.
Every spare is ``dont_touch`` and fixed, and the final stage fails if one is lost, resized or moved.
``doc/images/osb_LEVEL_spares.png`` marks them.

What changed in each level's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every file of every level is new in this release. No port was added, removed or renamed, and the outlines and
pin orders are those of release 1.2.

- ``osb_slice``: the hold minima of its ports moved (inputs 20 ps, outputs hold 25 ps, doc/budgets.rst), so its
  timing models and written SDC differ, and it holds four spare groups. Its netlist and GDS are rebuilt.
- ``osb_xbar``: one broadcast register per half, delay cells as the slice inputs' port buffers, the new hold
  minima, ten spare groups. Its netlist has 1,024 functional flops fewer and 40 spare flops.
- ``osb_top``: synthesized from the RTL of 1.2 (the link checks' clock gate is now the wrapper's ICGx1, like every
  other gate, where the ECO had an ICGx4), with delay cells at the fill inputs, the repair described above and
  eight spare groups. Its scan chains hold 463, 463, 461 and 56 flops.

Main figures
~~~~~~~~~~~~

From the record run of release 1.3 (runs/signoff.csv and ``make own-checks``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1,125 MHz
     - 1,250 MHz
     - run
   * - setup slack at SS, func
     - slice +99.9, crossbar +145.3, top +105.6 ps
     - slice +99.9, crossbar +145.3, top +60.6 ps
     - sign-off
   * - hold slack at FF
     - slice +4.7, crossbar +9.0, top +10.0 ps
     - the same
     - sign-off
   * - flat timing of the hierarchy, func
     - setup +102 ps, hold +8 ps
     - setup +57 ps, hold +8 ps
     - ``make flat-timing``
   * - flat timing of the hierarchy, shift
     - setup +545 ps, hold +8 ps
     - setup +456 ps, hold +8 ps
     - ``make flat-timing``
   * - skew across partitions
     - 26.9 ps (limit 100); the top's own registers 6.6 ps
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
   * - full-load standard-cell power, TT
     - 50.2 mW (53.3 in 1.2)
     - 55.8 mW (59.2 in 1.2)
     - ``make power-groups``
   * - idle ratio
     - 2.02% (1.015 mW idle), limit 15%
     - 1.98% (1.106 mW idle), limit 15%
     - ``make idle-ratio``
   * - IR drop, worse rail
     - top 1.23%, slice 0.19%, crossbar 0.30%
     - top 1.37%, slice 0.21%, crossbar 0.33%
     - sign-off
   * - workload power
     - top 104.6 mW with the partitions
     - top 116.0 mW with the partitions
     - sign-off
   * - placed cells, spares aside
     - 48,880 in the design (8,660 in the top), 16 SRAMs, and 850 spare cells
     - the same
     - ``make power-groups``, ``make hold-classes``
   * - utilization, SLVT share
     - slice 54.3%, crossbar 45.3%; SLVT 4.6%, 0.4%, top 3.8%
     - the same
     - ``make utilization``
   * - reset check, scan flush
     - 124 items, 23 items (spare flops on the chains)
     - the same
     - ``make reset-xcheck``, ``make scan-flush``
   * - final-netlist proofs
     - every level equal to its RTL, spares included
     - the same netlists
     - ``make equiv-final``

Weaknesses and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

Every weakness of releases 1.0 to 1.2 below still stands unless this list says otherwise, with these changes
and additions:

- An overrun into a full fill buffer can still stall the link until a core reset (release 1.2): the flag reports
  it, and the block does not protect itself against it.
- The proof of release 1.2 against the RTL of 1.1, which ran against a stand-in, is retired, since the top of
  release 1.3 is synthesized from its own RTL. ``make equiv-final`` proves every level's final netlist, spares
  included, against the RTL of 1.3, beside sign-off's own proofs. With two clocks, the top's proof leaves
  glitches and crossings unchecked, to sign-off's crossing check.
- The link checks' clock gate, an ICGx4 in the ECO'd top that the bench's bound cell checks did not reach, is the
  wrapper's ICGx1 in the new top, so its rule now runs on the final netlist as well. The spare clock gates are
  ICGx4 cells outside the RTL, which no cell check reaches.
- The router's noise cures are off for the top's nets into and over the partitions, and no crosstalk analysis was
  run. The library's slew limit bounds those nets (worst 172 ps at SS on the development layout, against 320).
- The doubled buffering of the array outputs stays (4,098 cells, 4.9 mW), since sign-off needs a buffer at the
  ports of both levels.
- The top's fill inputs keep about 530 hold cells behind their HB4 port buffers, for the specification's minimum
  input delay of 0 against the derated tree.
- Cell sizes and threshold voltage were not recovered: no power recovery pass was run. Leakage is 0.10 mW at TT.
- The full-load power target is met with little margin: 50.2 mW against 50.6 mW at 1,125 MHz, 55.8 against
  56.2 at 1,250 MHz.
- The crossbar's clock tree came out on six or seven levels from one placement to the next, 183 or 205 ps at SS
  against its aim of 182 ± 15 ps. A fixed leaf setting holds it at six on the layouts built here, not in general.
- The slices' SRAM and output hold classes grew (33 to 115 and 204 to 218 cells each), with a tree whose spread
  rose when the spare flops joined it.
- The spare flops are clocked every cycle and draw 0.21 mW at full load with the rest of the spares. A spare flop
  that a change needs behind an enable takes its group's clock gate, so one group serves one new enable.
- Sign-off's draws leave the survivors of release 1.2 (top 7 and 18, slice 3, 5, 10, 93 and 103, crossbar 25, 90,
  97, 99, 100, 103 and 109), all in clock gates and one SRAM write enable, which the bench's cell checks catch
  (the crossbar's again in this release). The second draw at the top was not run again.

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
