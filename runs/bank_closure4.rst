Fourth closure run of the top: M7 open over the partitions
===========================================================

Run ``bank_closure4`` finds why the global router never took a net over a
partition in the runs before (``bank_closure2``, ``bank_closure3``), and
builds the top again from its synthesis with that fixed in the flow's first
global route. The partition is rebuilt from the same commit's scripts as run
``channel_closure``. Slacks are the flow's own unless a line says sign-off,
at SS for setup and FF for hold; slew counts pins over 0.32 ns.

Why FastRoute took no crossing over a partition
-----------------------------------------------

The global router's table of original resources per layer (printed by
``global_route -verbose``) was read on the top's clock-tree database
``4_1_cts.odb`` of bank_closure2 in three global routes that differed only
in the routing layers:

.. list-table::
   :header-rows: 1

   * - Routing layers
     - M6
     - M7
     - M8
   * - M2 to M7 (the flow's setting)
     - 1,029,710
     - 904,115
     - not in range
   * - M2 to M7, the M7 supply straps taken out of a copy
     - 1,029,710
     - 1,068,008
     - not in range
   * - M2 to M8
     - 1,029,710
     - 1,451,675
     - 1,187,818

Over the partitions, whose abstract has obstructions on M1 to M6 only, M7
has the supply straps (VDD 912 um2 and VSS 861 um2 of the 8,692 um2 of
``u_channel2``, read from the database) and is otherwise free. Yet with M7
the top layer of the range, its resources were about those of M6, which the
partitions block; with M8 in the range they rose by 547,560, more than the
straps alone took away (163,893). FastRoute therefore counts the top layer
over a block as blocked: with no layer above it for a turn, a route on M7
over a partition is not open to it. That is why rounds 4 and 5 of
bank_closure3 routed every crossing down the channels, along the
partitions' edges or round the end of the die, and why a buffer at a
crossing drove 37 to 50 fF.

The fix, ``open_m7_over_partitions`` in ``flow/scripts/bank_eco_procs.tcl``,
puts M8 into the router's range with a layer adjustment of 1.0, which
leaves it no capacity: M7 over the partitions then counts as free, and no
guide lies on M8, so the top still routes on M2 to M7 as the plan has it.
After each global route of the top, ``report_row_crossings`` lists the nets
whose pins lie on both sides of a row of partitions with the length of their
guides against their half perimeter, and stops the stage if any guide lies
on M8.

Round 7 on the database of bank_closure3
----------------------------------------

Stage ``5_2_eco7`` (``flow/scripts/bank_eco7.tcl``) routed the cells of
round 4 again with the fix. Its global route took 28 seconds with no
overflow and 377,347 um of wire (434,310 um in round 4), used 3.60% of M7,
and listed 273 nets across a row of partitions, the worst at 1.44 times its
half perimeter (nets of ``u_control_port``). Its detailed route went from
6,988 violations after its first pass to 1,829 after its second, on the
curve of round 4 (6,899 and 1,780, clean at 79 minutes), and was then cut
off with the machine, before it had finished. Round 7 therefore has no
timing figures. The build folder was lost with it, and this run rebuilds
both levels.

The top built again with M7 open from its first global route
-------------------------------------------------------------

The flow's global route of the top (``flow/scripts/bank_global_route.tcl``)
now calls ``open_m7_over_partitions`` before it routes, so that the
placement's repair at global route sees the crossings as they will be laid,
and the ECO rounds route the same way. The top's detailed route has its own
stage script (``flow/scripts/bank_detail_route.tcl``) on 14 threads. The
detailed router takes its layers from ``set_routing_layers`` (it refused
``-bottom_routing_layer`` with DRT-0509), so a round sets M2 to M7 again
between its global and detailed route.

``report_row_crossings`` was run once on a bad input: a global route of the
new ``4_1_cts.odb`` with M8 in the range at the platform's adjustment of
0.25 instead of 1.0 stopped with "Bad input: 53 guides on M8".

Global route (stage ``5_1_global_route``, 123 seconds on 8 threads): 19
seconds in the router, no overflow, 370,021 um of wire; M7 at 2.94% of its
derated resources and M8 at none. 272 nets cross a row of partitions; the
longest guides are 1.65 times their half perimeter (``net5485``, 130 um), and
the rest are at 1.43 or less. Repair on its parasitics took 18 buffers and
11 resized cells for 31 slew misses, 15 cells for setup and 25 hold buffers.

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - before repair
     - -18.5
     - -647.9
     - +4.1
   * - after repair and the incremental route
     - -18.4
     - -319.5
     - +14.5

After repair the clock group ``clk`` meets by +20.2 ps, and the scan
connections that missed in every earlier run now meet (``scan_out[4]``, the
worst, +24.8 ps). What is left at -18.4 ps is in the path-delay group, from the
``scan_en`` port into the ``SE`` pins of ``u_control_port/reg_rdata``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_control_port/reg_rdata[8]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by ctrl_clk)
   Path Group: path delay
    Fanout    Cap   Slew  Delay   Time   Description
                            0.0  451.5 v input external delay
         9   38.7   89.8   63.8  723.4 v place5437/Y (BUFx3_ASAP7_75t_SL)
        13   18.6   38.0  179.4  902.8 v place5436/Y (BUFx12f_ASAP7_75t_SL)
                    44.3    8.2  911.0 v u_control_port/reg_rdata[8]$_SDFFE_PP0P_/SE
                          941.2  941.2   max_delay
                                 -18.4   slack (VIOLATED)

