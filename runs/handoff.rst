Hand-off views of revision A
============================

The views were written with ``make views`` from links to the final database,
GDS and parasitics of the flat block that the sign-off run ``flat_signoff``
judged (database sha256 34b3923e), into a build folder of their own, on one
thread::

    make views BUILD_DIR=build/handoff NUM_CORES=1

The whole target took 4 min 15 s, of which 2 min went to reading every view
back.

What failed
-----------

The views target depended on ``gds``. With a build folder that only holds
copies or links, the missing stage stamps would have started the flow from
synthesis, so it was not run as it stood. The target now builds nothing, and
takes the final folder and the views folder from ``VIEWS_FROM`` and
``VIEWS_DIR``, so that the revision-B ECO database can be handed off the same
way.

The Liberty models gave VPWR and VGND as plain input pins, and the first
read-back stopped on them::

    msc.lef supplies: 2 pins match
    FAIL: msc_slow.lib has the extra pin VGND

They are now declared as power pins with a voltage map. The target also
lacked a netlist with supplies and any check of what it wrote.

An extra model written with the late derate set to 2.0 and the early one to
0.5 had the same clock tree paths as the normal one, and its clock-to-output
on ``m_out_tvalid`` moved by 1% (6.831 to 6.904 ns at the smallest load),
while the timer's own arrival at that port rose to 14.01 ns. The model writer leaves the derates out, so the
models carry neither the 5% OCV nor the SRAM's 10%. The integration guide
says so.

What was checked
----------------

Each view was read back in a fresh session. The abstract, both Liberty
models and the powered netlist were read in OpenROAD without a database,
and each mode's SDC in OpenSTA from within the views folder, with the
plain netlist, the kit's cells, the kit's SRAM view and the SPEF of one
corner::

    msc.lef supplies: 2 pins match
    msc_slow.lib: 265 pins match
    msc_fast.lib: 265 pins match
    msc_power.v: 267 pins match
    msc_power.v: 112103 instances, every supply pin connected
    msc_func.sdc: every port constrained (2 clocks, 2 held by a case, 253 timed, 8 connected to nothing)
    check_setup in func at slow: no finding
    msc_shift.sdc: every port constrained (2 clocks, 1 held by a case, 254 timed, 8 connected to nothing)

The netlist linked with no warning, and each SDC read with none. The eight
ports connected to nothing are ``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]``, which carry an input delay all the same. The fast
model's clock-to-output on ``m_out_tvalid`` is 2.540 ns against 6.831 ns in
the slow one.

The delivered files time close to the sign-off:

==============  ===================  ===================
Mode, corner    Delivered files      Sign-off
==============  ===================  ===================
func, slow      -0.224 / +0.125 ns   -0.240 / +0.111 ns
func, fast      +3.673 / +0.009 ns   +3.695 / +0.005 ns
shift, slow     +2.714 / +0.125 ns   +2.714 / +0.111 ns
shift, fast     +9.073 / +0.009 ns   +9.073 / +0.005 ns
==============  ===================  ===================

The figures are the worst setup and hold slack. With the sign-off's own
slow SPEF in place of the flow's, the delivered SDC gives -0.22 ns on
``scan_out[7]`` and -0.15 ns on the reference-to-feather path, which the
sign-off has at -0.149 ns. The internal paths therefore agree, and the port
paths differ because the delivered SDC counts from one reference register
for both corners where the sign-off takes one at each. The hold difference
at the fast corner was not traced further.

The check was seen to fail on three bad views folders, each a copy of the
good one with one file changed:

=====================================  ================================================================
Bad input                              Result
=====================================  ================================================================
the project's ``msc_func.sdc``         ``needs more than itself: source /opt/signoff/sdc.tcl``
SDC without the delays of one output   ``sets no delay or bound on the port m_out_tuser[2]``
netlist with one unknown cell          ``module sky130_fd_sc_hd__buf_5 not found. Creating black box``
=====================================  ================================================================

Excerpts
--------

``scripts/report_excerpts.py`` wrote the timing and IR excerpts of this run
from ``build/signoff/msc`` into ``runs/handoff/revision_a``::

    scripts/report_excerpts.py build/signoff/msc runs/handoff/revision_a --run flat_signoff

It stopped with an error on a copy of that folder with a truncated hold
report (``a path without its start, end, group or slack``) and on one
whose VGND log had lost its EM section (``has no EM analysis section``).

The excerpts in ``runs/handoff/revision_a`` were written again from the
fourth closing run's sign-off folder, and then from the second judgement of
the seventh closing run's database, and last from the ninth closing run's
sign-off folder (runs/signoff_closing.rst).

Views of the fourth closing run
-------------------------------

``make views NUM_CORES=4`` ran on the fourth closing run's own build
(commit 5b3463d), so the views, the excerpts and the figures of the
integration guide now come from one database. The read-back passed::

    msc.lef supplies: 2 pins match
    msc_slow.lib: 265 pins match
    msc_fast.lib: 265 pins match
    msc_power.v: 267 pins match
    msc_power.v: 112782 instances, every supply pin connected
    msc_func.sdc: every port constrained (2 clocks, 2 held by a case, 253 timed, 8 connected to nothing)
    check_setup in func at slow: no finding
    msc_shift.sdc: every port constrained (2 clocks, 1 held by a case, 254 timed, 8 connected to nothing)

