Furud-OSB specification
=======================

Furud-OSB is the operand staging buffer of the matrix unit. In every cycle it delivers one 512-bit A vector and
one 512-bit B vector to the outer-product array, realigned and broadcast to the four array quadrants. At the same
time the other half of its storage fills from the cluster L2 at one 64-byte line per cycle. The block is built in
ASAP7 for 1.125 GHz (889 ps at SS, 0.63 V, 100 C). The same layout is also signed off as a faster speed grade at
1.25 GHz (800 ps at the same corner). Function, latency and feed are the same at both grades.

The design has three levels. The top (``osb_top``) holds the command port and queue (``osb_cmd``), the read
sequencer (``osb_seq``), bank ownership (``osb_swap``), the fill input registers, rotation and credits
(``osb_fill``), the AHB-Lite register block on the fabric clock (``osb_regs``) and the partition clock gates. Two
hardened partitions sit below it. The bank slice (``osb_slice``) is placed four times (``u_slice0`` to
``u_slice3``). Each slice holds a 128-bit quarter of every vector in four 256x128 SRAMs (A ping, A pong, B ping,
B pong), a fill buffer, a reuse register file per operand and its output registers. The crossbar (``osb_xbar``,
instance ``u_xbar``) realigns the rotated quarters and broadcasts each 256-bit half to two quadrants, 2,048 bits
per cycle.

Sizes that the hardened partitions depend on live in the package ``osb_pkg``, because a hardened block takes no
parameter override. ``REUSE_DEPTH`` (reuse entries per operand) may be 4 to 6 and is set to 6, as derived under
Sizes.
``FILL_DEPTH`` (fill buffer entries, one per credit) is 8, derived below.

The ports, registers and protocols seen from outside are specified in *Furud-OSB interface*. What chip
integration must provide is in *Furud-OSB integration notes*.


Data layout
-----------

Vector row r (0 to 255) of an operand is 512 bits, made of four 128-bit quarters. Quarter q is bits
[128q+127:128q]. A panel is the 256 rows of one operand (16 KiB across the slices), and a panel pair is one A
panel and one B panel, 512 lines in all.

We rotate every row by its index so that both kinds of fill line spread over all four slices. Quarter q of row r
is held in slice (q + r) mod 4 at address r. Every line then writes exactly one 128-bit chunk into every slice in
the same cycle, for the same operand, and each line is one write cycle in all four slices at once.

A row-wise line carries the four quarters of row r. Slice s takes quarter (s - r) mod 4 at address r.

============  =======  =======  =======  =======
r mod 4       slice 0  slice 1  slice 2  slice 3
============  =======  =======  =======  =======
0             q0       q1       q2       q3
1             q3       q0       q1       q2
2             q2       q3       q0       q1
3             q1       q2       q3       q0
============  =======  =======  =======  =======

A transposed line carries quarter q of the four rows 4m to 4m+3. Chunk i (bits [128i+127:128i]) is quarter q of
row 4m+i. Slice s takes chunk i = (s - q) mod 4 and writes it at address 4m+i, so the four slices write four
different addresses in one cycle.

============  ==============  ==============  ==============  ==============
quarter q     slice 0         slice 1         slice 2         slice 3
============  ==============  ==============  ==============  ==============
0             chunk 0, 4m     chunk 1, 4m+1   chunk 2, 4m+2   chunk 3, 4m+3
1             chunk 3, 4m+3   chunk 0, 4m     chunk 1, 4m+1   chunk 2, 4m+2
2             chunk 2, 4m+2   chunk 3, 4m+3   chunk 0, 4m     chunk 1, 4m+1
3             chunk 1, 4m+1   chunk 2, 4m+2   chunk 3, 4m+3   chunk 0, 4m
============  ==============  ==============  ==============  ==============

A read of row r returns quarter (s - r) mod 4 from slice s. The crossbar takes output quarter q from slice
(q + r) mod 4, so it needs only r[1:0] of each operand (``rot_a`` and ``rot_b``).

The array quadrant q = 2i + j takes A half i and B half j, where half i is bits [256i+255:256i] (quarters 2i and
2i+1).


Read pipeline
-------------

All four slices take one identical read command, fanned out by the top, and every slice has the same registers at
its ports. The farthest slice therefore sets the timing of each hop, and all four return in the same cycle. Edges
are counted from the edge at which the sequencer issues a beat.

====  =================================================================================  =========
edge  register                                                                            level
====  =================================================================================  =========
0     beat issued by the sequencer's output registers (valid, bank, fetch per operand,    top
      address, reuse entry, ``rot_a`` = A row[1:0], ``rot_b`` = B row[1:0])
1     command captured at the slice input registers                                      slice
2     SRAM captures the address (chip enable = fetch of that operand, the bank picks      slice
      the ping or pong macro)
3     ping/pong select of the read data by the registered bank, written into reuse       slice
      entry ``entry`` (fetch only)
4     slice output register loaded from reuse entry ``entry`` (fresh or reused)           slice
5     crossbar input registers (slice data, with valid and rotation from a four-stage    crossbar
      delay line in the top)
6     realigned quarters, A quarter q from slice (q + ``rot_a``) mod 4, B likewise        crossbar
7     broadcast registers, one per half, each driving the ports of its two quadrants,     crossbar
      and ``arr_valid``
====  =================================================================================  =========

