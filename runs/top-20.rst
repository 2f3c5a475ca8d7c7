top-20: change request CR-1 as an ECO on the released top
=========================================================

Release 1.1 takes change request CR-1 as a functional ECO on the routed top of
release 1.0. The start is the released database, rebuilt in the same build by
the 1.0 flow from the committed files. Its DEF has the SHA-256 of the release
record (``5c335550ae6f53e91a8a``, run record "release-1.0"), and so do the
tile's DEF, GDS and netlist. The RTL change is the patch ``eco/cr1/rtl.patch``,
which make applies to a copy of ``rtl/``.

Flow
----

#. Synthesis of the patched RTL with the top's script and constraints: 5,540
   cells against 5,617 for release 1.0, with the same 2,460 register names.
#. The patch (``flow/top/eco_patch.py``). Every input of a register, clock
   gate, macro and output port is a sink, 3,821 in all, and the scan outputs
   are left out. Each sink's fan-in cone in the new netlist is compared with
   the routed netlist's over the same named leaves, first by random
   simulation (4,096 vectors) and then by an SMT solver on the cones'
   exclusive or. 27 sinks change: the state, ready, response, configuration
   bus, index and word registers of the AHB slave, and the apply state,
   commit-valid flag and committed-set clock gate of the global registers.
   The other 3,794 were proved alike.
#. The patched database (``flow/top/eco_functional.tcl``). The new cones'
   105 cells come in with an ``eco_cr1_`` prefix, the changed pins are
   reconnected, and the 63 old cells that then drive nothing go. The new
   cells start at the mean of the cells they connect to and are legalised
   with every start cell locked. Slew and load are repaired on the placed
   patch (5 buffers, 8 resized new cells). Only the 194 touched nets lose
   their wires and are routed again, globally and then in detail.
#. The released timing ECO and final stages, unchanged, on the patched
   database, followed by the views, the hand-off constraints, flat timing and
   the project's checks.

Two trials failed before this flow:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Change that followed
   * - cones compared by random simulation alone
     - the sign-off equivalence check failed on ``u_ahb_slave.state[3]``,
       whose next state differs only for a tile transfer in the cycle before a
       commit, which no random vector met
     - an SMT solver decides every sink that simulation cannot tell apart
   * - slew repair of the patch with a 10% margin
     - two nets of the new cones, about 100 um long, broke the slew limit by
       up to 29 ps after routing; the routed repair then resized 526 cells and
       buffered 706 nets across the top (837 cells added in all)
     - the patch keeps 30% of the slew limit and 20% of the load limit in hand

An earlier order of the new state codes, ahead of the error states, moved the
error states' codes, and the index and word registers changed with them. The
new codes now follow the old ones.

Timing ECO
----------

In its functional session the timing ECO found two ``fabric_rst_n`` endpoints
at +0.8 ps against its 5 ps setup margin in the budget view. In release 1.0
they had ended at +1.0 ps. It took two hold buffers off them, and the check
session found nothing under either margin. The shift session found nothing to
repair::

   eco func, before: setup SS, 2 endpoints under the 5 ps margin, worst 0.8 ps
   eco func: 2 hold buffers on missing setup paths come out
   eco func, after: setup SS, 0 endpoints under the 5 ps margin
   eco shift: nothing to repair, the database passes through unchanged

Flow reports of the final database, functional mode, extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-19`` (release 1.0)
     - ``top-20``
   * - ``sample_clk`` setup WNS at SS
     - +66.8 ps
     - +66.8 ps
   * - ``fabric_clk`` setup WNS at SS
     - +525.8 ps
     - +359.3 ps (``ahb_haddr[8]`` to ``u_ahb_slave.state[3]``)
   * - hold WNS at FF
     - +14.0 ps
     - +13.8 ps
   * - cells of the top
     - 11,798
     - 11,843
   * - cell area
     - 1,708.3 um2
     - 1,712.0 um2
   * - router violations
     - 0
     - 0

Global route
------------

The incremental global route reports no overflow of its own. A full global
route of the patched placement with the flow's settings, run on a copy after
the database is written, leaves 16 tracks on 16 gcell edges over the 25%
reserve and none over full capacity, against 21 on 21 for ``top-19``. The
open item on the top's global route (``top-route-overflow``) stands.

Frozen figures
--------------

The sign-off command's ``frozen`` check compares the final layout with the
released DEF. Ports, pins, pin order, outline, clock tree and placement are
kept, and the placement exceptions are the 65 start cells that the ECO took
out, listed in ``signoff/dbf_top_eco.frozen.toml`` (written by make from the
two layouts):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 110 (105 of the new cones, 5 slew buffers)
   * - cells removed
     - 65 (63 of the old cones, 2 hold buffers)
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets rerouted
     - 280
   * - flops added
     - 0

Sign-off
--------

The tile ran whole on its unchanged layout first (``tile-13``: SIGNOFF PASS,
28 checks, every figure equal to ``tile-12``), since the top's ``levels``,
power and drop checks read its report. The top's configuration
``dbf_top_eco`` then ran whole with ``--record`` at ``-j 12`` in 43 minutes,
DRC being 2,573 s of it (``excerpts/dbf_top_eco_signoff.txt``)::

   PASS  equiv        6 of 6 items passed, 94 s
   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed, 95 s
   PASS  mutants      2 of 2 items passed, 728 s
   PASS  drc          3 of 3 items passed, 2573 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS dbf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-19`` (release 1.0)
     - ``top-20`` (release 1.1)
   * - setup slack at SS, functional
     - +77.2 ps
     - +77.9 ps
   * - hold slack at FF
     - +13.3 ps
     - +13.0 ps
   * - setup slack at SS, shift
     - +515.5 ps
     - +514.7 ps
   * - clock insertion at SS, skew, port skew
     - 578, 38, 22 ps
     - 579, 38, 22 ps
   * - static drop, VDD and VSS (estimate)
     - 1.48%, 1.37%
     - 1.48%, 1.37%
   * - power on the workload (estimate)
     - 199.1 mW
     - 199.1 mW
   * - cells at synthesis
     - 5,617
     - 5,540
   * - mutants caught, all and control
     - 27 of 30, 16 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.8%, 99.2%
     - 99.8%, 99.8% (98.6% and 98.8% without ``apply_traffic``)

The mutant figures of ``top-19`` are those of its own run, with the ten runs
of release 1.0; ``top-20`` has the twelve runs of release 1.1 and
``apply_traffic`` as an extra bench. Power, drop and timing through the SRAMs
rest on their typical-only views and are estimates.

Flat timing of ``top-20`` meets every path in both modes (setup +39.3 ps at
SS, hold +6.7 ps at FF, both inside tile 0). 702 of the 704 timed rows of
the per-port table hold their budget, with +12.6 ps the least margin. The two
shift rows of the fabric chain's input into ``u_tile_0`` miss by 359.7 and
180.5 ps, as on ``top-19`` (run record "flat-shift"). The hand-off
constraints of both levels gave the flow's slacks in a clean session, with
no figure more than 1 ps away.

Not run on this layout: DRC on the windows that the command did not draw
(1,240 of 1,550), and a run with ``--release``.
