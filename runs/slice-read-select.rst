Slice read select under crosstalk
=================================

At the crosstalk bound (runs/crosstalk-1.4.rst) the slice had the only setup miss of the partitions:
register to register at 1,250 MHz, -9.1 ps from ``a_select_s3[5]`` to ``out_a[92]``. We split the A
operand's read select registers into four copies, one per 32 output bits, and the miss is gone. The
slice's register paths at the bound now keep +54.4 ps at 1,250 MHz. Only the RTL changed.

Cause
-----

We rebuilt the views of release 1.4 from ``rtl/`` (commit 08ca36d, ``make -j2 final``, then ``make
crosstalk``). The slice came out as in release 1.3, with 6,524 placed cells and the same crosstalk
figures, and we timed its paths at x1 and at the bound from its final netlist and SPEF. Every one
of the 30 worst register paths at the bound starts at an A select register and ends at an ``out_a``
register. Each path has two long parts:

- The select fan-out. The six ``a_select_s3`` registers stood in the B channel (x 60 um), next to
  the entry decode, and each drove 129 to 232 mux inputs through up to 12 buffers. The A reuse file
  is placed in both SRAM channels (x 20 and x 60 um), over the full core height. ``rebuffer410``
  alone drove 40 loads on a net 60 um long.
- The mux output. The OA332 and NAND2 gates of a bit stand beside its reuse entries, and their
  output runs to the output register at the east edge, 48 um up the A channel and 72 um east for
  ``out_a[92]``.

The worst path at the bound spent 292.6 ps from the select register's clock pin to the mux input
and 354.4 ps in the two mux gates::

   3   14.1   69.1   91.1  332.5 v a_select_s3[5]$_DFF_P_/QN (SDFHx3_ASAP7_75t_SL)
   3   33.9  226.8  103.9  436.4 ^ rebuffer408/Y (INVx2_ASAP7_75t_L)
  40   50.7  133.3   97.6  534.0 v rebuffer410/Y (INVx8_ASAP7_75t_L)
   1   22.7  214.5  181.1  715.1 v _06438_/Y (OA332x1_ASAP7_75t_L)
   1   35.2  272.7  173.3  888.4 ^ _06440_/Y (NAND2x2_ASAP7_75t_L)

The select fan-out is about half of the data path, and the RTL can shorten it. The mux output wire is
set by the floorplan (reuse files in the channels, output pins on the east edge) and stays. The B
reuse file is placed in the strip beside its select registers. Its worst register path keeps
+182.3 ps at the bound, so the B selects were left as they were.

Change
------

