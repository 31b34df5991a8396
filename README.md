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

The picture is the routed top (run `bank_closure6`), with the eight partitions
as blocks and the top's own cells in the spine between the rows. The routed
partition is in [doc/images/nco_channel_routed.png](doc/images/nco_channel_routed.png)
(run `bank_closure6`).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings with the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst),
and what chip integration needs is in [doc/integration.rst](doc/integration.rst).

## Status

Both levels are signed off: the partition `nco_channel` and the top
`nco_bank` each give SIGNOFF PASS, and with `--release`, on the databases of
run `bank_closure6` ([runs/bank_closure6.rst](runs/bank_closure6.rst)), and
every own check passes on them (flat timing of the hierarchy, clock skew
through it, the IR budget of both levels, scan shift, four-state and BIST
simulations of the final netlists, and the floorplan rules). Release 1.1 is
made from these databases, with the flow at commit 4227d49 (see
[CHANGES.rst](CHANGES.rst)). [signoff/pending](signoff/pending) holds no open
item. The margins are thin: setup +3.6 ps at SS on `scan_out[0]`, hold
+0.7 ps at FF on `scan_in[49]` into the first flop of its chain, and +1.0 ps
of hold at FF through the hierarchy.

Run `bank_closure6` built both levels from synthesis in an empty build
folder after two repairs: the partition's stage 5 and 6 registers in
`profile_select` now reset, so a partition reset of one or two cycles (and a
`rst_n` pulse shorter than a `clk` cycle at the top) no longer lets phases
from before the reset into the error feedback, and both ends of the top's
`ctrl_clk` scan chain are timed on `ctrl_clk` in every mode. The RTL was
frozen at commit abfb846 and has changed twice since, each for a failing
report line or test named in [doc/plan.rst](doc/plan.rst), RTL freeze. The
steps of `make signoff` ran as separate makes in this run, with the swap,
fill and final stages of the top run again as their scripts changed; one
`make signoff` in a single invocation from a clean checkout has not been run
on this commit. The partition is 93.312 x 93.150 um and the die
418.608 x 261.630 um (109,520 um2).

The top's chain to fill ends in a stage of threshold swaps on the detailed
route (`5_2_swap`), which keeps footprint, pins and wires. The ECO rounds
that earlier runs used (`flow/scripts/bank_eco1.tcl` to `bank_eco7.tcl`)
stay in the tree as targets of their own (`make nco_bank-eco1` and so on),
outside the chain and outside CI. Round 1 last ran in this run at commit
ecf5ec5, round 2 at 976759a (run `bank_closure5`), round 3 at 5823e1b (run
`bank_closure2`), rounds 4 and 5 at 9455ade (run `bank_closure3`), round 6
at cf41834 and round 7 at cc05cc4 (run `bank_closure4`).

Every figure below comes from run `bank_closure6` (flow at commit 4227d49),
from the sign-off run of each level unless the row names an own check, except
where the row names an earlier run. Figures marked (flow) are the flow's own
extraction and timing.

| Target | Required | Measured | Run |
|---|---|---|---|
| Channel throughput | 2.125 GS/s | 2.125 GS/s (`FIGURE channel_gsps`, workload and virus) | bank_closure6 |
| Hop request to first new sample | at most 21 cycles, same sample on every channel | 18 cycles (`FIGURE hop_latency_cycles`) | bank_closure6 |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 30 of 30, 20 of 20; top 28 of 30, 20 of 20 in the sign-off run, 29 of 30 with the bench of commit e6ff7b7 (below) | bank_closure6 |
| Coverage of lines and branches | 90% | 100.0% and 99.3% (partition), 100.0% and 99.2% (top) | bank_closure6 |
| Partition | sign-off | SIGNOFF PASS, and with `--release` | bank_closure6 |
| Top | sign-off | SIGNOFF PASS, and with `--release` | bank_closure6 |
| Partition cells | about 27,000 | 28,721 placed | bank_closure6 |
| Top cells | about 15,000 | 19,037 placed, before fill | bank_closure6 |
| Setup at SS, 5% OCV, 30 ps | met | +2.2 ps partition; +3.6 ps top | bank_closure6 |
| Hold at SS and FF, 8 ps | met | +9.7 ps partition; +0.7 ps top (at FF) | bank_closure6 |
| Slew at most 0.32 ns | met | met at both levels | bank_closure6 |
| Clock slew at most 60 ps | met | partition 21.0 ps; top 55.7 ps | bank_closure6 |
| Partition utilization | 54% | 53.96% (sign-off's placement figure) | bank_closure6 |
| Die aspect | about 1.6:1 | 1.60:1 (418.608 x 261.630 um) | bank_closure6 (`make die-aspect`) |
| Channels and margins | at most 12 um | 8.21 um channels, 10.37 um widest margin | bank_closure6 (`make partition-channels`) |
| Static IR drop, partition | 0.4% | 0.195% VDD, 0.198% VSS | bank_closure6 |
| Static IR drop, top | 2.0% | 1.640% VDD, 1.588% VSS at 184.1 mW of virus power | bank_closure6 |
| Both levels at 1.25 x virus power | 3% | 2.293% VDD, 2.233% VSS | bank_closure6 (`make ir-budget`) |
| Clock skew through the hierarchy | at most 100 ps | 72.5 ps on clk over 18,523 registers at SS, 51.1 ps at FF; 26.3 and 23.7 ps on ctrl_clk | bank_closure6 (`make flat-timing`) |
| Flat timing of both levels | no negative slack | setup +13.8 ps at SS, hold +1.0 ps at FF, in both modes | bank_closure6 (`make flat-timing`) |
| SLVT share | at most 35% | 0.2% partition, 0.5% top | bank_closure6 (`make slvt-share`) |
| DRC, LVS, routing | clean | clean at both levels (the top's DRC on its sampled windows) | bank_closure6 |
| Scan shift through every chain | pass | 56 of 56 chains of the flat final netlist | bank_closure6 (`make sim-checks`) |
| No unknown output after reset | pass | none unknown on the flat final netlist | bank_closure6 (`make sim-checks`) |
| BIST on the final netlist | passes | passes at both levels (sign-off's gatesim) | bank_closure6 |
| BIST on a faulty SRAM | reports the fault | stuck cell and aliased address both reported on the flat final netlist | bank_closure6 (`make sim-checks`) |

The top's sign-off run caught 28 of its 30 mutants. One survivor holds
`flag_hold` in `rtl/config_bus.v` at 0 and is the known survivor of earlier
draws. The other set bit 5 of the new reset value of `phase1` in
`u_channel1`, which only a reset without a later phase reset can show, and
the top's short-reset cases then drove channel 0 alone. They now drive all
eight channels, and a run of the function checks on the same draw
(`signoff run --only lock,design,bench,mutants,coverage`, after the sign-off
run) catches 29 of 30, `flag_hold` being the one left.

The run records are in [runs/](runs/index.rst), and the figures of each whole
sign-off run are in [runs/signoff.csv](runs/signoff.csv).

## Using it

The tools it needs are those installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys, Verilator, KLayout and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, the partition through placement with the flow's checks, early sign-off of both levels, and the floorplan and scan rules (each also run once on targets it must fail) |
| `make signoff` | both levels from a clean checkout to GDS, the partition's views, `signoff run` on the partition and then the top (figures to `runs/signoff.csv`), then the hand-off views, every own check and each own check on a bad input; by the sum of its steps in run `bank_closure6`, where they ran as separate makes, it takes about three and a half hours on 15 cores, the top's detailed route about one of them |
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
