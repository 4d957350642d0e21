# Hasp-FEC

Hasp-FEC is the soft-decision decoder tile of a 4G/5G baseband processor. It decodes LDPC (layered offset
min-sum), LTE turbo (max-log-MAP) and tail-biting convolutional codes (Viterbi, K = 7) on 8-bit LLRs, in ASAP7
at 1.1 GHz. LLRs and code settings arrive in band on a 128-bit AXI4-Stream in the link clock, and decoded bits
with one status beat per packet leave on a 64-bit AXI4-Stream in the core clock. The tile is built as three
hardened levels on an L-shaped outline: four lane clusters (`lane_cluster`, 16 lanes each), the message bank
(`message_bank`) and the top (`hasp_fec`), with 45 SRAM macros in all.

![Routed tile](doc/images/hasp_fec_routed.png)

The routed tile of run r98u (the frozen RTL, the bank of run r97a, after the ECO stage), drawn by `make hasp_fec-picture STAGE=final PICTURE_RESOLUTION=0.5`: the
top's own region with the input FIFO at the north-west, cluster 0 below it, the bank across the notch floor and
clusters 1 to 3 along the south edge, with the M7 to M9 grid over the whole L and the M7 comb over C0. The notch (purple) is kept out on
every layer. The placed tile of run r41 is in `doc/images/hasp_fec_placed.png`.

**Status: not signed off.** The RTL of every level was revised after the sign-off of the frozen RTL (below), so
every level must be implemented and signed off again. On the frozen RTL the lane cluster and the bank passed
every check (SIGNOFF PASS, runs r96i and r99b), and the top was SIGNOFF OPEN with 27 checks passed, open only on
IR, as a fault of the command, and on the trellis goal (r99c); `make signoff` from a clean checkout rebuilt
those layouts byte for byte (run record r99). On the revised RTL every level of both revisions has been through
the flow at full size, to the ECO stage, final timing on extracted wires and views, in the continuous-integration
run r112 of commit 2cf85d0: the cluster meets setup and hold (+13.4 ps and +7.0 ps), the bank misses setup by 9.9 ps on its forward rotator, and the top misses setup by 109.3 ps on the Viterbi sequencer's state into the broadcast parameter registers above the bank and hold by 38.8 ps from those registers into C3, with 0 router violations at every level (run record r112). No level has been through the whole sign-off command on the revised RTL.
Since r99 the flow's final timing reads parasitics extracted as sign-off's are (run record r102), the top's
clock tree and ECO stage hold the partitions and the registers that face them to the skew budget across levels
(run record r101), and the bank's floorplan takes a third off its global route overflow (run record r100).
Open items stand in `signoff/pending`.

**Revision B** (the late change: the notch floor 9.45 um further south, the bank 8.10 um lower at 58%) is built
by the same flow into `build/message_bank_b/` and `build/hasp_fec_b/`, from revision A's netlists and scan
order, with revision A's clusters (run record r103). Its pins on the west, north and south edges keep revision
A's coordinates and its notch pins their order (`make pin-compare`, run record r104). On the revised RTL its bank is at 58.2% utilization and misses setup by 116.8 ps and hold by 17.7 ps in the flow, and its top misses setup by 232.8 ps and hold by 7.4 ps, with 0 router violations (r112; on the frozen RTL the top had met both, r103k). Neither level of
revision B has been run through the sign-off command.

**RTL revision after freeze.** The RTL was frozen at commit c57c2dc (2026-12-24). Its one revision since came
from a failing goal and a review finding:

* The trellis goal failed in the workload run (3.200 against 3.6, r90l). The sequencing of turbo blocks was
  revised (*Hasp-FEC specification*, "Revised trellis sequencing"): a fixed turnaround between half-iterations,
  the tail word late in the half, the next block's first half-iteration beside the previous block's unload with a
  new check store command, the first Viterbi run beside the unload, and the QPP set-up at commit. The change was
  written into the specification and the reference model first (3.627 in the model, run r108a) and reviewed from
  the requirements, the specification and the change alone. The review's seven failing cases were fixed in the
  documents, and the RTL follows them (*Hasp-FEC design review*). The RTL of every level changed: the top's
  sequencer, the bank's check store commands and the cluster's turbo control. The workload run reads 3.620
  (r106w, r111b). A weak-LLR turbo case behind a long unload then found a half-iteration that read stale a priori
  values, and the sequencer was fixed (run record r111).
