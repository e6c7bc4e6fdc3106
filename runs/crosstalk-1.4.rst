Crosstalk delay bound on release 1.3
====================================

Release 1.3 turned the router's noise cures off for the top's nets into and over the partitions
(runs/power-recovery.rst), and until now nothing analysed crosstalk on any level. We bounded the delay that
coupling can add to or take from every path, on the routed views of release 1.3, for each level and the flat
hierarchy at both grades. The bound covers delay only. Glitches on quiet nets (noise) are not analysed, here
or in sign-off.

How the bound is set
--------------------

Every level's final SPEF lists its coupling capacitors, each under both of its nets. Coupling is 41.9% of the
slice's net capacitance, 37.8% of the crossbar's and 34.0% of the top's. The timer reads each SPEF twice and
grounds the coupling capacitors with a factor: x2 for late arrivals (``read_spef -max``) and x0 for early ones
(``-min``). This is the usual worst case of an aggressor switching against the victim on late paths and with
it on early ones, applied to the clock nets as well as the data nets. Common-path credit removes the part of
the clock tree that launch and capture share. Each session at the bound has a twin at x1, the coupling as
extracted, and the report sets the two side by side.

The sessions time what sign-off times: setup at SS and hold at FF, in func and shift, with each level's own
constraints and the constraint variables of each grade's configuration. ``osb_top`` is timed with the
partitions' timing models, and the flat hierarchy as ``make flat-timing`` does, from the three netlists with
the partition SPEFs read under each instance path and the top's constraints. The timer is laypnr, because the
open timer of the flat timing cannot scale coupling above 1 (tools/README.rst, section Crosstalk bound).

Paths are sorted into classes by where they start and end. No path is in two classes, and a failing end that
no class holds would be reported as ``other``. None was.

======================  ================================================  =================================
class                   from                                              to
======================  ================================================  =================================
register to register    registers of the level                            registers of the same level
inputs                  input ports                                       the top's registers, outputs
outputs                 the top's registers                               output ports
into the partitions     the top's registers, input ports                  partition registers or pins
out of the partitions   partition registers or pins                       the top's registers, outputs
between the partitions  a partition                                       another partition
SRAM                    SRAM read ports                                   any register, SRAM or output
SRAM (write side)       anything                                          SRAM inputs
clock gating            anything                                          clock gate enables
======================  ================================================  =================================

At a partition level alone, "the top" is the partition itself. In the flat hierarchy, register to register
is reported for the top's registers, for each slice and for the crossbar. The two SRAM rows form one class.

Runs
----

Both runs read the views of release 1.3 and wrote only into our own build folder, at commit 7f45dfb of the
scripts::

   make crosstalk BUILD=/var/cache/osb-rel13-build SIGNOFF_WORK=build/scripts
   make crosstalk-data BUILD=/var/cache/osb-rel13-build SIGNOFF_WORK=build/scripts

The first is the bound. The second is the same bound on the data nets alone, with the clock nets kept as
extracted, to tell how much of a shift comes from the clock tree. Each grade takes 32 sessions, four at a time
on one thread each. ``make crosstalk`` took 167 s of wall time for both grades (77 s and 67 s of sessions), and
``make crosstalk-data`` 158 s. Both end in failure, as they must with the misses below.

Results
-------

Worst slack by class in func mode, in ps. The shift is the change of the class's worst slack, whose path at the
bound is not always the one at x1.

1,125 MHz
~~~~~~~~~

====================  ======================  =========  =========  =======  =========  =========  =======
view                  class                   setup x1   bound      shift    hold x1    bound      shift
====================  ======================  =========  =========  =======  =========  =========  =======
``osb_slice``         register to register    +262.7     +79.9      -182.8   +10.1      -9.1       -19.2
                      inputs                  +144.1     +76.4      -67.7    +7.5       -9.8       -17.3
                      outputs                 +70.7      +20.3      -50.4    +17.7      +9.0       -8.7
                      SRAM                    +187.7     +133.9     -53.8    +10.4      -11.9      -22.3
                      clock gating            +157.7     +107.6     -50.1    +99.0      +79.2      -19.8
