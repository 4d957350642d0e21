Scan enable timing and the shift mode's reset pins
==================================================

Every shift mode held ``scan_en`` and ``test_mode`` at 1 by case analysis, and every functional mode held them
at 0, so no mode timed ``scan_en`` from its pin to the SE pins, the clock gates' test enable or the gates that
hold ``scan_out`` low. The top's shift mode also bounded each reset pin by a maximum delay from the pin. Since
the test-mode reset bypass, ``link_rst_n`` reaches ``s_llr_tready`` through gates alone, and that bound met the
output's 3000 ps external delay (-1796.5 ps in r112).

Cause
-----

With ``test_mode`` at 1 every clock gate's test enable is held high, and OpenSTA then passes no rising edge
through the gate. On the routed bank of the baseline build the shift mode left 17,650 endpoints unconstrained,
among them the SE pins of all 16,154 scan flops, most of which sit behind a clock gate. The flow therefore
neither checked nor repaired the shift paths of those registers. Freeing ``scan_en`` alone does not help
(2,808 of 16,154 SE pins timed on the bank's clock tree database, and no clock gate's test enable).

The reset bound counted from the pin, while the output's delay is counted from the clock, so the check asked for
a path shorter than minus 1644 ps::

    Startpoint: link_rst_n (input port)
    Endpoint: s_llr_tready (output port clocked by link_clk)
    1356.0 1356.0   max_delay
    -3000.0 -1644.0   output external delay
          -1780.5   slack (VIOLATED)

Fix
---

* At every level the shift mode holds neither test control by case analysis. ``scan_en`` and ``test_mode`` are
  inputs of ``clk``: 582 ps and 0 ps at the top, as the integration notes give them, and the 3000 ps and 0 ps of
  the other test inputs in the partitions, which leaves the top 2418 ps for its trees.
* At the top, ``rst_n`` and ``link_rst_n`` are inputs of their own clocks at 3000 ps and 0 ps, like the other test
  inputs. Capture through the bypass and its hold after the edge are now timed, and no reset exception is left in
  the shift mode.
* Three kinds of path cross between the clocks in shift: ``link_rst_n`` into the core's synchronizer of the link
  reset, and ``scan_en`` and ``test_mode`` into chain 31, its output gate and the link logic's bypass. Each takes
  a maximum delay of one shift period from its port, because both pins take the one test clock. The early
  arrival of ``scan_en`` and ``test_mode`` is copied onto ``link_clk`` so that their hold there is timed.
* The clock tree stage keeps the cells and inner nets of the scan and test enable trees from repair, but leaves
  the nets into the sinks free, so that hold repair can pad a sink in the shift mode.

The functional constraints are unchanged.

Results
-------

Timing in shift mode, by the flow's final timing script on extracted wires (r116b: the bank, routed in the
baseline build of the same RTL) and by a copy of it on estimated wires (r116c: the cluster's clock tree stage,
built here beside one with the committed scripts from the same placement). r116a is the synthesized top under
ideal clocks. The slack
of ``scan_en`` and ``test_mode`` is the worst over their paths to each kind of endpoint.

==============================================  ===================  ===================
Item                                            before               after
==============================================  ===================  ===================
bank, routed: unconstrained endpoints           17,650               0
bank: SE pins of scan flops with a check        0 of 16,154          16,154
bank: to SE pins, setup / hold (SS)             not timed            +6293.7 / +273.4 ps
bank: to SE pins, hold (FF)                     not timed            +134.5 ps
bank: to clock gates' SE, setup / hold (SS)     not timed            +5838.5 / +264.7 ps
bank: to clock gates' SE, hold (FF)             not timed            +137.9 ps
bank: to ``scan_out``, setup / hold (SS)        not timed            +3413.3 / +460.9 ps
bank: shift mode, worst setup / hold            +6421.7 / +10.0 ps   +3413.3 / +3.7 ps
bank: functional mode, setup / hold             -9.9 / +3.7 ps       unchanged
cluster, clock tree: unconstrained (shift)      24,971               0
cluster: to SE pins, setup / hold (SS)          not timed            +6291.7 / +266.7 ps
cluster: to SE pins, hold (FF)                  not timed            +153.0 ps
cluster: to clock gates' SE, hold (SS / FF)     not timed            +286.7 / +167.9 ps
cluster: shift mode, worst setup / hold         +6616.8 / +10.4 ps   +3433.7 / +8.2 ps
cluster: functional mode, setup / hold          +7.7 / +8.2 ps       -0.4 / +8.2 ps
cluster: stage's own report, setup / hold       +2.9 / +9.2 ps       +3.0 / +9.2 ps
top, synthesized: ``link_rst_n`` to tready      -1780.5 ps           +3836.5 ps
==============================================  ===================  ===================

The shift mode's worst setup is now ``scan_en`` into ``scan_out`` against the 3000 ps output delay, and its
worst hold is the functional mode's worst hold, since the data inputs are timed in shift too. Sign-off's slack
check on the routed bank with these constraints passes every shift item (setup +5.8387 ns at SS on ``scan_en``
into a clock gate's SE, hold +8.2 ps at SS and +5.5 ps at FF on ports into data inputs) and fails only the
functional setup that is already pending (-9.851 ps).

On the cluster the clock tree stage found 8,220 hold endpoints against 8,215 and gave the same area within
1 um2. The functional setup on estimated wires reads 8.1 ps lower after the stage than with the committed
scripts, a different draw of the same repairs, while the stage's own report reads +3.0 against +2.9 ps.

Sign-off reads the new constraints without complaint. On the routed bank (``--only
slack,sdc,constrained,exceptions``, from a scratch configuration that points at the baseline bank's files) sdc,
constrained and exceptions pass, and slack fails only on the pending functional setup. Its early run passes sdc,
constrained and exceptions on the cluster's and the top's placed databases of this record and on the baseline
bank's, so every path between the clocks is timed or bounded in shift mode, no endpoint is unconstrained, and
each of the top's 18 exceptions has its reason and matches a path.

The top was placed and taken through its clock tree stage here (r116d) on the bank's routed views and the
cluster's placed views. With placed views the top's tree clocks the clusters about 1.6 ns from its registers' mean, so its
functional figures and its paths into the clusters mean nothing. Its own 8,769 SE pins all have a check, with
setup +4915.8 ps and hold +1766.4 ps at SS (+1002.7 ps at FF), the clock gates' test enables +1592.8 ps of hold
at FF, ``link_rst_n`` to ``s_llr_tready`` +3772.9 ps, and no endpoint is unconstrained in shift mode. The
partitions' views carry setup and hold arcs on ``scan_en`` and ``test_mode`` and the arcs from ``scan_en`` to
their ``scan_out``.

Not run, and open
-----------------

* The top was not routed, and its shift mode was not timed on routed views. Its hold into the link reset
  synchronizer's first stage read -3.3 ps at its clock tree stage, where repair was swamped by the placed
  views' offsets. The 582 ps budget of ``scan_en`` and ``test_mode`` is therefore met at the partitions and
  shown at the top only on that database.
* Neither the bank nor revision B was implemented again with these constraints. The bank's figures are those of
  the baseline layout timed with the new constraints.
* The partitions' views have no arcs on ``scan_in``, because the functional constraints false-path it, so the
  top cannot time its wires into the partitions' chains.
* At the top, repair now sees the leaf nets of the scan enable tree and left 359 drivers short of the slew
  limit less its margin (warning only, 2 slew violations found before repair).
* The scan shift simulation was not run, since no netlist changed.
