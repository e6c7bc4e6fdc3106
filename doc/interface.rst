Furud-OSB interface
===================

The block has four functional ports and a scan port. The array port delivers one operand pair per cycle, the fill
link brings panel lines from the L2 under credit flow control, the command port takes read commands from the issue
logic, and an AHB-Lite slave on the fabric clock holds the configuration, status and counters. Every core-domain
signal is sampled or launched at the rising edge of ``core_clk``, and every AHB signal at the rising edge of
``fab_clk``.

The design behind these ports (data layout, pipeline, tile orders, banks and latency) is described in
*Furud-OSB specification*.


Top ports
---------

====================  ===  =====  =====  ==============================================================================
port                  dir  width  clock  meaning
====================  ===  =====  =====  ==============================================================================
core_clk              in   1             core clock
core_rst_n            in   1             core reset, active low, asserted asynchronously
fab_clk               in   1             fabric clock
fab_rst_n             in   1             fabric reset, active low, asserted asynchronously
scan_en               in   1             scan shift enable, also the test enable of every clock gate
scan_in               in   20            chain inputs
scan_out              out  20            chain outputs (tied low in the RTL, stitched after placement)
cmd_valid             in   1      core   a command is offered
cmd_order             in   1      core   0 for the 2x2 tile order, 1 for the 3x3 order (2x2 unless REUSE_DEPTH = 6)
cmd_ready             out  1      core   the command is accepted at an edge with cmd_valid and cmd_ready high
fill_valid            in   1      core   a line is on the link in this cycle
fill_data             in   512    core   the line, quarter or chunk q is bits [128q+127:128q]
fill_operand          in   1      core   0 for A, 1 for B
fill_layout           in   1      core   0 for row-wise, 1 for transposed
fill_row              in   8      core   row r of a row-wise line. For a transposed line [7:2] is m (rows 4m to 4m+3) and [1:0] are ignored
fill_quarter          in   2      core   quarter q carried by a transposed line, ignored for row-wise lines
fill_last             in   1      core   last line of a panel pair
fill_credit           out  1      core   one credit is returned in this cycle
fill_ready            out  1      core   low while the core domain is in reset
arr_q0_a..arr_q3_a    out  256    core   A half i for quadrant q = 2i + j (q0 and q1 take half 0, q2 and q3 half 1)
arr_q0_b..arr_q3_b    out  256    core   B half j (q0 and q2 take half 0, q1 and q3 half 1)
arr_valid             out  1      core   the operand pair on arr_q* is valid in this cycle
ahb_hsel              in   1      fab    slave select
ahb_haddr             in   12     fab    byte address
ahb_htrans            in   2      fab    transfer type
ahb_hwrite            in   1      fab    1 for a write
ahb_hsize             in   3      fab    transfer size, only 3'b010 (word) is served
ahb_hwdata            in   32     fab    write data
ahb_hready            in   1      fab    the previous transfer on the bus has completed
ahb_hrdata            out  32     fab    read data
ahb_hreadyout         out  1      fab    low to insert a wait state
ahb_hresp             out  1      fab    0 for OKAY, 1 for ERROR
====================  ===  =====  =====  ==============================================================================

Half i of a 512-bit vector is bits [256i+255:256i]. The scan chains map onto the ports as follows.

=============  ========  ========================
scan_in bits   level     port of the partition
=============  ========  ========================
[2:0]          u_slice0  scan_in[2:0]
[5:3]          u_slice1  scan_in[2:0]
[8:6]          u_slice2  scan_in[2:0]
[11:9]         u_slice3  scan_in[2:0]
[15:12]        u_xbar    scan_in[3:0]
[19:16]        top       chains of the top's flops
=============  ========  ========================

``scan_out`` follows the same numbering. ``scan_en`` must be low in functional operation.


Array port
----------

``arr_valid`` is high for every cycle that carries a beat, and the beats of a command appear in the tile order of
the specification, one per cycle unless the sequencer stalls. A beat with A row a and B row b presents

- ``arr_q0_a`` = ``arr_q1_a`` = A[a] bits [255:0] and ``arr_q2_a`` = ``arr_q3_a`` = A[a] bits [511:256],
- ``arr_q0_b`` = ``arr_q2_b`` = B[b] bits [255:0] and ``arr_q1_b`` = ``arr_q3_b`` = B[b] bits [511:256].

