Release 1.4: the overrun drop by metal-only ECO
===============================================

Release 1.4 drops an overrun into a full fill buffer, counts it back in at the link check and sets
``ID_VERSION`` to 0x0103 (``eco/overrun_drop.patch``). The change is made on the routed top of release 1.3 by
connecting spare cells of group 4 (fill control) and group 0 (register block) in the routing layers only
(``eco/overrun_drop.tcl``, applied by ``flow/eco_metal.tcl``). The partitions are those of release 1.3.
Everything below was run on the build of release 1.4 (the levels of release 1.3 and the ECO'd top), with four
threads.

Base
----

``make eco`` starts from the routed top that make rebuilds from the committed sources of release 1.3
(``build/osb_top/6_final.odb``, with fill). Its first step, ``$(ECO)/8_base.txt``, stops unless the base's final
DEF has the sha256 of release 1.3's (``ECO_BASE_SUM`` in eco/eco.mk, the DEF of the clean-checkout release run of
d0efccd). On this build it printed::

   eco: base DEF c5c507b08056ae1ae76a30a8c600f1875362e937212e34b1db522120a341b33e  build/osb_top/6_final.def

Change
------

The drop needs four signals that the top of release 1.3 does not have as nets: the push that finds room, the
dropped line a cycle later, the end of a pair whose last line was dropped, and bit 16 of the ``ID`` word. The patched RTL (``eco/overrun_drop.patch``) was
written so that each is a function of nets that exist, and the change list maps it onto them:

- ``push_kept = push & ~(occupancy[3] & ~pop_next)`` replaces the raw push at the slices, the tail, the
  occupancy and the last-line flags. The pop's bypass keeps the raw push, which also avoids a loop through
  ``pop_next``. The occupancy never passes 8, so its top bit marks a full buffer.
- ``drop_seen``, the dropped line registered under the core reset, enters the link check through
  ``credit_seen`` and the check's clock enable, two edges after the drop.
- ``last_dropped``, set under the core reset by a dropped line that carries ``fill_last`` and cleared by the
  next pop, joins the pair-end term, so that pop ends the pair (``set_full``) and the pairs after it keep their
  banks. Without it every later command read the pair after the one it named, until a core reset.
- bit 16 of the ``ID`` read data joins ``read_id`` ahead of its port buffer.

We traced each net in the routed database by its drivers and loads (the push register's inverter tree, the
pop's cone, the check's clock gate) before writing the connections. The push tree of release 1.3 runs from
the push register through ``_05728_`` to two inverters: ``rebuffer7061`` feeds the raw push's complement to
the fill control's own gates and the pop's bypass, and ``rebuffer7062`` feeds ``rebuffer7065`` (the
occupancy, tail and flag gates) and ``rebuffer7066`` (the four slices, two of them through ``rebuffer7086``).

Timing of the gate into the slices
----------------------------------

