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

Spine-edge pin order
--------------------

Every signal pin of the tile sits on its spine edge, on M3 and M5, in this
order from west to east in the tile's own frame. The tiles of the lower row
are mirrored about the x axis, which keeps the order from west to east.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
     - Count
   * - ring in
     - ``ring_in_sum[0]`` to ``[47]``, ``ring_in_beam[0]`` to ``[2]``,
       ``ring_in_valid``, ``ring_in_frame``
     - 53
   * - ring out
     - ``ring_out_sum[0]`` to ``[47]``, ``ring_out_beam[0]`` to ``[2]``,
       ``ring_out_valid``, ``ring_out_frame``
     - 53
   * - configuration
     - ``cfg_sel``, ``cfg_write``, ``cfg_addr[0]`` to ``[6]``,
       ``cfg_wdata[0]`` to ``[31]``, ``cfg_rdata[0]`` to ``[31]``, with
       ``sample_clk`` and ``fabric_clk`` between ``cfg_wdata[3]`` and
       ``cfg_wdata[4]``
     - 73 + 2
   * - resets, tick and scan
     - ``sample_rst_n``, ``fabric_rst_n``, ``sync_tick``, ``sync_apply``,
       ``scan_en``, ``scan_in[0]`` to ``[2]``, ``scan_out[0]`` to ``[2]``
     - 11
   * - samples, in the converter-interface block's bit order
     - ``sample_data[0]`` to ``[47]`` (element ``e`` at bits 12e to
       12e+11, element 0 first), then ``sample_valid``
     - 49

Tile registers
--------------

``cfg_addr`` is a word address. A read of an unlisted address or of a
write-only word returns zero. A write to a read-only or unlisted word is
ignored. Bits that a register's fields do not list read as zero, and writes to
them are ignored.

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
address ``(haddr - base) >> 2``. Bits that a register's fields do not list
read as zero, and writes to them are ignored.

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
     - 0x0DBF0002
     - design identifier, 0x0DBF0001 before release 1.3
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
       ``locked`` (the tick follows ingress), bit 5 ``bus_error`` (sticky, set
       by every ERROR response)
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

In ``FRAME_COUNT`` a frame counts when its beam 0 word is released, and in
``PULSE_COUNT`` a marker, together with its automatic apply, when its beam 1
word is released, also in a partial frame.

``STATUS`` bits 0, 1 and 4, ``FRAME_COUNT`` and ``PULSE_COUNT`` are copied
from the sample domain and show it as it was from 24 sample cycles before to
12 after the read's address phase. A fabric reset leaves the copies of
``locked`` and the counts as they are, so after it reads return the values
copied before the reset until the first copy after it. A FIFO error that comes
during a fabric reset, or before the fabric logic has been out of reset for 2
fabric cycles and 3 sample cycles, may be lost, and a later one sets its bit.
``locked`` rises when the ingress frame start that places the tick is taken,
and falls with a FIFO error or a sample reset. ``APPLY.busy`` reads clear at
most 3 fabric cycles after the tick at which its apply lands.

Addresses 0x020 to 0xFFF, and every address above the last tile, are
unmapped and answer with ERROR. So do a size other than a word, an unaligned
address and a host access to a tile's ``COMMIT`` word. Every ERROR response
sets ``STATUS.bus_error``, which the fabric reset clears and a sample reset
leaves as it is.

Alignment delay for each tile position
--------------------------------------

Both the alignment write and the ring frames are timed from the tick, so the
delay that aligns the tiles does not depend on the tick phase. With the tick
of frame ``m`` in cycle ``t``, tile ``k`` sees the frame start at its
``ring_in`` in cycle ``t + FRAME_AT_TILE0 + 5k`` and reads one cycle later, in
cycle ``t + FRAME_AT_TILE0 + 1 + 5k``. The word of the window that starts at
tick ``n`` is written in cycle ``ALIGN_WRITE_CYCLE`` after tick ``n + 2``. With
``FRAME_AT_TILE0`` = 3 and ``ALIGN_WRITE_CYCLE`` = 19, the reads of tiles 0 to 2
come before that cycle of the frame, the read of tile 3 falls in it and goes
first, and the reads of tiles 4 to 7 come after it:

