Second closure run of the top
=============================

Run ``bank_closure2`` took the top again from placement with the fixes that
runs/closure.rst named for the misses of ``bank_closure``, and added a third
ECO round when the first two did not converge. The partition is unchanged
(run ``channel_closure``).

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Miss of bank_closure
     - Change (commit 5823e1b unless noted)
   * - DRC M4.W.3 and M5.W.3 at the trunk
     - The trunk's non-default rule takes three times the minimum width on M4
       to M7 (0.072 um on M4 and M5, 0.096 um on M6 and M7), spacing twice.
       The deck flags short wire pieces whose width is an even multiple of
       the minimum; the rule at twice the width made such pieces beside the
       north ``clk`` pin.
   * - Setup, ``scan_in[55]`` to the first ``ctrl_clk`` chain flop
     - A chain whose first flop lies more than 50 um from its ``scan_in``
       port starts at the flop nearest that port. The ``ctrl_clk`` chain now
       starts at ``u_control_port/reg_ack``, 44.2 um from its pin, not 119.4 um
       away in the spine. Seven of the top's eight chains moved their first
       flop; the partition's six chains all start within 50 um and keep
       their order.
   * - Slew on 11 pins after the ECO's reroute
     - The ECO's repair_design keeps 25% of slew margin, against 10% before.
   * - Clock slew on ``u_control_port/u_flag_sync/second``
     - The ECO puts a clock buffer halfway from its leaf driver to each clock
       pin over 55 ps of slew at SS. That pin sat in the spine on a leaf of
       the north margin, 107 to 109 um away.
   * - ECO rounds that do not converge (this run)
     - A third round, which repairs once more on the legal placement of its
       new cells (commit of this record).

The partition's placement stage sources the stitching script too. Its
stitching was run again on its global placement in a scratch session, and
the CI trial built its placement from a clean checkout: both gave the six
chains of ``channel_closure`` line for line, so the partition's database
stands and was not built again.

The flow
--------

Slacks are the flow's own, at SS for setup and FF for hold, on placement and
global-route estimates up to the route and on extracted parasitics after it.
Slew counts pins over 0.32 ns at SS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Slew pins
     - Cells
   * - placement (ideal clocks)
     - +4.4
     - 0
     - +0.4
     - not counted
     - 16,686
   * - clock tree, before repair
     - -121.3
     - -2,558.3
     - -26.6
     - not counted
     -
   * - clock tree, after repair
     - +6.3
     - 0
     - +14.1
     - not counted
     - 18,949
   * - global route, before repair
     - -77.5
     - -2,171.3
     - +10.4
     - not counted
     -
   * - global route, after repair
     - +3.2
     - 0
     - +13.0
     - not counted
     - 19,012
   * - routed (extracted)
     - -52.3
     - -2,556.1
     - +6.2
     - 213
     - 19,012
   * - ECO round 1, repaired (estimate)
     - +23.2
     - 0
     - +15.0
     -
     -
   * - ECO round 1, routed
     - -91.5
     - -4,049.8
     - -31.2
     - 18
     - 19,250
   * - ECO round 2, repaired (estimate)
     - +20.7
     - 0
     - +15.0
     -
     -
   * - ECO round 2, routed
     - -157.7
     - -656.0
     - +14.2
     - 19
     - 19,370
   * - ECO round 3, repaired (estimate)
     - +20.3
     - 0
     - +15.0
     -
     -
   * - ECO round 3, on the legal placement (estimate)
     - -38.6
     - -712.5
     - -14.2
     -
     -
   * - ECO round 3, repaired again (estimate)
     - -20.7
     - -20.7
     - +15.0
     -
     -
   * - ECO round 3, routed
     - -88.8
     - -279.9
     - +14.3
     - 18
     - 20,051

The chain change did what it was for: at the first route the
``scan_in[55]`` path has +83.0 ps, where bank_closure missed on it after
every repair. The first route missed instead
on the west capture registers behind ``sample_in_valid``, an enable of 512
registers that reaches them through two BUFx10 of 152 and 162 loads and two
hold buffers, and on the long nets between the partitions' ``scan_out`` pins
and the north edge.