The flow's constraints leave ``scan_en`` free, clocked by ``clk`` at the
registers' mean arrival, so that one set of constraints repairs both modes;
the bound of one core period on every crossing from ``clk`` to ``ctrl_clk``
then takes in the scan enable's tree into the control port's registers too.
Sign-off's modes have no such path: ``func`` holds ``scan_en`` at 0, and in
``shift`` both clocks run at 10 ns. The miss is the flow's own, and is
listed here because the ECO rounds judge on the flow's constraints.

Detailed route (stage ``5_2_route``): 58 minutes on 14 threads, from 5,892
violations after the first pass and 974 after the second (round 4 of
bank_closure3: 6,899 and 1,780) to none. On its extraction (round 1,
before):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Slew pins SS / FF
   * - 5_2_route, extracted
     - -21.4
     - -742.7
     - +6.5
     - 233 / 215

The setup misses are the ``scan_en`` paths above (-20.4 ps) and the west
capture registers of ``u_sample_input`` (-21.4 ps at ``west_data[331]``).
The slew misses are nets that the detailed route laid longer than the global
route's estimate: the scan enable's branch into ``u_control_port``
(``place5436/A``, 445 ps, driven by a BUFx3 over about 100 um), the select
nets of the west capture registers in ``u_sample_input`` (up to 378 ps on the
``C`` pins of their multiplexers) and ``u_hop_request/hop_profile[2]``
(377 ps at its QN). No scan connection between a partition and the north
ports is among them.

ECO round 1 (stage ``5_2_eco1``, 14 threads) repaired on that extraction:
repair_design with its 25% slew margin found 123 slew misses and put 90
buffers into 100 nets and resized 24 cells; setup repair resized 3 cells;
one clock buffer went halfway to ``u_control_port/u_flag_sync/second``
(57.0 ps of clock slew at SS, 107.2 um from its leaf buffer); hold repair
put in 101 buffers. 192 cells were added and 26 resized. Its detailed route
went from 6,023 violations after the first pass and 920 after the second to
none, in about 50 minutes.

.. list-table::
   :header-rows: 1

   * - Round 1
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Slew pins SS / FF
   * - repaired (estimate)
     - +25.9
     - 0
     - +15.0
     -
   * - routed
     - -49.8
     - -2,766.7
     - -19.6
     - 2 / 0

Slew is closed but for two pins. Setup got worse where the slew repair
buffered the enable of the west capture registers. The worst path, on the
round's own extraction:

.. code-block:: text

   Startpoint: sample_in_valid (input port clocked by clk)
   Endpoint: u_sample_input/west_data[331]$_DFF_P_
    Fanout    Cap   Slew  Delay   Time   Description
                          408.2  408.2   clock network delay (propagated)
                          375.0  783.2 ^ input external delay
         3    7.4   21.6   47.9  885.3 ^ input642/Y (BUFx12_ASAP7_75t_R)
        53   37.4   58.5   39.7  927.3 ^ u_sample_input/place5507/Y (BUFx10_ASAP7_75t_L)
       110   76.6   92.5   64.8  995.7 ^ u_sample_input/load_slew7692/Y (BUFx16f_ASAP7_75t_R)
        47   34.0   50.2   46.8 1071.6 ^ u_sample_input/place5505/Y (BUFx10_ASAP7_75t_SL)
       106   71.3   85.7   49.5 1128.1 ^ u_sample_input/wire7687/Y (BUFx16f_ASAP7_75t_R)
                   185.2   58.4 1186.5 ^ u_sample_input/_2901_/B (AND3x2_ASAP7_75t_L)
         1    2.5   28.9   59.1 1245.6 ^ u_sample_input/_2901_/Y (AND3x2_ASAP7_75t_L)
                          346.4 1287.6   clock network delay (propagated)
                                 -49.8   slack (VIOLATED)

