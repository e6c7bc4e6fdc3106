Port budgets
============

Every core-clock path that crosses a partition edge runs from a register to a register: the top's
sequencer, fill rotation and reset registers feed the slice and crossbar input registers, the slice
output registers feed the crossbar input registers, and the crossbar broadcast registers drive the
array ports through the top's port buffers. Each such path gets the full 889 ps period less the
27 ps setup uncertainty, and we split it between the levels that it passes. A partition's input
delay is everything that happens before its pin, and its output delay everything after it, so the
partition's own share is what remains of the period.

The constraints hold one budget per port group. The slice is placed four times, twice as drawn (R0,
west) and twice mirrored (MY, east), so each slice budget is taken from the worst of the four places.

Assumptions
-----------

Floorplan
~~~~~~~~~

The trial outlines are 94 x 86 um for the slice and 88 x 49 um for the crossbar, which puts the top
at about 300 x 200 um. The direct route from a lower slice's read-data pins to the crossbar's south
edge is about 150 um, and from the fill registers to an upper slice about 190 um. We budget 250 um
for every route across the top's centre, which leaves room for detours around the top's own logic.
The routes we assume, each the longest of its kind:

.. list-table::
   :header-rows: 1

   * - route
     - length
   * - slice 0 or 1 read data to the crossbar west or east edge
     - under 50 um (a 12 um channel and the offset along the edge)
   * - slice 2 or 3 read data to the crossbar south edge, through the top's centre
     - 250 um
   * - sequencer or fill rotation registers to any slice's inner edge
     - 250 um
   * - top delay line (die centre) to the crossbar south edge
     - 100 um
   * - crossbar north edge to the array ports (port buffer band)
     - 10 um
   * - west-edge scan ports to the slices on the east side
     - 350 um
   * - partition pin to its own port register
     - 150 um

Wires and registers at SS
~~~~~~~~~~~~~~~~~~~~~~~~~

We timed a chain of repeaters at the SS corner (LVT, 0.63 V, 100 C) with the platform's resistance
and capacitance per micrometre, 20 ohm and 0.19 fF on M4, 19 ohm and 0.17 fF on M5:

.. list-table::
   :header-rows: 1

   * - repeater and spacing
     - M4
     - M5
   * - BUFx6f every 100 um
     - 587 ps/mm
     - 545 ps/mm
   * - BUFx12f every 125 um
     - 540 ps/mm
     - 499 ps/mm
   * - BUFx4 every 100 um
     - 829 ps/mm
     - 777 ps/mm

BUFx4 is much slower than BUFx6f for the same area class, so long routes should not be repeated with
it. We budget 0.6 ps/um, or 0.63 ps/um with the 5% late derate, which gives 158 ps for 250 um.

Every register becomes a scan flop (SDFHx1) after the floorplan. At SS it has 91 ps from clock to
QN into 5 fF and a setup time of 21 ps, which we take as 95 ps and 25 ps with the derate. At FF its
clock to QN is 46 ps, or 43 ps with the early derate.

Clock latency
~~~~~~~~~~~~~

All core-clock registers of the three levels hang below one common insertion delay. Port delays are set
against the mean clock arrival of the level's own registers. The top's flow holds every partition's clock pin,
with the tree inside the partition, within 15 ps of the top's registers at SS and FF once the top is routed.

The hold minima rest on the order in which the routed top actually clocks the levels. Release 1.2's top clocked
every partition 1.6 to 5.4 ps before its own registers at FF, and the crossbar within 3.6 ps of the slices, so the
15 ps that earlier minima kept for the difference between the levels padded paths that had 30 ps or more of hold
slack in the flat timing. The top's flow now checks on the routed top that at FF every partition sees the clock at
most 5 ps after the top's registers and the crossbar at most 10 ps after any slice, and that at SS, where every
sender needs twice as long from clock to output, no receiver lags by more than 30 ps. The final stage fails
otherwise.

Hold at a boundary is shared between the sending and the receiving level:

- A partition output that feeds another partition holds its value for 25 ps after its own mean edge (an
  output minimum of -25 ps). Its own hold check adds the 8 ps uncertainty to that, so the value holds for 33 ps.
  Its register's clock to output at FF is 29 to 35 ps, so most outputs need little padding for it.
- A partition input driven by another partition may then assume that nothing arrives before 20 ps after its own
  mean edge: the sender's 33 ps less the 10 ps by which the crossbar may see the clock after a slice, with 3 ps
  in hand. The flat timing counts the uncertainty once, at the receiving register, as this split does.
- The top's own registers have at least 29 ps from clock to output at FF and a partition sees the clock at most
  5 ps after them, so inputs that they drive keep the same 20 ps, with 4 ps in hand.
- The crossbar's array outputs feed only the top's ``arr_*`` ports, whose own hold check carries the 8 ps
  uncertainty. They hold their value for the 15 ps by which the top's registers may follow the crossbar's clock
  (an output minimum of -15 ps).
