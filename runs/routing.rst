..
   ----------------------------------------------------------------------------
   routing.rst : channel congestion, antennas and the final layout
   ----------------------------------------------------------------------------

Routing
=======

Signals route on met1 to met4 and met5 carries the supply straps alone. The
global router keeps back 25% of met1, 20% of met2 and 10% of met3 and met4
(``flow/global_route.tcl``), and the clock nets use met3 and met4.

1. Channel congestion
---------------------

The first global route, with 60 um between the ring macro columns, exceeded
the adjusted capacity by 1,919 tracks. Of that, 1,803 lay in vertical edges
of the channel between ``u_buffer.u_ram[2]`` and ``u_buffer.u_ram[4]``
(x 1,617 to 1,677 um, y 300 to 750 um). The router's congestion report gave
met2 26.6% used over the block, and the tightest area, at (1669.8, 676.2)
to (1697.4, 703.8) um, 119% of what detailed routing can fill
(tools/logs/routing.txt).

The nets there were mostly two-pin repair nets from the south band (y 220 to
290 um) to the central channel (y 730 to 830 um). The south band beneath the
two eastern macro columns held parts of the residual window, the slot
sequencer and the crossings, and the SRAMs obstruct met1 to met4, so every
one of their wires to the channel crossed the macro row through that gap.
The gap was widened to 80 um, and placement was made routability-driven, so
that the placer spreads cells away from such crossings.

=====================================  ==========================
Floorplan and placement                Tracks over capacity
=====================================  ==========================
60 um, placement by timing             1,919
80 um, placement by timing             228
80 um, routability-driven              43
=====================================  ==========================

Each release run since has stayed between 43 and 254 tracks over the adjusted
capacity, with free tracks on every such edge, and detailed routing converged
to no violation in five iterations.

2. Antennas
-----------

The kit's SRAM LEF has no gate area on its inputs, so a run-time copy adds
``ANTENNAGATEAREA 0.06`` to each, and antenna repair runs after global route
with a 30% margin on the ratio (``flow/antenna.tcl``). In the release run it
found 286 violations after global route and inserted 85 diodes and 59
repeaters. The routed wires still broke the rule on 759 nets, which the
stock repair after detailed routing cleared with 178 diodes and 24 repeaters
and a second detailed route, after which the antenna check found no net or
pin violation.

3. Layer reserves
-----------------

After the hold repair moved to the routed layout, global routing exceeded
the adjusted capacity by 337 tracks, almost all on met2 in the channel
between the south ring macros, which holds no cells and no pin escapes,
and on met1 at the die centre. The reserves of 45% on met1 and 35% on met2
kept back tracks that the channel needs, so they were lowered to 25% and
20%. Adjustments by region over the channels were tried first and raised
the excess to about 2,000 tracks. The table gives the figures.

================================  ==========================
Reserves on met1 and met2         Tracks over capacity
================================  ==========================
45% and 35%                       337
By region over the channels       about 2,000
25% and 20%                       2 (met1)
================================  ==========================

Detailed routing of the last row ended with no violation.

4. Final layout
---------------

The final DEF and GDS are ``build/flow/final/roughy_irc.def`` and
``build/flow/final/roughy_irc.gds``. The stock stream writes pins on datatype
16 only, and ``flow/gds_pins.py`` copies each of the 194 pin shapes to
datatype 20 of its layer. No metal fill is added, since the decks in use do
not judge density.

5. Not checked
--------------

The figures of this record were read in the layout tool with the kit's
calibre extraction rules. The whole sign-off of the first routed layout is
in the run record *First sign-off pass*.
