# Meiktila-NCO

Meiktila-NCO is the eight-channel fast-hopping NCO and mixer bank in front of
one core of a dual RF-sampling DAC, in ASAP7 at 1.0625 GHz. Each channel takes
two complex samples per cycle, mixes them with its own oscillator and hops
between eight phase-coherent frequency profiles on either sample, on a request
from the south pins or from a schedule played out of two ping-pong SRAMs. The
top sums the eight channels, applies one output gain and saturates. The top
(`nco_bank`) holds eight copies of one hardened partition (`nco_channel`),
with 16 SRAMs in all.

![nco_bank routed](doc/images/nco_bank_routed.png)

The picture is the routed top (run `bank_closure5`), with the eight partitions
as blocks and the top's own cells in the spine between the rows. The routed
partition is in [doc/images/nco_channel_routed.png](doc/images/nco_channel_routed.png)
(run `channel_closure`).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings with the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst),
and what chip integration needs is in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**: the partition `nco_channel` signs off
(SIGNOFF PASS, also with `--release`), and the top `nco_bank` does not. Its
sign-off run in run `bank_closure5` gives SIGNOFF OPEN with one open check,
electrical: two pins over the 0.32 ns slew limit at SS (337.5 and 333.7 ps),
on nets from spine registers to the partitions. Setup, hold, clocks,
crossings, power, IR drop, LVS and routing pass at the top, and slack passes
on all 33 items (setup +37.9 ps at SS, hold +4.6 ps at FF). The item stands
in [signoff/pending](signoff/pending) with its figure and cause.
Release 1.0 stands on the databases of runs `channel_closure` and
`bank_closure` (see [CHANGES.rst](CHANGES.rst) and
[runs/closure.rst](runs/closure.rst)); no release has been made from
`bank_closure5`. The RTL was frozen at commit abfb846 and changed once since,
in `sample_input` alone, for a line of the top's sign-off report (commits
fe35f9d and 19bf074; see [doc/plan.rst](doc/plan.rst), RTL freeze). The
partition is 93.312 x 93.150 um and the die 418.608 x 261.630 um
(109,520 um2).

What `make` builds from main now is run `bank_closure5`
([runs/bank_closure5.rst](runs/bank_closure5.rst), flow at commit 976759a):
the partition of run `bank_closure4`, and the top built again from synthesis
after `sample_in_valid` stopped enabling the 512 west capture registers
inside its port stage, which was the top's setup and hold miss on the west
sample ports in run `bank_closure4`. The chain to fill now ends at ECO round
1; round 2 left hold at FF at -4.2 ps in the flow and is a target of its
own. `make sim-checks` passes on the new final netlists. Flat timing of both
levels (`make flat-timing`) meets setup and hold at both corners in both
modes, and misses the 100 ps clock skew on `clk` at SS by 4.1 ps (104.1 ps:
the top's core reset synchronizer is clocked 34 ps after every other
register), also listed in signoff/pending. One `make signoff`
from a clean checkout has not been run on this commit: its steps ran as
separate makes, and the partition was not rebuilt, since neither its RTL nor
its scripts' effect changed (runs/bank_closure5.rst, Partition).

