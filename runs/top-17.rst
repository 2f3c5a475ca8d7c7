top-17: the top timed against the tile's port budgets
=====================================================

After the one rebudget, 14 of the 768 rows of ``flat/rebudget.csv`` missed
their revised budget on the layout of ``top-16``, although every path met.
Nothing in the top's flow held a path across a tile edge to its budget: the
top's placement, tree and repair were timed against the tile's measured
views, which leave far more room than the budgets do. The configuration
path into tiles 3 and 4 had 1,155 ps of slack against the view and missed
its 1,100 ps budget by 59 ps.

The top's implementation stages now read a budget view of the tile at each
corner (``flow/top/budget_view.py``). It is the measured view with the arcs
of every budgeted pin replaced: a setup and a hold check that put an
input's arrival between its two budgets after the tile's mean flop
insertion at that corner, and an early and a late clock-to-output arc that
leave the top exactly the outside's share of an output. The top's derates
and uncertainties are taken back out, as the budgets count neither. The
final reports, the hand-off views and sign-off still read the measured
views.

Read on the routed ``top-16`` with the budget views, the top missed on 27
endpoints, as flat timing had found::

   eco func, before: setup SS, 5 endpoints under the 5 ps margin, worst -90.4 ps
   eco func, before: hold  FF, 20 endpoints under the 5 ps margin, worst -34.7 ps

The new ECO stage (``flow/top/eco.tcl``) closed all of them in one round on
that database: 8 cells resized for setup, 955 hold buffers and 71 resized
cells for hold.

The whole top flow on the budget views, from placement, did not close:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-16``
     - ``top-17``
   * - ECO, setup at SS against the budgets (ps)
     - not run
     - -48.6 before, -43.6 after, 7 endpoints
   * - global route overflow before the detailed route
     - 76 tracks on 73 edges
     - 53 tracks on 51 edges
   * - top cells
     - 10,495
     - 12,810

The seven misses were ``fabric_rst_n`` into seven tiles, each behind up to
twelve hold buffers that the repair at the tree had added, while hold at FF
finished with 31 to 51 ps to spare. The tree and that repair had worked on
a fabric clock at the tile pins that came out 50 ps earlier once extracted
(464.3 ps at the tree against 413.9 ps after extraction at SS, and 495 ps at
global route). The platform's wire values and the layer of
``set_wire_rc -clock`` did not enter the estimate of the long clock nets, so
changing that layer (M6, M7) gave the same database. The next run estimates
from the extraction rules.
