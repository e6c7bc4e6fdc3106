First full pass
===============

This pass took every level to GDS with the final flow and ran sign-off on each, partitions first, then the
project's own checks on the routed hierarchy. It decided four fixes before the top could pass.

What sign-off found at the top
------------------------------

The first whole run of ``osb_top`` failed two checks:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: fill_valid

The unread inputs are ``HTRANS[0]`` and the reserved write-data bits above ``CTRL``; they are now listed with their
reason. ``fill_valid`` had no buffer of its own: ``buffer_ports`` left it to repair, and a later stage folded
repair's buffer into the clock-gate enable logic. After repair every signal port now keeps its buffer, and a port
with none gets one.

Our channel script then failed the 35 um band between slices 1 and 3, which held no logic. Those two slices now
stand 11.9 um apart, and the rest of the band lies at the die's north and south edges. That change moved the top's
routing: its detailed route left one short on M7 beside slice 0's east edge, which a second router call closed.
The ECO stage then added a slew buffer on ``fill_chunk[119]`` into slice 0, and its new wire reached the slice pin
beside the slice's VSS strap on M6:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M6: 1 in routing/violations.txt: VSS and net9423 at 101.191 141.904 um

Three further router calls did not close it, nor did taking the marker's signal wire first (that left a short on
M7 instead). The route after the main stage was clean and met timing, so the top's ECO now pads only hold ends
under 5 ps and does no slew repair. It touched no net, and the final report lists no slew, load or fanout
violation. The same pass also found chain 19 ending on a synchronizer's first stage (sign-off's crossings check),
because the stitch moved only the last flop of a chain aside; it now moves the last flop that is no first stage to
the end.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``osb_slice``
     - ``osb_xbar``
     - ``osb_top``
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, worst mode and corner
     - +79.1 ps
     - +154.6 ps
     - +117.1 ps
   * - hold slack, worst mode and corner
     - +9.6 ps
     - +9.6 ps
     - +9.1 ps
   * - workload power (SRAMs)
     - 20.6 mW (15.6 mW)
     - 16.5 mW
     - 109.5 mW, of which 99.0 mW are the five partitions' own figures
   * - static IR drop
     - 0.19%
     - 0.28%
     - 1.88%
   * - placed cells
     - 9,759
     - 17,671
     - 13,849
   * - utilization (own measure, placed)
     - 54.4%
     - 51.2%
     - 5.0% of the top's free area
   * - SLVT share of cells
     - 0.9%
     - 0.2%
     - 0.1%

The last lines of the three runs:

.. code-block:: text

   SIGNOFF PASS osb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS osb_xbar: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS osb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check was not applicable because the runs wrote ``runs/signoff.csv`` with ``--record``. At the top,
sign-off added each partition's own workload power to every copy, so the top's drop of 1.88% carries the whole
load. It adds to the slice's 0.19% for 2.07% and to the crossbar's 0.28% for 2.16%, both under the 3% limit.

Own checks on the routed hierarchy (``make own-checks``):

.. code-block:: text

   flat timing   func SS setup +88 ps, hold +23 ps; func FF setup +258 ps, hold +9 ps
                 shift SS setup +489 ps, hold +23 ps; shift FF setup +672 ps, hold +9 ps   12 passed, 0 failed
   skew          skew_partitions_ps 23.6, limit 100                                      4 passed, 0 failed
   channels      channel_max_um 11.99, limit 12 (edge gaps up to 12.86 um, not judged)  3 passed, 0 failed
   scan flush    20 chains, 983/983/981 per slice, 1,033 per crossbar chain,
                 446/446/444/54 at the top                                               23 passed, 0 failed
   reset check   six control outputs and every partition and SRAM control known after
                 reset, RTL and netlist                                                  122 passed, 0 failed
   latency       read_latency 8 on the RTL and on the final netlist                      2 passed, 0 failed
   idle ratio    idle_ratio_pct 1.59 (idle 0.89 mW over full load 56.2 mW, TT,
                 standard cells only, extracted parasitics)                              5 passed, 0 failed

The SRAM paths rest on the macro's typical-only Liberty with a 10% derate, so slack through them is an estimate.

Rebuild from a clean checkout
-----------------------------

``make signoff`` on a fresh clone of commit a5de4ac rebuilt every level to GDS, ran sign-off on each and then the
own checks, in 39 min 26 s on this machine, and exited 0. The record check, which compares each run's main figures
with ``runs/signoff.csv``, passed at every level:

.. code-block:: text

   SIGNOFF PASS osb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS osb_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS osb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks passed
