Protocol models
===============

The fill link, the bank swap and the read sequencer share one piece of state, the full flag of each bank, and
three parties move it: the L2 through its credits, the fill control through its pops and the sequencer through
its reads. We check that protocol with two small Murphi models before the RTL is written. ``make model`` builds
both with rumur and cc into ``build/model/`` and runs them. It is not part of CI.

=====================  ==================================  ===========  =========  ==========
model                  size                                states       run time   result
=====================  ==================================  ===========  =========  ==========
``fill_link.m``        3 lines a pair, 2 buffer entries,   3,624        under 1 s  no error
                       2 reads a pair
``seq_pipe.m``         8 rows an operand (16 lines a       2,450,214    17 s       no error
                       pair), 8 buffer entries, L2 delay
                       0 to 4 cycles, queue of 2
=====================  ==================================  ===========  =========  ==========

Run times were measured with 4 threads on a 15-core machine shared with other jobs.


Fill link model
---------------

``protocol/fill_link.m`` is a message model. Every party moves on its own, in any interleaving, and a message
that its receiver does not expect in its present state is an error. It holds:

- the L2 with its credit count, the pair and line it sends next, and its view of ``fill_ready``
- lines in flight to the buffer (line index and ``fill_last``) and credits and ``fill_ready`` edges in flight to
  the L2, each path in order
- the fill buffer of ``FILL_DEPTH`` entries, the initial credits and one credit returned per pop
- both banks with their full flags, the fill and read pointers, and a sequencer that starts a pair when the read
  bank is full and releases it with its last SRAM read
- a core reset that may assert at any time. It clears the core side, drops every line that reaches the port
  while it lasts and sends ``fill_ready`` low. It ends only once the L2 has seen ``fill_ready`` low and every line
  sent before that has reached the port.

A pair number, a reset epoch per line and the pair held by each bank word are ghost state that the design does
not have. The model checks:

- ownership: a bank is written only while it is free or being filled by the same pair, and read only when it holds
  a complete pair
- data and order: when a pair is read, every word of the read bank holds a line of exactly that pair, and pairs are
  read in the order in which the L2 sent them, counted from the last reset
- credits: outside reset, the credits at the L2, in flight, spent by lines in flight and in the buffer, and still
  to be advertised add up to ``FILL_DEPTH``, and the L2 never holds more
- no line sent before a reset is accepted after it, and no credit reaches the L2 while it sees ``fill_ready`` low
- progress: from every state a read is reachable (a rumur liveness property). A ghost switch may stop further
  resets, so that a stuck state cannot escape through a reset. Deadlock detection is on as well.
- link checks (release 1.2): the core keeps the L2's credit count as the link checks do, adding each credit it
  sends and taking one for each line it takes, and counts the lines of each pair. Outside reset that count always
  equals the credits at the L2 plus those and the lines in flight, and no line of an L2 that keeps the protocol
  finds it at 0 or ends a pair at the wrong place. So neither flag is ever set by a correct L2, in any
  interleaving and across resets.

It leaves out cycle timing, the command port (a command is always waiting), the data, rows and layouts of the
lines (a pair is read only when complete, so their order inside a pair does not matter) and the fabric domain.
In scratch runs at 2 lines and 2 entries, 4 lines and 3 entries, and 6 lines and 4 entries, it also found no error
(up to 32,768 states). Two scratch copies show that the link checks of the model can fail: an L2 that may send
without a credit breaks the count invariant, and an L2 that marks the second line of a pair as its last breaks the
pair-length assertion. The model counts a credit when the core sends it, which is earlier than the RTL counts it
(a cycle after ``fill_credit``), so it shows that a correct L2 is never reported, and the testbench shows that an
L2 one cycle early is.


Sequencer pipeline model
------------------------

``protocol/seq_pipe.m`` is a cycle model. One rule is one ``core_clk`` edge, and every register takes its next
value from the values before the edge. It holds:

- the L2, which takes between 0 and 4 cycles, chosen afresh for each line, from the edge that samples a credit
  to the cycle in which the line is on the port, and keeps the lines in order
- the fill input register, the rotation register and the slice fill buffer (pushed at edge t+3)
- the pop scheduler in the top, whose pop at edge t+3 may take the line that is being pushed at the same edge,
  and ``fill_credit`` registered at the pop edge
- the pop register, the slice input register and the SRAM write at edge 2
- the full flags, the fill and read pointers, the command queue of 2 and the sequencer with its issue registers,
  the slice input register and the SRAM read at edge 2
- the 2x2 and 3x3 tile orders at the reduced size. In 2x2 (K = 4, 16 beats) the last SRAM read is beat 13. In 3x3
  (K = 2, 18 beats) it is beat 11, and rows 6 and 7 are not read.

The full flag is set at the pop edge of the ``fill_last`` line and cleared at the edge that issues the last SRAM
read, so each side sees the other's change one cycle later, as specified. Stage fields are undefined while their
valid bit is low. Two start states are checked. In one, commands come at any time and the L2 may hold its credits
as long as it likes. In the other (full rate), a command is offered whenever the queue has room and the L2 sends
within its 4 cycles. The model checks:

- a read and a write never reach the SRAM of one bank at the same edge (a fetch beat reads both operands, so the
  bank stands for both macros)
- every SRAM read finds all lines of its own pair written into its bank, so a pair's first beat never reads before
  the pair's last write has reached the SRAM
- no write reaches a bank before a read of the old pair that was issued earlier, and every line of a pair lands
  in one bank
- the pop writes the head entry, the fill buffer never overflows, ``fill_credit`` never carries two credits in
  one cycle, the L2 never holds more than ``FILL_DEPTH`` credits, and the credits add up to ``FILL_DEPTH``
