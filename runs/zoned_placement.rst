Zoned placement
===============

The second timing ECO's layout missed setup by 0.416 ns at the slow corner, and
global routing there had left 1,231 overflow, 1,161 of it on Metal5 over the
upright SRAM columns. This record follows the change of placement, clock tree
and routing that keeps every net out of those places.

Cause
-----

The router's own resource table shows where Metal5 goes. With the upright
SRAMs in place it counts 664,180 Metal5 resources. With them taken out of a
copy of the clock tree's database (a diagnostic run only) it counts 818,574,
although the SRAMs' abstract has no Metal5 shape::

    Metal5     Horizontal     664180        664180          0.00%    (SRAMs in place)
    Metal5     Horizontal     818574        818574          0.00%    (upright SRAMs removed)

The congestion report of the routing stage shows capacity 0 on whole gcell
columns over the SRAMs, at the boundary between each SRAM's ``VDD!`` and
``VDDARRAY!`` pins (for example x 482.4 um over ``u_in_ram_a_hi`` and x 648.0
um over ``u_in_ram_b_hi``), and 2 to 4 elsewhere over a column. Counted from
the database, the Metal5 tracks that cross each column free of grid shapes are
far more:

=====================  ============  ======================  ==================
Column                 Width (um)    Metal5 tracks           Free of grid shapes
=====================  ============  ======================  ==================
``u_in_ram_a_lo``      118.78        1,868                   1,481
``u_in_ram_b_lo``      118.78        1,868                   1,547
``u_in_ram_a_hi``      118.78        1,868                   1,547
``u_in_ram_b_hi``      118.78        1,868                   1,481
each output column     64.36         1,868                   1,547
=====================  ============  ======================  ==================

On the clock tree's database of the second ECO's flow, 1,331 signal nets and
142 clock nets had every pin below the columns' top on both sides of at least
one column (932 signal nets crossed one column, 343 two and 56 three). The
router has to carry them over a column, where it counts almost no track, or
detour them through the channel mouths. The placer put them there: each
channel's capture and staging logic and the logic it feeds sat on both sides
of a column at column height.

Changes
-------

The plan's floorplan and macro places are unchanged. *Placement* and *Clock
tree* in the flow document describe the changes: the SRAM channels as
exclusive regions and the logic they feed in a band above each column group
during global placement, blocked gaps between pairs, a buffer in a zone's
mouth for every net that would join two zones below the columns, clock nets
split by copies of their drivers so that no clock net joins two zones, scan
chains that visit each zone as a loop, and the trunk rule in force during
global routing.

Several runs stopped on the way, each on a tool's own check:

* ``RSZ-2008 buffering pin _088714_/X: wire step options empty`` in
  timing-driven global placement, on a net from the east band into an output
  channel, in real and in virtual repair mode. Global placement now runs
  without timing weights, and ``place_repair.tcl`` repairs setup after the
  electrical repair. Without that repair, detailed placement read -9.14 ns,
  with it -0.28 ns before the zone buffers.
* ``GPL-0305``, divergence, with the gap blockages present during global
  placement: the placer counted both blockages (164,167 um2) as fixed area
  inside every region, which gave each channel a negative utilization. The
  blockages now go in after global placement.
* ``GPL-0307``, divergence after the routability mode's cell inflation, once
  the scan chains were stitched after global placement. The step bound is now
  1.02.
* ``DPL-0036`` on 18 cells in the legalization with the regions in force, at
  the stock displacement of 500 sites. Global placement had left 693 cells
  over SRAMs (259 over ``u_in_ram_a_hi``, 228 over ``u_out_ram_a_lo``), and
  those next to a fenced channel and a blocked gap have no room nearby. The
  legalization now allows 2,000 um across and 300 um up.
* On the first zoned placement, 464 zone buffers went in before legalization,
  and timing fell from -0.28 ns to -4.80 ns: many cells that the buffers were
  judged by still stood over a column, and legalization moved them into
  another zone. The zone step now runs on legal places only.

Results
-------

The run below is the committed flow (global placement without the timing
and routability modes, the zone steps after placement and after the clock
tree). Slack is at the slow corner in ``func``, on placement estimates.

