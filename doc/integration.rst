Furud-OSB integration notes
===========================

Furud-OSB is delivered as a hardened top level (``osb_top``) that contains four placed copies of the bank slice
and one crossbar partition. These notes list what the chip must provide around it and what the hand-off holds.
Port behaviour is specified in *Furud-OSB interface*, and the design in *Furud-OSB specification*.


Clocks and resets
-----------------

=============  =====================================================================================
signal         requirement
=============  =====================================================================================
core_clk       889 ps (1.125 GHz) or 800 ps (1.25 GHz grade) in functional mode, 10 ns in scan
               shift. Same clock as the array and the fill link.
fab_clk        1.666 ns (600 MHz) in functional mode, 10 ns in scan shift. Asynchronous to core_clk.
core_rst_n     active low, may be asserted asynchronously. Held low for at least 16 core_clk cycles.
fab_rst_n      active low, may be asserted asynchronously. Held low for at least 16 fab_clk cycles.
scan_en        low in functional mode, high during scan shift.
=============  =====================================================================================

Both clocks must run while their reset is low, because the block clears its pipelines with synchronous resets
and forced clock enables. The two resets may be applied in any order and each may be applied alone. The block
synchronizes each reset itself, so the chip needs no synchronizer of its own in front of them.


L2 obligations
--------------

The fill link carries no pair identifier and has no back-pressure other than credits, so the L2 must keep these
rules.

- Send a line only while holding a credit. A credit is gained for every cycle with ``fill_credit`` high and spent
  by every line.
- While ``fill_ready`` is low, set the credit count to zero and send nothing.
- Send whole panel pairs of 512 lines, each quarter of each row of both operands exactly once, with ``fill_last``
  on the last line and on no other.
- Send pairs in the order in which the issue logic will command them.
- After a core reset, start with the first line of the pair named by the first command that the issue logic will
  send after the reset.

The link reaches one line per cycle if the L2 puts a line on the port within 4 cycles of sampling a credit.
The derivation, and the rate of a slower L2, are in the specification, section Fill link and credits.


Issue-logic obligations
-----------------------

- Count a command as sent only at an edge at which ``cmd_valid`` and ``cmd_ready`` are both high.
- Command pairs in the order in which the L2 sends them. Each command reads one whole pair.
- After a core reset, assume that every earlier command is lost and every earlier pair discarded. Agree with the
  L2 on the pair that the first command after the reset names.
- Use ``cmd_order`` = 1 only if the ID register reports ``REUSE_DEPTH`` = 6.

The array sees the first operand pair of a command a fixed number of cycles after the command is accepted, as
given in the specification, section Read pipeline. Back-to-back commands stream without a bubble when the next
pair is full in time.


Port budgets
------------

The top's core-clock port budgets depend on the speed grade. Each is the same share of the period at both
grades, and every other budget is the same at both. The full tables, with the partitions' budgets, are in
doc/budgets.rst.

=============================================  ================  ================
ports                                          1,125 MHz (max)   1,250 MHz (max)
=============================================  ================  ================
``arr_*`` outputs                              355 ps            320 ps
``fill_*`` inputs, ``fill_credit``,            445 ps            401 ps
``fill_ready``
``cmd_valid``, ``cmd_order``, ``cmd_ready``    400 ps            360 ps
``ahb_*`` (fab_clk)                            750 ps            750 ps
=============================================  ================  ================

Every minimum is 0. The constraints of each grade and mode are in the hand-off, written out
(``osb_top.MODE.sdc`` at 1,125 MHz and ``osb_top_1250.MODE.sdc`` at 1,250 MHz).


Clock insertion delay
---------------------

Every port budget counts from the mean clock arrival at the level's own registers, so the chip's clock tree must
deliver the clocks of the array, the L2 and the issue logic to their registers at the time at which ours see
them. Measured from the clock pins of ``osb_top`` on the routed hierarchy with extracted parasitics
(``make skew`` on the views of release 1.5.2). The layout and its tree are the same at both grades, and so are
these delays:

