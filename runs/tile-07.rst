tile-07: crossings and the IR drop beside the weight register file
===================================================================

``tile-07`` is ``tile-06`` with the buffers renamed, and gives the same
layout. Sign-off then read the final netlist: structure, equivalence with the
synthesized netlist and with the RTL, gate-level simulation, power and the
parasitics passed, and it failed on five checks::

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 291 crossings with no [[crossing]] entry: sample_reset_state (sample_clk)
           to u_config.u_sample_reset_sync.meta (fabric_clk), u_bank_control.current_bank (sample_clk) to
           u_config.u_current_bank_sync.meta (fabric_clk) ...
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 0.71071 % (at most 0.5), 4.97 mV at clock_u_weight_ram.u_regfile_rclk_buffer (55.998, 92.61)
   FAIL  sdc          19 of 21 items passed
   FAIL  bench        14 of 15 items passed
   ERROR record       0 of 1 items passed

Crossings
---------

The 291 crossings fall into three groups. Five status levels of the sample
domain (current bank, bank known, switch pending, live and the registered
sample reset) each reach the fabric domain through a two-stage synchronizer.
The committed settings (delay, enable, NCO phase and step) reach the sample
domain's shadow registers, the NCO and the count of written alignment words.
They change only in the apply handshake, while the sample side holds its
acknowledge, and are used only at the ``sync_apply`` tick at least a frame
later. The configuration now lists the first group as synchronizers, the
reset level as a reset crossing, and the committed set as static, each with
its reason. The check then passed, the static entry as not verified.

IR drop
-------

The drop was local. The two BUFx8 cells that drive the clock pins of the
weight register file stood beside the pins, in the top row, where the rails
end at the register file's keep-out and are fed from the M5 strap 5 um to the
west only. The rest of the tile stayed under 3 mV. The buffers now stand
beside the leaf buffer nearest to each pin, fed from the same net, and drive
the pin over the wire (``tile-08``). The worst point is then the register
file's own supply pin.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - Worst point
     - SRAM clock, ``sample_clk`` at SS (ps)
     - Setup WNS (ps)
     - Hold WNS, FF (ps)
   * - ``tile-07``
     - 0.71% (4.97 mV)
     - clock buffer of ``rclk``, (56.0, 92.6)
     - 273
     - +48.4
     - +4.5
   * - ``tile-08``
     - 0.42% (2.94 mV)
     - ``u_weight_ram.u_regfile``, (64.7, 80.9)
     - 278
     - +44.5
     - +8.0

The drop is that of static analysis with 24.2 mW for the tile, of which the
register file draws 4.9 mW by its Liberty and the configuration's 1 mW. It
is an estimate, since both SRAM models are typical only.

Left to the configuration and the bench
---------------------------------------

The sdc check asks the scan ports for 4 ns in the functional mode, from the
configuration's catch-all port entry. Those budgets can't be given on a 1 ns
clock, since ``scan_out`` is the output of a functional flop and sign-off
times the scan inputs in that mode too. The configuration needs an entry for
the scan ports in the functional mode, ahead of the catch-all, with the
functional budgets (0.6 ns for chains 0 and 1, 1.5 ns for chain 2). The
bench's pending row ``dbf_tile:bench:run/test=errors`` names a test that now
passes, and ``runs/signoff.csv`` has no row for the tile yet.

Sign-off of tile-08
-------------------

The whole sign-off of ``tile-08`` took 33 minutes and passed 26 checks,
crossings and ir among them. It failed only on the two items that the layout
can't mend::

   FAIL  sdc          19 of 21 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for dbf_tile: run once with --record, and commit it
   SIGNOFF FAIL dbf_tile (not signed off): 26 passed; failed: sdc, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``tile-07``
     - ``tile-08``
   * - setup slack, SS
     - +53.8 ps
     - +51.2 ps
   * - hold slack, FF
     - +7.6 ps
     - +8.0 ps
   * - ``sample_clk`` mean arrival, SS
     - 261 ps
     - 261 ps
   * - port registers from the mean, ``sample_clk`` at SS
     -
     - 10.6 ps (at most 50)
   * - IR drop
     - 0.71%
     - 0.42%
   * - power
     - 24.3 mW
     - 24.2 mW
   * - DRC, LVS, routing
     - pass
     - pass
   * - failed checks
     - crossings, ir, sdc, bench, record
     - sdc, record

The bench's pending row had been taken out by then. The project's scan shift
simulation passes on the routed netlist of ``tile-08`` through all three
chains.
