Runs
====

Each row is one run of the tile flow through global placement, or one trial
that changed a single setting against the run before it. Timing is the setup
WNS and TNS of ``sample_clk`` at SS and the hold WNS at FF, with placement
parasitics and ideal clocks at the assumed 250 ps of latency. Overflow comes
from a trial global route after placement, which the flow runs from
``tile-03`` on. These runs were not routed, so they have no DRC count. Area is
the standard-cell area with taps (LEF sizes); the macros add 1,639
um\ :sup:`2`. ``fabric_clk`` kept more than 490 ps of slack in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
   * - ``tile-01``
     - placement; equivalence gave no answer
     - +7.0
     - 0
     - -0.1
     - not run
     - not routed
     - 4,594
   * - ``tile-02``
     - placement, equivalence passed
     - +17.2
     - 0
     - -0.1
     - not run
     - not routed
     - 4,581
   * - ``tile-02a`` (placement not timing-driven)
     - placement
     - -95.3
     - -11,842
     - -0.1
     - not run
     - not routed
     - 4,535
   * - ``tile-02b`` (density 0.70)
     - placement
     - +24.1
     - 0
     - -0.1
     - not run
     - not routed
     - 4,577
   * - ``tile-03``
     - placement
     - -8.4
     - -8.4
     - -0.1
     - 0
     - not routed
     - 4,590
   * - ``tile-03a`` (reset input untimed in synthesis)
     - placement
     - +15.4
     - 0
     - -0.1
     - not run
     - not routed
     - 4,538
   * - ``tile-03b`` (as 03a, synthesis late derate 1.10)
     - placement
     - +14.5
     - 0
     - -0.1
     - not run
     - not routed
     - 4,554
   * - ``tile-04``
     - placement, equivalence passed
     - +72.3
     - 0
     - -0.1
     - 0
     - not routed
     - 4,676
   * - ``tile-05`` (31-tap half-band)
     - placement, equivalence passed
     - +66.5
     - 0
     - -0.1
     - 0
     - not routed
     - 5,085

The records of the runs that decided something are ``tile-01.rst``
(equivalence against a moving RTL), ``tile-02.rst`` (placement settings and
Vt flavours), ``tile-04.rst`` (setup margin at placement) and ``tile-05.rst``
(half-band length from the first synthesis). ``checks.rst``
shows each of the flow's checks failing on a bad input.

Routed tile
-----------

