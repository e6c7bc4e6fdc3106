Top rebuild and release run of 1.5.2
====================================

Release 1.5.2 mends the fill control of release 1.5.1 (``osb_fill``): with more dropped ``fill_last`` lines than
waiting lines, the extra pair ends were taken by lines sent after the drops. The mend lies in the top, so the
top was synthesized and laid out again from ``rtl/``, and the partitions, whose sources did not change, rebuilt
to the DEFs of release 1.5 (slice ``33d7c992...``, crossbar ``3a5f1781...``). Every figure below comes from
``make final`` with four threads in one build folder, and from sign-off and the own checks on that build.

The fault and its test
----------------------

The count of release 1.5.1 let each pop of a line without its own ``fill_last`` take one dropped end. After
pairs 0 and 1 fill both banks and 8 lines of pair 2 wait, the 9th line of pair 2 and the one-line pairs 3 to 10
are dropped. The 8 pops take 8 ends, and the first line of pair 11 takes the ninth. The new transposed case
``nine_ends`` shows it on the fill control of release 1.5.1 (78f3690) at every link latency::

   ERROR transposed cycle 2463 ...: arr_q0_b wrong at command 2 beat 132 (A row 33, B row 33)

Each dropped end is now kept behind the newest waiting line, as a flag on that line or as a pair of no line
behind it, which takes a free bank with no write after the line's pop (commit e98bf72). The 45 runs of the
nine dropped-end cases at link latencies 1 to 5, each run alone with ``+drop_case``, all fail on 78f3690 and
pass on the mend. ``tb/run.sh`` passes 12 of 12 runs.

The bench's build
-----------------

The new cases took the bench's build from under 6 to 12.6 minutes at the default optimisation. The simulator
copies each task into the place that calls it, and every run sat in one initial block, so the whole bench
became one coroutine of 185,000 lines in a 13.3 MB file, which the C++ compiler took 12.6 minutes to build at
``-Os`` and 7.7 minutes at sign-off's ``-O1``. With an initial block for each run the same build takes 1.4
minutes at ``-O1``, and ``tb/run.sh`` builds and runs in 2.5 minutes. The outcome of every run is the same.

First layout: the crosstalk bound on the fill inputs
----------------------------------------------------

The first layout met sign-off at both grades, but ``make crosstalk`` failed the top's input class::

   FAIL hold osb_top func FF bound: inputs -0.2 ps, not listed, 1 ends below 0, worst fill_row[6] -> u_fill.in_row[6]$_DFF_P_/D
   FAIL hold flat func FF bound: inputs -4.7 ps, worse than its listed -2.3 ps, 28 ends below 0, worst fill_row[6] -> u_fill.in_row[6]$_DFF_P_/D

That end read 16.2 ps of hold as sign-off extracts it and shifted by 16.4 ps at the bound. The flow's repair
gives the inputs 9 ps over the 10 ps margin, for a shift of 16.0 ps (runs/clock-ndr.rst), and sign-off's
extraction read the end 2.8 ps below the 19 ps to which the ECO stage had repaired it on the flow's own
parasitics. The ECO stage had also padded 171 fill data inputs a second time (172 hold buffers): the worst of
them read 21.3 ps after the repair on global routes and 15.0 ps after detailed routing. The inputs now get 12 ps over the margin, which covers
the shift, the difference in extraction and 3 ps in hand.

========================================  ===========  ============  ============
top, flow figures at 800 ps               release 1.5.1  first layout  inputs +12 ps
========================================  ===========  ============  ============
synthesized cells                         4,657        4,828         4,828
worst slack after placement (ps)          -80.4        +49.1         +49.1
final SS setup in the flow (ps)           +56.6        +61.1         +60.6
final FF hold in the flow (ps)            +10.3        +10.2         +10.2
hold buffers of the ECO stage             0            172           91
placed cells, spares aside                8,698        9,056         8,968
insertion delay at SS in the flow (ps)    365.6        346.3         346.3
top inputs, hold at the bound (ps)        +7.0         -0.2          +0.6
flat inputs, hold at the bound (ps)       -2.3         -4.7          -1.4
========================================  ===========  ============  ============