.. list-table::
   :header-rows: 1

   * - Tile ``k``
     - Read, cycles after the tick
     - Newest word at the read of frame ``m``
     - Window added to frame ``m`` at delay ``d``
     - Delay that aligns the tiles
   * - 0, 1, 2, 3
     - 4, 9, 14, 19
     - window of tick ``m - 3``
     - ``m - 4 - d``
     - ``D``
   * - 4, 5, 6, 7
     - 24, 29, 34, 39
     - window of tick ``m - 2``
     - ``m - 3 - d``
     - ``D + 1``

The window added to frame ``m`` is the one read at the start of frame
``m - 1``. Programming ``D`` in tiles 0 to 3 and ``D + 1`` in tiles 4 to 7
gives every tile the window of tick ``m - 4 - D``, so the smallest aligned
setting is 0 for tiles 0 to 3 and 1 for tiles 4 to 7, and ``D`` can be at most
254. Tile 3's read meets the write in every frame, so its write is made in
cycle 20, after the read.

Start-up period
---------------

The start-up period counts frames from the first tick after a sample reset,
whose frame is frame 0, to the first live frame. It assumes that a marker has
already selected a bank. If the first marker after the reset comes in frame
``j``, no frame before ``j + 3`` is live.

.. list-table::
   :header-rows: 1

   * - Tile ``k``
     - Delay ``d``
     - First live frame after a sample reset
     - First live frame after the enable rises
   * - 0, 1, 2, 3
     - ``d``
     - ``d + 4``
     - ``d + 2``
   * - 4, 5, 6, 7
     - ``d``
     - ``d + 3``
     - ``d + 1``

