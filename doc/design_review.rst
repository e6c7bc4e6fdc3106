Furud-OSB design review
=======================

The plan was reviewed before any design work by reviewers who had no part in it and saw only the requirements and
the plan. Each finding below is a concrete case worked through the plan, with the fix that the specification now
holds and the test or run that covers it. A second review of the fixed plan raised the cases S1 to S5. No
requirement was eased.

The bench runs named below are those of the top-level testbench (workload, cold_start, transposed, single_beat,
core_reset, fab_reset, ahb, order3x3, idle, ctrl_reset and two random runs). The protocol models are the Murphi models run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Reads start on the first filled rows of a pair and follow the fill into the same bank. The reads of the 2x2
       order then take most of each macro's port cycles, the fill loses write slots it can never make up at equal
       link and read rates, and the feed settles between 67 and 80%.
     - A pair is read only once all its lines are scheduled into the SRAMs, and a bank is released at its last
       SRAM read. The fill runs one pair ahead, and the hand-off has two cycles of slack.
     - Protocol model of the sequencer pipeline. Workload (``FIGURE feed_pct`` of 100 over at least four swaps)
       and cold_start.
   * - R2
     - high
     - The platform's SRAM model ORs each write into the old word. A refilled bank reads the old pair ORed with the
       new one, and a first write of zeros reads X.
     - Our own macro model writes plainly and is the macro's model in every simulation.
     - Workload, every beat checked against the reference model over at least four swaps, on RTL and on netlists
       (sign-off's gate simulation).
   * - R3
     - high
     - After a core reset or at power-on the L2 holds no credit and the buffer is empty, so the link never starts.
       Without a pair marker a restart in mid-pair sends every later line to the wrong bank.
     - After ``fill_ready`` rises the buffer returns its 8 credits one per cycle. ``fill_last`` ends each pair,
       the L2 restarts at a pair boundary, and lines in flight at the reset are dropped.
     - Protocol model of the link messages. core_reset (reset in mid-traffic and a fill in the first cycle after
       it).
   * - R4
     - high
     - The partition clock enables come from logic that is itself in reset, so slices and crossbar see no edge
       during reset and keep power-up or scan values in ``ce_in``, ``arr_valid`` and the read bank.
     - Every clock-gate enable is forced on while its domain is in reset, and the reset pulse is at least 16
       cycles long.
     - Own four-state reset simulation of the netlist (no control output unknown after reset). Sign-off's gate
       simulation from random starts.
   * - R5
     - high
     - Partition registers see the clock 310 to 430 ps after the centre tap and the top's registers 100 to 150 ps
       after it. Matching only the top's boundary registers leaves a step of 200 to 300 ps among the top's port
       registers, or else thousands of hold buffers.
     - The top's registers hang below a common trunk delay, so both levels see one latency. Target 30 ps between
       top and partitions, since held to 15 ps by the top's flow (doc/budgets.rst), requirement 100 ps across
       partitions.
     - Own skew script on the routed hierarchy. Own flat timing with extracted parasitics at SS and FF. Sign-off's
       clock checks at each level.
   * - R6
     - medium
     - The SRAM Liberty already charges about 3 mW to each macro clocked at full rate, and the 2.5 mW allowance
       adds to it. A top fed at realistic points can drop 1.3 to 2.7%, so a 1% share for the top is too small.
     - The 3% are split as 1% per partition and 2% at the top. SRAM clocks are gated by their chip enable. The
       2.5 mW per SRAM stays, with every SRAM taken as active.
     - Sign-off's IR-drop check at every level, and the sum of partition and top drops stated with the results.
   * - R7
     - medium
     - Partition clock enables tied to issue activity stop edges 5 to 8 after the last beat, so the last beats
       never reach the array. An ``arr_valid`` inside a gated group stays at 1, and the array takes the last pair
       twice.
     - Each enable comes from a valid shift register that spans the partition's stages plus one edge. Stage
       valids and ``arr_valid`` sit outside the register-group gates.
     - single_beat (an isolated beat and stall bubbles, ``arr_valid`` checked every cycle). Sign-off's mutants on
       the enables.
   * - R8
     - medium
     - A fabric reset between the core's acknowledge and its arrival in the fabric leaves a stale acknowledge, so
       the next AHB write gets OKAY and is lost. During a core reset a write either stalls the bus for the whole
       reset or is taken by logic in reset.
     - Each domain's reset is synchronized into the other and clears its half of every handshake. The core takes
       held data only at the edge that raises its acknowledge, with both resets released. Core-side accesses
       during a core reset end with ERROR. The specification states what each reset alone does.
     - fab_reset and core_reset, each alone in mid-traffic with an AHB access in the first cycle after the reset
       ends. core_reset also sweeps the reset across reads of each core-side register and reads every register
       after each reset. ahb.
   * - R9
     - medium
     - One valid bit per row cannot follow transposed lines, which write one quarter of four rows each. A row can
       be marked valid while three of its quarters hold the old panel.
     - Removed with R1. Reads wait for the whole pair, and no row tracking is kept.
     - transposed (transposed groups with quarters out of order, interleaved with the other operand).
   * - R10
     - medium
     - M6 and M8 both run horizontally, so the top's M8 straps meet a partition's M6 straps only where they lie
       exactly over them. A partition off that grid has an unconnected supply.
     - The top joins M8 to the partitions' M6 straps through M7 straps over every partition. They take 10.4 to
       11.5% of the M7 tracks over a partition.
     - Sign-off's grid check at the top. The unconnected-supply check of the CI placement run.
   * - R11
     - medium
     - Every top port needs a buffer, but with the crossbar flush against the north edge the top has no rows for
       2,049 port buffers.
     - A band of top rows, about 5 um, between the crossbar and the north edge holds the port buffers in pin
       order.
     - Sign-off's electrical checks. The CI floorplan check of pin sides and keep-outs.
   * - R12
     - medium
     - A count of the planned contents gives about 11,000 cells a slice and 14,000 for the crossbar, 20 to 40%
       under the estimates. One reuse entry moves the total by about 1,200 cells (measured), so ``REUSE_DEPTH``
       cannot bring it to 106,000.
     - ``REUSE_DEPTH`` is set nearest 106,000 within 4 to 6, the sizes are corrected to the synthesized count,
       and no logic is added to reach a size.
     - The first synthesis's cell counts, recorded in runs/ against the estimates and entered in the
       specification's size table.
   * - S1
     - high
     - The row-by-row release kept as a fallback would let a transposed line, which writes four rows at once,
       overwrite a row of the old pair that has not been read yet.
     - Row-by-row release is not used. A line is written only into a released bank, and banks are released and
       read as whole pairs.
     - Protocol model of the sequencer pipeline. transposed and workload.
   * - S2
     - medium
     - The top's limits list no partition power, so the top's IR-drop check runs without the partitions' load and
       its figure is too low.
     - The case does not hold. Where a hardened block's Liberty states no internal power and no ``macro_mw``
       names it, sign-off adds the block's own measured workload power to each copy at the top, and the slice's
       figure already counts its SRAMs at 2.5 mW each. The top's limits are left as they are.
     - Sign-off's IR-drop check at the top, after both partitions' own sign-off runs.
   * - S3
     - high
     - After a core reset the buffer cannot tell which pair the L2 restarts with, and prefetched pairs would meet
       commands meant for other pairs.
     - Every prefetched pair is discarded at a core reset. The L2 restarts with the first line of the pair named
       by the first command accepted after the reset.
     - core_reset. Protocol model of the link messages.
   * - S4
     - medium
     - After a reset of one domain the core's copy of ``CTRL`` and the fabric's register can disagree.
     - After a core-only reset ``osb_regs`` sends the whole ``CTRL`` again, and ``cmd_ready`` stays low until it
       arrives. A fabric-only reset returns ``CTRL`` to its reset value and sends that to the core after the reset
       ends.
     - core_reset, fab_reset, ahb and ctrl_reset.
   * - S5
     - medium
     - If lines waiting for a bank held the slice clocks on, the idle state with a full buffer would keep every
       slice clocked and could break the 15% idle limit.
     - Slice clocks are enabled for arriving lines and issued pops only. The idle ratio is measured with both
       banks and the fill buffers full.
     - idle. Own idle-ratio script on two windows of the workload.


Release 1.2: link checks
------------------------

The link checks of release 1.2 change the top's function, so the change went through the same kind of review
before its RTL: concrete cases worked through the specification and the released layout, each with the fix now in
the specification or the ECO and what covers it. Cases E5 to E7 were found on the first layout runs of the ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - A count that adds each credit in the cycle in which ``fill_credit`` is high lets a line sent in that same
       cycle pass, although the L2 samples the credit only at the end of the cycle. An L2 that uses credits one
       cycle early is never reported.
     - The block counts a credit from the cycle after ``fill_credit`` is high, through a copy of the credit one
       edge old. The interface states the outcome for a line in the credit's own cycle.
     - Bench case of an overrun in the cycle that returns the only credit, with the line one cycle later as the
       legal boundary.
   * - E2
     - high
     - A count that stops at 0 after an overrun agrees with an L2 whose count has run one too high, because the
       block still returns a credit for the extra line. Every later overrun of that L2 is then missed.
     - The count goes below 0 with each line beyond the credits and comes back only with credits (5 bits, held
       at -16).
     - Bench cases of overruns at several occupancies, and of a second overrun after a clear.
   * - E3
     - medium
     - A pair that runs long would be flagged again at every further 512 lines, and a pair after an early
       ``fill_last`` would be counted from the wrong line and flagged although it is good.
     - The count restarts after every ``fill_last`` and holds at the pair's last place once passed, so a long
       pair is reported once and the next pair is judged on its own.
     - Bench cases of ``fill_last`` early and late, each followed by a good pair.
   * - E4
     - medium
     - The checks' clock gate, opened only by a line or a credit, misses the edge at which the copy of a credit
       must fall back to 0, and the next line is judged against a stale count.
     - The gate also opens while the copy is 1, while ``CTRL.ERROR_CLEAR`` is 1 and while the clock is forced or
       the core is in reset.
     - The bench's clock-gate rule for the new gate. Idle-ratio script (the gate stays shut while the unit
       idles).
   * - E5
     - high
     - The core's copy of ERROR_CLEAR is held data of the ``CTRL`` handshake like ENABLE, but the released
       constraints name only the released held bits. The new path from the fabric's held copy timed as a plain
       hold path and missed by 255 ps on the first ECO route.
     - The top's constraints give it the held-data bound and no hold check, with its reason (``osb_top.eco.sdc``
       in release 1.2, ``osb_top.sdc`` since 1.3), and the crossing check names the held copy's bus already.
     - Sign-off crossings and slack at the top, both grades.
   * - E6
     - medium
     - The layout update hung the new clock gate on a leaf net of the top's tree and drove its 18 flops from the
       gate's own output, about 100 ps after the top's other registers. Hold into them then failed by up to
       158 ps.
     - The ECO moves the gate two levels up the tree, to the middle of its flops, at a size that drives them as
       a leaf buffer does. The top's registers then span 13.5 ps at SS, against 9.2 ps before.
     - ECO stage report, own skew script, sign-off clocks check.
   * - E7
     - medium
     - ``ahb_hwdata[2]``, unread in release 1.1, has no port buffer, and now feeds ``CTRL.ERROR_CLEAR``.
     - The ECO gives every port that reaches logic without a buffer one of its own at its pin.
     - Sign-off electrical check at the top.