``arr_valid`` falls at edge 8 after the last beat, so the crossbar clock still runs at that edge.

The read latency is 7 cycles from the issue edge to the edge that presents the operand pair at the array port,
against a limit of 10. Seen from the command port, a command accepted at edge C (queue empty, read bank full,
pipeline idle) is issued at C+1 and gives its first ``arr_valid`` at edge C+8. The testbench measures this
externally and prints ``FIGURE read_latency N``, which must be at most 10. The count includes the issue cycle, so
it bounds the issue-to-port latency from above and still leaves 2 cycles for timing fixes.

A fetch writes the row into a reuse entry at edge 3, and the output register reads that entry at edge 4. A reuse
beat only reads its entry at edge 4. Read data of a macro are only sampled in the cycle after an edge that
captured a read, and the ping/pong select uses the registered read bank, because read data are unknown after an
edge with the chip enable low.

The A operand's reuse file selects its output through four copies of each select register at edge 3, one for
every 32 output bits, so that no select net spans the 128-bit operand across the slice. The copies load from the
same source in the same cycle and always hold equal values. The B file sits beside its select registers and
keeps one copy.


Tile orders
-----------

The sequencer issues at most one beat per cycle, and only while the pair in the read bank is fully present. Reuse
entries are allocated round robin over ``REUSE_DEPTH``. Each fetch writes the entry that it names, and each reuse
reads the entry that holds that row.

The 2x2 order (``cmd_order`` = 0, K = 128) runs group k = 0 to 127 as beats 4k to 4k+3.

====  ========  =============  =============  ============
beat  A row     B row          A              B
====  ========  =============  =============  ============
4k    k         k              fetch          fetch
4k+1  128+k     128+k          fetch          fetch
4k+2  k         128+k          reuse          reuse
4k+3  128+k     k              reuse          reuse
====  ========  =============  =============  ============

A command in this order takes 512 beats. Every row is read once from SRAM and once from the reuse file, so 512
beats read 512 rows, which is exactly the rate at which the link fills them. The last SRAM read is at beat 509.

The 3x3 order (``cmd_order`` = 1, K = 85) exists only with ``REUSE_DEPTH`` = 6. With fewer entries the command is
taken as 2x2. Group k = 0 to 84 uses rows a_i = 85i + k for i = 0, 1, 2 and runs as beats 9k to 9k+8.

===========  ================  =========================
beat         operand pair      A and B
===========  ================  =========================
9k+i, i<3    (A[a_i], B[a_i])  fetch
9k+3         (A[a_0], B[a_1])  reuse
9k+4         (A[a_0], B[a_2])  reuse
9k+5         (A[a_1], B[a_0])  reuse
9k+6         (A[a_1], B[a_2])  reuse
9k+7         (A[a_2], B[a_0])  reuse
9k+8         (A[a_2], B[a_1])  reuse
===========  ================  =========================

A 3x3 command takes 765 beats, and row 255 is not read. The last SRAM read is at beat 758.

Consecutive commands stream back to back with no bubble when the next bank is full in time. Every cycle in which a
command waits and no beat is issued counts in the ``STALLS`` register.


Fill link and credits
---------------------

The L2 sends a line only while it holds a credit, one line per credit. After ``fill_ready`` rises the buffer
returns ``FILL_DEPTH`` credits, one per cycle. From then on it returns one credit each time a buffered line is
scheduled into the SRAMs (a pop). Lines of one panel pair are written into the fill bank in arrival order until the
line marked ``fill_last``. The next line starts the next pair in the other bank.

The fill control lives in the top. It knows every slice's buffer occupancy because the four fill buffers see the
same pushes and pops and move in lockstep.

``FILL_DEPTH`` is set by the credit loop. A line on the port in cycle t moves as follows.

============  =================================================================================
edge          event
============  =================================================================================
t+1           line captured by the top's fill input register
t+2           rotated chunks registered
t+3           chunks written into the slice fill buffer entries, earliest pop scheduled, and
              ``fill_credit`` registered at that pop edge
t+4           the L2 samples the credit
t+5           the popped line reaches the SRAM, and the buffer entry is freed
t+8 latest    the L2 puts the next line on the port, up to 4 cycles after sampling the credit
============  =================================================================================

A credit spent by the line in cycle t can carry another line in cycle t+8 at the latest. At one line per cycle the
lines of cycles t to t+7 each need a credit of their own, so full rate needs 8 credits, and ``FILL_DEPTH`` = 8. An
L2 that answers faster leaves spare credits waiting at the L2, and a deeper buffer does not raise the rate. An
L2 that takes d cycles, with d above 4, closes the loop in 4 + d cycles and reaches 8 / (4 + d) of the full
rate.

The credit goes back at edge t+3 although the entry is freed only at t+5. This is safe, because the next line that
uses the credit reaches the buffer at edge t+7 even if the L2 sends it in the cycle right after sampling the
credit.

Pops wait until all ``FILL_DEPTH`` reset credits have gone out, so ``fill_credit`` never owes a credit. The
protocol model found the alternative unsafe: with an L2 that answers in one cycle, the first pops land while reset
credits still go out, a counter of owed credits keeps one credit behind for as long as pops run at full rate, and
an L2 that later slows to 4 cycles then loses a beat at the next swap. Holding the first pops costs a cold start
``FILL_DEPTH`` - 4 - d cycles once, where d is the L2's answer time, and nothing when d is 4 or more.

