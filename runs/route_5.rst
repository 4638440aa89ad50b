Route 5: the die at 4.5:1
=========================

Route 4 placed the 461.538 x 101.520 um core inside a die of 465.858 x 105.840 um, with a margin of 2.16 um on
every side. The core is 4.55:1, but the die that the chip places is 4.40:1, outside the specification's 4.5:1.
Route 5 keeps the core, its origin and everything in it, and changes only the margins: 0.864 um on the north
edge and 6.750 um on the east edge, which has no pins. The die is 470.448 x 104.544 um, 4.500:1, 49,183 um2,
within the die-area goal of 49,307 um2.

A first try with a 0.096 um north margin left 152 router violations, all shorts and spacing faults between the
north pins (84 nm deep) and the rail vias of the top row::

    violation type: Corner Spacing
        srcs: net:plane_data[24] net:VSS
        bbox = (191.0750, 103.6920) - (191.1080, 103.7280) on Layer M4

With 0.864 um the pins stand clear. The pin groups were first spread over the core alone, which moved them by
about 1 um and left three overflowing gcell edges at global route, and then over the core and a 2.16 um margin on
each side, which is where route 4 had them. The
placement and clock tree of route 5 differ from route 4's in detail, and global routing then showed what the
earlier routes had hidden: the repair reaches +9.0 ps on incremental guides, but the full reroute that follows it
(to clear the last overflow) detours lane 2's multiplier nets and ends at -45.6 ps::

    routed     setup slow   -98.8  hold slow    17.3 fast     5.1  tns   -3840.0
    rerouted   setup slow   -45.6  hold slow    25.3 fast    10.0  tns   -1119.4
    repaired   setup slow    10.1  hold slow    23.1 fast    10.0  tns       0.0

The fix is a second setup and hold repair on the full route's guides, with the repaired nets routed
incrementally (``flow/route.tcl``). That leaves one gcell edge in the congestion report whose usage stays below
its capacity (24 of 25). Such an edge still has a free track, so the stage now counts only edges whose usage
reaches their capacity as overflow and lists the others apart. The detailed router finished with no violation.
The stages repeat exactly: two builds gave the same detailed-route DEF.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Route 4
     - Route 5 trial
     - Route 5
   * - Die (um), ratio
     - 465.858 x 105.840, 4.40:1
     - 470.448 x 104.544, 4.50:1
     - 470.448 x 104.544, 4.50:1
   * - Core (um), ratio, starting utilization
     - 461.538 x 101.520, 4.55:1, 62.0%
     - same
     - same
   * - Global route, setup at SS after repair (ps)
     - -8.9
     - -45.6
     - +10.1
   * - Overflowing gcell edges
     - 0
     - 2
     - 0
   * - Router violations
     - 0
     - not routed
     - 0
   * - Setup at SS, flow extraction (ps)
     - +5.1
     - 
     - +11.1
   * - Hold at FF, flow extraction (ps)
     - +6.0
     - 
     - +8.7
   * - Setup and hold, sign-off (ps)
     - +14.99, +5.19
     - 
     - +18.95, +8.81 (``signoff run --only slack,electrical``)
   * - Clock skew and insertion at SS (ps)
     - 33.3, 443.8
     - 
     - 33.9, 425.7
   * - Vt mix (RVT, LVT, SLVT)
     - 66.1%, 33.9%, 0%
     - 
     - 64.0%, 36.0%, 0%
   * - Placed area after routing (um2)
     - 30,445
     - 30,458
     - 30,458

On route 5 the floorplan check (now with the die ratio), the flow gate, the scan shift through all 16 chains
and the clock targets pass. Route 5 is the layout before threshold-voltage recovery.