Row r of an operand is the 512-bit vector whose quarter q (bits [128q+127:128q]) was filled either as quarter q of
a row-wise line with ``fill_row`` = r, or as chunk r mod 4 of a transposed line with ``fill_row[7:2]`` = r div 4
and ``fill_quarter`` = q, in the pair that the command reads. The operand outputs are not defined in a cycle with
``arr_valid`` low. The timing from command to first beat is given in the specification, section Read pipeline.


Command port
------------

A command is accepted at a ``core_clk`` edge at which ``cmd_valid`` and ``cmd_ready`` are both high, and
``cmd_order`` is sampled at that edge. The port places no other rule on ``cmd_valid`` or ``cmd_order``. Every
accepted command reads one whole panel pair, and commands read the pairs in the order in which the link filled
them, starting with the first pair filled after the last core reset. The buffer carries no pair identifier.

The command queue holds two commands. A command occupies the queue from the edge that accepts it to the
edge at which the sequencer issues its last beat, so the queue holds the running command and one waiting command.
``cmd_ready`` is high when all of these hold.

- The queue holds fewer than two commands.
- The core domain is out of reset.
- The CTRL register has arrived in the core since the last core reset.
- ``CTRL.ENABLE`` is 1 in the core.

``cmd_ready`` is registered from the queue as each edge leaves it, so a place freed by the last beat at edge L
shows from edge L and a command can be accepted at L+1. A change of the core's ``CTRL`` copy shows at the next
edge.

A command starts once its pair is full in the read bank and the previous command has issued its last beat. It
then issues 512 beats (2x2) or 765 beats (3x3), one per cycle. A 3x3 command with ``REUSE_DEPTH`` below 6 runs as
2x2.


Fill link
---------

The L2 keeps a credit count. It adds one for every cycle in which ``fill_credit`` is high, and subtracts one for
every line that it sends. It sends a line (``fill_valid`` high for one cycle, with ``fill_data`` and the header
fields valid in that cycle) only while the count is above zero.

``fill_ready`` is low while the core domain is in reset. While it is low the L2 sets its count to zero and sends
nothing, and ``fill_valid`` is ignored. After ``fill_ready`` rises the buffer returns ``FILL_DEPTH`` (8)
credits in consecutive cycles, the first in the cycle after ``fill_ready`` rises. After that it returns
one credit for each buffered line that is scheduled into the SRAMs, in the cycle after the scheduling edge or, if
another credit takes that cycle, in a later one. A line that cannot be written yet, because no bank is free or
because pairs of no line wait ahead of it (see Conflicts and resets), keeps its credit until it is. The L2's
credit count therefore never exceeds 8.

The lines of a panel pair are 512 lines, 256 of each operand, row-wise and transposed in any mix and in any order,
such that every quarter of every row of both operands is sent exactly once. ``fill_last`` is high on the pair's
last line and low on all others. The next line starts the next pair. Pairs are sent in the order in which the
commands will read them.

After a core reset every pair that was sent before it is discarded, complete or not, and lines in flight are
dropped. The L2 restarts with the first line of the pair named by the first command accepted after the reset. The
L2 and the issue logic agree on that pair between themselves.

The register ``LINES`` counts every line sampled with ``fill_valid`` and ``fill_ready`` both high.

Two protocol errors of the L2 are detected and reported as sticky flags in ``STATUS`` (release 1.2, ``ID_VERSION``
0x0102). What happens to the lines themselves is not changed by them, except that since release 1.4
(``ID_VERSION`` 0x0103) a line that would overrun a full fill buffer is dropped (see Conflicts and resets).

- ``CREDIT_OVERRUN`` is set by a line sampled with ``fill_valid`` and ``fill_ready`` high while the L2 holds no
  credit as the block counts it: the cycles with ``fill_credit`` high since ``fill_ready`` rose, up to the cycle
  before the line's, less the lines sampled before it in that time. A line in the cycle in which ``fill_credit``
  is high therefore cannot use that credit. The count goes below 0 with every overrun and comes back only with
  credits, so every later line beyond the credits is reported as well. It stops at -16. Since release 1.4 a line
  that the block drops from a full fill buffer also comes back: the count takes it back in two edges after the
  edge of the drop, as if ``fill_credit`` had been high in the cycle after that edge, a cycle in which it is
  never high. The count then equals again the credits that the L2 holds by the protocol, so a later overrun is
  still reported, and a line that the L2 sends with a credit after the drop is not. With every taken line
  either held in the buffer or counted back, the count stays between -3 and 8 and no longer reaches -16.
