REUSE_DEPTH 6
=============

With six reuse entries per operand the sequencer also offers the 3x3 tile order. Each entry adds
one 128-bit register per operand to every slice with its clock gate and a wider read multiplexer.

.. list-table::
   :header-rows: 1

   * - level
     - cells at depth 4
     - cells at depth 6
     - WNS at depth 6
   * - ``osb_slice``
     - 4,466
     - 5,013
     - +50.7 ps
   * - ``osb_xbar``
     - 10,300
     - 10,300
     - +186.8 ps
   * - ``osb_top`` own logic
     - 4,343
     - 4,523
     - +162.5 ps
   * - whole design
     - 32,507
     - 34,875
     -

One entry moves the whole design by about 1,200 cells, so no depth in the allowed range comes near
106,000, and 6 is the nearest. The specification's size table now gives these counts.

The slice's worst path is still its output register to ``out_a``: 229 ps of clock-to-output,
inverter and port buffer against the 280 ps that the budget leaves the slice. We have not yet
compared that path with its depth-4 version to find where the 56 ps went. The die grew from
95.1 x 86.4 um to 99.9 x 86.4 um, and the top from 304.6 x 203.9 um to 314.2 x 210.3 um
(1.49:1). Utilization as the plan defines it is 54.3% in the slice and 51.2% in the crossbar at
placement (52% and 50% at the floorplan).
