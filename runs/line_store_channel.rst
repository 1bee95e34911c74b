================================================
Slice: a routing channel north of the line store
================================================

After the congestion trials, the overflow of the placed slice still sat over the
two inner line-store macros. M1 to M4 are blocked over every macro and M5 runs
north to south only, so a pair channel could be left only to the south, and the
nets from the pair channels to the north centre had to cross the macros. All
four line-store macros were lowered by 4.32 um, one routing channel, so that
M2 and M4 can run east to west above them, and nothing else was changed. The floorplan
check now allows the pairs up to 5 um below the north edge.

The run was a clean checkout of the flow with only this change, through
``make slice-place``, ``slice-timing`` and ``slice-congestion``, four threads.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        526833   108211     20.54%        2 /  1 /  222
   M3        671740   175140     26.07%        0 /  4 /   78
   M4        514019    69193     13.46%        2 /  0 /  265
   M5        488116    58995     12.09%        0 /  2 /   34
   Total    2200708   411539     18.70%        4 /  7 /  599

.. list-table::
   :header-rows: 1

   * - figure
     - pairs flush north
     - pairs 4.32 um lower
   * - global-route overflow (M2 / M3 / M4 / M5)
     - 1,104 (468 / 231 / 354 / 51)
     - 599 (222 / 78 / 265 / 34)
   * - WNS / TNS at SS, func, ideal clock
     - +4.9 / 0 ps
     - +8.4 / 0 ps
   * - WNS at FF
     - +120.8 ps
     - +112.4 ps
   * - hold at FF before the tree
     - -3.2 ps
     - -3.1 ps
   * - cells after placement (no taps)
     - 29,335
     - 29,299
   * - SLVT share
     - 12.6%
     - 12.7%

The overflow roughly halved and timing is unchanged, so the change is kept. The
599 that remain are still too many for detailed routing. Where they lie is not
known yet. A wider channel, or a fence that keeps each pair's logic in
its pair channel, are the next candidates. The CI checks of constraints,
placement, supplies, floorplan and scan passed on this placement, as did the
early sign-off of both levels and the top's placement on the new slice views.
The top, placed again on those views, has +99.0 ps of setup slack at SS (TNS 0,
7,003 cells of its own, 19.9% SLVT), against +125.6 ps on the old views. Its new
worst path was not read.
