Reset recovery, removal and assertion
=====================================

The block has two resets. The core reset ``rst_n`` and the register port reset ``reg_rst_n`` each
pass through a ``reset_sync`` of two flops without a clear, whose output is forced inactive by
``test_mode``. The synchronized resets drive the clear pins (``RESET_B``) of the flops in their
domain, so both assertion and release reach a domain on its own clock edge. The clear pins need
recovery and removal checks against that clock, and the change that a clear pin makes at a flop's
output is a path from the synchronizer's edge like any other: through the clear-to-output arc to
SRAM pins, clock-gate enables, flops and output ports. Both SDCs set the timer's
``sta_preset_clear_arcs_enabled`` to 1, so the flow's repairs and sign-off time these paths. Every
flop of the kit has a clear pin, and a flop without a reset has it tied high.

``make check-reset-timing`` runs ``scripts/check_reset_timing.tcl``, which finds every clear and
preset pin of the block's flops and latches from the kit's cell Liberty, reads the final database
with the corner's routed parasitics and the mode's SDC as sign-off reads it, and sorts each pin
into one of four kinds: timed (a recovery and a removal check end on it), held at its inactive
level by a tie cell or case analysis, held at its active level, or untimed. It then times every
path from a launch of the recovery checks through a timed clear pin to its endpoint, for setup and
for hold. The check fails on any negative slack, on a pin that is held active or untimed, in
``func`` when no path passes a clear pin, and in ``shift`` on a pin that is timed at all.
``make signoff`` runs it on the final layout with the sign-off run's parasitics.

Results
-------

The check was run on the final database of run clean15 with the parasitics that its sign-off run
extracted (``make check-reset-timing`` in the same clone, with the check of this commit). It failed
in ``func`` at slow, on setup through the clear pins (``5 passed, 1 failed``).

=====  =======  =====  =============  ========  =========  ========  ==============  =============
Mode   Corner   Timed  Held inactive  Recovery  Removal    Endpoints Setup through   Hold through
=====  =======  =====  =============  ========  =========  ========  ==============  =============
func   slow     1,454  3,683          +2.985    +0.847     6,552     **-2.068**      +1.261
func   typical  1,454  3,683          +4.771    +0.565     6,552     +0.953          +0.759
func   fast     1,454  3,683          +5.597    +0.334     6,552     +1.890          +0.457
shift  slow     0      5,137          none      none       none      none            none
shift  typical  0      5,137          none      none       none      none            none
shift  fast     0      5,137          none      none       none      none            none
=====  =======  =====  =============  ========  =========  ========  ==============  =============

Slacks are in ns, worst of their kind. Of the 5,137 clear pins in ``func``, 1,420 are released
from ``u_core_reset.stage2`` and 34 from ``u_port_reset.stage2``; the other 3,683 belong to flops
without a reset and to the scan lockup latch, whose clear pins are tied high. No flop of the block
has a preset pin. In ``shift`` the SDC holds ``test_mode``, ``rst_n`` and ``reg_rst_n`` at 1, so
every clear pin is constant; the check found all 5,137 held at 1 at every corner.

The worst pins and paths at slow::

    Worst recovery
      2.985 ns  u_output_buffer.vtx_data[110]$_DFFE_PN0P_/RESET_B
    Worst removal
      0.847 ns  u_lane_z.accumulator[63]$_DFF_PN0_/RESET_B
    Worst setup through the clear pins
      -2.068 ns  u_core_reset.stage2$_DFF_P_/Q -> u_operand.operand_b[27]$_SDFF_PP0_/D
      -2.045 ns  u_core_reset.stage2$_DFF_P_/Q -> u_operand.operand_b[16]$_DFF_P_/D
    Worst hold through the clear pins
      1.261 ns  u_port_reset.stage2$_DFF_P_/Q -> u_reg_port.held_address[10]$_DFF_P_/SCD

Setup misses at slow by kind
----------------------------

