Run 03: sizing LAGS
===================

Trial synthesis at SS with the synthesis script of the flow (registers kept
as written), on the RTL of commit 7cdabe2 with the result chain in the slices.
The buffer depth and LAGS were set for each trial.

.. list-table::
   :header-rows: 1

   * - LAGS
     - output buffer
     - cells
     - flops
     - area (um2, with SRAM)
     - synthesis estimate at 667 ps
   * - 13
     - 16 words
     - 66,042
     - 15,042
     - 18,602
     - -60 ps
   * - 14
     - 16 words
     - 69,604
     - 15,916
     - 19,851
     - +2 ps
   * - 15
     - 8 words
     - 70,673
     - 15,665
     - 20,597
     - +1 ps
   * - 16
     - 8 words
     - 73,723
     - 16,539
     - 21,811
     - +2 ps

The scan chains hold at most 16,000 flops. At LAGS = 16 the design is over
that even with the 8-word buffer, which the plan names as the first step above
15,600 flops. At LAGS = 15 with the 8-word buffer it holds 15,665 flops.

Run 01 placed 4.5% more cells than synthesis gave, and run 02's tree and hold
repair added about 1,000. From 70,673 synthesized cells that gives about
75,000 placed cells, the nearest to the planned 82,000 that the flop budget
allows. LAGS 14 with 16 words gives about 74,000 and no more margin on flops.
We set LAGS = 15 with the 8-word buffer. The count is checked again after the
first route.
