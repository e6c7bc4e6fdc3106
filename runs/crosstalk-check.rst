Crosstalk bound as a check
==========================

The crosstalk delay bound of runs/crosstalk-1.4.rst times every level and the flat hierarchy with the
coupling capacitance doubled on late paths and removed on early ones. ``make crosstalk`` now judges it as an
own check, and ``make own-checks`` runs it.

Rule
----

Every path class must keep 0 ps of slack or more at the bound. This is judged for ``osb_slice``, ``osb_xbar``,
``osb_top`` with the partitions' timing models and the flat hierarchy, in func and shift mode, setup at SS and
hold at FF, at 1,125 and 1,250 MHz. The classes are those of runs/crosstalk-1.4.rst, and a failing path that
no class holds is reported and judged as ``other``. The timing as extracted (x1) is printed beside the bound
but not judged, since sign-off and ``make flat-timing`` judge it.

A class below zero fails unless the list of accepted misses holds it and its slack is no worse than the listed
figure. Such a class is printed as ``ACCEPTED``. A listed class that now keeps zero or more is printed as
``CLEARED``, so that its line can be removed, and does not fail.

The run fails, whatever the slack, on any of these:

- a view whose netlist, SPEF or partition timing models are missing, or a top netlist without four slices and
  the crossbar
- a SPEF without coupling capacitors, or whose capacitors do not add up to the net totals
- a session that does not finish, a loaded net without parasitics, a register without a clock edge or an ideal
  clock
- a class of the view without a constrained path
- a class line, coverage line or worst slack that does not parse, for example a slack of ``-inf``, a class
  that the view does not report or a line of the other check
- a bound that moves no class
- a missing list of accepted misses, a list without its header line, and a line of it that does not parse
- settings other than the check's: part of the views, a stage other than ``6_final``, other coupling factors,
  the clock nets as extracted, or another least slack than 0 ps

``make crosstalk-data`` keeps the clock nets as extracted, so it never passes. It is judged without the list,
and every class below zero is printed as a miss.

Accepted misses
---------------

``scripts/timing/crosstalk_misses.txt`` lists a class that three different, well-founded attempts left below
zero. Its first line names the columns, and each further line holds one class at one grade, mode and check:

=========  ==================================================================================
column     content
=========  ==================================================================================
grade      1125 or 1250
view       ``osb_slice``, ``osb_xbar``, ``osb_top`` or ``flat``
mode       ``func`` or ``shift``
check      ``setup`` (at SS) or ``hold`` (at FF)
class      a class that the view reports, as in the summary (``sram``, ``inputs``, ...)
figure_ps  the worst slack at the bound that is accepted, below 0, in ps to 0.1 ps
reason     what limits the class, to the end of the line
=========  ==================================================================================

Lines beginning with ``#`` are ignored. A class listed twice fails. The list is empty, so every miss of the
runs below fails ``make crosstalk`` and with it ``make own-checks``.

Summary
-------

Each grade's run writes ``summary.csv`` into its work folder, and ``make crosstalk`` gathers both grades in
``$(SIGNOFF_WORK)/crosstalk.csv`` (``build/scripts/crosstalk.csv`` by default). One row holds a class of a
view, mode and check:

===========  ========================================================================================
column       content
===========  ========================================================================================
grade        1125 or 1250
view         as in the list of accepted misses
mode         ``func`` or ``shift``
check        ``setup`` (SS) or ``hold`` (FF)
class        the path class
x1_ps        worst slack as extracted, empty if that session failed
bound_ps     worst slack at the bound
shift_ps     bound less x1
ends         end points below 0 ps at the bound
listed_ps    the figure of the list, if the class is listed
verdict      ``pass``, ``miss`` (below zero, not listed), ``accepted``, ``worse`` (below its listed
             figure) or ``cleared`` (listed, but no longer below zero)
===========  ========================================================================================