The flat input class stays listed in ``scripts/timing/crosstalk_misses.txt``, now at -1.4 ps on the fill header
inputs (3 ends), which flat timing reads 2 ps worse than the top alone. runs/crosstalk-1.5.2.csv holds every
class. The final DEF of the top is ``ade536f9...``, which ``eco/bases.txt`` names as the 1.5.2 base.

Cells
-----

The whole design places 50,098 cells, spares aside, against the release 1.5 target of 49,900. The fill
control's 37 new registers (an end flag and a 4-bit count for each of the 8 entries, and copies of the newest
entry's) and their logic add 166 cells in synthesis, and the top's hold repair 96 (652 against 556). A single
count that follows one waiting line at a time would hold 12 registers where release 1.5.1 held 4, but it cannot
keep the order of the ends when a second overrun comes while pairs of no line still wait behind an older line,
so it was not taken. The target stays missed.

Sign-off on the development build
---------------------------------

``signoff run --record`` on each top, every check, on the build above with the partitions' runs of release
1.5.1 in place, renewed the tops' rows of runs/signoff.csv::

   SIGNOFF FAIL osb_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL osb_top_1250 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   fail osb_slice: build/signoff/osb_slice/report.json says PASS, but changed since: rtl/osb_fill.sv

The levels check failed because the partitions' reports predate the change to ``rtl/osb_fill.sv``, which the
partitions' bench reads. The release run below runs the partitions first. The figures:

===========================  ==========  ==========  ==========  ==========
figure                       top 1.5.1   top 1.5.2   1250 1.5.1  1250 1.5.2
===========================  ==========  ==========  ==========  ==========
setup slack (ps)             +100.1      +105.2      +55.1       +60.2
hold slack (ps)              +10.2       +10.1       +10.2       +10.1
power with partitions (mW)   104.67      104.82      116.09      116.25
IR drop, worse rail          1.23%       1.24%       1.37%       1.37%
synthesized cells            4,657       4,823       4,657       4,823
cell area (um2)              1,274.7     1,296.4     1,274.7     1,296.4
===========================  ==========  ==========  ==========  ==========

Coverage was 461 of 461 lines and 211 of 212 branches, the mutants 28 of 30 and 20 of 20, with survivors 6 and
18 as in release 1.5.1, and gate-level simulation passed 24 of 24 items. ``make own-checks`` passed: flat setup
+103 / +58 ps and hold +10 ps, shift setup +366 / +277 ps, 17.4 ps of skew, idle ratios of 2.33 and 2.29%.

Release run
-----------

A clean clone of commit ec30826, beside the project's other work trees and with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release`` from 07:17 to 08:06 UTC and exited 0. The final DEFs have the sums of
the development build (top ``ade536f9...``, slice ``33d7c992...``, crossbar ``3a5f1781...``)::

   SIGNOFF PASS osb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS osb_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS osb_slice_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS osb_xbar_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS osb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS osb_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks passed

The lock check passed 2 of 2 items in every configuration, and the tops' levels check 2 of 2 and record check
24 of 24. The tops' figures equal the record runs' (setup +105.2 / +60.2 ps, hold +10.1 ps, power 104.82 /
116.25 mW, IR 1.24 / 1.37%), and the own checks give flat setup +103 / +58 ps, 17.4 ps of skew and idle ratios
of 2.33 and 2.29%. ``make handoff`` then ran in the same build and passed 113 of 113 items in 18 minutes.

``.ci/run`` passed in a clean clone of ec30826 with an empty home folder in 17.4 minutes, while the release run
shared the machine. ``make eco ECO_PATCH=tests/cases/eco_null.patch ECO_CHANGE=tests/cases/eco_null.tcl`` on the
development build took the 1.5.2 base (``ade536f9...``), changed 0 nets, and stopped at the ECO picture, which
refuses a change with nothing to mark, as on release 1.5.1.
