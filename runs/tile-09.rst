tile-09: first whole sign-off pass of the tile
==============================================

The routed tile of ``tile-08`` failed the sign-off command's ``sdc`` check on
the scan ports in functional mode, which fell to the catch-all budget of 4 ns.
The tile's configuration now budgets ``scan_in`` and ``scan_out`` of chains 0
and 1 at 0.6 ns and those of chain 2 at 1.5 ns in functional mode, the same
figures as the constraint set. The run was made with ``--record``, which
wrote the tile's rows of ``signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=26359 cell_area_um2=5374.8 power_mw=24.235 period_ns=1
            setup_slack_ns=0.051185 hold_slack_ns=0.008003
   SIGNOFF PASS dbf_tile: 27 passed

The whole report is kept in ``excerpts/dbf_tile_signoff.txt``. Power, the IR
drop (0.42% against the tile's 0.5% share) and the paths through the SRAMs
rest on typical-only SRAM views and are estimates. The run took 34 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - sdc
     - Setup SS (ps)
     - Hold FF (ps)
     - Verdict
   * - ``tile-08``
     - failed (scan ports in functional mode)
     - +51.2
     - +8.0
     - FAIL
   * - ``tile-09``
     - passed
     - +51.2
     - +8.0
     - PASS
