Meiktila-NCO interface
======================

``nco_bank`` takes two complex samples per channel per cycle at its west edge
and sends the mixed and combined pair to the DAC at its east edge. Fast hops
enter and each channel's status leaves at the south edge, and the register
port, clocks, resets and scan pins sit at the north edge. Times are counted in
rising edges of ``clk``, except on the register port, which counts in
``ctrl_clk``. The numerics that give every output value are specified in the
specification's section Numerics (doc/plan.rst).

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``ctrl_clk``
     - in
     - 1
     -
     - register port clock, 125 MHz, asynchronous to ``clk``
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - control reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in test, where each reset pin drives its domain's reset pipeline
       directly, bypassing the synchronizer
   * - ``scan_in``
     - in
     - 56
     - shift
     - chain inputs, channel c's six chains at [6c+5:6c], the top's eight at
       [55:48]. Bit 55 is the top's ``ctrl_clk`` chain and is timed on
       ``ctrl_clk``, every other bit on ``clk``
   * - ``scan_out``
     - out
     - 56
     - shift
     - chain outputs, split as ``scan_in``, tied low until scan insertion
   * - ``sample_in_valid``
     - in
     - 1
     - clk
     - the pair on ``sample_in_data`` is valid
   * - ``sample_in_data``
     - in
     - 512
     - clk
     - one pair per channel, channel c at [64c+63:64c]
   * - ``dac_valid``
     - out
     - 1
     - clk
     - the pair on ``dac_data`` comes from a valid input pair
   * - ``dac_data``
     - out
     - 64
     - clk
     - one output pair
   * - ``hop_req_valid``
     - in
     - 1
     - clk
     - a fast hop request is present
   * - ``hop_req_channels``
     - in
     - 8
     - clk
     - channel mask, bit c for channel c
   * - ``hop_req_profile``
     - in
     - 5
     - clk
     - profile to hop to
   * - ``hop_req_sample``
     - in
     - 1
     - clk
     - sample of the pair on which the hop lands (0 or 1)
   * - ``hop_req_phase_reset``
     - in
     - 1
     - clk
     - reset the phase of the profile at the landing sample
   * - ``hop_status_profile``
     - out
     - 40
     - clk
     - channel c's current profile at [5c+4:5c]
   * - ``hop_status_error``
     - out
     - 8
     - clk
     - bit c is the OR of channel c's ERROR bits
   * - ``reg_req``
     - in
     - 1
     - ctrl_clk
     - transfer request
   * - ``reg_write``
     - in
     - 1
     - ctrl_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ctrl_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ctrl_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ctrl_clk
     - one-cycle pulse that ends a transfer
   * - ``reg_rdata``
     - out
     - 32
     - ctrl_clk
     - read data, valid from the ``reg_ack`` cycle of a read until the next
       ``reg_ack``

A pair holds two complex samples in two's complement, and sample 0 is the
earlier in time. ``dac_data`` and each channel's 64 bits of ``sample_in_data``
use the same layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Component
   * - [15:0]
     - sample 0, I
   * - [31:16]
     - sample 0, Q
   * - [47:32]
     - sample 1, I
   * - [63:48]
     - sample 1, Q

Samples and hops
----------------

The sample port has no back-pressure. A pair is captured at every edge, and a
pair whose ``sample_in_valid`` is 0 is replaced by zero. A pair captured at
edge w reaches ``dac_data`` after edge w+9, and ``dac_valid`` carries its
``sample_in_valid`` with the same latency. With ``dac_valid`` low,
``dac_data`` carries no sample and must be ignored.

A fast hop request is captured at edge h when ``hop_req_valid`` is 1. Every
channel whose mask bit is set hops to ``hop_req_profile`` on sample
``hop_req_sample`` of the pair captured at edge w = h + 8, with a phase reset
if ``hop_req_phase_reset`` is 1. That pair reaches the DAC after edge h + 17,
the same edge on every channel, so the hop latency is 18 cycles. A request may
come in every cycle. A mask of zero has no effect.

