Timing fix on the ECO's routed layout
=====================================

Run clean12 ended with 43 setup misses (worst -0.307 ns at slow) and four pins
0.07 ns over the slew limit, on nets that the timing ECO had routed anew and
judged by estimate. The stage ``make eco-fix`` (``flow/eco_fix.tcl``) repairs
what the extraction of the ECO's final routes shows, and routes again only the
nets of the cells that it changes. The runs below decided its form.

The worst path of clean12 ran from ``u_operand.a_select_op[0]`` through three
weak fanout buffers on long routed nets::

     4  238.1756  0.6168  0.6014  3.5810 v fanout13485/X (sg13g2_buf_2)
     8  145.5140  0.3848  0.6282  4.2092 v fanout13481/X (sg13g2_buf_2)
     8  211.4832  0.3463  0.4943  5.1695 ^ fanout11118/X (sg13g2_buf_4)

Resizer on a routed database
----------------------------

In a session that read a routed database, the first cell that
``repair_timing`` resized stopped the session::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)

It did so on clean12's ECO database and on its routing stage's database. With
``repair_design`` run first, the same repair went through, so the stage starts
with ``repair_design``.

Probe f1: sizing, trunks rerouted, congestion pass
--------------------------------------------------

Probe f1 ran the first form of the stage on clean12's ECO database (4
threads): electrical repair, setup repair that only sizes cells and swaps
pins, hold repair, and then the routing of the ECO, with the clock trunks
freed and its congestion pass. By estimate the repair went from -0.307 to
+0.011 ns (45 cells sized up, 39 pin swaps, 6 buffers from the electrical
repair, 3 hold buffers). The global route of the 1,335 freed nets left 68
overflow, the congestion pass freed 5,177 more nets round 61 gcells, and the
detailed router went from 13,337 violations to 0 in 60 minutes. The extraction
of the result read -0.395 ns (TNS -7.30 ns), worse than before, with no slew
or capacitance miss and hold at +0.049 ns fast. As in the ECO, the nets that
the congestion pass routes anew undo what the estimate promised.

Run r13: slow drivers, no congestion pass, trunks kept
------------------------------------------------------

Run r13's ECO (of commit 6c27bc3, on clean12's routed database) read -0.524 ns
(TNS -14.14 ns) and 12 slew misses on its own final extraction. Its worst path
ran through two logic gates on long wires::

     1    0.057    0.796    0.719    5.950 v _116990_/Y (sg13g2_nand3_1)
     1    0.060    0.705    0.873    6.824 ^ _116992_/Y (sg13g2_nor3_2)

Sizing alone took it to -0.229 ns by estimate. The stage now puts a
``sg13g2_buf_8`` beside every driver on a path within the 0.1 ns margin whose
output slew is over 0.5 ns, and sizes again, in three turns: 20 drivers were
buffered in the first turn and 1 in the second, and the estimate read -0.229,
then -0.033 ns, and +0.026 ns after the capture clock step.

The first attempt at routing it kept the trunks' wires and left out the
congestion pass, which had freed 4,504 nets round 17 single-track overflows
of an earlier attempt. The global route of the 743 nets of changed cells left
28 overflow, and the detailed router cleared every violation (3,996 after its
first pass). The search for open nets then found 152 in the extraction, 151
of them trunk and delay nets of the tree and one its root net, which the
router had left open
as it went on from their kept wires (record *Open clock trunks after the
timing ECO*)::

    spef_opens: open delaynet_90_clk
    spef_opens: open clknet_2_3_0_u_input_buffer\.capture_clk

The new global route of the open nets then stopped::

    [ERROR GRT-0183] Net clknet_7_12_0_clk_regs: heap underflow during 3D maze routing.

So the trunks are freed with the changed cells' nets, as in the ECO, and the
congestion pass stays out.

Run r13: trunks freed, no congestion pass
-----------------------------------------

With the trunks freed and no congestion pass, the stage freed 1,646 nets, the
global route left 25 overflow, the detailed router cleared every violation,
the search found no open net, and one antenna round followed. The extraction
of the result read worse than the ECO it started from::

    setup func slow  -0.955 ns, TNS -36.95 ns   (ECO before it: -0.524, -14.14)
    slew over 0.9 ns  27 pins                   (ECO before it: 12)
    hold             +0.033 ns fast

The worst slew was a ``sg13g2_buf_2`` (``fanout13317``) driving 455 fF, and
two ``u_code_ram`` data inputs read 0.74 and 0.70 ns against the SRAM's own
0.6 ns. Freed and routed again, the changed cells' nets and the trunks take
other tracks than the estimate assumed, as the ECO's congestion pass did.

The stage stays in the repository as ``make eco-fix``, outside the chain:
``make final`` takes the ECO's database. Sign-off on r13 with that database
(``make signoff SIGNOFF_ARGS=--record`` in r13's folder, which took every
stage up to routing from clean12 by content) ended SIGNOFF OPEN with slack and
electrical open: setup -0.524 ns at slow in ``func`` (TNS -14.14 ns), 12 slew
pins over 0.9 ns (worst 1.072 ns), hold +0.021 ns at worst, the zone check
passing (no signal net joins two zones below the columns) and 65 of 903 trunk
nets failing the trunk report.

Probe h3: trunks kept, open trunks routed again from their global routes
------------------------------------------------------------------------

