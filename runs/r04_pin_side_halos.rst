SRAM pin-side halos as placement blockages
==========================================

The plan keeps 2 um round every macro and 5 um on its pin side for hold buffers. Tapcell cuts the rows
2 um from each macro; the further 3 um on the pin side was first a soft blockage. The keep-out check
then found logic there after detailed placement: soft blockages steer only global placement, and the
legalizer and the repairs filled them::

    FAIL keepouts             300 cells in macro halos, 48 buffers in pin-side halos     (cluster)
    FAIL keepouts             110 cells in macro halos, 377 buffers in pin-side halos    (bank)

Made hard, the blockages covered the endcaps that tapcell had put at the ends of the cut rows, and
``check_placement`` stopped the stage::

    [WARNING DPL-9532] 1072 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_1_2_Left_0.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

A first cut that stopped one endcap short still caught endcaps by 12 nm, where a row's end snaps to
the site grid, and mid-row taps where the blockage ran 2.3 um past the macro in y. The blockage now
stops an endcap and two sites short of the cut rows on the pin side and 2 um past the macro in y.

=========================  =========  =========
                           soft       hard
=========================  =========  =========
cluster, cells in halos    300        0
bank, cells in halos       110        0
cluster placed WNS (ps)    +11.1      +11.1
=========================  =========  =========

The clock tree stage has to lift these blockages before it adds the SRAMs' hold buffers; that stage
was not run here.
