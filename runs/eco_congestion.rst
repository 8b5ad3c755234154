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
On the state of e9b this gave 108 overflow in the first global route, 6,269
more wires removed in one pass and 1 overflow left, with no long guides.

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
     - 12,037
     - 1
     - 0
