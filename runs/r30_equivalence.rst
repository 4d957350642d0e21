Equivalence of each level's last netlist
========================================

The cluster placed from the RTL of 9d1ce5b failed its equivalence check with the RTL. After 244 s
the checker reported a difference at the write enable of the first survivor macro of the Viterbi
traceback (``u_traceback.u_survivor_0.u_macro.we_in``), six clocks from power-up. The check passed
on every level in run r11, with the same job.

Cause
-----

The difference is not one between synthesis and the RTL. Since e5c1afe the scan swap joins the SE
pin of every clock gate that synthesis inferred (735 of the cluster's 795) to
``test_mode | scan_en``, as the ``clock_gate`` wrapper does for its own cell. The job held only
``scan_en`` low. With ``test_mode`` free, the netlist's inferred gates open in test mode and their
registers load on every clock, while the RTL holds them until their enable is high. The trace of the
difference shows exactly that case: ``rst_n`` is released at the first clock and ``test_mode`` is
high for the second only, with ``scan_en`` low throughout.

Both inputs are low in functional operation, as the interface notes say, and the sign-off's settings
for the scan logic inserted in layout hold them so. The job now holds
``test_mode`` low too, and the same netlist was proved in 55 s on one thread, with nothing else
changed. The cluster's synthesis netlist of 18819b5, before the scan swap and with its scan outputs
taken off, was proved with ``test_mode`` free and ``scan_en`` alone held low (70 s). So synthesis
matches the RTL in test mode too, and the difference comes in at the scan swap. No RTL construct is
involved, so no netlist simulation was run and nothing is asked of the RTL.

The other lines of the failing report (904 registers without partner, 256 inferred clock gates
among them, registers of the reference with generated names) come the same in the planted-fault
runs. They tell how the checker's diagnosis pairs registers after a difference, not why the designs
differ.

Fix
---

* The job holds ``scan_en`` and ``test_mode`` low by one setting of the tools' make file.
* Each level is compared at its last netlist: a partition at the stage its views come from, which is
  the routed database for the cluster, and the top at detailed placement. A change of stage writes
  the compared netlist anew.
* The planted fault of a level counts only after that level's own check has passed, because a fault
  run on an input that already differs would pass as well. On the failing setup the cluster's
  planted fault would most likely have passed, since the unchanged netlist already ended in a
  difference.

Results
-------

Bank and top were synthesized and placed anew from f4e9a3a, the top on views made from the placed
partitions. The cluster's placed and clock tree databases are those of the failing run. Its routed
database came from a build of the routed flow before that flow was committed, from the same
synthesis netlist. Each figure is from one run on two threads, with a budget of 300 s for a proof
and 1200 s for a planted fault.

=====================================  ==========================  ==========================
Level and stage                        ``test_mode`` free          both test inputs low
=====================================  ==========================  ==========================
cluster, detailed placement            difference, 244 s           proved, 36 s
cluster, clock tree                    not run                     proved, 42 s
cluster, routed (``10_final``)         not run                     proved, 35 s
bank, detailed placement               not run                     proved, 23 s
top, detailed placement                not run                     proved, 16 s
=====================================  ==========================  ==========================

We then ran the whole flow of 18819b5 in a build of its own on two threads (14.5 minutes), with the
committed routed flow for the cluster, and checked each level's last netlist there:

=====================================  ==========================  ==========================
Level and stage                        Proof                       Planted fault
=====================================  ==========================  ==========================
cluster, routed (``10_final``)         57 s                        found, 252 s
bank, detailed placement               45 s                        found, 117 s
top, detailed placement                22 s                        found, 124 s
=====================================  ==========================  ==========================

The three proofs together took 131 s, and the three fault targets 10.4 minutes with their own
proofs. Two repeats of the cluster's fault target on the same build took 57 and 73 s for the proof
and 237 and 246 s for the planted fault. No run took more than 3.4 GB.

Planted faults
--------------

One AND2x2 of a copy of the compared netlist is made an OR2x2. Every fault run followed a proof of
the unchanged netlist on the same inputs, and ended in a difference. On the build of f4e9a3a:

=====================================  ===========  ==============================================
Netlist                                Time         Difference found at
=====================================  ===========  ==============================================
cluster, detailed placement            172 s        write data of a turbo alpha store macro
                                       (242 s on    (``u_turbo.g_alpha_store[2]``)
                                       one thread)
cluster, routed                        186 s        the same pin
bank, detailed placement               94 s         address of a check node macro
top, detailed placement                104 s        write enable of an input FIFO macro
=====================================  ===========  ==============================================

The cluster's planted fault took 8 minutes in r11 and once had no answer within 1200 s. Here it
took 2.9 to 4.2 minutes in all six runs, but its length can vary, and a run without an answer fails.

Not checked
-----------

* Capture in test mode. With ``test_mode`` high the netlist clocks every register behind an inferred
  gate, which the RTL does not, so that mode is outside this check by design.
* The routed bank and top, since neither is routed yet.
* Hints of the inferred clock gates from synthesis, which could shorten the cluster's fault search
  but would change every level's netlist.
