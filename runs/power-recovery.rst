Power and area recovery for release 1.3
=======================================

Release 1.2 placed 54,569 standard cells and drew 53.3 mW of standard-cell power at full load at 1,125 MHz
(runs/power-baseline.rst). Over a third of the cells were inserted by the flow, and at full load they switch
with the data. Release 1.3 rebuilds every level from the RTL of 1.2, and the aim was to take at least 10% off the
cells (49,100 at most, spares aside) and 5% off the full-load power (50.6 mW at most at 1,125 MHz, 56.2 mW at
1,250 MHz) without easing any limit. The classes were taken in the order of the baseline: the top's setup and slew
repair (4,648 cells, 3.7 mW), the crossbar's registers (10.4 mW), the hold cells at the partition edges and
the top's fill inputs (2,964 cells), and the doubled buffering of the array outputs.

Every run below is a full ``make final`` of all three levels at four threads, on the sources named, in a build
folder of its own. Cell counts come from ``make hold-classes``, power from ``make power-groups`` (busy window,
TT, extracted parasitics). The reference run is the flow of release 1.2 on the folded RTL (commit 0447fca), so
that each step can be told from the move from the ECO'd top to a fresh one.

Causes and fixes
----------------

**Buffering by the timed placement (top).** The top's timed placement inserted 27% of area in its own repair
passes while the cells were still spread out (its log line is in tools/README.rst, section Repair counted at
the top), and those buffers stayed: 1,717 ``rebuffer`` cells of release 1.2, on the long nets from the fill
rotation to the slices and from the lower slices to the crossbar. A chain from the fill rotation to slice 0 ran
through four BUFx2 about 30 um apart::

  u_slice0/fill_chunk[5] <- load_slew8302 (132.0, 146.1) <- rebuffer1684 (132.1, 115.0)
                         <- load_slew8019 (132.2, 80.5) <- rebuffer1683 (137.3, 50.8) <- _05878_ (141.3, 37.8)

The top's timed placement now keeps none of its repair passes (``place_keep_resize 0`` in ``flow/osb_top.tcl``),
and the repair after placement buffers the settled nets. The partitions keep theirs: there the passes added 3%
of area, and leaving them out moved the crossbar's clock tree off its aim.

**Noise cures on nets into and over the partitions (top).** With the passes gone, the repair on global routes
still buffered 2,922 nets with 3,112 buffers, as cures against noise on nets into and over the partitions
(tools/README.rst, section Repair counted at the top). The router does this against crosstalk even when no
sign-off aim is set, and sign-off has no noise check to judge it by. These cures are now off for the top alone
(``block_net_cures 0`` in ``flow/osb_top.tcl``). Without any buffering for noise, the worst slew at a partition pin was 172 ps at SS
(``u_slice2/fill_chunk[34]``), against the library's 320 ps, and 99% of them stayed under 125 ps. A slew limit of
200 ps in the top's constraints, meant to stand in for the cures, bound no net on the layout but cost 762 buffers
(376 at 250 ps), since the repair keeps a margin below any limit for the routes to come, so the library's limit
stands alone. No crosstalk analysis was run, which is listed in the release notes.

**Hold at the partition edges.** The crossbar's 1,147 slice-input hold cells padded paths with 30 ps or more of
hold slack in the flat timing. Each level carried its own uncertainty and margin, and the minima kept 15 ps for a
difference between the levels' clocks that the routed top did not have: release 1.2 clocked every partition 1.6
to 5.4 ps before its own registers at FF, and the crossbar within 3.6 ps of the slices. The minima now rest on that
order, which the top's final stage checks (doc/budgets.rst): slice and crossbar inputs take 20 ps, slice outputs
hold 25 ps. That alone took the crossbar's input cells to 1,081 and the slice's to 81, since the crossbar still
saw its inputs about 13 ps short at FF::

    89.4  clock network delay (propagated)      reference, early derate
    20.0  input external delay
     9.0  input1030/Y (BUFx3)                   port buffer
    17.1  hold4150/Y (HB2xp67)
   107.0  clock network delay, capture          late derate, 8 ps uncertainty, 6.1 ps hold

The rest of the gap is the 5% derate on each level's own tree, which the flat timing removes as common path. The
crossbar's slice inputs now have HB3 delay cells as their port buffers, which give the delay where the buffer
stands: 7 input hold cells remained (runs 2 to 4).

**The top's fill inputs.** ``fill_data`` has the specification's minimum input delay of 0, counted from the
registers' mean clock arrival with the early derate, while the capturing register sees the late one: at FF the
reference stood at 198.8 ps and the capture at 231.6 ps, so every input needs about 50 ps of delay. In release
1.2 that was a BUFx3 port buffer and two hold buffers. The port buffers are now HB4 delay cells, and hold is
repaired on global routes rather than behind the tree, where the placement estimates had padded these inputs 14
ps past the margin (24.2 ps of slack at the final stage with an HB2 and an HB1 behind each HB4). The top's input
hold cells fell from 1,093 to 534.

