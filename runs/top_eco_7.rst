srq_top ECO 7: the ECO stage with the clock-pin step on top_route_7
====================================================================

The ECO stage of commit 168e54e (``eco.tcl`` with ``eco_clocks.tcl``, then
``eco_route.tcl``, ``eco_swap.tcl``, ``recover.tcl``, the flow's
``do-6_report do-gds`` and ``gds_unique_vias.py``, with the commands and
margins of ``eco.mk``) on the routed top of ``make signoff`` 7 (commit
6a153b7, top_route_7: its ``6_final.odb`` and ``6_final.spef``), in a copy
of that run's build folder on a clone of 168e54e. The first session ran on
three threads (CPUs 12 to 14) while ``make signoff`` 7 was in its checks,
the rest on twelve threads on CPUs 0 to 11 after it. This is a probe of
the stage, not a ``make signoff`` run.

=============================================  ==================================  ==================================
Step (flow, extraction read first)             top_route_7 (make signoff 7)        this probe (eco9)
=============================================  ==================================  ==================================
start                                          setup -30.62 ps, hold -15.19 ps     the same database
swaps for setup                                -2.88 ps (TNS -4.0)                 -2.88 ps (TNS -4.0)
clock-pin step: port registers                 n/a                                 2 buffers; worst -17.9 ps from the mean
clock-pin step: setup                          n/a                                 4 buffers, 1 move; -0.36 ps
before the ECO route                           setup -2.88 ps, hold +15.00 ps      setup -0.35 ps, hold +15.00 ps
ECO route                                      48 minutes                          about 50 minutes, beside a CI run
swaps after the route                          setup -3.36 ps, hold +0.19 ps       setup +7.34 ps, hold +0.07 ps
port registers after the route (WC, BC)        not read by the flow                -21.2 ps, +16.6 ps from the mean
Vt recovery                                    undone (setup -4.6 after)           undone (hold -0.0 ps after, +0.1 before)
=============================================  ==================================  ==================================

Sign-off's slack check alone on the probe's result (``signoff run
signoff/srq_top.toml --only slack,clocks``, own output folder, three
threads on CPUs 12 to 14; no sign-off, by its own terms)::

  FAIL  slack        36 of 37 items passed, 268 s
    fail pending/*: nothing fails under the pending row srq_top:slack: remove the row
  FAIL  clocks       16 of 17 items passed, 1447 s
    fail pending/*: nothing fails under the pending row srq_top:clocks: remove the row
  figures: period_ns=0.941 setup_slack_ns=0.007336 hold_slack_ns=6.6e-05

Every timing item passed: setup +7.3 ps at SS (worst of the reports
``timing/func/SS/setup.rpt``), +260.7 ps at FF; hold +9.5 ps at SS and +0.07
ps at FF. The one failure is the pending row of top_route_7's setup miss,
which this database no longer has. The clocks check's own items (clock-pin slew at TT, port-register skew at
every corner) all passed too; its one failure is the srq_top:clocks row,
which the clone of 168e54e still held and which d3417a5 removed.

So on top_route_7's routed database, the ECO stage of 168e54e turns the
3.4 ps setup miss into +7.3 ps at sign-off, with hold met by 0.1 ps at FF.
This is a probe: the result is not a ``make signoff`` run, and the full
sign-off of the probe's database (started after the stage on CPUs 0 to 11)
had not ended when this record was written. Hold at FF remains the thin
margin, and Vt recovery stays undone on it.
