Standard-cell power by cell group, release 1.2
==============================================

Release 1.2 draws 53.3 mW of standard-cell power at full load at 1,125 MHz and 59.2 mW at 1,250 MHz, with the
SRAMs left out. This record splits that figure by cell group and level and counts the placed cells by the same groups,
so that recovery on the next build can start where the power is and be measured with the same command.

How it was measured
-------------------

The groups are defined once, in ``scripts/timing/cell_groups.tcl``, by leaf instance name and master. A cell
that the flow inserts is known by its name prefix whatever its master. Every other cell comes from synthesis
and is sorted by its master.

=====================  ==================================================================================
group                  cells
=====================  ==================================================================================
clock tree             ``clkbuf*``, ``clkinv*``, ``clkload*``, ``cts*``
registers              flops (``DFF*``, ``SDF*``), latches (``DHL*``, ``DLL*``), reset synchronizers among them
clock gates            ``ICG*`` masters
logic                  the rest from synthesis, the 39 ``eco*`` cells of the top's ECO included
hold cells             ``hold*``
setup and slew repair  ``rebuffer*``, ``load_slew*``, ``split*``, ``wire*``, ``max_cap*``, ``max_length*``, ``remap*``
port buffers           ``input<N>``, ``output<N>``, ``port_buffer_*``
spare cells            ``spare_*`` (none in this build)
fill and tap           ``FILLER*``, ``DECAP*``, ``TAPCELL*`` masters
=====================  ==================================================================================

The idle-ratio task of ``scripts/workload.sh`` now writes these tables beside its figures. In each window's sta
session (flat netlist, TT, extracted parasitics, activity from the netlist simulation) every leaf cell's power
is summed by level and group. The groups must add up to the session's sequential, combinational and clock power
within 0.01%, and the SRAMs to its macro power, or the task fails. The placed cells come from each level's
final DEF in openroad, and every group but fill and tap must hold exactly the cells of that level in the flat
netlist. The run printed, for each grade:

.. code-block:: text

   PASS power groups busy: groups add up to the session's 53.314 mW of standard cells
   PASS power groups idle: groups add up to the session's 0.958 mW of standard cells
   PASS placed cells osb_top: 13142 cells, each group as in the netlist
   PASS placed cells osb_slice: 6488 cells, each group as in the netlist
   PASS placed cells osb_xbar: 15491 cells, each group as in the netlist

The build is the release 1.2 build folder at commit 253da41, read through a folder of links whose ``osb_top``
points at the ECO'd top (``osb_top_eco``), with the sources of this repository, which hold release 1.2's RTL and
testbench:

.. code-block:: text

   make power-groups BUILD=/var/cache/osb-build/power-baseline/views SIGNOFF_WORK=/var/cache/osb-build/power-baseline THREADS=4

The existing figures came out as released: 53.314 / 0.958 mW and an idle ratio of 1.80% at 1,125 MHz,
59.224 / 1.041 mW and 1.76% at 1,250 MHz. An earlier run of the task on the same build gave the same power
tables. Fill, decap and tap cells are not in the netlists and the libraries read have no model of them, so they
carry no power here. Spare cells do not exist yet, and both rows are left out of the power tables below.

Power at full load
------------------

One slice is ``u_slice0``. The four slices differ by at most 0.05 mW.

1,125 MHz, busy window (mW):

=====================  ======  =========  ===========  ========  ======  ======
group                     top  one slice  four slices  crossbar   whole   share
=====================  ======  =========  ===========  ========  ======  ======
clock tree              1.182      0.621        2.484     2.544   6.211   11.6%
registers               2.873      1.963        7.844    10.414  21.131   39.6%
clock gates             0.022      0.023        0.090     0.006   0.119    0.2%
logic                   0.755      1.768        7.056     2.705  10.517   19.7%
hold cells              0.278      0.162        0.645     0.279   1.202    2.3%
setup and slew repair   3.711      0.459        1.839     0.679   6.229   11.7%
port buffers            3.825      0.561        2.211     1.870   7.906   14.8%
standard cells         12.647      5.557       22.169    18.498  53.314  100.0%
=====================  ======  =========  ===========  ========  ======  ======

