Verification
============

The top-level testbench (``tb/osb_tb.sv``) was written from the specification and the interface, not from the
RTL. It drives the L2 link, the command port and the AHB-Lite port, and checks every beat at the array port
against the reference model (``tb/osb_ref_pkg.sv``), which keeps the two operands as rows per bank and predicts
each operand pair from the fill lines, the rotation, the swap, the tile order, the reuse file, the crossbar and the
broadcast. ``arr_valid`` is checked in every cycle, and the array outputs must hold while it is low. Each slice and
the crossbar are tested where they stand, so all four slices carry traffic in every run.

Release 1.2 adds the link error flags. The bench of release 1.2 is the frozen bench with
``eco/link_errors.patch``, which also patches the RTL, in the copy that ``make eco-sources`` writes to
``build/eco/src``, and ``make bench`` runs it. Every released run and check stays, and the new cases ride in
the released runs (section Link errors).

Runs
----

``tb/run.sh`` builds the bench once and runs all twelve. Sign-off runs the same list from ``designs/*.json``,
which name the patched copy, without the cell checks described below. The 1,250 MHz configurations read
``designs/*_1250.json``, which differ only in the core period, so sign-off runs the bench there at 0.8 ns.

================  ==============================================================================================
run               what it shows
================  ==============================================================================================
workload          sustained 2x2 traffic at full link rate over at least four swaps; prints ``feed_pct`` and
                  ``read_latency`` and the busy window for power
cold_start        the first pair after reset, with the reset credits and the first pops
transposed        transposed lines with quarters out of order, interleaved with the other operand
single_beat       isolated beats and stall bubbles, ``arr_valid`` in every cycle
core_reset        ``core_rst_n`` alone in mid-traffic, a fill and a command in the first cycle after it
fab_reset         ``fab_rst_n`` alone in mid-traffic, an AHB access in the first cycle after it
ahb               every register, the ERROR cases and core-side accesses during a core reset, both banks full
                  with the fill pointer on pong and lines waiting, then 128 pairs at full rate that take
                  ``LINES`` and ``BEATS`` past 65,536 (the carry out of their low halves)
order3x3          3x3 commands mixed with 2x2 ones (``REUSE_DEPTH`` is 6)
idle              both banks and the fill buffer full, then a quiet window for the idle power
ctrl_reset        a non-default ``CTRL`` across a core-only reset, ``cmd_ready`` until it arrives
random            random line order, layouts, commands and link latency (seeds 1 and 2)
================  ==============================================================================================

Two port checks follow the interface closely:

- ``arr_valid`` must be low from the third ``core_clk`` edge after ``core_rst_n`` falls, the interface's limit.
- A ``LINES`` read during traffic must return a value that the core held while the request crossed. The bench
  keeps the edge at which each accepted line is counted, and the value must lie between the count at the edge
  that took the address phase and the count two ``fab_clk`` edges before the transfer ended, the time the
  acknowledge needs to cross back through its synchronizer. The reads of the long ``ahb`` run fall while lines
  arrive in every cycle, so a held value that follows the counter shows.

Link errors
-----------

The L2 model can send a line without a credit at a chosen cycle, in the cycle that returns a credit or as a
burst, put ``fill_last`` on such a line, and send a pair that ends early or runs long. The reference model
predicts both flags from the traffic that the bench drives, and every ``STATUS`` read is checked against it over
the same window of edges as the ``LINES`` check below. A run fails if the model sees a protocol error that the
run did not plan. ``ID`` is checked against the literal 0x0102_0608.

After a deliberate error the data of the damaged pair are undefined, so the bench stops checking the data of the
beats from the bank that took a bad line (their count, timing and hold are still checked), and the SRAM cell
rule rests until the next clean fill. Overruns are placed inside a pair with no ``fill_last`` waiting, so the pair
boundaries hold. After an overrun into a full buffer a core reset comes before any further data check, because
the occupancy leaves its range there (see Survivors and known weaknesses). Each clear of the flags also writes
``ENABLE`` to 0, so that ``cmd_ready``, which follows the core's copy of ``CTRL`` at the next edge, shows the edge
at which the copy of ERROR_CLEAR changes.

==========  =========================================================  ========================================
run         case                                                       checked
==========  =========================================================  ========================================
all         the released traffic                                       the last ``STATUS`` read shows both flags
                                                                       0 (the model's value in ``idle``)
cold_start  first line one cycle after the first opening credit, and   legal, both flags 0
            stray lines while ``fill_ready`` is low
core_reset  a line in the cycle of the first opening credit            ``CREDIT_OVERRUN`` 1, the core reset
            (occupancy 0), then a core reset                           clears it, the next pair is clean
transposed  a one-line pair at the head of a full buffer, its line     no overrun, ``PAIR_LENGTH`` 1
            one cycle after an isolated credit
transposed  ``fill_last`` on line 300, then a good pair                ``PAIR_LENGTH`` 1, cleared by
                                                                       ERROR_CLEAR, the next pair 0 and its data
                                                                       checked
transposed  a pair of 532 lines                                        flag at the 512th line, cleared, the rest
                                                                       and its ``fill_last`` leave it 0
idle        both banks and the buffer full, the L2 without credits     a line one cycle after the only credit
                                                                       leaves 0, a line in the credit's own
                                                                       cycle (7 waiting) sets ``CREDIT_OVERRUN``
ahb         ``ID``, ``CTRL[2]`` read back, ERROR_CLEAR with no error   0x0102_0608, ``CTRL`` 0x4, flags 0
ctrl_reset  an overrun at occupancy 8                                  ``CREDIT_OVERRUN`` 1, cleared with
                                                                       CLOCK_FORCE set
ctrl_reset  an overrun and an early ``fill_last`` on one line          both flags from that line
ctrl_reset  20 more lines without credit, a clear, one more line       the count held at -16 through the clear,
                                                                       the overrun recorded again
ctrl_reset  errors around a held ERROR_CLEAR, 12 placements            a set at the last clearing edge is lost,
                                                                       a set at the first edge after it is
                                                                       recorded
ctrl_reset  both flags, then a core reset                              both 0 after the reset
==========  =========================================================  ========================================

Cell checks
-----------

``tb/osb_checks.sv`` binds a checker into every clock gate cell (``ICGx1_ASAP7_75t_R``) and every SRAM macro
(``fakeram_256x128``). These modules keep their names in the RTL, in a flattened design and in the netlists, so the
same checks run on all of them. Each gate is told apart by its instance name, and a gate that matches no rule
fails the run. The rules come from the specification's clock gating table and its read pipeline.

==========================  ======================================================================================
check                       rule
==========================  ======================================================================================
edge                        every gated clock rises only with ``core_clk``
reset                       every gate but the SRAM's passes every edge from the fourth after ``core_rst_n``
                            falls to the first after it rises
slice output registers      clocked exactly at edge 4 of each beat
crossbar groups             input, realign and broadcast registers clocked exactly at edges 5, 6 and 7 of each beat
crossbar clock (top)        runs exactly at edges 5 to 8 of each beat, unless ``CLOCK_FORCE`` may be set
fill input, rotation (top)  clocked exactly for a line on the link and for a line taken, unless ``CLOCK_FORCE``
                            may be set
fill buffer entry           clocked only at the edge of a push
link checks (top)           clocked exactly at the edges after a taken line, a credit in that cycle or the one
                            before, or an ERROR_CLEAR edge, unless ``CLOCK_FORCE`` may be set
SRAM macro                  a fill writes each of the 256 rows of a macro exactly once, and the macro is read
                            only after all 256 are written
==========================  ======================================================================================

Beats are placed by ``arr_valid``, whose edge 7 is known at the port, so each rule is judged up to three cycles
late. The idle rules skip twelve cycles after every core reset. The bench treats ``CLOCK_FORCE`` as possibly set
for the rest of a run once it has written a 1 to it. The SRAM gates are left out of the reset rule, because
their enable is the chip enable alone, which stays low in reset, as the specification states.

Sign-off's design check does not accept a bench that reaches inside the design, and it counts each ``bind`` as
such a place. ``designs/*.json`` therefore leave ``tb/osb_checks.sv`` out, and the checks run in ``tb/run.sh``
(and in the simulator runs of ``make latency`` and ``make idle-ratio``, which take the bench's file list) only.

Results
-------

On the RTL frozen at 97707d0 every run passes in Verilator (2.8 s for all twelve, 1.4 s of them for ``ahb``,
after a build of about 70 s) and in the four-state simulator, with the cell checks. The workload prints
``FIGURE feed_pct 100`` and ``FIGURE read_latency 8``. The workload on the final netlists of all three levels,
as ``make latency`` runs it, also passes with the cell checks. Sign-off's gate simulation of the bench without
them passed every run on the synthesized and final netlists of every level, from three random starts and from
all ones.

Sign-off's function checks (``signoff run signoff/NAME.toml --only lock,design,bench,mutants``) passed on every
level. Its coverage check counted 100% of lines and branches at every level, the counters' upper halves included.

=========  ==================  ==================  ==========================================================
level      all modules         control logic       survivors
=========  ==================  ==================  ==========================================================
osb_top    28 of 30            20 of 20            6, 17
osb_slice  27 of 30            18 of 20            3, 5, 10, 93, 103
osb_xbar   29 of 30            14 of 20            25, 90, 97, 99, 100, 103, 109
=========  ==================  ==================  ==========================================================

Mutants that sign-off set aside by its rules (top 13 and 108, slice 4 and 90) and those it proved equivalent
(crossbar 9 and 18) were redrawn and are not counted. The port checks above caught top 28 (``ahb``, ``LINES``
after its carry), top 91 (the ``LINES`` read window), top 105 (``ahb``, the pong pair read back after lines waited
with the fill pointer on it) and crossbar 7 (``core_reset``, ``arr_valid`` after the third edge).

With ``tb/osb_checks.sv`` added to the bench lists, the same draws caught every mutant at every level (30 of 30
and 20 of 20), while the design check failed on the two ``bind`` lines. The cell checks caught each survivor in
the table below, on the rule named there. The rules that no drawn mutant reached (crossbar clock, rotation, fill
buffer entry, crossbar input registers, and a read of an SRAM before its fill is complete) were each seen to
fail in a scratch copy of the RTL, on a gate enable tied to 1 or on an A pong read enable that ignores the bank.

Survivors and known weaknesses
------------------------------

Every survivor of sign-off's draws changes only a clock gate or an SRAM pin, and no run at the ports can see it.

===================================================  ===========================================================
mutant                                               effect, and the cell check that catches it
===================================================  ===========================================================
top 6, slice 5: a fill buffer entry's gate no        The entries hold data only and have no reset, so no port
longer forced on in reset                            value changes. Reset rule.
slice 103, crossbar 25, 100: a reuse entry's, the    As above, for the reuse entry and the crossbar's realign
realign and the input gate no longer forced on in    and input registers. Reset rule.
reset
crossbar 90, 97, 109: realign or broadcast gate      The gate stays open outside reset and shut in reset. The
with its reset term inverted                         registers reload values they already hold. Reset rule.
crossbar 99, 103: broadcast or realign gate stuck    The registers reload values they already hold, so the
on                                                   outputs hold while ``arr_valid`` is low. Crossbar group
                                                     rule.
top 17: fill input gate stuck on                     The input registers load every cycle, and only the line
                                                     valid decides what is used. Fill input rule.
slice 10: output group gate stuck on                 The slice outputs follow the reuse file between beats,
                                                     and the crossbar takes them only with its valid. Slice
                                                     output rule.
slice 3: a reuse entry's gate clocked on the         The entry captures half a cycle early. The data is stable
falling edge                                         by then in a zero-delay simulation, and the allocation
                                                     never reads an entry at the edge that rewrites it. Edge
                                                     rule.
slice 93: A ping write enable stuck on               Every read of that macro also writes the fill head into
                                                     the row. The model returns the old word on a write, and
                                                     each row is read from SRAM once per pair and rewritten
                                                     by the next fill first. SRAM rule.
===================================================  ===========================================================

The bench's own trial with random operator flips, in a scratch copy, left two more: the reset value of
``CLOCK_FORCE`` (visible only as power) and a line of the sequencer that ``REUSE_DEPTH`` of 6 switches off.

Protocol models
---------------

``make model`` runs the two Murphi models of ``doc/protocol.rst`` (outside CI). Their counterexamples became bench
checks: the reset credits against the first pops (cold_start, random), the full and release timing at full link
rate (workload, order3x3) and a core reset with lines in flight (core_reset).

Gate level and scan
-------------------

Sign-off's gate simulation passed every run on the synthesized and final netlists of both partitions and of the
top, from three random starts and from all ones (see Results). Coverage runs in CI from the RTL freeze on.

Two gate-level checks of our own run on the final netlists of all three levels together:

- ``make scan-flush`` shifts zeros, a walking one and a phased 0011 pattern through all 20 chains at the 10 ns shift
  period and checks each output after exactly the chain's length, inverted where the chain has an odd number of
  SDFH stages. All 20 chains and the three per-level flop totals passed (23 items).
- ``make reset-xcheck`` starts the four-state simulator from X everywhere, holds both resets for 16 cycles of their
  clocks and checks that ``cmd_ready``, ``fill_ready``, ``fill_credit``, ``arr_valid``, ``ahb_hreadyout`` and
  ``ahb_hresp``, every partition's clock, reset and valid inputs, and every SRAM's chip enable and clock are known
  after reset, on the RTL and on the netlist (122 items passed). The array data outputs and ``ahb_hrdata`` may stay
  unknown until data is written, as the interface allows.

Each was seen to fail on a damaged input: a crossbar chain cut at its first flop, and a reset removed from the
command queue.