``osb_xbar``          register to register    +367.0     +333.8     -33.2    +10.1      +0.5       -9.6
                      inputs                  +161.6     +89.8      -71.8    +9.9       -3.8       -13.7
                      outputs                 +118.5     +94.3      -24.2    +17.2      +9.5       -7.7
                      clock gating            +240.1     +229.2     -10.9    +115.3     +110.0     -5.3
``osb_top``, models   top's registers         +209.2     +204.0     -5.2     +10.4      +7.3       -3.1
                      inputs                  +101.0     +72.7      -28.3    +10.5      -5.3       -15.8
                      outputs                 +148.4     +113.4     -35.0    +44.1      +39.6      -4.5
                      into the partitions     +221.4     +159.4     -62.0    +18.3      +11.0      -7.3
                      out of the partitions   +181.6     +160.7     -20.9    +34.4      +29.4      -5.0
                      between the partitions  +441.6     +401.2     -40.4    +60.6      +50.8      -9.8
                      clock gating            +110.3     +83.7      -26.6    +85.1      +76.8      -8.3
flat hierarchy        top's registers         +209.2     +204.0     -5.2     +10.4      +7.3       -3.1
                      inside the slices       +262.7     +79.9      -182.8   +10.1      -9.1       -19.2
                      inside the crossbar     +367.1     +333.8     -33.3    +10.1      +0.5       -9.6
                      inputs                  +99.0      +70.9      -28.1    +7.7       -11.1      -18.8
                      outputs                 +130.8     +80.7      -50.1    +39.7      +23.9      -15.8
                      into the partitions     +219.3     +124.1     -95.2    +18.4      +1.9       -16.5
                      out of the partitions   +184.5     +107.2     -77.3    +32.4      +17.6      -14.8
                      between the partitions  +442.3     +338.2     -104.1   +60.9      +34.9      -26.0
                      SRAM                    +187.7     +133.9     -53.8    +10.4      -11.9      -22.3
                      clock gating            +108.3     +81.8      -26.5    +85.1      +71.0      -14.1
====================  ======================  =========  =========  =======  =========  =========  =======

1,250 MHz
~~~~~~~~~

====================  ======================  =========  =========  =======  =========  =========  =======
view                  class                   setup x1   bound      shift    hold x1    bound      shift
====================  ======================  =========  =========  =======  =========  =========  =======
``osb_slice``         register to register    +173.7     -9.1       -182.8   +10.1      -9.1       -19.2
                      inputs                  +144.1     +76.4      -67.7    +7.5       -9.8       -17.3
                      outputs                 +70.7      +20.3      -50.4    +17.7      +9.0       -8.7
                      SRAM                    +98.7      +44.9      -53.8    +10.4      -11.9      -22.3
                      clock gating            +157.7     +107.6     -50.1    +99.0      +79.2      -19.8
``osb_xbar``          register to register    +278.0     +244.8     -33.2    +10.1      +0.5       -9.6
                      inputs                  +161.6     +89.8      -71.8    +9.9       -3.8       -13.7
                      outputs                 +118.5     +94.3      -24.2    +17.2      +9.5       -7.7
                      clock gating            +240.1     +229.2     -10.9    +115.3     +110.0     -5.3
``osb_top``, models   top's registers         +120.2     +115.0     -5.2     +10.4      +7.3       -3.1
                      inputs                  +56.0      +27.7      -28.3    +10.5      -5.3       -15.8
                      outputs                 +103.4     +68.4      -35.0    +44.1      +39.6      -4.5
                      into the partitions     +132.4     +70.4      -62.0    +18.3      +11.0      -7.3
                      out of the partitions   +92.6      +71.7      -20.9    +34.4      +29.4      -5.0
                      between the partitions  +352.6     +312.2     -40.4    +60.6      +50.8      -9.8
                      clock gating            +65.3      +38.7      -26.6    +85.1      +76.8      -8.3
