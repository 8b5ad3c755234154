Reset recovery and removal
==========================

The block has two resets. The core reset ``rst_n`` and the register port reset ``reg_rst_n`` each
pass through a ``reset_sync`` of two flops without a clear, whose output is forced inactive by
``test_mode``. The synchronized resets drive the clear pins (``RESET_B``) of the flops in their
domain, so both assertion and release reach a domain on its own clock edge, and the clear pins
need recovery and removal checks against that clock. Every flop of the kit has a clear pin, and a
flop without a reset has it tied high.

``make check-reset-timing`` runs ``scripts/check_reset_timing.tcl``, which finds every clear and
preset pin of the block's flops and latches from the kit's cell Liberty, reads the final database
with the corner's routed parasitics and the mode's SDC as sign-off reads it, and sorts each pin
into one of four kinds: timed (a recovery and a removal check end on it), held at its inactive
level by a tie cell or case analysis, held at its active level, or untimed. The check fails on any
negative slack, on a pin that is held active or untimed, and in ``shift`` on a pin that is timed
at all.

Results
-------

The check was run on the final database of the timing ECO's second version, with the parasitics
that the whole sign-off run of that layout extracted::

    make check-reset-timing RESET_SPEF=build/signoff/v3run/parasitics/CORNER.spef

It passed in both modes at every corner (``6 passed, 0 failed``).

=====  =======  ==========  =====  =============  ==============  =============
Mode   Corner   Clear pins  Timed  Held inactive  Worst recovery  Worst removal
=====  =======  ==========  =====  =============  ==============  =============
func   slow     5,138       1,455  3,683          +2.965 ns       +0.708 ns
func   typical  5,138       1,455  3,683          +4.814 ns       +0.407 ns
func   fast     5,138       1,455  3,683          +5.730 ns       +0.238 ns
shift  slow     5,138       0      5,138          none            none
shift  typical  5,138       0      5,138          none            none
shift  fast     5,138       0      5,138          none            none
=====  =======  ==========  =====  =============  ==============  =============

No flop of the block has a preset pin. In ``func``, 1,421 clear pins are released from
``u_core_reset.stage2`` and 34 from ``u_port_reset.stage2``. The other 3,683 belong to flops
without a reset and to the scan lockup latch, whose clear pins are tied high. The worst recovery
is on the sequencer's instruction registers, and the worst removal on the register port's
response flops::

    Worst recovery
      2.965 ns  u_sequencer.code_word[36]$_DFFE_PN0P_/RESET_B
    Worst removal
      0.708 ns  u_reg_port.reg_rdata[0]$_DFFE_PN0P_/RESET_B
      0.708 ns  u_reg_port.reg_ack$_DFFE_PN0P_/RESET_B

The removal margin of the register port reset shrinks toward the fast corner, to +0.238 ns, and
it is the smallest reset margin of the block.

In ``shift`` the SDC holds ``test_mode``, ``rst_n`` and ``reg_rst_n`` at 1, so every clear pin is
constant and no recovery or removal check exists. What remains to check in that mode is that every
clear pin is held inactive, because the synchronizers' second stages sit in the scan chains and
shift scan data. The check found all 5,138 pins held at 1 at every corner.

Comparison with sign-off
------------------------

Sign-off's slack check judges recovery and removal too, with the flow platform's copy of the cell
Liberty (revision 0.1.3). The project check reads the kit's own files (revision 0.1.4), and its
figures are up to 38 ps smaller. Run once with the platform's copy at the slow corner, the check
gave sign-off's figures exactly.

=======  ==========================  ==========================
Corner   Recovery, check / sign-off  Removal, check / sign-off
=======  ==========================  ==========================
slow     +2.965 / +3.003 ns          +0.708 / +0.720 ns
typical  +4.814 / +4.841 ns          +0.407 / +0.416 ns
fast     +5.730 / +5.760 ns          +0.238 / +0.245 ns
=======  ==========================  ==========================

Bad inputs
----------

``make check-reset-timing-bad`` reads one extra constraint after the mode's SDC in each case, and
requires the check to fail:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check result
   * - False path to the ``u_sequencer.code_word*`` clear pins, ``func`` at slow
     - ``FAIL  func slow: 64 untimed``
   * - Setup uncertainty of 4.0 ns on ``clk`` and hold uncertainty of 1.0 ns on ``reg_clk``,
       ``func`` at slow
     - ``FAIL  func slow: negative recovery slack, negative removal slack``, at -0.810 ns and
       -0.242 ns
   * - ``test_mode`` at 0 in ``shift``, at slow
     - ``FAIL  shift slow: 1455 not held inactive during shift``
   * - Missing parasitics file, ``shift`` at fast
     - ``FAIL  shift fast: the session ended without a result``

Not checked
-----------

The reset ports into the first synchronizer stage are data paths, bounded by the functional
SDC's ``set_max_delay`` of 7.5 ns and judged by sign-off, not by this check. The minimum pulse
width on the clear pins is not checked here. The check is not yet part of ``make signoff``.
