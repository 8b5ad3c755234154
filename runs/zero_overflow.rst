Zero overflow with the trunk rule in force
==========================================

With Metal5 over the SRAMs counted (record *Metal5 capacity over the SRAMs*),
tie cells kept in their channels and stray buffers lifted out of the channels,
the zoned placement still read -0.81 ns and -375.7 ns at detailed placement.
This record follows the three changes that brought global routing to zero
overflow with the trunk rule in force and setup to -0.221 ns on global
routes, each judged on a placement or global route of the full design. All
figures are at the slow corner in ``func``.

Runs
----

=====  ==========================================================  ==========================
Run    Flow                                                        Based on
=====  ==========================================================  ==========================
v6c    ties in channels, lifted buffers, rebuffer chains removed   the zoned placement's flow
v6f    v6c, band only for cells that mainly serve a channel         v6c
v6g    v6f, clock nets not split by zone                           v6f's placement
=====  ==========================================================  ==========================

Band of the channels' neighbours
--------------------------------

In v6c the band above each column group held every cell that a channel cell
drives or hears, 1,162 cells in the west band and 1,442 in the east. The worst
paths ran from the write-back flops to the temporaries (897 endpoints) and to
the output staging flops (80). The write-back's last select feeds both the
output channels' staging flops and the temporaries, so it was held in the east
band and the path ran east over the output columns and back::

    5.301    1338    592  wire5084/A
    5.578    1732    852  fanout5082/A        (east band)
    6.963    1626    849  fanout4928/A
    7.345    1332    837  _134159_/B1
    7.751    1227    766  u_temps.entry[1017]$_DFF_P_/D

(arrival in ns, then x and y in um). A neighbour now joins the band only when
at least half of the cells it joins lie in channels, which leaves 23 and 25
cells in the bands.

Rebuffer chains
---------------

The setup repair after placement left a chain of 40 single-fanout
``rebuffer`` cells (``sg13g2_buf_1``) in series on a path from
``u_sequencer.turn``. ``flow/rebuffer_chains.tcl`` removes chains of ten or
more after each setup repair, and the repair runs once more. A first version
removed every chain of two or more. After the repair on global routes that
took setup from -0.221 ns to -1.11 ns (TNS -205.9 ns, 48 cells), because
short chains are the repair's ordinary work. A second removed chains of four
or more: on v6g's tree it removed two chains (20 cells) after the repair on
global routes, and the repair after that read -0.068 ns on its estimates but
-0.34 ns (TNS -8.93 ns) once the edited nets were routed again. With chains of
ten or more it removed one of 11 cells there, with the same -0.34 ns. The
routing stage therefore removes no chain.

Clock tree
----------

v6f split every clock net whose loads lay in two zones below the columns, with
a copy of its driver in the channel's mouth (75 copies). v6g builds the plain
tree. Latencies of the ``clk`` sinks on placement estimates:

==============================  ===============  ===============
Zone                            v6f (split)      v6g (plain)
==============================  ===============  ===============
above the columns               2.483 - 2.931    2.483 - 2.836
open middle                     2.523 - 2.936    2.523 - 2.836
input ``lo`` channel            2.524 - 3.144    2.373 - 2.865
input ``hi`` channel            2.553 - 2.992    2.419 - 2.794
output ``lo`` channel           2.694 - 2.890    2.507 - 2.673
output ``hi`` channel           2.830 - 3.532    2.537 - 2.722
==============================  ===============  ===============

In v6g 77 clock nets join two zones below the columns, and their trunks cross
a column on Metal5 under the trunk rule.

Results
-------

==========================================  ===================  ===================  ===================
Step                                        v6c                  v6f                  v6g
==========================================  ===================  ===================  ===================
Placement repair, WNS / TNS                 -0.761 / -33.5       -0.095 / -0.2        as v6f
Detailed placement with zone buffers        -0.81 / -375.7       -0.29 / -2.68        as v6f
After the tree, propagated clocks           not run              -0.433 / -8.8        -0.076 / -0.1
Global routing overflow, trunk rule on      not run              0                    0
Trunk rule dropped (GRT-0273)               not run              none                 none
Global routes before repair                 not run              -1.285 / -25.4       -1.134 / -24.0
Repair's own figure after repair            not run              -0.269 / -2.0        -0.063 / -0.2
End of the stage, edited nets routed        not run              not read             -0.221 / -4.90
Wirelength of the global routes (um)        not run              5,350,327            5,319,964
==========================================  ===================  ===================  ===================

