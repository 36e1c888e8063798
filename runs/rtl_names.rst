Netlist against RTL
===================

The rtl check of ``signoff run`` failed on the clock-tree netlist with
1,577 of 5,247 registers differing from the RTL and 833 registers that it
could not match at all (runs/logic_checks.rst). These runs found the two
causes. Each used a copy of ``signoff/msc.toml`` whose ``files.odb`` named
the floorplan database of a fresh synthesis, with ``--only rtl``, because
the floorplan holds the synthesized netlist unchanged.

Register arrays
---------------

The check reads the RTL with its own Yosys script, which runs
``memory_map``. That script was run alone on the RTL, and its log showed a
memory for every unpacked register array: the skid buffers' entries, the
deblur filter's adder stages, the lane pairs, the coordinate generator's
delay lines and the feather's window. Synthesis gave the same bits other
names, so none of them, and nothing fed from them, could be matched.

Those arrays are now packed vectors (``logic [2:0][WIDTH-1:0] entry``), so
no memory is inferred and the bit names agree. Element selects of a packed
array are unsigned, so the three signed uses (deblur coefficients, grid
offsets) take ``$signed``. The bench passed unchanged (16 of 16 items),
and coverage and mutants passed again in a CI-style run (99.1% lines,
98.8% branches, 93.3% of mutants and 85% of control mutants killed).

Kept modules
------------

With the arrays packed, hierarchical synthesis still failed::

    FAIL  rtl          4 of 6 items passed, 358 s
        fail registers: 1512 of 5335 registers' next states differ from the RTL
        fail macros: 26 of 472 macro inputs differ from the RTL

Only 66 registers were left unmatched, but the differing ones were still
the whole source side and the reference banks' enables. The same RTL
synthesized flat passed::

    PASS  rtl          6 of 6 items passed, 172 s

The flow now synthesizes flat (``SYNTH_HIERARCHICAL = 0``). Which part of
the kept-module netlist the check could not match was not found. The flat
netlist has 40,215 cells against 48,152 and 5,416 flip-flops against 5,421.
Every replicated stall register of the issue stage is still a flip-flop of
its own, because they are marked keep.

===========================  ===========  =====================  ==========
Synthesis                    Cells        rtl check              Unmatched
===========================  ===========  =====================  ==========
kept modules, arrays         48,215       1,577 of 5,247 differ  833
kept modules, packed         48,152       1,512 of 5,335 differ  66
flat, packed                 40,215       pass                   0
===========================  ===========  =====================  ==========

The routed database of this session (runs/route_resumed.rst) was placed
before this change and carries the kept-module netlist, so its whole
sign-off run still fails rtl.
