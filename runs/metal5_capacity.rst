Metal5 capacity over the SRAMs
==============================

The zoned placement still left 495 to 589 global routing overflow, most of it
on Metal5 over the upright SRAM columns, where the global router counted only
3 to 6 of the 17 Metal5 tracks in a gcell and none at all over the Metal4 gap
between an SRAM's ``VDD!`` and ``VDDARRAY!`` bars. The SRAMs' abstract has no
Metal5 shape. This record finds what the router counts, and the two placement
faults that crowded the channel mouths.

Cause
-----

All runs below read the zoned placement's clock tree database and run the
global router alone with the routing stage's layer settings, with no
congestion iteration, to read its resource table. Metal5 resources:

==========================================================  ==========
Change to the database, in the diagnostic session only       Metal5
==========================================================  ==========
none (signals on Metal2 to Metal5)                           664,180
every Metal4 obstruction of the SRAM masters deleted         664,180
every supply pin shape of the SRAM masters deleted           664,180
SRAM halos deleted                                           664,180
grid vias inside the SRAM outlines deleted (2,904)           665,573
the ten SRAM instances deleted                               869,120
none, signals on Metal2 to TopMetal1                         801,514
==========================================================  ==========

The router takes Metal5 away over a macro when Metal5 is the top layer of its
range, whatever shapes the macro has. With TopMetal1 in the range it counts
Metal5 over the SRAMs, less the grid's via stacks under the TopMetal1 straps.
The routing stage therefore gives the global router Metal2 to TopMetal1 and
cuts TopMetal1's capacity to nothing (``flow/grt_layers.tcl``), and sets
Metal5 as the top layer again before detailed routing (``flow/drt_layers.tcl``),
which first fails if any global route uses TopMetal1::

    Metal5     Horizontal     801514        801514          0.00%
    TopMetal1    Vertical     151844             0        100.00%

On the same database, 10 iterations:

=======================================  ==============  ====================
Global route                             Overflow        Trunk rule dropped
=======================================  ==============  ====================
Metal5 top layer, trunk rule off         495             not in force
TopMetal1 in range, trunk rule off       63              not in force
TopMetal1 in range, trunk rule in force  18              4 nets (GRT-0273)
=======================================  ==============  ====================

The 18 that remain all lie at the channel mouths. Counted on the placed
database, 410, 301, 600 and 315 nets crossed the mouths of the input ``lo``,
input ``hi``, output ``lo`` and output ``hi`` channels (84, 80, 121 and 116 um
wide), and the vertical tracks there hold about 270 for an 80 um mouth. Two
placement faults put most of them there:

* 127 to 139 nets a mouth joined a channel flop's ``RESET_B`` to its tie cell
  in the band. Every flop without a reset has a tie cell of its own, and the
  region script put a channel cell's neighbours in the band, ties included.
  Tie cells whose loads all lie in one channel now join that channel
  (512 of them).
* 79 repair buffers stood below the columns in a zone where they served no
  pin, 67 of them in the output ``lo`` channel: legalization pushed buffers of
  nets that pass just above a column down into the channel, so each such net
  ran down the channel and back. The zone step now lifts such a buffer to the
  middle of its pins above the columns before each legalization.

Mouth crossings (nets with a pin inside the channel below the columns' top and
a pin outside it):

================  ================  ==============  ===================
Channel           Zoned placement   Ties kept in    and buffers lifted
================  ================  ==============  ===================
input ``lo``      410               256             240
input ``hi``      301               212             204
output ``lo``     600               443             309
output ``hi``     315               177             177
================  ================  ==============  ===================

The last column is the zone step run once more on the placed database in a
diagnostic session. No buffer then serves no pin of its zone.

Timing on global routes
-----------------------

On the same database with TopMetal1 in range and the trunk rule in force,
without any repair after global routing, setup at the slow corner read
-1.51 ns and -475.9 ns TNS. The worst path has an ``a221oi_1`` driving 95 fF
with 1.89 ns of slew, which no repair on placement estimates had seen::

    1    0.095    1.891    1.406    7.971 ^ _148118_/Y (sg13g2_a221oi_1)
    2    0.038    0.745    1.017    8.988 v _148120_/Y (sg13g2_o21ai_1)

The routing stage therefore repairs on global routes again, which the
overflow had ruled out before (``flow/route.mk``).

Not done
--------

Whether the router's Metal5 count over a macro with Metal5 as the top layer
is intended was not looked up. The detailed router was not yet run with
these guides.
