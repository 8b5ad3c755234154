Detailed routing after extraction
=================================

The timing ECO routes every signal net of the block again after its edits, because the
detailed router stopped on DRT-1010 when it was given the block's routed wires (record *Timing
ECO*, section *Incremental routing*). These runs reduced that stop to a small case. The router
reads a routed database back from disk without fault. The stop comes from ``extract_parasitics``,
which rewrites every wire in the session before the router sees it. A database or DEF written
after an extraction holds the rewritten wires and stops the router in the same way.

Runs
----

The routing stage's database (``5_route.odb`` in ``build/flow``, the layout before the ECO) was
copied with its fill cells to a scratch folder and loaded as ORFS loads it (``load_design`` from ``load.tcl``, with
``flow/config.mk``) in a flow variant of its own. Each run called ``detailed_route
-droute_end_iter 64 -verbose 1`` with 4 threads, which are the routing stage's arguments without
its report files. The extraction was the ECO's own, ``extract_parasitics`` with the kit's rules
after ``define_process_corner -ext_model_index 0 nominal``.

Read back as it is, the block routes again. The router started from the stored wires, found
241 spacing violations on Metal4 (144) and Metal5 (97) in its first pass, and cleared them in
its fifth. Extracted first, as the ECO's first round does, the router stopped in its first
pass::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(42.24, 1221.36) end=(42.445, 1223.25), layer Metal2 on net net23803
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(128.73, 38.095) end=(129.6, 39.9), layer Metal2 on net in_ram_write_data\[2\]
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(128.73, 127.16) end=(129.6, 127.26), layer Metal2 on net net27907
    ...
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1132.32, 1352.82) end=(1132.8, 1352.4), layer Metal2 on net scan_out[3]

It named 77 steps on 76 nets, ``scan_out[3]`` among them with the step that the ECO met.

Cause
-----

The router writes each segment, via and patch of a wire as a path of its own. A segment that
ends on an off-grid access point gets that end as an extended point with an extension of 0
(``POINT_EXT``), and a trunk segment under the trunk rule gets an extension of 0.2 um at both
ends. In the routed block 3,034 nets hold such points: 2,079 SRAM nets, 363 port nets and 592
trunks.

=====================================================  ======  ===============
Path, as the decoder reads it                           Paths   Extension
=====================================================  ======  ===============
``POINT POINT_EXT``, segment that ends at a pin         2,299   0
``POINT_EXT POINT``, segment that starts at a pin       1,508   0
``RULE POINT_EXT POINT_EXT``, trunk segment             3,285   0.2 um, both
``RULE POINT POINT_EXT``                                2       0
=====================================================  ======  ===============

The router reads these paths correctly. ``extract_parasitics`` first orders every wire. It joins
a net's paths into one path from the driver, with junctions for the branches and the pins marked
(``ITERM``, ``BTERM``), and it leaves out the patches (``RECT``). The wire of ``data_out[6]`` in
the small case, before and after the extraction::

    PATH Metal3 POINT(101220, 43680) POINT_EXT(101640, 43680, 0)
    PATH Metal3 POINT(101220, 43200) POINT(101220, 43680)
    PATH Metal3 POINT(101220, 43200) POINT(101640, 43200)
    PATH Metal3 POINT(101640, 42240) POINT(101640, 43200)
    PATH Metal3 POINT(73500, 42240) POINT(101640, 42240)
    PATH Metal1 POINT(73500, 42240) TECH_VIA(Via1_YY)
    PATH Metal2 POINT(73500, 42240) TECH_VIA(Via2_YX)
    PATH Metal2 POINT(73500, 42240) RECT

    PATH Metal1 POINT(73500, 42240) ITERM TECH_VIA(Via1_YY) TECH_VIA(Via2_YX) POINT(101640, 42240)
        POINT(101640, 43200) POINT(101220, 43200) POINT(101220, 43680) POINT_EXT(101640, 43680, 0) BTERM

