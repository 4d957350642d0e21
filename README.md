# Hasp-FEC

Hasp-FEC is the soft-decision decoder tile of a 4G/5G baseband processor. It decodes LDPC (layered offset
min-sum), LTE turbo (max-log-MAP) and tail-biting convolutional codes (Viterbi, K = 7) on 8-bit LLRs, in ASAP7
at 1.1 GHz. LLRs and code settings arrive in band on a 128-bit AXI4-Stream in the link clock, and decoded bits
with one status beat per packet leave on a 64-bit AXI4-Stream in the core clock. The tile is built as three
hardened levels on an L-shaped outline: four lane clusters (`lane_cluster`, 16 lanes each), the message bank
(`message_bank`) and the top (`hasp_fec`), with 45 SRAM macros in all.

![Routed tile](doc/images/hasp_fec_routed.png)

The routed tile of run r119 (the RTL of the second revision, after the ECO stage), drawn by `make hasp_fec-picture STAGE=final PICTURE_RESOLUTION=0.5`: the
top's own region with the input FIFO at the north-west, cluster 0 below it, the bank across the notch floor and
clusters 1 to 3 along the south edge, with the M7 to M9 grid over the whole L and the M7 comb over C0. The notch (purple) is kept out on
every layer. The placed tile of run r41 is in `doc/images/hasp_fec_placed.png`.

**Status: the lane cluster and the bank are signed off; the top and revision B are not.** The RTL of every level
was revised twice after the sign-off of the frozen RTL (below), and every level of both revisions was laid out again
once, in run r119, with the shift mode's new constraints. The sign-off command then ran whole on the r119 layouts
(run record r120):

* lane_cluster: SIGNOFF PASS, 29 checks (setup +4.8 ps, hold +9.7 ps).
* message_bank: SIGNOFF PASS, 29 checks (setup +10.4 ps, hold +7.4 ps).
* hasp_fec: its whole run of r119 failed crossings, slack and levels. Crossings and slack were mended in the
  configuration and pass alone (r119), and levels passes now that both partitions pass (r120). IR stays open as a
  fault of the command and the mutant draw at 24 of 30. The top has had no whole run since those changes.
* message_bank_b: SIGNOFF FAIL in its first whole run, with setup -76.9 ps and hold -22.9 ps, frozen logic (the
  flow's timing repair restructures revision A's gates), port skew and clock slew (64.3 ps and 63.1 ps), the
  slew at one scan enable buffer and the missing record of its figures. Its other 25 checks pass.
* hasp_fec_b: SIGNOFF FAIL in its first whole run, on levels alone, because the pending row named the bank's level
  where the check names its module; keyed so, the row reads open (`--only levels`). Open: setup -63.8 ps (the
  input FIFO's core reset register into C3), frozen logic, the mutant draw, the record, and IR: 6.783% on VDD at
  the bank's node (the command's fault, as in revision A) and 10.02% on VSS on the row under the notch floor, whose
  followpin the grid leaves out east of the notch's west edge (a layout fault of revision B). DRC passes.
* In the flow's final timing on extracted wires, revision A meets timing at every level in both modes with 0
  router violations; revision B's bank misses setup by 76.9 ps and hold by 21.8 ps, and its top setup by 63.8 ps
  and hold by 0.7 ps. A trial of useful skew in revision B's bank made it worse (-105.4 ps, r120a).
* Equivalence is proved, the scan shift and the reset pulses in test mode pass (r121) at all five levels, and the
  pin comparison and the four-state run pass.
* Flat timing across revision A's levels meets setup and hold in both modes (`make flat-timing`, r119), and the
  skew between port registers across levels is still over 30 ps (`make flat-skew`, open). Our IR check of the
  top passes at 1.483% and 1.121% (`make ir-spread`, r120).
  Flat timing across revision B's levels fails with its bank (setup -76.9 ps, hold -22.9 ps), and 428 register
  paths across its levels have more than 30 ps of skew at SS (worst +132.8 ps), 864 at FF (+109.3 ps, r120).

Open items stand in `signoff/pending`. On the frozen RTL the lane cluster and the bank passed every check
(SIGNOFF PASS, runs r96i and r99b), and the top was SIGNOFF OPEN on IR, as a fault of the command, and on the
trellis goal (r99c).

**Revision B** (the late change: the notch floor 9.45 um further south, the bank 8.10 um lower at 58%) is built
by the same flow into `build/message_bank_b/` and `build/hasp_fec_b/`, from revision A's netlists and scan
order, with revision A's clusters (run record r103). Its pins on the west, north and south edges keep revision
A's coordinates and its notch pins their order (`make pin-compare`, run record r104; 268 pins, 67 on the notch
floor moved, in r119). Its bank is at 58.2% utilization.

**RTL revisions after freeze.** The RTL was frozen at commit c57c2dc (2026-12-24). Each revision since came from
a failing goal, a review finding or failing tests:

* The trellis goal failed in the workload run (3.200 against 3.6, r90l). The sequencing of turbo blocks was
  revised (*Hasp-FEC specification*, "Revised trellis sequencing"): a fixed turnaround between half-iterations,
  the tail word late in the half, the next block's first half-iteration beside the previous block's unload with a
  new check store command, the first Viterbi run beside the unload, and the QPP set-up at commit. The change was
  written into the specification and the reference model first (3.627 in the model, run r108a) and reviewed from
  the requirements, the specification and the change alone. The review's seven failing cases were fixed in the
  documents, and the RTL follows them (*Hasp-FEC design review*). The workload run reads 3.620.
* The top's reset synchronizers had no test bypass. In test mode each synchronized reset now follows its pin, and
  the partitions' RTL is unchanged there.
* Five decoding faults were found at the tile's ports with legal input, each with a test that fails on the RTL
  before and passes after (run records r113 to r115): a Viterbi word lost in the cluster's input queue, a late
  turbo tail word that replaced a posterior word the next step takes without a read, unload reads that held back
  a result write, an LDPC code whose check records overran the check store, and a settings bank left in use when
  a drop and a retire fell in one cycle. The top's sequencer and configuration decoder and the cluster's Viterbi
  feed changed; the bank's RTL did not. The shift mode now times `scan_en` and `test_mode` at every level and the
  top's reset pins as test inputs (run record r116). No earlier layout needed an ECO for these changes, so no
  patch or ECO script of this revision stands outside the build.

A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures name the run that made them (`runs/`). Timing at placement uses ideal clocks at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty. SRAM figures rest on typical-only models, and power
and IR drop on the SRAMs' stated power, so those are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed cluster (SS setup, FF hold) | 0.909 ns, no negative slack | flow: setup +8.0 ps, hold +7.5 ps; sign-off's whole run +4.8 ps and +9.7 ps | r119, r120 |
| Core clock at placement (ideal clocks) | no worse than -45 ps before the clock tree | cluster +34.7 ps, bank +63.3 ps; top -191.8 ps with the partitions' pins at minus their views' insertion delay (open) | r119 |
| Core clock, routed bank | no negative slack | flow: setup +10.5 ps, hold +5.5 ps, after the ECO stage's SLVT swaps (-9.9 ps before them, run record r117); sign-off's whole run +10.4 ps and +7.4 ps | r119, r120 |
| Core clock, routed top | no negative slack | flow: setup +28.3 ps, hold +15.0 ps, and +365.6 ps and +15.0 ps in shift mode; sign-off's slack check +28.3 ps and +16.5 ps in both modes | r119 |
| Link clock at placement | 1.356 ns | met (top) | r41 |
| Utilization | 62% cluster, 53% bank | 61.0%, 51.6% at placement (routed cluster 67.9% on an earlier RTL, r80d) | r119 |
| Revision B's bank (late change) | 58% utilization, no negative slack | 58.2% at placement; flow setup -76.9 ps, hold -21.8 ps, 0 router violations; sign-off -76.9 ps and -22.9 ps, port skew 64.3 ps and clock slew 63.1 ps at TT (open); revision B's top -63.8 ps and -0.7 ps in the flow (open) | r119, r120 |
| Channels between partitions | at most 12 um | 10.37 um widest | r41 |
| SLVT share | at most 25% a level | 8.4%, 7.2%, 6.1% of cells at placement; 9.5%, 13.0%, 6.5% of the routed netlists with the ECO stage's swaps, fill and taps | r119 |
| Routing layers | partitions M1-M6, top M1-M7, M8-M9 power | partitions routed on M1-M6, the top on M2-M7 with its grid to M9; the routing check passes at every level | r96i, r97c, r98v |
| Router and sign-off DRC, LVS | clean | 0 router violations at every level of both revisions; sign-off DRC and LVS pass at every level of revision A and at revision B's bank | r119, r120 |
| Static IR drop | 2.5% a rail (0.8% each partition, 1.7% top) | cluster passes; bank passes (0.441% VSS, 0.415% VDD in r93f; 0.818% in r90a); top 6.3% at the bank's node by the sign-off check (one-node model of a partition), 1.483% VDD and 1.121% VSS by our own check, fed from the assumed bumps (estimates) | r90b, r93f, r97c, r98v, r99, r120 |
| Global route overflow | none | cluster 1,279, bank 6,710, top 0 in the total congestion of the flow's global route (open); the bank at revision B's height 29,908 to 40,717 | r119, r100i, r100x |
| Flat timing across the levels | no negative slack, 30 ps skew at port registers | setup +21.0 ps and hold +7.4 ps in functional mode, +365.6 ps and +7.4 ps in shift mode; skew over 30 ps on 209 register paths at SS (worst +62.3 ps) and 1,548 at FF (+76.4 ps) (open) | r119 |
| LDPC throughput | at least 0.9 check updates a lane a cycle | 0.907 | r119 (bench, workload run) |
| Trellis throughput | at least 3.6 state steps a lane a cycle | 3.620 (3.200 on the frozen RTL, r90l) | r119 (bench, workload run) |
| LDPC loop | posterior written back within d + 12 cycles | asserted on every posterior in every bench run, never fired | bench |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | cluster 26 of 30 and 16 of 20, bank 27 of 30 and 18 of 20 (also in revision B); top 24 of 30 (open) and 16 of 20 | r119, r120 |
| Coverage | 90% of lines and branches | at least 99.1% of lines and 99.1% of branches at every level | r41 |
| Equivalence of each level's last netlist | proved | proved at all five levels, on the routed netlists after the ECO stage | r119 |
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
* The bank's closure rests on the ECO stage's SLVT swaps: its forward rotator's paths read -9.9 ps before them and
  +10.5 ps after in the flow, and sign-off reads setup +10.4 ps and hold +7.4 ps (r119). Its own clock tree is
  built from SLVT buffers.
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
  r98), and at a register that faces a partition by the 30 ps skew budget across levels (run record r101). The
  margins are those of one placement draw: on the same RTL the top read -75.2 ps with the earlier shift
  constraints and +28.3 ps with the committed ones (run record r119).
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
* The skew between port registers across levels is over 30 ps on 209 paths at SS and 1,548 at FF (worst +62.3
  and +76.4 ps, r119), though flat timing meets setup and hold. On the frozen RTL the partitions' own port
  registers spread over 52 ps (bank) and 31 ps (cluster) at SS, so the buses between the bank and a cluster cannot
  all stay within 30 ps with these partitions.
