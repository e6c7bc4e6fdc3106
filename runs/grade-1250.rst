The 1,250 MHz speed grade
=========================

The 1,250 MHz grade signs off the layout at 800 ps, at the same SS corner, with the top's core-clock port
budgets cut to their share of the period and each active SRAM at 2.78 mW. We first timed the released layout
of 5002b33 at 800 ps as it stood, then changed only what those figures called for.

Released layout at 800 ps
-------------------------

The released databases were timed with the 1,250 MHz configurations (``signoff run --only timing`` at each
level) and flat (``scripts/timing/flat_timing.sh classes``, the worst setup path of every endpoint within 500 ps
of failing, func at SS, sorted by where it starts and ends). Every level and every class already met 800 ps:

.. code-block:: text

   osb_slice_1250  period_ns=0.8 setup_slack_ns=0.077929 hold_slack_ns=0.007648
   osb_xbar_1250   period_ns=0.8 setup_slack_ns=0.15185  hold_slack_ns=0.009787
   osb_top_1250    period_ns=0.8 setup_slack_ns=0.036523 hold_slack_ns=0.00802

.. list-table:: Flat setup at 800 ps by class, released layout and final layout (ps)
   :header-rows: 1

   * - class
     - released
     - final
     - worst path of the released layout
   * - SRAM read and ping/pong select
     - +321.3
     - over +500
     - ``u_slice0/u_sram_a_ping.u_macro/rd_out[94]`` to ``u_reuse_a.g_entry[4].data[94]``
   * - SRAM inputs (address, write data)
     - +69.6
     - +129.2
     - ``u_slice2/u_fill.head[1]`` to ``u_sram_a_pong.u_macro/wd_in[2]``
   * - crossbar realignment
     - +431.2
     - +481.7
     - ``u_xbar/b_slice_s5[2][125]`` to ``b_aligned_s6[509]``
   * - crossbar select to realigned data
     - +357.1
     - +304.5
     - ``u_xbar/b_select_s5[2][1]`` to ``b_aligned_s6[285]``
   * - broadcast registers
     - +493.4
     - +489.1
     - ``u_xbar/b_aligned_s6[269]`` to ``arr_q3_b[13]``
   * - broadcast to the array ports
     - +214.6
     - +203.8
     - ``u_xbar/arr_q3_b[37]`` to port ``arr_q3_b[37]``
   * - slice read data to the crossbar
     - +316.0
     - +312.9
     - ``u_slice2/out_b[30]`` to ``u_xbar/b_slice_s5[2][30]``
   * - the top's fill inputs
     - +25.3
     - +83.4
     - port ``fill_layout`` to ``u_fill.in_select[2]``
   * - fill rotation
     - +39.7
     - +107.2
     - ``u_fill.in_select[2]`` to ``u_fill.push_chunk[446]``
   * - fill registers to the slices
     - +77.3
     - +165.9
     - ``u_fill.push`` to ``u_slice3/u_fill.head_operand_q``
   * - sequencer and swap
     - +110.0
     - +103.0
     - port ``cmd_valid`` to ``u_cmd.cmd_ready``
   * - read commands to the slices
     - +198.7
     - +192.8
     - ``u_seq.rd_a_entry[2]`` to ``u_slice1/a_entry_s1[2]``
   * - inside a slice
     - +103.5
     - +179.8
     - ``u_slice2/a_select_s3[5]`` to ``out_a[45]``
   * - any path across a partition edge
     - +61.3
     - +119.6
     - port ``scan_in[5]`` to ``u_slice1/u_reuse_b.g_entry[0].data[109]/SI`` (func)

So no class had to find the 89 ps. The released budgets left them in the top's share of every boundary path and
in the partitions' internal paths, and the port budgets of the grade took 45 to 54 ps from the top's port paths,
of which the L2 input ``fill_layout`` with its 93 ps of hold padding kept the least.

