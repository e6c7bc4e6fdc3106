First synthesis
===============

The first synthesis of the full RTL, with ``REUSE_DEPTH`` at its default of 4, counted the cells of
each level against the plan's estimates. Each level was then floorplanned, its flops swapped for
scan flops, stitched and placed, and timed at SS with ideal clocks, the 27 ps setup uncertainty and
the 5% derates.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized cells
     - registers and clock gates
     - WNS after placement
   * - ``osb_slice`` (each of four)
     - 18,000
     - 4,466 (4 SRAMs)
     - 2,452
     - +106.7 ps
   * - ``osb_xbar``
     - 22,000
     - 10,300
     - 4,135
     - +186.8 ps
   * - ``osb_top`` own logic
     - 12,000
     - 4,343
     - 1,380
     - +80.3 ps
   * - whole design
     - 106,000
     - 32,507 (16 SRAMs)
     -
     -

All 16 SRAMs survived synthesis, four in each slice; the flow stops a level that holds fewer than
its settings list.

The counts are 30% of the estimates. The plan's own count from the listed contents (about 11,000
cells a slice and 14,000 for the crossbar) was already 20 to 40% under them, and synthesis maps the
wide multiplexers of the reuse file, the fill buffer and the crossbar into fewer, larger cells than
that count assumed. The crossbar is mostly its 4,100 registers (input, realigned and broadcast
copies).

We took no step to reach a size. ``REUSE_DEPTH`` is set to the value in 4 to 6 that brings the total
nearest 106,000, which is 6 (see `reuse-depth-6`_), and the planned sizes in the specification are
corrected to the synthesized count.

Worst paths at placement were the slice's output registers to ``out_a`` against their 280 ps share
of the boundary budget, the crossbar's broadcast registers to the scan chain ends, and the top's
fill line counter. None failed.

.. _reuse-depth-6: reuse-depth-6.rst