The L2 samples ``fill_ready`` and ``fill_credit`` on the same edge, zeroes its credits whenever it sees
``fill_ready`` low, whatever ``fill_credit`` shows, and may answer a credit in 0 to 4 cycles, changing from line to
line. The top keeps the ``fill_last`` flag of every buffered line, because the slice entries hold only the chunk,
the operand and the address.

The same depth restarts a stalled link without a gap. When both banks are full the buffer fills with 8 waiting
lines, which keep their credits. Once a bank is released the 8 lines pop in 8 consecutive cycles, and the first
credit returned by them brings a new line to the buffer by the ninth pop.

Link checks
~~~~~~~~~~~

Release 1.2 adds two sticky flags that report an L2 breaking the link protocol. They only observe the link, and
no other behaviour moves by a cycle. In releases 1.2 and 1.3 a bad line is still taken, lost or written over a
waiting line as before. Release 1.4 drops a line that would overrun a full buffer (section Overrun into a full
buffer). The checks (``osb_link_check`` in the top) work one edge behind the fill input register, from
registered signals only: the captured line's valid and ``fill_last``, ``fill_credit`` with a copy one edge old,
and since release 1.4 a line dropped at the edge before.

- Credit overrun. The block keeps the L2's credit count as the L2 must keep it: credits returned since
  ``fill_ready`` rose, less lines taken. The L2 samples a credit at the edge that ends the cycle in which
  ``fill_credit`` is high, so a credit counts from the next cycle, and a line sent in the credit's own cycle
  cannot use it. A line taken while the count is 0 or below sets ``CREDIT_OVERRUN``. The
  count then goes below 0 and comes back as the block returns credits for the lines it holds, and since release
  1.4 as it counts back the lines it drops, so an L2 whose own count ran one too high is reported again at its
  next overrun. A 5-bit count covers 8 credits above and 16 lines below 0, and stops at -16. Since release 1.4
  every line taken either waits in the buffer until its credit returns or is counted back two edges after its
  drop, and at most three lines are on their way to either, so the count stays between -3 and 8 and the stop at
  -16 is no longer reached.
- Pair length. The block counts the lines of each pair from 0 to 511. ``fill_last`` on any line but the 512th, or a
  512th line without it, sets ``PAIR_LENGTH``. The count restarts after every line with ``fill_last``, which is
  the pair boundary that the banks follow. A pair that runs long is reported at its 512th line and not again, and
  the pair after any bad one is judged on its own.

Both flags live in the core domain and read through ``STATUS``. The core reset clears them, together with both
counts. ``CTRL.ERROR_CLEAR`` reaches the core as ``ENABLE`` and ``CLOCK_FORCE`` do, and holds both flags at 0 for
as long as the core's copy is 1. Software writes it to 1 and back to 0, and an error in between is not recorded.
The counts go on through a clear. The checks have a clock gate of their own, opened only by a taken line, a
returned credit, a dropped line (release 1.4), a clear or a forced clock, so they draw almost nothing while the
unit idles. ``ID_VERSION`` is 0x0102 in releases 1.2 and 1.3, and 0x0103 from release 1.4 on.

Overrun into a full buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.3 a line that came without a credit while 8 lines waited was pushed like any other. The occupancy
passed 8, the write pointer wrapped over a waiting line, and the link could stall until a core reset. Release 1.4
(``ID_VERSION`` 0x0103) exists to change that (design review, G1 and G2).

- A line that would enter the fill buffer (edge t+3 in the table above) while it holds 8 lines, at an edge at
  which no line leaves by a pop, is dropped. No slice writes it, and neither the write pointers nor the occupancy
  move, so the occupancy never passes 8 and no waiting line is overwritten. ``CREDIT_OVERRUN`` is set as for any
  overrun. The rows that the line would have written keep older data, so the data of its pair are undefined, as
  after any overrun.
