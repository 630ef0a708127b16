Run 004: first routes and the scan ports
========================================

The RTL of run 003 was taken through the clock tree, routing and GDS (build
folders ``flow1`` and ``flow2``, 8 threads). Each back-end stage took under
two minutes.

The first route ended with 64 router markers, all ``RightWayOnGridOnly`` on M5
at the south edge, on the scan ports and on nets next to them:

::

   violation type: RightWayOnGridOnly
           srcs: net:scan_in[0]
           bbox = (4.1390, -0.1000) - (4.1630, 0.1000) on Layer M5

The scan ports had been placed at fractions of the die width, off the M5 track
grid, so the router could reach them only the wrong way. Snapping them to M5
tracks left two opens (``scan_in[12]`` and ``scan_in[13]``) and the flow
stopped with unrouted nets: those ports lay under the south window banks, in
the 2.16 um between the die edge and the banks, where the router found no way
out.

The scan ports are now placed after the macros, on M5 tracks, and moved to the
nearer side of any south bank that covers their place (``flow/scan_pins.tcl``).

.. list-table::
   :header-rows: 1

   * - build
     - scan ports
     - router markers after detailed route
   * - ``flow1``
     - off the track grid
     - 64
   * - ``flow2``
     - on tracks, some under banks
     - 2 opens, flow stopped
   * - ``flow3`` (run 005)
     - on tracks, beside the banks
     - 0
