Logic checks on the clock-tree netlist
======================================

Before the first whole sign-off run, the logic and function checks of
``signoff run`` were run on the clock-tree database, with a copy of
``signoff/msc.toml`` whose ``files.odb`` named ``build/msc/cts/msc.odb``
(``--only gatesim,size,equiv,rtl,structure,crossings``). Routing does not
change the netlist, so these checks see what the routed block will have,
less the ECO stage's changes.

Netlist names
-------------

The first try stopped every netlist check in the reader::

    ERROR: Cannot add cell `\clk_trunk_1' because a signal with the same name
    was already created

The clock-tree stage named each trunk buffer after the net that it drives.
The database allows that, a Verilog netlist does not. The buffers are now
named ``clk_trunk_buffer_N``, and the final stage stops with FLW-0072 when
any instance shares a name with a net. On the old database it failed as it
should::

    Instance and net share the name clk_trunk_1
    [ERROR FLW-0072] 3 instances share a name with a net

The clock tree was built again with the new names (setup +0.099 ns, hold
+0.032 ns at the clock-tree stage, 29 slew violations left for the route
stage).

Second try
----------

=========== ========== =====================================================
Check       Result     Figure or cause
=========== ========== =====================================================
size        pass       48,215 cells in the synthesized netlist
gatesim     pass       24 of 24 items, 195 s (12 runs on each netlist)
equiv       pass       6 of 6 items, 45 s, with scan_en = 0
crossings   pass       10 of 10 items
structure   fail       6 spare flops with an open clock pin
rtl         fail       1,577 of 5,247 registers differ, 221 and 144 unmatched
=========== ========== =====================================================

The spare stage connects only the inputs of signal type, so the clock pins
of the six spare flops were left open. The ECO stage now ties each one to
its spare's own low net and routes that net again. A copy of the clock-tree
database with the pins tied passed structure (7 of 7 items).

The rtl check matches registers by name. Most of the unmatched ones are in
the correlator, which synthesis keeps as its own module. Its register arrays
come out of synthesis with other bit names than the check reads from the
RTL. For example ``logic [9:0] pair [2]`` of each lane appears in the
netlist as ``pair[0][0]`` to ``pair[0][19]``, where the RTL reading gives
``pair[0][0..9]`` and ``pair[1][0..9]``. The registers fed from the
unmatched ones then differ too. The netlist itself passes every bench run
from four starts and is proved equal to the synthesized one, so the fault is
taken to be in the naming, not the logic, but this was not proved. The
item stays open. The fix needs a new synthesis, either by writing those
arrays as single vectors or by changing the way synthesis keeps the
correlator, and with it a new placement and route.
