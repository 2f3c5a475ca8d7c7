Runs
====

Each row is one run of the tile flow through global placement, or one trial
that changed a single setting against the run before it. Timing is the setup
WNS and TNS of ``sample_clk`` at SS and the hold WNS at FF, with placement
parasitics and ideal clocks at the assumed 250 ps of latency. Overflow comes
from a trial global route after placement, which the flow runs from
``tile-03`` on. No run has been routed yet, so there is no DRC count. Area is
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

Top
---

Top runs place the top's own logic around the tile's abstract. Slacks are
those of the top's own paths and of the paths through the tile ports, at
placement with ideal clocks; overflow is the global route's excess over the
capacity left after a 25% reserve. Area is the top's standard-cell area in
um2. The records are ``top-01.rst`` (where the spine's logic
goes) and ``top-04.rst`` (the west end's congestion).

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
