r05 Top floorplan with mirrored east slices, placement on real views
=====================================================================

The top was rearranged after r03: the east column stands MY, so both columns
face bus columns at the die's edges, and the central spine is gone. It was
placed on the real netlist (27,724 cells) with the slice's views from r04.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (spine)
     - r05 (mirrored)
   * - die
     - 243.6 x 530.3 um
     - 258.82 x 512.19 um
   * - widest channel between partitions
     - 20 um (spine)
     - 4.05 um
   * - placed setup WNS (SS, ideal clocks)
     - -24.9 ps
     - +58.6 ps
   * - floorplan-stage IR, VDD / VSS / VDD_SENSOR
     - 0.69 / 0.93 / 0.40%
     - 0.64 / 0.54 / 0.40%
   * - trial global route overflow
     - 9 (band above the sensor)
     - 3,631

- A first trial with a 20 um west column overflowed there on M3, M5 and M7
  (3,167). The column counts 1,043 wires, 875 from the slices and about 170
  from the north pins and the ring fence, so it was widened to 24 um, after
  which 30 to 44 remained per layer.
- The worst path after placement runs from the ingress's slot registers
  through the crossbar to a slice's ``lreq_page`` (27 logic levels).
- The trial global route (no repair) overflowed 3,631, mostly M2 (2,295), M4
  (545) and M6 (691), at the sensor halo's south-west corner, where the east
  slices' link-side nets and the west slices' hub-side nets pass the sensor.
  This is the next layout problem.
- The floorplan check passed with 20 chains, and failed on three bad inputs
  (a slice turned to R0 in the east column, a cut scan input, a 14 um
  channel).
- ``signoff run --early`` on the placed DEF: SIGNOFF PARTIAL, 49 of 49 items.
- Placement did not repeat exactly at 4 threads (WNS +42.9 to +58.6 ps on the
  same inputs). Not yet explained.
