# Hasp-FEC

Hasp-FEC is the soft-decision decoder tile of a 4G/5G baseband processor. It decodes LDPC (layered offset
min-sum), LTE turbo (max-log-MAP) and tail-biting convolutional codes (Viterbi, K = 7) on 8-bit LLRs, in ASAP7
at 1.1 GHz. LLRs and code settings arrive in band on a 128-bit AXI4-Stream in the link clock, and decoded bits
with one status beat per packet leave on a 64-bit AXI4-Stream in the core clock. The tile is built as three
hardened levels on an L-shaped outline: four lane clusters (`lane_cluster`, 16 lanes each), the message bank
(`message_bank`) and the top (`hasp_fec`), with 45 SRAM macros in all.

![Placed tile](doc/images/hasp_fec_placed.png)

The placed tile of run r12, drawn by `make hasp_fec-picture` and reduced to 45%: the top's own region with the
input FIFO at the north-west, cluster 0 below it, the bank across the notch floor and clusters 1 to 3 along the
south edge. The notch (purple) is kept out on every layer.

**Status: not signed off.** Every level is synthesized and placed at full size. Routing, the clock trees and
the sign-off runs of the layout are not done yet, and the RTL is not frozen. Open items stand in
`signoff/pending`.

## Targets and results

Figures name the run that made them (`runs/`). Timing at placement uses ideal clocks at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty; SRAM figures rest on typical-only models and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at placement (slow corner, ideal clocks) | 0.909 ns, no negative slack | cluster +18.5 ps, bank +2.9 ps, top -289.2 ps (sequencer's LDPC row preparation) | r12 |
| Link clock at placement | 1.356 ns | met (top) | r12 |
| Setup and hold with parasitics, SS and FF | no negative slack | not run (no clock tree or routing yet) | |
| Utilization at RTL freeze | 62% cluster, 53% bank | 61.9%, 52.5% (RTL not frozen) | r12 |
| Channels between partitions | at most 12 um | 10.37 um widest | r12 |
| SLVT share | at most 25% a level | 9.0%, 5.8%, 16.9% | r12 |
| Routing layers | partitions M1-M6, top M1-M7, M8-M9 power | settings checked; nothing routed yet | r12 |
| Static IR drop | 2.5% a rail (0.8% each partition, 1.7% top) | not run | |
| LDPC throughput | at least 0.9 check updates a lane a cycle | 0.907 | bench, workload run |
| Trellis throughput | at least 3.6 state steps a lane a cycle | 3.20 (open) | bench, workload run |
| LDPC loop | posterior written back within d + 12 cycles | asserted on every posterior in every bench run, never fired | bench |
| Cells | 50,000 a cluster, 60,000 bank, 35,000 top's own | 82,308, 63,732, 29,130 (synthesized) | r12 |
| Die | L in a 330 x 662 um box (plan) | 341.712 x 947.16 um box | r12 |

Bench figures come from the sign-off command's bench check on the RTL of commit 83effd0 and later.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: design descriptions, the sign-off command's function checks (lock, design, bench) at every level, the flow at full size as far as each level goes, the floorplan and scan checks, early sign-off on each placed level and the placed-slack gate |
| `make LEVEL-place` | Synthesis, floorplan, scan swap, global placement, scan stitch and detailed placement of one level (`lane_cluster`, `message_bank`, `hasp_fec`) into `build/LEVEL/` |
| `make LEVEL-route`, `make LEVEL-congestion` | Trial global route and its congestion map |
| `make LEVEL-checks`, `make LEVEL-check-faults` | The floorplan and scan checks, and the faults each must catch |
| `make cases` | Regenerates `tests/cases/` from the reference model (`python3 -m model generate`) |
| `make signoff` | Every sign-off check at every level, partitions first |

The project needs these tools on the machine: the `signoff` command, which is the project's sign-off and the
only judge of SIGNOFF PASS; the synthesis, place-and-route, simulation and equivalence tools named with their
versions in `tools/README.rst`; OpenROAD (pictures), Verilator, and Python 3 with NumPy. `build/` may be a
link to a cache folder; every result is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file: `cluster/`, `bank/`, `top/`, and `common/` (SRAM wrappers, clock gate, synchronizer) |
| `models/macros/` | Behavioural models of the SRAM macros |
| `tb/` | The self-checking top-level testbench |
| `model/` | The bit-exact reference model and the stimulus generator |
| `tests/` | `cases/` (generated stimulus and expected output), `unit/` (unit benches of each partition) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Floorplan, macro and pin placement, power grid, scan and placement scripts |
| `tools/` | Tool-specific make include, synthesis script and hooks |
| `scripts/` | The project's own checks and generators |
| `signoff/` | Sign-off configurations, the specification's locked limits and the open items |
| `designs/` | Design descriptions for the sign-off command, generated by `scripts/design_json.py` |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
