Meiktila-NCO
============

Meiktila-NCO is the eight-channel NCO and mixer bank in front of one core of
our dual RF-sampling DAC, and the chip carries two of them. In every cycle of
the 1.0625 GHz core clock each channel takes two complex samples (16-bit I and
Q, no back-pressure), mixes them with its own numerically controlled
oscillator and passes them to the top. The top adds the eight channels,
applies one output gain, saturates, and sends two complex samples per cycle to
the DAC. A channel therefore runs at 2.125 GS/s without stalls.

Every channel holds ``NUM_PROFILES`` frequency profiles (8, chosen from 8 to 20
after the first synthesis). A profile is a 32-bit frequency word, a
16-bit phase offset and a 32-bit phase accumulator, all in flops. Every
accumulator advances in every cycle, selected or not, so a hop from one profile
to another is phase-coherent. A hop may land on either sample of a cycle and
may reset the phase of the profile it lands on. Hops come from the south pins
(fast hops) or from a schedule of timed entries that each channel plays out of
two ping-pong SRAMs (scheduled hops).

The design has two levels. The top, ``nco_bank``, holds the timebase, the hop
request and status logic, the control port, the combiner and the reset and
test control. It places eight copies of one hardened partition,
``nco_channel``, with no parameter override, so all eight share one GDS and
one abstract. The ports and registers are specified in the interface
specification (doc/interface.rst).

Channel partition
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Contents
   * - ``profile_bank``
     - The frequency words, offsets and accumulators of all profiles. The
       frequency and offset registers are clock-gated per profile. Every
       accumulator is updated in every cycle, with the phase-reset load in
       the same cycle.
   * - ``profile_select``
     - Merges the fast and the scheduled hop of each sample, registers a
       one-hot select and a reset flag per sample, selects the accumulator,
       frequency word and offset of each sample with a 16-way AND-OR and
       forms the two sample phases.
   * - ``phase_shaper``
     - First-order error feedback on the 14 discarded phase bits, closing
       through sample 0 and sample 1 in one cycle.
   * - ``sincos`` (two)
     - Fold on the sign and quadrant bits, quarter-wave coarse table of sine
       and cosine, first-order Taylor correction, clamp and unfold.
   * - ``mixer`` (two)
     - Complex multiply of the input sample by the oscillator, with 17 bits
       per output component.
   * - ``hop_sequencer``
     - Plays the schedule out of two banks (two ``hop_sram``, 256 x 32 each),
       one entry per cycle at most, from prefetched registers.
   * - ``sram_bist``
     - March C- test of both hop SRAMs in parallel.
   * - ``channel_regs``
     - The channel's register window, error bits and BIST control.

The sequencer presents the due scheduled hop combinationally in the cycle in
which the timebase reaches the partition input register, from registers that
it filled ahead of time, so no SRAM read lies in that path.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Contents
   * - ``sample_input``
     - West capture registers and an equal-latency spine register to each
       partition. The capture registers are cleared during reset, and an
       invalid sample is replaced by zero on its way into the spine register,
       so that ``sample_in_valid`` drives only its own capture register.
   * - ``timebase``
     - The 25-bit cycle counter. A tag register loads it together with the
       south capture in every cycle, and the tag travels to all partitions
       with the same latency as hops and samples.
   * - ``hop_request``
     - South capture, channel-mask decode and equal-latency broadcast of the
       fast hop to the partitions.
   * - ``hop_status``
     - Profile and error status registers at the south edge.
   * - ``control_port``
     - The ``ctrl_clk`` side of the register port handshake.
   * - ``config_bus``
     - The ``clk`` side of the handshake, with the top registers and a
       register bus to the partitions (one request per channel).
   * - ``combiner``
     - Adder tree along the spine, output gain in two stages, saturation and
       the DAC output register at the east edge.
   * - ``reset_control``
     - Both reset synchronizers with their test bypass, and the reset
       pipeline to the partitions.