1,250 MHz, busy window (mW):

=====================  ======  =========  ===========  ========  ======  ======
group                     top  one slice  four slices  crossbar   whole   share
=====================  ======  =========  ===========  ========  ======  ======
clock tree              1.310      0.690        2.760     2.829   6.900   11.7%
registers               3.186      2.179        8.706    11.580  23.472   39.6%
clock gates             0.025      0.025        0.100     0.007   0.132    0.2%
logic                   0.838      1.963        7.835     3.008  11.681   19.7%
hold cells              0.309      0.180        0.716     0.310   1.335    2.3%
setup and slew repair   4.121      0.510        2.042     0.755   6.917   11.7%
port buffers            4.252      0.624        2.456     2.079   8.787   14.8%
standard cells         14.041      6.171       24.616    20.567  59.224  100.0%
=====================  ======  =========  ===========  ========  ======  ======

Inserted cells by name prefix, 1,125 MHz, busy window (mW). Prefixes with no cells are left out.

=========  =====  ===========  ========  =====  =====
prefix       top  four slices  crossbar  whole  cells
=========  =====  ===========  ========  =====  =====
output     3.467        1.105     1.196  5.768  5,195
rebuffer   1.769        1.835     0.679  4.282  4,132
load_slew  1.942        0.000     0.000  1.942  2,489
input      0.358        1.106     0.674  2.138  2,154
hold       0.278        0.645     0.279  1.202  4,875
remap      0.000        0.004     0.000  0.004     31
clkbuf     1.182        2.484     2.544  6.211    981
=========  =====  ===========  ========  =====  =====

Power when idle
---------------

1,125 MHz, idle window (mW):

=====================  =====  =========  ===========  ========  =====  ======
group                    top  one slice  four slices  crossbar  whole   share
=====================  =====  =========  ===========  ========  =====  ======
clock tree             0.405      0.001        0.004     0.001  0.409   42.7%
registers              0.420      0.016        0.062     0.013  0.495   51.7%
clock gates            0.003      0.000        0.000     0.000  0.003    0.3%
logic                  0.004      0.002        0.009     0.004  0.017    1.7%
hold cells             0.001      0.000        0.001     0.001  0.002    0.3%
setup and slew repair  0.012      0.001        0.004     0.001  0.017    1.8%
port buffers           0.005      0.001        0.003     0.006  0.015    1.5%
standard cells         0.850      0.021        0.083     0.025  0.958  100.0%
=====================  =====  =========  ===========  ========  =====  ======

1,250 MHz, idle window (mW):

=====================  =====  =========  ===========  ========  =====  ======
group                    top  one slice  four slices  crossbar  whole   share
=====================  =====  =========  ===========  ========  =====  ======
clock tree             0.446      0.001        0.004     0.001  0.451   43.3%
registers              0.461      0.016        0.062     0.013  0.537   51.5%
clock gates            0.003      0.000        0.000     0.000  0.003    0.3%
logic                  0.004      0.002        0.009     0.004  0.017    1.6%
hold cells             0.001      0.000        0.001     0.001  0.002    0.2%
setup and slew repair  0.012      0.001        0.004     0.001  0.017    1.6%
port buffers           0.005      0.001        0.003     0.006  0.015    1.4%
standard cells         0.933      0.021        0.083     0.025  1.041  100.0%
=====================  =====  =========  ===========  ========  =====  ======

Leakage of all standard cells is 0.110 mW in the busy window and 0.135 mW in the idle one at both grades.

Placed cells
------------

The slice is placed once and used four times. Area is in um2 over the whole design.