``sample_in_valid`` reaches the enables of the west capture registers
through four buffers in series, two of them BUFx16f cells that drive 110
and 106 loads, with 58 ps of wire into the AND gates; and those registers
are clocked 62 ps before the registers' mean arrival (346.4 against
408.2 ps), from which the port's budget counts. The hold miss is the
clock buffer of the round: ``u_flag_sync/second`` is now clocked 56 ps
after ``u_ack_sync/first``, which feeds it (-19.6 ps at FF). The repair
had no parasitics for the buffer's new nets (EST-0027).

The log of round 1 was overwritten when the stage was started again by
mistake and stopped a few seconds in, before it had written anything else;
its figures here were read from that log before, and the paths from its
database and extraction, which were kept.

ECO round 2 (stage ``5_2_eco2``) first stopped at the end of its incremental
global route with GRT-0232 (routing congestion too high), after legal
placement had moved one of its new cells 43.6 um. It now routes the whole
top globally afresh (``eco_full_route`` in ``flow/scripts/bank_eco2.tcl``;
``flow/scripts/bank_eco_round.tcl`` is unchanged for round 1, whose stage
stamp was rewritten by hand so that it was not run again). On round 1's
extraction it found 54 slew misses at its margin (36 buffers in 53 nets, one
cell resized), 105 setup endpoints (17 cells to a faster threshold voltage,
4 sized up) and 19 hold endpoints (27 buffers): 63 cells added, 18 resized.
The global route again had no overflow; the detailed route went from 6,046
violations through 971, 729 and 81 to none in 61 minutes, and the stage took
65 minutes.

.. list-table::
   :header-rows: 1

   * - Round 2
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Slew pins SS / FF
   * - before (round 1 routed)
     - -49.8
     - -2,766.7
     - -19.6
     - 2 / 0
   * - repaired (estimate)
     - +21.7
     - 0
     - +15.0
     -
   * - routed
     - -38.9
     - -244.2
     - -2.0
     - 0 / 0
   * - final stage, after fill
     - -30.8
     - -70.1
     - -4.4
     -

Every setup miss left is a west capture register behind ``sample_in_valid``
(``west_data[331]`` -38.9 ps, ``west_data[308]`` -35.5 ps, then -17.5 ps and
less). The hold misses at FF are three scan inputs of ``u_config_bus`` and
``u_sample_input`` at -2.0 ps and less. No clock pin is over 55 ps of slew
at SS, and no pin is over the slew limit at either corner.

The chain to fill now ends at round 2: each round routes the whole top
again, and round 3 (a second repair on the legal placement) would have
taken another hour. It remains a target (``make nco_bank-eco3``) and was not
run on this route.

.. image:: ../doc/images/nco_bank_routed.png
   :width: 600

The routed top: the crossings run straight up and down over the partitions
on M7 (the vertical lines over the blocks), between the spine and the north
and south pins.

Sign-off of the rebuilt levels
------------------------------

The partition's sign-off run on its rebuilt database gave SIGNOFF PASS with
the figures of channel_closure (setup +4.0 ps, hold +10.9 ps, 21.52 mW).

A first sign-off run of the top with ``--only slack,electrical,clocks``
showed that electrical now passes, so the pending row
``nco_bank:electrical`` was removed and the row ``nco_bank:slack``
rewritten before the whole run. Sign-off's worst paths (``timing/func/SS``
and ``timing/func/FF``):

