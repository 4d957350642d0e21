Pin comparison and revision B's sign-off set-up
===============================================

Revision B's layouts do not exist yet, so these runs test what judges and delivers it on revision A's final
layouts (r98u, rebuilt byte for byte in r99) and on copies of them that we altered. No whole sign-off run was
made, and ``make signoff`` was not run.

Stand-ins
---------

* Revision B's top: revision A's final DEF with the notch's blockages and the 67 ``m_bits_*`` pins moved 9.44 um
  south, written by ``scripts/pin_fault.py --floor -9.44``. This is what the late change should give at the
  pins, and nothing else of the layout changes.
* Revision B's bank: revision A's final DEF with one north-edge pin moved 0.048 um south. The sign-off command
  refuses a start that is the final layout itself, so an unaltered copy cannot stand in.

Pin comparison
--------------

``make pin-compare`` on revision A against itself passes (r104c, again in r104j after the script learned L-shaped
die areas)::

    PIN COMPARE PASS: 268 pins in both revisions, 201 on kept edges, 67 on the notch floor, 0 moved, 0 failures

Against the stand-in of revision B it passes and tables the 67 notch pins (r104e)::

    notch floor at y = 504.900 um in revision A and 495.460 um in revision B
    m_bits_tdata[0]        notch floor  M5       (211.212, 504.612)     (211.212, 495.172)     +0.000 -9.440
    PIN COMPARE PASS: 268 pins in both revisions, 201 on kept edges, 67 on the notch floor, 67 moved, 0 failures

``make pin-compare-fault`` plants five faults, each in a copy of revision B's DEF, and each fails for its own
reason. On copies of revision A's DEF (r104d) and of the stand-in (r104f, r104k) the target printed::

    seen:   west_moved: FAIL link_clk on the west edge moved
    seen:   notch_order: FAIL notch floor out of order at position 4 from the west: m_bits_tdata[3] in revision A, m_bits_tdata[4] in revision B
    seen:   layer_changed: FAIL clk on the south edge changed layer (M5 to M3)
    seen:   pin_missing: FAIL scan_out[31] is in revision A only
    seen:   unreadable: PIN COMPARE FAIL: cannot read: .../fault/final.def:699277: s_llr_tvalid: unknown keyword 'FIXD'

The west pin moves by one 0.048 um grid step, the smallest move a placer can make. A missing file and a DEF cut
off before its pins also fail as unreadable (tried by hand beside r104d).

================================  ==================  =========================
Pins of the top                   Revision A (r104c)  Stand-in of B (r104e)
================================  ==================  =========================
west, M4                          133                 133, none moved
south, M5                         68                  68, none moved
notch floor, M5, y (um)           67 at 504.612       67 at 495.172, in order
================================  ==================  =========================

Sign-off configurations
-----------------------

Both configurations of revision B validate. Their ``[frozen]`` tables pass on the stand-ins:

* r104a, ``message_bank_b`` (logic and ports kept): ``PASS frozen 2 of 2 items passed, 197 s``.
* r104b, ``hasp_fec_b`` (logic, ports, pins and pin order kept, ``m_bits_*`` excepted):
  ``PASS frozen 5 of 5 items passed, 166 s``, with the note ``pins: frozen.except allows 67 changes``.
* r104i, ``hasp_fec_b --only levels``: ``error run: macro.report: there is no file
  build/signoff/message_bank_b/report.json``. The check reads the revision B bank's run, as it must, and fails
  until that run exists.

Revision A's configurations were split into a common file of each level and a short file of each revision. Their
merged tables, compared in both orders in which includes can be merged, are the same as before the split.

Revision B's assumed bumps were written from the stand-in: 56 VDD and 56 VSS against 59 and 59 in revision A,
because six pads of the row at y = 495.45 um fall over the lowered notch. ``make signoff`` writes the file again
from revision B's own final DEF before its top's run.

Hand-off
--------

r104g wrote revision A's hand-off (GDS, LEF, Liberty at three corners, netlist, constraints, SS and FF
parasitics and the sign-off summary of each level, and the pin table) from the reference build's whole runs.
Revision B's part fails at its first missing view, as it should until revision B is built.

What was not run
----------------

* No whole sign-off of either revision, no ``make signoff`` and no ``make release``.
* Flat timing, skew across levels and ``make ir-spread`` for revision B, which need its whole runs.
* The ``[frozen]`` logic check on a layout whose scan chains were stitched again. Revision B stitches its bank and
  top by location after their new placement, and the check allows only sizes, buffers, inverter pairs, cloned
  gates and like pin swaps, so a new chain order may fail it. Revision B's first run will show it.
* ``make signoff``'s time, which we estimate from r99's runs at about six and a half hours: the five whole runs
  alone take about 5.8 hours one at a time, against the five hours planned for.