Two summaries are set side by side by class with::

   make crosstalk-table CROSSTALK_BEFORE=runs/crosstalk-1.4.csv CROSSTALK_AFTER=build/scripts/crosstalk.csv \
     CROSSTALK_NAMES="1.4 1.5"

which prints one rst table for each grade, with the misses in bold. The script behind it,
``scripts/timing/crosstalk_table.py``, can also keep one mode (``--mode func``), the classes that moved by at
least some ps (``--moved 0.1``) or the classes below zero in either run (``--misses``).

``runs/crosstalk-1.4.csv`` is a generated file. It is ``crosstalk.csv`` of the run on release 1.4 below,
copied unchanged.

Runs
----

Both runs were made at commit 6ac2976 of the scripts and wrote only below our own build folder:

- release 1.4: a checkout of its tag commit (cd63fe3) built with ``make final eco``, whose release folder holds
  the ECO'd top, read with ``make crosstalk CROSSTALK_BUILD=<checkout>/build/release SIGNOFF_WORK=build/xt14``
  (164 s of wall time, 68 s and 74 s of sessions)
- the current base: ``make -j2 final`` at commit 08ca36d, then ``make crosstalk`` (157 s, 72 s and 64 s of
  sessions). This is the base as built from ``rtl/``, with release 1.4's drop folded in, not a release.

Both fail, as they must with an empty list: release 1.4 with 17 failures at 1,125 MHz and 21 at 1,250 MHz, the
base with 16 and 18. The figures of release 1.4 equal those of runs/crosstalk-1.4.rst, section On the ECO'd
top, in every class listed there. The classes below zero in either run, func mode, slack in ps, as printed by::

   scripts/timing/crosstalk_table.py runs/crosstalk-1.4.csv build/scripts/crosstalk.csv --names 1.4 base \
     --misses --mode func

1,125 MHz
~~~~~~~~~

=============  ===============  ====  =====  ======  =========  =======  ==========  ======
view           class            mode  check  x1 1.4  bound 1.4  x1 base  bound base  moved
=============  ===============  ====  =====  ======  =========  =======  ==========  ======
``osb_slice``  inside           func  hold   +10.1   **-9.1**   +10.1    **-9.1**    +0.0
``osb_slice``  inputs           func  hold   +7.5    **-9.8**   +7.5     **-9.8**    +0.0
``osb_slice``  sram             func  hold   +10.4   **-11.9**  +10.4    **-11.9**   +0.0
``osb_xbar``   inputs           func  hold   +9.9    **-3.8**   +9.9     **-3.8**    +0.0
``osb_top``    inputs           func  hold   +10.5   **-6.1**   +9.5     **-2.2**    +3.9
flat           into_partitions  func  setup  +116.6  **-3.3**   +209.4   +124.8      +128.1
flat           inputs           func  hold   +8.5    **-13.4**  +6.9     **-5.1**    +8.3
flat           inside_slices    func  hold   +10.1   **-9.1**   +10.1    **-9.1**    +0.0
flat           sram             func  hold   +10.4   **-11.9**  +10.4    **-11.9**   +0.0
=============  ===============  ====  =====  ======  =========  =======  ==========  ======

1,250 MHz
~~~~~~~~~

