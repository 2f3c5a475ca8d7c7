tile-10: the tile hardened again on the revised port budgets
============================================================

The port budgets of both constraint sets were revised once from the flat
timing of the eight placed tiles of ``top-13`` (tile constraints document,
"Rebudget from flat timing"), and the tile was hardened again from synthesis
to GDS and views on them, with the flow unchanged. The run took 85 seconds
to the views on six threads. Synthesis gave 26,041 cells (26,039 by the
sign-off command's count) against 26,361 before: the sample ports' paths
gained up to 200 ps of their period and were mapped smaller.

The whole sign-off run was made with ``--record``, which rewrote the tile's
rows of ``signoff.csv``; it took 33 minutes on four threads:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 160 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=26039 cell_area_um2=5335.9 power_mw=24.126 period_ns=1
            setup_slack_ns=0.050559 hold_slack_ns=0.008164
   SIGNOFF PASS dbf_tile: 27 passed

The whole report is kept in ``excerpts/dbf_tile_signoff.txt``. Power, the IR
drop and the paths through the SRAMs rest on typical-only SRAM views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-09``
     - ``tile-10``
   * - setup slack at SS, functional (ps)
     - +51.2
     - +50.6
   * - hold slack at FF (ps)
     - +8.0
     - +8.2
   * - setup / hold slack in the shift mode (ps)
     - +379.6 / +8.0
     - +282.6 / +8.2
   * - ``sample_clk`` insertion at SS (ps)
     - 261
     - 237
   * - clock skew / port skew (ps)
     - 22 / not recorded
     - 33 / 16
   * - cells at synthesis / placed
     - 26,359 / 32,227
     - 26,039 / 32,063
   * - standard-cell area (um\ :sup:`2`)
     - 5,374.8
     - 5,335.9
   * - utilization
     - 51.8%
     - 51.5%
   * - power, workload (mW)
     - 24.2
     - 24.1
   * - static IR drop (% of VDD)
     - 0.42
     - 0.42
   * - DRC / LVS
     - pass / pass
     - pass / pass

The flow's own report, before sign-off, read +39.1 ps of setup on the worst
path (the half-band's even tap), against sign-off's +50.6 ps: the flow's
extraction is the more pessimistic of the two here. The ring outputs now
meet their hold budget of 50 ps past the tile's mean arrival. The worst setup
path of the shift mode, +282.6 ps (+379.6 before), is a crossing from the
committed phase (``u_config.commit_phase``, fabric side) into the NCO, which
keeps its 1 ns bound in that mode too.
