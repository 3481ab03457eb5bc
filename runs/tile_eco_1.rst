Probe tile_eco_1: the 1.1 ECO stage on a rebuilt 1.0 tile
=========================================================

``make tile-eco`` of the 1.1 stage (``flow/eco``) on release 1.0's final
tile, rebuilt from commit dfba093 in this folder's build with the thread
count of the release (8 threads on CPUs 0 to 7). The ECO itself ran on 3
threads on CPUs 12 to 14, as the release run schedules it. This is a probe,
not a ``make signoff`` run, and it did not reach the ECO's final report.

The 1.0 base
------------

The tile's 1.0 stages took 133 minutes on this machine, 66 of them in
detailed route (``5_2_route.log``: ``Elapsed time: 1:05:36``, 715% CPU,
13.2 GB). The released database read as in tile_route_9 in the ECO's first
session, on its own extraction: setup +15.01 ps and hold +12.62 ps (sign-off
gave +15.0 and +12.8 ps in tile_route_9). The routed picture matches
``runs/srq_tile_route_6.png`` to the eye but not byte for byte, which the
1.0 runs had.

Patch
-----

``flow/eco/make_patch.py`` compared the 1.0 and 1.1 synthesized netlists
with 6,144 random vectors and found exactly the listed endpoints changed: the
D pins of ``llr_qubit[0..2]``, ``quantizer.llr_excited[0..3]`` and
``quantizer.llr_leakage[0..2]``, and the ENA pins of the two clock gates
(``g_carry[13].gate.icg``, ``quantizer.g_gate[12].gate.icg``). An earlier
comparison by cone structure had flagged 1,491 endpoints, because synthesis
maps the unchanged logic differently, so the patch takes its list from the
RTL change and the simulation only checks it. The patch copies 17 cells and
sweeps 10 of 1.0's, the inverters that fed the old D and enable nets
(``6_eco_patch.log``)::

  [INFO FLW-0965] ECO patch: 17 cells added, 10 removed

Hold repair of the patched paths to 15 ps added one buffer
(``RSZ-0032 Inserted 1 hold buffers``). The spare gates took 40 of each of
ten types and 80 tie cells, 46.1 um2, 0.54% of the core. Timing before the
route read as before the patch (setup +15.01 ps, hold +12.62 ps), and 112
nets were given to the router, 32 of them the patch's and 80 the spares'
tie nets.

Route
-----

================  ==========  =======================================================
Try               Time        Result
================  ==========  =======================================================
1                 77 min      iteration 0: 653 violations; iteration 1: 480; stopped
                              in iteration 2 by DRT-1231
2                 running     the net of the named pin destroyed as well; its pin
                              access found a point and iteration 0 went on
================  ==========  =======================================================

The first try stopped on a pin that the patch did not touch::

  [ERROR DRT-1231] Pin g_carry\[4\].g_sample.sample_i\[3\]$_DFF_P_/SI does not have access point

No new cell stands within 2 um of that flop. The router had ripped up its
net (``net10465``) to mend violations nearby and could not reach the scan
input again with the neighbours' wires in place. The retry of
``flow/eco/route.sh`` destroyed that net's wires too, and its pin access
passed.

The violations of iteration 0 were mostly spacing and shorts on M1 and M2::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4
  Metal Spacing      161    280      0     10      0      0      0
  Short                0     70      2     30      0      4      0
  eolKeepOut           0     30      0     21      0      3      0

Two more probes looked for the cause, each stopped in its first iteration:

==================  ==============================================  ===============================
Probe               Change                                          Violations at 30% of iteration 0
==================  ==============================================  ===============================
tile_eco_1, try 1   the stage as written                            201
probe_nospares      no spare gates (32 nets to route)               151
probe_padding       a site kept clear beside each new cell, as the  216
                    1.0 top's ECO kept it
==================  ==============================================  ===============================

A last probe ran the router over release 1.0's final tile unchanged, with
no patch, no spare and no wire destroyed (11 threads). Its first pass read
431 violations, all of them spacing on M1 and M2, about as many as the
ECO's own first pass::

  [INFO DRT-0199]   Number of violations = 431.
  Viol/Layer          M1     M2
  Metal Spacing      159    272

Neither the spares' tie nets nor abutment is the main cause. The nets whose
wires the patch destroyed are small (at most 9 pins, the port buffer's net
of ``core_rst_n``), and the violations appear when the router's sweep
reaches one band of the tile, between 20% and 30% of it, and grow little
after. Their place is not read yet, because the router writes its report
only at the end: ``flow/eco/route.tcl`` now asks for it after every
iteration (``-drc_report_iter_step 1``). Most of the violations are
therefore in the router's view of 1.0's own final wires, which the kit's
deck passed in tile_route_9, and the ECO adds about 200 shorts and
end-of-line faults where the router then rips up nets that it was not given.
The next step is to read the unchanged run's report for their place and
kind (the final database was written after fill and Vt recovery, which the
router did not see), and to keep the router from ripping up released nets
over them.

Not done
--------

The ECO's swaps, final report, GDS, views and the tile's sign-off did not
run in this probe. The top's 1.0 base was stopped in its clock-tree stage, since it
could not reach its ECO in this session, so the top's ECO has not run on a
database. Its patch was generated from the 1.1 synthesized netlist and a 1.0 top synthesis made with the same settings in a scratch folder: 23
endpoints (``ahb_slave.state``, ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_hrdata[15:0]``), 239 cells, with the REVISION read held in half of the
random vectors, whose decode the plain random inputs never met.
