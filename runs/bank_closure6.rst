Sixth closure run: short resets and the ctrl_clk chain ends
=============================================================

Run ``bank_closure6`` builds both levels again from synthesis, from an empty
build folder, after one RTL change of ``profile_select`` and a change to the
top's constraints for the two ends of the ``ctrl_clk`` scan chain. Slacks
are the flow's own unless a line says sign-off, at SS for setup and FF for
hold, and slew counts pins over 0.32 ns.

The failing test and the RTL change
-----------------------------------

A partition reset of exactly one or two cycles let the phase shaper's error
register ``e`` take phases from before the reset. The stage 5 registers of
``profile_select`` (the selected accumulators, frequency word, offsets and
reset flags) and its stage 6 registers (``phase0``, ``phase1`` and their
reset flags) had no reset, and the error register loads from stage 6 at
every edge once the reset ends. A reset of three cycles or more flushes both
stages while the error register is held at 0, which is why the bench's
longer resets passed. At the top, an ``rst_n`` pulse shorter than a ``clk``
cycle gives the partitions two cycles of reset through the spine reset
register.

The bench got two new cases in ``+test=resets`` (commit 5676a63): in
``nco_channel_tb``, partition resets of exactly one and two cycles while
profile 0 plays a frequency word with nonzero low 14 bits, and in
``nco_bank_tb``, ``rst_n`` pulses of 150 and 650 ps that no ``clk`` edge
samples low. Both compare every output bit for bit with the model from the
reset state. On the RTL before the change they fail:

.. code-block:: text

   BENCH FAIL at 1344.0 ns, edge 1428: rst_n low for 1 edge: 91 of 200 pairs differ from the model
   BENCH FAIL at 1668.7 ns, edge 1773: rst_n low for 2 edges: 81 of 200 pairs differ from the model
   BENCH FAIL at 32458.3 ns, edge 34487 (E0 + 106): stream 31 cycle 86, 0 after the landing:
     dac_data 00034e1f00014e1f, expected 00024e1f00014e1f

