Top clock tree against the tile's insertion delay
=================================================

The first clock tree of the top (``top-07``) was built on the placed tile's
abstract. The trunk, the two levels of branches and the taps came out as the
floorplan describes, but the balancing of each tap could not start: the tile's
timing view, written from a tile without a clock tree, gives its
``sample_clk`` pin 985 fF, the whole unbuffered clock net of the tile.

::

    clock balance round 0: column 0 registers 770.3 ps, 1143.2 ps short

The tile buffer of each tap drove two such pins and reached them 1.1 ns after
the registers beside them. The view also gave the tile no insertion delay. The
tree was therefore built on the routed tile's views from then on, where the
pin is 3.8 fF and the insertion delay 256 ps at SS.

On those views (``top-08``) the tree builder built one tree below each
column's register buffer and one below each clock gate. The plain registers
and the registers behind gates were then far apart, because a gate stood at
the leaf level of its column's tree and its own tree came on top::

    sample_clk 0 direct                                  586 mean  643.7
    sample_clk 0 gated u_fifo.g_entry\[0\].u_gate.u_icg   52 mean  833.7
    sample_clk 0 gated u_apply_control.u_settings_gate    22 mean  729.7

The top's registers spread over 209 ps at SS, and hold repair after the tree
stopped at its buffer limit (2,315 buffers) with 64 endpoints still failing.
The clock gates of each column now hang from a buffer of their own at the tap,
beside the tile buffer and the register buffer, and the script puts delay
buffers in front of the tile buffer, the register buffer and each gate until
every branch is within half a buffer of the latest. A root buffer at the pin
replaced the undriven first stretch of the trunk, and the trunk moved to
BUFx16f on M6 and M7.

The same runs showed the tiles' scan ports failing setup in the functional
mode by up to 256 ps, from the west-edge scan pins to tiles 2 to 5. Those
paths only exist in the tiles' views, which keep the arcs of their scan ports
whatever ``scan_en`` holds. The functional constraints now take the scan ports
out of setup, with the reason written beside the exception. Their hold checks
stay, and the shift mode times them at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile views
     - Top registers, spread at SS (ps)
     - Tiles against their columns (ps)
     - Setup WNS (ps)
     - Hold WNS, FF (ps)
   * - top-07
     - placed tile
     - not balanced
     - +1,143
     -
     -
   * - top-08
     - routed tile
     - 209.0
     - -5 to +2
     - -255.6
     - -22.8
   * - (gate branches)
     - routed tile
     - 33.0
     - -27 to -4
     - -112.6
     - +10.0
   * - (scan ports out of setup, per-branch steps)
     - routed tile
     - 55.0
     - -12 to +5
     - +69.5
     - +11.6

Until the tile is frozen the delays of its view move the balance, so the
clock tree is built again whenever the tile's views change.
