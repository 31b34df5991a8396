Chip integration
================

The chip carries two banks, one in front of each DAC core. Each bank is one
hard block, ``nco_bank``, with its own pins, clocks, resets, register port,
scan ports and bumps, and nothing in one bank depends on the other. Scheduled
sample times count from each bank's own core reset (doc/interface.rst, Samples
and hops), so the two banks keep one time base only if both ``rst_n`` are
released at the same edge of one clock.

Both levels sign off on the databases of run ``bank_closure6``
(runs/bank_closure6.rst): the partition and the top each give SIGNOFF PASS,
also with ``--release``, and release 1.1 is made from them. That run built
both levels again from synthesis after the partition's ``profile_select``
began to reset its selected words and sample phases, and after the top's
constraints put both ends of the ``ctrl_clk`` scan chain on ``ctrl_clk``.
Neither changes the pins, the outline or the port budgets.

Release 1.0 was made from the databases of runs ``channel_closure`` and
``bank_closure`` (runs/closure.rst), with the top not signed off. Where a
figure below has not been measured again on ``bank_closure6``, its run
column or its sentence names the earlier run, and the pins, outline and
chain ends it gives hold for both.

Every figure below names its run.

Outline and pins
----------------

Coordinates are in um from the lower left corner of the bank's die.

.. list-table::
   :header-rows: 1
   :widths: 32 44 24

   * - Item
     - Size
     - Run
   * - Die
     - 418.608 x 261.630 um (109,520 um2, 1.60:1)
     - bank_closure
   * - Partitions
     - eight of 93.312 x 93.150 um in two rows of four, channels 0 to 3 in
       the north row (R0) and 4 to 7 in the south row (MX)
     - channel_closure, bank_closure
   * - Channels, margins, spine
     - 8.208 um between partitions, 10.368 um to the east and west edges,
       10.260 um to the north and south edges, a 54.810 um spine
     - bank_closure
   * - Layers
     - signals on M2 to M7 (over the partitions on M7 only), and power only
       on M8 and M9
     - bank_closure

Every pin is 0.024 um wide and 0.384 um deep. The budgets are the
specification's, counted as described under Clocks.

.. list-table::
   :header-rows: 1
   :widths: 9 35 7 20 29

   * - Side
     - Ports
     - Layer
     - Span along the edge
     - Budget in ``func``
   * - West
     - ``sample_in_valid``, ``sample_in_data[511:0]``
     - M4
     - y = 105.468 to 156.156
     - 375 ps input delay
   * - East
     - ``dac_valid``, ``dac_data[63:0]``
     - M4
     - y = 105.804 to 155.820
     - 420 ps output delay
   * - South
     - ``hop_req_*`` (16 pins) in, ``hop_status_profile[39:0]`` and
       ``hop_status_error[7:0]`` out
     - M5
     - x = 179.772 to 238.812
     - 610 ps each way
   * - North
     - from west to east: ``scan_in[55:0]``, ``reg_req``, ``reg_write``,
       ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``ctrl_clk``,
       ``ctrl_rst_n``, ``clk`` (x = 214.188), ``rst_n``, ``scan_en``,
       ``test_mode``, ``reg_ack``, ``reg_rdata[31:0]``, ``scan_out[55:0]``
     - M5
     - x = 129.708 to 288.876
     - ``reg_*`` 4.0 ns each way on ``ctrl_clk``, scan ports 376 ps on
       ``clk`` (``scan_in[55]`` and ``scan_out[55]``, the ``ctrl_clk``
       chain, on ``ctrl_clk``)
   * - Over the die
     - ``VDD``, ``VSS``
     - M9
     - straps over the whole die
     -

The pin positions are those of the final DEF of bank_closure. In ``shift``
every port has 4.0 ns each way on the 10 ns clock of its chain, which for
``scan_in[55]`` and ``scan_out[55]`` is ``ctrl_clk``. In ``func`` each reset pin
must reach its synchronizer within one period of its own clock, with no hold
check. The bank was timed with every input driven by ``BUFx4_ASAP7_75t_R`` and
every output loaded with 5 fF, so a chip that drives or loads a pin more
heavily must time it again.