- The link runs on with no reset. The pairs that follow are filled, swapped and read as usual, and the credits
  come back to the protocol's count, since the dropped line holds no entry. The link checks count it back in:
  it was counted when it was taken, and no pop will return its credit. A flop (``drop_seen``, on the core clock
  outside the checks' gate) takes the drop at its edge and enters it into the credit copy at the next edge, the
  slot of a credit returned in the cycle after the drop, so the count takes it two edges after the drop. No
  credit can meet that slot: it would be the credit of a pop at the edge of the drop, which a drop excludes, or an
  opening credit, and those are all out before the buffer can hold 8 lines. The count then equals the credits
  that the L2 holds by the protocol, and a later overrun is still reported.
- A line that finds 8 lines at an edge at which one leaves is taken, as into a buffer with room, and the
  occupancy stays at 8. Its chunk goes into the entry that the leaving line has left at that edge, whose write
  into the SRAM comes two edges later (edge t+5 of that line), so the write carries the new line in place of the
  leaving one. An overrun line that enters the fill buffer at a pop edge or the edge after, while 8 lines waited,
  replaces the popped line in its SRAM write, so the popped line's pair is undefined as well as its own.
- An overrun into a buffer with room behaves as in release 1.2.
- The buffer holds 8 lines with no pop only while its fill bank is full or pairs of no line wait, which only the
  end of a pair brings about, so every waiting line came after the last pair end that the fill control has taken.
  A dropped line that carries ``fill_last`` therefore ends a pair of at most 9 lines and sets ``PAIR_LENGTH`` as
  well. Every dropped ``fill_last`` ends exactly one pair, in arrival order, so its end is kept behind the newest
  waiting line, which no pop can take at the edge of a drop. Each fill buffer entry carries an end flag
  (``last_flags``), set by the line's own ``fill_last`` or by a dropped end, and a count of pairs of no line
  behind it (``empty_after``). A dropped end sets the newest line's flag if it is clear, and otherwise adds one
  pair of no line behind it. The count holds at 15, and a further dropped end is lost, after which every command
  reads the pair after the one it names until a core reset. Copies of the newest line's flag and count
  (``newest_last``, ``newest_empty``) spare a read of the entry.
- A popped line whose end flag is set ends its pair and marks its bank full, as a popped ``fill_last`` does. Its
  count moves to ``empty_pairs``, and while that is not 0 no line is popped. Each edge at which the fill bank is
  free then marks it full with no write and takes one from ``empty_pairs``, so each pair of no line has a bank
  whose rows keep older data. The waiting lines of every other pair, and every pair sent after the last dropped
  line, keep their banks and are read as named (design review, G3 and G4). A pair of no line returns no credit,
  since it holds no entry.

The drop is decided one edge ahead. At the edge that moves a line from the input register to the push stage (t+2),
the fill control takes the occupancy and the bank flags that this edge leaves, finds whether the line would meet 8
waiting lines and no pop at the next edge, and registers its push (``push_kept``) only if it would not. A full
buffer pops exactly while its fill bank is not full and no pair of no line waits, because the reset credits are
all out before 8 lines can wait, so the bank flag, the occupancy and whether ``empty_pairs`` will be 0 are all
that the decision needs. ``push_kept`` drives the fill buffers of all four slices straight from its register, and
a dropped line is the push stage's valid without it. The first form of release 1.4 gated the push with
``pop_next``, which waits on the fill bank's full flag and the credit count. On the release's ECO'd layout that
path set the top's setup slack at 1,250 MHz and missed the crosstalk bound (runs/push-register.rst). Both forms
give the same cycles at every port.

A driver that reads ``CREDIT_OVERRUN`` with ``ID_VERSION`` 0x0103 need not reset the core. With ``ID_VERSION``
0x0102 it must reset the core, since the occupancy may have passed 8.



Banks and swap
--------------

Bank 0 (ping) and bank 1 (pong) each hold one panel pair, as two SRAMs (A and B) in every slice. Each bank is
either full (all lines of a pair scheduled into it) or not. A fill pointer and a read pointer name the banks in
use. Both pointers are 0 after reset, and both banks are not full.

- A buffered line is popped only into the fill bank, and only while that bank is not full and not being read.
  A bank stops being read at its release, so the reuse beats that follow the last SRAM read do not hold it, and
  the test in the RTL is simply that the fill bank is not full.
  Lines that cannot pop stay in the fill buffer and hold their credits.
- Popping the line marked ``fill_last`` sets the fill bank full and moves the fill pointer to the other bank.
- The sequencer starts a command only when the read bank is full. It releases the bank (clears full) in the cycle in
  which it issues the command's last SRAM read, and moves the read pointer.

Reads and pops reach the SRAM port with the same two-cycle delay, so their order at the top is their order at the
macro. A pop may be issued in the cycle after the last read of its bank is issued, and a read in the cycle after
the last pop is issued. Reads and fills therefore never meet on one macro. If they did, the slice would give the
read priority, and the testbench asserts that it never happens.

The hand-off at full link rate has two cycles of slack. Take pair N in bank X with its first beat issued at edge I,
pair N+1 full in bank Y, and pair N+2 arriving on the link.

================  ===================================================================================
edge              event
================  ===================================================================================
I+509             beat 509, the last SRAM read of pair N, is issued. X is released and the read
                  pointer moves to Y.
I+510             the first pop of pair N+2 into X may be issued
I+510 to I+1021   512 pops, one per cycle
I+1021            the pop of the ``fill_last`` line sets X full and moves the fill pointer to Y
I+1022            earliest issue of the first beat of pair N+2
I+1024            the first beat of pair N+2 is due, after the 512 beats of pair N+1 (I+512 to
                  I+1023)
================  ===================================================================================

The loop from the release of a bank to the first beat of the pair filled into it therefore has two cycles of
margin. Where the margin sits depends on the phase of the link. When lines of pair N+2 already wait in the fill
buffer, the pops start at I+510 and the pair is complete two cycles before its first beat is due. When the link
runs exactly at the read rate, as after a cold start with the first command waiting, the first line of pair N+2
reaches the pop point at I+512, two cycles after the bank is free, and the pair completes just in time. In both
cases the release must reach the fill control, and the full flag the sequencer, by the next edge, as the table
shows. The fill runs one pair ahead of the reads, a cold start costs one fill time once, and a lost link cycle
costs one bubble. In the 3x3 order a pair is read for 765 cycles and filled in 512, so the link waits about 253
cycles per pair and the hand-off is not critical.

We keep the rule that a pair is read only once all its lines are scheduled into the SRAMs. A read that chased the
fill into the same bank would share each macro's single port with the fill. The link rate equals the read rate, so
the write slots lost to reads would never be made up, and the feed would settle well below 100%. One valid bit per
row could not follow transposed lines either, because each of them writes one quarter of four rows.

The row-by-row release that could follow the reads is not used, since the whole-pair hand-off already has two
cycles of slack. A line is written only into a released bank, and a bank is released only as a whole. A
transposed line writes four rows at once and could otherwise overwrite a row of the old pair that has not been
read yet.


Memories
--------

Each slice holds four ``fakeram_256x128`` macros of the ASAP7 platform (16 in all, 64 KiB), each behind the
wrapper ``osb_sram``. The macro is 16.72 x 84 um, has its pins on M4 along one long edge and obstructs M1 to M4.
The wrapper gates the macro clock with its chip enable through an ``osb_clkgate`` and drives ``ce_in`` with the
same enable.

The macro's Liberty is characterized at the typical corner only (0.7 V, 25 C). Timing through it therefore
carries a 10% derate, and every figure that rests on it is an estimate. It gives 218 ps from clock to read data
(240 ps with the derate) and 50 ps of setup and of hold on the inputs. After the access time, the uncertainty of
27 ps leaves about 620 ps of the 889 ps period for the wire, the 2:1 ping/pong select and the reuse register's
setup, and about 530 ps of the 800 ps period. The Liberty charges about 3 mW to a macro clocked at 1.125 GHz,
also an estimate.

Read data are valid in the cycle after an edge that captured a read (chip enable high, write enable low). After an
edge with the chip enable low they are unknown, and nothing samples them in that cycle.

We simulate the macro with a model of our own (``models/fakeram_256x128.v``, module ``fakeram_256x128``, same
ports). It writes plainly, reads the old word during a read and drives the read data to X after an edge with the
chip enable low. The platform's model ORs each write into the old word, so a refilled bank would read the old
pair ORed with the new one, and a word written with zeros for the first time would read X. Our model is the
macro's model everywhere, in the testbench, in gate simulation and in sign-off.


Clocks, resets and modes
------------------------

The block has two clocks that are asynchronous to each other.

=========  =============  =============  ==================================================
clock      func           shift          drives
=========  =============  =============  ==================================================
core_clk   889 or 800 ps  10 ns          the top and, through its clock gates, every partition
fab_clk    1.666 ns       10 ns          ``osb_regs`` only
=========  =============  =============  ==================================================

In mode ``shift`` ``scan_en`` is 1. Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes.

The core clock reaches the four slices and the crossbar through one top-level clock gate each, enabled a cycle
ahead by the sequencer and the fill control. Each partition builds its clock tree to a stated insertion delay at
SS and FF, which is carried in its timing model. The top's own registers all hang below a common trunk delay, so
every core-domain register of both levels sees about one latency. Port registers then agree with each other and
boundary paths need little hold padding. The top's flow holds every partition's clock pin, with the tree inside
the partition, within 15 ps of the top's registers at SS and FF on the routed top, and the partitions' port budgets
rest on that (doc/budgets.rst). Placement estimates read the top's deeper tree about 10 ps late against the
partitions, so the clock tree stage allows 25 ps. The requirement is 100 ps of skew across partitions. The slice's
registers are built to sit 200 ps (SS) and 112 ps (FF) from its clock pin on average, the crossbar's 182 ps and
102 ps, and the stage stops if a tree lands more than 15 ps off. Flat timing of the routed hierarchy puts the skew
across partitions at 21.9 ps in release 1.0 (runs/hold-classes.rst), at 29.3 ps in release 1.1, with every
partition's mean arrival within 6.7 ps of the top's registers (runs/grade-1250.rst), and at 26.9 ps in release
1.3 (``make skew`` of its record run, doc/release.rst), with every partition's mean within 7.6 ps of the top's
registers.

Configuration crosses from the fabric to the core by a request and acknowledge handshake with held data, and status
and counters cross back the same way. Every crossing uses two-flop synchronizers (``osb_sync``).

Resets
~~~~~~

``core_rst_n`` and ``fab_rst_n`` are active low and asserted asynchronously at the top pins. Each passes through
its own reset synchronizer (``osb_rst_sync``, two flops with asynchronous clear and synchronous release, not
scanned), which releases 2 edges after the pin rises. Functional registers use a synchronous reset from the
synchronizer's output, and datapath registers have no reset. Each partition takes the top's synchronized core
reset on its ``core_rst_n`` port and registers it once before fanning it out.

Each domain's synchronized reset is also synchronized into the other domain, where it clears that side's half of
every handshake. The core takes held data only at the edge that raises its acknowledge, with both resets released,
so a reset that clears an acknowledge while the request is still high loads nothing. Every clock-gate enable but the SRAMs' is forced on while its domain is in reset, so the
partitions and every register group see clock edges and every stage valid clears.

A reset pin must be held low for at least 16 cycles of its own clock. With the synchronizer's release the reset
then lasts at least 18 edges. That covers the partition's registered reset (one edge), the synchronous clear of
every stage with all clocks forced on (one edge) and the other domain's synchronizer (for a core reset, up to 3
fabric edges, 5 ns or 6 core cycles), with margin.

