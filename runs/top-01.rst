Top placement guidance
======================

The first placement of the top's own logic (``top-01``) used the
planned tile outline of 130.032 x 97.2 um and no guidance. Timing of the top's
own paths was met, but the placer did not put the logic where the floorplan
needs it:

::

    u_ahb_slave        98  x   57.3..178.3 mean 128.5
    u_global_regs      54  x  153.5..170.2 mean 163.8
    u_mirror          146  x  129.4..185.7 mean 175.3
    u_pulse_timer      19  x   97.4..172.6 mean 142.9
    u_station_1        53  x  135.9..162.8 mean 149.4
    u_station_7        53  x    5.4.. 33.0 mean  18.9

The AHB slave, global registers, mirror and counters fan out to all eight
tiles, so the placer drew them east of the west end. Each station sat at one
end of its hop, at the in-port of the tile it feeds (station 1 at tile 1's
ring inputs, station 7 at tile 7's), so one half of the hop carried the
whole wire.

Registers of these modules were then given boxes (inclusive regions): the
west end for the FIFO, egress, AHB slave, counters and synchronizers, and for
each station the middle third between the ring pins it joins. With the boxes
spanning the whole spine, the boxes of stations 1 and 7, 2 and 6, and 3 and 5
overlapped, and so did the west end's box with those of stations 1 and 7.
Legalization failed (``top-02``)::

    [INFO DPL-0034] Detailed placement failed on the following 159 instances:
    [INFO DPL-0035]  u_station_1.out_sum\[25\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

The stations of the upper row now take the upper part of the spine and those
of the lower row the lower part, and the west end's box stops where those of
stations 1 and 7 begin. ``top-03`` then placed every module in its
box, with scan flops in place and a buffer on every port:

.. list-table::
   :header-rows: 1

   * - Run
     - AHB slave, mean x (um)
     - Station 1, mean x (um)
     - Worst setup slack (ps)
     - Hold (ps, FF)
     - Cell area (um2)
   * - top-01
     - 128.5
     - 149.4
     - +108.5
     - -22.1
     - 996
   * - top-03
     - 47.6
     - 88.4
     - +132.8
     - +3.3
     - 1,222

Paths into and out of the tiles were not timed in these runs, because the
tile had no timing view yet, and no global route was run.