SRAMs, clock gates and synchronizers sit behind the wrappers ``hop_sram``,
``clock_gate``, ``sync_cell`` and ``reset_sync``.

Pipeline
--------

Every channel sees hops, timebase and samples with exactly the same latency,
so a hop lands on the same sample in every channel. The registers are numbered
from the capture at the pins. A hop captured at the south edge at clk edge h
and a sample pair captured at the west edge at edge w load them as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 16 48 15 15

   * - Reg
     - Unit
     - Contents
     - Hop path
     - Sample path
   * - 1
     - top
     - south capture and tag, west capture
     - h
     - w
   * - 2
     - top
     - spine register per channel
     - h+1
     - w+1
   * - 3
     - nco_channel
     - partition input registers
     - h+2
     - w+2
   * - 4
     - profile_select
     - one-hot selects, reset flags, ``cur``
     - h+3
     -
   * - 5
     - profile_select
     - selected words per sample (accumulators update at this edge)
     - h+4
     -
   * - 6
     - profile_select
     - sample phases and reset flags
     - h+5
     -
   * - 7
     - phase_shaper
     - kept phase bits and carries
     - h+6
     -
   * - 8
     - sincos
     - fold
     - h+7
     -
   * - 9
     - sincos
     - coarse table
     - h+8
     -
   * - 10
     - sincos
     - Taylor product
     - h+9
     -
   * - 11
     - sincos
     - Taylor sum, clamp, unfold
     - h+10
     -
   * - 12
     - mixer
     - Booth partial products compressed to carry-save
     - h+11
     - w+3
   * - 13
     - mixer
     - final add and rounding (partition output)
     - h+12
     - w+4
   * - 14
     - combiner
     - column sums
     - h+13
     - w+5
   * - 15
     - combiner
     - pair sums
     - h+14
     - w+6
   * - 16
     - combiner
     - total
     - h+15
     - w+7
   * - 17
     - combiner
     - gain partial products compressed to carry-save
     - h+16
     - w+8
   * - 18
     - combiner
     - final add, rounding, saturation (DAC register)
     - h+17
     - w+9

The mixer takes the oscillator from register 11 and the sample straight from
register 3, so the two paths meet at register 12 when w = h + 8. A hop
captured at edge h lands on the samples captured 8 cycles later, and both
reach the DAC register at edge h + 17. The hop latency, counted as registers
from the south capture to the DAC register inclusive, is 18 cycles against the
specification's limit of 21. A sample takes 10 registers.

We chose the 8-cycle offset over a sample delay line. Aligning a hop with the
samples captured in its own cycle would need 8 more 64-bit registers per
channel on the sample path (512 flops per channel, 4,096 in the bank) in the
densest part of the design, and it would add 8 cycles to the sample latency. The
offset is fixed and the same on every channel, so the host sees a plain rule at
the pins.

Two loops close in one cycle. One is each accumulator's update with its
phase-reset load, steered by the selects of register 4. The other is the error
feedback through both samples, between registers 6 and 7. Only the 14 discarded
bits belong to the error loop, and the carry into the kept bits is added in the
next stage. The 16-way select is driven from the registered one-hot selects, so
the hop decision and the select sit in separate stages. No stage holds a full
multiply with its final add.

Numerics
--------

The arithmetic below is normative and exact, and the reference model and the
RTL agree with it bit for bit. Every right shift is arithmetic (floor). Per
channel the state is, for every profile p below ``NUM_PROFILES``, the frequency
word F[p] (32 bits), the offset OFF[p] (16 bits) and the accumulator ACC[p]
(32 bits, the phase of sample 0 of the current cycle), and in addition ``cur``
(5 bits, the profile of sample 1 of the previous cycle) and the error feedback
``e`` (14 bits). All of them reset to 0.

The channel processes one landing cycle per clock cycle, for the pair with tag
T. A landing cycle has at most one fast and one scheduled candidate hop, each
with a profile, a sample (0 or 1) and a phase-reset flag.

Frequency
~~~~~~~~~

