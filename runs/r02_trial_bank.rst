Message bank on the trial netlist
=================================

The bank's first runs used a trial netlist (not kept in the repository) with the bank's ports and
sixteen SRAMs. A first version carried two rotators and two permutation networks, twice the plan's
shifters; its trial route had 54% of the die above capacity (206,347 overflowing edges, M6 at 96%).
With one rotator in each direction and one permutation network, as the plan has them, the overflow fell
to 85,525 edges and 29% of the die, still crowded at the west end and along the south port band.

========================  =====================  =====================
                          two shifters a way     one shifter a way
========================  =====================  =====================
cells after synthesis     48,196                 28,169
placed WNS (ps)           +6.0                   +16.4
overflowing gcell edges   206,347                85,525
die above capacity        54%                    29%
========================  =====================  =====================

The trial netlist connects its shifters to the macros in plain LLR order, not in the plan's bit-reversed
order, so its congestion says how much the wiring of the shifters matters and nothing about the bank's
own layout; r08 repeats the trial on the RTL. Its utilization (37%) is far under the target.