``osb_slice`` holds ``A_SELECT_GROUPS`` (4) copies of each A select register, loaded from the same
decode of ``a_entry_s2``, and ``osb_slice_reuse`` takes a parameter ``SELECT_GROUPS`` and muxes each
group of 32 bits with its own copy. B keeps one register per select (the parameter's default of 1).
The cycle behaviour at the ports does not change. Synthesis keeps every register of the RTL, so the
copies survive. ``build/osb_slice/1_synth.v`` and ``6_final.v`` each hold the 24 registers
``a_select_s3[0]`` to ``a_select_s3[23]``. No setting or flow file changed.

Two other counts did not get through the flow. With eight copies per select the clock tree stopped
at its insertion delay check, which allows 15 ps around the aim of 200 ps at SS:

========================================  ===================  ==================================
copies                                    tree at SS           result
========================================  ===================  ==================================
8 for A and for B (commit 33b70d1)        215.1 ps             stopped after the clock tree
8 for A                                   228.7 ps             stopped after the clock tree
4 for A (commit 8eea14c)                  203.0 ps             final views, figures below
2 for A                                   199.5 ps             taken to the clock tree only
========================================  ===================  ==================================

The copies are flops on the ungated root of the tree. With eight per select the placer spread them
over the whole A channel, corners included, where only gated branches and the SRAM gates had been.
The clock settings were not changed.

Results
-------

Commit 8eea14c, ``make -j2 final`` and ``make crosstalk`` in one build, against the rebuild of
commit 08ca36d. Func mode, in ps (setup at SS, hold at FF, x1 / at the bound). Hold does not depend
on the grade, and only the register class's setup differs between grades.

=====================  =========  ======================  ======================  ======================  ======================
class                  grade      setup before            setup after             hold before             hold after
=====================  =========  ======================  ======================  ======================  ======================
register to register   1,125 MHz  +262.7 / +79.9          +273.6 / +143.4         +10.1 / -9.1, 4 ends    +10.1 / -3.7, 4 ends
register to register   1,250 MHz  +173.7 / **-9.1**       +184.6 / +54.4          as above                as above
inputs                 both       +144.1 / +76.4          +140.3 / +100.4         +7.5 / -9.8, 234 ends   +9.2 / -11.3, 353 ends
outputs                both       +70.7 / +20.3           +81.8 / +24.3           +17.7 / +9.0            +13.3 / +2.1
SRAM                   1,125 MHz  +187.7 / +133.9         +175.0 / +120.9         +10.4 / -11.9, 44 ends  +10.3 / -14.2, 145 ends
SRAM                   1,250 MHz  +98.7 / +44.9           +86.0 / +31.9           as above                as above
clock gating           both       +157.7 / +107.6         +161.0 / +117.0         +99.0 / +79.2           +96.9 / +76.6
=====================  =========  ======================  ======================  ======================  ======================

The shift of the register class fell from -182.8 to -130.2 ps. No setup class misses at the bound on
any level or in the flat hierarchy at either grade. The new worst register path at the bound is the
first A group's copy of select 3, which the placer put at the bottom of the B channel because that
group's bits lie in both channels. It still drives its loads through four BUFx3 cells::

  11   21.6  125.4  130.1  362.0 v a_select_s3[3]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
  33   19.9   65.8   56.0  567.3 v rebuffer33/Y (BUFx3_ASAP7_75t_L)
   1    4.8   58.4   92.0  659.3 v _06747_/Y (OA332x1_ASAP7_75t_L)
   1   28.5  131.7   77.2  828.8 ^ load_slew1100/Y (BUFx3_ASAP7_75t_L)
                             54.4   slack (MET)

The hold misses moved with the new layout and are still set by the clock nets. Slice hold TNS at the
bound went from -832.0 to -1,693.9 ps. With the clock nets as extracted (``make crosstalk-data``) only
the SRAM class misses in the slice (-3.9 ps on 6 ends, against -2.9 on 4 in release 1.3). The top,
built again on the new slice views, misses input hold at the bound by -8.7 ps (61 ends) against -2.2
(14 ends) in the rebuild of 08ca36d. The flat hierarchy misses by -18.9 ps (525 ends) against -5.1
(115 ends).

The slice's own figures (``build/osb_slice/6_final.log``, hold-repair classes by
``scripts/timing/hold_classes.tcl``):

===================================  ===================  ===================
figure                               before (08ca36d)     after (8eea14c)
===================================  ===================  ===================
final SS setup WNS, hold worst       +73.8, +10.2 ps      +83.5, +10.5 ps
final FF setup WNS, hold worst       +171.2, +10.1 ps     +167.9, +10.1 ps
synthesized cells (sign-off size)    4,983                4,984 of 10,100
registers after synthesis            2,947                2,965
placed cells, spares aside           6,524                6,714
from synthesis                       4,943                4,975
hold repair                          580                  643
setup and slew repair                381                  484
port buffers                         404                  411
clock tree                           216                  201
whole design, placed, spares aside   48,949               49,683
===================================  ===================  ===================

The whole design is the sum of the ``cells:`` lines of the four slices, the crossbar and the top of
each build. Both tops are built from ``rtl/`` and are not the ECO'd top of the release.

On the same commit ``make bench`` passed 12 of 12, and sign-off passed the slice's size (4,984 of 10,100
planned cells), rtl and equiv checks and the function checks at the top and at the slice, with the mutant
draws of doc/verification.rst (section Split read selects of the slice).

Not done
--------

- The hold misses at the bound were not repaired, and their growth (more ends in the slice's SRAM and
  input classes, and at the top's inputs) was not traced beyond the clock-net run above.
- The mux output wires from the A channel to the east edge were left alone. They carry the rest of
  the register class's shift.
- ``make signoff``, ``make own-checks`` (scan flush, reset check, flat timing among them) and ``make
  power-groups`` were not run. The slice's scan chains now hold 994, 994 and 993 flops. The 18 more registers
  in each slice are clocked in every cycle, and their power was not measured.