F is the phase step per sample, and the accumulator advances by 2F per cycle.
The output frequency is F x 2.125 GHz / 2^32, a step of about 0.495 Hz. For
example F = 0x04000000 gives 33.203125 MHz.

Hop merge
~~~~~~~~~

1. A candidate whose profile is ``NUM_PROFILES`` or more is discarded before
   the merge and sets ERROR[0] (fast) or ERROR[1] (scheduled). The channel
   keeps its profile.
2. For each sample s, hop_s is the fast candidate if it is on s, otherwise the
   scheduled candidate if it is on s, otherwise none. If both are on s, the
   fast hop lands, the scheduled entry is consumed and ERROR[3] is set. Hops
   on different samples both land.
3. The selects and reset flags follow::

      sel0 = hop_0 ? hop_0.profile : cur
      sel1 = hop_1 ? hop_1.profile : sel0
      r0   = hop_0 and hop_0.reset
      r1   = hop_1 and hop_1.reset
      cur <= sel1

Phases and accumulators
~~~~~~~~~~~~~~~~~~~~~~~

Phase arithmetic is modulo 2^32::

   ph0 = r0 ? 0 : ACC[sel0]
   ph1 = r1 ? 0 : (r0 and sel1 == sel0) ? F[sel1] : ACC[sel1] + F[sel1]
   p0  = ph0 + (OFF[sel0] << 16)
   p1  = ph1 + (OFF[sel1] << 16)

   for every profile q, selected or not:
   ACC[q] <= (r1 and sel1 == q) ? F[q]
           : (r0 and sel0 == q) ? 2 F[q]
           : ACC[q] + 2 F[q]

A reset on sample 0 gives that sample a phase of 0, and its profile continues
with F, 2F and so on, so the accumulator takes 2F. A reset on sample 1 gives
the accumulator F. Note that sample 1 continues from a reset on sample 0 only
when it stays on the same profile. When sample 1 hops to another profile, it
takes that profile's own accumulated phase.

Error feedback
~~~~~~~~~~~~~~

The phase is truncated to 18 bits, and the 14 discarded bits are fed back as
in the noise shaper of "A Study on the Direct Digital Frequency Synthesizer
Implemented in the 1.0 um CMOS SOG and Its Performance" (section IV), with one
first-order stage::

   ein0 = r0 ? 0 : e
   v0   = p0[13:0] + ein0            (15 bits)
   c0   = v0[14];  e0 = v0[13:0]
   ein1 = r1 ? 0 : e0
   v1   = p1[13:0] + ein1
   c1   = v1[14];  e1 = v1[13:0]
   e   <= e1
   theta0 = (p0[31:14] + c0) mod 2^18
   theta1 = (p1[31:14] + c1) mod 2^18

A phase reset also clears the feedback at its sample, so the phase of a reset
sample is exactly its offset.

Sine and cosine
~~~~~~~~~~~~~~~

Each sample's theta (18 bits) gives a sine and a cosine::

   s  = theta[17];  q = theta[16];  u = theta[15:0]
   u' = q ? 65535 - u : u
   a  = u'[15:9] (7 bits);  r = u'[8:0];  rs = 2r - 511
   d  = (rs * 6434 + 2048) >> 12
   ts = (C[a] * d + 65536) >> 17
   tc = (S[a] * d + 65536) >> 17
   su = S[a] + ts;  cu = C[a] - tc
   sm = clamp((su + 1) >> 1, 0, 32767)
   cm = clamp((cu + 1) >> 1, 0, 32767)
   sin = s ? -sm : sm
   cos = (s xor q) ? -cm : cm

The tables hold 128 constants each, sampled at the middle of each segment of
the quarter wave::

   S[a] = floor(sin((a + 0.5) pi / 256) * 65536 + 0.5)
   C[a] = floor(cos((a + 0.5) pi / 256) * 65536 + 0.5)