- Scan inputs come from the top's scan ports, whose minimum input delay is 0, and keep a minimum of 0.

These minima only split the hold requirement between the levels. The top is timed against the partitions'
views, which carry each input's real hold requirement, and the flat timing of the routed hierarchy checks every
boundary path with all wires in place. Both are the proof that the split holds.

Partition budgets
-----------------

The maximum delays were derived with 30 ps between the levels' clocks and keep that allowance, which is now
setup margin. The minimum delays follow the section above.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - path
     - outside the partition
     - partition share
     - delay (max / min)
   * - slice
     - ``rd_*``, ``fill_*``
     - top register to slice input register
     - clock to output 95, 250 um 158, fan-out to four slices 30, spread 30: 313
     - 512
     - input 350 / 20
   * - slice
     - ``core_rst_n``
     - reset synchronizer to slice reset register
     - clock to output 95, fan-out tree (estimate) 250, 250 um 158, spread 30: 533
     - 312
     - input 550 / 20
   * - slice
     - ``out_a``, ``out_b``
     - slice output register to crossbar input register
     - 250 um 158, spread 30, margin 12, crossbar share 382: 582
     - 280
     - output 582 / -25
   * - crossbar
     - ``slice0_*`` to ``slice3_*``
     - slice output register to crossbar input register
     - slice share 280, 250 um 158, spread 30, margin 12: 480
     - 382
     - input 480 / 20
   * - crossbar
     - ``in_valid``, ``in_rot_a``, ``in_rot_b``
     - top delay line to crossbar input register
     - clock to output 95, 100 um 63, spread 30: 188, held at 350 like the slice commands
     - 512
     - input 350 / 20
   * - crossbar
     - ``core_rst_n``
     - reset synchronizer to crossbar reset register
     - as for the slice
     - 312
     - input 550 / 20
   * - crossbar
     - ``arr_*``
     - broadcast register to the array
     - port buffer (BUFx4f into 10 fF) 37, 10 um 6, spread 30, margin 12, array 355: 440
     - 422
     - output 440 / -15
   * - both
     - ``scan_in``, ``scan_out``
     - top scan port to the chain and back
     - tester 300, 350 um 220, spread 30: 550
     - 312
     - input 550 / 0, output 550 / -30
   * - both
     - ``scan_en``
     - top scan port to every scan flop and clock gate
     - top 1,000 of 5,000
     - 4,000
     - maximum delay 4,000, no hold

The top's share of each path is what its flat timing sees between the partition views. The 30 ps of
fan-out allowed on the read command covers the four branches from the sequencer at the die centre.
The fill rotation registers feed one slice each. The slice and the crossbar keep a large part of
each period, because their port registers sit near their pins. It is the top's 250 um routes that
need the repeater spacing above.

The same budgets hold in mode shift, where the period is 10 ns. Minimum delays are what count there.

Budgets at 1,250 MHz
~~~~~~~~~~~~~~~~~~~~

The 1,250 MHz grade signs off the same layout at 800 ps. Each partition keeps its own share of every
path, so every maximum delay above is 89 ps lower and every minimum stays. The 89 ps come out of the top's
share, which the 1,125 MHz budgets left with margin: before any change, no path across a partition edge of
the released layout had less than 61 ps of setup slack in the flat timing at 800 ps (runs/grade-1250.rst).
The partitions' timing views do not change with the period, so the top is timed against the same views at
both grades.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - 1,125 MHz (max / min)
     - 1,250 MHz (max / min)
   * - slice
     - ``rd_*``, ``fill_*``
     - input 350 / 20
     - input 261 / 20
   * - slice
     - ``out_a``, ``out_b``
     - output 582 / -25
     - output 493 / -25
   * - crossbar
     - ``slice0_*`` to ``slice3_*``
     - input 480 / 20
     - input 391 / 20
   * - crossbar
     - ``in_valid``, ``in_rot_a``, ``in_rot_b``
     - input 350 / 20
     - input 261 / 20
   * - crossbar
     - ``arr_*``
     - output 440 / -15
     - output 351 / -15
   * - both
     - ``core_rst_n``
     - input 550 / 20
     - input 461 / 20
   * - both
     - ``scan_in``, ``scan_out``
     - input 550 / 0, output 550 / -30
     - input 461 / 0, output 461 / -30

The top's share of each hop is the period less the uncertainty and the two partitions' shares (or the
partition's share and the specification's port budget). It shrinks by the full 89 ps on the hops into and between
partitions, and by 54 ps at the array ports, whose own budget falls by 35 ps. The wire estimates above then no
longer fit in it, and the flat timing of the routed hierarchy is what shows each hop met:

.. list-table::
   :header-rows: 1

   * - hop
     - top's share at 889 ps
     - top's share at 800 ps
     - flat setup slack at 800 ps
   * - slice output to crossbar input
     - 200
     - 111
     - +312.9
   * - sequencer to slice command inputs
     - 350
     - 261
     - +192.8
   * - fill registers to slice fill inputs
     - 350
     - 261
     - +165.9
   * - crossbar broadcast to the array ports
     - 85
     - 31
     - +203.8

