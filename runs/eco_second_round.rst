A second round of the timing ECO on extracted wires
===================================================

Run e10e (record *Rebuffer chains and capture clocks in the timing ECO*) ended
its repair at -0.017 ns on its own estimates, and the extraction of its routed
result, before antenna repair, read -0.584 ns (TNS -18.58 ns) with 11 slew
misses. The probes below look for where the 0.57 ns went and what the ECO can
do about it. They ran on e10e's databases with 2 to 4 threads, except probe
g11, which ran on v9's clock tree database with 4.

Where the ECO's estimate went wrong
-----------------------------------

The worst path of e10e's routed result runs from ``u_operand.const_row[31]``
to ``u_operand.operand_b[5]`` through a ``sg13g2_nor4_2`` (``_123671_``) whose
output net ``_052989_`` the congestion pass of the ECO had routed anew after
the repair::

     1    0.086    1.172    1.014    5.903 ^ _123671_/Y (sg13g2_nor4_2)
     4    0.038    0.125    0.580    6.483 ^ wire6362/X (sg13g2_buf_4)
    ...
                                    -0.584   slack (VIOLATED)

Its detailed route is 310 um long (170 um of it on Metal5, 120 um on Metal4)
for pins 46 x 118 um apart. Extracted, it carries 82.6 fF at slow: 27.1 fF to
ground and 55.5 fF of coupling. The global router's estimate of the same net,
in a probe session that routed e10e's edited nets again with the platform's
layer values, was 28.0 fF.

Layer capacitance against the extraction
----------------------------------------

``scripts/layer_lengths.tcl`` wrote the routed length by layer of the 54,396
routed signal nets of e10e (bus bits left out), and
``scripts/fit_layer_cap.py`` fitted each layer's capacitance per micron to
their extracted capacitance (the slow extraction divided by 1.12)::

    layer    fit fF/um  platform fF/um  ratio
    Metal2      0.1556          0.1691   0.92
    Metal3      0.1981          0.1828   1.08
    Metal4      0.1594          0.1665   0.96
    Metal5      0.1881          0.0857   2.19
    nets over 20 fF by Metal5 share: count, median extracted/platform
      0.0-0.2:   6532  1.04
      0.2-0.5:    854  1.32
      0.5-0.8:    859  1.73
      0.8-1.0:    922  2.22

The platform's Metal5 value is less than half of what the kit's extraction
gives on this layout, where Metal5 runs dense over the SRAM columns and
coupling makes up most of a wire's capacitance. Metal2 to Metal4 are within
8%, and the average over all wire (0.176 fF/um) matches the platform's wire
value for placement (0.173 fF/um). Every estimate from global routes in the
flow, in the routing stage's repair and in the ECO, thus takes a net that
crosses the columns on Metal5 at about half its capacitance.

Probe g11 ran the routing stage's global route and repair on v9's clock tree
database (``4_cts.odb``) with the fitted values set before global routing. The
repair started from -0.597 ns (v9: -0.441 ns) with 1,269 failing endpoints
(v9: 1,193), resized 493 cells and inserted 204 buffers (v9: 291 and 171), and
ended at -0.210 ns on its estimates (v9: -0.169 ns). Global routing left no
overflow, and detailed routing with the stage's antenna rounds ended with no
violation. The extraction of its routed wires (the kit's rules times 1.12,
``report_checks`` at slow, before any ECO) read -0.796 ns and TNS -28.42 ns,
where v9's routed wires read -0.925 ns and TNS -48.43 ns: the repair that sees
Metal5 nearer its real capacitance leaves 0.13 ns and 41% of the total
negative slack less for the ECO. The worst paths still run from
``u_operand.const_row[15]`` to the scalar operand flops, and four
``fanout`` buffer inputs are over the slew limit at 0.96 ns.

Timing the rerouted nets from global routes
-------------------------------------------

A repair round on global routes, before the detailed route, was tried on
e10e's global route database and left:

- ``read_spef`` drops the parasitics of every net that the file does not
  hold. After the kept wires were extracted and read over the global-route
  estimate, the nets with global routes only had no wire capacitance
  (``_052989_`` 0.000 pF) and setup read +0.197 ns.
- ``repair_design`` on global-route parasitics stopped on a kept net that has
  no global route (RSZ-0074, ``u_lane_z.saturated[0]``).

With Metal5 at half its capacitance, the estimate would not have seen the
miss either.

A second extraction in one session
----------------------------------

The ECO's last report had read 0.35 to 0.4 ns worse than sign-off on every
run since v9e (e10c: -0.987 ns, TNS -99.64 ns, where sign-off read -0.581 ns
and TNS -20.16 ns, and an extraction of the same database in a fresh session
-0.581 ns). Two extractions of e10e's routed database in one session read
-0.584 and -1.039 ns. Every net's total in the second slow SPEF was 1.1364
times the first, which is 1/0.88: ``adjust_rc`` scales from the factor of its
last call, the fast corner's 0.88, and a new extraction does not reset it, so
the second slow extraction came out at 1.12/0.88 of nominal. Destroying the
nets' parasitics before the second extraction changed nothing. With
``adjust_rc -cc_factor 1.0 -gndc_factor 1.0`` after each extraction, both
read -0.584 ns. Only the last report used a second extraction before, so no
repair of an earlier ECO was made on the inflated values. The ECO of v9e,
which the flow keeps, does not have the reset, and its last report stays
pessimistic.

