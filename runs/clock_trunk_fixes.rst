..
   ----------------------------------------------------------------------------
   clock_trunk_fixes.rst : trunk names, parasitics and tap slew
   ----------------------------------------------------------------------------

Clock trunk fixes
=================

1. Cause
--------

The trunk builder gave each trunk cell the name of the net that it drives.
The netlist that sign-off writes from the layout then declared a cell and a
wire of one name, and Yosys refused it::

   Cannot add cell `\clk_balance_ne' because a signal with the same name was already created

The same clash caused the nine nets without parasitics. The SPEF names the
inner nodes of a net as ``net:N``, and where a cell of that name exists the
reader takes the node for a pin of the cell. Reading sign-off's SPEF onto
the sign-off layout shows it::

   [WARNING STA-1652] ss_100C_1v60.spef line 1776964, pin clk_entry:21 not found.

Only the long trunk nets have such nodes, so the nine were ``clk_entry``,
``clk_root``, both branches, ``clk_gate_2`` and the four tap nets. The wires
were routed as ordinary nets with their non-default rule, and extraction
had written every one of them.

The ``clkbuf_1`` in front of each tap drove the input of a ``clkinv_16``
with 0.79 ns of slew at ss, against a limit of 0.75 ns.

2. Fix
------

Each trunk net keeps its name, and its cell takes the name with ``_inv`` or
``_buf`` appended (``clk_tap_nw_inv`` drives ``clk_tap_nw``). The trunk
keeps its rule of double width and spacing on met3 and met4. The balancing
buffer is now ``clkbuf_2``. A check of the final DEF for names held by a
cell and a net found 17 on the old layout and none on the new one::

   520654 cells, 78097 nets, 17 shared names
   518286 cells, 68767 nets, 0 shared names

3. Not checked
--------------

The sign-off checks rtl, structure, equiv and crossings, which need the
netlist written from the layout, were not rerun on the new layout.