Each cycle's pair carries a tag from the 25-bit timebase. The hop captured at
edge h has the tag T = (h - E0 - 4) mod 2^25, where E0 is the first edge at
which ``rst_n`` is sampled high, and it lands on the pair captured at edge
h + 8. So the pair captured at edge w has the tag T = (w - E0 - 12) mod 2^25,
and its two samples have the sample times 2T and 2T + 1 (mod 2^26). A
scheduled entry with sample time 2T + s lands on sample s of that pair, on
every channel alike.

``hop_status_profile`` shows each channel's current profile, which is the
profile of sample 1 of the latest landed pair, and ``hop_status_error`` the OR
of its ERROR bits. Both follow the channel with a fixed delay, the same on
every channel. A landing shows on ``hop_status_profile``, and an error that it
raises on ``hop_status_error``, no later than edge h + 29, 12 cycles after its
pair's DAC edge. An error raised or cleared by a register write shows within 26
cycles of the ``clk`` edge at which the write takes effect, which lies before
the write's ``reg_ack``.

Example: hop on sample 1 with phase reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel 0 plays profile 1 with F[1] = 0x08000000 and no offset. Profile 2 has
F[2] = 0x04000000 and OFF[2] = 0x4000 (90 degrees). ACC[1] is 0x20000000 at
the landing pair and the error feedback is 0, because every word is a multiple
of 2^14. Channel 0's input is I = 10000, Q = 0 on both samples, every other
channel's input is zero, and GAIN is 0x4000. At edge h the request has
``hop_req_valid`` 1, ``hop_req_channels`` 0x01, ``hop_req_profile`` 2,
``hop_req_sample`` 1 and ``hop_req_phase_reset`` 1.

.. list-table::
   :header-rows: 1
   :widths: 10 9 9 14 14 10 16 18

   * - Pair captured
     - Sample
     - Profile
     - Phase
     - With offset
     - theta
     - cos, sin
     - DAC I, Q
   * - h+8
     - 0
     - 1
     - 0x20000000
     - 0x20000000
     - 0x08000
     - 23171, 23171
     - 7071, 7071 after h+17
   * - h+8
     - 1
     - 2, reset
     - 0
     - 0x40000000
     - 0x10000
     - -1, 32767
     - 0, 10000 after h+17
   * - h+9
     - 0
     - 2
     - 0x04000000
     - 0x44000000
     - 0x11000
     - -3213, 32611
     - -981, 9952 after h+18
   * - h+9
     - 1
     - 2
     - 0x08000000
     - 0x48000000
     - 0x12000
     - -6394, 32139
     - -1951, 9808 after h+18

Sample 0 of the landing pair stays on profile 1. After the landing ACC[2] holds
F[2] and ACC[1] holds 0x30000000, as it would without the hop, and
``hop_status_profile[4:0]`` shows 2 by edge h + 29. Had the request asked for
sample 0 instead, with a scheduled entry on sample 1 of the same pair back to
profile 1, sample 1 would take profile 1's own phase 0x28000000 rather than a
phase continued from the reset.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and keeps all four stable up to and including the cycle in which
``reg_ack`` is 1. The transfer completes at the edge that ends that cycle. For
a read, ``reg_rdata`` is valid in the ``reg_ack`` cycle and holds afterwards.
For a write its value is not defined. ``reg_ack`` is a one-cycle pulse, and
every transfer taken gets exactly one. The host may keep ``reg_req`` high and
present the next transfer after that edge, and the port takes it as soon as it
is idle again.

Every address is acknowledged. Reserved addresses read 0 and ignore writes.
Unused bits read 0 and ignore writes. Writes to read-only registers are
ignored, and reads of write-only registers return 0.