The gate on the push path sets the block's worst path at 1,250 MHz, so its form was chosen on the stage's own
timing (SS, setup, the flow's 1,250 MHz budgets). Each try is one run of ``make eco`` on the same base:

====================================================================  =============  ==========
gate into the slices' push tree                                       setup (ps)     route DRC
====================================================================  =============  ==========
base, release 1.3                                                     +58.1          0
OA211 on ``pop_next``, into ``rebuffer7062``                          -154.5         0
AO21 on the pop's blocked term, into ``rebuffer7065`` and ``7066``    -5.4           0
the same, one AO21 for the slices and one for the fill control        +2.2           0
OA211x2 on the blocked term and a NAND2, slices alone                 +18.7          0
the same, with the pair end of a dropped last line (kept)             +18.3          0
====================================================================  =============  ==========

The first form put ``pop_next`` (fill bank register, 661 ps at SS) and three more stages ahead of the slices.
With eight lines held, ``pop_next`` is the complement of its last term (``_06439_``, bank full or reset credits
out), which arrives 110 ps earlier, and ``(~push | blocked) & (~push | occupancy[3])`` puts the late input on
the OA211x2 of group 4, the strongest drive among the spares. The fill control's own gates take the slower
``~pop_next`` from a second gate, which has 138 ps to spare. ``rebuffer7062`` is left driving nothing.

``make flat-timing`` times the whole hierarchy and reports the worst path through each used spare's output
(``ECO_THROUGH``). The push gate into the slices, from ``make own-checks`` of the release run of commit
2d7a171 on the final ECO'd layout:

=====================  ================  ================  ==============
grade                  setup at SS       hold at FF        whole design
=====================  ================  ================  ==============
1,125 MHz              +107.5 ps         +118.1 ps         +100 / +8 ps
1,250 MHz              +18.5 ps          +118.1 ps         +18 / +8 ps
=====================  ================  ================  ==============

Sign-off and the flat timing before and after the change (release 1.3's record run, and the record runs of the
ECO'd top and ``make flat-timing`` in the release run of commit 2d7a171):

=====================================  ==================  ==================
figure                                 release 1.3         release 1.4
=====================================  ==================  ==================
top setup at SS, 1,125 / 1,250 MHz     +105.6 / +60.6 ps   +105.3 / +16.3 ps
top hold at FF, both grades            +10.0 ps            +10.0 ps
flat setup at SS, 1,125 / 1,250 MHz    +102 / +57 ps       +100 / +18 ps
flat hold at FF, both grades           +8 ps               +8 ps
=====================================  ==================  ==================

Against the slices' timing models, which hold each slice's input budget, sign-off gives the top +105.3 ps at
1,125 MHz and +16.3 ps at 1,250 MHz, where the push gate into ``u_slice3`` is the worst path (release 1.3:
+105.6 and +60.6 ps). Hold is unchanged at +10.0 ps. The shortest new path, ``spare_g4_flop0`` to the next scan
input, has +17.3 ps of hold at FF.

Proofs and sign-off
-------------------

- Sign-off's ``[frozen]`` check on both top configurations keeps ``base_layers``, ``placement``,
  ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline`` against ``build/osb_top/6_final.def``, and
  passed with 0 cells added, removed, resized or moved and 36 nets rerouted.
- Sign-off's ``equiv`` (the ECO'd netlist against the synthesis of the patched RTL) and ``rtl`` (against the
  patched RTL) passed.
- ``make equiv-final`` proves the ECO'd netlist equivalent to the patched RTL (16 s). With the patched
  synthesis's stages as hints the checker found no relation between the registers and gave INCONCLUSIVE,
  with or without a named reset, so the top's proof runs without hints. A first version of ``drop_seen``
  without a reset gave the same verdict with hints, and it now takes the core reset like the check's other
  registers, through a NOR2 and an inverter of group 4.

Footprint
---------

``make build/osb_top_eco/8_footprint.txt`` runs ``scripts/eco_footprint.py`` on the final DEF of release 1.3
(``build/osb_top``) and of the ECO'd top. No cell is added, removed, resized or moved, fill, decap and taps
included, and only wires and vias change:

.. code-block:: text

   item                                        all    without fill/decap/tap
   cells added                                   0                         0
   cells removed                                 0                         0
   cells resized                                 0                         0
   cells moved                                   0                         0
   largest move um                               -                         -
   nets added                                   14                          
   nets removed                                  0                          
   nets rerouted                                22                          
   wirelength base um                   199687.775                          
   wirelength eco um                    199930.477                          
   wirelength change um                   +242.702

The wirelength is the sum of the DEF wire paths. Every changed net, from the same report:

.. code-block:: text

   changed nets: 36 in the ECO'd layout, 0 gone
     net                                 base um     eco um  change um  pins gained  lost
     eco_spare_g0_ao21_0_Y                     -      1.915        new     2      2     0
     eco_spare_g3_ao21_0_Y                     -     18.353        new     4      4     0
     eco_spare_g3_ao221_0_Y                    -      2.448        new     2      2     0
     eco_spare_g3_nand2_0_Y                    -     13.362        new     2      2     0
     eco_spare_g4_ao21_0_Y                     -      4.529        new     2      2     0
     eco_spare_g4_ao21_1_Y                     -     43.336        new    10     10     0
     eco_spare_g4_ao221_0_Y                    -      5.562        new     2      2     0
     eco_spare_g4_inv0_Y                       -      1.440        new     2      2     0
     eco_spare_g4_inv1_Y                       -      1.296        new     2      2     0
     eco_spare_g4_inv2_Y                       -     13.548        new     2      2     0
     eco_spare_g4_nand2_0_Y                    -      1.548        new     3      3     0
     eco_spare_g4_nand2_1_Y                    -      2.142        new     3      3     0
     eco_spare_g4_nor2_0_Y                     -      1.620        new     2      2     0
     eco_spare_g4_oa211_0_Y                    -     38.736        new     2      2     0
     _00073_                               5.667     10.041     +4.374     7      2     0
     _00093_                               4.230      4.380     +0.150     5      0     0
     _01362_                               0.432      5.040     +4.608     4      1     0
     _01372_                               3.078      5.433     +2.355     4      2     0
     _02473_                               3.006      5.922     +2.916     8      1     0
     _02516_                               7.722     13.917     +6.195     5      2     0
     _03073_                               5.328     11.322     +5.994     2      1     1
     _03227_                               0.497      4.871     +4.374     3      1     0
     _03228_                              11.609     27.917    +16.308     8      2     0
     _03229_                              10.323     26.253    +15.930    10      1     0
     _03245_                               2.376     15.984    +13.608     2      1     3
     _05611_                               1.548      5.418     +3.870     2      1     1
     net4238                               2.340      2.322     -0.018     3      2     1
     net6380                              38.742     47.223     +8.481    51      2     0
     net6700                              98.652    116.283    +17.631    11      1     0
     net7040                               9.846      7.797     -2.049     3      0     7
     net7041                              25.830      0.000    -25.830     1      0     2
     spare_g0_low                         10.188     10.206     +0.018    40      0     3
     spare_g3_low                         10.278      9.360     -0.918    34      0     9
     spare_g4_flop0_scan                   2.088      3.222     +1.134     5      3     0
     spare_g4_flop1_scan                   1.836     17.012    +15.176     4      2     0
     spare_g4_low                          9.198      7.758     -1.440    19      0    24

The report counts a spare as used when its output drives loads that it did not drive in release 1.3. A spare
flop's output already feeds the next scan input, and a tie cell feeds its group's unused inputs, so neither
counts for that alone. Sixteen of the 200 spares of the top are used, twelve of group 4, three of group 3 and
one of group 0 (lower left corner in um, the net each drives, its inputs and its new loads):

.. code-block:: text

   spare cells used: 16 of 200 in 8 groups (group 0: 1 of 25, group 3: 3 of 25, group 4: 12 of 25)
     group instance           cell                     x_um     y_um orient drives                     inputs                                                       feeds
     0     spare_g0_ao21_0    AO21x1_ASAP7_75t_L      2.376   93.960 N      Y eco_spare_g0_ao21_0_Y    A1=net4238 A2=net4238 B=_02473_                              output4238/A
     3     spare_g3_ao21_0    AO21x1_ASAP7_75t_L      9.666   95.040 N      Y eco_spare_g3_ao21_0_Y    A1=_03229_ A2=spare_g4_flop1_scan B=_03245_                  _06487_/A3 _06489_/B _08737_/A1
     3     spare_g3_ao221_0   AO221x1_ASAP7_75t_L     9.828   93.150 FS     Y eco_spare_g3_ao221_0_Y   A1=spare_g4_flop1_scan A2=_03228_ B1=eco_spare_g4_inv2_Y B2=net6700 C=spare_g3_low spare_g3_nand2_0/A
     3     spare_g3_nand2_0   NAND2x1_ASAP7_75t_L     8.910   94.230 FS     Y eco_spare_g3_nand2_0_Y   A=eco_spare_g3_ao221_0_Y B=net6380                           spare_g4_flop1/D
     4     spare_g4_ao21_0    AO21x1_ASAP7_75t_L     22.788   93.420 N      Y eco_spare_g4_ao21_0_Y    A1=spare_g4_flop0_scan A2=net6380 B=_05611_                  u_link_check.credit_seen$_SDFF_PP0_/D
     4     spare_g4_ao21_1    AO21x1_ASAP7_75t_L     22.788   95.040 N      Y eco_spare_g4_ao21_1_Y    A1=eco_spare_g4_inv0_Y A2=_03228_ B=_01372_                  _08669_/B3 _08670_/C _08752_/C _08756_/C _08760_/C _08764_/B _08768_/B rebuffer7065/A spare_g4_nand2_0/B
     4     spare_g4_ao221_0   AO221x1_ASAP7_75t_L    22.464   93.150 FS     Y eco_spare_g4_ao221_0_Y   A1=spare_g4_flop0_scan A2=spare_g4_flop0_scan B1=spare_g4_low B2=spare_g4_low C=_03073_ u_link_check.u_check_clkgate.u_icg/ENA
     4     spare_g4_flop0     SDFHx1_ASAP7_75t_L     22.032   94.230 FS     QN spare_g4_flop0_scan     CLK=clknet_leaf_17_core_clk D=eco_spare_g4_inv1_Y SE=net6752 SI=net7040 spare_g4_ao21_0/A1 spare_g4_ao221_0/A1 spare_g4_ao221_0/A2 (and, from the base, u_fill.occupancy[3]$_SDFF_PP0_/SI)
     4     spare_g4_flop1     SDFHx1_ASAP7_75t_L     22.032   93.960 N      QN spare_g4_flop1_scan     CLK=clknet_leaf_17_core_clk D=eco_spare_g3_nand2_0_Y SE=net6752 SI=_00111_ spare_g3_ao21_0/A2 spare_g3_ao221_0/A1 (and, from the base, u_seq.u_beat_counter.low[5]$_SDFFE_PP0P_/SI)
     4     spare_g4_inv0      INVx1_ASAP7_75t_L      21.870   94.230 FS     Y eco_spare_g4_inv0_Y      A=_00073_                                                    spare_g4_ao21_1/A1
     4     spare_g4_inv1      INVx1_ASAP7_75t_L      23.382   94.230 FS     Y eco_spare_g4_inv1_Y      A=eco_spare_g4_nor2_0_Y                                      spare_g4_flop0/D
     4     spare_g4_inv2      INVx1_ASAP7_75t_L      22.626   93.420 N      Y eco_spare_g4_inv2_Y      A=eco_spare_g4_nand2_0_Y                                     spare_g3_ao221_0/B1
     4     spare_g4_nand2_0   NAND2x1_ASAP7_75t_L    21.546   94.230 FS     Y eco_spare_g4_nand2_0_Y   A=_02516_ B=eco_spare_g4_ao21_1_Y                            spare_g4_inv2/A spare_g4_nor2_0/A
     4     spare_g4_nand2_1   NAND2x1_ASAP7_75t_L    23.544   94.230 FS     Y eco_spare_g4_nand2_1_Y   A=_02516_ B=_00073_                                          spare_g4_oa211_0/B spare_g4_oa211_0/C
     4     spare_g4_nor2_0    NOR2x1_ASAP7_75t_L     22.302   93.420 N      Y eco_spare_g4_nor2_0_Y    A=eco_spare_g4_nand2_0_Y B=_01362_                           spare_g4_inv1/A
     4     spare_g4_oa211_0   OA211x2_ASAP7_75t_L    22.518   95.310 FS     Y eco_spare_g4_oa211_0_Y   A1=_01372_ A2=_03227_ B=eco_spare_g4_nand2_1_Y C=eco_spare_g4_nand2_1_Y rebuffer7066/A
   spare cells with new inputs and no new loads: none

The report takes each cell's function from the comment of the change file above its first connection: the
complement of the push that finds room (group 4: nand2_1, oa211_0, inv0 and ao21_1), the dropped line
registered under the core reset and credited back into the link check (group 4: nand2_0, nor2_0, inv1, flop0,
ao21_0 and ao221_0), the pair ended at the next pop after a dropped last line (group 4: inv2 and flop1, group
3: ao221_0, nand2_0 and ao21_0), and bit 16 of the ID word (group 0). No spare had its inputs moved without
also driving a new load.

One cell of release 1.3 is left driving nothing. ``rebuffer7062`` (INVx2) drove ``rebuffer7065`` and
``rebuffer7066`` on ``net7041``, and the change moved both inputs onto spare outputs. The inverter stays placed
and its input still loads ``_02516_``, and its output net has no wire left.

``make build/osb_top_eco/6_final_eco.png`` draws the top with the used spares (yellow), the new nets (cyan)
and the nets of release 1.3 that were routed again (magenta). On the whole top the change is a few micrometres
in the west band between ``u_slice0`` and ``u_slice2``, so the same run writes a zoom on every changed net
(``6_final_eco_zoom.png``) and one picture for each used group with the cell names (``6_final_eco_g4.png``,
``6_final_eco_g0.png``). Copies are in ``doc/images``:

.. image:: ../doc/images/osb_top_eco_1_4_zoom.png
   :width: 520

.. image:: ../doc/images/osb_top_eco_1_4_g4.png
   :width: 520

The zoom shows group 0 at the west edge, group 3 about 7 um east of it and group 4 about 20 um east. The two
long new wires run from group 4 to ``rebuffer7065`` and ``rebuffer7066`` near x = 60 um. The magenta nets around
the groups include their tie nets, which lost the inputs that the change moved.

Masks
-----

``make build/osb_top_eco/8_masks.txt`` runs ``scripts/eco_masks.py`` on ``build/osb_top/6_final.gds`` and
``build/osb_top_eco/6_final.gds``. Layer names come from the platform's ``asap7.lyp``, and from the LEF/DEF
layer map of ``asap7.lyt`` for the die area. The ten layers that differ:

.. code-block:: text

   layer                    gds  result   xor polygons   xor area um2 texts differ
   M2 drawing            20/0    differs           129         0.6898            0
   V1 drawing            21/0    differs            97         0.0314            0
   V2 drawing            25/0    differs           183         0.0593            0
   M3 drawing            30/0    differs            96         0.9565            0
   V3 drawing            35/0    differs            44         0.0190            0
   M4 drawing            40/0    differs            32         1.4981            0
   V4 drawing            45/0    differs            23         0.0132            0
   M5 drawing            50/0    differs            19         0.3554            0
   V5 drawing            55/0    differs            16         0.0123            0
   M6 drawing            60/0    differs             8         3.6690            0

The other 36 layer and datatype pairs are the same: every base layer from well to V0 with the threshold-voltage
and boundary layers, M1, M7 to M9 with V6 to V8, the die area, and the pin and label shapes of every metal. No
text differs. A fab would make ten masks again, V1 to V5 and M2 to M6, counted per GDS layer, because the GDS
carries no split of a layer into several exposures.

A flat XOR of whole layers took 29 to 57 s for each of the three layers we timed, and 2,042 s for all 46
(``--flat``). The default method is exact and faster. It compares the cells below the top as written (KLayout's
layout diff), finds that none differs, and XORs only the top's own shapes with the top instances that differ.
These are 106 of 285,430 instances in release 1.3 and 257 of 285,581 in 1.4, all of them vias of V1 to V5. The
result is then taken again from every flattened shape of both layouts in the boxes around it. It took 16.6 s
(30 s with make's content sums), and the ``--flat`` run printed the same polygon count and area on every
layer.

The script fails with a message and exit code 1 on a bad input. We saw it on a missing file, on the ECO'd GDS
cut to 3 MB and on a text file:

.. code-block:: text

   masks: FAIL build/eco/none.gds: missing
   masks: FAIL build/eco/cut.gds: cannot read: Unexpected end-of-file (position=2999998, record number=238011,
     cell=VIA_via1_2_211032_18_1_5862_36_36), in file: build/eco/cut.gds in Layout.read
   masks: FAIL build/eco/text.gds: cannot read: Stream has unknown format: build/eco/text.gds in Layout.read

``make eco-masks-selftest`` repeats the second case on a copy of the ECO'd GDS cut to 1 MB, and passes when the
script fails.

Spare cells
-----------

``make build/osb_top_eco/osb_top.spares.csv`` runs ``flow/spare_list.py`` over the six placed stages of release
1.3 and the two stages of the ECO. All 200 spares are present, fixed and in place in each stage. It writes the
list without the sixteen used cells (184 cells) and ``osb_top.spare_groups.csv``, the cells each group has left:

=====  =====  ====  ====  ======================================================
group  built  used  left  cells left
=====  =====  ====  ====  ======================================================
0      25     1     24    as built less one AO21
1, 2   25     0     25    as built (table in doc/integration.rst)
3      25     3     22    as built less one AO21, the AO221 and one NAND2
4      25     12    13    no AO21, AO221, NAND2 or OA211; 2 flops, 1 inverter,
                          1 NOR2, the XOR2, FA, buffers, hold buffers, clock
                          gate and tie left
5-7    25     0     25    as built
=====  =====  ====  ====  ======================================================

A later change at the fill control finds AO21, NAND2 and OA211 cells in group 3 and every kind in group 5.
Group 4's tie cell, which the list still offers, also holds the unused inputs B1 and B2 of the used ``spare_g4_ao221_0``.
The partitions' lists and the list of release 1.3's top come out byte-identical to those of release 1.3.

Hand-off
--------

``make handoff`` collected release 1.4 (base 1.3) in ``build/handoff`` in 57 minutes on a loaded machine, nearly
all of it the idle-ratio runs of both grades on the release views. Its check passed 111 items, against 110 in
release 1.3.
The new item is the view ``osb_top/osb_top.spare_groups.csv``, which the check expects wherever a level carries
one. The spare-list item now checks such a summary against the list, group by group and kind by kind, instead of
requiring every group to be alike. The manifest names ``osb_top/`` and ``reports/`` as rebuilt and ``osb_slice/``
and ``osb_xbar/`` as files of 1.3. The measured figures are the same as those of release 1.3: read latency 8
cycles at both grades on RTL and netlist, and idle ratio 2.02% and 1.98%.

``scripts/partition_files.sh OLD build build/handoff``, with OLD a clean build of release 1.3, compares the
partitions' files with those of release 1.3 (first 16 hex digits of sha256). Every file is the same, in the
build and in the hand-off folder:

.. code-block:: text

   file                                     old              new              result
   osb_slice/osb_slice.lef                  50a4adaf7edd4653 50a4adaf7edd4653 same
   osb_slice/osb_slice_SS.lib               15f0ee87588e48a0 15f0ee87588e48a0 same
   osb_slice/osb_slice_FF.lib               a2fcc14b93a8f1ee a2fcc14b93a8f1ee same
   osb_slice/osb_slice_TT.lib               f45f69cdd04ce509 f45f69cdd04ce509 same
   osb_slice/6_final.v                      e99ec0642fb6da74 e99ec0642fb6da74 same
   osb_slice/6_final.spef                   f430913956142d5b f430913956142d5b same
   osb_slice/6_final.def                    78a64a16c309076d 78a64a16c309076d same
   osb_slice/6_final.gds                    c19665400551d216 c19665400551d216 same
   osb_xbar/osb_xbar.lef                    758434d58370c028 758434d58370c028 same
   osb_xbar/osb_xbar_SS.lib                 5a873b31fc4014aa 5a873b31fc4014aa same
   osb_xbar/osb_xbar_FF.lib                 57e9f3c77638e6a4 57e9f3c77638e6a4 same
   osb_xbar/osb_xbar_TT.lib                 cd4d8a740c179ba1 cd4d8a740c179ba1 same
   osb_xbar/6_final.v                       fbaecd01c73f45cb fbaecd01c73f45cb same
   osb_xbar/6_final.spef                    71badbf5ee3a853a 71badbf5ee3a853a same
   osb_xbar/6_final.def                     0cc9154915d1dc9e 0cc9154915d1dc9e same
   osb_xbar/6_final.gds                     ed593ad8f25d8af5 ed593ad8f25d8af5 same
   osb_top/6_final.def                      c5c507b08056ae1a c5c507b08056ae1a same
   handoff osb_slice/osb_slice.lef          50a4adaf7edd4653 50a4adaf7edd4653 same
   handoff osb_slice/osb_slice_SS.lib       15f0ee87588e48a0 15f0ee87588e48a0 same
   handoff osb_slice/osb_slice_FF.lib       a2fcc14b93a8f1ee a2fcc14b93a8f1ee same
   handoff osb_slice/osb_slice.v            e99ec0642fb6da74 e99ec0642fb6da74 same
   handoff osb_slice/osb_slice.spef         f430913956142d5b f430913956142d5b same
   handoff osb_slice/osb_slice.gds          c19665400551d216 c19665400551d216 same
   handoff osb_slice/osb_slice.spares.csv   b868e4d0bf27b3ff b868e4d0bf27b3ff same
   handoff osb_xbar/osb_xbar.lef            758434d58370c028 758434d58370c028 same
   handoff osb_xbar/osb_xbar_SS.lib         5a873b31fc4014aa 5a873b31fc4014aa same
   handoff osb_xbar/osb_xbar_FF.lib         57e9f3c77638e6a4 57e9f3c77638e6a4 same
   handoff osb_xbar/osb_xbar.v              fbaecd01c73f45cb fbaecd01c73f45cb same
   handoff osb_xbar/osb_xbar.spef           71badbf5ee3a853a 71badbf5ee3a853a same
   handoff osb_xbar/osb_xbar.gds            ed593ad8f25d8af5 ed593ad8f25d8af5 same
   handoff osb_xbar/osb_xbar.spares.csv     3f2ef420be96eefc 3f2ef420be96eefc same

The top's files of release 1.3 and 1.4, by the same digits:

==========================================  ================  ================  ========
top view                                    1.3               1.4               result
==========================================  ================  ================  ========
osb_top.lef                                 74e9c9af97d7e9f5  74e9c9af97d7e9f5  same
osb_top.func.pins.csv                       1e1700203b952f33  1e1700203b952f33  same
osb_top.shift.pins.csv                      10b05b7880f8907d  10b05b7880f8907d  same
osb_top_1250.func.pins.csv                  723fbd3817066c1e  723fbd3817066c1e  same
osb_top_1250.shift.pins.csv                 4474d99345325235  4474d99345325235  same
osb_top.func.sdc                            03d060a80a84bf79  4e2631ff417eff72  differs
osb_top.shift.sdc                           03725074266933f6  a217d2dfd45c746c  differs
osb_top_1250.func.sdc                       ae986605ccf51569  5f9649cd6a9022ec  differs
osb_top_1250.shift.sdc                      4dc0f69d2b8368f7  6b51e94c4ef8d029  differs
osb_top_SS.lib                              93b7ec8d6fc6b081  80572521d1123fb6  differs
osb_top_FF.lib                              219298b4f165c918  610fd24bcc013ed0  differs
6_final.v (osb_top.v)                       33538716785d47a5  b1d9a42a9a377706  differs
6_final.spef (osb_top.spef)                 ede09b97e90c42e5  e4a1c37d5d3b6697  differs
6_final.gds (osb_top.gds)                   58a170440f361888  268e10f94a3283d7  differs
6_final.def                                 c5c507b08056ae1a  00aa9fdb5545dab5  differs
osb_top.spares.csv                          200 cells         184 cells         differs
==========================================  ================  ================  ========

The top's abstract and pin tables are unchanged, so an integrator's floorplan and budgets of release 1.3
hold. The written constraints differ only in the register that the port budgets take as their reference
(``u_fill.push_chunk[261]`` against ``[118]``), which the constraints pick as the one whose clock arrives
nearest the registers' mean, and the extracted wires of the change moved that by a fraction of a picosecond.
Its timing models, netlist, parasitics and layout are new. Release 1.3 left
no hand-off folder on disk, so its top pin tables and constraints in this table were written from the routed
top of release 1.3 in this build, with the same rules, for the comparison.

``make handoff-selftest`` still sees the check fail on a copy without one view (108 passed, 2 failed). On a
copy without ``osb_top.spare_groups.csv`` the check failed on the spare list (8 groups, not all alike, and no
group summary) and on the checksums. The ECO'd top's TT timing model was not built, since the hand-off does
not carry it.