Commit 4e8173b resets both stages to zero, which is what a longer reset
flushes through them, since every accumulator, frequency word and offset is
0 in reset. With it the bench passes at both levels (``rst_n low for 1 edge:
200 pairs follow the model``). The other registers without a reset in the
channel and the top were read for the same fault. Each is a data or output
pipeline, or is taken only under a valid flag that is reset (the sequencer's
head, next and in-flight entries and its arm counts, the partition's captured
request fields, the top's hop capture), so none carries a value from before
a short reset into the channel state.

The ctrl_clk chain ends
-----------------------

The top's shift constraints had every ``scan_in`` and ``scan_out`` bit on
``clk``, but chain 55 is the top's ``ctrl_clk`` chain. The paths from
``scan_in[55]`` to its first flop and from its last flop to ``scan_out[55]``
were then crossings under the 10 ns ``max_delay`` with no hold check in
shift. Commit bc97a0d puts both ends on ``ctrl_clk`` in the func, shift and
flow constraints, with the same budgets (376 ps in func, 4.0 ns in shift),
and drops the crossing entry for ``scan_out[55]``, which is no longer a
crossing. ``signoff run --early`` on the top's netlist passed sdc,
constrained and exceptions with them.

The same run also repairs slew at the top's global route to 25% under the
limit, as the ECO rounds do, where ``bank_closure5`` used 10% (commit
bbfdba0).

Partition
---------

The partition was built from synthesis in about 25 minutes on 8 threads,
the detailed route taking 20 of them (9,037 violations after the first pass,
then 1,679, 1,394, 126, 15 and none).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
   * - clock tree, before repair
     - +22.1
     - 0
     - -26.6
     -
   * - clock tree, after repair
     - -0.4
     - -0.4
     - +17.1
     - 28,721
   * - global route
     - -10.7
     - -73.3
     - +16.2
     - 28,721
   * - final, flow's report
     - +1.9
     - 0
     - +9.7
     - 28,721
   * - sign-off
     - +2.2
     - 0
     - +9.7
     - 28,721

``signoff run signoff/nco_channel.toml -j 3 --record`` gives SIGNOFF PASS
(28 checks), and ``--release`` SIGNOFF PASS (29 checks). Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, hold at FF (func)
     - +2.2 ps (``cfg_wdata[31]`` to ``u_regs/wdata_q[31]``), +9.7 ps
       (``u_regs/wdata_q[26]`` to ``u_sram0``)
   * - clock skew, latency, port skew (SS)
     - 22.2 ps, 191.3 ps, 9.1 ps
   * - clock slew
     - 21.0 ps
   * - static IR drop
     - 0.198% (1.388 mV)
   * - power
     - 21.34 mW, 8.97 mW of it in the two SRAMs
   * - utilization
     - 53.96%
   * - router violations, DRC
     - 0, 0 (16,601 markers in rules that stock blocks break too)
   * - mutants, coverage
     - 100% of both draws; 100.0% of lines and 99.3% of branches

The worst setup path is a port path at the partition's input budget, as in
``channel_closure`` (+4.0 ps there, on ``timebase[14]``).

Top, from synthesis to the detailed route
-----------------------------------------

The top followed on the partition's new views, from synthesis to the
detailed route in about 70 minutes, 62 of them in the detailed route on 14
threads (5,523 violations after the first pass, then 663, 500 and 63, held
at 3 to 9 through the stubborn tiles passes, and none after the last).

.. list-table::
   :header-rows: 1

   * - Stage (flow)
     - Setup (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Notes
   * - clock tree, after repair
     - +21.7
     - 0
     - +10.1
     - ``clk`` over the top's registers 417.1 to 488.8 ps at SS
   * - global route, after repair
     - -0.5
     - -0.5
     - +14.6
     - no overflow, 362,769 um, 273 nets across a row of partitions; 144
       slew misses of the 25% target, 58 buffers, 78 cells resized, 29 hold
       buffers
   * - detailed route, extracted
     - +8.2
     - 0
     - +5.2
     - one slew pin at SS (``u_control_port/_485_/A1``, 320.24 ps), one
       clock pin at 60.8 ps at SS
   * - ECO round 1, routed
     - -7.5
     - -7.5
     - -11.8
     - outside the chain, see below

The slew repair at 25% left one slew pin after the detailed route, where
``bank_closure5`` had 17 at the same point.

ECO round 1 and the threshold swaps
-----------------------------------

Round 1 (32 minutes) repaired 56 slew misses of its 25% target, put a clock
buffer halfway to ``u_control_port/u_flag_sync/second`` (60.8 ps of clock
slew at SS, 104.2 um from its driver) and 72 hold buffers, and routed the
whole top again. Its route came out worse than the one it started from:

.. code-block:: text

   Round 1, routed at slow: setup WNS -7.5 ps, TNS -7.5 ps, hold WNS 6.7 ps
   Round 1, routed at fast: setup WNS 159.3 ps, TNS 0.0 ps, hold WNS -11.8 ps
   scan_out[4] (output)                       939.46  946.92   -7.46 (VIOLATED)
   u_control_port/u_flag_sync/second/SI         122.47  110.70  -11.77 (VIOLATED)

The hold miss is the synchronizer behind the new clock buffer, whose net the
repair had no parasitics for. The chain to fill therefore leaves round 1 out
and takes a new stage, ``5_2_swap`` (``flow/scripts/bank_swap.tcl``), on the
detailed route. It changes cells only to another threshold variant of the
same size, whose footprint and pins the kit draws alike, so the placement
and the route stay as they are.

The first database from the stage swapped only the slew driver
(``place5213``, BUFx2 LVT to SLVT) and went to fill. The final stage, which
reads the port budgets again on the extracted tree, then read -5.6 ps of
setup and -5.4 ps of hold, and a sign-off run on that database
(``build/signoff/bank_pre``, stopped after its timing and layout checks)
agreed:

.. code-block:: text

   fail output_setup/func/SS: -0.005037 ns, u_channel0/scan_out[4] to scan_out[4]
   fail hold/func/FF: -0.005837 ns, scan_in[49] to u_combiner/component[1].column0[17]/SI;
        3 of 5757 endpoints miss
   fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS:
        on M2 at 194.376 117.603 um, on M2 at 9.114 128.943 um
   fail wells: 3 n-wells reach no tap (fill every row): 309.393,156.2625 um,
        209.493,156.2625 um, 106.893,156.2625 um

The swap stage now reads the budgets again on the extracted tree as well,
and swaps the cells of each failing path: four buffers of the ``scan_out[4]``
path RVT to LVT for setup, the input buffers of the three hold misses LVT to
RVT, and the leaf clock buffer of ``column0[17]`` LVT to SLVT for the last
0.7 ps of hold. The flow then reads +3.3 ps of setup at SS and +1.2 ps of
hold at FF, with no slew pin.

The two layout misses had causes of their own. The rows that no M5 strap
reaches are blocked for placement, and the filler stayed out of the
blockages too, so three short stretches of the spine's top row between two
blockages held cells in an n-well with no tap. The fill stage now removes the
blockages first and fills every row. The two missing wire ends were router
wires that end on a 3 nm piece with no extension, such as ``( 194370 * ) (
194373 * 0 )``: KLayout's DEF reader gives the merged wire that end, so the
GDS stopped 6 nm short of the database's wire. The final stage leaves such a
point out of its DEF, which gives the same shape as the database.

A whole sign-off run on the database with these swaps then failed its
routing check with 16,144 M2 min-area markers and corner-spacing markers on
M2 to M6: the swap stage had saved the database that it had extracted, and
extraction drops the router's patches (the final stage saves before it
extracts for the same reason). The stage is now two: ``5_2_swap_plan``
plans the swaps on its extraction and writes them to ``5_2_swap_plan.tcl``,
and ``5_2_swap`` makes them on the detailed route's database as it was
saved. The wire ends that the DEF fix had dropped were part of those lost
patches, and with the patches kept the final stage finds none to drop.

Flat timing on that run's netlists and parasitics (``make flat-timing``)
met setup and hold at both corners and missed the clock skew at SS again:

.. code-block:: text

   RESULT flat_setup_SS_func +13.8ps >=0.0ps PASS
   RESULT flat_hold_FF_func +1.2ps >=0.0ps PASS
   RESULT flat_skew_clk_SS_func 104.2ps <=100.0ps FAIL (18523 registers, latency 341.8 to 446.0 ps)
   RESULT flat_skew_clk_FF_func 51.1ps <=100.0ps PASS (18523 registers, latency 208.2 to 259.4 ps)

The two latest registers were again the core reset synchronizer
(``u_reset/u_core_sync``, 445.8 and 446.0 ps), 31.6 ps after the next
(``u_sample_input/spine_data[86]``, 414.3 ps), read with sta on the top's
netlist and parasitics from that run. They are the only sinks of the north
margin's tree, which the clock tree's balancing had given 14 delay buffers
before repair moved the other branches. The swap stage now also takes every
clock buffer whose loads are only registers more than 50 ps after the
median of the top's registers one threshold faster. That swapped the 18
buffers of the north margin's tree to SLVT and moved the two flops from
471.9 to 407.7 ps in the flow's extraction (median 405.3 ps), with setup
and hold unchanged. The plan holds 27 swaps in all.

Sign-off of the top
-------------------

``signoff run signoff/nco_bank.toml -j 12 --record`` on the final database
(about 25 minutes, the drc check the longest at 1,509 s):

.. code-block:: text

   PASS  slack        33 of 33 items passed, 294 s
   PASS  electrical   13 of 13 items passed, 286 s
   PASS  lvs          7 of 7 items passed, 556 s
   PASS  routing      6 of 6 items passed, 578 s
   PASS  ir           2 of 2 items passed, 668 s
   PASS  drc          3 of 3 items passed, 1509 s
   figures: cell_area_um2=2645 wire_length_um=3.3086e+05 power_mw=184.07
     setup_slack_ns=0.003647 hold_slack_ns=0.000726 timed_endpoints=11932
   SIGNOFF PASS nco_bank: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run signoff/nco_bank.toml -j 13 --release`` on the same database
then gave ``SIGNOFF PASS nco_bank: 30 passed`` (its drc check 1,324 s).

The worst paths, from the run's ``timing/func`` reports, are port paths
with little margin:

.. code-block:: text

   setup/func/SS +3.6 ps: u_channel0 -> scan_out[0]
   hold/func/FF  +0.7 ps: scan_in[49] -> u_combiner/component[1].column0[17]/SI
   hold/func/TT  +7.7 ps, hold/func/SS +15.6 ps (the same path)

The mutation run caught 28 of 30 mutants and 20 of 20 in control. Two
survive: ``flag_hold`` in ``rtl/config_bus.v`` held at 0, the known survivor
of earlier draws, and bit 5 of the new reset value of ``phase1`` in
``u_channel1`` inverted. Only a reset that no phase reset follows shows the
second, and the top's short-reset cases drove channel 0 alone. They now
drive all eight channels, each with its own frequency words and constant
input at unity gain (commit e6ff7b7), and ``signoff run --only
lock,design,bench,mutants,coverage`` on the same draw then caught 29 of 30,
``flag_hold`` being the one left, and ``--only gatesim`` passed the new
bench on the final netlists (22 of 22 items). On scratch copies in which ``phase0`` or
``phase1`` of ``u_channel1`` alone resets to 0x20, the resets run fails:

.. code-block:: text

   BENCH FAIL at 33073.9 ns, edge 35141 (E0 + 256): stream 31 cycle 236, 3 writes landed:
     dac_data 0135286ff16b3f7d, expected 01352870f16b3f7d

Static drop is 1.640% on VDD and 1.588% on VSS at 184.1 mW of virus power,
and ``make ir-budget`` adds the partition's run to 2.293% and 2.233% at
1.25 times that power (limit 3%). The drop maps
``doc/images/nco_bank_drop_VDD.png`` and ``doc/images/nco_bank_drop_VSS.png``
were drawn again from this run.

Own checks and hand-off views
-----------------------------

``make flat-timing`` on sign-off's netlists and parasitics of both levels:

.. code-block:: text

   RESULT flat_setup_SS_func +13.8ps >=0.0ps PASS
   RESULT flat_hold_SS_func +15.6ps >=0.0ps PASS
   RESULT flat_skew_clk_SS_func 72.5ps <=100.0ps PASS (18523 registers, latency 341.8 to 414.3 ps)
   RESULT flat_skew_ctrl_clk_SS_func 26.3ps <=100.0ps PASS (88 registers, latency 87.1 to 113.4 ps)
   RESULT flat_setup_FF_func +132.2ps >=0.0ps PASS
   RESULT flat_hold_FF_func +1.0ps >=0.0ps PASS
   RESULT flat_skew_clk_FF_func 51.1ps <=100.0ps PASS (18523 registers, latency 208.2 to 259.4 ps)

The shift runs give the same skew and hold and pass setup and the bypass
check. ``make sim-checks`` passed on the final netlists: 56 of 56 chains
shift (18,607 flops), no output unknown after reset, and the BIST of the
flat netlist reports the stuck cell and the aliased address. SLVT share
(0.2% partition, 0.5% top), partition utilization (54.0%), channels
(8.21 to 10.37 um), die aspect (1.600) and the floorplan rules of both levels
pass. ``make bad-inputs`` passed after the hand-off: every own check failed on
its bad input.

``make handoff`` wrote every view of both levels from these databases and
sign-off runs (``build/handoff/MANIFEST.txt``, "Complete", at commit 4227d49
with only documents changed; not committed). With their sizes in bytes:

.. code-block:: text

   nco_bank.gds            139,883,040  (the partitions merged in)
   nco_bank.lef                142,782
   nco_bank.v                3,148,593
   nco_bank_{slow,typical,fast}.lib   586,976 / 586,323 / 585,918
   nco_bank_{slow,typical,fast}.spef  48,021,790 each (one set of RC rules)
   nco_bank_{func,shift}.sdc          4,138 / 3,143
   nco_bank_virus.saif       4,279,084
   nco_channel.gds          47,939,974
   nco_channel.lef              42,844
   nco_channel_{slow,typical,fast}.lib  209,950 / 209,662 / 209,539
   nco_channel_virus.saif    6,699,663
   reports/summary.txt, timing/{func,shift}/{SS,TT,FF}/{setup,hold}.rpt, ir/{VDD,VSS}.log

The top's summary gives the ``clk`` insertion at its registers as 341.8 to
414.3 ps (mean 380.1) at SS and 208.2 to 259.4 ps (mean 234.6) at FF, and
``ctrl_clk`` 87.1 to 113.4 ps (mean 101.6) at SS and 50.2 to 73.9 ps (mean
63.1) at FF.

Not run
-------

One ``make signoff`` in a single invocation from a clean checkout was not
run. Its steps ran as separate makes from an empty build folder, and the
top's swap, fill and final stages ran again each time their scripts
changed, as the sections above describe.
