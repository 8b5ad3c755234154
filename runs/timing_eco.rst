Timing ECO
==========

The first routed layout (record *Upright SRAM columns*) missed setup by
2.04 ns and had 359 pins over the data slew limit, because no repair had seen
its routed wires. These runs built the scripted ECO of ``make eco``
(``flow/eco.tcl``) on that routed database.

Correlation
-----------

The ECO extracts the routed wires with the kit's rules and scales their
capacitance to the corners as sign-off does (1.12 at slow, 0.88 at fast).
Before any edit it read the same figures as sign-off's timing group on the same
layout::

    ECO 7_eco    1.2 min: round 1, before: slow setup WNS -2.042 TNS -400.46, hold WNS -0.872 TNS -21.92 ns
    ECO 7_eco    1.3 min: round 1, before: 359 slew and 4 capacitance violations

Sign-off gave -2.0423 ns over 995 endpoints (TNS -383.6 ns). The ECO's TNS is
larger because the flow's constraints leave the test controls free, so that the
scan paths are timed too, and its hold figure includes the crossings between
the clocks (see below).

The worst path ran through weak gates driving long routed nets: an
``sg13g2_a22oi_1`` drove 174 fF with a 2.25 ns edge, and ``sg13g2_buf_1``
placement buffers drove up to 145 fF. The routes of those nets detour round
the SRAM columns, so their placement estimates were far shorter.

Incremental routing
-------------------

The first attempt removed the wires of the 1,302 nets that the edits touched
and ran the detailed router on the database read from disk. The router
stopped in its first pass::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1132.32, 1352.82) end=(1132.8, 1352.4), layer Metal2 on net scan_out[3]

It reported 65 nets, each with a wire that ends on an extended point at an
SRAM or port pin (``POINT_EXT`` in the wire's encoding). Read back, the router
joins that point to the first point of the net's next path, which gives the
oblique step. The wires themselves have no such step. The second attempt also
removed the wires of the 2,366 nets with extended points. The router then
counted 180,451 violations at 30% of its first pass and 352,866 at 60%, and was
stopped.

The ECO therefore removes every signal wire in its first round and routes the
block again from the global routes, which it keeps, with the touched nets'
routes renewed by an incremental global route. Its second round runs in the
same session, where the router reads back its own wires, and routes only the
nets that the round touches.