Every entry fits in 16 bits unsigned, and 6434 is pi/2 x 4096 rounded. The
clamp removes the Taylor overshoot near 0 and 90 degrees, so the oscillator
stays within plus and minus 32767. Because the tables are sampled mid-segment,
theta = 0 gives cos 32767 and sin 1, and theta = 0x8000 (45 degrees) gives
23171 for both.

The oscillator's spurious-free dynamic range is at least 90 dBc over every
frequency word whose period is 4 to 4096 samples, and 104 to 108 dBc for
ordinary words. The worst words are those of short period, such as fs/8,
where the rounding error of the table falls into a few bins. Against 32768
times the exact sine and cosine of the 32-bit phase, the output error is at
most 2.36 LSB. That bound is the model's table taken over every theta, with
the 32-bit phase anywhere within one 18-bit step of it, as the error feedback
allows. Over the frequency words of its spur run, ``make model`` reports
2.31 LSB (``WORST_OSCILLATOR_ERROR_LSB``). These figures come from the
reference model (``make model``, which fails below 90 dBc), not from silicon
or a netlist. The error feedback moves the phase truncation spurs from
about 108 to about 133 dBc, below the amplitude's own, so it shows in the phase
and not in the output figure.

Mixer
~~~~~

With the input x = I + jQ of the same sample (16-bit two's complement)::

   yi = (xI * cos - xQ * sin + 16384) >> 15
   yq = (xI * sin + xQ * cos + 16384) >> 15

The results are 17-bit signed, because a full-scale complex input reaches
32767 times the square root of two.

Combiner and gain
~~~~~~~~~~~~~~~~~

The eight channels' results of each component and sample are summed in 20 bits
signed. The tree pairs channel c with channel c + 4 (the north and south
partitions of column c), then columns 0 and 1 and columns 2 and 3, then both
halves. The output is::

   out = sat16((sum * GAIN + 8192) >> 14)

GAIN is 16 bits unsigned in Q2.14 (0x4000 is unity, the reset value), and
sat16 clamps to -32768 and 32767. STATUS[1] is set whenever the clamp acts on
any component.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Frequency
     - Drives
   * - ``clk``
     - 1.0625 GHz (941.176 ps)
     - every register of the partitions and of the top, except the control
       port's handshake side
   * - ``ctrl_clk``
     - 125 MHz (8 ns)
     - ``control_port`` only, asynchronous to ``clk``

There are two timing modes. In ``func`` both ``scan_en`` and ``test_mode`` are
0. In ``shift`` both are 1, and both clock ports run at 100 MHz (10 ns).

Only the register port handshake crosses between the clocks, as four levels
through ``sync_cell`` (two flops). The transfer request and the
dropped-transfer bit (STATUS[0]) cross into ``clk``, and the transfer
acknowledge and the core reset flag cross into ``ctrl_clk``. Address, write data
and read data are held stable while the synchronized levels qualify them, so
they need no synchronizer.

A core reset raises the core reset flag in ``config_bus``, which refuses every
transfer while it is up. A 6-bit hold counter starts at the end of the reset
and stops at 63, and the flag falls in the first cycle after that in which the
synchronized request is low. The hold must be longer than the three
``ctrl_clk`` edges that the control side needs to see the flag. Otherwise the
flag could arrive just after the control side started a transfer that the core
then performs, and that transfer would be reported as dropped.

Whether the counter stops at 63 or wraps cannot be seen at any port, so the
bench does not test it. The control side ends an open transfer, finished or
dropped, at the third ``ctrl_clk`` edge after the flag rises, and the
synchronized request is low about 27 ns after the flag. The count reaches 63
at least 60 ns after the flag, so at the specified clocks the request is
always low by then and the flag falls at that count in either case. A wrapping
counter would only matter if the request were still high there, which needs a
``ctrl_clk`` below about 50 MHz. Even then it only delays the end of the flag
by up to 64 ``clk`` cycles (60 ns), which the 16-cycle bound on ``reg_ack``
after a core reset absorbs.

The ``clk`` pin is at the middle of the north edge. The trunk runs down to the
middle of the spine, then along the spine west and east to one tap per column,
which feeds the spine registers of that column and the clock pins of its two
partitions. Each partition has its own tree behind its pin, and the top's tree
is balanced against the partition's insertion delay to keep the skew within
the specification's 100 ps through the hierarchy. Flops and clock buffers are
LVT. We spread the clock buffers near the column sums, where the spine is
busiest. ``ctrl_clk`` has a small tree of its own at the control port.

Resets
~~~~~~

Scan flops in ASAP7 have no asynchronous reset, so every register uses a
synchronous reset and only the reset synchronizers have asynchronous ones.
``rst_n`` goes through ``reset_sync`` (two flops, asserted asynchronously,
released synchronously) and then two plain ``clk`` flops, whose output is
``core_reset`` for all of the top's ``clk`` logic. The partitions get
``core_reset`` through one more flop in the spine (the spine reset register),
as their ``rst_n`` port, and each partition registers that port once more to
drive all of its synchronous resets. ``ctrl_rst_n`` has the same structure in
``ctrl_clk`` and gives ``ctrl_reset``. With ``test_mode`` at 1, each
synchronizer's output follows its reset pin directly.

The two plain flops make the assertion synchronous as well. Without them the
asynchronous assertion would reach the synchronous reset inputs untimed, and
registers of one domain could enter reset in different cycles. The second flop
resolves the metastability of the first, and both paths are timed.

Let E0 be the first ``clk`` edge at which ``rst_n`` is sampled high.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - E0
     - first synchronizer flop loads 1
   * - E0+1
     - synchronizer output high
   * - E0+3
     - ``core_reset`` falls after this edge, and the timebase counter reads 0
       in the following cycle
   * - E0+4
     - top registers take data, the first accepted hop and sample are
       captured, the hop's tag is 0, and the spine reset register releases
       after this edge
   * - E0+5
     - the partitions' reset registers release after this edge
   * - E0+6
     - partition registers take data, and the first hop and sample reach the
       partition input registers

When ``rst_n`` falls, the top's registers are reset from the third ``clk`` edge
after the fall and the partitions' registers from the fifth. Registers whose
values reach the channel state (the accumulators, ``cur`` and ``e``) before new
data has flowed through, such as the one-hot selects and the sample phases, are
reset, so no value from before a reset reaches that state. The data path behind
them needs no reset. The control port's captured address and write data and the
``clk`` side's read holding register are not reset, because they are only used
while the handshake qualifies them.

Test
----

Every functional flop is a scan flop (``SDFHx1``, which has only QN, so the
chains invert). Each partition has six chains and the top eight, seven on
``clk`` and one on ``ctrl_clk``, because a chain stays within one clock domain.
A chain holds at most about 1,000 flops. Before synthesis we estimate about
3,200 flops per partition (about 530 per chain) and about 2,500 at the top, and
the first synthesis replaces these counts with measured ones. The 56-bit
``scan_in`` and ``scan_out`` ports carry channel c's chains at bits 6c to 6c+5
and the top's at bits 48 to 55. ``scan_out`` is tied low in the RTL and driven
after scan insertion. A shift simulation through every chain runs on the final
netlist.

Clock gates (``ICGx1_ASAP7_75t_R``, SE on ``scan_en``) gate configuration
words only: the frequency word and offset of each profile, GAIN and CTRL. Each
gate's enable is the group's write enable or the synchronous reset, so a reset
reaches every gated register. State machines, counters, the sequencer's bank
state, the BIST and the data path are not gated.

The hop SRAMs are tested by a March C- BIST (up w0, up r0 w1, up r1 w0, down r0
w1, down r1 w0, up r0, with all-zero and all-one words). It runs on both SRAMs
of a channel in parallel through the mux in ``hop_sram``, takes 10 x 256
operations, and leaves both banks empty. It is run on the final netlist. A good
SRAM never makes the test fail, so one bench run (``bist_fault``) simulates the
SRAMs with a model that holds one cell stuck at 1 in SRAM 0 of channel 5. The
run expects BIST[2] set on that channel alone, after a first test and after a
restart.

Floorplan
---------

The die is about 420 x 266 um (1.58:1, an estimate derived under Sizes and
margins). The partitions stand in two rows of four around a central spine that
runs west to east and holds all top logic. Columns 0 to 3 run west to east.
Channels 0 to 3 form the north row, placed R0, and channels 4 to 7 the south
row, placed MX, so every partition's pin edge faces the spine. Because the
mirror is about the x axis, the pin order along the edge is the same in every
partition, and the two partitions of a column face each other across the spine.
The channels between partitions are 8 um and the margins to the die edge 10 um,
both within the specification's 12 um.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Side
     - Pins
     - Placement
   * - North
     - ``clk``, ``rst_n``, ``ctrl_clk``, ``ctrl_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``, ``reg_*``
     - middle of the edge
   * - West
     - ``sample_in_valid``, ``sample_in_data``
     - centred on the spine
   * - East
     - ``dac_valid``, ``dac_data``
     - centred on the spine
   * - South
     - ``hop_req_*``, ``hop_status_*``
     - middle of the edge

The samples enter at the spine's west end and the sum leaves at its east end.
Each channel's 68 output bits therefore only cross into the spine, where the
column sum reduces them as they arrive. Every port is registered next to its
pin. The west capture registers sit at the spine's west end and the DAC
registers at its east end. The south capture and status registers sit in the
south margin under the hop pins, and their signals reach the spine through the
channel between columns 1 and 2 and on M7 over the south row.

Inside a partition the data flows from the outer edge to the spine edge. The
two SRAMs (8.36 x 42 um each) stand at the outer edge with their pins facing
the sequencer between them (the east one R0, the west one MY), with a 2 um
placement halo. The BIST and the channel registers sit beside the sequencer.
Then come the profile bank, the select and phase logic, the two sine and
cosine generators, and the mixers with the I/O registers along the spine edge.
All partition pins lie on the spine edge, with ``clk`` and the sample ports in
the middle, next to the mixers.

Partitions route signals on M2 to M6. The top routes on M2 to M7 and crosses
the partitions on M7 only. M8 and M9 carry power only. Partition pins are on
M5, and top pins on M5 on the north and south edges and on M4 on the west and
east edges.

Power
-----

A partition carries VDD and VSS on M1 and M2 rails and on M5 and M6 straps,
with straps over the SRAMs that meet their M4 supply pins. Its supply pins are
the M6 straps. The top carries power on M7 straps, which land on the
partitions' M6 pins, and on a mesh of M8 and M9 straps. The bumps stand on a
50 um grid over the whole block, eight columns by five rows centred on the die
(on the final die of 418.608 x 261.630 um, at x = 34.304 + 50i um and
y = 30.815 + 50j um from its lower left corner). A bump is VDD where i + j is
even and VSS where it is odd, so each rail has 20 bumps and its nearest bumps
are about 71 um apart on the diagonal. The bumps are the supply's only sources
in the IR analysis, taken as a source at every M9 strap of that rail under a
20 um square pad. ``scripts/bump_sources.py`` writes these sources for
sign-off from the top's DEF (``signoff/nco_bank_sources.toml``).

The static drop must stay within 3% of the supply on each rail at 1.25 times
the virus power. A static drop scales with the current, so at the measured
virus power the partition's and the top's drops together may reach 3% / 1.25 =
2.4%. We give 0.4% to the partition, whose M6 supply pins cover it densely and
leave only short paths to its cells, and 2.0% to the top, which carries the
whole current from bumps about 71 um apart. The top's share needs wide, dense
M8 and M9 straps and a source at every strap under each pad. Before synthesis
we estimate the virus power at 115 to 170 mW, about 1.0 to 1.5 W/mm2 over the
die, with each SRAM taken at 1.5 mW. The power measured with the virus activity
replaces this estimate.

Sizes and margins
-----------------

The figures in this section are estimates made before synthesis. They are
replaced by measured ones after the first synthesis, and the outline is then
sized for the profile count chosen.

Stage budgets
~~~~~~~~~~~~~

At SS (0.63 V, 100 C) a stage has the period less the setup uncertainty, the
LVT flop's own times and the clock derate. The 5% derate applies late to the
launching clock and data and early to the capturing clock, on the part of the
two clock branches that they do not share. Inside a level the two flops of a
stage share all but about 30 ps of each branch. Across the spine-to-partition
boundary the branches part at the column tap and the partition's tree is seen
through its timing model, so about 400 ps of each branch takes the derate.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item (ps)
     - Inside a level
     - Across the boundary
   * - Period
     - 941
     - 941
   * - Setup uncertainty
     - 30
     - 30
   * - Setup of an LVT scan flop
     - 26
     - 26
   * - Clock-to-output, 75 ps with 5% late derate
     - 79
     - 79
   * - Clock derate, 5% of the unshared branches
     - 3
     - 40
   * - Logic and wire, derated
     - 803
     - 766
   * - Logic and wire at nominal delay
     - about 765
     - about 730

SLVT cells go only where a path needs them, well under the specification's
35%. Hold is met at SS and FF with 8 ps of uncertainty.

Port budgets
~~~~~~~~~~~~

The specification's port delays count from the mean clock arrival at the port
registers. The clock's insertion delay is common to the port registers and the
reference, so it is not part of the budget. The budget inside is the period
less the external delay, the uncertainty and the register's own time (setup
for an input, clock-to-output for an output). The port registers' skew against
the mean comes out of the same budget, so we hold it to about 20 ps by feeding
each side's port registers from one short branch.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Port
     - External delay
     - Budget inside
     - Path delay left, derated, after 20 ps skew
   * - West inputs
     - 375 ps
     - 510 ps
     - about 465 ps
   * - East outputs
     - 420 ps
     - 416 ps
     - about 375 ps (after the flop)
   * - South inputs
     - 610 ps
     - 275 ps
     - about 245 ps
   * - South outputs
     - 610 ps
     - 226 ps
     - about 195 ps (after the flop)
   * - North, on ``ctrl_clk``
     - 4.0 ns
     - 3.94 ns in, 3.90 ns out
     - ample
   * - Every port in ``shift``
     - 4.0 ns
     - 5.94 ns in, 5.90 ns out
     - ample