A scratch STA session (not committed) on the same database and slow parasitics, with the ``func``
SDC, sorted the setup endpoints of the paths from each synchronizer by the kind of pin they end
on. Every miss starts at the core reset synchronizer; the register port reset's paths all meet
setup. The session counted every path from the synchronizer that does not end on a clear pin, so
the flop row also holds the synchronizer's scan data path to the next flop of its chain, which
meets setup.

===============================  =========  ======  ===========================================
Endpoint kind                    Endpoints  Miss    Worst
===============================  =========  ======  ===========================================
flop data and scan data pins     6,167      2,748   -2.068 ns, ``u_operand.operand_b[27]`` D
clock-gate enables               47         33      -1.105 ns, a temporary lane's gate
SRAM pins                        102        36      -1.349 ns, ``u_in_ram_a_lo`` ``A_MEN``
output ports                     134        95      -0.953 ns, ``vtx_data[1]``
===============================  =========  ======  ===========================================

The 36 SRAM pins are the enables (``A_MEN``) of seven SRAMs, the read enables (``A_REN``) of the
four input buffer SRAMs and 25 address bits of the code SRAM and the input buffer SRAMs. The
output ports are 94 ``vtx_data`` bits and ``vtx_last``. These are the changes that the
specification's Resets section and the design review's finding 14 require to meet setup, so at
the slow corner this layout does not meet them.

Cause
-----

The core reset reaches its 1,420 clear pins through a tree that the flow built for recovery, where
it had 3 ns to spare. On the worst recovery path of the sign-off run, the synchronizer's clock pin
sees the edge at 2.532 ns and its output changes at 2.866 ns; the reset then passes the
``test_mode`` gate (``sg13g2_nand2b_2``), eight buffers and five fanout and slew buffers, three
of them ``sg13g2_buf_1`` with slews up to 0.41 ns, and reaches the clear pin at 6.242 ns. On sign-off's
worst setup path the cleared flop ``u_operand.b_select_op[22]`` changes at 5.037 ns, about 2 ns
after a clock launch of the same flop would, and its path on to ``u_operand.operand_b[27]``
(6.06 ns) then misses by 1.889 ns. The flow's setup repairs, which
saw these paths through the same SDC setting, started from -8.154 ns at placement and from
-2.073 ns in the ECO, and ended at -1.889 ns.

Meeting these paths needs each cleared flop's output to change about as early as a clock launch
would. One synchronizer feeding 1,420 clear pins across the core through a buffer tree can't give
that; it would take, for example, flops that take the synchronized reset at their data input, so
that the assertion path ends there, or a reset distribution launched early and balanced against
the clock tree. Neither was tried.

Comparison with sign-off
------------------------

Sign-off's slack check judges recovery, removal and these paths with the flow platform's copy of
the cell Liberty (revision 0.1.3); the project check reads the kit's own files (revision 0.1.4).
Sign-off's figures of run clean15, against the check's:

=======  =====================  =====================  ======================================
Corner   Recovery, check / SO   Removal, check / SO    Worst setup through a clear pin, check
                                                       / sign-off's worst setup or output path
=======  =====================  =====================  ======================================
slow     +2.985 / +3.042 ns     +0.847 / +0.912 ns     -2.068 / -1.889 ns (``operand_b[27]``)
typical  +4.771 / +4.815 ns     +0.565 / +0.577 ns     +0.953 / +0.958 ns (``vtx_data[1]``)
fast     +5.597 / +5.647 ns     +0.334 / +0.345 ns     +1.890 / +1.862 ns (``vtx_data[1]``)
=======  =====================  =====================  ======================================

The setup figures differ by up to 0.18 ns; the cause was not analysed beyond the two Liberty
revisions.

Flow repairs and the reset assertion paths
------------------------------------------

Run clean15 timed these paths in every stage of the flow, and its repairs had them among their worst
endpoints from placement on. To see what they cost the other paths, two probes ran the flow up to
global route and were read after each stage in a scratch STA session (not committed): platform slow
Liberty, the platform's wire values, the ``func`` SDC with the slow derates, wires estimated from
placement, once with the clear-to-output arcs off (the other paths) and once with them on (all
paths). Slacks are at slow in ns, with the number of endpoints under zero.

