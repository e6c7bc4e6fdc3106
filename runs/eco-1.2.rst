Release 1.2: the link checks by ECO
====================================

Release 1.2 adds the link checks (doc/spec.rst, section Link checks) to the routed top of release 1.1 without
reopening the partitions or moving a pin. The frozen RTL and testbench get ``eco/link_errors.patch`` in a copy,
the top is synthesized again from that copy, and the new netlist is applied to the released routed database by
the router's own layout update. Everything below was run with ``make eco`` on the build of the release's flow;
sign-off figures come from the runs named in each table.

Base
----

The ECO starts from the released top, which make rebuilds from the frozen sources as before
(``build/osb_top/6_4_eco.odb``, routed, before fill). ``scripts/partition_files.sh`` compares the rebuilt levels
with a clean build of release 1.1 (commit a2c8dc8):

.. code-block:: text

   osb_top/6_final.def          same (sha256 ad0c903598f3b3b0 in both)
   osb_slice: LEF, SS/FF/TT Liberty, netlist, SPEF, DEF   same sha256
   osb_slice/6_final.gds        same layout (KLayout strmcmp; the files differ only in their write time)
   osb_xbar:  LEF, SS/FF/TT Liberty, netlist, SPEF, DEF   same sha256
   osb_xbar/6_final.gds         same layout

The rebuilt base is therefore the layout of 1.1, with the same cells, places and wires, and the partitions'
views are the files of 1.1. Their checksums are listed under Partitions below.

New netlist
-----------

The top is synthesized from the patched RTL by the released synthesis script with the released constraints, so
that unchanged logic maps as it did. Against the released top's synthesis netlist:

=================================  ======  ===================================  ======  =========
cells of the 1.1 netlist           count   kept by name and type                other   gone
=================================  ======  ===================================  ======  =========
registers, clock gates, boxes      1,406   1,406                                0       0
numbered gates (``_N_``)           3,122   1,301                                1,580   241
=================================  ======  ===================================  ======  =========

Every register keeps its name, because synthesis keeps the RTL's register names and polarity. Combinational gates
carry numbers in the order in which synthesis builds them, so the new logic shifts the numbers of most gates
built after it, and a number then names a different gate. The new netlist holds 236 cells more than the old
one, but the counts by cell type moved by 494 in all (151 more ``INVx1``, 38 fewer ``NAND2x1`` and ``AND3x1``,
and so on), so synthesis also built some unchanged logic differently. Names are not what the layout update pairs by: it pairs the new netlist with the
routed one by function at the inputs of registers, blocks and ports, and found that only 56 gates and 2 small
repairs were needed (tools/README.rst has its report). The routed top kept 16,592 of its 16,603 cells in place.

Given the synthesized netlist as it is, the update would have turned all 1,390 scan flops back into plain flops
and taken the chains apart, so ``flow/eco_netlist.tcl`` first gives the new netlist the scan structure of the
released layout (``flow/eco_scan_map.tcl`` reads it from the released database). The 21 new flops go at the
heads of chains 18 (19 core-clock flops, 444 to 463) and 19 (two fabric-clock flops, 54 to 56), behind their
input ports, so that every scan output keeps its driver and port buffer.

Layout
------

``flow/eco_update.tcl`` applies that netlist to the released routed database, then:

- moves the new clock gate. The update hung it on a leaf net of the top's tree and drove its 18 flops from the
  gate's own output. They saw the clock up to 480 ps at SS, about 100 ps after the latest of the top's other
  registers (381 ps), and hold into them failed by up to 158 ps. The tries, by the latest register at SS:

  ==========================================================  =========
  clock of the 18 flops                                        latest
  ==========================================================  =========
  gate on the leaf net, no buffer                              480.0 ps
  gate on the net ahead of the leaf, BUFx4 behind it           421.8 ps
  the same, BUFx8 at the middle of the flops                   440.0 ps
  ICGx4 at the middle of the flops, one level up, no buffer    408.1 ps
  ICGx4 at the middle of the flops, two levels up              381.1 ps
  ==========================================================  =========

  The last one stands: the top's registers span 367.7 to 381.2 ps at SS (9.2 ps of spread in 1.1, 13.5 ps
  now).
