Spare cells of release 1.5
==========================

The metal-only change of release 1.4 (runs/eco-1.4.rst) showed two faults of the spare rule. Its gate on the push
into the slices had to come from group 4, by the fill control, and drove the root of the slices' push tree
(``rebuffer7066``, near x = 60 um) through a 39 um wire, which set the top's worst path at 1,250 MHz. It also used
every AO21, AO221, NAND2 and OA211 of that group. The rule is now the one in doc/integration.rst, section Spare
cells: two cells of every logic kind in each group, the AO and OA cells at their family's highest drive, and at
the top a group at the roots of the push, bank select and read command trees into the slices. The rule is
carried by ``flow/spares.tcl`` and the levels' settings, and checked there and in ``flow/spare_list.py``.

Every figure below comes from ``make -j2 final`` with four threads, before on a clean copy of commit 08ca36d and
after on the commit that adds this record, and from ``make flat-timing``, ``make scan-flush`` and sign-off's
slack and routing checks of each level at 1,250 MHz on each of these builds
(``signoff run signoff/LEVEL_1250.toml --only slack,routing``).

Finding the roots
-----------------

The spares are made after the first global placement, before the timed placement and the repair that build the
trees into the slices. A first version put each root group at the cell that drove the slices' pins on the
placement of that moment. On the routed top the push tree then started 77 um east of its group:

.. code-block:: text

   spares: group 8 near u_slice*/fill_push (root _05749_ of 1) at 23.5 99.1 um
   fill_push u_slice0: rebuffer7092 (102.2,128.0) <- rebuffer7090 (101.7,121.2) <- load_slew6760 (101.0,97.5)
                       <- remap7150 AND2x4 (100.5,97.2)

The timed placement pulls a gate that drives the slices towards their pins. Each root group now stands at the
median of the points where each net on the slices' pins meets its driver and those pins. The three trees meet the
slices at the same place, between ``u_slice0`` and ``u_slice2`` at x = 101 um, and a second version with one
group for each root (11 groups at the top) placed all three within 2 um of each other. Its top failed the final
stage's clock check (``SS u_slice2/core_clk is +15.4 ps from the registers``, against 15 ps), so roots within
10 um of each other now share one group, and the top has 9 groups.

``make spare-images`` traces each tree on the final layout from the slices' pins back through buffers and
inverters. The root is the cell nearest the pins that the paths from all four slices share:

.. code-block:: text

   roots: u_slice*/fill_push, 1 pin names, 1 roots such as _05730_, to a root group 1.1 to 1.1 um (median 1.1), to
        any group 1.1 to 1.1 um, from the driving logic to any group 1.1 to 1.1 um
   roots: u_slice*/fill_bank, 1 pin names, 1 roots such as _05869_, to a root group 39.5 to 39.5 um (median 39.5),
        to any group 35.8 to 35.8 um, from the driving logic to any group 26.8 to 26.8 um
   roots: u_slice*/rd_*, 26 pin names, 25 roots such as _05700_, to a root group 0.3 to 6.6 um (median 2.1), to any
        group 0.3 to 6.6 um, from the driving logic to any group 0.6 to 26.6 um

On the top of commit 08ca36d, group 7 of the sequencer happened to stand 6.7 um from the push root and 13.9 um from
the bank select's, and the read roots were 1.0 to 37.7 um from the nearest group. The push and read roots now have
a group by construction. The bank select's root is an inverter (``CKINVDCx20``) that the placement put halfway
along the trunk from ``u_fill.pop_bank`` in the west channel to the slices, 35.8 um from the nearest group. A
change at the bank select can take its gate from group 8 where the trunk divides, or from group 4, 26.8 um from
the register, but finds no group at the root itself.

Figures
-------