The slacks are those of the final layout in the path-class report of runs/grade-1250.rst.

Each grade's configuration (``signoff/LEVEL.toml`` and ``signoff/LEVEL_1250.toml``) gives the constraints
these figures as variables of the mode (``CORE_PERIOD``, ``READ_INPUT_MAX`` and so on, in ps). The flow builds
the layout to the 1,250 MHz figures, which leave no path more time than the 1,125 MHz figures do.

Top budgets
-----------

The top's port budgets are set by the array, the L2 and the issue logic. They count from the mean
arrival of the top's own registers. At 1,250 MHz each core-clock budget keeps its share of the period,
rounded up (array outputs 320, L2 fill 401, command port 360 ps); the rest of the table holds at both
grades. Mode shift keeps the 1,125 MHz figures at both grades.


.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay (max / min)
   * - ``arr_*``
     - core_clk
     - output 355 / 0
   * - ``fill_*`` inputs and ``fill_credit``, ``fill_ready``
     - core_clk
     - input 445 / 0, output 445 / 0
   * - ``cmd_valid``, ``cmd_order``, ``cmd_ready``
     - core_clk
     - input 400 / 0, output 400 / 0
   * - ``ahb_*``
     - fab_clk
     - input 750 / 0, output 750 / 0
   * - ``scan_in``, ``scan_out`` (chains 0 to 18)
     - core_clk
     - input 300 / 0, output 300 / 0
   * - ``scan_in[19]``, ``scan_out[19]`` (fabric registers)
     - fab_clk
     - input 300 / 0, output 300 / 0
   * - ``scan_en``
     - none
     - maximum delay 5,000 to every scan flop and clock gate, no hold
   * - ``core_rst_n``
     - none
     - maximum delay of one core period to its synchronizer, no removal
   * - ``fab_rst_n``
     - none
     - maximum delay 1,666 to its synchronizer, no removal

Every input is driven by a BUFx2 and every output loads 10 fF. The scan ports are given 300 ps of a
tester's time in both modes. In mode func they are timed at the core or fabric period only because
``scan_en`` is left free there, and 300 ps is what the slices' 550 ps budget assumes.

``scan_en`` reaches registers of both clocks and changes only between shift and capture, so it is a
static input bounded by a maximum delay. The resets are asynchronous and reach only the clear pins of
their two-flop synchronizers. The synchronizer retimes the release, so only the arrival is bounded.

The crossings between core_clk and fab_clk are all inside the register block. Two-flop synchronizers
take the requests, acknowledges and each domain's reset into the other domain, and the CTRL copy, the
read select and the read data are held while they cross. Each is bounded to one period of the
capturing clock, and none has a hold check.

Pin order
---------

The pin tables of the hand-off (``LEVEL.MODE.pins.csv``, written by ``flow/pin_table.tcl`` from the routed
layout) give every pin's side, layer and position. The order along each edge is:

Slice pins all lie on the inner edge (east for R0, west for MY), on M4, listed from north to south:

.. list-table::
   :header-rows: 1

   * - part of the inner edge
     - pins
   * - upper half
     - ``out_a[127]`` down to ``out_a[0]``, then ``out_b[127]`` down to ``out_b[0]``
   * - middle, just below the half
     - ``core_clk``, ``core_rst_n``, ``rd_*``, ``scan_en``, ``scan_out``, ``scan_in``
   * - lower
     - ``fill_addr``, ``fill_bank``, ``fill_chunk`` (in the order that the pin placer chose), ``fill_operand``,
       ``fill_pop``, ``fill_push``

The upper half faces the crossbar for all four places, and the lower part faces the sequencer and the fill
registers. The command group takes only the room that it needs, so the whole edge fits on M4 three tracks
apart, away from the M6 where the top's supply straps end beside the slice.

Crossbar pins:

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
   * - north (west to east)
     - quadrant 0 (``arr_q0_a[0..255]``, ``arr_q0_b[0..255]``), quadrant 1, ``arr_valid``,
       quadrant 2, quadrant 3
   * - west (north to south)
     - ``slice0_b[127..0]``, ``slice0_a[127..0]``
   * - east (north to south)
     - ``slice1_b[127..0]``, ``slice1_a[127..0]``
   * - south (west to east)
     - ``slice2_a[0..127]``, ``slice2_b[0..127]``, then ``in_rot_a``, ``scan_in[0]``, ``scan_in[1]``, ``core_rst_n``,
       ``in_valid``, ``core_clk``, ``scan_en``, ``scan_out``, ``in_rot_b``, ``scan_in[2]``, ``scan_in[3]``, then
       ``slice3_a[0..127]``, ``slice3_b[0..127]``

``arr_valid`` sits between quadrants 1 and 2, because every quadrant of the array reads it. The top's north pins
must follow the same order.
