r11 Top rebuilt on the signed-off slice, flat timing
====================================================

The top was rebuilt from placement on the slice views of r10 (commit
b946981), with an ECO round after detailed route for slew and hold, and the
routed check of the sensor keep-out.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r11
   * - top setup slack at SS (the flow's final report, slices by their views)
     - +48.2 ps
     - +3.4 ps
   * - top hold slack at FF
     - +6.3 ps
     - +9.5 ps
   * - placed cells
     - 45,528
     - 46,260
   * - non-sensor nets below M8 over the sensor or its halo
     - not checked
     - 0 (a first rebuild had 5, fixed before this one)
   * - flat setup WNS at SS
     - +54.3 ps (r08)
     - -0.72 ps
   * - flat hold at FF
     - +3.3 ps (r08)
     - +7.4 ps

The floorplan check passed on the routed DEF: sensor centre at 60% and 40%,
no cell within 5 um of it, 3.16 um from the halo to slice 2, channels of
4.05 um, 20 complete scan chains, slices R0 and MY facing their bus columns,
SRAMs upright, routing layers M7 and M6.

The one flat miss runs from ``scan_in[3]`` through four repair buffers to the
scan input of a pending-write state flop in ``u_slice_1``, in the func mode.
Its input delay is the 278 ps that the project gives scan ports in func,
where they carry nothing, and the path misses by 0.72 ps. The top's own
report, which times the slice by its view, put the same kind of path 4 ps
better. It stays open in ``signoff/pending``.

Not run on this layout: the sign-off command's timing and layout groups (a
run of them takes about 90 minutes at the top), decks, and the top's whole
sign-off run.
