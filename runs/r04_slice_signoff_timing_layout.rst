r04 Slice at twelve entries to GDS, sign-off timing and layout
==============================================================

The slice netlist with 12 entries (8,135 cells) was taken through placement,
tree, route, fill and GDS. The core width followed from the synthesized area
with a 26% allowance for the tree, repair and hold buffers at FF: 4,700 um2
at 54% gives a core of 101.088 x 86.4 um and a die of 105.408 x 90.72 um.

The first ``signoff run --only timing,layout`` failed one item:

::

   FAIL  electrical   port_buffers: 27 inputs (col_credit, hrel_done,
                      rsp0_done_entry[*] and others) drive logic with no buffer

``buffer_ports -inputs`` was added to placement. The second run:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PARTIAL rre_slice (not signed off): 14 passed; not applicable: antenna

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +31.1 ps
   * - hold slack, func, FF
     - +9.0 ps
   * - port skew
     - 13.9 ps
   * - clock slew
     - 32 ps
   * - power (workload)
     - 20.4 mW
   * - IR drop
     - 0.27% (limit 1%)
   * - router violations
     - 0

``signoff run --only decks`` then passed LVS (7 of 7) and DRC (3 of 3). DRC
ran on 36 of the die's 110 windows, and 12,499 markers in rules that stock
blocks also break were not judged.

The sign-off command reports utilisation_pct 87.8%, because it takes the
rows' extent (62.3 um wide, the rows stop short of the SRAMs) as the core.
Over the floorplan's core the routed slice is at 54.1%, the figure that the
54% target means.

Hold at FF is thin (9 ps, on scan inputs), and flat timing at the top may
read a few picoseconds worse. Not run here: function and logic groups.