- at full rate, once the first beat is issued, a beat is issued at every edge, across swaps and order changes
- progress: from every state a beat is reachable

It leaves out reset (the fill link model covers it), the data path (rotation, reuse entries, slice output and
crossbar stages), the counters and STATUS, clock gating and the fabric domain. A pair has 16 lines instead of 512.
The 2x2 hand-off does not depend on the pair length, because the last SRAM read is always the third beat from the
end. ``FILL_DEPTH``, the L2 delay and the queue depth are at full size. At 4 rows an operand (8 lines a pair) the
model has 734,562 states and gives the same results.


Decisions
---------

The contract left these open or in conflict. Each one must go into the specification.

- The fill control schedules no pop until the last of the ``FILL_DEPTH`` initial credits has been returned. An L2
  that answers within 0 cycles puts the first line into the pop register at edge 5 after ``fill_ready`` rises,
  while initial credits still go out until edge 8, and ``fill_credit`` carries one credit a cycle. With the rule,
  ``fill_credit`` is the OR of the initial credits and the pops and never owes a credit. A cold start with such a
  fast L2 takes up to 4 cycles longer, and with a 4-cycle L2 it costs nothing.
- A bank counts as being read from the start of its pair until the release at the last SRAM read. The reuse beats
  after the release do not hold it, so the pop guard is in effect ``!full[fill bank]``. Holding the bank until the
  last beat would still give full rate but would use up all the slack below.
- The top keeps ``fill_last`` for every buffered line, because the slice entries do not carry it and the pop of
  that line sets the bank full.
- The L2 samples ``fill_ready`` and ``fill_credit`` with the same delay, zeroes its credits in every cycle in which
  it samples ``fill_ready`` low whatever ``fill_credit`` shows, and restarts with the first line of a pair. Both
  signals come from core registers cleared by the same reset.
- The L2 delay is 0 to 4 cycles from the sampling edge to the cycle with the line on the port, and may change from
  line to line.


Findings on the timing
----------------------

The hand-off has two cycles of slack in total, and it holds with the flag timing as specified. We delayed the
clearing of full as seen by the fill control by r cycles and the setting of full as seen by the sequencer by f
cycles, in scratch copies of the cycle model, and checked the full-rate feed.

=====  =====  ==========================================
r      f      full-rate feed
=====  =====  ==========================================
0      0      every cycle a beat (the model as it is)
1, 2   0      every cycle a beat
0      1, 2   every cycle a beat
1      1      every cycle a beat
3      0      bubble at edge 57
0      3      bubble at edge 60
2      1      bubble at edge 58
1      2      bubble at edge 59
=====  =====  ==========================================

The two cycles may therefore be spent on either flag, not only on the release. The read that starts later after a
cold start moves the phase of the link with it. A release one beat early, on the other hand, lets the first write
of the next pair meet the last read on the macro. The release has no margin on the early side.

``FILL_DEPTH`` = 8 is exact. With 7 entries and a 4-cycle L2 a bubble appears. So it does when the pop may not
take the line being pushed at the same edge, because the loop is then 9 cycles. Any later stage on the credit
path needs one more entry.

Before the first decision above, the model as the contract reads gave a counterexample at edge 5, with a pop and
an initial credit in the same cycle. A counter of owed credits would also have been correct, but the model shows
that it costs a bubble. An L2 that answers at once for the first lines leaves 4 credits owed. When it later takes 4
cycles, the pops stop for 4 cycles, and the next pair completes too late (bubble at edge 37).

Reset has no race at the link with the specified minimum pulse. A line that the L2 sent on a credit it held before
it saw ``fill_ready`` low has left the port 5 cycles after ``fill_ready`` falls, and the fill input register
ignores the port while the core is in reset. The reset lasts at least 16 cycles, so 11 cycles remain. We derived
this margin from the contract's figures, and the model only assumes it. When it is removed, a stale line is
accepted after the reset and the credit count breaks.


Counterexamples and tests
-------------------------

=============================================  ==================================================================
counterexample                                 test
=============================================  ==================================================================
pop and initial credit in one cycle (L2 at     fill starting in the first cycle after ``fill_ready`` rises, L2 at
0 cycles, edge 5)                              0 cycles. The L2 model counts credits and fails on a credit above
                                               ``FILL_DEPTH`` or, once the link is idle, on a count other than
                                               ``FILL_DEPTH``.
owed credits cost a bubble (edge 37)           full-rate workload with the L2 at 0 cycles for the first pair and
                                               4 cycles after it, ``FIGURE feed_pct`` of 100
flag delays of 3 cycles in total               full-rate workload over at least four swaps with the L2 at 4
                                               cycles, ``FIGURE feed_pct`` of 100, and mutants on the full and
                                               release timing
7 buffer entries, or no pop of the line        the same workload at 4 cycles of L2 delay
being pushed
release one beat early                         back-to-back 2x2 commands at full rate, and 3x3 ones with
                                               ``REUSE_DEPTH`` = 6, with the assertion that a read and a write
                                               never meet on one macro
reset released while old lines are in flight   ``core_rst_n`` alone in mid-traffic, held the minimum 16 cycles,
                                               with the L2 at 4 cycles, a fill in the first cycle after the
                                               reset, and every beat checked against the reference model
=============================================  ==================================================================

To see that every check can fail, we also put single mistakes into scratch copies: a pop that ignores full, an L2
that keeps its line count over a reset, a credit sent ahead of ``fill_ready``, no initial credits, and a read
started on the pop of the last line instead of the full flag. The models reported a bank written while full, a
read before the line was written, a credit while ``fill_ready`` is low, a deadlock, and a read and a write on one
macro.
