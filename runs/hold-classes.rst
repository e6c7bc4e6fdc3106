Hold repair at the frozen outline
=================================

The first full pass (runs/full-pass.rst) signed off with about 20,000 hold buffers and delay cells in the
placed design, more than a quarter of its 70,754 placed cells. We counted them by the endpoint that each one
serves (``make hold-classes``, ``scripts/timing/hold_classes.tcl``) and fixed the large classes at their causes,
at the frozen outlines and with the RTL unchanged.

Classes before
--------------

.. code-block:: text

   hold cells: osb_slice 3602 in all   sram 159, input 402, scan 2593, output 332, internal 116
   hold cells: osb_xbar 3792 in all    sram 0, input 1058, scan 652, output 2028, internal 54
   hold cells: osb_top 1766 in all     sram 0, input 1692, scan 53, output 3, internal 18

With four slices that is 19,966 cells. A scan link in the slice read:

.. code-block:: text

    99.6  ^ u_fill.g_entry[6].chunk[115]$_DFF_P_/CLK
   128.6  v u_fill.g_entry[6].chunk[115]$_DFF_P_/QN
   148.1  v hold2215/Y (HB2xp67_ASAP7_75t_L)
          v u_fill.g_entry[0].chunk[115]$_DFF_P_/SI    capture clock 121.2, hold 6.1, uncertainty 8

Causes and fixes
----------------

- **Scan links (slice 2,593, crossbar 652).** The chains ran in bands by location, so nearly every link joined
  two flops behind different clock gates, whose branches reach the flops up to 25 ps apart. The stitch now runs
  through the flops of one gate before it moves to the next gate's. A first version swept each gate's flops in
  rows across the whole crossbar, which stretched its chain links to 48.8 mm and raised its power from
  16.5 to 17.8 mW, enough to put the top's VSS drop at 2.02% (``fail drop/VSS: 2.0221 % (at most 2), 14.2 mV at
  u_xbar``). Each group is now swept in upright strips of width sqrt(3A/n), which keeps the links at 6.75 mm in the
  crossbar and 8.2 mm in the slice.
- **Array outputs (crossbar 2,028).** The crossbar held ``arr_*`` for 30 ps after its mean edge. These outputs
  feed only the top's array ports, whose own check carries the hold uncertainty, so the crossbar now holds them for
  the 15 ps by which the top's registers may follow its clock.
- **Partition inputs (slice 402, crossbar 1,058).** The inputs assumed data could change at the mean edge. They
  now assume 15 ps, the 30 ps that every sending register holds less 15 ps between the levels' clocks, which the
  top's flow now holds on the routed top (doc/budgets.rst). A first try at 10 ps between the levels and a 20 ps
  credit left the crossbar's clock pin 10.3 ps late at SS on the routed top, so both moved to 15 ps.
- **Repair that padded ends with slack to spare.** With the two changes above the top's hold repair after global
  routing stalled on a few fill-select ends and padded 1,085 array outputs whose slack at FF was 22 to 44 ps, over
  the 10 ps margin. The router's option that pads only the ends that miss the margin (tools/pnr_hooks.tcl) is now
  passed to every hold repair.

Two classes stay, each set by a budget that we keep:

- **The top's fill inputs (1,153).** ``fill_data`` has a minimum input delay of 0, the specification's limit. The
  port counts from the mean register arrival, 200 ps down the top's tree at FF, and the 5% early and late derate on
  that tree opens about 40 ps between the reference and the capturing register that no common-path credit removes.
  Every bit needs about 50 ps of delay.
- **The crossbar's slice inputs (1,006).** Each input reaches its register through a 10 ps port buffer. The
  15 ps credit does not cover the 8 ps uncertainty, the 10 ps repair margin, the 5.5 ps hold time and the clock
  derate between reference and register, so most inputs still take one delay cell. In the flat timing no path
  across a partition edge has less than 30 ps of hold slack at FF, because each level carries its own
  uncertainty and margin.