A transfer takes about six ``ctrl_clk`` cycles (48 ns) from the rise of
``reg_req`` to the port being idle again. That figure is an estimate and is
replaced by the one the testbench measures. Outside resets ``reg_ack`` comes
within 16 ``ctrl_clk`` cycles of the later of the rise of ``reg_req`` and the
previous ``reg_ack``. The port takes no transfer while ``ctrl_rst_n`` is in
effect, and such a request waits. After a core reset the port takes no
transfer until ``clk`` edge E0+67 and up to three ``ctrl_clk`` cycles more. A
request raised before then waits, and only a transfer that the port has taken
is open when a core reset asserts. The 16-cycle bound then counts from the end
of the reset (``ctrl_clk`` edge E0c+3 for the control reset, ``clk`` edge E0+3
for the core reset, with E0c defined as E0 on ``ctrl_clk``). After several
resets, of either kind, it counts from the end of the last one.

Register map
------------

Addresses are 12-bit word addresses. The top window is 0x000 to 0x0FF, and
channel c's window starts at 0x100 x (c + 1), so channel 0 is at 0x100 and
channel 7 at 0x800. Addresses 0x900 to 0xFFF are reserved. For example,
FREQ[3] of channel 2 is at 0x343.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 13 9 12 57

   * - Addr
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4E434F38
     - identification
   * - 0x001
     - PARAMS
     - RO
     - 0x00000808
     - [7:0] ``NUM_PROFILES``, [15:8] number of channels (8)
   * - 0x002
     - STATUS
     - RO
     - 0
     - [0] a transfer was dropped by a core reset, [1] output saturated,
       [15:8] channel c's error summary at bit 8 + c
   * - 0x003
     - GAIN
     - RW
     - 0x4000
     - [15:0] output gain, unsigned Q2.14
   * - 0x004
     - TIMEBASE
     - RO
     -
     - [24:0] timebase counter at the access
   * - 0x005
     - SAT_CLEAR
     - WO
     -
     - a write of any value clears STATUS[1]

STATUS[0] belongs to the ``ctrl_clk`` domain. It is set when a transfer ends as
dropped (see Resets), and it is cleared when a read of STATUS completes
normally, after that read has returned it. STATUS[1] is sticky. It is set
whenever the output saturation clamps a component of a DAC sample, at the
``clk`` edge that loads the clamped pair into ``dac_data``. STATUS[15:8]
equals ``hop_status_error``. The timebase counter reads 0 in the cycle after
edge E0+3 and counts every cycle. A read of TIMEBASE returns the count held up
to the ``clk`` edge of the access, which lies between the rise of ``reg_req``
and ``reg_ack``.

Channel registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 14 9 8 60

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - CTRL
     - RW
     - 0
     - [0] run
   * - 0x01
     - STATE
     - RO
     - 0
     - [4:0] current profile, [5] playing bank (meaningful while [6] is 1),
       [6] playing, [7] bank 0 armed, [8] bank 1 armed, [9] BIST busy
   * - 0x02
     - ERROR
     - RW1C
     - 0
     - sticky error bits (below), each cleared by writing 1 to it
   * - 0x03
     - ARM
     - WO
     -
     - [8] bank, [7:0] entry count less one
   * - 0x04
     - LOAD_ADDR
     - RW
     - 0
     - [8] bank, [7:0] entry address
   * - 0x05
     - LOAD_DATA
     - WO
     -
     - schedule entry, written at LOAD_ADDR
   * - 0x06
     - BIST
     - RW
     - 0
     - write [0] = 1 to start; read [0] busy, [1] done since the last start,
       [2] fail (valid with done)
   * - 0x40 + p
     - FREQ[p]
     - RW
     - 0
     - [31:0] frequency word of profile p, for p below ``NUM_PROFILES``
   * - 0x60 + p
     - OFFSET[p]
     - RW
     - 0
     - [15:0] phase offset of profile p, for p below ``NUM_PROFILES``

