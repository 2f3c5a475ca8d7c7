Ironbridge-DBF design review
============================

The plan was checked against the requirements before any design work, by
working concrete cases through it. A second reading of the plan later found
five more cases, marked S. The cases marked M were found when the testbench
was extended: the plan left a behaviour open, so no test could hold the design
to it. Change requests after release 1.0 are marked CR, with the run that
fails on the release 1.0 RTL, and faults found in a release are marked F, with
the run that fails on that release's RTL or layout, or that the reference
model could not give. Checks found weaker than the requirements are marked F
too, with the check that covers the case now. Every fix of the design is in
the specification. Runs named in the last column are testbench runs, described
in the verification document.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The MAC finishes beam 7 about four cycles after the next frame start.
       With one contribution bank toggled at the frame start, beams 6 and 7
       are added from the wrong bank in every frame, and in a switch frame the
       last products use the new weights.
     - serious
     - The alignment word is held at a fixed cycle, each product carries its
       contribution bank and weight bank, and the adder reads the bank of the
       frame at its in-port.
     - ``workload``, ``bank_switch``, ``markers``
   * - DR-2
     - A single-port alignment memory meets a read and a write in one cycle
       in some tiles, and the order moves the newest word by one sample.
     - serious
     - The write is made at a fixed cycle after the tick, a read goes first,
       and the specification gives the delay for each tile position.
     - ``align`` and every run (tile 3 reads in the write cycle)
   * - DR-3
     - The decimation phase follows the start of ``sample_valid``, so equal
       delays split the tiles by a sample, differently at every restart.
     - serious
     - ``sync_tick`` clears the decimation counter and times the alignment
       write in every tile.
     - ``restart``
   * - DR-4
     - Separate synchronizers put a new NCO step in tile 7 up to 17.5 ns after
       tile 0, a phase error that lasts until reset.
     - serious
     - Staged registers load in every tile at one tick through
       ``sync_apply``.
     - ``nco_phase``, ``reset_fabric``
   * - DR-5
     - With a toggle for each write, a sample reset alone leaves the shadows
       right or wrong depending on the number of writes, a fabric reset
       loads reset values into the sample side, and a status read during a
       sample reset never completes.
     - serious
     - Apply-based staging, an apply by the top after a sample reset, shadows
       kept through a fabric reset, and status mirrored into the fabric
       domain.
     - ``reset_sample``, ``reset_fabric``, ``errors``
   * - DR-6
     - The port's copy of the bank in use lags the switch, so a write to the
       new bank just after it is taken while the MAC reads that bank, and a
       legal write is dropped.
     - serious
     - The marker names the bank ahead, and weight writes are dropped with a
       sticky bit from the marker until one frame after the switch and in the
       first fabric cycles after a fabric reset.
     - ``bank_switch``, ``reset_fabric``, ``markers``
   * - DR-7
     - Programming a switch frame into 512 tiles takes longer than the switch
       lead, and a chip reset alone counts frames differently from its
       neighbours.
     - serious
     - The chain head sends a bank marker in the ring at every pulse, and a
       reset chip follows the next marker.
     - ``chain_head``, ``markers``
   * - DR-8
     - After a reset the tiles add unwritten alignment words and an unfilled
       contribution bank, so the ring output is unknown.
     - serious
     - A tile adds nothing until it has written ``delay`` + 1 words, finished
       a MAC frame and seen a marker, and the banks reset to zero.
     - four-state runs, ``reset_sample``
   * - DR-9
     - The planned tile outline holds the cells at synthesis, but scan, hold
       buffers and repair push it to 55 to 61% utilization.
     - serious
     - The outline is fixed from the routed tile of the first full pass, and
       the die is planned at about 560 um. The routed tile then set it at
       617.76 um.
     - utilization check on the routed tile of the first full pass
   * - DR-10
     - One half-band multiplier cannot give an output every 4 cycles for
       eight channels.
     - serious
     - Two multipliers.
     - ``workload`` (``element_msps`` 31.25)
   * - DR-11
     - Hold on the hop from a station to the next tile fails at the fast
       corner with a timing view that counts the driving cell.
     - minor
     - Views from the routed tile, one corner a session, without the driving
       cell, and room for hold buffers in the spine.
     - flat timing at the fast corner over the hop paths of all eight tiles
   * - DR-12
     - An even split of the IR-drop limit leaves the top over its share.
     - minor
     - 0.5% for the tile and 2.5% for the top, with feeds under each bump.
     - sign-off IR check at both levels
   * - DR-13
     - Moving the tick phase in mid-traffic gives a short frame, in which a
       beam 0 lands in another beam's slot.
     - minor
     - Outside a sample reset, the tick phase and chain-head mode change only
       through an apply, and only by lengthening one frame.
     - ``nco_phase``, ``chain_head`` (no egress frame shorter than 32 cycles)
   * - S1
     - Nothing tied the frame tick, the decimation phase and the NCO phase of
       one chip to those of the next.
     - serious
     - The tick locks to ingress frame starts outside chain-head mode, and the
       NCO reloads its phase at the automatic apply after each marker.
     - ``markers``, ``nco_phase``
   * - S2
     - Each change of tick phase added FIFO delay that stayed until the FIFO
       overflowed.
     - serious
     - The FIFO is emptied and the tick relocked after a change.
     - ``nco_phase``, ``errors``
   * - S3
     - An apply was not atomic, so registers written while it was in flight
       could land with it.
     - serious
     - The committed set is copied at the apply write, and a second apply
       while one is in flight is dropped.
     - ``nco_phase``
   * - S4
     - The MAC read the new bank a frame before the write lockout assumed.
     - serious
     - The marker names the bank for the frames from three frames on.
     - ``bank_switch``, ``markers``, ``workload``
   * - S5
     - A link layer that drops invalid words could drop markers sent with
       ``valid`` low.
     - serious
     - Markers ride in the frame bits of valid words.
     - ``markers``, ``chain_head``
   * - CR-1
     - An ``APPLY`` write followed by tile writes in every fabric cycle: the
       copy of the committed set waits for a fabric cycle without a tile
       access, so the apply lands one tick or more after the landing rule's
       tick, and a host that streams weight writes for the next beam set can
       hold a beam switch off for as long as it writes.
     - serious
     - The copy is made in the fabric cycle after the hold is seen, whatever
       the traffic, and the one tile transfer that would meet it gets one wait
       state, at most one for each apply.
     - ``apply_traffic``
   * - M1
     - A sample reset shorter than eight cycles was outside the plan, yet the
       feed register and the hop stations have no reset, so a single-cycle
       reset leaves words in the ring and nothing said where they go.
     - minor
     - The words held by the feed register and the stations go on and leave
       the egress with nothing added, and every other word is lost. Such a
       reset must not act while a frame start is held, and a tick that
       follows it within two cycles leaves the start-up open by a frame.
     - ``reset_pulse``
   * - M2
     - The bits of an egress cycle without a valid word were not given, so a
       stale beam number left after a short reset met the plan.
     - minor
     - The top sends zero words between frames, so such a cycle carries beam
       and frame bits of zero.
     - every run (idle egress check), ``reset_pulse``
   * - M3
     - Nothing said what an apply does when ``fabric_clk`` stops during its
       handshake. A sample side that served the apply again while it waited
       for the acknowledge met the plan.
     - minor
     - The fabric clock may stop between transfers, and an apply lands once,
       at the tick at which it would have landed anyway.
     - ``handshake``
   * - F1
     - An ``APPLY`` on an idle bus whose address phase comes up to 12 cycles
       after a tick must land with the second tick after it, yet releases 1.0
       and 1.1 land it with the third from 7 cycles on at some phases of
       ``fabric_clk`` and from 9 cycles at every phase. The sample side sees
       the commit flag 20 or 22 cycles after the address phase, where the
       rule rests on 20, and the first tick that may carry the apply comes 36
       cycles after that, where the specification waits one frame.
     - serious
     - The count is the fault, so the sample side now serves the apply one
       frame after it sees the flag. The crossing cannot be promised to 20
       cycles, since the synchronizers allow 19 to 23, so the rule is
       restated: the second tick up to 9 cycles after the tick, the third
       from 14, and either from 10 to 13.
     - ``apply_window`` (both edges at four phases of ``fabric_clk``),
       ``apply_bound``
   * - F2
     - Chain 16 runs from ``scan_in[16]`` straight into tile 0's fabric scan
       input, with no register of the top between them. In the shift mode
       the port's 4,000 ps of outside delay and the spine's buffers take
       4,359.7 ps at SS against the tile's 4,000 ps budget for that pin
       (flat timing of release 1.1). The top's constraints leave the tile no
       share of its budget.
     - minor
     - A pipeline register of the top on ``fabric_clk``
       (``u_fabric_scan_pipe``) stands between the port and the tile, and
       the chain is one flop longer. The sample chains also run straight from
       their ports into the tiles, and hold the 4,600 ps and 4,550 ps that
       the rebudget gave them.
     - flat timing of ``top-21`` (316.9 ps at SS into tile 0), scan shift
       simulation of chain 16
   * - F3
     - Applies that move the tick phase of ring mode one cycle at a time
       stop the reference model's tick at the move from 27 to 28, and no
       run had moved the tick from a phase above 24. From phase 27 the next
       ingress frame start arrives before the tick that moves the tick, and
       the model let it replace that tick, so the apply never landed. The
       model also dropped a frame start that arrives in the cycle in which
       the FIFO is emptied, which puts a move up from 29 a frame late, and it
       left the chain head's frames open after every change of phase.
     - minor
     - The model was at fault, and the RTL of release 1.2 meets the
       specification at every phase in both modes. The model keeps the
       moving tick ahead of the one that the frame start places, takes that
       frame start from the cycle of the emptying on, and moves the chain
       head's tick by the change of phase in one longer interval, which the
       specification now states. The interface description gives the ring
       mode's intervals ("Requests that meet").
     - ``tick_phase`` (35 applies over phases 0 to 31, 375 frames compared)
   * - F4
     - Both resets at power-up, or a fabric reset and then a sample reset
       with no apply between them: no host apply has written a committed set
       since the fabric reset, so chain-head mode, tick phase and
       ``PULSE_FRAMES`` must take their reset values as the sample reset
       ends. Release 1.3 cleared them only in cycles in which both domains
       were seen in reset, which a 12-cycle sample reset that falls with the
       fabric reset overlaps by one cycle or not at all. It kept the settings
       that it held, and its pulse timer could leave reset in chain-head
       state with chain-head mode off.
     - serious
     - In each cycle of a sample reset the settings are kept while the
       sample side sees the committed set of a host apply and no fabric
       reset, the fabric reset straight from the fabric side's synchronizer,
       and cleared otherwise. The pulse timer takes its reset state from the
       same values. A fabric reset that falls from 6 cycles before to 1 cycle
       after the end of the sample reset leaves the outcome open.
     - ``power_up``, ``power_up_timer``, ``power_up_short``,
       ``reset_settings`` (expected misses on the RTL of release 1.3)
   * - F5
     - A sample reset cleared the status mirror's snapshot and toggle at
       once. Where the toggle fell before the fabric side had seen it rise,
       the fabric side kept its last copy, and reads through the whole reset
       returned the counts and ``locked`` from before it (20 of the 64
       resets of ``mirror_reset``). The clear could change the snapshot in
       the fabric edge that copies it, and it dropped a FIFO error still
       pending, so 3 of 4 underflows just ahead of a reset were never shown.
     - serious
     - A sample reset leaves the handshake alone: a snapshot in flight is
       held until it is acknowledged, and the next one takes the counters'
       reset values. The fabric side shows ``locked`` and both counts as 0
       while it sees the sample domain in reset. A fabric reset holds the
       toggle synchronizer and the acknowledge clear until two fabric cycles
       after it ends, and leaves the copies as they are.
     - ``mirror_reset`` (expected miss on the RTL of release 1.3), four-state
       runs (unknown read data)
   * - F6
     - The shift constraints of both levels held ``scan_en`` at 1 on its
       port. The constant reached every clock gate's test enable, where
       OpenSTA passes no rising clock edge through the gate, so an OpenSTA
       session on these constraints, the hand-off ones among them, left the
       registers behind the gates (6,557 of the tile's 8,412 flops) untimed
       in the shift mode, with no warning. Flat timing needed a file of its
       own to time them.
     - minor
     - The constant sits on the scan flops' SE pins alone, so every gated
       register is timed with its clock, and ``scan_en`` is timed to every
       gate's test enable, with input delays on both clocks and a bound of
       one shift period. Flat timing reads the levels' constraints as they
       are.
     - shift mode of the tile's sign-off (``tile-16``), flat timing and the
       hand-off check
   * - F7
     - Flat timing failed only on a boundary row of the per-port table. Its
       overall worst setup and hold slack at each corner went to the summary
       unread, so a negative path inside a tile would have passed. It read
       the top's constraints alone, which gave the memories inside the tiles
       the 5% derate of every cell, where their typical-only views take 10%.
     - minor
     - The run also fails on a negative overall worst slack in either mode
       and corner, or on a corner with no path, and gives the memories' own
       arcs the 10% derate of the tile's constraints.
     - ``make flat-negative`` (the memories six times as slow, which must
       fail the run)