- ``PAIR_LENGTH`` is set by ``fill_last`` on a line that is not the 512th of its pair, or by a 512th line without
  ``fill_last``. Lines are counted from the first line after ``fill_ready`` rises and from the line after each
  ``fill_last``. A pair that runs long is reported at its 512th line only, and each pair after a bad one is
  counted afresh.

A flag is set at the ``core_clk`` edge after the edge that samples the line, so a ``STATUS`` read whose request
reaches the core at any later edge returns it.

A driver that reads ``CREDIT_OVERRUN`` with ``ID_VERSION`` 0x0103 need not reset the core: an overrun into a full
buffer is dropped, and the link runs on. The pair that the dropped line belongs to holds undefined data. With
``ID_VERSION`` 0x0102 the driver resets the core after any ``CREDIT_OVERRUN``, since an overrun into a full
buffer may have taken the occupancy past 8.


Registers
---------

The registers are 32 bits wide and are reached by word accesses only. Bits not listed read as 0 and ignore writes.
``ID`` and ``CTRL`` are held in the fabric domain. ``STATUS`` and the counters are held in the core domain
(core-side registers) and read through a handshake.

======  =======  ======  ==========  ===================  ==============================================
addr    name     access  held in     reset value          fields
======  =======  ======  ==========  ===================  ==============================================
0x000   ID       RO      fabric      0x0103_0608          [31:16] ID_VERSION 0x0103, [15:8] REUSE_DEPTH,
                                                          [7:0] FILL_DEPTH
0x004   CTRL     RW      fabric,     0x0000_0001          [0] ENABLE, commands are accepted while 1,
                         copied to                        [1] CLOCK_FORCE, every top clock gate is
                         the core                         enabled while 1, [2] ERROR_CLEAR, both error
                                                          flags of STATUS are held at 0 while 1
0x008   STATUS   RO      core        0x0000_0000          [0] bank 0 full, [1] bank 1 full, [2] read
                                                          bank, [3] fill bank, [7:4] fill buffer
                                                          occupancy (lines pushed into the fill
                                                          buffer and not yet popped, 0 to 8),
                                                          [9:8] command queue occupancy (0 to 2),
                                                          [10] read pipeline busy (a command that
                                                          has issued its first beat and not its
                                                          last, or a beat in stages 0 to 7), [11]
                                                          CREDIT_OVERRUN, [12] PAIR_LENGTH (sticky,
                                                          see Fill link)
0x00C   BEATS    RO      core        0                    beats issued since the last core reset
0x010   LINES    RO      core        0                    lines accepted from the link since the last
                                                          core reset
0x014   STALLS   RO      core        0                    edges at which the command queue holds a
                                                          command and no beat is issued
======  =======  ======  ==========  ===================  ==============================================

The counters wrap modulo 2^32. The core reset sets ``STATUS`` and the counters to their reset values, and the
fabric reset does not touch them. The error flags are cleared by the core reset, and without a reset by
``CTRL.ERROR_CLEAR``: every ``core_clk`` edge at which the core's copy of ERROR_CLEAR is 1 clears both flags, and
an error that would set a flag at such an edge is lost. Software clears them
by writing ``CTRL`` with ERROR_CLEAR = 1, reading ``STATUS`` (the read waits for the core, so the value has
arrived by then) and writing ``CTRL`` with ERROR_CLEAR = 0. The core's copy of ERROR_CLEAR is 0 from the core
reset until the ``CTRL`` transfer after it arrives. The fabric reset sets ``CTRL`` to 0x0000_0001, and the core reset leaves the
fabric's ``CTRL`` as it is. A command accepted into an idle block whose bank is full is issued at the next edge
and adds nothing to ``STALLS``.

``CTRL`` is written only from the AHB side. ``STATUS`` and the counters are written only by the core. No register
has two writers, so an AHB write and a core update never meet on one register. An error flag has one set and two
clears (ERROR_CLEAR and the core reset), all in the core domain, and a clear wins over a set at the same edge.


AHB-Lite behaviour
------------------