========================================  ===========================  ===========================
figure                                    before (08ca36d)             after
========================================  ===========================  ===========================
spare cells, slice / crossbar / top       100 / 250 / 200              116 / 290 / 261
spare groups, slice / crossbar / top      4 / 10 / 8 of 25 cells       4 / 10 / 9 of 29 cells
spare cells in the design                 850                          1,015
spare area, slice / crossbar / top        14.1 / 35.3 / 28.2 um2       16.9 / 42.3 / 38.1 um2
placed utilization, slice / crossbar      54.3% / 45.3%                54.3% / 45.4%
placed cells without spares, slice        6,524                        6,219
placed cells without spares, crossbar     14,124                       13,956
placed cells without spares, top          8,729                        8,647
placed cells without spares, design       48,949                       47,479
setup at SS, slice / crossbar / top       +73.8 / +119.1 / +73.9 ps    +80.7 / +122.9 / +58.7 ps
hold at FF, slice / crossbar / top        +10.1 / +10.1 / +10.1 ps     +10.0 / +10.1 / +10.4 ps
sign-off setup, 1,250 MHz, slice          +99.9 ps                     +103.8 ps
sign-off setup, 1,250 MHz, crossbar       +145.3 ps                    +145.2 ps
sign-off setup, 1,250 MHz, top            +65.9 ps                     +55.2 ps
sign-off hold, slice / crossbar / top     +4.7 / +9.0 / +9.6 ps        +6.0 / +8.3 / +9.7 ps
flat setup at SS, 1,125 / 1,250 MHz       +105 / +60 ps                +95 / +50 ps
flat hold at SS / FF                      +28 / +6 ps                  +26 / +10 ps
detailed route violations                 0 on every level             0 on every level
sign-off routing, every level             6 of 6 passed                6 of 6 passed
longest scan chain                        988 (top 463)                988 (top 465)
scan flush                                -                            23 passed, 0 failed
========================================  ===========================  ===========================

The level figures are the final stage's lines (``slack: final``, ``cells:``), in the flow's 1,250 MHz budgets.
Both grades of the flat timing pass every check, in both modes. The spare lists and group summaries of ``make
final`` pass the spare item of the hand-off check (``scripts/check_handoff.sh``), run on the build's own files:

.. code-block:: text

   4 groups of 29 cells, 0 used, 116 left as the summary says
   10 groups of 29 cells, 0 used, 290 left as the summary says
   9 groups of 29 cells, 0 used, 261 left as the summary says

The count of placed cells without the spares fell by 1,470, most of it in the slice (305 in each of four). The
split of ``scripts/timing/hold_classes.tcl`` on each build (``make hold-classes`` reads the ECO'd top of
``make eco``, so the script was run on each level's final database):

.. code-block:: text

   before
   placed cells: osb_slice 6624 in all, 4968 from synthesis, 580 hold repair, 381 setup and slew repair, 404 port buffers, 191 clock tree, 100 spare
   placed cells: osb_xbar 14374 in all, 9264 from synthesis, 129 hold repair, 1505 setup and slew repair, 3087 port buffers, 139 clock tree, 250 spare
   placed cells: osb_top 8929 in all, 4640 from synthesis, 585 hold repair, 729 setup and slew repair, 2678 port buffers, 97 clock tree, 200 spare
   after
   placed cells: osb_slice 6335 in all, 4966 from synthesis, 364 hold repair, 303 setup and slew repair, 404 port buffers, 182 clock tree, 116 spare
   placed cells: osb_xbar 14246 in all, 9202 from synthesis, 105 hold repair, 1428 setup and slew repair, 3087 port buffers, 134 clock tree, 290 spare
   placed cells: osb_top 8908 in all, 4620 from synthesis, 554 hold repair, 697 setup and slew repair, 2678 port buffers, 98 clock tree, 261 spare

No spare replaced a cell of the logic. The counts moved with the placement and the clock trees, which every
change of the fixed groups moves. Most of it is hold repair in the slice, whose classes went from 115 to 21 cells
in front of the SRAMs, from 160 to 102 on scan links and from 218 to 156 at outputs. We did not trace the cause
further.

The top lost 15.2 ps of setup at the flow's 1,250 MHz budgets, on the same path as before, the input
``fill_valid`` to the fill input's clock gate. Sign-off gives it 10.6 ps less, and the flat hierarchy lost 10 ps
at both grades. The port budget counts from the mean clock arrival at the top's registers, and the clock gate sits
early in the tree. The new slice's timing model carries 23.5 ps less insertion delay (179.8 ps inside
``u_slice0``, against 203.3 ps), so the top's tree reaches the slices' pins later, and its registers' mean moved
from 366.6 to 394.7 ps while the gate's clock moved from 222.8 to 232.7 ps. The path's logic is 6.1 ps faster than
before. Both partitions gained setup slack in the flow, and at sign-off the slice gained 3.9 ps while the crossbar
lost 0.1 ps of setup and 0.7 ps of hold. With the new groups and no root group (8 groups at the top) the top gave
+34.4 ps, so the root group is not what the top lost.

Not checked
-----------

Of the sign-off checks only slack and routing ran, and the bench, the crosstalk bound and ``make power-groups``
were not run on the new layouts. No change was made with the new spares, so their use is shown only by the
distances above.
