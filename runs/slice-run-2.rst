slice-run-2: first full pass of the slice
=========================================

The slice was built from the RTL frozen at 2c52b51 with two changes to the flow: the scan chains keep
the flip-flops of each clock gate together, and hold is repaired 6 ps past the uncertainty instead of
10 ps. Synthesis gave 32,588 cells. Detailed placement missed by 9.3 ps and repair closed it.

Clock tree
----------

The chains now hold 70 clock-gate groups, each in one run of flops. Against ``slice-trial-1`` the
hold repair after the tree fell from 3,671 endpoints and 5,840 buffers to 551 endpoints and 1,727
buffers, most of them on the macros' data inputs, which need 50 ps of hold::

    [INFO RSZ-0046] Found 551 endpoints with hold violations.
    0 | 0 | 0 | 0 | +0.0% | -67.204 | -13690.441 | u_store_data/u_regfile/u_macro/wdata_in[16]
    [INFO RSZ-0032] Inserted 1727 hold buffers.

Setup after the tree started at -133.8 ps on the enable of a queue field's clock gate and was
repaired to +3.7 ps. The project's layout script read the database after the tree as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-trial-1
     - slice-run-2
   * - cells after the tree
     - 38,972
     - 35,079
   * - hold buffers after the tree
     - 5,840
     - 1,727
   * - utilisation with macros
     - 53.3%
     - 51.4%
   * - SLVT share
     - 0.7%
     - 0.6%
   * - insertion delay at SS
     - 282 to 359 ps
     - 282 to 377 ps
   * - skew at SS (placement estimate)
     - not read
     - 95.6 ps

Routing
-------

Global routing had no overflow (M2 41.5%, M3 43.0%, M4 35.6% of the derated tracks) and repair
reached +2.3 ps of setup and 6.05 ps of hold margin with 419 more hold buffers. Detailed routing was
slow. Its first pass took 52 minutes on 8 threads and left 27,286 violations, mostly on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing       46    606      0   2628      0    717      0    237      0     48
    Short                0   2304    134   1043     30    646     36    164      4     28
    eolKeepOut           0   7872      0   1328      0   1330      0    231      0     12

The second pass took 69 minutes and left 8,575, and the third stood at 7,427 after 51 minutes, when
the run was stopped. At that rate the route could not finish within the session. The slice grid put its M5
straps 2.7 um apart, half the platform's pitch, and every strap drops a via stack to each M2 rail it
crosses, so the landing pads of those stacks stand in M3 and M4 every 1.35 um along every row.
A second run with the platform's 5.4 um pitch was started beside it to see whether the router goes
faster.

With the 5.4 um pitch the router had 5% more M3, 3% more M4 and 6% more M5 after derating (M3
462,446 tracks against 440,661), global routing again had no overflow, and repair reached -13.6 ps
at the clock gates' test enables (a flow-only path, since ``test_mode`` is held at 0 in sign-off's
functional mode) and 6.03 ps of hold margin. Its detailed route ran on 14 threads. The first pass
took 25 minutes and left 24,341 violations, against 27,286, with M3 spacing down from 2,628 to
1,724 and the M2 end-of-line keep-outs unchanged (7,827)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing       62      0    638      0   1724      0    593      0    224      0     54
    Short                0      1   2208    133    887     26    450     26    128      7     34
    eolKeepOut           0      0   7827      0   1237      0   1008      0    185      0      6

So the strap pitch was a small part of the cause, and most of the gain in time came from the
threads. The M2 end-of-line keep-outs at the cells' pins are the bulk of what is left. The next step
for this level is to raise the global router's M2 adjustment above the platform's 0.25, so that
fewer wires are planned on M2 beside the pins.
