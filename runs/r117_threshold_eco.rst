Setup by threshold in the ECO stage
===================================

The bank's routed setup missed by 9.9 ps in the flow's final timing (r112), and the baseline build of this
session gave the same layout and the same figure. The worst path runs from the forward rotator's source
registers through four AO gates of LVT and RVT cells and two inverters on a long wire into the posterior output
registers::

    Startpoint: forward_source[43]$_DFF_P_
    Endpoint: post_out_data[163]$_DFF_P_
      86.6 1018.1 ^ rebuffer23349/Y (INVx1_ASAP7_75t_SL)
      98.1 1116.1 v rebuffer23350/Y (INVx2_ASAP7_75t_L)
            -9.9   slack (VIOLATED)

Fix
---

The ECO stage now gives each cell on a path within 15 ps of setup its SLVT twin, before its other edits. The
twin has the same footprint and pins, so no wire moves and the extracted wires stay valid. A swap is kept only
where the worst hold slack through the cell stays at 10 ps or more (or where it was, if lower). Registers, clock
gates, kept cells and hold buffers keep their cells.

The stage's own extraction read the same path 3.6 ps positive where the final timing reads -9.9 ps (the last
inverter's wire 8 ps faster), so the target is 15 ps and not 0. A first try with a hold margin of 5 ps swapped
three hold buffers in front of an input register, and the final timing then read hold -3.3 ps at FF on
``c0_msg_in_info[12]`` where the stage had read more than 5 ps; the margin is 10 ps and hold buffers are left
alone.

Results
-------

On the baseline bank's routed database (r117a, RTL and floorplan as r112):

=====================  ==========================  ========================  ==================
Run                    Cells to SLVT               Final setup SS (ps)       Final hold FF (ps)
=====================  ==========================  ========================  ==================
r112, baseline         0                           -9.9                      +3.7
r117a, margin 5 ps     955                         +11.2                     -3.3
r117b, margin 10 ps    764                         +11.2                     +3.7
=====================  ==========================  ========================  ==================

The stage's report after the swaps reads +1.9 ps, 9.3 ps under the final timing, as before. The SLVT share of the
bank's routed netlist is 13.0% of its cells with fill and taps (r119).

Not checked
-----------

The swap judges hold with the stage's extraction, which read hold 13 ps better than the final timing on the
bank's inputs. The 10 ps margin covers what was seen on one layout.
