Top hold after extraction
=========================

The first top that routed clean (``top-10``) met setup by 57.7 ps at SS on
extracted parasitics, but missed hold on paths of ``fabric_clk``::

    hold  FF fabric_clk   WNS     -2.0 ps  TNS       -3.0 ps  failing 2
    hold  SS fabric_clk   WNS    -12.2 ps  TNS      -27.6 ps  failing 3

    Startpoint: u_mirror.overflow_seen$_SDFF_PP0_
    Endpoint: u_global_regs.pulse_frames[13]$_DFFE_PP_

The tree then balanced ``fabric_clk``'s gates against its plain registers
only, so the tiles' fabric registers stood 45 to 60 ps behind the top's. The
repair after the global route padded the paths from the top into the tiles,
and the extracted tree moved the gates' branches apart again. The tiles'
fabric branch now joins the balance, which brings the tiles' registers to
within 6 ps of the top's at FF.

With that, one path from a sample input port to its first register still
missed hold after extraction, where the global route had it met with the
margin of the repair::

    Startpoint: sample_data[361] (input port clocked by sample_clk)
    Endpoint: g_tile_feed[7].u_sample_pipe.stage[0][25]$_DFF_P_
                      310.7  310.7   clock network delay (propagated)
                      356.1  356.1   clock network delay (propagated)
                              -9.9   slack (VIOLATED)

The input delay counts from the early arrival at the reference register and
the capture from the late arrival at this one, so 5% of variation on 330 ps
of tree comes on top of the 10 ps of uncertainty. A larger margin at the
global route did not reach it. The route step now repairs hold once more on
the extracted parasitics after the detailed route, in both modes, and routes
the new buffers; fillers give way where a buffer goes.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin, global route (ps)
     - Hold repair after the detailed route
     - Hold WNS at FF (ps)
     - Hold WNS at SS (ps)
   * - top-10
     - 10
     - none
     - -2.0
     - -12.2
   * - (fabric tiles balanced)
     - 5
     - none
     - -5.9
     - +8.3
   * - (fabric tiles balanced)
     - 10
     - none
     - -4.7
     - +7.8
   * - (fabric tiles balanced)
     - 20
     - none
     - -9.9
     - +2.4
   * - top-11
     - 10
     - 5 ps margin
     - +10.5
     - +25.5

The router left no violation after the repair, and the final database passes
the router's own check and the wiring check.
