Power grid density (R2 to R4)
=============================

The first grid had M5 straps every 10.8 um and M6 straps every 21.6 um below
the M7 to M9 mesh, and took the M6 straps and V5 and V6 cuts out of the whole
27 um lane band. Trials on a placed database (the first three rows on that of
R2, the others on that of R3, with the grid rebuilt and the drop analysed from
placement estimates) showed where the drop came from:

.. list-table::
   :header-rows: 1

   * - Grid below M8
     - Worst drop VDD (mV)
     - Worst drop VSS (mV)
   * - M5 10.8 um, M6 21.6 um, band cleared over the full width
     - 311
     - not run
   * - M5 2.16 um, M6 4.32 um, M7 10.8 um, band cleared over the full width
     - 40.4
     - not run
   * - as above, spine straps kept in the band
     - 21.5
     - not run
   * - as above, band 18 um (pins every second track)
     - 20.0
     - 20.6
   * - M7 every 5.4 um
     - 18.6
     - 18.5
   * - M8 and M9 every 5.4 um
     - 18.8
     - 19.0
   * - M6 every 2.16 um
     - 17.8
     - 18.3
   * - M5 every 1.08 um
     - 12.2
     - 13.3

Denser M7 to M9 moved the drop by about 1 mV, so the resistance lies in the
rails and the stacks from M2 to M5. The cells under the lane band draw their
current along M5 to the nearest M6 strap, and with the band cleared over the
full width that run was up to 14 um long. The band now loses its M6 straps
and cuts only over the macro columns and the 20 um channels in front of them,
where the lanes cross on M6.

R3 routed the M5 2.16 um grid and R4 the 1.08 um grid. Both routed with no
DRC fault. The flow's own analysis of the routed layout at SS, default
activity, every M9 strap fed:

.. list-table::
   :header-rows: 1

   * - Run
     - VDD worst (mV)
     - VSS worst (mV)
     - VSS (% of 0.63 V)
     - global route resources
   * - R3
     - 15.0
     - 17.4
     - 2.76
     - 5,138,067
   * - R4
     - 12.3
     - 13.4
     - 2.12
     - 4,715,341

R4 still misses 2% on VSS in this analysis, and 2.3% on both rails with the
sources of ``scripts/bump_sources.tcl`` (16 um pads on a 25 um checkerboard)
in place of every M9 strap. The worst points lie under the
densest smoother logic (x 100 to 160 um), which draws about three times the
average current at the default activity. R5 lowers the placement density from 0.55 to 0.45. The spine has room for
it, since the cells take about a third of it, and the densest logic spreads
out:

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - worst drop VDD, M9 fed (mV)
     - 12.3
     - 9.6
   * - worst drop VSS, M9 fed (mV)
     - 13.4
     - 11.3
   * - worst drop VDD and VSS, bumps (mV)
     - 14.5 and 14.1
     - 12.0 and 12.0
   * - setup slack (ps)
     - +14.6
     - +20.1
   * - wire length at global route (um)
     - 473,755
     - 491,786
   * - hold buffers, tree and global route
     - 4,590 + 1,876
     - 4,521 + 2,299

Sign-off measures the drop at the
power of the workload on the typical corner, fed from the M9 pins or from
the bumps given as sources, with the kit's resistances, so its figure will
differ in both directions. That run has not been made.