=====================  ======  =====  ===========  ========  =======  ========
group                     top  slice  four slices  crossbar    whole      area
=====================  ======  =====  ===========  ========  =======  ========
clock tree                105    183          732       144      981     180.0
registers               1,415  2,947       11,788     4,132   17,335   6,320.1
clock gates                 8     25          100         3      111      29.2
logic                   3,172  1,986        7,944     6,150   17,266   1,766.9
hold cells              1,137    609        2,436     1,302    4,875     346.6
setup and slew repair   4,648    333        1,332       672    6,652     574.0
port buffers            2,657    401        1,604     3,088    7,349     642.9
spare cells                 0      0            0         0        0       0.0
standard cells         13,142  6,484       25,936    15,491   54,569   9,859.7
fill and tap           86,825  9,053       36,212    17,328  140,365  27,506.2
SRAMs                       0      4           16         0       16  22,471.7
=====================  ======  =====  ===========  ========  =======  ========

Repair cells by prefix and master. No ``split``, ``wire``, ``max_cap`` or ``max_length`` cells were placed.

===================  =====  =====  ===========  ========  =====  =====
prefix and master      top  slice  four slices  crossbar  whole   area
===================  =====  =====  ===========  ========  =====  =====
load_slew BUFx2      1,983      0            0         0  1,983  144.6
load_slew BUFx3        292      0            0         0    292   25.5
load_slew BUFx5        110      0            0         0    110   12.8
load_slew BUFx4-12f    104      0            0         0    104   18.0
rebuffer BUFx2       1,801     35          140       148  2,089  152.3
rebuffer BUFx3         195     31          124        14    333   29.1
rebuffer BUFx4-6f      105     62          248        87    440   53.9
rebuffer BUFx8-16f      31     66          264        72    367   82.8
rebuffer INV*            0    138          552       351    903   52.1
remap                   27      1            4         0     31    2.9
hold HB1xp67           205    338        1,352       329  1,886  110.0
hold HB2xp67           121    173          692       825  1,638  119.4
hold HB3xp67           502     37          148        98    748   65.4
hold HB4xp67           218      5           20         4    242   24.7
hold BUFx2, BUFx4       91     56          224        46    361   27.1
===================  =====  =====  ===========  ========  =====  =====

The groups.txt of each work folder lists every master apart. Hold cells by the endpoint class they serve, from
``scripts/timing/hold_classes.tcl`` run on each level's final database of the same build:

========  =====  =====  ===========  ========  =====
class       top  slice  four slices  crossbar  whole
========  =====  =====  ===========  ========  =====
input     1,093    181          724     1,147  2,964
scan         28    143          572       131    731
output        0    204          816         0    816
SRAM          0     33          132         0    132
internal     16     48          192        24    232
========  =====  =====  ===========  ========  =====

Where recovery should start
---------------------------

- **Registers** are the largest group at full load (21.1 mW, 40%), and the crossbar's 4,132 flops draw half of
  it (10.4 mW), more than the four slices' 11,788 flops together (7.8 mW).
- **Cells that the flow inserted** (clock tree, repair, port buffers and hold cells) draw 21.5 mW, 40% of the
  total. The top's own share is 9.0 mW of its 12.6 mW. Its 2,106 output buffers alone draw 3.5 mW, and their
  power includes the 10 fF load that the constraints put on every output. Its 4,621 ``load_slew`` and
  ``rebuffer`` cells, 82% of them BUFx2, draw 3.7 mW. Recovery should start here, since these cells follow from
  the constraints and the repair settings of the top rather than from the RTL.
- **Hold cells** are the most numerous inserted class (4,875 cells) but draw only 1.2 mW, 2.3% of the total.
  Removing them saves area and placement room rather than power.
- **Idle power** is almost all the top's own clock tree and registers (0.825 of 0.958 mW at 1,125 MHz). The
  slices and the crossbar are gated down to 0.108 mW together.

Open
----

- The power of fill, decap and tap cells is not measured, since neither the netlists nor the libraries read
  carry them.
- The hold classes come from a separate run of ``scripts/timing/hold_classes.tcl``, not from the idle-ratio
  task, because ``make hold-classes`` first brings the build up to date and would write into it.