Figures of the partition come from run `channel_closure` (flow at commit
dacfb7e), which runs `bank_closure4` and `bank_closure5` use unchanged.
Figures of the top come from run `bank_closure5` (flow at commit 976759a)
where the row names it, else from run `bank_closure` (release 1.0, flow at
commit 5937a6a), whose database `make` no longer builds. The top's sign-off
figures come from its whole run on that database. Figures marked (flow) are
the flow's own extraction and timing.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Channel throughput | 2.125 GS/s | 2.125 GS/s (`FIGURE channel_gsps`, workload and virus) | channel_closure, dacfb7e |
| Hop request to first new sample | at most 21 cycles, same sample on every channel | 18 cycles (`FIGURE hop_latency_cycles`) | channel_closure, dacfb7e |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (partition, 19 of 20 with the main bench alone); 29 of 30, 20 of 20 (top, runs/function.rst) | channel_closure, dacfb7e; top fd8d5e2 |
| Coverage of lines and branches | 90% | 100.0% and 99.3% (partition), 100.0% and 99.2% (top) | channel_closure, dacfb7e; top fd8d5e2 |
| Partition | sign-off | SIGNOFF PASS, and with `--release` | channel_closure, dacfb7e |
| Partition cells | about 27,000 | 28,988 placed | channel_closure, dacfb7e |
| Top cells | about 15,000 | 19,384 after ECO round 1, before fill (flow) | bank_closure5, 976759a |
| Setup at SS, 5% OCV, 30 ps | met | +4.0 ps partition; +37.9 ps top | channel_closure, dacfb7e; bank_closure5, 976759a |
| Hold at SS and FF, 8 ps | met | +10.9 ps partition; +4.6 ps top (at FF) | channel_closure, dacfb7e; bank_closure5, 976759a |
| Slew at most 0.32 ns | met | met in the partition; top 2 pins over at SS, 337.5 and 333.7 ps (miss) | channel_closure, dacfb7e; bank_closure5, 976759a |
| Clock slew at most 60 ps | met | partition 20.4 ps; top met (sign-off's clocks check) | channel_closure, dacfb7e; bank_closure5, 976759a |
| Partition utilization | 54% | 53.99% (sign-off's placement figure) | channel_closure, dacfb7e |
| Die aspect | about 1.6:1 | 1.60:1 (418.608 x 261.630 um) | bank_closure, 5937a6a |
| Channels and margins | at most 12 um | 8.208 um channels, 10.368 and 10.260 um margins | bank_closure, 5937a6a |
| Static IR drop, partition | 0.4% | 0.21% VDD, 0.23% VSS | channel_closure, dacfb7e |
| Static IR drop, top | 2.0% | 1.66% VDD, 1.64% VSS at 185.5 mW of virus power | bank_closure5, 976759a |
| Both levels at 1.25 x virus power | 3% | 2.328% VDD, 2.331% VSS (`make ir-budget`) | channel_closure and bank_closure5 |
| Clock skew through the hierarchy | at most 100 ps | 104.1 ps on clk over 18,523 registers at SS, the core reset synchronizer 34 ps after every other register (miss); 65.6 ps on ctrl_clk; 46.7 and 46.2 ps at FF | bank_closure5 (`make flat-timing`), 976759a |
| Flat timing of both levels | no negative slack | setup +10.3 ps at SS, hold +4.6 ps at FF, in both modes | bank_closure5 (`make flat-timing`), 976759a |
| DRC, LVS, routing | clean | partition clean; top LVS and routing clean, DRC clean in 227 sampled windows | channel_closure, dacfb7e; bank_closure5, 976759a |
| Scan shift through every chain | pass | 56 of 56 chains of the flat final netlist | bank_closure5 (`make sim-checks`), 976759a |
| No unknown output after reset | pass | none unknown on the flat final netlist | bank_closure5 (`make sim-checks`), 976759a |
| BIST on the final netlist | passes | passes at both levels (sign-off's gatesim) | channel_closure and bank_closure5 |
| BIST on a faulty SRAM | reports the fault | stuck cell and aliased address both reported on the flat final netlist | bank_closure5 (`make sim-checks`), 976759a |

The run records are in [runs/](runs/index.rst), and the figures of each whole
sign-off run are in [runs/signoff.csv](runs/signoff.csv).

## Using it

The tools it needs are those installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys, Verilator, KLayout and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, the partition through placement with the flow's checks, early sign-off of both levels, and the floorplan and scan rules (each also run once on targets it must fail) |
| `make signoff` | both levels from a clean checkout to GDS, the partition's views, `signoff run` on the partition and then the top (figures to `runs/signoff.csv`), then the hand-off views, every own check and each own check on a bad input; by the sum of its steps in runs `bank_closure4` (partition) and `bank_closure5` (top), where they ran as separate makes, it takes about six and a half hours on 15 cores, the top's detailed route and its ECO round about two and a half of them |
| `make handoff` | the hand-off views of both levels in `build/handoff/` from the final databases and the sign-off runs, listed in `build/handoff/MANIFEST.txt`; it fails when an input is missing |
| `make own-checks` | the own checks on what is built: flat timing of the hierarchy at SS and FF in both modes, SLVT share, partition utilization, channels and margins, die aspect, floorplan rules of both levels, the static IR drop of both levels added per rail at 1.25 times the virus power (`make ir-budget`), and `make sim-checks` |
| `make sim-checks` | scan shift through every chain of the flat final netlist, the four-state simulation after reset, and BIST runs on SRAMs with a stuck cell and an aliased address |
| `make bad-inputs` | each own check on a bad input, which it must fail |
| `make nco_channel-gds`, `make nco_bank-gds` | a level through clock tree, routing and fill to its final database and GDS; each stage saves a database and is redone only when the content of its inputs changes |
| `make nco_channel-abstract` | the partition's LEF and its Liberty views at the slow, typical and fast corners, each written in a session of its own |
| `make nco_channel-check`, `make nco_bank-check` | the flow's checks of a placed level in the flow, func and shift constraints |
| `make model`, `make cases` | the reference model's self-test and spur figures; the bench's expected data in `tests/cases/` |

The hand-off views of each level (GDS, LEF, Liberty and SPEF at three corners,
netlist, SDC by mode, the virus activity as SAIF, and the timing and IR reports
of the sign-off run) are gathered by `make handoff` in `build/handoff/LEVEL/`,
as [doc/integration.rst](doc/integration.rst) describes.

CI runs `.ci/run`, which calls `make ci`. The build folder `build/` may be a
link to a cache; nothing in it is committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/gen/` holds the generator of the sine table |
| `tb/` | the self-checking bench of the top, and the scan, four-state and faulty-SRAM benches of the final netlists |
| `model/` | the bit-exact reference model, its self-test, the spur script and the bench's case generator |
| `tests/cases/` | the bench's expected data, generated by `model/cases.py` |
| `constraints/` | SDC of both levels by mode (func, shift) and the flow's own |
| `flow/` | ORFS settings and our own stages after synthesis |
| `scripts/` | the floorplan and scan rules, the own post-layout checks and the bump-source generator |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface and review |
