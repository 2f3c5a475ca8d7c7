Ironbridge-DBF interface
========================

Tile ports
----------

Every signal pin of ``dbf_tile`` sits on its spine edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``sample_clk``
     - in
     - 1
     -
     - sample clock, 1.0 GHz
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 400 MHz
   * - ``sample_rst_n``
     - in
     - 1
     - ``sample_clk``
     - synchronous reset of the sample domain, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - ``fabric_clk``
     - synchronous reset of the fabric domain, active low
   * - ``sample_data``
     - in
     - 48
     - ``sample_clk``
     - four 12-bit IF samples, element ``e`` at bits 12e+11:12e
   * - ``sample_valid``
     - in
     - 1
     - ``sample_clk``
     - ``sample_data`` holds a word, every other cycle
   * - ``ring_in_sum``
     - in
     - 48
     - ``sample_clk``
     - partial sum ``{Q, I}``, 24 bits each
   * - ``ring_in_beam``
     - in
     - 3
     - ``sample_clk``
     - beam index
   * - ``ring_in_valid``
     - in
     - 1
     - ``sample_clk``
     - the word is a beam sample
   * - ``ring_in_frame``
     - in
     - 1
     - ``sample_clk``
     - frame start on beam 0, marker on beam 1, marker bank on beam 2
   * - ``ring_out_sum``, ``ring_out_beam``, ``ring_out_valid``, ``ring_out_frame``
     - out
     - 48, 3, 1, 1
     - ``sample_clk``
     - the ring word four cycles later, with the contribution added
   * - ``cfg_sel``
     - in
     - 1
     - ``fabric_clk``
     - access in this cycle
   * - ``cfg_write``
     - in
     - 1
     - ``fabric_clk``
     - the access is a write
   * - ``cfg_addr``
     - in
     - 7
     - ``fabric_clk``
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``fabric_clk``
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - ``fabric_clk``
     - read data, registered, in the cycle after the access
   * - ``sync_tick``
     - in
     - 1
     - ``sample_clk``
     - frame tick, one cycle
   * - ``sync_apply``
     - in
     - 1
     - ``sample_clk``
     - load the shadow registers at this tick
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3, 3
     - chains 0 and 1 ``sample_clk``, chain 2 ``fabric_clk``
     - scan chains

Tile registers
--------------

``cfg_addr`` is a word address. A read of an unlisted address or of a
write-only word returns zero. A write to a read-only or unlisted word is
ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CONTROL``
     - staged
     - 0
     - bit 0 ``enable``
   * - 0x01
     - ``NCO_STEP``
     - staged
     - 0
     - 31:0 phase step for each valid word
   * - 0x02
     - ``NCO_PHASE``
     - staged
     - 0
     - 31:0 phase loaded at each apply
   * - 0x03
     - ``DELAY``
     - staged
     - 0
     - 7:0 alignment delay in words
   * - 0x04
     - ``STATUS``
     - read, bit 1 write 1 to clear
     - see fields
     - bit 0 ``sample_reset`` (the sample domain is in reset), bit 1
       ``write_dropped`` (sticky), bit 2 ``bank`` (current bank), bit 3
       ``bank_known``, bit 4 ``switch_pending``, bit 5 ``live`` (the last
       frame got contributions)
   * - 0x3F
     - ``COMMIT``
     - write, top only
     -
     - copies the staged registers into the committed set; the top writes it
       in all tiles at once, and the AHB slave answers a host access to it
       with ERROR
   * - 0x40 to 0x7F
     - ``WEIGHT``
     - write only
     - none
     - ``{Q[15:0], I[15:0]}`` of the weight at ``{bank, beam[2:0], element[1:0]}``
       = address bits 5:0

Status bits other than ``write_dropped`` come from the sample domain through
synchronizers and lag it by up to three fabric cycles.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``sample_clk``, ``fabric_clk``
     - in
     - 1, 1
     - clocks
   * - ``sample_rst_n``, ``fabric_rst_n``
     - in
     - 1, 1
     - raw resets, active low, asynchronous to their clocks
   * - ``sample_data``, ``sample_valid``
     - in
     - 384, 8
     - tile ``t`` at bits 48t+47:48t and bit t
   * - ``ring_in_sum``, ``ring_in_beam``, ``ring_in_valid``, ``ring_in_frame``
     - in
     - 48, 3, 1, 1
     - ring ingress from the upstream chip
   * - ``ring_out_sum``, ``ring_out_beam``, ``ring_out_valid``, ``ring_out_frame``
     - out
     - 48, 3, 1, 1
     - ring egress to the downstream chip, registered
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 16, 2, 1, 3, 3, 4, 32, 1
     - AHB-Lite slave inputs on ``fabric_clk``
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 18, 18
     - chains 0 to 15 the tiles' sample chains (tile ``t``: 2t and 2t+1),
       chain 16 the tiles' fabric chains and the top's fabric flops, chain 17
       the top's sample flops

Global registers
----------------

Byte addresses from 0x0000. Tile ``t`` answers at 0x1000 + 0x200 t, word
address ``(haddr - base) >> 2``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - read
     - 0x0DBF0001
     - design identifier
   * - 0x004
     - ``CONTROL``
     - staged
     - 0
     - bit 0 ``chain_head``, bits 12:8 ``tick_phase``
   * - 0x008
     - ``PULSE_FRAMES``
     - staged
     - 0
     - 15:0 frames per pulse, 0 counts as 1
   * - 0x00C
     - ``BANK_ARM``
     - read, write
     - 0
     - bit 0 the bank that the chain head's next marker names
   * - 0x010
     - ``APPLY``
     - write bit 0, read
     - 0
     - write 1: commit and apply; read bit 0 ``busy``
   * - 0x014
     - ``STATUS``
     - read, sticky bits write 1 to clear
     - see fields
     - bit 0 ``fifo_overflow``, bit 1 ``fifo_underflow``, bit 2
       ``apply_dropped`` (sticky), bit 3 ``sample_reset`` (live), bit 4
       ``locked`` (the tick follows ingress)
   * - 0x018
     - ``FRAME_COUNT``
     - read
     - 0
     - frames released since the sample reset, mirrored
   * - 0x01C
     - ``PULSE_COUNT``
     - read
     - 0
     - markers released since the sample reset, mirrored