The south side is the tightest, which is why the south capture and status
registers sit in the margin directly under the hop pins. Every port is driven
by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF.

A partition's ports form a boundary stage of about 730 ps. Every partition
port is registered at its pin, so the partition needs only its register, a pin
buffer and a few microns of wire. We give it 211 ps of the period on its side
of each pin (941 ps less the 30 ps of uncertainty and a 700 ps port delay), and
the top the 700 ps port delay, which covers the route between the spine and
the partition edge and the column sums. In the partition's own constraints
this is an input and an output delay of 0.70 ns on ``clk``. In ``shift`` the
partition ports take 5.0 ns each way, which leaves the top 1.0 ns between its
own pins and the partition's for the scan ports that pass straight through.

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Estimate
   * - Partition cells
     - 27,000 cells, about 3,500 um2 with scan flops, and 4,350 um2 after the
       clock tree and repair (24% growth, as observed in this kit)
   * - Partition macros
     - two SRAMs of 8.36 x 42 um, 702 um2, and 50 um2 of taps
   * - Partition outline
     - (4,350 + 50 + 702) um2 / 0.54 = 9,450 um2, so about 94 x 101 um
   * - Top cells
     - 15,000 cells, about 2,400 um2 after growth, in a spine of about
       17,600 um2
   * - Spine height
     - 44 um, for about 800 bits running east at the west end on M4 and M6
       at half their tracks ((917 + 688) / 2 = 802)
   * - Die
     - 4 x 94 + 3 x 8 + 2 x 10 = 420 um wide, 2 x 101 + 44 + 2 x 10 = 266 um
       tall

