Clock net rules and hold margins by class
=========================================

The crosstalk bound (runs/crosstalk-1.4.rst) puts most of the hold shift on the slice's clock nets, which were
22.6% coupling, with 35 to 51% at the roots of the gated branches. Until now the tree builder gave its own
double-spacing rule to the upper half of each core-clock tree and nothing else, so the gated branches and most
leaf nets were routed at default spacing. We route every level's clock nets under spacing rules set per net
class, and give the hold repair an extra margin on the ends of the classes that the bound moves most.

Clock net rules
---------------

Each clock net is classed by its place in the tree: the roots (the clock port, the root of the core tree and
the root of each gated branch, with the clock gate outputs ahead of them), the branches between, and the leaf
nets at the registers. The builder's own rule is turned off (``-apply_ndr none``) and ``create_ndr`` and
``assign_ndr`` give each class a spacing rule on the clock layers, from its coupling share on the routed
levels before the change (``scripts/timing/coupling_share.py`` on each ``6_final.spef``):

=============  ====================  ====================  ====================
level          roots                 branches              leaves
=============  ====================  ====================  ====================
``osb_slice``  39.1%, spacing x3     37.8%, x3             16.5%, x2
``osb_xbar``   35.6%, x3             22.7%, x2             2.7%, x1
``osb_top``    3.6%, x2              14.7%, x2             6.5%, x1
=============  ====================  ====================  ====================