With the aligned delays of the previous table every tile goes live in frame
``D + 4`` after a sample reset. After a rise of the enable, the frames are
counted from the apply tick that raised it, and the period is two frames
shorter, because the words of the two windows before that tick are written
after it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Alignment read and write in one cycle
     - The read goes first and the write is made in the next cycle, so the
       read does not return that word. With the package's constants this
       happens in tile 3 in every frame.
   * - Weight write while a bank switch is pending
     - Dropped, and ``STATUS.write_dropped`` is set. The switch is pending
       from the marker's arrival at the tile until one frame after the bank
       in use changes. Within the status lag of the marker's arrival, of the
       change and of the end of the switch, the order is free: a write may be
       taken or dropped. A write never changes the bank that the MAC reads.
   * - Weight write after a fabric reset
     - The tiles' ports leave reset in the same fabric cycle as the slave and
       drop every weight write in their first four cycles, with
       ``write_dropped``. A write reaches a tile's port one or two fabric
       cycles after its address phase, so a weight write whose address phase
       comes in the first two cycles after the slave leaves reset is dropped.
       In the third cycle the order is free, and from the fourth on the usual
       rule applies.
   * - Access to a tile whose sample domain is in reset
     - Register reads and writes complete as usual, and ``STATUS.sample_reset``
       is set. A weight write while the sample domain is in reset is dropped
       with ``write_dropped``. From the end of the reset to the first marker
       after it, weight writes to either bank are taken. Within the status lag
       of the reset's end and of that marker, the order is free.
   * - Access in the first cycle after a reset ends
     - The fabric logic leaves reset ``FABRIC_RESET_RELEASE`` fabric cycles
       after ``fabric_rst_n`` rises. A transfer whose address phase comes earlier is
       answered OKAY and has no effect, and a read returns zero. Such a
       transfer gets no ERROR, so the first transfer that the slave serves
       reads ``bus_error`` clear, unless it is itself answered with ERROR.
       After a sample reset, an ingress frame start is taken as the first
       frame only from cycle ``RESET_RELEASE`` after ``sample_rst_n`` rises,
       and the fabric side answers throughout, with ``bus_error`` as it was.
   * - Apply during traffic
     - The committed set is copied in the third step of the handshake, within
       20 sample cycles of the address phase of the ``APPLY`` write, whatever
       the traffic on the configuration bus, so a staged write in that time
       may or may not be committed with it. The sample side sees the commit
       flag 19 to 23 sample cycles after the address phase, depending on the
       phase of ``fabric_clk`` against ``sample_clk``, and the apply lands with
       the first tick at least one frame after that. So a write to ``APPLY``
       whose address phase comes 0 to 9 sample cycles after a tick lands with
       the second tick after that tick, and one whose address phase comes 14 to
       31 cycles after it lands with the third, with or without tile transfers
       behind it. From 10 to 13 cycles after the tick the order is free, and
       the apply lands with either of the two. An address phase counts in the
       sample cycle in which the rising edge of ``fabric_clk`` at its end
       falls, and a tick in the cycle in which the tiles see it. A tile
       transfer whose address phase falls in the fabric cycle before the copy
       gets one wait state (``HREADYOUT`` low, OKAY) ahead of its tile access,
       so a tile write then takes one wait state and a tile read four. At most
       one tile transfer for each apply is held in this way, and a global
       transfer never is. An automatic apply whose tick comes after the sample
       side has seen the request, and up to the landing, is held off; within
       12 sample cycles of the address phase the order is free.
   * - ``BANK_ARM`` write near a chain-head tick
     - A chain-head marker carries the ``BANK_ARM`` value written at least 3
       sample cycles before its frame's tick. Nearer the tick the order is
       free.
   * - Fabric reset and automatic applies
     - After ``fabric_rst_n`` falls, automatic applies stop within 13 sample
       cycles.
   * - Fabric reset at the end of a sample reset
     - A fabric reset whose ``fabric_rst_n`` falls at least 7 sample cycles
       before ``sample_rst_n`` rises gives the top the reset values of its
       settings when the sample reset ends. One that falls from 6 cycles before
       to 1 cycle after the rise may or may not, and a later one leaves the
       settings as they are. Both pins falling together, with each held low
       for the time that the reset sequence asks, always give the reset
       values.
   * - Apply while the sample domain is in reset
     - The request waits for the end of the reset. The sample side sees the
       commit flag 12 to 15 cycles after the first cycle in which the top's
       sample logic runs again (``RESET_RELEASE`` cycles after
       ``sample_rst_n`` rises), and the apply lands with the first tick at
       least one frame after that. It holds off the automatic apply of the
       first tick after the reset.
   * - Second apply while one is in flight
     - Dropped. The committed set keeps the values copied for the first
       apply, and ``apply_dropped`` is set. ``APPLY.busy`` is set from the
       first write until its apply has landed. A write whose address phase
       comes before the third fabric cycle in which ``busy`` reads clear may
       be dropped, or start an apply whose request first waits up to three
       fabric cycles for the end of the last handshake, so that it can land a
       tick later than the rule of "Apply during traffic" gives.
   * - Apply while no tick runs
     - From one frame after the commit is seen, while the chip is neither
       chain head nor locked and 32 cycles have passed since the last tick,
       the apply makes its own tick. An ingress frame start that reaches
       ``ring_in`` at least 4 cycles before the tiles would see that tick, and
       at least ``27 - p`` cycles after the tick before it, places the tick
       instead, and the apply lands with the first tick at least one frame
       after the commit. A later one is passed over if it arrives less than
       ``27 - p`` cycles after the own tick, or 3 cycles before it when the
       apply changes the tick phase. Here ``p`` is the tick phase in force
       when the frame start arrives. This is how chain-head mode is first
       entered.
   * - Reset or clock stop during an apply
     - A sample reset, a fabric reset or a stop of ``fabric_clk`` between the
       ``APPLY`` write and its landing: the apply lands at most once, with the
       set copied for it, and a fabric reset may drop it. Its landing tick,
       and whether the first tick after a sample reset makes its automatic
       apply, are free, but an apply whose commit is made before the clock
       stops lands at its usual tick. ``busy`` clears once both domains run.
   * - Sample reset of one cycle
     - The words that the feed register in front of tile 0 and the seven hop
       stations hold as the reset acts go on in their usual cycles, pass the
       later tiles with nothing added and leave the egress. Every other word
       in the ring is lost.
   * - FIFO full and FIFO empty
     - A word that reaches ``ring_in`` in cycle ``a`` is counted in the FIFO
       from cycle ``a + 1`` and can be taken from cycle ``a + 3``. The release
       of the tick that the tiles see in cycle ``t`` takes beam ``b`` from the
       FIFO in cycle ``t + 1 + 4b``. A word that arrives while the FIFO holds
       16 words is dropped and sets ``fifo_overflow``, even when a word leaves
       in the cycle from which it would be counted, and the word leaving still
       goes out. A tick with no frame start at the head sets
       ``fifo_underflow``, and so does a release whose next word is missing
       or carries another beam, after the words before it have gone out as a
       partial frame. Both empty the FIFO and relock the tick at the next
       ingress frame start, with no tick before it, and both bits stay set
       until written with 1. A FIFO error cancels the release of a tick that
       the top has already sent towards the tiles. The tiles still see that
       tick, which releases nothing and counts as a frame for them.
   * - Ingress frame start next to a tick that moves the tick
     - The tick that brings a new ``tick_phase`` empties the FIFO two cycles
       before the tiles see it, and a word that arrives in that cycle is
       written after the emptying, so a frame start that arrives then or
       later can place the new tick. With ingress frames every 32 cycles, the
       next frame start arrives ``27 - p`` cycles after a tick at phase
       ``p``, which is before the tick from phase 28 on. In a move to a later
       phase ``p'`` it places the tick up to phase 29, and one interval
       lengthens to ``32 + p' - p`` cycles. At phase 30 it arrives before the
       emptying and is dropped, so the frame start after it places the tick
       and the move to 31 gives one interval of 65 cycles. A move to an
       earlier phase ``p'`` passes over the next frame start, whose tick
       would come less than 32 cycles after the tick that moves it, so one
       interval is ``64 - p + p'`` cycles.
   * - Marker next to a frame start
     - A marker is carried by the frame bits of the beam 1 and beam 2 words of
       its own frame, so it cannot be separated from that frame. Its
       automatic apply comes with the tick ``APPLY_MARKER_FRAMES`` frames after
       the tick of its frame.
   * - Clear of ``write_dropped`` and a dropped write in one cycle
     - The order is free.
   * - Clear of ``bus_error`` and an ERROR response
     - The bit is set in the first cycle of the ERROR response and cleared in
       the data phase of the ``STATUS`` write, so the two never act in the
       same cycle, and the transfer that comes later on the bus decides. A
       write of 1 to bit 5 followed at once by a transfer that is answered
       with ERROR leaves the bit set, and an ERROR followed at once by that
       write leaves it clear. A read of ``STATUS`` right behind either
       returns the outcome.
   * - Read right after a write to the same register
     - The read returns the written value.

Changes from release 1.3
------------------------

Release 1.4 keeps the ports, the registers, ``ID`` 0x0DBF0002, the address map
and the timing of every transfer of release 1.3. It differs only around
resets, where release 1.3 did not meet this description: the mirrored
``locked`` bit and counts through a sample reset and after a fabric reset, a
FIFO error just before a sample reset, and the top's settings when a sample
reset ends (Ironbridge-DBF specification, "Changes from release 1.3").
