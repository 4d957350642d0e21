Message bank congestion: rotators, shared buses and a spread macro row
======================================================================

The bank placed with timing met, but its trial global route overflowed on 42% of the die (run
r20a, the RTL of commit 4d3a727 in the 149.04 um outline of r12)::

    M6              769560        615076           79.93%             4 /  0 / 40861
    Total          4747635       3088414           65.05%            13 /  7 / 84577
    [INFO GRT-9011] Tightest area (148.2, 112.9) (150.5, 115.1) um: 138% of what detailed routing can fill; 41.5% of the die is above 100%.

Almost all of it is horizontal. The macro row blocks M2 to M4 over 84 of the bank's 149 um, so a
vertical cut through the row has about 4,100 horizontal tracks after the layer adjustment, and the
route guides of r20a cross the middle of the bank about 5,800 times. Sorting the guides by the
registers at both ends of each net gave the causes:

- Three 512-bit rotators, not two: the write side had a reverse rotator for each posterior group.
  Each was a log shifter in LLR order, whose six levels each span the word, so each sent about
  1,000 wires across the middle.
- The gather and scatter networks carried 512-bit paths of their own beside the rotators', although
  they work only in turbo mode and the rotators only in the other modes.
- The scatter network sent its one-hot map rows (768 wires) to every output port.
- The placer gathered each 512-bit path into one heap at an end of the bank, so the registers of
  the far slices crossed the bank twice (cluster 0's msg_slice at x = 189 um, its pins at x = 1 to
  82 um). Regions that pinned the registers to their homes made it worse (r20d, r20f, r20i, r20j):
  a region keeps every other cell out, and the logic between the registers then spread.

The design review's fix for its case 9, LLRs in bit-reversed order along the bank, does not fit
this design. The
posterior macros hold natural slices of the word and each cluster's port takes its own 16 LLRs, at
fixed places, so a bit-reversed rotator needs a bit reversal at both ends, each of which crosses
the middle with half a word. It is no cheaper than the log shifter.

Changes
-------

RTL. The unit benches and the top bench's 10 runs pass after each change. The top bench's turbo
runs fail when either bus select is moved by a cycle, and its LDPC runs when the second word's
group is swapped.

- One reverse rotator ahead of both write registers, since returned words arrive one at a time,
  and each rotator as a choice of two of the four input slices and a window shift inside each
  output slice: each input slice is wired once to each output slice, which is the bisection bound
  of 512 wires (commit e4efe29).
- The forward rotator and the gather network share one bus, the reverse rotator and the scatter
  network another, since modes never overlap in flight. The scatter network holds each port's
  target in binary, 6 wires a port instead of 24 (commit 76cbb33).
- Both buses are driven by registers of their own, with no change of latency. Driven by a mux,
  each bus bit was copied by synthesis for its 40 loads, and each copy took its own track across
  the bank (commit f240b24, 512 registers more).

Floorplan (commit 65560ab): the six macro pairs spread over the whole width, 13.6 um apart, so
that cells sit between the pairs beside their macros rather than in strips at the ends of a packed
row. The row is 2 um south of the centre, placement aims at density 0.56, a partial blockage holds
the north band from x = 130 to 260 um to 40%, and the sequencer, load and stream pins on the north
edge are spread from 0.144 to 0.288 um.

Results
-------

========================  ==============  ==============  ==============  ==============
run                       r20a            r20g            r20t            r21s
========================  ==============  ==============  ==============  ==============
RTL                       4d3a727         76cbb33         f240b24         f240b24
floorplan                 as r12          as r12          pins, guide     spread row
synthesized cells         63,283          61,620          61,669          61,669
utilization               52.5%           51.5%           51.9%           51.5%
placed WNS (ps)           -18.0           +25.8           +18.5           +16.1
trial route WNS (ps)      -25.7           -465.6          -440.9          -146.5
overflow (adjusted)       84,577          56,423          39,568          16,268
edges short of tracks     12              0               0               0
die above 100%            41.5%           30.7%           35.0%           16.4%
total wirelength (um)     2,115,592       2,061,449       2,204,679       1,782,253
========================  ==============  ==============  ==============  ==============

A build from commit 0933620 reproduced r21s exactly, and its placed netlist was proved equal to the
RTL (``make message_bank-equivalence``: proved). Every floorplan and scan check passes on
r21s, and the early sign-off run on its placed DEF passed
every early check (lock, placement, exceptions, constrained endpoints, constraints: 71,512 timed
endpoints). Its congestion report::

    M4              848974        557418           65.66%             3 /  0 / 6118
    M6              769560        539724           70.13%             2 /  0 / 6866
    [INFO GRT-9011] Tightest area (71.8, 135.7) (74.1, 137.9) um: 116% of what detailed routing can fill; 16.4% of the die is above 100%.

The trial route's WNS comes from global-route parasitics, and in the runs between r20c and r20v
it read -340 to -600 ps on single inverters driving 150 to 320 ps of wire, detours around the
overflow. Placed WNS is the target's figure (at least -45 ps) and is given for every run in
``runs.csv``.

Each setting was judged by a single placement, and single placements differ by much: the same RTL
and floorplan gave 60,035 and 39,568 at densities 0.56 and 0.58 (r20s, r20t), and the spread row
gave 16,268 and 41,499 at 0.56 and 0.54 (r21r, r21q). The spread row is kept because its draws on
this RTL stayed between 16,268 and 27,447 (r20x, r20y, r21a, r21r, r21t, r21u) but for the one at
0.54 and 2 um south, against 39,568 to 92,232 for the packed row on the same RTL.

Cells between the pin halos of each pair (8.5 um channels, r21b to r21p) did better still, 9,559
to 11,143 over five draws near the kept settings. The project's floorplan check holds each pin
channel to exactly two pin halos (``macro_orientation``: 16 macros without a partner), and the plan
gives the pair one pin channel, so this is left as a proposal. The settings keep
``pair_channels`` at 0.

What failed or stays open
-------------------------

- The overflow against the adjusted capacity is not 0: 16,268 tracks on 15,555 gcell edges, with
  no edge short of its raw tracks. It lies at low levels (3 tracks at most) in the south band at
  x = 120 to 170 um and in both bands at x = 30 to 90 um, where clusters 0 and 1 both end.
- Mixed pairs (a posterior macro facing a check stack) failed detailed placement, with taps under
  the taller macro's pin-side blockage (r20m).
- Regions for register groups, band guides in the west and in the south band, uneven channels,
  pins at 0.432 um and the check pair of clusters 0 and 1 at the west end were tried and dropped
  (see ``runs.csv``). Wider gaps in the west than in the east gave 8,874 once (r21x) but 18,503
  and 32,835 on the next draws (r21z, r22a), so the gaps stay even.
- The remaining crowding follows the tile: clusters 0 and 1 face the same 104 um at the west end,
  so cluster 1's rotator slice and cluster 2's gather ports are placed one cluster further east
  than their pins (r21s: cluster 1's post_out registers at x = 143 um, its pins at 1 to 82 um).
- Spreading the north pins moves the top's wires to them further east under the notch floor; the
  top was not placed against this bank view.
- Not run: the clock tree, detailed routing, the top's placement against the new bank view, and
  the late change's smaller outline, which this margin does not yet cover.
