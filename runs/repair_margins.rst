Slew and capacitance margins in the flow's repairs
==================================================

The routed v8b layout (record *Cells left in the output gap*) read 1,395 pins
over the 0.9 ns data slew limit and setup -1.408 ns at slow. The flow's
repairs had left weak cells just under the limits on estimated wires, and the
routed wires carry up to 1.46 times the estimate at the 90th percentile. Commit
0411823 gives every repair of the flow 30% slew and capacitance margins
(``SLEW_MARGIN`` and ``CAP_MARGIN`` in ``flow/config.mk``).

Run v9 is that flow from placement on, routed with 8 threads. ``make
signoff`` from a clean checkout of commit 6c38dca, with 7 threads, gave the
same figures at every stage that it reached: detailed placement -0.092 ns,
global routing -0.169 ns and TNS -1.19 ns with 5,186,167 um of global routes,
and the same violation counts in every pass of detailed routing and antenna
repair. So the flow repeats exactly from the committed files.

Routing
-------

Detailed routing went from 27,123 violations after pass 0 to 9,163, 8,491,
833, 373, 184, 116, 33, 16, 16, 14, 1, 1 and 0 after pass 13. The antenna
check then found 242, 12 and 1 violations before each of three repair rounds,
and none after the third. The routing stage took 2 hours 36 minutes beside two
other runs.

Timing ECO
----------

The ECO of commit 6c38dca extracted the routed wires and read:

==============================================  ================  =============  ========
step                                            setup WNS / TNS   hold (slow)    slew/cap
==============================================  ================  =============  ========
routed layout (v8b, for comparison)             -1.408 / -102.19  -1.130         1,395/25
routed layout (v9)                              -0.925 / -48.43   -1.128         14/3
after removing one rebuffer chain               -0.849 / -47.50   -1.128         14/3
after the electrical, setup and hold repairs    -0.319 / -5.58    +0.208         2/3
on global routes for the edited nets            -0.182 / -0.34    -0.519         17/0
==============================================  ================  =============  ========

The hold figures before the repair are between the clocks as scan shift
times them. The skew step put 104 delay buffers on 84 leaf nets. The ECO
removed the wires of 5,538 nets (the edited nets and every trunk) and routed
them again in 33 minutes (14,954, 1,629, 1,416, 47, 3, 3 and 0 violations
after passes 0 to 6). Antenna repair took three rounds (48, 4 and 1 nets, then
none), and the ECO ended after 90 minutes.

Sign-off of the final layout
----------------------------

The whole ``signoff run`` on the final layout (``make signoff`` on the v9
build, without ``--record``) passed parasitics, antenna, placement and grid,
so the open trunks of the earlier ECO are gone (record *Open clock trunks
after the timing ECO*). It failed on setup::

    fail setup/func/slow_1p08V_125C: -2.2734 ns (at least 0),
    u_operand.const_row[63]$_DFF_P_/Q to u_operand.operand_b[5]$_SDFF_PP0_/D;
    170 of 11449 endpoints miss, by 96.52 ns in all

The worst path loses 2.12 ns on one gate::

    1  201.4046  2.6433  2.1224  7.0691 ^ _123671_/Y (sg13g2_nor4_2)

Its net joins two cells 164 um apart, and was 166 um long on the routing
stage's layout and 922 um long after the ECO. Over every net that both
databases hold, 26 nets came out of the ECO at more than twice their earlier
length and three times their half-perimeter (the longest 2,143 um against
695 um), and 17 nets are longer than three times their half-perimeter plus
100 um, against none before. The 77 pins over the data slew limit at slow
(worst 3.048 ns) lie on the same nets.

The detours are in the ECO's global routes. The guides of ``_052989_`` reach
280 um west of its pins (x 446 um against 724 to 770 um), and those of
``_072474_`` 320 um east (x 1,130 um against 808 um). The ECO's global route
routed only the 5,538 nets without wires, and counted the kept wires of the
others as blockages on top of the layer cuts of ``flow/grt_layers.tcl``. It
ended with 86 overflow (Metal2 7, Metal3 17, Metal4 26, Metal5 36) and dropped
the trunk rule from one net::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_71_clk
    Total          1453265        119949            8.25%             5 /  3 / 86
    [INFO GRT-0014] Routed nets: 5538

The ECO's own figure on these global routes (-0.182 ns, 17 slew pins) did not
show the detours as the sign-off extraction did, and the cause of that
difference was not traced. Routing every trunk again, with its double width
and spacing, adds to the demand in the middle of the block, where the trunks
and the detoured nets run.

What follows
------------

The layer cuts were set for a global route of every net, and in the ECO the
kept wires already occupy their tracks, so the ECO's global route should drop
the cuts. Only the trunks that the detailed router breaks need routing again,
which an extraction after the route can name. A second repair on the ECO's
own routed wires would catch what remains. None of this has been run yet.

Not run: a whole sign-off of the clean checkout's build, which was stopped in
the ECO's detailed route after 4 hours 18 minutes so that the cores could
serve the sign-off of v9.
