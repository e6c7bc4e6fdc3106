Runs
====

One row per run that decided something. Slack is at SS with ideal clocks until the clock tree is
built, then setup at SS and hold at FF with extracted parasitics; sign-off rows give the worst mode
and corner. Overflow and DRC columns stay empty until global and detailed routing run.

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
   * - `first-route`_
     - osb_slice
     - detailed route
     - +39.4
     - 0
     - +9.1
     - 0
     - 0
     - 9,420
     - 1,654
   * - `first-route`_
     - osb_xbar
     - detailed route
     - +100.0
     - 0
     - +8.3
     - 0
     - 0
     - 16,036
     - 2,428
   * - `first-route`_
     - osb_top
     - detailed route
     - +68.5
     - 0
     - +7.8
     - 0
     - 0
     - 16,631
     - 1,724
   * - `full-pass`_
     - osb_slice
     - sign-off
     - +79.1
     - 0
     - +9.6
     - 0
     - 0
     - 9,759
     - 1,686
   * - `full-pass`_
     - osb_xbar
     - sign-off
     - +154.6
     - 0
     - +9.6
     - 0
     - 0
     - 17,671
     - 2,606
   * - `full-pass`_
     - osb_top
     - sign-off
     - +117.1
     - 0
     - +9.1
     - 0
     - 0
     - 13,849
     - 1,552
   * - `hold-classes`_ (row sweeps)
     - osb_top
     - sign-off, ir failed (2.02%)
     - +117.3
     - 0
     - +10.0
     - 0
     - 0
     - 13,333
     - 1,522
   * - `hold-classes`_
     - osb_slice
     - sign-off
     - +103.8
     - 0
     - +7.6
     - 0
     - 0
     - 6,460
     - 1,471
   * - `hold-classes`_
     - osb_xbar
     - sign-off
     - +151.9
     - 0
     - +9.8
     - 0
     - 0
     - 15,407
     - 2,430
   * - `hold-classes`_
     - osb_top
     - sign-off
     - +81.5
     - 0
     - +8.0
     - 0
     - 0
     - 13,096
     - 1,504
   * - `grade-1250`_ (released layout at 800 ps)
     - osb_slice_1250
     - timing only
     - +77.9
     - 0
     - +7.6
     -
     -
     - 6,460
     - 1,471
   * - `grade-1250`_ (released layout at 800 ps)
     - osb_xbar_1250
     - timing only
     - +151.9
     - 0
     - +9.8
     -
     -
     - 15,407
     - 2,430
   * - `grade-1250`_ (released layout at 800 ps)
     - osb_top_1250
     - timing only
     - +36.5
     - 0
     - +8.0
     -
     -
     - 13,096
     - 1,504
   * - `grade-1250`_
     - osb_slice
     - sign-off
     - +98.5
     - 0
     - +6.7
     - 0
     - 0
     - 6,484
     - 1,472
   * - `grade-1250`_
     - osb_xbar
     - sign-off
     - +154.6
     - 0
     - +9.5
     - 0
     - 0
     - 15,491
     - 2,438
   * - `grade-1250`_
     - osb_top
     - sign-off
     - +128.1
     - 0
     - +9.9
     - 0
     - 0
     - 13,002
     - 1,515
   * - `grade-1250`_
     - osb_slice_1250
     - sign-off
     - +98.5
     - 0
     - +6.7
     - 0
     - 0
     - 6,484
     - 1,472
   * - `grade-1250`_
     - osb_xbar_1250
     - sign-off
     - +154.6
     - 0
     - +9.5
     - 0
     - 0
     - 15,491
     - 2,438
   * - `grade-1250`_
     - osb_top_1250
     - sign-off
     - +83.1
     - 0
     - +9.9
     - 0
     - 0
     - 13,002
     - 1,515
   * - `eco-1.2`_ (clock gate on a leaf net, no ECO constraint)
     - osb_top_1250
     - ECO route
     - +80.1
     - 0
     - -161.4
     - 0
     - 0
     -
     -
   * - `eco-1.2`_ (clock gate two levels up, ahb_hwdata[2] unbuffered)
     - osb_top_1250
     - sign-off, electrical failed
     - +82.9
     - 0
     - +9.9
     - 0
     - 0
     - 13,142
     - 1,534
   * - `eco-1.2`_
     - osb_top
     - sign-off
     - +127.9
     - 0
     - +9.9
     - 0
     - 0
     - 13,142
     - 1,534
   * - `eco-1.2`_
     - osb_top_1250
     - sign-off
     - +82.9
     - 0
     - +9.9
     - 0
     - 0
     - 13,142
     - 1,534
   * - `power-baseline`_ (release 1.2 by cell group)
     - whole design
     - final
     -
     -
     -
     -
     -
     - 54,569
     -
   * - `power-recovery`_ (release 1.3, record run)
     - osb_slice
     - sign-off
     - +99.9
     - 0
     - +4.7
     - 0
     - 0
     - 6,524
     - 1,498
   * - `power-recovery`_ (release 1.3, record run)
     - osb_xbar
     - sign-off
     - +145.3
     - 0
     - +9.0
     - 0
     - 0
     - 14,124
     - 2,085
   * - `power-recovery`_ (release 1.3, record run)
     - osb_top
     - sign-off
     - +105.6
     - 0
     - +10.0
     - 0
     - 0
     - 8,660
     - 1,251
   * - `power-recovery`_ (release 1.3, record run)
     - osb_slice_1250
     - sign-off
     - +99.9
     - 0
     - +4.7
     - 0
     - 0
     - 6,524
     - 1,498
   * - `power-recovery`_ (release 1.3, record run)
     - osb_xbar_1250
     - sign-off
     - +145.3
     - 0
     - +9.0
     - 0
     - 0
     - 14,124
     - 2,085
   * - `power-recovery`_ (release 1.3, record run)
     - osb_top_1250
     - sign-off
     - +60.6
     - 0
     - +10.0
     - 0
     - 0
     - 8,660
     - 1,251
   * - `crosstalk-1.4`_ (release 1.3 views, coupling x2 late and x0 early)
     - flat hierarchy
     - crosstalk bound
     - +70.9
     - 0
     - -11.9
     -
     -
     -
     -
   * - `crosstalk-1.4`_ (release 1.3 views, coupling x2 late and x0 early)
     - flat hierarchy, 1,250 MHz
     - crosstalk bound
     - -9.1
     - -36.4
     - -11.9
     -
     -
     -
     -
   * - `eco-1.4`_ (gate on ``pop_next`` into ``rebuffer7062``)
     - osb_top, 1,250 MHz
     - ECO route (flow timing)
     - -154.5
     - -504.8
     - +28.2
     -
     - 0
     -
     -
   * - `eco-1.4`_ (AO21 on the blocked term into ``rebuffer7065``, ``7066``)
     - osb_top, 1,250 MHz
     - ECO route (flow timing)
     - -5.4
     - -8.4
     - +28.2
     -
     - 0
     -
     -
   * - `eco-1.4`_ (OA211x2 into the slices' tree alone)
     - osb_top, 1,250 MHz
     - ECO route (flow timing)
     - +18.7
     - 0
     - +28.2
     -
     - 0
     -
     -
   * - `eco-1.4`_ (final, with the pair end of a dropped last line)
     - osb_top, 1,250 MHz
     - ECO route (flow timing)
     - +18.3
     - 0
     - +28.2
     -
     - 0
     - 8,660
     - 1,251.1
   * - `eco-1.4`_ (final, sign-off record)
     - osb_top, 1,125 MHz
     - sign-off
     - +105.3
     - 0
     - +10.0
     -
     - 0
     - 8,660
     - 1,251.1
   * - `eco-1.4`_ (final, sign-off record)
     - osb_top, 1,250 MHz
     - sign-off
     - +16.3
     - 0
     - +10.0
     -
     - 0
     - 8,660
     - 1,251.1
   * - `crosstalk-1.4`_ (release 1.4 views in the release run, coupling x2 late and x0 early)
     - flat hierarchy, 1,125 MHz
     - crosstalk bound
     - -3.3
     - -4.0
     - -13.4
     -
     -
     -
     -
   * - `crosstalk-1.4`_ (release 1.4 views in the release run, coupling x2 late and x0 early)
     - flat hierarchy, 1,250 MHz
     - crosstalk bound
     - -92.3
     - -721.4
     - -13.4
     -
     -
     -
     -
   * - `spares-1.5`_ (spare rule of release 1.4, commit 08ca36d)
     - osb_top, 1,250 MHz
     - sign-off slack and routing
     - +65.9
     - 0
     - +9.6
     -
     - 0
     - 8,729
     -
   * - `spares-1.5`_ (spare rule of release 1.5)
     - osb_top, 1,250 MHz
     - sign-off slack and routing
     - +55.2
     - 0
     - +9.7
     -
     - 0
     - 8,647
     -
   * - `slice-read-select`_ (A select copies, final flow)
     - osb_slice
     - final views
     - +83.5
     - 0
     - +10.1
     -
     - 0
     - 6,714
     - 1,514.1
   * - `slice-read-select`_ (coupling x2 late and x0 early)
     - osb_slice, 1,250 MHz
     - crosstalk bound
     - +54.4
     - 0
     - -14.2
     -
     -
     -
     -
   * - `clock-ndr`_ (clock nets spaced by class, hold margins by class in repair)
     - flat hierarchy, 1,125 MHz
     - crosstalk bound
     - +71.3
     - 0
     - -27.4
     -
     - 0
     - 49,807
     -
   * - `clock-ndr`_ (clock nets spaced by class, hold margins by class in repair)
     - flat hierarchy, 1,250 MHz
     - crosstalk bound
     - +9.8
     - 0
     - -27.4
     -
     - 0
     - 49,807
     -
   * - `push-register`_ (kept push registered, ``fill_valid`` without a delay cell)
     - osb_top, 1,250 MHz
     - route
     - +61.8
     - 0
     - +10.4
     -
     - 0
     - 8,662
     -
   * - `push-register`_ (coupling x2 late and x0 early)
     - flat hierarchy, 1,125 MHz
     - crosstalk bound
     - +71.6
     - 0
     - -11.9
     -
     -
     -
     -
   * - `push-register`_ (coupling x2 late and x0 early)
     - flat hierarchy, 1,250 MHz
     - crosstalk bound
     - -9.1
     - -36.4
     - -11.9
     -
     -
     -
     -
   * - `integration-1.5`_ (int2: merged, margins 14/4/9)
     - osb_top, 1,250 MHz
     - final views
     - +46.5
     - 0
     - +10.1
     -
     - 0
     - 8,748
     - 1,220.3
   * - `integration-1.5`_ (E3: setup kept by hold repair, release settings)
     - osb_slice, 1,250 MHz
     - final views
     - +73.5
     - 0
     - +10.4
     -
     - 0
     - 6,779
     - 1,499.8
   * - `integration-1.5`_ (E3: setup kept by hold repair, release settings)
     - osb_top, 1,250 MHz
     - final views
     - +67.6
     - 0
     - +10.2
     -
     - 0
     - 8,656
     - 1,213.3
   * - `integration-1.5`_ (E3, coupling x2 late and x0 early)
     - flat hierarchy, 1,250 MHz
     - crosstalk bound
     - +28.7
     - 0
     - -11.0
     -
     -
     - 49,786
     -
   * - record run of release 1.5 (commit a1501e2)
     - osb_top_1250
     - sign-off, all but drc, lvs, gatesim, coverage, mutants
     - +72.4
     - 0
     - +10.3
     -
     - 0
     - 8,656
     - 1,251.4
   * - `release-1.5`_ (clean checkout of commit 3c9a6ea, one pass)
     - osb_top
     - sign-off, every check, ``--release``
     - +121.4
     - 0
     - +10.3
     -
     - 0
     - 8,656
     - 1,251.4
   * - `release-1.5`_ (clean checkout of commit 3c9a6ea, one pass)
     - osb_top_1250
     - sign-off, every check, ``--release``
     - +72.4
     - 0
     - +10.3
     -
     - 0
     - 8,656
     - 1,251.4
   * - `release-1.5.1`_ (first build, count on the pop path)
     - osb_top
     - final, flow figures at 800 ps
     - +47.6
     - 0
     - +10.6
     - 0
     - 0
     - 8,773
     -
   * - `release-1.5.1`_ (commit 5ab4a6a)
     - osb_top
     - final, flow figures at 800 ps
     - +56.6
     - 0
     - +10.3
     - 0
     - 0
     - 8,698
     -
   * - `release-1.5.1`_ (record run, new bench)
     - osb_top
     - sign-off, every check, ``--record``
     - +100.1
     - 0
     - +10.2
     -
     - 0
     - 8,698
     - 1,274.7
   * - `release-1.5.1`_ (record run, new bench)
     - osb_top_1250
     - sign-off, every check, ``--record``
     - +55.1
     - 0
     - +10.2
     -
     - 0
     - 8,698
     - 1,274.7
   * - `release-1.5.2`_ (first layout)
     - osb_top
     - final, flow figures at 800 ps
     - +61.1
     - 0
     - +10.2
     - 0
     - 0
     - 9,056
     -
   * - `release-1.5.2`_ (inputs 12 ps over the hold margin)
     - osb_top
     - final, flow figures at 800 ps
     - +60.6
     - 0
     - +10.2
     - 0
     - 0
     - 8,968
     -
   * - `release-1.5.2`_ (record run)
     - osb_top
     - sign-off, every check, ``--record``
     - +105.2
     - 0
     - +10.1
     -
     - 0
     - 8,968
     - 1,296.4
   * - `release-1.5.2`_ (record run)
     - osb_top_1250
     - sign-off, every check, ``--record``
     - +60.2
     - 0
     - +10.1
     -
     - 0
     - 8,968
     - 1,296.4

Cells and area are those of synthesis up to placement, and of the placed cells (no fill, decap or taps) from
routing on; from release 1.3 on, the cells leave the spare cells aside and the area (sign-off's cell area)
includes them. At the top they include the five partition instances,
whose area is their outline.

.. _first-synthesis: first-synthesis.rst
.. _reuse-depth-6: reuse-depth-6.rst
.. _first-route: first-route.rst
.. _full-pass: full-pass.rst
.. _hold-classes: hold-classes.rst
.. _grade-1250: grade-1250.rst
.. _eco-1.2: eco-1.2.rst
.. _power-baseline: power-baseline.rst
.. _power-recovery: power-recovery.rst
.. _crosstalk-1.4: crosstalk-1.4.rst
.. _eco-1.4: eco-1.4.rst
.. _spares-1.5: spares-1.5.rst
.. _slice-read-select: slice-read-select.rst
.. _clock-ndr: clock-ndr.rst
.. _release-1.5: release-1.5.rst
.. _push-register: push-register.rst
.. _integration-1.5: integration-1.5.rst
.. _release-1.5.1: release-1.5.1.rst
.. _release-1.5.2: release-1.5.2.rst
