Runs
====

Each row is one run of the flow or of the sign-off checks. Slacks are at the
slow corner for setup and the fast corner for hold, in ps. Placement figures
use ideal clocks and placement parasitics, so they are estimates. A record of
each run that decided something is linked in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-np8/12/16/20
     - nco_channel
     - synthesis
     -
     -
     -
     -
     -
     - 4,562 / 4,898 / 5,240 / 5,603
     - sizing.rst
   * - place-np16
     - nco_channel
     - placement
     - +10.5
     - 0
     - not timed
     - not routed
     - not run
     - 4,209
     - channel_place.rst
   * - place-np8
     - nco_channel
     - placement
     - +44.5
     - 0
     - -0.4 (before the tree)
     - not routed
     - not run
     - 3,514
     - channel_place.rst
   * - bank_place
     - nco_bank
     - placement
     - +66.0
     - 0
     - not timed
     - not routed
     - not run
     - top cells only
     - bank_place.rst
   * - channel_route
     - nco_channel
     - GDS
     - +28.0
     - 0
     - +4.6
     - 0
     - 0 router markers
     - 3,623
     - channel_route.rst
   * - bench and mutants
     - both
     - RTL
     -
     -
     -
     -
     -
     -
     - function.rst
   * - channel_signoff (first run: M5 at 5.4 um, hold margin 15 ps)
     - nco_channel
     - sign-off
     - +16.3
     - 0
     - +7.1
     - 0
     - 0 router markers; IR 0.73% and six scan ports without buffers failed
     - 3,685
     - channel_signoff.rst
   * - channel_signoff
     - nco_channel
     - sign-off, SIGNOFF PASS
     - +6.3
     - 0
     - +10.6
     - 0
     - 0
     - 3,743
     - channel_signoff.rst
   * - bank_signoff
     - nco_bank
     - sign-off, misses listed
     - -9.5
     - -23.8
     - -12.1
     - 0
     - see record
     - 2,633 (top cells)
     - bank_signoff.rst
   * - bench, mutants (faulty SRAM, partition bench)
     - both
     - RTL
     -
     -
     -
     -
     -
     -
     - function.rst
   * - channel_closure
     - nco_channel
     - sign-off, SIGNOFF PASS (also with --release)
     - +4.0
     - 0
     - +10.9
     - 0
     - 0
     - 3,743
     - closure.rst
   * - bank_closure, route before ECO (flow)
     - nco_bank
     - detailed route, 3 router markers
     - -16.1
     - -223.1
     - +2.2
     - 0
     - 3 markers at the clk pin
     - 2,627 (top cells)
     - closure.rst
   * - bank_closure, ECO round 1 (flow)
     - nco_bank
     - routed again
     - -1.3
     - -1.3
     - +14.3
     - 0
     - 0 router markers
     - 2,640 (top cells)
     - closure.rst
   * - bank_closure, ECO round 2 (flow)
     - nco_bank
     - routed again, final and GDS
     - -27.4
     - -27.4
     - +14.8
     - 0
     - 0 router markers
     - 2,644 (top cells)
     - closure.rst
   * - bank_closure
     - nco_bank
     - sign-off, SIGNOFF FAIL (drc, clocks; slack and electrical open)
     - -28.3
     - -28.3
     - met
     - 0
     - M4.W.3 and M5.W.3 at the trunk (8 in sampled windows)
     - 2,644 (top cells)
     - closure.rst
   * - bank_closure2, route before ECO (flow)
     - nco_bank
     - detailed route
     - -52.3
     - -2,556.1
     - +6.2
     - 0
     - 0 router markers
     - 2,627 (top cells)
     - bank_closure2.rst
   * - bank_closure2, ECO round 1 (flow)
     - nco_bank
     - routed again
     - -91.5
     - -4,049.8
     - -31.2
     - 0
     - 0 router markers
     - 2,647 (top cells)
     - bank_closure2.rst
   * - bank_closure2, ECO round 2 (flow)
     - nco_bank
     - routed again
     - -157.7
     - -656.0
     - +14.2
     - 0
     - 0 router markers
     - 2,656 (top cells)
     - bank_closure2.rst
   * - bank_closure2, ECO round 3 (flow)
     - nco_bank
     - routed again, final and GDS
     - -88.8
     - -279.9
     - +14.3
     - 0
     - 0 router markers
     - 2,711 (top cells)
     - bank_closure2.rst
   * - bank_closure2
     - nco_bank
     - sign-off, SIGNOFF FAIL (slack and electrical open; drc and clocks on stale pending rows, now removed)
     - -93.6
     - -227.5 (outputs)
     - +14.3
     - 0
     - none in 227 sampled windows
     - 2,711 (top cells)
     - bank_closure2.rst
   * - bank_closure3, ECO round 4 (flow)
     - nco_bank
     - routed again (not in the flow's chain)
     - -102.1
     - -736.1
     - +14.8
     - 0
     - 0 router markers
     - 2,793 (top cells)
     - bank_closure3.rst
   * - bank_closure3, ECO round 5 (flow)
     - nco_bank
     - routed again (not in the flow's chain)
     - -108.6
     - -472.0
     - +13.6
     - 0
     - 0 router markers
     - 2,793 (top cells)
     - bank_closure3.rst
   * - channel rebuilt for bank_closure4
     - nco_channel
     - sign-off, SIGNOFF PASS
     - +4.0
     - 0
     - +10.9
     - 0
     - clean
     - 3,743 (cells)
     - bank_closure4.rst
   * - bank_closure4, global route (flow)
     - nco_bank
     - global route, M7 open over the partitions
     - -18.4
     - -319.5
     - +14.5
     - 0
     - not routed
     - 2,619 (top cells)
     - bank_closure4.rst
   * - bank_closure4, route before ECO (flow)
     - nco_bank
     - detailed route
     - -21.4
     - -742.7
     - +6.5
     - 0
     - 0 router markers
     - 2,619 (top cells)
     - bank_closure4.rst
   * - bank_closure4, ECO round 1 (flow)
     - nco_bank
     - routed again
     - -49.8
     - -2,766.7
     - -19.6
     - 0
     - 0 router markers
     - 2,635 (top cells)
     - bank_closure4.rst
   * - bank_closure4, ECO round 2 (flow)
     - nco_bank
     - routed again, final and GDS
     - -38.9
     - -244.2
     - -2.0
     - 0
     - 0 router markers
     - 2,640 (top cells)
     - bank_closure4.rst
   * - bank_closure4
     - nco_bank
     - sign-off, SIGNOFF OPEN (slack on the pending list)
     - -30.5
     - -67.9
     - -3.9
     - 0
     - none in 227 sampled windows
     - 2,640 (top cells)
     - bank_closure4.rst
   * - channel release run for bank_closure5
     - nco_channel
     - sign-off with ``--release``, SIGNOFF PASS
     - +4.0
     - 0
     - +10.9
     - 0
     - clean
     - 3,743 (cells)
     - bank_closure5.rst
   * - bank_closure5, global route (flow)
     - nco_bank
     - global route, after the RTL change of sample_input
     - -24.9
     - -208.2
     - +6.1
     - 0
     - not routed
     - 2,663 (top cells)
     - bank_closure5.rst
   * - bank_closure5, route before ECO (flow)
     - nco_bank
     - detailed route
     - -17.3
     - -142.6
     - +5.2
     - 0
     - 0 router markers
     - 2,663 (top cells)
     - bank_closure5.rst
   * - bank_closure5, ECO round 1 (flow)
     - nco_bank
     - routed again
     - +32.4
     - 0
     - +4.6
     - 0
     - 0 router markers
     - 2,675 (top cells)
     - bank_closure5.rst
   * - bank_closure5, ECO round 2 (flow), outside the chain
     - nco_bank
     - routed again
     - +15.0
     - 0
     - -4.2
     - 0
     - 0 router markers
     - 2,679 (top cells)
     - bank_closure5.rst
   * - bank_closure5
     - nco_bank
     - sign-off, SIGNOFF OPEN (electrical on the pending list)
     - +37.9
     - 0
     - +4.6
     - 0
     - none in 227 sampled windows
     - 2,675 (top cells)
     - bank_closure5.rst
   * - bank_closure6, partition (flow)
     - nco_channel
     - GDS, from an empty build folder after the RTL change of profile_select
     - +1.9
     - 0
     - +9.7
     - 0
     - 0 router markers
     - 3,707 (cells)
     - bank_closure6.rst
   * - bank_closure6, partition
     - nco_channel
     - sign-off, SIGNOFF PASS, and with ``--release``
     - +2.2
     - 0
     - +9.7
     - 0
     - clean
     - 3,707 (cells)
     - bank_closure6.rst
   * - bank_closure6, global route (flow)
     - nco_bank
     - global route, slew repaired to 25% under the limit
     - -0.5
     - -0.5
     - +14.6
     - 0
     - not routed
     - 2,645 (top cells)
     - bank_closure6.rst
   * - bank_closure6, detailed route (flow)
     - nco_bank
     - detailed route, port budgets from the placement's tree
     - +8.2
     - 0
     - +5.2
     - 0
     - 0 router markers
     - 2,645 (top cells)
     - bank_closure6.rst
   * - bank_closure6, ECO round 1 (flow), outside the chain
     - nco_bank
     - routed again
     - -7.5
     - -7.5
     - -11.8
     - 0
     - 0 router markers
     - 2,654 (top cells)
     - bank_closure6.rst
   * - bank_closure6, threshold swaps (flow)
     - nco_bank
     - 5_2_swap on the detailed route, port budgets from the extracted tree
     - +3.3
     - 0
     - +1.2
     - 0
     - 0 router markers
     - 2,645 (top cells)
     - bank_closure6.rst
   * - bank_closure6
     - nco_bank
     - sign-off, SIGNOFF PASS, and with ``--release``
     - +3.6
     - 0
     - +0.7
     - 0
     - clean
     - 2,645 (top cells)
     - bank_closure6.rst