What the grade did need was power. At 800 ps each slice draws 22.4 mW and the crossbar 17.7 mW in their own
runs, against 20.2 and 15.9 mW at 889 ps. The released top read 1.81% of drop with the partitions at their
1,125 MHz power (``ir_drop_pct 1.809``, sign-off's ir at 800 ps), so about 2.0% with their 1,250 MHz power,
against its 2% share. Sign-off also took each partition's power from whichever earlier run on its GDS was newest,
so a top at one grade could have used the partitions' power of the other.

Changes
-------

- **Grid.** The top's M8 and M9 mesh now runs at 10.8 um, half its old pitch, with the same 1.6 um straps: 29
  M9 pins a net instead of 15. The M7 straps that reach the partitions now meet an M8 strap every 10.8 um. The
  top's drop fell to 1.38% at 1,125 MHz and is 1.53% at 1,250 MHz with the partitions' power of that grade
  (``note: each osb_slice counts with the 22.42 mW of its own run``).
- **Power per grade.** Each grade's top configuration names the partitions' sign-off reports of the same grade
  (``report`` under ``[[macro]]``).
- **Constraints.** The period and the core-clock budgets are variables of each mode, set by each grade's
  configuration. The partitions keep their internal time, so their maxima fall by 89 ps (doc/budgets.rst).
- **Flow.** The layout is now built to the 1,250 MHz figures. The crossbar synthesizes to the same netlist, and
  the slice and the top to the same cell counts with some gates mapped differently. Repair then works to 800 ps,
  and the top's slack at 800 ps rose from +36.5 to +83.1 ps.

Early clock for the fill inputs
-------------------------------

The L2 inputs are captured by 530 registers behind one clock gate (``u_fill.u_input_clkgate``), 38% of the top's
1,394 registers. Clocking all of them about 78 ps early, by taking their gate two tree levels higher, would move
the mean register arrival, which every port budget of the top counts from, by about 30 ps. That breaks the 15 ps
between the top's registers and the partitions' clock pins, on which the partitions' hold budgets rest, so the
512 data registers stay on the tree.

We tried it for the 17 registers of the line header alone (``in_select``, ``in_shift``, ``in_row``, ``in_layout``,
``in_operand``, ``in_last``), which hold ``fill_layout`` to ``u_fill.in_select[2]``: after the tree was built, one
BUFx4f fed from the gate's output took over their clock pins. The extra load on the ICGx1 output delayed the
other 513 registers behind it, so the top's registers spread from 386.2 to 432.5 ps at SS (5.3 ps before), their
mean rose by 7.4 ps, and the tree stage stopped:

.. code-block:: text

   tree: 17 registers clocked from _02441_ through early_clock_buffer
   tree: tree SS insertion delay 419.6 ps (no aim), first loads at 12.2 ps, registers 386.2 to 432.5 ps, spread 46.3 ps
   Error: cts.tcl, 89 clock tree: SS u_slice1/core_clk is -25.4 ps from the registers; SS u_slice3/core_clk is -25.3 ps from the registers

Feeding the buffer from the first tree buffer below the gate would avoid that load, but would clock the header
only about 40 ps early at SS, and the path already had +106 ps at 800 ps in sign-off with its one 57 ps delay
cell (``hold5196``). We dropped the change, and the header keeps its padding.

Results
-------

.. list-table:: Sign-off and own checks of the final layout (``--record`` runs and ``make own-checks``)
   :header-rows: 1

   * - figure
     - 1,125 MHz
     - 1,250 MHz
   * - setup slack at SS (slice, crossbar, top)
     - +98.5, +154.6, +128.1 ps
     - +98.5, +154.6, +83.1 ps
   * - hold slack at FF (slice, crossbar, top)
     - +6.7, +9.5, +9.9 ps
     - +6.7, +9.5, +9.9 ps
   * - flat setup, func SS / shift SS
     - +128 / +492 ps
     - +83 / +403 ps
   * - flat hold, func FF / shift FF
     - +5 / +5 ps
     - +5 / +5 ps
   * - power in the workload (slice, crossbar, top with partitions)
     - 20.2, 15.9, 107.2 mW
     - 22.4, 17.7, 118.9 mW
   * - IR drop, worse rail (slice, crossbar, top)
     - 0.26%, 0.30%, 1.38%
     - 0.29%, 0.33%, 1.53%
   * - idle ratio
     - 1.79%
     - 1.75%
   * - read latency, RTL and netlist
     - 8 and 8 cycles
     - 8 and 8 cycles
   * - skew across partitions, insertion delay at SS
     - 29.3 ps, 378.2 ps
     - 29.3 ps, 378.2 ps
   * - hold-repair cells in the design
     - 4,871
     - 4,871

The top's worst setup paths at 800 ps are now the L2 valid into its clock gate's enable (+83.1 ps), the header
path ``fill_layout`` to ``u_fill.in_select[2]`` (+106.2 ps), the beat counter (+106.9 ps) and ``cmd_valid`` to
``cmd_ready`` (+107.3 ps). The clock gate sees its clock about 160 ps ahead of the registers' mean, from which the
L2 input delay counts, so its enable has the least time of any L2 input.

The SLVT share rose to 4.7% in the slice (0.5% before) and stays at 0.2% in the crossbar and 0.6% at the top,
against 28%. Hold cells rose from 4,537 to 4,871 (slice 609 each, crossbar 1,302, top 1,133).

Nothing failed in these runs. The SRAM paths, power and drop rest on the macro's typical-only Liberty and are
estimates. One extraction corner serves SS and FF at both grades.