Each domain can be reset alone, and the other keeps running. No port accepts a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - while asserted
     - after release
   * - core alone
     - ``cmd_ready``, ``fill_ready`` and ``arr_valid`` are low. The command queue, the read pipeline, the fill
       buffer and both banks are emptied, and every prefetched pair is discarded. Counters clear. AHB accesses to
       core-side registers end with ERROR, while ID and CTRL answer as usual.
     - ``fill_ready`` rises and the buffer returns its 8 credits. ``osb_regs`` sends the whole CTRL register
       again, and ``cmd_ready`` stays low until it has arrived. The L2 restarts with the first line of the pair
       named by the first command accepted after the reset.
   * - fabric alone
     - The AHB slave accepts no transfer. CTRL returns to its reset value in the fabric. The core keeps running
       with its last CTRL value, and commands, fills and reads go on.
     - ``osb_regs`` sends the reset value of CTRL to the core. The first transfer after the reset is served as
       usual.

The L2 and the issue logic agree on the pair to restart with, because the buffer carries no pair identifier.
The per-port detail is in *Furud-OSB interface*, section Conflicts and resets.

Modes
~~~~~

Mode ``func`` times ``core_clk`` at the grade's period (889 ps at 1,125 MHz, 800 ps at 1,250 MHz) and
``fab_clk`` at 1.666 ns. Mode ``shift`` holds ``scan_en`` at 1 and times both clocks at 10 ns (100 MHz scan
shift) at both grades. The constraints take the core period and the core-clock port budgets from each grade's
sign-off configuration (doc/budgets.rst).