Clocks
------

The port budgets count from the mean clock arrival at the port registers, not
from the clock pin. The insertion delay is therefore not part of a budget, but
the chip must account for it. For example, at SS the ``clk`` edge reached the
port registers on average 389.2 ps after the ``clk`` pin in bank_closure, so a
sample must be valid at its pin no later than 764 ps after the edge at the
``clk`` pin. It must also stay stable until the mean edge itself (the minimum
input delay is 0), which at FF comes 240.6 ps after the edge at the pin. The
chip's clock must reach the bank's clock pins early by about these delays, or
the chip's own timing must take them.

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 30 24

   * - Clock pin
     - Period (func, shift)
     - Corner
     - Range over all registers (bank_closure)
     - Mean at the port registers (bank_closure)
   * - ``clk``
     - 941.176 ps, 10 ns
     - SS
     - 362.3 to 446.0 ps (18,523 registers)
     - 389.2 ps (652 registers)
   * - ``clk``
     -
     - FF
     - 224.2 to 259.3 ps
     - 240.6 ps
   * - ``ctrl_clk``
     - 8 ns, 10 ns
     - SS
     - 89.3 to 124.5 ps (88 registers)
     - 109.2 ps (79 registers)
   * - ``ctrl_clk``
     -
     - FF
     - 50.4 to 83.3 ps
     - 68.8 ps

The ranges over all registers come from the flat timing of both final
netlists (``make flat-timing``), and the means from sign-off's port skew
check. In bank_closure every ``clk`` port register lies within 16.8 ps of the
mean at SS, and every ``ctrl_clk`` one within 18.5 ps. Inside a partition the
mean arrival at its own port registers is 195.7 ps at SS and 113.8 ps at FF
from its ``clk`` pin (channel_closure). The skew over all ``clk`` registers of
the hierarchy is 83.6 ps at SS, against the specification's 100 ps
(bank_closure). The two clocks are asynchronous to each other in ``func``. In
``shift`` both pins take the one 100 MHz test clock.

In bank_closure6 the register nearest the mean arrival, from which the port
budgets count, is clocked 380.1 ps after the ``clk`` pin at SS and 234.6 ps
at FF, and 101.6 and 63.1 ps after the ``ctrl_clk`` pin (sign-off's
figures). Over all registers of the hierarchy ``clk`` arrives 341.8 to
414.3 ps after its pin at SS and 208.2 to 259.4 ps at FF, and ``ctrl_clk``
87.1 to 113.4 ps and 50.2 to 73.9 ps (``make flat-timing``). The skew of
``clk`` is 72.5 ps at SS and 51.1 ps at FF, against the specification's
100 ps.

Resets
------

Both resets are active low and asserted asynchronously, and each is released
through a synchronizer in its own domain. Neither needs the other to be
released first, because the register port takes no transfer until both have
been released. At power-up ``rst_n`` must be held low for at least 16 ``clk``
cycles and ``ctrl_rst_n`` for at least 4 ``ctrl_clk`` cycles, with both
clocks running. E0 is the first ``clk`` edge at which ``rst_n`` is sampled
high.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - ``clk`` edge
     - Event
   * - E0+3
     - The core reset ends after this edge, and the timebase reads 0 in the
       next cycle. A register request that waited is acknowledged within 16
       ``ctrl_clk`` cycles from here.
   * - E0+4
     - The top takes data. The first sample and the first hop are captured,
       and the hop has tag 0.
   * - E0+6
     - The partitions take data.
   * - E0+11
     - The first pair whose ``dac_data`` follows the numerics is captured.
       Pairs captured at E0+4 to E0+10 reach the DAC with ``dac_valid`` but
       with data that the numerics do not fix.
   * - E0+13
     - The first accepted sample reaches ``dac_data`` after this edge.
   * - E0+67
     - The register port takes transfers again within three ``ctrl_clk``
       cycles after this edge.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Bank
     - Open register transfer
   * - ``rst_n``
     - The top's ``clk`` registers are reset from the third ``clk`` edge after
       the fall, the partitions' from the fifth. Samples and hops in flight
       are lost, ``dac_valid`` is 0 from the third edge, every register
       returns to its reset value, both schedule banks become IDLE and the
       timebase restarts. The hop SRAMs keep their contents.
     - Ends within 16 ``ctrl_clk`` cycles with ``reg_ack``, either normally or
       as dropped (``reg_rdata`` 0, STATUS[0] set). It is never replayed. A
       request that the port takes within three ``ctrl_clk`` cycles after the
       fall also ends as dropped, and later ones wait.
   * - ``ctrl_rst_n``
     - The port goes idle at the third ``ctrl_clk`` edge after the fall, with
       ``reg_ack`` and ``reg_rdata`` 0, and ignores ``reg_req`` until
       ``ctrl_clk`` edge E0c+4. The core runs on undisturbed.
     - Gets no ``reg_ack`` after that edge. A write that the core had already
       taken may have taken effect.