.. code-block:: text

   fail setup/func/SS: -0.030459 ns, sample_in_valid to
        u_sample_input/west_data[331]$_DFF_P_/D; 6 of 5763 endpoints miss,
        by 0.06794 ns in all
   fail hold/func/FF: -0.003863 ns, sample_in_data[444] to
        u_sample_input/west_data[444]$_DFF_P_/D; 4 of 5756 endpoints miss,
        by 0.006108 ns in all

   hold/func/FF, the capture clock of west_data[444]:
     0.1385 ^ clkbuf_column1/Y (BUFx12_ASAP7_75t_L)
     0.1555 ^ clkbuf_delay_column1_registers5860/Y (BUFx4_ASAP7_75t_L)
     0.1705 ^ clkbuf_delay_column1_registers5866/Y (BUFx4_ASAP7_75t_L)
     0.1860 ^ clkbuf_delay_column1_registers5867/Y (BUFx4_ASAP7_75t_L)
     0.2735 ^ u_sample_input/west_data[444]$_DFF_P_/CLK
   against the mean arrival of 0.2302 ns at which the input delay starts

The whole sign-off run of the top (``signoff run signoff/nco_bank.toml -j 10
--record``, about 74 minutes) gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3661 s
           note: the deck ran on 227 of the die's 1134 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1275 s
   PASS  electrical   13 of 13 items passed, 737 s
   OPEN  slack        30 of 33 items passed, 738 s
   SIGNOFF OPEN nco_bank (not signed off): 28 passed; open: slack; not
     applicable: frozen, antenna, rebuilt, faults, record
   figures: cell_area_um2=2640 wire_length_um=3.3782e+05 power_mw=185.11
     setup_slack_ns=-0.030459 hold_slack_ns=-0.003863 timed_endpoints=11932

Static drop is 1.66% on VDD and 1.63% on VSS at 185.1 mW of virus power,
and ``make ir-budget`` adds the partition's run to 2.329% and 2.330% at 1.25
times that power (limit 3%). The drop maps are
``doc/images/nco_bank_drop_VDD.png`` and ``doc/images/nco_bank_drop_VSS.png``.

Own checks on the rebuilt databases
-----------------------------------

``make flat-timing`` read sign-off's netlists and parasitics of both levels:

.. code-block:: text

   RESULT flat_setup_SS_func -21.0ps >=0.0ps FAIL
   RESULT flat_hold_SS_func +1.8ps >=0.0ps PASS
   RESULT flat_skew_clk_SS_func 81.4ps <=100.0ps PASS (18523 registers, latency 364.9 to 446.3 ps)
   RESULT flat_skew_ctrl_clk_SS_func 48.9ps <=100.0ps PASS (88 registers, latency 88.7 to 137.5 ps)
   RESULT flat_setup_FF_func +140.1ps >=0.0ps PASS
   RESULT flat_hold_FF_func -9.7ps >=0.0ps FAIL
   RESULT flat_hold_FF_shift -9.7ps >=0.0ps FAIL
   Worst setup path: sample_in_valid -> u_sample_input/west_data[331]$_DFF_P_/D, -21.0 ps
   Worst hold path: sample_in_data[444] -> u_sample_input/west_data[444]$_DFF_P_/D, -9.7 ps

Shift-mode setup, the bypass check and skew pass at both corners. The other
own checks on the rebuilt databases pass: die aspect 1.600, channels at most
10.37 um, partition utilization 54.0%, SLVT share 0.2% (partition) and 0.6%
(top), and the floorplan rules of both levels. ``make
sim-checks`` passed on the flow's final netlists of both levels: 56 of 56
chains shift (18,607 flops), no output unknown after reset, and BIST reports
the stuck cell and the aliased address.

What the west sample ports need
-------------------------------

Three repairs have worked on this path: at global route (-18.4 ps after
repair), ECO round 1 (-49.8 ps, its slew repair put the enable's tree into
series) and ECO round 2 (-38.9 ps, -30.5 ps at sign-off). Each sized or
buffered the tree of one port that drives the enables of several hundred
registers, within a budget that counts from the mean clock arrival, and the
hold side of the same ports misses by 3.9 ps, so no repair can take delay
out of one without taking margin from the other. The cause is in the
structure:

- ``sample_in_valid`` enables every west capture register. Registering it
  next to its pin in several copies, each for a group of capture
  registers, and applying it one stage later takes the fanout out of the port
  path; that is an RTL change of ``u_sample_input``.
- The west capture registers have their own branch of the clock tree, with
  three delay buffers. Against the mean arrival from which the port budgets
  count, it arrives 62 ps before it at SS in the flow's timing and 43 ps
  after it at FF in sign-off's, so setup at SS and hold at FF both sit at the
  edge. A branch that follows the mean arrival at both corners is the tree's
  side of the fix.

Neither was tried in this run.
