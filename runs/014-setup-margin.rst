Run 014: setup margin after the s_out hold
==========================================

The RTL with the ``s_out`` hold of run 011 (commit ``09dc992``) was built
from synthesis to the ECO round with 4 threads, with the flow settings of run
009. Synthesis gave 132,792 cells against 132,047. The ECO round ended at
+0.8 ps of setup at SS in the flow's report, against +13.3 ps on run 009,
whose sign-off slack (+21.5 ps) is the slack to keep.

The worst path does not pass through the change. It runs inside a vertical
filter of the interpolator, from a tap register through the adder chain to
the first vertical sum::

  Startpoint: u_predict.u_interp.g_lane[0].g_pred[3].u_vfilt.tap_inner[4]$_DFF_P_
  Endpoint: u_predict.u_interp.g_lane[0].g_pred[3].u_vfilt.g_late.first_v2[9]$_DFF_P_
                                    0.82   slack (MET)

The sixteen vertical filters share one structure, and which of them is worst
moves with placement. Every repair in the flow stopped at a margin of zero,
so a small change elsewhere in the netlist left the worst of them just above
the clock. The fix repairs setup to 20 ps beyond the clock, after the tree
(``SETUP_SLACK_MARGIN``) and in the ECO round (``ECO_SETUP_MARGIN``), and
raises the ECO round's hold margin from 10 to 14 ps, because the flow's hold
figure read 3 ps above sign-off's on run 009.

.. list-table::
   :header-rows: 1

   * - build
     - setup after the ECO round (ps)
     - hold after the ECO round (ps)
   * - run 009 settings
     - +0.8
     - +11.5
   * - ECO setup margin 20 ps
     - +14.3
     - +11.5
   * - setup margin 20 ps after the tree and in the ECO round
     - +26.7
     - +10.3
   * - the same, ECO hold margin 14 ps
     - +26.7
     - +14.0

Global route stayed without overflow, and the ECO round left no router
marker. The figures are the flow's own reports at SS and FF. Sign-off's slack
of the same settings is in run 015, the closing run.
