Verification
============

The top-level testbench (``tb/osb_tb.sv``) was written from the specification and the interface, not from the
RTL. It drives the L2 link, the command port and the AHB-Lite port, and checks every beat at the array port
against the reference model (``tb/osb_ref_pkg.sv``), which keeps the two operands as rows per bank and predicts
each operand pair from the fill lines, the rotation, the swap, the tile order, the reuse file, the crossbar and the
broadcast. ``arr_valid`` is checked in every cycle, and the array outputs must hold while it is low. Each slice and
the crossbar are tested where they stand, so all four slices carry traffic in every run.

Runs
----

``tb/run.sh`` builds the bench once and runs all twelve. Sign-off runs the same list from ``designs/*.json``.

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
ahb               every register, the ERROR cases and core-side accesses during a core reset
order3x3          3x3 commands mixed with 2x2 ones (``REUSE_DEPTH`` is 6)
idle              both banks and the fill buffer full, then a quiet window for the idle power
ctrl_reset        a non-default ``CTRL`` across a core-only reset, ``cmd_ready`` until it arrives
random            random line order, layouts, commands and link latency (seeds 1 and 2)
================  ==============================================================================================

Results
-------

At commit a3d9d43 every run passes in Verilator (0.9 s for all twelve after a 41 s build) and in the four-state
simulator. The workload prints ``FIGURE feed_pct 100`` and ``FIGURE read_latency 8``. The same runs pass from
random and all-ones starting states in Verilator.

Sign-off's function checks on that commit (``signoff run signoff/osb_top.toml --only lock,design,bench,mutants``)
passed: the bench passed all 16 items, and the mutants check caught 27 of 30 mutants over all modules and 18 of
20 in control logic, with one of each set aside by its rule. The whole runs of runs/full-pass.rst drew the same
mutants at the top with the same result. The partitions' own draws, on the same bench, caught 90% and 90% in the
slice and 93% and 70% in the crossbar.

Survivors and known weaknesses
------------------------------

Every surviving mutant was traced to its effect. None of them could be killed by a short run at the ports, so each
stays listed here.

==============================================  =================================================================
mutant (sign-off draw, commit a3d9d43)           effect and why no run catches it
==============================================  =================================================================
6: slice fill entry gate, reset force stuck     The fill entries hold data only and have no reset, so forcing their
off                                             clocks on during reset changes no value that a port can see. It
                                                changes only power.
17: top fill input gate enable stuck on         The input register group is clocked in every cycle. Only power
                                                changes.
28: ``LINES`` counter low-half carry stuck      Shows only after 65,536 lines, 128 pairs, far beyond a short run.
91: core read-data capture enable stuck on      The held value follows the counter until the fabric samples it. In
                                                a zero-delay simulation the value read is still one that the
                                                counter held during the access, so the bench accepts it. The fault
                                                is a real crossing hazard that only a timing-aware check would show.
105: slice 2 A fill write enable stuck on       A waiting head entry is written early to its own address in the
                                                fill bank, or an old entry is written again into the fill bank,
                                                which the next pair overwrites before any read. Reads win every
                                                meeting on one macro. No port shows it.
==============================================  =================================================================

The partitions' draws left these survivors:

==============================================  =================================================================
mutant (partition draw)                         effect and why no run catches it
==============================================  =================================================================
slice 3: a reuse entry's gate clocked on the    The entry then captures half a cycle later. Its data is stable by
falling edge                                    then in a zero-delay simulation, so only timing would show it.
slice 10: output group enable stuck on          The slice outputs follow the reuse file between beats, but the
                                                crossbar takes them only with its valid. No port shows it.
slice 93: A ping write enable stuck on          Every read of that macro also writes the fill head into the row.
                                                The model returns the old word on a write too, and each row is
                                                read from SRAM once per pair, so the damage is never read. A
                                                macro that returned the new word would show it.
slice 5, 103, crossbar 25, 90, 97, 99, 100,     The forced enable of a group clock gate during reset. The groups
103, 109: clock gates' reset terms              hold data only, so forcing them changes power, not values.
crossbar 7: local reset register stuck high     The crossbar's valid pipeline is not cleared by a reset, but it
                                                drains within the four cycles that the interface allows after the
                                                reset pin falls. The four-state reset check was not run on this
                                                mutant.
==============================================  =================================================================

The bench's own trial with random operator flips, in a scratch copy, left two more: the reset value of
``CLOCK_FORCE`` (visible only as power) and a line of the sequencer that ``REUSE_DEPTH`` of 6 switches off. Reads
and fills meeting on one macro are covered only by the data checks, since the bench does not reach inside the
design.

Protocol models
---------------

``make model`` runs the two Murphi models of ``doc/protocol.rst`` (outside CI). Their counterexamples became bench
checks: the reset credits against the first pops (cold_start, random), the full and release timing at full link
rate (workload, order3x3) and a core reset with lines in flight (core_reset).

Gate level and scan
-------------------

Sign-off's gate simulation passed every run on the synthesized and final netlists of both partitions and of the
top, from three random starts and from all ones, in the runs of runs/full-pass.rst. Its coverage check counted
100% of lines and branches of each partition's RTL, and 99.5% of lines and 99.4% of branches over the whole RTL
(two lines of the 32-bit counters' upper halves, which no short run reaches). Coverage runs in CI from the RTL
freeze on.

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
