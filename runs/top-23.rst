top-23: the top of release 1.4, laid out again
===============================================

Release 1.4 is the top's next full-layer version. It is laid out from
``rtl/``, which now holds change request CR-2 and the mends of the top's
settings across resets (run record "settings-reset") and of the status
mirror (run record "mirror-reset"), on the tile of release 1.0 and on the
outline, ports, pins and pin order of release 1.1. The flow is that of
release 1.2 (``top-21``) with two changes in its inputs: the shift
constraints of both levels, and flat timing's stricter rule.

Synthesis gives 5,580 cells (5,575 for release 1.3's patched RTL). The
routed top has 12,648 cells of its own, 504 of them spare and tie cells, and
the global route of the route stage ends with no overflow. The tile comes
out of its ECO stage unchanged under the new shift constraints (``tile-16``),
so its layout is that of release 1.0.

Shift constraints
-----------------

Both levels' shift constraints held ``scan_en`` at 1 on its port. OpenSTA
then passes no rising clock edge through a clock gate, so the registers
behind the gates went untimed in shift mode. The constant now sits on the
scan flops' SE pins, and ``scan_en`` is timed to the gates' test enables
within one shift period (``set_max_delay 10000 -from [get_ports scan_en]``,
in place of the crossing bound of 1,000 ps that the functional crossings
keep). On the tile this changed nothing to repair: its ECO stage passed the
database through, and sign-off's shift figures stayed at +282.6 ps setup and
+8.2 ps hold, now over 286 more timed endpoints (``tile-16``). At the top the
ECO stage's shift session found six endpoints under its margin against the
tiles' budget views, worst -108.1 ps, and repaired them. On the shakedown's
database the worst of them ran from the scan outputs of tiles 3 and 4 through
the spine's buffers to the ``scan_out`` ports, where the budget view gives
the tile 5,657 ps of its 10 ns::

   eco shift, before: setup SS, 6 endpoints under the 5 ps margin, worst -108.1 ps
   eco shift, after: setup SS, 0 endpoints under the 5 ps margin
   eco func, final: hold  FF, 0 endpoints under the 5 ps margin

The same six paths appear on the routed top of the shakedown run with
release 1.3's RTL, so they come from the constraints, not from the RTL:
with the tiles' measured views the final report gives them more than 4 ns
of slack. The flow's final report gives setup +63.9 ps at SS on
``sample_clk`` and hold +14.1 ps at FF in the functional mode, and hold
+14.1 ps at FF in shift mode.

Flat timing
-----------

Flat timing now fails on a negative worst setup or hold slack anywhere, in
either mode and corner, besides a failing boundary row, and it gives the
memories inside the tiles their 10% derate. On ``top-23`` every path meets:

.. list-table::
   :header-rows: 1

   * - Flat timing
     - ``top-22`` (release 1.3)
     - ``top-23``
   * - worst setup, SS
     - +39.3 ps (inside tile 0)
     - +39.3 ps (inside tile 1)
   * - worst hold, FF
     - +6.7 ps (inside tile 3)
     - +6.7 ps (inside tile 0)
   * - least row margin, functional
     - +10.2 ps
     - +19.6 ps
   * - least row margin, shift
     - +18.0 ps
     - +18.7 ps
   * - rows over their budget
     - 0
     - 0

``make flat-negative`` runs the functional mode with the memories' late
delays multiplied by six. It fails the run through the overall check alone::

   func  setup SS     worst slack   -409.8 ps, u_tile_0/u_weight_ram.u_regfile/rdata_out[13] to u_tile_0/u_mac.weight_i[13]$_DFF_P_/D
   func: 0 of the worst boundary paths fail
   func: 2 overall worst paths fail  (setup SS -409.8 ps, setup FF -384.2 ps)

Its first input slowed the memories by 60% and did not fail the run: the
worst setup stayed +39.3 ps, because the memories' paths keep more than
0.5 ns. A probe on the tile alone showed that the derate does act
(a weight memory path's slack fell from 666.5 to 557.5 ps at 1.6). At first
the memories' 10% derate was also set after the extra constraints, where it
replaced a broken input's derate; it now comes before them.

Sign-off
--------

The first whole run of ``dbf_top`` with ``--record`` passed 29 checks and
failed ``levels``: the tile's report (``tile-16``) was older than the top's
RTL change, which the tile's configuration also reads, since the tile is
tested through the top's bench. The tile was signed off again on the final
RTL (``tile-17``, SIGNOFF PASS, 28 checks, every figure equal to
``tile-16``), and the top's whole run with ``--record`` repeated: SIGNOFF
PASS, 30 checks, every figure equal to the first run
(``excerpts/dbf_top_signoff.txt``)::

   PASS  frozen       4 of 4 items passed, 43 s
   PASS  drc          3 of 3 items passed, 1584 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS dbf_top: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-21`` (release 1.2)
     - ``top-22`` (release 1.3)
     - ``top-23``
   * - setup, SS
     - +71.4 ps
     - +72.1 ps
     - +70.1 ps
   * - hold, FF
     - +13.6 ps
     - +13.6 ps
     - +12.6 ps
   * - shift setup, SS
     - +642.5 ps
     - +582.3 ps
     - +525.8 ps, every register timed
   * - clock insertion, skew, port skew at SS
     - 578, 55, 28 ps
     - 578, 55, 29 ps
     - 592, 52, 20 ps
   * - IR drop, VDD and VSS (estimate)
     - 1.48%, 1.37%
     - 1.48%, 1.37%
     - 1.48%, 1.37%
   * - power, workload (estimate)
     - 198.8 mW
     - 198.8 mW
     - 199.2 mW
   * - coverage, lines and branches with the extra benches
     - 99.8%, 99.8%
     - 99.8%, 99.8%
     - 99.8% (1,051 of 1,053), 99.8% (404 of 405)
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The mutants that survive are those of release 1.3, 23 in the tile's shadow
and 100 in the tile's MAC. The project's own checks pass on the new
layouts: the scan shift simulation (3 of 3 chains of the tile, 18 of 18 of
the top), the targets check, the scan exception proof and ``make
checks-negative``.

Not checked
-----------

The six shift paths that the ECO stage repaired were not compared with
flat timing one by one; flat timing's shift rows of the ``sample_scan_out``
group hold their budgets. DRC ran on the 310 windows that the command drew.