Clock gating and the idle state
-------------------------------

Every clock gate is an ``osb_clkgate``, which wraps the ASAP7 cell ``ICGx1_ASAP7_75t_R``. Its test enable is
``scan_en`` everywhere. Only the ECO of release 1.2 sized the link checks' gate up to ``ICGx4_ASAP7_75t_R``,
because it drove its 18 flops directly, as a leaf buffer of the tree would. Since release 1.3 the top is
synthesized anew, and that gate is the wrapper's ``ICGx1_ASAP7_75t_R`` in the netlist like every other.

===============================  ===================================================================================
gate                             enabled by
===============================  ===================================================================================
slice k (top)                    a read beat in stages 0 to 3, a fill push at the next edge, a pop in the next two
                                 edges, or ``CTRL.CLOCK_FORCE``
crossbar (top)                   a valid beat in stages 4 to 7 (which covers the edge that drops ``arr_valid``),
                                 or ``CTRL.CLOCK_FORCE``
fill input, rotation (top)       a line entering that register group, or ``CTRL.CLOCK_FORCE``
link checks (top, release 1.2)   a taken line, ``fill_credit`` or its copy one edge old, a line dropped at the
                                 edge before (release 1.4), ``CTRL.ERROR_CLEAR``, or ``CTRL.CLOCK_FORCE``
fill buffer entry (slice)        a push into that entry
reuse entry (slice)              a fetch that writes that entry
output registers (slice)         a beat at edge 4
SRAM (slice)                     the macro's chip enable
crossbar register groups         the crossbar's own valid pipeline (input, realign and broadcast registers)
===============================  ===================================================================================

Every enable in the table but the SRAM's is also forced on while its domain is in reset. An SRAM's gate follows its
chip enable alone, which stays low in reset, so the macros see no clock then. Stage valid flops and ``arr_valid``
are never behind a register-group gate, so a stage whose data clock is stopped still drops its valid.

A slice clock runs for arriving lines and issued pops only. Lines that wait in the fill buffer for a bank do not
hold it on, so a buffer full of waiting lines costs no slice clock power.

The block is idle through most scalar code. Its clocks then run while no command is queued and the link is
stalled. We measure the idle ratio (idle standard-cell power over full-load standard-cell power) with both
banks full and the fill buffers full of waiting lines, which is the most the buffer can hold while idle. The limit
is 15%. The ratio comes from two windows of the sustained workload run (runs/full-pass.rst). The link checks
of release 1.2 stay shut while the link is stalled, and added 7 uW to the idle power at TT (0.951 to 0.958 mW).
Release 1.4 adds one flop outside their gate (``drop_seen``), clocked in every cycle; its idle power has not
been measured yet.


Scan
----

Flops are replaced by the scan flop SDFH after the floorplan and stitched after global placement. Each chain
runs through the flops behind one clock gate before it moves to the next gate's, so that a link rarely joins two
branches of the clock tree. The groups follow each other from west to east, and each group is swept in upright
strips, up one strip and down the next. The
SDFH output is inverting, so each chain inverts its data along the way. The RTL declares the scan ports, ties
``scan_out`` low and wires ``scan_en`` to every clock gate's test enable. Reset synchronizer flops are not scanned.
Chains stay inside one partition or the top, come out to top ports and hold at most 1,500 flops each.

=========  ========  ==========================================================
chains     level     flops, counted from the listed registers
=========  ========  ==========================================================
0 to 2     u_slice0  about 2,400, 800 a chain (2,900 and 970 with 6 reuse entries)
3 to 5     u_slice1  as slice 0
6 to 8     u_slice2  as slice 0
9 to 11    u_slice3  as slice 0
12 to 15   u_xbar    about 3,100, 780 a chain
16 to 19   top       about 1,400, 350 a chain
=========  ========  ==========================================================

