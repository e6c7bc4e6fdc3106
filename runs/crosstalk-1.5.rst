Crosstalk bound of release 1.5
==============================

The coupling delay bound of runs/crosstalk-1.4.rst, now an own check (runs/crosstalk-check.rst), on the final
views of release 1.5 against those of release 1.4. The bound covers delay only. It assumes that every neighbour
switches at the worst moment, doubling the coupling capacitance on late paths and removing it on early ones,
clock nets included. Glitches on quiet nets are not analysed, here or in sign-off.

Runs
----

Release 1.4's figures are runs/crosstalk-1.4.csv, from ``make crosstalk`` on the views of commit cd63fe3 built
with ``make final eco``. Release 1.5's are runs/crosstalk-1.5.csv, from ``make own-checks`` on the development
build of commit a1501e2, whose final DEFs the release run rebuilt (doc/release.rst, section Release 1.5). The
tables below are the output of::

   make crosstalk-table CROSSTALK_BEFORE=runs/crosstalk-1.4.csv CROSSTALK_AFTER=runs/crosstalk-1.5.csv \
     CROSSTALK_NAMES="1.4 1.5"

cut to the classes that miss in either release (the table script's ``--misses``). Slack in ps, a miss in bold;
``moved`` is the bound of 1.5 less that of 1.4. Every other class keeps zero or more at the bound in both.

How each class was closed
-------------------------

- The push into the slices and its clock gates (flat setup at 1,250 MHz from -92.3 and -76.7 to +93.9 and
  +85.6 ps): the kept push is registered an edge ahead (runs/push-register.rst).
- The slice's register class at 1,250 MHz (setup from -9.1 to +72.0 ps): four copies of each A read select
  (runs/slice-read-select.rst).
- The slice's SRAM write data (hold from -11.9 to +0.5 ps) and the crossbar's inputs (hold from -3.8 to
  +3.2 ps): clock nets spaced by their place in the tree, and 11 ps of margin on the write data in hold repair
  alone (runs/clock-ndr.rst, runs/integration-1.5.rst).
- Five hold classes stay below zero after three or more attempts and are listed in
  ``scripts/timing/crosstalk_misses.txt``: the slice's register class and inputs, the top's inputs, and the flat
  inputs and slices' register class. The check passes with them listed and fails if any gets worse.

The top's nets at partition pins, 38.1% coupling with the read outputs of the slices to the crossbar the worst,
cause no miss after the rebuild. In the flat hierarchy the bound keeps +254.9 ps of setup at 1,250 MHz and
+35.3 ps of hold between the partitions, and +67.8 ps and +26.3 ps out of them.

Misses in either release
------------------------

1,125 MHz
~~~~~~~~~

=============  ===============  =====  =====  ======  =========  ======  =========  ======
view           class            mode   check  x1 1.4  bound 1.4  x1 1.5  bound 1.5  moved
=============  ===============  =====  =====  ======  =========  ======  =========  ======
``osb_slice``  inside           func   hold   +10.1   **-9.1**   +10.1   **-2.0**   +7.1
``osb_slice``  inputs           func   hold   +7.5    **-9.8**   +10.7   **-4.8**   +5.0
``osb_slice``  sram             func   hold   +10.4   **-11.9**  +23.6   +0.5       +12.4
``osb_slice``  inside           shift  hold   +10.1   **-9.1**   +10.1   **-2.0**   +7.1
``osb_slice``  inputs           shift  hold   +7.5    **-9.8**   +10.7   **-4.8**   +5.0
``osb_slice``  sram             shift  hold   +10.4   **-11.9**  +23.6   +6.2       +18.1
``osb_xbar``   inputs           func   hold   +9.9    **-3.8**   +10.3   +3.2       +7.0
``osb_xbar``   inputs           shift  hold   +9.9    **-3.8**   +10.3   +3.2       +7.0
``osb_top``    inputs           func   hold   +10.5   **-6.1**   +19.7   **-1.4**   +4.7
``osb_top``    inputs           shift  hold   +10.5   **-6.1**   +19.7   **-1.4**   +4.7
flat           into_partitions  func   setup  +116.6  **-3.3**   +229.5  +182.9     +186.2
flat           inputs           func   hold   +8.5    **-13.4**  +14.0   **-11.0**  +2.4
flat           inside_slices    func   hold   +10.1   **-9.1**   +10.1   **-2.0**   +7.1
flat           sram             func   hold   +10.4   **-11.9**  +23.6   +0.5       +12.4
flat           inputs           shift  hold   +8.5    **-13.4**  +14.0   **-11.0**  +2.4
flat           inside_slices    shift  hold   +10.1   **-9.1**   +10.1   **-2.0**   +7.1
flat           sram             shift  hold   +10.4   **-11.9**  +23.6   +6.2       +18.1
=============  ===============  =====  =====  ======  =========  ======  =========  ======

1,250 MHz
~~~~~~~~~

=============  ===============  =====  =====  ======  =========  ======  =========  ======
view           class            mode   check  x1 1.4  bound 1.4  x1 1.5  bound 1.5  moved
=============  ===============  =====  =====  ======  =========  ======  =========  ======
``osb_slice``  inside           func   setup  +173.7  **-9.1**   +161.0  +72.0      +81.1
``osb_slice``  inside           func   hold   +10.1   **-9.1**   +10.1   **-2.0**   +7.1
``osb_slice``  inputs           func   hold   +7.5    **-9.8**   +10.7   **-4.8**   +5.0
``osb_slice``  sram             func   hold   +10.4   **-11.9**  +23.6   +0.5       +12.4
``osb_slice``  inside           shift  hold   +10.1   **-9.1**   +10.1   **-2.0**   +7.1
``osb_slice``  inputs           shift  hold   +7.5    **-9.8**   +10.7   **-4.8**   +5.0
``osb_slice``  sram             shift  hold   +10.4   **-11.9**  +23.6   +6.2       +18.1
``osb_xbar``   inputs           func   hold   +9.9    **-3.8**   +10.3   +3.2       +7.0
``osb_xbar``   inputs           shift  hold   +9.9    **-3.8**   +10.3   +3.2       +7.0
``osb_top``    into_partitions  func   setup  +18.3   **-38.7**  +143.7  +113.9     +152.6
``osb_top``    inputs           func   hold   +10.5   **-6.1**   +19.7   **-1.4**   +4.7
``osb_top``    inputs           shift  hold   +10.5   **-6.1**   +19.7   **-1.4**   +4.7
flat           into_partitions  func   setup  +27.6   **-92.3**  +140.5  +93.9      +186.2
flat           inside_slices    func   setup  +173.7  **-9.1**   +161.0  +72.0      +81.1
flat           clock_gating     func   setup  +18.2   **-76.7**  +101.8  +85.6      +162.3
flat           inputs           func   hold   +8.5    **-13.4**  +14.0   **-11.0**  +2.4
flat           inside_slices    func   hold   +10.1   **-9.1**   +10.1   **-2.0**   +7.1
flat           sram             func   hold   +10.4   **-11.9**  +23.6   +0.5       +12.4
flat           inputs           shift  hold   +8.5    **-13.4**  +14.0   **-11.0**  +2.4
flat           inside_slices    shift  hold   +10.1   **-9.1**   +10.1   **-2.0**   +7.1
flat           sram             shift  hold   +10.4   **-11.9**  +23.6   +6.2       +18.1
=============  ===============  =====  =====  ======  =========  ======  =========  ======