STATE[4:0] shows a landing from ``clk`` edge h + 3, where h = T + E0 + 4 for
the landing pair's tag T.

Offsets 0x07 to 0x3F, 0x40 + ``NUM_PROFILES`` to 0x5F and 0x60 +
``NUM_PROFILES`` to 0xFF are reserved. With 8 profiles FREQ spans 0x40 to 0x47
and OFFSET 0x60 to 0x67.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - ERROR bit
     - Set when
   * - 0
     - a fast hop names a profile of ``NUM_PROFILES`` or more
   * - 1
     - a scheduled entry names a profile of ``NUM_PROFILES`` or more
   * - 2
     - a scheduled entry is played late
   * - 3
     - a scheduled entry is overridden by a fast hop on its sample
   * - 4
     - a LOAD_DATA write is refused
   * - 5
     - an ARM write is refused
   * - 6
     - a BIST start is refused

A schedule entry is one 32-bit word.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [31:6]
     - sample time (26 bits)
   * - [5:1]
     - profile
   * - [0]
     - phase reset

Hop sequencer
-------------

Each channel has two banks (0 and 1) of 256 entries. A bank is IDLE, ARMED
with a count from 1 to 256, or PLAYING. Only an IDLE bank is loaded, and the
sequencer never reads an IDLE bank.

To load a bank, the host writes LOAD_ADDR with the bank and the first address
and then one LOAD_DATA per entry. A LOAD_DATA write is accepted when its bank
is IDLE and the BIST is idle. The address then advances by one and wraps within
the bank. Otherwise the write is refused, ERROR[4] is set, and neither the
SRAM nor the address changes. An ARM write of {bank, count - 1} is accepted
when that bank is IDLE and the BIST is idle, and refused with ERROR[5]
otherwise. For example, 0x0000FA06 is an entry for profile 3 at sample time
1000 without phase reset, and 0x002 written to ARM arms bank 0 with three
entries.

While CTRL.run is 1 and no bank is PLAYING, the sequencer starts an ARMED bank,
bank 0 if both are ARMED. A playing bank plays its entries in address order
from 0 to count - 1, at most one per cycle. After its last entry it becomes
IDLE, and the sequencer starts the other bank, or the same bank if that is
armed again first, as soon as one is ARMED. No entry is skipped. Writing
CTRL.run = 0 stops playing at once, and the playing bank becomes IDLE with its
remaining entries unplayed. ARMED banks stay ARMED.

The head entry, with sample time E, is tested against the pair with tag T in
this order.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Test
     - Outcome
   * - (2T - E) mod 2^26 in 1 to 2^25 - 1
     - late, lands on sample 0 of this pair, ERROR[2] set
   * - E = 2T
     - lands on sample 0
   * - E = 2T + 1
     - lands on sample 1
   * - otherwise
     - waits for a later pair

An entry more than 2^25 sample times (15.8 ms) ahead therefore counts as late.
ERROR[2] is set for every late entry, whether it then lands, is discarded for
its profile or is overridden by a fast hop. Two entries timed in one pair land
in consecutive pairs, the second one late.

Entry 0 of a bank that starts playing is tested no later than 32 cycles after
the start. A bank started by a write (CTRL.run, or ARM while running with no
bank playing) starts before that write's ``reg_ack``. A bank that is already
ARMED when the other bank ends starts in the cycle after the other's last
entry. After entry 0, each entry is tested from the pair after the
one in which the entry before it was consumed. A schedule whose entry 0 lies at
least 64 sample times after the start and which has no two entries in one pair
therefore lands every entry on its own sample. In sample times the start is
2T, with T the tag of the hop captured at the start's ``clk`` edge.

Example: late entry
~~~~~~~~~~~~~~~~~~~

Bank 0 holds three entries (0x0000FA06, 0x0000FA49, 0x0000FBCA), which ask for
profile 3 at sample time 1000, profile 4 with phase reset at 1001, and profile
5 at 1007.

