Flow checks on bad inputs
=========================

Each check of the placement step and of the floorplan script was run once on
an input broken on purpose, from the placed tile of ``tile-04``, and failed
with exit 1. The good inputs pass with 0 failures (flow checks) and 16 of 16
items (floorplan script).

Flow checks
-----------

A copy of the functional constraints whose output delays name
``ring_out_sums*`` in place of ``ring_out_*`` failed on the name that matches
nothing and on the endpoints left open by it::

   FAIL constraints: [WARNING STA-0366] port 'ring_out_sums*' not found.
   FAIL timing setup: Warning: There are 53 unconstrained endpoints.
   FAIL timing setup:   ring_out_beam[0]
   21 failures

A copy of the placed database with the weight register file moved onto the
alignment SRAM, and the VDD pin of one flop disconnected, failed on both::

   FAIL macros u_align.u_ram.u_ram and u_weight_ram.u_regfile overlap
   FAIL placement: DPL-0033
   FAIL supply pin capture_apply$_SDFF_PP0_/VDD is unconnected
   FAIL grid VDD: PSM-0069
   4 failures

The shift-mode constraints pass the same checks with 0 failures.

Floorplan script
----------------

``tests/cases/floorplan_bad_def.py`` writes a copy of the placed DEF in which
the alignment SRAM is not mirrored, ``ring_in_sum[0]`` stands on the north
edge on M4, and the placement blockages are gone. The script found all three::

   FAIL u_align.u_ram.u_ram orientation N, FN expected
   FAIL u_align.u_ram.u_ram keep-out of 4.0 x 2.0 um
   FAIL u_weight_ram.u_regfile keep-out of 4.0 x 2.0 um
   FAIL pins off the south edge: 1 ring_in_sum[0]
   FAIL pins on other layers than M3/M5 (signals) and M6 (supplies): 1 ring_in_sum[0]
   11 checks passed, 5 failed

Not yet tried on a bad input: the scan chain count, which needs stitched
chains, and a wire above M6, which needs a routed DEF.

GDS merge
---------

``flow/tile/gds.py`` stops when a cell of the routed tile has no layout in
the libraries that it merges, other than the SRAM models, which the kit ships
without one. Given the RVT library alone, on the routed tile of ``tile-08``,
it failed with exit 1::

   cell fakeram_256x128 has no layout and stays empty
   cell fakeregfile_64x64 has no layout and stays empty
   no layout for 69 cells: AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L ...

Rebudget script
---------------

``scripts/rebudget.py check`` compares the tile's constraint sets with the
budgets that its rule gives from the flat timing tables before the rebudget.
With the functional maximum of the sample ports set back to 600 ps in a copy
of the constraints it failed with exit 1::

   rebudget: func samples max is 600 in the constraints, the rule gives 450
   rebudget: 1 of 48 budgets differ from the rule

Given a functional table cut after its first 99 rows, ``propose`` stopped
with exit 1 on the first missing row
(``no row for sample_scan_in setup SS u_tile_0``). The committed constraints
give 0 of 48 differences. The ``table`` command exits 1 when a row after the
rebudget misses its budget or its slack, which it does on the tables of
``top-16`` (14 rows; see ``top-16.rst``), and exits 0 on those of ``top-19``.

Scan exception proof
--------------------

``tests/cases/scan_exception_bad.py`` writes two broken copies of the final
netlists of ``tile-10`` and ``top-16``: in the top, the D pin of the first
register takes the net of ``u_tile_0``'s scan output; in the tile, the SE pin
of the flop at ``scan_in[0]`` takes that flop's D net. ``make checks-negative``
runs ``scripts/check_scan_exception.py`` on each, and each failed with exit 1::

   FAIL top: a tile's scan output reaches \g_tile_feed[0].u_fabric_reset_pipe.stage[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   FAIL top: u_tile_0 scan_out[2] reaches 2 scan input(s) or scan_out port(s) and nothing else
   FAIL tile: SE of the 3 flop(s) behind the scan inputs comes from scan_en (not: ['\\u_ring.port_sum[16]$_DFF_P_'])

The good netlists pass 46 of 46 items.
