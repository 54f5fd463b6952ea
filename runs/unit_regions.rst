..
   ----------------------------------------------------------------------------
   unit_regions.rst : unit fences tried at placement and dropped
   ----------------------------------------------------------------------------

Unit regions
============

1. Cause
--------

The plan gives each unit a region of the floorplan. Synthesis of the flat
block keeps unit names on registers only, so a fence by name catches a
unit's registers and none of its logic cells. With a fence for every unit,
the registers were held in their regions while the other 44,000 logic
cells were packed into the north band, and the legalizer then threw every
repair buffer out of the fences.

2. Result
---------

The two placements of the next table were made at 8 lanes, before the lane
count was settled, with otherwise the same settings. The slack is the flow's
placement estimate at ss in func mode.

=====================================  ================
Regions                                Setup WNS (ns)
=====================================  ================
A fence for every unit                 -2.16
Output registers only                  +1.04
=====================================  ================

3. Fix
------

Only the registers that drive ``eq_*`` keep a region, at the north-east
corner, found through their port connections and released after global
placement (``flow/floorplan.py``, ``flow/global_place.tcl``). Without the
unit fences the placement still follows the data flow: the lanes, the bank
and the residual window sit in the central channel, the solver beside its
SRAMs, the FIR to the east, and the register port and crossings in the
south band. Fences for units would need hierarchical synthesis, which was
not tried.