The counts come from the registers listed in this document and leave headroom below the limit. After synthesis
and stitching the chains of release 1.3 hold 988, 988 and 987 flops in each slice, 787 in each crossbar chain,
and 463, 463, 461 and 56 in the top (chain 19 holds the fabric-clock flops). These counts include the spare
flops (16 in each slice, 40 in the crossbar and 32 at the top, all on the core clock's register tree), which the
stitch takes like any other flop. Every scan output keeps its driver.


Floorplan
---------

The die is about 3:2 with its long side north, against the array.

::

              north: arr_ pins, port buffer band over the crossbar
     +----------+--+---------------+--+----------+
     |          |  |    u_xbar     |  |          |
     | u_slice0 |  +---------------+  | u_slice1 |
     |   R0     |    osb_seq, swap,   |   MY     |
     +----------+    clock gates      +----------+
     |  west channel: cmd_, ahb_, scan pins,      |
     |  osb_regs                                  |
     +----------+                     +----------+
     | u_slice2 |    osb_fill, fill   | u_slice3 |
     |   R0     |    registers        |   MY     |
     +----------+--+---------------+--+----------+
                  south: fill_ pins under the centre

The crossbar sits at the north edge so that its 2,049 outputs go straight to the array pins. A band of top rows,
about 5 um high, between the crossbar and the die edge holds the port buffers in pin order. With the pins on M3
and M5 at no more than half of their tracks (36 and 48 nm pitch), 2,049 pins need about 85 um of the crossbar's
north edge.

The slices are placed at the corners, slices 0 and 2 in orientation R0 on the west and slices 1 and 3 mirrored
(MY) on the east. Every slice has all its signal pins on its inner edge (east in R0), read data in the upper part
and fill and commands in the lower part. A slice has 432 signal pins, three M4 tracks apart on that edge, which
takes 62 um of its 84 um. They stay off M6, where the top's supply straps end beside the slice's edge. Slices 0 and 1 feed the crossbar's west and east edges across a channel, and
slices 2 and 3 feed its south edge through the top's centre region.

Inside a slice the four macros stand in one row at full height, from the outer edge inwards A ping, A pong, B ping
and B pong. The ping and pong macros of one operand face each other with their pin edges across a channel that
holds the ping/pong select and the reuse registers. A pong and B ping stand back to back, and the strip between B
pong and the inner edge holds the fill buffer and the port registers.

The sequencer and the clock gates sit at the die centre, so the four command paths and the four partition clock
branches are about equal. Plain channels between partitions are at most 12 um wide.

The 3:2 outline leaves a middle band of about 35 um between the upper and lower slices. On the west side it holds
``osb_regs`` under the command, register and scan pins. On the east side nothing needs it, so slices 1 and 3 close
up to a 12 um channel and the rest of the band lies between them and the die's north and south edges (about
12.8 um each, core margin included). Those gaps are edge gaps, not channels between partitions, and our channel
script reports them without judging them.

Utilization is standard-cell area over the core area outside the macros. It starts at 52% in the slice and 50% in
the crossbar, and our own script measures it, because sign-off's figure counts the macros. The outlines were
derived once from these targets and the synthesized counts at ``REUSE_DEPTH`` 6, with the top as the smallest 3:2
rectangle that holds the partitions, the channels and the top's logic, and were frozen with the RTL:

=========  ====================  ==========
level      outline (um)          area (um2)
=========  ====================  ==========
osb_slice  99.900 x 86.400       8,631
osb_xbar   88.272 x 54.912       4,847
osb_top    314.208 x 210.330     66,087
=========  ====================  ==========

