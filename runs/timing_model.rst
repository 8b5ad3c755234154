Timing model
============

The hand-off timing models of ``vshader`` (``func`` at slow, typical and fast, ``shift`` at slow
and fast) were written by ``make handoff-views`` from the final layout of the second timing ECO
version, the layout of the whole sign-off run in ``runs/signoff.csv``. Each was compared once with
the netlist by ``make handoff-check-model``. On both sides every port delay is set to 0 at its
clock port, where the model's arcs start and end, and the rest of the mode's hand-off constraints
apply. The netlist side reads the hand-off netlist and parasitics of the corner, and the model
side reads the model alone inside a wrapper of the block's ports, without the derates. For every
port the worst setup and hold slack of the paths through it is compared. The tolerance is 25 ps.

The first model, as ``write_timing_model`` wrote it, missed every port path by more than 25 ps.
OpenSTA's model generator leaves out ``set_timing_derate``, and the model was written from a
session with the grade change's derates loaded::

    vtx_data[46], netlist:  4.2501 ^ vtx_data[46] (out)      clock to output, derated
    vtx_data[46], model:    3.8591 ^ u_model/vtx_data[46]    rising_edge arc at the same load

``scripts/handoff_liberty.tcl`` now times each arc's worst path on the netlist twice, with the
derates and without them, and moves the arc's values by the slack that the derates take, for each
edge of the port. Constraints grow by that slack, and so do clock-to-output delays. The worst
shift was 0.41 ns at slow (``func``) and 0.43 ns (``shift``).

.. list-table:: ``func`` at slow, port paths within 25 ps of the netlist
   :header-rows: 1

   * - path
     - ports
     - model as written
     - derated model
     - worst difference, derated
   * - input setup
     - 187
     - 0
     - 163
     - +1,957 ps at ``rst_n``
   * - input hold
     - 185
     - 0
     - 171
     - +104 ps at ``attr_last``
   * - output setup
     - 172
     - 0
     - 167
     - -1,070 ps at ``scan_out[7]``
   * - output hold
     - 171
     - 0
     - 0
     - +636 ps at ``scan_out[4]``

A positive difference means that the model gives more slack than the netlist. The other views
follow the same pattern with smaller figures, since their delays are shorter::

    view         path          ports  inside        worst  port
    func_typical input setup     187     175     +1277 ps  rst_n
    func_typical output hold     171       0      +272 ps  scan_out[4]
    func_fast    input hold      185     183       +35 ps  attr_last
    func_fast    output hold     171       0      +210 ps  scan_out[4]
    shift_slow   input setup     185     163      -111 ps  attr_last
    shift_slow   output hold     172       0      +660 ps  scan_out[7]
    shift_fast   output setup    172     172       -12 ps  scan_out[2]

The comparison still fails in every view, for three reasons that the model's format cannot
carry:

- An output arc has one delay table for both early and late paths. The table holds the late
  delays, so the model's hold slack at every output is optimistic by 0.2 ns (fast) to 0.66 ns
  (slow).
- The reset ports are bounded by ``set_max_delay 7.5 -ignore_clock_latency`` and have no hold
  check. The model turns them into plain setup arcs against ``clk``, up to 1.96 ns optimistic.
- ``scan_out[7]`` is driven by the ``reg_clk`` tail of chain 7 and crosses to ``clk`` under the
  functional mode's 7.5 ns bound, which the model leaves out. It is 1.07 ns pessimistic there.

The remaining input differences of up to 0.11 ns were not traced. A likely cause is a port whose
worst path with the derates is another path than without them, since the shift is measured on the
worst path only. Use the models for setup at the data ports. Time hold
at the outputs, the reset ports and ``scan_out`` with the hand-off netlist, parasitics and SDC,
which give sign-off's figures (see the run record *Hand-off constraints*). A model with separate
early and late views was not made.

On the v9 layout
----------------