From ``tile-06`` on the tile flow runs through the clock tree, routing, the
GDS and the views. Timing is with extracted parasitics and propagated clocks:
the setup WNS and TNS of ``sample_clk`` at SS, and the worst hold slack at FF
over both clocks and both modes. Overflow is what the global route leaves
after its last iteration, DRC the router's violations on the final database,
and area the standard-cell area with taps, fillers left out. Trials ``06a``
and ``06b`` changed the tree's cells alone, from the placement of an earlier
pass. ``fabric_clk`` kept more than 590 ps of setup slack.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
   * - ``tile-06a`` (tree of BUFx4, BUFx8 and BUFx12)
     - routed
     - +36.3
     - 0
     - +6.2
     - 0
     - 0
     - 5,420
   * - ``tile-06b`` (every buffer size in the tree)
     - routed
     - +37.7
     - 0
     - +9.9
     - 0
     - 0
     - 5,429
   * - ``tile-06``
     - GDS and views; sign-off stopped on the netlist's names
     - +48.4
     - 0
     - +4.5
     - 0
     - 0
     - 5,402
   * - ``tile-07``
     - GDS and views; sign-off failed on crossings and IR drop
     - +48.4
     - 0
     - +4.5
     - 0
     - 0
     - 5,402
   * - ``tile-08``
     - GDS and views; sign-off failed on the scan ports' budgets (sdc) and the missing record row
     - +44.5
     - 0
     - +8.0
     - 0
     - 0
     - 5,425
   * - ``tile-09``
     - GDS and views; whole sign-off run: SIGNOFF PASS
     - +51.2 (sign-off)
     - 0
     - +8.0
     - 0
     - 0
     - 5,425
   * - ``tile-10`` (rebudget from flat timing)
     - from synthesis to GDS and views on the revised port budgets
     - +39.1 (flow)
     - 0
     - +8.1
     - 0
     - 0
     - 5,386
   * - ``tile-11``
     - ECO stage on the routed tile (nothing to repair, layout unchanged);
       whole sign-off run with ``--record`` and the die-area goal:
       SIGNOFF PASS
     - +50.6 (sign-off)
     - 0
     - +8.2
     - 0
     - 0
     - 5,386
   * - ``tile-12``
     - the same layout, GDS streamed without time stamps; whole sign-off
       run with ``--record``: SIGNOFF PASS
     - +50.6 (sign-off)
     - 0
     - +8.2
     - 0
     - 0
     - 5,386
   * - ``tile-13``
     - the same layout, rebuilt in a new build folder; whole sign-off run
       with ``--record`` on the bench of release 1.1 (twelve runs): SIGNOFF
       PASS, every figure equal to ``tile-12``
     - +50.6 (sign-off)
     - 0
     - +8.2
     - 0
     - 0
     - 5,386
   * - ``tile-14``
     - the same layout; whole sign-off run with ``--record`` for release 1.2:
       SIGNOFF PASS, every figure equal to ``tile-13``
     - +50.6 (sign-off)
     - 0
     - +8.2
     - 0
     - 0
     - 5,386
   * - ``tile-15``
     - the same layout; whole sign-off run with ``--record`` for release 1.3,
       on the bench with release 1.2's cases: SIGNOFF PASS, every figure
       equal to ``tile-14``
     - +50.6 (sign-off)
     - 0
     - +8.2
     - 0
     - 0
     - 5,386
   * - ``tile-16``
     - the same layout, through the ECO stage again under the shift
       constraints that time the registers behind the clock gates (nothing
       to repair); whole sign-off run with ``--record``: SIGNOFF PASS, shift
       +282.6 ps setup and +8.2 ps hold as before, 34,588 timed endpoints
       (286 more)
     - +50.6 (sign-off)
     - 0
     - +8.2
     - 0
     - 0
     - 5,386
   * - ``tile-17``
     - the same layout; whole sign-off run with ``--record`` on release
       1.4's final RTL of the top, whose bench tests the tile: SIGNOFF PASS,
       every figure equal to ``tile-16``
     - +50.6 (sign-off)
     - 0
     - +8.2
     - 0
     - 0
     - 5,386

The records are ``tile-06.rst`` (the first routed tile, its clock tree and
its first sign-off), ``tile-07.rst`` (crossings and the IR drop beside the
weight register file, which led to ``tile-08``), ``tile-09.rst`` (the
first whole sign-off pass), ``tile-10.rst`` (the tile hardened again on
the budgets revised from flat timing) and ``tile-11.rst`` (the ECO stage and
the sign-off run on the die-area goal). ``tile-13`` to ``tile-17`` need no
record of their own: their layout is that of ``tile-11``, ``top-23.rst``
gives the shift constraints of ``tile-16``, and the report excerpt of
``tile-17`` is ``excerpts/dbf_tile_signoff.txt``.

Top
---