* The top's reset synchronizers had no test bypass. In test mode each synchronized reset now follows its pin, and
  the partitions' RTL is unchanged there.

A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures name the run that made them (`runs/`). Timing at placement uses ideal clocks at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty. SRAM figures rest on typical-only models, and power
and IR drop on the SRAMs' stated power, so those are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed cluster (SS setup, FF hold) | 0.909 ns, no negative slack | flow on the revised RTL: setup +13.4 ps, hold +7.0 ps; sign-off on the frozen RTL: +15.7 ps and +8.7 ps | r112, r96i |
| Core clock at placement (ideal clocks) | no worse than -45 ps before the clock tree | cluster +29.6 ps, bank +63.3 ps; top -227.2 ps with the partitions' pins at minus their views' insertion delay, on real paths into C2 and C3 (open) | r112 |
| Core clock, routed bank | no negative slack | flow on the revised RTL and the congestion floorplan: setup -9.9 ps, hold +3.7 ps (open); on the frozen RTL sign-off read +4.9 ps and +5.7 ps on the earlier floorplan (SIGNOFF PASS, r97c) and +15.9 ps and +1.6 ps on this one (slack, electrical and clocks only, r100w) | r112, r97c, r100w |
| Core clock, routed top | no negative slack | flow on the revised RTL: setup -109.3 ps, hold -38.8 ps at FF, and -1796.5 ps in shift mode on `link_rst_n` into `s_llr_tready` through the test-mode bypass (open; that path was a fault of the shift constraints, removed in r116, where the synthesized top reads +3836.5 ps on it); on the frozen RTL sign-off read -9.8 ps and +7.8 ps with useful skew held to the skew budget (r101e), and +8.6 ps and +8.8 ps without that bound (r98v) | r112, r101e, r98v |
| Link clock at placement | 1.356 ns | met (top) | r41 |
| Utilization | 62% cluster, 53% bank | 61.3%, 51.5% at placement on the frozen RTL (routed cluster 67.9%) | r80d, r80a |
| Revision B's bank (late change) | 58% utilization, no negative slack | 58.2% at placement; flow on the revised RTL setup -116.8 ps, hold -17.7 ps, 0 router violations (open) | r112 |
| Channels between partitions | at most 12 um | 10.37 um widest | r41 |
| SLVT share | at most 25% a level | 7.9%, 7.7%, 6.5% | r41 |
| Routing layers | partitions M1-M6, top M1-M7, M8-M9 power | partitions routed on M1-M6, the top on M2-M7 with its grid to M9; the routing check passes at every level | r96i, r97c, r98v |
| Router and sign-off DRC, LVS | clean | 0 router violations at every level; sign-off DRC and LVS pass at every level | r96i, r97c, r98v |
| Static IR drop | 2.5% a rail (0.8% each partition, 1.7% top) | cluster passes; bank passes (0.441% VSS, 0.415% VDD in r93f; 0.818% in r90a); top 6.3% at the bank's node by the sign-off check (one-node model of a partition), 1.490% VDD and 1.122% VSS by our own check, fed from the assumed bumps (estimates) | r90b, r93f, r97c, r98v, r99 |
| Global route overflow | none | cluster 1,367, bank 7,488 (10,911 on the earlier floorplan), top 4 gcell edges over the adjusted capacity, none short of raw tracks (open); the bank at revision B's height 29,908 to 40,717 | r80a, r100v, r80d, r100i, r100x |
| Flat timing across the levels | no negative slack, 30 ps skew at port registers | setup -20.5 ps (4 endpoints: `m_bits_tready` into the output slice, the sequencer's load data into the bank), hold met in both modes; skew over 30 ps on 759 register paths at SS (worst +75.2 ps) and 95 at FF (+36.0 ps), against 2,904 and 1,579 in r98w (open) | r101e (on r96i, r97c) |
| LDPC throughput | at least 0.9 check updates a lane a cycle | 0.907 | r90l (bench, workload run) |
| Trellis throughput | at least 3.6 state steps a lane a cycle | 3.620 on the revised RTL (3.200 on the frozen RTL, r90l) | r106w, r111b, r112 (bench, workload run) |
| LDPC loop | posterior written back within d + 12 cycles | asserted on every posterior in every bench run, never fired | bench |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | revised RTL: cluster and bank pass both bars; top 24 of 30 (open) and 16 of 20 | r112, r106n |
| Coverage | 90% of lines and branches | at least 99.1% of lines and 99.1% of branches at every level | r41 |
| Equivalence of each level's last netlist | proved | proved at every level, on the routed netlists after the ECO stage | r97 (ci-flow), r97c, r98v |
| Cells | about 295,000 in the tile: 50,000 a cluster, 60,000 bank, 35,000 top's own (estimates); synthesized cells at most 100,000, 120,000 and 70,000 (limits) | synthesized 81,847, 62,041 and 30,405 logic cells; placed 90,828, 76,560 and 36,013 with buffers and taps, 475,885 in the tile. The clusters keep 16 lanes because a K = 7 Viterbi block's 64 states take 16 lanes of four states, and fewer lanes would split a trellis across clusters | r99, r41 |
| Die | L in a 330 x 662 um box (plan) | 341.712 x 990.9 um box, notch 32.9% | r41 |

Bench figures come from the sign-off command's bench check on the RTL of commit 0c7cf99 and later. Run r41 is
the continuous-integration run of commit d252a49, and run r80d the flow's CI target on commit 32d6c08.

## Known weaknesses

* A turbo window boundary between two clusters is unknown in every iteration, because the clusters have no
  neighbour bus. The reference model does the same, so the bench cannot show the loss of decoding gain.
* The bench compares output bits and status beats only, so faults that change soft values without changing a
  decision go unseen (several mutant survivors are of this kind).
* The cluster keeps 16 lanes and has 82,000 synthesized cells against the estimate of 50,000.
* The global route overflows at every level (the bank most), though detailed routing ends with no violation.
  At the bank every overflowing cut runs through a macro column, where only M6 is left over the row
  (`make message_bank-cuts`, run record r100), and revision B's lower bands make it several times worse.
* The floorplan check's scan chain trace stops at the clock inverters that repair can put into a chain's
  fan-out, so it reads chains of routed databases as open. It is run on placed databases, where it passes.
* The bank's closure rests on thin margins: on the committed floorplan sign-off's slack check reads setup
  +15.9 ps and hold +1.6 ps at FF on one placement draw (r100w; +4.9 ps and +5.7 ps on the earlier one,
  r97c), and the flow +2.3 ps. Its own clock tree is built from SLVT buffers.
* The flow's final timing (run record r102) reads each mode with both corners in one session, so the port
  budgets count from one reference register for both corners where sign-off chooses one at each corner. It
  reads the top's hold at SS 3.6 ps better than sign-off (+12.4 against +8.8 ps, on `m_bits_tready`) and the
  cluster's setup 2.6 ps and hold at FF 3.2 ps worse.
* The top's wires across C0 cross it on M7 in one span each, because C0 blocks M1 to M6 and the strips beside it
  have no rows. They run on a comb of M7 tracks, one in three, between a buffer at each edge of C0 (run record
  r95), and each span is held to its buffers' distance in routing (run record r97). That leaves about 10 ps of
  slew margin a span.
* The top's setup rests on useful skew from the ECO stage: clock pins later, a few registers earlier and
  inputs given hold buffers, each edit bounded by the setup and hold of its other paths (run records r97 and
  r98), and at a register that faces a partition by the 30 ps skew budget across levels (run record r101).
  Under that bound sign-off misses by 9.8 ps on the sequencer's load data into the bank (r101e). The margins
  are those of one placement draw: the top's detailed route read from -162.4 to -25.3 ps between the draws of
  run record r101.
* The output slice's port skew passes with 5 ps to spare at SS (40.5 ps against 45.45, r98t): the flow's mean
  at SS reads 30 ps later than sign-off's, and the slice stands between the bank's `m_bits_tready` hold and the
  outputs' setup, so the ECO stage could take only one buffer out of its clock's delay chain.
* The flow reads the port budgets against one register at every corner, which stood 46 ps before the
  registers' mean at FF in r98h, while sign-off chooses its register at each corner. Hold repair therefore
  padded `m_bits_tready` into the slice with six buffers, two of which the ECO stage gives back (run record
  r98), and the flow's hold at the ports differs from sign-off's (7.4 ps at SS on that input, r98r).
* The clock nets that the tree builder runs across C0 (three in run record r98) and the enable trees' spans
  stand on eight kept M7 tracks; a draw with more crossing clock nets would leave the rest to the router.
* Global placement left about 600 cells over the notch, and legalization scattered them. The top's cells are
  now fenced into the L for global placement (run record r96), but the fence is a guide and about 70 cells still
  end over the notch's edge. Cells over the partitions are legalized to the nearest row too: in r98u 98 cells
  stood over a partition after global placement, and one moved 212.5 um.
* The top's clock tree is about 950 ps deep, so 5% OCV takes about 250 ps from every port path's window. This is
  why `m_bits_tready` takes 320 ps outside, like the decoded bits. The output slice's registers are fenced
  into their strip for placement, get their own SLVT clock driver balanced at SS and FF, and have that delay
  set again on extracted wires in the ECO stage (run record r98).
* The sign-off command's IR check joins a partition's whole current at one node, and reads 6.3% at the bank's
  node on the top's new grid (r94g), where every other node is within 1.4%. Our own check, which draws each
  partition's current through its pin vias, passes at 1.490% and 1.122% against 1.7% (`make ir-spread`, r99).
  The item stays open as a fault of the command.
* Flat timing across the levels misses setup by 20.5 ps on `m_bits_tready` into the output slice and by
  13.1 ps on the sequencer's load data into the bank (r101e). The skew between port registers across levels
  is over 30 ps on 759 paths at SS: the partitions' own port registers spread over 52 ps (bank) and 31 ps
  (cluster), so the buses between the bank and a cluster cannot all stay within 30 ps at SS with the
  signed-off partitions (33.9 ps at best for C1), and the partitions stand 15 ps after the top's registers that
  face them at SS, half the budget, for the sequencer's 600 um controls into C1 to C3.
* Base graph 1 runs in one slot at 0.508 check updates a lane a cycle, limited by the sequencer's row
  preparation. The workload as a whole meets its goal.
* The top's own chain in `clk` holds 8,147 flops against 3,348 at most in a partition, so it sets the shift time.
* The scan bench's reset pulses in test mode (`make flow-scanreset`) fail at every level (645, 680 and 99 flops
  unlike the reference in the cluster, the bank and the top, r112), though at the top every partition's reset
  port follows `rst_n` and the chains shift before and after. The reference is not yet shown to judge only the
  flops that a reset must set.