Where an extended point follows a corner in an ordered path, the router joins the point before
the corner to the extended point, here (101.22, 43.2) to (101.64, 43.68), and stops on the
oblique step. The wire itself has no such step. In the extracted block 1,529 nets hold 2,417 such
corners, and all 76 nets that the router named are among them. The router stopped at 10% of its
first pass and names only the nets of the regions done by then (65 in the ECO's run).

The ordered wires also mislead the router where they hold no extended point. With the 18
extended wires of the small case written again as one path for each segment, the router started,
counted 76 violations in its first pass (45 Min Area on Metal2, where the patches were lost, and
16 Short on Metal3), and then stopped on two nets without an extended point::

    Error: net1 1 pin not visited #guides = 2
    Error: net2 1 pin not visited #guides = 3
    [ERROR DRT-0206] checkConnectivity error.

This fits the 352,866 violations that the ECO met with the extended nets' wires removed.

Ways round
----------

Every way was tried on the small case after an extraction. A small-case route takes 12 to 21 s,
most of it fixed cost. The block figures are the first-pass violations and the time of the whole
``detailed_route`` call with 4 threads, pin access included.

==========================================  =======================================  ============================================
Way                                         Small case (58 nets)                     Block (59,385 nets)
==========================================  =======================================  ============================================
Read back, no extraction                    starts, 7, 0 after 4 passes              starts, 241, 0 after 5 passes, 1,319 s
Extraction, as in the ECO                   DRT-1010 on 2 nets                       DRT-1010 on 76 nets, after 481 s
DEF round trip after the extraction         DRT-1010 on 2 nets                       DRT-1010 on 74 nets, after 562 s
(``write_def``, ``read_def`` and
``read_guides`` into a fresh database)
``global_route -start_incremental`` and     DRT-1010 on 2 nets                       not run
``-end_incremental`` before the router
``detailed_route -clean_patches``           DRT-1010 on 2 nets                       not run
Extended wires written again, one path      starts, 76, then DRT-0206 on 2 nets      not run
for each segment, extensions kept
The same, extensions dropped                starts, 76, then DRT-0206 on 4 nets      not run
Every wire written again, one path for      starts, 27 (20 Min Area), 0 after 4      not run
each segment                                passes
Wires kept through the extraction           starts, 7, 0 after 4 passes              starts, 241, 0 after 5 passes, 1,323 s
Fresh route, every wire removed             starts, 10, 0 after 4 passes             starts, 29,812 after 2,046 s, then stopped
Routing stage, 8 threads                    10, 0 after 4 passes                     30,227, 0 after 12 passes, 2,481 s
==========================================  =======================================  ============================================

The router has no switch of its own for an incremental route. It reads every wire that the
database holds, ``-clean_patches`` does not change how, and its other options
(``-no_pin_access``, ``-save_guide_updates``, ``-single_step_dr``) concern pin access, guides and
debugging. A DEF round trip keeps the ordered wires, and the global router does not touch the
wires at all.

Writing every wire again as one path for each segment lets the router start, but the patches
stay lost and cost extra passes. Keeping the wires through the extraction gives the router the
database exactly as it was read, and on the block it routed as on the plain read-back, to 0
violations in 22 minutes. The fresh route needed 34 minutes for its first pass alone and was
stopped there. Its whole time at 4 threads was not measured.

Fix
---

``flow/drt_readback.tcl`` holds ``extract_parasitics_keeping_wires``, which takes the arguments
of ``extract_parasitics``. It copies every routed wire into its net's global wire, runs the
extraction, and puts the copies back, also when the extraction fails. On the block it took 23 s
in all, every one of the 59,385 wires came back identical to the wire that was read, and the SPEF
written after it is identical to the SPEF of a plain extraction. The small case gave the same
SPEF too. The proc stops on a net that already holds a global wire, which no stage of this flow
writes.

To use it in the ECO, source the file and call the proc where ``extract_corners`` calls
``extract_parasitics``. The ECO can then keep the unchanged nets' wires and route only the nets
that its edits touch. That has not been run: the ECO itself was not changed or run, and how many
violations an incremental route of the edited nets leaves is not known.

Small case
----------

``tests/drt_readback`` holds the case: 16 flops between 8 input and 8 output ports, routed by
ORFS on the kit in about a minute with the block's routing layers and fill cells. Every port net
ends on an extended point. ``make drt-readback`` builds it in ``build/drt_readback`` (set
``DRT_READBACK_DIR`` to build elsewhere) and reads it back three ways: plain, extracted, and
extracted with the wires kept. Each read-back prints the wire of ``data_out[6]`` and compares
every wire with the one it read. The extracted run must stop on DRT-1010, so it also shows the
read-back check failing on a bad input. The whole target takes about two minutes with 4 threads.
The result lines of a run::

    drt-readback: plain: DRT-1010 did not appear, the router ended with 0 violations after 17 s
    drt-readback: extracted: FAIL, DRT-1010 appeared, the router stopped after 15 s
    drt-readback: kept: DRT-1010 did not appear, the router ended with 0 violations after 16 s
    drt-readback: DRT-1010 appeared after extract_parasitics, on 2 nets
    drt-readback: PASS, the router reads back the routed case, and the kept wires avoid DRT-1010

The target fails when the plain or kept run does not end clean, or when the extracted run no
longer stops on DRT-1010. The last case means that the router has been mended, and the proc can
then be dropped.

Not checked
-----------

The 241 spacing violations of the plain read-back, and the 7 Metal1 spacing violations of the
small case, were not looked into. Both are counted on the router's own wires, which it had left
clean, and both clear within five passes. Antenna repair after a read-back route was not run, and
neither were the incremental global route and the rewritten wires on the block.
