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

The figures are filled in from the runs below.
