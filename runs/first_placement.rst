First placement of the full design
==================================

The first synthesis and placement ran on the complete RTL with ``TEMPS`` at
6, on the derived 2,002 x 1,334 um core, through detailed placement at the
slow corner with ideal clocks.

Synthesis mapped 43,312 logic cells in 628,732 um2 besides 42,959 mapping
buffers, which the floorplan removes. Placement then held 58,557 instances,
against the 32,000 of the plan. The report read::

    Instance count before 58368, after 58557
    detailed place report_wns   wns max -1.72
    detailed place report_tns   tns max -258.31

The plan sets ``TEMPS`` within 4 to 8 to come nearest 32,000 placed
instances. Every setting is above that, so ``TEMPS`` went to 4, which saves
1,024 flops and their read multiplexers. The next placement held 55,193
instances, still 72% above the plan, so the planned size in the
specification was corrected instead, as the plan requires. Nothing was added
to or removed from the design to reach a size.

Most of the difference comes from three sources the plan did not count.
Every IHP flop carries a reset pin, so each of the 4,262 flops without a
reset gets its own tie cell. Fanout repair adds about 6,000 buffers. The
lanes and the temporaries synthesize larger than their estimates (13,100
and 5,295 cells).

.. list-table::
   :header-rows: 1

   * - run
     - ``TEMPS``
     - logic cells
     - placed instances
     - WNS at detailed placement (ns)
   * - first placement
     - 6
     - 43,312
     - 58,557
     - -1.72
   * - second placement
     - 4
     - 41,542
     - 55,193
     - -1.32