No rule widens a wire. The largest clock slew at a register is 39 ps in the slice and at the top and 33 ps
in the crossbar (the tree stage's report), and the roots carry about 20 fF. M4 and M5 also allow only 24,
120, 216 nm and wider in their width tables, so a double width would not be a legal width there. The router has no shielding command, so the roots
of the gated branches are spaced, not shielded.

With the rules the slice's clock nets fall from 22.6% to 15.9% coupling and the crossbar's from 8.0% to 5.4%.
The top's stay at 7.7 to 8.4% whatever its rule. We did not find where on the top's clock nets that coupling
lies.

Hold margins by class
---------------------

The repair stages (tree, global route, ECO) call one procedure for hold repair. A level may list classes in
``hold_class_margins``: the procedure sets a ``set_min_delay`` of the class's extra margin on the class's paths,
repairs at the level's ``hold_margin``, and takes the exceptions back, so the stage's reports, the written
views and sign-off never see them. A test session on the slice's final views showed the exception adds exactly
its value to the hold requirement (``wd_in[105]`` from 10.37 to 5.37 ps at 5 ps) and is gone after the
repair. The classes are ``inputs`` (from input ports), ``macros`` (into the SRAMs) and ``registers``.

Each margin is the class's hold shift at the bound with the clock rules in place, plus 3 ps, less the 10 ps
that the repair keeps anyway: slice SRAM write data 21.5 ps, so 14 ps, slice inputs 10.9 ps, so 4 ps, top
inputs 16.0 ps, so 9 ps. The crossbar met the bound with the clock rules alone. The specification's hold
margin, the uncertainty, the derates and the port budgets are unchanged.

Register paths of the slice were left out. At the bound they miss on scan links between two reuse entries,
behind two clock gates, which read 26 to 30 ps of hold at x1 in the flow's own timing and shift by about
35 ps. A margin sized from the class's worst shift (18.5 ps) does not reach them, and a margin on the whole
class would pad 1,465 of the 1,528 reuse-file ends that read under 22 ps, about 5,900 cells in four slices.

Runs
----

Every run is ``make -j2 final`` then ``make crosstalk`` in this worktree. The base is commit 08ca36d built
here; ``make crosstalk-data`` was run on the base and on attempt 1. Hold at the bound, func mode, in ps, the
same at both grades, with the ends below zero in brackets (a miss in bold):

=================  ===============  ===============  ===============  ===============  ===============  ===============
view and class     base             1: rules         2: margins       3: 12 / 8 ps     4: top leaf x1   5: top root x2
=================  ===============  ===============  ===============  ===============  ===============  ===============
slice, SRAM        **-11.9** (44)   **-11.2** (52)   +2.4             **-1.7** (2)     +2.4             +2.4
slice, inputs      **-9.8** (234)   **-2.7** (33)    **-3.5** (49)    **-2.5** (14)    **-3.5** (49)    **-3.5** (49)
slice, registers   **-9.1** (4)     **-8.4** (2)     **-5.5** (3)     **-7.8** (3)     **-5.5** (3)     **-5.5** (3)
crossbar, inputs   **-3.8** (2)     +1.5             +1.5             +1.5             +1.5             +1.5
top, inputs        **-2.2** (14)    **-5.7** (14)    **-7.2** (8)     +3.9             **-20.3** (171)  **-7.4** (10)
flat, inputs       **-5.1** (115)   **-14.2** (456)  **-14.2** (218)  **-8.5** (384)   **-27.4** (524)  **-15.6** (359)
flat, SRAM         **-11.9** (176)  **-11.2** (208)  +2.4             **-1.7** (8)     +2.4             +2.4
flat, registers    **-9.1** (16)    **-8.4** (8)     **-5.5** (12)    **-7.8** (12)    **-5.5** (12)    **-5.5** (12)
=================  ===============  ===============  ===============  ===============  ===============  ===============

Attempt 1 is the clock rules alone (commit a83f2aa). Attempt 2 adds the margins above (commit 4fa4b4e).
Attempt 3 sets the slice's SRAM and input margins to 12 and 8 ps. Attempt 4 keeps attempt 2's margins and
gives the top's roots x2 and its leaves x1, and attempt 5 the top's roots, branches and leaves x2. Every other
class keeps positive hold at the bound in every run. The committed settings are those of attempt 4, the only
run within the cell limit whose top keeps +50 ps of setup at 1,250 MHz.

With the clock nets as extracted (``make crosstalk-data``), attempt 1 leaves one miss, the slice's SRAM write
data at -2.2 ps on 7 ends (base -2.9 ps on 4), so the clock rules took most of what clock work can gain in the
slice and the crossbar but little at the SRAM, whose write data shift comes mostly from the data nets. On the
committed views (attempt 4) the same check leaves only one flat input end, ``scan_in[17]`` at -8.7 ps, and
holds the slice at +4.4 ps, the crossbar at +6.3 ps and the top at +1.8 ps, so the misses that remain come
from the clock nets' coupling.

Setup at the bound at 1,250 MHz went from -9.1 ps in the slice and flat hierarchy (one read-select path) to
+34.2 ps after attempt 1 and +9.8 ps after attempt 2. The top's setup at 1,250 MHz is the figure that moved
most from run to run:

=======================================  ======  ======  ======  ======  ======  ======
figure, 1,250 MHz, ps                    base    1       2       3       4       5
=======================================  ======  ======  ======  ======  ======  ======
top setup, flow's final SS WNS           n/a     +31.3   +45.3   +23.4   +63.2   +46.1
top setup x1, crosstalk check            +68.3   +33.6   +41.9   +17.7   +60.9   +42.7
top setup at the bound                   +45.5   +3.4    +14.0   -5.9    +16.6   +14.2
=======================================  ======  ======  ======  ======  ======  ======

Tree, route and cells
---------------------

The trees keep their aims. Attempt 4 reads, extracted: slice 203.2 ps at SS (aim 200) and 116.2 ps at FF (aim
112), spread 20.5 and 13.7 ps; crossbar 175.7 and 98.5 ps (aims 182 and 102), spread 7.6 and 7.4 ps; top 370.6
and 222.8 ps, spread 11.7 and 8.9 ps. The slice's tree stage read 209.6 and 119.6 ps in the base and in every
run. The detailed route and the ECO route end with 0 violations on every level in every run, and no run
stopped on a database or global routing error.

Placed standard cells, spares aside, from each level's final log (``cells:``), the base from
``make power-groups``:

=============  ======  ======  ======  ======  ======  ======
level          base    1       2       3       4       5
=============  ======  ======  ======  ======  ======  ======
``osb_slice``  6,524   6,512   6,730   6,782   6,730   6,730
``osb_xbar``   14,124  14,101  14,101  14,101  14,101  14,101
``osb_top``    8,729   9,278   9,326   8,773   8,786   9,222
design         48,949  49,427  50,347  50,002  49,807  50,243
=============  ======  ======  ======  ======  ======  ======

The SRAM margin costs about 200 cells a slice. The top's count moved by 553 cells between attempts 2 and 3,
whose top settings are the same and whose slice views differ.

What failed
-----------

- No run has every class at or above zero. The slice's inputs and register paths and the flat inputs miss in
  every run, and the top's inputs pass only in attempt 3, whose top misses setup at the bound and whose
  design is over 49,900 cells. With the committed settings the top's inputs miss by 20.3 ps on 171 ends and
  the flat inputs by 27.4 ps, both worse than the base.
- The top's results move far between runs whose top settings differ only slightly, and its worst input end
  changes each time (``scan_in[18]``, ``fill_data[407]``, ``scan_in[17]``, ``fill_row[3]``), so no margin
  sized from one run held in the next.
- The slice's input margin did not carry over to the check as sized. At 4 ps the class's x1 hold stayed at
  10.1 ps, probably because the flow's timing and the check's time the port budgets' reference register
  differently (runs/crosstalk-1.4.rst). At 8 ps it rose to 14.9 ps, but another end then led the class with a
  shift of 17.4 ps.
- The flat inputs (the top's scan and fill inputs) read 5 to 10 ps lower at x1 than the top alone.
- A margin on the register paths between two clock gates' branches (``set_min_delay`` from the registers
  outside a gate's branch to those inside it, one exception per gate) took effect in a test session on the
  slice's final views (the failing link from 26.5 to -1.5 ps at 28 ps), but was not run through the flow, since
  the design had no cells left under the limit.
- Power at full load was not measured after the change (``make power-groups`` takes about 20 minutes). The
  base read 50.08 mW at 1,125 MHz.

The release does not keep attempt 4's margins. Merged with the read-select copies, the new spare groups and the
registered push, the margins cost the cell limit and the top's setup at 1,250 MHz. The settings of release 1.5
come from the merged builds of runs/integration-1.5.rst: the same clock rules, 11 ps on the slice's SRAM write
data, none on its inputs, 9 ps on the top's inputs, and a setup margin that hold repair must leave.
