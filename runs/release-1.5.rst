Release run of 1.5
==================

Two runs of ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout decided the release. The first
stopped at the tops, and the second, on the corrected commit, went through in one pass.

First run, commit b16a5fe
-------------------------

The first run named the tops for recording (``SIGNOFF_RECORD="osb_top osb_top_1250"``), because the record runs
of commit a1501e2 left out the checks whose pass a top needs before it counts a partition's power. The four
partitions passed and every own check passed, from 05:40 to 06:46 UTC. Both tops then stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Sign-off refuses ``--record`` with ``--release``. We recorded the tops' power in the same build with ``signoff
run signoff/osb_top.toml --record --only power`` (and the same for ``osb_top_1250``) once the partitions'
release runs were in place, which gave 104.58 and 115.99 mW, and committed runs/signoff.csv (49f90bc). The
Makefile now says that ``SIGNOFF_RECORD`` is for a run without ``--release``.

Second run, commit 3c9a6ea
--------------------------

A clean clone of 3c9a6ea with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--release`` from 09:35 to
10:36 UTC and exited 0. Every level was rebuilt to GDS, and the final DEFs have the sums of the first run
(top ``80b555ed...``, the base that eco/bases.txt names, slice ``33d7c992...``, crossbar ``3a5f1781...``). The
partitions ran side by side with the own checks beside them, and the tops after them::

    SIGNOFF PASS osb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_slice_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_xbar_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS osb_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks passed

The tops' record check passed 24 of 24 items, and their power check counted each slice with 20.35 mW and the
crossbar with 13.95 mW from the partitions' runs of this build. The figures of this run:

============================  ===================  ===================
figure                        1,125 MHz            1,250 MHz
============================  ===================  ===================
sign-off setup, top           +121.4 ps            +72.4 ps
sign-off hold, top            +10.3 ps             +10.3 ps
sign-off setup, slice         +101.4 ps            +101.4 ps
sign-off setup, crossbar      +135.8 ps            +135.8 ps
flat setup, func SS           +117 ps              +68 ps
flat hold, func FF            +10 ps               +10 ps
skew across partitions        18.0 ps              18.0 ps
idle ratio                    2.16%                2.13%
power, top with partitions    104.58 mW            115.99 mW
read latency                  8 cycles             8 cycles
============================  ===================  ===================

The crosstalk bound ran among the own checks and passed with the 20 listed misses of
scripts/timing/crosstalk_misses.txt, none worse than its listed figure. The DRC check judged 141 of the top's 704
windows, and the markers that it found lie in the 16 rules that stock blocks break too. ``make handoff`` ran in
the same build afterwards and passed 113 of 113 items.