Release 1.3: base revision
--------------------------

Release 1.3 moves no cycle of the function, but it changes the crossbar's broadcast stage, the hold budgets
between the levels, the repair that the flow does and the spare cells that every level carries. Concrete
cases were worked through each change against the specification and the layouts. Cases F2 and F4 were found on the
layout and sign-off runs (runs/power-recovery.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - With each broadcast half held once, one flop drives the ports of two quadrants 22 to 44 um apart, through
       an inverting scan flop, so the split net can miss the array output budget or the slew limit.
     - The crossbar's repair buffers the split nets (about 830 cells more, mostly inverters behind QN), and its output
       budgets stand as before.
     - Crossbar sign-off slack and electrical checks, the top's array port checks, flat timing.
   * - F2
     - high
     - The partitions' hold minima assume the routed top's clock order. A top placed without the fill inputs'
       delay cells clocked the crossbar 6.3 ps after slice 3 at FF, past a 5 ps credit, and nothing in the
       crossbar would then pad its inputs.
     - The top's final stage fails when a partition sees the clock more than 5 ps after the top's registers or
       the crossbar more than 10 ps after a slice at FF (30 ps at SS). The crossbar's minimum counts the 8 ps
       uncertainty that the slices' own output check adds.
     - Top final stage, flat timing at SS and FF in both modes.
   * - F3
     - medium
     - Without the router's noise cures, nets into and over the partitions keep their slow edges, and no check
       looks at crosstalk.
     - The library's slew limit (320 ps at SS) bounds them; the worst on the layout was 172 ps. A 200 ps limit
       in the constraints bound no net and cost 762 buffers, so it was dropped. A crosstalk delay bound (coupling
       doubled late, removed early) leaves every path into, out of and between the partitions positive on
       release 1.3. It misses inside the slice and at the inputs, mostly through the slice's clock nets
       (runs/crosstalk-1.4.rst). Glitches stay unanalysed and are listed as a weakness.
     - Sign-off electrical check at the top; ``make crosstalk``.
   * - F4
     - high
     - Spare flops behind a clock gate with its enable tied low are clocked in no mode of the timer, so the scan
       input of the functional flop after each spare run is unconstrained, its shift path untimed and unrepaired
       for hold, and sign-off's equivalence leaves the spare flops' next state undecided. Both checks failed at
       every level on the first build with spares.
     - The spare flops hang on the register clock itself, as sinks of the tree, and the spare gate stays on the
       tree with its output open.
     - Sign-off constrained and equiv checks at every level, scan flush of every chain, spare flops included.


Release 1.4: overrun into a full fill buffer
--------------------------------------------

The reason for the change is release 1.4: an L2 that overruns a full fill buffer must no longer be able to stall
the link. The change moves the top's fill control and link checks, so concrete cases were worked through it
against the specification, the interface and the bench. Case G3 was found while the bench's cases were written,
and fixed. Case G4 was found in the first fix of G3 and is fixed in release 1.5.2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - Both banks are full and 8 lines wait. The L2 sends a line without a credit, which is pushed like any
       other: the occupancy goes to 9, the write pointer wraps onto the first waiting line, and further such
       lines take the 4-bit occupancy past 15. Waiting lines are lost and the link can stall until a core reset.
       ``CREDIT_OVERRUN`` reports it, and nothing prevents it (release 1.3).
     - A line that would enter the buffer while it holds 8 lines, at an edge at which none leaves, is dropped.
       No slice writes it, and the write pointers and the occupancy do not move. ``ID_VERSION`` becomes 0x0103.
     - idle: one line, then five in a row, into a full buffer, the pair read word for word with older data in
       the dropped rows, then six pairs at full rate with no reset (feed 100%). ctrl_reset: 22 in a row. Every
       ``STATUS`` read: occupancy at most 8 and as the bench's fill buffer held it. The cell check of the fill
       buffer entries: no entry clocked at a drop.
   * - G2
     - high
     - A dropped line is counted by the link checks when it is taken, and no pop returns its credit. The count
       then stays one below the L2's for good, and an L2 that sends with its credits after the drop is reported:
       a line one cycle after the only credit sets ``CREDIT_OVERRUN``.
     - ``drop_seen`` takes the drop and enters it into the credit copy at the next edge, so the count takes the
       line back two edges after the drop, in a slot that no credit can take. The checks' gate also opens for
       it.
     - idle: after six drops, a line one cycle after the only credit is legal, and a line at the edge of the
       first pop is an overrun. The count check of ``tb/osb_checks.sv`` on the RTL: ``fill_credit`` and
       ``drop_seen`` never 1 in one cycle, ``drop_seen`` at every drop of the bench's fill buffer and at no other
       edge, the count never below -3. The cell check of the link checks' gate.
   * - G3
     - medium
     - A line with ``fill_last`` reaches a full buffer at an edge at which none leaves, and is dropped with its
       ``fill_last``. The bank is not marked full there, the next pair's lines are written into the same bank
       behind the waiting lines, and from then on each command reads the pair after the one that it names. A
       driver that trusts the 1.4 rule and does not reset the core reads wrong pairs from then on.
     - Every dropped ``fill_last`` ends exactly one pair, in arrival order, so the bank is marked full and the
       later lines go to the other bank (G4 gives how). Such a line always ends a pair of at most 9 lines,
       whose data are undefined, and ``PAIR_LENGTH`` is set with ``CREDIT_OVERRUN``.
     - transposed: a line with ``fill_last`` into a full buffer sets both flags, and the short pair and the two
       pairs after it are read as named, those two word for word, with no reset. The same with two such lines
       back to back, and with one behind a one-line pair.
   * - G4
     - medium
     - Both banks are full and 8 lines of pair 2 wait. Pair 2's ninth line and the one-line pairs 3 to 10 come
       with ``fill_last`` and without credits, and all nine are dropped. Under the count of release 1.5.1 each
       of the 8 waiting lines takes one end, the ninth end waits, and the first line of pair 11, sent after the
       drops, takes it: that line ends a bank of its own, and pair 11 is read with older rows. Short pairs
       waiting ahead of a dropped end are split over two banks in the same way.
     - Each dropped end is kept in arrival order behind the newest waiting line: it ends that line's pair if
       the line has no end yet, and is otherwise a pair of no line behind it. Once that line is popped, pops
       wait, and each pair of no line marks a free fill bank full with no write. The kept push also waits for
       them, so the occupancy stays at most 8.
     - transposed: ``nine_ends``, ``behind_short_pairs``, ``fifteen_ends``, ``short_pair_ahead``,
       ``second_overrun`` and ``overrun_at_empty_pair`` at link latencies 1 to 5, each failing on release
       1.5.1 and passing now. ``tests/cases/fill_bound_proof.sh``: occupancy at most 8 and no pop while pairs
       of no line wait, for any inputs.
