r03 Top trial floorplan with a central spine
===========================================

The first top floorplan put the eight slices in two columns of four, all R0,
with the pins of the west column facing a 20 um west bus column and those of
the east column facing a 20 um central spine. It ran on stand-in slice views.

- Die 243.6 x 530.3 um. The bus columns carry 875 nets north of the sensor
  row (about 290 per slice), which need 19.5 um at 70% of the M3, M5 and M7
  tracks.
- The sensor at 60% of the width sat under the south end of the spine. A
  trial global route with 3.3 um between the halo and slice 2 overflowed by
  1,083 tracks there, and by 9 with a 14 um band.
- Floorplan-stage IR at 200 mW: VDD 0.69%, VSS 0.93%, VDD_SENSOR 0.40%,
  against the top's 2% share.
- Placed setup WNS -24.9 ps, all on scan ports against their 278 ps budget.

The spine is a channel between partitions, and at 20 um it breaks the 12 um
limit on channels. The fix that followed mirrors the east column (MY), so
both columns face bus columns at the die's edges and the SRAMs of the two
columns face each other across a 4 um channel. The spine and the band above
the sensor are no longer needed.