The floorplan scripts hold them (``outline`` in each level's settings file), so later synthesis and repair
changes move only the utilization that results. Release 1.3 keeps them: the slice then places at 54.3% and the
crossbar, with one broadcast register per half, at 45.3%.

Layers and power
~~~~~~~~~~~~~~~~

=========================  ===============  ===============================================
level                      signal routing   power
=========================  ===============  ===============================================
osb_slice, osb_xbar        M1 to M6         pins on M6 straps only
osb_top                    M1 to M7         grid on M8 and M9, M7 straps over each partition
=========================  ===============  ===============================================

M6 and M8 both run horizontally, so the top's M8 straps would reach a partition's M6 straps only where they lie
exactly over them. We join them through M7 straps over every partition, which frees the partitions' placement
from the M8 strap grid. These straps take 11.5% of the M7 tracks over slices 0 and 2, and 10.4% over slices 1 and
3 and over the crossbar.

The top's M8 and M9 straps are 1.6 um wide at a pitch of 10.8 um, M7 straps run over every partition at the
same pitch, and M6 straps at 10.8 um carry the supply down to the rows between the partitions.

The static IR drop limit of 3% per rail is split between the levels, because their drops add. Each partition may
drop 1% and the top 2%. Every SRAM is taken as active on top of its Liberty power, at 2.5 mW at 1,125 MHz and
2.78 mW at 1,250 MHz, which errs high. The sum of the partition's and the top's drops on the worse rail is 1.64%
through a slice (0.26% + 1.38%) and 1.68% through the crossbar (0.30% + 1.38%) at 1,125 MHz, and 1.82% and 1.86%
(0.29% or 0.33% + 1.53%) at 1,250 MHz, from the sign-off runs of runs/grade-1250.rst. The mesh ran at 21.6 um
until the 1,250 MHz grade, which would have taken the top to about 2.0% (runs/grade-1250.rst).

The top's drop must be computed with the partitions' load. The top's limits list no partition power, and
sign-off then adds each partition's own measured workload power to every copy of it at the top, because the
partitions' timing models carry no internal power. The slice's figure already holds its four SRAMs at their
Liberty power plus the grade's figure for each. Each grade's top configuration names the partitions' sign-off
reports of the same grade, and the values are those of these runs.

================  ======  =========================================================  ==========  ==========
partition         count   power added at the top                                     1,125 MHz   1,250 MHz
================  ======  =========================================================  ==========  ==========
osb_slice         4       its own workload power, including four SRAMs at their      20.2 mW     22.4 mW
                          Liberty power plus 2.5 or 2.78 mW each
osb_xbar          1       its own workload power                                     15.9 mW     17.7 mW
================  ======  =========================================================  ==========  ==========


Sizes
-----

===========  ==========================  ==========================  ==========================  ==========================
row          osb_slice (each)            osb_xbar                    osb_top own logic           whole design
===========  ==========================  ==========================  ==========================  ==========================
estimate     18,000 cells, 4 SRAMs       22,000 cells                12,000 cells                106,000 cells, 16 SRAMs
depth 4      4,466 cells, 4 SRAMs        10,300 cells                4,343 cells                 32,507 cells, 16 SRAMs
depth 6      5,013 cells, 4 SRAMs        10,300 cells                4,523 cells                 34,875 cells, 16 SRAMs
placed       6,460 cells, 4 SRAMs        15,407 cells                13,096 cells                54,343 cells, 16 SRAMs
placed 1.3   6,524 cells, 4 SRAMs        14,124 cells                8,660 cells                 48,880 cells, 16 SRAMs
===========  ==========================  ==========================  ==========================  ==========================

The estimates were set before the RTL was written. The two lower rows are the first synthesis at each depth
(runs/first-synthesis.rst and runs/reuse-depth-6.rst), and the planned sizes are now those of depth 6. The last
row counts the routed levels without fill, decap and tap cells (runs/hold-classes.rst): repair, port buffers and
the clock tree add to the synthesized logic, most at the top, whose port and slew buffers face 2,700 ports and the
partitions' pins. Release 1.3 recovered a tenth of them (runs/power-recovery.rst), holds one crossbar register per
broadcast half, and leaves out the spare cells (100 a slice, 250 in the crossbar, 200 at the top). ``REUSE_DEPTH`` and ``FILL_DEPTH`` move the slice most, the broadcast registers move the crossbar, and the
fill rotation moves the top.

``REUSE_DEPTH`` is chosen after the first synthesis. We take the value from 4 to 6 that brings the whole design
nearest 106,000 cells, correct the planned sizes to the synthesized count and add no logic to reach a size. A count
of the listed contents gives about 11,000 cells a slice and 14,000 for the crossbar, so the first synthesis may
come in well under 106,000. The first synthesis came to 32,507 cells at depth 4, and one reuse entry moves the
total by about 1,200 cells, so 6 is the nearest depth and ``REUSE_DEPTH`` is 6. With 6 entries the sequencer also
offers the 3x3 order.

RTL freeze
----------

The RTL was frozen at commit 97707d0, after the scan flush called for the last change (SRAM chip enables held off
during shift). From then on an RTL change needs a reason from a sign-off report, a review row or a failing test.

Release 1.2 was the first change after the freeze, and its reason was that release: the link checks (section
Link checks). It was carried as an ECO on the routed top of release 1.1, with ``rtl/`` and ``tb/`` kept as frozen
and the change as a patch on a copy (runs/eco-1.2.rst). Release 1.3 folds that patch into ``rtl/`` and ``tb/``,
so they hold the RTL and testbench of release 1.2, and rebuilds every level from them. Its one RTL change, for a
reason that the baseline power report gave, holds each broadcast half of the crossbar once (edge 7 in the
pipeline table); no cycle of the function moves. Release 1.4 changes the fill control and the link checks, for
that release (review rows G1 and G2): a line that would overrun a full fill buffer is dropped and counted back
in (section Overrun into a full buffer), and ``ID_VERSION`` becomes 0x0103. No port is added or moved, no
cycle of any other behaviour moves, and read latency and feed stay as released. It was made as a metal-only ECO
with its RTL as a patch on a copy. Release 1.5 folds that patch into ``rtl/`` and ``tb/`` and rebuilds every
level from them, with ``ID_VERSION`` kept at 0x0103, since software sees no change.

Release 1.5 also registers the fill control's kept push (section Overrun into a full buffer), for the reason that
the crosstalk bound and the top's setup slack at 1,250 MHz gave on the layout of release 1.4
(runs/push-register.rst). A proof against the fill control and bank flags of release 1.4
(``tests/cases/push_register_proof.sh``) shows every output the same in every cycle after a reset, as long as
no line with ``fill_last`` is dropped, and ``ID_VERSION`` stays 0x0103. A second proof
(``tests/cases/fill_bound_proof.sh``) shows for any inputs that the occupancy never passes 8 and that no line is
popped while pairs of no line wait. Release 1.5.1 counted the dropped pair ends, and release 1.5.2 keeps each
one in arrival order behind the newest waiting line (section Overrun into a full buffer). Both keep
``ID_VERSION`` 0x0103, the version whose rule that a driver need not reset the core they make true.
