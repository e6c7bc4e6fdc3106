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
core_clk       889 ps (1.125 GHz) in functional mode, 10 ns in scan shift. Same clock as the array
               and the fill link.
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

The input and output delays of every top port, and the budgets of the partition ports, are given in
doc/budgets.rst.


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

``make handoff`` builds every view from a clean checkout with the installed tools. Nothing it builds is kept in the
repository.

==============================  ======================================================================
view                            levels
==============================  ======================================================================
GDS                             osb_top (merged with the partitions), osb_slice, osb_xbar
LEF abstract                    osb_top, osb_slice, osb_xbar
Liberty timing model, SS, FF    osb_top, osb_slice, osb_xbar
netlist                         osb_top, osb_slice, osb_xbar (scan stitched)
SPEF                            osb_top, osb_slice, osb_xbar, at each corner
SDC                             per level and mode (func, shift)
==============================  ======================================================================

Every figure that rests on the SRAM macro's typical-only Liberty is an estimate and carries a 10% derate on
timing.

A chip-level simulation must use the project's model of the SRAM macro (``models/fakeram_256x128.v``) in place of
the platform's, which ORs each write into the old word and so corrupts a refilled bank.


Status
------

All three levels give ``SIGNOFF PASS`` on the layouts recorded in runs/full-pass.rst, and the project's own checks
pass on the routed hierarchy: flat timing in both modes at SS and FF, 23.6 ps of skew across partitions, a read
latency of 8 cycles from command acceptance on the RTL and the final netlist, an idle ratio of 1.59%, plain
channels of at most 11.99 um, and the scan flush and reset checks. The outlines are 99.9 x 86.4 um for the slice,
88.3 x 54.9 um for the crossbar and 314.2 x 210.3 um for the top. The RTL is frozen at commit 97707d0.