flat hierarchy        top's registers         +120.2     +115.0     -5.2     +10.4      +7.3       -3.1
                      inside the slices       +173.7     -9.1       -182.8   +10.1      -9.1       -19.2
                      inside the crossbar     +278.1     +244.8     -33.3    +10.1      +0.5       -9.6
                      inputs                  +54.0      +25.9      -28.1    +7.7       -11.1      -18.8
                      outputs                 +85.8      +35.7      -50.1    +39.7      +23.9      -15.8
                      into the partitions     +130.3     +35.1      -95.2    +18.4      +1.9       -16.5
                      out of the partitions   +95.6      +53.2      -42.4    +32.4      +17.6      -14.8
                      between the partitions  +353.3     +249.2     -104.1   +60.9      +34.9      -26.0
                      SRAM                    +98.7      +44.9      -53.8    +10.4      -11.9      -22.3
                      clock gating            +63.3      +36.8      -26.5    +85.1      +71.0      -14.1
====================  ======================  =========  =========  =======  =========  =========  =======

The only paths between the partitions run from the slices to the crossbar. In shift mode every hold figure
equals the func one above, and setup at the bound keeps at least +529.7 ps (1,125 MHz) and +440.7 ps
(1,250 MHz), on the top's crossings between its two clocks.

At x1 the flat hierarchy agrees with ``make flat-timing`` (setup +99.0 and +54.0 against +102 and +57, hold
+7.7 against +8). The levels alone read lower than sign-off on port paths (the slice +70.7 against +99.9 ps),
since the two timers pick and time the reference register of the port budgets differently. Only the shift
between the two runs of this check is judged here.

On the ECO'd top
----------------

The same bound on the release's views (the final ECO'd top of release 1.4 with the partitions of 1.3), run
with ``make crosstalk SIGNOFF_WORK=build/xt-eco`` in the clone of the release run (commit 2d7a171, 165 s of
wall time for both grades), and compared with the base's figures in the tables above. The partitions alone do
not change. The top and the flat hierarchy, func mode, every class that moved (setup at SS, hold at FF, in ps;
a miss in bold):

==================================  =========  ==============================  ====================================
view and class                      grade      setup x1 / bound (base's)       hold x1 / bound (base's)
==================================  =========  ==============================  ====================================
``osb_top``, top's registers        1,125 MHz  +208.5 / +176.8 (+204.0)        +10.4 / +7.2 (+7.3)
``osb_top``, top's registers        1,250 MHz  +119.5 / +87.8 (+115.0)         +10.4 / +7.2 (+7.3)
``osb_top``, inputs                 1,125 MHz  +100.7 / +72.8 (+72.7)          +10.5 / **-6.1** (-5.3), 19 ends
``osb_top``, inputs                 1,250 MHz  +55.7 / +27.8 (+27.7)           +10.5 / **-6.1** (-5.3), 19 ends
``osb_top``, outputs                1,125 MHz  +147.6 / +113.1 (+113.4)        +44.1 / +44.1 (+39.6)
``osb_top``, into the partitions    1,125 MHz  +107.3 / +50.3 (+159.4)         +18.3 / +11.0 (+11.0)
``osb_top``, into the partitions    1,250 MHz  +18.3 / **-38.7** (+70.4), 2    +18.3 / +11.0 (+11.0)
``osb_top``, out of the partitions  both       setup moved by 0.3 ps at most   +35.1 / +28.6 (+29.4)
``osb_top``, clock gating           both       setup moved by 0.3 ps at most   +80.5 / +76.1 (+76.8)
flat, top's registers               1,125 MHz  +208.5 / +176.8 (+204.0)        +10.4 / +7.2 (+7.3)
flat, inputs                        1,125 MHz  +99.3 / +66.8 (+70.9)           +8.5 / **-13.4** (-11.1), 315 ends
flat, inputs                        1,250 MHz  +54.3 / +21.8 (+25.9)           +8.5 / **-13.4** (-11.1), 315 ends
flat, outputs                       1,125 MHz  +136.9 / +76.1 (+80.7)          +40.9 / +21.9 (+23.9)
flat, into the partitions           1,125 MHz  +116.6 / **-3.3** (+124.1), 2   +18.4 / +1.9 (+1.9)
flat, into the partitions           1,250 MHz  +27.6 / **-92.3** (+35.1), 4    +18.4 / +1.9 (+1.9)
flat, out of the partitions         1,125 MHz  +179.8 / +103.1 (+107.2)        +33.3 / +15.3 (+17.6)
flat, clock gating                  1,125 MHz  +107.2 / +12.3 (+81.8)          +80.5 / +68.7 (+71.0)
flat, clock gating                  1,250 MHz  +18.2 / **-76.7** (+36.8), 16   +80.5 / +68.7 (+71.0)
==================================  =========  ==============================  ====================================