* Base graph 1 runs in one slot at 0.508 check updates a lane a cycle, limited by the sequencer's row
  preparation. The workload as a whole meets its goal.
* The top's own chain in `clk` holds 8,147 flops against 3,348 at most in a partition, so it sets the shift time.
* The scan bench's reset pulses in test mode (`make flow-scanreset`) judge only the flops that the RTL's reset
  sets, with the RTL's values (500 a cluster, 682 in the bank, 1,813 and 41 of the top's own for `rst_n` and
  `link_rst_n`), and pass at every level of both revisions (r121). Five registers of the sequencer (8 bits) end
  at their reset value without the pulse too, so the check cannot see their reset, and a cut reset goes unseen
  where the flop's data equals its reset value in all four loads.
* The top's mutant draw catches 24 of 30 against 26, with the same survivors on the RTL before the five decoding
  mends (r106n) and after them (r119). Four survivors are argued
  equivalent without a proof, and two (a constant bit of the turbo candidates' difference, a column table bit of
  the LDPC preparation) have no test yet (run record r110).
* The sequencer holds the last step of a sub-block until the unload has read that sub-block's rows, counting in
  natural order, while an interleaved half writes rows in QPP order. A block of several sub-blocks whose
  predecessor's unload runs into its second half could overwrite an unread row. No case reaches it yet (run
  record r111).
* The workload's trellis figure passes with little margin (3.620 against 3.6; 3.615 at seeds 2 to 4 before the
  QPP set-up moved to the settings). The reference model's trellis timing (3.627) still assumes survivor macro
  reuse right after the traceback, which the RTL does not take.
* The shift mode times `scan_en` and `test_mode` at every level since run r116, and the routed top of r119 meets
  it (+365.6 ps setup, +15.0 ps hold in the flow). Sign-off's own reading of the top's shift mode comes from the
  top's whole run.
* The partitions' timing views have no arcs on `scan_in`, because the functional constraints false-path it, so
  the top does not time its wires into the partitions' chains.
* The ECO stage's SLVT swaps judge setup and hold on the stage's own extraction, which read the bank's worst path
  13 ps better than the final timing, and hold on one of its inputs at least 8 ps better. The 15 ps target and 10 ps hold margin cover what one layout showed (run
  record r117).
* The trellis monitor's run `trellis_reset_core` holds `m_bits_tready` low from the first unload beat, so the row
  hold never lets the later block write a result beside the unload. The run is judged on core resets while the
  later block runs beside the unload (6 of 28 with seed 1), and no run applies a core reset while results are
  written beside an unload (run record r118).
* The bank drop cases `drop_retire_*` hang the RTL before the mend alone, but inside `+test=packets` only the
  fourth of them hangs it in Verilator: state left by the earlier cases shifts their timing by a cycle across both
  resets, and that state has not been traced (run record r115).
* The Viterbi sequencer counts a word's due cycle from the cycle it was sent, so a late word delays the rest of its
  run and the next run. The workload sends whole words, so its figure does not show that cost.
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
| `make LEVEL-equivalence`, `make LEVEL-scanflush`, `make LEVEL-scanreset`, `make fourstate` | Equivalence of the last netlist with the RTL, scan shift through every chain, reset pulses in test mode against the RTL's reset values, four-state run of the RTL; each has a `-fault` target that must be caught |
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
