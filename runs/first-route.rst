First route and partition sign-off
==================================

The first pass took every level from placement through the clock tree, global and detailed routing, the ECO
stage and GDS (``make final``, 3 min 15 s from scratch on four threads a run). Both partitions were then signed
off with ``signoff run signoff/NAME.toml``.

Clock trees
-----------

Each partition's tree is built to an insertion delay stated in its settings (``flow/osb_slice.tcl``,
``flow/osb_xbar.tcl``), and the stage stops if it lands more than 15 ps away. The top's tree was built with the
routed partitions' timing models loaded, so the tree builder reached each partition clock pin earlier by that
partition's own insertion delay. No delay had to be inserted by hand.

.. list-table::
   :header-rows: 1

   * - level
     - insertion SS / FF (ps)
     - register spread SS / FF (ps)
     - partition registers against the top's, SS / FF (ps)
   * - ``osb_slice``
     - 175.2 / 97.2
     - 17.6 / 15.8
     - +0.3 to +3.7 / -7.9 to -2.6
   * - ``osb_xbar``
     - 194.6 / 111.2
     - 7.1 / 6.2
     - +10.3 / +3.0
   * - ``osb_top``
     - 376.9 / 226.8
     - 12.2 / 10.1
     -

Slack through the stages
------------------------

Setup WNS and worst hold in ps, from the flow's own timing (extracted after detailed routing). TNS was 0 at every
step.

.. list-table::
   :header-rows: 1

   * - level
     - after tree SS / FF
     - after global route SS / FF
     - after detailed route SS / FF
     - overflow, router DRC
   * - ``osb_slice``
     - 4.0, 19.3 / 148.4, 10.0
     - 37.7, 22.0 / 152.2, 10.1
     - 39.4, 22.2 / 166.8, 9.1
     - 0, 0
   * - ``osb_xbar``
     - 97.4, 26.9 / 199.7, 9.8
     - 95.7, 25.2 / 199.3, 10.0
     - 100.0, 23.9 / 201.6, 8.3
     - 0, 0
   * - ``osb_top``
     - 9.5, 30.6 / 203.1, 11.1
     - 56.3, 28.6 / 226.5, 10.0
     - 68.5, 23.8 / 234.5, 7.8
     - 0, 0

Two floorplan fixes decided this pass. The slice's SRAMs were first placed off the 0.048 um M4 pitch, and
1,068 SRAM pins had no access point; on the pitch, and with slice pins three tracks apart, the top's detailed
route fell from 602 s with 4 shorts at the slice edge to 26 s with none. The top's global route first failed
with 22,336 tracks of overflow at the crossbar's north edge, because the 2,049 port buffers were placed far from
their pins; each ``arr_`` buffer now stands under its own pin in the port band, and the overflow is 0.

Hold repair added about 2,300 cells to the slice and 1,500 to the crossbar, mostly on inputs whose budget has a
minimum delay of 0. The ECO stage lifted the worst hold at FF to 10.1 ps at every level.

Partition sign-off
------------------

.. code-block:: text

   SIGNOFF PASS osb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS osb_xbar: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``osb_slice``
     - ``osb_xbar``
   * - setup slack, worst mode and corner
     - +68.8 ps
     - +125.4 ps
   * - hold slack, worst mode and corner
     - +9.5 ps
     - +9.8 ps
   * - clock latency, skew
     - 193 ps, 19.6 ps
     - 209 ps, 7.2 ps
   * - placed cells, cell area
     - 9,420, 1,654 um2
     - 16,036, 2,428 um2
   * - workload power (SRAMs)
     - 20.5 mW (15.6 mW)
     - 15.7 mW
   * - static IR drop
     - 0.19%
     - 0.25%
   * - mutants caught, all / control
     - 90% / 90%
     - 93% / 70%
   * - line and branch coverage
     - 100% / 100%
     - 100% / 100%

The record check was not applicable because these runs wrote ``runs/signoff.csv`` with ``--record``.