The counts after a miss are the ends below zero. The rows given at 1,125 MHz alone moved by the same amount at
1,250 MHz.

Every new setup miss is the ECO's push path into the slices: from the fill bank or reset-credit registers
through ``spare_g4_oa211_0`` and the push tree (``rebuffer7066``, ``rebuffer7086``) to ``u_slice3``'s fill
buffer entries and their clock gates. It crosses the top in long wires, 38.7 um from group 4 to
``rebuffer7066`` and 150 um on to the east slices, of which 41% and 32% is coupling, and the bound then shifts
the path by 120 ps in the flat hierarchy. The hold misses at the inputs grew, at the top from 6 to 19 ends and
from -5.3 to -6.1 ps, and in the flat hierarchy from 206 to 315 ends and from -11.1 to -13.4 ps, on scan and
fill inputs whose neighbours the change rerouted (worst ``scan_in[18]`` to ``u_fill.in_data[197]/SI`` in both).

An earlier run of this check, on the ECO'd layout before the five pair-end spares joined it, printed the top's
input hold at -6.2 ps on 22 ends, the push path at -38.3 ps at the top (1,250 MHz) and at -2.9 and -91.9 ps in
the flat hierarchy, and the flat clock gating at -76.4 ps. The table above replaces those figures.

These misses are listed, not fixed. Spacing or shielding the push tree's nets (``eco_spare_g4_oa211_0_Y``,
``net7045``, ``net7063``) is a metal-only fix that could join the ECO, but it was not tried. By reasoning alone
it would not close the 1,250 MHz misses: the bound shifts the path by 120 ps against 28 ps of extracted slack,
and spacing takes away only part of the coupling. The next base revision should
place a spare group with a strong AO or OA cell at the root of the slices' push tree, or register the drop
decision ahead of the push stage, so that a later change to the push does not stretch this path.

Nets with the most coupling
---------------------------

The 20 nets of each level with the largest share of coupling in their capacitance, among nets of 1 fF or more,
from the first run. The top's list is led by the nets from ``u_slice3``'s read outputs to the crossbar, 18 to
24 fF with three quarters coupled, and the 3,920 nets at partition pins carry 38.3% coupling, against 34.0% for
the whole top.