A transfer is taken at a ``fab_clk`` edge at which ``ahb_hsel``, ``ahb_htrans[1]`` (NONSEQ or SEQ) and
``ahb_hready`` are high. IDLE and BUSY transfers get a zero-wait OKAY and have no effect. Each transfer is served
on its own, so bursts are served beat by beat.

A transfer ends with a two-cycle ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high) and
has no effect in these cases.

- ``ahb_hsize`` is not 3'b010 (word).
- ``ahb_haddr`` is not one of the six register addresses, which includes any address with bits [1:0] not zero.
- The transfer writes a read-only register.
- It accesses a core-side register while the core domain is in reset, as seen in the fabric domain.
- It reads a core-side register that the core has not answered when it enters reset (see Conflicts and resets).

Otherwise the transfer ends with OKAY.

- A read of ``ID`` or ``CTRL`` has no wait state. ``CTRL`` reads return the fabric's value, which is the last
  value written, also while a transfer of that value to the core is still in flight.
- A write of ``CTRL`` has no wait state. The fabric register takes the new value, and a transfer to the core
  starts, with the data held until the core acknowledges them. A write during a transfer in flight is also taken
  at once, and its value is sent when that transfer completes. The core therefore always ends with the last value
  written, and a value written in between may never reach it. Unless a later write replaces it, the core's copy
  takes a written value within 10 ``fab_clk`` cycles of the end of the write, and within 3 when no transfer is in
  flight.
- A read of a core-side register holds ``ahb_hreadyout`` low while a request crosses to the core and the value
  crosses back, each through a two-flop synchronizer. The value is the one that the core held when the request
  arrived. The number of wait states depends on the phase of the two clocks. A core-side read has 4 to 7 wait
  states at the rated clocks, the most when it follows another core-side read.

``ahb_hrdata`` is defined only in the cycle that completes a read with OKAY.

While ``fab_rst_n`` is low, or before its synchronizer has released, the slave holds ``ahb_hreadyout`` high and
``ahb_hresp`` at OKAY and accepts no transfer. A write offered then has no effect, and read data are not defined.
The first transfer is taken at the third ``fab_clk`` edge after ``fab_rst_n`` rises.


Conflicts and resets
--------------------