Utilization is cells and macros (fill and decap aside) over the core area, on
the final database, and is planned at 54% in the partition. The partition
starts at about 45% after synthesis and reaches 54% at 24% growth. The spine is
sized by its wiring rather than its cells, so it has room for the clock buffers
and local straps that the busy area around the column sums will need.

The first synthesis replaced these estimates. With 8 profiles the partition
synthesizes to 3,462 um2 of cells (27,764 cells with scan flops). The first
routed pass, in an outline sized for 24% growth, showed that the tree and
repair grow the cells by only 3% here, and ended at 44.9%. The outline is now
sized for that growth, which gives the figures below from the final databases
of the first full pass (runs/channel_signoff.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Final figure
   * - Partition cells
     - 28,988 placed, 3,743 um2, with 702 um2 of SRAMs
   * - Partition core
     - 91.152 x 90.990 um, 53.99% utilized
   * - Partition outline
     - 93.312 x 93.150 um
   * - Channels, margins
     - 8.208 um between partitions, 10.368 um (east and west) and 10.260 um
       (north and south) to the die's edge
   * - Spine
     - 54.810 um, taller than the 44 um planned because the partitions are
       square and the die is held at 1.6:1
   * - Die
     - 418.608 x 261.630 um (1.60:1), 109,520 um2

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit abfb846, the last commit that changed ``rtl/``.
The first full pass (synthesis, scan, clock trees, routing, GDS and the
sign-off runs of both levels) called for no change to it. The outline above is
the one that 54% partition utilization gives with this RTL: a partition of
93.312 x 93.150 um and a die of 418.608 x 261.630 um (109,520 um2). A later
RTL change needs a reason from a report, a review finding or a failing test,
and the commit that makes it names that reason.

One such change was made, to ``sample_input`` alone (commits fe35f9d and
19bf074), for this line of the top's sign-off report in run
``bank_closure4``:

.. code-block:: text

   fail setup/func/SS: -0.030459 ns, sample_in_valid to
        u_sample_input/west_data[331]$_DFF_P_/D; 6 of 5763 endpoints miss

``sample_in_valid`` enabled all 512 west capture registers inside the
port's stage. It now goes into its own capture register, and the zeroing of
invalid samples is done between the capture and the spine register. The
function, the latency, the ports and the partition's RTL and outline are
unchanged.

A second change, to ``profile_select`` alone, was made for a failing run of
the testbench (``nco_channel_tb +test=resets``):

.. code-block:: text

   BENCH FAIL at 1344.0 ns, edge 1428: rst_n low for 1 edge: 91 of 200 pairs differ from the model

A partition reset of one or two cycles left the selected words (stage 5) and
the sample phases (stage 6) from before the reset, and the phase shaper's
error register took them in once the reset ended. Both stages now reset to
zero, which is what a longer reset flushes through them, so ``e`` starts
from 0 after a reset of any length. The ports, the latency and the outline
are unchanged.

Profile count
~~~~~~~~~~~~~

``NUM_PROFILES`` is 8. Each profile adds 80 flops and its share of the
select, the accumulator adders and the clock gates, so the count drives the
partition's area. Counts from 8 to 20 are accepted. The first synthesis gave
34,711 cells at 16 profiles and about 660 cells a profile, so 8 profiles
(29,462 cells) come nearest to the planned 27,000. The outline is sized for
that count. Profile numbers are 5 bits wide at every port.

Scheduled-hop rate
~~~~~~~~~~~~~~~~~~

A bank played at one entry per cycle lasts 241 ns, while each LOAD_DATA write
is one register port transfer of about six ``ctrl_clk`` cycles (48 ns, an
estimate to be replaced by the measured transfer time). Reloading a bank of 256
entries therefore takes about 12.3 us. The sustained scheduled-hop rate is
about 20.8 million hops per second for one channel, and about 2.6 million per
channel when all eight reload through the one port. The schedule suits bursts
of up to 256 hops at one per cycle. Dense hopping, the power virus among it,
uses the fast-hop pins.