.. list-table::
   :header-rows: 1
   :widths: 10 18 32 40

   * - Tag T
     - Head entry
     - Test
     - Outcome
   * - 499
     - 0, time 1000
     - E - 2T = 2
     - waits
   * - 500
     - 0, time 1000
     - E = 2T
     - profile 3 from sample 0 of pair 500
   * - 501
     - 1, time 1001
     - 2T - E = 1
     - late, profile 4 with phase reset on sample 0 of pair 501, ERROR[2]
   * - 502
     - 2, time 1007
     - E - 2T = 3
     - waits
   * - 503
     - 2, time 1007
     - E = 2T + 1
     - profile 5 from sample 1 of pair 503, bank 0 IDLE

Entry 1 asked for sample 1 of pair 500, which entry 0 already had, so it lands
one sample late. Pair 500 is captured at edge E0+512 and reaches the DAC after
edge E0+521.

The sustained scheduled-hop rate is set by loading. Each LOAD_DATA write is one
transfer of about 48 ns, so a bank of 256 entries reloads in about 12.3 us.
That gives about 20.8 million scheduled hops per second for one channel, and
about 2.6 million per channel when all eight reload. A bank plays out in 241 ns
at one entry per cycle, so dense hopping uses the fast-hop pins.

BIST
----

Writing 1 to BIST[0] starts a March C- test of both hop SRAMs of the channel.
The start is accepted only while CTRL.run is 0, both banks are IDLE and no test
is running. Otherwise it is refused with ERROR[6] and nothing changes. While
the test runs, BIST[0] and STATE[9] read 1, and LOAD_DATA and ARM are refused.
It takes exactly 2,561 cycles, counted from the ``clk`` edge at which the start
takes effect to the edge at which BIST[0] and STATE[9] fall. When it ends,
BIST[1] is set and BIST[2] tells whether any read mismatched. Both banks are
then IDLE with every word zero, and LOAD_ADDR keeps its value.

Resets
------

Each reset pin is synchronized in its own domain. In ``clk`` the top's
registers take data from edge E0+4 and the partitions' from edge E0+6. The
first hop and the first sample accepted after a reset are those sampled at
edge E0+4. That hop has tag 0 and lands on the pair captured at edge E0+12.
That sample reaches the DAC after edge E0+13. Anything sampled at edge E0+3 or
earlier is ignored. The pairs captured at edges E0+4 to E0+10 reach the DAC with
``dac_valid`` but meet oscillator values left from the reset of the pipeline,
so their ``dac_data`` is not fixed by the numerics. From the pair captured at
edge E0+11 on, every output follows the numerics from the reset state. No port
accepts a transfer while the logic behind it is in reset.

At power-up, ``rst_n`` must be held low for at least 16 ``clk`` cycles and
``ctrl_rst_n`` for at least 4 ``ctrl_clk`` cycles, with both clocks running.
No output is then unknown. Outside power-up, either reset acts as described
for a pulse of any length, even one shorter than a cycle of its clock.

Core reset alone
~~~~~~~~~~~~~~~~

The top's ``clk`` registers are reset from the third ``clk`` edge after
``rst_n`` falls and the partitions' from the fifth. Samples and hops in flight
are lost and new ones are ignored until edge E0+4. ``dac_valid`` is 0 from the
third edge until the first accepted sample arrives. Every register returns to
its reset value: profiles, current profile, error feedback, GAIN, STATUS[1],
ERROR, CTRL, LOAD_ADDR and BIST status. Both banks become IDLE and the
timebase restarts. The hop SRAMs keep their contents, which are unknown after
power-up. The status outputs show profile 0 and no errors after their fixed
delay.