=========  ===================================================  ============  ============
clock      registers                                            SS (ps)       FF (ps)
=========  ===================================================  ============  ============
core_clk   the top's registers (mean)                           346.1         203.6
core_clk   each partition's registers (mean), against the top   -2.3 to +0.6  -3.3 to -0.1
fab_clk    the register block (mean)                            61.5          36.1
=========  ===================================================  ============  ============

The spread of the core registers across the four slices and the crossbar is 17.4 ps at SS and 14.2 ps at FF. The
top's timing model (``osb_top_SS.lib``, ``osb_top_FF.lib``) carries these delays as the clock pins' clock tree
paths.


Power connection
----------------

The top's supply pins are its M9 straps, which run north to south over the whole core (y = 1.07 to 209.26 um),
1.6 um wide, at a pitch of 10.8 um: ``VSS`` from x = 2.28 um and ``VDD`` from x = 4.88 um, 29 of each. M8
straps of the same width and pitch run east to west below them, and M7 straps carry the supply down over every
partition to its M6 straps. The chip's grid must meet every M9 strap of both nets.

The static drop limit of 3% per rail covers the block from its M9 pins inwards, with ideal supplies there. It is
split as 2% for the top and 1% inside each partition, because the drops add. The measured drops are in the
status below. The chip's own drop down to the M9 pins is not part of this budget. The 1.25 GHz grade draws about
11% more power than the 1.125 GHz grade for the same workload, which the chip's grid must also carry.


Scan chains
-----------

There are 20 chains of SDFH flops, each from ``scan_in[i]`` to ``scan_out[i]`` at the top's west edge. Each chain
stays in one level and on one clock. ``scan_en`` high shifts every chain by one flop a clock edge, in the order of
the stitched netlist from ``scan_in`` to ``scan_out``. The SDFH output is inverting, so a chain with an odd number
of flops delivers its data inverted.

=========  ========  ========  ======  ============================================================
chains     level     clock     flops   order
=========  ========  ========  ======  ============================================================
0 to 2     u_slice0  core_clk  994,    the flops behind one clock gate in a run, runs west to east
                               994,
                               993
3 to 5     u_slice1  core_clk  as 0-2  as chains 0 to 2
6 to 8     u_slice2  core_clk  as 0-2  as chains 0 to 2
9 to 11    u_slice3  core_clk  as 0-2  as chains 0 to 2
12 to 15   u_xbar    core_clk  787     as chains 0 to 2
16 to 18   top       core_clk  465,    as chains 0 to 2, the reset synchronizers left out
                               465,
                               464
19         top       fab_clk   56      the register block's fabric-clock flops
=========  ========  ========  ======  ============================================================

Both clocks run at 10 ns in mode ``shift``. ``make scan-flush`` shifts patterns through all 20 chains of the final
netlists and checks each output after exactly the chain's length.


Spare cells
-----------

Every level carries groups of spare cells, so that a later logic change can be made in the metal layers alone.
We place one group for every 1,600 placed cells that the level had in release 1.2, rounded, and at least two in
each level. The groups stand next to the logic that a change would most likely touch, which is the control of
each level and not its wide datapath. At the top, one more group stands at the roots of the control trees that
leave the top for the slices: the push (``fill_push``), the bank select (``fill_bank``) and the read command
(the ``rd_*`` pins).

=========  ================  ======  ==================================================================
level      placed cells 1.2  groups  placed near
=========  ================  ======  ==================================================================
osb_top    13,142            9       the register block in the west channel (groups 0 to 2), the fill
                                     control (3 to 5: two in the west channel and one by the fill data
                                     in the south), the sequencer (6 and 7, west channel and centre)
                                     and the roots of the trees into the slices (8)
osb_slice  6,484             4       the fill buffer control (0), the read select (1 and 2, one in the
                                     east region and one in the channel between the B SRAMs) and the
                                     reuse files' write control (3). Every slice instance holds all four.
osb_xbar   15,491            10      the valid pipeline and its clock gates (0 to 3) and the rotation
                                     select (4 to 9, three at each end of it), all in the south quarter
=========  ================  ======  ==================================================================

