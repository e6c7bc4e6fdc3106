Verification
============

The top-level testbench (``tb/osb_tb.sv``) was written from the specification and the interface, not from the
RTL. It drives the L2 link, the command port and the AHB-Lite port, and checks every beat at the array port
against the reference model (``tb/osb_ref_pkg.sv``), which keeps the two operands as rows per bank and predicts
each operand pair from the fill lines, the rotation, the swap, the tile order, the reuse file, the crossbar and the
broadcast. ``arr_valid`` is checked in every cycle, and the array outputs must hold while it is low. Each slice and
the crossbar are tested where they stand, so all four slices carry traffic in every run.

Release 1.2 added the link error flags, first as a patch on the RTL and bench of release 1.1. Release 1.3
folds that patch into ``rtl/``, ``tb/`` and ``tests/``, and ``make bench`` runs ``tb/run.sh`` on ``rtl/``.
Release 1.4 drops a line that would overrun a full fill buffer and counts it back into the link checks' credit
count. Its bench adds those cases to the released runs, which stay twelve. It was carried as a patch on release
1.3's sources, and release 1.5 folds it into ``rtl/``, ``tb/`` and ``tests/``. The lock holds only the limits.
Every released run and check stays, and the link error cases ride in the released runs (sections Link errors
and Overruns into a full buffer).

Runs
----