.. code-block:: text

   osb_slice
     coupling: 7228 nets, 7552.0 of 18039.5 fF coupled (41.9%)
     coupling: 217 clock nets, 273.1 of 1207.7 fF coupled (22.6%)
      share coupling_fF  total_fF  net              driver
      80.2%        8.11     10.11  net855           rebuffer855/Y
      78.7%        7.57      9.61  _00804_          u_reuse_a.g_entry[5].data[35]$_DFF_P_/QN
      77.5%        5.39      6.96  _04301_          _06309_/Y
      77.2%       14.20     18.39  _04486_          _06494_/Y
      77.0%       13.87     18.01  _04423_          _06431_/Y
      76.9%        4.33      5.63  _01868_          u_fill.g_entry[7].chunk[0]$_DFF_P_/QN
      76.9%       13.40     17.42  _04435_          _06443_/Y
      76.8%       13.61     17.73  _04408_          _06416_/Y
      76.5%       14.33     18.73  _04513_          _06521_/Y
      76.2%        2.07      2.71  _03555_          _05563_/Y
      76.0%        4.41      5.80  _04337_          _06345_/Y
      75.9%        4.34      5.72  _03733_          _05741_/Y
      75.7%        4.67      6.17  _04386_          _06394_/Y
      75.4%        3.71      4.92  _04305_          _06313_/Y
      75.2%       15.83     21.04  _04396_          _06404_/Y
      75.2%       11.07     14.72  _04294_          _06302_/Y
      75.1%        3.65      4.86  _03584_          _05592_/Y
      74.9%        4.39      5.86  _03620_          _05628_/Y
      74.8%        4.02      5.37  _04401_          _06409_/Y
      74.7%        8.95     11.98  _04430_          _06438_/Y

   osb_xbar
     coupling: 15210 nets, 13103.5 of 34634.6 fF coupled (37.8%)
     coupling: 143 clock nets, 55.4 of 695.5 fF coupled (8.0%)
      share coupling_fF  total_fF  net              driver
      74.1%        0.94      1.26  net1938          input1938/Y
      73.2%        0.88      1.21  _06877_          _12014_/Y
      72.3%        4.77      6.59  _01098_          b_slice_s5[2][73]$_DFF_P_/QN
      71.7%        2.13      2.98  _06426_          _11563_/Y
      71.6%        1.57      2.20  net2152          input2152/Y
      69.7%        4.15      5.96  net2301          input2301/Y
      69.6%        0.85      1.21  net2137          input2137/Y
      69.4%        1.85      2.66  _06222_          _11359_/Y
      68.6%        7.34     10.71  net4528          _13205_/Y
      68.4%        4.29      6.28  _01173_          b_slice_s5[3][20]$_DFF_P_/QN
      68.3%        9.50     13.92  net1357          rebuffer1357/Y
      68.0%        0.78      1.15  _06982_          _12119_/Y
      67.9%        1.25      1.84  _07116_          _12253_/Y
      67.8%        1.27      1.88  _01734_          a_aligned_s6[197]$_DFF_P_/QN
      67.5%        3.04      4.51  _06660_          _11797_/Y
      67.4%        8.65     12.84  net3295          rebuffer836/Y
      67.3%        4.76      7.08  _01097_          b_slice_s5[2][72]$_DFF_P_/QN
      67.0%        1.73      2.58  net1825          input1825/Y
      66.9%        5.58      8.35  net1728          input1728/Y
      66.6%        5.71      8.57  net1774          input1774/Y

   osb_top
     coupling: 12405 nets, 9770.6 of 28768.4 fF coupled (34.0%)
     coupling: 3920 nets at partition pins, 6994.2 of 18264.7 fF coupled (38.3%)
     coupling: 119 clock nets, 42.2 of 488.7 fF coupled (8.6%)
      share coupling_fF  total_fF  net              driver
      77.6%       18.66     24.06  _02378_          u_slice3/out_b[50], partition pin
      77.4%        0.80      1.03  arr_q0_b[161]    output4589/Y
      77.0%        7.36      9.55  net6809          rebuffer6829/Y, partition pin
      76.3%       14.35     18.80  _02293_          u_slice3/out_a[93], partition pin
      75.8%        4.59      6.05  _02659_          _05871_/Y
      75.3%       17.90     23.76  _02403_          u_slice3/out_b[75], partition pin
      75.1%        1.11      1.48  net4041          input4041/Y
      74.5%       18.07     24.27  net6658          load_slew6678/Y, partition pin
      74.4%        1.41      1.89  net3975          input3975/Y
      74.0%        0.81      1.09  arr_q2_a[74]     output5516/Y
      73.6%       13.29     18.05  _02306_          u_slice3/out_a[106], partition pin
      73.6%        0.78      1.06  arr_q0_a[75]     output4493/Y
      73.6%        5.13      6.97  scan_in[15]      scan_in[15]
      73.0%        0.82      1.12  arr_q0_b[175]    output4604/Y
      73.0%       15.85     21.72  _02404_          u_slice3/out_b[76], partition pin
      72.9%       16.97     23.28  _02420_          u_slice3/out_b[92], partition pin
      72.8%        5.52      7.58  net6817          rebuffer6837/Y, partition pin
      72.7%       15.54     21.38  _02231_          u_slice3/out_a[31], partition pin
      72.6%       17.59     24.22  net6513          load_slew6533/Y, partition pin
      71.7%        3.02      4.22  _03063_          _06275_/Y, partition pin


Misses at the bound
-------------------

The top's own nets into and over the partitions cause no miss. Every class into, out of and between the
partitions keeps positive slack at the bound at both grades, the least being +35.1 ps of setup and +1.9 ps of
hold into the partitions in the flat hierarchy. The misses lie in the slice and at the inputs, and only one
is a setup miss (at 1,250 MHz). Slack is in ps, and ends are the end points below zero:

================  ===================  ====================  ======  =====  ========================================
check             view                 class                 worst   ends   worst path
================  ===================  ====================  ======  =====  ========================================
setup, 1,250 MHz  ``osb_slice``        register to register  -9.1    1      ``a_select_s3[5]`` to ``out_a[92]/D``
hold              ``osb_slice``        SRAM                  -11.9   44     ``u_fill.g_entry[1].chunk[105]`` to ``u_sram_a_pong.u_macro/wd_in[105]``
hold              ``osb_slice``        inputs                -9.8    234    ``fill_chunk[9]`` to ``u_fill.g_entry[6].chunk[9]/D``
hold              ``osb_slice``        register to register  -9.1    4      ``u_reuse_a.g_entry[5].data[8]`` to ``u_reuse_a.g_entry[1].data[11]/SI``
hold              ``osb_xbar``         inputs                -3.8    2      ``scan_in[3]`` to ``b_half_s7[1][242]/SI``
hold              ``osb_top``, models  inputs                -5.3    6      ``scan_in[18]`` to ``u_fill.in_data[197]/SI``
setup, 1,250 MHz  flat hierarchy       inside the slices     -9.1    4      as in the slice, in each slice
hold              flat hierarchy       SRAM                  -11.9   176    as in the slice, in each slice
hold              flat hierarchy       inputs                -11.1   206    ``scan_in[18]`` to ``u_fill.in_data[197]/SI``
hold              flat hierarchy       inside the slices     -9.1    16     as in the slice, in each slice
================  ===================  ====================  ======  =====  ========================================

Every hold miss is at both grades and in both modes. Hold TNS at the bound is -832.0 ps in the slice, -5.3 ps
in the crossbar, -12.0 ps at the top and -1,439.1 ps in the flat hierarchy. We changed no constraint, layout or
limit. These are release 1.3's views. On the ECO'd top (section On the ECO'd top) the push path adds setup
misses into the partitions and at clock gates, and hold TNS at the bound is -21.8 ps at the top and -2,007.7 ps
in the flat hierarchy; setup TNS there is -4.0 ps at 1,125 MHz and -721.4 ps at 1,250 MHz.

Causes
------

**Hold: the clock nets.** With the clock nets kept as extracted (``make crosstalk-data``), the only hold miss
left is the slice's SRAM write data, at -2.9 ps on 4 ends of each slice. The inputs then keep +3.5 ps in the
slice, +5.6 ps in the crossbar, +7.0 ps at the top and +2.3 ps in the flat hierarchy. Much of each hold shift is
the launch branch losing its coupling while the capture branch doubles it, since the common-path credit covers
only the branches' shared trunk. The slice's clock nets are 22.6% coupling, against 8.0% in the crossbar and
8.6% at the top, and the roots of its gated branches the most::

   clock net clknet_0__03464_ (clkbuf_0__03464_/Y): 10.42 of 21.24 fF (49.1%)
   clock net clknet_0__03465_ (clkbuf_0__03465_/Y): 9.60 of 20.53 fF (46.7%)
   clock net clknet_0__03466_ (clkbuf_0__03466_/Y): 9.04 of 22.07 fF (41.0%)
   clock net clknet_0__03475_ (clkbuf_0__03475_/Y): 8.30 of 16.21 fF (51.2%)
   clock net clknet_0__03461_ (clkbuf_0__03461_/Y): 7.39 of 21.40 fF (34.5%)

**Setup at 1,250 MHz: the slice's read select.** The path runs from a select register through the select
fan-out and a mux gate to an output register, over five data nets of 60 to 75% coupling: ``_02920_``
(``a_select_s3[5]/QN``), ``net408``, ``net410`` (40 loads), ``_04430_`` (``_06438_/Y``, an OA332x1) and
``_04432_`` (``_06440_/Y``). At the bound (``crosstalk_1250/osb_slice.func.SS.bound.rpt``)::

   Fanout    Cap   Slew  Delay   Time   Description
        3   14.1   69.1   91.1  332.5 v a_select_s3[5]$_DFF_P_/QN (SDFHx3_ASAP7_75t_SL)
        3   33.9  226.8  103.9  436.4 ^ rebuffer408/Y (INVx2_ASAP7_75t_L)
       40   50.7  133.3   97.6  534.0 v rebuffer410/Y (INVx8_ASAP7_75t_L)
        1   22.7  214.5  181.1  715.1 v _06438_/Y (OA332x1_ASAP7_75t_L)
        1   35.2  272.7  173.3  888.4 ^ _06440_/Y (NAND2x2_ASAP7_75t_L)
                  291.9   40.5  928.8 ^ out_a[92]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
                                -9.1   slack (VIOLATED)

Reported alone at x1 in a scratch session, the same path has +207.9 ps, with 13.8 and 20.5 fF on the two
gate outputs. With the clock nets as extracted it keeps +12.8 ps, so the data nets make most of the shift. Many
``out_a`` and ``out_b`` mux nets of the slice look alike: ``_04486_``, ``_04423_``, ``_04435_``, ``_04408_`` and
``_04513_`` in the list above carry 13 to 16 fF of coupling each.

Fixes
-----

Metal-only, in a metal ECO of the slice:

- Reroute the roots of the slice's gated clock branches (the five nets above first) with wider spacing or a
  shield. The run with the clock nets as extracted bounds what this can gain: it clears every hold miss but the
  SRAM write data, and the crossbar's and the top's.
- Space ``_04430_`` and ``_04432_`` in the slice, the victims of the setup miss. In a scratch trial, a copy of
  the slice's SPEF with every coupling capacitor at these two nets halved (a stand-in for spacing, not an
  extraction) moved the path to +115.2 ps at the bound. The next register path of the slice was then at +15.7 ps
  (``a_select_s3[0]`` to ``out_a[58]``), so its mux nets would be next.