With ``test_mode`` at 1, each reset pin drives its domain's reset pipeline
directly, bypassing the synchronizer. Stitching ends every scan chain on a flop
whose value is known after reset, chosen from 952 such flops in a partition
and 726 at the top (channel_closure, bank_closure), so ``scan_out`` no longer
shows a capture register without reset in functional mode. The four-state
check of ``make sim-checks`` finds no output unknown after reset on the flat
final netlists (bank_closure).

Supplies and IR drop
--------------------

The bank has one supply domain, ``VDD`` and ``VSS``. Power and IR drop are
taken at the typical corner (0.70 V, 25 C), and timing at SS (0.63 V, 100 C)
and FF (0.77 V, 0 C). The supply pins are the M9 straps of both nets, 1.6 um
wide at a pitch of 6.4 um for each net, running north to south over the whole
die. Below them M8 and M7 straps carry the current to the partitions' M6
supply pins, and rails and M5 and M6 straps feed the top's own cells.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Power on the virus workload
     - Value
     - Run
   * - One partition
     - 21.5 mW, 9.0 mW of it in the two SRAMs (estimate)
     - channel_closure
   * - Whole bank
     - 185.1 mW, 172.1 mW of it in the partitions (estimate)
     - bank_closure

The bumps stand on a 50 um grid of eight columns and five rows centred on the
die, with ``VDD`` and ``VSS`` in a checkerboard, 20 of each. They are the
only sources of the bank's IR analysis, taken on every M9 strap of the bump's
net under a 20 um pad (63 feed points a net, ``signoff/nco_bank_sources.toml``,
written by ``scripts/bump_sources.py`` from the final DEF of bank_signoff).

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 34.304
     - 84.304
     - 134.304
     - 184.304
     - 234.304
     - 284.304
     - 334.304
     - 384.304
   * - 230.815
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 180.815
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 130.815
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 80.815
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 30.815
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The grid has an even number of columns and an odd number of rows. A bank
placed R0 or MX therefore keeps this map, while MY or R180 puts ``VSS`` where
the map has ``VDD``, so the chip's bumps must follow the orientation.

The specification allows 3% of the supply on each rail at 1.25 times the virus
power. A static drop scales with the current, so at the measured virus power
both levels together may drop 2.4%. The partition's drop is measured from its
own M6 pins and the top's from the bumps down to those pins, so the two add.
``make ir-budget`` adds the worst drops of both sign-off runs per rail and
scales the sum by 1.25.

.. list-table::
   :header-rows: 1
   :widths: 26 20 18 18 18

   * - Level
     - Share (0.70 V)
     - VDD
     - VSS
     - Run
   * - ``nco_channel``, at the virus power
     - 0.4% (2.8 mV)
     - 0.21% (1.44 mV)
     - 0.23% (1.60 mV)
     - channel_closure
   * - ``nco_bank``, at the virus power
     - 2.0% (14 mV)
     - 1.66% (11.6 mV)
     - 1.63% (11.4 mV)
     - bank_closure
   * - Both, at 1.25 times the virus power
     - 3.0% (21 mV)
     - 2.33%
     - 2.33%
     - ``make ir-budget``