Top runs place the top's own logic around the tile's abstract. Slacks are
those of the top's own paths and of the paths through the tile ports, at
placement with ideal clocks; overflow is the global route's excess over the
capacity left after a 25% reserve. Area is the top's standard-cell area in
um2. The records are ``top-01.rst`` (where the spine's logic
goes) and ``top-04.rst`` (the west end's congestion).

From ``top-07`` on the runs go on past placement, with the scan chains
stitched, on the routed tile's views (but ``top-07``). Their slacks are those
of the last stage reached: propagated clocks and placement parasitics after
the clock tree, extracted parasitics once routed, setup WNS and TNS at SS and
hold at FF over both modes. Overflow is that of the global route before the
detailed route. The records are ``top-07.rst`` (the clock tree against the
tile's insertion delay), ``top-09.rst`` (the detailed route at the west end's
box), ``top-10.rst`` (hold after extraction), ``top-12.rst`` (the first
sign-off run, whose DRC count is that of the rules beyond a stock block's),
``top-13.rst`` (flat timing with the eight tiles), ``top-14.rst`` (the sign-off
run on the mended top), ``top-15.rst`` (the recorded run), ``top-16.rst``
(the top on the rehardened tile, flat timing after the rebudget),
``top-17.rst`` (the top timed against the tile budgets), ``top-18.rst``
(estimates from the extraction rules) and ``top-19.rst`` (every budget held,
the ECO, the global route's overflow). ``release-1.0.rst`` records
``make signoff`` in a fresh clone of the release and the runs with
``--release``. ``flat-shift.rst`` repeats flat timing on the layouts of the
release with the registers behind the tiles' clock gates timed in the shift
mode. ``cr1-apply-traffic.rst`` records the bench runs of change request CR-1
on the RTL of both releases, ``top-20.rst`` the ECO that makes release
1.1 from the routed top of release 1.0, and ``release-1.1.rst``
``make signoff`` in a fresh clone of release 1.1. ``apply-window.rst``
records the fix of the apply landing window on the bench, ``top-21.rst`` the
top of release 1.2, laid out again with the pin plan, the second placement
and the spare cells, and ``release-1.2.rst`` ``make signoff`` in a fresh
clone of release 1.2. ``tick-phase.rst`` records review case F3, the
reference model's tick over the whole range of ``tick_phase``, on the bench,
``cr2-bus-error.rst`` the bench runs of change request CR-2 on the RTL of
releases 1.2 and 1.3, ``top-22.rst`` the metal-only ECO that makes release
1.3 from the routed top of release 1.2 (its record is
``eco/cr2_record.txt``), and ``release-1.3.rst`` ``make signoff`` in a fresh
clone of release 1.3. ``mirror-reset.rst`` and ``settings-reset.rst``
record the mends of the status mirror and of the top's settings across
resets, on the bench, ``top-23.rst`` the top of release 1.4, laid out again,
with the shift constraints and flat timing's stricter rule, and
``release-1.4.rst`` ``make signoff`` in a fresh clone of release 1.4.
``apply-window-phase.rst`` records the apply handshake's bound at every
phase of ``fabric_clk`` and the landing window taken from it, on the model
and the bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``top-01``
     - top
     - placement, planned tile outline, tile ports untimed
     - +108.5
     - 0
     - -22.1
     - not run
     - not routed
     - 996
   * - ``top-02``
     - top
     - failed in legalization (DPL-0036)
     -
     -
     -
     -
     -
     -
   * - ``top-03``
     - top
     - placement, planned tile outline, tile ports untimed
     - +132.8
     - 0
     - +3.3
     - not run
     - not routed
     - 1,222
   * - ``top-04``
     - top
     - placement, placed tile's abstract and views
     - +88.8
     - 0
     - +0.4
     - route failed (GRT-0116)
     - not routed
     - 1,347
   * - ``top-05``
     - top
     - placement, placed tile's abstract and views
     - +131.2
     - 0
     - +0.3
     - 685 tracks on 614 edges
     - not routed
     - 1,383
   * - ``top-06``
     - top
     - placement, placed tile's abstract and views
     - +101.7
     - 0
     - +3.1
     - 931 tracks on 833 edges
     - not routed
     - 1,410
   * - ``top-07``
     - top
     - clock tree, not balanced (placed tile's view: clock pin 985 fF)
     -
     -
     -
     -
     - not routed
     -
   * - ``top-08``
     - top
     - clock tree and repair, gated trees not balanced
     - -255.6
     - -3,040
     - -22.8
     -
     - not routed
     - 1,708
   * - ``top-09``
     - top
     - detailed route did not close (boxes kept through legalization)
     - +42.1
     - 0
     - +11.5
     - 2,003 edges, 3,703 tracks
     - 5,289
     - 1,780
   * - ``top-10``
     - top
     - routed, extracted; hold missed on two fabric paths
     - +57.7
     - 0
     - -2.0 (-12.2 at SS)
     - 66 edges, 66 tracks
     - 0
     - not recorded
   * - ``top-11``
     - top
     - routed, extracted, GDS with the eight tiles
     - +59.9
     - 0
     - +10.5
     - 84 edges, 91 tracks
     - 0
     - 1,658
   * - ``top-12``
     - top
     - sign-off run on ``top-11``: FAIL (gatesim, structure, crossings, power,
       ir, electrical, levels, record)
     - +57.0
     - 0
     - +11.9
     - 84 edges, 91 tracks
     - 0
     - 1,658
   * - ``top-13``
     - top
     - routed, extracted, GDS; sign-off's structure, crossings and
       electrical failures mended; flat timing passes (+44.5 and +7.7 ps flat)
     - +43.1
     - 0
     - +13.6
     - 87 edges, 92 tracks
     - 0
     - 1,672
   * - ``top-14``
     - top
     - whole sign-off run on ``top-13``: every check that failed in ``top-12``
       passes, mutants too; DRC unfinished
     - +39.8
     - 0
     - +13.3
     - 87 edges, 92 tracks
     - 0
     - 1,672
   * - ``top-15``
     - top
     - whole sign-off run on ``top-13`` with ``--record``: 29 checks pass,
       DRC too; record fails on its stale open item alone
     - +39.8
     - 0
     - +13.3
     - 87 edges, 92 tracks
     - 0
     - 1,672
   * - ``top-16``
     - top
     - routed again on the views of ``tile-10``; flat timing after the
       rebudget; the top's own LEF and Liberty views; whole sign-off run with
       ``--record``: SIGNOFF PASS
     - +56.2 (sign-off)
     - 0
     - +10.1
     - 73 edges, 76 tracks
     - 0
     - 1,613
   * - ``top-17``
     - top
     - from placement on the tile's budget views; ECO left seven
       ``fabric_rst_n`` paths 43.6 ps over their setup budget
     - -43.6 (budget)
     - -154
     - +14.1
     - 51 edges, 53 tracks
     - 0
     - 1,842
   * - ``top-18``
     - top
     - estimates from the extraction rules; ECO: nothing to repair; flat
       timing: four shift scan rows miss
     - +65.1 (flow)
     - 0
     - +13.5
     - 81 edges, 85 tracks
     - 0
     - 1,683
   * - ``top-19``
     - top
     - sample words of tiles 1 and 6 from the east; ECO in each mode;
       flat timing: every row holds its budget; whole sign-off run with
       ``--record``: FAIL (levels, tile GDS streamed again), then SIGNOFF
       PASS on ``tile-12``
     - +77.2 (sign-off)
     - 0
     - +13.3
     - 21 edges, 21 tracks
     - 0
     - 1,708
   * - ``top-20``
     - top
     - change request CR-1 as an ECO on the routed ``top-19``: 110 cells in,
       65 out, none moved, 280 nets rerouted; flat timing: every path
       meets, two shift rows miss their budget; whole sign-off run of
       ``dbf_top_eco`` with ``--record``: SIGNOFF PASS
     - +77.9 (sign-off)
     - 0
     - +13.0
     - 16 edges, 16 tracks (full global route of the patched placement)
     - 0
     - 1,712
   * - ``top-21``
     - top
     - release 1.2, laid out again from the RTL on release 1.1's pins (pin
       plan), with a second placement after the guide boxes, spare cells and
       a register ahead of tile 0 on chain 16; flat timing: every path meets
       and every timed row holds its budget; whole sign-off run with
       ``--record``: SIGNOFF PASS after the tile's run on the final RTL
     - +71.4 (sign-off)
     - 0
     - +13.6
     - 0
     - 0
     - 1,736
   * - ``top-22``
     - top
     - release 1.3: change request CR-2 as a metal-only ECO on the routed
       ``top-21``, 33 spare cells rewired on M1 to M4, no cell added, moved
       or removed, V4 to M9 unchanged; flat timing: every path meets and
       every timed row holds its budget; whole sign-off run of
       ``dbf_top_eco`` with ``--record``: SIGNOFF PASS
     - +72.1 (sign-off)
     - 0
     - +13.6
     - none (no global route of the whole top)
     - 0
     - 1,736
   * - ``top-23``
     - top
     - release 1.4, laid out again from the RTL with CR-2 and the two mends,
       on release 1.1's pins, with the shift constraints that time the gated
       registers; flat timing with the stricter rule: every path meets and
       every timed row holds its budget; whole sign-off run with
       ``--record``: SIGNOFF PASS after the tile's run on the final RTL
     - +70.1 (sign-off)
     - 0
     - +12.6
     - 0
     - 0
     - 1,803
