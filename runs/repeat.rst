Repeat of detailed placement
============================

The ``detail_place`` stage of the lanes_8 run was run a second time on the
same global placement, in a separate build folder with the same settings
and 8 threads. Both databases hold the same 99,707 instances with the same
masters, locations and orientations, and their summaries and setup endpoint
reports are identical:

======================  ==========  ==========
Figure                  lanes_8     repeat
======================  ==========  ==========
cells                   58,728      58,728
utilization             50.66%      50.66%
setup WNS, slow         +0.023 ns   +0.023 ns
hold WNS, fast (ideal)  +0.055 ns   +0.055 ns
======================  ==========  ==========

Global placement and synthesis were not repeated.

``signoff run --early`` on the lanes_8 database passed its lock, sdc,
constrained, exceptions and tap checks, with all 58,728 cells on a row.
