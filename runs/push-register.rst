Registered kept push into the slices
====================================

Release 1.4 drops a line that reaches a full fill buffer at an edge at which no line leaves. Its fill control
formed the push to the slices as ``push & ~drop``, with ``drop = push & occupancy[3] & ~pop_next``, so the push
that leaves the top for the four slices' fill buffers passed through ``pop_next`` (the fill bank's full flag,
the fill pointer and the credit count). On the release's ECO'd layout that gate set the top's sign-off setup
at 1,250 MHz (+16.3 ps, against +60.6 ps in release 1.3) and missed the crosstalk bound on the path into the
slices (-92.3 ps flat) and at their fill buffers' clock gates (-76.7 ps flat), as runs/crosstalk-1.4.rst
records.

Change
------

The fill control now decides the drop one edge ahead and registers the kept push (``rtl/osb_fill.sv``). At the
edge that moves a line from the input register to the push stage it takes the occupancy and the bank flags that
the edge leaves, and registers ``push_kept`` as the line's valid unless the line would then meet 8 waiting
lines and a full fill bank. The bank flags' next state comes from ``osb_swap`` (``full_next``,
``fill_bank_next``). The credit term of ``pop_next`` is left out, because the reset credits are all out before 8
lines can wait, and the proof below shows that it changes no output. The drop is the push stage's valid
without ``push_kept``. The slices now see the push from a register, an inverter and two buffers:

.. code-block:: text

   u_fill.push_kept$_SDFF_PP0_/QN (SDFHx1)  ->  _05729_ (INVx2)  ->  load_slew6447, load_slew6448 (BUFx6f)  ->  u_slice1/fill_push

``tests/cases/push_register_proof.sh`` proves with the model checker that the fill control and bank flags give
the outputs of release 1.4's (commit 08ca36d) in every cycle after a reset, with a free release from the
sequencer, on lines narrowed to 8 bits. The comparison is limited to traces in which at most one dropped pair
end waits and no pop of a line with its own ``fill_last`` meets it, where the count of dropped ends that
replaced 1.4's single flag behaves as that flag. On the RTL of commit 0e3700c the proof passed in 9 to 18 s
over five runs, and its cover run reached a drop and a push into a full buffer at a pop edge at step 14 and a
dropped end taken at such a push at step 15. With the current copy reading the wrong fill bank it fails at
step 15 or 16 of the engine's trace (15 in a bounded check), on ``push_kept`` and ``drop``.

The first build of the change moved the top's worst path to another one. The fill inputs' port buffers are delay
cells (``HB4xp67``), and ``fill_valid``'s also drives the enable of the input clock gate, which sits high in the
clock tree and leaves the port about 140 ps less than a register does. Setup repair had resized that buffer to
``BUFx2`` in the build of 08ca36d but left it in the build of the change::

   base      fill_valid -> input4243 (BUFx2, 24.5 ps) -> ... -> u_input_clkgate/ENA   +73.9 ps
   846233b   fill_valid -> input4207 (HB4xp67, 86.6 ps) -> ... -> u_input_clkgate/ENA  +45.8 ps

``flow/osb_top.tcl`` therefore leaves ``fill_valid`` out of the delay ports. Its hold into the input register is
left to hold repair, like every other port's. An earlier form of the RTL change, with the credit term kept,
had given +24.6 ps on the same path.

Runs
----

Every level was built with ``make -j2 final`` and checked with ``make crosstalk`` and ``make flat-timing``, for
the base from the committed sources of 08ca36d in a folder of its own, and for the change at commit 49a86c2.
The change's top was built in a copy of those sources and its folder copied into the build, where ``make -j2
final`` then found every stage up to date. The partitions are the same in both. Release 1.4's figures are
those of its ECO'd layout (runs/crosstalk-1.4.rst, runs/signoff.csv).

Setup and hold in ps, at SS and FF. The top's own figures are the final stage's timing
(``build/osb_top/6_final.log``, 1,250 MHz only, since the layout is built to that grade) and the least setup
over the classes of the crosstalk check at x1 (both grades):

==========================================  ==================  ==================  ==================
figure                                      release 1.4 (ECO)   base, 08ca36d       change, 49a86c2
==========================================  ==================  ==================  ==================
top, final stage, setup 1,250 MHz           (sign-off +16.3)    +73.9               +61.8
top, final stage, hold                      (sign-off +10.0)    +10.1               +10.4
top, least class at x1, 1,125 / 1,250 MHz                       +113.3 / +68.3      +108.2 / +63.2
flat, setup func, 1,125 / 1,250 MHz         +100 / +18          +105 / +60          +100 / +55
flat, hold                                  +8                  +6                  +10
top's placed cells, spares aside                                8,729               8,662
==========================================  ==================  ==================  ==================

The top's worst path is at its fill inputs in both builds, ``fill_valid`` to the input clock gate in the base
and ``fill_layout`` through two delay cells to ``u_fill.in_select[1]`` after the change. Neither passes
through the push.

Crosstalk classes, func mode, setup at x1 and at the bound:

=================================  =========  ====================  ===================  ===================
view and class                     grade      release 1.4 (ECO)     base, 08ca36d        change, 49a86c2
=================================  =========  ====================  ===================  ===================
``osb_top``, into the partitions   1,125 MHz  +107.3 / +50.3        +209.4 / +156.4      +247.6 / +191.8
``osb_top``, into the partitions   1,250 MHz  +18.3 / **-38.7**     +120.4 / +67.4       +158.6 / +102.8
``osb_top``, clock gating          1,125 MHz  +110.3 / +83.7 (1.3)  +113.3 / +90.5       +144.1 / +133.6
``osb_top``, clock gating          1,250 MHz  +65.3 / +38.7 (1.3)   +68.3 / +45.5        +99.1 / +88.6
flat, into the partitions          1,125 MHz  +116.6 / **-3.3**     +209.4 / +124.8      +245.3 / +158.0
flat, into the partitions          1,250 MHz  +27.6 / **-92.3**     +120.4 / +35.8       +156.3 / +69.0
flat, clock gating                 1,125 MHz  +107.2 / +12.3        +106.6 / +74.9       +134.7 / +114.6
flat, clock gating                 1,250 MHz  +18.2 / **-76.7**     +61.6 / +29.9        +89.7 / +69.6
=================================  =========  ====================  ===================  ===================

The ECO'd top's clock gating moved by 0.3 ps at most against release 1.3, whose figures are given. The base
rebuilt from ``rtl/`` has no push miss at the bound, although its push still passes through the drop gate. A
session of the same check with a report through each slice's
``fill_push`` (flat, func, SS, 1,250 MHz) gave the push paths below, the least over the four slices. In both
builds they end at the slice's head operand register, whose bypass compares the push with the head pointer.

============  ==============================================================  ==========  ==========
build         worst push path                                                 x1          bound
============  ==============================================================  ==========  ==========
base          ``u_fill.occupancy[0]``, AO331x2, AND2x4 into ``u_slice3``      +120.4      +38.7
change        ``u_fill.push_kept`` into ``u_slice3`` (x1), ``u_slice1``       +158.5      +69.0
============  ==============================================================  ==========  ==========

With the change, the top alone meets the bound in every class and mode at both grades, its input hold included
(+3.7 ps against -2.2 ps in the base). The misses left are all in the partitions or at the flat inputs' hold,
and none touches the push: the slice's read select (setup -9.1 ps at 1,250 MHz), the slice's SRAM write data
(hold -11.9 ps), its inputs and reuse entries, the crossbar's ``scan_in[3]`` (-3.8 ps), and in the flat hierarchy
the fill inputs' hold (-4.7 ps on 80 ends, ``fill_quarter[1]`` to ``u_fill.in_shift[1]``, against -5.1 ps in the
base).

Cells and power
---------------

``make power-groups`` on each build, placed cells without fill and taps, and standard-cell power at TT over the
workload's busy window:

=====================================  ===================  ===================
figure                                 base, 08ca36d        change, 49a86c2
=====================================  ===================  ===================
placed cells, spares aside             48,949               48,882
the top's own, spares aside            8,729                8,662
the top's registers                    1,417                1,418
power, busy, 1,125 MHz                 50.082 mW            50.103 mW
power, busy, 1,250 MHz                 not run              55.655 mW
idle ratio, 1,125 / 1,250 MHz          2.06% / not run      2.12% / 2.08%
=====================================  ===================  ===================

The limits are 49,900 cells and 51.2 / 56.9 mW. The change adds one register (``push_kept``) and takes the
drop gate off the push tree, and the rest of the difference is the layout's own repair.

Other signals into the partitions
---------------------------------

We traced every input pin of each partition instance in the final netlists back through buffers and inverters.
In the base only ``fill_push`` came from a logic gate (``_05749_``, AND2x4). Every other data and control input
comes from a register: the read issue (``u_seq.rd_valid``), the read bank select (``u_seq.rd_bank``), the fill
bank select (``u_fill.pop_bank``), the pop, the addresses, entries, chunks and operand, the crossbar's valid and
rotations, and the partitions' reset from the reset synchronizer. Their clocks come from the top's clock gates,
whose enables are registered a cycle ahead, and only ``scan_en`` and ``scan_in`` come straight from ports. After
the change ``fill_push`` comes from a register as well. Nothing else was changed.

Not checked
-----------

- The sign-off slack check was not run on either build. The top's figures above are the flow's final timing
  and the crosstalk check's sessions, and release 1.4's are sign-off's on its ECO'd layout.
- The push path alone was timed in a scratch session, a copy of the crosstalk check's script with the report
  added, and is not part of ``make crosstalk``.
- The base's power at 1,250 MHz, whose run was stopped to leave the cores to the change's.
- The bench does not reach an overrun at the edge that pops a pair's last line. A scratch copy of the change
  that reads the current fill bank's full flag there passed all twelve runs, and only the proof fails on it
  (doc/verification.rst).
- No metal-only form was tried. The change rebuilds the top from ``rtl/``, so it is not an ECO of release
  1.4's layout.
