Integration of release 1.5
==========================

The four changes of release 1.5 were judged one at a time on the base rebuilt from ``rtl/``
(runs/clock-ndr.rst, runs/slice-read-select.rst, runs/push-register.rst, runs/spares-1.5.rst). Together they
did not close at once. We built the merged design six times with ``make -j2 final`` and judged each build with
``make crosstalk``, the flow's final slack at the flow's grade (1,250 MHz) and the placed cells. The runs below
decided the settings of the release.

Runs
----

The slice's first merged build stopped in its clock tree stage::

   tree: tree SS insertion delay 227.0 ps (aim 200.0), first loads at 3.9 ps, registers 213.4 to 234.5 ps
   Error: cts.tcl, 66 clock tree: SS insertion delay 227.0 ps is off the aim by more than 15.0 ps

Alone, the read-select copies gave 203.0 ps and the new spare groups 212.9 ps. Together the builder's
default buffer distance left long wires on the lower levels. Leaf clusters of the crossbar's kind changed
nothing (226.5 ps). With tree buffers at most 60 um apart the tree came out at 204.8 ps, with a spread of 14.9
ps, and that setting is kept (``flow/osb_slice.tcl``).

The next build (int2) carried the hold margins by class of runs/clock-ndr.rst: 14 ps on the slice's SRAM write
data, 4 ps on its inputs and 9 ps on the top's inputs. It cleared every hold class of the SRAMs but broke three
budgets. The design held 50,270 placed cells, the top's setup at 1,250 MHz was +46.5 ps and the slice's +35.3
ps, and the bound missed setup at 1,250 MHz in the slice's SRAM class (-17.7 ps, ``u_fill.head`` into
``wd_in``). In both levels the worst path carried the padding itself::

   fill_layout (in) -> hold7092/Y (HB1xp67) 25.0 -> input4182/Y (HB4xp67) 110.4 -> ... u_fill.in_select[2]/D
   slack 46.5 (MET)

Plain port buffers on the fill header inputs (E1, E2) only moved the padding behind them, to ``fill_valid``'s
enable of ``in_valid`` (+30.8 and +30.6 ps). Hold repair must instead leave setup its slack. The repair now takes
a setup margin of its own (``hold_setup_keep``): 60 ps at the top and 55 ps in the slice, at the flow's grade.
Where the padding would take more, the end is left to the bound. E3 kept 11 ps on the SRAM write data and
dropped the slice's input margin, which added cells on 1,024 fill inputs without clearing their class. E4 is
E3 without any margin or setup keep in the slice.

==========================  =========  =========  =========  =========  =========  ==========================
build                       slice      crossbar   top        design     top setup  bound misses
                            cells      cells      cells      cells      (ps)
==========================  =========  =========  =========  =========  =========  ==========================
int2: margins 14/4, top 9   6,877      14,014     8,748      50,270     +46.5      3 setup, 1 hold
E1: 8/6, header plain       6,892      14,014     8,786      50,368     +30.8      2 setup, 4 hold
E2: 11/5, top 4             6,882      14,014     8,731      50,273     +30.6      1 setup, 7 hold
E3: 11 with keeps (kept)    6,779      14,014     8,656      49,786     +67.6      none setup, 5 hold
E4: slice without either    6,765      14,014     8,727      49,801     +72.8      5 setup, 8 hold
==========================  =========  =========  =========  =========  =========  ==========================

Cells are placed standard cells, spares aside, from each level's ``6_final.log``. The E2 bound also lost one
session of the flat shift run, whose netlist was read while a build rewrote it, so its count is a lower bound.
E4's slice ended at +28.2 ps of setup at 1,250 MHz and missed setup at the bound by -19.9 ps, so the setup keep
is what lets the slice carry the SRAM margin.

E3 is the release. Its bound keeps every setup class at or above zero at both grades, and the SRAM write data,
the crossbar's inputs and every class into and out of the partitions now pass. Five hold classes stay below
zero at both grades: the slice's register class (-2.0 ps, one end), the slice's inputs (-4.8 ps, 42 ends), the
top's inputs (-1.4 ps, one scan input), and in the flat hierarchy the inputs (-11.0 ps, eight ends) and the
slices' register class (-2.0 ps). Each had three or more attempts in these runs and those of runs/clock-ndr.rst,
and they stand in ``scripts/timing/crosstalk_misses.txt`` with their figures and what limits them.

Not run
-------

The builds int2, E1, E2 and E4 had no sign-off run, flat timing or power figures. They were judged by the
flow's slack, the cells and the bound alone.
