Runs
====

One row per run that decided something. Slack is at SS with ideal clocks until the clock tree is
built. Overflow and DRC columns stay empty until global and detailed routing run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `first-synthesis`_ (REUSE_DEPTH 4)
     - osb_slice
     - placement
     - +106.7
     - 0
     -
     -
     -
     - 4,466
     - 6,437
   * - `first-synthesis`_ (REUSE_DEPTH 4)
     - osb_xbar
     - placement
     - +186.8
     - 0
     -
     -
     -
     - 10,300
     - 1,686
   * - `first-synthesis`_ (REUSE_DEPTH 4)
     - osb_top
     - placement
     - +80.3
     - 0
     -
     -
     -
     - 4,348
     - 29,819
   * - `reuse-depth-6`_
     - osb_slice
     - placement
     - +50.7
     - 0
     -
     -
     -
     - 5,013
     - 6,610
   * - `reuse-depth-6`_
     - osb_xbar
     - placement
     - +186.8
     - 0
     -
     -
     -
     - 10,300
     - 1,686
   * - `reuse-depth-6`_
     - osb_top
     - placement
     - +162.5
     - 0
     -
     -
     -
     - 4,528
     - 30,715

Cells and area are those of synthesis. At the top they include the five partition instances,
whose area is their outline.

.. _first-synthesis: first-synthesis.rst
.. _reuse-depth-6: reuse-depth-6.rst
