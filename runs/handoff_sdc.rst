handoff-sdc: stand-alone hand-off constraints of both levels
============================================================

The source SDC of each level sources the sign-off command's procedures and counts every
port budget from a reference register near the clock's mean arrival (``at_mean_arrival``),
so it can't be read on its own. The hand-off SDC of each level and mode is therefore
written by the place-and-route tool from the routed database, the clock tree marked as
built, the mode's source SDC and propagated clocks. Every port delay comes out with
``-reference_pin`` on the register that ``at_mean_arrival`` chose. The scripts drop the
slow library from ``set_driving_cell``, so that a session at FF finds its own buffer, and
replace the writer's first line, which names the tool and its build, with one that names
the writing script.

The check ran as part of ``make handoff`` on the layouts of ``tile-11`` and ``top-19``,
whose DEF files have these SHA-256 sums.

.. list-table::
   :header-rows: 1

   * - Level
     - ``6_final.def`` (SHA-256)
   * - tile (``tile-11``)
     - ``ff1b3727bfcb762e5930cd8e16b8f6af41d032c632082fd21dd0b21fd27af199``
   * - top (``top-19``)
     - ``5c335550ae6f53e91a8a17f36b609e03c6c336ae2334bd1377729681aa243295``

Check
-----

``scripts/check_handoff_sdc.py`` times each level and mode three times and prints worst
setup and hold slack, total negative slack, the worst slack of each path group
(``sample_clk``, ``fabric_clk``, ``path delay``) and the worst slack from the inputs and to
the outputs in each group, at SS and FF (17 figures a corner).

.. list-table::
   :header-rows: 1

   * - Column
     - Session
   * - flow
     - the place-and-route tool as in the final session: the routed database, the source
       SDC with the sign-off command's procedures, both corners
   * - clean
     - the place-and-route tool with no database, one session a corner: the kit's Liberty
       at that corner (and the tile's view at that corner for the top), the hand-off
       netlist (``read_verilog``, ``link_design``), the hand-off SPEF and the written SDC
   * - OpenSTA
     - the same inputs as the clean session, in OpenSTA

The clean column gates. The check exits 1 when one of its figures is more than 1 ps from
the flow, or when a figure of the flow or of the clean session can't be read. The OpenSTA
column is printed for information only, with one line per figure that differs by more
than 1 ps or is missing, and one line per known cause. It never fails the check.

``make handoff`` runs it after writing the four constraint files (``make
handoff-sdc-check`` alone). The four files took 13 s together and the whole check about
4 minutes on four threads.

Results
-------

``handoff-sdc-check`` passes. The clean session equals the flow in all 136 figures to the
printed 0.001 ps, and total negative slack is 0 in every session.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Corner
     - Setup WNS, flow / clean / OpenSTA (ps)
     - Hold WNS, flow / clean / OpenSTA (ps)
     - OpenSTA figures off or missing
   * - tile, func
     - SS
     - 39.102 / 39.102 / 39.311
     - 22.907 / 22.907 / 22.846
     - 3 of 17
   * - tile, func
     - FF
     - 272.023 / 272.023 / 288.812
     - 8.127 / 8.127 / 8.134
     - 4 of 17
   * - tile, shift
     - SS
     - 278.085 / 278.085 / 821.705
     - 14.444 / 14.444 / 37.094
     - 15 of 17
   * - tile, shift
     - FF
     - 657.778 / 657.778 / 915.378
     - 8.127 / 8.127 / 10.015
     - 15 of 17
   * - top, func
     - SS
     - 66.756 / 66.756 / 66.742
     - 49.483 / 49.483 / 49.460
     - 4 of 17
   * - top, func
     - FF
     - 241.159 / 241.159 / 241.162
     - 14.037 / 14.037 / 14.019
     - 4 of 17
   * - top, shift
     - SS
     - 507.182 / 507.182 / 507.026
     - 49.483 / 49.483 / 49.460
     - 10 of 17
   * - top, shift
     - FF
     - 766.869 / 766.869 / 767.044
     - 14.037 / 14.037 / 14.019
     - 10 of 17

Failure on a bad input
----------------------

One input delay of the written top SDC was raised from 550 to 570 ps (``ring_in_sum[31]``,
``-max``, the start of the top's worst input path), and the functional check was run on
that copy and then on the written file::

    SS     setup in sample_clk            66.756     46.756     46.742    -20.000 DIFFERS
    SS     setup sample_clk               66.756     46.756     46.742    -20.000 DIFFERS
    SS     setup worst                    66.756     46.756     46.742    -20.000 DIFFERS
    FF     setup in sample_clk           241.159    221.159    221.162    -20.000 DIFFERS
    FF     setup sample_clk              241.159    221.159    221.162    -20.000 DIFFERS
    FF     setup worst                   241.159    221.159    221.162    -20.000 DIFFERS
    dbf_top func: FAIL, 6 figures of the clean session missing or more than 1 ps from the flow

    dbf_top func: PASS, 0 figures of the clean session missing or more than 1 ps from the flow

The script exited 1 on the copy and 0 on the written file. A copy of the tile's SDC with
an unclosed bracket on its last line also exited 1, because neither clean session wrote
its figures (34 of 34 missing).

OpenSTA differences
-------------------

Every OpenSTA difference comes from how the two timers read the same file, because the
clean session reads the same file and matches. There are three causes.

Output delays with ``-reference_pin`` take the reference register's late arrival for setup
and its early arrival for hold in OpenSTA, without pessimism removal. The place-and-route
tool takes the early arrival for setup and the late one for hold and removes the common
path's pessimism. In the functional mode the ``sample_clk`` output rows of both levels and
the ``fabric_clk`` ones of the top differ, with 16.8 to 31.9 ps more slack in OpenSTA at the
tile and 21.3 to 78.6 ps at the top. At FF the tile's worst
setup path is an output, so its group and worst figures follow.

With ``scan_en`` at 1, OpenSTA disables the clock gates' unconditional CLK to GCLK arc and
keeps only the falling one, so registers behind a gate lose their rising clock. Ports
that refer to such a register drop out of the shift mode. On these layouts all eight port
figures a corner are missing at both levels. The group figures move with the lost paths
(tile ``path delay`` setup 278.085 against 821.705 ps at SS).

The place-and-route tool adds delay where several inputs of a cell switch together, which
OpenSTA does not model. This moves the tile's ``setup in sample_clk`` at SS from 185.614 to
193.504 ps, through the AO32x1 in front of the enable of
``u_banks.g_word[1].u_gate.u_icg``.

Not checked
-----------

The check compares worst slacks and totals, not every path. The clean session reads the
netlist and SPEF that the same tool wrote from the same database, so it checks the written
SDC and those files but not the timer itself. It links from Liberty alone, so fillers,
decaps and tap cells become empty boxes, which carry no timing. The tile's shift mode
reads the functional SPEF, as the make rule does. The TT corner was not checked.
