Cells left in the output gap
============================

Detailed routing of v6h and v7 (record *Zero overflow with the trunk rule in
force*) left nearly all of its late violations in the open middle at x 1,200
to 1,400 um and y 0 to 500 um, just west of the output columns' halo, where
standard cells filled 50 x 100 um bins to 90-98%. This record finds where
those cells came from and follows the fix to detailed routing. All slack
figures are at the slow corner in ``func``.

Cause
-----

Cell fill in 100 x 100 um bins after global placement (``3_3_place_gp.odb``,
which ``sram_release.tcl`` has already legalized), rows y 100 to 500 um,
columns x 1,200 to 1,500 um. The bin at x 1,300 um holds 57 um of rows west
of the halo, so its 42-45% is a local fill of about 95%:

=========  ==========  ==========  ==========
y (um)     x 1,200     x 1,300     x 1,400
=========  ==========  ==========  ==========
400        56          42          12
300        64          43          10
200        63          42          10
100        64          45          11
=========  ==========  ==========  ==========

Before legalization the same strip (x 1,280 to 1,343 um, y 100 to 500 um)
held 835 cells at 55% fill; after it, 1,355 cells at 94%. 668 of the added
cells came from x 1,660 to 1,720 um, the gap between the output ``lo`` and
``hi`` pairs. Global placement runs without the gap blockages (with a
blockage and the regions together it diverges, GPL-0305) and had put 1,020
cells, 18,000 um2, in that gap. Their nets join each other 3,368 times, the
output channels 95 times and the ``vtx_data`` ports 41 times: they are the
vertex streamer's queue and its selects. When the blockage went in, the
legalizer moved each of them to the nearest free row at its height, which is
west of the output group, 350 um away.

Fix
---

``gap_blockages.tcl`` now moves the cells that global placement left in a gap
above the gap's mouth before the blockage goes in, in the order of their
height in the gap, each into the nearest 20 um bin above the columns that
stays within 70% fill, with macros, halos and the placement regions counted
as full. A first version moved them into a block of the gap's own width
above the mouth, and one into a 299 um square there. Both filled the rows
above the mouth to 95-104%, because the band region still held the first
40 um above the halo during legalization and the rows there were already at
about 75%.

Runs
----

v8a is the committed flow of 96d51ca with the fix, from the floorplan. v8b
is v8a's placement with a setup margin of 0.15 ns in the repairs after the
tree and on global routes (``SETUP_SLACK_MARGIN``), because on v6g and v7 the
stage's last figure read 0.16 to 0.37 ns worse than the repair's own once the
edited nets were routed. v8c is v8b with the read capture flops held beside
their buffer selects during global placement (see below).

==========================================  ===================  ===================  ===================  ===================
Step                                        v7                   v8a                  v8b                  v8c
==========================================  ===================  ===================  ===================  ===================
Detailed placement, WNS / TNS (ns)          -0.09 / -0.80        -0.06 / -0.11        as v8a               -0.13 / -0.57
After the tree, repair's own figure         -0.075 / -0.1        -0.116 / -0.7        -0.116 / -0.7        +0.102 / 0.0
Global routing overflow, trunk rule on      0                    0                    0                    0
Repair on global routes, own figure         -0.112 / -0.5        -0.161 / -0.9        -0.145 / -0.8        -0.157 / -5.8
End of the global routing stage             -0.48 / -5.82        -0.19 / -1.38        -0.15 / -0.84        -0.27 / -10.21
Wirelength of the global routes (um)        5,307,235            5,101,416            5,106,384            5,194,324
Metal2 demand (of 249,978 after the cut)    not comparable       125,914              125,445              not read
==========================================  ===================  ===================  ===================  ===================

In v7, v8a and v8b the repair on global routes stopped on a read of an input
SRAM, for example ``u_in_ram_b_lo`` to ``u_input_buffer.attribute[19]`` in v8b
(-0.15 ns). The buffer select (``sg13g2_mux2_2``) stood at the SRAM's pin at
y 234 um, and the capture flop at the channel's mouth at y 748 um, so the
select drove 0.10 pF with a 0.34 ns slew and the flop's setup took 0.43 ns.
``sram_cells.tcl`` holds the cells on an SRAM's nets beside its pins through
global placement, but the capture flops behind the selects were free inside
their channel, and their loads in the middle pulled them to the mouth. v8c
also held the flop that a held cell's output drives (256 flops, 64 in each
channel). That moved the read path's limit away (+0.102 ns after the tree),
but the repair on global routes then strung 25 ``sg13g2_buf_1`` rebuffer
cells in series on a path from ``u_writeback.slot_q[1]`` to
``u_lane_x.accumulator[2]`` (about 3.4 ns), and v8c ended the stage at
-0.27 ns.
