Open clock trunks after the timing ECO
======================================

The timing ECO of commit 2261dd6 on the routed v8b layout (record *Cells left
in the output gap*) gave a database that sign-off's parasitics check failed at
every corner::

    fail slow_1p08V_125C: 111 of 60302 loaded nets have no or partial parasitics
    (unrouted or open?): clknet_2_0_0_u_input_buffer.capture_clk,
    clknet_0_u_lane_w.g_accumulator\[0\].gated_clk, ... and 106 more

Cause
-----

The ECO keeps the routed wires of the nets that it did not edit, and the
detailed router goes on from them. The three databases of that run were
extracted again with the kit's rules, and the nets whose resistor network
leaves a pin apart from the others were counted:

==========================================  ======  =================
database                                    nets    nets in 2-3 parts
==========================================  ======  =================
routing stage's output (``5_route.odb``)    59,196  0
ECO, after its global route (kept wires)    51,443  0
ECO, after its first detailed route         60,302  111
==========================================  ======  =================

All 111 are clock nets above the leaf buffers (109 ``clknet_*`` and two
``delaynet_*`` nets of the tree's own delay buffers), which carry the
double-width trunk rule. None of them was edited by the ECO. On
``clknet_7_121_0_clk_regs``, for example, the router routed the end at
x 1,724.5 um, y 1,094 um anew on Metal3 and Metal4 a few microns west, and
dropped the Metal4 segment from y 1,093.5 to 1,128.7 um at x 1,724.4 um that
joined it to the part that feeds ``clkbuf_leaf_301_clk_regs`` and
``clkbuf_leaf_340_clk_regs``. The router reported no violation and no
connectivity error. So the opens come from the router's handling of kept
wires on nets with a wider rule, not from the skew step, which the first
record of this run blamed.

Fix
---

The ECO now removes the wires of every clock trunk (688 nets on v8b) along
with those of the edited nets, so the trunks are routed whole from their
global routes, as in the routing stage.

Figures
-------

The ECO of commit 6c38dca ran on the same v8b database (run e8, 6 threads,
beside two other runs). It removed the wires of 9,547 nets (8,859 edited nets
and the trunks), and its detailed route took 50 minutes (26,487, 3,099, 2,713,
69 and 0 violations after passes 0 to 4). The extraction of its database after
that route finds no net in parts among 60,302. The run was stopped in its
second antenna round to give the cores to other runs, so its own final
database was not judged.