This section gives the outcome wherever two requests can meet on one address or resource, or states that the
order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - a fill write and a read on one SRAM macro
     - Cannot happen. A pop is issued only into a released bank, and a read only from a full bank, with the same
       delay to the macro. The slice would give the read priority and the popped line's write would be lost. The
       testbench asserts that the case never occurs.
   * - an AHB write and a core update of one register
     - Cannot happen, because each register has one writer (see Registers).
   * - an AHB read of ``CTRL`` during a ``CTRL`` transfer to the core
     - Returns the fabric's value, the last value written.
   * - a command while no bank is full
     - The command waits in the queue, and ``cmd_ready`` stays high while the queue has room. Each edge without
       a beat counts in ``STALLS``. The command starts at the edge after its pair's last line is popped.
   * - ``fill_valid`` without a credit, the fill buffer with room
     - A protocol error of the L2. ``STATUS.CREDIT_OVERRUN`` is set. The line is taken and written in its turn as
       in release 1.2, the occupancy (``STATUS[7:4]``) counts it, its pop returns a credit, and the data of its
       pair are not defined.
   * - ``fill_valid`` without a credit, the line reaching a full fill buffer (8 lines) at an edge at which none
       leaves
     - A protocol error of the L2. ``STATUS.CREDIT_OVERRUN`` is set. Since release 1.4 (``ID_VERSION`` 0x0103)
       the line is dropped: no slice writes it, the write pointers and the occupancy do not move (``STATUS[7:4]``
       stays 8), and no waiting line is overwritten. The rows that it would have written keep older data, so the
       data of its pair are not defined. The credit count of the link checks takes the line back in two edges
       after the drop, so a later overrun is still reported, and the link runs on with no reset: the pairs that
       follow are filled, swapped and read correctly, and the credits come back to the protocol's count. In
       releases 1.2 and 1.3 (0x0102) the line was pushed, the occupancy passed 8 and wrapped past 15, waiting
       lines could be lost and the link could stall until a core reset.
   * - ``fill_valid`` without a credit, the line reaching a full fill buffer at an edge at which a line leaves
     - A protocol error of the L2. ``STATUS.CREDIT_OVERRUN`` is set. The line is taken as into a buffer with room,
       and the occupancy stays 8. An overrun line that enters the fill buffer at a pop edge or the edge after,
       while 8 lines waited, replaces the popped line in its SRAM write, so the popped line's pair is undefined as
       well as its own.
   * - ``fill_valid`` in the cycle in which ``fill_credit`` returns the L2's only credit
     - An overrun: the L2 samples that credit at the end of the cycle, so the line had none.
       ``STATUS.CREDIT_OVERRUN`` is set. The credit counts for the next line.
   * - ``fill_last`` early or late
     - A protocol error of the L2. The pair boundary follows ``fill_last`` and nothing else. If it comes early,
       the bank is marked full with the rows not yet sent holding older data. If it comes late, the extra lines
       overwrite rows of the same pair. The alternation of banks is kept either way. ``STATUS.PAIR_LENGTH`` is
       set once for the bad pair, and the next pair is counted from the line after ``fill_last``.
   * - an overrun and a wrong pair length on one line
     - Both flags are set at the same edge. A line with ``fill_last`` that reaches a full fill buffer at an edge
       at which none leaves is dropped with its ``fill_last``. It always ends a pair early, since every line in a
       full buffer came after the last pair end that the block has taken. Every dropped ``fill_last`` ends exactly
       one pair, in arrival order, after the newest line that waits at its edge. If that line has no end yet (its
       own ``fill_last`` or a dropped one), the dropped end ends the line's pair at its pop, and the line's bank
       is marked full. Otherwise the dropped end is a pair of no line behind that line. Once the line is popped,
       each pair of no line behind it takes the fill bank at the first edge at which that bank is free, which
       marks the bank full with no write, so its rows keep older data, and no line is popped until every one has a
       bank. A command that waits for such a pair starts at the edge after its bank is marked full. The waiting
       lines of every other pair, and every pair sent after the last dropped line, keep their banks and are read
       as named. Up to 15 pairs of no line are kept behind one waiting line, and a further dropped end is lost,
       after which every command reads the pair after the one it names until a core reset.
   * - an error and ``CTRL.ERROR_CLEAR`` at the same edge
     - The clear wins and the flag stays 0. An error that sets the flag at the first edge at which the core's
       copy of ERROR_CLEAR is 0 again is recorded.
   * - an error during a ``STATUS`` read
     - The read returns the flags as the core held them when the request arrived. A flag set later shows in the
       next read.
   * - lines of one pair, and the layouts and operands within it
     - The order is free, as long as each quarter of each row is sent exactly once.
   * - commands of the two tile orders
     - May follow each other in any order. Each one reads the next full pair.
   * - ``CTRL.ENABLE`` cleared with commands queued
     - ``cmd_ready`` falls once the new value has reached the core. Commands already accepted still run.
   * - AHB traffic against core traffic
     - The order is free. No AHB access waits for the core's commands, lines or beats, and none of these waits
       for the AHB side.

A reset of one domain stops every port whose logic is in that reset, and the other domain keeps working.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - core reset, command port
     - ``cmd_ready`` is low from the second ``core_clk`` edge after ``core_rst_n`` falls at the latest. Every command accepted
       before the reset is discarded, whether it had started or not, and so is a command sampled at the first
       ``core_clk`` edge after ``core_rst_n`` falls. After the reset ``cmd_ready`` stays low until
       the ``CTRL`` register sent by ``osb_regs`` has arrived, so a command offered in the first cycle after the
       reset waits.
   * - core reset, fill link
     - ``fill_ready`` is low from the second ``core_clk`` edge after ``core_rst_n`` falls at the latest. Lines on the port are
       ignored, lines in the input and rotation registers and in the fill buffer are dropped, and both banks are
       emptied. A line sampled at the first ``core_clk`` edge after ``core_rst_n`` falls is discarded with those
       before the reset. ``fill_ready`` rises at the third ``core_clk`` edge after ``core_rst_n`` rises, and the 8
       credits follow. A line sent before the first credit is a protocol
       error and sets ``STATUS.CREDIT_OVERRUN``. Both error flags, the credit count and the pair count are
       cleared, and the first line after ``fill_ready`` rises starts a pair.
   * - core reset, array port
     - ``arr_valid`` is low from the third ``core_clk`` edge after ``core_rst_n`` falls at the latest, and stays low until the
       first beat of a command accepted after the reset.
   * - core reset, AHB
     - Accesses to ``STATUS`` and the counters end with ERROR while the fabric domain sees the core in reset. A
       core-side read that the core has not answered when it enters reset ends with ERROR, and one answered just
       before may end OKAY with the value that it returned. ``ID`` and ``CTRL`` work as
       usual, and a ``CTRL`` write is kept in the fabric. Once the end of the core reset has crossed into the
       fabric domain (at most 3 ``fab_clk`` edges after the core synchronizer releases), core-side accesses are
       served again. An access in that window may still end with ERROR.
   * - core reset, ``CTRL`` transfer in flight
     - The core's half of the handshake is cleared. After the reset ``osb_regs`` sends the whole ``CTRL``
       register again.
   * - fabric reset, AHB
     - A transfer in progress is abandoned, and the slave accepts none until its reset ends. ``CTRL`` returns to
       0x0000_0001. The first transfer after the reset is served as usual.
   * - fabric reset, ``CTRL`` transfer or core-side read in flight
     - Both halves of the handshake are cleared. The core keeps running with its last ``CTRL`` value until the
       reset value, sent after the fabric reset ends, has arrived.
   * - fabric reset, core ports
     - No effect. Commands, lines and beats go on, and ``STATUS`` and the counters keep counting. The error flags
       keep their values, and the core keeps its copy of ERROR_CLEAR until the ``CTRL`` reset value (ERROR_CLEAR
       = 0) arrives.

