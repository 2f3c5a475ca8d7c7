First sign-off of the top
=========================

The first whole sign-off run of the top (``top-12``) took the routed top of
``top-11`` with the routed tile's views and layout. It ran for 96 minutes,
79 of them in the DRC deck on 310 of the die's 1,550 windows. Placement,
macros, the grid, routing, DRC, LVS, equivalence with the synthesized netlist
and with the RTL, timing in both modes at every corner, the clocks, the
constraints and the exceptions passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
            note: 256379 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    SIGNOFF FAIL dbf_top (not signed off): 22 passed; failed: gatesim, structure,
      crossings, power, ir, electrical, levels, record

Three failures were the top's own and are mended:

* ``structure``: eight AHB-Lite inputs are read by nothing (``ahb_hburst``,
  ``ahb_hprot``, ``ahb_htrans[0]``). The slave takes single word accesses and
  treats SEQ as NONSEQ, which AHB-Lite allows, so they are listed as allowed
  with that reason.
* ``crossings``: 116 crossings had no entry. They are the apply handshake and
  mirror toggles (synchronizers), the two reset states (reset), the committed
  settings and the mirror's snapshot (qualified), each now listed with its
  scheme and reason. Sixteen more came from the scan inputs, which the
  functional constraints had put out of setup with a false path from the
  ports. That made them asynchronous inputs. The exception now runs through
  the tiles' scan pins instead.
* ``electrical``: 79 pins over the slew limit at SS, all inputs of the first
  level of the ``scan_en`` tree::

      fail slew/func/SS: 79 pins over; worst scan_enable_0_107/A 0.5385 ns (at most 0.32)

  The level above drove 24 buffers each with BUFx4 cells, along up to a fifth
  of the spine. The upper levels now use BUFx12f with at most 8 loads. A
  design repair at the global route would also have mended it, but it
  buffered 5,385 nets against crosstalk and cost 28 ps of setup, so it is not
  used.

Four failures lie outside the top's layout:

* ``power``, ``ir`` and ``levels`` need the tile's own sign-off report at the
  path that the configuration names, ``build/signoff/dbf_tile/report.json``::

      error run: macro.report: there is no file build/signoff/dbf_tile/report.json

* ``gatesim`` fails in every test from the random starts and from all ones,
  at the first clock edge, on assertions of the tile's RTL, which the top's
  bench simulates as RTL::

      [1000] %Error: dbf_mac.sv:140: Assertion failed in dbf_tb.dut.u_u_tile_2.u_mac: 'assert' failed.
      %Error: dbf_contrib_banks.sv:59: Assertion failed in dbf_tb.dut.u_u_tile_6.u_banks: 'assert' failed.

  The assertions wait for ``reset_seen``, which the RTL sets to 0 in its
  declaration. A start from all ones or from a random state sets it too, so
  the assertions run before the first reset.

``record`` has no row for the top in the project's table of sign-off figures
until a run is recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack
     - 57.0 ps
   * - hold slack
     - 11.9 ps
   * - cell area
     - 1,657.7 um\ :sup:`2`
   * - die area
     - 150,120 um\ :sup:`2`
   * - wire length
     - 323,360 um
   * - synthesized cells
     - 5,617
