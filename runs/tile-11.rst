tile-11: the ECO stage on the routed tile, and sign-off on the die-area goal
===========================================================================

The tile flow gained an ECO stage (``make tile-eco``, ``flow/tile/eco.tcl``).
Routing now ends at the filled ``5_route`` database. The ECO reads it in one
session a mode, extracts, and counts what the sign-off constraints still
miss: setup at SS, hold at SS and FF, slew and load. It repairs only where
something misses, and a last session counts the functional mode again. On
the layout of ``tile-10`` nothing misses at a margin of 0 ps::

   eco func, before: setup SS, 0 endpoints under the 0 ps margin
   eco func, before: hold  FF, 0 endpoints under the 0 ps margin
   eco func: nothing to repair, the database passes through unchanged
   eco shift, before: setup SS, 0 endpoints under the 0 ps margin
   eco shift: nothing to repair, the database passes through unchanged
   eco func, final: setup SS, 0 endpoints under the 0 ps margin

The final DEF and netlist that the stage writes are bit-identical to those
of ``tile-10`` (the same checksums), so the tile's views, and the budget
views that the top derives from them, did not move.

Sign-off
--------

The locked limits gained a goal on the die area at the frozen outline
(14,700 um\ :sup:`2`; the die is 151.20 x 97.20 um, 14,696.6 um\ :sup:`2`).
The whole sign-off run on this layout, with ``--record``, took 36 minutes on
four threads and passed every check; its figures equal those of ``tile-10``,
so ``signoff.csv`` did not change. The report is
``excerpts/dbf_tile_signoff.txt``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 160 windows; --seed draws others
   PASS  goals        1 of 1 items passed
   figures: synth_cells=26039 die_area_um2=14697 cell_area_um2=5335.9 power_mw=24.126
            setup_slack_ns=0.050559 hold_slack_ns=0.008164
   SIGNOFF PASS dbf_tile: 28 passed

Power, the IR drop and the paths through the SRAMs rest on typical-only SRAM
views and are estimates. The DRC deck ran on the windows that the command
drew, not on the whole die.

GDS without time stamps (``tile-12``)
-------------------------------------

The GDS was streamed again after this run, and the top's first whole run on
``top-19`` then failed its levels check: the new file differed from the one
judged here only in its header's time stamps. The GDS is now streamed
without them, and the same layout gives the same bytes. The whole sign-off
run on that GDS (``tile-12``, with ``--record``) took 17 minutes on twelve
threads and passed every check with the same figures; its report is
``excerpts/dbf_tile_signoff.txt``. A run with ``--release`` on the GDS
before this change (``excerpts/dbf_tile_release.txt``) passed too,
29 checks with the record check among them.