A reset pin must be held low for at least 16 cycles of its own clock (see the specification, section Resets).


Slice ports
-----------

Every ``osb_slice`` input is captured by a register at the slice input, and every output comes from a register.

=============================  ===  =====  ====================================================================
port                           dir  width  meaning
=============================  ===  =====  ====================================================================
core_clk                       in   1      gated partition clock from the top
core_rst_n                     in   1      synchronized core reset from the top, used synchronously
scan_en                        in   1      scan shift enable
scan_in, scan_out              in,  3      chains (scan_out tied low in the RTL)
                               out
rd_valid                       in   1      a beat is issued in this cycle
rd_bank                        in   1      bank read, 0 for ping, 1 for pong
rd_a_fetch, rd_b_fetch         in   1      read this operand from the SRAM in this beat, otherwise reuse
rd_a_addr, rd_b_addr           in   8      row address, used with fetch
rd_a_entry, rd_b_entry         in   3      reuse entry written (fetch) or read (reuse)
fill_push                      in   1      a chunk enters the fill buffer tail at this edge
fill_chunk                     in   128    the chunk
fill_operand                   in   1      its operand
fill_addr                      in   8      its row address in this slice
fill_pop                       in   1      write the fill buffer head into the SRAM
fill_bank                      in   1      bank of the popped line
out_a, out_b                   out  128    output registers (edge 4 of the read pipeline)
=============================  ===  =====  ====================================================================

The fill buffer is a FIFO of ``FILL_DEPTH`` entries (chunk, operand, address) with its pointers kept in the slice.
The four slices see the same pushes and pops, so their pointers are identical. A pushed chunk is written into the
tail entry directly. A pop is captured at the slice input (edge 1) and writes the head entry into the macro of its
operand in bank ``fill_bank`` at edge 2, where the head advances.


Crossbar ports
--------------

Every ``osb_xbar`` input is captured by a register, and every output comes from a register.

=============================  ===  =====  ====================================================================
port                           dir  width  meaning
=============================  ===  =====  ====================================================================
core_clk                       in   1      gated partition clock from the top
core_rst_n                     in   1      synchronized core reset from the top, used synchronously
scan_en                        in   1      scan shift enable
scan_in, scan_out              in,  4      chains (scan_out tied low in the RTL)
                               out
in_valid                       in   1      beat valid, aligned with the slice outputs
in_rot_a, in_rot_b             in   2      A row[1:0] and B row[1:0] of that beat
slice0_a..slice3_a             in   128    A outputs of the slices
slice0_b..slice3_b             in   128    B outputs of the slices
arr_q0_a..arr_q3_a             out  256    broadcast registers for A
arr_q0_b..arr_q3_b             out  256    broadcast registers for B
arr_valid                      out  1      the operand pair is valid
=============================  ===  =====  ====================================================================

``arr_valid`` falls at edge 8 after the last beat, and the crossbar's clock enable covers that edge.