Rounds 1 and 2 each read +20 ps or better on their repair's estimate and
came out 110 and 180 ps worse once routed. The second round's worst path
shows why, in the report of its extracted route::

     1   19.39   15.73   42.23  620.99 v wire5797/Y (BUFx16f_ASAP7_75t_R)
     1    1.80   17.22   73.00  693.98 v wire5796/Y (BUFx16f_ASAP7_75t_SL)
     1    1.66   13.43   26.77  720.76 v wire7739/Y (BUFx2_ASAP7_75t_L)
     1   39.76  195.78   43.64  764.40 v wire7938/Y (BUFx2_ASAP7_75t_L)
     1    7.09   50.23  240.14 1004.54 v wire7937/Y (BUFx2_ASAP7_75t_L)
     1   11.71   15.28   32.37 1036.92 v wire5795/Y (BUFx16f_ASAP7_75t_SL)
     1    5.07   26.89   79.90 1116.82 v u_channel4_scan_out2_buffer/Y (BUFx4_ASAP7_75t_R)

``wire7938`` is a BUFx2 that the second round's repair added on the net
from ``u_channel4/scan_out[2]`` to ``scan_out[26]``. It stands at the top of
the spine at (142.5, 156.6) um and its load ``wire7937`` in the north margin
at (170.2, 252.4) um, so a BUFx2 drove about 124 um of wire over
``u_channel1`` with 196 ps of slew. Repair sized it without that wire: the
nets that repair makes have no parasitics until the next extraction
(EST-0027 in the round's log), and no cell can stand over a partition, so
legal placement puts a buffer meant for the middle of a crossing at one of
its ends. Where repair first put ``wire7938`` was not logged.
The third round therefore estimates every net again on the legal
placement after its first repair, repairs again on that estimate (which read
-38.6 ps before and -20.7 ps after), and legalizes what changed. Inside the
incremental global route that second repair stopped twice (GRT-0703 on
placement estimates, RSZ-0074 on the global route's own), so it runs after
the incremental session, and the round then routes the whole top globally
again ahead of the detailed route.

Round 3 took the worst slack from -157.7 to -88.8 ps and the total from
-656.0 to -279.9 ps, with hold met and no clock pin over 55 ps of slew, but
it did not converge either. Its detailed route took 69 minutes to clear
6,690 markers to none, and the round 76 minutes on 14 threads. The final stage, after fill, reads -93.7 ps and
-285.1 ps at SS. Every failing endpoint is on a net between a partition's
scan pins and the north scan ports: ``scan_out[26]`` (-88.8 ps),
``scan_out[28]``, ``scan_out[25]``, ``u_channel3/scan_in[4]`` and
``u_channel7/scan_in[1]``. Such a net crosses the die over a partition,
where only M7 is free, and its buffers can stand only in the spine, the
channels and the margins. The worst, on the extracted route of round 3::

     1    1.65   17.12   72.89  662.04 v wire5796/Y (BUFx16f_ASAP7_75t_SL)
     1    1.84   12.97   22.56  684.61 v wire7739/Y (BUFx2_ASAP7_75t_SL)
     1    2.64   15.84   23.10  707.70 v wire7938/Y (BUFx2_ASAP7_75t_SL)
     1   36.00  148.51   33.94  741.65 v wire8057/Y (BUFx2_ASAP7_75t_SL)
     1    5.93   45.05  211.19  952.83 v wire7937/Y (BUFx2_ASAP7_75t_SL)
     1   12.99   14.73   31.80  984.63 v wire5795/Y (BUFx16f_ASAP7_75t_SL)

The second repair swapped the BUFx2 cells to SLVT and added ``wire8057``,
another BUFx2, which again drives the crossing to the north margin (36 fF,
149 ps of slew). On the placement estimate that path read -20.7 ps; routed
it reads -88.8 ps. Three rounds of repair on the routed top have failed on
these nets in this run: each repair buffers them with the smallest
buffer that meets slew on its estimate, and the route then lays them longer.
The next step is at the cause and not another round: buffer these crossings
by design before the route, with strong buffers at fixed sites in the
channels and margins on their straight path (as the partitions' scan pins
already have a driver beside them), or keep the small buffers out of
repair_design on nets that leave a partition.

Sign-off
--------

``signoff run signoff/nco_bank.toml -j 10 --record`` on the final database
(about 80 minutes, 77 of them DRC) gave SIGNOFF FAIL: 25 checks passed, slack
and electrical stayed open under their pending rows, and drc and clocks
failed only because nothing failed under their pending rows any more, so
both rows were removed.

.. list-table::
   :header-rows: 1

   * - Check
     - bank_closure
     - bank_closure2
   * - setup at SS
     - -28.3 ps on one path (``scan_in[55]``)
     - -93.6 ps at ``scan_out[26]`` (5 of 202 outputs) and -41.6 ps into
       ``u_channel3/scan_in[4]`` (3 of 5,763 endpoints)
   * - hold
     - met
     - met (+14.3 ps at FF)
   * - slew over 0.32 ns
     - 11 pins at SS, worst 0.349 ns
     - 18 pins at SS, worst 0.432 ns (``wire7937/A``); 6 at TT, 4 at FF
   * - clock slew at TT (60 ps)
     - 60.57 ps on one ``ctrl_clk`` pin
     - met
   * - DRC (227 sampled windows)
     - M4.W.3 (6) and M5.W.3 (2) at the trunk
     - none
   * - static drop VDD / VSS (2.0%)
     - 1.66% / 1.64%
     - 1.66% / 1.64%
   * - virus power
     - 185.1 mW
     - 185.4 mW
   * - crossings, LVS, routing, gatesim, equivalence
     - pass
     - pass

The own checks ran on this database and its sign-off netlist and
parasitics. Flat timing misses setup at SS in func by 77.3 ps, on the same
crossings, and meets everything else: hold +33.4 ps at SS and +10.9 ps at
FF, skew at SS 81.2 ps on ``clk`` and 86.1 ps on ``ctrl_clk`` (35.2 ps in
bank_closure; the latest ``ctrl_clk`` register is at 175.7 ps, and the clock
buffer added for the synchronizer's second stage is the likely cause, which
was not traced). SLVT share (0.2% and
1.0%), partition utilization (54.0%), channels, die aspect (1.600), the
floorplan rules of both levels, scan shift, four-state and the faulty-SRAM
runs (``make sim-checks``) pass, and ``make ir-budget`` gives 2.33% on each
rail (limit 3%). ``make bad-inputs`` passed: each own check failed on its
bad input. ``make handoff`` was not run on this database.

Clock insertion (F1). With the trunk at three times the minimum width, the
``clk`` edge reaches a column tap at SS at 203.6 ps (column 0, on the launch
clock of the worst setup path), against 198.3 ps (column 3) with twice the
width in bank_closure. The mean at the port registers is 393.1 ps at SS and
244.0 ps at FF (389.2 and 240.6 ps in bank_closure), and ``ctrl_clk`` 103.5
and 64.7 ps. The wider wire did not shorten the trunk measurably; why was
not analysed.

The worst setup path of the top, from ``timing/func/SS/setup.rpt``::

     1    0.8084    0.0108    0.2899    0.5309 v u_channel4/scan_out[2] (nco_channel)
     1    2.6445    0.0158    0.0231    0.7077 v wire7938/Y (BUFx2_ASAP7_75t_SL)
     1   36.0022    0.1485    0.0339    0.7416 v wire8057/Y (BUFx2_ASAP7_75t_SL)
     1    5.9298    0.0451    0.2112    0.9528 v wire7937/Y (BUFx2_ASAP7_75t_SL)
     1    5.0845    0.0227    0.0624    1.0470 v u_channel4_scan_out2_buffer/Y (BUFx4_ASAP7_75t_SL)
                                        -0.0936   slack (VIOLATED)
