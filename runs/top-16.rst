top-16: the top on the rehardened tile, and flat timing after the rebudget
==========================================================================

The top was built again from synthesis on the views of ``tile-10``, the tile
hardened on the budgets revised from flat timing, with two changes to its own
flow: the clock tree drops tap buffers that get no load (three BUFx16f before),
and each tile's scan enable pin gets a buffer of its own beside its pin field.
The first pass on the new views (without the second change) failed
sign-off's electrical check on one pin in both modes::

    fail slew/func/SS: 1 pins over; worst u_tile_6/scan_en 0.3121 ns (at most 0.3074)

With its own buffer the pin passes (electrical 13 of 13, in a run of that
check and ``slack`` alone). The flow then wrote the top's hand-off views:
its abstract and one Liberty view a corner (SS, TT, FF), each in a session of
its own.

Flow figures of the routed top (the flow's extraction, tiles by their views):
setup +62.2 ps at SS, hold +13.4 ps at FF, 0 router violations, a global
route with 76 tracks of overflow on 73 edges before the detailed route,
10,495 placed cells of the top's own (1,613 um\ :sup:`2`).

Sign-off
--------

The whole sign-off run of this top, with ``--record`` and the report of
``tile-10`` as the tile's level, passed every check (95 minutes on four
threads). It rewrote the top's rows of ``signoff.csv``; the report without
the mutant survivors' notes is ``excerpts/dbf_top_signoff.txt``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 310 of the die's 1550 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   figures: synth_cells=5617 cell_area_um2=1613.3 power_mw=198.88 period_ns=1
            setup_slack_ns=0.056213 hold_slack_ns=0.0101
   SIGNOFF PASS dbf_top: 29 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-15``
     - ``top-16``
   * - setup slack at SS, own paths with the tiles' views (ps)
     - +39.8
     - +56.2
   * - hold slack at FF (ps)
     - +13.3
     - +10.1
   * - shift-mode setup at SS (ps)
     - not recorded
     - +544.6
   * - static IR drop, VDD / VSS (% of 0.7 V)
     - 1.58 / 1.37
     - 1.59 / 1.37
   * - power, workload (mW; tiles at their own run's figure)
     - 200.1
     - 198.9
   * - top's cells at synthesis / placed
     - 5,549 / 11,265
     - 5,617 / 10,495
   * - mutants caught, all / control
     - 27 of 30 / 16 of 20
     - 27 of 30 / 16 of 20
   * - verdict
     - FAIL (stale open item)
     - PASS

Power, the IR drop and the paths through the SRAMs rest on typical-only SRAM
views and on the tile's own power figure, and are estimates. The DRC deck
ran on the 310 windows that the command drew, not on the whole die.

Flat timing after the rebudget
------------------------------

Flat timing ran on the final netlists of both levels, with the tile's
parasitics read once for each of the eight instances, in both modes at SS and
FF. No boundary path fails. Worst boundary slack of each tile (ps):

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - ``u_tile_0``
     - ``u_tile_1``
     - ``u_tile_2``
     - ``u_tile_3``
     - ``u_tile_4``
     - ``u_tile_5``
     - ``u_tile_6``
     - ``u_tile_7``
   * - func, setup, SS
     - 324.2
     - 359.0
     - 362.0
     - 380.4
     - 376.8
     - 363.8
     - 362.0
     - 315.4
   * - func, setup, FF
     - 657.8
     - 673.6
     - 677.5
     - 682.7
     - 681.2
     - 677.7
     - 674.9
     - 654.4
   * - func, hold, SS
     - 61.3
     - 144.0
     - 144.0
     - 107.4
     - 107.4
     - 145.8
     - 138.1
     - 63.3
   * - func, hold, FF
     - 12.0
     - 53.7
     - 52.7
     - 42.2
     - 42.2
     - 57.1
     - 48.3
     - 35.3
   * - shift, hold, SS
     - 55.9
     - 150.1
     - 145.5
     - 124.3
     - 131.0
     - 146.3
     - 138.1
     - 147.1
   * - shift, hold, FF
     - 10.2
     - 60.2
     - 56.3
     - 48.3
     - 50.7
     - 57.1
     - 48.3
     - 59.1

Shift setup keeps more than 5.2 ns in every tile. The ring outputs, the worst
hold paths before (+8.1 ps at FF), now keep 48 ps; the worst boundary path is
tile 0's sample scan input, fed from the top's ``scan_in`` port, with +12.0 ps
(functional) and +10.2 ps (shift) of hold at FF. Over the whole flat design,
setup is met by 39.3 ps at SS (inside tile 0, the half-band's even tap) and
hold by 4.2 ps at FF in the functional mode and 2.4 ps in the shift mode, on
a top input (``sample_data[297]``) into the first register of the top's
sample pipe that feeds tile 6. The top's own timing with the tiles' views
reads +13.4 ps at worst on its own paths (sign-off +10.1 ps). The flat run
takes the input delay's reference from the mean clock arrival over every
register of the flat design, the tiles' included, where the top's own run
sees the tiles only by their views; at FF the tiles' registers sit up to 8 ps
before the top's, which moves that reference earlier. The rest of the
difference was not analysed.

Every driver without parasitics is an output whose net has no load: 1,136
unused carry outputs and 16 sum outputs of adder cells, and 256 unread
read-data bits of the eight register files (1,408 in all, 0 with a load).
About 1,800 drivers are partly annotated: those of the nets that cross a tile
edge, whose wire inside the tile (from the pin to the port buffer) and outside
it are read from two files that the timer does not join. That wire is a few
micrometres, so the error is small, but it was not measured.

Budgets before and after
------------------------

``flat/rebudget.csv`` holds the per-port table of all eight instances, both
modes, both checks and both corners: the budget, the flat delay, the margin
and the path slack before the rebudget (``top-13``) and after it (this run).
``scripts/rebudget.py table`` writes it from the flat tables kept beside it.
Worst instance of each group in the functional mode (setup at the worse
corner, hold at the worse corner; ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Budget max, before / after
     - Flat max, before / after
     - Budget min, before / after
     - Flat min, before / after
   * - samples
     - 600 / 450
     - 394.4 / 379.4
     - 20 / 10
     - 23.6 / 24.3
   * - ring in
     - 600 / 400
     - 334.0 / 334.2
     - 20 / 10
     - 23.8 / 25.7
   * - tick and apply
     - 600 / 300
     - 222.1 / 228.9
     - 20 / 10
     - 23.9 / 23.7
   * - sample reset
     - 500 / 300
     - 208.0 / 210.7
     - 20 / 15
     - 25.5 / 26.5
   * - sample scan in
     - 600 / 600
     - no path
     - 20 / 30
     - 42.5 / 22.7
   * - ring out
     - 600 / 350
     - 287.2 / 305.3
     - 0 / -50
     - -36.1 / -42.2
   * - sample scan out
     - 600 / 600
     - no path
     - 0 / 60
     - 73.3 / 75.0
   * - configuration
     - 1500 / 1100
     - 1011.0 / 1159.0
     - 20 / 75
     - 87.0 / 52.0
   * - fabric reset
     - 1500 / 300
     - 241.5 / 255.8
     - 20 / 45
     - 56.9 / 38.3
   * - fabric scan in
     - 1500 / 1500
     - no path
     - 20 / 30
     - 43.6 / 37.8
   * - read data
     - 1500 / 750
     - 666.5 / 674.3
     - 0 / 10
     - 20.0 / 19.2
   * - fabric scan out
     - 1500 / 1500
     - no path
     - 0 / -10
     - 1.2 / -11.8

The rebudget mended what broke before: the ring outputs keep 7.8 ps over
their new hold budget (36 ps under the old one before), and the shift mode's
sample scan ports keep 52 and 73 ps under their new maximums (484 to 550 ps
over before). It broke 14 of the 768 rows, every one with its path still
met:

- configuration setup at SS in tiles 3 and 4: 1,159 ps against 1,100, with
  1,155 ps of slack;
- configuration hold at FF in tiles 0, 6 and 7 (52.0 to 54.9 ps against 75,
  and against 55 in the shift mode in tiles 0 and 6), fabric reset hold at FF
  in tiles 3 and 4 (38.3 and 42.2 against 45, in both modes), the fabric scan
  output of tile 7 at SS (-11.8 against -10);
- the sample scan input of tile 0 at FF: 22.7 ps against 30 (24.0 in the
  shift mode), with 12.0 and 10.2 ps of slack.

The raised minimums of the fabric side rested on delays of the earlier top
that its next build did not keep. Tile 0's worst configuration hold path at FF
now starts at an AHB slave register clocked at 262 ps, where the earlier worst
one started at 276, ends at a tile register clocked at 305 against 301, and
reaches the tile's input buffer 15 ps sooner after the clock-to-output; over
the group the outside delays fell by 20 to 46 ps,
more than the 10 ps guard of the rule. The top's tree rebalanced to the
tile's new insertion delays (``sample_clk`` 24 ps shorter, ``fabric_clk``
9 ps longer at SS), and nothing in the top's flow holds the tiles' budgets
as such: it repairs against the tiles' views, where these paths keep over
80 ps. The configuration's setup rose by 148 ps on paths
that keep over 1.1 ns of slack, which the top's repair leaves alone. The
budgets were not revised a second time; these rows stand as listed misses.