``tb/run.sh`` builds the bench twice and runs all twelve on each build. The first build reads ``rtl/`` as
released, with ``REUSE_DEPTH`` 6. The second reads a copy of ``rtl/osb_pkg.sv`` with ``REUSE_DEPTH`` 4, the
smallest depth that the specification allows, in which the sequencer has only the 2x2 order and runs the code
that depth 6 leaves out. Its runs take ``+reuse_depth=4`` and expect 0x04 in ``ID[15:8]``, and a run whose
depth differs from the package's fails at once. No build at depth 5 is run. Sign-off runs the twelve runs of the
first build from ``designs/*.json``, which name ``rtl/`` and ``tb/``, without the cell checks described below. The 1,250 MHz configurations read
``designs/*_1250.json``, which differ only in the core period, so sign-off runs the bench there at 0.8 ns.

================  ==============================================================================================
run               what it shows
================  ==============================================================================================
workload          sustained 2x2 traffic at full link rate over at least four swaps; prints ``feed_pct`` and
                  ``read_latency`` and the busy window for power
cold_start        the first pair after reset, with the reset credits and the first pops
transposed        transposed lines with quarters out of order, interleaved with the other operand, then pairs of
                  wrong length and lines with ``fill_last`` dropped from a full buffer: one alone, then nine
                  cases of dropped pair ends at link latencies 1 to 5, L2 answer times 0 to 4
                  (``+drop_case=<name>`` runs one alone)
single_beat       isolated beats and stall bubbles, ``arr_valid`` in every cycle
core_reset        ``core_rst_n`` alone in mid-traffic, a fill and a command in the first cycle after it, then
                  the core reset swept across reads of every core-side register (section Core resets across
                  reads)
fab_reset         ``fab_rst_n`` alone in mid-traffic, an AHB access in the first cycle after it
ahb               every register, the ERROR cases, the address decode (every address below 0x040 and every
                  address one bit away from a register) and core-side accesses during a core reset, both banks
                  full with the fill pointer on pong and lines waiting, then 128 pairs at full rate that take
                  ``LINES`` and ``BEATS`` past 65,536 (the carry out of their low halves)
order3x3          3x3 commands mixed with 2x2 ones, which at ``REUSE_DEPTH`` 4 must run as 2x2 commands
idle              both banks and the fill buffer full, then a quiet window for the idle power, then the overruns
                  into a full buffer of release 1.4 and six pairs after them
ctrl_reset        a non-default ``CTRL`` across a core-only reset, ``cmd_ready`` until it arrives
random            random line order, layouts, commands and link latency (seeds 1 and 2)
================  ==============================================================================================

Three port checks follow the interface closely:

- ``cmd_ready`` and ``fill_ready`` must be low from the second ``core_clk`` edge after ``core_rst_n`` falls, and
  ``arr_valid`` from the third, the interface's limits, judged at the edges that sample them. Release 1.1's
  bench allowed one edge more.
- A command of the other tile order is offered at exactly the edge that issues the running command's last beat,
  and must be accepted there and run in its own order (order3x3).
- A ``LINES`` read during traffic must return a value that the core held while the request crossed. The bench
  keeps the edge at which each accepted line is counted, and the value must lie between the count at the edge
  that took the address phase and the count two ``fab_clk`` edges before the transfer ended, the time the
  acknowledge needs to cross back through its synchronizer. The reads of the long ``ahb`` run fall while lines
  arrive in every cycle, so a held value that follows the counter shows.

Core resets across reads
------------------------

The core_reset run ends with a sweep of ``core_rst_n`` across core-side reads. At each point one command runs
from a full bank while the next pair fills the other, so ``BEATS``, ``LINES`` and ``STALLS`` are counting and
``STATUS`` shows the full bank, one queued command and the busy pipeline. The bench reads ``STATUS``,
``BEATS``, ``LINES`` or ``STALLS`` in turn and lets the pin fall 0.05 ns plus a multiple of 0.15 ns after the
edge that takes the address phase, up to seven ``fab_clk`` cycles plus one ``core_clk`` cycle, which is past
the end of the longest data phase. Each reset lasts 16 to 24 core cycles. At 0.889 ns that gives 84 offsets for
each register, 336 points. The step divides neither clock period, the address phases fall all over the core
cycle, and a random gap of 0 to 16 core cycles before each read puts some reads right behind the previous
handshake and others after it has closed. A fall within 10 ps of a core edge is moved 20 ps later, since the
bench cannot tell on which side of the edge the design sees it. ``+sweep_step_ns`` sets another step.

Each read is checked as follows:

- ERROR is allowed, except for a read that ended before the pin fell.
- OKAY is allowed only after the core can have answered, that is, when the pin falls after the second core edge
  after the address phase.
- An OKAY read returns a value that the core held between the address phase and the fall of the pin. For
  ``STATUS`` that means the bank, queue and busy bits of the running command, with the occupancy and the flags
  checked as in any ``STATUS`` read. A counter must lie between the bench's counts at those two moments, with
  ``BEATS`` up to 8 ahead and ``STALLS`` within the margin of the quiet check. A value of the core reset fails
  (0 for a counter, 0x0000_0000 or 0x0000_0400 for ``STATUS``).
- For each register the sweep must give at least one ERROR, at least one OKAY whose reset fell inside the data
  phase, and at least one read that ended before its reset. The run notes these counts and how many address
  phases fell in each eighth of the core cycle.

After each reset the link and a command start again, and once the command runs the bench reads ``ID``,
``CTRL`` and the four core-side registers, which must show the traffic since the reset. The last pair is then
read out and every register is checked quiet. The sweep takes about 220,000 core cycles, most of the run's 6 s.
Earlier in the run, the ``BEATS`` read issued one ``fab_clk`` cycle before the second core reset, with the design
quiet, may end with ERROR or with OKAY and the count before the reset.

Link errors
-----------

The L2 model can send a line without a credit at a chosen cycle, in the cycle that returns a credit or as a
burst, put ``fill_last`` on such a line, and send a pair that ends early or runs long. The reference model
predicts both flags from the traffic that the bench drives, and every ``STATUS`` read is checked against it over
the same window of edges as the ``LINES`` check below. A run fails if the model sees a protocol error that the
run did not plan. ``ID`` is checked against the literal 0x0103_0608 (0x0103_0408 in the depth-4 runs). The
bench takes the six register addresses from the interface's register table, not from the design's package, so
a wrong address constant in the package shows as an ERROR or a wrong read.

After a deliberate error the data of the damaged pair are undefined, so the bench stops checking the data of the
beats from the bank that took a bad line (their count, timing and hold are still checked), and the SRAM cell
rule rests until the next clean fill. A pair that only lost lines to drops is still checked (next section).
Overruns are placed inside a pair with no ``fill_last`` waiting, so the pair boundaries hold, but for the
transposed cases that drop a ``fill_last`` on purpose. Each clear of the flags also writes ``ENABLE`` to 0, so
that ``cmd_ready``, which follows the core's copy of ``CTRL`` at the next edge, shows the edge at which the copy
of ERROR_CLEAR changes.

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
ahb         ``ID``, ``CTRL[2]`` read back, ERROR_CLEAR with no error   0x0103_0608, ``CTRL`` 0x4, flags 0
ctrl_reset  an overrun at occupancy 8, dropped since release 1.4       ``CREDIT_OVERRUN`` 1, cleared with
                                                                       CLOCK_FORCE set, occupancy 8
ctrl_reset  an overrun and an early ``fill_last`` on one line          both flags from that line
ctrl_reset  20 more lines without credit, a clear, one more line       all 22 dropped, occupancy 8; the overrun
                                                                       recorded again after the clear (since
                                                                       release 1.4 each drop is counted back, so
                                                                       the count no longer reaches -16)
ctrl_reset  errors around a held ERROR_CLEAR, 12 placements            a set at the last clearing edge is lost,
                                                                       a set at the first edge after it is
                                                                       recorded
ctrl_reset  both flags, then a core reset                              both 0 after the reset
ctrl_reset  an overrun at 14 points around a ``STATUS`` read           1 if set by the edge that took the
                                                                       address, 0 if set after the last edge at
                                                                       which the core can have taken the value,
                                                                       and 1 in the next read
fab_reset   ``PAIR_LENGTH`` set, then a fabric reset alone             still 1 in the first read after it and
                                                                       in a later one
fab_reset   ERROR_CLEAR held in the core, errors during the fabric     both 0, ``CTRL`` reads 0x1, an error
            reset and before ``CTRL``'s reset value arrives            after the hold ends is recorded
==========  =========================================================  ========================================

Overruns into a full buffer
---------------------------

The bench keeps the fill buffer as the ports show it (``fill_buffer_model`` in ``tb/osb_ref_pkg.sv``), from the
specification's timing: a line on the port in cycle t enters the buffer at edge t+3, and once the 8 opening
credits are out, each ``fill_credit`` is the credit of a pop at the edge that registered it. A line that finds 8
lines at an edge with no pop is dropped. The reference model takes every kept line at its push edge and never a
dropped one, so the rows that a dropped line would have written keep the bank's older data in the model as in
the block, and such a pair is compared word for word. The link checks' model counts a dropped line back as a
credit in the cycle after the drop, and records as a fault a credit in that cycle. The L2 model takes a dropped
line back into its own count when the block does, as an L2 whose count ran one too high holds it after the line.

With that, four checks hold in every run: each ``STATUS`` read gives an occupancy of at most 8 that the buffer
held after an edge of the read's window; at every quiet register check the credits returned equal the lines
taken, less the lines dropped and the lines waiting, plus 8 (the 1.2 bench allowed a lost line per overrun
here); a line sent with a credit never finds the buffer full; and the credit count of the model never falls
below -3.

==========  =========================================================  ========================================
run         case                                                       checked
==========  =========================================================  ========================================
idle        both banks full, lines 0 to 7 of pair 7 waiting, the L2    dropped, ``CREDIT_OVERRUN`` 1, occupancy
            out of credits: line 8 without a credit                    8, credits exact
idle        lines 9 to 13 in a row                                     all five dropped, the flag, occupancy 8
idle        a command frees bank 1, a line one cycle after the only    legal, flags 0: the six drops were
            credit                                                     counted back
idle        pair 7 read                                                word for word, its rows 4 to 6 of both
                                                                       operands holding those of pair 5
idle        a command frees bank 0, a line that enters the full        taken, occupancy stays 8,
            buffer at the edge of its first pop (edge 503 after the    ``CREDIT_OVERRUN`` 1: a later overrun is
            command's first beat)                                      still reported; its pair not compared
idle        six pairs after them at full rate, link latency 4, no      word for word, feed 100% over commands
            reset                                                      10 to 14 (the run's note)
transposed  both banks full, 8 lines of a pair waiting: a line with    dropped, both flags; line 7 ends the
            ``fill_last`` without a credit                             short pair, whose rows with no line keep
                                                                       older data, and the two pairs after it
                                                                       are read as named, word for word, with
                                                                       no reset
transposed  the same, then line 8 of the pair and a one-line pair,     both dropped at consecutive edges, both
            each with ``fill_last`` and without a credit, back to      flags; line 7 ends the pair and the
            back (``two_ends``)                                        one-line pair is a pair of no line (a
                                                                       bank marked full with no write), and the
                                                                       three pairs after them are read as named
transposed  a one-line pair at the head of the buffer and 7 lines of   dropped, both flags; the one-line pair
            the next pair behind it: line 7 of that pair with          keeps its bank, line 6 ends the next
            ``fill_last`` and without a credit (``behind_own_last``)   pair, and the two pairs after are read
                                                                       as named
transposed  line 8 of the pair and the one-line pairs 3 to 10, back    all nine dropped; eight pairs of no
            to back (``nine_ends``)                                    line, and pairs 11 to 13 are read as
                                                                       named
transposed  six one-line pairs and a two-line pair waiting, three      three pairs of no line behind the newest
            one-line pairs dropped (``behind_short_pairs``)            line, each waiting line in its own pair,
                                                                       the two pairs after read as named
transposed  an eight-line pair waiting, fifteen one-line pairs         fifteen pairs of no line; the eight-line
            dropped (``fifteen_ends``)                                 pair read with the rows it sent, the two
                                                                       pairs after read as named
transposed  a three-line pair ahead of 5 lines of the next pair,       the three-line pair in a bank of its
            line 5 of that pair with ``fill_last`` dropped             own, its rows read as sent; line 4 ends
            (``short_pair_ahead``)                                     the next pair, the two pairs after read
                                                                       as named
transposed  two pairs of no line ahead of 8 lines of a later pair,     the ends kept in arrival order, the two
            then its line 8 and a one-line pair dropped                pairs after read as named
            (``second_overrun``)
transposed  the same two pairs of no line, a line without a credit     dropped with the fill bank free (the
            at each edge at which a freed bank is marked full for      fill control check shows it), occupancy
            one of them (``overrun_at_empty_pair``)                    8, the two pairs after read as named
transposed  an eight-line pair waiting, sixteen one-line pairs         fifteen pairs of no line and the last
            dropped (``lost_end``)                                     end lost, so the commands that name the
                                                                       three pairs after them read the pair
                                                                       after the one named, word for word, and
                                                                       the one that names the last pair waits
                                                                       with both banks empty; after a core
                                                                       reset two pairs are read as named
transposed  every command on a pair of no line (235 in the run), with  first beat at exactly the latest of 8
            the fill control check bound                               edges after its bank is marked full, 8
                                                                       after its acceptance and the cycle after
                                                                       the last beat of the command before; the
                                                                       mark sets none of them, which start 513
                                                                       to 873 edges later, 230 after the
                                                                       command before and 5 after their
                                                                       acceptance
ctrl_reset  22 lines into a full buffer (above)                        every one dropped, occupancy 8
core_reset  the overrun of release 1.2 into an empty buffer            unchanged: taken, written, its credit
                                                                       returned (credits exact)
idle        the overrun of release 1.2 in the credit's own cycle, the  unchanged: taken, written, its credit
            buffer with room                                           returned (credits exact)
all         every ``STATUS`` read, ``ID``                              occupancy at most 8 and as the buffer
                                                                       held it, ``ID_VERSION`` 0x0103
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
fill buffer entry           clocked only at the edge of a push, and never at the edge of a dropped line
link checks (top)           clocked exactly at the edges after a taken line, a credit in that cycle or the one
                            before, a line dropped at that edge or the one before (counted as a credit in the
                            cycle after its edge), or an ERROR_CLEAR edge, unless ``CLOCK_FORCE`` may be set
SRAM macro                  a fill writes each of the 256 rows of a macro exactly once, and the macro is read
                            only after all 256 are written
link check count (RTL)      ``fill_credit`` and ``drop_seen`` are never 1 in one cycle, ``drop_seen`` follows
                            exactly the drops of the bench's fill buffer, and the count never falls below -3
fill control (RTL)          the occupancy never passes 8, and each edge at which a line is dropped with the fill
                            bank free is reported to the bench (``overrun_at_empty_pair`` requires one), as is
                            each edge at which a bank is marked full for a pair of no line
==========================  ======================================================================================

The count check is bound into ``osb_link_check`` and the fill control check into ``osb_fill``, which only the RTL
holds, so in a netlist their binds find no target and are left out. Without the fill control check the transposed
case ``overrun_at_empty_pair`` rests on the port checks alone, and the start of a command on a pair of no line is
not judged. The others are bound into cells and macros. After a pair with link errors the SRAM rule starts again
at the first write after a read, once the bench resumes it, so a fill already under way when the rule resumes is
not judged (since release 1.4; the drops' pairs stream on at full rate, where a fill is always under way). Beats
are placed by ``arr_valid``, whose edge 7 is known at the port, so each rule is judged up to three cycles late. In
release 1.2's ECO'd top the link checks' gate was an ``ICGx4_ASAP7_75t_R``, which the bind did not reach. The top
of release 1.3 is synthesized from its RTL, and the gate is the wrapper's ``ICGx1_ASAP7_75t_R``
(``u_link_check.u_check_clkgate.u_icg``) in the final netlist, so its rule runs there too. The spare clock gates
are ``ICGx4_ASAP7_75t_R`` cells outside the RTL, which the bind does not reach. The idle rules skip twelve cycles
after every core reset. The bench treats ``CLOCK_FORCE`` as possibly set for the rest of a run once it has written
a 1 to it. The SRAM gates are left out of the reset rule, because their enable is the chip enable alone, which
stays low in reset, as the specification states.

Sign-off's design check does not accept a bench that reaches inside the design, and it counts each ``bind`` as
such a place. ``designs/*.json`` therefore leave ``tb/osb_checks.sv`` out, and the checks run in ``tb/run.sh``
(and in the simulator runs of ``make latency`` and ``make idle-ratio``, which take the bench's file list) only.

Results
-------

On the sources of release 1.4 as ``eco/overrun_drop.patch`` gives them (with the pair end of a dropped last
line), ``make bench`` ended with ``12 passed, 0 failed``, with the cell checks (8.4 s for all twelve runs after a
build of about 16 minutes on a loaded machine). The workload prints ``FIGURE feed_pct 100`` and ``FIGURE
read_latency 8``, and the idle run notes a feed of 100% over the five commands after its drops (2,560 beats in
2,560 cycles). The runs dropped 6 lines (idle), 1 (transposed) and 42 (ctrl_reset), and compared 512 beats of a
pair with dropped lines in idle and in transposed. The same bench on the RTL without the pair end (commit 384d403
of the fill control) ended with ``11 passed, 1 failed``: transposed read wrong data from command 15 on, the first
command after the dropped ``fill_last``, so the case catches the fault it was written for.

Sign-off's function checks at the top (``signoff run signoff/osb_top.toml -j 4 --only
lock,design,bench,coverage,mutants``, then ``--only mutants --seed 2``) all passed. The first run below was on
the RTL and bench before the pair end was added. On the final sources (CI's run on the release commit and a
second draw in a work tree of the same sources) every figure and survivor came out the same, with coverage of
434 of 434 lines and 196 of 197 branches:

=================  ============================================================================================
check              result
=================  ============================================================================================
lock, design       2 of 2 and 14 of 14 items; no lock holds the bench
bench              all twelve runs, at 0.889 ns
coverage           lines 100% (428 of 428), branches 99.5% (194 of 195); the branch left is the hold of the
                   credit count at -16 (``rtl/osb_link_check.sv`` line 64), which release 1.4 no longer
                   reaches
mutants            28 of 30 over all modules, 20 of 20 in control logic; survivors 7 and 18
mutants, seed 2    29 of 30 and 19 of 20; survivors 11 and 94
=================  ============================================================================================

The survivors are those of release 1.3's draw and of release 1.2's second draw, at the same lines and operators,
and are listed below; no new survivor came up. Sign-off set aside mutants 14 and 109 of the first draw by its
rules and redrew them, and 13 of the second, where it also proved two others equivalent. Of the logic that
release 1.4 changed, the first draw drew ``~drop`` stuck at 0 in the fill push (control mutant 97, caught by
cold_start), and the second drew none. A scratch copy of the RTL with nine mutants of that logic, chosen by
hand and run through the bench as sign-off runs it (without the cell checks), gave:

==================================================  =================================================================
mutant                                              caught by
==================================================  =================================================================
the drop left out of the credit copy                idle (the line one cycle after the only credit, after six drops,
                                                    reads ``CREDIT_OVERRUN`` 1) and transposed
the drop left out of the checks' gate enable        the same
``drop_seen`` stuck at 0                            the same
``fill_last`` flag written at a drop                transposed (beats where none are due, after the dropped
                                                    ``fill_last``)
tail advanced at a drop                             transposed (data) and idle (the link stalls)
occupancy counting a dropped line                   idle, transposed and ctrl_reset (``STATUS`` occupancy 9)
a line dropped although a line leaves               idle (``STATUS`` occupancy below the buffer's)
the slices writing a dropped line                   idle and transposed (data)
the count's hold at -16 taken out                   no run: the count no longer reaches -16
==================================================  =================================================================

The count check of ``tb/osb_checks.sv`` was seen to fail on a scratch copy of the RTL that returns a credit in
the cycle after a drop: idle, ctrl_reset and transposed reported ``fill_credit`` and ``drop_seen`` both 1, and
``drop_seen`` where the bench's fill buffer dropped no line. In the same copy without that change, the pair of
the idle run's line at the edge of a pop, read with its differences shown, differed from the lines sent only in
A row 0, the row of the line that left at that edge.

The fill control was later changed to register its kept push (doc/spec.rst, section Overrun into a full buffer).
``tests/cases/push_register_proof.sh`` proves that the fill control and bank flags give the outputs of release
1.4's in every cycle after a reset, as long as no line with ``fill_last`` is dropped. Release 1.4 kept a single
dropped end, which the next pop took, so the two differ by design outside those traces. A cover run of the same
script reaches a drop and a push into a full buffer at a pop edge within them. The proof fails on a copy that
reads the bank flag of the current fill bank instead of the next one. On the changed RTL (commit 846233b, which
49a86c2 keeps) ``make bench`` ended with ``12 passed, 0 failed``, and sign-off's function checks at the top
(``signoff run signoff/osb_top.toml --only design,bench,coverage,mutants,equiv,rtl,size -j 4``) all passed:

=================  ============================================================================================
check              result
=================  ============================================================================================
design, bench      14 of 14 and 16 of 16 items, all twelve runs
coverage           lines 100% (439 of 439), branches 99.5% (198 of 199); the branch left is the same hold of
                   the credit count at -16
mutants            28 of 30 over all modules, 20 of 20 in control logic; survivors 7 and 18
equiv, rtl, size   passed on the final netlist of 49a86c2 (a run of its own), 4,647 synthesized cells
=================  ============================================================================================

The survivors are 7 and 18 of release 1.4's draw, at the same lines and operators (listed below). Sign-off set
aside mutants 15 and 109 by its rules and redrew them. The changed text moved one mutant of the draw into the
new logic: mutant 14, bit 0 of the bank clear stuck at 1 in ``osb_swap``'s next full flags, which cold_start
catches. Control mutant 97 is now the registered ``push_kept`` inverted, caught by cold_start as well. No drawn
mutant reached the drop decision itself, which the proof covers.

Sign-off's function checks of release 1.3 ran in its record run (``make signoff SIGNOFF_FLAGS=--record``,
runs/signoff.csv), on every level at both grades, and passed. Its coverage check counted 100% of lines and
branches at every level.

=========  ==================  ==================  ==========================================================
level      all modules         control logic       survivors
=========  ==================  ==================  ==========================================================
osb_top    28 of 30            20 of 20            7, 18
osb_slice  27 of 30            18 of 20            3, 5, 10, 93, 103
osb_xbar   29 of 30            14 of 20            25, 90, 97, 99, 100, 103, 109
=========  ==================  ==================  ==========================================================

The survivors are those of release 1.2, at the same numbers, lines and operators. The crossbar's RTL changed in
this release (one broadcast register per half), so its draw was run again: it drew the same gate enables and
left the same seven, and no mutant of the new broadcast registers survives. Mutants that sign-off set aside by
its rules (top 14 and 108, slice 4 and 90) were redrawn and are not counted. In release 1.1's draws the port
checks above caught top 28 (``ahb``, ``LINES`` after its carry), top 91 (the ``LINES`` read window), top 105
(``ahb``, the pong pair read back after lines waited with the fill pointer on it) and crossbar 7
(``core_reset``, ``arr_valid`` after the third edge).

Each crossbar survivor of the 1.3 draw was written into a scratch copy of ``rtl/osb_xbar.sv`` and run through
``tb/run.sh`` with the cell checks: all six distinct mutants (90 and 97 give the same enable) failed all twelve
runs, on the reset rule (25, 90, 100, 109) or the crossbar group rule (99, 103). The slice's and the top's
survivors are the mutants of release 1.1, whose RTL lines are unchanged, and were not run again with the cell
checks in this release.

A second draw at the top (``--only mutants --seed 2``), which sign-off does not run by itself, was run in release
1.2 and not in 1.3. It first left four survivors in released logic. Two of them got better tests. The bench holds
``cmd_ready`` and ``fill_ready`` low from the second edge after ``core_rst_n`` falls and ``arr_valid`` from the
third, as the interface states, which catches a core reset synchronizer without its asynchronous clear (seed 2
mutant 14, one edge late). The order3x3 run offers a command of the other order at exactly the edge that issues
the running command's last beat, which catches a queue that takes it as the running one leaves (mutant 102). The
draw then gave 29 of 30 and 19 of 20, with survivors 11 and 94, listed below.

With ``tb/osb_checks.sv`` added to the bench lists, release 1.1's draws caught every mutant at every level
(30 of 30 and 20 of 20), while the design check failed on the two ``bind`` lines. The cell checks caught each
survivor in the table below, on the rule named there. The rules that no drawn mutant reached (crossbar clock,
rotation, fill buffer entry, crossbar input registers, and a read of an SRAM before its fill is complete) were
each seen to fail in a scratch copy of the RTL, on a gate enable tied to 1 or on an A pong read enable that
ignores the bank.

Split read selects of the slice
-------------------------------

The slice's A read selects were split into four copies, one per 32 output bits (runs/slice-read-select.rst).
On that RTL (commit 8eea14c) ``make bench`` ended with ``12 passed, 0 failed``, and sign-off's rtl and equiv
checks of the slice proved the synthesized netlist equal to the RTL and the final netlist equal to the
synthesized one (256 outputs, 2,975 register next states, 24 A select copies among them). We ran the function
checks again at the top (``signoff run signoff/osb_top.toml --only design,bench,coverage,mutants -j 4``) and on
the slice's own draw (the same command on ``signoff/osb_slice.toml``, whose mutants come from the slice's
modules and are judged by the top's bench). Both passed design, bench, coverage and mutants:

=========  ============  =============  ===============  ==========================================================
level      all modules   control logic  set aside        survivors
=========  ============  =============  ===============  ==========================================================
osb_top    28 of 30      20 of 20       14, 109          6, 18
osb_slice  27 of 30      18 of 20       4, 90            3, 6, 12, 93, 103
=========  ============  =============  ===============  ==========================================================

Every survivor is of a kind listed below, on an unchanged line: top 6 and slice 6 are a fill buffer entry's gate
no longer forced on in reset, and slice 12 is ``valid_s3`` stuck at 1, which keeps the output group gate on.
The other numbers are those of release 1.3. Of the changed logic the draws took a select copy stuck at 1 (slice
0), a bit of the entry decode (top 23, slice 11), an output bit of a group's mux (top 8, slice 20) and a B
select stuck at 0 (slice 23), all caught by cold_start.

Survivors and known weaknesses
------------------------------

Every survivor of sign-off's draws changes only a clock gate or an SRAM pin, and no run at the ports can see it.
The top's survivors 7, 18, 11 and 94 of release 1.4's draws are among them, on unchanged lines.

===================================================  ===========================================================
mutant                                               effect, and the cell check that catches it
===================================================  ===========================================================
top 7, slice 5: a fill buffer entry's gate no        The entries hold data only and have no reset, so no port
longer forced on in reset                            value changes. Reset rule.
slice 103, crossbar 25, 100: a reuse entry's, the    As above, for the reuse entry and the crossbar's realign
realign and the input gate no longer forced on in    and input registers. Reset rule.
reset
crossbar 90, 97, 109: realign or broadcast gate      The gate stays open outside reset and shut in reset. The
with its reset term inverted                         registers reload values they already hold. Reset rule.
crossbar 99, 103: broadcast or realign gate stuck    The registers reload values they already hold, so the
on                                                   outputs hold while ``arr_valid`` is low. Crossbar group
                                                     rule.
seed 2, top 11: crossbar clock enable stuck on       The crossbar's valids take a 0 at the extra edges, and its
                                                     data registers sit behind their own gates. Only power
                                                     changes. Crossbar clock rule.
seed 2, top 94: a slice's bypass operand register    The register is reloaded at every slice edge, and a line
loads 1                                              pushed into an empty buffer is written two edges later at
                                                     the earliest, so the wrong value is never used. Only an
                                                     overrun into a full buffer, whose data are undefined,
                                                     could read it. No cell check covers it.
top 18: fill input gate stuck on                     The input registers load every cycle, and only the line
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
``CLOCK_FORCE`` (visible only as power) and a line of the sequencer that ``REUSE_DEPTH`` of 6 switches off. The
depth-4 build now runs the 2x2 order's own sequencer code (section Runs).

The bench and its reference model still take the tile orders' K (``K_2X2``, ``K_3X3``), the fill depth and the
row count from the design's package. A copy of the package with ``K_3X3`` set to 84 passed all 24 runs of
``tb/run.sh``, although its 3x3 commands issue 756 beats where the interface gives 765. ``ID[7:0]`` is checked
against the literal, so a wrong ``FILL_DEPTH`` shows, and a copy with ``K_2X2`` set to 127 failed every run.

Since release 1.4 the link checks' count stays between -3 and 8, so its hold at -16 is never reached: one branch
stays uncovered, and a mutant there changes nothing that a run can see. Every dropped line that carries
``fill_last`` ends one pair in arrival order (design review, G3 and G4), which the transposed run checks in ten
cases. The transposed case ``lost_end`` reaches the hold of the fill control's count at 15 dropped ends, and fails
at every link latency on a scratch copy whose count wraps to 0 there.

The core takes the ``CTRL`` copy only with the fabric reset released, as it takes read data. No run shows a
difference without that condition. A fabric reset would have to clear the acknowledge while the request is still
high, after the fabric's held value has changed, and the fab_reset run places no reset so.

On the sources of release 1.5, with both changes (commit b16a5fe), CI's function checks at the top
(``signoff run signoff/osb_top.toml --only lock,design,bench,coverage,mutants``) passed: bench 16 of 16 items,
lines 442 of 442 and branches 198 of 199 (the credit count's hold at -16), mutants 28 of 30 over all modules and
20 of 20 in control logic, with survivors 6 and 18 as above and 15 and 109 set aside by sign-off's rules. The
whole of ``.ci/run`` then passed in a clean clone of commit ada83e6 with an empty home folder in 19 minutes,
with the same survivors.

On the sources of release 1.5.1, with the core_reset sweep and the new transposed cases, the tops' record runs
(every check, runs/release-1.5.1.rst) passed: bench 16 of 16 items, lines 443 of 443 and branches 200 of 201
(the same hold at -16), mutants 28 of 30 and 20 of 20, with survivors 6 and 18, and gate-level simulation 24 of
24 items.

On the sources of release 1.5.2, with the ten dropped-end cases, the tops' record runs (every check,
runs/release-1.5.2.rst) passed the function checks: bench 16 of 16 items, lines 461 of 461 and branches 211 of
212 (the same hold at -16), mutants 28 of 30 and 20 of 20, with survivors 6 and 18, and gate-level simulation
24 of 24 items. The fill control's bound proof (``tests/cases/fill_bound_proof.sh``) shows for any inputs that
the occupancy never passes 8 and that no line is popped while pairs of no line wait, and reaches pairs of no
line and a line into the full buffer while they hold the pops. It fails at step 40 of the engine's trace on a
copy whose kept push leaves that hold out.

After release 1.5.2 the bench took its register addresses from the interface's table, gained the decode sweep
of the ahb run and the depth-4 build (section Runs), with ``rtl/`` unchanged. On that bench (commit f466ddc)
``tb/run.sh`` passed all 24 runs. Sign-off's function checks at the top gave the same figures as on release
1.5.2: bench 16 of 16 items, lines 461 of 461, branches 211 of 212, and mutants 28 of 30 and 20 of 20 with
survivors 6 and 18. Two scratch copies of the RTL then failed it:

==============================================================  ==============================================
copy                                                            ``tb/run.sh``
==============================================================  ==============================================
``REG_BEATS`` at 0x00D instead of 0x00C                         all 24 runs fail: 0x00C answers ERROR, and the
                                                                sweep's read of 0x00D answers OKAY
the 2x2 order's group count without its reset                   the depth-4 core_reset run fails: the first
                                                                command after a reset in mid-command starts at
                                                                row 108; the other 23 runs pass
==============================================================  ==============================================

The bench does not reach an overrun into a full buffer at the edge that pops a pair's last line. A scratch copy
of the registered push that reads the full flag of the current fill bank instead of the next one, which drops
a line there that release 1.4 takes, passed all twelve runs of ``tb/run.sh``. No run has that stimulus, so the
case is listed here. ``tests/cases/push_register_proof.sh`` fails on that copy, at step 15 or 16 of the
engine's trace.

Protocol models
---------------

``make model`` runs the two Murphi models of ``doc/protocol.rst`` (outside CI). Their counterexamples became bench
checks: the reset credits against the first pops (cold_start, random), the full and release timing at full link
rate (workload, order3x3) and a core reset with lines in flight (core_reset).

Gate level and scan
-------------------

Sign-off's gate simulation runs the bench on the synthesized and final netlists of both partitions and of the
top, from three random starts and from all ones, in every configuration's
sign-off run, with the spare cells in. Coverage runs in CI from the RTL freeze on.

Two gate-level checks of the project run on the final netlists of all three levels together:

- ``make scan-flush`` shifts zeros, a walking one and a phased 0011 pattern through all 20 chains at the 10 ns shift
  period and checks each output after exactly the chain's length, inverted where the chain has an odd number of
  SDFH stages. In release 1.3 the chains hold the spare flops too (16 in each slice, 40 in the crossbar, 32 at
  the top), and all 20 chains and the three per-level flop totals passed (23 items; chains of 988, 988 and 987
  in each slice, 787 in the crossbar, 463, 463, 461 and 56 at the top).
- ``make reset-xcheck`` starts the four-state simulator from X everywhere, holds both resets for 16 cycles of their
  clocks and checks that ``cmd_ready``, ``fill_ready``, ``fill_credit``, ``arr_valid``, ``ahb_hreadyout`` and
  ``ahb_hresp``, every partition's clock, reset and valid inputs, and every SRAM's chip enable and clock are known
  after reset, on the RTL and on the netlist. It then reads ``STATUS`` through the AHB port, and both link error
  flags must read 0 (124 items passed in release 1.2 and again in 1.3). The array data outputs and ``ahb_hrdata`` may otherwise
  stay unknown until data is written, as the interface allows.

Each was seen to fail on a damaged input: a crossbar chain cut at its first flop, a reset removed from the
command queue, and (for the ``STATUS`` read) RTL whose link flags have lost their reset, where the read returned
unknown flags.

Proofs of the final netlists
----------------------------

``make equiv-final`` proves each partition's final netlist, spare cells included, equal to its RTL, and the top's
final netlist equal to its RTL with both partitions as boxes (tools/README.rst). It runs in ``make own-checks``,
beside sign-off's own equivalence check, and passed on every level in the record run of release 1.3. A copy of
the slice's final netlist with one AND2 changed to an OR2 failed it.

Release 1.2's proofs of the ECO'd top, against the patched RTL and against the RTL of 1.1 with a stand-in for
the new bits, are retired with the patch: the top of release 1.3 is synthesized from its own RTL. ``make
equiv-top`` stays for the next ECO.
