r02 Slice trial layout at eight entries
=======================================

The first slice layout, from the eight-entry netlist (7,237 cells), with the
SRAMs upright along the east edge and every port on the west edge. The die
was 99.792 x 90.72 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Utilization
     - Router markers
   * - global placement
     - +68.9 ps
     -
     -
   * - placement
     - +54.6 ps
     - 52.1%
     -
   * - detailed route
     -
     - 54.0%
     - 0

Every one of the 545 SRAM signal pins was reached by the router, so the
upright orientation has pin access.

The routed timing of this run is not quoted: the router's own extraction did
not reach the timer, so the routed design was timed without wires. That also
led to a 30 ps hold margin at global route, which added about 1,900 hold
buffers in the next run before it was found. From r04 on, route and final
write SPEF and read it back per corner.