Probe h3 ran the form now in ``flow/eco_fix.tcl`` (then as an overlay on the stage script of
commit 1d57644) on r13's ECO database, with 4 threads. The trunks keep their wires; an open net
loses its wires and the detailed router routes it again from the global route that the database
keeps for every net, with no new global route. The repair matched r13's: 21 slow drivers buffered
in two turns, +0.026 ns by estimate, 264 cells changed. Its log::

    round 1: removed the wires of 743 of 819 edited nets (trunks kept)
    round 1: global route of the edited nets: overflow 28
    round 1, search 1: 152 open nets
    round 1, search 2: 0 open nets
    round antenna1, search 1: 0 open nets
    after, on the routed wires: slow setup WNS -0.696 TNS -25.90, hold WNS 0.217 TNS 0.00 ns
    after, on the routed wires: fast setup WNS 2.184 TNS 0.00, hold WNS 0.065 TNS 0.00 ns
    after, on the routed wires: 10 slew and 0 capacitance violations

So the open trunks are mended without the global router's error, and the clock keeps its routes,
but the result is still worse than the ECO's -0.524 ns. Its worst path now runs from
``u_operand.const_row[15]`` to ``u_operand.operand_b[13]``, through a ``sg13g2_and2_2`` on 156 fF
and a ``sg13g2_a22oi_1`` at 0.57 ns of slew, launched at 2.719 ns and captured at 2.321 ns. A
comparison of each net's total capacitance in the two slow extractions (r13's ECO against h3;
a short script over the two parasitics files, not committed) found 2,046 nets changed by over
1 fF, 91 grown by over 10 fF and 60 shrunk by as much; the largest growth was ``net6382``, from
40.7 to 195.7 fF, then ``net9442`` from 93.4 to 223.2 fF. The nets routed anew through the full
layout go round, and the repair's estimate, which takes a placed net's length, does not see it.
This is the third form of the stage whose result was worse than its input.

Probe h4: electrical repair alone
---------------------------------

Probe h4 ran the stage of commit 7c1a702 on clean14's ECO database (8 threads) with
``ECO_FIX_TURNS=0`` and, by an overlay of the script, without the capture
clock step and the hold repair, so that only the electrical repair and the
buffers for drivers still over a limit were left. The repair cleared the 12
slew pins by estimate with setup unchanged, and 47 cells changed. Its log::

    round 1: removed the wires of 245 changed cells' nets, trunks kept
    round 1: global route of the edited nets: overflow 4
    round 1, search 1: 152 open nets
    round 1, search 2: 0 open nets
    round antenna1, search 1: 0 open nets
    after, on the routed wires: slow setup WNS -0.428 TNS -11.43, hold WNS 0.158 TNS 0.00 ns
    after, on the routed wires: fast setup WNS 2.183 TNS 0.00, hold WNS 0.012 TNS 0.00 ns
    after, on the routed wires: 0 slew and 0 capacitance violations

This is the first form of the stage whose result is better than its input
(-0.524 ns, TNS -14.14 ns and 12 slew pins by the ECO's own final report).
The detailed route again left 152 trunks open, the same count as in h3 with
three times as many changed nets, so the opens do not follow the edits'
number; one more route of the open trunks from their global routes closed
them. The probe's database was not put through sign-off, and the stage in
this form is not in the chain: both wait for a run of their own.

Probe h5: the default form with hold repair on clean17's layout
---------------------------------------------------------------

Probe h5 ran ``make eco-fix ECO_FIX_HOLD=1 NUM_CORES=3`` at commit e64d6a5 (the stage in probe h4's
form, with hold repair, since the ECO's final report showed -0.020 ns of hold at slow) in a clone
that held run clean17's build folder, then ``make final FINAL_FROM=eco_fix`` and the sign-off
command with an output folder of its own, and the reset timing check, the report of the paths that
pass no clear pin and the trunk report on its parasitics. The stage took 83 minutes: it changed
219 cells, removed the wires of 764 nets, left 59 overflow in their global route, and found 132
open trunks after the detailed route and none after one more route from their global routes. Its
report on its final extraction::

    after, on the routed wires: slow setup WNS -1.826 TNS -391.50, hold WNS 0.210 TNS 0.00 ns
    after, on the routed wires: fast setup WNS 1.682 TNS 0.00, hold WNS 0.052 TNS 0.00 ns
    after, on the routed wires: 10 slew and 0 capacitance violations

Sign-off on the result, against clean17's (the ECO's database):

==========================================  =========================  =========================
Figure                                      clean17                    probe h5
==========================================  =========================  =========================
Setup, sign-off, ``func`` slow              -2.351 ns, 3,079           -3.126 ns, 3,089
Through the clear pins, reset check         -2.550 ns                  -3.345 ns
Paths that pass no clear pin, platform      -0.306 ns, 77, TNS -10.55  -0.623 ns, 96, TNS -15.72
Hold, worst                                 -0.020 ns                  +0.051 ns (fast)
Pins over the slew limit                    54, worst 1.459 ns         10, worst 1.194 ns
Trunks with Metal2 or Metal3 segments       70 of 858                  87 of 858
==========================================  =========================  =========================

The worst path of both kinds now starts at ``u_operand.b_select_op[16]`` and ends at
``u_operand.operand_b[29]``. DRC, LVS, antenna and routing passed. The command ended SIGNOFF FAIL
only because its record check compared the figures with the ``runs/signoff.csv`` of e64d6a5
(clean15's). As in the forms before, the repair mended hold and most of the slew pins, and the nets
routed anew made setup worse; the stage stays outside the chain.
