..
   ----------------------------------------------------------------------------
   hold_eco.rst : hold repair on the routed layout
   ----------------------------------------------------------------------------

Hold repair on the routed layout
================================

1. Cause
--------

With a hold margin of 0.35 ns the flow met hold at ff only by padding
every short path on placement estimates, which took about 10,800 hold
buffers and 74,000 cells. The flow repairs func alone, so capture-mode
removal from the reset pin stayed open (-0.022 ns at ss in sign-off).

2. Fix
------

The flow now repairs with a margin of 0.05 ns, and ``make eco`` repairs the
routed layout (``flow/eco_hold.tcl``) in two rounds, func and then capture.
Each round extracts the layout at ff with the kit's calibre rules and
sign-off's cut resistances (``flow/extract.tcl``), repairs hold with a
margin of 0.06 ns, legalizes the new and resized cells with every other
cell locked, and routes the touched nets again after an incremental global
route. A first version timed ss and ff in one session. The port delays then
took the slow mean clock arrival, so the input hold paths at ff looked
0.08 ns better than alone, and each round now loads one corner.

The func round found 15 endpoints under the margin (worst
``input_data[29]``, +0.029 ns) and inserted 244 buffers. The capture round
found the reset synchronizer's removal at -0.090 ns on
``u_core_reset.second_stage/RESET_B`` and inserted 25. Detailed routing
ended with no violation in both rounds.

The table below compares the release run with this one.

===========================  ===============  ===============
Figure                       Margin 0.35 ns   Margin 0.05, ECO
===========================  ===============  ===============
Cells without fill and taps  about 74,000     64,646
Hold buffers (flow)          10,747           748
Hold buffers (ECO)           none             269
Setup at ss (ns)             0.833            0.959
Hold at ff, flow report      0.033            -0.002
===========================  ===============  ===============

3. Not checked
--------------

Sign-off's slack, electrical and parasitics checks ran on the layout of the
first version (both corners in one session). Slack passed all 66 items with
+0.060 ns of hold and +0.475 ns of setup, and parasitics passed. Electrical
failed only on port buffers (``scan_out[0]`` to ``scan_out[6]``, ``scan_in[3]``
and one more meet logic with no buffer). The flow's own report at ff, which
extracts without sign-off's cut resistances, reads -0.002 ns on
``samp_data[20]`` into ``input_data[20]`` on both layouts. The layout of the
present version, one corner a session, was not checked by sign-off.