The groups and the logic that they go near are set in the level's settings (``flow/LEVEL.tcl``, section SPARE
CELLS). A group that goes near logic is placed at the cell of that logic nearest the middle of its share. The
roots are not named: the flow finds them on the placed design as the cells that drive the nets on the slices'
pins, followed back through buffers and inverters. Those trees are built later, by the repair, and the timed
placement pulls their drivers towards the slices, so each root group stands at the median point of the
drivers and the slice pins that they feed, where the trees divide between the slices. Roots that lie within
10 um of each other share one group, and the three roots of the top do. On the routed top of release 1.5.2
(``make spare-images``) the read command's trees start 0.3 to 5.8 um from the root group (median 1.3 um), but
the bank select's root stands 27.0 um from it and the push tree's root 52.1 um (27.2 um from any group). On the
top of release 1.5 the push root stood 11.7 um from the nearest group (runs/spares-1.5.rst), and on that of
1.5.1 53.0 um, so the roots' places move with the placement.

Every group holds the same 29 cells, about 4.2 um2:

=====  ======================  =====  ==================================================================
kind   cell                    count  connection as built
=====  ======================  =====  ==================================================================
flop   SDFHx1_ASAP7_75t_L      4      D tied low, SE on ``scan_en``, CLK on the level's ``core_clk`` tree, SI and
                                      QN on a scan chain
gate   ICGx4_ASAP7_75t_R       1      CLK on the level's ``core_clk`` tree, ENA tied low, SE on
                                      ``scan_en``, GCLK open
inv    INVx1_ASAP7_75t_L       4      input tied low, output open
nand2  NAND2x1_ASAP7_75t_L     2      inputs tied low, output open
nor2   NOR2x1_ASAP7_75t_L      2      as above
ao21   AO21x2_ASAP7_75t_L      2      as above
ao221  AO221x2_ASAP7_75t_L     2      as above
oa211  OA211x2_ASAP7_75t_L     2      as above
xor2   XOR2x1_ASAP7_75t_L      2      as above
fa     FAx1_ASAP7_75t_L        2      as above
buf2   BUFx2_ASAP7_75t_L       2      as above
buf4   BUFx4_ASAP7_75t_L       1      as above
hold1  HB1xp67_ASAP7_75t_L     1      as above
hold2  HB2xp67_ASAP7_75t_L     1      as above
tie    TIELOx1_ASAP7_75t_L     1      drives every tied input of the group
=====  ======================  =====  ==================================================================

The contents follow two rules. The placement stage stops before it makes the groups if either is broken, and the
spare list checks the first again on the placed layout of the level:

- Every group holds at least two cells of each logic kind: inverter, NAND2, NOR2, AO21, AO221, OA211, XOR2 and
  full adder. Buffers, hold buffers, flops, the clock gate and the tie are not logic kinds.
- Every AO and OA cell is the strongest of its family among the LVT and RVT cells that the flow reads timing
  for (x2 for AO21, AO221 and OA211). SLVT cells are not used as spares.

In all, the design holds 1,015 spare cells (464 in the four slices, 290 in the crossbar and 261 in the top),
against 850 in release 1.4. They take 148 um2, 1.6% of the placed standard-cell area, and move the placed
utilization of a level by 0.1% at most. The figures of the change are in runs/spares-1.5.rst.

We changed the rule for release 1.5 after the metal-only change of release 1.4 (runs/eco-1.4.rst):

- The gate that the change put into the push to the slices came from group 4, by the fill control, and drove
  the root of the slices' push tree (``rebuffer7066``, near x = 60 um) through a 39 um wire. It set the top's
  worst path at 1,250 MHz (+16.3 ps, against +60.6 ps in release 1.3), and the push into ``u_slice3`` missed the
  crosstalk bound. A group at the root of each tree into the slices keeps such a gate next to the tree that it
  drives.
- The change used every AO21, AO221, NAND2 and OA211 of group 4 and three cells of group 3. With two of each
  logic kind a group can take a small change at one place.
- The only strong cell of a group was its one OA211x2, and the AO cells were x1. Every AO and OA cell is now x2.