The SRAM inputs (slice 69 after, 159 before) are a small class, so the macro clock was not scheduled ahead of the
register tree.

Other changes in these runs
---------------------------

- The outlines are fixed in each level's settings and no longer follow the synthesized area.
- The slice's pins moved to M4 alone, so none stands beside the M6 where the top's straps end at the slice edge.
  The top's ECO stage again runs slew, capacitance and fanout repair with the full hold margin. In the final run
  it added 95 hold buffers, rerouted 190 nets and left no violation (``route: 0 violations after the ECO route``).
- The clock-tree aim now counts from the clock port to the registers' mean. The arrival at the port's first loads,
  which the aim counted from before, moved by 25 ps between two placements whose registers moved by 5 ps.

Before and after
----------------

Hold cells and placed cells come from ``make hold-classes``, cell area from the final stage, the rest from
sign-off and ``make flat-timing``, ``make skew`` on the routed hierarchy. The first column is the build of commit
a5de4ac, whose sign-off figures runs/signoff.csv held before this run.

.. list-table::
   :header-rows: 1

   * - figure
     - a5de4ac
     - this run
   * - hold cells, slice / crossbar / top
     - 3,602 / 3,792 / 1,766
     - 526 / 1,228 / 1,205
   * - hold cells, whole design
     - 19,966
     - 4,537
   * - placed cells, slice / crossbar / top
     - 9,742 / 17,937 / 13,849
     - 6,460 / 15,407 / 13,096
   * - placed cells, whole design
     - 70,754
     - 54,343
   * - cell area (um2), slice / crossbar / top
     - 1,685.8 / 2,621.8 / 1,552.4
     - 1,471.4 / 2,430.4 / 1,504.4
   * - workload power (mW), slice / crossbar / top
     - 20.6 / 16.5 / 109.5
     - 20.2 / 15.9 / 106.9
   * - setup slack (ps), slice / crossbar / top
     - +76 / +155 / +117
     - +104 / +152 / +82
   * - hold slack (ps), slice / crossbar / top
     - +8.5 / +9.2 / +9.1
     - +7.6 / +9.8 / +8.0
   * - flat setup / hold (ps)
     - +88 / +9
     - +70 / +6
   * - skew across partitions (ps)
     - 23.6
     - 21.9
   * - top IR drop, worse rail
     - 1.88%
     - 1.81%
   * - idle ratio
     - 1.59%
     - 1.82%

The top's worst setup path is now ``fill_layout`` to ``u_fill.in_select[2]`` (+82 ps at SS), an L2 input whose
budget is 445 ps late and 0 ps early. It carries 93 ps of hold padding for the early side, since the L2 inputs
stay padded as described above. The full pass's worst top path was not kept, so the two were not compared.

Sign-off
--------

Each level was signed off with ``--record``, which wrote runs/signoff.csv, and again with ``--release``, which
compared every figure with it and allows nothing open:

.. code-block:: text

   SIGNOFF PASS osb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     drop/VDD 0.226 % (at most 1), drop/VSS 0.15243 % (at most 1); setup +0.104 ns, hold +0.0076 ns
   SIGNOFF PASS osb_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     drop/VDD 0.27914 % (at most 1), drop/VSS 0.30314 % (at most 1); setup +0.152 ns, hold +0.0098 ns
   SIGNOFF PASS osb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     drop/VDD 1.7594 % (at most 2), drop/VSS 1.8067 % (at most 2), 12.6 mV at u_xbar
     setup +0.0815 ns, hold +0.0080 ns, power 106.89 mW, die_area_um2 66087 (goal at most 66088)

``make own-checks`` then passed every check on the routed hierarchy (flat timing 12 of 12, skew 6 of 6, channels,
latency, idle ratio 1.82%, scan flush 23 of 23, reset check 122 of 122, floorplan rules and utilization).

Not done
--------

No run moved the SRAM clock ahead of the register tree. The hold split at the partition boundaries still pads
both sides of the slice-to-crossbar paths. A finer split would need the flat timing to drive the repair.