* The top's mutant draw on the revised RTL catches 24 of 30 against 26 (r106n). Four survivors are argued
  equivalent without a proof, and two (a constant bit of the turbo candidates' difference, a column table bit of
  the LDPC preparation) have no test yet (run record r110).
* The sequencer holds the last step of a sub-block until the unload has read that sub-block's rows, counting in
  natural order, while an interleaved half writes rows in QPP order. A block of several sub-blocks whose
  predecessor's unload runs into its second half could overwrite an unread row. No case reaches it yet (run
  record r111).
* The workload's trellis figure passes with little margin (3.620 against 3.6; 3.615 at seeds 2 to 4 before the
  QPP set-up moved to the settings). The reference model's trellis timing (3.627) still assumes survivor macro
  reuse right after the traceback, which the RTL does not take.
* The shift mode times `scan_en` and `test_mode` at every level since run r116. At the top it has run only on
  a clock tree database built on the cluster's placed views, where the top's own scan flops and clock gates
  meet the 582 ps budget. The paths into the partitions wait for a routed top.
* The partitions' timing views have no arcs on `scan_in`, because the functional constraints false-path it, so
  the top does not time its wires into the partitions' chains.
* Equivalence is proved with `test_mode` low. In test mode the inferred clock gates open by design, and that mode
  is not compared with the RTL.
