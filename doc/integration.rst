Ironbridge-DBF integration notes
================================

Ironbridge-DBF is one block of the subarray beamformer chip. It takes the
converter-interface block's sample words for 32 elements, adds their weighted
contributions to the partial beam sums that arrive on the ring from the
upstream chip, and passes the sums on to the downstream chip. A host programs
it over AHB-Lite.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Connects to
     - Notes
   * - ``sample_data``, ``sample_valid``
     - converter-interface block
     - 400 ps input delay budget; a valid word every other cycle for each tile
   * - ``ring_in_*``
     - link layer from the upstream chip
     - 550 ps input delay budget; frames of eight valid beam words
   * - ``ring_out_*``
     - link layer to the downstream chip
     - registered; 500 ps output delay budget
   * - ``ahb_*``
     - host AHB-Lite interconnect
     - 1.1 ns input and output delay budget; 32-bit accesses only
   * - ``sample_clk``, ``fabric_clk``
     - clock generation
     - 1.0 GHz and 400 MHz, asynchronous to each other
   * - ``sample_rst_n``, ``fabric_rst_n``
     - reset control
     - asynchronous, active low; each is synchronized inside; the clock must
       run for at least eight cycles of reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - test controller
     - 18 chains, shifted at 100 MHz with both clocks at 10 ns

The link layer must carry every valid ring word with its ``frame`` bit. Bank
markers travel in the ``frame`` bits of the beam 1 and beam 2 words, so a link
that drops invalid words still carries them.

Bring-up sequence
-----------------

1. Release both resets with the clocks running.
2. Write the weights of both banks into every tile (word addresses 0x40 to
   0x7F). Until the first marker after a sample reset no bank is in use, so
   the port accepts writes to either bank.
3. Write each tile's NCO step and phase and its alignment delay from the
   delay table in the interface description, set ``CONTROL.enable``, and set
   the global ``CONTROL`` (chain-head mode on the first chip of the chain, and
   the tick phase) and ``PULSE_FRAMES``.
4. Write 1 to ``APPLY``, and poll ``APPLY.busy`` until it clears.
5. On the chain head, write ``BANK_ARM``. Markers then follow at every pulse.

To switch beams, write the new weights into the bank not in use, then arm that
bank on the chain head. Every tile of every chip switches on the same frame,
three frames after the marker.

Reset of one domain
-------------------

A sample reset alone stops the ring output (zero words) and the tiles' sample
path. The fabric side keeps its registers, and the top applies the committed
settings by itself with the first tick after the reset. The tile contributes
again after the start-up period of the interface description.

A fabric reset alone clears the host-visible registers and the committed set,
but the sample path keeps running on the settings it had. Automatic applies
stop until the host's next apply, and weight writes are dropped for the first
four fabric cycles after the reset. The host must program the registers again
before its next apply.

Hand-off views
--------------

``make handoff`` rebuilds both levels and collects their views in
``build/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - ``dbf_tile``
     - ``dbf_top``
   * - layout
     - GDS of the routed tile (the SRAM models stay empty cells, since the kit
       ships no layout for them)
     - GDS with the eight tiles merged in
   * - abstract
     - LEF of the routed tile
     - LEF of the routed top
   * - timing
     - Liberty at SS, TT and FF
     - Liberty at SS, TT and FF
   * - netlist and parasitics
     - final netlist and SPEF
     - final netlist and SPEF (the tiles as instances)
   * - constraints
     - functional and shift SDC
     - functional and shift SDC

Each Liberty view is written in a session of its own, with one corner loaded,
from the routed database and its extracted parasitics, and from a copy of the
functional constraints without the driving cells, so that an arc starts at
the pin. The top's views time the tiles by the tiles' own views at the same
corner. The writer leaves out exceptions given with ``-through`` or ``-to``,
so the top's views keep setup arcs through the tiles' scan pins that its
functional constraints take off: they are tighter than the constraints there,
never looser. Paths through the SRAMs rest on their typical-only views, so
those arcs are estimates at SS and FF.