* Probe p15: a clone of commit a77cf0d, the flow of run clean15 (arcs on, no allowance), up to the
  clock tree with 4 threads and global route with 3.
* Probe clean16: ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 46b39ca, the
  flow with the reset assertion allowance of 1.80 ns at the flops and 0.85 ns at the output ports
  (12 threads). A stop of the machine ended it in detailed routing, so it has no sign-off figure.

=========  ==========================  ================  ==========================  ================
Stage      p15, other paths            p15, all paths    clean16, other paths        clean16, all
=========  ==========================  ================  ==========================  ================
Placement  -0.339 (7), TNS -1.4        -1.346 (2,065)    -0.530 (78), TNS -11.4      -2.387 (2,415)
Tree       -0.964 (121), TNS -34.5     -1.018 (2,352)    -0.889 (885), TNS -116.4    -2.460 (2,572)
Global     -0.963 (121), TNS -34.6     -1.199 (2,408)    -0.621 (202), TNS -26.4     -1.957 (2,515)
route
=========  ==========================  ================  ==========================  ================

After global route p15 had 62,320 cells and clean16 61,711. The flow's own reports of clean16: the
placement repair went from -6.354 ns (2,893 endpoints) to +0.006 ns; after the clock tree the repair
went from -2.358 to -1.031 ns (worst ``vtx_data[101]``); after global route from -1.155 to -0.878 ns,
TNS -229.75 ns, 5,185,994 um of wire. Those of p15: placement repair to -0.790 ns (``vtx_data[1]``),
clock tree -0.999 and -0.954 ns, global route -1.316 ns (3,737 endpoints).

With the larger allowance the other paths came out of global route 0.34 ns better than in the flow
of clean15, and the reset paths 0.76 ns worse (-1.957 ns against -1.199 ns). In clean15 the sign-off
figure on these paths (-1.889 ns) was 0.57 ns worse than the repairs' last estimate before routing
(-1.316 ns), so clean16's reset paths were on course to end worse than clean15's at sign-off. The
flow now gives them 1.30 ns at the flops and 0.45 ns at the output ports, about 0.5 ns inside
clean15's sign-off figures. In run clean17 with these allowances the other paths ended better than
clean14's in worst slack and TNS, but the paths through the clear pins ended at -2.351 ns at
sign-off, 0.46 ns worse than clean15's (record *Sign-off from a clean checkout*, section *Run
clean17*).

Bad inputs
----------

``make check-reset-timing-bad`` reads one extra constraint after the mode's SDC in each case, and
requires the check to fail with the named reason. On clean15's database ``func`` at slow fails on
the good input too, so each case requires its own reason in the result line.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check result
   * - False path to the ``u_sequencer.code_word*`` clear pins, ``func`` at slow
     - ``FAIL  func slow: 64 untimed, negative setup slack through the clear pins``
   * - Setup uncertainty of 4.0 ns on ``clk`` and hold uncertainty of 2.0 ns on ``reg_clk``,
       ``func`` at slow
     - ``FAIL  func slow: negative recovery slack, negative removal slack, ...``, at -0.790 ns
       and -0.975 ns
   * - ``test_mode`` at 0 in ``shift``, at slow
     - ``FAIL  shift slow: 1454 not held inactive during shift``
   * - ``sta_preset_clear_arcs_enabled`` at 0, ``func`` at slow
     - ``FAIL  func slow: no path through the clear pins``
   * - Missing parasitics file, ``shift`` at fast
     - ``FAIL  shift fast: the session ended without a result``

The hold uncertainty on ``reg_clk`` was 1.0 ns until this run; on clean15's database the register
port's worst removal is +0.975 ns at slow, so 1.0 ns no longer made it negative. The check of
commit 609a290 counted every path from a synchronizer that did not end on a clear pin, which took
in the two synchronizers' scan data paths to the next flops of their chains: with the arcs off it
still found 2 endpoints and passed. It now counts only paths that pass a timed clear pin.

Not checked
-----------

The reset ports into the first synchronizer stage are data paths, bounded by the functional
SDC's ``set_max_delay`` of 7.5 ns and judged by sign-off, not by this check. The minimum pulse
width on the clear pins is not checked here.