``make handoff`` and ``make handoff-check-model`` ran again on the final layout of run v9 (record
*Slew and capacitance margins in the flow's repairs*). The pattern is the same, with the outputs
closer and more inputs outside the tolerance::

    view         path          ports  inside        worst  port
    func_slow    input hold      185     157      +121 ps  attr_data[107]
    func_slow    input setup     187     156     +2448 ps  rst_n
    func_slow    output hold     171       0      +543 ps  vtx_data[77]
    func_slow    output setup    172     171      -914 ps  scan_out[7]
    func_fast    input hold      185     181       +38 ps  attr_data[107]
    shift_slow   input setup     185     156      -142 ps  attr_data[107]
    shift_fast   output setup    172     172       -11 ps  reg_rdata[28]

The input differences were not traced on this layout either.

On the v9e layout
-----------------

``make handoff`` and ``make handoff-check-model`` ran on the final layout of
run v9e (record *Buffering and congestion in the timing ECO*). The check
failed on all five views, with the same pattern::

    view         path          ports  inside        worst  port
    func_slow    input hold      185     162      +107 ps  attr_data[114]
    func_slow    input setup     187     160     +2401 ps  rst_n
    func_slow    output hold     171       0      +542 ps  vtx_data[77]
    func_slow    output setup    172     171      -917 ps  scan_out[7]
    func_fast    input hold      185     181       +33 ps  attr_data[114]
    shift_slow   input setup     185     160      -126 ps  attr_data[114]
    shift_fast   output setup    172     172       -11 ps  reg_rdata[28]

``make handoff-check-sdc`` on the same views gave every mode and corner's
worst setup and hold within 0.5 ps of sign-off's.

Arcs fitted to the netlist in the hand-off context
--------------------------------------------------

The three faults above come from ``write_timing_model`` itself, and a fourth
showed when the input differences were traced: the model was written from the
hand-off constraints with their driving cells, and ``write_timing_model``
counts a port's driving cell into the port's arcs, which the model's side of
the comparison (and a top) then adds again with its own driver. The ports with
the largest pin capacitance differed most, in opposite directions for setup
and hold (``attr_data[114]``, 122 fF: -126 ps setup, +107 ps hold at slow).
Written without the driving cells, the same arcs came within 25 ps at 184 of
185 input hold paths, but every output's setup came about 36 ps optimistic,
since the clock tree was then timed from an ideal edge at ``clk``.

The model is now made in four steps for each mode and corner (``make
handoff-views``):

#. ``scripts/handoff_context.tcl`` times every port path of the netlist with
   the hand-off constraints as a top gives them (port delays at the clock
   ports, derates, driving cells): for each input and clock the worst setup
   and hold slack, for each output and clock the latest and earliest arrival,
   each for a rising and a falling edge at the port.
#. ``scripts/handoff_liberty.tcl`` writes the model without derates and
   driving cells.
#. ``scripts/handoff_context.tcl`` times the same port paths on that model,
   inside a wrapper of the block's ports.
#. ``scripts/handoff_model_fit.py`` moves each table by the difference of the
   two: a constraint grows by the slack that the model has over the netlist,
   and a clock-to-output table by the arrival that the netlist has over the
   model. An early model (``vshader_MODE_CORNER_early.lib``) takes each
   clock-to-output table at the netlist's earliest path instead, for early
   analysis (``read_liberty -min``). The reset ports are moved like any other
   input, so their arcs hold the 7.5 ns bound without the clock latency
   credit. ``scan_out[7]`` from ``reg_clk`` has no hold check in ``func`` and
   keeps its late table in the early model.

At the hand-off constraints' drivers and loads the fitted models therefore
match the netlist by construction, and the comparison there shows only that
the files carry the fit. ``make handoff-check-model`` now also compares both
sides away from that point, with every output at 80 fF (against 20 and 40 fF)
and every data input driven by ``sg13g2_buf_1`` (against ``sg13g2_buf_4``),
where the model's tables and scalar constraints must carry the netlist's
timing themselves. It fails if either point is outside 25 ps.

On the v9e layout
~~~~~~~~~~~~~~~~~

``make handoff-views`` wrote the fitted models and early models from the
hand-off views of run v9e, and ``make handoff-check-model`` compared them::

    point    view         port paths  outside 25 ps
    handoff  func_slow           715       0
    handoff  func_typical        715       0
    handoff  func_fast           715       0
    handoff  shift_slow          714       0
    handoff  shift_fast          714       0

    moved    view         path          ports  inside        worst  port
    moved    func_slow    input hold      185     114      -164 ps  attr_data[114]
    moved    func_slow    input setup     187      85      +207 ps  attr_data[114]
    moved    func_slow    output hold     171     171       +11 ps  scan_out[2]
    moved    func_slow    output setup    172     134       +31 ps  scan_out[3]
    moved    func_typical input setup     187     130      +106 ps  attr_data[114]
    moved    func_typical output setup    172     172       +17 ps  scan_out[6]
    moved    func_fast    input setup     187     160       +59 ps  attr_data[114]
    moved    func_fast    output hold     171     171       -16 ps  scan_out[6]
    moved    shift_slow   input setup     185      84      +207 ps  attr_data[114]
    moved    shift_fast   input setup     185     158       +59 ps  attr_data[114]

The outputs follow the load within 31 ps at slow and 19 ps at fast, hold
included. The inputs do not follow the weaker driver: ``write_timing_model``
gives every input constraint as a single value, with no dependence on the
input transition, and a ``sg13g2_buf_1`` into the long port wires of the
attribute bus slows the netlist's paths by up to 0.21 ns more than the
model's lumped pin capacitance accounts for (setup optimistic, hold
pessimistic by about the same amount). The check therefore fails at the moved
point, on the inputs only.

Use the models with drivers like the hand-off constraints' ``sg13g2_buf_4``
or stronger, and the early models for hold. Where a weaker driver feeds the
attribute, scan or register ports, time those ports with the netlist and the
parasitics. A model with input constraints by transition was not made.

``make handoff-bad`` now also feeds the fit a netlist side cut to its first
100 port paths, and the fit stopped as it should::

    handoff_model_fit: FAIL: 1036 tables without a path on both sides: attr_data[122] hold rise from clk, ...

On the layout of run clean12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-views`` and ``make handoff-check-model`` ran in the clean build of run clean12 on
its final layout (the views of release 1.0). At the hand-off constraints' drivers and loads all
five views passed with 0 of 3,573 port paths outside 25 ps, as the fit makes them. At the moved
point the pattern of v9e came again::

    view         path          ports  inside        worst  port
    func_slow    input hold      185     118      -179 ps  attr_data[107]
    func_slow    input setup     187      84      +292 ps  scan_in[1]
    func_slow    output hold     171     171       +10 ps  attr_ready
    func_slow    output setup    172     137       +30 ps  scan_out[7]
    func_typical input setup     187     134      +150 ps  scan_in[1]
    func_typical output setup    172     172       +15 ps  scan_out[0]
    func_fast    input setup     187     160       +70 ps  scan_in[1]
    func_fast    output hold     171     171       -16 ps  scan_out[0]
    shift_slow   input setup     185      83      +292 ps  scan_in[1]
    shift_fast   input setup     185     158       +70 ps  scan_in[1]

The outputs stay within 30 ps, early models included; the inputs with a ``sg13g2_buf_1`` driver
miss by up to 0.29 ns at slow (``scan_in[1]``), so ``make handoff-check-model`` fails.
