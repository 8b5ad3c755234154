Buffering and congestion in the timing ECO
==========================================

The timing ECO of v9 (flow of 6c38dca) repaired setup on the extracted
routed wires from -0.925 ns to -0.319 ns, and the whole sign-off run of its
final layout then read -2.273 ns. Two faults of the ECO caused this. Both
runs below start from the routed database of v9 (``5_route.odb``), with 6
threads.

Buffering on extracted parasitics
---------------------------------

The setup repair stopped at -0.327 ns after resizing 25 cells and swapping
21 pins. Every buffering move failed::

    [WARNING RSZ-0075] makeBufferedNet failed for driver wire5648/X
    [WARNING RSZ-0075] makeBufferedNet failed for driver _117776_/Y

The resizer builds a buffered net only from a placement or global-route
estimate, and the ECO had only read the extraction. With ``estimate_parasitics
-placement`` run before the extraction is read, the extraction still sets every
net's parasitics (the worst slack read -0.925 ns either way), and the repair
can buffer. The same repair steps, without the skew step, ended at -0.201 ns
(TNS -1.7 ns) against -0.319 ns (TNS -7.0 ns). In the ECO, with the skew step,
the setup repair ended at -0.084 ns (TNS -0.20 ns) against -0.319 ns, with no
slew or capacitance miss left.

The estimates of the edited nets also take the corner scaling of the
extraction now (capacitance times 1.12 at slow and 0.88 at fast), since the
platform's values are nominal.

Congestion round kept wires
---------------------------

The worst path of the v9 sign-off ran through a ``nor4_2`` whose net had
grown from 166 um to 922 um in the ECO. Its guides went 280 um west of its
pins. The ECO's global route counted the kept wires as blockages on top of the
capacity cuts of ``flow/grt_layers.tcl``, and ended with 86 overflow.

Run e9b removed the cuts (every signal layer at full capacity). The overflow
fell to 24, all in one area of the middle band (x 620 to 980 um, y 965 to
1,030 um), where the kept wires leave gcells with no free track::

    violation type: Horizontal congestion
        srcs: net:net9462
        comment: capacity:0 usage:1 overflow:1
        bbox = (842.4000, 964.8000) - (849.6000, 972.0000) on Layer -

Thirteen nets still had guides over twice their pins' span plus 60 um, the
same nets as in v9 (``_052989_``: 164 um of pins, 562 um of guides). The ECO
now removes the wires of every net whose pins come within 30 um of a gcell
over capacity and routes globally again. Without the cuts (run e9c), one such
pass removed 3,556 more wires and left no overflow and no long guides, but the
detailed router, which must then fit every net of that area into gcells that
the global route had filled to capacity, converged slowly and was stopped::

    [INFO DRT-0199]   Number of violations = 29857.
    [INFO DRT-0199]   Number of violations = 14122.
    [INFO DRT-0199]   Number of violations = 12819.
    [INFO DRT-0199]   Number of violations = 7446.

The fourth pass alone took 30 minutes. The ECO keeps the cuts therefore, and
the pass routes the freed nets under them, as the routing stage routed them.
In run e9d (the ECO of 83b2f42) the first global route left 98 overflow, the
first pass removed 5,848 more wires and left 5, and the second removed 248 and
left 2, with no long guides. The detailed router converged in six passes and
45 minutes, and three antenna rounds followed (68, 2 and 1 nets)::

    ECO 7_eco   12.2 min: pass 1: removed the wires of 5848 nets round 85 congested gcells, overflow 5
    ECO 7_eco   13.0 min: pass 2: removed the wires of 248 nets round 3 congested gcells, overflow 2
    [INFO DRT-0199]   Number of violations = 18266.
    [INFO DRT-0199]   Number of violations = 3199.
    [INFO DRT-0199]   Number of violations = 2524.
    [INFO DRT-0199]   Number of violations = 421.
    [INFO DRT-0199]   Number of violations = 53.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table:: Global route of the ECO on the v9 layout
   :header-rows: 1

   * - run
     - layer cuts
     - congestion pass
     - nets routed
     - overflow
     - nets with long guides
   * - v9 (6c38dca)
     - yes
     - no
     - 5,538
     - 86
     - not counted (26 final wires over twice their earlier length)
   * - e9b
     - no
     - no
     - 5,768
     - 24
     - 13
   * - e9c
     - no
     - yes
     - 9,324
     - 0
     - 0
   * - e9d
     - yes
     - yes
     - 11,864
     - 2
     - 0

Sign-off of the result
----------------------

The final database of e9d, with ``make final`` and a whole ``make signoff
SIGNOFF_ARGS=--record`` on it, is run v9e. The command ended in SIGNOFF OPEN
with 27 checks passing and slack and electrical open::

    fail setup/func/slow_1p08V_125C: -0.70045 ns (at least 0),
    u_operand.scale_op[1]$_DFF_PN0_/Q to u_operand.scalar_operand[21]$_DFF_P_/D;
    88 of 11449 endpoints miss, by 25.93 ns in all

.. list-table:: The ECO's result, sign-off figures
   :header-rows: 1

   * - figure
     - v9 (ECO of 6c38dca)
     - v9e (ECO of 83b2f42)
   * - setup, ``func`` slow
     - -2.273 ns, TNS -96.52 ns, 170 endpoints
     - -0.700 ns, TNS -25.93 ns, 88 endpoints
   * - hold, worst corner (fast)
     - -0.030 ns, 1 endpoint
     - +0.034 ns
   * - pins over the data slew limit, slow / typical / fast
     - 77 / 8 / 3, worst 3.048 ns
     - 0 / 0 / 0, worst 0.866 ns
   * - SRAM output capacitance, worst
     - 68.86 fF (limit 64)
     - 58.62 fF
   * - clock insertion and skew at slow
     - 2.899 ns, 0.576 ns
     - 2.764 ns, 0.463 ns
   * - trunk nets with Metal2 or Metal3 pieces
     - 54 of 796
     - 43 of 796
   * - wirelength
     - 4,225,401 um
     - 4,185,414 um
   * - placed instances, cell area
     - 62,291, 960,636 um2
     - 62,346, 960,658 um2

The worst paths now run through a chain of ten ``sg13g2_buf_1`` cells
(``rebuffer17407`` to ``rebuffer17416``, about 1.2 ns) that the ECO's second
setup repair strung after it had removed two chains of ten or more. The first
repair's own figure was -0.084 ns on the extraction and estimates, and the
extraction of the ECO's detailed route, before the antenna rounds, already
read -0.700 ns (TNS -25.95 ns). The ECO's own timing report after its last
extraction read -1.049 ns (TNS -113.50 ns) against sign-off's -0.700 ns on the
same database; that difference was not traced. The electrical item still
fails on the fanout of ``clkbuf_0_u_operand.const_clk`` (16 against 8) and on
four ``scan_out`` ports without a port buffer, both as in v9.

Not done: a second repair on the ECO's routed wires, the removal of rebuffer
chains after the last setup repair, and a clean ``make signoff`` of 83b2f42.