* The routed cluster sits at 66.9% after hold buffers and clock trees, against 62% judged at placement.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: design descriptions, the sign-off command's function checks (lock, design, bench, coverage) and mutants at every level, the four-state run, the flow at full size through detailed routing at every level, the floorplan and scan checks, early sign-off on each placed level, the routed slack and router DRC gates, equivalence of each level's routed netlist and the scan shift through every chain of the routed netlists |
| `make LEVEL-place` | Synthesis, floorplan, scan swap, global placement, scan stitch and detailed placement of one level (`lane_cluster`, `message_bank`, `hasp_fec`) into `build/LEVEL/` |
| `make LEVEL-route` | Clock tree, global route, detailed route, the ECO stage on the routed database (port buffers at output pins, useful skew and hold buffers at the top), fill, final DEF, netlist and GDS, and the final timing of both modes on wires extracted from the final layout (`reports/10_final_timing.txt`, which the routed slack gate reads) |
| `make LEVEL-abstract` | The level's LEF and Liberty views at three corners, from its routed database once it routes |
| `make LEVEL-trial_route`, `make LEVEL-congestion`, `make LEVEL-cuts` | Trial global route of the placed level, its congestion map and the tracks left on each vertical cut (`ROUTE_DB=8_global_route` for the flow's own global route) |
| `make LEVEL-checks`, `make LEVEL-check-faults` | The floorplan and scan checks, and the faults each must catch |
| `make LEVEL-equivalence`, `make LEVEL-scanflush`, `make fourstate` | Equivalence of the last netlist with the RTL, scan shift through every chain, four-state run of the RTL; each has a `-fault` target that must be caught |
| `make flat-timing`, `make flat-skew`, `make ir-spread` | Flat timing across the levels, clock skew at the port registers across levels and the top's IR with the blocks' current spread, from each level's whole sign-off run under `build/signoff/` (`REVISION=B` for the late change); each has a `-fault` target that must be caught |
| `make hasp_fec-bumps` | The IR check's feed points at the assumed bump sites (`signoff/hasp_fec.bumps.toml`, generated) |
| `make message_bank_b-route`, `make hasp_fec_b-route`, ... | Revision B, the late change: the same targets for the bank and the top in the smaller outline (`build/message_bank_b/`, `build/hasp_fec_b/`), from revision A's synthesized netlists, scan order and global placement, with the clusters of `build/lane_cluster`; `make hasp_fec_b-bumps` writes `signoff/hasp_fec_b.bumps.toml` |
| `make cases` | Regenerates `tests/cases/` from the reference model (`python3 -m model generate`) |
| `make workload-codes` | Regenerates the workload's code tables in the specification from the reference model and fails when the committed ones differ |
| `make signoff` | Rebuilds both revisions (A, and the late change B: `message_bank_b`, `hasp_fec_b`) to GDS and views, ECO stage included, runs the sign-off command whole at each of the five levels in turn, and the project's own checks: floorplan and scan targets, scan shift, four-state run, the pin comparison, and for each revision flat timing, skew across levels and the top's IR with the blocks' current spread; then the hand-off views. Each step logs to `build/logs/signoff/`, and make fails if any step failed |
| `make handoff` | For each revision and level, GDS, LEF, Liberty at three corners, netlist, constraints by mode, sign-off parasitics (SS, FF) and the sign-off summary into `build/handoff/A/MODULE/` and `build/handoff/B/MODULE/`, with the pin comparison's table |
| `make release` | The sign-off command's release bars on every level of both revisions, after `make signoff`; each verdict is printed and logged in `build/logs/release/` |
| `make pin-compare`, `make pin-compare-fault` | Every pin of the two revisions' tops: kept edges exactly, notch floor in order; the fault target plants five faults in copies of revision B's DEF |

The project needs these tools on the machine: the `signoff` command, which is the project's sign-off and the
only judge of SIGNOFF PASS; the synthesis, place-and-route, simulation and equivalence tools named with their
versions in `tools/README.rst`; OpenROAD (pictures), KLayout (GDS merge), Verilator, and Python 3 with NumPy. `build/` may be a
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
| `flow/` | Floorplan, macro and pin placement, power grid, scan, placement, clock tree, routing, ECO and view scripts |
| `tools/` | Tool-specific make include, synthesis script and hooks |
| `scripts/` | The project's own checks and generators |
| `signoff/` | Sign-off configurations, the specification's locked limits and the open items |
| `designs/` | Design descriptions for the sign-off command, generated by `scripts/design_json.py` |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
