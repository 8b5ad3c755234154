Corner-scaled estimates in the flow's repairs
=============================================

Sign-off extracts at the slow corner with 1.12 times the nominal
capacitance, but the flow's repairs estimate every wire with the platform's
nominal values. On v9 the routing stage ended at -0.169 ns on global routes,
and the extraction of the routed layout read -0.925 ns.

Run v10 took v9's global placement (``3_3_place_gp.odb``) and ran detailed
placement, the clock tree and global routing again with 8 threads, with every
estimate's capacitance scaled by corner as the ECO now scales it (1.12 at slow,
0.88 at fast), read through the flow's ``LAYER_PARASITICS_FILE`` and again
after detailed placement, whose script reads the platform's values anew. The
change was tried in a copy of the flow and is not committed.

.. list-table:: End of the repairs, slow corner, ``func``
   :header-rows: 1

   * - stage
     - v9 (nominal estimates)
     - v10 (scaled estimates)
   * - repair after global placement
     - -0.023 ns, 1 endpoint
     - 0.000 ns
   * - repair on global routes
     - -0.169 ns, TNS -1.1 ns
     - -0.455 ns, TNS -35.0 ns, 316 endpoints
   * - time of that repair
     - 4.5 minutes
     - 28 minutes
   * - global routing overflow
     - 0
     - 0

With the estimates that sign-off's extraction implies, the repair on global
routes stops 0.455 ns short, on the lane accumulators
(``u_lane_z.accumulator[94]``)::

    [WARNING RSZ-0062] Unable to repair all setup violations.

So the gap between the routing stage's figure and the routed extraction is
mostly the nominal estimate, and repairs alone do not close the slow corner
on this placement. v10 was not routed in detail.