A second repair round on the routed wires
-----------------------------------------

The ECO of 221c88d routed its first round in detail, extracted again and
repaired a second time. Run e11a made that second round on e10e's routed database in a
session of its own, with one chain removal and a hold repair only:

.. list-table::
   :header-rows: 1

   * - step
     - slow setup WNS (ns)
     - TNS (ns)
     - note
   * - e10e routed, extracted
     - -0.584
     - -18.58
     - 11 slew misses
   * - after electrical repair
     - -0.584
     - -18.29
     - 2 slew misses
   * - after capture clocks and setup repair (estimate)
     - -0.049
     - -0.30
     - 5 capture buffers
   * - after chain removal and hold repair (estimate)
     - -0.153
     - -2.09
     -
   * - global route of 1,530 edited nets
     -
     -
     - overflow 82; pass 1 removed the wires of 4,770 nets, overflow 9; pass 2 of 34 nets, overflow 11
   * - detailed route
     -
     -
     - 16,123 violations after the first pass, 0 after the sixth
   * - extraction of the routed result, in a fresh session
     - -0.482
     - -19.11
     - ``u_operand.operand_b[39]`` Q net 0.34 pF, 2.11 ns slew

The second round gained 0.10 ns at the worst endpoint and none in TNS. The
worst paths now run from ``u_operand.scale_op[0]`` to the scalar operand
flops. The 2.11 ns net is a flop whose rebuffer chain the second round
removed with no electrical repair after it. The ECO of 92631b5 repaired slew
and capacitance after the removal, and in the second round, as in the first,
repaired setup again after each removal, up to three removals: run e10d, the
whole ECO made a second time on e10c's routed database in that way, had
reached -0.358 ns (TNS -4.80 ns). Run e11a was stopped in its antenna rounds.

The overflow of 82 that the second round's global route left lies in 40
gcells north of the columns' top, which the kept wires and the layer cuts fill
completely, and the congestion pass again rerouted several thousand nets that
no estimate had seen. That pass remains the largest source of the gap between
the repair's estimate and the extraction.

The second round in one session
-------------------------------

Run clean11 (record *Sign-off from a clean checkout*) ran the ECO with both
rounds in one session, with the chain removals of the first round in the
second and the extraction factor reset. Its first round repeated e10e's
figures exactly, and the extraction of its detailed routes in the same
session read -0.584 ns (TNS -18.58 ns), as a fresh session does. Its second
round:

.. list-table::
   :header-rows: 1

   * - step
     - slow setup WNS (ns)
     - TNS (ns)
   * - after electrical repair (2 slew misses left), 1 weak driver buffered, 5 capture buffers
     - -0.584
     - -18.29
   * - after the first setup and hold repair (estimate)
     - -0.049
     - -0.30
   * - after the first removal and repair (estimate)
     - +0.044
     - 0.00
   * - after the second removal and repair (estimate)
     - -0.028
     - -0.10
   * - after the third removal, hold repair and electrical repair (estimate)
     - -0.051
     - -0.31

It legalized 280 cells and routed the 1,526 nets that lost their wires with
overflow 86. The congestion pass's global route then stopped on GRT-0183
(heap underflow during 3D maze routing) on
``clknet_5_15_0_u_writeback.output_clk``, a clock trunk that the round routes
again, and the make ended there. Run e11a's route of the same kind (276
cells legalized, 1,530 nets rerouted) had gone through. The flow therefore
keeps the ECO of v9e. Run r3 then made the same second round from clean11's first-round routed
database (``7_eco_routed_1.odb``) in a session of its own, with 8 threads. Its
repair went through the same estimates (-0.049, +0.044, -0.028 and
-0.051 ns), legalized 283 cells, and its global route went through: overflow
103, then 4,902 nets rerouted (overflow 2) and 64 more (overflow 4). The
detailed route ended with no violation after nine passes (15,941 after the
first). The extraction of its routed wires, before antenna repair, read
-0.429 ns and TNS -14.95 ns (first round: -0.584 ns and -18.58 ns), worst from
``u_operand.a_select_op[0]`` to ``u_operand.scalar_operand[11]``. The flop
``u_operand.operand_b[39]`` again drives 0.36 pF with 2.30 ns of slew at its
loads, although the electrical repair after the last removal reported no
miss on its estimates: its routed net is far longer than the estimate. Run r3
was stopped before its antenna rounds.

The second round stays to be run through: a global route that stops
needs a way on (routing the trunks before the other nets, or leaving the
trunks' wires in place in a round that does not touch them), and the
congestion pass, which reroutes thousands of nets after the repair, needs to
shrink before a further round can gain much.

What the probes leave
---------------------

- The estimate that every repair of the flow works from takes Metal5 at less
  than half its extracted capacitance on this layout. With the fitted values
  in the routing stage (probe g11) the routed layout starts the ECO 0.13 ns
  nearer; the flow itself still uses the platform's values, and a whole run
  with the fitted values from routing on is still to be made.
- The ECO's last report on earlier runs (v9e, v10c, e10c) read 0.35 to
  0.4 ns worse than sign-off because of the kept ``adjust_rc`` factor; the
  sign-off figures of those runs are not affected.
