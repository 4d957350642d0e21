Resets in test mode judged against the RTL's reset values
=========================================================

``make LEVEL-scanreset`` loads two images and their inverses into the chains of the routed netlist, pulses each
reset pin for two edges with ``test_mode`` high after each load, and unloads. Until now a flop had to end as a
reference pulse left it: the pin in functional mode in a partition, and at the top the pin in test mode with the
partitions' reset ports forced to it. On r112's netlists 645, 680 and 99 flops differed (cluster, bank, top). On
r119's routed netlists the same bench gave these counts (r121a):

====================  ============================  =================================
Level                 Flops unlike the reference    Chains shift before and after
====================  ============================  =================================
``lane_cluster``      530                           yes
``message_bank``      680                           yes
``hasp_fec``          110 (C2 and the bank)         yes, reset ports follow ``rst_n``
``message_bank_b``    680                           yes
``hasp_fec_b``        110                           yes
====================  ============================  =================================

Cause
-----

We took each differing flop back to its register through the chain trace and the register record of synthesis,
and asked the RTL whether its reset sets it. None of them has a reset. The RTL's resets are all synchronous, and
every flop that the RTL's reset sets ended alike in both runs. The differing flops are data registers, which the
RTL leaves to their valid bits in every mode:

================  ============================================================  =====  ==============
Level             Registers (no reset in the RTL)                               Flops  Clock
================  ============================================================  =====  ==============
``lane_cluster``  ``u_extrinsic`` stages, ``u_acs`` window and parked metrics,  406    RTL clock gate
                  ``u_turbo`` saved and initial windows
``lane_cluster``  ``u_ldpc``, ``u_turbo`` and ``u_traceback`` registers with    80     inferred gate
                  an enable
``lane_cluster``  ``u_ldpc`` queue head, ``u_best``, ``u_feed``,                44     not gated
                  ``u_traceback``, ``msg_out_info``
``message_bank``  output words and items, ``u_posterior`` load beats and read   672    RTL clock gate
                  words, ``u_gather`` and ``u_scatter`` maps, result queue
                  entries
``message_bank``  ``u_turbo_unload`` beats                                      4      inferred gate
``message_bank``  ``u_packer`` and ``u_descriptors`` heads                      4      not gated
``hasp_fec``      the bank's read words, output words, check words and parity,  110    RTL clock gate
                  and C2's initial window metrics
================  ============================================================  =====  ==============

After the pulse 40 of the cluster's flops and 93 of the bank's were unknown, and the rest took values that
changed with the load.

In a partition ``test_mode`` reaches only the clock gates' test enable, so the reference and the pulse differ
only in which gates pass each edge. In test mode every gate passes both edges. In the reference a gate passes
the first edge only where its loaded enable or loaded reset copy opens it, and an inferred gate of a register
without a reset stays shut at the second edge too. A register without a reset then takes other data in the two
runs, and from four loads the reference happened to leave it at one value. With ``test_mode`` high only at the
first edge of the pulse, 536 cluster and 681 bank flops differed; with it high only at the second edge, 148 and
169. At the top both runs were in test mode. Most of the 110 flops load or follow macro read data (the
posterior read words and the words built from them), and the macros keep what the earlier actions wrote, so the
two runs likely read other contents. We did not check this further.

So the reference was wrong, and the design was not. A flop without a reset need not take any value from the pulse,
and the specification's rule for test mode ("the flops of its domain are held in reset while the pin is low",
*Hasp-FEC interface*, "Resets") holds for the flops that have one.

The bench had a fault of its own as well. It read the first bit of each unload in the step in which ``scan_en``
rose, before the output gate had passed it, so the flop next to every scan output always read 0. Bank chain 4
(chain 28 at the top) ends on ``g_check_port[0].u_record_addresses.write_pointer[2]``, whose reset 0 shows as 1
at ``scan_out``. Judged against the RTL without the mend, the bank fails on that flop alone::

    SCAN: reset by rst_n: flop 0 of chain 4 is not set to 1 by the test-mode pulse

Fix
---

* The expected values come from the RTL. The level's RTL is elaborated so that an unknown condition gives an
  unknown result, as gates do, and two copies of it run from an unknown state for the pulse's two edges, one with
  the pin low and one with it high, with ``test_mode`` high and every data input free. Before the second edge every
  register bit that is unknown in either copy is made unknown in both, so only the pins and the registers that take
  the pins alone (the partitions' reset copies, ``top_rst_n``, the synchronizers' first stages) carry into it. A
  bit that ends known and unlike the held copy is one that the reset must set, with that value.