In bank_closure6 the whole bank takes 184.1 mW on the virus workload, and
the top drops 1.640% on ``VDD`` and 1.588% on ``VSS``; with the partition's
run (0.195% and 0.198%), ``make ir-budget`` gives 2.293% and 2.233% at 1.25
times the virus power.

In bank_signoff the top's power and IR checks stopped before they ran, on a
power setting that names the SRAM as a macro of the top, where it lies inside
the partitions. Run again on that database with locked limits that no longer
name the SRAM at the top, they gave 185.2 mW and drops of 1.77% on ``VDD`` and
2.61% on ``VSS``, worst in the outer spine rows beside the partitions. The
placement of bank_closure blocks those stretches of rows (runs/closure.rst).

Test
----

Every functional flop is a scan flop with only an inverted output, so a chain
can invert. The table gives each chain's length from the placement log of its
level and its polarity as traced through the flat final netlist of
bank_closure (``make sim-checks``). Channel c's six chains use
``scan_in[6c+5:6c]`` and ``scan_out[6c+5:6c]``, and the top's eight use bits
48 to 55.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 20 20

   * - Chains
     - Clock
     - Flops
     - Inverting
     - Run
   * - 6c (each channel)
     - ``clk``
     - 339
     - yes
     - channel_closure
   * - 6c+1 to 6c+5
     - ``clk``
     - 340 each
     - no
     - channel_closure
   * - 48, 50, 52
     - ``clk``
     - 315 each
     - yes
     - bank_closure
   * - 49, 51, 53, 54
     - ``clk``
     - 316 each
     - no
     - bank_closure
   * - 55
     - ``ctrl_clk``
     - 86
     - no
     - bank_closure

In bank_closure6 the top's chains 48 to 55 hold 315, 316, 315, 316, 315,
316, 316 and 86 flops, and chains 48, 50 and 52 invert (placement log and
``make sim-checks``). All 56 chains shift on the flat final netlist of this
run.

The chains hold 18,607 flops in all. To shift, ``scan_en`` and ``test_mode``
are held at 1, both resets are held high, and ``clk`` and ``ctrl_clk`` are
driven by the same 100 MHz clock. In the shift simulation ``scan_in`` changes
after the falling edge, and ``scan_out`` is read before the next rising edge.
The longest chain takes 340 cycles, or 3.4 us, to load. All 56 chains shift on
the flat final netlist (bank_closure, ``make sim-checks``). Only ``func`` and
``shift`` are timed, so a capture cycle with ``scan_en`` at 0 and
``test_mode`` at 1 has not been timed.

Each channel's two hop SRAMs are tested by a March C- BIST through the
register port. A write of 1 to BIST[0] at 0x106 + 0x100 x c starts the test
of channel c, for example 0x806 for channel 7. The start is accepted only
while CTRL.run is 0, both schedule banks are IDLE and no test runs, and it is
refused with ERROR[6] otherwise. Each channel has its own BIST, and the
faulty-SRAM bench starts all eight one after the other and then polls each
until it is done.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Duration
     - exactly 2,561 ``clk`` cycles from the edge at which the start takes
       effect (about 2.41 us), with BIST[0] and STATE[9] at 1
   * - Result
     - BIST[1] done since the last start, BIST[2] fail (valid with done)
   * - After the test
     - both banks IDLE with every word zero
   * - Runs
     - passes on the final netlist of the partition (sign-off's gate-level
       simulation in channel_closure) and of the top (bank_closure), and
       reports a stuck cell and an aliased address on the flat final netlist
       (bank_closure, ``make sim-checks``)

Hand-off views and what they leave out
--------------------------------------