==============  ===================  ===================
Mode, corner    Delivered files      Sign-off
==============  ===================  ===================
func, slow      +0.010 / +0.188 ns   +0.009 / +0.188 ns
func, fast      +3.830 / +0.049 ns   +3.831 / +0.050 ns
shift, slow     +0.440 / +0.188 ns   +0.439 / +0.188 ns
shift, fast     +8.294 / +0.049 ns   +8.294 / +0.050 ns
==============  ===================  ===================

The delivered files now agree with the sign-off within 1 ps, since no port
path is the worst any more. The GDS was copied from the final folder
(sha256 0e87472c) and not read back.

Views of the seventh closing run
--------------------------------

``make views NUM_CORES=2`` ran on the seventh closing run's own build
(commit 0df1c26). Every view read back, with 265 pins in each Liberty model
and 112,418 instances in the powered netlist, every supply pin connected,
and the delivered files' worst slacks (setup / hold) were:

==============  ===================  ===================
Mode, corner    Delivered files      Sign-off
==============  ===================  ===================
func, slow      +0.009 / +0.156 ns   +0.008 / +0.157 ns
func, fast      +3.759 / +0.051 ns   +3.759 / +0.050 ns
shift, slow     +0.311 / +0.156 ns   +0.310 / +0.157 ns
shift, fast     +8.260 / +0.051 ns   +8.259 / +0.050 ns
==============  ===================  ===================

Views of the ninth closing run
------------------------------

``make views NUM_CORES=4`` ran on the ninth closing run's own build (commit
547a06b), whose sign-off passed, and these are the views that the
integration guide describes. Every view read back (265 pins in each Liberty
model, 112,407 instances in the powered netlist, every supply pin
connected, every port of both SDC files constrained):

==============  ===================  ===================
Mode, corner    Delivered files      Sign-off
==============  ===================  ===================
func, slow      +0.012 / +0.176 ns   +0.009 / +0.176 ns
func, fast      +3.737 / +0.051 ns   +3.736 / +0.051 ns
shift, slow     +0.361 / +0.176 ns   +0.360 / +0.176 ns
shift, fast     +8.269 / +0.051 ns   +8.268 / +0.051 ns
==============  ===================  ===================

The worst setup slack at the slow corner reads 3 ps better with the
delivered files than in the sign-off. That difference was not traced.

Views of the tenth closing run
------------------------------

``make views NUM_CORES=1`` ran on the tenth closing run's own build
(commit 6aa3bbe), whose sign-off passed, and these are the views that the
integration guide now describes. Every view read back (265 pins in each
Liberty model, 112,460 instances in the powered netlist, every supply pin
connected, every port of both SDC files constrained):

==============  ===================  ===================
Mode, corner    Delivered files      Sign-off
==============  ===================  ===================
func, slow      +0.006 / +0.153 ns   +0.004 / +0.153 ns
func, fast      +3.750 / +0.052 ns   +3.752 / +0.052 ns
shift, slow     +0.317 / +0.153 ns   +0.316 / +0.153 ns
shift, fast     +8.263 / +0.052 ns   +8.262 / +0.052 ns
==============  ===================  ===================

As with the ninth run's views, the worst setup slack at the slow corner
reads a little better with the delivered files (2 ps here), whose port
delays count from one reference register for both corners. The excerpts in
``runs/handoff/revision_a`` now come from this run's sign-off folder::

    scripts/report_excerpts.py build/signoff/msc runs/handoff/revision_a --run "tenth closing run (runs/signoff_closing.rst)"

They were written again from the fourteenth closing run's sign-off folder,
whose run failed on its electrical group only, with ``--run "fourteenth
closing run (runs/signoff_closing.rst)"``. That run's views (``make
views``) were not written.

Views of revision B
-------------------

``make eco-views`` ran on the revision-B database of the run
``eco_revision_b_output`` (ECO stage at commit d9634af on a copy of the
ninth closing run's final database), whose sign-off ended OPEN
(runs/eco_revision_b.rst). It writes the same views as ``make views``, into
``build/msc/views_revision_b``. Every view read back (265 pins in each
Liberty model, 112,405 instances in the powered netlist, every supply pin
connected, every port of both SDC files constrained):

==============  ===================  ===================
Mode, corner    Delivered files      Sign-off
==============  ===================  ===================
func, slow      -0.210 / +0.167 ns   -0.211 / +0.167 ns
func, fast      +3.734 / +0.043 ns   +3.734 / +0.043 ns
shift, slow     +0.361 / +0.167 ns   +0.360 / +0.167 ns
shift, fast     +8.269 / +0.043 ns   +8.268 / +0.043 ns
==============  ===================  ===================

The views of the earlier runs ``eco_revision_b_signoff`` (stage at commit
56b6e46), ``eco_revision_b_leaves`` (stage at commit 68f0738),
``eco_revision_b_kept`` (stage at commit c107ef6) and
``eco_revision_b_entry_muxes`` (stage at commit cf94b92) read -1.571 /
+0.177 ns, -1.459 / +0.156 ns, -0.918 / +0.161 ns and -0.709 / +0.169 ns
in func at slow and were replaced.

The excerpts in ``runs/handoff/revision_b`` come from that run's sign-off
folder::

    scripts/report_excerpts.py build/signoff/msc_eco runs/handoff/revision_b --run "..."

Not checked
-----------

The GDS was copied and not read back. Its sha256 (3cdf59e3 for revision A
of the tenth closing run, 7cea90fe for revision B) is that of the layout
the sign-off judged. The
powered netlist was not run through LVS. There is no typical view, because
the flow extracts and models the slow and fast corners only.