A transfer that is open when the core reset asserts ends within 16
``ctrl_clk`` cycles with ``reg_ack``, in one of two ways. If the ``clk`` side
had finished it, it ends normally. Otherwise it ends as dropped, with
``reg_rdata`` 0 and STATUS[0] set. A dropped transfer is never replayed. A
dropped write may have reached a hop SRAM before the reset, and any register it
wrote is reset anyway. A request raised within three ``ctrl_clk`` cycles
after ``rst_n`` falls may still be taken, and it then ends as dropped. A
request still waiting from an earlier core reset may likewise be taken in
those cycles and dropped. Any other request waits as described under Register
port.

Control reset alone
~~~~~~~~~~~~~~~~~~~

The control reset takes hold at the third ``ctrl_clk`` edge after
``ctrl_rst_n`` falls, because two flops after the reset synchronizer make its
assertion synchronous. A transfer that completes before that edge ends normally
with ``reg_ack``. From that edge the port is idle with ``reg_ack`` 0,
``reg_rdata`` 0 and STATUS[0] 0, and it ignores ``reg_req`` until ``ctrl_clk``
edge E0c+4. A transfer still open then gets no ``reg_ack``. If the ``clk`` side had already taken it, the access completes
there, so a write may or may not have taken effect. After the reset the port
waits until the ``clk`` side has finished before it takes a transfer. A
``reg_req`` still high after the reset is taken as a new transfer. The core is
not affected, and samples, hops, the schedule and every ``clk`` register run
on.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A fast and a scheduled hop on the same sample
     - The fast hop lands with its own reset flag, the entry is consumed and
       ERROR[3] is set.
   * - A fast and a scheduled hop on different samples
     - Both land, each on its own sample. Sample 1's hop sets the current
       profile.
   * - A late entry and a fast hop on sample 0
     - The fast hop lands, the entry is consumed, ERROR[2] and ERROR[3] are
       set.
   * - A fast hop with an out-of-range profile and an entry on its sample
     - The fast hop is discarded with ERROR[0] and the entry lands. ERROR[3]
       is not set.
   * - An entry with an out-of-range profile
     - The entry is consumed and discarded with ERROR[1], and the channel
       keeps its profile.
   * - FREQ[p] or OFFSET[p] written while p plays or is hopped to
     - The new value is used from one pair on, for both samples and the
       accumulator update, so the phase stays continuous. The pair is not
       fixed by the port (order free). The first DAC pair that uses it leaves
       after the ``clk`` edge at which ``reg_req`` rises and at most 24 cycles
       after the one at which ``reg_ack`` rises.
   * - GAIN written while samples flow
     - One value applies to both samples of a pair, and the change lands
       within the same window as a FREQ write (order free).
   * - LOAD_DATA or ARM to the playing or an ARMED bank
     - Refused with ERROR[4] or ERROR[5]. SRAM, address and bank state are
       unchanged.
   * - LOAD_DATA or ARM to a bank while it plays its last entry
     - Order free. It is refused and flagged if it arrives while the bank is
       PLAYING, and accepted once the bank is IDLE. ERROR[4] or ERROR[5] and
       STATE show which.
   * - ARM of the IDLE bank racing the end of the playing bank
     - Accepted either way. The bank plays after the other's last entry, and
       no entry is lost. Entries whose time has passed play late.
   * - CTRL.run = 0 while a bank plays
     - Playing stops at the write. Entries due before it land and the rest
       never play. The cut is order free within the transfer.
   * - CTRL.run = 1 with both banks ARMED
     - Bank 0 plays first, then bank 1.
   * - BIST start while a bank plays, is ARMED, or CTRL.run is 1
     - Refused with ERROR[6]. The schedule plays on undisturbed.
   * - BIST start while a test runs
     - Refused with ERROR[6]. The running test continues.
   * - An ERROR write clearing a bit in the cycle that sets it
     - The bit stays set.
   * - SAT_CLEAR in a cycle that saturates
     - STATUS[1] stays set.
   * - A hop or a sample at the pins as the core reset ends
     - Ignored when sampled at edge E0+3 or earlier, accepted from edge E0+4
       on.
   * - An access in the first cycle after either reset ends
     - Waits as described under Register port and completes normally.
   * - Core reset alone with a transfer open
     - Ends with ``reg_ack``, normally or as dropped (``reg_rdata`` 0,
       STATUS[0] set). Never replayed, never hangs.
   * - A request raised during a core reset, or waiting when one asserts
     - Order free. The port may still take it within three ``ctrl_clk``
       cycles after ``rst_n`` falls, and it then ends as dropped. Otherwise
       it waits as described under Register port and completes normally.
   * - Control reset alone with a transfer open
     - A ``reg_ack`` up to the third ``ctrl_clk`` edge after ``ctrl_rst_n``
       falls ends the transfer normally; after that edge there is none. The
       port returns to idle, and a write the core had taken may have taken
       effect (order free).
   * - FREQ or OFFSET address for p of ``NUM_PROFILES`` or more
     - Reserved, so it reads 0, ignores writes and is acknowledged.
   * - Any reserved address
     - Reads 0, writes ignored, acknowledged, no error bit.

