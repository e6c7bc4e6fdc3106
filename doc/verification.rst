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
20 in control logic, with one of each set aside by its rule. Coverage is not run yet; it joins CI at RTL freeze.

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

The bench's own trial with random operator flips, in a scratch copy, left two more: the reset value of
``CLOCK_FORCE`` (visible only as power) and a line of the sequencer that ``REUSE_DEPTH`` of 6 switches off. Reads
and fills meeting on one macro are covered only by the data checks, since the bench does not reach inside the
design.

Protocol models
---------------

``make model`` runs the two Murphi models of ``doc/protocol.rst`` (outside CI). Their counterexamples became bench
checks: the reset credits against the first pops (cold_start, random), the full and release timing at full link
rate (workload, order3x3) and a core reset with lines in flight (core_reset).

Not yet run
-----------

Gate-level simulation of the synthesized and final netlists, coverage, the scan flush through every chain and the
four-state reset check of the netlist are not run at this commit.