``make handoff`` gathers the views of both levels in ``build/handoff/nco_channel``
and ``build/handoff/nco_bank``, from the final databases and from the sign-off
runs that ``make signoff`` records, and lists them with their sizes and
checksums in ``build/handoff/MANIFEST.txt``. It fails, and marks the listing
incomplete, when an input is missing, when a report of the sign-off run lacks
a section, or when that run was made on another database than the one that
exists now. ``make signoff`` runs it after the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File (LEVEL is ``nco_channel`` or ``nco_bank``)
     - Contents
   * - ``LEVEL.gds``
     - The final layout. The top's holds the eight partitions, and is handed
       over only once each cell of the partition's own GDS is found in it with
       the same geometry (``reports/gds.txt``).
   * - ``LEVEL.lef``
     - The abstract: signal pins on the level's edges, the supply pins (M6 straps
       of the partition, M9 straps of the top) and one obstruction over the
       whole outline on every layer that holds a shape. ``reports/lef.txt``
       lists the pins by layer and side.
   * - ``LEVEL_{slow,typical,fast}.lib``
     - Timing models, each written in a session of its own from the functional
       constraints without the port drivers and sign-off's SPEF of that corner.
       The top's reads the partition's views and the SRAM's view of the same
       corner.
   * - ``LEVEL.v``
     - The flat final netlist.
   * - ``LEVEL_{slow,typical,fast}.spef``
     - Sign-off's extraction at SS, TT and FF. ASAP7 has one set of RC rules,
       so the three files are the same. The divider is ``|``, so that the names
       with a slash that the tree builder made match the netlist.
   * - ``LEVEL_{func,shift}.sdc``
     - The constraints by mode. They source ``/opt/signoff/sdc.tcl`` for the
       clock arrival that the port budgets count from.
   * - ``LEVEL_virus.saif``
     - The virus activity of the final netlist, as sign-off's power check
       annotated it: each pin of each cell, and the ports, over the workload.
       It is read back against that annotation and the netlist before it is
       handed over.
   * - ``reports/``
     - From the same sign-off run: the worst setup and hold paths of each mode
       and corner, clock insertion delay and skew at the registers, and the
       static IR drop of each rail (``summary.txt``), with the path reports and
       the IR logs.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Left out
   * - ``nco_channel.lef``
     - The metal inside the partition. Each of M1 to M6 is covered by one
       obstruction over the whole partition, so the top crosses it on M7
       only.
   * - ``nco_bank.lef``
     - The metal inside the top. Each of M1 to M9 is covered by one
       obstruction over the whole die, M9 too, where it lies over the supply
       pins.
   * - ``*.lib``
     - Power, which the timing models do not carry. The top counts each copy
       of the partition with its own run's power. In the partition's views,
       the paths inside the partition, so the top's sign-off slack, latency and
       skew leave out the partition's registers, which the flat timing covers.
       The shift mode, because the views are written from the functional
       constraints only. The port drivers are left out as well, because the
       timing model would count them into every arc.
   * - ``nco_bank_virus.saif``
     - The activity inside the partitions, which is in the partition's own
       file. Of the eight partitions, the top's file holds their pins only.
   * - GDS of both levels
     - The hop SRAMs. The kit's ``fakeram7_256x32`` has a LEF and a
       typical-only Liberty view but no layout, so its 16 instances are empty
       cells in the merged GDS.

Estimates
---------

The SRAM's only timing and power view is typical. Its delays take 10% either
way in the constraints, and its power is that view's plus the 1.5 mW per SRAM
that the specification takes. The figures below rest on it and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - Figure
     - Value
     - Run
   * - Slack of every path to or from an SRAM, at every corner
     - the partition's worst hold at FF, +10.9 ps, is one
       (``u_regs/load_pointer[6]`` to ``u_sram1/u_ram/addr_in[6]``)
     - channel_closure
   * - Partition power on the virus workload
     - 21.5 mW, 9.0 mW of it in the SRAMs
     - channel_closure
   * - Partition IR drop
     - 0.21% VDD, 0.23% VSS
     - channel_closure
   * - Bank power and the top's IR drop
     - 185.1 mW, 1.66% VDD and 1.63% VSS
     - bank_closure