Partition ports
---------------

``nco_channel`` has the parameter ``NUM_PROFILES`` (8 by default, never
overridden at instantiation). All its ports are on ``clk``. Every input is
loaded into a register at the pin edge, and every output comes from a
register.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 66

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's spine reset register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, to the clock gates' SE and the scan flops
   * - ``scan_in``
     - in
     - 6
     - chain inputs
   * - ``scan_out``
     - out
     - 6
     - chain outputs, tied low until scan insertion
   * - ``sample_in_data``
     - in
     - 64
     - one pair, laid out as a channel of ``sample_in_data``, zero when the
       top's input was not valid
   * - ``sample_out_data``
     - out
     - 68
     - mixed pair, 17 bits per component: sample 0 I [16:0], sample 0 Q
       [33:17], sample 1 I [50:34], sample 1 Q [67:51]
   * - ``timebase``
     - in
     - 25
     - tag of the pair of this cycle's hop command
   * - ``hop_valid``
     - in
     - 1
     - fast hop for this channel, mask already applied
   * - ``hop_profile``
     - in
     - 5
     - profile of the fast hop
   * - ``hop_sample``
     - in
     - 1
     - landing sample of the fast hop
   * - ``hop_phase_reset``
     - in
     - 1
     - phase reset flag of the fast hop
   * - ``cfg_req``
     - in
     - 1
     - one-cycle pulse, an access to this channel's window
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - word offset in the channel window
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle pulse ending the access
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_ack``
   * - ``status_profile``
     - out
     - 5
     - current profile (sample 1 of the latest landed pair)
   * - ``status_error``
     - out
     - 1
     - OR of the channel's ERROR bits

Counted in edges at which the partition's input registers load, a pair loaded
at edge p leaves on ``sample_out_data`` after edge p+2. A fast hop and a
``timebase`` value T loaded at edge p apply to the pair loaded at edge p+8,
which leaves after edge p+10, and a scheduled entry with sample time 2T + s
lands on sample s of that pair. The top holds each ``cfg_*`` input for the one
cycle of ``cfg_req`` and sends one access at a time. A ``cfg_req`` launched at
edge n gives ``cfg_ack`` high in the cycle after edge n+2, for every offset,
reserved ones included. A write launched at edge n takes effect at edge n+2,
and a read launched at edge n returns the values held before edge n+2. A FREQ
or OFFSET write launched at edge n applies from the pair loaded at edge n+9.
``rst_n`` sampled low at edge n resets the partition's registers at edge n+1,
and after the first edge at which it is sampled high the partition takes data
from the next edge on. So a ``cfg_req`` launched at edge n is acknowledged
only if ``rst_n`` is sampled high at edges n and n+1. Otherwise it gets no
``cfg_ack`` and changes no register.