Every spare instance is named ``spare_gN_KIND`` with an index (``spare_g3_flop0``, ``spare_g3_nand2_1``), and its
own nets start with ``spare_`` too (``spare_g3_low``), so that cell counts, power groups and
the hold-cell classes state them apart. The flow makes the groups after the first global placement, puts each
group on free legal sites around its chosen logic and fixes it there. Every spare is ``dont_touch``, the flops
from the clock tree on and the others from the start, so no repair removes, resizes or reuses one. The spare
flops and the spare clock gate hang on the register tree as sinks, so the flops see the clock within the spread
of the level's other registers. The final stage fails if a group has lost or changed a cell, and the spare list
fails if any stage from placement on has moved, resized or lost one.

The spare flops are stitched into the level's chains like any other flop, so the chain lengths above include
them (16 in a slice, 40 in the crossbar and 36 in the top's core-clock chains), and ``make scan-flush``
checks them with the rest of each chain. They are clocked in both modes, so the timer times their shift paths
and hold repair covers them. In functional mode they load their tied-low D and hold it, which costs the clock
power of their pins. Behind a gate with a tied-low enable they were clocked in no mode of the timer, and sign-off
found the functional flops after them on a chain with unconstrained scan inputs.

The hand-off lists every spare cell of each level (``LEVEL/LEVEL.spares.csv``) with its group, cell,
instance, lower left corner in um and orientation, in the level's own coordinates, and
``LEVEL/LEVEL.spare_groups.csv`` gives the cells each group was built with, used and has left, with the cells
left by kind. Where a metal-only change has used spares, the list leaves them out. ``make spare-images`` draws
each level's final layout with its groups marked (``build/LEVEL/6_final_spares.png``). At the top it also marks
the roots of the trees into the slices and reports how far each lies from the nearest group.

A metal-only change uses a spare cell by moving its inputs from the group's tie net to the new signals and by
wiring its output to the loads, all in the routing layers. A new register takes a spare flop. Its D pin moves
from the tie to the new logic and its QN drives the loads, and it is clocked every cycle as it stands. A new
register with an enable either takes the enable into its D logic (a spare AO21 or the like), or moves its CLK
pin from the tree to the group's clock gate, whose enable (ENA) then moves from the tie to the new enable. Its
scan connections stay as they are. A spare hold buffer can be added in series with a net that misses hold.

Some changes cannot be made this way:

- a change that needs more flops than the groups within reach hold, or a new flop far from every group
- a cell kind that no group holds (a mux, a wider gate, a flop with a reset or on ``fab_clk``), unless the
  logic can be mapped onto the kinds that the groups do hold
- a change inside one slice only, because the four slices are one layout, so a slice change reaches all four
  instances and their timing models
- any change that needs a cell moved, resized or added, which touches the base layers


Overrun into a full fill buffer
-------------------------------

From release 1.4 (``ID`` reads 0x0103_0608) a line that the L2 sends without a credit into a full fill buffer is
dropped: no slice writes it, and the buffer and its write pointers go on as if it had not been sent, but a
``fill_last`` that it carries still ends one pair (*Furud-OSB interface*, section Conflicts and resets).
``STATUS.CREDIT_OVERRUN`` is set as before, and the pair that the dropped line belonged to holds undefined data,
as after any overrun. The link check counts the dropped line back in, so its credit count stays that of the
protocol and a later overrun is reported again. An overrun into a buffer with room is not dropped and behaves as
in release 1.2. The driver can tell the two behaviours apart by ``ID_VERSION``:

- 0x0103: after a ``CREDIT_OVERRUN`` the driver discards the operands of the pair in flight, clears the flag
  as below and goes on. No core reset is needed.
- 0x0102: the link can stall after an overrun into a full buffer, so the driver must reset the core.

No port was added or moved, and the read latency, the feed and the timing of every other behaviour are those
of release 1.3. The exact rules are in *Furud-OSB interface*, section Conflicts and resets.

Views of release 1.4
~~~~~~~~~~~~~~~~~~~~

Release 1.4 changes only the metal of the top, through spare cells of release 1.3 (runs/eco-1.4.rst). The
partitions' files are those of release 1.3, byte for byte, and so are the top's LEF and pin tables. The top's
written constraints differ only in the register that the port budgets take as their reference. The top's
netlist, SPEF, Liberty, DEF and GDS are new, and its spare list leaves out the sixteen
spares that the change used (``osb_top/osb_top.spare_groups.csv`` gives what each group has left). The GDS
differs from release 1.3 in the layers M2 to M6 and V1 to V5 only.

Link errors and the register map
--------------------------------

Release 1.2 reports two protocol errors of the L2 in ``STATUS`` (``CREDIT_OVERRUN``, bit 11, and
``PAIR_LENGTH``, bit 12) and adds ``CTRL.ERROR_CLEAR`` (bit 2). ``ID`` reads 0x0102_0608 in releases 1.2 and
1.3 and 0x0103_0608 from release 1.4 on, and software tells a block that has the flags by ``ID_VERSION`` 0x0102
or above. The register map and the exact rules are in *Furud-OSB interface*, sections Fill link and Registers.
The driver of the matrix unit should read ``STATUS`` after the operands of a command have been used, and treat a
set flag as operands that were not the ones it sent. After ``CREDIT_OVERRUN`` it resets the core when
``ID_VERSION`` is 0x0102. With 0x0103 the link runs on, since release 1.4 drops a line that would overrun a
full fill buffer (section Overrun into a full fill buffer above). To clear
the flags without a core reset it writes ``CTRL`` with ERROR_CLEAR = 1, reads ``STATUS`` once, and writes
``CTRL`` with ERROR_CLEAR = 0, keeping ENABLE and CLOCK_FORCE as they were. Errors in between are not recorded.
Nothing else at the ports changes: no port was added or moved, and the timing of every other behaviour, the
read latency and the feed are those of release 1.1.

Pin sides
---------

========  ========================================================================================
edge      pins
========  ========================================================================================
north     ``arr_q*`` and ``arr_valid``, west to east in quadrant order, lanes in bit order
south     ``fill_*``, under the centre of the die
west      ``cmd_*``, ``ahb_*``, ``scan_en``, ``scan_in`` and ``scan_out``
========  ========================================================================================

The long side of the die (north) faces the array. The clock and reset pins are placed by the pin script, and their
positions are in the hand-off LEF.


Hand-off views
--------------

``make handoff`` builds every view from a clean checkout with the installed tools and collects them in
``build/handoff/``, one folder for each level and one for the measured figures. Nothing it builds is kept in
the repository. Each level's folder holds:

==============================  ======================================================================
file                            content
==============================  ======================================================================
LEVEL.gds                       routed layout. The top's is merged with the layouts of both
                                partitions.
LEVEL.lef                       abstract with every used layer blocked. Its supply pins are the top
                                straps only (M6 in a partition, M9 at the top).
LEVEL_SS.lib, LEVEL_FF.lib      timing models, carrying the insertion delay of the level's own clock
                                tree as the clock pin's clock tree path
LEVEL.v                         routed netlist with the scan chains stitched, without fill, decap
                                and tap cells
LEVEL.spef                      extracted parasitics of the level's own nets, for SS and FF
LEVEL.MODE.sdc                  constraints of mode func or shift at 1,125 MHz, as the final timing
                                reads them
LEVEL_1250.MODE.sdc             the same at 1,250 MHz
LEVEL.MODE.pins.csv,            pin order and port budgets of mode func or shift at each grade
LEVEL_1250.MODE.pins.csv
==============================  ======================================================================

The folder ``reports/`` holds the read latency and idle ratio checks of both grades with their simulation and
power logs.

Every file of every level is new in release 1.3, since every level is rebuilt from the RTL of release 1.2
(doc/release.rst, section What changed in each level's views). No port was added, removed or renamed, and the
outlines and pin orders are those of release 1.2. Each level's folder also holds ``LEVEL.spares.csv``, the list of
its spare cells (section Spare cells). The read latency and idle ratio in ``reports/`` are measured on the final
netlists of release 1.3, with the testbench and RTL of ``tb/`` and ``rtl/``.
``MANIFEST`` lists every file with its content, and ``SHA256SUMS`` holds a checksum for every other file.

The timing models are written from the routed level with its extracted parasitics and propagated clocks,
one corner a session, from a copy of the constraints without ``set_driving_cell``. A model that also
counted the input driver would add the driver's delay to every arc.

The PDK's extraction rules (``rcx_patterns.rules``) hold a single process corner, so one extraction serves
both timing corners, as in sign-off. Extracting the slice again in a session that loads the FF libraries
changed 50 of its capacitances by at most 0.4%, which the rules do not explain, so we ship one file. The
top's SPEF holds the top's nets alone, and each partition's SPEF is read under its instances
(``read_spef -path u_slice0`` and so on).

Each SDC is written out after ``constraints/LEVEL.MODE.sdc`` and ``constraints/LEVEL.sdc`` have been read on
the routed layout with its parasitics and propagated clocks, at SS and FF together. The port delays then
refer to the register clock pin nearest the mean clock arrival, and the copy no longer sources the
sign-off command's SDC procedures.

``flow/pin_table.tcl`` writes the pin tables from the routed database and the written SDC. Rows run west to
east on the north and south edges and north to south on the east and west edges.

===========  =========================================================================================
column       meaning
===========  =========================================================================================
pin          port name, one row for each bit
direction    input, output, power or ground
side         edge of the die that the pin shape touches, or inside for the supply straps
layer        metal layer of the pin shape
x_um, y_um   centre of the pin shape in the level's own coordinates
clock        clock of the input or output delay, or the clock that the pin defines
constraint   input_delay, output_delay, max_delay, clock with its period, or constant in mode shift
max_ps       maximum delay, or the bound of a max_delay
min_ps       minimum delay
===========  =========================================================================================

``make handoff`` ends with ``scripts/check_handoff.sh``, which fails unless every file above is present for
every level, listed in ``MANIFEST`` and matched by ``SHA256SUMS``. It also reads every LEF and Liberty file
in OpenROAD without an error, finds the level's top cell in each GDS (and both partitions in the top's),
every LEF pin in the pin tables, and passing figures in the reports. ``make handoff-check`` runs it alone.
``make handoff-selftest`` runs it on the complete folder and on a copy without ``osb_slice_FF.lib``, and
passes only if the second run fails and names that file.

The SRAM macro has no layout in the PDK, so its cells are empty in every GDS.

Every figure that rests on the SRAM macro's typical-only Liberty is an estimate and carries a 10% derate on
timing.

A chip-level simulation must use the project's model of the SRAM macro (``models/fakeram_256x128.v``) in place of
the platform's, which ORs each write into the old word and so corrupts a refilled bank.


Status
------

All six configurations (each level at 1,125 and at 1,250 MHz) give ``SIGNOFF PASS`` on the layouts of release
1.5.2, and the project's own checks pass on the routed hierarchy at both grades: flat timing in both modes at SS
and FF, 17.4 ps of skew across partitions, a read latency of 8 cycles from command acceptance on the RTL and the
final netlist, an idle ratio of 2.33% at 1,125 MHz and 2.29% at 1,250 MHz, plain channels of at most 11.99 um,
the scan flush and reset checks, the proofs of every final netlist and the crosstalk bound with its listed
misses. The static drop on the worse rail is 1.24% at the top, 0.28% in a slice and 0.31% in the crossbar at
1,125 MHz, and 1.37%, 0.31% and 0.35% at 1,250 MHz. The outlines are 99.9 x 86.4 um for the slice, 88.3 x 54.9
um for the crossbar and 314.2 x 210.3 um for the top. ``rtl/`` and ``tb/`` hold the RTL and testbench of release
1.5.2, from which every level is built. Releases 1.0 to 1.5.1 are commits 5002b33, a2c8dc8, 253da41, d0efccd,
cd63fe3, 3c9a6ea and 6d79897 (doc/release.rst).