- buffers ``ahb_hwdata[2]``, which 1.1 left unread and without a port buffer (sign-off's electrical check failed
  on the first ECO'd layout).
- lifts ``dont_touch`` from the port buffers for the update, which refuses to touch their nets, and sets it
  again after.
- routes the changed nets (0 violations), repairs on extracted wires (6 hold buffers) and writes the database
  that the released ``flow/final.tcl`` fills and turns into views.

The first layout run also showed the core copy of ``CTRL.ERROR_CLEAR`` timed as a plain path from the fabric
clock (hold -255.1 ps at SS), because the released constraints name only the released held bits.
``constraints/osb_top.eco.sdc`` gives it the same bound as ``ENABLE`` and ``CLOCK_FORCE``. The whole ECO, from
synthesis to GDS, runs in about 45 seconds.

Footprint, from ``scripts/eco_footprint.py`` on the released and the ECO'd ``6_final.def``, and from sign-off's
frozen check (``signoff run signoff/osb_top_1250.toml --only logic,timing,layout,decks``):

=====================================  =================================  ==============
figure                                 footprint script                   sign-off
=====================================  =================================  ==============
cells added                            149 (without fill, decap, taps)     149
cells removed                          9                                   9
cells resized                          7                                   7
existing cells moved                   1, by 0.108 um                      2
nets rerouted                          49, and 151 new, 7 removed          207
routed wirelength                      198,041 to 199,156 um (+1,115)      199,156 um
standard cells                         13,002 to 13,142                    13,142
cell area                              1,515.0 to 1,533.6 um2              1,533.6 um2
=====================================  =================================  ==============

Around the new cells 931 fill and decap cells were removed and 951 placed again (1,100 added and 940 removed
in all).
The 149 cells are 21 scan flops, 1 clock gate, 94 logic gates (34 of them inverters), 26 repair buffers,
6 hold buffers and 1 port buffer. The 9 removed are buffers and two gates whose nets the change gave other
loads. Sign-off counts the moved cells by the origin and orientation of every cell, fill included.

``doc/images/osb_top_eco.png`` marks the added cells. Most sit in the west channel between ``u_slice0`` and
``u_slice2``, where the register block is, and about 10 in the centre by the fill control.

.. image:: ../doc/images/osb_top_eco.png
   :width: 520

Timing
------

.. list-table:: The top before and after the ECO, from sign-off of the released layout and of the ECO'd one
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup at SS, func, 889 ps
     - +128.1 ps
     - +127.9 ps
   * - setup at SS, func, 800 ps
     - +83.1 ps
     - +82.9 ps
   * - setup at SS, shift (10 ns)
     - +496.7 ps
     - +496.5 ps
   * - hold at FF, both grades
     - +9.9 ps
     - +9.9 ps
   * - clock skew among the top's registers
     - 8.6 ps
     - 13.1 ps
   * - skew at the top's port registers
     - 5.7 ps
     - 10.3 ps
   * - static drop, worse rail
     - 1.38% and 1.53%
     - 1.38% and 1.53%
   * - top power (1,125 and 1,250 MHz)
     - 107.2 and 118.9 mW
     - 107.3 and 119.0 mW

The 1.2 figures are those of ``signoff run signoff/osb_top.toml --only logic,timing,layout`` and
``signoff run signoff/osb_top_1250.toml --only logic,timing,layout,decks`` on the ECO'd layout, which passed
every check they ran (DRC and LVS included at 1,250 MHz). The flow's own reports at 800 ps read setup +81.0 ps at
SS and hold +10.2 ps at FF both before and after. The change costs 0.2 ps of setup: the new logic only reads
registered signals, and the worst path is still the L2 valid into its clock gate's enable.

Lines of ``build/signoff/osb_top_1250.log`` from the clean-checkout ``make signoff SIGNOFF_FLAGS=--release`` of
commit 253da41 (the 1,125 MHz run reads the same, with 31 passed):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 60 s
   PASS  crossings    5 of 5 items passed, 62 s
   PASS  electrical   13 of 13 items passed, 66 s
   PASS  slack        42 of 42 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  rtl          6 of 6 items passed, 167 s
   PASS  clocks       16 of 16 items passed, 364 s
   PASS  lvs          7 of 7 items passed, 462 s
   PASS  ir           2 of 2 items passed, 848 s
   PASS  drc          3 of 3 items passed, 1545 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS osb_top_1250: 31 passed; not applicable: antenna, rebuilt, faults

Partitions
----------

The partitions are not rebuilt. Their views in release 1.2 are the files of release 1.1. The table is the
output of ``scripts/partition_files.sh`` with a clean build of release 1.1 (old, commit a2c8dc8) and the
clean-checkout build of release 1.2 (new, commit 253da41), with the first 16 hex digits of each sha256. The GDS
files hold the time they were written, so the layouts are compared by KLayout's ``strmcmp``, which found no
difference. The top's pin table is that of 1.1: the hand-off check found its LEF and pin tables byte-identical.

.. code-block:: text

   file                             old              new              result
   osb_slice/osb_slice.lef          50a4adaf7edd4653 50a4adaf7edd4653 same
   osb_slice/osb_slice_SS.lib       eb67fd73a8b810ff eb67fd73a8b810ff same
   osb_slice/osb_slice_FF.lib       7c03e52f9397fa60 7c03e52f9397fa60 same
   osb_slice/osb_slice_TT.lib       678a29e2538774f6 678a29e2538774f6 same
   osb_slice/6_final.v              35582a471c8c0a27 35582a471c8c0a27 same
   osb_slice/6_final.spef           f5a17af2d1a78ea4 f5a17af2d1a78ea4 same
   osb_slice/6_final.def            1d7703ca5cf94f6d 1d7703ca5cf94f6d same
   osb_slice/6_final.gds            c790c2f9fadb074f bc4350b045d78f9e same layout
   osb_xbar/osb_xbar.lef            21cc78c8877b64ae 21cc78c8877b64ae same
   osb_xbar/osb_xbar_SS.lib         7d36048c37e9d60f 7d36048c37e9d60f same
   osb_xbar/osb_xbar_FF.lib         8dbce0363a729757 8dbce0363a729757 same
   osb_xbar/osb_xbar_TT.lib         de134c437e64e875 de134c437e64e875 same
   osb_xbar/6_final.v               59a6b935a0a25a1a 59a6b935a0a25a1a same
   osb_xbar/6_final.spef            6d1164586eb3e8ac 6d1164586eb3e8ac same
   osb_xbar/6_final.def             38862eb9bb19b28a 38862eb9bb19b28a same
   osb_xbar/6_final.gds             e367cd1082f8f098 047229e8433100c2 same layout
   osb_top/6_final.def              ad0c903598f3b3b0 ad0c903598f3b3b0 same

Spare cells
-----------

This layout has no spare cells, so the ECO changed base layers: 149 new cells and 7 resized ones needed
placement and every mask. A metal-only change of this size would have needed, within reach of the register
block and the fill control:

- about 24 spare scan flops (SDFHx1), already on the top's scan chains so that shift still reaches them, with
  their clock pins on a spare clock gate that hangs on the tree at the top's register latency
- two or three spare clock gates (ICGx4) with enables tied off
- about 100 spare gates of the kinds the change used: inverters, NAND2, NOR2, AO21, AO221, OA211, OR2, AND2,
  XOR2 and full adders
- about 35 spare buffers (BUFx2 to BUFx5) and hold buffers (HB1, HB2)

A spare group of 4 scan flops, one clock gate, 4 inverters, 2 NAND2, 2 NOR2, 2 AO21, one each of AO221, OA211,
XOR2 and FA, 2 BUFx2, one BUFx4 and 2 hold buffers is 24 cells and 3.5 um2. Eight such groups in the west
channel and the centre (192 cells, about 28 um2, 1.5% of the top's cells) give 32 flops, 120 gates and 40
buffers, against this change's 21 flops, 94 gates and 33 buffers, which leaves some margin for mapping the logic
onto fewer kinds of cell. We note this for the next base revision and build nothing for it here.

What was not done
-----------------

- No partition was rebuilt, so the partitions' sign-off runs judge the layouts of 1.1 again, with the testbench
  and RTL of 1.2.
- The ECO's repair works at the 1,250 MHz constraints, as the released flow does, and the 1,125 MHz grade is
  judged by sign-off on the same layout.
- In the ECO'd netlist the link checks' clock gate is an ICGx4, which the bench's bound cell checks do not reach,
  so that gate's rule runs on the RTL only.
- No spare cells were added.

Rebuild at its commit
---------------------

Release 1.3 keeps the ECO stages for the next change, with the patch and the released base named on the
command line (``ECO_PATCH``, ``ECO_BASE``), and retires ``eco/link_errors.patch`` from the tree. Release 1.2 stays
buildable at its commit: on 2026-12-21, ``make eco`` in a clean worktree of commit 253da41 (its own patch and
flow, four threads) rebuilt both partitions, the routed top of release 1.1 and the ECO'd top. The DEFs of all
four layouts had the sha256 of the clean release build of release 1.2 (first eight hex digits):

.. code-block:: text

   layout                    sha256
   osb_slice/6_final.def     1d7703ca
   osb_xbar/6_final.def      38862eb9
   osb_top/6_final.def       ad0c9035   (the routed top of release 1.1, the ECO's base)
   osb_top_eco/6_final.def   fbe0628a

Releases 1.0 and 1.1 were shown to rebuild in the same way for release 1.2 and were not run again.