The global router's final table for v6g::

    Metal2          316478        148692           46.98%             0 /  0 /  0
    Metal3          417671        198842           47.61%             0 /  0 /  0
    Metal4          491677        131442           26.73%             0 /  0 /  0
    Metal5          801514        118057           14.73%             0 /  0 /  0
    TopMetal1              0             0            0.00%             0 /  0 /  0

v6g after global routing has 58,640 instances and 912,101 um2 of standard
cells (63% with the SRAMs). The repair's own figures are on its estimates of
the edited nets. The stage's last figure is taken after those nets are routed
again. The committed flow is v6g's with the chain rule of ten or more after
the placement and tree repairs only. v6g's placement and tree were made with the earlier rule of two
or more (64 and 57 cells removed after the placement and tree repairs), so a
rebuild from the committed flow is not the same layout.

Committed flow and detailed routing
-----------------------------------

v7 is the committed flow of commit 7845151 rebuilt from the floorplan (chains
of ten or more removed after the placement and tree repairs, none on global
routes). v6h is v6g's placement and tree routed with that commit's routing
stage, which removed one chain of 11 cells after the repair on global routes
(the step was taken out after this run).

==========================================  ===================  ===================
Step                                        v6h                  v7
==========================================  ===================  ===================
Detailed placement with zone buffers        as v6f               -0.09 / -0.80
After the tree, repair's own figure         as v6g               -0.075 / -0.1
Global routing overflow, trunk rule on      0                    0
End of the global routing stage             -0.34 / -8.92        -0.48 / -5.82
Standard cells after global routing         as v6g               58,668, 912,300 um2
==========================================  ===================  ===================

Both went on to detailed routing on 8 and 6 threads side by side, although
setup on global routes was 0.24 to 0.38 ns further from met than the 0.1 ns
aimed at, to see how the router converges on this placement. Router
violations after each pass (minutes of the pass in parentheses):

=====  ===================  ===================
Pass   v6h                  v7
=====  ===================  ===================
0      37,485 (26.4)        36,830 (35.4)
1      19,360 (29.8)        18,812 (29.8)
2      17,753 (25.0)        17,266 (25.8)
3      5,010 (25.2)         4,756 (26.9)
4      3,982 (16.9)         3,118 (23.4)
5      3,212 (16.4)         not reached
6      2,460 (19.0)         not reached
=====  ===================  ===================

After pass 5, 3,150 of v6h's 3,212 violations lay in the open middle below
the columns' top, nearly all at x 1,200 to 1,400 um and y 0 to 500 um, beside
the output group's west halo (2,339 shorts, 873 spacing; Metal2 1,982, Metal3
671, Metal4 342, Metal5 155). Standard cells fill 90 to 98% of the 50 x 100 um
bins there, against the placement density of 0.60, while global routing sees
no overflow in those gcells. The repairs' buffers and upsized cells were
legalized where the lanes' logic already stood.

After pass 2, 13,817 of v6h's 17,753 violations were on Metal2 (8,547 shorts
and 5,270 spacing), against 1,509 on Metal3, 1,674 on Metal4 and 750 on
Metal5. The routing stage now cuts half of Metal2 for global routing instead
of 40%: on v7's tree that moved 17% of Metal2's demand up (148,981 to
123,728) with no overflow, while 65% on Metal2 and 50% on Metal3 left 220.
No detailed route has been run with it yet.

Both runs were stopped unfinished, v6h in pass 7 and v7 in pass 5, so
neither has a routed database, ECO or sign-off run. The second
timing ECO's layout had 378 violations after pass 3 and none after pass 11.

Not done
--------

The timing mode of global placement still stops with RSZ-2008 on this
floorplan (on ``_088714_``, an ``a21o_1`` in the east band with one load in
the output ``hi`` channel), so placement runs without it.