==================================  =====================  ======================
Step                                Zoned placement        Second ECO's flow
==================================  =====================  ======================
Cells in the input / output         524 / 204 each         not held
channels' regions
Band cells west / east              1,418 / 1,698          not held
Placement repair, WNS / TNS         -0.29 / -42.7 ns       (timing-driven placement)
Zone buffers after placement        235 + 15               none
Detailed placement, WNS / TNS       -0.93 / -248.8 ns      -0.38 / -2.96 ns
Clock copies after the tree         60                     none
Zone buffers after the tree         16 + 2                 none
After the tree, propagated clocks   -0.96 / -27.3 ns       -0.09 / -1.27 ns
Insertion delay, slow, estimated    2.22 to 3.50 ns        about 2.2 to 2.8 ns
Nets joining two zones              0 (``check-zones``)    1,331 signal, 142 clock
==================================  =====================  ======================

The zone buffers cost setup: on the first run they turned a -0.28 ns repair
into -4.80 ns, because they were judged before legalization, and on this run
-0.29 ns into -0.93 ns. The clock copies put the channel sinks at the end of
long trunks that run down the channels from the mouths, 0.7 to 0.9 ns later
than a sink at the same depth in the middle (``u_input_buffer.ram_write_data[1]``
at 3.50 ns, through a copy at the ``lo`` mouth that drives 0.199 pF). The
estimate takes every clock wire at 2.49 ohm and 0.145 fF a micron (the
platform's correlation), about eight times the resistance of a Metal4 trunk at
the trunk rule's width, so the routed figures should be lower. They are not
yet measured.

Global routing on that clock tree's database, 30 iterations, in a diagnostic
session of its own:

==============================================  ===============================
Variant                                         Result
==============================================  ===============================
Trunk rule in force                             GRT-0273 on one trunk after
                                                another, stopped
Trunk rule off                                  589 (Metal3 146, Metal4 218,
                                                Metal5 220)
Metal5 over the columns cut to nothing,         3,263 (Metal3 1,036,
rule off, Metal2 cut 0.25                       Metal5 1,835)
==============================================  ===============================

The overflow that remains sits at the channel mouths (vertical, x 150 to 200
and 500 to 600 um at y 750 to 800) and over the output columns and the gap
between them (horizontal, x 1,300 to 1,700 um at every height): a net from
deep in a channel to a band cell beside the channel is routed across the
column and up through the gap instead of up through its own mouth. Cutting
Metal5 over the columns forces every such net through the mouths, which then
overflow five times as much.

One variant kept each channel's own band cells in a box above its mouth
(150 to 190 um wide, about 100 um tall) and only the cells that serve two
channels in a thin band above those boxes, from a copy of the repository. It
did worse and was not kept:

==============================================  ===============  ===============
Figure                                          Side bands       Mouth boxes
==============================================  ===============  ===============
Placement repair, WNS / TNS                     -0.29 / -42.7    -0.29 / -21.0
Detailed placement with zone buffers            -0.93 / -248.8   -2.44 / -311.4
After the tree, WNS / TNS                       -0.96 / -27.3    -0.87 / -285.1
Global routing overflow, 10 iterations,         495              594
rule off (diagnostic session)
==============================================  ===============  ===============

Zero overflow with the trunk rule in force was not reached. Keeping the band
cells above their own channel's mouth did not stop nets from leaving a channel
sideways through the gaps, so the next step there is to find which nets do and
why. The channels' extra clock latency calls for a tree built from the mouths
down and balanced against the middle.

Detailed routing
----------------

The routing stage ran on the zoned layout with the trunk rule put on after
global routing (519 overflow after 10 iterations, WNS -2.04 ns and TNS
-706.9 ns on global routes, 8 threads). The detailed router's first
iterations, against the previous layout's routing stage:

=========  ==================  ==============================
Iteration  Zoned placement     Previous layout (upright SRAMs)
=========  ==================  ==============================
0          43,000 (24.8 min)   30,227
1          21,252 (20.4 min)   10,675
2          19,440 (22.0 min)   9,701
3          5,008 (17.7 min)    378
4          2,700 (12.3 min)    not read
5          1,924 (11.0 min)    not read
=========  ==================  ==============================

The previous layout reached 0 violations in 12 iterations and 71 minutes. The
zoned layout's route was still running in its sixth iteration when this
record was written, so its end, the ECO that keeps the routed wires, and a
sign-off run on the result were not reached.