=============  ===============  ====  =====  ======  =========  =======  ==========  ======
view           class            mode  check  x1 1.4  bound 1.4  x1 base  bound base  moved
=============  ===============  ====  =====  ======  =========  =======  ==========  ======
``osb_slice``  inside           func  setup  +173.7  **-9.1**   +173.7   **-9.1**    +0.0
``osb_slice``  inside           func  hold   +10.1   **-9.1**   +10.1    **-9.1**    +0.0
``osb_slice``  inputs           func  hold   +7.5    **-9.8**   +7.5     **-9.8**    +0.0
``osb_slice``  sram             func  hold   +10.4   **-11.9**  +10.4    **-11.9**   +0.0
``osb_xbar``   inputs           func  hold   +9.9    **-3.8**   +9.9     **-3.8**    +0.0
``osb_top``    into_partitions  func  setup  +18.3   **-38.7**  +120.4   +67.4       +106.1
``osb_top``    inputs           func  hold   +10.5   **-6.1**   +9.5     **-2.2**    +3.9
flat           into_partitions  func  setup  +27.6   **-92.3**  +120.4   +35.8       +128.1
flat           inside_slices    func  setup  +173.7  **-9.1**   +173.7   **-9.1**    +0.0
flat           clock_gating     func  setup  +18.2   **-76.7**  +61.6    +29.9       +106.6
flat           inputs           func  hold   +8.5    **-13.4**  +6.9     **-5.1**    +8.3
flat           inside_slices    func  hold   +10.1   **-9.1**   +10.1    **-9.1**    +0.0
flat           sram             func  hold   +10.4   **-11.9**  +10.4    **-11.9**   +0.0
=============  ===============  ====  =====  ======  =========  =======  ==========  ======

In shift mode every hold figure equals the func one, and no setup class is below zero.

The push path of the ECO'd top is gone in the base, whose top is built from ``rtl/``: the flat hierarchy's
setup into the partitions is at +124.8 and +35.8 ps and its clock gating at +29.9 ps (1,250 MHz). The input
hold misses at the top and in the flat hierarchy are smaller, -2.2 ps on 14 ends and -5.1 ps on 115 ends
(worst ``fill_data[256]`` to ``u_fill.in_data[256]/D``). The partitions are unchanged, and so are their
misses: the slice's hold of its own registers, inputs and SRAM write data, its read select at 1,250 MHz, and the
crossbar's scan input hold.

Self-test
---------

``make crosstalk-selftest`` runs the check on the slice alone (and the crossbar in one case), each run on links
to the views with one thing spoiled, and passes only when each run fails and names its cause. Beside the three
bad sets of views of runs/crosstalk-1.4.rst, it now has:

===========  =====================================================================  ======================================
case         what is spoiled                                                        failure seen
===========  =====================================================================  ======================================
no_class     the timer's output without the clock gating class                      ``no constrained path in class
                                                                                    clock_gating``
unparsed     the SRAM class's slack turned into ``-inf``                            ``unparsed class line 'class hold
                                                                                    sram -inf ...'``
misses       least slack 100000 ps, an empty list: every class is a miss            ``not listed``, on all 20 classes
listed       least slack at the best class, every miss listed at its own figure     none but the settings, 19 accepted,
                                                                                    1 cleared
worse        as listed, one miss left out and another held to 1 ps better           exactly these two: ``not listed``
                                                                                    and ``worse than its listed``
===========  =====================================================================  ======================================

The least slack of the last three is the one setting that makes every class a miss whatever the views, so
these cases need no spoiled layout. The figures of the lists are taken from the first of them. At commit
55fa71d the self-test passed in 136 s on the base's views. From its output::

   worse: 5 passed, 3 failed
     FAIL setup osb_slice func SS bound: inside 79.9 ps, not listed, 0 ends below 0, worst a_select_s3[5]$_DFF_P_/QN -> out_a[92]$_DFF_P_/D
     FAIL hold osb_slice func FF bound: sram -11.9 ps, worse than its listed -10.9 ps, 44 ends below 0, worst u_fill.g_entry[1].chunk[105]$_DFF_P_/QN -> u_sram_a_pong.u_macro/wd_in[105]
     CLEARED setup osb_slice shift SS bound: sram 9244.9 ps, at or above 9244.9 ps, so its entry (9243.9 ps) can go
   crosstalk selftest: each bad set of views fails and names its cause

With the comparison against the listed figure taken out of the check, the self-test failed on the worse case.

Not covered
-----------

- The ends of a class count the end points below 0 ps, also in runs with another least slack.
- The list is checked for form at both grades, but each grade's run compares only its own lines.
- A listed figure is compared to 0.1 ps, as the timer's slack is printed, so a class at -0.04 ps reads
  ``-0.0`` and passes.