**The crossbar's registers.** Quadrant 2i + j takes A half i and B half j, so the broadcast stage held every half
twice: 2,048 flops for 1,024 distinct bits. The crossbar now holds each half once and drives the ports of both
its quadrants from it (``rtl/osb_xbar.sv``), with every cycle of the function unchanged. That took 1,017 cells
from its synthesis and 2.6 mW from its registers. The split nets to the two quadrants' port buffers took about
830 more repair cells (672 to 1,505 in the record run, mostly INVx1 behind the flops' QN), which drew 0.7 mW.

**Spare cells.** Every level now carries spare groups (doc/integration.rst), 850 cells in all with four slices, counted apart.
Their flops first hung behind the group's clock gate with its enable tied low. The timer then clocked them in no
mode, and sign-off failed two checks at every level: ``fail endpoints/func: 2 endpoints are unconstrained:
u_fill.g_entry[7].chunk[19]$_DFF_P_/SI, u_reuse_a.g_entry[2].data[24]$_DFF_P_/SI`` and ``error registers: 2 of
2953 registers' next states are undecided: spare_g0_flop2, spare_g2_flop3``, each at the functional flop after a
run of spares on a chain. Moving the spares to the chains' ends only moved the unconstrained ends to the scan
ports. The spare flops now hang on the register tree, where both checks pass. That cost each slice about 180
cells (6,524 placed against 6,343), most of them in its clock tree and hold repair, whose tree came out with a
wider spread.

**Doubled buffering of the array outputs.** Each ``arr_*`` bit passes the crossbar's port buffer and then the
top's, a few microns apart. Eight of the top's buffers were taken out of the routed top of release 1.2, and
sign-off's electrical check on it gave ``fail port_buffers: 8 ports meet logic with no buffer or pad between:
arr_q0_a[0], ...``. Sign-off counts the crossbar's pin as logic, and the crossbar's own run needs a buffer at its
port as well, so both stay. The class keeps its 4,098 cells and 4.9 mW, and is listed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed cells slice / crossbar / top (spares aside)
     - result
   * - reference
     - flow of release 1.2, RTL folded
     - 6,484 / 15,491 / 13,077
     - 53.3 mW at 1,125 MHz
   * - 1
     - minima 20 / 25 ps, top keeps no placement buffers, HB4 fill port buffers
     - 6,370 / 15,431 / 12,649
     - crossbar tree 205 ps against its aim of 182 ± 15 when its placement also dropped its buffers (stopped),
       then met with the partitions keeping them; top 4,171 ``load_slew`` cells from the noise cures
   * - 2
     - noise cures off at the top, HB3 crossbar input buffers, crossbar tree leaves of 40 within 60 um
     - 6,370 / 14,390 / 9,171
     - the HB3 buffers put the crossbar's tree at seven levels (205 ps) until the leaf setting; top setup
       +42.8 ps at SS
   * - 3
     - hold repair of the top on global routes only
     - 6,370 / 14,390 / 8,669
     - 51.4 mW at 1,125 MHz, 57.1 mW at 1,250 MHz
   * - 4
     - spares at every level, one broadcast register per half
     - 6,343 / 14,189 / 8,631 (48,192)
     - 49.1 mW at 1,125 MHz
   * - 4 without HB4
     - top fill port buffers back to BUFx3
     - 6,343 / 14,189 / 9,885
     - stopped at the final stage: the crossbar saw the clock 6.3 ps after slice 3 at FF against a credit of 5;
       the credit between partitions is now 10 ps, with the slices' 8 ps uncertainty counted (doc/budgets.rst)
   * - 5
     - 200 ps slew limit at the top, order credits 5 / 10 ps
     - 6,343 / 14,189 / 9,393 (48,954)
     - sign-off of every level failed ``constrained`` and ``equiv`` on the spare flops; all else that ran passed
   * - 6
     - spare flops on the register tree, 250 ps slew limit
     - 6,524 / 14,124 / 9,036 (49,256)
     - over the cell target
   * - 7
     - spare flops on the register tree, the library's slew limit alone
     - 6,524 / 14,124 / 8,660 (48,880)
     - the layout of release 1.3

The top's own registers drew 3.59 mW in run 4 against 2.89 mW in the reference run, with the same 1,415 flops.
Internal power was equal (2.69 mW), and so were the toggle rates and the clocks. The difference is the switching
power of the output nets of the fill input registers and the push registers: in the reference run a buffer stood
next to 866 of those 1,024 flops and drove the wire to the rotation muxes, and now each flop drives it. Register
and buffer power together on those nets fell from 3.25 to 3.03 mW, so the shift between groups is a saving.

What failed or was not checked
------------------------------

- The crossbar's tree fell on six or seven levels from one placement to the next (183 or 205 ps at SS), with no
  setting that tracked the change. The leaf setting holds it at six on the placements built here, not in general.
- No crosstalk analysis was run on the nets that no longer get noise buffering.