Needing cells, for the next base revision:

- Hold cells at the SRAM write inputs of the slice, which miss by 2.9 ps even with the clock nets as extracted,
  or a hold margin in the slice's repair that covers the bound.
- A stronger cell for ``_06438_`` (OA332x1) and a split of the select fan-out behind ``rebuffer410``, for the
  1,250 MHz grade.

Not covered
-----------

- Glitches: a quiet net pulled by its neighbours (noise) is not analysed. The bound covers delay only.
- Timing windows: the bound assumes every neighbour of a net switches at the worst moment, which overstates
  the shift wherever they cannot.
- The SPEF is the flow's final extraction, not sign-off's own, and the SRAMs are timed by their typical-only
  Liberty with the 10% derate, so SRAM figures are estimates.

Self-test
---------

``make crosstalk-selftest BUILD=/var/cache/osb-rel13-build SIGNOFF_WORK=build/scripts`` runs the check on
links to these views with one file spoiled, and passes only when each run fails and names its cause. With the
scripts of the runs above it passed in 42 s (the first lines of each case)::

   cut: 6 passed, 9 failed
     FAIL coupling osb_slice: build/scripts/crosstalk_selftest/cut/osb_slice/6_final.spef: 3217 nets whose capacitors do not add up to their total, first _00006_ (line 14412): 0.625 of 0.772 fF
     FAIL bound osb_slice func SS: no class moved, so the coupling factors did not reach the timer
   short: 2 passed, 9 failed
     FAIL coupling osb_slice: build/scripts/crosstalk_selftest/short/osb_slice/6_final.spef: net _04634_ has no *END
     FAIL session osb_slice.func.SS.extracted: the timer did not finish (exit 1), see build/scripts/crosstalk_selftest/short/out/osb_slice.func.SS.extracted.log
   missing: 9 passed, 7 failed
     FAIL view osb_xbar: missing build/scripts/crosstalk_selftest/missing/osb_xbar/6_final.v
   crosstalk selftest: each bad set of views fails and names its cause

With the coupling capacitors cut, the bound equals the extracted timing and fails as such. With the SPEF cut
short, the timer stopped (``[ERROR STA-1670] ... syntax error at the end of the file``). With the crossbar's
netlist missing, the slice was still timed before the check failed.
