Top rebuild and release run of 1.5.1
====================================

Release 1.5.1 mends two faults of the top's RTL of release 1.5, in ``osb_regs`` (a core-side read met by a core
reset could end OKAY with a value from inside the reset) and ``osb_fill`` (a second dropped ``fill_last`` before
a pop was lost, and every later pair read the pair after it). Both lie in the top, so the top was synthesized
and laid out again from ``rtl/``, and the partitions, whose sources did not change, rebuilt to the DEFs of
release 1.5 (slice ``33d7c992...``, crossbar ``3a5f1781...``). Every figure below comes from ``make final`` with
four threads in one build folder, and from sign-off and the own checks on that build.

First build: the dropped-end count on the pop path
--------------------------------------------------

The first version of the count was written as ``ends_dropped + end_dropped - end_taken``. Synthesis built it as
a chain of full adders behind ``pop_next``, and the top's timed placement ended 80 ps short at 800 ps, first on
the count and, once that path was repaired, on ``push_kept``, whose occupancy adder was rebuilt in the same
style::

   u_fill.occupancy[1] -> AND4 -> INV -> OA331 -> ... -> FAx1 x4 -> AND2 -> u_fill.ends_dropped[3]/D   +22.4 ps
   u_fill.occupancy[0] -> AND4 -> AO21 -> INV -> FAx1 x4 -> AO332 -> u_fill.push_kept/D              -80.4 ps

The build routed and met timing after repair, but with 74 more setup and slew repair cells and 19 more clock
tree cells than release 1.5 (8,773 placed cells against 8,656), which took the whole design 3 cells past the
release target of 49,900. The count now steps up or down by enables (commit 5ab4a6a): the increment and the
decrement come from the register alone, and ``pop_next`` only selects, since a drop leaves the fill bank full and
no pop meets it.

========================================  ===========  ===========  ===========
top, flow figures at 800 ps               release 1.5  first build  5ab4a6a
========================================  ===========  ===========  ===========
synthesized cells                         4,624        4,663        4,657
worst slack after placement (ps)          +49.7        +22.4        -80.4
final SS setup in the flow (ps)           +67.6        +47.6        +56.6
final FF hold in the flow (ps)            +10.2        +10.6        +10.3
placed cells, spares aside                8,656        8,773        8,698
insertion delay at SS in the flow (ps)     341.2        356.6        365.6
========================================  ===========  ===========  ===========

The placement of 5ab4a6a starts further from closure than the first build's, and repair closes it with fewer
cells. The final DEF of the top is ``1e0216fc...``, which ``eco/bases.txt`` names as the 1.5.1 base.

Crosstalk bound
---------------

``make crosstalk`` on this build leaves no input class of the top below zero at the bound, and puts the flat
input class at -2.3 ps, still a scan input into the push chunk chain. The top's rows left
``scripts/timing/crosstalk_misses.txt`` and the flat figure was tightened to -2.3 ps. The partitions' classes
did not move. runs/crosstalk-1.5.1.csv holds every class, and ``make crosstalk-table
CROSSTALK_BEFORE=runs/crosstalk-1.5.csv CROSSTALK_AFTER=runs/crosstalk-1.5.1.csv CROSSTALK_NAMES="1.5 1.5.1"``
sets them beside 1.5's. The classes of the top and the flat hierarchy that moved, 1,125 MHz, func (ps)::

   view      class               check  x1 1.5   bound 1.5  x1 1.5.1  bound 1.5.1  moved
   osb_top   inputs              hold   +19.7    -1.4       +20.4     +7.0         +8.4
   osb_top   clock_gating        setup  +150.0   +134.6     +99.5     +79.9        -54.7
   osb_top   into_partitions     setup  +232.7   +202.9     +220.4    +153.2       -49.7
   flat      inputs              hold   +14.0    -11.0      +13.9     -2.3         +8.7
   flat      clock_gating        setup  +146.8   +130.6     +97.2     +74.4        -56.2
   flat      into_partitions     setup  +229.5   +182.9     +218.0    +130.6       -52.3

The top's setup classes lost up to 56 ps at the bound with the new placement and still pass with 74 ps or more.

Sign-off on the development build
---------------------------------

``make signoff`` on the build above (partitions side by side with the own checks, then the tops) gave::

   SIGNOFF PASS osb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS osb_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS osb_slice_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS osb_xbar_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL osb_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL osb_top_1250 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   own checks passed

The tops' record check compared the new layout with release 1.5's figures::

   fail excepted_endpoints: 3258, recorded as 3252 (within 0.02)
   fail setup_slack_ns: 0.10008, recorded as 0.12145 (within 0.0178)

That run's bench was still 1.5's. With the new bench in place, ``signoff run --record`` on each top, every
check, with the partitions' runs of that build, gave ``SIGNOFF PASS`` (29 checks each; the record check does
not apply to a recording run) and renewed the tops' rows of runs/signoff.csv:

===========================  ==========  ==========  ==========  ==========
figure                       top 1.5     top 1.5.1   1250 1.5    1250 1.5.1
===========================  ==========  ==========  ==========  ==========
setup slack (ps)             +121.4      +100.1      +72.4       +55.1
hold slack (ps)              +10.3       +10.2       +10.3       +10.2
power with partitions (mW)   104.58      104.67      115.99      116.09
IR drop, worse rail          1.23%       1.23%       1.37%       1.37%
synthesized cells            4,624       4,657       4,624       4,657
cell area (um2)              1,251.4     1,274.7     1,251.4     1,274.7
===========================  ==========  ==========  ==========  ==========

Coverage was 443 of 443 lines and 200 of 201 branches, the mutants 28 of 30 and 20 of 20, with survivors 6 and
18 as in release 1.5, and gate-level simulation passed 24 of 24 items with the new bench.

Release run
-----------

A clean clone of commit 6d79897 (tag ``v1.5.1``), beside the project's other work trees and with an empty
build folder, ran ``make signoff SIGNOFF_FLAGS=--release`` from 00:40 to 02:00 UTC and exited 0. The final DEFs
have the sums of the development build (top ``1e0216fc...``, slice ``33d7c992...``, crossbar ``3a5f1781...``)::

   SIGNOFF PASS osb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS osb_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS osb_slice_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS osb_xbar_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS osb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS osb_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks passed

The lock check passed 2 of 2 items in every configuration and the tops' record check 24 of 24. The tops'
figures equal the record runs' (setup +100.1 / +55.1 ps, hold +10.2 ps, power 104.67 / 116.09 mW, IR 1.23 /
1.37%), and the own checks give flat setup +97 / +52 ps, flat hold +10 ps, 17.3 ps of skew, idle ratios of 2.13
and 2.10% and channels of at most 11.99 um.
``make handoff`` then ran in the same build and passed 113 of 113 items.

A first start of the same run, in a clone under the cache folder, was stopped after 20 minutes: there the lock
check could not find the lock and reported itself not applicable, which a release run must not rest on.

``.ci/run`` passed in a clean clone of 6d79897 with an empty home folder in 29.8 minutes, while the release run
shared the machine. ``make eco ECO_PATCH=tests/cases/eco_null.patch ECO_CHANGE=tests/cases/eco_null.tcl`` on the
development build took the 1.5.1 base, changed 0 nets and used 0 spares, and stopped at the ECO picture, which
refuses a change with nothing to mark, as on release 1.5.
