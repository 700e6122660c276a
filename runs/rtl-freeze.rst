RTL freeze
==========

The RTL is frozen at commit 356a6b6: ``rtl/`` and ``model/`` as they stand
there are the design that both levels were built from and signed off with
(part-signoff-3, top-signoff-4). Its last two changes came from top-signoff-1:

* the APB and TAP clock muxes take their test clock from the core clock root,
  and ``clock_mux`` keeps its branches apart (shift-mode hold -637 ps, port
  skew 708 ps, and the consensus term that sign-off's crossing check reads as
  one domain);
* the partition's assertions are armed only after a reset was seen (gatesim
  from the all-ones start).

A later change to ``rtl/`` or ``model/`` needs a reason from a report, a
review case or a failing test, named in its commit, and the runs of both
levels again.

The clock closure (runs/top-trunk-2.rst) changed no file in ``rtl/`` or
``model/``. The layout maps the core clock mux's two AND gates and its OR
gate to one AO22 cell of the same function (``flow/dfea_top/clock_trunk.tcl``),
and sign-off's equivalence, RTL and crossing checks read that netlist against
the frozen RTL in top-signoff-5. The testbenches gained the BIST runs on the
final netlists (``tb/bist_netlist_tb.sv`` and one test in each bench), which
changes no design file.

Release 1.1
-----------

Release 1.1 changes the RTL after the freeze, for the weakness listed in the
README of release 1.0: memory BIST at the TAP named the failing partition,
not the bank, so production test could not diagnose a failing die. The change
is a patch, ``eco/rtl.patch``, on ``part_bist``, ``bist_ctrl``, ``tap_ctrl``
and the top's wiring of them, which make applies to a copy of the sources
(``make eco-source``). The files in ``rtl/`` and ``model/`` stay those of
356a6b6, so that make still rebuilds the 1.0 layouts. The bench and model
changes are a second patch, ``eco/bench.patch``. Both levels were built again
as an ECO on the 1.0 layouts and signed off (``runs/release-1.1.rst``).

Release 1.3
-----------

Release 1.3 changes one module after the freeze, ``mc_if``, for the speed
grade of 1,100 MHz. The reason is the timing of the ``mc_*`` ports. In the
baseline (runs/grade-baseline-1.rst, the 1.2 layouts timed at 0.909 ns) the
worst path of the top was ``mc_rsp_ready`` to ``u_mc_if.mc_rsp_status[1]``
at -28.3 ps, and after the layout of run l13-5 sign-off's slack check still
failed on ``mc_rsp_ready`` to ``u_mc_if.end_read_ptr[2]`` at -3.6 ps, the
top's worst path. The response register's next state went through six gates
after the port.

The response register now takes its next state for ready low and for ready
high from registers alone, and ``mc_rsp_ready`` only selects between the two.
No register, port or cycle changes. The old and new module were proved
equivalent register for register by Yosys (``equiv_make``, ``equiv_simple``
and ``equiv_induct`` on the 84 register bits, all proven), and the locked
benches run unchanged on the new RTL. The interface specification, with the
top's ports, now says that ``mc_rsp_ready`` enables the
response register directly.