* ``scripts/scan_reset.py`` traces each chain of the netlist from its output gate to ``scan_in`` and finds each
  flop's register bit, with its polarity, in the register record of synthesis. It writes the value that each flop
  shows at ``scan_out``. At the top the partitions' values serve chains 0 to 29, and the top's own chains 30 and 31
  are judged now too, for ``rst_n`` and for ``link_rst_n``.
* The bench drops the reference run and the forced ports, keeps its checks that the partitions' reset ports follow
  ``rst_n`` and that ``s_llr_tready`` falls with ``link_rst_n``, requires every listed flop to give its value from
  all four loads, and reads the first bit of an unload a quarter period after ``scan_en`` rises.
* ``make LEVEL-scanreset-fault`` copies the netlist with one flop's reset cut: the gate before its D pin is copied
  for that flop alone, with its input from a reset register tied to the value that it has with the pin high. The
  flop is the first listed one whose gate takes its other inputs from flops without a reset.

Results
-------

``make LEVEL-scanreset SCAN_STAGE=10_final`` on the same netlists, on CPUs 12 to 14 (r121b):

====================  ==============================  ===============  ============  ========
Level                 Flops judged                     Not set          Before        Result
====================  ==============================  ===============  ============  ========
``lane_cluster``      500 (``rst_n``)                  0                530           PASS
``message_bank``      682                              0                680           PASS
``hasp_fec``          2,682 in the partitions and      0                110           PASS
                      1,813 own (``rst_n``), 41
                      (``link_rst_n``)
``message_bank_b``    682                              0                680           PASS
``hasp_fec_b``        as ``hasp_fec``                  0                110           PASS
====================  ==============================  ===============  ============  ========

Every chain also shifts without a wrong bit before and after the pulses, and the top's run reports::

    SCAN resets in test mode: 0 flops not set to their reset value by the pulses
    SCAN resets in test mode: 0 samples of the partitions' reset ports unlike rst_n, 0 of s_llr_tready high with link_rst_n low
    SCAN PASS: 32 chains, 118824 edges

The fault targets pass at every level, each with exactly the cut flop reported:

==================  ==================================================  ==============
Level               Flop whose reset was cut                             Chain, place
==================  ==================================================  ==============
``lane_cluster``    ``generator_q[1][0]``                                3, 111
``message_bank``    ``g_check_port[1].port_interleaved[1]``              3, 113
``hasp_fec``        ``u_sequencer.u_ldpc.stream_count[3]``               30, 3579
==================  ==================================================  ==============

``message_bank_b`` and ``hasp_fec_b`` cut the same flops and report them. A run takes about 10 s at a partition
and 70 s at the top, in at most 1.3 GB. The RTL's values take about 1 s at a partition and 2 s at the top.

The check passes at all five levels, so the five ``scan_reset`` rows of the pending list have nothing left under
them.

Weaknesses
----------

* Four loads cannot show a cut reset where the flop's data is its reset value in all of them. The first flop that
  the fault target picked in the bank, ``g_post_out_side[1].info[5]``, whose data is 0 unless a posterior word is
  sent, ended at 0 from every load with its reset cut. The target now picks a flop whose gate takes loaded data.
* A register that the RTL leaves at its reset value after two edges without the pulse is not judged, since the
  pulse cannot show its reset. At the top these are ``u_sequencer.ctrl_param_valid``, ``u_turbo.tail_hold``,
  ``u_turbo.step_last_cycle``, ``u_output.cluster_send`` and ``u_output.decisions_sent`` (8 bits). In the held
  copy their data is 0 at the second edge as well, through sequencer state bits that are 0 after one edge whatever
  the pin. Every register of the partitions whose clocked statement names a reset has judged bits (164 in the
  cluster, 208 in the bank). At the top 291 of the 302 that name a reset or ``test_mode`` have. Besides the five,
  two copy a synchronizer output that test mode bypasses, and four keep their value in reset.
* The register record names a bit of a two-dimensional array by its first index and its place in the rest,
  which the elaborated RTL does not give. At the top 11 such registers (974 bits) are passed over, which is
  allowed only while the RTL's reset sets none of their bits, and the check stops otherwise.

Not run
-------

No whole sign-off, no ``make signoff`` and no ``make flow-scanreset`` as one command: each level's target was
run alone, with ``SCAN_STAGE=10_final``. The netlists were written again from r119's ``10_final.odb`` of
revision A (identical to r119's), and revision B's were copied from r119's build. Of the shift-only targets only
``make lane_cluster-scanflush`` was run again after the bench change (PASS, 0 wrong bits). CI was not run.
