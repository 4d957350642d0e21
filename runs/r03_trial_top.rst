Top on the trial netlists
=========================

The top was placed on a trial top netlist (not kept in the repository) with the top's ports, the FIFO
and schedule macros, and the four clusters and the bank as blocks from their placed trial databases.
The first detailed placement missed by 162 ps, all on scan ports in functional mode::

    Startpoint: u_wsync.second_stage[7]  Endpoint: scan_out[30] (output port clocked by clk)
     462.1   data arrival time        300.0   data required time      -162.1   slack (VIOLATED)
    Startpoint: scan_in[26]  Endpoint: u_bank (message_bank)   -89.1   slack (VIOLATED)

A chain ends wherever its last flop lies, up to 600 um from its pin on the south edge, and the
partitions' timing views carry a setup of up to 214 ps from their scan inputs to the first SI pin.
Neither path carries data in functional operation. Two changes followed:

* every chain now leaves through an AND with ``scan_en`` placed at its port, which also keeps
  ``scan_out`` low in functional mode as the interface requires;
* the functional constraints of all three levels declare the scan inputs false paths, with the reason
  written beside them; the scan check traces that a scan input reaches only SI pins.

==============================  ==========  ==========
                                before      after
==============================  ==========  ==========
placed WNS, clk (ps)            -162.1      +46.9
placed TNS (ps)                 -3643.7     0
==============================  ==========  ==========

Placed again in the taller outline of r08 (bank 134.46 um, die 341.712 x 651.78 um), the trial top
reads +77.2 ps.

The notch holds no instance, row, supply shape or unblocked layer, and the six facing channels are at
most 10.37 um wide. The top's trial netlist is small (15,928 placed cells) against the plan's 35,000,
so its utilization (14%) says nothing yet. No global route of the top was run.
